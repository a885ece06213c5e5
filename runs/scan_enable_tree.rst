Sized scan enable tree
======================

Both sizes were laid out through the post-route ECO at commit 70d095b
(``make build/flow/14_eco.odb`` and ``make TOP=vireo_rpu_p512
build/p512/14_eco.odb``, two or three threads), and through the clock tree
at commit f19e076, the commit before the change, where the base was also
routed. Every slew below is the worst at the slow corner over a level's
loads, read with the case analysis of ``scan_en`` and ``scan_mode`` lifted.
Apart from the table that the stitching prints, the figures were read by
session scripts that are not kept in the project, on the placement estimate
or on the routed wires extracted as the ECO stage extracts them.

Cause
-----

Both modes hold ``scan_en`` and ``scan_mode`` constant, so the timer never
held the ``scan_en`` tree or the ``scan_mode`` wire to the 0.7 ns transition
limit. At f19e076 the tree was ``sg13g2_buf_4`` throughout, and the buffer
beside the pin drove the three top buffers over 2,162 um of half perimeter
(256 points). At 512 points nothing had buffered the ``scan_mode`` wire,
and it and the nets it holds constant read 1.43 to 2.05 ns on the placement
estimate.

Fix
---

The scan stitching legalizes the tree, times it on the placement estimate
and gives each level, from the leaves up, the smallest of ``sg13g2_buf_4``,
``sg13g2_buf_8`` and ``sg13g2_buf_16`` that keeps its worst slew within
0.55 ns. It stops on a level that misses the aim with the largest cell, and
again if a level misses it after the sized buffers are legalized. The snake
and the groups of eight are kept at every level. The chains are unchanged:
every flop's scan input is driven from the same place as at f19e076 at both
sizes.

The buffer beside the pin could not drive the top group within the aim even
as ``sg13g2_buf_16`` (1.257 ns at 256 points), so the levels now go on up to
one root buffer. With the root at the centre of its group, the pin buffer's
wire left 0.580 ns as ``sg13g2_buf_16``. With the root half way to the pin,
its own wire left 0.566 ns. The root stands a third of the way from the
centre toward the pin, where both wires meet the aim. Grouping the upper
levels by halving their box was tried and gave compact groups, but the snake
met the aim with ``sg13g2_buf_8``, so it was kept.

Placement repair now runs its design repair with ``scan_mode`` free, which
buffers that wire and the constant nets behind it, and then sizes
``scan_mode_input`` against the same aim. Sized before the repairs, the buffer
could not meet the aim at either size (1.545 and 1.575 ns as
``sg13g2_buf_16``).

Aim
---

Highest ratio of a tree net's routed slew to its placement estimate, by
level:

=========================  =====  =====  =====  =====  =====  =====
Layout                     0      1      2      3      4      input
=========================  =====  =====  =====  =====  =====  =====
256 points, f19e076        1.153  1.181  0.930  0.805         0.349
256 points, 70d095b        1.126  1.143  0.983  0.875  0.419  0.422
512 points, 70d095b        1.133  1.199  1.138  0.752  0.572  0.451
=========================  =====  =====  =====  =====  =====  =====

Every net that read above its estimate had an estimate of 0.23 ns or less,
and no net with an estimate over 0.35 ns read more than 0.88 times it. Nets
over about 1,000 um read well below their estimate. The estimate prices every wire at
2.07 ohm/um, more than Metal4 and Metal5 have (0.63 and 0.68 ohm/um), which
the router can take for long nets. The layers of the routed tree nets were
not read. With 1.2 as the bound, 0.7 ns allows 0.58 ns on the estimate. The aim
of 0.55 ns leaves a little more for cells moved after the stitching. The
clock tree stage moves clock gates on leaf nets, and the worst leaf estimate
rises from 0.298 to 0.465 ns at 256 points and from 0.309 to 0.433 ns at 512.

Result
------

Before, at f19e076, on the placement estimate of ``10_repair.odb``:

======  =============  ======  ==========  =============  ======  ==========
Level   256 points     Count   Slew (ns)   512 points     Count   Slew (ns)
======  =============  ======  ==========  =============  ======  ==========
0       sg13g2_buf_4   1,055   0.297       sg13g2_buf_4   1,308   0.309
1       sg13g2_buf_4   132     0.371       sg13g2_buf_4   164     0.328
2       sg13g2_buf_4   17      0.558       sg13g2_buf_4   21      0.679
3       sg13g2_buf_4   3       0.599       sg13g2_buf_4   3       0.588
input   sg13g2_buf_4   1       1.539       sg13g2_buf_4   1       1.449
======  =============  ======  ==========  =============  ======  ==========

After, at 70d095b, as the stitching prints it and, for the slew, on the
extracted wires of ``14_eco.odb``:

