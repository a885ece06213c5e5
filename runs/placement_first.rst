First placement of the complete RTL
===================================

This was the first run of the flow from synthesis through placement repair on
the complete RTL (``make place check_floorplan``), at 512 points and 8.333 ns,
in ``func`` at the slow corner with scan flops, clock gates, 5% derates and
0.25 ns of setup uncertainty. Clocks are ideal before the clock tree.

Floorplan
---------

The core was sized by ``flow/floorplan.tcl`` from the scan-inserted netlist:
928,741 um2 of cells (each flop counted as its scan twin) and 405,253 um2 of
memories at 52% give a die of 2,044.32 by 1,277.64 um (1.600:1) and a core of
2,028.96 by 1,262.52 um. The memories sit as the Vireo-RPU architecture's
floorplan shows, all in R0 with their pins to the south: the two delay-line
memories along the north edge, the window and warp memories down the west edge
and the spectrum memory on the east edge, 10% of the core height above the
south edge. The FFT's 3,948 pipeline, delay-line and commutator register bits
were fixed in three lanes of columns at a 22.08 um pitch before global
placement.

Timing
------

========================  ==========
Figure                    Value
========================  ==========
Setup WNS (slow)          +0.461 ns
Setup TNS (slow)          0.000 ns
Hold WNS (fast)           -0.703 ns
Cells after repair        48,382
Cell area after repair    974,531 um2
Global placement overflow 0.10
========================  ==========

Setup met the target of -0.42 ns with margin. The worst paths ran from the
spectrum memory's read data to its capture register in ``u_power``: the
memory's 6.95 ns clock-to-data at the slow corner with derate leaves about
0.5 ns. The hold misses are all on memory inputs (``A_DIN`` of the spectrum
and stage-2 delay-line memories), with ideal clocks. They are what design
review finding DR-10 expects before the memories' clock lead is built; they
belong to the clock tree step.

Failure and fix
---------------

The floorplan and scan check failed on the placed design::

    MISS  scan_en tree has a net with fanout 10
    CHECK FAIL

Scan stitching had built a tree of 1,389 buffers with at most eight loads a
net, but placement repair regrouped its loads (``scan_en`` is constant 0 in
``func``, so repair saw no timing on it). The tree's nets are now marked
do-not-touch once the tree is wired, and the check passed on the next run.

=============================  ==========  =========
Check                          Before      After
=============================  ==========  =========
Largest fanout on scan_en tree 10          8
Floorplan and scan check       1 miss      pass
=============================  ==========  =========

Not checked in this run: routing, the clock tree and equivalence.
