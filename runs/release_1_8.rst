Release run r11
===============

Release 1.8 brings one dipole channel off back within the specification's 71.0% of full load at
the typical corner, by a clock change on the routed layout of release 1.7, and signs the design
off in both grades. Its RTL, testbench, constraints and the permitted rows of the pending list are
those of release 1.7. Both sign-off limits files are the locked ones, which hold the bench's record
latency figure to at most 17 cycles (specification, section Speed grades).

Run r11 is ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS="-j 14"`` on a clean clone of commit
d759417, with ``build/`` empty at the start. It synthesized the RTL, laid it out to a filled and
sealed GDS, ran the whole sign-off of both grades side by side (sign-off 1.6d, seven jobs each),
then the project's checks and the hand-off views of each grade, and ended with exit 0 after about
90 minutes. ``--record`` wrote the figures of both configurations to ``runs/signoff.csv``. The
routed DEF before the clock change (``5_2_route.def``) is byte-identical to that of release 1.7's
working build, and the final DEF is byte-identical to that of run e4 below.

Cause
-----

On r10 the Y channel drew 0.20 mW less at full load than on r8 while the X channel drew the same,
so the power that no channel owns grew against full load, and one channel off with Y disabled rose
to 71.26% (``runs/release_1_7.rst``, Power). The breakdown of r10 (``scripts/power_breakdown.py`` on
sign-off's typical extraction, 137.5 MHz) puts 0.87 mW of full load into always-on clock buffers
that no channel owns: the ``clk`` trunk 0.405 mW, of which 0.289 mW in buffers that lead to no
channel gate, the buffers of the ungated ``clk`` registers 0.106 mW, the ``sample_clk`` trunk
0.169 mW and the buffers of the ungated ``sample_clk`` registers 0.185 mW. Traced buffer by buffer,
most of that is balancing delay: chains of up to eleven buffers that bring the synchronizers, the
reset control, the SPI gates and the channels' synchronizer gates, spread over the core, to the
insertion delay of the gated registers, about 1.5 ns at the typical corner. Those chains switch in
every window, whether a channel works or not. With the Y channel's own share at 4.597 mW, the
71.0% bar needed about 0.14 mW less of what the Y-off window also draws.

The change
----------

``flow/clock_eco.tcl`` is a stage of its own (``5_2_1_clock_eco``) between detailed routing and
the two engineering-change stages of hold and setup, which then repair on extracted wires what it
moved. It does three things on the routed database:

1. The loads that need no balanced clock take their clock from the nearest net of their
   always-on tree that stays and arrives no later, and the chains left without loads are
   removed. They are the registers that hang below no clock gate (the enable, SPI and reset
   synchronizers, the marker vote's write flag, the arming counter and the flush register) and
   the SPI port's receive and frame gates. The capture registers, the result port and the SPI send
   gate keep their balanced clock, since sign-off holds their port skew. No load takes a net that
   arrives more than 1.0 ns before the mean of its clock's registers at the slow corner, since
   sign-off holds every register to within 1.2 ns of that mean in the shift mode, nor a net that
   feeds a channel's or capture port's coarse gate. Each move is checked for slew on the
   placement's estimate, and a register over 0.15 ns gets a leaf buffer beside it.
2. Each channel's synchronizer gate takes its clock from the net of its channel's ``clk`` gate,
   and buffers below it, which stop with it, bring its registers back to their arrival within
   0.05 ns.
3. A marker register that the moves leave more than 0.1 ns after the mean of the ``sample_clk``
   registers loses the highest single-load buffer above it, while it stays within 0.1 ns.

On r11 the stage moved 20 loads, the three synchronizer gates among them, removed 26 buffers, put
35 buffers below the synchronizer gates, bypassed two marker buffers (reference and Y) and added one
leaf buffer. The shift-mode stage then inserted 167 hold buffers and the functional one 120, on the
paths that the earlier clocks now launch.

Attempts
--------

Each run is the flow of release 1.7 up to detailed routing (the routed layout of r10) and the clock
stage as it stood, then the two engineering-change stages and the finishing stage. The ratios are
the power check's at the typical corner at 137.5 MHz on sign-off's extraction of each run
(``signoff run --only parasitics`` or ``--only parasitics,slack,clocks,electrical``).

===== ================================================ ======== ========== ===============================
run   stage                                            Y off    full load  sign-off slack, clocks,
                                                                           electrical
===== ================================================ ======== ========== ===============================
r10   release 1.7, no clock stage                      71.26%   15.993 mW  pass
e1    ungated registers moved, reset synchronizers     71.17%   15.938 mW  not run
      kept
e2    e1 with the reset synchronizers, the SPI and     70.90%   15.910 mW  clocks fail (below)
      control gates and the synchronizer gates
e3    e2 with the 1.0 ns floor below the clock's mean, 70.98%   15.906 mW  pass
      the send and control gates kept, slew per move
e4    e3 with the marker bypass                        70.94%   15.879 mW  pass
===== ================================================ ======== ========== ===============================

The stage's own slew check stopped it six times while it was written, first because it took the
clock gates for registers, since the kit marks them sequential (0.555 ns at the reference
channel's ``clk`` gate), and last at a leaf buffer that it had hung 515 µm from its net, which
led to the check of each move. Run e2 met the ratio with the most moves, but sign-off's clocks
check failed on it while its slack and electrical checks passed: in the shift mode the reset
synchronizer of ``clk`` came 1.52 ns and the marker vote's write flag 1.43 ns before their clock's
mean, over 1.2 ns, and the MISO register below the moved send gate 0.77 ns before the mean of the
``clk`` registers, over 0.5 ns. Run e3 added the floor and kept the send and control gates, which
cost 0.08 points. Sign-off's clocks check of e3 put the reference marker 0.175 ns after the mean at
the slow corner, at the end of a chain whose other loads had moved away, and e4 bypassed that
buffer.

Sign-off
--------

Both configurations gave SIGNOFF PASS on the one build, 29 checks each::

   churubusco (137.5 MHz)                          churubusco_150 (150 MHz)
   PASS  slack        42 of 42 items passed, 1418 s PASS  slack        42 of 42 items passed, 1103 s
   PASS  clocks       19 of 19 items passed, 2075 s PASS  clocks       19 of 19 items passed, 1488 s
   PASS  lvs          23 of 23 items passed, 1931 s PASS  lvs          23 of 23 items passed, 2256 s
   PASS  mutants      2 of 2 items passed, 2760 s   PASS  mutants      2 of 2 items passed, 2798 s
   PASS  drc          3 of 3 items passed, 4145 s   PASS  drc          3 of 3 items passed, 4182 s
   SIGNOFF PASS churubusco: 29 passed             SIGNOFF PASS churubusco_150: 29 passed

Figures recorded in ``runs/signoff.csv``::

   churubusco:     power_mw=44.142 period_ns=7.2727 setup_slack_ns=0.80892 hold_slack_ns=0.07432
                   bench_bunch_rate_khz=6250 bench_record_latency_cycles=14.37
   churubusco_150: power_mw=45.004 period_ns=6.6667 setup_slack_ns=0.20292 hold_slack_ns=0.07432
                   bench_bunch_rate_khz=6250 bench_record_latency_cycles=14.36

Slack at each corner, worst over the ends of each kind (ns):

====== ======== ============== ============== ===== =======
mode   corner   setup 137.5    setup 150      hold  removal
====== ======== ============== ============== ===== =======
func   slow     0.809          0.203          0.312 0.624
func   typical  1.366          0.766          0.185 0.348
func   fast     1.596          0.996          0.074 0.201
shift  slow     0.966          0.966          0.323 0.902
shift  typical  4.136          4.056          0.191 0.900
shift  fast     5.644          5.044          0.101 0.932
====== ======== ============== ============== ===== =======

The shift row's setup at the slow corner is the ``result_clk`` output (2.928 ns at 137.5 MHz and
2.328 ns at 150 MHz between registers). The worst hold end is an SPI shift register into a weight
SRAM's data input at the fast corner, and the worst removal end the ``clk`` reset synchronizer into
a channel's window registers, 0.201 ns against 0.287 ns on r10, since that synchronizer now
launches earlier. The port skew of the ``sample_clk`` capture registers is 0.075 ns at the slow
corner (0.088 ns on r10). In the shift mode the ``clk`` registers are within 1.054 ns of their mean
(1.035 ns on r10, bound by a scan head register) and the ``sample_clk`` registers within 0.881 ns
(0.390 ns), bound by a moved enable synchronizer, against sign-off's 1.2 ns. Clock-pin slew is at
most 92 ps at the typical corner (69 ps on r10), at a moved enable synchronizer. Static IR drop is
0.19% on VDD and 0.16% on VSS. Mutants 28 of 30 and 19 of 20 are caught, coverage is 99.63% of
lines and 98.86% of branches, DRC runs 863 rules with density and finds no marker, LVS compares
223,515 instances clean, and the equivalence check proves 20 of 20 outputs.

Release bars
------------

``signoff run --release`` of each configuration on the same build, side by side with five jobs
each and an output folder of its own, gave SIGNOFF PASS with 30 checks passed in both, the record
check among them (24 of 24 figures against ``runs/signoff.csv``). The released bench alone caught 26
of 30 mutants and 18 of 20 in control logic in each (survivors 1, 4, 22, 24, 103 and 105, as on
release 1.7). The release DRC left out the kit's extra rules, as sign-off does for a release of
over 10,000 cells; the whole sign-off above ran them.

Project checks
--------------

``make signoff`` ran the project's checks on the same build, the grade-independent ones once and
the others once per grade, and every one passed:

==================================== ================================ ================================
check                                137.5 MHz (clk 7.2727 ns)        150 MHz (clk 6.6667 ns)
==================================== ================================ ================================
four-state reset (xcheck)            pass, 0 unknown events           same netlist
scan shift, final netlist            pass, 8 chains, 609 cycles       same netlist
gated share                          pass                             same netlist
power ratios, three corners          pass (below)                     pass (below)
current density                      pass                             pass
netlist benches, synthesized and     pass, 46 of 46                   pass, 46 of 46
final netlists
==================================== ================================ ================================

The power reports of both grades, the pinout and the layout picture were written from the same
build (``make power-report LAYOUT_RUN=r11`` with and without ``GRADE=150``, ``make pinout
LAYOUT_RUN=r11`` and ``make final-picture``), and ``make views-check`` passed 12 of 12 for each grade
on it. The scan shift simulation traced the same eight chains as on r10 (473 registers on chains 0
to 5, 474 on chain 6 and 513 on chain 7), and the spare cells lie where they lay on r10.

Power
-----

The power check of each grade, standard-cell power and its ratios:

=========================== ================================ ================================
figure                      137.5 MHz, typ / slow / fast     150 MHz, typ / slow / fast
=========================== ================================ ================================
full load                   15.879 / 13.203 / 19.275 mW      16.276 / 13.531 / 19.749 mW
idle over full load         9.906 / 10.083 / 9.932%          10.164 / 10.336 / 10.179%
Y off over full load        70.938 / 71.000 / 70.925%        70.920 / 70.985 / 70.906%
X off over full load        69.588 / 69.664 / 69.568%        69.568 / 69.648 / 69.545%
=========================== ================================ ================================

::

   typ channel off / full load 70.938%, Y off binds, X off 69.588% (limit at most 71.0%): pass
   slow channel off / full load 71.000%, Y off binds, X off 69.664% (limit under 72.0%): pass
   full load at typ 15.879 mW against sign-off's 15.994 mW: -0.7% (within 10%): pass

At 137.5 MHz and the typical corner, in mW:

=================================== ======= ======= ========
window or part                      r10     r11     change
=================================== ======= ======= ========
full load                           15.993  15.879  -0.114
Y off                               11.396  11.264  -0.132
X off                               11.195  11.050  -0.145
Y channel (full load less Y off)    4.597   4.615   +0.018
X channel (full load less X off)    4.798   4.829   +0.031
shared (full load less both)        6.598   6.435   -0.163
=================================== ======= ======= ========

The power report's breakdown of r11 (``doc/power.rst``), against that of r10, at full load:

=========================================== ======= ======= ========
part                                        r10     r11     change
=========================================== ======= ======= ========
``clk`` trunk                               0.405   0.296   -0.109
``clk`` ungated registers' buffers          0.106   0.065   -0.040
``sample_clk`` ungated registers' buffers   0.185   0.123   -0.061
``sample_clk`` trunk                        0.169   0.171   +0.002
``clk`` below branch gates only             0.249   0.335   +0.086
=========================================== ======= ======= ========

The last row holds the synchronizer gates' new buffers. Below the reference channel's gate they
draw 0.041 mW more than r10's branch, which the reference channel draws in every window, and
below the X and Y gates 0.027 and 0.018 mW more, which stop with their channel. The capture ports'
logic of X and of the reference channel draws 0.004 and 0.003 mW more, since the earlier capture
enables took hold repair on the converter bits that they gate. Full load stays under release 1.6's
16.310 mW.

Not run or left as it was
-------------------------

``make test`` was not run again: the RTL, the testbench, the model and the cases are those of
release 1.7, whose ``make test`` passed 42 of 42 runs at each period. ``make mutant-proofs`` was not
run again for the same reason. The stage's figures are on the placement's estimate of the wires,
and the moves are judged by the following stages and sign-off, not by a check of the stage's own.
The slow corner's Y-off ratio at 137.5 MHz is 71.000%, where the bar is 72%. The 150 MHz grade's
setup slack is 0.20 ns at the slow corner, as on r10.
