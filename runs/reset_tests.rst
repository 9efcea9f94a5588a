Reset tests
===========

The chip has three resets (specification, Resets): ``rst_n`` low for 100 ns or more, the capture
reset bit, which a pair of SPI writes holds for far longer than its 16 ``clk`` and 4
``sample_clk`` cycles, and arming, whose flush lasts 16 ``clk`` cycles. The testbench
``tests/reset_tb.sv`` (module ``reset_tb``) tests them on the same top as
``tb/churubusco_tb.sv``, with the same pin hookup, SPI master and result monitor. Each of its
tests is chosen with ``+test=NAME`` and ``+seed=N``, and ends with ``BENCH PASS`` or
``BENCH FAIL``. Expected records come from the reference model through
``tests/make_reset_cases.py``, whose output in ``tests/reset/`` is checked with ``--check``: a
train of 25 bunches at spacings of 16 to 18 samples, and the same samples with the first
marker lost (``train_lost``).

Coverage of the reset list
--------------------------

The first column is read from ``tb/churubusco_tb.sv`` (the runs of ``design.json``),
``tb/channel_tb.sv`` and ``tests/gating_tb.sv``. The channel bench holds both resets from time
zero and applies one flush of 16 cycles before its train, so it adds nothing below.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - item
     - covered before
     - covered by the reset bench
   * - ``rst_n`` alone, 100 ns
     - released ``resets`` and ``reset_phase``, gating ``resets`` (gates closed)
     - ``power_up`` (from time zero, and alone while idle and after a train), and every sweep
   * - capture reset alone, write pair
     - released ``resets``, ``reset_phase``, ``capture_hold``, the ``flush_open`` case, gating
       ``resets``
     - ``capture`` (idle, then 16 times in mid-train)
   * - arming alone
     - every case of every bench, from idle
     - ``arm`` (idle, then 11 times over converter traffic)
   * - in mid-traffic
     - ``rst_n`` and capture reset in a train (released ``resets``, ``reset_phase``); no
       arming is issued within a write span
     - ``rst_traffic``, ``capture``, ``arm``, ``overflow``, ``together``
   * - access in the first cycle after the reset
     - one SPI frame after ``rst_n`` (released ``resets``); markers 300 ns after a capture
       reset
     - an SPI frame in the first ``clk`` cycle after every ``rst_n``; ``spi`` sweeps the chip
       select from 60 ns before to 3 cycles after the edge that leaves reset; ``first_sample``
       sweeps the first marker over the rises around the release of the ``sample_clk`` domain
   * - resets together
     - arming with capture reset, and ``rst_n`` during a capture reset, once each (released
       ``resets``)
     - ``together``: arming with capture reset over traffic (4), ``rst_n`` at 8 points of a
       capture reset with a bunch open, at 10 points of an arming flush and at 4 of arming
       with capture reset
   * - random start state
     - the released ``resets`` run drives random pin levels before its first reset; register
       states start from X
     - every run from a state drawn by the simulator, with the settle below
   * - FIFO write and pointer crossing
     - release of ``rst_n`` and of the capture reset at 11 phases of ``sample_clk``
       (``reset_phase``)
     - assertion of ``rst_n`` at 16 points over three ``clk`` periods after a converter write
       (``rst_traffic``); capture reset set and clear each at 16 phases of ``sample_clk``
       (``capture``); arming at 12 phases (``arm``)
   * - overflow toggle
     - overflows without a reset (released and gating ``overflow``)
     - ``rst_n`` at 12 points from one period before to four after the restart of a stopped
       ``clk``; a capture reset taken 1 to 5 ``clk`` edges into a stop of 30 or 31 periods
       (``overflow``)
   * - reset and flush synchronizers
     - release phases (``reset_phase``), markers up to the release (``capture_hold``)
     - the first marker after 12 capture resets and 8 arming flushes, at the rises around the
       release (``first_sample``); ``rst_n`` inside flushes (``together``)
   * - SPI synchronizers
     - a frame started in reset, a frame after it (released ``resets``)
     - 24 chip select times around the edge that leaves reset, ``rst_n`` at 20 points around
       the sclk rises of a write burst and at 3 of a read burst (``spi``)
   * - no port accepts a transfer in reset
     - frame started in reset ignored; ``spi_miso`` and the result port low in reset, judged by
       the SPI master and result monitor after a falling ``rst_n``
     - the same, and outputs low from the first ``clk`` edge of the power-up reset;
       ``spi_miso`` low for the rest of a frame that started before the clk domain left reset;
       the result port cut in mid-record (``rst_traffic``); markers inside every capture reset
       and arming flush open no bunch
   * - reset values, ``STATUS`` zero
     - after the first reset (released ``spi``, ``resets``), partly after gating ``resets``
     - ``ID`` to ``BASIS_COUNT`` and ``GAIN_SHIFT_X`` to ``FIT_LENGTH_REF`` after every
       ``rst_n``, the last-bunch set after some; ``STATUS`` exactly zero each time
   * - registers that no pin shows
     - FIFO pointers after an arming flush (gating ``rearm`` with its probe)
     - the reset probe, below
   * - first record after arming, exact
     - every case, from idle
     - every train, after each reset

