Release 1.6 bench
=================

This release splits the delay lines of FFT stages 3, 4 and 5 into two-word
lines that take turns under their own clock gates (commits e1feec3 and
931457a). The function at the ports is unchanged. The RTL is frozen at commit
ca4bbcb, and every run below used that RTL with the locked bench and cases. A
run is named by the output folder that its sign-off command was given.

Mutants and coverage on the two-word lines
------------------------------------------

The three draws ran one after the other with ``signoff run
signoff/vireo_rpu_f144.toml --only lock,design,bench,mutants -j 4`` (runs
``so_d1``, ``so_d2`` with ``--seed 2``, ``so_d3`` with ``--seed 3``), and
coverage once with ``--only lock,design,bench,coverage`` (run ``so_cov``).
Each draw took about a minute. The lock check reported N/A in all four,
because the checkout that they ran in has no locked copy beside it.
``signoff lock`` in the main checkout of the same commit gave LOCK PASS (0 of
134 locked files missing or changed), and this branch changes no locked file.

To find what the new RTL changed, the same three draws and the coverage run
were repeated on a copy of the project with release 1.5's
``rtl/fft_stage.sv`` (from commit 1d39a92) and nothing else changed (runs
``so_old_d1``, ``so_old_d2``, ``so_old_d3``, ``so_old_cov``, without the lock
check). Caught, set aside and survived are given as all (of 30) and control
(of 20). Mutants proved equivalent and replaced are not counted. The bars are
26 of 30 (85%) and 14 of 20 (70%).

.. list-table::
   :header-rows: 1
   :widths: 16 24 24 24 12

   * - Draw
     - Release 1.3, after
     - Frozen RTL
     - Release 1.5's stage
     - Bar
   * - Default
     - 28, 1, 2 / 19, 0, 1
     - 27, 0, 3 / 19, 0, 1
     - 28, 1, 2 / 19, 0, 1
     - met
   * - Seed 2
     - 29, 2, 1 / 19, 0, 1
     - 25, 0, 5 / 17, 0, 3
     - 29, 2, 1 / 19, 0, 1
     - **missed**
   * - Seed 3
     - 26, 1, 4 / 18, 1, 2
     - 25, 0, 5 / 17, 0, 3
     - 26, 1, 4 / 18, 1, 2
     - **missed**

On the frozen RTL, seeds 2 and 3 miss the bar of 26 of 30 by one mutant each,
and sign-off gave SIGNOFF FAIL for both::

    FAIL  mutants      1 of 2 items passed, 55 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
            note: survivors were not tried for equivalence: the design has a loop or a cell that the prover cannot model
            note: survivors were not tried for differences that no output uses: the design has a cell that cannot be modelled, $mem_v2

With release 1.5's stage, every draw gives release 1.3's figures again, so
the drop comes from the new stage alone.

Why the draws fell
~~~~~~~~~~~~~~~~~~

The ring writes the one array ``delay_q`` from processes on different
clocks: one on ``gated_clk`` for the two end words, and one for each two-word
line on its own ``line_clk``. Synthesis for the mutant check keeps such an array as a memory
and will not map it to flops, so the equivalence model cannot be read and no
survivor is tried for equivalence or set aside. From ``so_d2``'s
``proofs/proof.log`` and ``proofs/proof_model.log``::

    Not mapping memory \u_fft.u_stage3.delay_q in module \proof (write clock 2 is incompatible with other clocks).
    Not mapping memory \u_fft.u_stage4.delay_q in module \proof (write clock 2 is incompatible with other clocks).
    Not mapping memory \u_fft.u_stage5.delay_q in module \proof (write clock 2 is incompatible with other clocks).
    Line 230487: Cannot find the model for subcircuit $mem_v2.

Mutants that release 1.5's RTL replaces as proved equivalent, or sets aside,
are therefore counted as survivors. No test can catch them, because they
change no output or only a memory's idle pins. The draw itself barely moved.
Apart from mutants in ``fft_stage.sv``, in the clock gate module (which now
has more instances to draw from) and those drawn to replace others, the
frozen RTL and the copy drew the same mutants.

A probe on a second copy, with ``delay_q`` declared as a packed array
(``logic [DEPTH-1:0][27:0] delay_q;``) and nothing else changed, let the
prover run again. Seed 2 then gave 29, 2, 1 / 18, 0, 2 and seed 3 gave
26, 1, 4 / 18, 1, 2, both within the bar (runs ``so_probe_d2`` and
``so_probe_d3``, bench 15 of 15 in each). The new survivor 107 was left
undecided within the prover's time. That change is not in the frozen RTL.
Its effect on register names, which the bit-slice placement and equivalence
read, was not examined.

