Release 1.3
===========

Release 1.3 builds the block from RTL that carries the peak overflow flags,
which release 1.2 added as ECO 1 on release 1.1's routed database. The
layout is made afresh at 120 MHz with release 1.1's floorplan scripts, pin
table, port-register placement, bit slices, reset tree and scan. Release 1.3
is commit ccc1ac4. Its figures come from ``make signoff`` in a fresh
clone of that commit, with an empty build folder, an empty home folder and
``FLOW_THREADS=8`` (the release run), unless a line names another run.

Roll-in
-------

Commit 7ceb5b6 applied the two ECO 1 patches to ``rtl/``, ``model/``,
``tb/`` and ``tests/model/``. Release 1.2's patched copy, written by its
``make eco1_source``, was compared with the result by ``diff -r``, and
``rtl/``, ``model/``, ``tb/`` and ``tests/model/`` showed no difference.
The ECO build was then retired (its stages, configuration, make include and
CI steps), and the count gate's release 1.1 enable became the fault
``tests/faults/peak_list_old_enable.patch`` of ``signoff/vireo_rpu.toml``.

A change found on the way
-------------------------

Reading the specification and the interface page against the rolled-in RTL
turned up a fault in ``u_power``. A start cleared the record flag queue.
When a stop closes a short half sweep and an early marker starts the next
run before that record is filled, the record's ``record_done`` comes after
the start, its flags enter the cleared queue, and every later record is
reported with the sweep number, half and flags of the record before it,
until the next start. A full-block run in the simulator (stop at a reverse
boundary, marker 20 samples later) gave 7 of 12 kept records with the wrong
label. Commit 5d77d30 keeps the queue and lets every completion pop its own
flags, with a two-bit count for the two empty records that reset leaves in
the FFT. The same run then gave 0 of 12, and with the marker 100 or 2,000
samples after the stop the event log was unchanged. The bench case
``restart_early`` (played in the ``runbit`` run) fails on the old unit at
report word 8, a group with forward flags 1000 and no targets.

The first layout of this release was made from the roll-in alone (commit
7ceb5b6) and the second from 5d77d30. Only the second went through the whole
sign-off.

=====================================  ==================  ==================
Final stage (flow)                     7ceb5b6             5d77d30
=====================================  ==================  ==================
Setup, func, slow corner               +0.482 ns           +0.304 ns
Hold, func, fast corner                +0.080 ns           +0.058 ns
Setup, global route                    +0.840 ns           +0.658 ns
Global-route overflow                  2 tracks            2 tracks
Router markers, antenna violations     0, 0                0, 0
=====================================  ==================  ==================

The small RTL change moved placement, so the two layouts differ across the
block, and no figure of the second points at the changed unit.

Utilization
-----------

``make utilization`` now measures the starting utilization on the DEF of
the scan-inserted floorplan after the power grid
(``build/flow/vireo_rpu.floorplan.def``), before any cell is placed, and
prints the routed figures beside it. From the release run::

    utilization: cells from the netlist             39844      817,797 um2  36.35%
    utilization: routed untagged cells (netlist cells at their repaired sizes, script buffers) and macros over the core 52.48%
    utilization: routed standard cells and macros over the core 55.77%
    utilization: starting (scan-inserted netlist cells and macros over the core, at the floorplan) 51.94%, -0.06 points from 52%
    UTILIZATION PASS

The routed shares count the cells that repair resized at their new sizes,
and the 1,458 buffers of the flow's own scripts (1,188 for scan enable, 265
for the reset tree, 5 for the memory clocks) carry no source tag, so they
count with the netlist cells. The check was run once on a copy of the
release floorplan DEF whose top 34 rows had been cut (core 1,901.76 x
1,134.00 um, made in the build folder and not committed)::

    utilization: starting (scan-inserted netlist cells and macros over the core, at the floorplan) 54.19%, +2.19 points from 52%
    UTILIZATION FAIL

The same script on the rebuilt release 1.1 floorplan reads 51.94% as well
(51.942% against 51.940%): release 1.3 has 87 more netlist cells and 53 um2
less cell area.

Layout
------

