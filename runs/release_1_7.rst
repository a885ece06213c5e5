Release 1.7
===========

Release 1.7 rolls ECO 2 into the RTL, the model, the testbench, the cases and
the interface page, lays the 256-point base out afresh from them, and adds the
512-point derivative ``vireo_rpu_p512``, built from the same RTL by the same
scripts and signed off at 120 MHz. Release 1.7 is commit d96d866, and the
commits after it change only documents, pictures and run records. Its figures
come from ``make signoff`` in a fresh clone of that commit, with an empty
build folder, an empty home folder and ``FLOW_THREADS=8`` (the release run,
25 December 2026, 58 minutes, exit status 0), unless a line names another
run. The record run that renewed ``runs/signoff.csv`` was made on commit
e98b6f4, which has the same RTL, constraints, flow and configurations as the
release, and gave the same figures, routed DEFs and pictures byte for byte.
Earlier runs named here are recorded in Paired tail and head
columns, Placement at 512 points, Layout at 512 points, Release 1.7
derivative bench and Release 1.7 base bench.

Roll-in
-------

ECO 2's five patches (RTL, model, cases, interface page and testbench) were
applied to the release 1.6 sources as they stood, with the testbench's case
root left at ``tests/cases/``. Against release 1.6 (91c6303) the testbench
then differed only by the two follow-on lines of ECO 2's patch:

.. code-block:: text

   @@ -248,6 +248,8 @@ module vireo_rpu_tb;
          "reset": return "corners";
   +      "bins": return "status_bank";
   +      "reset_min": return "status_reset";

Later in the release it gained the derivative's selection (the define
``VIREO_P512`` chooses the top ``vireo_rpu_p512`` and the case root
``tests/cases/p512/``) and one more follow-on (``corrections`` plays
``queue_entries``, run record Release 1.7 base bench).

The generator, run in a scratch copy of the patched model and cases, wrote
every case folder again, and ``diff -r`` against the patched folders found no
difference. ``signoff lock`` then passed with 130 locked files unchanged. The
patched cases differ from release 1.6's only in ``runbit/readbacks.hex`` and
the new follow-on folders ``status_bank`` and ``status_reset``.

With the rolled-in testbench and cases on release 1.6's RTL, the bench failed
three runs, ``bins`` (in its follow-on ``status_bank``), ``runbit`` and
``reset_min``, each on ``STATUS`` bit 2:

.. code-block:: text

   case status_bank: 22500 cycles, 637 packet words, 8 report words, 265 readback words
   ERROR cycle 6572: readback word 1: expected c000100400000005 got c000100400000001
   ERROR cycle 8972: readback word 3: expected c000100400000005 got c000100400000001
   ERROR cycle 10204: readback word 4: expected c000100400000004 got c000100400000000
   BENCH FAIL readback word 1: expected c000100400000005 got c000100400000001 (5 errors)

On the roll-in (4bb30d5) all twelve runs passed, 15 of 15 bench items. The
ECO's copy, query, patch and route stages, its two configurations, its
planted faults and its CI step were removed. The spare islands, the spare
clock gates and the integration note on opening a gate stay.

Base against release 1.6
------------------------

The base keeps release 1.6's outline, pins, macros, port registers, reset
tree, chains, spares, spare gates and power levers. Two things changed in its
layout. Each two-word line's tail column stands beside its head in stages 3
to 5 (DV-4), and the decap tile table was made again from this base's own
placement (the 144 MHz power check on the flow build of 57636d5), so it no
longer lags the layout. The layout is deterministic: the flow at later commits
gave the same placed and routed DEF byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.6
     - Roll-in, release 1.6 column order (flow)
     - Release 1.7
   * - Power at 144 MHz
     - 26.41 mW
     -
     - 26.27 mW
   * - Clock, sequential, logic, macros at 144 MHz
     - 8.00, 12.83, 4.48, 1.10 mW
     -
     - 7.91, 12.78, 4.48, 1.10 mW
   * - Power at 120 MHz
     - 22.02 mW
     -
     - 21.90 mW
   * - Setup, slow, 6.944 ns
     - +0.161 ns
     - +0.160 ns
     - +0.192 ns
   * - Setup, slow, 8.333 ns
     - +1.550 ns
     -
     - +1.581 ns
   * - Hold, fast
     - +0.078 ns
     - +0.064 ns
     - +0.079 ns
   * - Global-route overflow
     - 25 tracks
     - 14 tracks
     - 0 tracks
   * - Wire length
     - 2,559,557 um
     - 2,559,818 um
     - 2,410,460 um
   * - Utilization at the floorplan, routed
     - 52.82%, 57.71%
     - 52.76%
     - 52.76%, 57.53%
   * - Synthesized and placed cells
     - 41,778 and 50,490
     -
     - 41,704 and 50,499
   * - Decap placed
     - 856 pF
     -
     - 880 pF against 827 pF, 7 of 809 tiles short by 10.2 pF

