Release 1.8
===========

Release 1.8 lays the base and the 512-point derivative out again at release
1.7's frozen RTL, model, testbench and cases, with the design's own transition
limit of 0.7 ns at the slow corner on every net, a maximum wire length in
every repair, a wide rule on the clock trunk and global placement with its
timing aim. Release 1.8 is commit 83facdf, and the commits after it change only documents,
pictures and run records. Its sign-off figures come from ``make signoff`` in
a fresh clone of that commit, with an empty build folder, an empty home
folder and ``FLOW_THREADS=8`` (the release run, 25 December 2026, 51 minutes,
exit status 0). Its routed DEFs and pictures equal byte for byte those of the
dev build of f1a4c3d's flow (the same flow, constraints and tables), on which
``runs/signoff.csv`` was renewed and the layout figures below were read.

The layout runs below were made in the main build folder with the flow of
the commit named at each, both sizes side by side (``make all``, five to eight
threads), and judged at global route before routing. The release 1.7 figures
come from that release's run (build folder ``/var/cache/vireo/rel17``). The
run record Sized scan enable tree holds the ``scan_en`` and ``scan_mode``
work.

Transition limit
----------------

The specification's section Transition limit derives 0.7 ns and its section
Long nets the maximum wire length of 1,000 um with ``sg13g2_buf_4`` as the
repeater (``make wire_length``). Both modes' constraints set the limit with
``set_max_transition``, and the configurations state it as ``max_slew_ns``.
Synthesis reads the functional constraints, and with the limit in it wrote
both sizes' netlists byte for byte as in release 1.7, so the utilization at the
floorplan stays 52.76% in the base (budget 53.0%) and 51.86% in the derivative
(EL-3). Synthesis therefore keeps the limit.

Release 1.7 against the limit
-----------------------------

Sign-off's electrical check on release 1.7's routed layouts with the new
constraints and configurations (``--only sdc,electrical``) failed on 740 pins
of the base (worst ``u_power.sum_power[16]$_DFF_P_/D``, 1.399 ns) and 1,079
of the derivative (worst 1.737 ns), and its sdc check passed. The transition
report (``make transition_report``) gives the same functional nets, 237 in
the base and 322 in the derivative, and two more in the derivative once the
case analysis is lifted (the ``scan_mode`` wire, 0.721 ns, and a net that it
holds constant, 1.736 ns). By the kind of driver and the length of the wire
(``make over_limit_classes``):

.. list-table::
   :header-rows: 1
   :widths: 30 20 12 38

   * - Driver
     - Wire
     - Nets, base / derivative
     - Worst, base / derivative
   * - Logic gate
     - under 300 um
     - 92 / 117
     - 1.314 ns (``sg13g2_nand4_1``) / 1.309 ns (``sg13g2_nand4_1``)
   * - Logic gate
     - 300 to 600 um
     - 56 / 60
     - 1.299 ns (``sg13g2_o21ai_1``) / 1.711 ns (``sg13g2_nand4_1``)
   * - Logic gate
     - over 600 um
     - 3 / 7
     - 1.398 ns (``sg13g2_xor2_1``) / 1.395 ns (``sg13g2_xnor2_1``)
   * - Register output
     - 300 to 600 um
     - 4 / 8
     - 0.955 ns / 0.907 ns (``u_power.read_data_q``)
   * - Register output
     - over 600 um
     - 52 / 68
     - 1.068 ns (``u_tracker.table_read_data[27]``, 1,047 um) / 1.141 ns
   * - Buffer or inverter
     - 300 to 600 um
     - 4 / 16
     - 0.714 ns / 0.857 ns (``sg13g2_buf_1``)
   * - Buffer or inverter
     - over 600 um
     - 26 / 46
     - 1.155 ns (``sg13g2_buf_1``, 1,436 um) / 1.736 ns (``sg13g2_inv_1``,
       1,690 um, held by ``scan_mode``)
   * - FFT hop
     - 300 to 1,374 um
     - 0 / 2
     - 0.702 ns (``u_fft.u_stage3.pipe_q[11]``) / 1.099 ns (the
       ``sg13g2_buf_1`` repeater into ``input_q[1]``)

235 of the base's 237 drivers and 318 of the derivative's 324 are of the
smallest drive. No clock, reset tree, ``scan_en`` tree, port or memory pin net
was over the limit, and the ``scan_en`` trees stood at 0.496 and 0.464 ns
once routed.

