Release 1.5
===========

Release 1.5 lays release 1.4's RTL out again at 6.944 ns with islands of
spare cells and 1,059 pF of decap, signs the new base off at 144 and 120 MHz,
and then makes ECO 2 (``STATUS`` bit 2, ``read_bank``) in metal alone on the
base's routed database and signs the ECO off at both grades. Release 1.5 is
commit 63f143c. Its figures come from ``make signoff`` in a fresh clone of
that commit, with an empty build folder, an empty home folder and
``FLOW_THREADS=8`` (the release run, 24 December 2026, 74 minutes 48
seconds, exit status 0), unless a line names another run. An earlier run of
the same commit in the same way gave the same figures and byte-identical
base and ECO DEFs; its logs were lost with its machine, so the release run
was made again.

Spare cells
-----------

The spares stage (``flow/spares.tcl``) runs after global placement. It lays
a grid of 150 um over the core, moves a point that falls in a memory halo or
on a bit-slice column to a free point within 37.5 um or drops it, and then
adds islands where a logic cell would lie more than 150 um from every island.
The 13 by 8 grid kept 80 points and dropped 24, and 18 islands were added in
the channels beside the memories, 98 in all. The floorplan and scan check
holds the placed islands to the plan.

=====================  =====  ==========
Cell                   Count  Area (um2)
=====================  =====  ==========
``sg13g2_inv_2``         196     1,422.5
``sg13g2_nand2_1``        98       711.2
``sg13g2_nor2_1``         98       711.2
``sg13g2_and2_1``         98       889.1
``sg13g2_or2_1``          98       889.1
``sg13g2_a21oi_1``        98       889.1
``sg13g2_o21ai_1``        98       889.1
``sg13g2_mux2_1``         98     1,778.1
``sg13g2_xor2_1``         98     1,422.5
``sg13g2_sdfrbpq_1``      98     6,223.4
``sg13g2_tielo``         294     2,133.7
Total                  1,372    17,959.2
=====================  =====  ==========

The spares are 2.8% of the 49,656 placed cells (fill and decap aside) and
1.9% of their area. The grid islands lie a median 147.4 um apart. The
farthest logic cell, ``u_fft.u_stage3.delay_q[24][23]``, lies 153.5 um from
the centre of its nearest island, and 99% lie within 139.2 um. The 98 spare
flops are on the clock tree, the reset tree (root ``_03396_``, 1,612 sinks
now), the scan enable tree and the chains, with only D tied.

The plan's estimate of about 80 islands assumed a plain grid. The memories
and the bit-slice band cut 24 grid points, and the channels beside them then
hold logic up to 409 um from every grid island, so the 18 added islands are
what the reach of 150 um costs. A reach of 165 um would still have needed
17.

Decap
-----

The decap step runs at the start of detailed routing: a static drop analysis
of VDD fed along the TopMetal1 stripes, then ``insert_decap`` with a target of
1,060 pF at the cells' simulated capacitance (35.47 fF for ``sg13g2_decap_8``,
17.92 fF for ``sg13g2_decap_4``), then the router. Fill takes the rest of the
gaps after the post-route ECO.

============================  ====================================
Figure                        Base
============================  ====================================
Decap cells                   28,210 ``sg13g2_decap_8``,
                              3,270 ``sg13g2_decap_4``
Capacitance                   1,059 pF
Area                          382,022 um2, 41.8% of the free rows
Leakage (Liberty)             23.6 uW typical, 5.9 uW slow,
                              87.7 uW fast
Droop, whole block            9.7% of VDD (with idle logic)
Droop, 99th percentile tile   203%
Droop, worst tile             1,233%
============================  ====================================

The droop comes from ``make decap_droop`` on the base's routed DEF with the
per-instance power of the 144 MHz sign-off run with ``--record``: 167.4 pC a
cycle in the standard cells, 50 um tiles. The first layout with spares
carried 400 pF as a trial of the step (commit 549ea3f), and its sign-off run
at 6.944 ns passed DRC. The derived 1,000 pF (commit be52220) then held the
whole block to 10.09% against a charge that the spare flops and the larger
clock tree had raised from release 1.4's 157 pC, so the target rose to
1,060 pF (commit 433ecb4). Decap follows the static drop, not each tile's
charge, so the tile figures are left as they are (specification, Decoupling
capacitance). DRC passed with the decap in place, M1.b included.

