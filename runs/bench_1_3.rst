Release 1.3 bench
=================

The testbench now reads one case folder, ``tests/cases``, which
``tests/cases/generate.py`` writes with the peak overflow flags in. The
directed overflow cases of ECO 1 are part of that generator, the report
handshake has a run with a receiver that waits for ``report_valid``, and a new
directed folder (``corners``) answers the mutants that survived. A run is
named below by the output folder that its sign-off command was given.

One case folder
---------------

The ECO 1 generator and its folder ``tests/cases/eco1`` are removed. Its
designed records and the directed folders ``overflow_peaks`` and
``overflow_pairing`` (with their ``directed.hex``) are written by
``generate.py``, and the testbench reads ``tests/cases/``. The regenerated
folders are byte for byte equal to those of ``tests/cases/eco1``, and a second
regeneration changed no file. Against release 1.1 (``git show
HEAD:tests/cases/...``) these case files changed:

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - File
     - Reason
   * - ``corrections/reports.hex``
     - Status words 6, 9 and 20 carry bits 47:46 = 11, 01, 11. No other bit
       of any word differs.
   * - ``fft_stalls/reports.hex``
     - Status words 4, 8, 13 and 17 carry bits 47:46 = 11. No other bit
       differs.
   * - ``*/directed.hex`` (twelve folders)
     - New and empty. The testbench reads the file in every folder.
   * - ``overflow_peaks/``, ``overflow_pairing/``
     - New, the ECO 1 directed cases 1 to 10 (eleven listed status words).
   * - ``corners/``
     - New, the directed folder for the surviving mutants (below).

The other stimulus and expected files of the twelve cases are unchanged. The
bench keeps the twelve runs of the ECO 1 bench with the same plusargs (one
gains ``+report_ready=wait``), plays ``overflow_peaks`` after ``fft_stalls``
and ``overflow_pairing`` after ``short_sweep`` as before, and keeps every
check of the ECO 1 bench. The diff of ``tb/vireo_rpu_tb.sv`` removes no
check: it drops ``eco1/`` from the case path, widens the range check of the
ready mode to the new mode 3 and renames two comments. With the count gate's
release 1.1 enable on a copy of the RTL (run ``f1_old_enable``), fft_stalls
and short_sweep fail and the other ten pass, as with the ECO 1 bench::

    fail run/case=fft_stalls: BENCH FAIL report word 4: expected 8248c00000000000 got 8248000000000000 (6 errors)
    fail run/case=short_sweep: BENCH FAIL report word 2: expected 8148400000010000 got 8148000000010000 (2 errors)

The model has no switch or ECO flag for the Pending records rule
(``RECORDS_WAITING = 3`` in ``model/datapath.py`` is applied to every case).
The model tests ``test_fourth_boundary_is_ignored`` and
``test_boundary_near_a_record_done_is_rejected`` cover it. With the constant
set to 5 on a copy of the model, both fail, and so does the reproduction test
of ``overflow_pairing`` (3 failed, 21 passed).

Report handshake (RC-5)
-----------------------

``+report_ready=wait`` gives a case of report_ready mode 0 a receiver that
holds ``report_ready`` low until it has seen ``report_valid`` high and then
follows ``report_valid`` one cycle late. Every word is still compared in
order with the model. The run fails if no word was offered while
``report_ready`` was low, if the option has another value, or if the case has
another ready mode (each seen to fail once). The tables run uses it. From run
``final2``::

    case tables: report_ready mode 3, packet mode 0, seed 111, 0 resets in traffic
    report_ready waits for report_valid: 747 words offered while report_ready was low
    BENCH PASS

The four-state simulator gave the same lines. On a copy whose output register
loads only with ``report_ready`` (``assign load = report_ready;`` in a copy of
``report.sv``, run ``f2_ready_only``), the register never fills, the held
readback stops the packet stream, and the run fails. report_full fails there
as well::

    ERROR cycle 13797: packet word 630 offered for 4096 cycles without packet_ready
    report_ready waits for report_valid: 0 words offered while report_ready was low
    fail run/case=report_full: BENCH FAIL readback word 0: expected c000100e00000003 got c000100e00000004 (10 errors)

Restart after a stop (RC-6)
---------------------------

Reading the specification against the rolled-in RTL found that a quick
restart mislabelled every later record (design review, RC-6). The fix in
``u_power`` came with a directed folder, ``restart_early``, that the
``runbit`` run plays after its case from a reset of its own, because
sign-off allows twelve runs. A marker cuts a reverse half after 400 samples
and is itself the stop sample, ``sample_valid`` is low for 100 cycles, and
the start marker comes 28 valid samples later, so the stopped record is done
100 cycles after the start pulse::

    restart_early: stop at 9400, marker 28 valid samples and 128 cycles later, start pulse 9529, stopped record (sweep 3, half 1, 64 points) done at 9629
    restart_early: first sweep number 4 after the start, groups [4, 5, 6], flagged or missing a target [], records reported from before the stop []

With the old ``power.sv`` and ``power_flag_fifo.sv`` on a copy of the
project the run fails::

    fail run/case=runbit: BENCH FAIL report word 8: expected 4000040a22009c0f got 8006200000040000 (10 errors)

