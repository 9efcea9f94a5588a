Release run r5
==============

Release 1.3 changes one RTL file and no constraint or layout script of release 1.2. The assertion
``miso_stable_after_change`` in ``spi_port`` now acts only after a ``clk`` edge has seen the
reset low, because from a random start it judged ``spi_miso`` before any reset had acted and the
released bench's ``resets`` run failed from random start 1. The flag that it waits for is removed
by synthesis as unused, so the synthesized netlist is byte for byte that of release 1.2. The
release also states where each channel resumes after a reset (interface specification, section
First marker after a reset, and design review finding B1), sweeps the first marker over every
``sample_clk`` edge around that point in the reset bench, and names the power report's inputs
relative to the checkout. The proofs of mutants 3 and 103 were decided beside the release, in
commit 91038d1, which changes no file that the build reads (``runs/mutants.rst``).

Run r5 is ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS="-j 8"`` on a clean clone of commit
a750cf7, with ``build/`` empty at the start. It synthesized the RTL, laid it out to a filled and
sealed GDS, ran the whole sign-off (sign-off 1.6d) and the project's checks, and built the
hand-off views in 88 minutes. The synthesized netlist, the final DEF and the final netlist are
identical to release 1.2's (r4), and the GDS differs from r4's only in the dates of its 282 library
and structure records. Every figure that sign-off records equals r4's, so ``--record`` left
``runs/signoff.csv`` unchanged, and the picture, the pinout and the integration notes' currents of
r3 stand. The power report was written again from this build.

Sign-off
--------

::

   PASS  equiv        6 of 6 items passed, 215 s
   PASS  slack        42 of 42 items passed, 614 s
   PASS  coverage     3 of 3 items passed, 796 s
   PASS  gatesim      24 of 24 items passed, 888 s
   PASS  lvs          23 of 23 items passed, 1479 s
   PASS  mutants      2 of 2 items passed, 1726 s
   PASS  drc          3 of 3 items passed, 3067 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS churubusco: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   setup_slack_ns=0.49621 hold_slack_ns=0.076426 power_mw=44.101 synth_cells=39377
   bench_bunch_rate_khz=6250 bench_record_latency_cycles=14.37

The change to ``spi_port`` left sign-off's draw as it was: the survivors are 3, 22 and 103 as in
r4, and the mutants check ran the released bench with the gating and reset benches::

   note: all: 86.7% by the design's own bench alone, which is what binds at a release
   note: control: 90.0% by the design's own bench alone, which is what binds at a release

Project checks
--------------

=============== ======== ===============================================================
check           result   figures
=============== ======== ===============================================================
xcheck          pass     rst_n low 100 ns, 400 clk edges after release, 0 unknown events
scan-shift      pass     8 chains, 609 shift cycles, 0 wrong bits
gated-share     pass     3,788 of 3,825 flip-flops behind a clock gate (99.03%)
power-ratio     pass     idle 11.2% (limit 15%), one channel off 71.7% (limit 72%)
current-dens.   pass     worst 25.4% of the LEF's limit (VSS, Via3)
netlist-benches pass     46 runs on 2 netlists (gating 7, reset 16, on each), 46 passed
=============== ======== ===============================================================

The netlist did not change, so both power ratios are those of r3 and r4, measured again on this
build. The new CI step ``make documents`` failed as it must on the committed power report of
release 1.2, whose six inputs named a build folder by its absolute path, and on a line of
``runs/power_trace.rst``. The generator now writes checkout paths and refuses a folder outside
the checkout, and the report was written again from r4's build and then from this one. The reset bench's ``first_sample`` now takes 93 s to 110 s on the final netlist, against a
few seconds before, because it sweeps 87 resets and enables.

====================================== ============= ============= ===============================
figure                                 r4 (1.2)      r5 (1.3)      note
====================================== ============= ============= ===============================
setup and hold, worst                  0.496, 0.076  0.496, 0.076  ns, same layout
idle and channel off over full load    11.2%, 71.7%  11.2%, 71.7%  limits 15% and 72%
mutants caught, all and control        28/30, 19/20  28/30, 19/20  same draw
mutants at a release, bench alone      26/30, 18/20  26/30, 18/20  bars 85% and 70%
extra benches on the netlists          46 of 46      46 of 46      ``first_sample`` now a sweep
random starts (``make random-starts``) 77 of 82      81 of 82      1 listed miss of ``tb/pending``
mutant proofs (``make mutant-proofs``) fail (103)    pass          3, 22 and 103 decided
====================================== ============= ============= ===============================

``make test`` on the release clone passed every run in 3 min 12 s: the released bench, the channel
bench (phasor latency 10 cycles), the gating bench (first record after a quiet gap 14.29 cycles),
the reset bench from a four-state start, the wake comparison (44 runs) and the random-start runs
(82 runs, 81 passed and 1 listed miss). ``make mutant-proofs`` passed on commit 91038d1, whose RTL
equals a750cf7's.

Release bars
------------

``signoff run signoff/churubusco.toml --release --out build/signoff/release -j 8`` on the same
build, after ``runs/signoff.csv`` was written, took 22 minutes and ended with::

   PASS  mutants      2 of 2 items passed, 1157 s
   PASS  drc          3 of 3 items passed, 1284 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS churubusco: 30 passed; not applicable: frozen, rebuilt, levels, faults

so commit a750cf7 is release 1.3. At a release the extra benches do not count, and the released
bench alone caught 26 of 30 mutants (86.7%, bar 85%) and 18 of 20 in control logic (90.0%, bar
70%), with 1, 3, 22, 24, 103 and 105 surviving, as at release 1.2. The release's DRC left out the
kit's extra rules for a design of over 10,000 cells. The DRC of ``make signoff`` printed no such
note and took 51 minutes against 21. ``make views-check`` loaded every hand-off view of the
build (12 of 12).

Not run
-------

The extra benches do not count at a release, and sign-off's gatesim ran the released bench alone.
The gating and reset benches ran on both netlists from a four-state start only. The proof of
mutant 103 holds in the functional mode, and stays undecided with ``test_mode`` or ``scan_en``
changing without a reset. The channel bench still holds its resets from time zero (design
review, finding A3). The released bench's ``spi`` run from random start 5 without the settle
stays a listed miss, as traced in ``runs/reset_trace.rst``.
