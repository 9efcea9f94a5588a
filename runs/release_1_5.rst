Release run r7
==============

Release 1.5 adds spare cells for metal-only changes and gates the long scan hops with the scan
enable. The RTL, the released testbench, the constraints and the sign-off limits are those of
release 1.4. The layout flow gets a stage that inserts the spare islands after global placement,
the scan stitching puts an AND gate at the start of every long hop, the clock tree stage repairs
the capture registers' port skew where sizing the always-on buffers down spreads it, and the GDS
fill script runs in as many processes as the flow's thread count.

Run r7 is ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS="-j 8"`` on a clean clone of commit
062a869, with ``build/`` empty at the start. It synthesized the RTL, laid it out to a filled
and sealed GDS in 10.5 minutes (the fill script's part 6 minutes), ran the whole sign-off
(sign-off 1.6d) and the project's checks, and built the hand-off views, in 81 minutes against
107 for r6. Its final netlist is byte-identical to that of layout run s4, which was built from the same inputs. ``--record`` wrote
the new figures to ``runs/signoff.csv``. The power report, the picture, the pinout and the
integration notes' supply currents, scan counts and shift slack were written again from this
build.

Sign-off
--------

::

   PASS  equiv        6 of 6 items passed, 164 s
   PASS  slack        42 of 42 items passed, 817 s
   PASS  coverage     3 of 3 items passed, 1185 s
   PASS  power        4 of 4 items passed, 1255 s
   PASS  clocks       19 of 19 items passed, 1261 s
   PASS  gatesim      24 of 24 items passed, 1380 s
   PASS  ir           2 of 2 items passed, 1497 s
   PASS  lvs          23 of 23 items passed, 2128 s
   PASS  mutants      2 of 2 items passed, 2182 s
   PASS  drc          3 of 3 items passed, 3931 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS churubusco: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   synth_cells=39385 power_mw=43.926 setup_slack_ns=0.74523 hold_slack_ns=0.078298
   bench_bunch_rate_khz=6250 bench_record_latency_cycles=14.37

The RTL and the bench are those of release 1.4, and sign-off's draw gave the same survivors (3,
22 and 103) and 28 of 30 mutants (19 of 20 in control logic). Slack at each corner, worst over the
ends of each kind (ns):

====== ============ ============ ============ ============
mode   corner       setup        hold         removal
====== ============ ============ ============ ============
func   slow         0.745        0.227        0.665
func   typical      1.259        0.144        0.383
func   fast         1.537        0.078        0.234
shift  slow         0.837        0.227        1.143
shift  typical      4.057        0.156        1.112
shift  fast         5.499        0.090        1.121
====== ============ ============ ============ ============

The shift mode's setup figure is the ``result_clk`` output, and between registers it is 2.765 ns
at the slow corner. The sample_clk port skew passed with little room at the slow corner::

   port_skew/func/slow_1p08V_125C/sample_clk 0.49771 ns (at most 0.5),
   u_core.u_capture_ref.marker$_DFF_PN0_/CLK at 3.062, mean 2.564; 0 of 45 port registers over

The clock tree stage had read a spread of 0.336 ns on the placement estimate for the same
registers, so its 0.35 ns target leaves less room for the extracted wires than was assumed.

Project checks
--------------

``make signoff`` ran the project's checks on the same build, and all passed: the four-state reset
check, the scan shift through all eight chains of the final netlist (609 cycles), the gated share
(99.03% of 3,825 functional flip-flops, 41 spare flip-flops left out), the power ratios (above),
the current density (22.6% of the limit at worst, VDD on Via1) and the 46 netlist bench runs on
the synthesized and final netlists. ``make test`` passed 38 of 38 runs on commit 8e61007, whose
RTL and benches are those of the release (random starts: 82 runs, 81 passed, 1 listed miss).

``make views-check`` failed on the release commit: its parasitics check allowed one driver without
parasitics for each port, and the 533 open outputs of the spare cells have none::

   failed spef_typ_1p20V_25C
     Error: spef_typ_1p20V_25C.tcl, 13 606 drivers have no parasitics

The check now lists the unannotated drivers and passes only port nets and open spare outputs. On
the views of r7 it passed 12 of 12::

   result spef typ_1p20V_25C: read on churubusco.v, 46451 nets, 606 drivers without parasitics
   (73 port nets, 533 open spare outputs)

It fails on a copy of the SPEF with one register's net taken out (``u_core.u_record_packer.
last_re[1]$_DFF_PN0_/Q drives a net without parasitics``).

Scan hops on release 1.4
------------------------

