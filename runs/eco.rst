Post-route ECO stage
====================

The flow repaired timing up to the clock tree and on the global routes, and
nothing looked at the routed wires before fill. ``flow/eco.tcl`` now runs in
every build between detailed routing and fill. It reads
``13_detailed_route``, extracts the routed wires, times both modes at both
corners, repairs only what misses a limit, routes the changed nets again and
saves ``14_eco``, which fill, the final timing and the views read.

How the stage works
-------------------

The stage times four scenes in one session: ``func`` and ``shift`` at the slow
and fast corners, each mode with its own SDC (``constraints/func.sdc`` and
``constraints/shift.sdc``), so the uncertainty, the 5% derates and the port
budgets are the sign-off's. The wires are extracted as the sign-off command
extracts them: the platform's rules with the kit's via resistances, written
once and read as two SPEF files whose capacitance unit is 1.12 pF at the slow
corner and 0.88 pF at the fast one. The parasitics are read before the
constraints, so the port budgets take their reference register from the
extracted clock arrivals.

Slew, capacitance and fanout are repaired only where a scene has a violation,
setup only where a scene has negative setup slack, and hold likewise. Each
repair then aims at a margin, 0.05 ns for setup and 0.03 ns for hold. The hold
margin is smaller than the 0.1 ns of the clock-tree stage, because the hold
repair also pads endpoints that already meet their margin: on the clean layout
it added 48 buffers at 0.03 ns and 1,043 at 0.1 ns with no violation present.
Unchanged cells are locked while the new and resized cells are legalized. Every
net whose pins, masters or places changed loses its wires between an
incremental global route's start and end, and the detailed router routes them
again. Antennas are checked and repaired as in the detailed-route stage.

The stage stops with an error on a net with loads and no parasitics, on a scene
with no timed path, on router markers left after its routing and on an
unconnected supply pin. A timing figure left negative does not stop it. It is
listed in ``build/flow/14_eco.rpt`` and left to sign-off.

On the present layout
---------------------

In the run recorded as Closure at the frozen outline, ``make signoff`` in a
clean checkout of commit 0e8f872, the stage found nothing to repair and saved
the database unchanged in 4 s::

    eco before func slow: setup WNS 0.367 ns, TNS 0.000 ns, hold WNS 0.303 ns, TNS 0.000 ns, slew 0, cap 0, fanout 0
    eco before func fast: setup WNS 2.064 ns, TNS 0.000 ns, hold WNS 0.055 ns, TNS 0.000 ns, slew 0, cap 0, fanout 0
    eco before shift slow: setup WNS 28.301 ns, TNS 0.000 ns, hold WNS 0.303 ns, TNS 0.000 ns, slew 0, cap 0, fanout 0
    eco before shift fast: setup WNS 29.191 ns, TNS 0.000 ns, hold WNS 0.055 ns, TNS 0.000 ns, slew 0, cap 0, fanout 0
    eco: nothing to repair

The stage's figures lie below the sign-off's on every scene. Its timer gives
the sign-off's slack to 0.5 ps when it reads the sign-off's SPEF and
libraries, so the gap comes from two inputs. The flow reads the kit's cell
library (revision 0.1.4), which is about 0.24 ns slower on the worst setup path
and 0.03 ns on the worst hold path than the platform's copy (revision 0.1.3)
that sign-off reads, and its extraction gives about 4% more capacitance, worth
about 0.1 ns of setup. On the layout of commit a73d5f9 the stage read 0.449 ns
of slow setup and 0.055 ns of fast hold, where sign-off read 0.776 ns and
0.089 ns. The stage therefore repairs a little earlier than sign-off would
fail, and never later.

On a damaged copy
-----------------

To see the repair and the incremental route work, a copy of the same routed
database (built from the same flow in a build folder of its own) was damaged by a script kept outside the repository: 30 hold buffers
removed, a delay cell put on the clock pin of 10 registers near their hold
limit, 47 cells on the worst setup paths downsized, two fanout buffers merged
into their drivers and three strong buffers weakened. The damage was routed, so
the stage started from a routed database with no router marker.

==========  ========================  ========================
Scene       Before (setup, hold, ns)  After (setup, hold, ns)
==========  ========================  ========================
func slow   -0.716, 0.067             0.091, 0.303
func fast   2.064, -0.033             2.002, 0.091
shift slow  28.301, 0.067             28.301, 0.303
shift fast  29.191, -0.033            29.191, 0.091
==========  ========================  ========================

Two fanout violations and one slew violation before, none after. The repair
resized 30 cells and added 141 (13 repair buffers and 128 hold buffers), 326
nets were routed again with 0 router markers and 0 antenna violations, and
the stage took 14.5 s on four threads::

    eco: repairing setup, design, hold
    eco route: 326 nets routed again, 0 router markers, 0 antenna violations

An earlier version of the stage ran the same test on the layout of a73d5f9,
where a fresh session on its result found a legal placement, 0 router markers
and 0 antenna violations, and fill placed cleanly after it.

Each stop was seen once on a bad input: a net with its wires removed stopped
the extraction, a net dropped from the slow SPEF stopped the stage's own
annotation check (``parasitics: 1 drivers of loaded nets have none``), and a
copy of the stage whose router was allowed no repair pass stopped on ``eco: 8
router markers left`` without saving a database.

What the stage does not fix
---------------------------

* It resizes and buffers, and never restructures logic, removes buffers or
  moves cells that did not change.
* It leaves the clock tree alone, so a miss that only useful skew or a change
  to the memories' clock branches could mend stays a miss.
* A scene that meets every limit is not touched, so slack is never traded
  between modes or corners for margin.
* The repair of the antenna check's second route did not run in either test,
  and no test left a supply pin unconnected, so those two stops were not seen
  to fail.
* The netlist after a repair was not checked for equivalence. The repairs
  only resize and buffer, and the flow's equivalence run reads the placed
  netlist.
