============================================
Churubusco-BPM power report, 137.5 MHz grade
============================================

The Churubusco-BPM draws its core power from VDD, which feeds the standard cells and the seven
SRAMs, and its pad power from the I/O ring. Power is saved by stopping clocks alone: fine clock
gates follow the valid bits of the channel pipelines, each channel's coarse gates stop its clock
branches while it has no work, and a disabled channel's coarse gates stay closed and its SRAMs are
deselected.

The figures are those of layout run r10 with clk at a period of 7.2727 ns, taken in the three
windows of the workload run at the slow, typical and fast corners. This file is written by
``scripts/power_report.py`` from the layout folder, its sign-off folder, the run name and the
grade's design file and constraints, and this version was written at commit 50cc298. It is
regenerated for every signed-off layout and is not edited by hand.

The activity comes from one simulation of the workload run on the routed netlist, without cell
delays, cut into one VCD per window at the run's FIGURE lines. Every window is then timed at every
corner from the same VCDs, with the layout, the functional constraints with ideal clocks, the
sign-off extraction of that corner and the kit's Liberty of that corner for cells, pads and SRAMs.

=================== ============================================================
input               file
=================== ============================================================
design file         ``design.json``
constraints         ``constraints/func.sdc``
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
contains the leakage of the decap, antenna and fill cells (0.015 mW at the typical corner).

================ ===== ============= ============= =========
part, mW         idle  Y channel off X channel off full load
================ ===== ============= ============= =========
clock tree       0.993 3.705         3.596         4.915
registers        0.486 4.478         4.460         6.383
logic            0.212 3.213         3.138         4.695
standard cells   1.690 11.396        11.195        15.993
SRAMs (estimate) 0.001 10.035        10.035        14.965
pads             5.020 12.099        11.587        13.185
total (estimate) 6.712 33.530        32.817        44.143
================ ===== ============= ============= =========

At the typical corner the power was also summed cell by cell, with the clock tree found by following
each clock from its pad through buffers, inverters, gates and the mux, and the cells without an
output added to it. The generator stops if a sum differs from its group by more than 0.10% of the
standard-cell power. In every run at least 99.95% of the pins took their activity from the VCD.

Spare cells
===========

The 850 spare cells are tied off and switch in no window, so they draw leakage alone. Their power
was summed cell by cell at the typical corner, and it is counted in the standard-cell rows above
(the flip-flops with the registers, the gates and tie cells with the logic).

============= ================= =============== =======================
window        spare leakage, uW spare total, uW share of standard cells
============= ================= =============== =======================
idle          0.12              0.12            0.007%
Y channel off 0.12              0.12            0.001%
X channel off 0.12              0.12            0.001%
full load     0.12              0.12            0.001%
============= ================= =============== =======================

Ratios
======

The limits apply to standard-cell power. One channel off is the worse of the two dipole channels.

============================ ====== ======= ======
ratio                        slow   typical fast
============================ ====== ======= ======
idle over full load          10.78% 10.57%  10.54%
Y channel off over full load 71.33% 71.26%  71.23%
X channel off over full load 70.08% 70.00%  69.96%
============================ ====== ======= ======

==================== ======= ============= ======= ======
ratio                corner  limit         value   result
==================== ======= ============= ======= ======
idle                 slow    at most 15.0% 10.779% met
channel off, Y binds slow    under 72.0%   71.330% met
idle                 typical at most 15.0% 10.570% met
channel off, Y binds typical under 72.0%   71.260% met
channel off, Y binds typical at most 71.0% 71.260% missed
idle                 fast    at most 15.0% 10.544% met
channel off, Y binds fast    under 72.0%   71.228% met
==================== ======= ============= ======= ======

The one-channel-off figure is the worse of the two dipole channels, here the Y channel off window at
71.26% of full load at the typical corner.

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
clock tree       0.829 0.993   1.192
registers        0.419 0.486   0.581
logic            0.186 0.212   0.272
standard cells   1.434 1.690   2.046
SRAMs (estimate) 0.009 0.001   0.003
pads             4.096 5.020   6.093
total (estimate) 5.539 6.712   8.142
================ ===== ======= =====

================= ====== ======= ======
Y channel off, mW slow   typical fast
================= ====== ======= ======
clock tree        3.029  3.705   4.471
registers         3.859  4.478   5.376
logic             2.600  3.213   3.973
standard cells    9.489  11.396  13.820
SRAMs (estimate)  8.569  10.035  13.291
pads              9.869  12.099  14.685
total (estimate)  27.927 33.530  41.796
================= ====== ======= ======

================= ====== ======= ======
X channel off, mW slow   typical fast
================= ====== ======= ======
clock tree        2.942  3.596   4.336
registers         3.841  4.460   5.359
logic             2.540  3.138   3.879
standard cells    9.323  11.195  13.574
SRAMs (estimate)  8.569  10.035  13.290
pads              9.452  11.587  14.064
total (estimate)  27.344 32.817  40.928
================= ====== ======= ======

================ ====== ======= ======
full load, mW    slow   typical fast
================ ====== ======= ======
clock tree       4.010  4.915   5.934
registers        5.503  6.383   7.666
logic            3.790  4.695   5.802
standard cells   13.303 15.993  19.402
SRAMs (estimate) 12.774 14.965  19.815
pads             10.756 13.185  16.004
total (estimate) 36.832 44.143  55.221
================ ====== ======= ======

Core supply current
===================

VDD carries the standard cells and the SRAMs. Its current below is their power over the corner's
supply voltage, and it is an estimate because it includes the SRAMs.

======= ====== ======================== ===================== ================
corner  VDD    full-load core power, mW full-load current, mA idle current, mA
======= ====== ======================== ===================== ================
slow    1.08 V 26.076                   24.1                  1.3
typical 1.20 V 30.958                   25.8                  1.4
fast    1.32 V 39.217                   29.7                  1.6
======= ====== ======================== ===================== ================

The sign-off IR analysis of run r10 took the sign-off power of the full-load window at the typical
corner, without the pads' own power, and fed each net from its supply pads. The current is that
power over 1.20 V.

=== ========= =========== ==== ============== ===========================
net power, mW current, mA pads worst drop, mV largest segment current, mA
=== ========= =========== ==== ============== ===========================
VDD 31.100    25.9        6    2.26           4.54
VSS 31.100    25.9        6    1.93           5.79
=== ========= =========== ==== ============== ===========================

Agreement with sign-off
=======================

The sign-off power check times the full-load window at the typical corner from a simulation of its
own. The generator stops if the standard-cell figures differ by more than 10%.

================ ======== =========== ==========
full load, mW    sign-off this report difference
================ ======== =========== ==========
standard cells   16.107   15.993      -0.7%
SRAMs (estimate) 14.964   14.965      +0.0%
pads             13.184   13.185      +0.0%
================ ======== =========== ==========

Models and limits
=================

The SRAM's Liberty holds one scalar energy per pin event and state, with no dependence on slew or
load, and one leakage value for the whole macro. Every SRAM figure, and every total that contains
one, is therefore marked as an estimate.

The simulation has no cell delays, so glitch power is left out at every corner. The same activity is
used at every corner, because the function does not change with the corner. The pads' power is that
of the I/O cells' Liberty with the 5 pF load of the functional constraints on every output.
