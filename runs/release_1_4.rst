Release run r6
==============

Release 1.4 measures one dipole channel off with either channel disabled and recovers margin on
that ratio at its cause. Against release 1.3 it changes one RTL file, ``rtl/capture_port.sv``
(a disabled channel's converter data bits are held at zero past the pads, design review finding
C1), and the layout's clock tree and hold repair scripts (``runs/channel_off_power.rst``,
changes 2 to 4). The constraints, the released testbench and the sign-off limits are those of
release 1.3.

Run r6 is ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS="-j 8"`` on a clean clone of commit
f9025a6, with ``build/`` empty at the start. It synthesized the RTL, laid it out to a filled and
sealed GDS (about 27 minutes), ran the whole sign-off (sign-off 1.6d) and the project's checks,
and built the hand-off views, in 107 minutes. Its setup and hold slack, power and breakdown equal those of
layout run a5, which was built from the same RTL and flow. ``--record`` wrote the new figures to
``runs/signoff.csv``. The power report, the picture, the pinout and the integration notes' supply
currents were written again from this build.

Sign-off
--------

::

   PASS  equiv        6 of 6 items passed, 537 s
   PASS  slack        42 of 42 items passed, 884 s
   PASS  power        4 of 4 items passed, 958 s
   PASS  coverage     3 of 3 items passed, 988 s
   PASS  gatesim      24 of 24 items passed, 1056 s
   PASS  ir           2 of 2 items passed, 1179 s
   PASS  lvs          23 of 23 items passed, 1376 s
   PASS  mutants      2 of 2 items passed, 1883 s
   PASS  drc          3 of 3 items passed, 3645 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS churubusco: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   synth_cells=39385 power_mw=44.061 setup_slack_ns=0.41301 hold_slack_ns=0.1018
   bench_bunch_rate_khz=6250 bench_record_latency_cycles=14.37

The changed capture port left sign-off's draw with the same survivors as in r5, 3, 22 and 103, and
28 of 30 mutants (19 of 20 in control logic) caught::

   note: all: 86.7% by the design's own bench alone, which is what binds at a release
   note: control: 90.0% by the design's own bench alone, which is what binds at a release

Slack at each corner, worst over the ends of each kind (ns):

====== ============ ============ ============ ============
mode   corner       setup        hold         removal
====== ============ ============ ============ ============
func   slow         0.413        0.222        0.744
func   typical      1.034        0.155        0.452
func   fast         1.373        0.102        0.285
shift  slow         0.753        0.222        1.254
shift  typical      4.017        0.155        1.163
shift  fast         5.495        0.102        1.136
====== ============ ============ ============ ============

The shift mode's setup figure is the ``result_clk`` output (0.753 ns at the slow corner), and
between registers it is 2.747 ns.

Project checks
--------------

=============== ======== ===============================================================
check           result   figures
=============== ======== ===============================================================
xcheck          pass     rst_n low 100 ns, 400 clk edges after release, 0 unknown events
scan-shift      pass     8 chains, 609 shift cycles, 0 wrong bits
gated-share     pass     3,788 of 3,825 flip-flops behind a clock gate (99.03%)
power-ratio     pass     idle 10.32% (limit 15%), Y off 70.85%, X off 70.59% (limit 72%)
current-dens.   pass     worst 24.1% of the LEF's limit (VDD, Via4)
netlist-benches pass     46 runs on 2 netlists (gating 7, reset 16, on each), 46 passed
=============== ======== ===============================================================

The power check's lines on this build::

   idle         66507     86497     1.622    0.492    0.217    0.913     0.001    5.080   100.0%
   full       1098287   1122307    15.710    6.370    4.720    4.620    15.000   13.300   100.0%
   chan_off   1318697   1342717    11.130    4.480    3.220    3.430    10.000   12.200   100.0%
   chan_off_x 1318697   1342717    11.090    4.470    3.200    3.420    10.000   11.700   100.0%
   idle / full load 10.32% (limit 15%): pass
   chan_off / full load 70.85% (limit 72%): pass
   chan_off_x / full load 70.59% (limit 72%): pass
   channel off binds with the Y channel disabled: 70.85% of full load
   full load 15.710 mW against sign-off's 15.845 mW: -0.8% (within 10%): pass

The power report (``doc/power.rst``), written from the same build at every corner, gives Y off
70.91%, 70.82% and 70.78% and X off 70.67%, 70.57% and 70.50% at the slow, typical and fast
corners, idle 10.32% and full load 15.714 mW at the typical corner. Its typical figures are the
power breakdown's, and differ from the check's by up to 0.03 points because the check reads each
window's power as the timer's report prints it, to four significant figures. Every ratio is under 71.0% at the typical corner and under 72% at every
corner.