Runs
----

===================== =================================================================================
test                  content
===================== =================================================================================
``power_up``          ``rst_n`` low from time zero for 100 ns, a write frame started in it, reset values,
                      ``rst_n`` alone, a train, ``rst_n`` after it with the last-bunch set read back zero
``spi``               chip select around the edge where the clk domain leaves reset, ``rst_n`` pulses
                      inside write and read bursts
``rst_traffic``       ``rst_n`` while a record is on the port and the FIFOs are written, swept over three
                      ``clk`` periods after a converter write
``capture``           capture reset alone while idle, then 16 in mid-train: set and clear swept over a
                      ``sample_clk`` period, two markers and (every second time) a ``STATUS`` read inside,
                      half of them while a record is sent
``arm``               arming over disarmed traffic at 12 phases, with a marker inside each flush
``overflow``          ``rst_n`` and capture resets across the overflow toggle's crossing
``together``          resets together at their shortest lengths
``first_sample``      the first marker after a capture reset and after arming, around the release
===================== =================================================================================

After every reset the next train is checked record by record against the model, so the first
record after arming is always exact. A marker is placed 300 ns after a flush unless the probe
judges its timing.

Random starts and the reset probe
---------------------------------

A random start draws every register apart from the level of its asynchronous reset, and the RTL
resets act on an edge. A derived reset (``u_core.clk_rst_n``, ``u_core.sample_rst_n``,
``u_core.u_result_port.forward_rst_n``) drawn low never falls, and the registers behind closed
clock gates keep their drawn values through ``rst_n``. One drawn high leaves the drawn state
until the first clock edge, where the RTL assertions sample it (``phasor_in_time`` failed at
4 ns that way in a Verilator run of a mutant copy). With ``RESET_PROBE`` defined, the bench
forces each derived reset high for 0.5 ns and then low until both clocks have risen once, which
is the level that ``rst_n`` low from time zero gives them in silicon. The clk domain reset is
forced inside ``u_reset_control`` too, because a force on the net outside did not reach the copy
that the flush and arming counter see there (seed 3 in the simulator showed ``arm_count`` still
drawn after the release). Every run drives ``rst_n`` low from time zero.

The same define compiles the probe, which reads through the hierarchy:

* while ``sample_rst_n`` is low, sampled 10 ps after it falls and at every ``sample_clk``
  fall: each FIFO's pending flag, write pointer, synchronized read pointer, overflow toggle,
  span count and entries, the channels' enable synchronizers, the capture registers and the
  vote's write valid;
* while ``clk_rst_n`` is low, in the same way: the FIFO read sides, window controls, phasors,
  packer, results buffer count, result port, SPI port, control registers and reset control;
* once a flush has been high for four ``clk`` edges: each read pointer equal to the
  synchronized write pointer, overflow at rest, window and bunch count cleared, phasor zero;
