Release 1.4
===========

Release 1.4 is the 144 MHz speed grade of release 1.3: the same function at
the ports, outline, pins, macros, port registers, bit slices, reset tree and
scan chains, laid out once with the functional clock at 6.944 ns and signed
off against ``vireo_rpu_f144`` (6.944 ns) and ``vireo_rpu`` (8.333 ns).
Release 1.4 is commit f2627de. Its figures come from ``make signoff`` in a
fresh clone of that commit, with an empty build folder, an empty home folder
and ``FLOW_THREADS=8`` (the release run), unless a line names another run.
Timing by unit and path class comes from ``make grade_timing`` on the
databases named with each table.

Release 1.3 at 6.944 ns
-----------------------

Release 1.3's routed database, timed with its own SPEF at 6.944 ns
(``make grade_timing``, one corner a session), has 654 failing setup
endpoints, the worst at -1.085 ns, and no hold miss. At 8.333 ns the same
run reads +0.304 ns, as sign-off did.

==============================  =========  ==========
Unit                            Failing    Worst (ns)
==============================  =========  ==========
``u_resampler.u_divider``       151        -1.085
``u_peak.u_divider``            42         -1.043
``u_peak.u_list``               57         -1.031
``u_report``                    64         -0.973
``u_fft.u_stage2``              35         -0.944
``u_resampler.u_window``        6          -0.880
``u_pair``                      20         -0.846
``u_resampler.u_farrow``        27         -0.839
``u_fft.u_stage3``              71         -0.839
``u_fft.u_stage5``              29         -0.830
``u_tracker.u_detector``        9          -0.761
``u_fft.u_stage6``              50         -0.734
``u_tracker.u_nco``             32         -0.694
``u_tracker.u_loop``            48         -0.567
``u_power``                     5          -0.323
``u_tracker``                   2          -0.259
``u_resampler.u_queue``         3          -0.188
``u_fft.u_stage4``              3          -0.056
==============================  =========  ==========

By class, 588 are register paths, 64 start at ``report_ready`` (worst
-0.973 ns) and 2 are clock gate enables (the peak list's entry gate,
-1.031 ns, clocked 0.68 ns ahead of its registers).

Fresh synthesis at 6.944 ns
---------------------------

The first step took the period to 6.944 ns in the constraints and changed
nothing else (commit 2463ffb). Synthesis, which had built release 1.3's
netlist for 8.333 ns, now builds every unit for 6.944 ns. The same RTL came
out 682 cells and 6,598 um2 larger, and its layout closed at once.

================================  ===============  ===============  ===============
Stage of the first layout         Failing setup    Worst setup      Hold, fast
================================  ===============  ===============  ===============
Placement, ideal clocks           101              -0.392 ns        -0.257 ns
Clock tree, placement wires       0                +0.292 ns        +0.100 ns
Routed, before the ECO            1                -0.202 ns        +0.082 ns
Routed, after the ECO             0                +0.045 ns        +0.082 ns
================================  ===============  ===============  ===============

At placement 96 of the 101 were the warp table's read registers, 3 started
at ``report_ready`` (-0.044 ns), and one each ended in FFT stage 3 and the
Farrow filter (-0.047 and -0.019 ns). Sign-off's slack, electrical, clock and
corner checks of the grade passed on that layout with +0.046 ns setup and
+0.087 ns hold. No divider stage, peak step or FFT multiplier needed a
register, so the latency tables and the model's constants are unchanged.

Changes by cause
----------------

Each change names the path it serves.

* Warp table read (SG-2). The memory gives data 6.39 to 6.52 ns after its
  clock at the slow corner, so with ideal clocks its 96 read registers fail
  by up to 0.392 ns, and they pass only because the tree clocks the memories
  early. The clock tree stage now also stops when a memory clock leads the
  registers by less than 0.5 ns at the slow corner (commit b01eeaf), beside
  the 0.3 ns at the fast corner that hold needs. With the limit set to
  1.5 ns on a scratch copy, the stage stopped with ``clock tree: 5 memory
  clock pins lead by less than 0.3 ns at the fast corner or 1.5 ns at the
  slow corner``.
* ``report_ready`` (SG-1). Every register that the pin affects (the output
  register, ``report_valid``, ``holding_valid``, the queue's read pointer and
  count) now takes a next state for ready high and one for ready low, formed
  from registered state, and the pin only selects (commit dacdea0). The read
  pointer and count left the pointer gate, whose enable no longer depends on
  the pin. Synthesis folded the select back into a load enable, 12 levels
  deep, until the two next states were kept as nets. ``tests/proofs/
  report_ready.sh`` checks that the pin reaches only those select pins and
  proves the unit equal to release 1.3's at every port and register, from
  reset and by induction. It failed on two planted changes (an output
  register that loads on ``~holding_valid``, and a held pop that tests
  ``holding_valid``), at step 4 and step 6 of a counterexample.
