Release run r8
==============

Release 1.6 adds the 150 MHz grade on the same die. One build serves both grades: synthesis and
the layout flow close against the 150 MHz constraints, and sign-off judges the one netlist, DEF and
GDS under the configuration of each grade. The RTL, the released testbench, ``constraints/func.sdc``,
``constraints/shift.sdc`` and the 137.5 MHz limits are those of release 1.5. The layout holds every
capture register beside its pad and balances the ``sample_clk`` branches to those 45 registers, and
the spare islands follow the capture registers to the three converter edges.

Run r8 is ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS="-j 14"`` on a clean clone of commit
04dcf84, with ``build/`` empty at the start. It synthesized the RTL against the 150 MHz
constraints, laid it out to a filled and sealed GDS, ran the whole sign-off of both grades side by
side (sign-off 1.6d, seven jobs each), then the project's checks and the hand-off views of each
grade, in 77 minutes. Its final DEF is byte-identical to that of layout run g5, which was built
from the same inputs. ``--record`` wrote the figures of both configurations to
``runs/signoff.csv``.

The 150 MHz constraints
-----------------------

``constraints/func_150.sdc`` and ``constraints/shift_150.sdc`` were written by hand from the
released files. They differ in the ``clk`` period and the ``set_max_delay`` bounds and in nothing
else::

   $ diff constraints/func.sdc constraints/func_150.sdc
   2c2
   < create_clock -name clk -period 7.2727 [get_ports clk]
   > create_clock -name clk -period 6.6667 [get_ports clk]
   59c59, 66c66, 73c73, 77c77
   < set_max_delay 7.2 -ignore_clock_latency ...
   > set_max_delay 6.6 -ignore_clock_latency ...
   $ diff constraints/shift.sdc constraints/shift_150.sdc
   43c43, 46c46
   < set_max_delay 7.2 -ignore_clock_latency -from ... -to ...
   > set_max_delay 6.6 -ignore_clock_latency -from ... -to ...

``design_150.json`` differs from ``design.json`` in the ``clk`` period and target (6.6667 ns) and
the flow's SDC. The grade's sign-off configuration takes the files, crossings, inserted logic,
power window and extra benches of the 137.5 MHz configuration. Its ``sdc`` check passes in both
modes (design review finding G1), in CI's early run on the placed layout and in r8.

Sign-off
--------

Both configurations gave SIGNOFF PASS on the one build, side by side with seven jobs each::

   churubusco (137.5 MHz)                          churubusco_150 (150 MHz)
   PASS  bench        16 of 16 items passed, 418 s  PASS  bench        16 of 16 items passed, 667 s
   PASS  slack        42 of 42 items passed, 798 s  PASS  slack        42 of 42 items passed, 1190 s
   PASS  clocks       19 of 19 items passed, 893 s  PASS  clocks       19 of 19 items passed, 1492 s
   PASS  sdc          23 of 23 items passed, 893 s  PASS  sdc          23 of 23 items passed, 1492 s
   PASS  ir           2 of 2 items passed, 1107 s   PASS  ir           2 of 2 items passed, 1443 s
   PASS  lvs          23 of 23 items passed, 1467 s PASS  lvs          23 of 23 items passed, 1149 s
   PASS  gatesim      24 of 24 items passed, 1480 s PASS  gatesim      24 of 24 items passed, 1507 s
   PASS  mutants      2 of 2 items passed, 2135 s   PASS  mutants      2 of 2 items passed, 2098 s
   PASS  drc          3 of 3 items passed, 3286 s   PASS  drc          3 of 3 items passed, 3320 s
   SIGNOFF PASS churubusco: 29 passed             SIGNOFF PASS churubusco_150: 29 passed

   churubusco:     power_mw=44.578 period_ns=7.2727 setup_slack_ns=0.73166 hold_slack_ns=0.053996
                   bench_bunch_rate_khz=6250 bench_record_latency_cycles=14.37 max_delays_ns=7.2
   churubusco_150: power_mw=45.461 period_ns=6.6667 setup_slack_ns=0.1497 hold_slack_ns=0.053996
                   bench_bunch_rate_khz=6250 bench_record_latency_cycles=14.36 max_delays_ns=6.6

