Power breakdown of run f3
=========================

The idle and channel-off ratios of run f3 miss their limits, so the standard-cell power of the
three workload windows was split by clock branch and by unit on the routed netlist, at the typical
corner, with the typical SPEF of sign-off's extraction (``build/signoff/final3/parasitics``). The
activity is the workload run's VCD, cut at its FIGURE lines, as the power ratio check takes it.
``scripts/power_breakdown.py`` (commit 1a01950) ran the workload once in the simulator and the timer
once per window. Its sums of every cell's power matched the timer's power report to 0.001% in
each window, for the clock group as well as for the total. The figures below come from that run.

With the same inputs the power ratio check gives::

   idle           66507     86497     3.022    0.803    0.399    1.820     0.258    5.080   100.0%
   full         1098287   1122307    15.830    6.360    4.520    4.950    15.400   13.200   100.0%
   chan_off     1501897   1525497    11.560    4.600    3.160    3.800    10.300   12.500   100.0%
   idle / full load 19.1% (limit 15%): FAIL
   chan_off / full load 73.0% (limit 72%): FAIL
   full load 15.830 mW against sign-off's 15.967 mW: -0.9% (within 10%): pass

The breakdown takes the same windows with six digits instead of three: 3.027, 11.558 and
15.836 mW, so idle is 19.12% and channel off 72.98% of full load. The check rounds the group sums
to three digits, which is why it printed 73.0% where the README gives 72.9%.

Method
------

Every clock is followed from its source through the pad, buffers, inverters and clock gates down
to the register and memory clock pins. A gate with no gate above it is a branch gate (the coarse
gate of each channel, the results and control gates, and the three SPI gates on ``clk``). A gate
below another gate is a fine gate. Each clock buffer is classed by the nearest gate above it and by
what lies below it:

========================= ===========================================================================
branch                    buffers in it
========================= ===========================================================================
trunk                     no gate above, at least one gate below
ungated sinks             no gate above, only ungated registers below
branch gates to fine      below a branch gate, at least one fine gate below
below branch gates only   below a branch gate, only registers and memories below
below fine gates          below a fine gate
========================= ===========================================================================

The ``sample_clk`` tree is split in the same way, and the ``result_launch_clk`` tree is counted from
the clock mux down. A clock cell's power contains the switching of the net that it drives. A
register's power contains the internal power of its clock pin. A cell without a unit in its name
(a repair buffer or a cell of the flattened core) is counted with the unit of the cells that it
drives. Insertion delay is the arrival of the rising clock edge with propagated clocks and the SPEF
at the typical corner. Power is taken with ideal clocks, as the check takes it, and the same report
with propagated clocks gave the same figures.

