Power recovery for release 1.1
==============================

Release 1.0 (run r1) missed two power targets: idle was 18.0% of full-load standard-cell power
(limit 15%) and one dipole channel off 72.3% (limit 72%). The power breakdown of run f3 names
the causes: each channel's coarse gates stayed open for the whole idle window, because the
channel read its FIFO for markers, and the clock trunks with the branches to ungated registers
drew about 1.0 mW in every window. Three changes were made, and each is measured on its own
below.

Channel-off measurement
-----------------------

The channel-off case ran a random train of its own, 2361 samples against the full-load train's
2403 with the same 81 records, so the running channels worked at a 1.8% higher bunch rate than
at full load. The case generator now builds the channel-off case from the full-load train (the
same samples, markers and spacings) with the Y channel disabled, and the specification's Power
targets say so (commit 25bf203).

Run r1's own netlist and sign-off parasitics, measured with the new case and nothing else
changed, by ``scripts/power_ratio.py`` at the typical corner::

   idle           66507     86497     2.799    0.801    0.368    1.630     0.258    5.080   100.0%
   full         1098287   1122307    15.570    6.350    4.530    4.690    15.400   13.200   100.0%
   chan_off     1318697   1342717    11.090    4.470    3.130    3.490    10.300   12.200   100.0%
   idle / full load 18.0% (limit 15%): FAIL
   chan_off / full load 71.2% (limit 72%): pass

======================= ========= ============= =============================================
measurement             idle      channel off   note
======================= ========= ============= =============================================
r1, old case            18.0%     72.3%         release 1.0's figures
r1, same train          18.0%     71.2%         the measurement change alone
======================= ========= ============= =============================================

Activity gating of the channels
-------------------------------

Commit 263641d opens each channel's ``clk`` and ``sample_clk`` coarse gates only while the
channel has work (specification, Channel activity). The FIFO writes, and moves its write
pointer, only within a write span. A pending flag on the write side, set from the first write of
a span until the read side has popped every entry, crosses to ``clk`` through a synchronizer on
the free-running ``clk`` and opens the channel's ``clk`` branch. The branch then stays open while
an entry waits at the FIFO head, an overflow pulse is in flight, or the window control, datapath,
phasor update or fitter is busy. An SPI access to the channel's memories opens it as before. The
``sample_clk`` branch runs while the FIFO is within a span or the pending flag is set.

Every bench run and the channel bench pass on the RTL (``make test``). The record latency is
14.35 cycles (14.37 before) and the phasor loop latency 10 cycles. Equivalence of the
synthesized netlist with the RTL passes.

Layout run g1 is the flow of release 1.0 unchanged on this RTL. Sign-off's slack, clocks and
electrical checks pass on it (setup 0.573 ns, hold 0.041 ns). With sign-off's extraction::

   idle           66507     86497     1.527    0.344    0.205    0.978     0.001    5.070   100.0%
   full         1098287   1122307    15.870    6.390    4.540    4.940    15.000   13.200   100.0%
   chan_off     1318697   1342717    11.390    4.510    3.140    3.740    10.000   12.100   100.0%
   idle / full load 9.6% (limit 15%): pass
   chan_off / full load 71.8% (limit 72%): pass

The review of the change (design review, findings A1 to A5) found that a wake went through
three synchronizers in series, which could overflow the FIFO on the first marker after a stop
when each crossing took its late outcome. The write pointer's and overflow toggle's
synchronizers were then moved ahead of the channel's coarse gate (commit 32ddea2), onto a branch
of their own that stops only for a disabled channel (commit 6975b71). ``make wake-compare`` holds
the channel bit-exact against release 1.0's channel around quiet gaps.

======= ========= ============= =====================================================================
run     idle      channel off   change
======= ========= ============= =====================================================================
g1      9.6%      71.8%         activity gating with the pending flag's synchronizer (commit 263641d)
g2      11.3%     72.1%         write pointer and overflow synchronizers on the free-running clk
g3      11.8%     72.1%         the synchronizers on a branch that stops for a disabled channel;
                                sign-off slack fails at a scan head on the launch clock
g4      11.8%     71.7%         scan head clock branch taken from the chain's next clk register
======= ========= ============= =====================================================================

All four runs are the flow of release 1.0, and the figures are from ``scripts/power_ratio.py``
with sign-off's extraction of each run. The 24 synchronizer registers on the ungated ``clk``
cost 6.0 uW each in every window (0.15 mW together), which shows in idle. Between g2, g3 and g4
the clock group at full load moved by up to 0.18 mW with the same tree settings, which puts the
run-to-run spread of the channel-off ratio at about 0.4 points.

In idle every channel branch is now stopped (0.0% open by the breakdown's gate table), and
what remains is the clock trunks, the branches to the ungated registers, the capture ports'
marker registers and the synchronizers. Channel off rose by 0.6 points against r1 with the same
train, because the clock group grew by 0.25 mW in every window: the ``clk`` trunk arrives about
0.08 ns later at the sinks and the ``sample_clk`` branches below the gates draw 0.12 mW more at
full load, while the six new synchronizer registers on the ungated ``clk`` add little of their
own. That constant part is what the tree work below addresses.

Constant part of the clock tree
-------------------------------

The tree work is recorded in ``runs/closure.rst`` (sections Hold at the fast corner and Constant
clock power). Per-group delay chains that would let the trunk feed every shallow group early
(runs t2 and t3) cost more than the shared balancing line of the stock tree, because the ungated
registers then needed a distribution of their own, so that design was not kept. What was kept is
a sizing of the always-on part: the twelve ``buf_16`` of the trunks and of the branches to the
ungated registers are sized down to ``buf_8`` after the tree is built, which takes 0.13 mW off the
part of the clock tree that switches in every window. A tree with its own latency target for the
ungated registers was not built.

Run g5 is the candidate for release 1.1: the RTL of commit 6975b71 with the scan head fix, the
fast-corner hold repair and the always-on buffer sizing. Sign-off's slack, clocks and electrical
checks pass on it (setup 0.496 ns, hold 0.076 ns, shift port skew of ``clk`` 0.994 ns of 1.2 ns),
and with sign-off's extraction::

   idle           66507     86497     1.766    0.494    0.222    1.050     0.001    5.090   100.0%
   full         1098287   1122307    15.750    6.380    4.640    4.730    15.000   13.300   100.0%
   chan_off     1318697   1342717    11.300    4.500    3.240    3.560    10.000   12.200   100.0%
   idle / full load 11.2% (limit 15%): pass
   chan_off / full load 71.7% (limit 72%): pass
