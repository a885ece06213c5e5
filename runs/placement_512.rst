Placement at 512 points
=======================

This run takes the 512-point derivative (``vireo_rpu_p512``) through its first
synthesis and placement repair at 8.333 ns, with the flow of commit a2269d4 and
four threads:

.. code-block:: text

   make place check_floorplan equivalence TOP=vireo_rpu_p512 FLOW_THREADS=4
   make grade_timing TOP=vireo_rpu_p512 GRADE_DB=build/p512/10_repair.odb GRADE_CLOCKS=ideal GRADE_OUT=...
   make build/p512/vireo_rpu_p512_placed.png TOP=vireo_rpu_p512
   signoff run signoff/vireo_rpu_p512.toml --early build/p512/vireo_rpu_p512.placed.def

Timing is read in ``func`` at the slow corner with scan flops, clock gates,
5% derates, 0.25 ns of setup uncertainty and ideal clocks, with wires
estimated from placement.

One flow for both sizes
-----------------------

``TOP`` selects the size. It sets the record length, the period, the build
folder (``build/flow`` or ``build/p512``), the memories merged into the GDS
and the pin table, and every file of the build is named after the top. The
layout scripts read the top as ``FLOW_DESIGN``, and ``flow/settings.tcl``
keys the outline, the spectrum band, the spare island counts and the FFT lanes
by it.

The base was built with ``make place FLOW_THREADS=4`` on main (594ccc4) and on
this flow. The synthesized netlist, the placed DEF and the placed netlist are
equal byte for byte. Synthesis now takes its thread count from
``FLOW_THREADS`` as well, and gives the same netlist at four threads as at
eight. ``make check_floorplan`` at the base passes 50 and 76 checks, as on
main, and ``make equivalence`` proves its placed netlist equal to the RTL with
the job that now takes the top and thread count from make.

Cell counts
-----------

``scripts/cell_counts.py`` on the synthesized netlists of both sizes:

=======  =======  ===========  ========  =====  ======  ============  ============
Points   Cells    Logic cells  Buffers   Ties   Flops   Clock gates   Area (um2)
=======  =======  ===========  ========  =====  ======  ============  ============
256      41,709   40,737       965       2      8,089   238           1,069,753
512      46,273   44,998       1,268     2      10,052  270           1,246,989
=======  =======  ===========  ========  =====  ======  ============  ============

The area includes the memories. Synthesis estimates that the 512-point netlist
meets 8.333 ns with 0.06 ns to spare.

Outline and floorplan
---------------------

The outline follows from 987,643 um2 of scan-inserted cells and 405,253 um2 of
memories at 52% and 1.6:1, snapped to whole rows and sites as the base's was
(specification, Derivative outline). The die is 2,092.80 x 1,307.88 um and
the core 2,077.44 x 1,292.76 um.

============  ==================================  =================  ============================
Role          Master                              Origin (um)        Channels (um)
============  ==================================  =================  ============================
delay256      RM_IHPSG13_2P_256x32_c2_bm_bist     7.68, 1,163.35     40.00 to delay128 and window
delay128      RM_IHPSG13_1P_64x64_c2_bm_bist      750.51, 1,235.96   40.00 to delay256
window        RM_IHPSG13_1P_256x16_c2_bm_bist     7.68, 1,004.57     40.00 to delay256 and warp
warp          RM_IHPSG13_1P_512x32_c2_bm_bist     7.68, 773.23       40.00 to window
spectrum      RM_IHPSG13_2P_512x32_c2_bm_bist     1,399.63, 337.56   678.63 to delay128
============  ==================================  =================  ============================

Every memory is in R0, fixed and flush with the edges it borders, and none
touches the south edge. The spectrum memory's lower edge keeps the base's
330 um above the south edge of the core. The pin plan puts 128 pins on the
south edge and 18 on the west edge, and ``make check_pins_placed`` finds the
placed pins equal to it. The port step fixed 125 port registers, the farthest
20.4 um from its pin, and 240 memory read-data registers, the farthest 35.7 um
from its pin.

The placed picture (``build/p512/vireo_rpu_p512_placed.png``, drawn by the
placed part of ``make picture``) shows the delay-line wall along the north
edge, the window and warp memories down the west edge, the two FFT lanes under
the wall from the window memory to the east edge, and the spectrum memory on
the east edge above the back end.

