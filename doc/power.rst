===========================
Churubusco-BPM power report
===========================

The Churubusco-BPM draws its core power from VDD, which feeds the standard cells and the seven
SRAMs, and its pad power from the I/O ring. Power is saved by stopping clocks alone: fine clock
gates follow the valid bits of the channel pipelines, each channel's coarse gates stop its clock
branches while it has no work, and a disabled channel's coarse gates stay closed and its SRAMs are
deselected.

The figures are those of layout run r5, taken in the three windows of the workload run at the slow,
typical and fast corners. This file is written by ``scripts/power_report.py`` from the layout
folder, its sign-off folder and the run name, and this version was written at commit a750cf7. It is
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

====================== ========== ========== ========
window                 from       to         length
====================== ========== ========== ========
idle                   66507 ns   86497 ns   19990 ns
one dipole channel off 1318697 ns 1342717 ns 24020 ns
full load              1098287 ns 1122307 ns 24020 ns
====================== ========== ========== ========

The full-load window is a train of 40 bunches at the minimum spacing and 40 at irregular spacing
with every channel enabled. The idle window has the chip armed and the converters running with no
marker. The channel-off window replays the full-load train with one dipole channel (Y) disabled.

Typical corner
==============

Standard-cell power is split as the timer groups it. The clock tree holds the clock buffers,
inverters, clock gates and the clock mux, the registers hold the flip-flops with the internal power
of their clock pins, and the logic holds every other standard cell. Each cell's power contains the
switching of the net that it drives. The timer counts a cell in the clock tree when every output of
it carries a clock, which holds for cells without an output as well, so the clock tree row also
contains the leakage of the decap, antenna and fill cells (0.015 mW at the typical corner).

================ ===== ====================== =========
part, mW         idle  one dipole channel off full load
================ ===== ====================== =========
clock tree       1.052 3.564                  4.732
registers        0.494 4.500                  6.379
logic            0.222 3.240                  4.643
standard cells   1.769 11.304                 15.754
SRAMs (estimate) 0.001 10.035                 14.965
pads             5.091 12.173                 13.260
total (estimate) 6.861 33.513                 43.979
================ ===== ====================== =========

At the typical corner the power was also summed cell by cell, with the clock tree found by following
each clock from its pad through buffers, inverters, gates and the mux, and the cells without an
output added to it. The generator stops if a sum differs from its group by more than 0.10% of the
standard-cell power. In every run at least 99.95% of the pins took their activity from the VCD.

Ratios
======

The limits apply to standard-cell power at the typical corner. The other corners are given for
comparison.

===================================== =========== ====== ======= ====== ======
ratio                                 limit       slow   typical fast   result
===================================== =========== ====== ======= ====== ======
idle over full load                   15% or less 11.41% 11.23%  11.23% met
one dipole channel off over full load 72% or less 71.83% 71.76%  71.73% met
===================================== =========== ====== ======= ====== ======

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
clock tree       0.874 1.052   1.269
registers        0.427 0.494   0.592
logic            0.194 0.222   0.285
standard cells   1.495 1.769   2.147
SRAMs (estimate) 0.009 0.001   0.003
pads             4.161 5.091   6.167
total (estimate) 5.665 6.861   8.317
================ ===== ======= =====

========================== ====== ======= ======
one dipole channel off, mW slow   typical fast
========================== ====== ======= ======
clock tree                 2.911  3.564   4.306
registers                  3.876  4.500   5.401
logic                      2.621  3.240   4.007
standard cells             9.409  11.304  13.715
SRAMs (estimate)           8.569  10.035  13.291
pads                       9.938  12.173  14.763
total (estimate)           27.916 33.513  41.769
========================== ====== ======= ======

================ ====== ======= ======
full load, mW    slow   typical fast
================ ====== ======= ======
clock tree       3.856  4.732   5.723
registers        5.493  6.379   7.659
logic            3.749  4.643   5.737
standard cells   13.099 15.754  19.119
SRAMs (estimate) 12.774 14.965  19.815
pads             10.824 13.260  16.082
total (estimate) 36.696 43.979  55.016
================ ====== ======= ======

Core supply current
===================

VDD carries the standard cells and the SRAMs. Its current below is their power over the corner's
supply voltage, and it is an estimate because it includes the SRAMs.

======= ====== ======================== ===================== ================
corner  VDD    full-load core power, mW full-load current, mA idle current, mA
======= ====== ======================== ===================== ================
slow    1.08 V 25.872                   24.0                  1.4
typical 1.20 V 30.719                   25.6                  1.5
fast    1.32 V 38.934                   29.5                  1.6
======= ====== ======================== ===================== ================

The sign-off IR analysis of run r5 took the sign-off power of the full-load window at the typical
corner, without the pads' own power, and fed each net from its supply pads. The current is that
power over 1.20 V.

=== ========= =========== ==== ============== ===========================
net power, mW current, mA pads worst drop, mV largest segment current, mA
=== ========= =========== ==== ============== ===========================
VDD 30.800    25.7        6    2.35           4.46
VSS 30.800    25.7        6    1.93           5.62
=== ========= =========== ==== ============== ===========================

Agreement with sign-off
=======================

The sign-off power check times the full-load window at the typical corner from a simulation of its
own. The generator stops if the standard-cell figures differ by more than 10%.

================ ======== =========== ==========
full load, mW    sign-off this report difference
================ ======== =========== ==========
standard cells   15.878   15.754      -0.8%
SRAMs (estimate) 14.964   14.965      +0.0%
pads             13.258   13.260      +0.0%
================ ======== =========== ==========

Models and limits
=================

The SRAM's Liberty holds one scalar energy per pin event and state, with no dependence on slew or
load, and one leakage value for the whole macro. Every SRAM figure, and every total that contains
one, is therefore marked as an estimate.

The simulation has no cell delays, so glitch power is left out at every corner. The same activity is
used at every corner, because the function does not change with the corner. The pads' power is that
of the I/O cells' Liberty with the 5 pF load of the functional constraints on every output.
