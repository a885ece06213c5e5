First routed layout
===================

This run takes the placed design at 256 points (see the record of placement at
256 points) through the clock tree, global and detailed routing, antenna
repair, fill cells, the routed DEF and the GDS, with ``make all``. The whole
flow from synthesis to GDS took about a minute on eight threads. Figures are
from ``build/flow`` of that run.

Clock tree
----------

``flow/clock_tree.tcl`` builds one tree from ``clk`` at mid-south with eight
sinks a leaf at most and a skew bound of 0.15 ns. The 211 clock gates sit
under it. The memories' clock pins are taken off the clock net before the tree
is built and hung on it afterwards, each through its own ``sg13g2_buf_8``
below the memory, fed from the tree net nearest to it that gives the lead. All
five came to the root net (``clknet_0_clk``), since no lower net left enough
lead. The constraints are then read again with ``clock_tree_built`` set, and
setup and hold are repaired (hold with a margin of 0.1 ns).

The tree had 11 levels and 2,353 driven clock nets, with a largest fanout of
8. The lead of the memory clock pins over the mean register clock arrival
(``build/flow/15_final.clock.rpt``, extracted wires)::

    slow: mean register clock arrival 1.186 ns
    slow: delay256  A_CLK leads the registers by 0.935 ns
    slow: warp      A_CLK leads the registers by 0.938 ns
    slow: 148 port registers, farthest -0.096 ns from the mean
    fast: mean register clock arrival 0.515 ns
    fast: delay256  A_CLK leads the registers by 0.407 ns
    fast: warp      A_CLK leads the registers by 0.408 ns
    fast: 148 port registers, farthest -0.042 ns from the mean

Every memory clock pin leads by 0.407 ns or more at the fast corner, against
the 0.3 ns that design review finding DR-10 asks for. The estimate at the
clock tree step was 0.15 to 0.4 ns higher than the extracted figure, because
the placement estimate overstates the tree's own latency (1.03 ns at the fast
corner, against 0.52 ns extracted). The script therefore accepts a tree net only
where the estimate shows 0.5 ns of lead, and otherwise takes the net that gives
the most. The port registers sit within 0.1 ns of the mean at both corners.

Routing
-------

==================================  =========================================
Figure                              Value
==================================  =========================================
Layer adjustments                   Metal1 0.8, Metal2 0.5, Metal3 0.4,
                                    Metal4 0.1, Metal5 0.1
Global route overflow               0 (first route)
After repair on global routes       1 gcell edge 1 track over the derated
                                    capacity, free tracks left on it
Global wire length                  3,202,670 um
Antennas on global routes           0 found
Detailed route                      0 markers, 0 antenna violations, 8 s
Vias                                364,269
Fill cells                          87,844 (fill_1 to fill_8, no decap)
==================================  =========================================

Routing adjustments were judged at global route. With Metal2 at 0.65 and
Metal3 at 0.5, 4 to 5 edges stayed over the derated capacity. Lower shares
left one or two edges, all under the TopMetal1 stripes, whose via stacks down
to Metal1 block most vertical tracks in their gcell. Detailed routing was
started once timing was met and the first global route had no overflow.

Timing
------

=========================  ==================  ==================
Figure (flow, extracted)   Slow corner         Fast corner
=========================  ==================  ==================
Setup WNS                  +1.533 ns           +2.569 ns
Setup TNS                  0.000 ns            0.000 ns
Hold WNS                   +0.042 ns           -0.022 ns
Hold TNS                   0.000 ns            -0.022 ns
=========================  ==================  ==================

The worst setup path at the slow corner runs through the Farrow
interpolator's multiply, from ``u_resampler.u_farrow.h0[1]`` to ``m0[30]``
(+1.533 ns). The one hold miss in the flow's own timing is
``scan_in[7]`` to the scan input of ``u_fft.u_stage1.write_q[8]`` at the
fast corner (-0.022 ns). The sign-off's timing, with its own extraction, reads
setup +0.776 ns and hold +0.089 ns over both modes and all corners (see the
record of the first whole sign-off).

Failure and fix
---------------

The first whole sign-off of this layout failed the kit's DRC deck on six
markers, all on the south edge of the spectrum memory::

    fail rule/M1.e: 6 of '5.16. M1.e Min. space of Metal1 lines if, at least one
    line is wider than 0.15 µm and the parallel run is more than 1.0 µm is 0.22 um'
    at (1226.17, 125.77) in vireo_rpu, (1364.29, 125.77) in vireo_rpu, ...

The router had laid Metal1 wires on the track at y = 125.58 um, whose upper
edge lies 0.215 um below the memory's own Metal1 at its boundary. The memory's
abstract does not show that metal, and the router's own check passed. The global
route stage now puts a Metal1 routing obstruction over each memory and 1 um
around it, so Metal1 wires keep clear of the memories' edges.

==========================  ==========  ==========
Check                       Before      After
==========================  ==========  ==========
Metal1 wires at y 125.58    17          0
DRC markers (M1.e)          6           0
Router markers              0           0
==========================  ==========  ==========

GDS and pictures
----------------

``scripts/merge_gds.py`` reads the routed DEF in KLayout with the cells left as
placeholders and fills them from the kit's standard cells and the memories'
layouts (the platform's copy of the 64x64 memory, the kit's of the others). It
stops on any placed cell without a layout. The memories' empty bit-cell kit
cells are allowed. The routed picture ``runs/vireo_rpu_routed.png`` is
generated by ``make picture`` from this run's routed DEF.

Equivalence
-----------

``make equivalence`` proved the placed netlist equal to the RTL, and so did
``make equivalence EQUIVALENCE_NETLIST=build/flow/route/vireo_rpu.v`` for the
routed netlist (``EQUIVALENT (exit 0)``, with ``scan_en`` held at 0 and
``scan_out`` off both sides, about 30 seconds each). The port buffers that now
drive ``scan_out`` are left with open outputs in the copy that is compared.
