Planned reset tree
==================

In release 1.0 the internal reset, the output of the scan bypass multiplexer
in ``u_reset_sync``, reached the asynchronous resets of its 1,511 flops
through whatever placement repair had added: 289 repair buffers
(``load_slew*``, ``fanout*``) in chains up to 20 deep. On the routed database
of release 1.0, read with the present settings, the insertion from the
multiplexer ran from 0.35 to 5.30 ns at the slow corner, and the worst path
(to ``u_resampler.u_queue.given[3]``) took 5.92 ns from the synchronizer's
clock pin.

``flow/reset_tree.tcl`` now builds the distribution at the start of
placement repair. It removes every buffer under the multiplexer, splits the
sinks by halving the longer side of their box into groups of at most eight
within a half perimeter of 150 um, places one buffer at the centre of each
group and of each group of groups up to the root, sizes each level for a slew
of 0.25 ns on the placement estimate, legalizes, and marks the nets and
buffers dont_touch. The number of levels and buffers is stored in the
database. ``check_reset_tree`` walks from the root to every sink and runs at
the end of placement repair and of the clock-tree, global-route and ECO
stages. The final stage writes ``16_final.reset.rpt``.

Result
------

Figures from ``build/flow/16_final.reset.rpt`` of the run at commit 7f48f15
(the second run of the run record Release 1.1 re-spin), extracted as sign-off
extracts, times in ns from the multiplexer's output::

    level   buffers cells                                fanout  slew (ns)
    1             1 1 x sg13g2_buf_16                       1-1      0.088
    2             1 1 x sg13g2_buf_16                       4-4      0.175
    3             4 4 x sg13g2_buf_16                       7-8      0.257
    4            30 30 x sg13g2_buf_16                      8-8      0.166
    5           240 240 x sg13g2_buf_2                      1-8      0.223

    scene        mode   corner   insert min   insert max     spread     recovery      removal
    slow         func   slow          0.996        1.249      0.253        5.842        1.379
    fast         func   fast          0.449        0.594      0.145        7.111        0.522
    shift_slow   shift  slow          0.996        1.249      0.253       36.269        2.367
    shift_fast   shift  fast          0.449        0.594      0.144       38.292        0.896

==========================  ======================  ======================
Figure                      Release 1.0 (chains)    Planned tree
==========================  ======================  ======================
Buffers, deepest chain      289, 20                 276, 5 levels
Insertion, slow             0.347 to 5.295          0.996 to 1.249
Insertion, fast             0.133 to 2.045          0.449 to 0.594
Recovery, func slow / fast  +1.851 / +5.687         +5.842 / +7.111
Removal, func slow / fast   +0.951 / +0.304         +1.379 / +0.522
==========================  ======================  ======================

The release 1.0 column was read on its own routed database and SPEF with the
same report procedure.

Checks seen failing
-------------------

The check was run on bad inputs in a build folder of its own: two buffers put
by hand in front of one sink (``1 sinks are reached through 2 cells that are
not tree buffers``), a tree buffer's dont_touch cleared (``buffer
reset_tree_buffer_4_3 is not dont_touch``), the level-2 buffer taken out by
hand (``the walk finds 4 for reset_tree_levels, where the tree was built with
5``) and release 1.0's routed database (5 faults, 289 cells not in a tree).
With repair margins set far above the tree's slack on the global routes
(hold 0.6 ns, setup 6.0 ns), repair added 17,464 hold buffers and left the
tree untouched.

Not covered
-----------

* The upper levels are sized on the placement estimate only. On the
  extracted wires every level stays within 0.26 ns of slew, but nothing
  judges crosstalk on the routed tree nets.
* The ECO stage found nothing to repair, so no ECO repair ran against the
  tree. Antenna repair found no violation on a tree net, so a diode on a
  dont_touch net was not tried.
* The scan-mode path from ``rst_n`` (mid-south) to the synchronizer, about
  1 mm, is buffered by placement repair as any long wire.
* The other nets of ``u_reset_sync`` (the memory hold, 5 loads, and the
  synchronizer stages) are left to repair.
