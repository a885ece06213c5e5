Cell counts at three record lengths
===================================

The logic cells were counted at the first synthesis of the complete RTL, at
512 points and by synthesis alone at 256 and 1,024 points, as the Vireo-RPU
architecture asks under Floorplan and as design review finding DR-11 requires.
Logic cells are all standard cells except buffers and tie cells. The memories
are counted apart.

The run is ``make counts`` (``tools/synthesis.tcl`` at ``POINTS_LOG2`` 8, 9 and
10, then ``scripts/cell_counts.py``), slow corner, 8.333 ns, with the register
policy that keeps every named register.

Results
-------

=======  =======  ===========  ========  =====  =====  ============  ============
Points   Cells    Logic cells  Buffers   Ties   Flops  Clock gates   Area (um2)
=======  =======  ===========  ========  =====  =====  ============  ============
256      40,065   39,216       842       2      8,076  211           1,053,149
512      44,381   43,448       926       2      10,006 212           1,223,992
1,024    53,425   52,287       1,131     2      13,828 213           1,688,612
=======  =======  ===========  ========  =====  =====  ============  ============

The area includes the five memories (405,253 um2). These figures come from the
RTL as it stood when the flow first ran through placement repair on it. An
earlier synthesis, about ten minutes before, gave 42,458 logic cells at 512
points, 38,185 at 256 and 51,174 at 1,024, so the counts still move by a few
percent while the RTL is finished.

Findings
--------

Every length is above the planned 31,000 cells. The rule in the architecture
keeps the length nearest 31,000, which is 256 points (39,216 logic cells), not
the planned 512 (43,448). Changing the length changes the memories and the
supported sweep rate, so it is an architecture change that needs the same
review as the plan. The flow keeps running at 512 points until that decision
is made.

Only two tie cells remain, not one per flop without reset as DR-11 assumed:
synthesis drives the tied-high resets of the delay-line flops from shared tie
cells, and placement repair buffers those nets.

Not checked here: the counts at 256 and 1,024 points were not placed.
