=============================
Churubusco-BPM specification
=============================

The Churubusco-BPM processes one cavity beam-position monitor station. Three converter buses
(X dipole, Y dipole and reference cavity) deliver 14-bit samples at 100 MS/s, each with a
bunch-marker bit. For every bunch, each channel subtracts the predicted ringdown tail of all
earlier bunches, fits the remaining window against M complex basis waveforms and updates its
tail phasor. One 128-bit record per bunch leaves on a 16-bit result port and is kept in a
results buffer of 128 records for read-back over SPI. The core runs at 137.5 MHz on IHP
SG13G2, or at 150 MHz in the faster of the two grades in which the die is sold. The design is
implemented flat as one level, ``churubusco``.

The ports, the SPI frame, the register map, the record format and the output timing are given
in the Churubusco-BPM interface specification. This document gives the function, the
arithmetic, the pipeline, the clocks, resets and modes, and the physical plan.

Function
========

Normal operation
----------------

The host loads the decay template and the fit weights of each channel over SPI, sets the
per-channel gain shift and fit length, and arms the chip. Arming flushes every channel, so a
train starts with zero phasors and bunch number zero. The converters run continuously. Each
marker that the marker vote accepts while the chip is armed starts a bunch. For every bunch the
chip emits one record on the result port and writes it into the results buffer. Disarming
stops new bunches. The bunch that is open when the chip is disarmed is finished and its record
is sent.

Markers and windows
-------------------

The markers of the three buses are combined by majority in the ``sample_clk`` domain. The voted
marker is written with every sample into all three sample FIFOs, so every channel sees the
same bunches. A bus whose marker differs from the vote is flagged (see Flags).

Let a bunch's marker arrive with sample number 0 of that bunch. Samples 1 to 7 are dropped.
The window starts at sample 8, which has sample index k = 0, and runs to the sample before the
next marker. With a marker spacing of S samples the window holds S - 8 samples, k = 0 to S - 9.
The next marker sample continues the count with k = S - 8. It is not fitted, but its template
read gives T[S-8], the decay from one marker to the next.

A window is clipped at k = 255. If no marker has arrived by then, the window closes after the
sample with k = 255 and the record is emitted. The next marker then sets the phasor to zero
instead of updating it, because the templates must have decayed by then. The last bunch of a
train always ends this way.

The spacing S is irregular. Its minimum for full throughput is 16 samples. A marker that
arrives with S between 9 and 15 is accepted and sets the spacing error flag of the bunch that it
closes. A marker that arrives with S of 8 or less (on a dropped sample or on the first window
sample of the open bunch) is ignored and sets the spacing error flag of the open bunch. The
sample that carries it is processed as an ordinary sample of the open bunch.

Number formats and arithmetic
-----------------------------

All values are two's complement. Rounding is half-up, that is
``round(v / 2^n) = floor((v + 2^(n-1)) / 2^n)`` computed as an arithmetic right shift.
Saturation clamps to the most negative and most positive value of the stated width.

==================== ============ ==========================================================
quantity             width        format
==================== ============ ==========================================================
sample x             14 bits      integer
template T[k]        12 + 12 bits complex fraction, value / 2^11
weight W_m[k]        12 + 12 bits complex fraction, value / 2^11, m = 0 to M - 1
tail phasor P        18 + 18 bits complex integer, in sample units
tail                 16 bits      integer, saturated
fitted sample y      17 bits      integer, exact
accumulator          40 bits      integer, exact
amplitude a_m        18 + 18 bits complex integer, saturated
gain shift g         5 bits       register, 0 to 31
fit length L         9 bits       register, 8 to 256 in use
==================== ============ ==========================================================

For every window sample k:

* ``tail[k] = sat16(round(Re(P * T[k]) / 2^11))`` where
  ``Re(P * T[k]) = P.re * T[k].re - P.im * T[k].im`` is exact.
* ``y[k] = x[k] - tail[k]``.

For each basis m, over the window samples with ``k < L``:

* ``acc_m.re = 2^(g-1) + sum(y[k] * W_m[k].re)`` and ``acc_m.im = 2^(g-1) + sum(y[k] * W_m[k].im)``,
  with the rounding offset ``2^(g-1)`` taken as 0 when g = 0. The offset is preloaded into the
  accumulators at the start of the window.
* ``a_m = sat18(acc_m >>> g)`` for the real and the imaginary part.

At each accepted marker that closes a window at ``k_m = S - 8 <= 255``:

* ``P <- sat18(round(((P + a_0) * T[k_m]) / 2^11))`` for each part, where the complex product
  is exact, ``(P + a_0) * T = (P.re + a_0.re) * T.re - (P.im + a_0.im) * T.im`` for the real
  part and ``(P.re + a_0.re) * T.im + (P.im + a_0.im) * T.re`` for the imaginary part.

At a marker that follows a clipped window, and at every flush, ``P <- 0``.

The gain shift is the exponent of the weight table. Calibration sets it together with the
weights so that a_0 is in sample units, the units of the tail. The gain shift and the fit length
are therefore locked while the chip is armed, like the tables.

The weights have a fixed support of L samples. The fitter accumulates only k < L, so the fit is
unbiased for every window that covers the support. Calibration sets L to the shortest window of
the train pattern in use. A window shorter than L is flagged (short window).

The number of basis waveforms M is a parameter of the RTL, set to 1 (see Sizing).

Records and flags
-----------------

Each bunch gives one record with a 12-bit bunch number, eight flags and, for each channel, the
amplitude of the basis that the channel's basis select names (basis 0 for a value of M or more). The bunch number counts accepted
markers from zero after each flush and wraps at 4096. A disabled channel reports zero amplitudes
and the record's channel disabled flag is set. A record is complete when every enabled channel
has closed the bunch's window, so with every channel disabled no record is emitted. The short
window flag of a record is set when the window is shorter than the fit length of any enabled
channel. The record format is in the interface specification.

================ ====================================================================================
flag             set when
================ ====================================================================================
abandoned        a flush (capture reset or arming) found the bunch open; the amplitudes are zero
tail unknown     the bunch is the first after a flush, so the phasor was set to zero and not decayed
short window     the window held fewer samples than the fit length
clipped          the window reached k = 255 without a marker
spacing error    the next marker came with S below 16, or a marker with S of 8 or less was ignored
marker disagree  a bus's marker differed from the vote on a sample of the bunch (enabled channels)
FIFO overflow    a sample FIFO of an enabled channel overflowed during the bunch (possible only
                 within a write span, see Channel activity)
channel disabled at least one channel was disabled
================ ====================================================================================

The tail unknown flag exists because a flush sets P to zero while the cavities may still ring
from bunches before the flush. The host disregards it on the first record of a train that was
armed on a quiet cavity. After a capture reset in mid-train, the flagged record holds the
unsubtracted tail and must not be used for feedback.

Channel pipeline
================

Each channel reads its template and weight SRAMs every cycle into multipliers. The channel
never stalls. The core reads 8 samples every 11 cycles on average while the converter writes 8,
so the FIFO never builds a backlog. Pipeline registers are enabled by the valid bit of the stage
before them, and the accumulators by the product stage's valid bit within the fit range. A flush
also opens the accumulators and the amplitude stage and clears them, so a window with L = 0 reads
zero amplitudes.

