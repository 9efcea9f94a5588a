============================================
Churubusco-BPM power report, 137.5 MHz grade
============================================

The Churubusco-BPM draws its core power from VDD, which feeds the standard cells and the seven
SRAMs, and its pad power from the I/O ring. Power is saved by stopping clocks alone: fine clock
gates follow the valid bits of the channel pipelines, each channel's coarse gates stop its clock
branches while it has no work, and a disabled channel's coarse gates stay closed and its SRAMs are
deselected.

The figures are those of layout run r11 with clk at a period of 7.2727 ns, taken in the three
windows of the workload run at the slow, typical and fast corners. This file is written by
``scripts/power_report.py`` from the layout folder, its sign-off folder, the run name and the
grade's design file and constraints, and this version was written at commit d759417. It is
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
clock tree       0.870 3.563         3.445         4.790
registers        0.486 4.478         4.460         6.383
logic            0.218 3.223         3.145         4.706
standard cells   1.573 11.264        11.050        15.879
SRAMs (estimate) 0.001 10.035        10.035        14.965
pads             5.020 12.099        11.587        13.186
total (estimate) 6.595 33.398        32.672        44.029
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
idle          0.12              0.12            0.008%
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
idle over full load          10.08% 9.91%   9.93%
Y channel off over full load 71.00% 70.94%  70.93%
X channel off over full load 69.66% 69.59%  69.57%
============================ ====== ======= ======

==================== ======= ============= ======= ======
ratio                corner  limit         value   result
==================== ======= ============= ======= ======
idle                 slow    at most 15.0% 10.083% met
channel off, Y binds slow    under 72.0%   71.000% met
idle                 typical at most 15.0% 9.906%  met
channel off, Y binds typical under 72.0%   70.938% met
channel off, Y binds typical at most 71.0% 70.938% met
idle                 fast    at most 15.0% 9.932%  met
channel off, Y binds fast    under 72.0%   70.925% met
==================== ======= ============= ======= ======

The one-channel-off figure is the worse of the two dipole channels, here the Y channel off window at
70.94% of full load at the typical corner.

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
clock tree       0.722 0.870   1.053
registers        0.419 0.486   0.581
logic            0.190 0.218   0.280
standard cells   1.331 1.573   1.914
SRAMs (estimate) 0.009 0.001   0.003
pads             4.096 5.020   6.093
total (estimate) 5.436 6.595   8.011
================ ===== ======= =====

================= ====== ======= ======
Y channel off, mW slow   typical fast
================= ====== ======= ======
clock tree        2.907  3.563   4.310
registers         3.859  4.478   5.376
logic             2.608  3.223   3.985
standard cells    9.374  11.264  13.671
SRAMs (estimate)  8.569  10.035  13.291
pads              9.869  12.099  14.685
total (estimate)  27.812 33.398  41.647
================= ====== ======= ======

================= ====== ======= ======
X channel off, mW slow   typical fast
================= ====== ======= ======
clock tree        2.812  3.445   4.164
registers         3.841  4.460   5.359
logic             2.545  3.145   3.887
standard cells    9.198  11.050  13.409
SRAMs (estimate)  8.569  10.035  13.290
pads              9.452  11.587  14.065
total (estimate)  27.219 32.672  40.764
================= ====== ======= ======

================ ====== ======= ======
full load, mW    slow   typical fast
================ ====== ======= ======
clock tree       3.902  4.790   5.794
registers        5.503  6.383   7.666
logic            3.799  4.706   5.815
standard cells   13.203 15.879  19.275
SRAMs (estimate) 12.774 14.965  19.815
pads             10.756 13.186  16.005
total (estimate) 36.732 44.029  55.095
================ ====== ======= ======

Core supply current
===================

VDD carries the standard cells and the SRAMs. Its current below is their power over the corner's
supply voltage, and it is an estimate because it includes the SRAMs.

======= ====== ======================== ===================== ================
corner  VDD    full-load core power, mW full-load current, mA idle current, mA
======= ====== ======================== ===================== ================
slow    1.08 V 25.976                   24.1                  1.2
typical 1.20 V 30.844                   25.7                  1.3
fast    1.32 V 39.090                   29.6                  1.5
======= ====== ======================== ===================== ================

The sign-off IR analysis of run r11 took the sign-off power of the full-load window at the typical
corner, without the pads' own power, and fed each net from its supply pads. The current is that
power over 1.20 V.

=== ========= =========== ==== ============== ===========================
net power, mW current, mA pads worst drop, mV largest segment current, mA
=== ========= =========== ==== ============== ===========================
VDD 30.900    25.8        6    2.22           4.53
VSS 30.900    25.8        6    1.92           5.77
=== ========= =========== ==== ============== ===========================

Agreement with sign-off
=======================

The sign-off power check times the full-load window at the typical corner from a simulation of its
own. The generator stops if the standard-cell figures differ by more than 10%.

================ ======== =========== ==========
full load, mW    sign-off this report difference
================ ======== =========== ==========
standard cells   15.994   15.879      -0.7%
SRAMs (estimate) 14.964   14.965      +0.0%
pads             13.184   13.186      +0.0%
================ ======== =========== ==========

Models and limits
=================

The SRAM's Liberty holds one scalar energy per pin event and state, with no dependence on slew or
load, and one leakage value for the whole macro. Every SRAM figure, and every total that contains
one, is therefore marked as an estimate.

The simulation has no cell delays, so glitch power is left out at every corner. The same activity is
used at every corner, because the function does not change with the corner. The pads' power is that
of the I/O cells' Liberty with the 5 pF load of the functional constraints on every output.
