Surviving mutants
=================

The whole sign-off run on layout f3 left five mutants alive: 1, 3, 22, 100 and 103. Its bench
predates the FIFO overflow run. A run of the lock, design, bench and mutants checks on the current
RTL (frozen at c779f58) and bench (fd6b619) left three (``build/mutants_base``)::

   PASS  mutants      2 of 2 items passed, 293 s
           note: survivor 3 (all): rtl/tail_subtractor.sv:269: u_core.u_channel_x.u_subtractor.fit_sample is never reset
           note: survivor 22 (all): rtl/churubusco.sv:161: scan_out[7] stuck at 0 in ...
           note: survivor 103 (control): rtl/tail_subtractor.sv:57: the value after 'end else if (flush) begin' stuck at 1, ...

Mutants 1 and 100 are caught by the overflow run. Both were also applied by hand to a copy of the
RTL that changes only the reference channel's FIFO, and the overflow run failed on each copy in the
simulator while it passes on the original. Mutant 1 advances the read pointer with bit 3 inverted.
While the FIFO holds fewer entries than the synchronizer lags, the reader still takes the right
entries, so it shows only after the FIFO has filled with ``clk`` stopped. In the simulator it
failed the pattern with all three channels enabled and ``clk`` stopped for 31 and 32 periods (the
chip stayed busy and sent 6 and 7 records), and in sign-off's run it failed the same test. Mutant
100 keeps the overflow pulse high from the first odd number of overflows to the next flush, so the
last four records of the train carry the FIFO overflow flag.

Mutants 3, 22 and 103 change nothing that the specification lets a test observe, as argued below,
so they are answered by a proof and not by a test. ``scripts/mutant_proofs.sh`` copies the RTL,
applies each mutation with a sed script held in the script, and builds a miter of the original and
the mutated unit. Both start from zeros, every clock and reset is a free input, and instances of
the boxed modules become shared ports, whose inputs the miter also compares. The SRAM macro, pads,
reset muxes and clock muxes are only ever inside boxed modules. ABC's ``dprove`` then decides the
miter. The script fails on a difference, on an undecided proof, on a time-out (900 s) and on a
mutation that does not apply. ``--check`` proves mutant 93 (a flush sets ``result_valid``), which
the bench catches, and the script must then fail::

   check_93: NOT equivalent, Output 0 of miter ".../check_93/miter" was asserted in frame 1.
   mutant proofs: the check mutant is told apart, as it must be

Mutant 22 ties scan output 7 to 0 in the test-mode result mux. In the RTL every scan output buffer
has its input tied low until the chains are stitched in the layout, so the mux sees 0 either way.
The proof on ``churubusco`` with ``bpm_core`` and the pads boxed is combinational and holds::

   mutant_22: equivalent, UNSATISFIABLE  Time =     0.01 sec

Mutant 3 leaves the subtractor's fitted sample without reset. The fitter reads that register only
when ``fit_valid`` is set, and ``fit_valid`` rises one cycle after the register is loaded. In test
mode the partial products take it every cycle, but the weights, which load with it, are then still
at their reset value of zero. The proof on ``bpm_channel`` keeps the subtractor and the fitter and
boxes the FIFO, coefficient memory, window control and tail updater.

Mutant 103 sets ``marker0`` of the X subtractor during a flush. That register only enables the
tail product registers one and two edges later, which then load P * T with P already cleared. The
product held there is read only by the phasor update, and every update is preceded by the marker
sample, which reloads it. The proof on ``bpm_channel`` keeps the window control, subtractor and
tail updater.

======= =========================================== ============================================
mutant  change                                      outcome
======= =========================================== ============================================
1       reference FIFO read pointer, bit 3 inverted caught by ``+test=overflow``
3       X ``fit_sample`` never reset                not decided, ``Networks are UNDECIDED``
                                                    after 424 s
22      ``scan_out[7]`` stuck at 0                  proved equivalent, ``mutant_22``
100     reference ``overflow_toggle_seen`` stuck 0  caught by ``+test=overflow``
103     X ``marker0`` set by a flush                not decided, ``Networks are UNDECIDED``
                                                    after 394 s
======= =========================================== ============================================