Both have 39,696 synthesized cells, 28 of 30 mutants caught (19 of 20 in control logic, with the
survivors 3, 22 and 103 of release 1.5 in each configuration's draw), 99.25%
of lines and 98.57% of branches covered, 863 DRC rules with density clean and LVS clean over
223,259 instances. Slack at each corner, worst over the ends of each kind (ns):

====== ======== ============== ============== ===== =======
mode   corner   setup 137.5    setup 150      hold  removal
====== ======== ============== ============== ===== =======
func   slow     0.756          0.150          0.168 0.872
func   typical  1.366          0.766          0.097 0.514
func   fast     1.596          0.996          0.054 0.327
shift  slow     0.732          0.732          0.168 0.913
shift  typical  4.011          3.985          0.097 0.925
shift  fast     5.566          4.966          0.054 0.946
====== ======== ============== ============== ===== =======

Hold and removal are the same in both grades, since the clock edges that they compare do not move
with the period. The shift mode's setup figure is the ``result_clk`` output, and between registers
it is 2.859 ns at the slow corner. The recovery slack at the slow corner is 1.353 ns at 137.5 MHz
and 0.747 ns at 150 MHz (reset synchronizer to ``coef_read_data``). The bench of each
configuration ran at its own period and measured the record latency and bunch rate above: 14.37
cycles (105.5 ns) at 137.5 MHz and 14.36 cycles (95.7 ns) at 150 MHz, 6250 kHz in both.

Worst paths at 150 MHz
----------------------

The first layout against the 150 MHz constraints took the flow of release 1.5 unchanged. Its
spare stage stopped, because the Y tile's cells now filled nine grid squares above the island
threshold where the plan has ten. With the spare rule below, the first placed run (g1) read the
worst setup paths of the ``clk`` group at the placement estimate as the SRAM reads into the
coefficient registers (``u_channel_*.u_memory.coef_read_data``, 0.16 to 0.21 ns), ahead of every
multiplier and adder path. Sign-off of the final layout agrees. The 30 worst setup ends at the
slow corner of the 150 MHz grade are all SRAM reads, and the worst of each kind are::

   setup 0.149701 u_core.u_channel_x.u_memory.coef_read_data[15]$_DFF_PN0_/D  from u_template_ram A_DOUT[15]
   setup 0.152053 u_core.u_channel_x.u_memory.coef_read_data[60]$_DFF_PN0_/D  from u_weight_ram A_DOUT[60]
   setup 0.158824 u_core.u_channel_y.u_memory.coef_read_data[8]$_DFF_PN0_/D   from u_weight_ram A_DOUT[8]
   setup 0.307565 u_core.u_results_buffer.holding_high[3]$_DFF_PN0_/D         from u_results_ram A_DOUT[3]
   setup 0.340220 u_core.u_channel_ref.u_subtractor.template_re[2]$_DFF_PN0_/D from u_template_ram A_DOUT[2]
   setup 0.428296 scan_head_5/SCD                                              from port y_sample[2]
   setup 0.444925 u_core.u_channel_y.u_subtractor.low_im[23]$_DFF_PN0_/D       from u_window.update_start

The SRAM's clock to output takes 5.45 ns of the 6.67 ns period at the slow corner, and the rest
of the path is one buffer and the read multiplexer (``a21o``) in front of the register. On the
worst Y path the weight SRAM's clock arrives 0.14 ns after that of its read register (router's
extraction). These paths close
with 0.15 ns at sign-off, so the release leaves them as they are. Of the 383 ends under 0.5 ns,
367 are SRAM reads, 8 the tail subtractor's registers behind ``update_start`` (from 0.44 ns), 6
the scan heads' test inputs from their converter pads (from 0.43 ns) and 2 the SPI port's
``data_out``. No crossing is among them. No RTL change was needed, so the RTL stays frozen.

Capture registers and port skew
-------------------------------

At r7 the ``sample_clk`` port skew passed by 2 ps. The reference marker register sat beside the
marker vote, far from its pad, behind ten buffers. The flow now holds every capture register beside
its pad before global placement: at the core edge in line with the pad, or past or beside the SRAM
that faces the pad, whichever is nearer (specification, section Capture registers). The floorplan
check holds them there and fails on a copy of the layout with one register moved 60 µm into the
core (CI step ``floorplan-check-fault``)::

   check_floorplan: captures: 45 capture registers, at most 8.0 um further from their pad than the nearest free place
   check_floorplan: FAIL: captures: u_core.u_capture_ref.sample\[3\]$_DFF_PN0_ is 64.2 um from the core edge at u_pad_ref_sample_3.u_cell, 64.2 um more than the nearest free place