The same array tripped the lint run of ``make test``: Verilator's
``MULTIDRIVEN`` warning for ``u_stage3``, ``u_stage4`` and ``u_stage5`` made
``lint_vireo_rpu`` fail (38 passed, 1 failed), and the four-state simulator
warns about the second writer as well. Every word of ``delay_q`` has one
driver, so the lint configuration now waives that warning for ``delay_q`` in
``fft_stage.sv`` alone, and ``make test`` passes 39 of 39 with the new unit
bench. The RTL is not changed for the draws, since a design change made to
lift a mutant count is not a test.

Survivors and answers
~~~~~~~~~~~~~~~~~~~~~

Only one survivor, 107 of seed 2, lies in the new code. The others lie in
logic that this release does not change. Release 1.3's answers are in the run
record Release 1.3 bench, section Mutants. "Proved on both copies" means that
sign-off replaced the mutant as equivalent on the copy with release 1.5's
stage and on the packed-array copy (``so_old_d2`` and ``so_probe_d2``, or
``so_old_d3`` and ``so_probe_d3``), and "set aside on both copies" the same
for its rule of idle memory pins and unused reads. No proof or set-aside
analysis ran on the frozen RTL.

.. list-table::
   :header-rows: 1
   :widths: 7 8 37 48

   * - Draw
     - Number
     - Mutation
     - Answer
   * - 1
     - 13
     - ``point_queue.sv:95`` ``count_after_take[4]`` stuck at 0 in the full
       test of ``drop``
     - Release 1.3's argued survivor. Argument unchanged.
   * - 1
     - 22
     - ``peak_list.sv:43`` ``entry_power[103]`` inverted
     - Set aside in release 1.3 and on the copy with release 1.5's stage
       (``so_old_d1``). The packed-array copy was not run on this draw.
   * - 1
     - 23
     - ``sram_1p_256x16.sv:20`` read enable also during a window table write
     - Release 1.3's argued survivor. Argument unchanged.
   * - 1
     - 108
     - ``pair.sv:225`` ``match_index`` written for an unpaired forward peak
     - Release 1.3's argued survivor. Argument unchanged.
   * - 2
     - 4
     - ``fft_stage.sv:77`` bit 6 of ``count_q + 1`` inverted in ``u_stage8``
     - Proved on both copies. Stage 8 is the last stage at 256 points, where
       ``DEPTH_LOG2`` is 0 and no rotation or multiplier is built, so only
       ``count_q[0]`` is read. This line is release 1.5's counter, not the
       ring.
   * - 2
     - 5
     - ``peak.sv:142`` ``flight_neighbor`` never reset
     - Proved on both copies.
   * - 2
     - 7
     - ``fft_pkg.sv:21`` bit 5 inverted at the stage-2 test ``> 8191``
     - Release 1.3's argued survivor, a survivor on the copies too.
   * - 2
     - 13
     - ``resampler.sv:195`` the ``stream_valid`` term of ``control_enable``
       stuck at 1
     - Proved on both copies. The resampler's pipeline gate opens in more
       cycles.
   * - 2
     - 16
     - ``peak_divider.sv:79`` ``load`` stuck at 0 for ``quotient``
     - Set aside in release 1.3 and on both copies.
   * - 2
     - 91
     - ``pair.sv:207`` ``take_reverse`` inverted for ``matched``
     - Release 1.3's open survivor, a survivor on the copies too.
   * - 2
     - 97
     - ``pair.sv:106`` ``start`` stuck at 1 in ``unit_enable``
     - Proved on both copies. The gate of the pairing unit's control
       registers stays open.
   * - 2
     - 107
     - ``fft_stage.sv:105`` ``u_stage4.active.ring.select_q`` never reset
     - New code. Test: the FFT stage testbench in the four-state simulator
       (below). Argument for two states: the line delivers every word written
       since a reset in the same order from any select value.
   * - 3
     - 11
     - ``point_queue.sv:117`` clock enable of the queue control always on
     - Release 1.3's argued survivor. Argument unchanged.
   * - 3
     - 14
     - ``pair.sv:180`` ``group_size`` never reset
     - Release 1.3's argued survivor. Argument unchanged.
   * - 3
     - 15
     - ``config_decoder.sv:187`` ``request_enable`` stuck at 1
     - Proved on both copies. The request gate stays open. In a cycle that
       the original gate leaves closed, ``request_load``, ``granted`` and
       ``table_return`` are low, so every request register keeps its value.
   * - 3
     - 22
     - ``tracker.sv:207`` ``zero_issued`` never reset
     - Release 1.3's argued survivor. Argument unchanged.
   * - 3
     - 23
     - ``sram_1p_512x32.sv:20`` ``hold`` stuck at 0 in the warp memory's
       read select
     - Set aside on both copies.
   * - 3
     - 91
     - ``config_decoder.sv:204`` ``request_load`` stuck at 1 for
       ``request_data``
     - Set aside on both copies.
   * - 3
     - 102
     - ``resampler.sv:132`` ``record_open`` inverted
     - Release 1.3's argued survivor. Argument unchanged.
   * - 3
     - 109
     - ``peak.sv:142`` ``flight_valid`` never reset
     - Release 1.3's argued survivor. Argument unchanged.

