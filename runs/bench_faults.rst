Flush and arming tests
======================

Two faults of the release 1.6 RTL were mended in commit ff81b77. A flush did not clear the
fitter's accumulators and amplitude stage, so a channel with a fit length of 0 reported the
amplitudes of the last bunch before the flush instead of zero (specification, Number formats and
arithmetic, and Control, Arming and disarming). And a marker that reached the window control in
the one ``clk`` cycle between the setting of the arm bit and the start of the arming flush opened
a bunch, which the flush then abandoned, so a lost marker gave a record. Two tests of the
top-level testbench cover them. The earlier runs pass on the release 1.6 RTL, because no case
sets a fit length of 0 and no test places a marker near the end of an arming write.

Tests
-----

``+test=fit_zero`` loads the cases ``fit_zero_first`` and ``fit_zero_second`` of the reference
model and runs them one after the other without a reset. The first train has 20 bunches at
spacings of 16 and 24 samples with L = 10 and g = 11 on every channel. The second has L = 0 on X
(g = 0), L = 0 on the reference (g = 5) and L = 6 on Y. Every record of the second train is
compared with the model, which gives zero for X and the reference, and its last-bunch set and
three results slots are read back. Every register write is made while the chip is idle.

``+test=arm_marker`` writes ``CONTROL`` from a disarmed idle chip with one marker on all three
buses captured at a ``sample_clk`` edge from 10 ns before to 20 ns after the ``spi_sclk`` rise of
the write's 16th data bit, in steps of 1 ns, and no further marker for 350 samples. The sweep is
run for 0x0001 and 0x0003, each after ``rst_n`` and after a train, which gives 124 arming writes.
No record may reach the port, and ``RECORD_COUNT`` must not move. After a train, every write is
followed by a train of three bunches whose records must be exact from bunch 0, and each sweep ends
with a marker 500 ns after the write, which must give exactly one record (bunch 0, tail unknown
and clipped).

Results
-------

Both tests were run with the simulator's ``make test`` command line, the design file's RTL list
pointed at either the release 1.6 RTL or the RTL of this branch, at both ``clk`` periods.

============== ============ =============== ======================= =================
test           ``clk`` (ns) simulated (us)  release 1.6 RTL         branch RTL
============== ============ =============== ======================= =================
``fit_zero``   7.2727       709             30 checks failed        pass
``fit_zero``   6.6667       709             30 checks failed        pass
``arm_marker`` 7.2727       1450            74 checks failed        pass
``arm_marker`` 6.6667       1447            73 checks failed        pass
============== ============ =============== ======================= =================

On the release 1.6 RTL every record of the second ``fit_zero`` train carries the X and reference
amplitudes of the first train's last bunch, X (1993, -2247) and reference (-724, -2526), while Y
is exact. The last-bunch set and the results slots show the same values.

.. code-block:: text

   check failed at 572121.0 ns: fit_zero_second record 0
       expected 0004000000000000cebfc42000000000 (bunch 0 flags 01000000 X 00000 00000 Y 0033a 3fc42 ref 00000 00000)
       got      0004001f27f73900cebfc42ff4b3f622 (bunch 0 flags 01000000 X 007c9 3f739 Y 0033a 3fc42 ref 3fd2c 3f622)
   check failed at 581720.0 ns: fit_zero_second record 19
       expected 01310000000000ff1d7fbf8000000000 (bunch 19 flags 00010000 X 00000 00000 Y 3fc75 3fbf8 ref 00000 00000)
       got      0131001f27f739ff1d7fbf8ff4b3f622 (bunch 19 flags 00010000 X 007c9 3f739 Y 3fc75 3fbf8 ref 3fd2c 3f622)
   check failed at 655156.6 ns: fit_zero_second: last-bunch word 0102 reads 07c9, expected 0000
   BENCH FAIL: 30 checks failed in test fit_zero

On the release 1.6 RTL ``arm_marker`` sees an abandoned record for a marker from 3 ns before to
11 ns after the rise, bunch 0 after ``rst_n`` and bunch 3 after a train of three, and
``RECORD_COUNT`` counts it.

