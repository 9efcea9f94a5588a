Release run r10
===============

Release 1.7 mends two faults of the release 1.6 RTL and widens the equivalence comparison to every
output. The layout was built anew from the changed RTL, with the flow of release 1.6, and signed
off in both grades.

Run r10 is ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS="-j 14"`` on a clean clone of commit
50cc298, with ``build/`` empty at the start. It synthesized the RTL against the 150 MHz
constraints, laid it out to a filled and sealed GDS, ran the whole sign-off of both grades side by
side (sign-off 1.6d, seven jobs each), then the project's checks and the hand-off views of each
grade, in 98 minutes. ``--record`` wrote the figures of both configurations to
``runs/signoff.csv``.

The run before it, r9, was the same command on a clean clone of commit 731151b. Its sign-off
passed every check in both grades but one: the design check counted 14 runs of the released
testbench, where sign-off allows 12 (``bench/runs: 14 runs (at most 12)``), because the two new
tests had runs of their own. Commit 50cc298 chains them after two related runs
(``runs/bench_faults.rst``). The final DEF of r10 is byte-identical to those of r9 and of the
layout built from commit 00259ae in the working build, which the partial sign-off of both grades
judged first (setup 0.202 and 0.808 ns, hold 0.067 ns).

RTL changes
-----------

A flush left the fitter's accumulators and amplitude stage as they were. The rounding offset is
loaded with the first fitted sample of a window, so a window with a fit length of 0 fits nothing,
and its record carried the amplitudes of the last window that had fitted samples. A fit length of
0 after a train with a longer one therefore reported the old train's last X and reference
amplitudes in every record, where the specification gives zero (sections Number formats and
arithmetic, and Control). The accumulator and amplitude gates of ``lsq_fitter`` now also open for
a flush, which clears both stages.

The arm bit and ``arm_start`` are set at the same ``clk`` edge, and the arming flush starts one edge
later. A marker at the head of a channel's FIFO in that one cycle opened a bunch, which the flush
abandoned and reported, so a marker lost to the flush gave a record. ``bpm_core`` now gives the
channels ``arm & ~arm_start`` as their armed input. The same path served a write of 0x0003.

Both changes are in commit ff81b77. Synthesis gave 39,845 cells against 39,696, and the layout
needed one setting changed: the result port's cells fell 111 and 94 to either side of a 250 µm grid
line, so its spare island's floor went from 120 to 100 cells, that of the channels (commit
00259ae). The tests ``fit_zero`` and ``arm_marker`` of the released testbench fail on the release
1.6 RTL and pass on the changed RTL, at both periods and at M = 1, 2 and 3 (``runs/bench_faults.rst``).

Equivalence over every output
-----------------------------

Both sign-off configurations and ``tools/equiv.sh`` held ``scan_en`` alone at 0 and left
``result_data`` out of the comparison, because in test mode ``result_data[7:0]`` carry the scan
chain outputs. Outside test mode all sixteen bits carry the core's data, so the comparison now holds
``test_mode`` at 0 too and compares every output. On the placed netlist the check passed::

   Verdict: EQUIVALENT (exit 0): ... assuming inputs held at constants: scan_en=0, test_mode=0

A copy of the placed netlist with the functional inputs of the multiplexers in front of
``result_data[3]`` and ``result_data[4]`` swapped did not pass. The checker named both outputs and
ended without a proof (exit 2). The equivalence script, run by hand on that copy, exits with the
checker's code, and ``make equiv`` fails on any code but 0::

   diagnosis: points that differ, with registers paired by name or behaviour (2): result_data[3], result_data[4]
   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 485 s

Sign-off's equivalence check of r9 and r10 reads "compared only with scan_en = 0, test_mode = 0".

Sign-off
--------

Both configurations gave SIGNOFF PASS on the one build, side by side with seven jobs each::

   churubusco (137.5 MHz)                          churubusco_150 (150 MHz)
   PASS  design       14 of 14 items passed, 2 s    PASS  design       14 of 14 items passed, 2 s
   PASS  equiv        6 of 6 items passed, 1309 s   PASS  equiv        6 of 6 items passed, 1879 s
   PASS  slack        42 of 42 items passed, 1333 s PASS  slack        42 of 42 items passed, 560 s
   PASS  bench        16 of 16 items passed, 1834 s PASS  bench        16 of 16 items passed, 1790 s
   PASS  clocks       19 of 19 items passed, 2068 s PASS  clocks       19 of 19 items passed, 2405 s
   PASS  lvs          23 of 23 items passed, 2629 s PASS  lvs          23 of 23 items passed, 2789 s
   PASS  gatesim      24 of 24 items passed, 2697 s PASS  gatesim      24 of 24 items passed, 2489 s
   PASS  mutants      2 of 2 items passed, 3117 s   PASS  mutants      2 of 2 items passed, 2928 s
   PASS  drc          3 of 3 items passed, 4292 s   PASS  drc          3 of 3 items passed, 4740 s
   SIGNOFF PASS churubusco: 29 passed             SIGNOFF PASS churubusco_150: 29 passed

   churubusco:     power_mw=44.255 period_ns=7.2727 setup_slack_ns=0.80815 hold_slack_ns=0.06718
                   bench_bunch_rate_khz=6250 bench_record_latency_cycles=14.37
   churubusco_150: power_mw=45.123 period_ns=6.6667 setup_slack_ns=0.20215 hold_slack_ns=0.06718
                   bench_bunch_rate_khz=6250 bench_record_latency_cycles=14.36

