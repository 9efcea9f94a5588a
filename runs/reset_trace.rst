==================================
Sticky status after a random start
==================================

From some two-state random starts the released bench's ``spi`` run read ``STATUS`` bits after
``rst_n`` that a reset must clear, and so did runs of the gating bench. The specification says
that ``rst_n`` resets every register of the RTL in both domains, so each such read had to be
traced to a register, an event and a cause.

Reproducing it
==============

The start is the simulator's two-state random start of the design module ``churubusco``, drawn
from seed 5 (``SIM_RANDOM_START`` of ``tools/tools.mk`` with ``SEED`` = 5). The bench itself stays
four-state and drives every pin from time zero, with ``rst_n`` high until 1 ns and low from 1 ns
to 201 ns. The run is the released ``test=spi``, on the RTL of release 1.1 (c22bba2, unchanged
since), with ``tests/reset_trace.sv`` as a second top that prints the reset nets and the
reference FIFO::

    $SIM_RUN_ONE <design files> tb/bench_case.sv tb/spi_master.sv tb/result_monitor.sv \
        tb/churubusco_tb.sv tests/reset_trace.sv --top churubusco_tb --top reset_trace \
        +test=spi +period_ns=7.2727 <SIM_RANDOM_START, SEED 5>

The second top does not change the draw: the run fails exactly as it does alone.

Trace
=====

::

    trace 0.00 ns: rst_n 1 clk_rst_n 1 sample_rst_n 0
    trace 0.01 ns: span counts x 167 y 37 ref 44
    trace 1.00 ns: rst_n 0 clk_rst_n 0 sample_rst_n 0
    trace 201.00 ns: rst_n 1 clk_rst_n 0 sample_rst_n 0
    trace 205.00 ns: span counts x 167 y 37 ref 44
    trace 205.00 ns: overflow toggle, synchronized, seen: x 0 0 0 y 0 0 0 ref 1 0 0
    trace 205.00 ns: reference FIFO entries 23ff c772 fa57 e21b 3aea 511a f210 71b3, write pointer d, read pointer 0
    trace 214.52 ns: rst_n 1 clk_rst_n 1 sample_rst_n 0
    trace 216.62 ns: rst_n 1 clk_rst_n 1 sample_rst_n 1
    trace 243.61 ns: status marker disagreement 000, FIFO overflow 1 (events in: disagreement 100, overflow 000)
    trace 250.88 ns: status marker disagreement 100, FIFO overflow 1 (events in: disagreement 100, overflow 000)
    check failed at 13079.1 ns: reset value: register 0003 reads 0048, expected 0000

``STATUS`` reads 0048: bit 3 (FIFO overflow) and bit 6 (marker disagreement of the reference
channel). Both were set 30 to 50 ns after the ``clk`` domain left reset. The overflow came from
the reference FIFO's ``overflow_toggle``, which still held its drawn 1 after 200 ns of ``rst_n``
and crossed to the ``clk`` side as a toggle. The disagreement came from the same FIFO, whose write
pointer still held its drawn Gray value d against a read pointer reset to 0, so the read side
popped drawn entries (c772, fa57 and e21b carry the disagreement bit 15). The span counters and
entries of the other two FIFOs kept their drawn values too.

Every one of these registers is in the ``sample_clk`` domain, behind the channel's gated
``sample_clk`` branch, and resets on ``sample_rst_n``. The random start drew that net low at time
zero while it drew the registers on it at random. ``rst_n`` then fell at 1 ns, but
``sample_rst_n`` was low already and never fell, so the RTL's ``always_ff @(posedge clk or
negedge rst_n)`` blocks saw no reset edge, and their gated clock never ticked while the reset
was low. The other failing seeds show the same thing in the ``clk`` domain: from seed 2,
``clk_rst_n`` was drawn low, and the result port's registers, the record count and the last-bunch
set kept drawn values, so the port was not low in reset (the first failing check at 3.6 ns).

Cause
=====

The simulator's random start is at fault, and neither the RTL nor the bench. A flip-flop of the
kit whose asynchronous reset is low holds its reset value, whatever its clock does. The random
start draws states that silicon cannot reach, a register holding 1 with its reset low, and the
edge-sensitive reset of the RTL never corrects them. No register, synchronizer, SRAM output or pad
input register keeps a value through ``rst_n`` that the specification does not allow once the
start agrees with the reset levels. No ECO follows from this trace.

The fix is a settle at time zero: each derived reset (``clk_rst_n``, ``sample_rst_n`` and the
result port's ``forward_rst_n``) is forced high for the first 0.5 ns and released, so that a net
whose driver is low falls and clears its registers. The released bench is locked, so the settle
stands in a second top (``tests/random_start.sv``) that ``make random-starts`` adds to its runs.
The gating bench, which is not locked, has the same settle in its RTL runs. The traced run stays
in ``make random-starts`` without the settle, as a listed miss of ``tb/pending``.

Random starts before and after the settle, on the RTL of c22bba2 (seeds 1 to 3, every run of
both benches):

=========================================== ====================== ======================
runs                                        plain random start     with the settle
=========================================== ====================== ======================
released bench, 12 runs, 3 seeds            23 of 36 passed        35 of 36 passed
gating bench, 7 runs, 3 seeds               6 of 21 passed         21 of 21 passed
=========================================== ====================== ======================

One run still fails with the settle, ``test=resets`` from seed 1: the RTL assertion
``miso_stable_after_change`` in ``spi_port`` fails at 10.9 ns. That run drives random SPI
traffic for 600 ns before its first reset, and the assertion is disabled only while
``clk_rst_n`` is low, so from a random state it judges ``spi_miso`` before any reset has acted.
The logic is not at fault, because no output is specified before the first reset, but the
assertion is part of the locked RTL, so the run is a listed miss of ``tb/pending``.

``make random-starts`` ran every released and gating run from seeds 1 to 3 with the settle, and
the traced run without it: 58 runs, 56 passed, 2 listed misses. Random starts of the netlists
were not run here. Sign-off's gate simulation starts them from random states and passes.
