=============================
Churubusco-BPM specification
=============================

The Churubusco-BPM processes one cavity beam-position monitor station. Three converter buses
(X dipole, Y dipole and reference cavity) deliver 14-bit samples at 100 MS/s, each with a
bunch-marker bit. For every bunch, each channel subtracts the predicted ringdown tail of all
earlier bunches, fits the remaining window against M complex basis waveforms and updates its
tail phasor. One 128-bit record per bunch leaves on a 16-bit result port and is kept in a
results buffer of 128 records for read-back over SPI. The core runs at 137.5 MHz on IHP
SG13G2. The design is implemented flat as one level, ``churubusco``.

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

The number of basis waveforms M is a parameter of the RTL, set to 2 (see Sizing).

Records and flags
-----------------

Each bunch gives one record with a 12-bit bunch number, eight flags and, for each channel, the
amplitude of the basis that the channel's basis select names. The bunch number counts accepted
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
FIFO overflow    a sample FIFO of an enabled channel overflowed during the bunch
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
before them, and the accumulators by the product stage's valid bit within the fit range.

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

Writing 1 to the arm bit flushes every channel and then lets markers open bunches. Writing 0
disarms: no new bunch starts, the open bunch is finished at its next marker or at k = 255, and
its record is sent. The status register shows busy until that record has been handed to the
results buffer and the result port. The chip is idle when it is disarmed and not busy.

The channel enables, gain shifts, fit lengths and coefficient memories may be written, and the
coefficient memories read, only while the chip is idle. An access that breaks this rule is
dropped (a read returns zero) and sets the sticky configuration error bit. The basis select may
be written at any time and acts on records completed after the write.

A flush clears both sides of the sample FIFOs, the window control, the fitter pipeline and
accumulators, the phasor (to zero), the bunch count and the packer's state. A bunch that is open
when the flush starts is abandoned, and a record is emitted for it with its bunch number, zero
amplitudes and only the abandoned and channel disabled flags. Samples that arrive during a flush and within 300 ns after it are lost.

Disabled channels
-----------------

A disabled channel's ``clk`` and ``sample_clk`` branches are stopped by coarse clock gates and
its SRAMs are deselected. Its marker capture register keeps running, because the vote needs all
three markers. The coarse gate opens for the cycles of an SPI access to that channel's memories,
so a disabled channel can be loaded and read back.

Clocks
======

================== ================================== ============ ======================================
clock              source                             period       registers
================== ================================== ============ ======================================
``clk``            pad ``clk``                        7.2727 ns    FIFO read sides, channels, packer,
                                                                   results buffer, SPI, registers
``sample_clk``     pad ``sample_clk``                 10 ns        capture registers, FIFO write sides
``result_launch_clk`` ``clk`` divided by 2, rising    14.5455 ns   the 18 result port output registers
                   with ``clk``
``result_clk``     ``clk`` falling edge divided by 2, 14.5455 ns   none inside, forwarded with the data
                   output port ``result_clk``
================== ================================== ============ ======================================

``sample_clk`` is asynchronous to ``clk``. Data crosses between them only through the sample
FIFOs (Gray pointers, two-flop synchronizers) and the reset and flush synchronizers. The
forwarded ``result_clk`` rises 1.5 core cycles (10.9 ns) after each ``result_launch_clk``
edge. In test mode ``result_launch_clk`` is replaced by ``clk`` through a clock multiplexer.

Resets
======

===================== ============================================= ==================================
reset                 scope                                         minimum length
===================== ============================================= ==================================
``rst_n`` low         both domains, every register                  100 ns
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
* Converter samples are captured from the first ``sample_clk`` edge after that domain leaves
  reset. Markers open bunches only while armed, and the chip is disarmed after ``rst_n``.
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
