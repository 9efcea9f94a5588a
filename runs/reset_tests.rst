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
       sweeps the first marker over the ``sample_clk`` rises around the release of that domain
       and around a channel's enable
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
     - the first marker at R0 - 4 to R0 + 5 after 20 ``rst_n`` pulses, 20 capture resets and
       20 arming flushes, and at E1 - 4 to E1 + 4 after 27 channel enables (``first_sample``);
       ``rst_n`` inside flushes (``together``)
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
``first_sample``      the first marker at every ``sample_clk`` rise around R0 after ``rst_n``, a capture
                      reset and arming, and around E1 after a channel is enabled again (below)
===================== =================================================================================

After every reset the next train is checked record by record against the model, so the first
record after arming is always exact. Outside ``first_sample`` a marker is placed 300 ns after a
flush unless the probe judges its timing.

First marker
------------

Every reset of the ``sample_clk`` domain ends at a rise R0 of ``sample_clk``, the second rise
after the reset's source (``rst_n``, or the flush register of ``reset_control``) is released. A
channel takes a marker sampled at R0 + 2 or later. A marker sampled at R0 + 1 or earlier is lost
together with the samples behind it, up to the next marker that is taken. A channel that is
disabled and enabled again takes a marker from E1 + 1 on, where E1 is the first ``sample_clk``
rise after the ``clk`` edge at which its enable bit changes. The rule is given in the interface
specification (section First marker after a reset). ``first_sample`` places the first marker at
every rise of the ranges below and checks both outcomes exactly.

.. list-table::
   :header-rows: 1
   :widths: 22 8 22 24 24

   * - step
     - count
     - first marker
     - taken
     - lost
   * - ``rst_n`` of about 110 to 120 ns, disarmed
     - 20
     - R0 - 4 to R0 + 5, once with one channel's marker alone and once with the markers of the
       other two
     - that channel's marker disagree bit in ``STATUS``, and a FIFO write at the next rise for
       every channel with a marker or a disagreement
     - ``STATUS`` 0000, no FIFO write
   * - capture reset (``CONTROL`` 0003, then 0001), armed
     - 20
     - R0 - 4 to R0 + 5, twice each, the first marker of ``train``
     - the 25 records of ``train``, ``STATUS`` 0001, every FIFO written first at the next rise
     - the 24 records of ``train_lost``, ``STATUS`` 0001, every FIFO written first at the rise
       after the second marker
   * - arming from idle
     - 20
     - as for the capture reset
     - as for the capture reset, then ``STATUS`` 0000 after disarming
     - as for the capture reset, then ``STATUS`` 0000 after disarming
   * - ``CHANNEL_ENABLE`` with one bit cleared, then 0007, disarmed
     - 27
     - E1 - 4 to E1 + 4, every channel once at each rise, its marker alone or the markers of
       the other two
     - that channel's disagree bit and its FIFO write at the next rise
     - ``STATUS`` 0000 and no FIFO write for that channel

Each step ends with a read of ``STATUS`` and ``RECORD_COUNT``, which must both be exact, and a
disagree bit that was set is then cleared. A record that no step expects fails the run. The
release of each reset falls twice into every 1 ns phase bin of the ``sample_clk`` period, and the
enable edge two or three times. A write whose edge would come within 0.05 ns of a ``sample_clk``
rise is moved to another ``clk`` edge, because the synchronizer's choice would be a race there.

R0 and E1 are read through probes bound to kit cells (``tests/cell_probe.sv``), so the sweep runs
with and without ``RESET_PROBE``, in sign-off's flat copy and on both netlists:

===================================================== ====================================================
cell                                                  gives
===================================================== ====================================================
``u_core.u_reset_control.u_sample_reset_mux.u_cell``  R0, the rise of ``sample_rst_n``
``u_core.u_reset_control.u_sample_source_mux.u_cell`` start and release of the source (``rst_n & ~flush``)
``u_core.u_channel_*.u_sync_clk_gate.u_cell``         the ``clk`` edge of an enable write, from the gate
                                                      enable (the channel enable outside a flush)
