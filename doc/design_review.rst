=========================
Vireo-RPU design review
=========================

The plan was reviewed against the requirements, and each finding below is
stated with the case that fails without its fix. Findings DR-1 to DR-11 come
from the first review and SR-1 to SR-5 from a second one. The first table
gives the fix that the design now carries, stated at the record length of 256
points. The second table covers the change of the record length to 256
points and its review. The third table holds findings CL-1 to CL-6, which a
closure pass of the routed block found. The fourth covers the layout re-spin
of release 1.1: findings LR-1 to LR-5 of a review of the release 1.0 layout,
and cases RS-1 to RS-5 of the review of the re-spin's plan. The fifth holds
cases EC-1 to EC-5 of ECO 1 (release 1.2), the sixth cases RC-1 to RC-6 of
release 1.3, which rolls ECO 1 into the RTL, and the seventh cases SG-1 to
SG-5 of release 1.4, the 144 MHz speed grade. Later tables hold the cases of
releases 1.5, 1.6 and 1.7, the last of which rolls ECO 2 into the RTL and adds
the 512-point derivative, and cases EL-1 to EL-5 of release 1.8, the design's
own transition limit and the placer's aims.

The Test or run column names what covers each finding, and gives the result
where a run record states one. Bench runs are named by their plusarg of the
top-level testbench, unit runs by their name in ``make test``, checks by their
make target, and runs of the flow and of sign-off by the title of their run
record. Where coverage is partial the row says which part is covered, and
where no test covers a finding the row says so.

The bench results are those of the run recorded as Closure at the frozen
outline, at commit 0e8f872, which carries the RTL change of CL-1. It ended in
SIGNOFF PASS, with the bench check and the gate-level simulation of the cases
(24 of 24 items) among the checks passed. The 33 runs of ``make test`` pass
(CI run at commit 5fac7e3).