Power by part
-------------

   ===================================== ======= ======
   part                                       mW  share
   ===================================== ======= ======
   clock, clk trunk, pad to branch gates   0.392  13.0%
   clock, clk branch gates                 0.035   1.2%
   clock, clk branch gates to fine gates   0.320  10.6%
   clock, clk fine gates                   0.032   1.0%
   clock, clk below fine gates             0.000   0.0%
   clock, clk below branch gates only      0.180   6.0%
   clock, clk ungated sinks                0.189   6.3%
   clock, sample_clk trunk, pad to gates   0.256   8.5%
   clock, sample_clk ungated sinks         0.179   5.9%
   clock, sample_clk gates                 0.051   1.7%
   clock, sample_clk below gates           0.185   6.1%
   clock, result_launch_clk tree           0.003   0.1%
   registers, u_core.u_channel_x           0.173   5.7%
   registers, u_core.u_channel_y           0.179   5.9%
   registers, u_core.u_channel_ref         0.174   5.8%
   registers, capture ports x, y, ref      0.120   4.0%
   registers, u_core.u_record_packer       0.001   0.0%
   registers, u_core.u_results_buffer      0.000   0.0%
   registers, u_core.u_result_port         0.044   1.5%
   registers, u_core.u_spi_port            0.054   1.8%
   registers, u_core.u_control_registers   0.001   0.0%
   registers, u_core.u_reset_control       0.051   1.7%
   registers, other units                  0.004   0.1%
   logic, u_core.u_channel_x               0.064   2.1%
   logic, u_core.u_channel_y               0.094   3.1%
   logic, u_core.u_channel_ref             0.062   2.1%
   logic, capture ports x, y, ref          0.139   4.6%
   logic, u_core.u_record_packer           0.008   0.3%
   logic, u_core.u_results_buffer          0.000   0.0%
   logic, u_core.u_result_port             0.025   0.8%
   logic, u_core.u_control_registers       0.007   0.2%
   logic, other units                      0.000   0.0%
   rows under 0.001 mW                     0.000   0.0%
   total                                   3.027 100.0%
   ===================================== ======= ======

   ===================================== ======= ======
   part                                       mW  share
   ===================================== ======= ======
   clock, clk trunk, pad to branch gates   0.392   3.4%
   clock, clk branch gates                 0.033   0.3%
   clock, clk branch gates to fine gates   0.262   2.3%
   clock, clk fine gates                   0.180   1.6%
   clock, clk below fine gates             1.395  12.1%
   clock, clk below branch gates only      0.187   1.6%
   clock, clk ungated sinks                0.189   1.6%
   clock, sample_clk trunk, pad to gates   0.256   2.2%
   clock, sample_clk ungated sinks         0.179   1.5%
   clock, sample_clk gates                 0.082   0.7%
   clock, sample_clk below gates           0.600   5.2%
   clock, result_launch_clk tree           0.042   0.4%
   registers, u_core.u_channel_x           1.821  15.8%
   registers, u_core.u_channel_y           0.016   0.1%
   registers, u_core.u_channel_ref         1.855  16.1%
   registers, capture ports x, y, ref      0.277   2.4%
   registers, u_core.u_record_packer       0.118   1.0%
   registers, u_core.u_results_buffer      0.048   0.4%
   registers, u_core.u_result_port         0.347   3.0%
   registers, u_core.u_spi_port            0.055   0.5%
   registers, u_core.u_control_registers   0.008   0.1%
   registers, u_core.u_reset_control       0.051   0.4%
   registers, other units                  0.004   0.0%
   logic, u_core.u_channel_x               1.381  12.0%
   logic, u_core.u_channel_y               0.025   0.2%
   logic, u_core.u_channel_ref             1.446  12.5%
   logic, capture ports x, y, ref          0.153   1.3%
   logic, u_core.u_record_packer           0.050   0.4%
   logic, u_core.u_results_buffer          0.022   0.2%
   logic, u_core.u_result_port             0.077   0.7%
   logic, u_core.u_control_registers       0.008   0.1%
   logic, other units                      0.001   0.0%
   rows under 0.001 mW                     0.001   0.0%
   total                                  11.558 100.0%
   ===================================== ======= ======

   ===================================== ======= ======
   part                                       mW  share
   ===================================== ======= ======
   clock, clk trunk, pad to branch gates   0.392   2.5%
   clock, clk branch gates                 0.039   0.2%
   clock, clk branch gates to fine gates   0.367   2.3%
   clock, clk fine gates                   0.262   1.7%
   clock, clk below fine gates             2.019  12.8%
   clock, clk below branch gates only      0.240   1.5%
   clock, clk ungated sinks                0.189   1.2%
   clock, sample_clk trunk, pad to gates   0.256   1.6%
   clock, sample_clk ungated sinks         0.179   1.1%
   clock, sample_clk gates                 0.117   0.7%
   clock, sample_clk below gates           0.848   5.4%
   clock, result_launch_clk tree           0.041   0.3%
   registers, u_core.u_channel_x           1.770  11.2%
   registers, u_core.u_channel_y           1.774  11.2%
   registers, u_core.u_channel_ref         1.808  11.4%
   registers, capture ports x, y, ref      0.346   2.2%
   registers, u_core.u_record_packer       0.139   0.9%
   registers, u_core.u_results_buffer      0.050   0.3%
   registers, u_core.u_result_port         0.355   2.2%
   registers, u_core.u_spi_port            0.055   0.3%
   registers, u_core.u_control_registers   0.010   0.1%
   registers, u_core.u_reset_control       0.051   0.3%
   registers, other units                  0.005   0.0%
   logic, u_core.u_channel_x               1.394   8.8%
   logic, u_core.u_channel_y               1.379   8.7%
   logic, u_core.u_channel_ref             1.404   8.9%
   logic, capture ports x, y, ref          0.153   1.0%
   logic, u_core.u_record_packer           0.078   0.5%
   logic, u_core.u_results_buffer          0.025   0.2%
   logic, u_core.u_result_port             0.081   0.5%
   logic, u_core.u_control_registers       0.008   0.0%
   logic, other units                      0.001   0.0%
   rows under 0.001 mW                     0.001   0.0%
   total                                  15.836 100.0%
   ===================================== ======= ======

