==================================
Churubusco-BPM integration notes
==================================

The Churubusco-BPM is a pad-limited die, 2,660 µm square, with 73 signal pads and 22 supply
pads. On the board it sits between the three converters of one cavity BPM station, the
receiver of the intra-train feedback, and an SPI host. The ports, registers and port timing are
given in the Churubusco-BPM interface specification, and the function in the Churubusco-BPM
specification.

The die is sold in two grades, with ``clk`` at 137.5 MHz or at 150 MHz. Both grades are one layout
and one netlist, so the pinout, the pads, the supplies, the port budgets and the scan chains are the
same, and only the core clock and the timing margins that follow from it differ (section Clocks).

Supplies
========

=========== ========= ================= ===== =============================
supply      nominal   range             pads  feeds
=========== ========= ================= ===== =============================
VDD         1.2 V     1.08 V to 1.32 V  6     the core and the SRAMs
VSS         0 V                         6     core ground
IOVDD       3.3 V     3.0 V to 3.6 V    5     the pad drivers and receivers
IOVSS       0 V                         5     pad ground
=========== ========= ================= ===== =============================

Every supply pad must be bonded. No supply is switched. Signal pads are 3.3 V CMOS on IOVDD, and
every output is a 16 mA driver. The position of every pad and bond pad is given in the
Churubusco-BPM pinout.

Core supply current
-------------------

The figures below are those of release run r11, in each grade. The currents are estimates, because
they include the SRAMs, whose Liberty holds only a scalar energy per access.

================================================ ========================= ========================= ==========================
quantity                                         137.5 MHz grade           150 MHz grade             source
================================================ ========================= ========================= ==========================
VDD current, full load, typical corner           25.7 mA                   26.0 mA                   power reports, r11
VDD current, full load, slow and fast corners    24.1 mA and 29.6 mA       24.4 mA and 30.0 mA       power reports, r11
VDD current, idle, typical corner                1.3 mA                    1.4 mA                    power reports, r11
current fed into VDD and into VSS, at 1.2 V      25.8 mA (30.9 mW)         26.2 mA (31.4 mW)         sign-off IR analysis, r11
static IR drop, VDD and VSS                      2.22 mV and 1.92 mV       2.27 mV and 1.97 mV       sign-off IR analysis, r11
largest current in one grid segment, VDD and VSS 4.53 mA and 5.77 mA       4.58 mA and 5.84 mA       sign-off IR analysis, r11
worst current density against the DC limits      21.7% (VSS, Via2 to Via4) 23.5% (VSS, Via1 to Via4) own check on the same
                                                                                                     currents, r11
================================================ ========================= ========================= ==========================

The IR analysis takes the sign-off power of the full-load window at the typical corner, without the
pads' own power, and feeds each net from its six pads on TopMetal2. The current-density check reads
the current of every grid segment of that analysis against the DC limits of the technology LEF. The
pads and the core ring were sized for 260 mA per net, about nine times the fast-corner figure of
either grade. The IR analysis does not cover IOVDD and IOVSS.

I/O supply
----------

The DC current of IOVDD is small, about 12 mA for all outputs at 5 pF by the estimate of the
Churubusco-BPM specification, section Floorplan. The number of I/O supply pads is set by the
switching of the outputs instead. It was derived for a load of 5 pF on each
output and about 2 nH of bond wire and package per supply pad. A heavier load on the result port,
or a package with longer bond wires, gives more ground bounce than the pad ring was sized for.

Pad order
=========

The west and east sides are listed from south to north, and the north and south sides from west
to east.

====== ==============================================================================================
side   pads in order
====== ==============================================================================================
west   VDD, VSS, ``x_sample[0]`` to ``x_sample[6]``, IOVDD, IOVSS, ``x_sample[7]`` to
       ``x_sample[13]``, ``x_marker``, VDD, VSS
north  VDD, VSS, ``rst_n``, ``sample_clk``, ``clk``, IOVDD, IOVSS, ``y_sample[0]`` to
       ``y_sample[13]``, ``y_marker``, VDD, VSS