The first stimulus tried for this case showed that the model accepted a
start while a peak search was still running, whose result depends on the
search time. The model now rejects a start within 8 cycles of a record
completion or while a group may be in flight, with two model tests, and
every other case regenerates unchanged.

Mutants
-------

Each draw ran with ``--only lock,design,bench,mutants`` (``m_before_s*``,
``m_final_s*``; seeds 2 and 3 with ``--seed``). The RTL changed while the
first set ran: commit 5d77d30 (the flag queue of ``u_power`` kept in record
order across a quick restart) came between draw 2 and draw 3. The before
draws 1 and 2 ran on 7ceb5b6, draw 3 on 5d77d30. The before draws were
therefore repeated on 5d77d30 with the bench as it stood after the case fold
(``m_rebase_s*``, in a copy of the project, so without the lock check). The
after draws ran on 5d77d30. Caught, set aside and survived are given as all
(of 30) and control (of 20). Mutants proved equivalent and replaced are not
counted.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Draw
     - Before, first set
     - Before, on 5d77d30
     - After
   * - Default
     - 28, 1, 2 / 19, 0, 1
     - 28, 1, 2 / 19, 0, 1
     - 28, 1, 2 / 19, 0, 1
   * - Seed 2
     - 27, 2, 3 / 17, 0, 3
     - 28, 2, 2 / 17, 0, 3
     - 29, 2, 1 / 19, 0, 1
   * - Seed 3
     - 22, 1, 8 / 16, 1, 4
     - 22, 1, 8 / 16, 1, 4
     - 26, 1, 4 / 18, 1, 2

The three draws were run once more on commit 0b51e99, with
``restart_early`` in the bench (runs ``fn1``, ``fn_s2``, ``fn_s3``), and
gave the after column again, with the same survivors. The release run's
draw is in the run record Release 1.3.

Seed 3 failed the bar before (22 of 30, 73.3%) and passes after (26 of 30,
86.7%). Set aside were ``entry_power[103]`` in ``peak_list.sv`` (default
draw), the divider's load in ``peak_divider.sv:79`` and the spectrum macro's
``A_WEN`` (seed 2), and one mutant in each part of seed 3.

The survivors and their answers follow. A test is named by the folder and the
sweep of ``corners`` that catches the mutant in the after draw (run
``case=reset``). An argument was checked against the RTL and, where noted, by
a copy with the same change run through the whole bench. No equivalence proof
was run.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Draw
     - Mutation
     - Answer
   * - 1
     - ``point_queue.sv:95`` ``count_after_take[4]`` stuck at 0 in the full
       test of ``drop``
     - Argument. A push needs ``count_after_take != 64``, so the count stays
       within 0 to 64. Clearing bit 4 maps only 80 onto 64, so ``drop`` is
       the same in every reachable state and no port changes.
   * - 1
     - ``sram_1p_256x16.sv:20`` read enable also during a window table write
     - Argument. The macro writes through, so only its read data after a
       write differs. ``weight`` loads only after a window read and
       ``table_word`` only after a table read, neither follows a write cycle,
       and the next read replaces the data.
   * - 1
     - ``pair.sv:225`` ``match_index`` written for an unpaired forward peak
     - Argument. ``match_index[i]`` is read only for target words of indices
       with ``matched[i]`` set, and ``matched`` is unchanged.
   * - 2
     - ``config_counter.sv:32`` ``CLAMP_HIGH_COUNT`` never counts
     - Test: corners, sweeps 7 to 9 (counters read, 7,200 high clamps).
   * - 2
     - ``fft_pkg.sv:21`` bit 5 inverted at the stage-2 test ``> 8191``
     - Argument. 8192 is a multiple of 64, so inverting bit 5 keeps a value
       in its block of 64 and the sign, and the comparison gives the same
       result for every value. The passed value is not changed.
   * - 2
     - ``power_flag_fifo.sv:33`` ``read_pointer`` never reset (on 7ceb5b6)
     - On 5d77d30 the tables run catches it in the repeated before draw and
       phase_step in the after draw, so the catch comes from the RTL change
       and not from a new test. Corners also resets after an odd count
       (17) of flag pops, aimed at this mutant.
   * - 2
     - ``pair.sv:207`` ``matched`` not cleared at a reverse record
     - Open. ``matched`` is then cleared only in clocked idle cycles, so it
       keeps bits only after a start abandons a pairing in progress, and the
       next group gains targets. A test needs a start within the few cycles
       of a pairing, which depend on the pipeline depth (4 to 48) and the
       search time that the specification leaves open, so the model cannot
       place it. A copy with this change passed all twelve runs.
   * - 2
     - ``tracker_nco.sv:155`` ``stream_start`` stuck at 0
     - Test: corners, sweeps 6 and 7 (history of 1,500 at a restart whose
       start sample crosses).
   * - 2
     - ``peak.sv:249`` no hand-over of a record without peaks
     - Test: corners, sweeps 1 and 2 (directed cases 11 and 12).
   * - 3
     - ``point_queue.sv:117`` clock enable of the queue control always on
     - Argument. In every cycle with the original enable low, no take,
       arrival, marker or close happens and each register loads its own
       value. ``push_address`` reloads, but is read only with
       ``push_pending``, which follows a clocked push.
   * - 3
     - ``tracker_nco.sv:125`` ``clamp_high`` never set
     - Test: corners, sweeps 7 to 9.
   * - 3
     - ``pair.sv:180`` ``group_size`` never reset
     - Argument. It loads at every emit edge, the edge that sets
       ``group_word_valid``, and the report unit reads it only with
       ``group_word_valid`` and ``group_first``.
   * - 3
     - ``config_counter.sv:32`` ``DROP_EXCESS_COUNT`` never counts
     - Test: corners, sweeps 7 to 9 (5,664 excess drops).
   * - 3
     - ``fft_pkg.sv:24`` no negative clamp in the stage-4 difference
     - Test: corners, sweep 4 (stage-4 differences to -14,399).
   * - 3
     - ``tracker.sv:207`` ``zero_issued`` never reset
     - Argument. A stale 1 only loads the word-0 register from the held
       macro. ``zero_pending`` resets to 1, so word 0 is read again in the
       first cycle after release and captured in the next, before a packet
       can set ``run``.
   * - 3
     - ``peak_divider.sv:78`` ``quotient[5]`` stuck at 0
     - Test: corners, sweep 3 (offsets of exactly 32/64).
   * - 3
     - ``sram_2p_256x32.sv:18`` spectrum written in every cycle not held
     - Argument for the RTL and the macro model. ``sum_address`` and
       ``sum_power`` hold the last written word, so the extra writes store
       what it holds, and after a reset only a word that no defined readback
       reaches before its next write can differ. In silicon the rewrite of
       bin 127 meets the peak finder's read of that word, which the macro
       leaves undefined, so this is no argument for silicon.
   * - 3
     - ``resampler.sv:132`` ``record_open`` inverted
     - Argument. A copy that inverts the register's output fails every run,
       and a copy with reset value 1 passes every run, so the mutant acts as
       that reset value. ``record_open`` is read only by ``closing``, which
       the start entry blocks, and no stream entry comes between reset and
       the start.
   * - 3
     - ``tracker_nco.sv:170`` ``busy`` inverted
     - Test: corners, sweep 6 (stop sample alone between invalid cycles,
       ``FILL_COUNT`` read while no sample follows).
   * - 3
     - ``peak.sv:142`` ``flight_valid`` never reset
     - Argument. A stale 1 gives one arrival while idle with ``arrive_bin`` 0,
       so no peak is tested, and the next ``spectrum_ready`` reloads
       ``arrive_bin``, clears the list and refills the window before a test.
   * - 3
     - ``resampler.sv:111`` ``closing`` without ``stream_valid``
     - Test: corners, sweep 0 (three invalid cycles after the reverse
       boundary sample).