Changes
-------

Each change answers a cause seen in a run.

* Global placement runs with the placed pins and its timing aim, without
  ``-skip_io``. The reset root and the ``scan_en`` port net are dont_touch
  through it, and the stage stops unless the reset trace still finds that one
  root. The first run kept the placer's own repairs: both nets stayed whole,
  but the placer rebuilt the nets of the tied ``RESET_B`` pins as chains of
  ``rebuffer`` inverters and buffers from their ``sg13g2_tiehi``, and the
  trace found 676 roots in the base and 1,044 in the derivative. The placer
  now keeps none of its repairs (``-keep_resize_below_overflow 0``), and the
  trace finds one root (``_02676_`` for 1,523 pins, and ``_002991_`` for 1,544)
  (EL-1).
* Every ``repair_design`` takes ``-max_wire_length 1000``, and placement
  repair repairs slew and load once more after its setup repair, whose new
  drivers had left one base net at 0.898 ns on the placement estimate.
* The ``scan_en`` tree is sized level by level to 0.55 ns on the placement
  estimate and gains a root buffer, and ``scan_mode`` is free during the
  design repair (EL-5, run record Sized scan enable tree).
* The spare flops are held dont_touch through every repair but the tree
  builder's. The slew repair had resized ``spare_25_flop`` to
  ``sg13g2_sdfrbpq_2`` for its wire to the next scan flop, and the floorplan
  check failed on the islands' mix. Held, ``spare_61_flop`` then drove 902 um
  to ``scan_out[7]`` at 0.815 ns with no port buffer, since the repairs leave
  a dont_touch driver's net alone, so each spare flop's scan output now gets
  an ``sg13g2_buf_4`` of its own before the flops are held (98 in the base,
  122 in the derivative).
* A memory clock buffer may join a tree net that drives seven pins (the
  fanout limit is eight). With the placer's aim the derivative's tree gave
  ``clknet_0_clk`` one more load, and the warp memory found no net.
* Each memory clock buffer stands halfway between its tree net's driver and
  the memory. Beside the memory it left the whole distance on the root net,
  which feeds all five memories, and the derivative's routed root net read
  0.717 ns at ``memory_clock_buffer_window/A``. Halfway, the worst clock
  transition fell to 0.206 ns (base) and 0.227 ns (derivative).
* The clock nets that drive tree buffers take the rule ``clock_trunk``
  (``create_ndr -width *2 -spacing *2``) after the tree step's repairs: 693
  nets in the base, 863 in the derivative, in the release layouts (EL-2).
* Both sizes' decap tile tables were made again from the power checks of the
  layouts of d1ac56b.

The routability aim and the derivative's cone padding were each tried in a
run of their own (below) and judged at global route.

Worst transitions
-----------------

Functional mode, routed and extracted, from the transition report on the
release run's layouts, which equal those of the dev build of f1a4c3d byte for
byte.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Worst transition
     - Base, 1.7
     - Base, 1.8
     - Derivative, 1.7
     - Derivative, 1.8
   * - Data, slow
     - 1.398 ns
     - 0.693 ns
     - 1.711 ns
     - 0.677 ns
   * - Data, fast
     - 0.463 ns
     - 0.318 ns
     - 0.589 ns
     - 0.326 ns
   * - Clock, slow
     - 0.393 ns
     - 0.210 ns
     - 0.255 ns
     - 0.228 ns
   * - Clock, fast
     - 0.268 ns
     - 0.145 ns
     - 0.167 ns
     - 0.160 ns
   * - Nets over 0.7 ns
     - 237
     - 0
     - 324
     - 0