.. list-table::
   :header-rows: 1
   :widths: 12 34 8 26 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1 Mirrored macros
     - The north-wall macros were drawn in MX, which moves their 714 Metal2
       pins onto the north core boundary. Nothing can reach them there, since
       Metal1 to Metal4 are blocked over the macro.
     - High
     - Every macro is placed in R0 with its pins facing south, never rotated
       or mirrored.
     - ``make check_floorplan`` requires every macro in R0, fixed and flush
       with a core edge, with all its signal pins on its south side and rows
       within 30 um below them. It passed in Placement at 256 points and
       failed on a window memory turned to MX in Floorplan and scan check on
       bad inputs. ``.ci/run`` runs it after placement. In First routed
       layout the detailed route ended with 0 markers.
   * - DR-2 Registered ready
     - A registered ``report_ready`` makes a word transfer twice when ready
       rises and skips one when it falls. On the packet side a registered
       ready lets a second word in while the first waits for a table, and one
       is overwritten.
     - High
     - ``report_ready`` drives the output register's load enable directly.
       The packet port has a two-entry skid buffer, and ``packet_ready``
       falls while fewer than two entries are free.
     - ``+case=stalls`` (random ``report_ready`` and packet gaps while
       readbacks run). The testbench fails on a word that changes or is
       withdrawn under a stall and compares every report and readback word
       with the model, so a word taken twice, skipped or overwritten shows as
       a mismatch. In ``make test``, ``tb_report`` checks every transfer
       under five ``report_ready`` patterns and ``tb_config`` fails on a skid
       buffer overflow, each with seeds 1 to 3.
   * - DR-3 Spectrum read too early
     - The FFT adds P = 17 steps to the 255 of its delay lines, so the last
       16 outputs of a record leave during the next record but one. A
       bin-order read from the half-sweep boundary gets the bins written last
       (every sixteenth bin from 15 to 127) from an older record, so targets
       at bins 31 and 63, and at 126 through its neighbour 127, are wrong. A
       swap at the boundary puts the tail in the wrong bank.
     - High
     - ``u_power`` swaps banks on its own record-completion event, which
       starts ``u_peak``. Flags follow the output record count, and the
       specification states P.
     - ``+case=bins`` (targets at bins 31, 63, 95 and 126.3, then a readback
       of the spectrum banks after a stop), compared word for word with the
       model. The back-end unit runs (``back_directed_8``, ``back_random_8``,
       ``back_length_9``, ``back_length_10``) compare the peaks of every
       completed record and read back the bank just handed over while
       ``u_peak`` scans it.
   * - DR-4 Fraction from the table increment
     - With a correction of +72k on an increment of 500k, the residue over
       the increment exceeds one. Near a turnaround a larger negative
       correction makes the step negative and nearly every sample crosses.
     - High
     - The fraction is the residue over the actual step. The step is clamped
       to 0 to 2**24 - 1 and both clamps are counted.
     - ``+case=corrections``, whose reference offsets of plus and minus 1,200
       around every turnaround and oversized warp words drive the step into
       both clamps, compared with the model, clamp counters included. The
       front-end unit run ``front_clamp`` clamps at both ends and compares
       every step, clamp event, crossing residue and resampled point with the
       model cycle by cycle.
   * - DR-5 Throughput figure
     - Five sweeps report at most eight records, because the last records
       stay in the FFT and the last sweep is never paired. The figure was
       1,500 and could never reach 1,200.
     - High
     - ``record_cycles`` is taken over a window of whole sweeps after the
       loop settles, with drain sweeps after it, and is exactly 1,200 when
       no record is lost.
     - ``+case=workload`` prints the figure, and the goal
       ``bench_record_cycles`` holds it to at most 1,200. Sign-off from a
       clean checkout recorded ``bench_record_cycles=1200``.
   * - DR-6 Delay-line data lost in stalls
     - With steps n and n+1 back to back, a stall, then step n+2, the read
       issued at n+1 lands in the capture register during the stall, and step
       n+2 uses the wrong word. About 79% of cycles stall at 256 points, so
       every record is hit.
     - High
     - Capture registers load only in enabled steps, reads are issued two
       enabled steps ahead and never in a stall, and stage 2 reads on even
       and writes on odd steps.
     - ``+case=fft_stalls`` (single, short and long gaps among 15,000 valid
       samples). The FFT unit runs ``fft_8``, ``fft_9`` and ``fft_10``
       compare every output with the model under random stalls at 256, 512
       and 1,024 points, and ``fft_8_fourstate`` repeats the 256-point run in
       four states.
   * - DR-7 Unknown table words
     - The datapath started on samples as soon as reset ended, so an
       unwritten window or warp word made the bins, the NCO, the FFT enable
       and ``report_valid`` unknown in a four-state run.
     - High
     - A run bit, cleared by reset, holds the datapath idle. It starts at
       the first sweep marker after the bit is set.
     - ``+case=runbit``, and the four-state simulation of the routed
       netlist (``make fourstate``), which loads the tables while samples
       flow. On the routed 256-point netlist of Own sign-off checks it found
       no unknown control output in 12,005 cycles of the workload, and it
       passed with the ``tables`` and ``runbit`` cases as well. Sign-off from
       a clean checkout repeated the workload run with 0 unknown cycles.
   * - DR-8 Detector in the reverse half
     - The NCO counts up in both halves, while the reference
       ``A*cos(2*pi*64*nu + phi_r)`` runs backwards in the reverse half and
       reads ``cos(Theta - phi_r)`` there. The first plan negated the sine in
       the reverse half. That law locks ``phi_r`` off the grid in the forward
       half and half a fringe minus ``phi_r`` off in the reverse half, so for
       any reference phase at least one half locks far from the grid, where
       the NCO restarts at every boundary. In a model run with that law
       (``phi_r`` = 0, four sweeps) the reverse half settled several grid
       steps off and every reverse record was flagged drop (512 points).
     - Medium
     - The detector adds ``REF_PHASE`` to the fringe phase in the forward
       half and subtracts it in the reverse half, with no other negation,
       and ``REF_PHASE`` is written with the reference phase. The loop then
       locks on the grid in both halves.
     - ``+case=phase_step``. The case generator stops unless the model meets
       the lock criterion of the Vireo-RPU specification, section Loop
       dynamics and lock, and the testbench compares every report word with
       the model's, whose status words carry no flag. Every case uses a
       physical reference with its own phase. The front-end unit runs compare
       the NCO phase with the model at several reference phases.
   * - DR-9 Fill without a time slot
     - A short record needs its fill cycles after its boundary, while the
       next half sweep already produces points that have nowhere to wait.
       At 512 points a 300-point half sweep left 38 points waiting.
     - Medium
     - A 64-entry point queue holds new points during a fill. At 256 points
       the resonant sweep needs at most 28 entries, behind an empty record
       (see RL-4). A larger backlog drops, counts and flags points.
     - ``+case=short_sweep`` (a 150-point record and, 60 samples later, a
       one-point record, no point dropped). The front-end unit run
       ``front_overrun``, whose sweep markers come closer together than a
       record lasts in the FFT, fills the queue, and the unit bench compares
       each point's acceptance or drop and each record's flags with the
       model. No top-level case fills the queue.
   * - DR-10 SRAM clock lead
     - A 0.4 ns lead built at the slow corner shrinks to about 0.155 ns at
       the fast corner and leaves -0.10 ns of hold slack on the SRAM
       inputs.
     - Medium
     - The lead is specified at the fast corner, at least 0.3 ns (about
       0.8 ns at slow). Remaining hold is fixed by buffers near the pins.
     - The clock-tree stage stops unless every memory leads by at least
       0.3 ns at the fast corner on the placement estimate, and the final
       stage reports the lead at both corners. First routed layout gives
       0.407 ns or more at the fast corner, read by the final stage before
       the fix of CL-4 and so without the extracted wires. Sign-off hold at
       the fast corner was +0.089 ns in Sign-off from a clean checkout.
   * - DR-11 Cell estimate
     - At 512 points the unit table summed to 32,500 cells against 31,500
       stated, and the tie cells of the 3,556 delay-line flops without reset
       add about 26,000 um2, which moves the drawn core from 52% to about
       54%.
     - Medium
     - The core is sized from the first scan-inserted netlist at 256 points
       and frozen with the RTL (CL-2). Synthesis shares tie cells among the
       flops without reset (two remain), and the counts led to the length
       change (RL-0).
     - The run recorded as Cell counts at three record lengths (``make
       counts``) gives 39,216, 43,448 and 52,287 logic cells at 256, 512 and
       1,024 points, and two tie cells. At the floorplan stage ``make check_floorplan`` requires
       the scan-inserted netlist to fill 52% of the core within half a point,
       and Placement at 256 points gives 52.0%. ``make utilization`` gave
       52.37% in Sign-off from a clean checkout.
   * - SR-1 Scan capture resets the block
     - Only ``scan_en`` selected ``rst_n`` as the internal reset. A pattern
       that leaves 0 in a synchronizer flop resets the block at capture,
       when ``scan_en`` is low, and about three quarters of random patterns
       fail on good silicon.
     - High
     - A ``scan_mode`` pin on the west edge, high through shift and capture,
       selects ``rst_n`` as the internal reset and holds the SRAMs disabled.
     - ``make scan_shift`` captures once with ``scan_mode`` high and
       ``scan_en`` low and fails on any reset net that leaves 1. It found no
       event on the 1,112 reset nets of the routed 256-point netlist in Own
       sign-off checks, and none in Sign-off from a clean checkout. With
       ``scan_mode`` low the capture gave 744 reset events on the placed
       512-point netlist. The unit run ``tb_reset_sync`` checks that a
       capture with zeros in the synchronizer leaves the internal reset high.
   * - SR-2 Reset corrupts the tables
     - An asynchronous reset that falls just before a clock edge changes the
       enable, write and address pins of a macro at different moments inside
       its setup and hold window. A table that reset must keep can be
       written with a wrong word.
     - High
     - Reset assertion is synchronized as well as release. The memory hold
       disables every SRAM one cycle before the internal reset asserts, and
       the minimum reset length counts these cycles.
     - ``+case=reset`` (resets of 12 cycles during a window table write and
       during sweeps, with table words read back) and ``+case=reset_min``
       (three resets of 4 cycles). The unit run ``tb_reset_sync`` checks at
       several offsets that the memory hold asserts one edge before the
       internal reset and that a 4-cycle pulse gives 4 cycles of reset, and
       ``tb_config`` reads the tables back after a table write cut by reset.
       The simulations have no delays, so they cover the order of hold and
       reset but not the pin timing inside the setup and hold window.
   * - SR-3 Grid point on the boundary
     - With point 0 at the phase wrap, an NCO 1% of a step ahead at one
       boundary and 1% behind at the next gives a record of 255 points and
       then one of 257. Ordinary loop jitter flags good sweeps, which then
       miss the throughput figure.
     - High
     - The grid points lie half a step inside each boundary. The NCO keeps
       the phase plus 2**23, and the record position is the count of
       crossings.
     - ``+case=workload``, whose generator stops if ordinary loop jitter
       flags any record, and whose 12 window records must all arrive clean in
       the testbench. ``+case=corrections`` compares every record with the
       model while reference offsets of plus and minus 1,200 act at every
       turnaround.
   * - SR-4 Stale spectrum after a restart
     - After a stop the FFT still holds the last record and the tail of the
       one before. At a restart the first new points push that tail out, and
       ``u_pair`` pairs it with forward peaks it still holds, reporting an
       old target in the new run.
     - High
     - The start pulse marks every record that has closed and not yet
       completed, ``u_power`` discards each marked record and drops a
       completion not yet handed, and ``u_pair`` drops its held peaks. A start
       marker is taken only while a record entry is free.
     - ``+case=runbit`` (two stops and restarts), and ``restart_quick``,
       ``restart_handover``, ``start_entries_full`` and ``run_toggle`` at
       both sizes in ``make test`` and in sign-off's coverage and mutants
       checks. The back-end unit runs restart the stream several times with
       old records still in the FFT output, drive each record's stale mark,
       and compare every report word with the model.
   * - SR-5 Full report queue
     - The hub holds ``report_ready`` low for several sweeps, and samples
       cannot be stalled. Whether a sweep's targets wait, are overwritten or
       are cut in part was left open.
     - Medium
     - A group is accepted only if all its words fit. Otherwise the whole
       group is dropped, counted in ``REPORT_LOSS_COUNT`` and flagged in the
       next accepted status word.
     - ``+case=report_full`` (``report_ready`` low for five sweeps, groups
       of 5, 5, 4, 4 and 4 words held back). The unit run ``tb_report`` fails
       on a group dropped although it fits or accepted although it does not,
       and checks the loss bit of the next status word.

Record length of 256 points
===========================

The first synthesis put every record length above the 31,000 logic cells of
the plan, and the sizing rule of the architecture moved the design from 512 to
256 points (RL-0). The change was then reviewed against the requirements and
the plan alone, which gave findings RL-1 to RL-8. Where a finding is not
taken, the reason is given in the Fix column.

