Release 1.7 bench
=================

Release 1.7 rolls the read-bank bit of ``STATUS`` into the RTL and adds an FFT
input register that only the 512-point derivative uses. The base
``vireo_rpu`` (256 points) keeps its function at the ports, but mutant draw 1
on the new RTL caught 25 of 30, below the bar of 26. The design and the draw
stay as they are. The answer is one new case folder, ``queue_entries``, written
by the case generator and played after ``corrections`` in the same run. The
RTL of every run below is that of commit 8d691b1. A run is named by the
output folder that its sign-off command was given.

Runs
----

The draws before the change are ``mut17/d1`` to ``mut17/d3`` and
``mut17/cov``, on the bench and cases of commit 8d691b1. The runs after it
used the bench and cases of commit 8960a03 of this branch, which commit
7fbe235 leaves as they are.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Run
     - Command
     - Verdict
   * - ``so/bench``
     - ``signoff run signoff/vireo_rpu_f144.toml --only lock,design,bench -j 3``
     - lock 3 of 3 (0 of 130 locked files changed), design 14 of 14, bench
       15 of 15, ``record_cycles`` 1200
   * - ``so/p512_bench``
     - ``signoff run signoff/vireo_rpu_p512.toml --only lock,design,bench -j 3``
     - lock 3 of 3, design 14 of 14, bench 15 of 15, ``record_cycles`` 1200
   * - ``so/d1``, ``so/d2``, ``so/d3``
     - ``signoff run signoff/vireo_rpu_f144.toml --only mutants --seed N -j 3``
     - pass, see the table below
   * - ``so/p512_d1``
     - ``signoff run signoff/vireo_rpu_p512.toml --only mutants -j 3``
     - pass, 27 of 30 and 19 of 20, the figures and survivors (11, 14, 23,
       108) of run record Release 1.7 derivative bench
   * - ``so/cov``
     - ``signoff run signoff/vireo_rpu_f144.toml --only coverage -j 3``
     - pass, lines 98.511% (1,125 of 1,142), branches 98.124% (523 of 533)
   * - ``make test``
     - model tests and unit benches
     - 40 passed, 0 failed
   * - regeneration
     - ``python3 tests/cases/generate.py`` in a ``git archive`` copy of
       commit 7fbe235
     - every folder of both lengths written again, ``diff -r`` finds no
       difference against the branch or the locked cases

The base's bench check took 15 s, of which the twelve runs simulated for
4.3 s together (``rtl_simulation_s``). The ``corrections`` run with its new
follow-on simulated for 0.29 s. At 512 points the bench simulated for 6.2 s.

.. list-table:: Caught of all (bar 26 of 30) and of control logic (bar 14 of 20)
   :header-rows: 1
   :widths: 16 28 28 28

   * - Draw
     - Before
     - After
     - Survivors after
   * - Seed 1
     - 25 of 30, 19 of 20 (``mut17/d1``)
     - 29 of 30, 20 of 20 (``so/d1``)
     - 16
   * - Seed 2
     - 29 of 30, 18 of 20 (``mut17/d2``)
     - 29 of 30, 18 of 20 (``so/d2``)
     - 7, 91, 107
   * - Seed 3
     - 26 of 30, 18 of 20 (``mut17/d3``)
     - 26 of 30, 18 of 20 (``so/d3``)
     - 11, 14, 22, 31, 102, 109

Coverage equals that of ``mut17/cov`` in every figure, and the uncovered
list is the same. The survivors of draws 2 and 3 are those of the
run record Release 1.6 bench, whose answers stand. Their mutant builds were
also run by hand on ``queue_entries`` alone, and it caught none of them.

Survivors of draw 1
-------------------

The folder is described in the page Bench cases, section Queue entries. A
forward half of 26 samples leaves a record of 7 points and 249 fill zeros,
during which up to 63 points of the next record wait in the queue. The first
83 points of that record are read from their entries, and together they
pass through all 64. Every window word is 0x6000, so that the window product
of every odd design value lies on a rounding tie. The record is a tone at
bin 44 strong enough to drive stage-6 sums past both ends of the 14-bit range
in both parts. After a stop the whole bank of that record is read back. From
the generator's run::

    queue_entries: record 3 has 58 points on ties that round down, rounding them up changes 109 bins
    queue_entries: record 3, real stage-6 sums clamped wrong at the upper end change bins [20, 84]
    queue_entries: record 3: 83 points from 0 to 82 are read from their entries, 64 entries in all
    queue_entries: 64 of 64 queue entries are read from storage in a record read back