Cycle n ends with clock edge n. The window's last sample is popped from the FIFO at edge 0.

===== =========================================================================================
cycle stage
===== =========================================================================================
-1    index of the FIFO head known, template and weight SRAM address applied
0     sample popped, SRAM access
1     T[k] and W[k] registered at the SRAM outputs, P * T partial products
2     P * T products summed
3     tail rounded and saturated, y = x - tail
4     y * W partial products
5     products summed
6     accumulate (rounding offset preloaded at the window start)
7     saturate to 18 bits, a_0 ready
8     a_0 * T[S-8] partial products
9     products summed
10    added to P * T[S-8], rounded and saturated, P written at edge 10
===== =========================================================================================

The tail multiplier forms the full complex product P * T[S-8] for the marker sample. The marker
sample is popped one to three cycles after the window's last sample, so T[S-8] and that product
are registered before cycle 8. The amplitude stage tracks the accumulator, so a_0 is final at
edge 7 whether the marker has been popped or not. The tail multiplier is idle while the dropped
samples pass, which leaves room for a_0 * T[S-8].

Phasor loop
-----------

A bunch's amplitude must reach its channel's tail phasor within 11 core cycles after the
window's last sample leaves the FIFO. The schedule writes P at edge 10, one cycle inside the
bound. The next window's first sample is the ninth sample after the last one (90 ns, 12.4
cycles), so it is popped at edge 11 or later and reads P in cycle 12 or later. An assertion in
the tail updater checks the bound in every RTL simulation, and the channel-level testbench
measures it.

Record latency
--------------

From a window's last sample at the converter pins to the first word of its record at the
output pins takes at most 20 core cycles.

========================================= ===========
segment                                   core cycles
========================================= ===========
pins to capture register                  1.3 or less
capture register to FIFO write            1.4
write pointer synchronizer                3 or less
head index and pop                        2
cycles 0 to 7, to the amplitudes          7
packer, three channels aligned            1
next ``result_launch_clk`` edge           2 or less
output pad                                below 1
total                                     18.7 or less
========================================= ===========

The packer and the first output word share a cycle, and the accumulators are preloaded with the
rounding offset, to keep this margin. A record is sent only when it is complete.

Control
=======

Arming and disarming
--------------------

Writing 1 to the arm bit flushes every channel and then lets markers open bunches. No marker opens
a bunch between the write's ``clk`` edge and the end of the arming flush. Writing 0
disarms: no new bunch starts, the open bunch is finished at its next marker or at k = 255, and
its record is sent. The status register shows busy until that record has been handed to the
results buffer and the result port. Busy is also set while armed, whenever an enabled channel has
a bunch open or a record is still on its way to the results buffer and the result port. The chip
is idle when it is disarmed and not busy.

The channel enables, gain shifts, fit lengths and coefficient memories may be written, and the
coefficient memories read, only while the chip is idle. An access that breaks this rule is
dropped (a read returns zero) and sets the sticky configuration error bit. The basis select may
be written at any time and acts on records completed after the write.

A flush clears both sides of the sample FIFOs, the window control, the fitter pipeline and
accumulators, the phasor (to zero), the bunch count and the packer's state. A bunch that is open
when the flush starts is abandoned, and a record is emitted for it with its bunch number, zero
amplitudes and only the abandoned and channel disabled flags. Markers and samples that arrive
during a flush, or before the second ``sample_clk`` edge after the ``sample_clk`` domain leaves
the flush's reset, are lost (interface specification, section First marker after a reset).

Disabled channels
-----------------

A disabled channel's ``clk`` and ``sample_clk`` branches are stopped by coarse clock gates and
its SRAMs are deselected. Its marker capture register keeps running, because the vote needs all
three markers. The coarse gate opens for the cycles of an SPI access to that channel's memories,
so a disabled channel can be loaded and read back.

Clocks
======

===================== ===================================== ============ =====================================
clock                 source                                period       registers
===================== ===================================== ============ =====================================
``clk``               pad ``clk``                           7.2727 ns    FIFO read sides, channels, packer,
                                                                         results buffer, SPI, registers
``sample_clk``        pad ``sample_clk``                    10 ns        capture registers, FIFO write sides
``result_launch_clk`` ``clk`` divided by 2, rising with     14.5455 ns   the 18 result port output registers
                      ``clk``
``result_clk``        ``clk`` falling edge divided by 2,    14.5455 ns   none inside, forwarded with the data
                      on output port ``result_clk``
===================== ===================================== ============ =====================================

``sample_clk`` is asynchronous to ``clk``. Data crosses between them only through the sample
FIFOs (Gray pointers, two-flop synchronizers) and the reset and flush synchronizers. The
forwarded ``result_clk`` rises 1.5 core cycles (10.9 ns) after each ``result_launch_clk``
edge. In test mode ``result_launch_clk`` is replaced by ``clk`` through a clock multiplexer.

The periods in the table are those of the 137.5 MHz grade. The 150 MHz grade is given in the
section Speed grades.

Resets
======

===================== ============================================= ==================================
reset                 scope                                         minimum length
===================== ============================================= ==================================
``rst_n`` low         both domains, every register of the RTL       100 ns
capture reset bit     ``sample_clk`` domain, and a flush of every   16 ``clk`` and 4 ``sample_clk``
                      channel in the ``clk`` domain                 cycles (met by any SPI write pair)
arming                a flush of every channel, both domains        internal pulse of 16 ``clk`` cycles
===================== ============================================= ==================================

``rst_n`` asserts asynchronously in both domains. Its release is synchronized in each domain by
its own two-stage reset synchronizer, so the ``clk`` domain leaves reset at the second rising
``clk`` edge after ``rst_n`` rises and the ``sample_clk`` domain at the second rising
``sample_clk`` edge. 100 ns covers the synchronizers of both domains with margin. The capture
reset and the arming flush assert the ``sample_clk`` domain's reset asynchronously and release it
through the same synchronizer. In the ``clk`` domain the flush is held for as long as the capture
reset bit is set (at least 16 cycles for arming).

Ports during and after reset:

* While ``rst_n`` is low, ``result_valid``, ``result_frame``, ``result_data`` and
  ``result_clk`` are low and ``spi_miso`` is low. SPI frames are ignored.
* An SPI frame is accepted if ``spi_cs_n`` is high at the edge where the ``clk`` domain leaves
  reset and falls at any time after it. A frame that started during reset is ignored until
  ``spi_cs_n`` rises.
* A channel takes markers and samples from the second ``sample_clk`` edge after that domain
  leaves reset, as the interface specification gives exactly (section First marker after a
  reset). Markers open bunches only while armed, and the chip is disarmed after ``rst_n``.
* The result port sends nothing until a record completes. A capture reset or arming does not
  reset the result port: a record that it is sending is finished.
* During a capture reset the SPI port, the registers, the results buffer and the result port
  keep working. The channels accept no samples until the flush ends.

Modes
=====