Clock branches
--------------

Cells are buffers, or gates in the gate rows. Series is the largest number of the branch's
buffers on one path. End arrival is the insertion
delay at the pins that the branch drives, and added is the delay from the branch's entry to them.

======================== ======= ====== ============= ============== ======= ========= =======
branch                   cells   series end arrival   added (ns)     idle    chan. off full
                                        (ns)          median / max   (mW)    (mW)      (mW)
======================== ======= ====== ============= ============== ======= ========= =======
clk trunk                17      12     0.574 - 1.308 0.826 / 1.222  0.392   0.392     0.392
clk branch gates         8       1      0.730 - 1.458 0.160 / 0.172  0.035   0.033     0.039
clk branch to fine       31      7      0.829 - 1.558 0.456 / 0.738  0.320   0.262     0.367
clk fine gates           76      1      0.893 - 1.678 0.146 / 0.180  0.032   0.180     0.262
clk below fine gates     967     7      1.096 - 1.749 0.312 / 0.687  0.000   1.395     2.019
clk below branch only    69      3      1.393 - 1.782 0.289 / 0.368  0.180   0.187     0.240
clk ungated sinks        15      4      1.345 - 1.550 0.278 / 0.341  0.189   0.189     0.189
sample_clk trunk         14      9      0.536 - 1.048 0.793 / 0.962  0.256   0.256     0.256
sample_clk ungated sinks 14      3      1.165 - 1.318 0.362 / 0.374  0.179   0.179     0.179
sample_clk gates         33      2      0.645 - 1.210 0.140 / 0.282  0.051   0.082     0.117
sample_clk below gates   233     7      0.945 - 1.399 0.187 / 0.654  0.185   0.600     0.848
result_launch_clk tree   22      4      2.368 - 2.669 0.512 / 0.532  0.003   0.042     0.041
======================== ======= ====== ============= ============== ======= ========= =======

Insertion delay at the sinks:

=================================== ===== ===================== ========== =========
sinks                               count arrival (ns)          worst      worst
                                          min / median / max    setup (ns) hold (ns)
=================================== ===== ===================== ========== =========
clk registers below fine gates      3126  1.547 / 1.695 / 1.749 2.693      0.202
clk registers below a branch gate   143   1.540 / 1.665 / 1.782 3.250      0.156
clk memories below a branch gate    7     1.580 / 1.651 / 1.676
clk registers, ungated              19    1.487 / 1.545 / 1.550 3.450      0.287
sample_clk registers, gated         492   1.318 / 1.380 / 1.399 3.761      0.267
sample_clk registers, ungated       18    1.287 / 1.306 / 1.318 3.892      0.252
result_launch_clk registers         18    2.620 / 2.649 / 2.669 5.356      0.220
=================================== ===== ===================== ========== =========