Before and after
----------------

=========================================  ==========================  ==========================
Figure                                     Release 1.4                 Release 1.5 base
=========================================  ==========================  ==========================
Setup, func, slow, 6.944 ns                +0.171 ns                   +0.270 ns
Setup, func, slow, 8.333 ns                +0.906 ns (``rst_n`` bound) +1.659 ns
Setup, shift, slow, 40 ns                  +28.365 ns                  +28.273 ns
Hold, func and shift, fast                 +0.082 ns                   +0.083 ns
Synthesized cells                          40,936                      40,936
Placed cells (fill and decap aside)        48,051                      49,656 (1,372 spares)
Standard-cell area (fill and decap aside)  913,683 um2                 937,212 um2
Buffers and inverters                      9,864                       10,206 (196 spare inverters)
Clock-tree buffers                         2,232                       2,308
Reset tree                                 5 levels, 293 buffers,      5 levels, 337 buffers,
                                           1,514 sinks                 1,612 sinks
Scan chains                                8 of 1,010                  6 of 1,022, 2 of 1,023
Starting utilization (floorplan)           52.41%                      52.41%
Routed utilization (cells, macros)         56.20%                      57.25%
Wire length (sign-off)                     2,248,380 um                2,281,245 um
Power at 6.944 ns, workload, typical       28.24 mW                    30.07 mW
Split at 6.944 ns: internal, switching,    20.94, 7.29, 0.012;         22.34, 7.70, 0.036;
leakage; clock, sequential, logic, macros  8.16, 14.68, 4.29, 1.10     9.33, 15.29, 4.35, 1.10
Power at 8.333 ns, workload, typical       23.54 mW                    25.07 mW
Decap and its leakage                      none                        1,059 pF, 0.024 mW
Memory clock lead, slow (fast)             1.30-1.43 ns (0.53-0.63)    1.32-1.34 ns (0.55-0.56)
Worst static drop                          0.038% at 6.944 ns          0.065% at 6.944 ns,
                                                                       0.054% at 8.333 ns
=========================================  ==========================  ==========================

