Timing closure after run f3
===========================

Run f3 (frozen RTL c779f58) missed functional setup at the slow corner by 0.013 ns, shift-mode
hold at six scan-input ends by up to 1.235 ns and shift-mode removal of ``rst_n`` by 0.018 ns.
The runs below took the same RTL through the changed flow, each in its own layout folder, and
timed them with sign-off's slack, clocks and electrical checks (``--only``, sign-off 1.6d).

Shift hold at the scan inputs
-----------------------------

Diagnosis. Every failing end was the first register of a ``clk`` chain, whose scan data pin the
input pad drives::

   hold/shift/slow   -1.235 ns  y_sample[1] to u_channel_y.u_memory.coef_read_data[12]/SCD, 6 ends

The tester drives the pin 1.0 ns after the clock, while the register's clock passes the channel's
coarse gate, the datapath gate and the coefficient memory's read gate and arrives 2.68 ns after it.
In the functional mode the same pin is a converter input, bounded at 7.2 ns from its 4.5 ns input
delay, so the hold buffers that shift needs (about 1.7 ns) break that bound, as runs f4 and f5
showed.

Fix. A chain whose first register shifts on the rising edge now starts at a head register on the
falling edge of a clock branch of its domain (commit 80c8a95, placed beside the pad in 57ee4a1).
Shift hold at the head then has half a shift period, and the functional bound sees only the wire
from the pad. The head's data input is tied low and its reset tied off, since a release from the
reset synchronizer would have half a core period to reach it (run e1 at placement: recovery
-1.76 ns with the reset connected). The sample_clk chain keeps its first register at its head
(64e175f): run e5 gave its falling-edge head an arrival 0.95 ns from the domain's mean, through
the input pad's slow falling edge, and sign-off's port skew bound is 0.5 ns.

The scan-out side was read in the same reports: the last register of each chain reaches its
result pad through the test-mode mux with 1.39 ns or more of output setup slack and 2.07 ns or
more of output hold slack in shift (run e9).

Removal of rst_n in shift
-------------------------

The miss of f3 was on a chain of repair buffers that the functional setup repair had strung on
``rst_n`` for its 7.2 ns bound. With the wire values below, repair builds a shorter and slower
tree, and the engineering-change stage times shift-mode hold and removal on extracted wires after
routing. Removal in shift is 0.28 ns or more at every corner in run e9.

Functional setup and the wire values
------------------------------------

``runs/rc_correlation.rst`` compares the flow's wire values with sign-off's extraction of f3. The
platform gives each cut 2 ohm where sign-off extracts 20, and sign-off's slow corner scales the
extracted capacitance by 1.12. The flow now sets the fitted per-layer values, repairs at global
route to a setup margin of 0.04 ns, and scales its own extraction by 1.12 in the
engineering-change stage (57ee4a1). The worst path of f3 stayed inside the X subtractor and did
not cross the channel between the X and Y tiles, so the channel was left as it is. Global-route
overflow fell from 35 congested cells in f3 to 0 to 13 in these runs.

Engineering-change stage
------------------------

