==========================================
Churubusco-BPM power report, 150 MHz grade
==========================================

The Churubusco-BPM draws its core power from VDD, which feeds the standard cells and the seven
SRAMs, and its pad power from the I/O ring. Power is saved by stopping clocks alone: fine clock
gates follow the valid bits of the channel pipelines, each channel's coarse gates stop its clock
branches while it has no work, and a disabled channel's coarse gates stay closed and its SRAMs are
deselected.

The figures are those of layout run r10 with clk at a period of 6.6667 ns, taken in the three
windows of the workload run at the slow, typical and fast corners. This file is written by
``scripts/power_report.py`` from the layout folder, its sign-off folder, the run name and the
grade's design file and constraints, and this version was written at commit 50cc298. It is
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
clock tree       1.049 3.864         3.752         5.124
registers        0.514 4.577         4.559         6.536
logic            0.214 3.241         3.166         4.737
standard cells   1.778 11.683        11.476        16.396
SRAMs (estimate) 0.001 10.047        10.047        14.981
pads             5.468 12.546        12.034        13.633
total (estimate) 7.247 34.276        33.558        45.010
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
idle over full load          11.05% 10.84%  10.80%
Y channel off over full load 71.33% 71.25%  71.22%
X channel off over full load 70.08% 69.99%  69.95%
============================ ====== ======= ======

==================== ======= ============= ======= ======
ratio                corner  limit         value   result
==================== ======= ============= ======= ======
idle                 slow    at most 15.0% 11.047% met
channel off, Y binds slow    under 72.0%   71.328% met
idle                 typical at most 15.0% 10.841% met
channel off, Y binds typical under 72.0%   71.254% met
channel off, Y binds typical at most 71.0% 71.254% missed
idle                 fast    at most 15.0% 10.804% met
channel off, Y binds fast    under 72.0%   71.221% met
==================== ======= ============= ======= ======

The one-channel-off figure is the worse of the two dipole channels, here the Y channel off window at
71.25% of full load at the typical corner.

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
clock tree       0.876 1.049   1.257
registers        0.442 0.514   0.616
logic            0.188 0.214   0.275
standard cells   1.506 1.778   2.148
SRAMs (estimate) 0.009 0.001   0.003
pads             4.461 5.468   6.637
total (estimate) 5.976 7.247   8.788
================ ===== ======= =====

================= ====== ======= ======
Y channel off, mW slow   typical fast
================= ====== ======= ======
clock tree        3.160  3.864   4.659
registers         3.943  4.577   5.495
logic             2.623  3.241   4.006
standard cells    9.726  11.683  14.161
SRAMs (estimate)  8.584  10.047  13.317
pads              10.234 12.546  15.228
total (estimate)  28.544 34.276  42.706
================= ====== ======= ======

================= ====== ======= ======
X channel off, mW slow   typical fast
================= ====== ======= ======
clock tree        3.070  3.752   4.519
registers         3.923  4.559   5.477
logic             2.562  3.166   3.912
standard cells    9.556  11.476  13.908
SRAMs (estimate)  8.584  10.047  13.316
pads              9.817  12.034  14.607
total (estimate)  27.957 33.558  41.831
================= ====== ======= ======

================ ====== ======= ======
full load, mW    slow   typical fast
================ ====== ======= ======
clock tree       4.182  5.124   6.182
registers        5.630  6.536   7.849
logic            3.824  4.737   5.852
standard cells   13.636 16.396  19.883
SRAMs (estimate) 12.794 14.981  19.850
pads             11.120 13.633  16.547
total (estimate) 37.550 45.010  56.280
================ ====== ======= ======

Core supply current
===================

VDD carries the standard cells and the SRAMs. Its current below is their power over the corner's
supply voltage, and it is an estimate because it includes the SRAMs.

======= ====== ======================== ===================== ================
corner  VDD    full-load core power, mW full-load current, mA idle current, mA
======= ====== ======================== ===================== ================
slow    1.08 V 26.430                   24.5                  1.4
typical 1.20 V 31.378                   26.1                  1.5
fast    1.32 V 39.732                   30.1                  1.6
======= ====== ======================== ===================== ================

The sign-off IR analysis of run r10 took the sign-off power of the full-load window at the typical
corner, without the pads' own power, and fed each net from its supply pads. The current is that
power over 1.20 V.

=== ========= =========== ==== ============== ===========================
net power, mW current, mA pads worst drop, mV largest segment current, mA
=== ========= =========== ==== ============== ===========================
VDD 31.500    26.2        6    2.31           4.60
VSS 31.500    26.2        6    1.98           5.86
=== ========= =========== ==== ============== ===========================

Agreement with sign-off
=======================

The sign-off power check times the full-load window at the typical corner from a simulation of its
own. The generator stops if the standard-cell figures differ by more than 10%.

================ ======== =========== ==========
full load, mW    sign-off this report difference
================ ======== =========== ==========
standard cells   16.506   16.396      -0.7%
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