With the registers at the pads and no balancing (g2), sign-off read 0.397 ns at the slow corner.
The converter bits of each channel sit behind its capture gate and each marker on a leaf of its
own, and the tree builder left these six branches apart. Sign-off's means of the extracted
arrivals (ns, slow corner):

======= ============= ======= ======= ========= ===================
run     all 513 regs  X bits  Y bits  ref bits  markers X, Y, ref
======= ============= ======= ======= ========= ===================
g2      2.030         1.980   2.359   2.080     2.279, 2.427, 2.141
======= ============= ======= ======= ========= ===================

The port skew counts from the mean arrival of every ``sample_clk`` register, not from the mean of
the 45. Buffering the early branches up to the latest one (g3) therefore made it worse, 0.467 ns.
The clock tree stage now balances each branch to the mean of all ``sample_clk`` registers on the
placement estimate. A late branch first loses a ballast buffer that the tree builder left beside
its load, or else moves its head (the capture gate or the marker register) one buffer up the
tree, and an early branch gets a buffer at its head, until each branch is within 0.1 ns of the
mean. In g4 the marker registers that moved up ended long wires, and sign-off's clock-pin slew
failed at the typical corner (183 ps against 150 ps at ``u_capture_x.marker``). A marker register
that ends a long wire now gets a repeater beside it, which is the head from then on (g5)::

   capture branches against 2.202: x.sample 2.218, x.marker 2.561, y.sample 2.619, y.marker 2.738, ref.sample 2.250, ref.marker 2.320
   capture branches against 2.189: x.sample 2.243, x.marker 2.280, y.sample 2.101, y.marker 2.268, ref.sample 2.250, ref.marker 2.203
   capture branch heads moved up the tree: 13
   port skew: capture registers at most 0.093 ns from the mean of the sample_clk registers

Sign-off of r8 reads the ``sample_clk`` port skew at 0.145 ns at the slow corner in both grades
(0.100 ns typical, 0.069 ns fast), against 0.498 ns on r7 and the target of 0.40 ns::

   port_skew/func/slow_1p08V_125C/sample_clk 0.14492 ns (at most 0.5),
   u_core.u_capture_y.sample[7]$_DFF_PN0_/CLK at 1.882, mean 2.027; 0 of 45 port registers over

Spare islands
-------------

With the capture registers spread along 1.1 to 1.5 mm of each converter edge, one island per
capture region left the X marker 757 µm from a spare. The capture regions now count only the
capture registers and take islands along the edges (four for X at a 500 µm pitch, four each for Y
and the reference at 400 µm). The threshold rule had also become fragile: a region now takes its
fullest squares, as many as the plan gives it, each above a floor of cells, and each island then
moves to the region cell nearest the centre of the registers that it serves. Without that move a
reference tile register at the end of its SRAM was 319 µm from a spare. The release has 50 islands
of 17 cells (850 cells) against 41 (697), at most 219.1 µm from any functional register::

   check_floorplan: spares: capture_x 4 islands of 4 planned, 68 cells
   check_floorplan: spares: capture_y 4 islands of 4 planned, 68 cells
   check_floorplan: spares: capture_ref 4 islands of 4 planned, 68 cells
   check_floorplan: spares: xor2_1 at most 219.1 um from a register (u_core.u_channel_x.u_fitter.g_part\[1\].partial_high\[8\]$_DFF_PN0_)
   check_floorplan: spares: 850 cells, 1.89% of 45036 placed standard cells
   check_floorplan: PASS (build/layout/3_place.def)

The 850 spare cells are 1.78% of the 47,761 standard cells of the final layout (fill, decap,
antenna, pad and macro cells left out). The spare flip-flops stay on no scan chain (50 of them)
and out of the gated share.

Reset bench at 150 MHz
----------------------

The reset bench's ``first_sample`` run of seed 1 failed at 6.6667 ns, on the RTL and on both
netlists: "enable 24, channel x, x marker alone: enable changed at 1756987.617 ns, planned at
1756994.283 ns". The bench plans each frame so that its last ``sclk`` rise keeps clear of every
``sample_clk`` rise, but not of the ``clk`` rises. Three periods of 6.6667 ns lie within 2 ps of
the frame's 0.25 ns grid, and enable 24's last ``sclk`` rise fell on a ``clk`` rise (both at
1756967.619 ns). The synchronizer then took it one ``clk`` earlier than planned, which is either
outcome that silicon could give. Enables 20 and 22 came within 0.12 and 0.06 ns. The bench now
keeps the last ``sclk`` rise 0.5 ns from every ``clk`` rise as well, and ``first_sample`` passes
for seeds 1 and 2 at both periods. The RTL is not at fault.

