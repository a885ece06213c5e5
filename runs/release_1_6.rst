Release 1.6
===========

Release 1.6 lowers the workload power of release 1.5's function, cycle for
cycle at the ports, on the same outline, pins, macros, port registers, bit
slices, reset tree and chains. It splits the delay lines of FFT stages 3 to 5
into two-word lines under their own clock gates, puts the spare flops behind
spare clock gates, derives the decap again from the new charge and places it
by tile charge, and makes ECO 2 again by its scripts in metal alone on the new
base. Release 1.6 is commit 91c6303. Its figures come from ``make signoff`` in a
fresh clone of that commit, with an empty build folder, an empty home folder
and ``FLOW_THREADS=8`` (the release run, 24 December 2026, 74 minutes, exit status
0), unless a line names another run. The record runs that renewed
``runs/signoff.csv`` were made on commit 38031b6 for the base (the same base
as the release) and a4a1e2a for the ECO, and gave the same figures.

Levers
------

Each lever was measured with sign-off's power check at 144 MHz on a flow
build of its commit (specification, Power, Levers).

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 18 20

   * - Step (commit)
     - Power (mW)
     - Gain (mW)
     - Utilization at the floorplan
     - Worst setup, 6.944 ns (flow)
   * - Release 1.5 (63f143c)
     - 30.07
     -
     - 52.41%
     - +0.270 ns (sign-off)
   * - Two-word lines, stages 3 and 4 (e1feec3)
     - 28.65
     - 1.42
     - 52.75%
     - +0.158 ns
   * - Two-word lines, stage 5 (931457a)
     - 28.10
     - 0.55
     - 52.82%
     - +0.183 ns
   * - Spare flops behind gates, with the fixed gate ties and reset buffer
       rule (f6afce4)
     - 26.32
     - 1.78
     - 52.82%
     - +0.166 ns
   * - Gate for ``sweep_number`` (trial, not kept)
     - 25.99
     - 0.32
     - 52.76%
     - +0.160 ns
   * - Release 1.6 (release run)
     - 26.41
     -
     - 52.82%
     - +0.161 ns (sign-off)