Where the channel-off power goes, before and after
--------------------------------------------------

``scripts/power_residual.py`` on the power breakdown of r5 (before, release 1.3) and of r6 (after),
in mW at the typical corner:

====================================== ======== ======== ======== ========
disabled channel's group               Y off r5 Y off r6 X off r5 X off r6
====================================== ======== ======== ======== ========
trunk segment to its coarse gates      0.0577   0.0128   0.0355   0.0261
coarse gate cells                      0.0073   0.0073   0.0073   0.0073
registers below its gates              0.0171   0.0171   0.0125   0.0127
logic of the channel                   0.0250   0.0296   0.0048   0.0044
capture port, ungated registers        0.0138   0.0134   0.0134   0.0140
capture port, gated registers          0.0280   0.0000   0.0290   0.0010
capture port, logic                    0.0638   0.0007   0.0690   0.0155
residual                               0.2135   0.0816   0.1722   0.0817
====================================== ======== ======== ======== ========

The part that no channel owns fell from 1.925 mW (12.2% of full load) to 1.846 mW (11.75%) at
full load: the ``clk`` trunk from 0.385 to 0.317 mW and the ``sample_clk`` trunk from 0.197 to
0.179 mW, while the branches to the ungated registers went from 0.107 and 0.083 mW to 0.117 and
0.086 mW.

Before and after
----------------

====================================== ============= ============= ===============================
figure                                 r5 (1.3)      r6 (1.4)      note
====================================== ============= ============= ===============================
setup and hold, worst (ns)             0.496, 0.076  0.413, 0.102  sign-off, both modes, 3 corners
channel off, Y and X, power check      71.75, 71.62% 70.85, 70.59% limit 72%, issue target 71.0%
channel off, worse, slow / fast corner 71.83, 71.73% 70.91, 70.78% power report
idle over full load                    11.23%        10.32%        limit 15%
full-load standard cells (mW)          15.754        15.714        power report, typical
core power, full load (mW)             44.10         44.06         sign-off, typical
synthesized cells                      39,377        39,385        sign-off
cell area (um2)                        642,722       645,540       sign-off
IR drop, VDD and VSS (mV)              2.35, 1.93    2.36, 1.91    sign-off, typical
worst current density                  25.4%         24.1%         own check
mutants caught, all and control        28/30, 19/20  28/30, 19/20  survivors 3, 22 and 103
extra benches on the netlists          46 of 46      46 of 46
====================================== ============= ============= ===============================

The X-off figure of r5 is the power script's second run on r5's build at commit 49d2808.

``make test`` on commit f9025a6 passed 38 of 38 runs in 4 min 32 s: the released bench, the
channel bench (phasor latency 10 cycles), the gating bench (first record after a quiet gap 14.29
cycles), the reset bench from a four-state start, the wake comparison (44 runs) and the
random-start runs (82 runs, 81 passed and 1 listed miss). ``make views-check`` loaded every
hand-off view of the build (12 of 12). ``make mutant-proofs`` on commit f9025a6 passed in about
9 minutes: mutant 22 proved equal by the equivalence checker (37 s), and 3 (224 s) and 103 in the
functional mode by the open-tool miters, as in ``runs/mutants.rst``.

Release bars
------------

``signoff run signoff/churubusco.toml --release --out build/signoff/release -j 8`` on the same
build, after ``runs/signoff.csv`` was written, took 31 minutes and ended with::

   PASS  mutants      2 of 2 items passed, 1341 s
   PASS  lvs          23 of 23 items passed, 1770 s
   PASS  drc          3 of 3 items passed, 1858 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS churubusco: 30 passed; not applicable: frozen, rebuilt, levels, faults

so release 1.4 is commit 389eb8f, which adds this record, the regenerated documents and
``runs/signoff.csv`` as ``--record`` wrote it (the file that the release bars compared) to commit
f9025a6 and changes no other file that the build reads. At a release the extra benches do not count, and the released
bench alone caught 26 of 30 mutants (86.7%, bar 85%) and 18 of 20 in control logic (90.0%, bar
70%), with 1, 3, 22, 24, 103 and 105 surviving, as at release 1.3. The release's DRC left out the
kit's extra rules for a design of over 10,000 cells ("the kit's extra rules were not run: this is
a release of over 10,000 cells"). The DRC of ``make signoff`` printed no such note and took 61
minutes against 31.

Not run
-------

The extra benches do not count at a release, and sign-off's gatesim ran the released bench alone.
The gating and reset benches ran on both netlists from a four-state start only. The proofs of the
survivors are not read by sign-off's mutant run. A clock tree with latency targets of its own for the ungated
registers was not built, and gating the long scan hops with the scan enable (run a6) was not
routed.
