=========================
Vireo-RPU design review
=========================

The plan was reviewed against the requirements, and each finding below is
stated with the case that fails without its fix. Findings DR-1 to DR-11 come
from the first review and SR-1 to SR-5 from a second one. The table gives
the fix that the design now carries.

Bench runs are named by their plusarg of the top-level testbench. Flow checks
are the floorplan check script, the clock-tree report and sign-off hold. The
table names the run that covers each finding, and the bench results and the
flow run records say whether it passes.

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
     - Floorplan check script (orientation, pin side facing logic). The
       first global route shows no unreachable macro pin.
   * - DR-2 Registered ready
     - A registered ``report_ready`` makes a word transfer twice when ready
       rises and skips one when it falls. On the packet side a registered
       ready lets a second word in while the first waits for a table, and one
       is overwritten.
     - High
     - ``report_ready`` drives the output register's load enable directly.
       The packet port has a two-entry skid buffer, and ``packet_ready``
       falls while fewer than two entries are free.
     - ``+case=stalls``
   * - DR-3 Spectrum read too early
     - The FFT adds P steps to the 511 of its delay lines, so the tail of a
       record leaves during the next record but one. A bin-order read from
       the half-sweep boundary gets bins 31, 63 and 127 of an older record,
       and a swap at the boundary puts the tail in the wrong bank.
     - High
     - ``u_power`` swaps banks on its own record-completion event, which
       starts ``u_peak``. Flags follow the output record count, and the
       specification states P.
     - ``+case=bins``
   * - DR-4 Fraction from the table increment
     - With a correction of +72k on an increment of 500k, the residue over
       the increment exceeds one. Near a turnaround a larger negative
       correction makes the step negative and nearly every sample crosses.
     - High
     - The fraction is the residue over the actual step. The step is clamped
       to 0 to 2**23 - 1 and both clamps are counted.
     - ``+case=corrections``
   * - DR-5 Throughput figure
     - Five sweeps report at most eight records, because the last records
       stay in the FFT and the last sweep is never paired. The figure was
       1,500 and could never reach 1,200.
     - High
     - ``record_cycles`` is taken over a window of whole sweeps after the
       loop settles, with drain sweeps after it, and is exactly 1,200 when
       no record is lost.
     - ``+case=workload`` prints the figure, and the goal
       ``bench_record_cycles`` holds it to 1,200.
   * - DR-6 Delay-line data lost in stalls
     - With steps n and n+1 back to back, a stall, then step n+2, the read
       issued at n+1 lands in the capture register during the stall, and step
       n+2 uses the wrong word. About 57% of cycles stall, so every record is
       hit.
     - High
     - Capture registers load only in enabled steps, reads are issued two
       enabled steps ahead and never in a stall, and stage 2 reads on even
       and writes on odd steps.
     - ``+case=fft_stalls``
   * - DR-7 Unknown table words
     - The datapath started on samples as soon as reset ended, so an
       unwritten window or warp word made the bins, the NCO, the FFT enable
       and ``report_valid`` unknown in a four-state run.
     - High
     - A run bit, cleared by reset, holds the datapath idle. It starts at
       the first sweep marker after the bit is set.
     - ``+case=runbit``. The four-state simulation of the netlist, with
       tables loaded while samples flow, is planned and not yet run.
   * - DR-8 Detector in the reverse half
     - The NCO counts up in both halves, while the reference
       ``A*cos(2*pi*64*nu + phi_r)`` runs backwards in the reverse half and
       reads ``cos(Theta - phi_r)`` there. The first plan negated the sine in
       the reverse half. That law locks ``phi_r`` off the grid in the forward
       half and half a fringe minus ``phi_r`` off in the reverse half, so for
       any reference phase at least one half locks far from the grid, where
       the NCO restarts at every boundary. In a model run with that law
       (``phi_r`` = 0, four sweeps) the reverse half settled several grid
       steps off and every reverse record was flagged drop.
     - Medium
     - The detector adds ``REF_PHASE`` to the fringe phase in the forward
       half and subtracts it in the reverse half, with no other negation,
       and ``REF_PHASE`` is written with the reference phase. The loop then
       locks on the grid in both halves.
     - ``+case=phase_step``, with the lock criterion of the Vireo-RPU
       specification, section Loop dynamics and lock. Every case uses a
       physical reference with its own phase.
   * - DR-9 Fill without a time slot
     - A half sweep of 300 points needs 212 fill cycles after its boundary,
       while the next half sweep already produces 38 points that have
       nowhere to wait. A queue of 32 entries would still drop 6 of them.
     - Medium
     - A 64-entry point queue holds new points during a fill. It absorbs
       shortfalls up to 277 points, every half sweep of 235 points or more.
       A larger shortfall drops, counts and flags points.
     - ``+case=short_sweep`` (a 299-point half sweep, no point dropped). No
       case fills the queue, so the drop at a full queue is not exercised.
   * - DR-10 SRAM clock lead
     - A 0.4 ns lead built at the slow corner shrinks to about 0.155 ns at
       the fast corner and leaves -0.10 ns of hold slack on about 240 SRAM
       inputs.
     - Medium
     - The lead is specified at the fast corner, at least 0.3 ns (about
       0.8 ns at slow). Remaining hold is fixed by buffers near the pins.
     - Clock-tree report of the lead at both corners, sign-off hold at the
       fast corner.
   * - DR-11 Cell estimate
     - The unit table summed to 32,500 cells against 31,500 stated, and the
       tie cells of the 3,556 delay-line flops without reset add about
       26,000 um2, which moves the drawn core from 52% to about 54%.
     - Medium
     - The estimate is corrected to about 34,000 cells with ties counted,
       and the core is sized from the first scan-inserted netlist.
     - First synthesis records the count at 512, 256 and 1,024 points. The
       floorplan check script computes utilization from the scan-inserted
       netlist.
   * - SR-1 Scan capture resets the block
     - Only ``scan_en`` selected ``rst_n`` as the internal reset. A pattern
       that leaves 0 in a synchronizer flop resets the block at capture,
       when ``scan_en`` is low, and about three quarters of random patterns
       fail on good silicon.
     - High
     - A ``scan_mode`` pin on the west edge, high through shift and capture,
       selects ``rst_n`` as the internal reset and holds the SRAMs disabled.
     - Scan capture check of the netlist, planned and not yet run.
   * - SR-2 Reset corrupts the tables
     - An asynchronous reset that falls just before a clock edge changes the
       enable, write and address pins of a macro at different moments inside
       its setup and hold window. A table that reset must keep can be
       written with a wrong word.
     - High
     - Reset assertion is synchronized as well as release. The memory hold
       disables every SRAM one cycle before the internal reset asserts, and
       the minimum reset length counts these cycles.
     - ``+case=reset``
   * - SR-3 Grid point on the boundary
     - With point 0 at the phase wrap, an NCO 1% of a step ahead at one
       boundary and 1% behind at the next gives a record of 511 points and
       then one of 513. Ordinary loop jitter flags good sweeps, which then
       miss the throughput figure.
     - High
     - The grid points lie half a step inside each boundary. The NCO keeps
       the phase plus 2**22, and the record position is the count of
       crossings.
     - ``+case=workload`` and ``+case=corrections``
   * - SR-4 Stale spectrum after a restart
     - After a stop the FFT still holds the last record and the tail of the
       one before. At a restart the first new points push that tail out, and
       ``u_pair`` pairs it with forward peaks it still holds, reporting an
       old target in the new run.
     - High
     - At each start ``u_power`` discards the next two completed records,
       and ``u_pair`` drops its held peaks.
     - ``+case=runbit``
   * - SR-5 Full report queue
     - The hub holds ``report_ready`` low for several sweeps, and samples
       cannot be stalled. Whether a sweep's targets wait, are overwritten or
       are cut in part was left open.
     - Medium
     - A group is accepted only if all its words fit. Otherwise the whole
       group is dropped, counted in ``REPORT_LOSS_COUNT`` and flagged in the
       next accepted status word.
     - ``+case=report_full``