The worst data nets stand close to the limit: the base's ``net21877`` into
``u_power.sum_power[17]`` (0.693 ns) and the derivative's ``net34945``
(0.677 ns, 1,683 um from a setup repair's ``sg13g2_inv_2``). The repairs at
global route made such nets, and routed nets are not cut for length, so the
ECO stage's design repair, which starts on any net that the extracted wires
put over the limit, is what would mend one past it.

On the placement estimate, after placement repair and after the clock tree,
every data net of the derivative is within the limit, and in the base every
one but the reset tree's ``reset_tree_3_4`` (0.819 ns, seven loads over about
1,265 um of half perimeter from ``sg13g2_buf_16``, the largest cell of the
tree's list). Routed it reads 0.382 ns. The clock nets before the tree are
ideal and not judged.

The derivative's hop runs from stage 3's ``pipe_q`` to stage 4's
``hop.input_q`` through two repeaters on 18 bits and three on 10 (42
``sg13g2_inv_4``, 7 ``sg13g2_inv_2``, 10 ``sg13g2_buf_2``, 5
``sg13g2_buf_4`` and others), against one ``sg13g2_buf_1`` or ``sg13g2_buf_2``
a bit in release 1.7, read by a session script on the routed database. Its
worst transition is 0.42 ns.

Repeaters
---------

Buffers and inverters of the routed layouts by origin (``make
repeater_summary``), with the power of each size's sign-off power check
(144 MHz for the base, 120 MHz for the derivative): release 1.7's release run,
and for release 1.8 the record run's power on the release layouts.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Origin
     - Base, 1.7
     - Base, 1.8
     - Derivative, 1.7
     - Derivative, 1.8
   * - Slew and load repair
     - 349, 2,941 um2, 0.127 mW
     - 779, 6,909 um2, 0.246 mW
     - 544, 4,447 um2, 0.305 mW
     - 1,250, 10,754 um2, 0.659 mW
   * - Fanout repair
     - 778, 5,761 um2, 0.192 mW
     - 809, 5,977 um2, 0.161 mW
     - 998, 7,350 um2, 0.344 mW
     - 1,086, 8,110 um2, 0.285 mW
   * - Setup repair
     - 1,271, 8,132 um2, 0.258 mW
     - 1,617, 10,798 um2, 0.328 mW
     - 1,298, 7,902 um2, 0.331 mW
     - 1,861, 12,420 um2, 0.535 mW
   * - Hold repair
     - 146, 1,123 um2, 0.013 mW
     - 65, 492 um2, 0.003 mW
     - 222, 1,856 um2, 0.013 mW
     - 95, 690 um2, 0.005 mW
   * - Spare flop outputs
     - none
     - 99, 1,430 um2
     - none
     - 122, 1,771 um2
   * - Clock tree
     - 2,223, 40,877 um2, 7.078 mW
     - 2,243, 40,819 um2, 7.099 mW
     - 2,704, 48,791 um2, 7.787 mW
     - 2,760, 51,669 um2, 8.433 mW
   * - ``scan_en`` tree
     - 1,208, 17,534 um2
     - 1,209, 17,739 um2
     - 1,497, 21,729 um2
     - 1,498, 21,962 um2
   * - All buffers and inverters
     - 10,571, 106,743 um2, 8.319 mW
     - 11,411, 114,480 um2, 8.492 mW
     - 12,300, 125,703 um2, 9.677 mW
     - 13,753, 141,365 um2, 10.829 mW

The limit's own repeaters are the slew and load repair's: 430 more cells in the
base (3,968 um2, 0.119 mW) and 706 in the derivative (6,307 um2, 0.354 mW).
The setup repair grew by 346 cells in the base and 563 in the derivative with
the new placement, and the hold repair shrank by 81 and 127. All buffers and
inverters together take 7,737 um2 (0.8% of the cell area) and 0.173 mW more in
the base, and 15,662 um2 (1.4%) and 1.152 mW more in the derivative, of which
0.646 mW is its clock tree's.

Ten longest nets
----------------

Routed wire, from the transition report on the release layouts. The
``scan_en`` nets are timed with the case analysis lifted.

Base:

.. code-block:: text

   net                   length driver                     cell           fanout  slow
   clknet_0_clk          2026.1 clkbuf_0_clk               sg13g2_buf_16       6  0.210
   reset_tree_3_4        1982.7 reset_tree_buffer_3_4      sg13g2_buf_16       7  0.382
   net21683              1959.2 rebuffer21691              sg13g2_inv_4        1  0.510
   scan_enable_3_1204    1918.0 scan_enable_buffer_3_1204  sg13g2_buf_8        8  0.292
   reset_tree_2_0        1785.1 reset_tree_buffer_2_0      sg13g2_buf_16       5  0.197
   clknet_leaf_1_clk     1699.9 clkbuf_leaf_1_clk          sg13g2_buf_16       4  0.139
   net21262              1672.0 rebuffer21270              sg13g2_inv_4        1  0.365
   net21850              1663.4 rebuffer21858              sg13g2_inv_4        1  0.387
   net20734              1636.6 load_slew20742             sg13g2_buf_8        1  0.249
   scan_enable_3_1205    1627.2 scan_enable_buffer_3_1205  sg13g2_buf_8        8  0.259

Derivative:

.. code-block:: text

   net                   length driver                     cell           fanout  slow
   reset_tree_2_0        2498.8 reset_tree_buffer_2_0      sg13g2_buf_16       6  0.421
   clknet_0_clk          1963.9 clkbuf_0_clk               sg13g2_buf_16       5  0.228
   reset_tree_4_34       1945.9 reset_tree_buffer_4_34     sg13g2_buf_16       8  0.289
   scan_enable_3_1494    1863.0 scan_enable_buffer_3_1494  sg13g2_buf_8        8  0.294
   reset_tree_3_4        1782.4 reset_tree_buffer_3_4      sg13g2_buf_16       7  0.183
   net34971              1745.4 rebuffer34979              sg13g2_inv_4        1  0.427
   scan_enable_2_1480    1735.2 scan_enable_buffer_2_1480  sg13g2_buf_8        8  0.225
   scan_enable_2_1476    1731.3 scan_enable_buffer_2_1476  sg13g2_buf_8        8  0.305
   scan_enable_2_1472    1721.2 scan_enable_buffer_2_1472  sg13g2_buf_8        8  0.188
   net34945              1682.8 rebuffer34953              sg13g2_inv_2        1  0.677

In release 1.7 the longest was the root clock net (3,510 um in the base and
3,034 um for the derivative's ``clknet_1_0__f_clk``), now about 2,000 um with
the memory clock buffers halfway.

scan_en transition report
-------------------------

The transition report times the ``scan_en`` tree and the ``scan_mode`` nets
in the same session after lifting the case analysis on both ports and on the
spare gates' ``GATE`` pins, on the release layouts at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Level of the ``scan_en`` tree
     - Base (cells, worst)
     - Derivative (cells, worst)
   * - Pin buffer
     - 1 ``sg13g2_buf_4``, 0.201 ns
     - 1 ``sg13g2_buf_4``, 0.200 ns
   * - Root
     - 1 ``sg13g2_buf_8``, 0.198 ns
     - 1 ``sg13g2_buf_4``, 0.327 ns
   * - Upper levels
     - 3 and 17 ``sg13g2_buf_8``, 0.292 ns
     - 3 and 21 ``sg13g2_buf_8``, 0.305 ns
   * - Lower levels
     - 132 and 1,055 ``sg13g2_buf_4``, 0.376 ns
     - 164 and 1,308 ``sg13g2_buf_4``, 0.333 ns
   * - Whole tree
     - 0.376 ns
     - 0.333 ns
   * - ``scan_mode`` nets
     - 0.414 ns (``load_slew18964``, ``sg13g2_buf_1``)
     - 0.277 ns

The timer gives the tie cells' outputs no transition with or without the case
analysis, so the report estimates each tie from ``sg13g2_inv_1``'s table
scaled by the output devices' widths. The spare gates' ties read 0.023 ns in
both sizes, the spare islands' 0.171 and 0.178 ns, and the other ties at most
0.547 and 0.476 ns. On the placement estimate after placement repair the
tree's worst was 0.474 ns (base) and 0.531 ns (derivative), within its aim of
0.55 ns.

Clock trunk rule
----------------

The rule went into a run of its own: the flow of d1ac56b with the rule's
assignment taken out (``/var/cache/vireo/x_nondr``) against d1ac56b's layouts
with it, both with release 1.7's decap tables.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Base, no rule
     - Base, rule
     - Derivative, no rule
     - Derivative, rule
   * - First global route, tracks over
     - 4
     - 3
     - 3
     - 15
   * - Global route usage
     - 20.47%
     - 22.68%
     - 21.50%
     - 23.65%
   * - After repair, edges over adjusted capacity (all with free tracks)
     - 27
     - 21
     - 1
     - 5
   * - Global route wire
     - 3,345,253 um
     - 3,369,114 um
     - 4,115,659 um
     - 4,140,316 um
   * - Routed wire
     - 2,402,259 um
     - 2,417,145 um
     - 2,994,052 um
     - 3,011,487 um
   * - Power (144 MHz base, 120 MHz derivative)
     - 26.161 mW
     - 26.177 mW
     - 36.579 mW
     - 36.574 mW
   * - Setup at global route
     - +0.355 ns
     - +0.388 ns
     - +0.750 ns
     - +0.717 ns

The rule costs about 2.2 points of global-route usage, 0.6% of routed wire and
no measurable power (0.016 mW in the base, 0.005 mW less in the derivative).
The derivative's first route overflows by 15 tracks with it, against 3
without, and the repair at global route leaves no hard overflow in either.
Every later repair ran with the rule in place on both sizes without ODB-0445
or GRT-0183: the repairs at global route on every run, the ECO's design repair
on d1ac56b's base (42 nets routed again) and derivative, and a setup repair
forced on d1ac56b's routed base by an ECO setup margin of 0.6 ns in a
scratch copy (``/var/cache/vireo/x_eco``), which rebuffered and rerouted 173
nets with no router marker and took the worst setup from +0.285 to +0.369 ns.
No repair needed the rule lifted, so the flow keeps it on.

Placement aims
--------------

The routability aim went into a run of its own for each size, on the flow
of 93bca70 with ``-routability_driven`` in place of ``-skip_routability``
(``/var/cache/vireo/x_route``). Both sizes placed every cell where they did
without it (final HPWL 1,551,201.51 and 1,967,370.60 um either way), because
the placer's routing estimate stayed under its target (top 1% at 0.848 and
0.904 of it, ``GPL-0047``), and the first global routes were the same (4 and 6
tracks over) (EL-4). Neither keeps release 1.7's overflow (0 and 1) with the
trunk rule, so the aim stays off in both. The derivative's cone padding was
taken out in a run of its own (``/var/cache/vireo/x_pad``): its first global
route overflowed by 23 tracks, 18 of them on Metal2, against 6 with it, so the
padding stays.

Against release 1.7 and against a run of f1a4c3d's flow with release 1.7's
``-skip_io -timing_driven -routability_driven`` (``/var/cache/vireo/x_pad``,
three threads), which keeps every other change of release 1.8. Timing at
placement is the placement repair's own, at 6.944 ns for the base and
8.333 ns for the derivative, on the placement estimate. Power and the routed
figures of the aims' column are those of the release run.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Figure
     - Base, 1.7
     - Base, 1.8 without the aims
     - Base, 1.8
     - Derivative, 1.7
     - Derivative, 1.8 without the aims
     - Derivative, 1.8
   * - Setup at placement, WNS and TNS
     - -0.392, -36.94 ns
     - -0.392, -38.10 ns
     - -0.392, -36.98 ns
     - +0.810 ns
     - +0.851 ns
     - +0.851 ns
   * - Cells after placement repair
     - 47,989
     - 49,009
     - 48,869
     - 53,859
     - 55,436
     - 55,121
   * - First global route, tracks over
     - 0
     - 8
     - 8
     - 1
     - 6
     - 11
   * - After repair, edges over adjusted capacity (all with free tracks)
     - 53
     - 56
     - 31
     - 1
     - 2
     - 2
   * - Routed wire
     - 2,410,460 um
     - 2,416,841 um
     - 2,420,617 um
     - 2,954,965 um
     - 2,992,735 um
     - 3,012,465 um
   * - Setup, slow (sign-off; the flow's own final timing without the aims)
     - +0.192 ns
     - +0.159 ns
     - +0.250 ns
     - +0.398 ns
     - +0.591 ns
     - +0.370 ns
   * - Power (144 MHz base, 120 MHz derivative)
     - 26.27 mW
     - not run
     - 26.32 mW
     - 35.71 mW
     - not run
     - 36.57 mW

With every other change in place the timing aim gave the base less setup
total at placement, 140 fewer cells and +0.09 ns more setup at the end, with
the same first global route and 0.2% more wire. It gave the derivative a
worse first global route (11 tracks against 6), 0.7% more wire and less setup
margin at the end (+0.37 against +0.59 ns), still within its target. The aim
stays on in both sizes.

Sign-off
--------

The release run gave SIGNOFF PASS for all three configurations, 31 checks
each, with the record check passing on the renewed ``runs/signoff.csv``.
It wrote and read back both sets of views, and every own check passed on
both databases, the transition report among them. Excerpts:

.. code-block:: text

   == vireo_rpu_f144
   PASS  electrical   19 of 19 items passed, 361 s
   PASS  slack        42 of 42 items passed, 367 s
   PASS  power        3 of 3 items passed, 564 s
   PASS  sdc          22 of 22 items passed, 653 s
   PASS  drc          3 of 3 items passed, 2216 s
   figures: ... wire_length_um=2.4206e+06 power_mw=26.319 period_ns=6.944 setup_slack_ns=0.2498 hold_slack_ns=0.035341 ...
   SIGNOFF PASS vireo_rpu_f144: 31 passed; not applicable: frozen, rebuilt, levels
   == vireo_rpu
   figures: ... power_mw=21.937 period_ns=8.333 setup_slack_ns=1.6388 hold_slack_ns=0.035341 ...
   SIGNOFF PASS vireo_rpu: 31 passed; not applicable: frozen, rebuilt, levels
   == vireo_rpu_p512
   PASS  electrical   19 of 19 items passed, 302 s
   PASS  lvs          14 of 14 items passed, 904 s
   figures: ... die_area_um2=2.7371e+06 ... power_mw=36.568 period_ns=8.333 setup_slack_ns=0.36969 hold_slack_ns=0.035558 ...
   SIGNOFF PASS vireo_rpu_p512: 31 passed; not applicable: frozen, rebuilt, levels
   utilization: starting (scan-inserted netlist cells and macros over the core, at the floorplan) 52.76%, +0.76 points from 52%
   utilization: budget 53.00%, +0.24 points left
   transition report: PASS

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ``vireo_rpu_f144``
     - ``vireo_rpu``
     - ``vireo_rpu_p512``
   * - Setup, slow corner
     - +0.250 ns at 6.944 ns
     - +1.639 ns at 8.333 ns
     - +0.370 ns at 8.333 ns
   * - Hold, fast corner
     - +0.035 ns
     - +0.035 ns
     - +0.036 ns
   * - Power (goal)
     - 26.32 mW (27.0)
     - 21.94 mW (22.5)
     - 36.57 mW
   * - Clock, sequential, logic, macros
     - 7.92, 12.76, 4.53, 1.10 mW
     - 6.60, 10.63, 3.78, 0.92 mW
     - 9.33, 17.54, 6.87, 2.83 mW
   * - Static IR drop
     - 0.059%
     - 0.049%
     - 0.060%
   * - Routed utilization
     - 57.91%
     - 57.91%
     - 57.35%
   * - Mutants, all and control
     - 28/30, 19/20
     - 28/30, 19/20
     - 27/30, 19/20
   * - Coverage, lines and branches
     - 98.51%, 98.12%
     - 98.51%, 98.12%
     - 98.67%, 98.50%

Hold fell from +0.079 to +0.035 ns in the base and rose from +0.022 to
+0.036 ns in the derivative. The ECO stage repairs hold to 0.03 ns on the
extracted wires, and no scene missed, so it did not run. The base's power
at 144 MHz rose by 0.05 mW over release 1.7, inside its goal. ``.ci/run``
passed on 83facdf in a fresh clone with an empty home folder in 794 s.

What failed and what was not run
--------------------------------

* The first placement with the dont_touch marks kept the placer's repairs and
  stopped on 676 reset roots (1,044 in the derivative).
* The derivative's clock tree stage stopped on the warp memory (no tree net
  with room for its buffer) until the fanout count was corrected.
* The spare flops' hold first stopped the reset tree build (ODB-0370), and the
  spare output buffers were first refused after a dont_touch driver
  (RSZ-3003), until each went ahead of the hold.
* A first release run of aa0aa46 was stopped in sign-off, because CI on the
  same commit found that the spare fault script could not plant three of its
  ten faults on the held spare flops (ODB-0370). 83facdf lifts the flop's
  mark in the script. The stopped run's routed DEFs already equalled the dev
  build's byte for byte.
* A dev sign-off of 2094e58's layouts (before the second slew repair at
  placement) passed every check but the record, which the renewal of
  ``runs/signoff.csv`` answers.
* The reset tree's ``reset_tree_3_4`` stays over the limit on the placement
  estimate in the base (0.822 ns after the clock tree). Its level already has
  the largest cell of the tree's list, so resizing, the one lever that the
  tree's plan allows, cannot mend a wire of this length on the estimate's
  2.07 ohm/um. Routed it reads 0.363 ns.
* Not run: the derivative's mutant draws 2 and 3, the ECO's forced repair on
  the derivative, and a trunk rule of double width alone.