* Routed detours (the power unit's sum, the resampler queue's read
  multiplexer). The power unit's adder lies above the spectrum memory and
  its ``sum_power`` register below it, next to the memory's pins, so the
  last XOR of the sum drives a 1.4 mm route round the memory's west end
  (164 fF, 2.1 ns slew), where global routing had estimated 69 fF. The
  repairs before routing never saw that load. The post-route ECO now repairs
  wherever setup has less than 0.15 ns, aiming at that margin (commit
  1626030): on the first layout it resized 19 cells, routed 52 nets again
  and took setup from -0.202 ns to +0.183 ns.

On the release layout the ECO resized one cell, routed 2 nets again and took
setup from +0.097 ns to +0.171 ns.

Path classes at each stage
--------------------------

The release layout, timed at 6.944 ns by ``make grade_timing`` on the
databases of the stages (``10_repair`` with ideal clocks and placement
wires, ``11_clock_tree`` with the tree and placement wires, the routed
database with its SPEF):

=====================  =========  ==================  ==================  ==================
Class                  Endpoints  Placement           Clock tree          Routed
=====================  =========  ==================  ==================  ==================
Memory read            240        96 fail, -0.392     +0.769              +0.913
Clock gate enable      213        +0.651              +0.811              +0.385
Input port             141        +0.874              +0.738              +0.350
Output port            74         +1.732              +1.615              +1.552
Register               17,496     +0.238              +0.257              +0.171
=====================  =========  ==================  ==================  ==================

The leads of the 213 clock gates over their registers (section 6 of the
report on the routed database): 3 below 0.3 ns, 61 from 0.3 to 0.5 ns, 129
from 0.5 to 0.7 ns and 20 above. The gates whose enables have the least
slack:

=============================================  =====  =========  ============
Gate                                           Lead   Registers  Enable slack
=============================================  =====  =========  ============
``u_peak.u_list.u_entry_gate``                 0.692  140        +0.385
``u_peak.u_list.u_count_gate``                 0.347  4          +0.663
``u_tracker.u_nco.u_stage1_gate``              0.818  69         +1.600
``u_tracker.u_held_gate``                      0.539  32         +1.640
``u_report.u_holding_gate``                    0.841  64         +1.687
=============================================  =====  =========  ============

Leads and slacks are in ns at the slow corner. Every other enable has more
than 1.9 ns.

Placement misjudged the memory reads by 1.2 to 1.3 ns, the tree's lead. The
worst gate enable, the peak list's entry gate, fell from +0.811 ns at the
tree to +0.385 ns routed. The tree clocks that gate 0.69 ns ahead of its 140
registers. Of the 213 gates the worst lead is 0.885 ns (FFT stage 3,
1,108 registers, enable slack over 5 ns) and the median 0.508 ns.

Five worst setup paths at 6.944 ns
----------------------------------

From the release layout (``make grade_timing``, slow corner):

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Slack
     - Path
     - Cause
   * - 0.171
     - ``u_tracker.sample_sweep_q`` to ``u_tracker.u_nco.clamp_1``
     - The NCO's step clamp: the start decision zeroes the correction, which
       is added to the table increment in 33 bits and compared against 0 and
       the step's maximum, 30 cells. This is the correction loop, which keeps
       its 6 cycles, so no register can go in.
   * - 0.193
     - ``u_resampler.launch_step[1]`` to divider stage 0 ``remainder[13]``
     - The divider's first stage behind the step register, two restoring
       subtractions in series, 31 cells.
   * - 0.194
     - divider stage 3 ``divisor_held[0]`` to stage 4 ``remainder[1]``
     - One restoring stage of the point divider.
   * - 0.206
     - ``u_resampler.launch_step[1]`` to divider stage 0 ``remainder[14]``
     - As the second.
   * - 0.233
     - ``u_resampler.launch_step[1]`` to divider stage 0 ``remainder[10]``
     - As the second.

The next paths are FFT stage 3 to 4 and the power unit's sum, near
+0.2 ns.

``report_ready``
----------------

``report_ready`` reaches 73 registers and no clock gate. Its worst path
inside the block, from the pin to ``report_data[3]``, is 1.819 ns with
0.485 ns of setup at the flop, and meets 6.944 ns by 0.350 ns (budget about
2.5 ns). Release 1.3's was 3.191 ns, with a clock gate enable behind it, and
failed by 0.973 ns at 6.944 ns. The pin stays 900.4 um from
``report_data[0]``, its listed exception, and every other stream port has its
register within 20.4 um.

