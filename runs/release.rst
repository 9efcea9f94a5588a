Release run r1
==============

Run r1 is ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS="-j 8"`` on a clean clone of commit
472d269, with ``build/`` empty at the start. It synthesized the frozen RTL (c779f58), laid it out
through the change stages to a filled and sealed GDS, ran the whole sign-off (sign-off 1.6d) and
the project's own checks, and built the hand-off views. The layout reproduced run e9 of
``runs/closure.rst`` stage by stage (the same slack at every stage, four threads). The GDS took
22 minutes after the final database, most of it in the dense fill, and the sign-off run 38
minutes, most of them in DRC.

Sign-off
--------

The verdict was::

   PASS  slack        42 of 42 items passed, 334 s
   PASS  drc          3 of 3 items passed, 2288 s
   PASS  lvs          23 of 23 items passed, 970 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS churubusco: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and its figures::

   setup_slack_ns=0.52961 hold_slack_ns=0.032962 power_mw=44.327 die_area_um2=7.0756e+06
   core_area_um2=3.8365e+06 cell_area_um2=6.3682e+05 synth_cells=39248
   bench_bunch_rate_khz=6250 bench_record_latency_cycles=14.37

============================ ================ ================ ================
worst slack (ns)             slow             typical          fast
============================ ================ ================ ================
setup, func                  0.530            1.108            1.427
hold, func                   0.171            0.083            0.033
removal, func                0.415            0.213            0.112
setup, shift                 3.001            4.633            5.590
hold, shift                  0.225            0.117            0.033
removal, shift               0.282            0.493            0.631
============================ ================ ================ ================

Static IR drop was 0.19% on VDD and 0.16% on VSS. Coverage was 99.24% of lines and 98.56% of
branches. The mutants check caught 28 of 30 mutants (survivors 3 and 22) and 19 of 20 in control
logic (survivor 103). ``runs/mutants.rst`` records each survivor: 22 is proved equivalent by the
project's proof script, while the proofs of 3 and 103 ended undecided. The DRC ran 863 rules of
the kit's deck with its density rules and found no marker.

Project checks
--------------

============== ======== ===============================================================
check          result   figures
============== ======== ===============================================================
xcheck         pass     rst_n low 100 ns, 400 clk edges after release, 0 unknown events
scan-shift     pass     8 chains of 473, 473, 473, 473, 473, 473, 474 and 510 registers
gated-share    pass     3,785 of 3,822 flip-flops behind a clock gate (99.03%)
power-ratio    fail     idle 18.0% (limit 15%), one channel off 72.3% (limit 72%)
current-dens.  pass     worst 24.0% of the LEF's limit (VSS, Via1)
============== ======== ===============================================================

The power ratios use sign-off's typical-corner extraction. Full load by the project's script was
15.570 mW of standard-cell power against 15.699 mW from sign-off's power check (-0.8%). Their
cause and the attempts on them are in ``runs/power_breakdown.rst`` and ``runs/closure.rst``.

Views
-----

``make views`` built every hand-off view from the signed-off database into ``build/views``, with
each corner's timing model on sign-off's SPEF of that corner. The model sessions read setup and
hold at 0.529 and 0.171 ns (slow), 1.108 and 0.082 ns (typical), and 1.427 and 0.033 ns (fast),
within 1 ps of sign-off's. ``runs/views.rst`` lists what each view is and how it was loaded.

Release bars
------------

``signoff run signoff/churubusco.toml --release`` on the same build, after ``runs/signoff.csv`` was
written, ended with::

   SIGNOFF PASS churubusco: 30 passed; not applicable: frozen, rebuilt, levels, faults

so commit 472d269 is release 1.0. The power ratios, which the project's own script measures, stay
missed and are listed in ``signoff/pending``.

The power report (``doc/power.rst``) and the pinout (``doc/pinout.rst``) were generated from this
build, and ``make views-check`` loaded every view of it.