The roll-in adds one gate term to ``STATUS`` and moves no register, and the
utilization at the floorplan fell by 0.06 points because synthesis gave 74
fewer cells. The paired columns shortened each ring shift from up to 288 um
to one pitch, so routed wire fell by 5.8% and stage 3 to 5 paths gained
slack. Power fell by 0.14 mW at 144 MHz, mostly in the clock tree and
the ring lines' wires.

The derivative
--------------

First synthesis. At 8.333 ns the derivative synthesized to 46,273 cells:
44,998 logic cells, 1,268 buffers, 2 ties, 10,052 flops and 270 clock gates,
against 41,709, 40,737, 965, 2, 8,089 and 238 at 256 points (run record
Placement at 512 points).

Outline. 987,643 um2 of scan-inserted cells and 405,253 um2 of memories at 52%
give a core of 2,678,646 um2, 2,070.23 x 1,293.89 um at 1.6:1. Snapped to 342
rows and 4,360 sites as the base was, the die is 2,092.80 x 1,307.88 um (core
2,077.44 x 1,292.76 um) and the start 51.86% (specification, Derivative
outline). The derivative's RTL was frozen with this outline, which stands as
its ``die_area_um2`` goal of at most 2,737,132 um2.

Floorplan. The delay-line memories form the north wall, delay256 at (7.68,
1,163.35) and delay128 at (750.51, 1,235.96) um. The window (7.68, 1,004.57)
and warp (7.68, 773.23) memories sit at the west edge, and the spectrum
memory at (1,399.63, 337.56), flush with the east edge, above power, peak,
pair and report. Every macro is in R0 with 40 um channels or more, none
touches the south edge, and the pins keep the hub's order on the south edge
with ``clk`` at 1,044.00 um and the scan pins on the west edge.

FFT lanes and hop. Stage 3 fills the first lane (66 places, x 436.32 to
1,684.32 um) and stages 4 to 9 the second (78 places, x 461.28 to 1,939.68
um), both eastward, with 12 rows between them for a row of spare islands.
Stage 9 ends at x 1,940 um beside ``u_power``. Stage 4's input register is
the second lane's first column, so the one long hop runs from stage 3's
``pipe_q`` to stage 4's ``input_q``, 1,374.2 um a bit (1,223.0 um across and
151.2 um down), with +5.504 ns of setup and +0.33 ns of hold on the routed
layout (flow extraction). Each ring line's tail stands beside its head as in
the base.

Memory leads. On the final stage's extracted wires the memories' clock pins
lead the registers by 1.216 to 1.532 ns at the slow corner and 0.506 to 0.657
ns at the fast corner. The spectrum memory leads by 1.264 and 0.544 ns, and
its read registers, fixed at its pins, keep 1.990 ns at the slow corner.

Timing. Placed with the built tree the worst setup was +0.618 ns and hold
+0.100 ns, no endpoint within 5% of the period, and +0.849 and +0.101 ns at
global route, which overflowed 1 track on its first route and none after
repair (run record Layout at 512 points). Routed, sign-off reads setup
+0.398 ns at 8.333 ns and hold +0.022 ns.

Power, spares, decap and chains. Workload power at 120 MHz is 35.71 mW
(8.68, 17.62, 6.58, 2.83 mW clock, sequential, logic and macros), with no bound. The spare
step places 122 islands (103 on the 150 um grid, 23 grid points dropped, 19
added for reach) with 1,708 cells and 16 spare gates. Decap comes from the
derivative's own tile charge (``flow/decap_tiles_p512.csv``, 228.03 pC a
cycle, target 1,443.1 pF): 1,458.6 pF placed with a spill reach of 6 tiles,
whole-block droop 9.92%, 99th-percentile tile 58.3%. Scan takes 10,174 flops
in eight chains of 1,271 or 1,272.