The spare gates alone, on release 1.5's base, saved 0.91 mW (29.17 against
30.07 mW): the spare flops fell from 0.626 to 0.016 mW and the clock buffers
from 8.48 to 8.13 mW. On the new base the same step saved more, 1.78 mW,
because it also took about 90 leaf buffers off the ungated tree. A full ring
of single words in stages 3 and 4 came to 53.04% at the floorplan and was not
kept. The line registers of commit c5fd252 (one clock for each register,
needed by sign-off's RTL check) change no cell, and the layout's figures
stayed as they were.

FFT paths
---------

Worst setup at 6.944 ns at the slow corner on the release's routed base, by
stage and endpoint (laypnr's timer on the routed database and its extracted
wires, the same constraints):

=======  ===========================  ===========================  ==================  ==========
Stage    ``delay_q[0]`` (head mux)    ``delay_q[1]`` (feedback)    Line words          ``mux_q``
=======  ===========================  ===========================  ==================  ==========
3        +2.388 ns                    +0.207 ns                    +4.915 ns           +1.485 ns
4        +2.750 ns                    +0.489 ns                    +5.458 ns           +0.758 ns
5        +4.511 ns                    +1.127 ns                    +5.746 ns           +1.242 ns
=======  ===========================  ===========================  ==================  ==========

The head multiplexer's path starts at the line select and ends at
``delay_q[0]`` with over 2.3 ns to spare. The feedback path into
``delay_q[1]`` is the butterfly path of release 1.5 into ``delay_q[31]``.

Before and after
----------------

=============================================  ==========================  ==========================
Figure                                         Release 1.5 base            Release 1.6 base
=============================================  ==========================  ==========================
Power at 6.944 ns, workload, typical           30.07 mW                    26.41 mW
Internal, switching, leakage                   22.34, 7.70, 0.036          19.07, 7.31, 0.032
Clock, sequential, logic, macros               9.33, 15.29, 4.35, 1.10     8.00, 12.83, 4.48, 1.10
Power at 8.333 ns, workload, typical           25.07 mW                    22.02 mW
Flops (spare flops)                            14.67 (0.63) mW             12.82 (0.01) mW
Clock buffers, ungated tree                    243, 3.83 mW                179, 3.06 mW
Clock buffers under gates                      2,065, 4.71 mW              2,221, 4.11 mW
Clock gates                                    213, 0.79 mW                250, 0.83 mW
FFT stages 3, 4, 5 (flops)                     1.98, 0.91, 0.63 mW         0.81, 0.39, 0.47 mW
Flop clock edges gated off                     79.9%                       82.8%
Setup, func, slow, 6.944 ns                    +0.270 ns                   +0.161 ns
Setup, func, slow, 8.333 ns                    +1.659 ns                   +1.550 ns
Hold, fast                                     +0.083 ns                   +0.078 ns
Synthesized cells                              40,936                      41,778
Placed cells (fill and decap aside)            49,656                      50,490
Standard-cell area                             937,212 um2                 947,677 um2
Utilization, floorplan and routed              52.41%, 57.25%              52.82%, 57.71%
Wire length (sign-off)                         2,281,245 um                2,559,557 um
Entry gate lead and enable slack               0.700 ns, +0.270 ns         0.770 ns, +0.468 ns
Memory clock lead, slow (fast)                 1.32-1.34 ns (0.55-0.56)    1.20-1.59 ns (0.50-0.67)
Decap                                          1,059 pF, 31,480 cells      856 pF, 26,623 cells
Droop: block, 99th-percentile tile, worst      9.7%, 203%, 1,233%          9.81%, 79%, 889%
Tiles over 10% (of those drawing charge)       367                         272 of 694
Static drop, VDD, 6.944 ns                     0.065%                      0.064%
Global route overflow                          4 tracks                    25 tracks, 0 router markers
=============================================  ==========================  ==========================

The wire length rises by 12%: every tail word of a line reads
``delay_q[1]`` across its band, and the head multiplexers gather 15, 7 and 3
words back to ``delay_q[0]``.

The five least-slack enables at 6.944 ns (``make gate_leads``, slow corner):

=====================================  =========  ==========  ==========  ========
Gate                                   Registers  Lead slow   Lead fast   Enable
=====================================  =========  ==========  ==========  ========
``u_peak.u_list.u_entry_gate``         140        0.770 ns    0.317 ns    +0.468
``u_peak.u_list.u_count_gate``         4          0.348 ns    0.149 ns    +0.896
``u_config.u_registers.u_event_gate``  8          0.496 ns    0.211 ns    +1.625
``u_config.u_port.g_entry[0].u_gate``  32         0.536 ns    0.225 ns    +1.797
``u_report.u_holding_gate``            64         0.717 ns    0.300 ns    +1.805
=====================================  =========  ==========  ==========  ========

In release 1.5 the entry gate's enable was the block's worst path. Here the
worst setup path at 6.944 ns runs inside the resampler's point queue
(``push_address[0]`` to ``fft_point[2]``), and the worst hold path from
``u_resampler.u_queue.g_entry[28].value[4]`` to a scan input. The line gates'
enables have 3.1 ns or more.

Decap
-----

The tile table (``flow/decap_tiles.csv``) was generated by ``make
decap_tiles`` from the 144 MHz power check of the flow build of commit f6afce4
and its routed DEF: 145.71 pC a cycle against release 1.5's 167.43 pC. The
step derived a target of 827.3 pF and placed 858.3 pF (21,559
``sg13g2_decap_8`` and 5,225 ``sg13g2_decap_4``), tiles with the most charge
first; 17 of 809 tiles stayed short of their share by 30.6 pF in all. The
figures above are ``make decap_droop`` on the release's routed DEF with its own
power table. The table lags the final placement by one layout, so the worst
tile, at (1607.68, 257.56) um, holds no decap and reads 889%. With every gap
filled, 173 tiles would still read over 10%. DRC passed with the decap in
place, M1.b included.

ECO 2
-----

The patch stage found the index decode as ``_03632_`` and the register read
select as ``_03585_`` by their function in the read-back cone of ``STATUS``
bits 0 and 1. The select's net already drove eight pins, the fanout limit, so
the patch read the select from ``_03584_``, the one of two complement nets with
the fewest pins (two), through a spare inverter. The first try, through
``spare_32``, left a Metal1 spacing and a Metal2 short; the second, with
``spare_32`` left out, routed clean.

=======================  ===================  ======================================
Spare                    Cell                 Role
=======================  ===================  ======================================
``spare_20_inverter0``   ``sg13g2_inv_2``     reads ``write_bank``, drives the long wire
``spare_40_inverter0``   ``sg13g2_inv_2``     gives ``write_bank`` back
``spare_40_inverter1``   ``sg13g2_inv_2``     the select, from its complement
``spare_40_nand2``       ``sg13g2_nand2_1``   index and select
``spare_40_nor2``        ``sg13g2_nor2_1``    ``index & select & ~write_bank``
``spare_40_or2``         ``sg13g2_or2_1``     bit 2 of the read-back word
=======================  ===================  ======================================

The edit changes 13 nets: six new (``eco2_read_bank``, ``eco2_write_bank``,
``eco2_select``, ``eco2_status_select_n``, ``eco2_status_bank``,
``eco2_readback_bit2``), three that keep their wires and gain a branch
(``_03584_``, ``_03632_``, ``u_power.write_bank``), one that loses its pin and
is routed whole (``_03703_``), and three tie nets (``spare_20_low0``,
``spare_40_low0``, ``spare_40_low1``). The new wire is 2,442.3 um, with no
router marker and no antenna violation, on Metal1 to Metal4 and Via1 to Via3
alone. The new paths keep +0.719 ns of setup at 6.944 ns (+2.108 ns at
8.333 ns) into ``holding_data[2]``, and +0.428 ns of hold.

============================================  =====================================
ECO figure                                    Value
============================================  =====================================
Frozen: ports, pins, pin order, outline       0 changes each
Frozen: placement, clock tree, base layers    0 changes each
Frozen: Metal5, TopVia1, TopMetal1            0 changes each
Cells added, removed, moved, resized          0, 0, 0, 0
Nets rerouted                                 13 (goal 13, counted from the edit)
Synthesized cells of the ECO's RTL            41,704
Wire length (sign-off)                        2,560,582 um, 1,025 um over the base
============================================  =====================================

Sign-off
--------

``make signoff`` built the base and the ECO, then ran the two base
configurations side by side and the two ECO configurations side by side
(seven threads each), and then the own checks on both databases. From the
release run's logs, ``vireo_rpu_f144``::

    PASS  slack        42 of 42 items passed, 178 s
    PASS  power        3 of 3 items passed, 608 s
    PASS  lvs          13 of 13 items passed, 774 s
    PASS  drc          3 of 3 items passed, 1954 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_record_cycles=1200 synth_cells=41778 wire_length_um=2.5596e+06 power_mw=26.414 period_ns=6.944 setup_slack_ns=0.16094 hold_slack_ns=0.078004
    SIGNOFF PASS vireo_rpu_f144: 31 passed; not applicable: frozen, rebuilt, levels

``vireo_rpu``::

    PASS  slack        42 of 42 items passed, 191 s
    PASS  power        3 of 3 items passed, 512 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_record_cycles=1200 synth_cells=41778 wire_length_um=2.5596e+06 power_mw=22.016 period_ns=8.333 setup_slack_ns=1.5499 hold_slack_ns=0.078004
    SIGNOFF PASS vireo_rpu: 31 passed; not applicable: frozen, rebuilt, levels

``vireo_rpu_f144-eco2``::

    PASS  power        3 of 3 items passed, 424 s
    PASS  frozen       10 of 10 items passed, 425 s
    PASS  drc          3 of 3 items passed, 1968 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_record_cycles=1200 synth_cells=41704 wire_length_um=2.5606e+06 power_mw=26.414 period_ns=6.944 setup_slack_ns=0.16093 hold_slack_ns=0.078009
    SIGNOFF PASS vireo_rpu_f144-eco2: 32 passed; not applicable: rebuilt, levels

and ``vireo_rpu-eco2``::

    PASS  frozen       10 of 10 items passed, 277 s
    PASS  power        3 of 3 items passed, 420 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_record_cycles=1200 synth_cells=41704 wire_length_um=2.5606e+06 power_mw=22.016 period_ns=8.333 setup_slack_ns=1.5499 hold_slack_ns=0.078009
    SIGNOFF PASS vireo_rpu-eco2: 32 passed; not applicable: rebuilt, levels

Among the items of each: bench 15 of 15 and gate-level simulation 24 of 24,
mutants 28 of 30 and 19 of 20 (survivors 13, 23 and 108 of release 1.3's
record), coverage 98.511% of lines and 98.12% of branches, faults 3 of 3, IR
drop on VDD 0.064% at 6.944 ns and 0.053% at 8.333 ns (VSS 0.035% and
0.029%), DRC 862 rules with no marker, M1.b included, and LVS with 0 opens
and 0 shorts over 136,678 instances. The worst setup path at both periods
runs from ``u_resampler.u_queue.push_address[0]`` to ``fft_point[2]``. The
ECO's frozen check found 0 changes, and its goals read 0 cells added,
removed, moved and resized, 13 nets rerouted against 13, and 26.41 and
22.02 mW. Sign-off's equivalence of the routed netlists rests 480 of 25,464
compare points (stage 2's multiplier terms) on random cycles, as in release
1.5.

The own checks passed on the base and on the ECO's database: scan shift
through eight chains (seven of 1,023 flops and one of 1,024, 8,185 in all),
the four-state run, bit slices, pins at placement and after routing, port
registers, the ``report_ready`` select on the synthesized and final netlists,
utilization (52.82% at the floorplan against 53.0%), the floorplan and scan
check with the spare islands and spare gates (76 checks, 0 missed, on each
database), and ECO 2's query faults. The view checks passed on both sets of
views. ``.ci/run`` passed in a fresh clone of commit f1c5ebb, which differs
from the release commit only in ``runs/signoff.csv``, with an empty home
folder in 9 minutes 48 seconds.


What failed on the way
----------------------

* A ring of single words in stages 3 and 4 came to 53.04% at the floorplan,
  over the budget, so the words form two-word lines.
* After the spare gates, legalization put two high ties 15.8 and 17.6 um from
  their gates, past the check's 10 um, and a reset tree buffer in a gap
  between bit-slice bands 165.7 um from the nearest island. The gate cells are
  now fixed on a row, and reset buffers stand at the load nearest their
  group's centre.
* On the new base, ECO 2's query found the select and its buffered copy, its
  branch on Metal4 broke the antenna rule at the spare NAND2's input, and a
  branch via landed on the old wire's via. Buffered copies are joined, lower
  taps are preferred and tap terminals stop short of segment ends.
* The first form of the lines wrote one array under several clocks. The
  record run of that RTL failed sign-off's RTL check (the array stayed a
  memory cell), the mutant draws 2 and 3 fell to 25 of 30 because the prover
  could not read it, and lint needed a waiver. Each line now has registers of
  its own.
* A gate for ``sweep_number`` saved 0.32 mW, but on that layout ECO 2's
  read-back bit ran 250 um with a Metal5 segment, which a metal-only edit may
  not cut, so the change was not kept.
* The record run of the final base failed both ECO configurations'
  electrical check: the spare NAND2 made the select's net drive nine pins
  against the limit of eight. The select is now read from a complement net
  with room through a spare inverter, and the edit changes 13 nets.
* On the final base the edit through ``spare_32`` left a Metal1 spacing and a
  Metal2 short, so the ECO step now retries without the gates' island and
  routes clean through ``spare_40``.
* ECO 2's doubled-net query fault planted a buffered copy, which the query
  now joins, so the fault plants a twin driver instead. The select has one
  load in the read-back cone on this base, so its doubled fault is dropped.

What was not run
----------------

* No dynamic drop analysis. The droop figures are the specification's tile
  estimate.
* No tree rebuild and no gate moved up the tree. The enable-group lever was
  tried on one group only.
* The holding register assertion runs on the RTL only, the ECO's bench is a
  patched copy of the locked testbench, and sign-off's equivalence of the
  routed netlists rests 480 compare points on random cycles, as in release
  1.5.