Four mutants of the draws lie in the ring, and the locked bench caught the
other three, all in seed 3: the enable of ``u_stage5``'s line gate 0
inverted, bit 2 of ``select_q + 1`` inverted in ``u_stage4``, and bit 1 of
``u_stage5``'s next select inverted. Two more mutants entered the draws with
the new RTL but lie in release 1.5's code, and both were caught:
``u_stage3.pipe_q[5]`` stuck at 1 (default draw) and the clock of
``u_stage4``'s stage gate inverted (seed 2).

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
starts with seeds 1 to 3 (runs by hand at 256 points). A word that enters ``delay_q[DEPTH-1]`` at one step reaches
``delay_q[0]`` DEPTH-1 steps later whichever line the select points at, so
the reset of ``select_q`` decides only the order of words written before the
reset. The one exception is the unused select code 7 of stage 4 (seven lines
on three bits), which a start without reset can hold. The select then steps
once with no line selected, which drops the word in ``delay_q[DEPTH-1]`` and
delays the words in the lines by one step. It then wraps to 0. In both cases
only words from before the reset are affected, and they reach only the first
two FFT records after a reset or a start, which the power unit discards
(``discard_count``). Whether a spectrum readback during those two records can
show them at the ports was not examined, so this is an argument for the
reported records and not a proof. Sign-off runs only benches of the top, so
the unit testbench does not count toward the draws.

Coverage
~~~~~~~~

From run ``so_cov``, beside the copy with release 1.5's stage (run
``so_old_cov``), whose figures equal those of release 1.5's record:

==============================  ========================  ========================
Figure                          Frozen RTL                Release 1.5's stage
==============================  ========================  ========================
Lines                           98.513% (1,126 of 1,143)  98.486% (1,106 of 1,123)
Branches                        98.12% (522 of 532)       98.11% (519 of 529)
Lines, design's own bench       98.5%                     98.5%
Branches, design's own bench    97.9%                     97.9%
==============================  ========================  ========================

The new stage adds 20 lines and 3 branches, all covered. The 17 uncovered
lines and 10 uncovered branches are the same in both runs (their
``coverage/uncovered.txt`` files are equal), in ``farrow.sv``,
``fft_twiddle_rom.sv``, ``pair.sv``, ``peak.sv`` and ``tracker_loop.sv``.

Not run or open
---------------

* Seeds 2 and 3 miss the bar of 26 of 30 on the frozen RTL (25 of 30 each).
  The missing catches are mutants that release 1.5's RTL proves equivalent or
  sets aside, and they cannot be answered with a test. The cause, an array
  written on several clocks, lies in the RTL, which is frozen.
* ``make test`` fails ``lint_vireo_rpu`` on the frozen RTL (38 passed,
  1 failed), for the same array.
* No equivalence proof or set-aside analysis ran on the frozen RTL. The
  answers "proved on both copies" rest on copies that differ from it in
  ``rtl/fft_stage.sv`` alone.
* Survivor 107 is caught only in four states. In two states it is argued,
  and the argument leaves open whether a spectrum readback can show the
  discarded records.
* The FFT stage testbench compares ``delay_q[0]`` only. It does not compare
  ``data_out`` or the butterfly and multiplier paths, which the FFT bench
  covers.
* The four-state runs at 512 and 1,024 points were made by hand (both
  passed). ``make test`` runs four states at 256 points only.
* The lock check did not run in these sign-off runs. The packed-array probe
  ran only for seeds 2 and 3, without coverage, gate-level runs or the flow.
* Gate-level simulation, the own checks and the flow were not run.
