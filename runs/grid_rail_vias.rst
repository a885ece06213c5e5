Metal5 straps blocking the rail vias
====================================

The first version of ``flow/grid.tcl`` laid Metal5 straps 2 um wide at a 75.6 um
pitch across the core, beside the TopMetal1 stripes and the Metal1 rails. It
ran on a development netlist before the RTL was complete, and the grid
generator stopped::

    [WARNING PDN-0178] Remaining channel (7.6800, 18.6800) - (1607.0400, 34.2400) on Metal1 for nets: VDD
    [ERROR PDN-0179] Unable to repair all channels.

Cause
-----

The rails reach TopMetal1 through via stacks that land on Metal5. Where a Metal5
strap overlapped a rail, or lay within the wide-metal spacing of the stack's
Metal5 pad, the stack could not be built, and a band of rails beside each strap
was left without a via. Dropping the core straps made the error go away, and
1 um straps passed only at some offsets.

Fix
---

The core straps are now 1 um wide and centred on rows, four and a half rows up
from the core edge with a pitch of 20 rows, so no strap ever covers a rail. The
straps over the memories keep 2 um at a 15 um pitch, because there they land on
the memories' Metal4 supply pins and no rail runs below.

=======================  ====================  ====================
Setting                  Before                After
=======================  ====================  ====================
Core Metal5 strap        2.0 um, offset 18 um  1.0 um, offset 16.51 um
Grid generator           PDN-0179              all shapes connected
=======================  ====================  ====================

The grid stage now also fails if ``check_power_grid`` does not report every
shape of VDD and VSS connected, or if any supply pin is left open. Static IR
drop was not analysed.