.. list-table::
   :header-rows: 1
   :widths: 12 34 8 26 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - RL-0 Cell count over plan
     - The first synthesis counted 43,448 logic cells at 512 points, 40%
       above the 31,000 planned, 39,216 at 256 points and 52,287 at 1,024.
       Built at 512 points the block would miss its area.
     - High
     - The length nearest 31,000 cells is kept, so ``POINTS_LOG2`` defaults
       to 8. Every length-dependent figure of the specification is restated
       for 256 points. The block is still 26% above the planned count.
     - Cell counts at three record lengths (``make counts``). The bench cases
       are generated for 256 points, the only length the testbench runs. The
       block was placed, routed and signed off at 256 points (Placement at
       256 points, First routed layout, Sign-off from a clean checkout).
   * - RL-1 Peak finder budget
     - The only budget was a steady-state figure. A record of 15 points
       followed by 241 fill zeros and 25 queued points makes the 258 FFT
       steps between the last bin written of record r and the first write
       of the same bank by record r + 2 run in 258 cycles. A peak search
       still reading then mixes two records without a flag.
     - Medium
     - The specification derives the budget, 257 cycles from
       ``spectrum_ready``. Counted from the RTL, ``u_peak`` makes its last
       read after 174 cycles with four peaks and is idle after 185, which
       leaves 83 cycles. No interlock is added.
     - ``+case=short_sweep``: a 150-point record and then a one-point
       record make the 258 steps after the last bin of the reverse record of
       sweep 1 run in 258 cycles, in the reference model's run at every
       pipeline depth from 4 to 48. That record holds four peaks, so the
       search is the longest. The case took this form at commit a73d5f9 and
       passed in Sign-off from a clean checkout.
   * - RL-2 Step clamp and point index
     - The clamp was left at the 512-point figure. With 2**23 - 1 in one
       place and 2**24 - 1 in another, a step of 9,000,000 is clamped by one
       and passed by the other. With 2**24 - 1, a point index taken from
       ``phi[31:24]`` is one too high whenever the residue is 2**23 or more,
       which only a step above 2**23 allows.
     - Medium
     - The clamp is 2**24 - 1, one grid step less one unit, in the RTL and
       the specification. The design counts crossings for the record
       position, and where an index is taken from the phase it is the offset
       phase ``psi[31:24]`` minus one. The residue and the divider are 24
       bits wide.
     - ``+case=corrections`` writes warp words of 0x900000, above 2**23 - 1,
       clamps at both limits and compares the clamp counters with the model.
       In the front-end unit runs ``front_clamp``, ``front_overrun`` and
       ``front_rounding``, steps above 2**23 cross with a residue of 2**23 or
       more, in ``front_clamp`` also at the upper clamp, and the unit bench
       compares every crossing residue and every point with the model.
   * - RL-3 What the user gives up
     - Not stated. The maximum range halves (bins 1 to 126), and a target at
       bin 200 with Doppler D appears at bin 56 with Doppler -D. The per-bin
       signal-to-noise ratio drops by 3 dB.
     - Medium
     - The specification states the losses under Record length (resolution
       unchanged). The integration notes give the maximum beat frequency,
       127 cycles per half sweep or 12.7 MHz, for the anti-alias filter.
     - No test. The losses are reasoned in the Vireo-RPU specification,
       section Record length. ``+case=bins`` places a target at 126.3, next
       to the highest bin that can be a peak.
   * - RL-4 Point queue reason
     - The depth of 64 was argued from a 300-point half sweep, which is a
       512-point case. At 256 points the resonant sweep leaves at most 28
       points waiting, even behind an empty record, and a constant nominal
       rate 55.
     - Low
     - The specification derives the depth at 256 points. 64 entries are
       kept so that a linear sweep, or any that puts at most 64 points into
       the first 256 samples, is held as well. A half sweep starting at the
       clamp rate overflows behind a shortfall above 64 points.
     - ``+case=short_sweep`` (no point dropped), and the front-end unit run
       ``front_overrun``, which fills the queue and drops points as the model
       does. No top-level case fills the queue. The waits of 28 and 55
       points are derived in the Vireo-RPU specification, section Point
       queue depth, and not tested.
   * - RL-5 Stage-1 memory half used
     - Stage 1 keeps the 2P 256x32 (96,267 um2) for a 128-deep line, while
       a 1P 64x64 (50,489 um2) with two points a word, read on even and
       written on odd steps, would hold it.
     - Low
     - Not taken. The single-port scheme needs the alternating read and
       write schedule in stage 1, a change to a stage that its unit tests
       and ``fft_stalls`` exercise as built, for about 46,000 um2 of macro
       area. The finding stays open as an area saving.
     - ``+case=fft_stalls`` and the FFT unit runs (``fft_8``, ``fft_9``,
       ``fft_10``, ``fft_8_fourstate``) run the two-port stage 1 as built.
       The single-port scheme was neither built nor tested.
   * - RL-6 Floorplan figures
     - The outline, flop total and chain length still used 512-point
       values. At the plan's cell size the 1,910 by 1,190 um outline would
       run at about 55% rather than 52%.
     - Low
     - The outline was computed once, at RTL freeze, from the scan-inserted
       netlist of the first placement at 256 points, and the floorplan takes
       it as input from then on (CL-2). The specification gives the macro
       area at 256 points (350,869 um2), the derivation, the frozen die of
       1,917.12 by 1,198.26 um, and the chain length from the 8,076 flops of
       synthesis.
     - ``make check_floorplan``, which ``.ci/run`` runs after placement. It
       passed (``CHECK PASS``, 62 checks) in Placement at 256 points, whose
       die of 1,917.12 by 1,198.26 um became the frozen outline, with 52.0%
       from the scan-inserted netlist and eight chains of 1,009 or 1,010
       flops.
   * - RL-7 Spectrum readback range
     - The range shrinks to 0x400 to 0x4FF, but the response to 0x500 to
       0x5FF was not stated. A decode that kept the 512-point range would
       alias 0x500 onto bank 0, bin 0.
     - Low
     - The register map states that 0x500 to 0x5FF is unmapped and reads 0.
       The decoder compares address bits 13 to 8, so no address aliases.
     - ``+case=tables`` reads 0x400 to 0x47F, and after the stop 0x27F,
       0x280, 0x2FF, 0x4FF, 0x500 and 0x5FF. It then writes 0x280 and 0x500,
       which read back 0 while window word 0 keeps its value. ``+case=bins``
       reads up to 0x492. Bank 0, bin 0 is 0 in ``tables``, so an alias of
       0x500 shows only through 0x5FF, which would return the 1 of 0x4FF.
       The case took this form at commit a73d5f9 and passed in Sign-off from
       a clean checkout.
   * - RL-8 Sweep rate
     - The requirements let the sweep rate double when the length halves,
       but the half sweep is fixed at 1,200 samples and the warp table at a
       2,400-sample period. At 100 kHz the reverse half would never be
       processed.
     - Low
     - The specification and the interface state that only the 50 kHz
       sweep is supported, and that the scaling in the requirements is an
       upper bound not used here.
     - No test. The limit is stated in the Vireo-RPU specification, section
       Record length, and in the Vireo-RPU interface, section Sample stream.
       Every case uses the 50 kHz sweep.

Closure of the routed block
===========================

A closure pass of the routed block gave findings CL-1 to CL-6.

