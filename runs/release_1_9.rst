Release 1.9
===========

Release 1.9 mends three faults of the back end at a stop and restart, times
the reset assertion at the ports for the first time, and lays both sizes out
again with the mended RTL. Release 1.9 is commit 5cfedab, and the
commits after it change only documents, pictures and run records. Its
sign-off figures come from ``make signoff`` in a fresh clone of that commit,
with an empty build folder, an empty home folder and ``FLOW_THREADS=8`` (the
release run, 25 December 2026, 52 minutes, exit status 0). Its routed DEFs
and pictures equal byte for byte those of the dev build below.

The layouts below were made in the main build folder with ``make all`` at
eight threads, the base first, on the RTL of 2e47913, and signed off there
(the dev sign-off) before ``runs/signoff.csv`` was renewed on them with
``--record``. Release 1.8's figures come from its release run, whose layouts
the main build folder repeated byte for byte from 66eef10 at the start of
this work.

Records from before a start
---------------------------

The power unit discarded the first two completions after every start. That
count equals the records left from the last run only once the record before
the stop's two has completed, which takes the first P items of the stop's
record. A start that comes while the stop's record is still in the resampler
or in its fill meets three completions of the last run, and the third was
reported in the new run: a quick start 20 cycles after the stop reported
sweep 2 as ``0x8000208000020000`` (``restart_quick``). A completion kept just
before a start reached ``spectrum_ready`` three cycles later, after the pulse,
so the peak finder searched a record of the last run and ``u_pair``, which had
dropped sweep 1's forward peaks at the pulse, reported sweep 1 with no
forward peaks (``0x8006200000010000``, ``restart_handover``).

The back end now tells each record by its run. The resampler's pending
entries and the power unit's two-entry flag queue carry a stale mark beside
each record's flags. The start pulse sets the mark on every entry of both,
and on an entry written in its own cycle. The start sample's record opens in
the cycle after the pulse, so no record of the new run is marked. The power
unit keeps a completion only if its record is unmarked, it is not in the
pulse's cycle and the two empty records after reset have passed, and the
pulse clears a kept completion that has not yet raised ``spectrum_ready``.
The two-bit discard count is gone. The empty-record count after reset stays.

Four records waiting at a start
-------------------------------

A stop always closes a record, and nothing kept a start from opening one
while four closed records waited, so the stop after such a start closed a
fifth. The two-bit tail pointers of the information and marker tables
wrapped onto waiting records, whose flags and point counts were overwritten:
the oldest waiting record left with the invalid flag (``start_entries_full``),
and after a few seconds of run toggling one point stayed in the queue that no
record owned, so the FFT ran on fill and closed records at the wrong times
until a reset (``run_toggle``).

The tracker now takes a start marker only while fewer than four records
wait, counting the stop's record from the cycle after the stop sample, since
the resampler counts it only three cycles after. A record is then open only
while three records or fewer wait, and a stop always finds an entry. The
point queue gives the tracker two registered copies of its tests of the
closed-record count, which reach across the floorplan. A refused marker
changes nothing, as any sample while the datapath is stopped.

Tests
-----

Four bench cases at both sizes stimulate the faults, generated from the
reference model after the model took the specification's amended sections
(``tests/cases/README.rst`` describes them). Design.json already lists the
twelve runs that sign-off's bench check takes, so the four run in ``make
test`` at both sizes and as an extra bench of the sign-off configurations,
which the coverage and mutants checks play.

.. list-table:: First mismatch of each case
   :header-rows: 1
   :widths: 22 30 30 18

   * - Case
     - RTL of f700ce6, 256 points
     - RTL of f700ce6, 512 points
     - RTL of 2e47913
   * - ``restart_quick``
     - report word 4: expected ``4000030a2600a010`` got ``8000208000020000``
     - report word 4: expected ``8036280000030000`` got ``8000208000020000``
     - pass at both sizes
   * - ``restart_handover``
     - report word 4: expected ``4000030a2600a010`` got ``8006200000010000``
     - report word 4: expected ``8036280000030000`` got ``8006200000010000``
     - pass at both sizes
   * - ``start_entries_full``
     - readback word 4 (``FILL_COUNT``): expected ``...2ee`` got ``...3e8``
     - readback word 1 (``CLAMP_HIGH_COUNT``): expected ``...1a2`` got ``...1a8``
     - pass at both sizes
   * - ``run_toggle``
     - report word 0: expected ``40001e0a2600a010`` got ``80000880002b0000``
     - report word 0: expected ``40000d0a2600a010`` got ``80002a80002b0000``
     - pass at both sizes

The twelve bench runs of both sizes pass on 2e47913 unchanged, and every
locked case folder regenerates byte for byte. The unit benches of the front
and back end connect the new ports. Both pulsed ``reset_n`` from a start at
0, which Verilator takes as no falling edge, so registers behind a closed
clock gate never took their reset values. They now pulse it high first. The
front bench compares each record's stale mark and has a restart case with six
refused markers, and the back bench drives the mark from its stimulus.
``make test`` passes 49 runs.