====== ============= =========== ===================================================
mode   ``test_mode`` ``scan_en`` clocks
====== ============= =========== ===================================================
func   0             0           as above
shift  1             1           ``clk`` and ``sample_clk`` at 40 ns (25 MHz)
====== ============= =========== ===================================================

In test mode every reset synchronizer is bypassed, so ``rst_n`` drives every asynchronous reset
from the pin, every clock gate is enabled, the SRAMs are deselected and ``result_launch_clk``
is ``clk``. The eight scan inputs are ``x_sample[2:0]``, ``y_sample[2:0]`` and
``ref_sample[1:0]``, and the eight scan outputs are ``result_data[7:0]``, selected by
``test_mode``. Chain 7 holds the ``sample_clk`` registers and chains 0 to 6 the ``clk``
registers.

Speed grades
============

The die is sold in two grades, the released 137.5 MHz grade and a 150 MHz grade. One build serves
both: the synthesized netlist, the DEF and the GDS are the same. The RTL, the pins, the pad ring, the
outline, the floorplan, the SRAMs, the scan chains and the spare islands are those of the 137.5 MHz
grade. The grades differ only in the core clock and in the bounds that follow from it.

====================================== =============== ===============
clock or bound                         137.5 MHz grade 150 MHz grade
====================================== =============== ===============
``clk``                                7.2727 ns       6.6667 ns
``result_launch_clk``, ``result_clk``  14.5455 ns      13.3334 ns
                                       (68.75 MHz)     (75 MHz)
``sample_clk``                         10 ns           10 ns
``set_max_delay`` bounds               7.2 ns          6.6 ns
scan shift, both clocks                40 ns           40 ns
====================================== =============== ===============

The ``set_max_delay`` bounds are those of the crossings between ``clk`` and ``sample_clk`` in both
modes, and of ``rst_n`` and the SPI inputs in the functional mode. The mode names, the clock
uncertainty (0.22 ns for setup, 0.05 ns for hold), the derates of 5% for on-chip variation and every
port budget are the same in both grades.

The 150 MHz grade has its own constraints, ``constraints/func_150.sdc`` and
``constraints/shift_150.sdc``. The functional constraints differ from those of the 137.5 MHz grade
in the ``clk`` period and the ``set_max_delay`` bounds, and the shift constraints in the bounds
alone. The period is written as exactly 6.6667 ns, so that the divided clocks come out at
13.3334 ns. The shift mode needs a file of its own because the grade's sign-off limits hold the
``set_max_delay`` of every mode to 6.6 ns. The grade's design file, ``design_150.json``, differs
from that of the 137.5 MHz grade only in the ``clk`` period and the constraints that the flow reads.

Synthesis and the layout flow close timing against the 150 MHz grade's constraints, because no
check of the slower grade is tighter. Sign-off judges the one build twice, under the configuration
of the 137.5 MHz grade with its locked limits, and under that of the 150 MHz grade, which includes
the locked limits of that grade. The project's checks, the extra testbenches and the timing views
are run once for each grade, with that grade's design file and constraints.

Budgets
-------

With T the ``clk`` period, the budgets that depend on it are:

========================================== ====================== ========= =========
budget                                     derivation             137.5 MHz 150 MHz
========================================== ====================== ========= =========
result port, launch to forwarded edge      1.5 T                  10.9 ns   10.0 ns
result port, setup margin for skew         1.5 T - 6.5 - 0.22 ns  4.19 ns   3.28 ns
result port, hold margin for skew          0.5 T - 1.0 - 0.05 ns  2.59 ns   2.28 ns
``spi_miso``, ``clk`` pin to pad           2 T - 0.22 - 3.6 ns    10.7 ns   9.5 ns
phasor loop, 11 cycles                     11 T                   80.0 ns   73.3 ns
record latency, 20 cycles                  20 T                   145.5 ns  133.3 ns
========================================== ====================== ========= =========

The result outputs change on a ``result_launch_clk`` edge, ``result_clk`` rises 1.5 core cycles
later, and the outputs change again half a core cycle after that. The receiver takes the words
from 6.5 ns before to 1.0 ns after the rising edge of ``result_clk`` in both grades, so the board
sees the result port at 75 MHz with the same output budget as at 68.75 MHz. Each interval less the
receiver's window and the clock uncertainty is the margin for skew between the outputs and
``result_clk`` on the chip, 3.28 ns for setup and 2.28 ns for hold at 150 MHz. ``spi_miso`` is
timed as a two-cycle path against an output delay of 3.6 ns, which leaves 9.5 ns from the ``clk``
pin to the pad at 150 MHz.

The phasor loop and the record latency are counted in core cycles, and their schedules (sections
Phasor loop and Record latency) are the same in both grades. The bound of 11 cycles on the phasor
loop is 80.0 ns at 137.5 MHz and 73.3 ns at 150 MHz, so in both grades it fits within the 80 ns
from a marker to the next window's first fitted sample. In the record latency, the segments up to
the FIFO write are timed by ``sample_clk`` and take about 9% more core cycles at 150 MHz, which
brings the total of that section's table from 18.7 to 18.9 cycles, within the bound of 20 cycles
(133.3 ns).

The workload run of each grade's sign-off simulates the RTL without cell or wire delays. It
measures the record latency from the rising edge of ``sample_clk`` that captures a window's last
sample to the ``result_launch_clk`` edge that puts word 0 of its record on the result outputs, and
gives 14.37 cycles at 137.5 MHz and 14.36 cycles at 150 MHz (release run r8). The pins add to both
ends. The converter may put the last sample on the pins as early as 1.0 ns after the rising edge
before its capture edge, that is up to 9.0 ns (1.24 cycles at 137.5 MHz, 1.35 cycles at 150 MHz)
before the measurement starts. The clock trees and the output pads add about 9 ns at the slow
corner (estimate), most of it the clock arrival at the result port's output registers and the
output pad's delay into 5 pF. From pins to pins the latency therefore stays about three cycles
inside the bound of 20 in both grades. Since the pins take up to about 2.7 cycles at 150 MHz (9.0 ns
before the measurement and about 9 ns after it), the sign-off limits of both grades hold the
measured figure to at most 17 cycles, beside the bound of 20 from pins to pins.

Release run r7 closed the register paths at 137.5 MHz with 0.745 ns of setup slack at the slow
corner. The period is 0.606 ns shorter at 150 MHz, so about 0.14 ns of that slack would remain
before any repair against the tighter clock.

Power of the 150 MHz grade is measured on the same testbench with ``clk`` at 6.6667 ns, against the
targets of the section Power targets. The core supply pads and grid leave room for about 1.8 times
the estimated core current (section Core supply pads), and the power of the ``clk`` domain grows at
most in proportion to the frequency, by 9%, so the pad ring serves both grades. The I/O supply pads
are set by the output edges, which do not change with the grade.

Power intent
============

The core is one supply domain (VDD, 1.2 V nominal, 1.08 V to 1.32 V across the corners), and the
pad ring has its own 3.3 V supply (IOVDD). No supply is switched and nothing is retained, so
power is saved by stopping clocks alone.

Clock gating
------------

Every clock gate is the kit's latch-based integrated gate (``sg13g2_slgcp_1``) behind the
``clock_gate`` wrapper. Each enable is registered in the unit that it gates, to keep the enable
nets short.

