Hand-off views of run f3
========================

The hand-off views were built from layout run f3 and loaded once in the tools that read them, with
the scripts of commit f9f611f. The command was ``make views views-check`` with
``LAYOUT_DIR=build/final3``, ``VIEWS_DIR=build/views_f3`` and
``SIGNOFF_PARASITICS=build/signoff/final3/parasitics``, and with the views' make include read after
the Makefile. The DEF of f3 is the one that the whole sign-off run read (sha256 f3da8d05a8f1). The
GDS is the one rebuilt from that DEF with the metal fill on one grid (sha256 27f7e7ced962), not the
first GDS of f3 that the whole run checked (988fcd861cc0). The views are written to the build tree
and are not committed.

Views
-----

Every view below loaded without an error or an unexpected warning.

============================== ================================= ================================================
view                           loaded by                         result
============================== ================================= ================================================
GDS, copy of the final GDS     KLayout, top cell and box         ``churubusco``, (0, 0) to (2660, 2660) um, 270 cells
LEF abstract                   OpenROAD, read_lef                one macro 2660 x 2660 um, 77 pins on TopMetal2,
                                                                 7 obstructions
netlist                        OpenSTA, link_design, slow kit    46,184 instances, 73 ports, 46,635 nets
netlist with supply pins       OpenSTA, link_design, slow kit    46,184 instances, 77 ports, 46,639 nets
timing model, three corners    OpenSTA, read_liberty             53 inputs, 20 outputs, 159 arc sets each
SPEF, three corners            OpenSTA, read_spef on the netlist 73 drivers without parasitics
SDC, func                      OpenSTA, read_sdc on the netlist  clocks clk, result_clk, result_launch_clk,
                                                                 sample_clk
SDC, shift                     OpenSTA, read_sdc on the netlist  clocks clk, sample_clk
============================== ================================= ================================================

The netlist is identical to the layout's own ``6_final.v``, because both leave out the bond pads,
the corner cells, the I/O fillers and the fill cells, which have no timing view. The 46,184
instances are the 46,082 placed standard cells, the 95 pad cells and the 7 SRAMs. The kit's Liberty
has no supply pins, so the netlist with supply pins gives one expected warning for each supply
connection (46,082 each for VDD and VSS, and 7 each for the SRAM's three supply pins). The 73
drivers without parasitics are the 53 input ports and the 20 output pads, whose nets reach the port
through a bond pad.

Every timing model holds 2 width and 2 period checks, 3 minimum and 3 maximum clock tree paths,
52 hold and 57 setup checks and 40 clock-to-output arcs. The models differ by corner as expected.
The latest ``clk`` tree path at the smallest input transition is 4.078 ns at the slow corner,
2.532 ns at the typical corner and 1.660 ns at the fast corner.

Parasitics
----------

The SPEF of each corner is sign-off's own from the whole run on f3, copied unchanged. The sessions
that wrote the models read the final database, the functional constraints with propagated clocks
and that SPEF, and their slack agrees with sign-off's.

================= ============== =============== ============= ==============
corner            setup, session setup, sign-off hold, session hold, sign-off
================= ============== =============== ============= ==============
slow_1p08V_125C   -0.014 ns      -0.013 ns       0.193 ns      0.196 ns
typ_1p20V_25C     1.055 ns       1.055 ns        0.108 ns      0.108 ns
fast_1p32V_m40C   1.390 ns       1.390 ns        0.037 ns      0.037 ns
================= ============== =============== ============= ==============

Where sign-off's SPEF is missing, the router extracts each corner with the platform's rules. That
path was run once on f3 with no sign-off SPEF given, and its views loaded as well. The platform's
rules hold a single model, so all three corners get the same wires, and the slow corner then reads
87 ps better in setup than with sign-off's extraction.

================= ========================= =========================
corner            setup, platform's rules   hold, platform's rules
================= ========================= =========================
slow_1p08V_125C   0.073 ns                  0.183 ns
typ_1p20V_25C     1.064 ns                  0.106 ns
fast_1p32V_m40C   1.375 ns                  0.058 ns
================= ========================= =========================

Caveats
-------

The model writer warns in each session that it leaves out path exceptions given with ``-through``
or ``-to``. The two-cycle setup on ``spi_miso`` is therefore not in the models, and the consumer's
constraints must repeat it.

The models carry the functional constraints' derate of 5% and their input transition of 1 ns. They
map IOVDD to the core voltage of the corner (1.20 V at the typical corner), not to the I/O supply.

OpenSTA 3.1.0 crashes with a segmentation fault in ``report_lib_cell`` on these models, at the clock
tree path arcs, which have no related pin. The check therefore counts the arcs of each model by role
from the library cell itself.

The abstract's obstructions cover each layer in use over the whole die, and on TopMetal2 they
cover the pins too. The signal pins, which the layout holds on Metal5 under each bond pad, are
written on the bond pad's TopMetal2 opening beside the supply pins.

The fast corner uses the SRAM's only fast view, which is characterized at -55 C.

Checks of the checks
--------------------

The view check failed as it should on two broken views, a timing model cut off after 100 kB and a
shift SDC with an extra line that names a missing port::

   failed liberty_typ_1p20V_25C
     Error: 1866 build/views_f3/churubusco_typ_1p20V_25C.lib line 2416, unterminated string constant
   failed sdc_shift
     Warning 366: churubusco_shift.sdc line 15674, port 'no_such_port' not found.

Both views were then written again by ``make views``. With a layout folder that holds no database,
``make views`` stops before writing anything (``views: build/nolayout/6_final.odb is missing``).

The Churubusco-BPM pinout was generated by ``make pinout`` with ``LAYOUT_DIR=build/final3``
and ``LAYOUT_RUN=f3`` (commit c460fda), and matched all 95 pads and 73 signal pins. The generator
stopped on a copy of the f3 DEF in which one bond pad was renamed and one
signal pin was moved by 1 um::

   pinout: 5 pads or pins are not matched:
     u_pad_x_marker.u_cell: no bond pad IO_BOND_u_pad_x_marker.u_cell
     u_pad_x_sample_3.u_cell: pin x_sample[3] has no shape on the bond pad at (105.0, 850.0)
     IO_BOND_u_pad_x_markr.u_cell: bond pad without a pad cell
     pin x_marker: reaches no pad
     pin x_sample[3]: reaches no pad

Not checked
-----------

No view was used by a consumer beyond loading it. The models were not compared with flat timing
at a board or package level, the abstract was not used for routing or bonding, and the netlist with
supply pins was not run through LVS. No model was written for the shift mode. The views of the
signed-off database (``build/layout`` after ``make signoff``) do not exist yet, so this record holds
for f3 only.
