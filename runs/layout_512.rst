Layout at 512 points
====================

This run takes the 512-point derivative (``vireo_rpu_p512``) from placement
to a routed GDS at 8.333 ns, on branch ``p512back`` with four threads. The
layout was built with the flow of commit 40f8a87, and a second build with the
flow of commit 607cd2c in a folder of its own gave the same placed DEF, routed
DEF and routed netlist byte for byte:

.. code-block:: text

   DECAP_TABLE=none make all TOP=vireo_rpu_p512 FLOW_THREADS=4      # first layout, no decap
   signoff run signoff/vireo_rpu_p512.toml --only power -j 4 --out build/so/p512_power
   make decap_tiles TOP=vireo_rpu_p512 TILES_DEF=... TILES_POWER=... TILES_RUN=...
   make all TOP=vireo_rpu_p512 FLOW_THREADS=4
   signoff run signoff/vireo_rpu_p512.toml --only slack,electrical,clocks,placement,routing,macros,grid,power,ir \
       -j 4 --out build/so/p512_back
   make own_checks decap_droop TOP=vireo_rpu_p512

Sign-off figures name the run ``p512_back``. Placed figures are ``make
grade_timing`` on ``10_repair.odb`` with ideal clocks and on
``11_clock_tree.odb`` with the built tree, wires estimated from placement.
The base was built through placement and to GDS in the same worktree and in a
worktree of main (b1e2a37). Its placed DEF, placed netlist, site list, routed
DEF and routed netlist are equal byte for byte, and its GDS is equal apart
from the date stamps of its records.

FFT lanes and the hop
---------------------

The bit-slice script now reads ``slice_lanes``. Stage 3 fills the first lane
(66 places, x 436.32 to 1,684.32 um) and stages 4 to 9 the second (78 places,
x 461.28 to 1,939.68 um), both eastward. Stage 4's input register
(``u_fft.u_stage4.active.hop.input_q``) is the second lane's first column, so
the lane change is one hop from register to register:

.. code-block:: text

   fft: hop from stage 3's pipe_q to stage 4's input_q, 1223.0 um across and 151.2 um down, 1374.2 um a bit
   fft: stage 4's input_q lies 614.4 um from its delay_q[0] at the butterfly

On the routed layout with the flow's extraction the hop has +5.504 ns of
setup at the slow corner and +0.33 ns of hold at the fast corner. Its worst
bit is one ``sg13g2_buf_1`` that drives 0.173 pF with a 1.09 ns slew, inside
the limits that the electrical check passed. From ``input_q`` to stage 4's
``mux_q`` the worst path has +1.66 ns.

The routed layout by unit (``runs/vireo_rpu_p512_units.png``, drawn by
``scripts/unit_picture.py`` in ``make picture``) shows both lanes under the
memory wall, stage 9 above the spectrum memory, one row of spare islands
between the lanes, and ``u_power`` both at stage 9's end and along the
spectrum memory's pins.

The second lane reaches below the warp memory. Its first run put the input
register on four fixed read-data registers of that memory (legalization
stopped, DPL-0033), so a lane now starts 12 um east of the read-data rows
beside it. The row plan is one procedure that the port step uses as well.

Placement faults
----------------

Spare islands. The check read 165 islands against 95 to 131. The lanes and
their 12 um clearance closed a band about 255 um high and 1,500 um long with
6 rows between lanes, and 80 islands were added along its edges for reach.
With 12 rows between the derivative's lanes an island fits between them, and
the step places 122 islands (103 on the grid, 23 grid points dropped, 19
added), 1,708 cells, 3.41% of the placed logic cells and 2.17% of their
area. The window is unchanged.

``spare_97`` in a column. The placed check built its columns from every cell
named after a ring line, so a line's clock gate and the tie-high of a ring
word, 118 um apart, formed one column box, in which ``spare_97`` had 3 cells.
No spare cell touched a scripted register. The spare step and the check now
both take the columns from ``fft_sites.csv``, split into stacks of abutting
rows, and a planted fault (``column_entered``) fails the check with
``spare_05 has 1 cells in a bit-slice column``.

``rst_n``. The port step fixes the derivative's three synchronizer stages in
the rows above the pin (1,040.64, 15.12 to 22.68 um). The input class reads
+1.397 ns placed and the path to ``stage0`` +2.32 ns routed, against -0.143
ns before.