Before any change, the power breakdown of run r6 (release 1.4) was summed over the 91 hop
buffers, each with the switching of the wire that it drives, and grouped by the unit whose
register feeds the hop. Power in µW at the typical corner:

========================= ===== ====== ====== ====== =========
hops fed by               hops  idle   Y off  X off  full load
========================= ===== ====== ====== ====== =========
result port               5     22.3   24.6   24.3   24.9
reference capture port    3     0.0    10.7   10.7   10.7
Y channel                 23    0.0    0.0    10.7   10.6
reference channel         26    0.0    7.6    7.6    7.7
X channel                 18    0.0    7.6    0.0    7.6
X capture port            1     0.0    2.7    0.0    2.7
other units, scan heads   15    0.0    0.2    0.2    0.2
all hops                  91    22.3   53.3   53.5   64.4
========================= ===== ====== ====== ====== =========

The hop from the ``result_clk`` divider follows the forwarded clock in every window, idle
included. The channels' hops follow their datapath registers and stop with the channel. The chain
3 scan input had no hop buffer at all: the ``y_sample[0]`` pad drove its 1.5 mm wire to the
``result_clk`` divider directly, and that pad drew 9.1 µW in every window against 3.2 and 3.3 µW
for ``y_sample[1]`` and ``y_sample[2]``, whose chains start at a head register beside the pad.
Every group draws in at least one window, so every hop was gated, and the chain 3 input got a
gate of its own beside its pad. On r7 the 96 hop gates draw 0.01 µW in every window, their
leakage, and the ``y_sample[0]`` pad 3.6 µW like its neighbours.

Spare islands
-------------

The plan (specification, section Floorplan, Spare cells) puts 41 islands of 17 cells into eleven
regions. On r7 the floorplan check counts the planned islands in every region, the full mix in
every island, no spare in the keep-out or over an SRAM, and at most 286.4 µm from any functional
register to the nearest spare of each kind (300 µm allowed)::

   check_floorplan: spares: channel_x 7 islands of 7 planned, 119 cells
   check_floorplan: spares: channel_y 10 islands of 10 planned, 170 cells
   check_floorplan: spares: channel_ref 8 islands of 8 planned, 136 cells
   check_floorplan: spares: result_pads 5 islands of 5 planned, 85 cells
   check_floorplan: spares: inv_1 at most 286.4 um from a register (u_core.u_record_packer.record\[5\]$_DFF_PN0_)
   check_floorplan: spares: dfrbpq_1 at most 263.3 um from a register (u_core.u_record_packer.record\[5\]$_DFF_PN0_)
   check_floorplan: spares: 697 cells, 1.57% of 44360 placed standard cells
   check_floorplan: PASS (build/layout/3_place.def)

The check fails on the same layout with island ``channel_y 3`` taken out (``make
floorplan-check-fault``, a CI step)::

   remove_island: channel_y 3 taken out, 17 cells, 30 pins, 4 nets
   check_floorplan: FAIL: spares: channel_y has 9 islands, planned 10 (missing 3)

The final netlist holds the 41 spare flip-flops apart in the project's checks::

   spare flip-flops on no chain: 41
   scan shift: PASS (609 shift cycles)
   spare flip-flops left out 41
   gated share: PASS

The first layout with spares (s1) had islands of 18 cells with two flip-flops, 738 cells in
all, which came to 1.99% of the final standard cells. One flip-flop per island brought the share
to 1.87% of the final and 1.57% of the placed cells. In s1 the islands were dropped among the
unlegalized cells, and the legalizer pushed functional cells aside to make room. From s4 on, the
functional cells are legalized and held first, and each island takes free sites around its place.

Port skew of the capture registers
----------------------------------

Sign-off of s1 failed its clocks check::

   fail port_skew/func/slow_1p08V_125C/sample_clk: 0.6434 ns (at most 0.5),
   u_core.u_capture_ref.marker$_DFF_PN0_/CLK at 2.897, mean 2.253; 1 of 45 port registers over

The reference marker register sits beside the marker vote, far from its pad, at the end of a
sample_clk branch of ten buffers, three of which had been sized down to ``buf_2`` by slew. Keeping
every buffer that leads to a capture port at its size (s2) passed, but kept 19 more always-on
buffers large, and keeping those that lead to the marker registers (s3) still kept 13. The clock
tree stage now measures the 45 capture registers' clock arrivals on the placement estimate after
sizing, and gives the sized-down buffers on the latest register's path their size back only
while the spread exceeds 0.35 ns. On s4 and r7 the spread was 0.336 ns, so no buffer was
restored, and sign-off's clocks check passed.

Channel off
-----------

