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
applies each mutation with a sed script (now one file a mutant in ``scripts/mutations/``), and
builds a miter of the original and the mutated unit. Both start from zeros, every clock and reset
is a free input, and instances of the boxed modules become shared ports, whose inputs the miter
also compares. The SRAM macro, pads, reset muxes and clock muxes are only ever inside boxed
modules. ABC's ``dprove`` then decides the miter. The script fails on a difference, on an undecided
proof, on a time-out (900 s) and on a mutation that does not apply. ``--check`` proves mutant 93 (a
flush sets ``result_valid``), which the bench catches, and the script must then fail::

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

Proofs of mutants 3 and 103
---------------------------

The script as committed (at 06bdf7f) ran end to end without a change, so nothing had to be fixed
to make it run. ``scripts/mutant_proofs.sh build/mutant_proofs_e2e/main`` took 14 min 10 s and
failed on mutant 103 alone, and ``--check`` took 7 s::

   mutant_3: equivalent, Networks are equivalent.  Time =   125.40 sec
   mutant_22: equivalent, UNSATISFIABLE  Time =     0.01 sec
   mutant_103: not decided, see .../mutant_103/proof.log
   mutant proofs: FAIL

   check_93: NOT equivalent, Output 0 of miter "miter" was asserted in frame 1. Time =     0.01 sec

The miter of mutant 3 is therefore decided as committed, where the earlier run had ended
undecided after 424 s. For mutant 103 ``dprove`` reduced the miter to 736 flip-flops and its PDR
stage reached its own limit of 60 s in frame 5, so the miter stayed undecided after 706 s.

Both mutants now have a second proof in which every register of the unit is compared, not only
its ports. With miter options the script exposes each flip-flop and latch of both copies, and
``scripts/mutant_miter.py`` writes a miter that compares all of them but the registers listed as
loose. Invariants over the two copies are further outputs of that miter, so they are proved in the
same run as the comparison. In the mutant each compared register is also cut, so that the logic
reading it takes the original's register. The mutant's own register is still compared in every
cycle, so the cut model runs exactly as the two designs do up to the first cycle in which a
compared register differs, and the miter fails in that cycle. This leaves a single copy of the
multipliers for the prover. Loose registers are read from the mutant's own copy. The boxed modules
are treated as before: their outputs are shared free inputs and their inputs are compared, which
is sound because the same module given equal inputs from the same start gives equal outputs.

The proof of mutant 3 keeps the subtractor and fitter and boxes the FIFO, coefficient memory,
window control and tail updater. ``u_subtractor.fit_sample`` is loose, under the invariant that
it differs only while the weight registers of both copies are zero::

   E(u_subtractor.fit_sample) || (G(u_fitter.weight) == 0 && M(u_fitter.weight) == 0)

It has no environment constraint. ``dprove`` decides it.

The proof of mutant 103 keeps the window control, subtractor and tail updater and boxes the FIFO,
coefficient memory and fitter. The marker bits, the stage 1 and stage 2 product registers
(``low_re``, ``high_re``, ``low_im``, ``high_im``, ``product_re``, ``product_im``) and the latches
of the four gates that these bits enable are loose. Its environment is constrained as follows.

============================ ======================= =============================================
input                        constraint              reason
============================ ======================= =============================================
``test_mode``, ``scan_en``   held at 0               functional mode. Both pins are tied low on the
                                                     board, and the specification has no mode with
                                                     either high alone
``flush``                    ``flush & clk_rst_n``   the flush register in ``reset_control`` is
                                                     cleared by ``clk_rst_n``, so no flush reaches
                                                     a channel during that reset
============================ ======================= =============================================

Every other input, ``sample_rst_n`` among them, stays free. The invariants are those of the
script (``invariant_103``):

== ===========================================================================================
1  the mutant's ``marker0`` and ``marker1`` are set wherever the original's are
2  ``fit1`` set: the stage 1 real registers are equal
3  ``fit2`` set: ``product_re`` is equal
4  the original's ``marker1`` set: all stage 1 registers are equal
5  ``update_sum`` set: all stage 1 and stage 2 registers are equal
6  ``update_write`` set: both stage 2 registers are equal
7  ``update_start`` set: ``marker1`` is equal, and either a marker is in stage 1 or
   ``product_im`` is equal and ``product_re`` is equal or about to be reloaded by ``fit1``
8  a window closed by a marker and pending: both marker bits are equal, and the marker is still in
   flight or both stage 2 registers are equal
9  ``datapath_enable`` is set while the window is open, in its second drop or later, pending or
   starting an update
10 a ``marker0`` that only the mutant holds: nothing pending, no update under way, and the window
   idle or at most in its second drop (third drop for ``marker1``)