A spare gate on a fixed cell. A trial of routability-driven placement put
``spare_gate_04`` and its tie-high on a fixed read-data register of the
window memory. The spare step now snaps each candidate spot to a row and
skips spots whose three cells touch a fixed cell.

Congestion
----------

The first global route overflowed Metal2 by 19 tracks on 17 gcell edges over
the adjusted capacity, 112% at its tightest, in stage 3's twiddle table in
the north-east corner, with single tracks at its multipliers and at the lane
edges by the ring's head multiplexer. The derivative now pads the cells
behind every ``twiddle_q``, product and ring ``delay_q[0]`` register (9,439
cells) by a site on each side. The first route ends 1 track over on one edge
(at 1,195 um, 374 um, with free tracks), and the route after repair has
none:

.. code-block:: text

   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
   [INFO GRT-0018] Total wirelength: 4058675 um

Trials that did not serve: a density of 0.55 (8 tracks), and global placement
without ``-skip_io`` (tool notes in ``tools/``).

Clock tree
----------

The memories' clock pins lead the registers' mean arrival as follows, from
the final stage's report on the extracted wires. Every lead meets 0.5 ns at
the slow corner and 0.3 ns at the fast corner, and the spectrum memory's read
registers, fixed at its pins, have 1.990 ns at the slow corner.

=========  ==========  ==========
Memory     Slow (ns)   Fast (ns)
=========  ==========  ==========
delay256   1.519       0.648
delay128   1.280       0.556
spectrum   1.264       0.544
window     1.216       0.506
warp       1.532       0.657
=========  ==========  ==========

Decap
-----

The first layout was routed without decap, and its 120 MHz power check
(35.68 mW) gave ``flow/decap_tiles_p512.csv``: 228.03 pC a cycle, 947 tiles,
a target of 1,443.1 pF. At a spill reach of 3 tiles the step placed 92.9%
(81 tiles short by 158.5 pF) and at 5 tiles 99.8%, which read 10.02% for the
whole block. At 6 tiles it places 1,458.6 pF, 34 tiles short by 41.8 pF:

.. code-block:: text

   droop, % of supply                               block    tile p99     worst
   decap and idle logic                              9.92       58.27     72.78

Results
-------

==========================================  ======================  ==========================
Figure                                      Placement record        This run
==========================================  ======================  ==========================
Stage 9's columns (x, um)                   605 to 624              1,920.48 to 1,939.68
Hop, stage 3 to stage 4                     no register, lane        1,374.2 um a bit, register
                                            snaked west              to register, +5.504 ns
Spare islands (window 95 to 131)            165                     122
Spare cells in bit-slice columns            3 (``spare_97``)        0
Setup, placed, ideal clocks                 -0.143 ns               +0.810 ns
Hold, placed, ideal clocks (grade)          -0.266 ns               -0.272 ns
Setup and hold after the clock tree         not run                 +0.618, +0.100 ns
Global-route overflow, first route          not run                 1 track (19 unpadded)
Setup and hold, global route                not run                 +0.849, +0.101 ns
Setup, routed, slow (sign-off)              not run                 +0.398 ns
Hold, routed, fast, func and shift          not run                 +0.060, +0.022 ns
Router markers, antenna violations          not run                 0, 0
Wire length (sign-off)                      not run                 2,954,966 um
Utilization, floorplan and routed           51.86%, not run         51.86%, 56.78%
Decap, whole-block droop                    none                    1,458.6 pF, 9.92%
Power at 120 MHz (typical)                  not run                 35.71 mW
Static drop, VDD and VSS                    not run                 0.062%, 0.029%
Scan chains                                 8 of 1,277 or 1,278     8 of 1,271 or 1,272
Equivalence of the placed netlist           EQUIVALENT              EQUIVALENT (exit 0), 89 s
DRC and LVS of the GDS (sign-off)           not run                 pass, 0 markers, 0 faults
==========================================  ======================  ==========================

The hold figures with ideal clocks fail on the memories' inputs, which the
tree's early memory clock mends. The power splits into 26.13 mW internal,
9.54 mW switching and 0.048 mW leakage, with 8.68 mW in the clock network.

Checks
------