Project checks
--------------

``make signoff`` ran the project's checks on the same build, the grade-independent ones once and
the others once per grade, and all passed:

==================================== ================================ ================================
check                                137.5 MHz (clk 7.2727 ns)        150 MHz (clk 6.6667 ns)
==================================== ================================ ================================
four-state reset (xcheck)            pass, 0 unknown events           same netlist
scan shift, final netlist            8 chains, 609 cycles, 50 spare   same netlist
                                     flip-flops on no chain
gated share                          99.03% of 3,825 flip-flops       same netlist
power ratios, three corners          pass (table below)               pass (table below)
current density, worst               26.4% (VDD, Metal1)              26.8% (VDD, Metal1)
netlist benches, synthesized and     46 of 46                         46 of 46
final netlists
==================================== ================================ ================================

``make test`` passed 38 of 38 runs at each period (``GRADE=137.5`` and ``GRADE=150``) on the
release's build inputs (commit 04dcf84), with the random starts at 82 runs, 81
passed and the one listed miss of ``tb/pending``. The channel bench measured the phasor loop at 10
cycles, 72.7 ns at 137.5 MHz and 66.7 ns at 150 MHz, against 11 cycles. The hand-off views of both
grades were written (``build/views`` and ``build/views_150``), each SDC and model headed with its
``clk`` period, and ``make views-check`` passed 12 of 12 for each grade on the same build::

   passed sdc func: clocks clk result_clk result_launch_clk sample_clk, clk period 7.2727 ns
   passed spef fast_1p32V_m40C: read on churubusco.v, 47685 nets, 723 drivers without parasitics (73 port nets, 650 open spare outputs)

Power
-----

The power check of each grade runs the workload at the grade's period on the final netlist with
sign-off's extraction of that grade, at the typical, slow and fast corners. Standard-cell power and
its ratios:

=========================== ================================ ================================
figure                      137.5 MHz, typ / slow / fast     150 MHz, typ / slow / fast
=========================== ================================ ================================
full load                   16.310 / 13.568 / 19.782 mW      16.731 / 13.916 / 20.282 mW
idle over full load         10.556 / 10.792 / 10.494%        10.853 / 11.085 / 10.781%
Y off over full load        70.566 / 70.639 / 70.538%        70.501 / 70.578 / 70.471%
X off over full load        70.380 / 70.456 / 70.338%        70.367 / 70.447 / 70.321%
=========================== ================================ ================================

Y off binds in both grades and at every corner, 0.43 to 0.53 points under the 71.0% of release 1.5
at the typical corner and at least 1.36 points under 72% at every corner. The checks read power to
six digits now, and on the build of release 1.5 the same reading gives 71.00% (70.996%) for Y off,
where the three-digit reading gave 70.94%. Sign-off's standard-cell power is 16.431 and 16.844 mW,
0.7% above the check's, and its whole-core power 44.578 and 45.461 mW.

Full load rose from 15.590 mW (r7) to 16.310 mW at 137.5 MHz. The power breakdown of release
1.5 (``scripts/power_breakdown.py`` of commit 0495e60), run on the final layout of g5, which r8
repeats, with the 137.5 MHz grade's extraction, splits the 0.72 mW that it measured against r7
(15.589 to 16.310 mW) as follows, in mW at full load:

=================================================== ======= ======= ========
part                                                r7      g5      change
=================================================== ======= ======= ========
``sample_clk`` clock below the gates                0.799   1.194   +0.395
``clk`` clock, branch gates and below               2.848   3.050   +0.202
clock to ungated sinks, both clocks                 0.198   0.279   +0.081
channel logic, X and reference                      2.809   2.930   +0.121
capture ports' logic, three channels                0.243   0.166   -0.077
``sample_clk`` trunk                                0.204   0.151   -0.053
other parts                                                         +0.053
total                                               15.589  16.310  +0.721
=================================================== ======= ======= ========

Most of the rise is the capture registers' clock. Each capture gate's 14 registers now lie along
1.1 to 1.5 mm of a converter edge instead of in one cluster, and the three capture gates' branches
drew 0.476 mW against 0.203 mW on r7. The channels' ``sample_clk`` gates drew 0.12 mW more, and
the ``clk`` branches 0.2 mW more, where the tree builder and the balancing placed their buffers
anew. Synthesis against 6.6667 ns gave the X and reference channels' logic 0.12 mW more. The
capture ports' logic fell by 0.08 mW, since the converter inputs take less hold delay with their
registers beside the pads. At 150 MHz every ``clk`` part runs 9% faster, and full load is
16.731 mW.