===================================== ====== ====================================================
registers                             gate   enabled by
===================================== ====== ====================================================
each channel pipeline stage           fine   the valid bit of the stage before it
accumulators of each channel          fine   the product stage's valid bit, for k < L only, or a
                                             flush
amplitude stage of each channel       fine   the accumulators' valid bit, or a flush
other register banks                  fine   their own load enable (FIFO entries, packer,
                                             results buffer, result port, SPI, registers)
a channel's ``clk`` branch            coarse the channel enable together with the channel's
                                             activity (see below), or an SPI access to the
                                             channel's memories
a channel's ``sample_clk`` branch     coarse the channel enable together with the FIFO's write
                                             span or its pending flag
a channel's synchronizer branch       coarse the channel enable, or a flush (the FIFO's write
                                             pointer and overflow synchronizers)
marker capture registers (three)      none   never gated, because the vote needs all three
===================================== ====== ====================================================

The fine gates of a channel sit below its coarse gate. A disabled channel's SRAMs are
deselected (memory enable low), and its 14 converter data bits are held at zero past the pads
(by the capture port's synchronized enable, and open in test mode), so that the wires and delay
cells up to its stopped sample registers do not follow the converter. The sample registers load
only while that enable is high, so they hold the same values as without the hold. A disabled
channel then draws its leakage, the clock of its marker capture register and enable
synchronizers, and the clock trunk segment that leads to its coarse gates.

Channel activity
~~~~~~~~~~~~~~~~

A sample FIFO writes an entry, and moves its write pointer, only within a write span: from a
sample that carries a marker or a marker disagreement to 263 samples after it, which covers the
seven dropped samples and the longest window (256 samples). Outside a span nothing is written,
so the read side has nothing to pop and the window control nothing to drop. A FIFO overflow is
therefore possible only within a span.

The FIFO's write side keeps a pending flag (a register in the ``sample_clk`` domain), set from
the first write of a span until the write pointer equals the read pointer as the write side's
synchronizer sees it, so that the read side has popped every entry that was written. On the read
side, the synchronizers of the write pointer and of the overflow toggle are clocked by a
``clk`` branch of their own, which stops only while the channel is disabled and no flush is in
progress, so a new entry or an overflow is seen while the channel's ``clk`` branch is stopped.

An enabled channel's ``sample_clk`` branch runs while its FIFO is within a span or its pending
flag is set. Its ``clk`` branch runs while any of these holds: an entry that the read side sees
and has not popped, an overflow pulse in flight, the window control's own clock enable (a window
or a closing bunch in progress, a result or a flag pulse still set, a marker or disagreement at
the head), the datapath's branch enable, the phasor update, or the fitter busy. A flush and an
SPI access to the channel's memories open the ``clk`` branch whether the channel is enabled or
not, so that a flush also clears a disabled channel's read side.

Every such condition is set while the channel has work and is cleared by the channel's own
clocked state, so a branch stops only when its registers are at rest. The first entry after a
stop opens the ``clk`` branch in the cycle in which the write pointer's synchronizer shows it, so
the first marker after a stop is popped on the same edge as with the branch running, and the
FIFO fills no further than it does in a running train. A marker that arrives in the cycle in
which a branch closes opens it again. The record latency and the phasor loop are unchanged.
Scan shift (test mode) holds every gate open.

The two coarse gates of a channel are the exception to the rule that each enable is registered:
their enables are combinations of registers of the channel and of its synchronizers, timed as
clock-gating checks of the gate cells.

A write span is counted in written samples, so while ``clk`` is stopped and the FIFO is full the
span is stretched, and a marker that meets a full FIFO starts no span. Both need ``clk`` to be
stopped, which lies outside normal operation.

When the chip is armed and no train arrives, the following keep running: the marker capture
registers, the marker vote, each enabled channel's enable synchronizer, the write pointer's and
overflow toggle's synchronizers and the coarse gates, the reset and SPI synchronizers, and the clock
trunks up to every coarse gate. The channels' ``clk`` and ``sample_clk`` branches, the sample
capture registers, the packer and the result port stay stopped.

Power targets
-------------

Standard-cell power is the core's power less that of the SRAMs and the pads. Every figure is
taken on the final netlist with the extracted parasitics of the typical, slow and fast corners, from
the activity of the testbench's workload run with ``clk`` at the grade's period. The targets are the
same for both grades. The workload run prints the bounds of its three windows as FIGURE lines.
The power script runs the workload a second time with a case folder whose channel-off case
disables the X channel in place of Y, and takes that run's channel-off window as
``chan_off_x_start_ns`` to ``chan_off_x_end_ns``.

====================== =========================== ===================================== ==========================================
figure                 limit                       measured by                           window (FIGURE lines)
====================== =========================== ===================================== ==========================================
full load              reference                   sign-off power check (typical), and   ``full_start_ns`` to ``full_end_ns``
                                                   project power script
idle                   15% of full load or less    project power script, same netlist    ``idle_start_ns`` to ``idle_end_ns``
                                                   and parasitics
one dipole channel off under 72% of full load at   project power script, as above        Y off: ``chan_off_start_ns`` to ``chan_off_end_ns``
                       each corner, and 71.0% or                                         X off: ``chan_off_x_start_ns`` to ``chan_off_x_end_ns``
                       less at the typical corner,
                       X and Y off in turn
flops behind gates     85% or more                 project script on the final netlist   none
====================== =========================== ===================================== ==========================================

The full-load window is a train of 40 bunches at the minimum spacing followed by 40 at irregular
spacing, with all three channels enabled. The idle window has the chip armed and the converters
running with no marker. The channel-off window replays the same train as the full-load window
(the same samples, markers and spacings) with one dipole channel disabled, Y in the workload run
and X in the power script's second run. A station may disable either dipole channel, so the
one-channel-off figure is the worse of the two. The ratios of each corner are taken against that
corner's own full-load figure, and the typical corner's full-load figure is compared with
sign-off's. A flop counts as gated when at least one clock gate, fine or coarse, lies between its
clock pin and the clock port.

The channel-off target sets a budget for the logic that no channel owns. With one dipole channel
off, power must fall by 28% of full load. If each channel takes a share c of full-load
standard-cell power and the shared logic and clock trunk take s, then 3c + s = 1 and c must be at
least 0.28, so s must stay under about 16%. The little that a stopped channel still draws comes
out of the same margin. The idle target binds the same shared logic together
with the parts of each channel that run while armed.

Scan
====

Every flip-flop is replaced by its scan equivalent after synthesis and stitched into one of
eight chains. Chains never mix clock domains. In test mode the scan inputs and outputs are taken
from the converter and result pins, as in the section Modes.