======  =============  ======  ======  ======  =============  ======  ======  ======
Level   256 points     Count   Placed  Routed  512 points     Count   Placed  Routed
======  =============  ======  ======  ======  =============  ======  ======  ======
0       sg13g2_buf_4   1,055   0.298   0.362   sg13g2_buf_4   1,308   0.309   0.349
1       sg13g2_buf_4   132     0.380   0.246   sg13g2_buf_4   164     0.325   0.273
2       sg13g2_buf_8   17      0.363   0.191   sg13g2_buf_8   21      0.475   0.296
3       sg13g2_buf_8   3       0.377   0.283   sg13g2_buf_8   3       0.379   0.263
4       sg13g2_buf_8   1       0.455   0.190   sg13g2_buf_4   1       0.537   0.307
input   sg13g2_buf_4   1       0.486   0.203   sg13g2_buf_4   1       0.445   0.201
======  =============  ======  ======  ======  =============  ======  ======  ======

The detailed route of f19e076 at 256 points read 0.342, 0.241, 0.368, 0.456
and 0.537 ns by level, so the old tree kept the limit there once routed, with
0.16 ns to spare at the input buffer's wire.

``scan_mode_input`` stays ``sg13g2_buf_4`` at both sizes. Its net now drives
one repair buffer, at 0.052 ns (256 points) and 0.080 ns (512 points) on the
estimate. At 512 points the pins that read 1.43 to 2.05 ns before read
0.104 to 0.311 ns on the routed wires. With both ports free, no input pin of
either routed layout reads over 0.7 ns (worst 0.676 ns at 256 points and
0.576 ns at 512, on logic nets off both trees).

From the logs of the stitching and placement repair (512 points)::

    scan: 2      sg13g2_buf_8         21      0.475
    repair: scan_mode buffer scan_mode_input144 is sg13g2_buf_4, worst slew at its 1 loads 0.080 ns
    reset tree: 5 levels of 1, 1, 6, 43, 337 buffers drive 1666 sinks, all kept dont_touch

======================================  ===========  ===========  ===========  ===========
Cell area (um2)                         256 before   256 after    512 before   512 after
======================================  ===========  ===========  ===========  ===========
scan_en tree and its input buffer       17,534.4     17,739.4     21,729.3     21,961.5
Every cell after placement repair       908,740      908,412      1,081,413    1,081,232
======================================  ===========  ===========  ===========  ===========

The tree gains one buffer and 21 or 24 ``sg13g2_buf_8`` (+205 and +232 um2).
The block's cell area after placement repair fell by 328 and 181 um2, as the
repairs acted on a slightly different placement. At 512 points placement
repair inserted 2,639 buffers where it had inserted 2,618.

Every stage from the stitching through the ECO passed at both sizes, with
``check_reset_tree`` at the end of placement repair, the clock tree, the
global route and the ECO. The chains kept their lengths (1,023 or 1,024 flops
at 256 points, 1,271 or 1,272 at 512). The placed netlists were proved equal
to the RTL with ``scan_en`` held at 0 (``make equivalence`` at both sizes).

Checks seen failing
-------------------

* The tree as first planned, with the pin buffer driving the top group:
  ``scan: level 4 of the scan_en tree leaves 1.257 ns of slew with
  sg13g2_buf_16, over the 0.55 ns aimed at``.
* A copy of the stitching with an aim of 0.2 ns: ``scan: level 1 of the
  scan_en tree leaves 0.201 ns of slew with sg13g2_buf_16, over the 0.20 ns
  aimed at``.
* A copy that lowers the aim to 0.45 ns after sizing: ``scan: 2 levels of the
  scan_en tree are over the 0.45 ns aimed at after legalization``.
* The ``scan_mode`` sizing before the repairs, at both sizes, as above.

Not covered
-----------

* No stage after the stitching times the tree again, and nothing checks the
  ``scan_mode`` nets beyond the input buffer's own. The figures after the
  stitching come from the session scripts only.
* The timer's slew report did not list the tree's pins even with the case
  analysis lifted, so every figure here is the slew that the timer gives
  each pin.
* The 512-point layout of f19e076 was not routed.
* Sign-off was not run.
* The floorplan and scan check misses one item at both sizes, before the
  change and after it: placement repair resizes one spare flop
  (``spare_25_flop`` at 256 points, ``spare_87_flop`` at 512) to
  ``sg13g2_sdfrbpq_2``.
* At 512 points after the clock tree, on the placement estimate, the inputs
  of three reset tree buffers of level 3 read up to 1.14 ns (as before the
  change) and the memory clock buffers on ``clknet_0_clk`` up to 1.10 ns
  (0.84 ns before). Routed, the memory clock buffers read 0.54 ns at most.
* A version of the change without the ``scan_mode`` design repair stopped the
  clock tree stage at 256 points (``clock tree: no tree net gives the window
  memory its lead``). The memories' branches depend on the placement, and
  that stage can stop on a small change elsewhere.