Mutants 3 and 103 are therefore still open, and the script fails on them as it must. Both miters
hold the channel's multipliers. For 103 the miter has 1,514 flip-flops, and ``dprove`` found no
counterexample in 9 frames before it gave up. PDR alone, after signal correspondence had left
1,086 flip-flops, was still in its second frame after 10 minutes. No test was written for either
mutant, because by the arguments above no input sequence carries the change to the ports. A proof
of either would need a smaller unit or invariants that tie the control state to the differing
registers (for 3, that the fitted samples differ only while the weights are zero).

The proofs of 3 and 103 and the check were run before the prover was moved into each proof's own
folder, and mutant 22 after it. The script as committed has not been run end to end.

The lock, design, bench, coverage and mutants checks were run again with the bench unchanged
(``build/mutants_final``). The bench and coverage passed, and the mutants check caught 28 of the
30 drawn over all modules (26 needed) and 19 of the 20 in control logic (14 needed), with 3, 22
and 103 left as survivors. Sign-off's own analysis does not read the proofs.

Release 1.1
-----------

With the channels' activity gating the draw changed. The sign-off run of release run r3 caught 27
of the 30 mutants drawn over all modules (26 needed) and 18 of the 20 in control logic (14
needed), with the locked bench and the gating bench together. Mutants 3, 22 and 103 survive as
before. Mutant 1 is now a different change, and mutant 105 is new:

======= =========================================== ============================================
mutant  change                                      outcome
======= =========================================== ============================================
1       reference FIFO's ``write_pending`` never    survives every run; a miter of
        reset                                       ``bpm_channel`` with free clocks and resets
                                                    tells it apart in 11 s; open
105     ``fit_busy`` stuck at 1 in the reference    survives sign-off's runs; caught by the gate
        channel's ``core_active``                   probe of ``make test``
======= =========================================== ============================================

Mutant 105 holds the reference channel's ``clk`` branch open whenever the channel is enabled.
That changes power and no port, so no run of sign-off's benches can see it. The gating bench's
RTL runs in ``make test`` define ``GATING_PROBE``, which reads the gate enables through the
hierarchy, and on a copy of the RTL with the mutation the runs ``close``, ``quiet``, ``access``
and ``resets`` fail 4, 4, 10 and 6 of the probe's checks. The probe is compiled out for the
netlists and for sign-off, so sign-off counts the mutant as a survivor.

Mutant 1 leaves the write side's pending flag without reset. From reset the flag is written on
the first edge of the channel's ``sample_clk`` branch, and a capture reset comes with a flush of
the read side, which brings the read pointer back to the write side's, so the flag falls again
within a few edges. Every bench run, the gating bench with its probe (``close``, ``quiet``,
``access``, ``resets``) and the wake comparison pass on a copy of the RTL with the mutation. The
miter of ``scripts/mutant_proofs.sh`` with the FIFO unboxed found a difference in 11 s
(``Networks are NOT EQUIVALENT``), but it lets the ``sample_clk`` reset and the flush act
independently, which the chip never does, and its counterexample was not traced. No test catches
the mutant and no proof was added, so it stays open.

Release 1.2
-----------

The draw of release 1.1 stands, because the RTL has not changed. Two benches changed around it:
the gating bench reads the channels' gate enables through probes bound to the kit's clock gate
cells (``tests/cell_probe.sv``), and the reset bench is a new extra bench whose runs check the
``sample_clk`` gates after every ``rst_n`` in the same way. The cells keep their names in the flat
copy that sign-off mutates, where the RTL probe of the gating bench (``GATING_PROBE``) did not
resolve. A run of the coverage and mutants checks on a copy of the configuration at commit
c5f346b (``build/so_probe/cm``) caught 28 of 30 mutants drawn over all modules and 19 of 20 in
control logic::

   1,all,caught,"reset_tb.test=overflow,seed=2",rtl/sample_fifo.sv:138: u_core.u_channel_ref.u_fifo.write_pending is never reset
   105,control,caught,gating_tb.test=enables,"rtl/bpm_channel.sv:62: u_core.u_channel_ref.u_window.fit_busy stuck at 1 in ...

Mutant 105 opens the reference channel's ``clk`` gate whenever the channel is enabled, and the
gating bench's checks of closed gates now see it in sign-off's runs. Mutant 1 leaves the
reference FIFO's pending flag at its value through a reset in mid-traffic, so the channel's
``sample_clk`` branch opens once when its enable synchronizer releases, with no marker since the
reset. The reset bench's check of the ``sample_clk`` gates after ``rst_n`` fails on that opening
in ``rst_traffic``, ``overflow`` and ``together``. Mutants 3, 22 and 103 survive as before, and
their proofs were not run again.
