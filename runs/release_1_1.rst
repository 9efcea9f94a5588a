Release run r3
==============

Run r3 is ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS="-j 8"`` on a clean clone of commit
c22bba2, with ``build/`` empty at the start. It synthesized the RTL with the channels' activity
gating, laid it out through the change stages to a filled and sealed GDS, ran the whole sign-off
(sign-off 1.6d) and the project's own checks, and built the hand-off views in 73 minutes. The
final DEF and netlist are identical to those of run g5 (``runs/power_recovery.rst``), four
threads.

Sign-off
--------

The verdict was::

   PASS  slack        42 of 42 items passed, 400 s
   PASS  gatesim      24 of 24 items passed, 626 s
   PASS  lvs          23 of 23 items passed, 1090 s
   PASS  mutants      2 of 2 items passed, 1095 s
   PASS  drc          3 of 3 items passed, 2566 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS churubusco: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and its figures::

   setup_slack_ns=0.49621 hold_slack_ns=0.076426 power_mw=44.101 die_area_um2=7.0756e+06
   cell_area_um2=6.4272e+05 synth_cells=39377 bench_bunch_rate_khz=6250
   bench_record_latency_cycles=14.37

========================== ============= ============= ==============
worst slack (ns)           r1 (1.0)      r3 (1.1)      corner of r3
========================== ============= ============= ==============
setup, func                0.530         0.496         slow
hold, func                 0.033         0.076         fast
removal, func              0.112         0.345         fast
setup, shift               3.001         2.838         slow
hold, shift                0.033         0.089         fast
removal, shift             0.282         0.778         slow
shift port skew of clk     not recorded  0.99 of 1.2   slow
========================== ============= ============= ==============

Static IR drop was 0.20% on VDD and 0.16% on VSS. Coverage was 99.25% of lines and 98.56% of
branches. The mutants check caught 27 of 30 mutants (survivors 1, 3 and 22) and 18 of 20 in
control logic (survivors 103 and 105), 90% in control logic by the released bench alone
(``runs/mutants.rst``). The DRC ran 863 rules of the kit's deck with its density rules and found
no marker.

Project checks
--------------

============== ======== ===============================================================
check          result   figures
============== ======== ===============================================================
xcheck         pass     rst_n low 100 ns, 400 clk edges after release, 0 unknown events
scan-shift     pass     8 chains of 473, 473, 473, 473, 473, 473, 474 and 513 registers
gated-share    pass     3,788 of 3,825 flip-flops behind a clock gate (99.03%)
power-ratio    pass     idle 11.2% (limit 15%), one channel off 71.7% (limit 72%)
current-dens.  pass     worst 25.4% of the LEF's limit (VSS, Via1)
============== ======== ===============================================================

The power ratios use sign-off's typical-corner extraction. Full load by the project's script was
15.750 mW of standard-cell power against 15.878 mW from sign-off's power check (-0.8%).

=============================== =============== =============== ==============================
figure                          r1 (1.0)        r3 (1.1)        note
=============================== =============== =============== ==============================
idle over full load             18.0%           11.2%           limit 15%
one channel off over full load  72.3%           71.7%           limit 72%; r1 71.2% with the
                                                                same train
full-load standard cells        15.570 mW       15.750 mW       project's script
total power, full load          44.33 mW        44.10 mW        sign-off, typical corner
synthesized cells               39,248          39,377
=============================== =============== =============== ==============================

``make test`` (every bench run, the channel bench with a phasor loop latency of 10 cycles, the
gating bench's seven runs with the RTL probe and the wake comparison) passes on the commit's RTL.
The gating bench gives a record latency of 14.29 cycles for the first bunch after a quiet gap.

Release bars
------------

``signoff run signoff/churubusco.toml --release --out build/signoff/release -j 8`` on the same
build, after ``runs/signoff.csv`` was written, took 18 minutes and ended with::

   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS churubusco: 30 passed; not applicable: frozen, rebuilt, levels, faults

so commit c22bba2 is release 1.1. ``make views-check`` loaded every view of the build (12 of 12).
The power report (``doc/power.rst``), the pinout (``doc/pinout.rst``) and the picture
(``doc/layout.png``) were generated from this build with the scripts of the commit that adds
this record.

Not run
-------

The extra gating bench does not count at a release, and sign-off's gatesim ran the released bench
alone, so the gating bench was run on the netlists only by hand during its development. The
proofs of mutants 3 and 103 were not run again. The channel bench holds its resets from time zero,
so its runs show nothing about the gating (design review, finding A3). The reference model change
that drops records with every channel disabled came after commit c22bba2.
