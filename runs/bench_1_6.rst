Release 1.6 bench
=================

This release splits the delay lines of FFT stages 3, 4 and 5 into two-word
lines that take turns under their own clock gates. The function at the ports
is unchanged. The release's RTL is that of commit c5fd252, and every run below
used the locked bench and cases. A run is named by the output folder that its
sign-off command was given.

Mutants and coverage on the two-word lines
------------------------------------------

The first form of the lines wrote every word into the one array
``delay_q``, under the stage clock and under each line clock (commits e1feec3
and 931457a). The three draws on it (``so_d1``, ``so_d2``, ``so_d3``) gave
27, 0, 3 / 19, 0, 1, then 25, 0, 5 / 17, 0, 3 for seeds 2 and 3, below the
bar of 26 of 30. The reason was not the bench. The sign-off's RTL reading
keeps an array written under several clocks as a memory::

    Not mapping memory \u_fft.u_stage3.delay_q in module \proof (write clock 2 is incompatible with other clocks).
    Line 230487: Cannot find the model for subcircuit $mem_v2.

so the mutant check's prover could prove no survivor equivalent and set none
aside, and the sign-off's RTL check stopped on the same memory cell in the
first record run of the release. The same array needed a lint waiver. The
lines now hold their words in registers of their own (commit c5fd252), and
the draws were run again on that RTL, which is the release's.

Each draw ran with ``signoff run signoff/vireo_rpu_f144.toml --only
lock,design,bench,mutants -j 3`` (runs ``mut16/d1``, ``mut16/d2`` with
``--seed 2``, ``mut16/d3`` with ``--seed 3``), and coverage once with
``--only lock,design,bench,coverage`` (``mut16/cov``), in the main checkout
of commit c5fd252's RTL, with the lock check (LOCK PASS, 0 of 134 locked files
missing or changed). Caught, set aside and survived are given as all (of 30)
and control (of 20). Mutants proved equivalent and replaced are not counted.
The bars are 26 of 30 (85%) and 14 of 20 (70%).

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 16

   * - Draw
     - Release 1.3, after
     - Release 1.6
     - Bar
   * - Default
     - 28, 1, 2 / 19, 0, 1
     - 28, 1, 2 / 19, 0, 1
     - met
   * - Seed 2
     - 29, 2, 1 / 19, 0, 1
     - 29, 2, 1 / 18, 0, 2 (3 and 1 proved equivalent)
     - met
   * - Seed 3
     - 26, 1, 4 / 18, 1, 2
     - 26, 1, 4 / 18, 1, 2 (1 proved equivalent)
     - met

Coverage is 98.511% of lines (1,125 of 1,142) against release 1.5's 98.486%,
and 98.12% of branches (522 of 532). Every line and branch of the new lines
is covered, and the uncovered list is release 1.5's.

Survivors and answers
~~~~~~~~~~~~~~~~~~~~~

Every survivor but one is a survivor of release 1.3's record, whose answers
stand (run record Release 1.3 bench, section Mutants): 13, 23 and 108 in the
default draw, 7 and 91 in seed 2, and 11, 14, 22, 31, 102 and 109 in seed 3.
Survivor 91 (``matched`` not cleared at a reverse record) stays open, as
there. The new one, 107 of seed 2, lies in the new code.

.. list-table::
   :header-rows: 1
   :widths: 7 8 37 48

   * - Draw
     - Number
     - Mutation
     - Answer
   * - 2
     - 107
     - ``fft_stage.sv:108`` ``u_stage4.active.ring.select_q`` never reset
     - Test: the FFT stage testbench in the four-state simulator (below).
       Argument for two states: the lines deliver every word written since a
       reset in the same order from any select value.

Four mutants of the draws lie in the lines, and the locked bench caught the
other three: ``u_stage5``'s ``line_gate[0].head_q[9]`` inverted (default
draw), ``u_stage4``'s ``line_gate[3].head_q[14]`` stuck at 0 and bit 1 of
``u_stage5``'s select after its wrap inverted (seed 3). Mutant 4 of seed 2,
in stage 8's counter, was proved equivalent.