===== ============== ================== ==================== ===============================
chain clock          scan input         scan output          registers
===== ============== ================== ==================== ===============================
0     ``clk``        ``x_sample[0]``    ``result_data[0]``   ``clk`` domain
1     ``clk``        ``x_sample[1]``    ``result_data[1]``   ``clk`` domain
2     ``clk``        ``x_sample[2]``    ``result_data[2]``   ``clk`` domain
3     ``clk``        ``y_sample[0]``    ``result_data[3]``   ``clk`` domain
4     ``clk``        ``y_sample[1]``    ``result_data[4]``   ``clk`` domain
5     ``clk``        ``y_sample[2]``    ``result_data[5]``   ``clk`` domain
6     ``clk``        ``ref_sample[0]``  ``result_data[6]``   ``clk`` domain
7     ``sample_clk`` ``ref_sample[1]``  ``result_data[7]``   every ``sample_clk`` register
===== ============== ================== ==================== ===============================

Chains 0 to 6 share the ``clk`` registers, the result port's output registers included, and
their lengths differ by one register at most. They are stitched by location after a first global
placement, and placement is then refined with the chains in place. No chain ends on the first
stage of a synchronizer, because the scan output net would load the stage that has to resolve.

Registers on an inverted clock shift first in their chain. A ``clk`` chain whose first register
shifts on the rising edge starts at a head register, a scan register on the falling edge of the
same clock branch with its data input tied low and its reset tied off. The tester drives a scan input 1 ns
after the clock pin, while the clock reaches a register behind the channel and memory gates about
2.7 ns after it, so a rising-edge first register would need more than 1.7 ns of hold delay on a
pin that the functional mode bounds as a converter input. The head register captures half a shift
period later instead. A bit passes the head and the chain's first register in the same shift
cycle, so the head adds a register to the chain but no cycle to the shift.

The head takes no reset, because a release from the reset synchronizer would have only half a core
period to reach it. In the functional mode it holds an unknown value until its clock branch first
runs and zero after that. Its output reaches only the scan data input of the chain's first
register, which ignores it while ``scan_en`` is low. The ``sample_clk`` chain has no head: its
tree is shallow enough for shift hold at its first register with delay cells on the scan input,
and a falling-edge head there would arrive through the input pad's slow falling edge, 0.9 ns
behind the domain's other port registers.

``scan_en`` is distributed from its pad by a buffer tree with at most eight loads per buffer. In
test mode every clock gate is held open, every SRAM is deselected, every reset synchronizer is
bypassed so that ``rst_n`` drives the asynchronous resets from the pin, and ``result_launch_clk``
is replaced by ``clk``. Shifting runs both clocks at 25 MHz and is timed in the ``shift`` mode.

The project's scan shift simulation runs on the final netlist. It shifts a pattern through every
chain with ``test_mode`` and ``scan_en`` high, and checks that each scan output returns it after
exactly the chain's length. The floorplan check in CI holds the chain count and the clock domain
of every chain.

Floorplan
=========

The die is square and pad-limited. The pad count follows from the supply current and the
switching of the outputs, the die from the pad ring, and the core from the die. Figures marked
plan are planned values, and figures marked estimate rest on the stated assumptions. Both are
replaced by the layout's measured values once the first routed layout exists.

Core supply pads
----------------

The core current is estimated from an assumed standard-cell power density and from the SRAM
datasheet (RM_IHPSG13_1P_256x64_c2_bm_bist, section Power Characteristics). The assumed density
is 100 mW per mm² of standard-cell area at 137.5 MHz and full load. It is set high on purpose,
because the multipliers of every channel switch in every window cycle. The standard-cell area is
taken at 40% utilization, the top of the estimate given under Utilization.

========================================== ======================== ============== ==============
load (estimate)                            basis                    typical, 1.2 V fast, 1.32 V
========================================== ======================== ============== ==============
standard cells, 0.79 mm²                   assumed density          79 mW          95 mW
six coefficient SRAMs, read every cycle    72.6 and 89.6 µW/MHz     60 mW          74 mW
results SRAM, two writes per record        as above, 12.5 MHz       1 mW           1 mW
total                                                               140 mW         170 mW
core current                                                        117 mA         129 mA
========================================== ======================== ============== ==============

The DC current limits are those of the technology LEF, which agree with the SG13G2 process
specification (section Maximum Current Densities). The limits of the cut layers are per via.

=========================================== ============ ============ ============
path from a supply pad into the core        width        limit        capacity
=========================================== ============ ============ ============
ring connection to the pad, TopMetal1       10 µm (plan) 15 mA/µm     150 mA
ring connection to the pad, TopMetal2       10 µm (plan) 16 mA/µm     160 mA
pad rail, TopMetal1                         18 µm        15 mA/µm     270 mA
pad supply pin, TopMetal2                   65 µm        16 mA/µm     1040 mA
TopVia1                                     one via      1.4 mA       \-
TopVia2                                     one via      10 mA        \-
=========================================== ============ ============ ============

The I/O cell data gives no current rating for ``sg13g2_IOPadVdd`` and ``sg13g2_IOPadVss``, so
the metal of the connection is the limit. The pads are sized for 260 mA per net, twice the
fast-corner estimate. One ring connection carries 150 mA, so electromigration asks for two pads
per net.

The static IR drop asks for more. The limit is 3% of the supply, 36 mV per net at 1.2 V, and the
grid is fed only at the pads. A stretch of core ring between two pads of the same net, L apart,
feeds roughly the half of the core behind it (h = 980 µm deep). At the estimated current density
of 36 mA per mm², its drop in the middle is

   ΔV = J h ρ L² / (8 w) = 4.0 nV/µm² × L²

with ρ = 0.021 Ω per square (TopMetal1, the worse of the two ring layers) and w = 23 µm (the
10 µm ring and the TopMetal1 straps within 200 µm of the core edge). Keeping the ring's share to
half the limit (18 mV) needs L of 2,100 µm or less, so the 8,000 µm ring needs four pads per net
at the least. The signal groups and the keep-out decide where supply pads can sit, so the plan
uses six per net.

============================================= ============================================
item                                          value
============================================= ============================================
core supply pads                              6 VDD and 6 VSS (plan)
largest gap between pads of one net           about 1,970 µm, VSS along the south side
ring drop in that gap                         16 mV (estimate)
TopMetal mesh, centre of the core             3 mV (estimate)
Metal1 rails and via stacks                   1 mV (estimate)
total per net                                 20 mV (estimate) against a limit of 36 mV
============================================= ============================================

The mesh figure is that of a square plate held at its edge, 0.074 J ρ a², with TopMetal1 and
TopMetal2 straps 5 µm wide every 75.6 µm (0.32 and 0.22 Ω per square). The estimate uses the
current of 129 mA, so it leaves room for a current about 1.8 times the estimate. The sign-off IR
check replaces it with the measured figure. Current density is not judged by sign-off, so the
project's own script reads the segment currents of the IR analysis against the limits above.

I/O supply pads
---------------

The I/O supply pads are set by the switching of the outputs, because their DC current (about
12 mA for all outputs at 5 pF) is small. At the start of a record, ``result_data[15:0]``,
``result_valid`` and ``result_frame`` can all rise on the same ``result_launch_clk`` edge, and
``spi_miso`` can change on it too. ``result_clk`` changes 3.6 ns away from that edge and is not
counted.

