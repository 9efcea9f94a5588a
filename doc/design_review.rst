=============================
Churubusco-BPM design review
=============================

The plan was reviewed against the requirements by working concrete cases through it step by step,
and only faults that could be shown with a failing case were reported. Findings R1 to R12 come
from the first review and S1 to S3 from a second review of the fixed plan. Each of these was fixed
in the design as the table says, and every testbench run named below passes on the RTL of
release 1.1. S4 to S6 come from a review of the layout's scan heads and change stages, A1 to
A5 from a review of the channels' activity gating, both described after the table, B1 from
the reset tests of release 1.3, C1 from a review of the hold on a disabled channel's converter
bits, described last, and G1 and G2 from a review of the plan for the 150 MHz grade.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix in the design
     - covered by
   * - R1
     - One weight table served every window length. Weights made for a 248-sample window return
       about 0.27 of the true amplitude from an 8-sample window, and 0.45 of that bunch's
       amplitude is left as tail in the next window.
     - high
     - The weights have a fixed support of L samples (fit length register, 8 to 256), and the
       fitter accumulates only k < L. Calibration sets L to the shortest window of the pattern,
       and a shorter window is flagged.
     - testbench numeric runs (``fit_length`` case, windows shorter than, equal to and longer
       than L, bit-exact with the flag)
   * - R2
     - The accumulators were enabled by the window alone. At 8 samples in 11 cycles the held
       product is added again in the three bubble cycles.
     - high
     - The accumulators are enabled by the product stage's valid bit within the fit range.
     - testbench workload run at 100 MS/s into 137.5 MHz, bit-exact, bubbles in every window
   * - R3
     - A results buffer read deferred from the cycle of a record's first write meets the second
       write in the next cycle.
     - medium
     - A read of the slot being written waits until both words of the record are written.
     - testbench ``train_reads`` run, SPI reads timed onto every phase of the two-word write
   * - R4
     - Result port launched where ``result_clk`` falls and captured one core cycle later leaves
       0.55 ns for all skew. Two pads at 5 pF with 5% OCV take 0.34 ns of it and the test-mode
       multiplexer on bits 7:0 another 0.31 ns, for a slack of about -0.15 ns. The 19 registers on one clock leaf also exceed the fanout limit of 8.
     - high
     - The output registers run on ``result_launch_clk``, and ``result_clk`` comes from a
       register on the falling edge of ``clk``, rising 1.5 core cycles after each launch
       (4.2 ns setup and 2.6 ns hold margin). The registers sit beside their pads on leaves of
       at most eight sinks.
     - sign-off timing of ``result_*`` in func at both corners, and the testbench's check of the
       word timing against the forwarded clock in every run
   * - R5
     - ``spi_miso`` in one core cycle against the ``clk`` pin. The pad alone at 5 pF takes
       3.62 ns of the 3.45 ns budget, and with the clock tree the slack is -1 to -3 ns.
     - medium
     - The MISO register sits beside its pad and changes only after a synchronized falling edge
       of ``spi_sclk``. It has a two-cycle setup path with a written reason.
     - testbench assertion that the register never changes in two consecutive cycles, in every
       run, and sign-off timing of ``spi_miso``
   * - R6
     - Y misses marker 40 of 100. Y's bunch n then pairs with X's bunch n + 1, records 40 to 98
       mix bunches and record 99 never completes.
     - high
     - The three markers are combined by majority in the ``sample_clk`` domain and the vote is
       written into all three FIFOs. A bus that disagrees is flagged.
     - testbench markers run, a missing and a spurious marker on each bus in turn, one record
       per bunch, flags checked
   * - R7
     - X disabled in mid-window and enabled again for the next train pops stale samples, keeps
       its old phasor and numbers its bunches from 31 while the others start at 11, because the
       capture reset flushed only the FIFO read side and the window logic.
     - high
     - Channel enables change only while idle. Arming and the capture reset flush the whole
       channel (both FIFO sides, window control, fitter, accumulators, phasor, bunch count and
       packer).
     - testbench ``reconfig`` run (enable writes while armed, re-arming after a train) and
       ``resets`` run (capture reset in mid-train)
   * - R8
     - A disabled channel's template is reloaded. The memory sits behind the stopped coarse
       gate, so the writes are lost and no error is set.
     - medium
     - The coarse gate opens for the cycles of an SPI access to that channel's memories.
     - testbench ``reconfig`` run, load and read back a disabled channel's memories, then enable
       it and check its records
   * - R9
     - A record is read during a train. Its halves are read 6.4 µs apart while 40 records are
       written into the ring of 128, so the halves can come from bunches n and n + 128.
     - medium
     - Reading word 0 copies the whole record into a holding register, the last-bunch set is
       copied the same way, and ``RECORD_COUNT`` shows overwrites.
     - testbench ``train_reads`` run, records and the last-bunch set read during a
       minimum-spacing train
   * - R10
     - X, reference and results SRAMs placed upright. Their Metal4 supply pins then run
       east-west, parallel to the Metal5 straps, and no via can join them.
     - medium
     - Every SRAM is placed in R0, MX, R180 or MY.
     - CI floorplan check (macro orientation), sign-off ``macros`` and ``grid``
   * - R11
     - A column of two upright X SRAMs (1,609 µm) beside a row for Y leaves one dipole datapath
       at most 172 µm deep, or 73% local density.
     - medium
     - Each channel is a tile with its two SRAMs face to face and its datapath in the band
       between them, the tiles placed as in the specification's section Floorplan.
     - placement density map and layout picture at each floorplan change, and global routing
       without overflow in the CI flow
   * - R12
     - A 2,640 µm die leaves no room on the south and east sides for the I/O fillers that supply
       pads need beside other pads.
     - medium
     - The die is 2,660 µm with the fillers counted, and the core and keep-out are derived from
       the pad plan.
     - sign-off ``drc`` of the pad ring, no waiver, and the CI floorplan check of pad sides
   * - S1
     - The first record after a capture reset or arming in mid-train holds the unsubtracted
       tails of the bunches before the flush and was not flagged, so the feedback would use it.
     - high
     - The tail unknown flag is set on the first bunch after every flush.
     - testbench ``resets`` run with a capture reset in mid-train, and the ``flush_open`` and
       ``capture_hold`` runs
   * - S2
     - The gain shift also scales a_0, and so the tail, so a change in mid-train corrupts every
       later bunch of that train.
     - medium
     - The gain shift is the exponent of the weight table and is set by calibration with it.
       Gain shift and fit length writes while armed or busy are dropped and set the
       configuration error.
     - testbench ``spi`` run, idle-only register checks
   * - S3
     - Disarming with a window open could lose the last record, or let an SPI access meet the
       datapath on a coefficient SRAM.
     - high
     - Disarming finishes the open bunch and sends its record, and busy stays set until then.
       Coefficient memories are accessed only while idle.
     - every testbench case, which ends by disarming and waiting for idle, and the spi run's
       idle-only checks
   * - S4
     - The head registers have no reset, and each is clocked through its first register's fine
       gate. In a four-state run of the routed netlist of run e9 in the functional mode, all six
       heads still hold X after ``rst_n`` and 5 µs idle, although the specification states that a
       head holds zero in the functional mode and that ``rst_n`` resets every register. The X
       stops at the first register's scan multiplexer.
     - low
     - The specification now states that the head registers take no reset, hold an unknown value
       in the functional mode until their branch first runs, and feed only a scan data input that
       is ignored there. The design is unchanged.
     - nothing in the project's checks. A four-state netlist run through reset and an idle spell
       shows it.
   * - S5
     - Chain 7 starts at ``u_channel_ref.u_fifo.g_read_sync[0].u_sync.stage1``, which shifts on
       the rising edge of ``sample_clk``, and has no head register, against the specification's
       section Scan. Its shift hold is met by delay cells on ``ref_sample[1]`` instead (0.76 ns
       slow, 0.83 ns fast), and the functional capture of that pin keeps 3.82 ns of setup like its
       neighbours.
     - low
     - The specification's section Scan now gives heads to the ``clk`` chains only, with the
       reason.
     - nothing. The CI floorplan check holds only the chain count and each chain's clock domain.
   * - S6
     - The engineering-change stages time the slow corner alone, where hold is easiest. On run e9
       the functional stage measured 0.186 ns of hold and the shift stage 0.211 ns, so neither
       repaired anything against the 0.1 ns hold margin. Sign-off's fast corner has 0.033 ns in
       both modes, on the scan path from ``u_channel_x.u_fifo.u_overflow_sync.stage1`` to
       ``u_channel_x.u_memory.coef_read_data[60]``.
     - low
     - The tree, routing and change stages time the slow and fast corners together, with the
       fast Liberty of the cells and the SRAM, and repair hold at both to 0.05 ns, which binds at
       the fast corner. Setup is still repaired where it binds, at the slow corner. A change
       stage with nothing under its margins at either corner copies its input unchanged. Run h1
       gave 0.070 ns of fast-corner hold in both modes at sign-off.
     - sign-off slack at the fast corner, which requires only a positive hold slack
   * - A1
     - A channel's first marker after a stop woke it through three synchronizers in series: the
       pending flag to ``clk``, then the write pointer behind the opened gate, then the read
       pointer back to ``sample_clk``. With each crossing taking its late outcome, the write side
       counted eight unread entries at the ninth write, so the window's first sample was lost,
       the record flagged an overflow and the next records of the train had wrong amplitudes.
     - medium
     - The write pointer's and the overflow toggle's synchronizers run on the free-running
       ``clk`` and the pending flag's synchronizer is gone, so a new entry opens the branch in
       the cycle in which it is seen and the first marker is popped on the same edge as in
       release 1.0 (commit 32ddea2).
     - ``make wake-compare``: 22 clock phases with synchronizers as built and one stage late,
       bit-exact against release 1.0's channel, worst fill 4 of 8 (5 late); it fails all 44 runs
       on commit 263641d
   * - A2
     - A channel disabled across an arming flush kept its read pointer, because the closed gate
       hid the flush, while its ``sample_clk`` side was reset. Enabled again while disarmed, the
       next marker gave up to three false overflow pulses and set ``STATUS`` [3]. Release 1.0
       gave one, so finding R7's fix did not reach a disabled channel.
     - low
     - A flush opens the channel's ``clk`` branch whether the channel is enabled or not
       (commit 32ddea2).
     - gating bench, run ``test=rearm``
   * - A3
     - The channel bench holds its resets low from time zero, so in the RTL simulation
       ``span_count`` stays unknown until the first marker and the coarse gate enables are unknown
       in about a third of its cycles. Its train never stops a branch, so its pass shows nothing
       about the gating.
     - low
     - none in the design. The channel bench is part of the released testbench and is not
       changed. The stop and wake cases are in the gating bench and the wake comparison.
     - gating bench (every run), ``make wake-compare``
   * - A4
     - The new row of the interface's Requests that meet said that a coefficient access to a
       stopped channel is served between trains. While the chip is armed the access is dropped
       and sets the configuration error, as the RTL does.
     - low
     - The row says "while the chip is idle".
     - testbench ``spi`` run (coefficient write and read while armed, gates stopped)
   * - A5
     - The specification said that every clock gate enable is registered, but the new coarse
       gate enables combine registers of the channel. It also gave the write span as 263 samples,
       while the span counts written samples, so a full FIFO stretches it and a marker that meets
       a full FIFO starts no span, as in release 1.0.
     - low
     - The specification's Channel activity states both. The coarse enables are timed as
       clock-gating checks.
     - sign-off slack (clock-gating setup and hold at every corner)
   * - B1
     - A capture reset is cleared while armed, and the first marker comes 10 ns after the
       ``sample_clk`` domain leaves reset (R0 + 1). The specification said both that samples are
       captured from the first edge after that domain leaves reset and that samples within 300 ns
       after a flush are lost, so the bench had no outcome for that marker. The RTL loses it:
       the channel's enable synchronizer is cleared by the domain's reset and opens the branch
       from R0 + 3, one edge late for that marker's FIFO write.
     - medium
     - None in the design, because the loss is bounded and exact: every marker from R0 + 2 on is
       taken, 57 ns after the write that clears a capture reset and 174 ns after an arming
       write at the latest, far inside the lead time that a host allows. The interface
       specification's section First marker after a reset states the rule for every reset and
       for a channel enabled again, and replaces the 300 ns sentence.
     - reset bench ``first_sample`` (first marker at every edge from inside the reset to
       several edges past R0 + 2, after each reset and after an enable)
   * - C1
     - With Y disabled on the full-load train, release 1.3's routed layout (run r5) still draws
       0.214 mW in that channel at the typical corner, in a window of 11.30 mW against 15.75 mW at
       full load (71.75% against the target of 72%). Of this, 0.064 mW is in the delay cells and
       buffers between its converter pads and its sample registers, about 70 cells added for the
       converter inputs' hold budget, which switch with the bus at 100 MHz whether the channel
       works or not, and 0.028 mW in the data pins of its 14 stopped sample registers. The clock
       trunk segment to the channel (0.058 mW) and its ungated marker and enable synchronizer
       registers (0.014 mW) are outside this finding.
     - low
     - The capture port holds the 14 converter bits at zero past the pads while its synchronized
       enable and ``test_mode`` are both low (``held_sample``), and the sample registers load the
       held bits. The marker bit is not held, because the vote needs it. The mask is the same
       synchronizer output that enables the sample registers' clock gate, and ``test_mode`` opens
       both, so the registers load only while the mask is open and take the same values as
       before.
     - gating bench probe of the held bits (commit 2ba1ad3), which fails on a copy without the
       hold; released testbench, channel, gating and reset benches and the equivalence check,
       unchanged; channel-off power windows with X and with Y disabled
   * - G1
     - The grade's limit bounds the ``set_max_delay`` of every mode at 6.6 ns, while ``shift.sdc``
       bounds the crossings between ``clk`` and ``sample_clk`` at 7.2 ns. Sign-off's sdc check of the
       shift mode fails on every build with "set_max_delay 7.2 (at most 6.6)".
     - high
     - ``constraints/shift_150.sdc`` bounds those crossings at 6.6 ns, and the 150 MHz grade's
       configuration and its layout use it.
     - the sdc check of ``signoff/churubusco_150.toml`` passing in both modes: CI's early run on the
       placed layout, and the whole sign-off of release 1.6 (release run r8)
   * - G2
     - The project's power ratio script read ``design.json`` and ``func.sdc`` by name, the power
       breakdown held the 137.5 MHz frequencies, the extra benches took their period from
       ``design.json`` and the timing views read ``func.sdc``. The grade's idle and channel-off
       figures and its views would therefore have come from 137.5 MHz.
     - medium
     - Every project check takes a grade's design file and constraints as make variables
       (``GRADE=137.5`` or ``GRADE=150``) and is run once for each grade.
     - power ratios, power report, current density, netlist benches and views of both grades from
       one build, each naming its clock period (release run r8)