* the release time of the ``sample_clk`` domain, from which ``first_sample`` and the trains
  after a reset expect the first marker taken or lost.

Netlists have no such hierarchy, and sign-off's mutant check builds a flat copy of
``churubusco`` where ``dut.u_core`` does not resolve (Verilator: ``Can't find definition of
'u_core'``), so those runs leave the define out. Without the settle, Verilator's random start
(``+verilator+rand+reset+2``) does draw the registers in sign-off's own build, and 4 of 6 seeds
of ``power_up`` then fail on the RTL: ``STATUS`` reads 0008 after the power-up reset (seed 2),
and ``result_valid`` and ``result_frame`` stay high through it (seeds 3, 4 and 6). Sign-off's
runs therefore start from its own states (zeros for coverage, ones for mutants), and random
starts are run with the probe by ``make random-starts``.

Two checks need no hierarchy, because they bind to the kit cells, which keep their instance
names in the RTL, in the flat copy and in both netlists (``tests/cell_probe.sv``):

* every kit multiplexer, the three reset multiplexers of ``reset_control`` among them, has its
  output held high for the first 0.5 ns and then released, so that a derived reset whose
  driver is low falls once;
* from each fall of ``rst_n`` until a marker pin is high at a rising ``sample_clk`` edge, every
  channel's ``sample_clk`` gate enable must read 0 at each falling ``sample_clk`` edge, because
  no span and no pending write is left after the reset.

Results
-------

Each run was simulated from two-state random starts 1 to 3 of the simulator
(``$(SIM_RUN_ONE) -DRESET_PROBE`` with the RTL, the bench files and the top ``reset_tb``,
``+test=NAME +seed=N +period_ns=7.2727`` and ``$(SIM_RANDOM_START)`` with SEED = N), and in
Verilator 5.046 (sign-off's options, kit models, ``--build -j 1``) with ``-DRESET_PROBE`` and
``+verilator+rand+reset+2 +verilator+seed+N`` for N = 1 to 3. Both simulators pass 21 of the 24
runs. The three failures are ``first_sample`` at every seed, the listed miss below.

Without the define, Verilator passed all 16 runs of seeds 1 and 2 from a zero start and from an
all-ones start, and sign-off's coverage check ran them as an extra bench (a copy of
``signoff/churubusco.toml`` under ``build/reset_tb/``, ``--only coverage``): all 16 pass, with
lines at 99.2% and branches at 98.6% as before. These are the runs of the bench's
``[[extra_bench]]`` entry.

With the gate check added, ``make random-starts`` ran the eight tests with the probe from
random starts 1 to 3 (24 runs) beside the released and gating benches: every run passed but
``first_sample``, the listed miss below. ``make netlist-benches`` ran the 16 runs of the entry
on the synthesized and the final netlist of release 1.1's layout from an X start, with the gate
check: all 32 passed (``rst_traffic`` at seed 1 read the gates at 74,884 ``sample_clk`` edges).

============== ============ ================
test           simulated    Verilator, s
============== ============ ================
power_up       0.68 ms      1.2 to 1.4
spi            0.77 ms      1.4 to 1.7
rst_traffic    1.20 ms      2.1 to 2.5
capture        0.62 ms      1.3
arm            0.64 ms      1.2 to 1.4
overflow       1.17 ms      2.4 to 3.0
together       1.50 ms      2.8 to 3.2
first_sample   0.78 ms      1.6
============== ============ ================

The eight tests take about 15 s of Verilator time for one seed, run one after the other. About
0.4 ms of every test but ``spi`` is the table load over SPI.

Mutants
-------