south  ``test_mode``, ``scan_en``, ``ref_sample[0]`` to ``ref_sample[13]``, ``ref_marker``,
       ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, VDD, VSS, IOVDD, IOVSS
east   IOVSS, IOVDD, VSS, VDD, IOVSS, IOVDD, ``result_data[0]`` to ``result_data[15]``,
       ``result_valid``, ``result_frame``, ``result_clk``
====== ==============================================================================================

Process monitor keep-out
========================

The core leaves a square in its south-east corner for the foundry's process monitor and its supply
clamps, which the integrator places there. The keep-out is part of the floorplan and is the same in
every layout run.

================================== ==============================================================
item                               value
================================== ==============================================================
place, die coordinates             x 1,819.68 µm to 2,309.76 µm, y 351.54 µm to 842.94 µm
size                               490.08 µm × 491.40 µm (1,021 sites by 130 rows of the core)
blocked for the chip               placement, Metal1 to Metal5 and the vias up to TopVia1
crossing it                        the TopMetal1 and TopMetal2 straps of VDD and VSS, 5 µm wide,
                                   joined by TopVia2 where they cross
strap pitch                        75.6 µm per net, VDD and VSS alternating 37.8 µm apart
fill from the chip                 none (no Activ, GatPoly or metal fill over the keep-out)
Activ needed from the monitor      none (the rows beside the keep-out carry the windows in r11)
================================== ==============================================================

The chip places nothing in the keep-out below TopMetal1, so the monitor and its clamps take VDD and
VSS from the straps over them with vias of their own from TopMetal1 down. No signal of the chip
crosses the keep-out. The signal pads beside it on the south and east sides reach the core through
the margin between the I/O row and the core edge.

The kit's density rule asks for at least 25% Activ in every 800 µm window. Decap cells fill the
free sites of the rows within 400 µm of the keep-out, so that the windows over it reach the rule
with the keep-out empty. Sign-off's DRC of release run r11, density included, found no marker in
either grade's run. A monitor that brings Activ of its own keeps those windows above the rule.

Clocks
======

============== ====== ===================== ===================== ==================================
clock          pin    137.5 MHz grade       150 MHz grade         relation
============== ====== ===================== ===================== ==================================
``clk``        north  137.5 MHz (7.2727 ns) 150 MHz (6.6667 ns)   none to ``sample_clk``
``sample_clk`` north  100 MHz (10 ns)       100 MHz (10 ns)       the converters' clock, forwarded
                                                                  with their buses
``result_clk`` east   68.75 MHz, output     75 MHz, output        forwarded with the result port
============== ====== ===================== ===================== ==================================

Each grade is signed off at its own ``clk`` frequency, so a board that runs ``clk`` at 150 MHz needs
parts of the 150 MHz grade. ``clk`` and ``sample_clk`` have no phase relation. The three converters
must share one sample clock, and ``sample_clk`` is the copy of it that they forward with their
buses, so it is routed with the three buses. The chip is timed with 0.22 ns of setup uncertainty and 0.05 ns of hold uncertainty
on every clock.

The result port forwards its own clock. ``result_clk`` leaves beside the data, and the receiver
samples ``result_data``, ``result_valid`` and ``result_frame`` on its rising edge, so the board
routes ``result_clk`` with the 18 result lines and keeps their skew inside the receiver's setup and
hold.

The SPI port is a mode 0 slave, oversampled in the ``clk`` domain. ``clk`` must therefore run
whenever the host uses SPI.

Timing at the pins
==================

Every input is timed with a transition of 1 ns at the pad, and every output with a load of 5 pF.

====================== ===================== ======================================================
pins                   reference             at the chip's pins
====================== ===================== ======================================================
samples and markers    rising ``sample_clk`` change between 1.0 ns and 4.5 ns after the edge
result outputs         rising ``result_clk`` stable from 6.5 ns before to 1.0 ns after the edge
``spi_mosi``           rising ``spi_sclk``   stable from 20 ns before to 20 ns after the edge
``spi_miso``           falling ``spi_sclk``  valid no later than 43 ns after the edge
``rst_n``              none                  low for at least 100 ns
``test_mode``          none                  tied low on the board
``scan_en``            none                  tied low on the board
====================== ===================== ======================================================

