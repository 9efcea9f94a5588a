===========================
Churubusco-BPM power report
===========================

The Churubusco-BPM draws its core power from VDD, which feeds the standard cells and the seven
SRAMs, and its pad power from the I/O ring. Power is saved by stopping clocks alone: fine clock
gates follow the valid bits of the channel pipelines, and a disabled channel's coarse gates stop its
clock branches and deselect its SRAMs.

The figures are those of layout run r1, taken in the three windows of the workload run at the slow,
typical and fast corners. This file is written by ``scripts/power_report.py`` from the layout
folder, its sign-off folder and the run name, and this version was written from the build of commit 472d269 with
the generator of commit 66af2ab. It is regenerated for every signed-off layout and is not edited by hand.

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

====================== ========== ========== ========
window                 from       to         length
====================== ========== ========== ========
idle                   66507 ns   86497 ns   19990 ns
one dipole channel off 1501897 ns 1525497 ns 23600 ns
full load              1098287 ns 1122307 ns 24020 ns
====================== ========== ========== ========

The full-load window is a train of 40 bunches at the minimum spacing and 40 at irregular spacing
with every channel enabled. The idle window has the chip armed and the converters running with no
marker. The channel-off window repeats such a train with one dipole channel disabled.

Typical corner
==============

Standard-cell power is split as the timer groups it. The clock tree holds the clock buffers,
inverters and clock gates, the registers hold the flip-flops with the internal power of their clock
pins, and the logic holds every other standard cell. Each cell's power contains the switching of the
net that it drives.

================ ===== ====================== =========
part, mW         idle  one dipole channel off full load
================ ===== ====================== =========
clock tree       1.629 3.507                  4.690
registers        0.801 4.579                  6.346
logic            0.368 3.165                  4.534
standard cells   2.798 11.252                 15.570
SRAMs (estimate) 0.258 10.324                 15.385
pads             5.076 12.447                 13.244
total (estimate) 8.132 34.024                 44.199
================ ===== ====================== =========

At the typical corner the power was also summed cell by cell, with the clock tree found by following
each clock from its pad through buffers and gates. Those sums agree with the groups above within
0.1% in every window. In every run at least 99.95% of the pins took their activity from the VCD.

Ratios
======

The limits apply to standard-cell power at the typical corner. The other corners are given for
comparison.

===================================== =========== ====== ======= ====== ======
ratio                                 limit       slow   typical fast   result
===================================== =========== ====== ======= ====== ======
idle over full load                   15% or less 18.13% 17.97%  17.93% missed
one dipole channel off over full load 72% or less 72.42% 72.27%  72.28% missed
===================================== =========== ====== ======= ====== ======

Of the 3,822 flip-flops of the routed netlist, 3,785 have at least one clock gate between their
clock pin and the clock port, a share of 99.03% against a limit of 85% or more.

Corners
=======

The slow corner is 1.08 V and 125 C, the typical corner 1.2 V and 25 C and the fast corner 1.32 V
and -40 C. The kit's fast SRAM view is characterized at -55 C, so the fast SRAM figures are taken 15
C colder than those of the cells and pads.

================ ===== ======= =====
idle, mW         slow  typical fast
================ ===== ======= =====
clock tree       1.337 1.629   1.974
registers        0.694 0.801   0.963
logic            0.316 0.368   0.457
standard cells   2.347 2.798   3.394
SRAMs (estimate) 0.338 0.258   0.371
pads             4.147 5.076   6.152
total (estimate) 6.831 8.132   9.917
================ ===== ======= =====

========================== ====== ======= ======
one dipole channel off, mW slow   typical fast
========================== ====== ======= ======
clock tree                 2.851  3.507   4.262
registers                  3.959  4.579   5.504
logic                      2.562  3.165   3.913
standard cells             9.372  11.252  13.679
SRAMs (estimate)           8.816  10.324  13.672
pads                       10.159 12.447  15.100
total (estimate)           28.347 34.024  42.451
========================== ====== ======= ======

================ ====== ======= ======
full load, mW    slow   typical fast
================ ====== ======= ======
clock tree       3.807  4.690   5.697
registers        5.472  6.346   7.629
logic            3.662  4.534   5.600
standard cells   12.941 15.570  18.926
SRAMs (estimate) 13.132 15.385  20.369
pads             10.809 13.244  16.066
total (estimate) 36.882 44.199  55.361
================ ====== ======= ======

Core supply current
===================

VDD carries the standard cells and the SRAMs. Its current below is their power over the corner's
supply voltage, and it is an estimate because it includes the SRAMs.

======= ====== ======================== ===================== ================
corner  VDD    full-load core power, mW full-load current, mA idle current, mA
======= ====== ======================== ===================== ================
slow    1.08 V 26.073                   24.1                  2.5
typical 1.20 V 30.955                   25.8                  2.5
fast    1.32 V 39.294                   29.8                  2.9
======= ====== ======================== ===================== ================

The sign-off IR analysis of run r1 took the sign-off power of the full-load window at the typical
corner, without the pads' own power, and fed each net from its supply pads. The current is that
power over 1.20 V.

=== ========= =========== ==== ============== ===========================
net power, mW current, mA pads worst drop, mV largest segment current, mA
=== ========= =========== ==== ============== ===========================
VDD 31.100    25.9        6    2.27           4.48
VSS 31.100    25.9        6    1.94           5.70
=== ========= =========== ==== ============== ===========================

Agreement with sign-off
=======================

The sign-off power check times the full-load window at the typical corner from a simulation of its
own. The generator stops if the standard-cell figures differ by more than 10%.

================ ======== =========== ==========
full load, mW    sign-off this report difference
================ ======== =========== ==========
standard cells   15.699   15.570      -0.8%
SRAMs (estimate) 15.386   15.385      -0.0%
pads             13.242   13.244      +0.0%
================ ======== =========== ==========

Models and limits
=================

The SRAM's Liberty holds one scalar energy per pin event and state, with no dependence on slew or
load, and one leakage value for the whole macro. Every SRAM figure, and every total that contains
one, is therefore marked as an estimate.

The simulation has no cell delays, so glitch power is left out at every corner. The same activity is
used at every corner, because the function does not change with the corner. The pads' power is that
of the I/O cells' Liberty with the 5 pF load of the functional constraints on every output.