.. list-table::
   :header-rows: 1
   :widths: 12 34 8 26 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - CL-1 Unknowns after scan capture
     - The scan check (``make scan_shift``) on the routed netlist of commit
       a73d5f9 found 140 flops holding X after capture. They are read-data
       registers of the SRAMs, which load the outputs of the macros that
       ``scan_mode`` holds disabled.
     - High
     - Each read-data register has its own clock gate, whose enable
       ``scan_mode`` forces low, so a capture keeps its contents (Vireo-RPU
       specification, section Scan mode). No logic is added between a macro
       output and its register.
     - ``make scan_shift`` now fails on any flop that holds X after capture,
       and it failed with 140 such flops on the routed netlist of commit
       a73d5f9. It found none on the rebuilt layout (run record Closure at
       the frozen outline). The testbench ``tb/scan_hold_tb.sv``, an extra
       bench of the sign-off configuration, reads the window, warp and
       spectrum tables back with a one-cycle ``scan_mode`` pulse at each
       offset. It failed on each of the three table gates without the hold,
       and the mutant that drops the spectrum gate's hold is caught by it.
       The FFT delay-line read registers cannot be read back, so only the
       scan check covers them.
   * - CL-2 Outline moved with the netlist
     - The floorplan sized the die from the netlist area, so any netlist
       change after the freeze moved the outline.
     - Medium
     - The floorplan takes the frozen die (1,917.12 x 1,198.26 um) as its
       input and derives the core from the margins. The locked limits hold
       ``die_area_um2`` to at most 2,297,209 as a goal.
     - ``make check_floorplan`` compares the outline with the frozen one and
       the die area with the goal. The goals check of sign-off holds
       ``die_area_um2``.
   * - CL-3 No post-route repair
     - The flow repaired timing only up to the clock tree, and the
       deliverables name ECO scripts.
     - Medium
     - A post-route ECO stage (``flow/eco.tcl``) between detailed routing
       and fill times both modes at both corners on the extracted wires,
       repairs the paths and routes the changes incrementally.
     - The stage's report in every build (run record Post-route ECO
       stage). On a damaged copy of the routed block it cleared setup, hold
       and fanout misses and routed 326 nets again with no router marker. On
       the present layout it finds nothing to repair. Sign-off slack covers
       the result.
   * - CL-4 Final timing without wires
     - The final stage timed the routed block without its extracted wires,
       because the timer takes an extraction only once it is read back as
       SPEF.
     - Medium
     - The final stage writes the extraction as SPEF and reads it back before
       timing, and it extracts as sign-off does (the platform's rules with
       the kit's via resistances, capacitance scaled by 1.12 and 0.88).
     - No test beyond a comparison of the flow's final figures with the
       slack that sign-off reports (run record Post-route ECO stage).
   * - CL-5 Parasitic views off by a factor of two
     - The SPEF views came from the kit's maximum and minimum extraction
       rules, which gave 2.7 and 2.1 times the wire capacitance that sign-off
       extracts. The slow timing model then gave a minimum period of
       13.3 ns, so a chip team would have seen a block that misses 120 MHz.
     - High
     - The views extract as sign-off does, with the same procedure as the
       ECO and final stages.
     - The run record Hand-off views compares the model's clock-to-output
       arcs with flat timing on the slow SPEF (within 2 ps) and gives the
       minimum period of 7.966 ns. No check compares the views' extraction
       with sign-off's.
   * - CL-6 Antenna room at the test pins
     - Port buffering leaves out the ports that the constraints hold
       constant, so ``scan_en`` reached its buffer tree through about 1 mm
       of wire and ``scan_mode`` its first gate through about 700 um. The
       abstract gave ``scan_en`` an antenna ratio of 196 against the limit
       of 200, which left the chip's wire to the pin almost no room.
     - Medium
     - The scan stitching drives the tree from a buffer beside the pin, and
       placement repair gives ``scan_mode`` one. The largest ratios on the two
       pins fall to 9.9 and 8.8.
     - No check reads the pins' antenna figures. They were read from the
       abstract by hand.

Release 1.1 re-spin
===================

A review of the release 1.0 build (layout, worst paths and flow) gave
findings LR-1 to LR-5. The plan of the re-spin that fixes them was reviewed
once by reading, against the requirements, the specification, the
constraints and the release 1.0 build, which gave cases RS-1 to RS-5. The RTL,
the constraints, the outline and every pin's position are those of
release 1.0. The figures are from the run records Release 1.1 re-spin and
Flow and sign-off correlation.

.. list-table::
   :header-rows: 1
   :widths: 12 34 8 26 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - LR-1 Units off the data flow
     - The report output register sat at the north edge, about 1,000 um
       from its pins on the south edge, with the report queue, pair and peak
       floating between it and the spectrum memory at the south-east. The
       configuration unit sat about 600 um from the packet pins.
     - High
     - Memories placed along the data flow, the spectrum memory raised to
       open a band for power, peak, pair and report, and every stream port's
       register fixed beside its pin (specification, sections Floorplan and
       Port registers).
     - ``make check_port_registers`` (worst 20.4 um in every stream; fails
       on release 1.0 with 125 of 126 ports beyond 150 um). Unit centres and
       the picture in the run record Release 1.1 re-spin.
   * - LR-2 FFT bands fold back
     - The second lane was pushed against the east edge, so stage 5's
       output crossed 1,106 um of die to stage 6 in every enabled step, and
       stage 1 fed stage 2 across 844 um.
     - Medium
     - One eastward lane for stages 3 to 8 at an 18.72 um pitch, the
       stage-2 memory beside the stage-1 memory and their columns where the
       stages meet (specification, section Bit-slice placement).
     - Hops measured by ``scripts/layout_figures.py`` in the run record
       Release 1.1 re-spin (worst 318 um, stage 3 to 4, with its reason in
       the specification). ``make check_bitslice`` keeps the sites.
   * - LR-3 Reset left to repair
     - The internal reset reached its flops through chains of up to 20
       repair buffers, 5.3 ns from the synchronizer's multiplexer at the slow
       corner.
     - Medium
     - A scripted buffer tree from the multiplexer, kept dont_touch
       (specification, section Reset tree).
     - The clock-tree, global-route and ECO stages stop on a changed tree.
       The final stage's reset report (5 levels, insertion spread 0.25 ns
       slow) is in the run record Planned reset tree, with the check seen
       failing on a hand-made chain and on release 1.0.
   * - LR-4 Flow and sign-off on different libraries
     - The flow read the kit's cell library (revision 0.1.4) and sign-off
       the platform's (0.1.3), so the final stage read 0.32 ns less setup
       slack than sign-off and the Liberty views came from libraries that
       sign-off does not read.
     - Medium
     - Every step reads the sign-off's cell and memory Liberty files, named
       in the tool notes.
     - The correlation table in the run record Flow and sign-off
       correlation.
   * - LR-5 Specification does not describe the layout
     - The Floorplan section placed power, peak and pair under the spectrum
       memory and the configuration decoder at the south middle, which the
       layout did not do.
     - Low
     - Floorplan text and drawing rewritten from the release 1.1 layout.
     - No test. The drawing was compared by hand with the unit picture of
       the run record Release 1.1 re-spin.
   * - RS-1 ``report_ready`` has no port register
     - It drives the load enable of the report output register, whose bits
       lie along the 900 um of report pins, so a 150 um rule always fails
       for it.
     - Medium
     - Named as the one exception of the port-register check, with its
       reason in the specification (section Port registers). Its input
       budget holds it.
     - ``make check_port_registers`` reports it as an exception. Sign-off's
       slack check times its input budget.
   * - RS-2 Moving a west-edge memory moves the scan pins
     - The pin script spread the scan pins below the lowest west-edge
       memory, so a lower warp memory would have moved ``scan_out[7]`` by
       about 200 um, away from where the chip routes to it.
     - Medium
     - The pin stage places every pin from the positions of release 1.0
       and stops on any port without a row.
     - ``make check_pins_placed`` (in CI) and ``make check_pins`` compare
       every pin with those positions. ``make views`` compares the pin table.
   * - RS-3 A memory's read register stranded by its unit
     - With a unit placed away from its memory, the read register would lie
       hundreds of um from the pins, against about 30 um in the SRAM read
       budget. In release 1.0 the placer had already left some up to 890 um
       away.
     - Medium
     - The port-register stage fixes every register that captures straight
       from a memory's data output in the rows below that output.
     - The farthest of the 240 registers (35.7 um) in the run record
       Release 1.1 re-spin. Sign-off's setup on the read paths.
   * - RS-4 The back end does not fit under the spectrum memory
     - Power, peak, pair and report need about 243,000 um2 at the placement
       density, while the strip between the memory and the report pins held
       about 77,500 um2.
     - Medium
     - The memory's lower edge is raised to 330 um above the south edge,
       which opens a band of 226,000 um2 under it and 290,000 um2 across the
       report pins.
     - Unit areas, band size and picture in the run record Release 1.1
       re-spin.
   * - RS-5 The library alone leaves a gap
     - Of the 0.32 ns gap, about 0.24 ns came from the library and about
       0.1 ns from the flow's extraction, which gave 3.8% more capacitance
       on the same DEF and rules.
     - Low
     - The ECO, final and view stages hand the routed DEF to OpenROAD for
       extraction, as sign-off does.
     - The correlation table in the run record Flow and sign-off
       correlation.

