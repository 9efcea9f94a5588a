======================================
Churubusco-BPM interface specification
======================================

This document gives what is seen at the pins and in the registers of the Churubusco-BPM: the
ports, the converter and result timing, the SPI frame, the register map, the record format and
the outcome wherever two requests meet on one address or resource. The function behind them is
in the Churubusco-BPM specification.

Ports
=====

======================= ====== ===== ====================================================
port                    dir    side  function
======================= ====== ===== ====================================================
``x_sample[13:0]``      in     west  X dipole samples, two's complement
``x_marker``            in     west  X bunch marker
``y_sample[13:0]``      in     north Y dipole samples
``y_marker``            in     north Y bunch marker
``clk``                 in     north core clock, 137.5 MHz
``sample_clk``          in     north converter data clock, 100 MHz
``rst_n``               in     north reset, active low
``ref_sample[13:0]``    in     south reference cavity samples
``ref_marker``          in     south reference bunch marker
``spi_sclk``            in     south SPI clock, mode 0, up to 10 MHz
``spi_cs_n``            in     south SPI chip select, active low
``spi_mosi``            in     south SPI data in
``spi_miso``            out    south SPI data out
``test_mode``           in     south test mode, static
``scan_en``             in     south scan shift enable, static in each mode
``result_data[15:0]``   out    east  record words
``result_valid``        out    east  word valid
``result_frame``        out    east  first word of a record
``result_clk``          out    east  forwarded result clock, 68.75 MHz
======================= ====== ===== ====================================================

In test mode ``x_sample[2:0]``, ``y_sample[2:0]`` and ``ref_sample[1:0]`` are scan inputs 0 to
7 and ``result_data[7:0]`` are scan outputs 0 to 7.

Converter buses
===============

The three buses share ``sample_clk``. Samples and markers are captured on the rising edge of
``sample_clk``. They change between 1.0 ns and 4.5 ns after that edge at the pins. A marker bit
of 1 on a sample makes it sample 0 of a new bunch on that bus.

First marker after a reset
--------------------------

Every reset of the ``sample_clk`` domain ends at a rising edge R0 of ``sample_clk``, the second
rising edge after the reset's source is released. The source is ``rst_n`` for the pin reset and
the channels' flush for a capture reset and an arming flush. The flush ends at the first rising
edge of ``clk`` after the write that clears the capture reset bit, and at the 17th edge after the
write that sets the arm bit.

A channel takes a marker captured at R0 + 2 or any later rising edge of ``sample_clk``. A marker
captured during the reset, at R0 or at R0 + 1 is lost, and so are the samples that follow it up
to the first marker that is taken. A lost marker writes nothing into the channel's sample FIFO, opens no bunch,
gives no record and sets no flag, the ``STATUS`` marker disagree bits included. The first bunch
after the reset is opened by the first marker taken, so the records are those of a train that
starts there. The cause is the channel's enable synchronizer, which the domain's reset clears
and which opens the channel's ``sample_clk`` branch from R0 + 3, the edge at which a marker
captured at R0 + 2 is written into the FIFO.

A disabled channel that is enabled again takes a marker captured at E1 + 1 or later and loses
one captured while it is disabled or at E1 in the same way, where E1 is the first rising edge of
``sample_clk`` at which its enable synchronizer takes the new enable. After a reset E1 is R0 + 1,
so both cases follow the same rule. Channel enables are written only while the chip is idle, so
a train after an enable always starts with an arming flush.

R0 and E1 are exact in ``sample_clk`` edges. In time, the release is asynchronous to
``sample_clk``, so R0 comes 10 ns to 20 ns after the release, or up to 30 ns when the release
meets a rising edge within the synchronizer's recovery window. The first marker taken is
therefore captured 30 ns to 50 ns after the release. That is 154 ns to 174 ns after the ``clk``
edge of the arming write, and 37 ns to 57 ns after the ``clk`` edge of the write that clears a
capture reset. E1 comes up to 10 ns after the ``clk`` edge of the enable write, or up to 20 ns
when that edge meets the synchronizer's setup and hold window.

Result port
===========

A record is sent as eight 16-bit words, word 0 first. ``result_valid`` is high for every word
and ``result_frame`` is high with word 0 only. Outputs change on the rising edges of
``result_launch_clk`` (every second rising edge of ``clk``). The receiver samples on the rising
edge of ``result_clk``, which comes 1.5 ``clk`` periods (10.9 ns) after each change, so the
words are stable from 6.5 ns before to 1.0 ns after that edge at the pins. While no record is
being sent, ``result_valid``, ``result_frame`` and ``result_data`` are low.

The port holds one record being sent and one waiting. A waiting record starts in the period
after word 7 of the one before, so ``result_valid`` stays high and ``result_frame`` marks its
word 0. At the minimum spacing of 16 samples a record takes 8 of every 11 ``result_clk``
periods. A record that completes while another is sending and a third is waiting is stored in
the results buffer but not sent, and the port overrun bit is set.

