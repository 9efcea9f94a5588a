==================================
Churubusco-BPM integration notes
==================================

The Churubusco-BPM is a pad-limited die, 2,660 µm square, with 73 signal pads and 22 supply
pads. On the board it sits between the three converters of one cavity BPM station, the
receiver of the intra-train feedback, and an SPI host. The ports, registers and port timing are
given in the Churubusco-BPM interface specification, and the function in the Churubusco-BPM
specification.

Supplies
========

=========== ========= ================= ===== =============================
supply      nominal   range             pads  feeds
=========== ========= ================= ===== =============================
VDD         1.2 V     1.08 V to 1.32 V  6     the core and the SRAMs
VSS         0 V                         6     core ground
IOVDD       3.3 V     3.0 V to 3.6 V    5     the pad drivers and receivers
IOVSS       0 V                         5     pad ground
=========== ========= ================= ===== =============================

Every supply pad must be bonded. The core current is estimated at about 130 mA (see the
specification's section Floorplan). Signal pads are 3.3 V CMOS on IOVDD, and every output is a
16 mA driver. The number of I/O supply pads was derived for a load of 5 pF on each output and
about 2 nH of bond wire and package per supply pad. A heavier load on the result port, or a
package with longer bond wires, gives more ground bounce than the pad ring was sized for.

Pad order
=========

The west and east sides are listed from south to north, and the north and south sides from west
to east.

====== ==============================================================================================
side   pads in order
====== ==============================================================================================
west   VDD, VSS, ``x_sample[0]`` to ``x_sample[6]``, IOVDD, IOVSS, ``x_sample[7]`` to
       ``x_sample[13]``, ``x_marker``, VDD, VSS
north  VDD, VSS, ``rst_n``, ``sample_clk``, ``clk``, IOVDD, IOVSS, ``y_sample[0]`` to
       ``y_sample[13]``, ``y_marker``, VDD, VSS
south  ``test_mode``, ``scan_en``, ``ref_sample[0]`` to ``ref_sample[13]``, ``ref_marker``,
       ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, VDD, VSS, IOVDD, IOVSS
east   IOVSS, IOVDD, VSS, VDD, IOVSS, IOVDD, ``result_data[0]`` to ``result_data[15]``,
       ``result_valid``, ``result_frame``, ``result_clk``
====== ==============================================================================================

The south-east corner of the die holds the foundry's process monitor, which has no pads.

Clocks
======

``clk`` (137.5 MHz) and ``sample_clk`` (100 MHz) enter on the north side and have no phase
relation. The three converters must share one sample clock, and ``sample_clk`` is the copy of it
that they forward with their buses. Route it with the three buses so that at the chip's pins
every sample and marker changes between 1.0 ns and 4.5 ns after its rising edge.

The result port forwards its own clock. ``result_clk`` (68.75 MHz) leaves beside the data, and the
receiver samples ``result_data``, ``result_valid`` and ``result_frame`` on its rising edge. At the
chip's pins the words are stable from 6.5 ns before to 1.0 ns after that edge, so the board
routes ``result_clk`` with the 18 result lines and keeps their skew inside the receiver's setup
and hold.

The SPI port is a mode 0 slave up to 10 MHz, oversampled in the ``clk`` domain. ``clk`` must
therefore run whenever the host uses SPI.

Reset and start-up
==================

#. Apply the supplies and start ``clk`` and ``sample_clk``.
#. Hold ``rst_n`` low for at least 100 ns with both clocks running. The outputs are low while it
   is low.
#. Release ``rst_n`` with ``spi_cs_n`` high. The ``clk`` domain leaves reset at the second rising
   ``clk`` edge after the release, and the first SPI frame can start after that edge.
#. Read ``ID`` (0xC0B5) and ``BASIS_COUNT`` (M) to confirm the part.
#. Calibrate as below.
#. Arm by writing 0x0001 to ``CONTROL``.

After ``rst_n`` the chip is disarmed, every channel is enabled, the gain shifts are 0 and the fit
lengths are 256. Arming flushes every channel for 16 ``clk`` cycles, and samples that arrive
within 300 ns after the flush are lost, so the chip is armed at least 0.5 µs before the first
marker of a train. After the train, write 0 to the arm bit and wait until ``STATUS`` shows busy
clear before writing any configuration.

Calibration
===========

Calibration is written while the chip is idle (disarmed and not busy). A write of an idle-only
register while armed or busy is dropped and sets the configuration error bit, so the host reads
``STATUS`` after calibrating and expects bit 2 clear.

#. ``CHANNEL_ENABLE``, if a channel is to be left out.
#. The coefficient memories of each channel: the template table and the weight table, 256 words
   of four parts each. Part 3 of a word commits the whole word, so every word is written in the
   order 0, 1, 2, 3. One burst with auto-increment loads a table. A disabled channel's memories
   can be loaded and read back too.
#. ``GAIN_SHIFT_X``, ``_Y`` and ``_REF``, the exponent of each weight table, from the same
   calibration as the weights.
#. ``FIT_LENGTH_X``, ``_Y`` and ``_REF``, the support of each weight table, which calibration sets
   to the shortest window of the train pattern in use (its smallest marker spacing less 8).
#. ``BASIS_SELECT``, the basis that each channel reports on the result port.

``BASIS_SELECT`` may also be changed while armed. It acts on the records completed after the
write.

Reading results
===============

The result port carries every record to the feedback receiver within 20 core cycles (145 ns) of
the window's last sample at the converter pins. The host reads the same records, more slowly,
from the results buffer over SPI.

Record n after ``rst_n`` goes to slot n mod 128, and ``RECORD_COUNT`` counts the records written,
wrapping at 65,536. To read record n:

#. Read ``RECORD_COUNT``. The record has been written once the count has passed n.
#. Read word 0 of slot s = n mod 128 (address 0x2000 + 8 s) and words 1 to 7 in the same burst.
   Word 0 copies the whole record into the holding register, so the eight words always belong
   to one record.
#. Read ``RECORD_COUNT`` again. If it has advanced no more than 128 past n, the copy is record n.
   Otherwise the slot was overwritten first, which the record's bunch number also shows.

At the minimum spacing a slot is overwritten 20.5 µs after it was written, and a record read at
10 MHz takes about 15 µs, so during a train the host reads the newest records first.

The last-bunch set gives all M amplitudes of every channel from the last record that was not
abandoned. Reading ``LAST_BUNCH`` copies the set, and ``LAST_FLAGS`` and ``LAST_FIT`` are then
read from the copy in the same burst. Each 18-bit part comes as its low 16 bits and its
sign-extended bits 17:16.

The sticky bits of ``STATUS`` (FIFO overflow, marker disagreement per bus, spacing error, port
overrun, configuration error) stay set until the host writes 1 to them. A port overrun means
that some records were stored in the buffer but not sent on the result port, which the receiver
sees as a gap in the bunch numbers.

Flags and feedback
==================

================ ==================================================== ===============================================
flag             meaning                                              use for feedback
================ ==================================================== ===============================================
abandoned        a flush cut the bunch short, the amplitudes are zero skip the record
tail unknown     the phasor started at zero after a flush             usable on the first record of a train armed on
                                                                      a quiet cavity, never after a capture reset or
                                                                      arming in mid-train, where the record holds
                                                                      the tails of the earlier bunches
short window     the window was shorter than the fit length           skip the record, because the fit is biased and
                                                                      its error also enters the tail subtracted from
                                                                      the following bunches
clipped          the window reached k = 255 with no marker            usable, the next bunch starts with a zero tail
spacing error    a marker came less than 16 samples after the last    skip the record
                 one, or one was ignored
marker disagree  one bus's marker differed from the vote              usable, because the vote was used. ``STATUS``
                                                                      bits 4 to 6 name the bus
FIFO overflow    samples of an enabled channel were lost              skip the record
channel disabled at least one channel is disabled                     the disabled channel's amplitudes are zero
================ ==================================================== ===============================================

Test mode
=========

``test_mode`` and ``scan_en`` are for the tester only and are tied low on the board. With
``test_mode`` high, ``x_sample[2:0]``, ``y_sample[2:0]`` and ``ref_sample[1:0]`` become the scan
inputs and ``result_data[7:0]`` the scan outputs of the eight chains listed in the
specification's section Scan, and both clocks run at 25 MHz from the tester.