Two stages run between detailed routing and finishing (``flow/eco.tcl``). The first reads the
shift constraints, the second the functional ones. Each extracts the routed wires, and where its
mode misses the margin (setup 0.05 ns, hold 0.1 ns at the slow corner) it repairs with incremental
global routing, takes out the wires of every net whose pins changed or moved, and routes them
again. Where nothing misses it writes the database unchanged. In run e3 the functional stage found
setup at -0.042 ns (at a head's scan data pin), resized one cell, added 29 hold buffers and
rerouted 66 nets, to 0.131 ns. In run e9 neither stage had anything to repair.

Results
-------

============ ============ ============ ============ ============ ==========================
run          setup (ns)   hold (ns)    shift hold   clocks       note
============ ============ ============ ============ ============ ==========================
f3           -0.013       0.037        -1.235       pass         before
e1           0.460        0.035        0.035        not run      heads on the first register's branch
e3           0.220        0.028        0.065        not run      fitted wire values
e5           pass         pass         pass         fail         head of the sample_clk chain 0.95 ns late
e8           0.590        0.011        0.011        pass         tree skew bound 0.15 ns
e9           0.530        0.033        0.033        pass         tree skew bound 0.30 ns
============ ============ ============ ============ ============ ==========================

Setup and hold are the worst over both modes and all three corners from sign-off's slack check.

Power ratios
------------

Diagnosis is in ``runs/power_breakdown.rst`` (layout f3). In idle the channels' coarse clock gates
stay open for the whole window, because each channel reads its FIFO for markers, so 0.86 mW of
``clk`` and 0.43 mW of ``sample_clk`` power below those gates runs in idle. The clock trunks and
the branches to the 37 ungated registers draw 1.02 mW in every window, a third of idle power. The
fine gates work: 0.4 uW is spent below them in idle.

The ratios below come from the project's script (``scripts/power_ratio.py``) on each run's final
netlist with the flow's own extraction at the typical corner (``--no-signoff``), except f3, whose
figures use sign-off's extraction.

======= ========= ============= ============================================================
run     idle      channel off   change
======= ========= ============= ============================================================
f3      19.1%     73.0%         before
e5      17.6%     72.3%         fitted wire values (fewer repair and tree buffers)
e6      16.5%     72.0%         tree built without insertion-delay balance; fails port skew
e8      18.4%     72.7%         tree skew bound 0.15 ns, with decap cells and no sample_clk head
e9      17.9%     72.2%         tree skew bound 0.30 ns (kept)
e10     18.5%     72.4%         tree skew bound 0.45 ns
======= ========= ============= ============================================================

Three tree settings were tried on top of the two rounds of clock gating that took idle from 43% to
19% before f3. A tree without insertion-delay balance (e6) saved the most, but left the ungated
port registers up to 1.3 ns early against their domain's mean, which fails sign-off's port skew
in both modes, so it was not kept. A looser skew bound (e9) kept every check and gained half a
point of idle. At 0.45 ns (e10) the gain did not repeat, which puts the run-to-run spread of the
figures at about half a point.

By the breakdown, only closing each channel's coarse gates while the channel has no work could
bring idle under the limit. That change was built as a prototype on a branch of its own, which
was not merged (branch ``activity-gating-prototype``, run a3). The write pointer of each
channel's FIFO moves only within the existing write span around a marker, a pending flag on the
write side is synchronized on the ungated ``clk``, and each coarse gate opens on channel enable
and activity (the pending flag, an entry at the FIFO head, a flush, the window control's and the
datapath's enables) or an SPI access. Every bench run and the channel bench passed with the ports
bit-identical to the model, the record latency stayed at 14.37 cycles and the phasor latency at
10, and sign-off's structure, crossings, slack, clocks and electrical checks passed on its layout.

======= ========= ============= ===========================================================
run     idle      channel off   change
======= ========= ============= ===========================================================
a0      17.9%     72.2%         the flow of e9 on the same branch, as reference
a3      9.6%      72.7%         coarse gates on activity as well as enable
======= ========= ============= ===========================================================

Idle then meets its limit, and channel off misses by a little more, because the two running
channels are busy for the whole window and the constant part grew by about 0.12 mW. Mutants, the
netlist simulations, the RTL comparison, DRC and LVS were not run on the prototype, no bench run
stops ``clk`` outside a write span, where the overflow behaviour changed, and the specification,
interface, clock gating table and design review would all need the change. Release 1.0 keeps the
gating of the frozen RTL, so both ratios stay open with the figures of run r1 (idle 18.0%, one
channel off 72.3%, by the project's script on sign-off's extraction).

Hold at the fast corner
-----------------------

Release 1.0 kept 0.033 ns of hold at sign-off's fast corner in both modes, which nothing in the
flow designed (review finding S6). The tree, routing and change stages timed the slow corner
alone and held hold 0.1 ns clear there in place of the fast corner.

From the clock tree on, each stage now loads the slow and fast corners together, with the cells'
and the SRAM's fast Liberty (its -55 C view, as at sign-off) and wire values at 0.88 / 1.12 of
the slow ones. Each change stage reads its extraction for each corner with sign-off's scales of
1.12 and 0.88. Hold is repaired at both corners to 0.05 ns, and the fast corner binds. Setup is
repaired as before and binds at the slow corner. A change stage in which neither corner misses
its margins copies its input database unchanged. Run h1 (this branch's RTL, commit 263641d) took
the same netlist through the changed stages, beside run base with the flow as it was:

======= ============ ============ ============ ============ ==========================
run     setup (ns)   hold, slow   hold, fast   hold, fast   clocks and electrical
        slow         (ns)         func (ns)    shift (ns)
======= ============ ============ ============ ============ ==========================
base    0.573        0.180        0.041        0.041        pass
h1      0.435        0.212        0.070        0.070        pass
======= ============ ============ ============ ============ ==========================

The flow's last report of h1 gave 0.066 ns at the fast corner, 4 ps under sign-off's, and its
change stages had nothing to repair. Forced to a margin of 0.1 ns on the same routed database,
the shift stage added 506 hold buffers, routed 922 nets again without router violations and
reached 0.100 ns. The two modes' fast-corner figures agree because the worst path in both is
the same one, from ``u_result_port.clock_running`` to the scan data pin of
``u_record_packer.last_re[14]``, which the functional mode times too.
With both corners loaded, the generated clocks of the result port took their fast latency in
this flow, so the hold paths into ``result_launch_clk`` matched a fast-corner-only session.

Constant clock power
--------------------

With the channels' branches gated on activity (commit 263641d) idle is no longer the binding ratio,
and channel off is 0.2 points under its limit. The part of the clock tree that switches in every
window, the two trunks and the branches to the ungated registers, drew 0.97 mW after the tree of
run h1 and 0.95 mW after routing. The figures below are from ``scripts/power_breakdown.py`` at the
typical corner, at the tree stage on the flow's placement estimates written as a SPEF, and after
routing on the flow's extraction (``6_final.spef``). The ratios are from ``scripts/power_ratio.py``
on the same inputs.

The tree of h1 feeds the three coarse gates of each clock early and reaches the shallow groups (the
results, control and SPI gates on ``clk``, the capture gates on ``sample_clk``) and the ungated
registers through one shared line of buffers, up to nine in series, that balances all of them
against the channels' deep subtrees. The first design gave each shallow group its own chain of
``buf_2`` stages, below its gate where it has one, so that the trunk could feed every group early
(runs t2 and t3, the latter with chains below the gates only). The trunk lost 0.07 mW, but the
ungated registers, which sit in five places across the core and must keep their latency for the
reset synchronizers' removal paths, the scan paths out of them and the shift-mode port skew, then
needed a distribution of their own, which cost more than the shared line had:

======= =========== =========== ============ ============ ========== =========
run     clk trunk   clk         sample_clk   sample_clk   idle       channel
        (mW)        ungated     trunk (mW)   ungated      ratio      off ratio
                    (mW)                     (mW)
======= =========== =========== ============ ============ ========== =========
h1      0.399       0.164       0.225        0.183        9.62%      71.86%
t2      0.329       0.291       0.219        0.183        9.9%       71.9%
t3      0.362       0.275       0.197        0.192        10.1%      71.9%
r2      0.319       0.164       0.192        0.175        9.01%      71.68%
======= =========== =========== ============ ============ ========== =========

That design was not kept. In every run most of the constant part is the large buffers and their
wires, not the count of stages: a ``buf_16`` in the always-on part draws 0.04 to 0.055 mW whether it
drives one load or four, and a ``buf_8`` about 0.017 mW. Run r2 keeps the tree of h1 and sizes the
twelve ``buf_16`` of the always-on part (seven on ``clk``, five on ``sample_clk``) down to ``buf_8``
after the tree is built. Their nets carry at most 0.3 pF, and the slew at their loads rises to at
most 0.24 ns at the slow corner. After routing:

======= =========== =========== ============ ============ ========== =========
run     clk trunk   clk         sample_clk   sample_clk   idle       channel
        (mW)        ungated     trunk (mW)   ungated      ratio      off ratio
                    (mW)                     (mW)
======= =========== =========== ============ ============ ========== =========
h1      0.385       0.168       0.214        0.185        9.7%       71.7%
r2      0.305       0.169       0.178        0.172        9.1%       71.6%
======= =========== =========== ============ ============ ========== =========

The constant part falls by 0.13 mW, 13%, and the cell power of the three windows by 0.08 to
0.10 mW. Sign-off passes slack, clocks and electrical on r2: setup 0.552 ns at the slow corner, hold
0.079 ns at the fast corner in both modes, removal 0.296 ns (0.235 ns on h1). The resized buffers
lie mostly on the line to the ungated registers, which now arrive about 0.38 ns later at the slow
corner against 0.1 ns for the channels' registers. The falling-edge ``result_clk`` divider is the
furthest register from the mean in shift mode, at 1.137 ns against the bound of 1.2 ns (0.99 ns on
h1, at a scan head). That margin was not widened. Setting the ungated registers' latency apart
from the rest, as a tree with latency targets per group would, was not built.

Density
-------

After the dense fill of ``scripts/density_fill.py`` (``runs/density_fill.rst``), one 800 um Activ
window over the keep-out stayed at 23.1% (limit 25%), because fill keeps 1.5 um from every cell
and the window's rows beside the keep-out had too few gaps for it. Decap cells now fill the free
sites within 400 um of the keep-out before detailed routing (19,384 cells, with no router
violation), and their Activ lies in those rows. The kit's density deck on the GDS of run e9
(``--density_only``, 2 threads, 366 s) found no violation, with 37.6% Activ over the die. The keep-out
holds no fill below TopMetal1. The full DRC is part of the whole sign-off run below.