The samples and markers are ``x_sample``, ``y_sample``, ``ref_sample`` and the three markers. The
result outputs are ``result_data``, ``result_valid`` and ``result_frame``.

The result outputs change on every second rising edge of ``clk``, and ``result_clk`` rises 1.5
``clk`` periods after each change, 10.9 ns in the 137.5 MHz grade and 10.0 ns in the 150 MHz grade.
The outputs change again half a ``clk`` period after that edge. The window at the pins in the table
is the same in both grades, so the receiver sees the result port at 75 MHz with the same budget as
at 68.75 MHz. Each interval less that window and the clock uncertainty is the chip's margin for
skew between the outputs and ``result_clk``, with T the ``clk`` period:

====== ===================== =============== =============
margin derivation            137.5 MHz grade 150 MHz grade
====== ===================== =============== =============
setup  1.5 T - 6.5 - 0.22 ns 4.19 ns         3.28 ns
hold   0.5 T - 1.0 - 0.05 ns 2.59 ns         2.28 ns
====== ===================== =============== =============

``spi_miso`` changes only in the ``clk`` cycle after a synchronized falling edge of ``spi_sclk`` and
is timed as a two-cycle path against an output delay of 3.6 ns. This leaves 2 T - 0.22 - 3.6 ns from
the ``clk`` pin to the pad, 10.7 ns in the 137.5 MHz grade and 9.5 ns in the 150 MHz grade. The SPI
timing at the pins is the same in both grades. The limits on ``spi_sclk`` and ``spi_cs_n`` (10 MHz
at most, 50 ns high and low, 50 ns from ``spi_cs_n`` to the first and after the last clock edge,
200 ns between frames) and the SPI frame are given in the interface specification, section SPI.

Reset, start-up and arming
==========================

#. Apply the supplies and start ``clk`` and ``sample_clk``.
#. Hold ``rst_n`` low for at least 100 ns with both clocks running. The outputs are low while it
   is low, and SPI frames are ignored.
#. Release ``rst_n`` with ``spi_cs_n`` high. The ``clk`` domain leaves reset at the second rising
   ``clk`` edge after the release and the ``sample_clk`` domain at the second rising
   ``sample_clk`` edge. The first SPI frame can start after that ``clk`` edge.
#. Read ``ID`` (0xC0B5) and ``BASIS_COUNT`` (M) to confirm the part.
#. Calibrate as below.
#. Arm by writing 0x0001 to ``CONTROL``.

After ``rst_n`` the chip is disarmed, every channel is enabled, the gain shifts are 0 and the fit
lengths are 256. Arming flushes every channel for 16 ``clk`` cycles, and every marker captured
174 ns or more after the arming write is taken (interface specification, section First marker
after a reset). The chip is armed at least 0.5 µs before the first marker of a train, which
leaves margin for the host's own timing. The first record of a train carries the tail unknown flag.

To end a train, write 0 to the arm bit. The bunch that is open is finished at its next marker or
at k = 255 and its record is sent, and ``STATUS`` shows busy until then. Wait until busy is clear
before writing any configuration. Arming again while busy abandons the open bunch.

The capture reset bit of ``CONTROL`` holds the ``sample_clk`` domain in reset and flushes every
channel for as long as it is set. Any SPI write pair that sets and clears it meets its minimum
length. The SPI port, the registers, the results buffer and the result port keep working during a
capture reset. Every marker captured 57 ns or more after the write that clears the bit is taken.

Calibration
===========

Calibration is written while the chip is idle (disarmed and not busy). A write of an idle-only
register while armed or busy is dropped and sets the configuration error bit, so the host reads
``STATUS`` after calibrating and expects bit 2 clear.

#. ``CHANNEL_ENABLE``, if a channel is to be left out.
#. The coefficient memories of each channel: the template table and the weight table, 256 words
   of four parts each. Part 3 of a word commits the whole word, so every word is written in the
   order 0, 1, 2, 3. One burst with auto-increment loads a table. A disabled channel's memories
   can be loaded and read back too.
