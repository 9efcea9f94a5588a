Layout of the frozen RTL
========================

Run f3 took the frozen RTL (commit c779f58, M = 1) from synthesis to a filled and sealed GDS with
the flow of commit 244d516, and a whole sign-off run was made on it. Two changes to the flow came
before it. The signal pins moved from the bond pads' TopMetal2 to their Metal5, because sign-off
held the 73 signal ports on TopMetal2 to the Metal5 limit of the routing layers (run b2). Hold in the
shift mode got a stage of its own, timed by the shift constraints alone, after a first attempt that
read the shift constraints over the functional ones in one session had setup repair resize 2,270
cells against paths that neither mode has, which cut functional slack from 0.40 to 0.08 ns.

======================== ========== ========== ========== ==================
stage                    WNS (ns)   TNS (ns)   hold (ns)  note
======================== ========== ========== ========== ==================
3_place                  -0.163     -0.973     -0.360     ideal clocks
4_cts                    0.404      0          0.129
4_1_shift_hold           \-         \-         0.097      shift mode, 20 buffers
5_1_grt                  0.067      0          0.223      35 congested cells
5_2_route                0.073      0          0.183      0 router violations
======================== ========== ========== ========== ==================

The stage figures are the functional mode at the slow corner, with estimated wires up to global
routing. Utilization as the specification defines it is 35.19% after placement and 35.95% after
routing.

Sign-off
--------

The whole run (sign-off configuration of commit 8c4ca32, on build/final3, 52 minutes at 8 jobs)
passed lock, design,
size, structure, crossings, placement, antenna, bench, grid, parasitics, electrical, corners,
power, coverage, routing, exceptions, clocks, constrained, sdc, ir, gatesim, mutants and lvs, apart
from pending rows that no longer had anything to cover. The reset crossings, which had failed on
earlier layouts through the consensus term of the reset bypass, pass with the bypass as one kit
cell. Static drop was 0.19% on VDD. Coverage was 99.2% of lines and 98.6% of branches, and 28 of
30 drawn mutants (19 of 20 in control logic) were caught.

Equivalence, the RTL comparison and the macro check failed on the bond pads, which were declared
as macros and exist only in the layout. With the bond pads moved to the platform's cells (commit
9211be7), ``--only equiv,macros`` and ``--only lvs`` on the same layout passed.

Slack failed in five of 42 items::

   setup/func/slow_1p08V_125C   -0.013 ns  u_channel_x.u_fitter.amplitude[1][2] to u_channel_x.u_subtractor.low_re[23]
   removal/shift/slow           -0.018 ns  rst_n to u_reset_control.u_clk_reset_sync.stage1
   hold/shift/slow              -1.235 ns  y_sample[1] to u_channel_y.u_memory.coef_read_data[12]/SCD, 6 ends
   hold/shift/typ               -0.484 ns  the same ends
   hold/shift/fast              -0.031 ns  the same ends

The stage sessions estimated functional setup 0.09 ns better than sign-off's extraction. The shift
hold misses are at the first register of a chain, which the stitching placed beside the scan input
pad. Its clock passes the channel's coarse gate, the datapath gate and the coefficient memory's
read gate, 2.68 ns after the clock pin, while the tester's data arrives 1.0 ns after the clock.
The shift stage added buffers on those scan inputs, but the functional repair at global route took
them out again, because in the functional mode the same input is timed into the scan data pin
against the 7.2 ns crossing bound from the converter's 4.5 ns input delay.

Two attempts to keep those buffers (runs f4 and f5, marking them do-not-touch, and a setup margin of
0.1 ns at global route) broke that functional bound by up to 0.95 ns, so they were not kept. A
chain that starts at a register with a short clock path would remove the conflict, and is the next
step.

DRC
---

The whole run's DRC of the first GDS of f3 found the project's own metal fill off the 5 nm grid
(28,140 markers on Metal1 and Metal3 to Metal5) and closer than 0.42 um to other fill squares
(158 markers of M2Fil.b to M5Fil.b), and two 800 um windows over the keep-out below the Activ
density of 25% (AFil.g2)::

   rule/metal5_filler_Offgrid: 14980 of '3.1 metal5_filler_Offgrid: ... drawing grid of 5 nm'
   rule/M2Fil.b: 83 of 'Min. Metal2:filler space = 0.42'
   rule/AFil.g2: 2 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00.'

The fill script placed its squares gap by gap, each at its own offset. It now places every square
on one grid from the origin (commit cd9c7fc), and the GDS of f3 was rebuilt with it from the
same DEF. The keep-out carries no Activ, since it is kept for the process monitor, so the two
windows over it stay below the density until the monitor is in place. Sign-off's DRC of the rebuilt
GDS (``--only drc``, 34 minutes) found no marker but density: the two Activ windows and 22 windows of
metal coverage between 19.4% and 24.9% (MFil.h, limit 25%), since the squares on one grid fit fewer
narrow gaps. A second pass of 1 um squares on a 1.5 um grid (commit 363c15e) raised all but nine
windows above 25% in the kit's density deck run by hand (4.7 minutes). The nine lie over the
keep-out or the SRAMs, whose Metal1 to Metal4 take no fill. Sign-off's DRC was not rerun on that
GDS.

Not run
-------

The power ratios were measured by the project's script on the same netlist and parasitics (idle
19.1%, one dipole channel off 72.9%), with full load at 15.95 mW against 15.97 mW of standard-cell
power from sign-off. Run f3 was made in its own layout folder; ``make signoff`` rebuilds the same
stages into ``build/layout``.