The sign-off run ``p512_back`` passed all nine groups asked for (placement,
grid, electrical, slack, clocks, power, routing, macros, ir), its verdict
SIGNOFF PARTIAL because the other groups were not asked for. ``make
own_checks TOP=vireo_rpu_p512`` passed scan shift (8 chains, 10,174 flops),
the four-state run (12,005 cycles, no unknown control output), bit slices
(3,976 within 5 um), utilization, both pin checks, port registers (125 of 126
within 150 um, one by exception) and ``report_ready``. ``make
check_floorplan`` passed 50 and 76 checks, ``make check_spares_fault`` caught
all ten faults, and ``signoff run --early`` on the placed DEF passed lock,
exceptions, constrained and sdc.

A second sign-off run on the same GDS (``signoff run ... --only drc,lvs -j 4
--out build/so/p512_decks``, 37 minutes) passed both groups. DRC ran the kit's
862 KLayout rules with no marker, and LVS compared 164,187 instances, 57,380
nets and 148 ports with no open, short or port fault. Both treat the five
memories as black boxes, and the density rules were not checked.

A third run (``--only antenna,corners,parasitics --out build/so/p512_more``)
passed all three groups. Its note says that the kit's extraction rules are
nominal only, so the slow and fast corners scale their capacitance by 1.12
and 0.88.

A fourth run (``--only structure,crossings,equiv --out build/so/p512_logic``)
passed all three. Equivalence compared the routed netlist with ``scan_en`` at
0 and without the scan outputs, and the crossings check lists ``rst_n`` with
its reason and does not verify it.

The bit-slice script's new stops were each run once on a copy of the script
with ``slice_lanes`` overridden, against the derivative's ``6_grid.odb``:

=========================  ===================================================================================
``slice_lanes``            Message (exit status 1)
=========================  ===================================================================================
``{{3} {4 5 6 7 8}}``      ``fft: slice_lanes lists stages 3 4 5 6 7 8, the netlist has 3 4 5 6 7 8 9``
``{{3 4 5 6 7 8 9}}``      ``fft: the lane of stages 3 4 5 6 7 8 9 needs 145 places, more than the 85 of its lane``
``{}`` (snaking)           ``fft: stage 4 has an input register but does not begin a lane``
=========================  ===================================================================================

``make decap_table_check`` refused all eleven bad tables and the missing one
on the base, and the base's table given to the derivative's detailed route
stopped with ``decap: flow/decap_tiles.csv misses 176 tiles of this layout's
rows and holds 38 that no row touches``.

What failed on the way
----------------------

* The first power check stopped with ``the workload case=workload
  +period_ns=8.333 fails on the final netlist: it is not in the bench``,
  because the branch lacked the derivative's cases. Main, which holds them,
  was merged in, and the check passed.
* The GDS step merged the base's four memories and left the spectrum memory
  without layout. It now keeps the size's list.
* The unit picture stopped on the hop's input registers, and the scan shift
  and four-state benches named the base's top. All three were mended.
* Timing-driven global placement without ``-skip_io`` buffered the reset nets
  and the spare step stopped on 996 reset roots.

Weak points
-----------

* The first global route still ends 1 track over the adjusted capacity on one
  gcell edge, with free tracks. Only the route after repair has none.
* The hop is driven by one ``sg13g2_buf_1`` per bit, whose slew at
  ``input_q`` is 1.09 ns. It meets the library's limits and has 5.5 ns of
  setup, but it is slow for a 1.4 mm wire.
* The spares are 3.41% of the placed logic cells (2.17% of their area), above
  the 2% planned for the base, because the derivative's lanes and channels
  still take 19 islands added for reach.
* The whole block meets the droop, but the 99th-percentile tile reads 58.3%
  and 276 tiles stay above 10% even with every gap filled, most of them in
  the lanes and the south-west units, whose rows have no room.
* The sdc, constrained and exceptions groups were judged only by the early
  run on the placed DEF.

Not run
-------

The lock, design, bench, gatesim, coverage, mutants, size, rtl, frozen,
rebuilt, levels, goals, faults and record groups, the derivative's hand-off
views, one whole sign-off run and CI's ``.ci/run`` were not run on this
layout, so it is not signed off. The base's own checks were run only for
scan shift and the four-state run, on its routed netlist in this worktree.
