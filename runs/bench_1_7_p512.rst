Release 1.7 derivative bench
============================

The 512-point derivative ``vireo_rpu_p512`` runs the base's testbench, compiled
with ``VIREO_P512``, on its own cases in ``tests/cases/p512``. The model takes
the record length as a parameter, and the case generator writes both sets,
the base's again byte for byte. Every run below was made in the ``verify``
worktree on the RTL of commit 8d691b1 (ECO 2 rolled in, and the derived
512-point top), with the lock check against the release's locked files. A
run is named by the output folder that its sign-off command was given.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - Run
     - Command
     - Verdict
   * - ``so/base``
     - ``signoff run signoff/vireo_rpu_f144.toml --only lock,design,bench -j 3``
     - lock 3 of 3, design 14 of 14, bench 15 of 15, ``record_cycles`` 1200
   * - ``so/p512``
     - ``signoff run signoff/vireo_rpu_p512.toml --only lock,design,bench -j 3``
     - lock 3 of 3, design 14 of 14, bench 15 of 15, ``record_cycles`` 1200
   * - ``so/p512_mut``
     - ``signoff run signoff/vireo_rpu_p512.toml --only mutants -j 3``
     - pass, 27 of 30 (90%) and 19 of 20 in control logic (95%)
   * - ``so/p512_cov``
     - ``signoff run signoff/vireo_rpu_p512.toml --only coverage -j 3``
     - pass, lines 98.67% (1,261 of 1,278), branches 98.50% (656 of 666)
   * - ``make test``
     - model tests and unit benches
     - 39 passed, 0 failed

The derivative's bench check took 15 s (``rtl_simulation_s`` 5.6). The
sign-off command runs an extra bench only for mutants and coverage,
so the scan-hold bench at 512 points was also built from the same sources and
run by hand with ``+case=workload``. It passed: bank 0 read whole (256 bins)
after the stop, strongest bin 21 paired with bin 20, and the spectrum held at
offsets 2 and 3 as at 256 points.

Design review findings
----------------------

DV-1 (a bank read while the derivative runs). ``p512/status_bank``, played after
``bins``, reads bins 0 to 47 of bank 0 right after record 0 is handed (cycle
5,088) and bins 23 and 24, 47 and 48, 63 and 64 at cycle 6,396, after record 2
has written the upper bin of each pair. All 54 words match the model on the
RTL: bins 24, 48 and 64 return record 2's power and the rest record 0's. With
bin 48 changed in ``readbacks.hex`` to expect record 0, the ``bins`` run fails::

    ERROR cycle 6471: readback word 52: expected c000043000003214 got c000043000004288

DV-2 (the point queue behind a short half sweep). ``p512/short_sweep`` cuts a
forward half to 299 points and leaves a record of 3 points. The RTL drops 235
points of the next record and flags it invalid, as the model expects: the
counters read after the stop give ``DROP_QUEUE_COUNT`` 235, ``INVALID_COUNT``
1 and ``FILL_COUNT`` 957 (readbacks ``c000100b000000eb``, ``c000100d00000001``,
``c000100c000003bd``).

Mutants
-------

The draw is the default one (seed 1). Mutant 107 (``power.sv:301``, the
spectrum read register's hold in scan mode) is caught only by the scan-hold
bench. 22 mutants were set aside by rule and redrawn, and one more
(``peak_list.sv:43`` ``entry_power[103]``) was set aside in the count, as in
release 1.3's default draw. Four survived.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Number
     - Mutation
     - Answer
   * - 11
     - ``divider.sv:43`` bit 10 of the doubled remainder stuck at 1 in the
       first subtraction of stage 4
     - Stays. The bit only counts where the doubled remainder lies within
       1,024 below the step, and there the quotient gains at most one LSB
       (1/16,384 of a sample), which the Farrow interpolator's rounding
       nearly always removes. A copy of the model with the same divider
       gives every report and readback word of all 18 folders unchanged,
       while it changes 8 to 30 crossing fractions in each physical case, each
       by exactly one LSB.
       A test would need a designed constant step whose residue meets that
       window with a steep signal around the crossing, which no case has.
   * - 14
     - ``point_queue.sv:95`` ``count_after_take[4]`` stuck at 0
     - Argument of release 1.3 (run record Release 1.3 bench): the count
       stays within 0 to 64, so ``drop`` never changes.
   * - 23
     - ``sram_1p_256x16.sv:20`` read enable also during a window write
     - Argument of release 1.3: neither read register loads after a write
       cycle, and the next read replaces the data.
   * - 108
     - ``pair.sv:225`` ``match_index`` written for an unpaired forward peak
     - Argument of release 1.3: ``match_index[i]`` is read only where
       ``matched[i]`` is set.

No equivalence proof was run for these.

Coverage
--------

Ten lines or branches are not reached, the same kinds as at 256 points: the
Farrow output's saturation (``farrow.sv:274``, ``276``), the twiddle ROMs'
defaults (``fft_twiddle_rom.sv:78``, ``519``), a start during a pairing
(``pair.sv:219``, ``220``, ``232``), the peak finder's default state
(``peak.sv:315``) and the loop integrator's and correction's limits
(``tracker_loop.sv:42``, ``96``).

What failed on the way
----------------------

* ``make test`` failed on main in five runs before this work. The FFT unit
  bench at 512 and 1,024 points expected P = 20 and 23, while the stage 4
  input register of commit 8d691b1 makes it 21 and 24, and the top unit bench
  expected ``STATUS`` = 0 after reset, while since ECO 2 it reads 0x4. Both
  benches were brought up to the RTL, and the RTL is unchanged.
* The first 512-point generation stopped in four cases: ``bins`` (its last
  whole-bank read could end after the case), ``overflow_pairing`` (the queue
  dropped points of two reverse records that the directed cases need whole),
  ``corners`` (the half-bin tones of amplitude 134 did not give equal bins at
  512 points) and the first placement of the running reads in
  ``status_bank``, whose later window met the rewrite of bin 19. Each got a
  figure of its own at 512 points (README of the cases, The 512-point cases).
* The model first refused every spectrum read made while the FFT stepped, so
  no case could show DV-1. It now refuses only a read that may meet the write
  of its own word.

Not run
-------

Mutant draws with other seeds, the gate-level runs, and the base's mutants
and coverage on the changed benches were not run. CI (``.ci/run``) still runs
the sign-off groups for the base alone.