No test written here fails on the unmodified design.

Bench time and coverage
-----------------------

From run ``final2`` (``--only lock,design,bench,mutants,coverage -j 4``, on the
files as handed over), which gave PASS for lock, design, bench (15 of 15),
mutants (28 of 30 and 19 of 20) and coverage, and SIGNOFF PARTIAL for the run
as a whole:

=================================  =========
Run                                Seconds
=================================  =========
case=workload                      0.354
case=stalls                        0.240
case=bins                          0.286
case=corrections                   0.328
case=fft_stalls                    0.382
case=runbit                        0.371
case=phase_step                    0.166
case=short_sweep                   0.463
case=reset                         0.786
case=reset_min                     0.275
case=tables report_ready=wait      0.239
case=report_full                   0.354
=================================  =========

The report gives ``rtl_simulation_s`` 4.229 for all runs together (4.026 in
run ``b0_found``, the bench as found), and coverage of 98.48% of lines (1,102
of 1,119) and 98.06% of branches (506 of 516). The bench check itself, build
included, took 7.8 s alone (run ``b5``), 29.7 s in ``final2`` and 43.5 s in
``final``, where it shared four cores with the coverage and mutant builds.
Sign-off judged no time limit on it. ``make test`` gave 33 passed, 0 failed.

Not run or open
---------------

* The mutant in ``pair.sv:207`` stays open, as above.
* The arguments were not proved, and the silicon hazard of the spectrum
  rewrite is not covered by any simulation.
* The first set of before draws ran on two RTL revisions. Only the repeat on
  5d77d30 compares with the after draws, and it ran without the lock check.
* Hand copies of twelve mutants were run through the whole bench. The copy
  of ``closing`` without ``stream_valid`` fails the reset case itself, which
  the drawn mutant passes, so that copy does not match the drawn form, and
  only the after draw shows the catch by corners.
* Before run ``fn1`` on commit 0b51e99, which passed gatesim (24 of 24)
  and faults, those checks were not run on the new bench. The four-state
  simulator ran only the tables run with ``+report_ready=wait`` and the reset
  run with ``corners``.
* The model rejects a start near a record completion or during a group's
  peak search, so no case can place a start inside a pairing, which the
  open mutant needs.
* The tables run no longer runs with ``report_ready`` always high. Nine other
  runs do.
