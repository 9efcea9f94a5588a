==========================================
Churubusco-BPM power report, 150 MHz grade
==========================================

The Churubusco-BPM draws its core power from VDD, which feeds the standard cells and the seven
SRAMs, and its pad power from the I/O ring. Power is saved by stopping clocks alone: fine clock
gates follow the valid bits of the channel pipelines, each channel's coarse gates stop its clock
branches while it has no work, and a disabled channel's coarse gates stay closed and its SRAMs are
deselected.

The figures are those of layout run r8 with clk at a period of 6.6667 ns, taken in the three windows
of the workload run at the slow, typical and fast corners. This file is written by
``scripts/power_report.py`` from the layout folder, its sign-off folder, the run name and the
grade's design file and constraints, and this version was written at commit 04dcf84. It is
regenerated for every signed-off layout and is not edited by hand.

The activity comes from one simulation of the workload run on the routed netlist, without cell
delays, cut into one VCD per window at the run's FIGURE lines. Every window is then timed at every
corner from the same VCDs, with the layout, the functional constraints with ideal clocks, the
sign-off extraction of that corner and the kit's Liberty of that corner for cells, pads and SRAMs.

=================== ================================================================
input               file
=================== ================================================================
design file         ``design_150.json``
constraints         ``constraints/func_150.sdc``
netlist             ``build/layout/6_final.v``
layout              ``build/layout/6_final.def``
parasitics, slow    ``build/signoff/churubusco_150/parasitics/slow_1p08V_125C.spef``
parasitics, typical ``build/signoff/churubusco_150/parasitics/typ_1p20V_25C.spef``
parasitics, fast    ``build/signoff/churubusco_150/parasitics/fast_1p32V_m40C.spef``
sign-off report     ``build/signoff/churubusco_150/report.json``
=================== ================================================================

Windows
=======

============= ========== ========== ========
window        from       to         length
============= ========== ========== ========
idle          66497 ns   86487 ns   19990 ns
Y channel off 1318667 ns 1342687 ns 24020 ns
X channel off 1318667 ns 1342687 ns 24020 ns
full load     1098267 ns 1122287 ns 24020 ns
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
clock tree       1.099 3.953         3.990         5.430
registers        0.522 4.575         4.563         6.545
logic            0.195 3.267         3.220         4.755
standard cells   1.816 11.795        11.773        16.731
SRAMs (estimate) 0.001 10.047        10.047        14.981
pads             5.466 12.545        12.033        13.632
total (estimate) 7.284 34.388        33.853        45.344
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
idle over full load          11.09% 10.85%  10.78%
Y channel off over full load 70.58% 70.50%  70.47%
X channel off over full load 70.45% 70.37%  70.32%
============================ ====== ======= ======

==================== ======= ============= ======= ======
ratio                corner  limit         value   result
==================== ======= ============= ======= ======
idle                 slow    at most 15.0% 11.085% met
channel off, Y binds slow    under 72.0%   70.578% met
idle                 typical at most 15.0% 10.853% met
channel off, Y binds typical under 72.0%   70.501% met
channel off, Y binds typical at most 71.0% 70.501% met
idle                 fast    at most 15.0% 10.781% met
channel off, Y binds fast    under 72.0%   70.471% met
==================== ======= ============= ======= ======

The one-channel-off figure is the worse of the two dipole channels, here the Y channel off window at
70.50% of full load at the typical corner.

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
clock tree       0.921 1.099   1.312
registers        0.448 0.522   0.624
logic            0.174 0.195   0.251
standard cells   1.543 1.816   2.187
SRAMs (estimate) 0.009 0.001   0.003
pads             4.460 5.466   6.635
total (estimate) 6.011 7.284   8.825
================ ===== ======= =====

================= ====== ======= ======
Y channel off, mW slow   typical fast
================= ====== ======= ======
clock tree        3.236  3.953   4.761
registers         3.941  4.575   5.493
logic             2.645  3.267   4.039
standard cells    9.822  11.795  14.293
SRAMs (estimate)  8.584  10.047  13.317
pads              10.233 12.545  15.226
total (estimate)  28.639 34.388  42.836
================= ====== ======= ======

================= ====== ======= ======
X channel off, mW slow   typical fast
================= ====== ======= ======
clock tree        3.267  3.990   4.806
registers         3.928  4.563   5.480
logic             2.608  3.220   3.976
standard cells    9.803  11.773  14.262
SRAMs (estimate)  8.584  10.047  13.316
pads              9.816  12.033  14.606
total (estimate)  28.203 33.853  42.184
================= ====== ======= ======

================ ====== ======= ======
full load, mW    slow   typical fast
================ ====== ======= ======
clock tree       4.437  5.430   6.546
registers        5.640  6.545   7.860
logic            3.839  4.755   5.876
standard cells   13.916 16.731  20.282
SRAMs (estimate) 12.794 14.981  19.850
pads             11.119 13.632  16.546
total (estimate) 37.829 45.344  56.677
================ ====== ======= ======

Core supply current
===================

VDD carries the standard cells and the SRAMs. Its current below is their power over the corner's
supply voltage, and it is an estimate because it includes the SRAMs.

======= ====== ======================== ===================== ================
corner  VDD    full-load core power, mW full-load current, mA idle current, mA
======= ====== ======================== ===================== ================
slow    1.08 V 26.710                   24.7                  1.4
typical 1.20 V 31.712                   26.4                  1.5
fast    1.32 V 40.132                   30.4                  1.7
======= ====== ======================== ===================== ================

The sign-off IR analysis of run r8 took the sign-off power of the full-load window at the typical
corner, without the pads' own power, and fed each net from its supply pads. The current is that
power over 1.20 V.

=== ========= =========== ==== ============== ===========================
net power, mW current, mA pads worst drop, mV largest segment current, mA
=== ========= =========== ==== ============== ===========================
VDD 31.800    26.5        6    2.31           4.65
VSS 31.800    26.5        6    2.14           5.90
=== ========= =========== ==== ============== ===========================

Agreement with sign-off
=======================

The sign-off power check times the full-load window at the typical corner from a simulation of its
own. The generator stops if the standard-cell figures differ by more than 10%.

================ ======== =========== ==========
full load, mW    sign-off this report difference
================ ======== =========== ==========
standard cells   16.844   16.731      -0.7%
SRAMs (estimate) 14.986   14.981      -0.0%
pads             13.630   13.632      +0.0%
================ ======== =========== ==========

Models and limits
=================

The SRAM's Liberty holds one scalar energy per pin event and state, with no dependence on slew or
load, and one leakage value for the whole macro. Every SRAM figure, and every total that contains
one, is therefore marked as an estimate.

The simulation has no cell delays, so glitch power is left out at every corner. The same activity is
used at every corner, because the function does not change with the corner. The pads' power is that
of the I/O cells' Liberty with the 5 pF load of the functional constraints on every output.