The slacks are those at the data pins, at the typical corner in the functional mode.

Idle
----

The clock tree takes 1.82 of the 3.03 mW in idle, and the registers that it clocks take another
0.80 mW. Three causes account for most of it.

The coarse gates of the channels are open for the whole idle window, as the specification asks,
because the FIFO read sides and the window control keep tracking the sample index while the chip
is armed. Below the three ``clk`` coarse gates 0.856 mW is spent, of which 0.558 mW is clock cells:
the 31 buffers between the branch gates and the fine gates, up to seven in series, the 69 buffers
that feed the registers and memories sitting directly below the coarse gates, and the clock pins of
the 76 fine gates. Below the three ``sample_clk`` coarse gates another 0.432 mW is spent, on the
FIFO write sides. From the breakdown::

   u_core.u_channel_ref.u_clk_gate.u_cell         740  0.674  3.698  1.395   100.0%  0.3227  0.2239
   u_core.u_channel_x.u_clk_gate.u_cell           740  0.635  3.747  1.409   100.0%  0.2537  0.1563
   u_core.u_channel_y.u_clk_gate.u_cell           740  0.679  3.602  1.306   100.0%  0.2800  0.1773
   u_core.u_channel_ref.u_sample_clk_gate.u_cell  150  0.593  8.621  0.922   100.0%  0.1358  0.0691

