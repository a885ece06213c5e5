Release 1.1 re-spin
===================

Release 1.0 met timing, but its layout left the units off the data flow: the
report output register sat at the north edge, about 1,000 um from its pins,
the FFT's second lane was pushed east so that stage 5 folded back 1,106 um to
stage 6, and the configuration unit sat about 600 um from the packet pins.
The re-spin keeps the RTL, the constraints, the outline and every pin's
position, and changes the floorplan and placement scripts.

What changed
------------

* The stage-2 memory follows the stage-1 memory across one 40 um channel on
  the north edge (it sat in the middle of the free width), so the two stages
  meet at that channel.
* The spectrum memory's lower edge rises from 126 to 338 um, which opens a
  band of 322 um for power, peak, pair and report between its pins and the
  report pins (below).
* The FFT bands of stages 3 to 8 run in stage order in one eastward lane, at
  an 18.72 um pitch with one empty column between stages (release 1.0:
  21.12 um and two columns, in two lanes). Within a stage the commutator now
  comes before the pipeline register, as the data passes them.
* A new stage (``flow/place_ports.tcl``, ``7_ports``) fixes each stream
  port's register beside its pin and each register that captures straight
  from a memory output below that output, before global placement.
* The pins are placed from the positions of release 1.0.
* Placement repair builds a planned reset tree (run record Planned reset
  tree), and the flow times on the sign-off's libraries and extraction (run
  record Flow and sign-off correlation).

The band under the spectrum memory
----------------------------------

Power, peak, pair and report hold about 146,000 um2 of cells, counting every
unnamed logic cell with the unit it connects to, as the unit picture does, or
about 243,000 um2 at the placement density of 0.60.

=================================================  ==========
Area                                               um2
=================================================  ==========
Strip under the memory in release 1.0 (703 x 110)  77,500
Band under the memory now (703 x 322)              226,000
Band across the 900 um of report pins (900 x 322)  290,000
=================================================  ==========

Runs
----

Each run is ``make final`` in a build folder of its own with 8 threads, then
``signoff run --only`` on the result.

1. Commit 2c43063 (memories, single lane, port registers, sign-off's
   libraries and extraction). Global routing gave 3,136,802 um of wire
   against 3,312,477 um for release 1.0 (-5.3%), with 4 gcell edges over
   capacity before repair and none after detailed routing. Sign-off (slack, power, size,
   placement, routing) passed: setup +0.526 ns, hold +0.095 ns, 23.61 mW,
   wire 2,249,800 um. Reading the layout and the read paths showed that the
   memories' read-data registers were left 15 to 890 um from their pins,
   which release 1.0 had too, and that each band put the pipeline register
   before the commutator.
2. The next run stopped in placement repair (``DPL-0033``). A read-data
   register of the stage-1 memory had been put left of the core edge, under
   a data output 2 um from the memory's corner. The port stage now keeps
   every register inside the rows.
3. Commit 7f48f15 (read-data registers fixed, reset tree, column order).
   240 read-data registers lie at most 35.7 um from their pins. Sign-off
   (slack, electrical, power, size, placement, routing, clocks) passed:
   setup +0.571 ns, hold +0.081 ns, 23.93 mW, wire 2,262,600 um. This layout
   is the one that release 1.1 rebuilds.

Unit places
-----------

Mean origin of the cells that carry the unit's instance name, in um, routed
layouts:

=============  =============  ============  =======================================
Unit           Release 1.0    Run 3         Between
=============  =============  ============  =======================================
u_tracker      572, 419       450, 448      sample pins and warp memory
u_resampler    686, 335       517, 526      sample pins and window memory
u_config       496, 638       841, 225      packet pins (x 425 to 929)
u_power        1487, 295      1533, 393     FFT stage 8 and spectrum memory pins
u_peak         851, 559       1155, 313     spectrum memory and pair
u_pair         819, 806       1261, 168     peak and report
u_report       802, 1020      1429, 102     report pins (x 989 to 1889)
=============  =============  ============  =======================================

FFT hops
--------

A hop runs from a stage's output register (``pipe_q`` where the stage has
one, else ``mux_q``) to the next stage's first column (``delay_q[0]``, or the
header column of stage 2), centre to centre, as ``scripts/layout_figures.py``
measures it from the site list:

=====  ===========  =====
Hop    Release 1.0  Run 3
=====  ===========  =====
1-2    844          187
2-3    149          197
3-4    401          318
4-5    211          168
5-6    1106         94
6-7    106          56
7-8    63           37
=====  ===========  =====

The hop from stage 3 to 4 crosses stage 4's band, since a stage takes its
input at its butterfly beside ``delay_q[0]`` (specification, section
Bit-slice placement).

Port registers
--------------

``make check_port_registers`` on run 3: 125 of 126 stream ports within
150 um, worst 20.4 um in each stream, and ``report_ready`` (900.4 um) by its
exception. On the routed layout of release 1.0 the same check fails with 125
ports beyond 150 um (sample 1,199 um, packet 1,053 um, report 1,628 um).

Not covered
-----------

* The units are placed by the placer around the fixed registers and
  memories. No region or fence holds them, so a netlist change can move
  them. Part of ``u_power`` (the squaring) sits north of the spectrum memory,
  near the end of the FFT lane, and its results reach the memory's inputs
  around the memory's west end.
* The configuration unit sits at the east end of the packet pins, 200 to
  400 um from its western packet pins, although its port registers are at
  the pins.
* The scan-mode path of ``rst_n`` runs about 1 mm from its pin to the
  synchronizer, which the placer puts under the warp memory.