Global route left an overflow of 2 tracks on 2 edges, which detailed
routing cleared with 0 markers. The post-route ECO stage found nothing to
repair. Setup read +0.658 ns at global route and +0.304 ns at the final
stage.

Five worst setup paths at the slow corner (``build/flow/16_final.timing.rpt``,
functional mode):

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Slack
     - Path
     - Cause
   * - 0.304
     - resampler divider stage 5 ``divisor_held[0]`` to stage 6
       ``quotient_held[0]``
     - One restoring stage of the point divider, 47 cells deep, launched
       0.18 ns late against its capture.
   * - 0.346
     - ``u_peak.entry_index[0]`` to ``u_peak.u_divider.divisor[24]``
     - The neighbour subtraction's carry chain, ending in a
       ``sg13g2_xnor2_1`` on 91 fF (1.18 ns slew, 0.95 ns).
   * - 0.358
     - ``u_power.read_data_q[2]`` to the peak list's entry gate
     - The 28-bit power compare of the peak test as a chain of ``a221oi``
       cells, into a clock gate clocked 0.93 ns ahead of the launching
       register.
   * - 0.387
     - resampler divider stage 3 to stage 4 ``remainder[23]``
     - A divider stage, as the first.
   * - 0.390
     - resampler divider stage 3 to stage 4 ``remainder[8]``
     - A divider stage, as the first.

Release 1.1's worst paths were the same kinds (divider stages and the peak
test). The weak XNOR on the second path is a repair left undone, since the
path met its slack.

Before and after
----------------

Releases 1.1 and 1.2 were rebuilt from commit 62b53c8 in a clean clone
(``make all eco1``, ``FLOW_THREADS=8``), which gave their recorded slack to
the picosecond. Their power split comes from ``signoff run --only power`` on
those builds, and their cell, buffer and hop figures from the present
scripts (``scripts/layout_figures.py``). Release 1.2's starting utilization
is release 1.1's, since an ECO has no floorplan.

==========================================  ==================  ==================  ==================
Figure                                      Release 1.1         Release 1.2         Release 1.3
==========================================  ==================  ==================  ==================
Setup slack, func, slow corner              +0.571 ns           +0.572 ns           +0.305 ns
Setup slack, shift, slow corner             +28.382 ns          +28.38 ns           +28.344 ns
Hold slack, func, fast corner               +0.081 ns           +0.081 ns           +0.098 ns
Hold slack, shift, fast corner              +0.081 ns           +0.081 ns           +0.098 ns
Synthesized cells (size figure)             39,757              39,986              39,844
Placed cells (fill aside)                   47,252              47,262              47,063
Standard-cell area (fill aside)             908,446 um2         908,661 um2         903,910 um2
Buffers and inverters                       9,831               9,833               9,794
Clock-tree buffers                          2,127               2,127               2,074
Wire length (sign-off)                      2,262,570 um        2,265,170 um        2,261,890 um
Power, workload, typical corner             23.93 mW            23.93 mW            23.82 mW
Power: internal, switching, leakage         17.68, 6.24, 0.012  17.68, 6.24, 0.012  17.65, 6.15, 0.012
Power: clock, sequential, logic, memories   7.22, 12.19, 3.60,  7.22, 12.19, 3.60,  7.16, 12.21, 3.53,
                                            0.92 mW             0.92 mW             0.92 mW
Starting utilization (floorplan)            51.94%              51.94%              51.94%
Routed untagged cells and macros            52.49%              52.50%              52.48%
Standard cells and macros over core         55.97%              55.98%              55.77%
Worst port register, each stream            20.4 um             20.4 um             20.4 um
``report_ready`` to ``report_data[0]``      900.4 um            900.4 um            900.4 um (excepted)
Longest FFT hop (stage 3 to 4)              318.2 um            318.2 um            318.2 um
Scan flops and chains                       8,076, 1,009-1,010  8,078, 1,009-1,010  8,080, all 1,010
Worst static drop                           0.042%              0.042%              0.032%
==========================================  ==================  ==================  ==================