Reset assertion at the ports
----------------------------

The port registers of ``packet_ready``, ``report_valid`` and ``report_data``
fall at the third edge through their asynchronous clear, from
``u_reset_sync.stage2`` through the scan bypass multiplexer and the reset
tree. The timer's preset and clear arcs are off by default, and neither the
flow nor sign-off turns them on, so these paths were timed nowhere. The own
check ``make reset_assertion`` times them with the arcs on, on the routed
database with extracted parasitics, setup and hold at each grade of the size
and each corner in a session of its own, and fails on negative slack or on a
port that no path through a clear pin reaches. Its fault target sees it fail
on a missing database, a missing SPEF, a 5 ns period, the arcs left off and a
missing section.

.. list-table:: Least setup slack at the slow corner (hold at the fast corner)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Layout, grade
     - ``packet_ready``
     - ``report_valid``
     - ``report_data``
     - Hold, least
   * - Base, release 1.8, 144 MHz
     - +0.161 ns
     - +0.592 ns
     - +0.369 ns
     - +0.692 ns
   * - Base, release 1.9, 144 MHz
     - +0.354 ns
     - +0.493 ns
     - +0.356 ns
     - +0.644 ns
   * - Base, release 1.9, 120 MHz
     - +1.743 ns
     - +1.883 ns
     - +1.745 ns
     - +0.644 ns
   * - Derivative, release 1.8, 120 MHz
     - +1.301 ns
     - +0.372 ns
     - +1.365 ns
     - +0.843 ns
   * - Derivative, release 1.9, 120 MHz
     - +1.468 ns
     - +1.836 ns
     - +1.545 ns
     - +0.760 ns

Every path meets both grades on both layouts, so the port registers keep
their asynchronous clear and the RTL does not change for it. The base's
tightest path, at ``packet_ready``:

.. code-block:: text

   u_reset_sync.stage2$_DFF_P_/Q                 2.189
   scan bypass multiplexer                       2.384
   reset tree, five buffers                      3.338   RESET_B slew 0.069
   u_config.u_port.packet_ready$_DFF_PP0_/Q      3.617   clear to Q 0.279
   output buffer, packet_ready                   3.838   required 4.192, slack +0.354

The release 1.8 derivative's ``report_valid`` left +0.372 ns because its
register drove five buffers before the output buffer (1.63 ns from Q to the
port). The margin follows the layout, since no repair sees these paths. The
check runs among the own checks of both sizes after every layout.

Layout
------

.. list-table:: Sign-off figures of the dev sign-off against release 1.8's release run
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Base, 1.9
     - Base, 1.8
     - Derivative, 1.9
     - Derivative, 1.8
   * - Setup, slow corner, 6.944 ns
     - +0.341 ns
     - +0.250 ns
     -
     -
   * - Setup, slow corner, 8.333 ns
     - +1.593 ns
     - +1.639 ns
     - +0.710 ns
     - +0.370 ns
   * - Hold, fast corner
     - +0.052 ns
     - +0.035 ns
     - +0.021 ns
     - +0.036 ns
   * - Power, 144 MHz (base) or 120 MHz
     - 26.66 mW
     - 26.32 mW
     - 36.02 mW
     - 36.57 mW
   * - Power, 120 MHz (base)
     - 22.22 mW
     - 21.94 mW
     -
     -
   * - Clock, sequential, logic, macros
     - 8.26, 12.78, 4.51, 1.10 mW
     - 7.92, 12.76, 4.53, 1.10 mW
     - 8.75, 17.58, 6.86, 2.83 mW
     - 9.33, 17.54, 6.87, 2.83 mW
   * - Cells synthesized
     - 41,688
     - 41,704
     - 46,284
     - 46,268
   * - Clock tree buffers (sinks)
     - 2,393 (8,196)
     - 2,238 (8,188)
     -
     -
   * - Cell area
     - 956,862 um2
     - 952,208 um2
     - 1,134,520 um2
     - 1,135,016 um2
   * - Wire length
     - 2,403,080 um
     - 2,420,617 um
     - 3,042,340 um
     - 3,012,465 um
   * - Starting utilization
     - 52.82%
     - 52.76%
     - 51.88%
     - 51.86%
   * - Worst routed transition, data and clock
     - 0.603, 0.251 ns
     - 0.693, 0.210 ns
     - 0.614, 0.233 ns
     - 0.677, 0.228 ns
   * - Global-route overflow, first route
     - 3 tracks
     - 8 tracks
     - 10 tracks
     - 11 tracks