#. ``GAIN_SHIFT_X``, ``_Y`` and ``_REF``, the exponent of each weight table, from the same
   calibration as the weights.
#. ``FIT_LENGTH_X``, ``_Y`` and ``_REF``, the support of each weight table, which calibration sets
   to the shortest window of the train pattern in use (its smallest marker spacing less 8).
#. ``BASIS_SELECT``, the basis that each channel reports on the result port.

``BASIS_SELECT`` may also be changed while armed. It acts on the records completed after the
write.

Reading results
===============

The result port carries every record to the feedback receiver within 20 core cycles of the
window's last sample at the converter pins, 145.5 ns in the 137.5 MHz grade and 133.3 ns in the
150 MHz grade. The host reads the same records, more slowly, from the results buffer over SPI.

Record n after ``rst_n`` goes to slot n mod 128, and ``RECORD_COUNT`` counts the records written,
wrapping at 65,536. To read record n:

#. Read ``RECORD_COUNT``. The record has been written once the count has passed n.
#. Read word 0 of slot s = n mod 128 (address 0x2000 + 8 s) and words 1 to 7 in the same burst.
   Word 0 copies the whole record into the holding register, so the eight words always belong
   to one record.
#. Read ``RECORD_COUNT`` again. If it has advanced no more than 128 past n, the copy is record n.
   Otherwise the slot was overwritten first, which the record's bunch number also shows.

At the minimum spacing a slot is overwritten 20.5 µs after it was written, and a record read at
10 MHz takes about 15 µs, so during a train the host reads the newest records first.

The last-bunch set gives all M amplitudes of every channel from the last record that was not
abandoned. Reading ``LAST_BUNCH`` copies the set, and ``LAST_FLAGS`` and ``LAST_FIT`` are then
read from the copy in the same burst. Each 18-bit part comes as its low 16 bits and its
sign-extended bits 17:16.

The sticky bits of ``STATUS`` (FIFO overflow, marker disagreement per bus, spacing error, port
overrun, configuration error) stay set until the host writes 1 to them. A port overrun means
that some records were stored in the buffer but not sent on the result port, which the receiver
sees as a gap in the bunch numbers.

Flags and feedback
==================

================ ==================================================== ===============================================
flag             meaning                                              use for feedback
================ ==================================================== ===============================================
abandoned        a flush cut the bunch short, the amplitudes are zero skip the record
tail unknown     the phasor started at zero after a flush             usable on the first record of a train armed on
                                                                      a quiet cavity, never after a capture reset or
                                                                      arming in mid-train, where the record holds
                                                                      the tails of the earlier bunches
short window     the window was shorter than the fit length           skip the record, because the fit is biased and
                                                                      its error also enters the tail subtracted from
                                                                      the following bunches
clipped          the window reached k = 255 with no marker            usable, the next bunch starts with a zero tail
spacing error    a marker came less than 16 samples after the last    skip the record
                 one, or one was ignored
marker disagree  one bus's marker differed from the vote              usable, because the vote was used. ``STATUS``
                                                                      bits 4 to 6 name the bus
FIFO overflow    samples of an enabled channel were lost              skip the record
channel disabled at least one channel is disabled                     the disabled channel's amplitudes are zero
================ ==================================================== ===============================================

Test mode and scan
==================

``test_mode`` and ``scan_en`` are for the tester only and are tied low on the board. With
``test_mode`` high, every clock gate is held open, every SRAM is deselected, the reset
synchronizers are bypassed so that ``rst_n`` resets every register directly from the pin, and the
result port's launch clock is ``clk``. ``scan_en`` high makes every scan register take its scan
input. Eight scan inputs on the converter buses and eight scan outputs on ``result_data[7:0]``
serve eight chains, which never mix clock domains.