============================================ ========================== ==========================================
quantity                                     value                      source
============================================ ========================== ==========================================
outputs switching together                   19                         18 result outputs and ``spi_miso``
load per output                              5 pF                       the specification's port load
edge, 10% to 90%                             0.94 ns                    I/O cell Liberty, fast corner, 16 mA
                                                                        output at 5 pF
IOVDD                                        3.6 V                      fast corner
peak current per output                      31 mA                      twice C V / t over the full edge
rate of change of current, all outputs       1.0 A/ns                   peak reached in half the edge
inductance per supply pad                    2 nH                       estimate for bond wire and package
bounce limit                                 0.4 V                      3.3 V CMOS levels, 0.8 V input low
                                                                        less 0.4 V output low
pads needed per I/O supply net               5                          2 nH × 1.0 A/ns / 0.4 V
============================================ ========================== ==========================================

The plan has five IOVDD and five IOVSS pads, which meets this count with none to spare. The two
pairs of the east side and the pair at the east end of the south side sit next to the outputs.
The west and north pairs reach them through the I/O ring's rails, whose own inductance lowers
their share, so the count is checked again against the package's model when the package is
chosen. A load above 5 pF on the result port raises the count.

Pad ring and die
----------------

The pad plan puts the supply pads of the south and east sides next to the keep-out, where no
signal needs to enter the core. Pin sides are those of the Ports table of the interface
specification.

====== ============ ======================================== =========
side   signal pads  supply pads                              total
====== ============ ======================================== =========
west   15           VDD ×2, VSS ×2, IOVDD, IOVSS             21
north  18           VDD ×2, VSS ×2, IOVDD, IOVSS             24
south  21           VDD, VSS, IOVDD, IOVSS                   25
east   19           VDD, VSS, IOVDD ×2, IOVSS ×2             25
====== ============ ======================================== =========

The south and east sides hold 25 pads each and set the die. Every supply pad needs an I/O filler
of at least 2 µm towards each neighbour, because the kit's supply pads break its rules where they
abut another pad. The east side has seven such gaps.

============================================================ ==================== ============
item                                                         size                 status
============================================================ ==================== ============
die edge to the I/O row (seal ring and bond pad), twice      2 × 140 µm           plan
corner cells, twice                                          2 × 180 µm           plan
pads on the longest side                                     25 × 80 µm           plan
I/O fillers on the longest side                              20 µm                plan
die                                                          2,660 µm square      plan
I/O row depth, twice                                         2 × 180 µm           plan
margin for the core ring and pad wiring, twice               2 × 30 µm            plan
core                                                         1,960 µm square      plan
core on the site and row grid                                1,959.36 × 1,958.04  plan
============================================================ ==================== ============

Keep-out
--------

The foundry's process monitor and its supply clamps take a square in the core's south-east
corner, a quarter of the core width on a side, 490.08 × 491.40 µm (1021 sites by 130 rows,
plan). It has a placement blockage, a routing blockage on Metal1 to Metal5 and the vias up to
TopVia1, and no rows. Only the TopMetal1 and TopMetal2 grid crosses it. The signal pads beside it
on the south and east sides reach the core through the margin between the I/O row and the core
edge.

Macro tiles
-----------

The SRAMs (784.48 × 118.78 µm, pins on one long edge) are placed in R0, MX, R180 or MY only.
Metal5 runs horizontally, so only in these orientations do the Metal5 straps cross the macros'
vertical Metal4 supply pins. Each channel is a tile about 800 µm wide and 670 µm tall. Its two
SRAMs face each other, one in R0 with its pins down and one in MX with its pins up, and the
channel's datapath fills the band of about 430 µm between the two pin edges. The FIFO logic sits
at the end of the band nearest the channel's pads, and the capture registers beside the pads
themselves (section Capture registers). Every SRAM output feeds only
registers placed along its pin edge, because its read takes 5.2 ns at the slow corner.

====================== ==================================================== =======================================
region                 place in the core (µm from its south-west corner)    pads
====================== ==================================================== =======================================
X tile                 x 0 to 800, y about 680 to 1350                      west, at the band's west end
Y tile                 x about 800 to 1600, y about 1290 to 1960            north, beside the upper SRAM
reference tile         x about 680 to 1470, y 0 to 670, west of the         south, at the band's west end
                       keep-out
results SRAM           x about 1176 to 1960, y about 700 to 820, pins up    east
central logic          centre and east, between the tiles                   result port registers beside their pads
====================== ==================================================== =======================================

The central logic is the marker vote, packer, results buffer, result port, SPI port, control
registers and reset control. The places in the table are the plan's.

Each channel's logic is held to its band by a soft guide, not a fence, so that buffers can cross.

Capture registers
-----------------

The 45 capture registers are the 14 converter bits and the marker of each of the X, Y and
reference buses, all on ``sample_clk``. Each is placed beside its own pad, so that its input wire
is short and the ``sample_clk`` tree reaches the capture registers along the three converter edges
instead of at the ends of long branches inside the core.

Before global placement the layout flow puts each capture register at the nearest free place to
its pad and holds it there (FIRM). The place is 3 µm inside the core edge, in line with the pad.
Where an SRAM faces the pad, it is past the SRAM and its halo or beside the SRAM along the edge,
whichever is nearer in Manhattan distance, counting the shift along the edge (at most 40 row
heights, 151 µm) and the depth into the core. Every register already placed is an obstacle for the
next.

The floorplan check, run in CI on the placed layout, fails if a capture register lies more than
about 18 µm (the inset and four rows) further from its pad than the nearest free place, or more
than 151 µm along the edge from its pad. Its fault run moves one capture register 60 µm into the
core, which the check must fail.

Spare cells
-----------

The die is sold on its own, so its first corrections after silicon are expected to be metal-only
changes. Spare cells are therefore placed with the design, in islands of one fixed mix. Every island
holds the cells below, which rebuild small logic and one register without new base layers.

====================== ===== ==============================================================
cell                   count use
====================== ===== ==============================================================
``sg13g2_inv_1``       1     inverter
``sg13g2_inv_4``       1     inverter of four times the drive
``sg13g2_buf_1``       1     buffer
``sg13g2_buf_4``       1     buffer of four times the drive
``sg13g2_nand2_1``     1     two-input NAND
``sg13g2_nor2_1``      1     two-input NOR
``sg13g2_and2_1``      1     two-input AND
``sg13g2_or2_1``       1     two-input OR
``sg13g2_xor2_1``      1     two-input XOR
``sg13g2_mux2_1``      1     two-input multiplexer
``sg13g2_a21oi_1``     1     AND-OR-invert
``sg13g2_o21ai_1``     1     OR-AND-invert
``sg13g2_dfrbpq_1``    1     flip-flop with reset, the netlist's register before scan
``sg13g2_tielo``       3     low tie
``sg13g2_tiehi``       1     high tie
====================== ===== ==============================================================

The 13 logic cells have 26 inputs, and the SDC allows a fanout of 8, so each island needs four tie
cells. The flip-flop's clock, data and reset share a low tie, so the register sits in reset with its
output at zero and is on no clock tree and no scan chain. Every other input goes to one of the
island's own ties, and the outputs are left open. The gates and ties are marked dont_touch. The
flip-flop is not, because a dont_touch register stops the clock tree builder.