The RTL adds eleven flops (the stale marks of four pending entries, two
flag queue entries and the record done, the two copies of the closed-record
tests and two cycles of stop history) and drops the two-bit discard count. The routed base has eight
flops more than release 1.8's, and synthesis gave 16 cells fewer. Both layouts met timing at
every stage of the flow without a change to it (flow's final setup +0.341 ns
and +0.709 ns at the slow corner, hold +0.051 ns and +0.067 ns at the fast
one). The derivative's setup margin rose by 0.34 ns and the base's at
144 MHz by 0.09 ns, from placement alone, and the derivative's hold fell to
+0.021 ns. The base's clock tree took 155 more buffers, which gives its
0.34 mW more clock power at 144 MHz.

Sign-off
--------

The release run gave SIGNOFF PASS for all three configurations, 31 checks
each, with the record check passing on the renewed ``runs/signoff.csv``. It
wrote and read back both sets of views, and every own check passed on both
databases, the reset assertion among them. Excerpts:

.. code-block:: text

   == vireo_rpu_f144
   PASS  electrical   19 of 19 items passed, 198 s
   PASS  slack        42 of 42 items passed, 201 s
   PASS  mutants      2 of 2 items passed, 1821 s
   PASS  drc          3 of 3 items passed, 2043 s
   figures: ... wire_length_um=2.4031e+06 power_mw=26.657 period_ns=6.944 setup_slack_ns=0.34119 hold_slack_ns=0.051524 ...
   SIGNOFF PASS vireo_rpu_f144: 31 passed; not applicable: frozen, rebuilt, levels
   == vireo_rpu
   figures: ... power_mw=22.219 period_ns=8.333 setup_slack_ns=1.5933 hold_slack_ns=0.051524 ...
   SIGNOFF PASS vireo_rpu: 31 passed; not applicable: frozen, rebuilt, levels
   == vireo_rpu_p512
   PASS  mutants      2 of 2 items passed, 2386 s
   PASS  drc          3 of 3 items passed, 2685 s
   figures: ... die_area_um2=2.7371e+06 ... power_mw=36.016 period_ns=8.333 setup_slack_ns=0.70973 hold_slack_ns=0.021311 ...
   SIGNOFF PASS vireo_rpu_p512: 31 passed; not applicable: frozen, rebuilt, levels
   reset_assertion: PASS 144 MHz (6.944 ns), slow corner: setup +0.354 ns at packet_ready, hold +1.641 ns at packet_ready
   reset_assertion: PASS 144 MHz (6.944 ns), fast corner: setup +1.606 ns at packet_ready, hold +0.644 ns at packet_ready
   reset_assertion: PASS 120 MHz (8.333 ns), slow corner: setup +1.468 ns at packet_ready, hold +1.877 ns at packet_ready
   transition report: PASS

The coverage and mutants checks played the four new cases as an extra bench.
Coverage reads 98.53% of lines and 98.13% of branches in the base (98.5% and
97.9% by design.json's runs alone) and 98.68% and 98.51% in the derivative.
Mutants caught 28 of 30 and 19 of 20 in the base and 27 of 30 and 19 of 20 in
the derivative. The point queue's edits moved the base's draw, whose
survivors are now 13, 23 and 108, the mutants that the run records Release
1.3 bench and Release 1.7 derivative bench argue unreachable. ``.ci/run``
passed in a fresh clone with an empty home folder on 37fc406, whose files
equal the release's but for ``runs/signoff.csv``, in 642 s, and on 3560ad4,
the release with its documents, in 616 s.

What failed and what was not run
--------------------------------

* The dev sign-off of 2e47913's layouts passed every check but the record
  (excepted endpoints 1,849 against 1,841 in the base, and 1,894 against
  1,885 with setup +0.710 against +0.370 ns in the derivative), which the
  renewal of ``runs/signoff.csv`` answers.
* Adding the four cases to design.json failed sign-off's design check
  (``bench/runs: 16 runs (at most 12)``). They run as an extra bench and in
  ``make test`` instead, so sign-off's bench check itself does not play them.
* The base's clock tree has 2,393 buffers against 2,238 in release 1.8 for
  eight more flops, and its clock power at 144 MHz is 0.34 mW higher. The
  cause was not traced further. Power stays inside both goals.
* The reset assertion check's hold test was not seen failing, since no
  planted fault shortens a hold path without editing the constraints. It
  shares the slack test that the setup faults fail.
* Not covered by a unit case: in the back bench, a completion in the pulse's
  cycle, a kept record whose ``spectrum_ready`` is pending at the pulse, a
  push in the pulse's cycle and a quick start that loses a third record
  (``restart_quick`` and ``restart_handover`` cover the first two and the
  last at the block); in the front bench, a record done in the pulse's
  cycle. The front bench's restart case runs at 256 points only.
* The reference model refuses to predict a start that might or might not
  come after a group of the last run has left, and a start marker within
  8 cycles of a ``record_done``, and the generator keeps its cases clear of
  both. A ``CONTROL`` write reaches the run bit at a known edge in the model
  only when it is a one-word write to an idle decoder.