== ===========================================================================================

Invariant 10 is two outputs of the miter, one for each marker bit, so the miter has twelve. The
proof is a k-induction in ABC: ``bmc3`` finds no failure in the first 12 frames from the start of
zeros, and ``ind`` proves the step, which held with 2 frames. The same miter given to
``yosys-smtbmc`` with Yices also passed, with an induction of 4 steps (4 s) and a base of 12
steps (5 s).

The script now runs ``mutant_3``, ``mutant_3_invariant``, ``mutant_22`` and
``mutant_103_invariant``. The miter of 103 with outputs alone is no longer run, because it stays
undecided and has no environment constraint. ``--check`` requires a counterexample, and not an
undecided proof, for each of two check mutants: mutant 93 as before, and mutant 3 under its
invariant with ``fit_sample`` compared outright, which a reset after a load tells apart.
``scripts/mutant_proofs.sh build/mutant_proofs`` passed in 5 min 1 s, and ``--check`` failed as it
must in 36 s.

======================== ================================ ================================ =======
proof                    environment                      result                           time
======================== ================================ ================================ =======
``mutant_3``             none                             equivalent, ``dprove``           163 s
``mutant_3_invariant``   none                             equivalent, ``dprove``           124 s
``mutant_22``            none                             equivalent                       1 s
``mutant_103_invariant`` the two constraints above        equivalent, 12 frames and step   13 s
``check_93``             none                             counterexample in frame 1        6 s
``check_3``              none                             counterexample in frame 7        30 s
======================== ================================ ================================ =======

Two checks were made by hand on the miter of 103 to see that the proof is not vacuous. With
``marker0`` compared, ``dprove`` tells the designs apart in frame 1. With ``product_re`` compared,
``ind`` no longer proves the step.

Two variants were also run outside the script. Without the ``flush`` constraint the proof of 103
still holds (no failure in 34 frames, step in 2 frames). With ``test_mode`` and ``scan_en`` free,
``bmc3`` found no failure in 24 frames (600 s), but the step does not hold within 10 frames, so
that case is undecided. By the RTL, ``scan_en`` raised alone after a flush opens the gate of
``fit_sample``, which would then load ``sample2 - tail`` from a ``product_re`` that the mutant has
reloaded after the flush and the original has not. Whether that reaches a port was not traced. No
counterexample that the chip can reach was found for either mutant.

What stays open is mutant 103 outside functional mode, that is with ``test_mode`` or ``scan_en``
changed without a reset. Every proof starts from zeros, as before, with each clock and reset free
afterwards, and runs at ``M = 1``, the chip's value.

Release 1.3
-----------

The assertion ``miso_stable_after_change`` in ``spi_port`` now waits for the first reset, and
sign-off's draw did not move. The whole sign-off of release run r5 (``runs/release_1_3.rst``)
caught 28 of 30 mutants over all modules and 19 of 20 in control logic with the extra benches,
and left 3, 22 and 103 alive as before. The released bench alone, which is what binds at a
release, caught 26 of 30 (86.7%, bar 85%) and 18 of 20 (90.0%, bar 70%). ``make mutant-proofs``
on commit 91038d1 passed in 5 min 15 s (``mutant_3`` 168 s, ``mutant_3_invariant`` 127 s,
``mutant_22`` 1 s, ``mutant_103_invariant`` 16 s), and ``--check`` told both check mutants
apart and failed as it must.

Mutants in the equivalence checker
----------------------------------

The equivalence checker of the flow, which proves the netlist against the RTL in ``make equiv``,
was given mutants 3, 22 and 103 and the check mutant 93. ``tools/mutant_equiv.sh`` applies the
same sed script as ``scripts/mutant_proofs.sh`` to a copy of the RTL, synthesizes the mutated
design, and proves the netlist against the reference of the original RTL. Both designs start from
a reset, with ``clk`` and ``sample_clk`` listed as clocks and the glitch rule off. Each proof has a
budget of 900 s. The sed scripts now lie in ``scripts/mutations/``, one file a mutant, and the
first line of each names the file that it changes.

Mutant 22 was run on the chip. Mutants 3 and 103 and the check mutant were run on the chip first
and then on ``bpm_channel`` at ``M = 1``. On the chip a sed script changes the subtractor or window
control of all three channels, because they share the module, while on the channel it changes one,
as sign-off's mutant does. The chip starts with ``rst_n`` low for four cycles, and the channel with
``clk_rst_n`` and ``sample_rst_n`` low. Every input is free after that, but those held below.