Two margins are thin but were not counted as faults. The phasor loop has one cycle of margin and
the record latency about 1.3 cycles, so any timing fix in either path must buy its cycle back in
the same path.

Findings S4 to S6 come from a review of the scan head registers, the clock tree's skew bound of
0.3 ns and the engineering-change stages after routing (commits 80c8a95, 57ee4a1, 64e175f and
61e0e16), worked on the routed netlist and sign-off timing of run e9. S4 and S5 were settled in the
specification, and S6 in the layout flow. The
following were found sound. The scan shift simulation passes on all eight chains, chains 0 to 6
hold 473 or 474 registers, and no chain ends on a synchronizer's first stage. Between each head
and its first register, hold and setup keep at least 17 ns in the shift mode and 0.8 ns in the
functional mode at the slow and fast corners. No scan enable buffer drives more than eight loads,
every head counts as gated, and the shift port skew of ``clk`` is 0.96 ns against its bound of
1.2 ns. The worst hold slack rose from 0.011 ns to 0.033 ns with the wider skew bound. An
engineering change forced with wider margins inserted 589 hold buffers and routed 1,122 nets
again, ten clock leaves among them, and left every net routed, a legal placement and no router
violation.

Findings A1 to A5 come from a review of the channels' activity gating (commit 263641d) against
the specification, worked cycle by cycle in both clock domains and each simulated at channel
level against release 1.0's channel. These were found sound: a marker at each offset around the
closing edge of either branch (the marker vote runs on the free-running ``sample_clk``, so the
gate opens for the marker's own write); the first sample after a gate opens (all four pointers
are equal at a stop and stay equal); the record latency and phasor loop after a stop, at
spacings of 9 to 55 samples (155 results on the same edges as release 1.0); a coefficient access
to an enabled channel with both gates closed; an enable change at 0 to 350 samples into a span,
then arming; ``rst_n`` alone with the gates closed; a capture reset or arming during a train and
up to 300 samples after its last marker; ``clk`` stopped outside a span (no overflow) and inside
one (overflow flagged); scan shift with every gate closed (the test enable opens both gates, and
the new registers are on ``clk`` and on the channel's ``sample_clk`` branch, so no chain mixes
domains); a lone marker disagreement; the span's last sample and the clip at k = 255; the fitter,
update and phasor write after the last pop; and every gate enable that depends on a register
behind the same gate (each such term is set only while the gate is open, and outside events
arrive through free-running logic, so nothing locks up). Gate-level and four-state runs and the
timing of the new enable paths were not part of the review; sign-off's gatesim and slack cover
them.