The islands are placed after global placement, from the cells that the placement puts in each
region. A region's cells are counted on a grid from the core's south-west corner, and the region
takes its fullest grid squares, as many as the table gives it islands. Each of these squares must
hold at least the region's floor of cells, and the flow stops if one holds fewer or if the region
covers fewer squares than it has islands. An island first goes to the region cell nearest the
centroid of its square's cells. It then moves to the region cell nearest the centre of the
registers that it serves, the point that halves their largest Manhattan distance, so that registers
at a square's edge are not left out of reach. A register is served by the nearest island of its
region, and the moves are repeated, for at most ten rounds, until no island moves. An island
therefore always lies on a cell of its region, never in the keep-out or over an SRAM.

============== =================================================== ======= ===== =======
region         cells                                               pitch   floor islands
============== =================================================== ======= ===== =======
X tile         channel X                                           250 µm  100   7
Y tile         channel Y                                           250 µm  100   10
reference tile channel ref                                         250 µm  100   8
packer         record packer                                       250 µm  100   2
results buffer results buffer                                      250 µm  200   2
result pads    result port's output registers beside the east pads 400 µm  1     5
result port    rest of the result port                             250 µm  100   1
control        SPI port, control registers, reset control          250 µm  50    3
X capture      X capture registers, along the west edge            500 µm  1     4
Y capture      Y capture registers, along the north edge           400 µm  1     4
ref capture    reference capture registers, along the south edge   400 µm  1     4
============== =================================================== ======= ===== =======

The channel tiles take a pitch of 250 µm so that no register is more than about 300 µm of wire from
a spare. Over that distance a Metal3 connection adds about 65 fF, which the smallest spare drives
within the slow corner's slew limits. The result port's output registers lie in a column along the
east pads, one per pad, so they form a region of their own with a coarser pitch. The capture
registers lie beside their pads along the three converter edges (section Capture registers), so
each capture region has a row of islands along its edge, and only the capture registers are
counted for it.

The 50 islands hold 850 cells. The floorplan check holds every placed layout to the island count
of each region, to a share of spare cells of 1% to 2% of the placed standard cells, and to a
distance of at most 300 µm (Manhattan) from every functional register to a spare of each kind.
In release run r11 they are 1.88% of the 45,201 standard cells placed before the clock tree and
1.79% of the 47,443 standard cells of the final layout (fill, decap, antenna, pad and macro cells
left out), and no functional register is more than 226 µm from a spare of any kind. Release 1.5
had 41 islands of 697 cells, 1.57% of the 44,360 standard cells placed before the clock
tree and 1.87% of the 37,329 standard cells of its final layout, with no functional register more
than 287 µm from a spare of any kind.

Utilization
-----------

Utilization is the standard-cell area (without fill, decap and tap cells, with the spare cells)
plus the macro area, over the core area less the keep-out. It must stay at or below 54%.

=============================================== ==================== ============
quantity                                        area                 status
=============================================== ==================== ============
core                                            3.837 mm²            plan
keep-out                                        0.241 mm²            plan
core less keep-out                              3.596 mm²            plan
seven SRAMs                                     0.652 mm² (18.1%)    plan
standard cells at the 54% limit                 1.289 mm²            plan
standard cells at 35% to 40%                    0.61 to 0.79 mm²     estimate
=============================================== ==================== ============

The estimate of 35% to 40% corresponds to 19 to 25 µm² per cell at 32,000 cells, which allows for
the scan flip-flops (69 µm² each) and the multipliers.

Power grid
----------

==================== ========================================================= ===========
layer                use                                                       direction
==================== ========================================================= ===========
TopMetal2            core ring and straps over the core                        horizontal
TopMetal1            core ring and straps over the core                        vertical
Metal5               straps over each SRAM, joined to its Metal4 supply pins   horizontal
Metal1               standard-cell rails                                       horizontal
==================== ========================================================= ===========

The core ring lies in the margin between the I/O row and the core and takes the supply only
from the core supply pads. The straps join the ring, and the Metal1 rails are joined to the
TopMetal1 straps by via stacks. The SRAMs' VDD and VDDARRAY pins are both on VDD. The static IR
drop is at most 3% per net, fed only at the pads, and the current density stays within the
technology LEF's DC limits.

Routing layers
--------------

Signals and clocks use Metal1 to Metal5. TopMetal1 and TopMetal2 carry only the supply grid.

Clock trees
-----------

``clk`` enters on the north side and reaches the tiles through a trunk. The SRAM clock pins are
on the register tree with a small early skew. The result port's output registers sit beside their
pads on clock leaves of at most eight sinks, balanced with the register that forms ``result_clk``.

``sample_clk`` reaches the three capture regions with balanced latency, because the converter
buses are timed against the same pin. Each channel's 14 converter bits sit behind its capture
clock gate, and each marker register is on a leaf of its own. After the tree is built, the flow
compares the mean clock arrival of each of these six branches with the mean arrival of all
``sample_clk`` registers, on the placement's estimate of the wires. A branch that is late moves its
head (the capture gate or the marker register) one buffer up the tree, and one that is early gets a
buffer at its head, until every branch is within 0.1 ns of the mean. Sign-off bounds the port skew
of ``sample_clk`` at 0.5 ns from the mean, the larger of 3% of the period and the 500 ps that it
allows a design with macros. The release that brings the 150 MHz grade aims at 0.40 ns or less at
the slow corner in both grades.

Sizing
======

M, the number of basis waveforms, is the sizing parameter of the RTL. It may be 1 to 3 and was
planned at 2. Only the fitter's products and accumulators, the weight words and the last-bunch
set grow with M. The first synthesis of the whole design counts the cells of each unit, and M is
then set to the value whose total is nearest 32,000 placed standard cells (without fill, decap
and tap cells). If no value is near, the planned size is corrected here.

The first synthesis of the whole chip at the slow corner, before placement and without scan,
gave these counts. They include the buffers that synthesis inserts, and the 95 pad cells are
counted apart.

===================== ========= ================== =================
unit                  instances cells per instance grows with M
===================== ========= ================== =================
``capture_port``      3         20                 no
``marker_vote``       1         7                  no
``sample_fifo``       3         336 to 353         no
``window_control``    3         248 to 259         no
``coef_memory``       3         335 to 355         no
``tail_subtractor``   3         6,097 to 6,105     no
``lsq_fitter``        3         4,029 to 4,049     yes
``tail_updater``      3         174 to 179         no
``record_packer``     1         1,122              yes
``results_buffer``    1         873                no
``spi_port``          1         244                no
``control_registers`` 1         1,110              yes
``reset_control``     1         40                 no
===================== ========= ================== =================

The table is for M = 1. The fitter holds 7,949 to 7,958 cells at M = 2. The totals of the whole
chip, pads included, are:

===== ====== =========
M     cells  registers
===== ====== =========
1     38,503 3,782
2     51,052 4,868
3     62,630 6,170
===== ====== =========

M = 1 is nearest the planned 32,000 placed standard cells, so M is set to 1. The chip then fits
each window against the ringdown alone. Placement adds scan, repair and clock tree cells, so
the placed count lies above the synthesized one. The planned size of 32,000 is therefore
corrected to 46,000 placed standard cells, the count of layout run f3 without fill, pads and
antenna diodes.