Each mutant is a copy of ``rtl/`` under ``build/reset_tb/``.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - mutant
     - change
     - outcome
   * - 1
     - ``sample_fifo.sv``: the pending flag has no reset and is written at every ``sample_clk``
       edge of its branch
     - caught with the probe by ``rst_traffic``, ``capture``, ``arm``, ``overflow`` and
       ``together`` at seeds 1 to 3 in both simulators, and by ``power_up`` and ``spi`` where a
       flag is drawn high (seeds 1 and 3 in the simulator, seed 2 in Verilator); every run
       passes without the probe
   * - 1 (ref)
     - the same in the reference channel only (copies of the FIFO and channel modules)
     - caught by the same runs and seeds in the simulator
   * - 2
     - ``spi_port.sv``: ``cs_seen_high`` resets high
     - ``power_up`` and ``spi`` fail without the probe (a frame started in reset writes
       ``BASIS_SELECT``)
   * - 3
     - ``result_port.sv``: the output registers have no reset
     - the runs tried (``power_up``, ``spi``, ``rst_traffic``, ``together``) fail from a random
       start, with outputs drawn high in the power-up reset, and ``rst_traffic`` also at 419 us
       (valid, frame and data high in ``rst_n`` mid-record)

Mutant 1 is invisible at the pins, because a flag left high only keeps the channel's
``sample_clk`` branch open for one edge after the reset. In mid-traffic the flag is high when
the reset asserts and the branch's enable synchronizer closes the gate at once, so the flag is
seen high for the whole reset in every seed, and the branch opens once when the synchronizer
releases it. The gate check after ``rst_n`` sees that opening without the probe: on the copy with
the reference channel alone mutated, ``rst_traffic``, ``overflow`` and ``together`` fail from an X
start (``channel ref sample_clk gate enable 1 after rst_n with no marker since``), and the other
five tests, which have no ``rst_n`` in mid-traffic, pass.

Listed miss
-----------

``first_sample`` fails on the RTL with the probe, at every seed in both simulators. Its three
random-start runs are listed in ``tb/pending`` and run by ``make random-starts``. The
specification (Ports during and after reset) says that converter samples are captured from the
first ``sample_clk`` edge after that domain leaves reset. A marker taken at that edge is lost,
and one taken at the second edge opens its bunch::

   check failed at 454750.9 ns: capture reset 2, first marker 10 ns after the sample_clk domain left reset, train record 0
       expected 00040fe3f40319ff97fff4f00527f6ea (bunch 0 flags 01000000 X 3f8fd 00319 Y 3fe5f 3ff4f ref 00149 3f6ea)
       got      00040ff86803faffa780203034c0026e (bunch 0 flags 01000000 X 3fe1a 003fa Y 3fe9e 00203 ref 00d30 0026e)

The record received is the first of ``train_lost``. Markers at the release edge and before it
are lost as expected, and markers 20 ns or more after it are taken. Four of the 20 first
markers of each run fall on the first edge, after capture resets and after arming alike. The
cause, read from the RTL: the channel's enable synchronizer into the ``sample_clk`` domain
(``bpm_channel.u_enable_sync``, reset value 0) gates the channel's ``sample_clk`` branch and
reaches 1 only at the second rise after the release, so the FIFO write of the sample captured at
the first rise gets no clock edge. The capture port's own enable synchronizer resets to 1. The
section Arming and disarming lets samples within 300 ns after a flush be lost, which covers this
behavior. The RTL meets that section, and the sentence under Ports during and after reset is
read here as the capture registers' first sample, which the capture port does take. The
specification does not say at which edge after a flush the channels take samples again. Without
the probe the test places every marker 300 ns after the flush and passes.

Not covered
-----------

* Random starts in sign-off and on the netlists, for the reason above.
* A reset edge in the same time step as a clock edge, which is metastable in silicon. No sweep
  aims at it, and the chip select sweep keeps 0.5 ns from the edge that leaves reset.
* Arming while busy. A disarm with a bunch open and the next write are at least 3.4 us apart at
  10 MHz SPI, while a bunch is closed by the clip 2.64 us after its marker, so no host sequence
  reaches it.
* ``rst_n`` longer than 100 ns after power-up, test mode, where ``rst_n`` bypasses the
  synchronizers, and disabled channels during a reset.
* The fitter's accumulators and pipeline registers are not read by the probe, and the results
  buffer's SRAM has no reset value to check.
* The probe's register reads on the netlists, which keep no hierarchy below the top.