``u_core.u_channel_*.u_sample_clk_gate.u_cell``,      a FIFO write at the next rise, where both enables
``u_core.u_channel_*.u_fifo.u_span_gate.u_cell``      are high 0.5 ns before it
===================================================== ====================================================

The multiplexers are ``sg13g2_mux2_1`` in the RTL and the synthesized netlist, and the layout
resizes the sample reset multiplexer to ``sg13g2_mux2_2`` in ``6_final.v``, so the output probe
binds to both cells. Each step is planned before the write that ends it. A write takes effect at
the fourth ``clk`` rise after its last sclk rise for ``CHANNEL_ENABLE`` and the flush follows at
the fifth for ``CONTROL``, measured on the first arming write and on the disable write of each
enable step. The arming flush lasts 16 ``clk`` cycles. The bench fails a step whose edges differ
from the plan, and checks at every reset that R0 is the second rise after the source's release.
With ``RESET_PROBE`` it also checks that ``sample_rst_n`` rose at R0 and that the channel's
``u_enable_sync`` took the enable at E1.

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
* the release time of the ``sample_clk`` domain, from which the trains after a reset expect the
  first marker taken or lost, and which must equal R0 as the cell probe reads it in
  ``first_sample``;
* the first stage of each channel's ``u_enable_sync``, which must take a new enable at E1.

Netlists have no such hierarchy, and sign-off's mutant check builds a flat copy of
``churubusco`` where ``dut.u_core`` does not resolve (Verilator: ``Can't find definition of
'u_core'``), so those runs leave the define out. Without the settle, Verilator's random start
(``+verilator+rand+reset+2``) does draw the registers in sign-off's own build, and 4 of 6 seeds
of ``power_up`` then fail on the RTL: ``STATUS`` reads 0008 after the power-up reset (seed 2),
and ``result_valid`` and ``result_frame`` stay high through it (seeds 3, 4 and 6). Sign-off's
runs therefore start from its own states (zeros for coverage, ones for mutants), and random
starts are run with the probe by ``make random-starts``.

These checks need no hierarchy, because they bind to the kit cells, which keep their instance
names in the RTL, in the flat copy and in both netlists (``tests/cell_probe.sv``):

* every kit multiplexer, the three reset multiplexers of ``reset_control`` among them, has its
  output held high for the first 0.5 ns and then released, so that a derived reset whose
  driver is low falls once;
* from each fall of ``rst_n`` until a marker pin is high at a rising ``sample_clk`` edge, every
  channel's ``sample_clk`` gate enable must read 0 at each falling ``sample_clk`` edge, because
  no span and no pending write is left after the reset;
* R0, E1 and the FIFO writes of ``first_sample``, from the cells listed under First marker.

Results
-------

Each run was simulated from two-state random starts 1 to 3 of the simulator
(``$(SIM_RUN_ONE) -DRESET_PROBE`` with the RTL, the bench files and the top ``reset_tb``,
``+test=NAME +seed=N +period_ns=7.2727`` and ``$(SIM_RANDOM_START)`` with SEED = N), and in
Verilator 5.046 (sign-off's options, kit models, ``--build -j 1``) with ``-DRESET_PROBE`` and
``+verilator+rand+reset+2 +verilator+seed+N`` for N = 1 to 3. Both simulators passed 21 of the 24
runs. The three failures were ``first_sample`` at every seed, under its earlier expectation
(below).

Without the define, Verilator passed all 16 runs of seeds 1 and 2 from a zero start and from an
all-ones start, and sign-off's coverage check ran them as an extra bench (a copy of
``signoff/churubusco.toml`` under ``build/reset_tb/``, ``--only coverage``): all 16 pass, with
lines at 99.2% and branches at 98.6% as before. These are the runs of the bench's
``[[extra_bench]]`` entry.

With the gate check added, ``make random-starts`` ran the eight tests with the probe from
random starts 1 to 3 (24 runs) beside the released and gating benches: every run passed but
``first_sample``. ``make netlist-benches`` ran the 16 runs of the entry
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
first_sample   1.80 ms      6 to 8
============== ============ ================