Record format
=============

============= ===== ==============================================================
bits          width field
============= ===== ==============================================================
127:116       12    bunch number
115           1     abandoned
114           1     tail unknown
113           1     short window
112           1     clipped
111           1     spacing error
110           1     marker disagree
109           1     FIFO overflow
108           1     channel disabled
107:90        18    X amplitude, real part
89:72         18    X amplitude, imaginary part
71:54         18    Y amplitude, real part
53:36         18    Y amplitude, imaginary part
35:18         18    reference amplitude, real part
17:0          18    reference amplitude, imaginary part
============= ===== ==============================================================

Word w of the result port carries bits ``127 - 16 w`` down to ``112 - 16 w``. In the results
buffer the record occupies two 64-bit SRAM words, bits 127:64 at address ``2 s`` and bits 63:0
at ``2 s + 1`` for slot s.

SPI
===

The SPI port is a mode 0 slave (``spi_sclk`` idles low, data is sampled on its rising edge
and changes after its falling edge). It oversamples ``spi_sclk``, ``spi_cs_n`` and
``spi_mosi`` through two-stage synchronizers in the ``clk`` domain.

A frame starts when ``spi_cs_n`` falls. Its first 32 bits, most significant first, are a
read bit (1 for a read), a 15-bit address and 16 data bits. While ``spi_cs_n`` stays low, every
further 16 bits are the data of the next address (auto-increment). A write takes effect once the
16th data bit of a word has been received, at the fourth rising edge of ``clk`` after the
``spi_sclk`` rise of that bit, or the fifth when the rise meets the synchronizer's setup window.
This is the write's ``clk`` edge. An incomplete word is dropped when ``spi_cs_n`` rises. For a
read, ``spi_miso`` is low during the 16 command bits and then carries the data of each word,
bit 15 first, shifted out after each falling edge of ``spi_sclk``.

The port reads every word one address ahead, so that bit 15 of the next word is ready after the
falling edge that ends the current word. After the last bit of a read frame, ``spi_miso``
therefore shows bit 15 of the word at the next address until ``spi_cs_n`` rises, and that read
acts like any other: a read ahead onto word 0 of a results slot or onto ``LAST_BUNCH`` refreshes
the holding register, and a read ahead into the coefficient space while the chip is armed or busy
sets the configuration error bit. A host that reads the last word below such an address ends the
burst one word earlier or clears the bit afterwards.

``spi_miso`` is driven by a register beside its pad, which changes only in the ``clk`` cycle
after a synchronized falling edge of ``spi_sclk``. It is valid no later than 43 ns after the
falling edge at the pins.

============================================= ========
SPI timing                                    limit
============================================= ========
``spi_sclk`` frequency                        10 MHz or less
``spi_sclk`` high and low time                50 ns or more
``spi_cs_n`` fall to first ``spi_sclk`` rise  50 ns or more
last ``spi_sclk`` fall to ``spi_cs_n`` rise   50 ns or more
``spi_cs_n`` high between frames              200 ns or more
``spi_mosi`` stable around ``spi_sclk`` rise  20 ns before to 20 ns after
============================================= ========

Register map
============

Registers are 16 bits wide. Unlisted addresses read zero and ignore writes. Bits outside the
listed fields of a writable register read zero and ignore writes. Writes to read-only registers
are ignored. Registers marked idle only follow the rule of the specification's section Control:
written while the chip is armed or busy, they keep their value and the configuration error bit
is set.

======== ==================== ======= ========= ============================================================
address  name                 access  reset     fields
======== ==================== ======= ========= ============================================================
0x0000   ``ID``               R       0xC0B5    chip identifier
0x0001   ``CONTROL``          RW      0x0000    [0] arm, [1] capture reset
0x0002   ``CHANNEL_ENABLE``   RW idle 0x0007    [0] X, [1] Y, [2] reference
0x0003   ``STATUS``           R/W1C   0x0000    [0] armed, [1] busy, [2] configuration error*,
                                                [3] FIFO overflow*, [4] X marker disagree*,
                                                [5] Y marker disagree*, [6] reference marker disagree*,
                                                [7] spacing error*, [8] port overrun*, [9] capture reset
0x0004   ``RECORD_COUNT``     R       0x0000    records written into the results buffer since ``rst_n``, wraps
0x0005   ``BASIS_SELECT``     RW      0x0000    [1:0] X, [3:2] Y, [5:4] reference: the basis m reported, 0 for m of M or more
0x0006   ``BASIS_COUNT``      R       M         number of basis waveforms
0x0010   ``GAIN_SHIFT_X``     RW idle 0x0000    [4:0] gain shift g
0x0011   ``GAIN_SHIFT_Y``     RW idle 0x0000    [4:0]
0x0012   ``GAIN_SHIFT_REF``   RW idle 0x0000    [4:0]
0x0014   ``FIT_LENGTH_X``     RW idle 0x0100    [8:0] fit length L
0x0015   ``FIT_LENGTH_Y``     RW idle 0x0100    [8:0]
0x0016   ``FIT_LENGTH_REF``   RW idle 0x0100    [8:0]
0x0100   ``LAST_BUNCH``       R       0x0000    bunch number of the last record that was not abandoned; reading it copies
                                                the last-bunch set into its holding register
