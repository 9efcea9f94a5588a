==========================================
Churubusco-BPM power report, 150 MHz grade
==========================================

The Churubusco-BPM draws its core power from VDD, which feeds the standard cells and the seven
SRAMs, and its pad power from the I/O ring. Power is saved by stopping clocks alone: fine clock
gates follow the valid bits of the channel pipelines, each channel's coarse gates stop its clock
branches while it has no work, and a disabled channel's coarse gates stay closed and its SRAMs are
deselected.

The figures are those of layout run r11 with clk at a period of 6.6667 ns, taken in the three
windows of the workload run at the slow, typical and fast corners. This file is written by
``scripts/power_report.py`` from the layout folder, its sign-off folder, the run name and the
grade's design file and constraints, and this version was written at commit d759417. It is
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
clock tree       0.920 3.715         3.592         4.993
registers        0.514 4.577         4.559         6.536
logic            0.220 3.251         3.172         4.748
standard cells   1.654 11.543        11.323        16.276
SRAMs (estimate) 0.001 10.047        10.047        14.981
pads             5.468 12.546        12.035        13.633
total (estimate) 7.124 34.137        33.405        44.890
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
idle over full load          10.34% 10.16%  10.18%
Y channel off over full load 70.98% 70.92%  70.91%
X channel off over full load 69.65% 69.57%  69.54%
============================ ====== ======= ======

==================== ======= ============= ======= ======
ratio                corner  limit         value   result
==================== ======= ============= ======= ======
idle                 slow    at most 15.0% 10.336% met
channel off, Y binds slow    under 72.0%   70.985% met
idle                 typical at most 15.0% 10.164% met
channel off, Y binds typical under 72.0%   70.920% met
channel off, Y binds typical at most 71.0% 70.920% met
idle                 fast    at most 15.0% 10.179% met
channel off, Y binds fast    under 72.0%   70.906% met
==================== ======= ============= ======= ======

The one-channel-off figure is the worse of the two dipole channels, here the Y channel off window at
70.92% of full load at the typical corner.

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
clock tree       0.764 0.920   1.112
registers        0.442 0.514   0.616
logic            0.192 0.220   0.283
standard cells   1.399 1.654   2.010
SRAMs (estimate) 0.009 0.001   0.003
pads             4.461 5.468   6.637
total (estimate) 5.869 7.124   8.650
================ ===== ======= =====

================= ====== ======= ======
Y channel off, mW slow   typical fast
================= ====== ======= ======
clock tree        3.031  3.715   4.490
registers         3.943  4.577   5.495
logic             2.631  3.251   4.019
standard cells    9.605  11.543  14.003
SRAMs (estimate)  8.584  10.047  13.317
pads              10.234 12.546  15.228
total (estimate)  28.423 34.137  42.548
================= ====== ======= ======

================= ====== ======= ======
X channel off, mW slow   typical fast
================= ====== ======= ======
clock tree        2.933  3.592   4.338
registers         3.923  4.559   5.476
logic             2.568  3.172   3.920
standard cells    9.424  11.323  13.735
SRAMs (estimate)  8.584  10.047  13.316
pads              9.817  12.035  14.607
total (estimate)  27.824 33.405  41.658
================= ====== ======= ======

================ ====== ======= ======
full load, mW    slow   typical fast
================ ====== ======= ======
clock tree       4.068  4.993   6.035
registers        5.630  6.536   7.848
logic            3.833  4.748   5.866
standard cells   13.531 16.276  19.749
SRAMs (estimate) 12.794 14.981  19.850
pads             11.120 13.633  16.547
total (estimate) 37.445 44.890  56.146
================ ====== ======= ======

Core supply current
===================

VDD carries the standard cells and the SRAMs. Its current below is their power over the corner's
supply voltage, and it is an estimate because it includes the SRAMs.

======= ====== ======================== ===================== ================
corner  VDD    full-load core power, mW full-load current, mA idle current, mA
======= ====== ======================== ===================== ================
slow    1.08 V 26.324                   24.4                  1.3
typical 1.20 V 31.258                   26.0                  1.4
fast    1.32 V 39.599                   30.0                  1.5
======= ====== ======================== ===================== ================

The sign-off IR analysis of run r11 took the sign-off power of the full-load window at the typical
corner, without the pads' own power, and fed each net from its supply pads. The current is that
power over 1.20 V.

=== ========= =========== ==== ============== ===========================
net power, mW current, mA pads worst drop, mV largest segment current, mA
=== ========= =========== ==== ============== ===========================
VDD 31.400    26.2        6    2.27           4.58
VSS 31.400    26.2        6    1.97           5.84
=== ========= =========== ==== ============== ===========================

Agreement with sign-off
=======================

The sign-off power check times the full-load window at the typical corner from a simulation of its
own. The generator stops if the standard-cell figures differ by more than 10%.

================ ======== =========== ==========
full load, mW    sign-off this report difference
================ ======== =========== ==========
standard cells   16.386   16.276      -0.7%
SRAMs (estimate) 14.986   14.981      -0.0%
pads             13.631   13.633      +0.0%
================ ======== =========== ==========

Models and limits
=================

The SRAM's Liberty holds one scalar energy per pin event and state, with no dependence on slew or
load, and one leakage value for the whole macro. Every SRAM figure, and every total that contains
one, is therefore marked as an estimate.

The simulation has no cell delays, so glitch power is left out at every corner. The same activity is
used at every corner, because the function does not change with the corner. The pads' power is that
of the I/O cells' Liberty with the 5 pF load of the functional constraints on every output.