The eight tests take about 20 s of Verilator time for one seed, run one after the other. About
0.4 ms of every test but ``spi`` is the table load over SPI.

First marker runs
-----------------

The sweep was run with ``$(SIM_RUN_ONE)``, the RTL, the bench files of the ``[[extra_bench]]``
entry and ``--top reset_tb +test=first_sample +seed=N +period_ns=7.2727``, in the ways below. Every
run ends with the same tallies, here from random start 1::

   first_sample: capture reset 5, marker at R0+1, lost (source released 674452.548 ns, R0 674466.619 ns, marker 674476.619 ns)
   first_sample: capture reset 6, marker at R0+2, taken (source released 694065.132 ns, R0 694076.619 ns, marker 694096.619 ns)
   first_sample: rst_n, markers by rise from R0-4: 2 2 2 2 2 2 2 2 2 2 | 2 2 2 2 2 2 2 2 2 2 (edge phases by ns after a sample_clk rise), 8 taken, 12 lost
   first_sample: capture reset, markers by rise from R0-4: 2 2 2 2 2 2 2 2 2 2 | 2 2 2 2 2 2 2 2 2 2 (edge phases by ns after a sample_clk rise), 8 taken, 12 lost
   first_sample: arming, markers by rise from R0-4: 2 2 2 2 2 2 2 2 2 2 | 2 2 2 2 2 2 2 2 2 2 (edge phases by ns after a sample_clk rise), 8 taken, 12 lost
   first_sample: enable, markers by rise from E1-4: 3 3 3 3 3 3 3 3 3 | 3 3 3 2 3 3 2 3 3 2 (edge phases by ns after a sample_clk rise), 12 taken, 15 lost
   test first_sample: 976 records matched, 0 checks failed, 1804746.6 ns

The RTL follows the rule at every step of every run: no step was lost or taken against it, R0
was the second rise after the source's release at all 60 resets, and E1 the first rise after the
enable edge at all 27 enables.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 28

   * - run
     - seeds
     - result
     - time
   * - simulator, four-state start, ``-DRESET_PROBE``
     - 1, 2
     - pass
     - 6 to 8 s
   * - simulator, four-state start, no define
     - 1, 2
     - pass
     - 6 to 7 s
   * - simulator, ``-DRESET_PROBE`` and ``$(SIM_RANDOM_START)`` with SEED = N, as
       ``scripts/random_starts.py`` runs it
     - 1, 2, 3
     - pass
     - 7 s
   * - Verilator 5.046, sign-off's options and models, zero and all-ones start
     - 1, 2
     - pass
     - 6 to 8 s
   * - Verilator, ``-DRESET_PROBE``, ``+verilator+rand+reset+2 +verilator+seed+N``
     - 1, 2, 3
     - pass
     - 7 to 8 s
   * - simulator, ``build/synth/churubusco.v`` and ``build/layout/6_final.v`` as
       ``make netlist-benches`` runs them, X start
     - 1, 2
     - pass
     - 21 to 22 s and 63 to 85 s

The other seven tests pass from the four-state start with and without the probe, from random
starts 1 to 3 with it, and in Verilator from a zero start at seed 1. The gating bench, which
shares the cell probes, passes its seven tests with and without ``GATING_PROBE``, and ``resets``
on the final netlist.

``scripts/random_starts.py`` (``make random-starts``) ran 82 runs, and 77 passed. It reports the
three ``first_sample`` runs as failed because they pass while ``tb/pending`` still lists them,
together with ``churubusco_tb:test=resets:seed=1``, which this change does not touch. The three
``first_sample`` lines must be taken out of ``tb/pending``.

============================== ====================================== ======================================
``first_sample``               before                                 after
============================== ====================================== ======================================
resets swept                   12 capture resets, 8 arming flushes    20 ``rst_n``, 20 capture resets,
                                                                      20 arming flushes, 27 enables