Setup slack at the slow corner fell by 0.27 ns against release 1.1, with
every path still met, and hold rose by 17 ps. The area, the cells and the
clock buffers fell slightly although the netlist grew by two overflow flops
and two count flops. The FFT hops and the port registers are those of
release 1.1, because the scripts place them from the same tables.

Final stage against sign-off
----------------------------

``scripts/timing_correlation.py`` on ``build/flow/16_final.metrics`` and
sign-off's ``report.json``::

    mode   corner check      flow  sign-off      gap (ns)
    func   slow  setup     0.304     0.305   -0.001
    func   slow  hold      0.245     0.284   -0.039  over
    func   fast  setup     2.262     2.262   -0.000
    func   fast  hold      0.058     0.098   -0.040  over
    shift  slow  setup    28.294    28.344   -0.050  over
    shift  slow  hold      0.245     0.284   -0.039  over
    shift  fast  setup    29.221    29.236   -0.021
    shift  fast  hold      0.058     0.098   -0.040  over

The flow's worst hold is now an output path to ``scan_out`` (0.058 ns),
which sign-off, judging the port against the mean clock arrival, reads at
0.133 ns. The flow is pessimistic there, as it is on shift setup, for the
cause given in the run record Flow and sign-off correlation.

Sign-off
--------

From the release run (28 minutes for the whole ``make signoff``)::

    PASS  mutants      2 of 2 items passed, 509 s
    PASS  lvs          13 of 13 items passed, 525 s
    PASS  drc          3 of 3 items passed, 1523 s
    SIGNOFF PASS vireo_rpu: 31 passed; not applicable: frozen, rebuilt, levels
    figures: bench_record_cycles=1200 synth_cells=39844 die_area_um2=2.2972e+06 core_area_um2=2.25e+06
      cell_area_um2=9.0391e+05 wire_length_um=2.2619e+06 power_mw=23.818 period_ns=8.333
      setup_slack_ns=0.30485 hold_slack_ns=0.097779 timed_endpoints=35511 exceptions=10

Among the items: bench 15 of 15 (``rtl_simulation_s`` 3.31 for the twelve
runs), gatesim 24 of 24, faults 1 of 1 (the old count enable caught by
``fft_stalls``), mutants 28 of 30 and 19 of 20, coverage 98.48% of lines and
98.06% of branches, drop 0.032% (0.38 mV) on VSS, and record 16 of 16
against the renewed ``runs/signoff.csv``. The own checks passed::

    SCAN_SHIFT PASS
    FOURSTATE PASS
    CHECK_BITSLICE PASS
    UTILIZATION PASS
    CHECK_PINS PASS
    CHECK_PINS PASS
    CHECK_PORT_REGISTERS PASS

The floorplan and scan check passed at the floorplan and placed stages, the
eight view checks and the pin-table comparison passed, and the scan-shift
run flushed all eight chains of 1,010 flops. ``.ci/run`` passed in a fresh
clone of the same commit with an empty home folder in 6 minutes 22 seconds.

What failed on the way
----------------------

* The first layout (roll-in only) was left when the flag-queue fault was
  found, and its partial sign-off run was stopped before DRC.
* The partial sign-off of the second layout without the bench failed its
  goals check only, because the bench figure ``bench_record_cycles`` comes
  from the bench, which that run left out.
* The first ``make signoff`` in a fresh clone, of commit 80547f7, gave
  SIGNOFF PASS (31 checks) with the figures below, but its own utilization
  check failed with ``utilization: no file
  build/flow/vireo_rpu.floorplan.def``. The Makefile named the floorplan
  DEF in ``all`` before it defined its path, so make read an empty
  prerequisite and never wrote the file. A development build had written it
  by hand from the roll-in layout, which hid the fault and gave a stale
  52.05%. Commit ccc1ac4 defines the path first, and the release run is of
  that commit.

What was not run
----------------

* DRC ran without the kit's metal density rules, and the block carries no
  fill. DRC and LVS treat the memories as black boxes. The physical netlist
  of the views was not run through LVS.
* The stricter antenna deck of the sign-off command's notes was not run on
  this GDS.
* The static drop rests on the assumed strap positions of the integration
  notes. No constraint set times a scan capture cycle.