Verification
------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Base
     - Derivative
   * - Bench, gate level
     - 15 of 15, 24 of 24
     - 15 of 15, 24 of 24
   * - ``record_cycles``
     - 1,200
     - 1,200
   * - Mutants, default draw
     - 28/30 and 19/20
     - 27/30 and 19/20
   * - Draws 1 to 3 (``--seed``)
     - 29/30 and 20/20, 29/30 and 18/20, 26/30 and 18/20 (run record Release 1.7 base bench)
     - default draw only
   * - Coverage, lines and branches
     - 98.51% lines, 98.12% branches
     - 98.67% lines, 98.50% branches
   * - Equivalence of the routed netlist
     - pass
     - pass

Draw 1 on the rolled-in RTL first caught 25 of 30, below the bar of 26. A
new follow-on case, ``queue_entries``, fills the point queue through all 64
entries behind a short record, reads each back and drives stage 6's sums past
both ends of their range. It caught five of the six survivors and brought the
draw to 29 of 30. Survivor 16 (the peak list clear while the finder is busy)
is argued to reach no output and stays.

Sign-off excerpts
-----------------

Lines from the release run's three sign-off logs (``build/logs``). Each run
ended in SIGNOFF PASS with 31 checks passed, the record check included, and
frozen, rebuilt and levels not applicable.

``vireo_rpu_f144``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 126 s
   PASS  bench        15 of 15 items passed, 149 s
   PASS  slack        42 of 42 items passed, 291 s
   PASS  power        3 of 3 items passed, 606 s
   PASS  lvs          13 of 13 items passed, 1088 s
   PASS  ir           2 of 2 items passed, 1412 s
   PASS  mutants      2 of 2 items passed, 2075 s
   PASS  drc          3 of 3 items passed, 2470 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: die_area_um2=2.2972e+06 wire_length_um=2.4105e+06 power_mw=26.271 setup_slack_ns=0.19151 hold_slack_ns=0.078558 
   SIGNOFF PASS vireo_rpu_f144: 31 passed; not applicable: frozen, rebuilt, levels

``vireo_rpu``:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 66 s
   PASS  equiv        6 of 6 items passed, 175 s
   PASS  slack        42 of 42 items passed, 348 s
   PASS  lvs          13 of 13 items passed, 884 s
   PASS  power        3 of 3 items passed, 970 s
   PASS  ir           2 of 2 items passed, 1524 s
   PASS  mutants      2 of 2 items passed, 2141 s
   PASS  drc          3 of 3 items passed, 2261 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: die_area_um2=2.2972e+06 wire_length_um=2.4105e+06 power_mw=21.898 setup_slack_ns=1.5805 hold_slack_ns=0.078558 
   SIGNOFF PASS vireo_rpu: 31 passed; not applicable: frozen, rebuilt, levels

``vireo_rpu_p512``:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 144 s
   PASS  equiv        6 of 6 items passed, 171 s
   PASS  slack        42 of 42 items passed, 354 s
   PASS  power        3 of 3 items passed, 863 s
   PASS  lvs          14 of 14 items passed, 1423 s
   PASS  ir           2 of 2 items passed, 1672 s
   PASS  mutants      2 of 2 items passed, 2610 s
   PASS  drc          3 of 3 items passed, 3004 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: die_area_um2=2.7371e+06 wire_length_um=2.955e+06 power_mw=35.713 setup_slack_ns=0.39829 hold_slack_ns=0.02172 
   SIGNOFF PASS vireo_rpu_p512: 31 passed; not applicable: frozen, rebuilt, levels


What failed on the way
----------------------

* The mutant draw 1 fell to 25 of 30 on the rolled-in RTL (above).
* ``make test`` failed five unit runs after the stage 4 input register and
  the roll-in, because the FFT unit vectors and the top unit bench were
  behind the RTL. Both were brought up to it.
* At 512 points the derivative's first placement put its reset synchronizer
  1,480 um of wire from ``rst_n`` (-0.143 ns), counted 165 spare islands
  against a window of 95 to 131, and flagged a spare island in a bit-slice
  column that was a fault of the check. The synchronizer is now fixed beside
  the pin, 12 rows between the lanes hold a row of islands, and the check
  takes its columns from the site list (run record Layout at 512 points).
* The derivative's first global route overflowed Metal2 by 19 tracks in stage
  3's twiddle table. One site of padding on the FFT's dense cones took it to
  1 track, and repair to none.
* The record run (e98b6f4) ended with exit status 2, because the derivative's
  pin table was not yet committed and the views check failed on it. Its three
  sign-off runs passed, and the release commit adds the table.

What was not run
----------------

* No dynamic drop analysis. Decap is judged by the tile estimate only.
* The derivative's mutant draws with seeds 2 and 3.
* Density rules in DRC, and the memories' insides in DRC and LVS (black
  boxes).