ECO 1: peak overflow flags
==========================

The plan of ECO 1 (two flags in the status word, made as an ECO on the routed
database of release 1.1) was reviewed once by reading, against the
requirements, the plan and the release 1.1 RTL, documents and flow scripts.
The function held in every mode worked through, and the five cases lie in how
the patch is applied to the database. Bench runs are those of the ECO 1
bench of release 1.2 (commit 62b53c8, configuration
``signoff/vireo_rpu_eco1.toml``, cases in ``tests/cases/eco1``). The figures
are from the run record ECO 1. Release 1.3 holds the change in the RTL, and
only the fault of EC-1 carries over to its sign-off.

.. list-table::
   :header-rows: 1
   :widths: 12 34 8 26 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - EC-1 The patch never widens the count gate's enable
     - Reverse peaks falling in power fill the list at the fourth, and at
       the fifth ``room`` is 0. A patch built from registers whose next
       state changed leaves the count out (it holds at 4 either way), keeps
       the gate's enable at ``clear | insert & room``, and the new flop is
       never clocked, so bit 46 stays 0 in the usual crowded scene.
     - High
     - The comparison of the two syntheses takes every clock gate as a
       point of its own, and found exactly the count gate's enable. The
       patch moves the gate's OR-AND cell onto the peak test without room.
     - Directed case 3 (falling power, forward and reverse) in the
       ``fft_stalls`` run. The fault ``eco1_old_enable`` (the old enable
       planted in the patched RTL) is caught by that run. From release 1.3
       the fault is ``tests/faults/peak_list_old_enable.patch`` on
       ``rtl/peak_list.sv``, a ``[[fault]]`` of ``signoff/vireo_rpu.toml``
       that sign-off's faults check plants. ``make
       eco1_proof`` and sign-off's equivalence prove the ECO netlist equal
       to the patched synthesis, clocks included.
   * - EC-2 Copying whole cones cannot meet the cell goal
     - Copying the peak test's fan-in by name duplicates three 28-bit
       compares and the 16-bit sweep match, about 150 cells against a goal
       of 100.
     - High
     - The patch reads existing nets of equal function, which ``make
       eco1_nets`` matches by simulation first. The run record names them.
     - Sign-off's frozen figures: 10 cells added, 0 removed, resized or
       moved. The cell goal (at most 100 added) passes.
   * - EC-3 New pins on frozen nets that already drive eight loads
     - The scan-enable tree's groups hold exactly eight, and reset leaves
       up to eight, both dont_touch. A ninth load breaks IHP's fanout limit
       and stops the reset-tree check.
     - High
     - Each new pin joins only a net with fewer than eight pins, or goes
       behind one new buffer fed from a tree net with room. The scan enable
       of both flops took one new buffer. The reset pin joined a reset leaf
       with one pin, and the clock a leaf with seven.
     - Sign-off's electrical check (19 of 19 items) on the ECO database. The
       reset-tree check in the patch, route and final stages (5 levels, 276
       buffers). ``make eco1_check_floorplan``: largest scan-enable fanout 8.
   * - EC-4 Stitching into the nearest chain unbalances the chains
     - Chains hold 1,009 and 1,010 flops. A new flop in a 1,010 chain, or
       both in one chain, gives a spread of two.
     - Medium
     - Each new flop joins a different 1,009-flop chain, nearest first. The
       chain-order view is written again.
     - ``make eco1_check_floorplan`` (chains 1,010 and 1,009, balanced) and
       the scan-shift simulation of ``make eco1_checks`` through all eight
       chains. The chain table of the integration notes.
   * - EC-5 The antenna round legalizes with nothing locked
     - Lifting the lock before the antenna repair and its legalization lets
       a diode shift a cell of the start database, which fails the frozen
       placement and the goal of none moved.
     - Medium
     - Every unchanged cell stays locked around every legalization of the
       ECO script. The route stage stops on an antenna violation instead of
       repairing, since a diode would need fill space cleared first.
     - Sign-off's frozen placement (0 changes) and cells_moved 0. The
       route left 0 antenna violations, so no antenna round ran and its
       locking was not exercised.

Release 1.3: ECO 1 rolled in
============================

The plan of release 1.3 (ECO 1 rolled into the RTL, model and bench, and a
fresh layout at 120 MHz) was reviewed by reading the requirements, the plan
and the project as it stood: the report unit, the interface page, the bench,
the ECO 1 patches and configuration, the port-register exceptions and the
utilization check. Cases RC-1 to RC-5 came from that reading. RC-6 came from
reading the specification and the interface page against the rolled-in RTL.
Runs are those of the run records Release 1.3 and Release 1.3 bench.

