===========================
Churubusco-BPM power report
===========================

The Churubusco-BPM draws its core power from VDD, which feeds the standard cells and the seven
SRAMs, and its pad power from the I/O ring. Power is saved by stopping clocks alone: fine clock
gates follow the valid bits of the channel pipelines, each channel's coarse gates stop its clock
branches while it has no work, and a disabled channel's coarse gates stay closed and its SRAMs are
deselected.

The figures are those of layout run r7, taken in the three windows of the workload run at the slow,
typical and fast corners. This file is written by ``scripts/power_report.py`` from the layout
folder, its sign-off folder and the run name, and this version was written at commit 062a869. It is
regenerated for every signed-off layout and is not edited by hand.

The activity comes from one simulation of the workload run on the routed netlist, without cell
delays, cut into one VCD per window at the run's FIGURE lines. Every window is then timed at every
corner from the same VCDs, with the layout, the functional constraints with ideal clocks, the
sign-off extraction of that corner and the kit's Liberty of that corner for cells, pads and SRAMs.

=================== ============================================================
input               file
=================== ============================================================
netlist             ``build/layout/6_final.v``
layout              ``build/layout/6_final.def``
parasitics, slow    ``build/signoff/churubusco/parasitics/slow_1p08V_125C.spef``
parasitics, typical ``build/signoff/churubusco/parasitics/typ_1p20V_25C.spef``
parasitics, fast    ``build/signoff/churubusco/parasitics/fast_1p32V_m40C.spef``
sign-off report     ``build/signoff/churubusco/report.json``
=================== ============================================================

Windows
=======

============= ========== ========== ========
window        from       to         length
============= ========== ========== ========
idle          66507 ns   86497 ns   19990 ns
Y channel off 1318697 ns 1342717 ns 24020 ns
X channel off 1318697 ns 1342717 ns 24020 ns
full load     1098287 ns 1122307 ns 24020 ns
============= ========== ========== ========

The full-load window is a train of 40 bunches at the minimum spacing and 40 at irregular spacing
with every channel enabled. The idle window has the chip armed and the converters running with no
marker. The channel-off windows replay the full-load train with one dipole channel disabled, Y in
the workload run itself and X in a second run of it whose channel-off case disables X instead. Both
second-run windows before it repeat the first run's, and only its channel-off window is kept.

Typical corner
==============

Standard-cell power is split as the timer groups it. The clock tree holds the clock buffers,
inverters, clock gates and the clock mux, the registers hold the flip-flops with the internal power
of their clock pins, and the logic holds every other standard cell. Each cell's power contains the
switching of the net that it drives. The timer counts a cell in the clock tree when every output of
it carries a clock, which holds for cells without an output as well, so the clock tree row also
contains the leakage of the decap, antenna and fill cells (0.014 mW at the typical corner).

================ ===== ============= ============= =========
part, mW         idle  Y channel off X channel off full load
================ ===== ============= ============= =========
clock tree       0.969 3.455         3.382         4.589
registers        0.486 4.464         4.458         6.360
logic            0.262 3.149         3.139         4.641
standard cells   1.717 11.068        10.979        15.589
SRAMs (estimate) 0.001 10.035        10.035        14.965
pads             5.078 12.161        11.650        13.248
total (estimate) 6.796 33.264        32.663        43.802
================ ===== ============= ============= =========

At the typical corner the power was also summed cell by cell, with the clock tree found by following
each clock from its pad through buffers, inverters, gates and the mux, and the cells without an
output added to it. The generator stops if a sum differs from its group by more than 0.10% of the
standard-cell power. In every run at least 99.95% of the pins took their activity from the VCD.

Spare cells
===========

The 697 spare cells are tied off and switch in no window, so they draw leakage alone. Their power
was summed cell by cell at the typical corner, and it is counted in the standard-cell rows above
(the flip-flops with the registers, the gates and tie cells with the logic).

============= ================= =============== =======================
window        spare leakage, uW spare total, uW share of standard cells
============= ================= =============== =======================
idle          0.10              0.10            0.006%
Y channel off 0.10              0.10            0.001%
X channel off 0.10              0.10            0.001%
full load     0.10              0.10            0.001%
============= ================= =============== =======================

Ratios
======

The limits apply to standard-cell power at the typical corner. The other corners are given for
comparison.