Area
----

``make area_by_unit`` against release 1.3's netlist (unnamed logic takes the
unit of its neighbours):

============  ==========  ==========  =====  ==========  ==========  ========
Unit          Cells 1.3   Cells 1.4   Flops  Area 1.3    Area 1.4    Added
============  ==========  ==========  =====  ==========  ==========  ========
reset_sync    5           5           3      174         174         0
config        1,808       2,081       385    32,233      34,813      +2,580
tracker       2,920       2,731       507    47,962      46,274      -1,687
resampler     12,661      12,864      2,888  237,380     238,946     +1,566
fft           15,612      15,819      2,756  256,641     259,084     +2,442
power         1,415       1,378       242    23,357      22,914      -443
peak          2,535       2,700       381    38,696      40,287      +1,591
pair          1,553       1,592       263    24,884      25,391      +506
report        1,325       1,756       655    39,115      43,123      +4,008
total         39,844      40,936      8,080  700,514     711,078     +10,563
============  ==========  ==========  =====  ==========  ==========  ========

Areas are in um2, 10 tie and buffer cells without a unit aside. No register
was added. The added 10,563 um2 are 0.47 points of the core. Of them, the
first synthesis at 6.944 ns, still with release 1.3's RTL, had added
6,598 um2, and the report unit's select accounts for most of the rest.

Utilization
-----------

From the release run::

    utilization: routed untagged cells (netlist cells at their repaired sizes, script buffers) and macros over the core 52.99%
    utilization: routed standard cells and macros over the core 56.20%
    utilization: starting (scan-inserted netlist cells and macros over the core, at the floorplan) 52.41%, +0.41 points from 52%
    utilization: budget 53.00%, +0.59 points left
    UTILIZATION PASS

With the budget of 53.0% the check failed on the shrunk-core floorplan of
the run record Release 1.3 (54.19%, ``budget 53.00%, -1.19 points left``).

Regenerated cases
-----------------

``python3 tests/cases/generate.py`` in a scratch copy of commit f2627de
(``git archive``) wrote all 16 case folders again, and ``diff -r`` against
``tests/cases`` and against the locked cases found no difference. The model's
latency constants (``POINT_LATENCY`` 36, ``CORRECTION_LATENCY`` 6) are
unchanged.

Before and after
----------------

=========================================  ==========================  ==========================
Figure                                     Release 1.3                 Release 1.4
=========================================  ==========================  ==========================
Setup, func, slow, 6.944 ns                -1.085 ns (654 endpoints)   +0.171 ns
Setup, func, slow, 8.333 ns                +0.305 ns                   +0.906 ns (``rst_n`` bound),
                                                                       +1.560 ns register paths
Setup, shift, slow, 40 ns                  +28.344 ns                  +28.365 ns
Hold, func and shift, fast                 +0.098 ns                   +0.082 ns
Synthesized cells                          39,844                      40,936
Placed cells (fill aside)                  47,063                      48,051
Flops added                                                            0
Standard-cell area (fill aside)            903,910 um2                 913,683 um2
Buffers and inverters                      9,794                       9,864
Clock-tree buffers                         2,074                       2,232
Wire length (sign-off)                     2,261,890 um                2,248,380 um
Power at 8.333 ns, workload, typical       23.82 mW                    23.54 mW
Power at 6.944 ns, workload, typical                                   28.24 mW
Split at 6.944 ns: internal, switching,                                20.94, 7.29, 0.012;
leakage; clock, sequential, logic, macros                              8.16, 14.68, 4.29, 1.10 mW
Split at 8.333 ns (same order)             17.65, 6.15, 0.012;         17.45, 6.08, 0.012;
                                           7.16, 12.21, 3.53, 0.92     6.80, 12.24, 3.58, 0.92
Memory clock lead, slow (fast)             1.10-1.25 ns                1.30-1.43 ns (0.53-0.63)
Clock gate lead, worst and median          0.955, 0.495 ns             0.885, 0.508 ns
Starting utilization (floorplan)           51.94%                      52.41%
Worst port register, each stream           20.4 um                     20.4 um
``report_ready`` inside, at 6.944 ns       3.191 ns, -0.973 ns         1.819 ns, +0.350 ns
Longest FFT hop (stage 3 to 4)             318.2 um                    326.4 um
Worst static drop                          0.032%                      0.038% at 6.944 ns,
                                                                       0.032% at 8.333 ns
=========================================  ==========================  ==========================