Survivor 107 and the FFT stage testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The locked bench cannot change, so the answer is a unit testbench,
``tests/unit/fft/tb_fft_stage.sv``, run by ``make test`` (``tests/unit``,
Unit tests). It places every register stage of one record length beside a
shift line of the same depth, which shifts in the stage's own feedback word
at each step, and compares ``delay_q[0]`` with it at every falling edge,
in stalls as well. Steps,
stalls and resets come at random, and only words written since the last
reset are compared. At 256, 512 and 1,024 points from a random start, and at
256 points in the four-state simulator, every stage passed with no mismatch.

The fault case ``tests/cases/fft_stage/select_never_reset.patch`` is the
drawn form of 107: ``u_stage4``'s select without its reset, stages 3 and 5
unchanged. In four states the select never leaves the unknown state, and the
run fails in stage 4 alone. From the ``fft_stage_fault`` run of ``make
test`` (``build/unit/fft_stage_fault/run.log``, 100,000 cycles)::

    tb_fft_stage: ERROR stage 4 cycle 38: delay_q[0] XXXx0xX, shift line 6845047
    tb_fft_stage: stage 3, two-word lines of 32 words, 57321 words compared, 0 mismatches
    tb_fft_stage: stage 4, two-word lines of 16 words, 28851 words compared, 49857 mismatches
    tb_fft_stage: stage 5, two-word lines of 8 words, 58147 words compared, 0 mismatches
    tb_fft_stage: stage 6, shift line of 4 words, 58288 words compared, 0 mismatches
    tb_fft_stage: stage 7, shift line of 2 words, 58357 words compared, 0 mismatches

The ``fft_stage_fault`` run passes only when the copy fails in stage 4 and in
no other stage. It was seen to fail twice on purpose: with a patch that
changes only a comment ("the patched copy passed") and with the select reset
taken off all three ring stages ("a stage other than 4 failed", stages 3, 4
and 5 all mismatching).

In two states the same copy passes, from a start of zeros and from random
starts with seeds 1 to 3 (runs by hand at 256 points). A word that enters the feedback word (``delay_q[1]`` in a stage of lines) at one
step reaches ``delay_q[0]`` DEPTH-1 steps later whichever line the select points at, so
the reset of ``select_q`` decides only the order of words written before the
reset. The one exception is the unused select code 7 of stage 4 (seven lines
on three bits), which a start without reset can hold. The select then steps
once with no line selected, which drops the word in the feedback word and
delays the words in the lines by one step. It then wraps to 0. In both cases
only words from before the reset are affected, and they reach only the first
two FFT records after a reset or a start, which the power unit discards
(``discard_count``). Whether a spectrum readback during those two records can
show them at the ports was not examined, so this is an argument for the
reported records and not a proof. Sign-off runs only benches of the top, so
the unit testbench does not count toward the draws.

The coverage figures are in the table's section above. The 17 uncovered
lines and 10 uncovered branches lie in ``farrow.sv``, ``fft_twiddle_rom.sv``,
``pair.sv``, ``peak.sv`` and ``tracker_loop.sv``, as in release 1.5.

Not run or open
---------------

* Survivor 107 is caught only in four states. In two states it is argued,
  and the argument leaves open whether a spectrum readback can show the
  discarded records.
* The FFT stage testbench compares ``delay_q[0]`` only. It does not compare
  ``data_out`` or the butterfly and multiplier paths, which the FFT bench
  covers.
* The four-state runs at 512 and 1,024 points were made by hand on the first
  form of the lines (both passed). ``make test`` runs four states at 256
  points only.
* The draws on the first form of the lines are given for the cause only. The
  draws on the release's RTL are the table's.
* Gate-level simulation, the own checks and the flow are in the run record
  Release 1.6, not here.
