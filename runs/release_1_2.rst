Release run r4
==============

Release 1.2 changes no RTL, constraint or layout script of release 1.1. The trace of the sticky
status bits (``runs/reset_trace.rst``) found the simulator's random start at fault and not the
RTL, so no engineering change was made to the routed database. The release adds the reset bench,
the gate probes bound to the kit cells, the random-start runs and the benches on the netlists.

Run r4 is ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS="-j 8"`` on a clean clone of commit
1da05b8, with ``build/`` empty at the start. It synthesized the RTL, laid it out to a filled and
sealed GDS, ran the whole sign-off (sign-off 1.6d) and the project's checks, and built the
hand-off views in 71 minutes. The final DEF and netlist are identical to those that the flow
built from the same sources earlier in the day, and every figure that sign-off records equals
r3's, so ``--record`` left ``runs/signoff.csv`` unchanged. The picture, the power report, the
pinout and the integration notes' currents of r3 stand.

Sign-off
--------

::

   PASS  slack        42 of 42 items passed, 368 s
   PASS  gatesim      24 of 24 items passed, 871 s
   PASS  lvs          23 of 23 items passed, 1195 s
   PASS  mutants      2 of 2 items passed, 1334 s
   PASS  drc          3 of 3 items passed, 2526 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS churubusco: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   setup_slack_ns=0.49621 hold_slack_ns=0.076426 power_mw=44.101 synth_cells=39377
   bench_bunch_rate_khz=6250 bench_record_latency_cycles=14.37

The mutants check ran the released bench with the gating bench and the new reset bench::

   all      93.333 % (at least 85), 28 of 30 caught
   control  95 % (at least 70), 19 of 20 caught

Project checks
--------------

=============== ======== ===============================================================
check           result   figures
=============== ======== ===============================================================
xcheck          pass     rst_n low 100 ns, 400 clk edges after release, 0 unknown events
scan-shift      pass     8 chains of 473 (six), 474 and 513 registers, 0 wrong bits
gated-share     pass     3,788 of 3,825 flip-flops behind a clock gate (99.03%)
power-ratio     pass     idle 11.2% (limit 15%), one channel off 71.7% (limit 72%)
current-dens.   pass     worst 25.4% of the LEF's limit (VSS, Via3)
netlist-benches pass     46 runs on 2 netlists (gating 7, reset 16, on each), 46 passed
=============== ======== ===============================================================

Full load by the project's script was 15.750 mW of standard-cell power against 15.878 mW from
sign-off (-0.8%). The netlist did not change, so both power ratios are r3's, measured again on
this build.

``make netlist-benches`` was seen to fail on bad inputs before it joined the checks: on a copy of
the synthesized netlist with one fitter XOR turned into an XNOR, every gating run failed
(``check failed at 538757.0 ns: close_sweep record 0``), on a copy of the final netlist with two
register inputs swapped the ``access`` run failed, and a missing netlist, a netlist cut short, a
bench without a verdict, a missing bench file, a time-out and an unset simulator variable each
failed the check. ``make random-starts`` failed as it must on a pending list that named a run
which passes (``passes but is listed``), and without its simulator variables.

====================================== ============= ============= ===============================
figure                                 r3 (1.1)      r4 (1.2)      note
====================================== ============= ============= ===============================
setup and hold, worst                  0.496, 0.076  0.496, 0.076  ns, same layout
idle and channel off over full load    11.2%, 71.7%  11.2%, 71.7%  limits 15% and 72%
mutants caught, all and control        27/30, 18/20  28/30, 19/20  1 and 105 now caught
extra benches on the netlists          not run       46 of 46      ``make netlist-benches``
random starts (``make random-starts``) not run       77 of 82      5 listed misses of ``tb/pending``
====================================== ============= ============= ===============================

``make test`` on commit c5f346b, whose build inputs equal those of 1da05b8, passed every run: the
released bench, the channel bench, the gating bench, the reset bench from a four-state start, the
wake comparison and the random-start runs (82 runs, 77 passed and 5 listed misses).

Release bars
------------

``signoff run signoff/churubusco.toml --release --out build/signoff/release -j 8`` on the same
build, after ``runs/signoff.csv`` was written, took 24 minutes and ended with::

   PASS  mutants      2 of 2 items passed, 990 s
   PASS  drc          3 of 3 items passed, 1223 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS churubusco: 30 passed; not applicable: frozen, rebuilt, levels, faults

so commit 1da05b8 is release 1.2. At a release the extra benches do not count, and the released
bench alone caught 26 of 30 mutants and 18 of 20 in control logic (bars 85% and 70%), with 1,
3, 22, 24, 103 and 105 surviving. The release's DRC left out the kit's extra rules for a design
of over 10,000 cells. The DRC of ``make signoff`` printed no such note and took 42 minutes
against 20.

``make views-check`` loaded every hand-off view of the build (12 of 12).

Not run
-------

The extra benches do not count at a release, and sign-off's gatesim ran the released bench
alone; the gating and reset benches ran on both netlists from a four-state start only, because
the reset bench's probe and settle reach into the RTL hierarchy. The proofs of mutants 3 and 103
were not run again. The channel bench still holds its resets from time zero (design review,
finding A3). The released bench's ``resets`` run fails from random start 1 on an RTL assertion
before its first reset, and ``first_sample`` with the probe expects a marker at the first
``sample_clk`` edge after a flush's reset, which the RTL drops; both are listed in
``tb/pending``.