Release 1.3's figures come from its own run record, and its leads and its
``report_ready`` path from ``make grade_timing`` on its routed database.
At 8.333 ns the worst path of the grade is the reset wire's fixed 2.8 ns
bound from ``rst_n`` to the synchronizer, which holds 0.906 ns in both
grades. The FFT lanes now sit a few um further apart, since the slice
script spaces them by the synthesized cells, and stage 8's lane lies 138 um
from stage 7's (37.4 um in release 1.3).

Sign-off
--------

The release run took 33 minutes for the whole ``make signoff``, with the two
sign-off runs side by side. From its logs, ``vireo_rpu_f144``::

    PASS  slack        42 of 42 items passed, 160 s
    PASS  power        3 of 3 items passed, 410 s
    PASS  ir           2 of 2 items passed, 581 s
    PASS  mutants      2 of 2 items passed, 617 s
    PASS  drc          3 of 3 items passed, 1774 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_record_cycles=1200 synth_cells=40936 cell_area_um2=9.1368e+05 wire_length_um=2.2484e+06
      power_mw=28.244 period_ns=6.944 setup_slack_ns=0.17134 hold_slack_ns=0.082196
    SIGNOFF PASS vireo_rpu_f144: 31 passed; not applicable: frozen, rebuilt, levels

and ``vireo_rpu``::

    PASS  slack        42 of 42 items passed, 171 s
    PASS  power        3 of 3 items passed, 431 s
    PASS  drc          3 of 3 items passed, 1787 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_record_cycles=1200 synth_cells=40936 cell_area_um2=9.1368e+05 wire_length_um=2.2484e+06
      power_mw=23.538 period_ns=8.333 setup_slack_ns=0.90591 hold_slack_ns=0.082196
    SIGNOFF PASS vireo_rpu: 31 passed; not applicable: frozen, rebuilt, levels

Among the items of each: bench 15 of 15 and gatesim 24 of 24 (the twelve
runs on the RTL, the synthesized and the final netlist), mutants 28 of 30 and
19 of 20, coverage 98.49% of lines and 98.11% of branches (release 1.3:
98.48% and 98.06%), faults 1 of 1, and record against the renewed
``runs/signoff.csv``. The own checks passed (scan shift through all eight
chains of 1,010 flops, the four-state run, bit slices at 0.000 um, pins
twice, port registers with the one exception, utilization against 53.0%),
and so did the floorplan and scan check at both stages, the view checks
(functional constraints at both periods, seen to fail with the 8.333 ns file
in the grade's place) and the pin table. ``.ci/run`` passed in a fresh clone
of the same commit with an empty home folder in 8 minutes 14 seconds.

Mutant survivors
----------------

The default draw on the new RTL left the three survivors of release 1.3's
default draw, each answered by argument in the run record Release 1.3 bench:
``point_queue.sv:95`` ``count_after_take[4]`` stuck at 0, the window memory's
read select with ``~write`` stuck at 1 (``sram_1p_256x16.sv:20``), and
``pair.sv:225`` with ``found`` stuck at 1. ``entry_power[103]`` in
``peak_list.sv`` was set aside, as before. The three mutants drawn in the
report unit (a group-size compare at ``report.sv:62``, ``count_held`` and
``read_pointer_held``) were caught by ``report_full`` and ``stalls``. Seeds 2
and 3 were not drawn on the new RTL.

What failed on the way
----------------------

* The first whole sign-off of the grade failed its power check:
  ``the workload case=workload runs clk at 8.333 ns, and the mode func signs
  it off at 6.944 ns``. Each configuration now passes its period to the
  workload run (commit 613b96d), and the grade's workload read 28.48 mW.
* Both configurations failed their record check until ``runs/signoff.csv``
  was renewed with ``--record`` on the release layout.
* Synthesis undid the first form of the ``report_ready`` select (see above).
* Global routing of the release layout left an overflow of 7 tracks on 7
  edges (release 1.3: 2), at the west core edge beside the window memory,
  among the resampler's table nets. Detailed routing cleared it with 0
  markers, so no change was made for it.

What was not run
----------------

* No divider stage, peak step or FFT register was tried, since none was
  needed, and no unit was held in a region. The power unit's sum still
  crosses the spectrum memory in the cycle before its register.
* ``tests/proofs/report_ready.sh`` checks the RTL. That the synthesized
  netlist keeps the select is seen in ``make grade_timing`` (73 register
  endpoints, no clock gate), which is a report, not a check.
* The items that release 1.3's record lists as not run stand: DRC without
  density rules and fill, memories as black boxes, the stricter antenna deck,
  the assumed strap positions, no capture-mode constraints.