============================ =========== ====== ======= ====== ======
ratio                        limit       slow   typical fast   result
============================ =========== ====== ======= ====== ======
idle over full load          15% or less 11.23% 11.01%  10.97% met
Y channel off over full load 72% or less 71.06% 71.00%  70.96% met
X channel off over full load 72% or less 70.55% 70.43%  70.34% met
============================ =========== ====== ======= ====== ======

The one-channel-off figure is the worse of the two dipole channels, here the Y channel off window at
71.00% of full load at the typical corner.

Of the 3,825 flip-flops of the routed netlist, 3,788 have at least one clock gate between their
clock pin and the clock port, a share of 99.03% against a limit of 85% or more.

Corners
=======

The slow corner is 1.08 V and 125 C, the typical corner 1.2 V and 25 C and the fast corner 1.32 V
and -40 C. The kit's fast SRAM view is characterized at -55 C, so the fast SRAM figures are taken 15
C colder than those of the cells and pads.

================ ===== ======= =====
idle, mW         slow  typical fast
================ ===== ======= =====
clock tree       0.812 0.969   1.160
registers        0.419 0.486   0.582
logic            0.225 0.262   0.334
standard cells   1.456 1.717   2.076
SRAMs (estimate) 0.009 0.001   0.003
pads             4.149 5.078   6.154
total (estimate) 5.615 6.796   8.233
================ ===== ======= =====

================= ====== ======= ======
Y channel off, mW slow   typical fast
================= ====== ======= ======
clock tree        2.825  3.455   4.168
registers         3.842  4.464   5.359
logic             2.547  3.149   3.896
standard cells    9.213  11.068  13.423
SRAMs (estimate)  8.569  10.035  13.291
pads              9.927  12.161  14.750
total (estimate)  27.709 33.264  41.464
================= ====== ======= ======

================= ====== ======= ======
X channel off, mW slow   typical fast
================= ====== ======= ======
clock tree        2.769  3.382   4.076
registers         3.835  4.458   5.352
logic             2.543  3.139   3.877
standard cells    9.146  10.979  13.305
SRAMs (estimate)  8.569  10.035  13.290
pads              9.509  11.650  14.130
total (estimate)  27.224 32.663  40.725
================= ====== ======= ======

================ ====== ======= ======
full load, mW    slow   typical fast
================ ====== ======= ======
clock tree       3.744  4.589   5.542
registers        5.475  6.360   7.636
logic            3.746  4.641   5.737
standard cells   12.965 15.589  18.915
SRAMs (estimate) 12.774 14.965  19.815
pads             10.813 13.248  16.070
total (estimate) 36.551 43.802  54.800
================ ====== ======= ======

Core supply current
===================

VDD carries the standard cells and the SRAMs. Its current below is their power over the corner's
supply voltage, and it is an estimate because it includes the SRAMs.

======= ====== ======================== ===================== ================
corner  VDD    full-load core power, mW full-load current, mA idle current, mA
======= ====== ======================== ===================== ================
slow    1.08 V 25.738                   23.8                  1.4
typical 1.20 V 30.555                   25.5                  1.4
fast    1.32 V 38.730                   29.3                  1.6
======= ====== ======================== ===================== ================

The sign-off IR analysis of run r7 took the sign-off power of the full-load window at the typical
corner, without the pads' own power, and fed each net from its supply pads. The current is that
power over 1.20 V.

=== ========= =========== ==== ============== ===========================
net power, mW current, mA pads worst drop, mV largest segment current, mA
=== ========= =========== ==== ============== ===========================
VDD 30.700    25.6        6    2.30           4.43
VSS 30.700    25.6        6    2.21           5.56
=== ========= =========== ==== ============== ===========================

Agreement with sign-off
=======================

The sign-off power check times the full-load window at the typical corner from a simulation of its
own. The generator stops if the standard-cell figures differ by more than 10%.

================ ======== =========== ==========
full load, mW    sign-off this report difference
================ ======== =========== ==========
standard cells   15.716   15.589      -0.8%
SRAMs (estimate) 14.964   14.965      +0.0%
pads             13.247   13.248      +0.0%
================ ======== =========== ==========

Models and limits
=================

The SRAM's Liberty holds one scalar energy per pin event and state, with no dependence on slew or
load, and one leakage value for the whole macro. Every SRAM figure, and every total that contains
one, is therefore marked as an estimate.

The simulation has no cell delays, so glitch power is left out at every corner. The same activity is
used at every corner, because the function does not change with the corner. The pads' power is that
of the I/O cells' Liberty with the 5 pF load of the functional constraints on every output.