Entries 8, 18 and 39 hold points 1, 11 and 32 of that record. In ``so/d1``
the ``corrections`` run caught mutants 2, 17, 19, 25 and 110. The first
error of each comes from the mutant build of ``mut17/d1``, run by hand on the
folder alone as ``bench0/obj/bench +verilator+seed+1 +verilator+rand+reset+1
+case=queue_entries +signoff_mutant=N``:

.. list-table::
   :header-rows: 1
   :widths: 8 36 56

   * - Number
     - Mutation
     - Cause and first error
   * - 2
     - ``fft_pkg.sv:24``, bit 10 of a constant in stage 6's butterfly sum
     - The draw's mutated netlist (``mutants/mutated.v``) inverts bit 10
       of the upper clamp value of the real part, so a sum above 8,191 gives
       7,167. A real stage-6 sum must pass 8,191 in a record that reaches
       the ports. ``readback word 20: expected c000049400055ed9 got
       c00004940002ced9``
   * - 17
     - ``point_queue.sv:230``, entry 8's gate enable inverted
     - Entry 8 is written at every push but its own. A point must wait in
       entry 8 while others are pushed. ``readback word 0: expected
       c000048000000240 got c000048000000e89``
   * - 19
     - Clock pin of entry 39's gate stuck at 1
     - Entry 39 is never written. ``readback word 0: expected
       c000048000000240 got c000048000002f44``
   * - 25
     - ``resampler_window.sv:27``, ``product[3]`` stuck at 1
     - A tie of the window product whose lower bits are zero rounds up. The
       flat window 0xFFFF of the designed cases never gives such a tie. How
       often the Hann window gives one was not counted. ``readback word 0: expected
       c000048000000240 got c000048000000190``
   * - 110
     - ``point_queue.sv:230``, entry 18's gate enable stuck at 0
     - Entry 18 is never written. ``readback word 0: expected
       c000048000000240 got c000048000027100``

In the locked cases a point waits in the queue only during a fill. Which
entries those waits reach, and why none of them showed entries 8, 18 and 39,
was not analysed beyond these runs.

Survivor 16 stays. ``peak.sv:196`` with ``state == STATE_IDLE`` stuck at 1
makes ``list_clear`` equal to ``spectrum_ready``, so it can differ only when
``spectrum_ready`` arrives while ``u_peak`` is busy. The specification
(Peak finder budget) gives ``u_peak`` idle 185 cycles after
``spectrum_ready`` at most, and the next ``spectrum_ready`` 256 cycles after
it at the earliest, because a record takes 256 FFT steps and the FFT takes at
most one a cycle. A start sets ``u_peak`` idle and the power unit discards
the two completions after it, and a reset clears both. With ``scan_en`` low no
input sequence therefore reaches the difference, and no output can show it.
This is an argument from the RTL and the specification. No equivalence proof
was run, and the draw's proof did not set it aside. The mutant build passes
``queue_entries`` with mutant 16.

What failed on the way
----------------------

* The first form of the tone (bin 20, phase pi) drove stage-6 sums only
  below -8,192, after the draw's text, which names the lower clamp line.
  Mutant 2 passed on it. The mutated netlist showed that the constant
  belongs to the upper clamp, and the generator now requires a changed power
  for a wrong clamp at either end in either part.
* ``make test`` failed in five runs (``fft_9``, ``fft_10``, ``tb_top_1`` to
  ``tb_top_3``) on the branch's first base, commit 5c3d143. The same runs
  pass on main at commit 06bb4ec, where the two unit benches were brought up
  to the RTL, and the branch was moved onto it. The cases' generator there
  writes both lengths, so ``queue_entries`` is written at 512 points as well
  (``tests/cases/p512/queue_entries``), where the derivative's bench plays it.
* In that move the page of the cases was joined wrongly, with the start of
  its 512-point section mixed into the new section, which a check of the page
  with docutils showed. The page was joined again from main's text.

Not run
-------

* The derivative's draws with seeds 2 and 3 and its coverage with the new
  folder.
* Gate-level runs and CI (``.ci/run``).
