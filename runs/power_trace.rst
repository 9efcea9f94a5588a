Clock group of run r1
=====================

On release run r1 the clock tree that the power breakdown walks summed to 1.6144 mW in the idle
window, while the timer's clock group gave 1.6292 mW, 0.9% more. The power report therefore held
its split to 1% of the groups. The difference is 14.76 uW in every window, and it is the leakage of
the cells that have no output pin: 19,384 decap cells, 24 antenna diodes and 157,994 fill cells.
The timer puts a cell in its clock group when every output of the cell is a clock pin, a test that a
cell without outputs passes, so all of them are counted as clock. The walk follows clock nets and
never reaches them, and the breakdown counted them as logic of the top level, so its logic sum was
high by the same 14.76 uW.

The decap cells are those placed beside the process monitor keep-out before detailed routing, which
came in with the closure runs. The layout of run f3, on which the breakdown was first run, has
none, which is why its clock sums matched the group to 0.001%.

Cause
-----

The timer's clock group was rebuilt cell by cell on r1, from the number of outputs of every cell
and the timer's own answer whether each output is a clock pin. The 1,577 cells that have outputs
and drive only clock pins are exactly the cells that the walk reaches. The rest of the group is the
cells without outputs. Each cell's power contains the switching of the net that it drives in both
sums, so no net is counted apart. The parts of the idle difference are:

=========================================== ======= ============ ===========
part                                        cells   idle, uW     share of gap
=========================================== ======= ============ ===========
``sg13g2_decap_8`` leakage                  17,922  14.1799      96.07%
``sg13g2_decap_4`` leakage                  1,462   0.5784       3.92%
antenna diodes (``sg13g2_antennanp``)       24      0.0002       0.00%
fill cells (``sg13g2_fill_1`` to ``_8``)    157,994 0.0000       0.00%
rounding of the timer's group sum                   0.0018       0.01%
total                                               14.7602      100%
=========================================== ======= ============ ===========

The timer adds up its groups in single precision. A running single-precision sum of the same cells
in the timer's order gives the report's figures to the last printed digit (leakage 1.5425921e-05 W
against the printed 1.542592e-05 W), so the remaining 1.8 nW in idle (0.8 nW in channel off and
0.2 nW at full load) is rounding and not a cell.

The other places where a difference could have come from were checked and contribute nothing. The
cells below are counted on the same side by the walk and by the timer (idle window).

=============================================== ===== =============== ============== ==========
cells                                           count timer's group   breakdown      idle, uW
=============================================== ===== =============== ============== ==========
clock buffers                                   1,451 clock           clock tree     1,495.985
inverters (six of them scan head inverters)     7     clock           clock tree     1.454
clock gates                                     118   clock           clock tree     115.220
``result_launch_clk`` mux                       1     clock           clock tree     1.743
``clk`` and ``sample_clk`` input pads           2     pad             left out       19.949
``result_launch_clk`` divider register          1     sequential      registers      17.782
``result_clk`` divider register                 1     sequential      registers      20.056
tie cells                                       1,456 combinational   logic          0.084
=============================================== ===== =============== ============== ==========

The launch divider stays a register because ``result_launch_clk`` is declared on the mux output,
so the divider's own output is not a clock pin. The forwarded ``result_clk`` is declared on the
output port and marks no cell's output. The clock group's switching power is 742.7231 uW and the
walked cells' is 742.7230 uW. The report with propagated clocks gives the same 1.629162 mW as the
one with ideal clocks.

Fix
---

The power run now writes, for every cell, its number of outputs and how many of them the timer
takes for clock pins. The breakdown checks that the walked cells are exactly the cells whose outputs
all carry a clock and names any cell found on one side only. It counts the cells without outputs as
a part of their own, compares the walked tree plus that part with the clock group, and lists both
per window. The power report takes the same part into its clock split, and its text now says that
the clock tree row holds the decap leakage (0.015 mW at the typical corner, 0.9% of that row in
idle). None of the report's figures or ratios change.

======== ============ ============ ============ ============ ============ ============
window   walked tree  no-output    sum, mW      clock group  difference   difference
         mW           cells, mW                 mW           before       after
======== ============ ============ ============ ============ ============ ============
idle     1.614402     0.014758     1.629160     1.629162     -0.906%      -0.0001%
chan_off 3.492528     0.014758     3.507286     3.507287     -0.421%      -0.00002%
full     4.675198     0.014758     4.689957     4.689957     -0.315%      -0.000004%
======== ============ ============ ============ ============ ============ ============

With the fix the largest difference of the clock, register or logic sum from its group is
0.00006% of the standard-cell power in idle, 0.00003% in channel off and 0.00015% at full load.
The report passes at its default split tolerance of 0.1% and also at 0.01%, so the 1% option of
the power report target is no longer needed. The report run prints::

   split at typ idle      clock tree 1.614402 + no output 0.014758 = 1.629160 mW against 1.629162 mW, largest difference 0.00006% of cells
   split at typ chan_off  clock tree 3.492528 + no output 0.014758 = 3.507286 mW against 3.507287 mW, largest difference 0.00003% of cells
   split at typ full      clock tree 4.675198 + no output 0.014758 = 4.689957 mW against 4.689957 mW, largest difference 0.00015% of cells

Before the fix the breakdown stops at its default tolerance::

   power breakdown: FAIL (idle: clock tree cells sum to 1.6144 mW, the power report's clock group to 1.6292 mW)

With the ``result_launch_clk`` mux taken out of the clock tables, the new check stops with::

   power breakdown: FAIL (1 cells in the timer's clock network, not the walk: u_core.u_result_port.u_launch_clock_mux.u_cell)

Commands
--------

The runs used an export of commit 472d269 (the sources of r1, so that the workload and its windows
are those of the release) with the power scripts put in place, the r1 layout and sign-off folders
of the release build, ``SIM_RUN`` from the Makefile, and the timer at four threads with one corner
job at a time. ``R1`` stands for the ``build`` folder of the release's clean clone, and the outputs
are under ``build/power_trace``::

   python3 scripts/power_report.py $R1/layout $R1/signoff/churubusco r1 --out build/power_trace/before \
       --doc build/power_trace/before/power.rst --keep-vcd --jobs 1 --split-tolerance 0.01
   python3 scripts/power_breakdown.py $R1/layout/6_final.v --def $R1/layout/6_final.def \
       --spef $R1/signoff/churubusco/parasitics/typ_1p20V_25C.spef --out build/power_trace/strict_before --reuse tables
   python3 scripts/power_report.py $R1/layout $R1/signoff/churubusco r1 --out build/power_trace/after \
       --doc build/power_trace/after/power.rst --reuse vcd --keep-vcd --jobs 1
   python3 scripts/power_report.py $R1/layout $R1/signoff/churubusco r1 --out build/power_trace/after \
       --doc build/power_trace/after/power_strict.rst --reuse reports --jobs 1 --split-tolerance 0.0001

The first run reproduced the r1 report's figures exactly. A separate timer script on r1 listed the
outputs and clock pins of every cell and summed cell power by the timer's rule, and the
single-precision sum was redone in Python from the cell tables.

Not run
-------

``make power-report`` itself was not run, because it writes the published power report and takes
the layout of the current build. The workload of the current sources, whose channel-off case
changed after r1, was not simulated. The slow and fast corners have no cell tables, so the decap
leakage in their clock tree rows was not measured. The power ratio check prints the timer's groups
and uses only their sum, so it was not changed.