.. list-table::
   :header-rows: 1
   :widths: 12 34 8 26 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - RC-1 A register at ``report_ready`` repeats or drops a word
     - Words T0, T1 and T2 leave with ready high. At the edge where ready
       falls, logic that sees a registered ready still loads T2, so T1 leaves
       the pins untransferred. After a long stall, the first edge with ready
       high takes W1 while the logic still sees 0, so W1 goes twice. The only
       working form drives the pins through a multiplexer selected from the
       ready register, 900 um from ``report_data[0]``, which breaks the
       150 um rule at one end or the other.
     - High
     - No ready register and no skid register. ``report_ready`` keeps its
       register-free path and its listed exception, with the pin-order
       reason.
     - ``make check_port_registers`` (125 ports within 150 um, worst
       20.4 um, ``report_ready`` excepted at 900.4 um). The stall runs of the
       bench (``stalls``, ``report_full``).
   * - RC-2 The roll-in leaves the utilization window
     - Release 1.1's routed database read 52.49% against a window that fails
       at 52.5%, ECO 1's 52.50%, and the patched synthesis is 229 cells
       larger, so the routed check fails on the roll-in at the frozen outline.
     - High
     - The outline stays. The starting utilization, scan-inserted netlist
       cells and macros over the core, is measured on the floorplan, and the
       routed figures, which count repair's resized cells at their new sizes,
       are printed beside it. Nothing is padded or cut.
     - ``make utilization``: 51.94% at the floorplan, 52.48% and 55.77%
       routed. Seen to fail on a floorplan with a shrunk core (54.19%).
   * - RC-3 The rolled-in bench fails the testbench lock
     - The locked bench equalled release 1.1's, and the roll-in applies the
       bench patch to ``tb/``, so every CI run would fail the lock check.
     - Medium
     - The bench lock is lifted for this release and set again on release
       1.3's bench before the next speed grade.
     - Sign-off's lock check in CI (2 of 2 items).
   * - RC-4 Retiring the ECO 1 configuration drops EC-1's planted fault
     - The count gate's old enable was the only ``[[fault]]``, in the ECO 1
       configuration and written against the patched copy's path, so
       retiring it left nothing to show that the bench catches the miss of
       EC-1.
     - Medium
     - The fault is ``tests/faults/peak_list_old_enable.patch`` on
       ``rtl/peak_list.sv``, listed in ``signoff/vireo_rpu.toml``. EC-1's row
       names it.
     - Sign-off's faults check: caught by the ``fft_stalls`` run (report
       word 4, bits 47:46 lost).
   * - RC-5 The interface page's report handshake contradicts the RTL
     - The page said the output register loads only in cycles with
       ``report_ready`` high. The RTL loads an empty register without ready.
       A hub that waits for ``report_valid`` before it raises ready is legal
       under the RTL and deadlocks under the page.
     - Medium
     - The page states the RTL's rule. The same reading corrected the packet
       handshake (``packet_ready`` high only while at most one word is
       held), the readback wait, the registered ports and the reset values.
     - The ``tables`` run with ``+report_ready=wait``: the receiver holds
       ready low until it sees valid (747 words offered with ready low). It
       fails on a copy whose register loads only with ready.
   * - RC-6 A quick restart mislabels every later record
     - A stop closes a short half sweep, and an early marker starts the next
       run before that record is filled. The start cleared the power unit's
       flag queue, the stopped record's flags then entered it, and every
       later record carried the sweep number, half and flags of the one
       before it until the next start.
     - High
     - The flag queue is no longer cleared. Every completion pops its own
       flags, and a two-bit count skips the two empty records that reset
       leaves in the FFT (commit 5d77d30).
     - The ``runbit`` run plays ``restart_early`` (start pulse 100 cycles
       before the stopped record is done). It fails on the old unit at
       report word 8.

Release 1.4: the 144 MHz speed grade
====================================

The plan of release 1.4 (the block of release 1.3 laid out once at 6.944 ns
and signed off at 144 and 120 MHz) was read once, together with the
requirements and the two locked limits files, and that reading reported
cases SG-1 to SG-5. SG-4 was tried on the lock and does not fail. Runs are
those of the run record Release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 12 34 8 26 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - SG-1 The ``report_ready`` budget leaves out setup and derate
     - The first budget, 6.944 - 3.8 - 0.25 = 2.89 ns, leaves out the
       capture flop's setup through the scan multiplexer (about 0.25 ns) and
       the 5% late derate. A path of d ns passes only with
       3.8 + 1.05 d <= 6.444, that is d <= 2.52 ns. A restructured path of
       2.8 ns would fail by 0.30 ns, and release 1.3's path, timed at
       6.944 ns, fails by 0.97 ns. A pop also advances the queue's read
       pointer, its occupancy and the arbiter with this cycle's ready. A
       pointer that moved a cycle late would load the next word twice.
     - High
     - About 2.5 ns is budgeted from the pin to the D pins at the slow
       corner. ``report_ready`` is the last select of the output
       multiplexer, and the state that advances on a transfer is held to the
       same budget and placed with the output register. The pin keeps its
       register-free path and its listed exception (RC-1).
     - Sign-off's setup at the slow corner in both configurations. The
       bench's report stall runs (``stalls``, ``report_full``, and
       ``tables`` with ``+report_ready=wait``). A proof that the
       restructured unit equals release 1.3's at its ports
       (``tests/proofs/report_ready.sh``).
   * - SG-2 Placed timing with ideal clocks misjudges the grade
     - At placement every clock pin arrives at 0. The warp table gives its
       data 6.39 to 6.52 ns after its clock at the slow corner, so its read
       register reads about -0.3 ns before the tree and passes only with the
       macros' early clock (0.8 ns in release 1.3). Enable paths into clock
       gates go the other way. Release 1.3's peak entry gate was clocked
       0.93 ns early, so a path that reads -0.1 ns at placement ends near
       -1.0 ns.
     - High
     - The placed design is judged after the clock tree, with propagated
       clocks, as well as at placement. The macros' early clock, at least
       0.5 ns at the slow corner, is a target of the clock tree at this
       grade.
     - The run record Release 1.4 (placed, clock-tree and routed figures
       for each class of path). Sign-off's setup on the memory read
       registers.
   * - SG-3 The starting-utilization window cannot hold the added registers
     - One point of the core is about 22,500 um2, about 350 scan flops.
       Release 1.3 reads 51.94% against a window that fails above 52.5%, so
       about 200 flops fit. The planned stages (a register at five FFT
       multipliers, a divider stage, the peak steps) come to about 330 flops
       before the larger cells of a faster synthesis.
     - Medium
     - 52% stays release 1.3's figure. The grade's starting utilization is
       budgeted at no more than 53.0%. Changes that add no register come
       first, and the run record counts the added registers and area by
       unit.
     - ``make utilization`` against 53.0%, seen to fail on a floorplan with
       a shrunk core (54.19%). The area table of the run record Release 1.4.
   * - SG-4 One pending row cannot cover two configurations or own-script
       keys
     - As reported, a locked row ``NAME:*`` covers one configuration only,
       and a key of an own script cannot be added. Tried on the lock, the
       locked row is ``*`` alone. Sign-off's lock check gave LOCK PASS with
       rows naming ``vireo_rpu_f144:timing``, ``vireo_rpu:mutants:*`` and
       ``utilization`` in ``tb/pending``.
     - High as reported, not a fault
     - None. ``tb/pending`` is the one list of open items.
     - CI's lock check.
   * - SG-5 Regenerating the cases takes away what the bench lock protects
     - A register added in the FFT delays each record by several enabled
       cycles, which can change the order of a readback response against a
       target report. A case regenerated from a model that follows the RTL
       would pass on the locked bench, while a change visible at the ports
       ships in a grade meant as a drop-in.
     - Medium
     - Release 1.3's cases, all but the unit vectors, are locked with the
       bench, and the new RTL must pass them unchanged. The model's latency
       constants follow the RTL, and its generator must write the locked
       cases again byte for byte. A case that cannot pass is listed with its
       cause.
     - The lock check in CI. The bench on the RTL and both netlists. The
       generator run in a scratch copy of the release and compared byte for
       byte with the locked cases (identical in all 16 case folders).

Release 1.5: spare cells, decap and ECO 2
=========================================