The power rises by 1.83 mW at 144 MHz. Most of it is clock power (+1.17 mW)
and sequential power (+0.61 mW): the 98 spare flops are clock-tree sinks
that toggle their clock pins every cycle, and the tree grew by 76 buffers to
reach them. The leakage rises by 0.024 mW, the decap's. The worst setup path
at both periods is now the peak list's entry gate enable (from
``u_peak.power_left[1]``), and the reset wire's fixed bound no longer sets the
8.333 ns figure. The worst hold path starts at a spare flop's output on its
chain (``spare_01_flop`` to the next flop's scan input, +0.083 ns).

ECO 2
-----

The patch stage (``flow/eco2_patch.tcl``) reads the base's routed database,
connects five spares and writes ``1_patch.odb``. It adds no cell and moves,
removes or resizes none.

=====================  ==================  ==========================================
Spare                  Cell                Role
=====================  ==================  ==========================================
``spare_41_inverter0``  ``sg13g2_inv_2``   first inverter of the pair, beside the bank
                                           register, drives the long wire
``spare_19_inverter0``  ``sg13g2_inv_2``   second inverter, gives ``write_bank`` back
``spare_19_nand2``      ``sg13g2_nand2_1`` ``~(index & select)``
``spare_19_nor2``       ``sg13g2_nor2_1``  ``index & select & ~write_bank``
``spare_19_or2``        ``sg13g2_or2_1``   bit 2 of the read-back word
=====================  ==================  ==========================================

The existing nets read are ``u_power.write_bank`` (the bank register),
``_04242_`` (``address[3:0] == 4``), ``_03423_`` (``in_register`` with no
table read waiting) and ``_04300_``, the D net of
``u_report.holding_data[2]``, which the OR now sits in front of. Sign-off's
equivalence check proves the ECO's netlist equal to the patched copy's
synthesis, which is what shows those nets' functions.

The edit changes 12 nets, counted by the patch stage before routing and held
to the ``nets_rerouted`` goal of both ECO configurations by ``make
eco2_goal``:

==============================  ==================================================
Kind                            Nets
==============================  ==================================================
New (5)                         ``eco2_read_bank``, ``eco2_write_bank``,
                                ``eco2_status_select_n``, ``eco2_status_bank``,
                                ``eco2_readback_bit2``
Existing, gains a pin (3)       ``u_power.write_bank``, ``_04242_``, ``_03423_``
Existing, loses a pin (1)       ``_04300_``
Tie nets that lose pins (3)     ``spare_41_low0``, ``spare_19_low0``,
                                ``spare_19_low1``
==============================  ==================================================

The route stage (``flow/eco2_route.tcl``) holds the other 48,902 nets as
special wires, routes the new nets, the cut net and the tie nets whole, and
routes a branch from each gaining net's wire to its new pin, on Metal1 to
Metal4. It then gives the held nets their own wires back and checks the whole
layout: 0 router markers, 0 antenna violations. ``make eco2_layers`` finds
Metal1 to Metal4 and Via1 to Via3 changed on the 12 nets only, and Metal5,
Via4, TopVia1 and TopMetal1 unchanged.

=======================================  ============================
ECO figure                               Value
=======================================  ============================
Long wire ``eco2_read_bank``              454.9 um
Wire of the 12 edited nets                1,782.9 um
Setup through it, 6.944 ns (8.333 ns)     +4.672 ns (+6.061 ns)
Hold through it, fast                     +0.487 ns
Setup into ``holding_data[2]``, 6.944 ns  +1.209 ns
Frozen: cells added, removed, moved,      0, 0, 0, 0
resized
Frozen: nets rerouted                     12 (goal 12)
=======================================  ============================

The path timing comes from ``make eco2_timing`` on the ECO's extracted wires.

Sign-off
--------

``make signoff`` built the base and the ECO, then ran the two base
configurations side by side and the two ECO configurations side by side
(seven threads each), and then the own checks on both databases. From the
release run's logs, ``vireo_rpu_f144``::

    PASS  slack        42 of 42 items passed, 174 s
    PASS  power        3 of 3 items passed, 569 s
    PASS  lvs          13 of 13 items passed, 792 s
    PASS  ir           2 of 2 items passed, 943 s
    PASS  mutants      2 of 2 items passed, 1052 s
    PASS  drc          3 of 3 items passed, 2054 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_record_cycles=1200 synth_cells=40936 cell_area_um2=9.3721e+05 wire_length_um=2.2812e+06
      power_mw=30.073 period_ns=6.944 setup_slack_ns=0.27019 hold_slack_ns=0.083214
    SIGNOFF PASS vireo_rpu_f144: 31 passed; not applicable: frozen, rebuilt, levels

``vireo_rpu``::

    PASS  slack        42 of 42 items passed, 183 s
    PASS  drc          3 of 3 items passed, 1896 s
    figures: ... power_mw=25.067 period_ns=8.333 setup_slack_ns=1.6592 hold_slack_ns=0.083214
    SIGNOFF PASS vireo_rpu: 31 passed; not applicable: frozen, rebuilt, levels

``vireo_rpu_f144-eco2``::

    PASS  frozen       10 of 10 items passed, 264 s
    PASS  drc          3 of 3 items passed, 1951 s
    PASS  goals        7 of 7 items passed, 0 s
    figures: bench_record_cycles=1200 synth_cells=40906 cell_area_um2=9.3721e+05 wire_length_um=2.2821e+06
      power_mw=30.073 period_ns=6.944 setup_slack_ns=0.27019 hold_slack_ns=0.083214
    SIGNOFF PASS vireo_rpu_f144-eco2: 32 passed; not applicable: rebuilt, levels

and ``vireo_rpu-eco2``::

    PASS  frozen       10 of 10 items passed, 265 s
    PASS  drc          3 of 3 items passed, 2026 s
    PASS  goals        7 of 7 items passed, 0 s
    figures: ... power_mw=25.067 period_ns=8.333 setup_slack_ns=1.6592 hold_slack_ns=0.083214
    SIGNOFF PASS vireo_rpu-eco2: 32 passed; not applicable: rebuilt, levels

Among the items of each: bench 15 of 15 and gatesim 24 of 24, mutants 28 of
30 and 19 of 20 (the survivors of release 1.3's record, 13, 23 and 108),
coverage 98.486% of lines and 98.11% of branches, faults 3 of 3 (the peak
list's old enable, the holding register overwrite and its assertion), IR
drop on VDD 0.065% at 6.944 ns and 0.054% at 8.333 ns (VSS 0.049% and
0.041%), DRC 862 rules with no marker, and LVS with 0 opens and 0 shorts over
137,250 instances. The worst setup path at both periods runs from
``u_peak.power_left[1]`` to the peak list's entry gate, and the worst hold
path from ``spare_01_flop`` to the next flop's scan input. The ECO's frozen
check found 0 changes in ports, pins, pin order, outline, placement, clock
tree, base layers, Metal5, TopVia1 and TopMetal1, and its goals read 0 cells
added, removed, moved and resized and 12 nets rerouted against 12. The ECO's
wire length is 2,282,097 um, 852 um over the base's 2,281,245 um, and its
other figures equal the base's.

The own checks passed on the base and on the ECO's database: scan shift
through eight chains (six of 1,022 flops, two of 1,023, 8,178 in all), the
four-state run (12 report words, no unknown control output), bit slices at
0.000 um, pins at placement and after routing, port registers with the one
exception, the ``report_ready`` select on the synthesized and final netlists,
utilization (52.41% at the floorplan against 53.0%), and the floorplan and
scan check with its spare islands (74 checks, 0 missed, on the placed base
and on the ECO's database, where it finds the five used spares in place).
The view checks passed on both sets of views (LEF, both timing models, the
constraints of both grades and of shift at both corners, parasitics at both
corners, paths), and so did the pin table.

``.ci/run`` passed in a fresh clone of commit 936dfc9 (documents, pictures
and records after 63f143c) with an empty home folder in 8 minutes 48 seconds:
the unit tests, the bench on the RTL with mutants and coverage, the ECO's
bench on its patched copy, the flow through global placement with the
equivalence proof, the early sign-off at both grades and the floorplan and
scan check.

The own checks on the ECO run in a second make with the ECO's build folder,
where the ECO's own rules for the synthesized netlist, routed database, DEF
and GDS take the place of the base's; make prints a warning that it ignores
the base's rules for those files. The warning is expected and changes
nothing that runs.

What failed on the way
----------------------

* The first spare check found islands planted outside the core by the reach
  search and legalized into the read-register rows, and counted every FIRM
  cell as a keep-out. The search now stays in the core, and the keep-outs are
  the memory halos and the bit-slice columns, tested over an island's whole
  footprint (floorplan and scan check record).
* The report_ready check failed on the first final netlist with spares, since
  a repair had rebuilt the inverter behind ``report_data_held[53]`` under a
  new name. The 146 kept next-state nets are now dont_touch in the layout.
* The first ECO sign-off failed its frozen check on Metal5 (``_04300_`` and
  ``u_power.write_bank`` each lost a Via4), because the gaining and losing
  nets were routed again whole and the router had taken them off Metal5. The
  route stage now keeps a gaining net's wire and adds a branch, and stops if a
  net that must be routed whole has wire on Metal5.
* Two tries at the branch failed before the terminal on the old wire: keeping
  the gaining nets regular with the router's top layer at Metal5 put a new
  Via4 on ``_04242_``, and holding the old wire as special shapes of the
  same net left the router unable to join them (8 markers after 31 rounds).
  Branching to the nearest old pin shorted at that pin.
* The decap derived from release 1.4's charge (1,000 pF) left the whole block
  at 10.09% on the new layout.
* Both configurations' record checks failed until ``runs/signoff.csv`` was
  renewed with ``--record``, and the ECO's had no row until then.

What was not run
----------------

* No dynamic drop analysis. The droop figures are the tile estimate of the
  specification, and decap is placed by the static drop, not by each tile's
  charge.
* The holding register assertion runs under the top-level testbench on the
  RTL only (``make holding_check``), not on the netlists, where the bound
  module no longer exists.
* The ECO's bench is a patched copy of the locked testbench, which the lock
  does not cover.
* Sign-off's equivalence check on the routed netlists is not a full proof:
  481 of 25,437 compare points on the base (480 on the ECO), the FFT's
  stage 2 multiplier terms ``term_im_q``, rest on 20,000 random cycles. The
  project's own proof (``make equivalence``) covers the placed netlist, not
  the routed one.
* The items that release 1.4's record lists as not run stand.