The always-on clock power moved from run to run by more than any of the changes gained. The same
flow without islands, hops gated, gave 70.80% with Y off on the router's extraction, and the same
flow with the functional cells legalized first and no islands gave 71.09% with X off. Neither was
kept as a run.
The changes of this release were each judged by their cause, and the release takes the flow of
s4, whose figures r7 repeats:

============================= ============= ============= ============= =============
figure                        r6            s4 and r7     limit         source
============================= ============= ============= ============= =============
Y off over full load          70.85%        70.94%        71.0%         power check
X off over full load          70.59%        70.43%        71.0%         power check
Y off, slow, typical, fast    70.91, 70.82, 71.06, 71.00, 72, 71.0, 72    power report
                              70.78%        70.96%
X off, slow, typical, fast    70.67, 70.57, 70.55, 70.43, 72, 71.0, 72    power report
                              70.50%        70.34%
idle over full load           10.32%        11.01%        15%           power check
full-load standard cells      15.710 mW     15.590 mW     15.714 mW     power check
                                                          and spares
spare leakage, every window   none          0.10 µW                     power report
============================= ============= ============= ============= =============

Against r6 the logic drew 0.08 mW less at full load, most of it the gated hops, the clock trunks
drew more, and the capture ports' logic drew more in every window, because the capture registers'
clock came later and the converter inputs took more hold delay.

Global routing
--------------

The release build's global route ends with no congested cell (``overflow 0`` in
``5_1_grt.log``). The earlier counts of s1 to s4 in ``runs/runs.csv`` (17, 7 and 10 edges, each one
track over the adjusted capacity with free tracks left) came from builds in a used folder, and the
stage counts a congestion report that it finds in the folder, also one left by an earlier pass or
run, because the router writes none where it finds no congestion. The stage now removes the
report before each global route. That change came after the release commit and changes no
layout. Detailed routing of every run ended with no violation.

Fill run time
-------------

The fill script ran in four processes on r7 and took 6 minutes 11 seconds (the GDS step of the release 1.4
build of commit b6c7a2b took 73 minutes in one). ``runs/density_fill.rst`` shows its output equal
to the one-process output layer by layer on the release 1.4 GDS.

Before and after
----------------

=========================================== ================ ================
figure                                      r6 (release 1.4) r7 (release 1.5)
=========================================== ================ ================
synthesized cells                           39,385           39,385
functional standard cells, final layout     37,175           36,632
spare cells, final layout                   none             697 (41 islands)
utilization after placement, with spares    35.12%           35.36%
setup, worst corner                         0.413 ns         0.745 ns
hold, worst corner                          0.102 ns         0.078 ns
sample_clk port skew, slow corner           within 0.5 ns    0.498 ns
static IR drop, VDD and VSS                 0.20%, 0.16%     0.19%, 0.18%
current density, worst                      24.1%            22.6%
full-load power, sign-off                   44.061 mW        43.926 mW
full-load standard cells, power check       15.710 mW        15.590 mW
idle over full load                         10.32%           11.01%
Y off and X off over full load              70.85%, 70.59%   70.94%, 70.43%
spare leakage, typical corner               none             0.10 µW
GDS step, fill script                       73 min (1 job)   6 min (4 jobs)
whole ``make signoff``                      107 min          81 min
=========================================== ================ ================

The functional count leaves out decap, fill, antenna diode, pad and macro cells. The r6 GDS step
time is that of the clean-clone build of commit b6c7a2b, the r6 inputs.

Release bars
------------

``signoff run signoff/churubusco.toml --release`` on the same build took 28 minutes and compared
the run with the new record::

   PASS  mutants      2 of 2 items passed, 1168 s
   PASS  lvs          23 of 23 items passed, 1366 s
   PASS  drc          3 of 3 items passed, 1657 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS churubusco: 30 passed; not applicable: frozen, rebuilt, levels, faults

The released bench alone caught 26 of 30 mutants and 18 of 20 in control logic (bars 85% and 70%),
with survivors 1, 3, 22, 24, 103 and 105 as at release 1.4. The release run's DRC left out the
kit's extra rules. The DRC of the ``make signoff`` run printed no such note and took 66 minutes.

Not run
-------

No metal-only change was made or tried on this layout, so the spares' use is planned but not
shown. ``make mutant-proofs`` was not run again, because the RTL is that of release 1.4. The Y off figure meets its 71.0% limit with no room in the power report
(70.996%) and 0.06 points by the power check. The clock trees moved the always-on power by more
than a tenth of a milliwatt between runs whose changes were unrelated to the clocks, so a small
later change can take the figure over.