Before and after
----------------

The 137.5 MHz grade against release 1.5 (r7), on the same sign-off limits:

=========================================== ================ ================
figure                                      r7 (release 1.5) r8, 137.5 MHz
=========================================== ================ ================
synthesized cells                           39,385           39,696
sign-off's logic cells, final layout        37,652           38,113
standard cells in the final DEF, spares     46,410           47,761
included (fill, decap, antenna, pad and
macro cells left out)
spare cells, final layout                   697 (41 islands) 850 (50 islands)
utilization after placement, with spares    35.36%           35.49%
setup, worst corner                         0.745 ns         0.732 ns
setup, func, slow corner                    0.745 ns         0.756 ns
hold, worst corner                          0.078 ns         0.054 ns
removal, worst corner                       0.234 ns         0.327 ns
sample_clk port skew, slow corner           0.498 ns         0.145 ns
static IR drop, VDD and VSS                 0.19%, 0.18%     0.19%, 0.17%
current density, worst                      22.6%            26.4%
full-load power, sign-off                   43.926 mW        44.578 mW
full-load standard cells, power check       15.590 mW        16.310 mW
idle over full load, typical                11.01%           10.56%
Y off and X off over full load, typical     70.94%, 70.43%   70.57%, 70.38%
Y off, slow and fast                        71.06%, 70.96%   70.64%, 70.54%
global route, congested cells               0                11
=========================================== ================ ================

The r7 column's power ratios are those recorded for release 1.5 (three-digit power reading, and
the power report at the slow and fast corners). Release 1.5's documents gave 36,632 functional
cells for r7 by a count that this record does not repeat; the count in the table leaves out fill,
decap, antenna, pad and macro cells only, and gives 45,713 functional and 697 spare cells for r7.
Setup at the worst corner is the shift mode's ``result_clk`` output (0.837 ns on r7). The hold
figure lost 24 ps: its worst end is now a scan input (``open_bunch[10]/SCD`` from
``u_record_packer.last_re[46]``) at the fast corner, and the change stage keeps its 0.05 ns margin
on the router's extraction. The global route left 11 congested cells at the mouth of the Y
template SRAM's west end, where the Y tile's logic is packed, and detailed routing cleared them
(no violation).

Release bars
------------

``signoff run --release`` of each configuration on the same build, side by side with five jobs
each and each into its own folder, compared the run with the new record::

   churubusco (137.5 MHz)                            churubusco_150 (150 MHz)
   PASS  drc          3 of 3 items passed, 1480 s    PASS  drc          3 of 3 items passed, 1689 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 1795 s    PASS  mutants      2 of 2 items passed, 1747 s
   PASS  record       24 of 24 items passed, 0 s     PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS churubusco: 30 passed               SIGNOFF PASS churubusco_150: 30 passed

The released bench alone caught 26 of 30 mutants and 18 of 20 in control logic in each (bars 85%
and 70%), with the survivors 1, 3, 22, 24, 103 and 105 of release 1.5. The release DRC leaves out
the kit's extra rules for over 10,000 cells, which the whole sign-off of r8 ran. The locked
testbench passed unchanged in both configurations.

Not run
-------

- The layout changes were judged on whole layouts and partial sign-off (parasitics, slack, clocks
  and electrical of both grades), since a layout from the floorplan to the final DEF took under two
  minutes. ``make power-stage`` was not run on them.
- The sign-off limits of the 150 MHz grade are met with 0.15 ns of setup slack. The SRAM read paths
  bind, and the SRAMs' clocks were not moved earlier than their read registers' (useful skew),
  which would widen it.
- ``make mutant-proofs`` was not rerun: the RTL is that of release 1.5.
- The wake comparison runs at its own 7.2727 ns in both grades, since its bench takes no period.
- ``scripts/pinout.py`` and ``scripts/rc_correlation.py`` read ``constraints/func.sdc`` by default.
  The pinout does not depend on the grade, and the RC correlation was not run.
- The power breakdown was run only at 137.5 MHz and only for the comparison with r7.
- The channel-off ratio of the 150 MHz grade was not compared with a 150 MHz layout closed without
  the pad-side capture registers.