===== ============== ================== ==================== ===================
chain clock          scan input         scan output          registers in r11
===== ============== ================== ==================== ===================
0     ``clk``        ``x_sample[0]``    ``result_data[0]``   473
1     ``clk``        ``x_sample[1]``    ``result_data[1]``   473
2     ``clk``        ``x_sample[2]``    ``result_data[2]``   473
3     ``clk``        ``y_sample[0]``    ``result_data[3]``   473
4     ``clk``        ``y_sample[1]``    ``result_data[4]``   473
5     ``clk``        ``y_sample[2]``    ``result_data[5]``   473
6     ``clk``        ``ref_sample[0]``  ``result_data[6]``   474
7     ``sample_clk`` ``ref_sample[1]``  ``result_data[7]``   513
===== ============== ================== ==================== ===================

The counts are the registers of each chain in the routed netlist of release run r11, as the
project's scan shift simulation traced them. Each ``clk`` chain holds one register on the falling
edge, which shifts first: a head register beside the scan input pad on chains 0, 1, 2, 4, 5 and 6,
and the divider of ``result_clk`` on chain 3. A bit passes that register and the next one in the
same cycle, so a pattern returns after one cycle less than the register count: 472 cycles on
chains 0 to 5, 473 on chain 6 and 513 on chain 7. The simulation shifted a pattern through every
chain of r11 at 25 MHz and found it at each scan output after those cycles, with no bit wrong.

A hop of more than 100 µm between neighbours in a chain, and the hop from ``y_sample[0]`` to
the ``result_clk`` divider at the head of chain 3, starts with an AND gate that the scan enable
opens. With ``scan_en`` low these hops and the scan inputs behind them stay still.

The other pins are held during shift as the scan shift simulation holds them.

================================ ======================================================
pin                              during shift
================================ ======================================================
``test_mode``, ``scan_en``       high
``clk``, ``sample_clk``          25 MHz (40 ns) from the tester, rising together
``rst_n``                        high, because it resets every register directly
``spi_cs_n``                     high
``spi_sclk``, ``spi_mosi``       low
markers, unused sample bits      low
================================ ======================================================

The shift mode is timed with the tester's inputs changing between 1 ns and 10 ns after the
rising edge of either clock and with the outputs sampled up to 10 ns before the next rising edge.
Sign-off of release run r11 met the shift mode at every corner in both grades, with 2.328 ns (150
MHz grade) and 2.928 ns (137.5 MHz grade) of setup between registers and 0.966 ns at the
``result_clk`` output (slow), 0.101 ns of hold (fast) and 0.900 ns of removal (typical) at the
worst ends.

Spare cells
===========

The layout holds 50 islands of spare cells for metal-only changes, 850 cells in all. Every island
has the same mix: ``sg13g2_inv_1``, ``sg13g2_inv_4``, ``sg13g2_buf_1``, ``sg13g2_buf_4``,
``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_and2_1``, ``sg13g2_or2_1``, ``sg13g2_xor2_1``,
``sg13g2_mux2_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1`` and one ``sg13g2_dfrbpq_1``, with three
``sg13g2_tielo`` and one ``sg13g2_tiehi`` cell. The plan behind the mix, the count and the places is in
the Churubusco-BPM specification, section Floorplan, Spare cells.

================= ========================== ======= ==================================================
region            name prefix                islands centres (x, y), µm from the die's corner
================= ========================== ======= ==================================================
X tile            ``spare_channel_x_N``      7       (525, 1249), (511, 1416), (732, 1336),
                                                     (764, 1536), (974, 1264), (1000, 1545),
                                                     (1230, 1378)
Y tile            ``spare_channel_y_N``      10      (1308, 1844), (1318, 2006), (1433, 1505),
                                                     (1495, 1960), (1475, 2129), (1552, 1774),
                                                     (1660, 1962), (1670, 2120), (1906, 1820),
                                                     (1897, 2001)
reference tile    ``spare_channel_ref_N``    8       (1085, 764), (1195, 570), (1294, 794),
                                                     (1467, 552), (1450, 782), (1481, 1130),
                                                     (1689, 666), (1683, 863)
