r37: proofs that the two surviving mutants change no output
===========================================================

Sign-off's mutant check has left the same two survivors since run r31:
mutant 16, the clock of the write gate of one coefficient word of the
search inverted (``u_chien.g_low[5].u_word.u_write_gate``), and mutant
107, ``u_correct.ch_start`` never reset. Its own proof of each ends
undecided, and run r31 answered them by reasoning only. This run replaces
that reasoning by proofs of the project's own (``tests/formal/``), with
Yosys, SymbiYosys, ABC's PDR and Yices. No RTL changed.

What ran
--------

``make check-mutant-proofs`` (``tests/formal/run_all.sh build/formal 6``)
on a clean clone of commit d4cdccd, six runs at a time, on an otherwise
idle machine:

.. code-block:: text

   formal mutant107_words: passed in 2 s
   formal mutant107_hold_correct: passed in 4 s
   formal mutant107_correct: passed in 4 s
   formal mutant16_word: passed in 5 s
   formal handshake: passed in 5 s
   formal bad_word_env_load_with_write: passed in 2 s
   formal bad_word_env_load_after_reset: passed in 1 s
   formal bad_handshake_early_start: passed in 3 s
   formal bad_correct_pair_start_equal: passed in 3 s
   formal bad_correct_pair_count_zero: passed in 2 s
   formal bad_correct_pair_ready_high: passed in 3 s
   formal bad_word_reload_late_extra: passed in 2 s
   formal bad_solver_handoff_going_on: passed in 8 s
   formal bad_chien_pair_late_extra: passed in 18 s
   formal bad_chien_pair_outputs_valid: passed in 19 s
   formal mutant107_chien_outputs: passed in 29 s
   formal solver_handoff: passed in 57 s
   formal mutant107_chien_lemmas: passed in 1918 s
   18 passed, 0 failed, 0 skipped

A line of a bad input (``bad_*``) passes when the prover finds its
counterexample. In all 1,920 s, most of it the lemmas of the search proof
(1,914 s in the prover). An earlier run, on commit
20ed37b, before the sequencer harness took ch_ready from a reset register
and the solver harness drove set_free high in reset, passed 17 of 17 in
1,131 s, the lemmas in 1,120 s. ``chien_pair.sv`` changed only in its
comments between the two; why the prover took 70%
longer here is not known. ``run_all.sh`` gives the lemmas 3,600 s.

Every proof starts from zeros, with clk and reset_n free inputs, so that
the reset may rise or fall in any phase of the clock, and test_enable low.
What each harness assumes and proves is in ``tests/formal/README.rst``.

What the proofs found
---------------------

- **Mutant 16, a case that the reasoning of run r31 missed.** The first
  harness of the word let a load come after a reset with no write since.
  The prover found a counterexample at step 8: a reset that falls in the
  low phase of a write cycle cancels the original's write, which would
  come at the next rising edge, but not the mutant's, which came at the
  falling edge before. The word then holds different data. It changes no
  output because the set handshake (``handshake.sv``) allows a load only
  after all 28 words have been written on rising edges since the reset.
  That harness is kept as the bad input ``word_env_load_after_reset.sed``.
- **The handshake needs the solver's rule after the last word.** The
  first handshake harness failed on a burst that started again in the
  cycle after the word marked last. ``solver_handoff.sv`` proves that the solver never writes in that cycle,
  and the rule went into the handshake.
- **Mutant 107 differs only before the first edge after a reset.** On the
  sequencer (``correct_pair.sv``) every output but ch_start is equal, and
  ch_start differs only until the first rising edge with reset_n high
  after reset_n falls. Both readings of a lost reset were proved: the
  register that loads start_drain on every edge (sign-off's) and the one
  that holds its value in reset.
- **The search absorbs it.** ``chien_pair.sv`` proves that such an early
  ch_start changes no output of the search: it loads only the words and
  shared terms, which the original's first ch_start after the reset loads
  again before any step reads them.

Gaps closed in the harnesses
----------------------------

Reading the harnesses after the first run found two gaps, both closed
before the run above:

- ``solver_handoff.sv`` drove set_free through a register that the reset
  clears, where rsd_chien drives it as !ch_ready, high in reset; the
  proof did not cover the first edge after a reset. It now models
  set_free as rsd_chien does.
- ``correct_pair.sv`` took ch_ready free, so it did not show that the
  original's ch_start stays low on the first edge after a reset, which
  ``chien_pair.sv`` takes as a rule. ch_ready now comes from a register
  that the reset clears, as rsd_chien's does, and the harness proves that
  ch_start rises only on a later edge; ``correct_pair_ready_high.sed`` is
  its bad input.

Attempts that had no answer
---------------------------

- The search and the sequencer as one miter (``drain_pair.sv``), for
  either mutant, and with only its data-free outputs
  (``drain_control.sv``): PDR had no answer, the latter for mutant 107
  after 15 minutes at frame 321.
- The sequencer pair with the two searches inside, for mutant 107: PDR
  had no answer after 20 minutes at frame 421. Taking the search out
  (``correct_pair.sv``, all inputs free) and adding the sequencer's
  registers as invariants closed it in seconds.
- The search pair with every assertion at once: PDR proved 49 of 52 in 25
  minutes and had no answer for the last register of each division lane
  and ch_err. Induction over 4 steps had no answer after 10 minutes, and
  over 8 steps, with fewer invariants, failed its inductive step. These
  three are the same logic on both sides behind registers proved equal.
  Splitting the proof (lemmas by PDR, then those three by 2-step induction
  with the lemmas assumed) closed it.
- The team's equivalence tool, on the synthesized search and sequencer
  of mutant 107 against the original's reference, gave no answer in four
  jobs of 10 minutes, in two modes with and without a named reset
  (``tools/logs/mutant107_equivalence.txt``).
- ``solver_handoff_last_word.sed``, a bad input that needs a whole solve
  before its counterexample, had no answer after 20 minutes; the bad
  input that CI runs (``solver_handoff_going_on.sed``) fails at once.

Not covered
-----------

- test_enable high, as in shift mode: the write gate is then open, and
  mutant 16 would clock the word on the other edge. Sign-off's check holds
  that input low, and so do these proofs.
- The proofs cover the search (rsd_chien), the sequencer (rsd_correct),
  and for mutant 16 the solver's handoff; the rest of the design sees only
  their outputs, which the proofs show equal.
- Sign-off still counts both as survivors: its own proof is undecided, and
  its bars (29 of 30 and 19 of 20 in run r36) are met with them.