RTL freeze
==========

The RTL was frozen at commit c779f58. From there on an RTL change needs a reason from a report, a
review or a failing test, and the change names it. The channels' activity gating (commit 263641d)
is such a change: its reason is the power breakdown of layout run f3, which showed each channel's
coarse gates open for the whole idle window. The capture ports' hold of a disabled channel's
converter bits (commit e11d18b) is another: its reason is the breakdown of the channel-off window
of release 1.3, in which a disabled channel's capture port drew 0.092 mW of its 0.214 mW, and
design review finding C1. The flush of the fitter's accumulators and amplitude stage and the
channels' arm gate (commit ff81b77) are the changes of release 1.7. Their reasons are two failing
cases of this specification. A fit length of 0 after a train with a longer one gave the last
fitted window's amplitudes where section Number formats and arithmetic gives zero, and a marker
that reached a channel in the ``clk`` cycle between the arming write and its flush opened a bunch,
which the flush abandoned and reported. The testbench's ``fit_zero`` and ``arm_marker`` fail on
the RTL before the change.

Release
=======

Release 1.0 is commit 472d269, the layout flow of the RTL of commit c779f58. Its build from a clean
checkout (layout run r1) passed the whole sign-off and its release bars. The idle and
channel-off power targets of the section Power targets are not met by that release (18.0% and
72.3% of full load, the latter with the channel-off train of that release).

Release 1.1 is commit c22bba2. It adds the channels' activity gating (section Channel activity),
measures the channel-off window on the full-load train, and lays the design out with hold repaired
at the fast corner and smaller always-on clock buffers. Its build from a clean checkout (layout
run r3) passed the whole sign-off and its release bars, and meets every power target of the
section Power targets: idle is 11.2% and one dipole channel off 71.7% of full load.

Release 1.2 is commit 1da05b8. Its RTL, constraints and layout are those of release 1.1, and its
build from a clean checkout (layout run r4) gave the sign-off figures of release 1.1.
It adds a testbench for the resets of the section Resets, from random start states and across
every crossing between the clocks, gate checks that read the kit's clock gate cells, and runs of
the extra testbenches on the synthesized and final netlists. The build passed the whole sign-off
and its release bars, and meets every target, the power targets included.

Release 1.3 is commit a750cf7. Its netlist and layout are those of release 1.2, and its build
from a clean checkout (layout run r5) gave the same sign-off figures. It states exactly where each
channel resumes taking markers after every reset and after an enable (interface specification,
section First marker after a reset), in place of the earlier 300 ns allowance, and tests it at
every ``sample_clk`` edge around that point. The RTL assertion on ``spi_miso`` acts only after
the first reset. The build passed the whole sign-off and its release bars, and meets every
target, the power targets included.

Release 1.4 is commit 389eb8f, whose build inputs are those of commit f9025a6 and whose
``runs/signoff.csv`` holds sign-off's record of that build. It measures one dipole channel off with either channel disabled,
the worse of the two binding (section Power targets). Its capture ports hold a disabled channel's
converter data bits at zero past the pads (section Clock gating; design review finding C1), and
its layout moves each channel's coarse gates to the head of their own clock buffer chains, sizes
the always-on clock buffers by slew and repairs hold on global routes only where it is missed. Its
build from a clean checkout (layout run r6) passed the whole sign-off and its release bars, and
meets every target: idle is 10.3% of full load, one channel off 70.85% with Y disabled and
70.59% with X disabled (the power check), at 15.71 mW of full-load standard-cell power.

Release 1.5 is commit 5bc1a0a, whose build inputs are those of commit 062a869 and whose
``runs/signoff.csv`` holds sign-off's record of that build. It adds 41 islands of spare cells for
metal-only changes (section Spare cells), gates the long scan hops and the chain 3 scan input with
the scan enable, and keeps the RTL, constraints, testbench and limits of release 1.4. Its build from
a clean checkout (layout run r7) passed the whole sign-off and its release bars, and meets every
target: idle is 11.0% of full load, one channel off 70.94% with Y disabled and 70.43% with X
disabled (the power check), at 15.59 mW of full-load standard-cell power, of which the spares'
leakage is 0.1 µW.

Release 1.6 is commit 9de66c4, whose build inputs are those of commit 04dcf84 and whose
``runs/signoff.csv`` holds sign-off's records of that build in both grades. It adds the 150 MHz
grade (section Speed grades) on the same netlist and layout, closed against that grade's
constraints, holds the capture registers beside their pads (section Capture registers) and keeps
the RTL, the testbench and the 137.5 MHz grade's constraints and limits of release 1.5. Its build
from a clean checkout (layout run r8) passed the whole sign-off and the release bars of each
grade, and meets every target in both: at 150 MHz setup slack is 0.15 ns at the slow corner, the
``sample_clk`` port skew is 0.145 ns, and one channel off is 70.50% of full load at the typical
corner (70.58% slow, 70.47% fast) with idle at 10.9%, at 16.73 mW of full-load standard-cell
power. At 137.5 MHz one channel off is 70.57% (70.64% slow, 70.54% fast) and idle 10.6%, at
16.31 mW.

Release 1.7 is commit cb0af33, whose build inputs are those of commit 50cc298 and whose
``runs/signoff.csv`` holds sign-off's records of that build in both grades. It mends the two RTL
faults of section RTL freeze, adds the tests ``fit_zero`` and ``arm_marker`` to the released
testbench, and compares every output in the equivalence check with ``scan_en`` and ``test_mode``
held at 0. Its layout was built anew with the flow of release 1.6. Its build from a clean checkout
(layout run r10) passed the whole sign-off and the release bars of each grade: at 150 MHz setup
slack is 0.20 ns at the slow corner and the ``sample_clk`` port skew 0.088 ns. One channel off is
71.26% of full load at the typical corner at 137.5 MHz and 71.25% at 150 MHz (Y off, at most
71.33% at any corner), which misses the target of 71.0% at the typical corner of section Power
targets and meets 72% at every corner. Idle is 10.6% and 10.8%, at 15.99 and 16.40 mW of
full-load standard-cell power.

Release 1.8 is commit e9d6ee8, whose build inputs are those of commit d759417 and whose
``runs/signoff.csv`` holds sign-off's records of that build in both grades. It keeps the RTL, the testbench and the constraints of release 1.7, and its limits hold the
measured record latency to at most 17 cycles (section Speed grades). Its layout adds a clock change
on the routed database: the always-on clock loads that need no balanced clock take their clock
from the nearest net of their tree, and the channels' synchronizer gates carry their balancing
delay below them. Its build from a clean checkout (layout run r11) passed the whole sign-off, the
release bars of each grade and every project check, and meets every target in both grades: one
channel off is 70.94% of full load at the typical corner at 137.5 MHz and 70.92% at 150 MHz (Y off,
at most 71.00% at any corner), idle is 9.9% and 10.2%, at 15.88 and 16.28 mW of full-load
standard-cell power, and at 150 MHz setup slack is 0.20 ns at the slow corner.