Placed figures
--------------

=========================================  ==================================
Figure                                     Value
=========================================  ==================================
Utilization at the floorplan               51.86% (check_floorplan)
Utilization after placement repair         55.04% (check_floorplan)
Global placement overflow, wire length     0.0996, 2,488,155 um
Cells after repair, cell area              54,172, 1,073,002 um2
Setup WNS, TNS                             -0.143 ns, -0.143 ns
Hold WNS, placement repair's report        -0.656 ns
Scan chains                                8, of 1,277 or 1,278 flops
Reset tree                                 5 levels of 1, 1, 6, 43, 337 buffers, 1,709 sinks
Equivalence of the placed netlist          EQUIVALENT (exit 0), 76 s
Early sign-off                             SIGNOFF PARTIAL, 4 passed (lock, exceptions, constrained, sdc)
=========================================  ==================================

Setup by path class, from the grade timing report:

====================  =========  =======  ==========
Class                 Endpoints  Failing  Worst (ns)
====================  =========  =======  ==========
memory read           240        0        0.851
clock gate enable     270        0        1.606
input port            141        1        -0.143
output port           74         0        3.040
register              21,805     0        1.023
====================  =========  =======  ==========

The one failing endpoint is ``u_reset_sync.stage0``, the first stage of the
reset synchronizer, against the 2.8 ns bound on ``rst_n``. Global placement
put the stage at (718.56, 1,145.34) um, about 1,480 um of wire from the
``rst_n`` pin at (1,048.80, 0), and repair strung 20 buffers on it. At the base
the stage lies at (406.08, 521.64) um and the class has 0.689 ns to spare.
Fixing the stage beside the pin, as the port registers are, would mend it,
but would also move the base's stage, so it waits for a change that the base
takes too.

Hold at the fast corner fails on the memory inputs (``u_fft.delay256`` 39
endpoints, ``u_fft.delay64_words`` 62, ``u_power.g_spectrum`` 37 and
``u_tracker.u_warp_ram`` 3, worst -0.266 ns in the grade report). With ideal
clocks the memories take no early clock, which the clock tree gives them
later. For the same reason the memory read class reads 0.851 ns without the
early clock, and the clock gate enables read 1.606 ns without their gates'
lead.

FFT lane
--------

The bit-slice script still packs stages 3 to 9 into one snaking run of two
lanes. Stage 3 fills the first lane eastward (x 436 to 1,684 um), and the
second lane runs west from stage 4 at x 1,450 to 2,064 um to stage 9 at x 605
to 624 um. Stage 9 therefore ends about 930 um west and 440 um north of the
centre of ``u_power`` (1,549, 388), which reads it. At placement that hop
costs no setup (the worst path from stage 9's registers has 2.632 ns), but it
is one long bus across the block, and its wire and routing load are not
measured before global routing. The settings give the lane change its input
as ``slice_lanes``: stage 3 in the first lane and stages 4 to 9 in the
second, both running east.

What failed on the way
----------------------

The pin plan stops on a pin off the die or closer than 1.44 um to the one
before it. Given a centre gap of 1,040 um it stopped on ``sample_data[1]``
with exit status 1 and wrote no table.

The first floorplan check missed the outline, because it compared the outline
as text and the setting reads 2092.80 against the database's 2092.8. It now
compares by value.

The placed check misses two spare cell items:

* 165 islands against 95 to 131. The island counts were scaled from the base's
  80 to 110 by the core area (1.19 times). The FFT lanes and their 12 um
  clearance drop 41 of the grid's 126 points, and 80 islands are added for
  reach, against 24 and 18 at the base.
* ``spare_97`` has 3 cells in a bit-slice column (``spare_97_tie0`` among
  them).

The reach check passes (every logic cell within 165 um of an island, 99%
within 144.8 um), although the spare step reports 13 cells with no free place
nearby and a farthest cell at 187.2 um before legalization.

Not run
-------

Clock tree, routing and everything after them, the utilization script (it
needs a routed DEF), the derivative's bench, views and whole sign-off, and the
derivative's steps in CI. The derivative's ``[files]`` in its sign-off
configuration already name ``build/p512`` and were not changed.