(registers below the gate, clock arrival at the gate, enable setup and hold slack, share of the
window open, power below the gate and the clock cells' part of it, in mW). The fine gates do their
work: below them only 0.4 uW is spent in idle.

The trunks and the buffers that balance the ungated sinks draw 1.017 mW in every window, a third of
idle. The ``clk`` trunk runs through up to 12 buffers in series, on its way to the SPI gates at 1.1 to
1.3 ns. Its buffers that lead to no channel gate (to the control, results and SPI gates and the
ungated registers) take 0.148 mW, and the 15 buffers below them that serve only
the 19 ungated registers (SPI synchronizers, reset control, the result port's dividers) take
0.189 mW. On ``sample_clk`` the 18 ungated registers (marker capture, enable and reset
synchronizers, the vote's write valid) hang below eight trunk buffers, mostly ``buf_16``, and 14
buffers of their own, which bring them to 1.29 to 1.32 ns, level with the gated registers at 1.32
to 1.40 ns. The trunk buffers that lead to no channel gate (to the capture gates and the ungated
registers) take 0.142 mW, and the ungated registers' own buffers 0.179 mW::

   clk ungated sinks             15      15      4    19  1.345 to 1.550   0.278 /  0.341
   sample_clk ungated sinks      14      14      3    18  1.165 to 1.318   0.362 /  0.374

The capture ports draw 0.259 mW in idle with their ``sample_clk`` gates closed (0.120 mW in their
ungated marker and enable synchronizer registers, and 0.139 mW of logic driven by the converter
buses). The registers of the SPI port, the reset control and the result port, mostly ungated, add
0.150 mW.

Channel off
-----------

With the Y channel disabled its coarse gates are closed (0.0% open) and what remains of it is small:
0.040 mW in its registers and logic, 0.004 mW of clock below its gates, and 0.091 mW in its
capture port, about 0.135 mW together. The miss comes from two other places.

The constant part (trunks and the ungated sinks' buffers, 1.017 mW, and the ungated registers)
does not shrink. To meet 72% by a saving that is the same in every window, 0.557 mW must go.

The two running channels draw more in the channel-off window than in the full-load window. Their
coarse-gate subtrees and logic take 8.806 mW against 8.668 mW, 0.137 mW more. Both trains carry 81
records, but the full-load train spans 2403 samples and the channel-off train 2361 (the ``meta.hex``
of each case), 1.8% fewer, and the difference matches that. Had the two channels drawn what they
draw at full load, channel off would be 11.420 mW, or 72.1%.

Directions
----------

Each saving is what the breakdown gives for the parts that a change would remove, taken out of
each window that it touches. Removed buffers are counted with their whole power, so the savings
of the tree changes are upper bounds, because the sinks' own wire load stays. The side branches
of the trunks also feed the capture, SPI, results and control gates, which would still need a
clock, so that row is the loosest bound. None of the directions was tried.

============================================================= ======= ======= ======= ====== =========
direction                                                     idle    chan.   full    idle   channel
                                                              (mW)    off     (mW)    ratio  off ratio
                                                                      (mW)
============================================================= ======= ======= ======= ====== =========
both coarse gates of each channel closed while it has no work 1.289   0       0       11.0%  73.0%
  the same, with the channels' logic                          1.509   0       0       9.6%   73.0%
  ``clk`` coarse gates alone                                  0.856   0       0       13.7%  73.0%
  ``sample_clk`` coarse gates alone                           0.432   0       0       16.4%  73.0%
ungated sinks fed from near the root, both clocks             0.658   0.658   0.658   15.6%  71.8%
``sample_clk`` tree above the gates removed                   0.435   0.435   0.435   16.8%  72.2%
buffers between branch gates and fine gates removed           0.320   0.262   0.367   17.5%  73.0%
balancing buffers of the ungated ``clk`` sinks alone          0.189   0.189   0.189   18.1%  72.7%
balancing buffers of the ungated ``sample_clk`` sinks alone   0.179   0.179   0.179   18.2%  72.7%
============================================================= ======= ======= ======= ====== =========

Closing the coarse gates of a channel that has no work is the only direction that brings idle
under 15% alone, and the ``clk`` gates are enough for that. It does nothing for channel off. The
enables of the coarse gates have 3.60 to 3.75 ns of setup slack and 1.31 to 1.41 ns of hold slack
at the typical corner, so a later enable has room. The cost is in the function, since the window
control stops tracking the sample index and must start again from a marker. The record latency is
14.37 cycles against a limit of 20, and the time that a restart would take from a marker was not
measured.

Feeding the ungated sinks from near the root, with no buffers to balance them, is the only
direction that passes channel off alone (71.8%), and together with the coarse gates idle would fall
to about 7%. Its cost is skew, since the ungated sinks would see the clock up to about 0.3 ns
(``clk``) and 0.36 ns (``sample_clk``) earlier than now. The ``clk`` reset synchronizer is one of
them and launches the reset tree. Sign-off's functional hold report at the fast corner shows its
removal path to the result port registers with 0.169 ns of slack, less than that shift::

   Startpoint: u_core.u_reset_control.u_clk_reset_sync.stage2$_DFF_PN0_
   Endpoint: u_core.u_result_port.result_data[3]$_DFF_PN0_
             (removal check against rising-edge clock result_launch_clk)
                                           0.1689   slack (MET)

The reset tree would therefore need delay, or the synchronizer would have to stay balanced. The
result port's launch divider is also an ungated sink, so ``result_launch_clk`` would move earlier
with it. The SPI and converter synchronizers have no hold relation across their crossings. Hold on
the paths from the marker registers into the gated ``sample_clk`` registers was not checked path
by path.

The ``sample_clk`` tree above the gates has 28 buffers for 24 ends, and removing it all would not
pass either target. Taking the buffers out between the branch gates and
the fine gates (fine gates next to their coarse gate, with the balancing delay moved below them)
saves more at full load than at channel off, and so raises the channel-off ratio. The fine gates'
enables have 3.64 ns of setup slack at the typical corner, which an earlier gate clock would reduce.

Not checked
-----------

Only the typical corner was analyzed, and the activity comes from a zero-delay simulation, so
glitch power in the logic is not in it. The directions were estimated from the breakdown and not
built, so a rebuilt tree may differ. Slack at the slow corner was not rerun for any of them. The
power of the pads and SRAMs is outside every figure here. 73 of 153,608 pins (the ports) took no
activity from the VCD.