Both have 39,845 synthesized cells (38,050 logic cells by sign-off's count), 28 of 30 mutants
caught (19 of 20 in control logic), 99.63% of lines and 98.86% of branches covered, 863 DRC rules
with density clean and LVS clean over 223,466 instances. The mutants that survive are 4, 22 and
103. Mutant 4 is the mutation that ``make mutant-proofs`` names mutant 3 (``fit_sample`` of the X
tail subtractor never reset), numbered one higher since the fitter's new gate enable adds a mutant
ahead of it. Slack at each corner, worst over the ends of each kind (ns):

====== ======== ============== ============== ===== =======
mode   corner   setup 137.5    setup 150      hold  removal
====== ======== ============== ============== ===== =======
func   slow     0.808          0.202          0.148 0.869
func   typical  1.366          0.766          0.123 0.479
func   fast     1.596          0.996          0.067 0.287
shift  slow     0.934          0.934          0.239 1.052
shift  typical  4.119          4.056          0.194 0.998
shift  fast     5.644          5.044          0.101 0.984
====== ======== ============== ============== ===== =======

The worst setup end at 150 MHz is still an SRAM read into the coefficient registers
(``u_channel_y.u_memory.u_weight_ram`` ``A_DOUT[51]`` to ``coef_read_data[51]``), and the worst hold
end is the packer's record into the results SRAM at the fast corner. The ``sample_clk`` port skew
is 0.088 ns at the slow corner (0.145 ns on r8), with all 45 capture registers within the bound.
Static IR drop is 0.19% on VDD and 0.16% on VSS in both grades. Sign-off's equivalence check
reports "compared only with scan_en = 0, test_mode = 0" and proves 20 of 20 outputs.

Project checks
--------------

``make signoff`` ran the project's checks on the same build, the grade-independent ones once and
the others once per grade:

==================================== ================================ ================================
check                                137.5 MHz (clk 7.2727 ns)        150 MHz (clk 6.6667 ns)
==================================== ================================ ================================
four-state reset (xcheck)            pass, 0 unknown events           same netlist
scan shift, final netlist            pass, 8 chains, 609 cycles, 50   same netlist
                                     spare flip-flops on no chain
gated share                          pass, 99.03% of 3,825            same netlist
                                     flip-flops
power ratios, three corners          fail, 71.0% typical bar (below)  fail, 71.0% typical bar (below)
current density, worst               pass, 19.5% (VSS, Via4)          pass, 21.3% (VSS, Via1 to Via4)
netlist benches, synthesized and     pass, 46 of 46                   pass, 46 of 46
final netlists
==================================== ================================ ================================

The power check failed in both grades, so ``make signoff`` ended with exit 2 after it had written
the views of both grades. The pinout and the power reports of both grades were written from the
same build (``make pinout`` and ``make power-report``, run r10), and ``make views-check`` passed
12 of 12 for each grade on it. ``make test`` passed 42 of 42 runs at each period (``GRADE=137.5``
and ``GRADE=150``) on the release's build inputs, ``fit_zero`` and ``arm_marker`` at M = 2 and 3
among them, with the random starts at 82 runs, 81 passed and the one listed miss of
``tb/pending``. The channel bench measured the phasor loop at 10 cycles. ``make mutant-proofs``
passed on the mended RTL (commit b710563, which passes the layout flow's constraints to
synthesis, since the proofs had stopped at mutant 22's synthesis without them)::

   mutant_3: equivalent (449 s), Networks are equivalent.
   mutant_22: equivalent (41 s), Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate ...
   mutant_103_invariant: equivalent (20 s), no failure in 12 frames and the step holds
   mutant proofs: PASS

Power
-----

The power check of each grade, standard-cell power and its ratios:

=========================== ================================ ================================
figure                      137.5 MHz, typ / slow / fast     150 MHz, typ / slow / fast
=========================== ================================ ================================
full load                   15.993 / 13.303 / 19.402 mW      16.396 / 13.636 / 19.883 mW
idle over full load         10.570 / 10.779 / 10.544%        10.841 / 11.047 / 10.804%
Y off over full load        71.260 / 71.330 / 71.228%        71.254 / 71.328 / 71.221%
X off over full load        69.999 / 70.081 / 69.960%        69.994 / 70.081 / 69.951%
=========================== ================================ ================================

::

   typ channel off / full load 71.260%, Y off binds, X off 69.999% (limit under 72.0%): pass
   typ channel off / full load 71.260%, Y off binds, X off 69.999% (limit at most 71.0%): FAIL
   slow channel off / full load 71.330%, Y off binds, X off 70.081% (limit under 72.0%): pass

Every window drew less than on r8, but not in proportion. At 137.5 MHz and the typical corner,
in mW:

=================================== ======= ======= ========
window or part                      r8      r10     change
=================================== ======= ======= ========
full load                           16.310  15.993  -0.317
Y off                               11.509  11.396  -0.113
X off                               11.479  11.195  -0.284
Y channel (full load less Y off)    4.801   4.597   -0.204
X channel (full load less X off)    4.831   4.798   -0.033
shared (full load less both)        6.678   6.598   -0.080
=================================== ======= ======= ========

The r8 column is derived from that record's ratios. The Y channel's share fell by 0.20 mW while
X's stayed, so the ratio with Y off rose by 0.69 points and that with X off fell by 0.38. The
workload and its samples are those of r8, and both RTL changes act on the registers only during a
flush, so the change comes from the layout. The power breakdown (``scripts/power_breakdown.py``)
of the final layout, which r10 repeats, gives the Y channel's ``clk`` branch 2.224 mW against
2.305 mW for X, its logic 1.384 against 1.471 mW and its capture gate's branch 0.246 against
0.311 mW. No layout change was made to recover the ratio. The breakdown's own estimates put the
balancing buffers of the ungated ``sample_clk`` sinks at 0.185 mW (70.92% without them) and those
of the ungated ``clk`` sinks at 0.106 mW (71.07%). Removing either would move those sinks' clock
arrival, which the port skew and hold depend on, and was not tried.

Before and after
----------------

The 137.5 MHz grade against release 1.6 (r8), on the same sign-off limits:

=========================================== ================ ================
figure                                      r8 (release 1.6) r10, 137.5 MHz
=========================================== ================ ================
synthesized cells                           39,696           39,845
sign-off's logic cells, final layout        38,113           38,050
standard cells in the final DEF, spares     47,761           47,286
included (fill, decap, antenna, pad and
macro cells left out)
utilization after placement, with spares    35.49%           35.51%
setup, func, slow corner                    0.756 ns         0.808 ns
setup at 150 MHz, func, slow corner         0.150 ns         0.202 ns
hold, worst corner                          0.054 ns         0.067 ns
sample_clk port skew, slow corner           0.145 ns         0.088 ns
current density, worst                      26.4%            19.5%
full-load power, sign-off                   44.578 mW        44.255 mW
full-load standard cells, power check       16.310 mW        15.993 mW
idle over full load, typical                10.56%           10.57%
Y off and X off over full load, typical     70.57%, 70.38%   71.26%, 70.00%
Y off, slow and fast                        70.64%, 70.54%   71.33%, 71.23%
global route, congested cells               11               4
mutants caught, all and control             28/30, 19/20     28/30, 19/20
line and branch coverage                    99.25%, 98.57%   99.63%, 98.86%
=========================================== ================ ================

Release bars
------------

``signoff run --release`` of each configuration on the same build, side by side with five jobs
each and each into its own folder, compared the run with the new record::

   churubusco (137.5 MHz)                            churubusco_150 (150 MHz)
   PASS  drc          3 of 3 items passed, 2011 s    PASS  drc          3 of 3 items passed, 1802 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 2334 s    PASS  mutants      2 of 2 items passed, 2517 s
   PASS  record       24 of 24 items passed, 0 s     PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS churubusco: 30 passed               SIGNOFF PASS churubusco_150: 30 passed

The released bench alone caught 26 of 30 mutants and 18 of 20 in control logic in each (bars 85%
and 70%), with the survivors 1, 4, 22, 24, 103 and 105. The release DRC leaves out the kit's
extra rules for over 10,000 cells, which the whole sign-off of r10 ran.

CI (``.ci/run`` with an empty ``HOME``) passed its 13 steps on a clean clone of commit 50cc298.

Not run
-------

- No layout change was tried against the channel-off ratio, which misses the specification's
  71.0% at the typical corner in both grades. The requirement's 72% holds at every corner.
- No engineering change on the routed database was needed or written: the RTL change went
  through a new synthesis and layout.
- The runs of ``fit_zero`` and ``arm_marker`` at M = 2 and 3 are in ``make test`` only, since
  Verilator refuses the defparam that sets the core's M. The release 1.6 RTL was run at M = 3 only.
- The pins-to-pins record latency is an estimate of the specification (section Speed grades),
  not a simulation with cell and pad delays.
- The wake comparison runs at its own 7.2727 ns in both grades, since its bench takes no period.
- The power breakdown was run only at 137.5 MHz, on the final layout of r9, which r10 repeats.