============ ============ ========================== ======================================= =======
mutant       unit         held inputs                result                                  time
============ ============ ========================== ======================================= =======
22           chip         none                       equivalent (exit 0)                     19 s
3            chip         none                       no answer (exit 2)                      633 s
103          chip         ``test_mode``, ``scan_en`` no answer (exit 2)                      632 s
93 (check)   chip         none                       no answer (exit 2)                      899 s
3            channel      none                       no answer (exit 2)                      620 s
103          channel      ``test_mode``, ``scan_en`` no answer (exit 2)                      623 s
93 (check)   channel      none                       not equivalent (exit 1)                 12 s
============ ============ ========================== ======================================= =======

Times run from synthesis to the verdict. ``test_mode`` and ``scan_en`` are held at 0 for mutant 103
alone, which is the functional mode of the miter of 103 (table in Proofs of mutants 3 and 103). On
the chip the flush stays inside ``clk_rst_n`` by construction. On the channel ``flush`` is left
free, which admits more runs than the miter's constraint, and the miter also held without that
constraint. Mutants 3 and 22 hold no input, as in their miters.

The runs used the RTL of commit bc2802d. The chip run of mutant 3 and the run of
``make mutant-proofs`` below also read an uncommitted change of ``capture_port`` that was in the
checkout (converter bits held at zero while a channel is disabled), in the reference and the
mutant alike. ``capture_port`` lies outside ``bpm_channel``, so the channel runs did not see it,
and the checker's proof of mutant 22 was repeated on a clean export of the commit (equivalent,
24 s).

Mutant 22 is proved in 19 s::

   mutant_22: equivalent (19 s), Verdict: EQUIVALENT (exit 0): the Lean checker accepted the
   certificate of mode reset, with registers free (not paired one to one), assuming the run starts
   from a reset, no tick of any clock counted: rst_n=0; golden_x: dont_care ...

Mutants 3 and 103 end without an answer, on the chip and on the channel alike, when the search for
a relation between the registers has used its share of the budget. No counterexample was found::

   mutant_3: no answer (exit 2, 620 s), Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search
   for a relation used up its share at 617 s; no-proof no relation between the registers was found
   mutant_103: no answer (exit 2, 623 s), Verdict: INCONCLUSIVE (exit 2): budget-exhausted the
   search for a relation used up its share at 621 s; no-proof no relation between the registers was
   found

For mutant 103 on the channel the checker points at the register that the mutation changes, and
finds no run in which the designs part::

   diagnosis: suspect: u_subtractor.marker0$_DFF_PN0_ (sg13g2_dfrbpq_1) net at its data, should be
   the complement of the golden's _310_; a change here can mend all
   diagnosis: no trace: no run was found that reaches a case in which the designs part

For mutant 3 it names the clear pins of the 17 ``fit_sample`` bits, which the mutant ties off.
Listing what stays open on the two channel jobs (about 65 s each) shows the cause. Under the
relation that the register names give, the induction step fails for 49 of 4,331 goals of mutant 3
and 16 of mutant 103, each time in a state that no run reaches, and the checker asks for
invariants among its hints. These are the
invariants of the miters (``invariant_3`` and ``invariant_103`` in ``scripts/mutant_proofs.sh``).
No hint was written, because the reference names its registers by number and the form of the hints
is given in pages of the checker that are not installed on the build machine.

On the chip the check mutant also ended without an answer. The checker saw a difference only in a
run whose clocks do not tick in step at first, and a flush on the chip follows a register write
over SPI. On the channel it finds the difference on ``result_valid`` in 12 s::

   check_93: NOT equivalent (12 s), Verdict: NOT-EQUIVALENT (exit 1)

The answers are therefore as follows.

======= ==========================================================================================
mutant  answer
======= ==========================================================================================
3       the miters ``mutant_3`` and ``mutant_3_invariant``, because the checker gives no answer
22      the checker's proof on the chip; the miter ``mutant_22`` is kept as a second opinion
103     the miter ``mutant_103_invariant`` in the functional mode, because the checker gives no
        answer
======= ==========================================================================================

``scripts/mutant_proofs.sh`` runs the checker's proof of mutant 22 beside the miters, and
``--check`` now requires three check mutants to be told apart: mutant 93 and mutant 3 in the
miters as before, and mutant 93 on the channel in the checker. ``make mutant-proofs`` passed in
4 min 59 s (``mutant_3`` 152 s, ``mutant_3_invariant`` 111 s, the checker's ``mutant_22`` 21 s,
the miter ``mutant_22`` 1 s, ``mutant_103_invariant`` 12 s). ``--check`` told the three check
mutants apart and failed as it must, in 46 s.

What stays open is a proof of mutants 3 and 103 in the checker, which needs the invariants of the
miters written as its hints. The chip runs of 3 and 103 change all three channels at once, so only
the channel runs match sign-off's mutants, and neither of those was decided.