The plan of release 1.5 (release 1.4's RTL laid out again with spare cells
and decap, and ECO 2 made in metal alone on that base) was read together with
the requirements and the sign-off command's documentation of the frozen
check, ECOs and spares. That reading reported cases MO-1 to MO-4, and all
four were fixed in the plan. Runs are those of the run record Release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 12 34 8 26 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - MO-1 ``STATUS`` bit 2 as first planned has no reset value
     - The plan read the handed bank, ``u_power``'s ``spectrum_bank``. That
       register loads only at a kept completion and has no reset, so after
       power-up the bit is unknown until the first hand-over, and after a
       reset it keeps a bank from before the reset, which may hold parts of
       two records. A reset value needs a new flop, which in metal alone
       means a spare flop on the reset tree (MO-2).
     - High
     - The bit is the complement of ``write_bank``, which resets to 0 and
       changes at the same completions as ``spectrum_bank``, so after the
       first hand-over the two agree. It reads 1 from reset and has a
       meaning once a spectrum has been handed since the last reset. No new
       state is needed.
     - ECO 2's cases ``status_bank`` (after ``bins``) and ``status_reset``
       (after ``reset_min``), which fail on the base with 5 and 3 errors and
       pass on the ECO. ``runbit``'s third ``STATUS`` read, which changes to
       5. The four-state run on the ECO's final netlist.
   * - MO-2 A spare flop with its reset tied cannot be a control register
     - A control register must reset. A spare flop whose reset pin is tied
       inactive starts unknown, and joining it to a reset net later needs a
       net with fewer than eight pins nearby, or a buffer, which is a new
       cell.
     - High
     - Every spare flop joins the reset tree, as it joins the clock tree,
       before each tree is built, and is stitched into the chains. Only its
       D input is tied.
     - The floorplan and scan check (98 spare flops on the clock tree, the
       reset tree, the scan enable tree and the chains, with only D tied,
       seen to fail on a spare flop whose reset was tied off). The reset tree
       check and the scan shift run on the base.
   * - MO-3 The rerouted-net goal leaves out the tie nets
     - An AND2 and an OR2 from one island, joining the bank, the decode and
       bit 2 of the read-back multiplexer, make five nets. The four
       reconnected inputs also leave the island's tie nets, whose old wiring
       ends on pins that now belong to other nets and must be cut, so 6 to 9
       nets are rerouted against a goal of 5, and a correct ECO fails its own
       sign-off.
     - High
     - The goal is counted from the netlist edit, each tie net that loses a
       pin included, before the ECO routes. The edit changes 12 nets: five
       new ones, four existing ones that gain or lose a pin, and three tie
       nets.
     - ``make eco2_goal``, which holds the count to both ECO
       configurations' goal before routing (seen to fail on a goal of 11).
       The frozen check's ``nets_rerouted`` in both ECO configurations.
   * - MO-4 The spares' pitch, reach and count disagree
     - On a square grid of pitch p the farthest point is p away in routed
       wire. A 150 to 200 um pitch gives 150 to 200 um, not the planned
       100 um, and 45 to 80 islands of at least 12 cells (540 to 960 cells)
       in about 1.8 mm2 of standard-cell area.
     - Medium
     - A pitch of about 150 um, with every logic cell within about 150 um of
       wire of an island. The memories cut channels that the grid does not
       reach, so 18 islands are added there to the grid's 80: 98 islands of
       14 cells, 2.8% of the placed cells.
     - The floorplan and scan check (island count, mix, median pitch
       147 um, farthest logic cell 153.5 um from an island's centre) and the
       run record's table of spares.

Release 1.6: power recovery at 144 MHz
======================================

The plan of release 1.6 (the same function at the ports with less power on
the same outline, pins, macros, port registers, bit slices, reset tree,
chains, spares and decap, and ECO 2 made again) was read together with the
requirements, release 1.5's run record, specification and flow scripts, and
the power breakdown of release 1.5's 144 MHz sign-off. That reading reported
cases PR-1 to PR-5, and all five were fixed in the plan. Runs are those of the
run record Release 1.6.

.. list-table::
   :header-rows: 1
   :widths: 12 34 8 26 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - PR-1 The enable-group lever gates the registers that ``report_ready``
       selects for
     - ``report_data`` (64 bits) loads ``report_ready ? report_data_taken :
       report_data_held`` on the free-running clock, the widest group that
       holds its value through D. Gated, its enable depends on the pin, so
       the ``report_ready`` check (every selected register clocked by
       ``clk``) fails, the port-register rule breaks, and a gate lead like
       ``u_holding_gate``'s 0.841 ns leaves the 1.82 ns pin path about
       -0.1 ns at 6.944 ns.
     - High
     - Port registers and the 73 registers that ``report_ready`` selects for
       stay on the free-running clock, and the lever's gain is counted
       without them. The lever is not built in this release (specification,
       Power, Levers), so no register moves behind a new gate.
     - The ``report_ready`` check on the synthesized and final netlists of
       the base and the ECO, and the port-register check, in the release
       run. The specification's lever table.
   * - PR-2 The ring's read multiplexer lands on the butterfly path
     - Stage 3's band is 32 columns, about 600 um. A word at the far end read
       through a 32 to 1 multiplexer into the butterfly adds about 580 um of
       wire, three gate levels and 31 loads on each feedback bit, about
       0.6 ns, on a stage with about 0.3 ns of slack.
     - High
     - ``delay_q[0]`` stays a register beside the butterfly and loads from
       the lines' heads through the multiplexer, so the butterfly path is
       unchanged and the multiplexer's path ends at a register.
     - Setup at 6.944 ns on the routed base, with the worst stage 3 to 5
       paths in the run record. The locked testbench on the RTL and both
       netlists.
   * - PR-3 ECO 2 names nets by their synthesized number
     - The ECO settings named ``_04242_`` (the ``STATUS`` index decode) and
       ``_03423_`` (the register read select). Changed RTL moves the
       numbers, so the patch stops on a missing net or connects a NAND2 to
       another signal with the same number, which only the equivalence check
       at the end of sign-off catches.
     - High
     - The patch finds both nets by their function over the decoder's
       registers in the read-back cone of ``STATUS`` bits 0 and 1, joins
       buffered copies of one signal, and stops on none or on two different
       signals. The spares are chosen by distance on the new placement.
     - ECO 2 rebuilt on the new base by ``make signoff`` (index ``_03632_``,
       select ``_03585_``). ``make eco2_query_fault``, which plants four
       query faults and sees the patch stop on each. Equivalence of the
       ECO's netlist to the patched copy, and the ECO's bench case for
       ``STATUS`` bit 2.
   * - PR-4 Moving clock gates up the tree takes the block's worst path
     - The peak list's entry gate leads its 140 registers by 0.692 ns and
       its enable was the worst path at 6.944 ns (+0.270 ns). Its slack
       falls one for one with the lead, and one buffer level up adds about
       0.2 to 0.3 ns.
     - High
     - No gate moves up the tree. The entry gate and every other gate stay
       beside their registers.
     - ``make gate_leads``: every gate's lead and enable slack, and the five
       least-slack enables, in the run record. Setup at both grades.
   * - PR-5 One-hot ring pointers overrun the utilization budget
     - With 0.59 points left under 53.0%, the stage 3 and 4 multiplexers,
       48 word gates and 48 one-hot pointer flops make at least 14,309 um2,
       53.05% at the floorplan.
     - Medium
     - Each line select is a small counter decoded once for the gates and the
       multiplexer. A full ring of single words with such counters still
       came to 53.04%, so the words form two-word lines, which halve the
       multiplexers: 52.82% with stages 3 to 5.
     - Utilization at the floorplan against 53.0% in the floorplan and scan
       check and ``make utilization``. The area of each lever in the
       specification and the run record.

Release 1.7: ECO 2 rolled in, and the 512-point derivative
==========================================================

The plan of release 1.7 (ECO 2 rolled into the RTL, model, bench and cases,
a fresh base, and a derivative at 512 points with the five memories in the
roles that the requirements list) was read together with the requirements,
the specification, the interface page, the RTL, the model, the testbench, the
case generator, ECO 2's patches, the flow scripts and release 1.6's run
record. That reading reported cases DV-1 to DV-5, and all five were fixed in
the plan. Runs are those of the run record Release 1.7.

.. list-table::
   :header-rows: 1
   :widths: 12 34 8 26 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DV-1 A spectrum bank cannot be read whole while the derivative runs
     - A table read returns one word in 5 cycles, so 256 bins take at least
       1,280 cycles, after ``u_peak``'s own reads of the same bank, which
       win. Record r + 2 starts to rewrite the handed bank about 1,250
       cycles after the handover, so bins 192 to 255 are rewritten before
       the host reads them. At 256 points the read takes 776 cycles and
       fits. The model refused a SPECTRUM read within 8 cycles of an FFT
       step, so no case showed it.
     - High
     - The interface page states, for 512 points, which bins of a read made
       while the datapath runs keep their record and that the rest return
       the later record's power. The model and a derivative case follow
       that rule.
     - ``p512/status_bank``, played after the derivative's ``bins`` run, reads
       bins 0 to 47 of a bank right after its handover and three pairs of
       bins after record 2 has rewritten the upper bin of each pair; all
       words match the model on the RTL, and the run fails with one
       expected word changed (run record Release 1.7 derivative bench). No
       single whole-bank read is in a case, since the read latencies that
       the model leaves open let some word meet its own rewrite.
   * - DV-2 The point queue overflows behind a short half sweep at 512 points
     - The queue has 64 entries at every length. Behind an empty record 198
       points of the next half sweep wait at 512 points, against 28 at 256,
       so a half sweep of about 234 points or fewer drops points of the next
       record and marks it invalid.
     - Medium
     - The specification states the derivative's limit and its outcome
       (points dropped and counted, the next record invalid), and the
       derivative's ``short_sweep`` case expects it. A queue of about 200
       entries would cost more area than the case is worth.
     - The derivative's ``short_sweep`` run: a 3-point record drops 235
       points of the next, which is flagged invalid (``DROP_QUEUE_COUNT``
       235, ``INVALID_COUNT`` 1). At 256 points the generator checks that
       nothing is dropped.
   * - DV-3 Stages 3 to 9 do not fit one eastward lane
     - 127 delay columns, 7 ``mux_q`` and 4 ``pipe_q`` columns with 6 stage
       gaps need about 144 places at the 18.72 um pitch, and a 2,090 um core
       holds about 88. The bit-slice script snaked, so the second lane ran
       west and stage 9 ended 760 to 1,100 um from ``u_power``.
     - Medium
     - Two lanes that both run east, stage 3 in the first and stages 4 to 9
       in the second, ending beside ``u_power``. From 512 points stage 4
       takes its input through a register of its own at the head of the
       second lane, so the one long hop runs from register to register.
     - The FFT lanes and the hop's length and slack in the run record
       Release 1.7. The bit-slice check and placed and routed timing of the
       derivative in its sign-off.
   * - DV-4 Stage 3's ring puts about 900 nets across one cut of the lane
     - Line l's head stood at column 1 + l and its tail at 1 + l + L. At 512
       points stage 3's 31 lines put 868 tail-to-head nets of about 580 um
       across the middle of the band, 172% of one lane step's free tracks.
       At 256 points the same cut carried 448 nets, and release 1.6's
       global-route overflow rose from 4 to 25 tracks.
     - Medium
     - Each line's tail column stands beside its head column in both sizes,
       and the head multiplexer spreads along the heads.
     - Global-route overflow and wire length of the base before and after
       (14 to 0 tracks, routed wire 2,559,818 to 2,410,473 um, run record
       Paired tail and head columns) and of the derivative (run record
       Release 1.7). The bit-slice check on both databases.
   * - DV-5 The derivative's outline stands outside the lock, and locked
       benches would need edits
     - The derivative's die-area goal stood in its configuration only, which
       the project alone can change, and the locked benches and generator
       could not gain the derivative's top, case root, length and output
       folder.
     - Medium
     - The two benches, the generator, its README and the one case that ECO
       2 changes were unlocked for this release. Every other case stays
       locked and is written again byte for byte. All are locked again on
       the release's result, with the derivative's die-area goal joining its
       limits then.
     - ``signoff lock`` in CI and in every sign-off run for both sizes, and
       the generator writing every locked case again byte for byte.

Release 1.8: electrical limits and placement aims
=================================================

The plan of release 1.8 (the design's own transition limit, repeaters on long
nets, a clock trunk rule and the placer's aims, with both sizes laid out
again at frozen RTL, model, bench and cases) was read together with the
requirements, the release 1.7 README and run records, both constraint files,
the sign-off configurations, the flow's settings and its placement, repair,
reset tree, scan stitch, clock tree and global route scripts, part of the
spare and ECO scripts, the tool notes and the slow cell and memory Liberty.
The specification in full, the bit-slice, port and decap scripts and the RTL
were not read. That reading reported cases EL-1 to EL-5, and all five were
fixed in the plan. Runs are those of the run record Release 1.8.

.. list-table::
   :header-rows: 1
   :widths: 12 34 8 26 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - EL-1 The placer's repair would be kept off objects that do not exist
       yet
     - The reset tree and the spare gates are built after global placement,
       so at placement neither can be kept from the placer's repair. In a
       trial the placer buffered the reset net, and the reset trace found
       996 roots, on which the spare step, the tree build and every later
       reset check would stop.
     - High
     - The reset root and the ``scan_en`` port net are dont_touch through
       global placement, and a check after it confirms one root. With the
       placer's repairs kept, the marks held both nets, but the placer rebuilt
       the tied reset pins' nets as inverter chains and the trace found 676
       roots, so the placer keeps none of its repairs.
     - The reset-root check in the global placement log of both sizes (one
       root, 1,523 and 1,544 pins), the reset tree's checks at every later
       stage, and placed timing with the aim on (run record Release 1.8).
   * - EL-2 A clock rule from the tree builder collides with the repairs
       after it
     - The tree builder's rule gives double spacing only, and repairs after
       a tree built with a rule stopped on this machine (ODB-0445, and
       GRT-0183 on a clock net). A trunk wire of double width and spacing
       takes about three tracks.
     - Medium
     - The tree stays built without a rule. The rule is made with
       ``create_ndr`` and given by query to the nets that drive tree buffers
       after the tree step's repairs. The later repairs were run with the
       rule in place first, and none stopped, so none lifts it.
     - The rule's cost in wire, power and overflow against a run without it,
       the repairs at global route, the ECO's design repair and a forced ECO
       setup repair with the rule in place (run record Release 1.8), and the
       routed layout's routing and DRC checks in sign-off.
   * - EL-3 The transition limit reaches synthesis and moves the held
       utilization
     - Synthesis reads the functional constraints, and a transition limit
       there steers its buffering. The base has 0.24 points left under its
       53.0% budget.
     - Medium
     - The new netlist's utilization was measured before any layout work.
       Both sizes' netlists came out byte for byte as in release 1.7, so
       synthesis keeps the limit.
     - Utilization at the floorplan in the floorplan and scan check against
       53.0% (52.76%, and 51.86% in the derivative).
   * - EL-4 The routability aim was measured worse and is turned on unchecked
     - The routability aim alone once took the derivative's first global
       route from 4 to 7 tracks, and the trunk rule comes in the same
       release.
     - Low
     - The timing aim went on first. The routability aim went on in a run of
       its own for each size and left both placements unchanged, and with
       the trunk rule neither first global route keeps release 1.7's
       overflow, so it stays off. The trunk rule had a run of its own.
     - First and repaired global-route overflow of each run in the run
       record Release 1.8 and in ``runs/table.csv``.
   * - EL-5 Nets held constant in both modes are never checked
     - ``scan_en`` is held at 0 in operation and at 1 in shift, and the
       timer skips constant nets. Its third-level nets join eight buffers
       over about 1,900 um, where ``sg13g2_buf_4`` gives about 0.64 ns
       before the wire's own resistance.
     - Low
     - The ``scan_en`` levels are sized against the limit as the reset tree
       is, with a root buffer added, and ``scan_mode`` is left free for the
       design repair. The transition report times both without the case
       analysis.
     - The transition report's ``scan_en`` and ``scan_mode`` section on both
       routed layouts (0.342 and 0.347 ns at worst), its fault check, and
       the scan shift check through every chain.