record packer     ``spare_record_packer_N``  2       (1512, 1285), (1684, 1435)
results buffer    ``spare_results_buffer_N`` 2       (1584, 1252), (2000, 1250)
result port pads  ``spare_result_pads_N``    5       (1755, 1477), (2293, 1013), (2291, 1332),
                                                     (2294, 1735), (2293, 2136)
result port       ``spare_result_port_N``    1       (1743, 1390)
SPI and control   ``spare_spi_control_N``    3       (1321, 1277), (1503, 1166), (1606, 1407)
X capture         ``spare_capture_x_N``      4       (364, 659), (365, 1042), (364, 1601),
                                                     (365, 1896)
Y capture         ``spare_capture_y_N``      4       (1037, 2296), (1451, 2172), (1794, 2172),
                                                     (2041, 2297)
reference capture ``spare_capture_ref_N``    4       (598, 361), (920, 360), (1317, 489),
                                                     (1642, 488)
================= ========================== ======= ==================================================

The centres are the means of each island's cell origins in the final DEF of release run r11. A cell's name gives its island and kind, for example
``spare_channel_x_3_04_nand2_1``, and the island's ties are ``spare_channel_x_3_tie_low_0`` to
``_2`` and ``spare_channel_x_3_tie_high_0``.

Every input of a spare is tied to one of its own island's ties, at most eight inputs to a tie. The
flip-flop's clock, data and reset share a low tie, so the register sits in reset with its output at
zero, and it is on no clock tree and no scan chain. Every output is left open. The gates and ties
are marked dont_touch, and the flip-flop is not, because a dont_touch register stops the clock tree
builder. A change that uses a spare cuts the input from its tie and connects the cell's output.
The project's gated-share and scan checks count the spare flip-flops apart.

A metal-only change may change Metal1 to Metal5 and the vias between them (Via1 to Via4). The base
layers, the cells' own layouts, TopMetal1, TopMetal2 and TopVia1 stay as they are, and so does the
supply grid. No metal-only change has been made or tried on this layout.

Hand-off views
==============

The views are written from the final database into ``build/views`` and are not kept in the
repository. ``make signoff`` builds them after the sign-off run, and ``make views`` builds them
alone. Both take the layout from ``LAYOUT_DIR`` (``build/layout``) and the parasitics from
``SIGNOFF_PARASITICS`` (``build/signoff/churubusco/parasitics``). These are the folders of the
137.5 MHz grade. Each grade has views of its own, written from its own constraints and from the
parasitics of its own sign-off run, and ``make views GRADE=150`` writes those of the 150 MHz grade
into ``build/views_150``. The first line of each constraints view names the grade and its ``clk``
period. Where sign-off's SPEF of a corner is missing, the router extracts that corner with the
platform's rules, which read the slow corner optimistic.

====================================== ======================================================
file                                   view
====================================== ======================================================
``churubusco.gds``, ``.gds.sha256``    copy of the final GDS and its checksum
``churubusco.lef``                     abstract, with the pins on the bond pads' TopMetal2
``churubusco.v``                       netlist without supply pins
``churubusco_pg.v``                    netlist with supply pins
``churubusco_func.sdc``                functional constraints on the final netlist
``churubusco_shift.sdc``               shift constraints on the final netlist
``churubusco_<corner>.lib``            timing model of each corner
``churubusco_<corner>.spef``           parasitics of each corner
====================================== ======================================================

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``. The SRAM has no
view at -40 C, so its -55 C view stands in at the fast corner.

``make views-check`` loads every view in the tool that reads it and stops on an error.
``make pinout LAYOUT_RUN=<run>`` writes the Churubusco-BPM pinout from the final DEF and netlist.
The Churubusco-BPM power report is written from the layout folder, its sign-off folder and the run
name.

The timing models leave out path exceptions given with ``-through`` or ``-to``. The two-cycle setup
on ``spi_miso`` is therefore not in the models, and the integrator's constraints must repeat it.
The models carry the functional constraints' derate of 5% and input transition of 1 ns, and they
map IOVDD to the core voltage of the corner, not to the I/O supply.