rises of the first marker      3 to 8 after the last sclk rise        R0 - 4 to R0 + 5, E1 - 4 to E1 + 4
release of the reset           RTL hierarchy only (``RESET_PROBE``)   kit cell probes, every form of the
                                                                      design
run without the define         markers 300 ns after the flush         the same sweep
random starts 1 to 3           fail (listed misses)                   pass
simulated time                 0.78 ms                                1.80 ms
============================== ====================================== ======================================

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
   * - 4
     - ``bpm_channel.sv``: ``u_enable_sync`` resets to 1 (copy under ``build/first_sample/``)
     - ``first_sample`` fails without the probe at R0 + 1 after every kind of reset (a FIFO write,
       the disagree bit, or the records of ``train`` instead of ``train_lost``), 118 checks
   * - 5
     - ``bpm_channel.sv``: one more register behind ``u_enable_sync``
     - ``first_sample`` fails without the probe at R0 + 2 and E1 + 1 (no FIFO write, no disagree
       bit, the first FIFO write 160 ns late), 124 checks

Mutant 1 is invisible at the pins, because a flag left high only keeps the channel's
``sample_clk`` branch open for one edge after the reset. In mid-traffic the flag is high when
the reset asserts and the branch's enable synchronizer closes the gate at once, so the flag is
seen high for the whole reset in every seed, and the branch opens once when the synchronizer
releases it. The gate check after ``rst_n`` sees that opening without the probe: on the copy with
the reference channel alone mutated, ``rst_traffic``, ``overflow`` and ``together`` fail from an X
start (``channel ref sample_clk gate enable 1 after rst_n with no marker since``), and the other
five tests, which have no ``rst_n`` in mid-traffic, pass.

Earlier first_sample expectation
--------------------------------

Before the sweep, ``first_sample`` expected a marker at the first ``sample_clk`` rise after the
domain left a flush's reset (R0 + 1) to be taken, and the RTL dropped it::

   check failed at 454750.9 ns: capture reset 2, first marker 10 ns after the sample_clk domain left reset, train record 0

The record received was the first of ``train_lost``. It failed with the probe at every seed in
both simulators, and its three random-start runs were listed in ``tb/pending``. The cause is the
channel's enable synchronizer (``bpm_channel.u_enable_sync``, reset to 0), which opens the
channel's ``sample_clk`` branch first for R0 + 3, so the FIFO write of a marker sampled at R0 + 1
gets no clock edge. That is now the rule, and the test checks it.

Not covered
-----------

* Random starts in sign-off and on the netlists, for the reason above.
* A reset edge in the same time step as a clock edge, which is metastable in silicon. No sweep
  aims at it, the chip select sweep keeps 0.5 ns from the edge that leaves reset, and
  ``first_sample`` keeps its release and enable edges 0.05 ns from every ``sample_clk`` rise.
  The later R0 or E1 that a release inside the synchronizer's recovery or setup window gives in
  silicon is not modeled.
* Arming while busy. A disarm with a bunch open and the next write are at least 3.4 us apart at
  10 MHz SPI, while a bunch is closed by the clip 2.64 us after its marker, so no host sequence
  reaches it.
* ``rst_n`` longer than 120 ns after power-up, test mode, where ``rst_n`` bypasses the
  synchronizers, and disabled channels during a reset.
* A channel enabled again while armed or in a flush, which the idle rule forbids.
* The fitter's accumulators and pipeline registers are not read by the probe, and the results
  buffer's SRAM has no reset value to check.
* The probe's register reads on the netlists, which keep no hierarchy below the top.
* The FIFO write check of ``first_sample`` reads the two gate enables, not the entries, so a
  wrong word written at the right rise is seen only in the records (armed steps) or the
  disagree bit (disarmed steps).
* The settle binds to ``sg13g2_mux2_1`` only, so in ``6_final.v`` it misses the sample reset
  multiplexer and the other multiplexers resized to ``sg13g2_mux2_2``. Netlist runs start from
  X with ``rst_n`` low from time zero and do not need it, but a random start on the final
  netlist would.