0x0101   ``LAST_FLAGS``       R       0x0000    [7:0] flags of that record (record bits 115:108), from the holding register
0x0102+  ``LAST_FIT``         R       0x0000    from the holding register: address 0x0102 + 12 c + 4 m + p,
                                                channel c (0 X, 1 Y, 2 reference), basis m, part p
                                                (0 real [15:0], 1 real [17:16] sign-extended,
                                                2 imaginary [15:0], 3 imaginary [17:16] sign-extended)
0x2000   ``RESULTS``          R       \-        address 0x2000 + 8 s + w: slot s (0 to 127), word w (0 to 7)
0x4000   ``COEFFICIENTS``     RW idle \-        address 0x4000 + 0x800 c + 0x400 t + 4 i + p:
                                                channel c (0 to 2), table t (0 template, 1 weights),
                                                index i (0 to 255), part p (bits 16 p + 15 down to 16 p)
======== ==================== ======= ========= ============================================================

Bits marked * are sticky: they are set by the event and cleared by writing 1 to them. Bits 4 to 6
are set by a disagreement of an enabled channel's bus on any sample that the channel takes, in a
bunch or not. ``STATUS`` bit 9 reads the capture reset bit of ``CONTROL``.

Setting the capture reset bit holds the ``sample_clk`` domain in reset and flushes every channel
until the bit is cleared. Setting the arm bit when it was clear starts an arming flush. Writing
``CONTROL`` with the arm bit unchanged starts no flush.

The template word holds T.re in bits 11:0 and T.im in bits 23:12. The weight word holds W_0.re
in bits 11:0, W_0.im in 23:12, W_1.re in 35:24 and W_1.im in 47:36. With M = 3 the template
word also holds W_2.re in bits 35:24 and W_2.im in 47:36. Unused bits are written as given and
read back. Template entries are read for every window sample, but only those below the fit
length and those at k = S - 8 reach a record, so a host may leave the others unloaded.

Coefficient words are 64 bits. Parts 0 to 2 of a word are staged in a single staging register,
which ``rst_n`` clears. The write of part 3 commits the staged parts and part 3 to the word that
its address names. A read returns the addressed part of the stored word.

Results and the last-bunch set
------------------------------

Records are written into slot ``RECORD_COUNT mod 128``, and ``RECORD_COUNT`` is incremented when
both halves are written. A slot not written since ``rst_n`` reads zero. Reading word 0 of a slot
copies both halves of that slot into a 128-bit holding register and returns word 0. Words 1 to 7
are returned from the holding register, whatever slot their address names. The last-bunch set
is copied in the same way when ``LAST_BUNCH`` is read. Each read of a record or of the last-bunch
set is therefore consistent, even while records are being written. The host compares
``RECORD_COUNT`` before and after a read to see whether a slot was overwritten.

Requests that meet
==================

=============================================== =================================================
case                                            outcome
=============================================== =================================================
read of word 0 of slot s while record s is      the copy waits until both halves of that record
being written                                   are written, and returns the new record
read of word 0 of a slot while a record is      the record being written goes to its slot as
written to another slot                         usual, and the read returns the addressed slot
coefficient, enable, gain or fit length write   dropped, configuration error set
while armed or busy
coefficient read while armed or busy            returns zero, configuration error set
coefficient write or read to a disabled channel served; the channel's coarse clock gate opens
while idle                                      for the access
disarm with a bunch open                        the bunch finishes and its record is sent; busy
                                                stays set until then
arming while busy (re-arm during disarming)     the open bunch is abandoned and flagged
capture reset with a bunch open                 the bunch is abandoned and flagged; the result
                                                port finishes any record it is sending
``CONTROL`` write of arm and capture reset      the flush lasts while capture reset is set, and
together                                        bunches are accepted after it is cleared
record read of a slot that is being overwritten each read of word 0 is one consistent record;
by a train                                      words 1 to 7 come from the same copy
coefficient write or read to an enabled channel served; the channel's coarse clock gate opens
whose clock branch is stopped, while the chip   for the access, as for a disabled channel
is idle
``clk`` stopped while samples arrive outside a  no FIFO overflow: outside a write span nothing is
write span (no marker or disagreement in the    written, so neither ``STATUS`` [3] nor a record
last 263 samples)                               flag is set
``clk`` stopped within a write span until the   FIFO overflow: ``STATUS`` [3] and the overflow
FIFO is full                                    flag of the open bunch are set, as before
=============================================== =================================================