.. code-block:: text

   check failed at 122144.1 ns: unexpected record 00080000000000000000000000000000 (bunch 0 flags 10000000 X 00000 00000 Y 00000 00000 ref 00000 00000)
   check failed at 125714.7 ns: arming 0001 after rst_n, marker 1 ns after the sclk rise: 1 records at the port
   check failed at 128964.7 ns: arming 0001 after rst_n, marker 1 ns after the sclk rise: register 0004 reads 0001, expected 0000 (mask ffff)
   BENCH FAIL: 74 checks failed in test arm_marker

===================== ========================= =========================
sweep                 offsets with a record,    offsets with a record,
                      7.2727 ns                 6.6667 ns
===================== ========================= =========================
0x0001 after rst_n    6 of 31: 1 4 5 8 9 10     6 of 31: 0 2 3 4 5 7
0x0003 after rst_n    6 of 31: 1 2 3 4 5 10     7 of 31: -1 1 2 3 4 6 9
0x0001 after a train  9 of 31: -1 1 to 7, 11    8 of 31: -3 1 to 7
0x0003 after a train  9 of 31: -1 1 2 4 to 7,   8 of 31: -3 0 to 6
                      9 11
===================== ========================= =========================

On the branch RTL both tests end with these lines at both periods.

.. code-block:: text

   test fit_zero: 40 records matched, 0 checks failed, 709456.6 ns
   BENCH PASS
   test arm_marker: 196 records matched, 0 checks failed, 1450356.6 ns
   BENCH PASS

Sign-off's bench check passed with both tests in the 137.5 MHz configuration, where Verilator ran
``fit_zero`` in 1.4 s and ``arm_marker`` in 2.2 s, and the sum of every bench run rose from
30.7 s to 34.8 s. In the simulator with four threads they took 1.6 to 2.4 s and 6.7 to 8.8 s,
compilation included.

``make test`` at 137.5 MHz passed all of its 44 runs, among them both tests at M = 1, 2 and 3 and,
in the random starts, both tests from three start states each.

.. code-block:: text

   passed +test=fit_zero
   passed +test=arm_marker
   passed +test=fit_zero at M = 2
   passed +test=arm_marker at M = 2
   passed +test=fit_zero at M = 3
   passed +test=arm_marker at M = 3
   passed random starts: random starts: 88 runs, 87 passed, 1 listed misses, 0 failed

Runs of the released bench
--------------------------

Sign-off's design check allows at most 12 runs of the released bench, and with both tests as runs
of their own it had 14, so sign-off failed in both grades (layout run r9, ``bench/runs: 14 runs
(at most 12)``). A run's ``+test`` may now chain tests with ``+``, each after a reset of its own,
and the design files list ``+test=reconfig+fit_zero`` and ``+test=flush_open+arm_marker``. The
chained runs were simulated at 7.2727 ns:

============================= ========================== ======================
run                           release 1.6 RTL            changed RTL
============================= ========================== ======================
``reconfig+fit_zero``         30 checks failed           pass, 115 records
``flush_open+arm_marker``     63 checks failed           pass, 217 records
``bogus+fit_zero``            (not run)                  1 check failed
============================= ========================== ======================

The last row shows that an unknown name in a chain fails the run. Sign-off's bench check of the
137.5 MHz configuration passed with the 12 runs. The runs at M = 2 and 3 in ``make test`` keep the
tests alone.

Basis count
-----------

The bench sets the core's M by a defparam when ``CORE_BASES`` is defined, and ``fit_zero`` checks
``BASIS_COUNT`` against it. The simulator takes the defparam, and both tests pass on the branch
RTL at M = 2 and M = 3 and fail on the release 1.6 RTL at M = 3 (30 and 74 checks). Verilator
refuses a defparam whose path runs through two instances, and the core's M is not a parameter of
the top, so these runs are part of ``make test`` only and not of sign-off's bench.

Not run
-------

The 150 MHz grade's sign-off bench check, ``make test`` at 150 MHz and the coverage, mutant and
gate-level runs that repeat the bench were not run. The random starts ran four simulations at a
time instead of eight. The M = 2 and M = 3 runs were made at 7.2727 ns only, and the release 1.6
RTL at M = 2 was not run. The sweep has a fixed ``sample_clk`` phase (seed 1), so the ``clk``
phase at each arming write follows from it and is not swept on its own.
