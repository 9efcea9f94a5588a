Channel-off power with either dipole channel
============================================

Release 1.3 (run r5) met the one-channel-off target with 71.7% against 72%, measured with the Y
channel disabled only, while ``runs/power_recovery.rst`` puts the spread between layouts of the
same RTL at about 0.4 points. A station may disable either dipole channel, so the power script
now measures both and the worse one binds (specification, section Power targets). The aim of this
work was 71.0% or less for the worse channel at unchanged or lower full-load power.

Both channels on release 1.3
----------------------------

The power script's second workload run disables X on the full-load train (case
``workload_chan_off_x``, written by the model's case generator and checked exactly against the
model). On r5's netlist and sign-off extraction (commit 49d2808)::

   chan_off     1318697   1342717    11.300    4.500    3.240    3.560    10.000   12.200   100.0%
   chan_off_x   1318697   1342717    11.280    4.510    3.180    3.590    10.000   11.700   100.0%
   chan_off / full load 71.75% (limit 72%): pass
   chan_off_x / full load 71.62% (limit 72%): pass
   channel off binds with the Y channel disabled: 71.75% of full load

Release 1.3 therefore met its target with either channel. Y binds because its own part of full
load is the smallest of the three channels (4.575 mW against 4.586 and 4.669 mW).

The new checks were seen to fail. The first X run failed with ``case workload_idle is missing``
when its case folder held links that did not resolve through the build link, and the residual
script stopped on a sum of 30.72 mW against the breakdown's 15.75 mW while it still counted the
SRAMs.

Where the channel-off power goes
--------------------------------

``scripts/power_residual.py`` reads the per-cell tables of a power breakdown run and splits a
disabled channel's leftover power by cell group, and the part that no channel owns by unit and
clock segment. A clock buffer belongs to a channel when every gate and register below it is that
channel's, and a trunk segment is such a buffer with no gate above it. On r5, in mW at the typical
corner:

====================================== ======== ========
disabled channel's group               Y off    X off
====================================== ======== ========
trunk segment to its coarse gates      0.0577   0.0355
coarse gate cells                      0.0073   0.0073
registers below its gates              0.0171   0.0125
logic of the channel                   0.0250   0.0048
capture port, ungated registers        0.0138   0.0134
capture port, gated registers          0.0280   0.0290
capture port, logic                    0.0638   0.0690
residual                               0.2135   0.1722
====================================== ======== ========

The capture port's logic is almost all delay cells on the converter inputs (206 of the 514 hold
cells of the layout), which follow the converter data at 100 MHz whether or not the channel
works, and the gated registers' share is their data pins. The shared part was 1.925 mW at full
load (12.2%), with 0.385 and 0.197 mW in the ``clk`` and ``sample_clk`` trunks and 0.107 and
0.083 mW in the branches to the ungated registers. At 71.75%, reaching 71.0% needed 0.12 mW that
only the disabled channel draws, or about 0.41 mW from the shared part.

Changes
-------

1. Capture hold (RTL, commit e11d18b, design review finding C1). A disabled channel's 14
   converter data bits are held at zero past the pads by the capture port's synchronized enable.
2. Coarse gates at the head of their chains (layout, commit dafe140). After the tree is built,
   each channel's coarse gate is moved up to the head of the buffer chain that the tree builder
   made for that gate alone, so the chain carries the gated clock.
3. Hold repair on global routes mends only the ends that miss the margin. Padded as well, the
   ends that met it took 146 more delay cells, two more on each converter input of run a1, whose
   slack was 0.27 ns at the slow corner and 0.70 ns at the fast one before that repair.
4. Always-on clock buffers are sized by the slew at their loads (0.25 ns, and 0.15 ns at
   registers and gates, at the slow corner), except those that lead to the result port's clock
   registers, whose shift-mode port skew is near its bound. 26 buffers were sized down.

Two attempts were not kept. Moving every channel's coarse gates to where its clock enters the
core (run a2) gave each gate a long tree of its own in place of the shared trunk: at global route
the clock group rose by 0.65 mW at full load and Y off went from 70.37% to 70.85%. Gating each long
scan hop with the scan enable (run a6) gave 70.05% at global route against 70.13% and was stopped
before routing to leave time for the release build.

Runs
----

Each run is the flow of release 1.3 with the changes named. Global-route figures are from
``make power-stage`` (placement estimates), the others from the power breakdown on sign-off's
extraction of the routed layout. Slack is sign-off's over both modes and all corners.

===== =============== ============== ============= ========== ======= ============== ==============
run   changes         Y off, global  Y off         X off      idle    full load, mW  setup / hold
===== =============== ============== ============= ========== ======= ============== ==============
r5    release 1.3     71.05%         71.76%        71.58%     11.23%  15.754         0.496 / 0.076
a1    1               70.37%         71.17%        70.94%     11.49%  15.850         0.488 / 0.081
a2    1, gates at     70.85%         not routed
      clock entries
a3    1, 2            70.21%         not routed
a4    1, 2, 3         70.19%         71.04%        70.78%     10.55%  15.682         0.496 / 0.058
a5    1, 2, 3, 4      70.13%         70.82%        70.57%     10.32%  15.714         0.413 / 0.102
a6    a5, hops gated  70.05%         stopped
===== =============== ============== ============= ========== ======= ============== ==============

Run a1 cut the disabled channel's capture port from 0.092 to 0.005 mW, but its new placement
raised full load by 0.10 mW over r5. The gate move (a3) took the Y trunk segment from 0.055 to
0.026 mW, and the hold change (a4) brought full load below r5's. On a5 the disabled Y channel
leaves 0.082 mW and X 0.082 mW:

====================================== ======== ========
disabled channel's group, a5           Y off    X off
====================================== ======== ========
trunk segment to its coarse gates      0.0128   0.0261
coarse gate cells                      0.0073   0.0073
registers below its gates              0.0171   0.0127
logic of the channel                   0.0296   0.0044
capture port, ungated registers        0.0134   0.0140
capture port, gated registers          0.0000   0.0010
capture port, logic                    0.0007   0.0155
residual                               0.0816   0.0817
====================================== ======== ========

The shared part fell to 1.846 mW at full load (11.75%): the ``clk`` trunk to 0.317, the
``sample_clk`` trunk to 0.179 and the ungated branches to 0.117 and 0.086 mW. What is left is
limited by the trunks from the clock pads on the north edge to the core's centre, the ungated
registers (synchronizers and marker registers spread over the three tiles), and in the Y channel
a scan hop buffer of 0.017 mW that follows a converter pin in every window. A tree with latency
targets of its own for the ungated registers was not built.

Not run
-------

A release build of commit 34b4234 from a clean clone reached the routed, filled and sealed layout,
whose final netlist is byte-identical to a5's, and was stopped during its whole sign-off run for
lack of time. Release 1.4 was therefore not built: the whole sign-off with ``--record``, the
``--release`` bars, the mutant draw on the changed RTL, the ratios at the slow and fast corners,
the power report, the picture, the pinout and the integration notes' currents were not run on
this layout, and release 1.3 stays the released version. On a5 only sign-off's parasitics, slack,
clocks, electrical and power checks were run, and passed. ``make test`` passed 38 of 38 runs on
commit e11d18b's RTL. The scan hop gating (a6) was not routed.

Release 1.4 (commit f9025a6, the RTL and flow of a5) was later built from a clean clone as layout
run r6, with the whole sign-off, the release bars, the power report at every corner and the
picture; its record is ``runs/release_1_4.rst``. Its figures equal a5's.