Finding C1 comes from a review of the hold in the capture port, as changed on top of commit
49d2808, against the specification's sections Channel activity, Disabled channels, Modes,
Scan and Resets, and against the interface specification's ``CHANNEL_ENABLE`` register and its
section First marker after a reset, worked cycle by cycle in the ``sample_clk`` domain. The gate
cell's latch is transparent while ``sample_clk`` is low, so the enable that it passes at a rising
edge is the synchronizer output of the cycle before, and that output is also the mask that the
sample registers see at the same edge. A load therefore finds the mask open in every case: an
enable change at any phase, the first load at E1 + 1, the synchronizer's reset value of 1 up to
R0 + 1, a capture reset or an arming flush, and test mode, where ``test_mode`` opens the gate and
the mask together. In shift the scan multiplexer ignores the data input. A disabled channel's
sample registers keep the last sample taken while it was enabled, or zero after a reset, as
before. Only the channel's own FIFO write side reads them, behind its stopped branch, so the vote
(which reads the ungated markers), the records and every SPI read of a disabled channel are
unchanged.

The released testbench's twelve runs, the seven gating runs and the sixteen reset runs (seeds 1
and 2, ``first_sample`` among them) were simulated on a copy of the RTL before the change and on
the changed RTL, with the result words, ``spi_miso``, the three capture registers and the FIFO
write enables logged at every change. The gating runs were made without the probe, which needs
the hold. Every run passed on both, and every log was identical except that of the released
testbench's ``resets`` run before its first ``rst_n`` at 703 ns. There the four-state start
leaves the enables unknown, the gate passes unknown clock edges, and the sample registers load
unknown bits where they loaded the converter bits before. From that reset on the logs are
identical. The two capture ports were also simulated side by side for 1,000,000 ``sample_clk``
cycles with each of three seeds, with enable changes, asynchronous resets and test-mode spells at
random phases and on the edge itself. Each run made 352,739 to 355,367 loads, none while the hold
was active, and the outputs were equal at every change after the first reset.

With the probe, the seven gating runs pass on the changed RTL (``enables`` checks 11,736 held
edges per channel, ``rearm`` 25,760 for X and the reference). A copy without the hold fails
``enables`` with 1,361 failed checks and ``rearm`` with 2,484, and a copy held on the
unsynchronized enable fails ``rearm`` with 8. The channel bench gives a phasor latency of 10
cycles on both RTL copies. Synthesis maps the hold to 14 AND gates and two mask gates per
channel, and the equivalence check of that netlist against the changed RTL passes. A check of
the netlist synthesized from the RTL before the change against the changed RTL stopped undecided
within its budget, with the sample registers' data inputs as suspects, so that case rests on the
simulations above.

The saving itself was not measured in this review, since it needs a routed layout with the hold.
Whether the hold-delay cells end up behind the AND gates, and so stop switching, depends on placement and hold
repair, and the channel-off windows with X and with Y disabled will show it. Gate-level and
four-state netlist runs and the timing of the new paths (the mask from the enable synchronizer's
second stage to the 14 data pins, and the added load on that stage ahead of the gate enable) were
not part of the review; sign-off's gatesim and slack cover them. In test mode the mask is forced
open, so a scan test cannot see a fault on its enable side, which would cost only the saving.
