Paired tail and head columns
============================

This run lays out the 256-point base at 6.944 ns from the release 1.7 RTL
(ECO 2 rolled in) with the bit-slice script of this change, with ``make
FLOW_THREADS=4 global_route`` and then ``make FLOW_THREADS=4 all``. The run
before the change is the same two targets on commit 8d691b1 in its own build
folder. Both runs synthesized the same RTL, and the figures come from their
logs and reports (``12_global_route``, ``13_detailed_route``, ``16_final`` and
the timing reports beside the databases).

Cause
-----

In stages 3 to 5 the script put line l's head in column 1 + l and its tail in
column 1 + l + L, and ``delay_q[1]`` at the far end. Every tail-to-head shift
therefore crossed L columns, up to 288 um in stage 3, and all 420 of stage 3's
shift nets crossed the middle of its band. The feedback into ``delay_q[1]``
crossed the band as well. In the run before the change, 6 of the 34 gcell
edges left over the adjusted capacity after repair lay in the FFT lane (x 741
to 1,202 um, y 756 to 893 um). The congestion report of its first global
route is overwritten by the incremental route, so the places of its 14
overflowing tracks were not read.

Fix
---

Line l's tail and head now take the delay line's indexes 3 + 2l and 2 + 2l, so
they stand in neighbouring columns, and ``delay_q[1]`` and ``delay_q[0]``
stand last, beside the butterfly. The head multiplexer is left to the placer,
which spreads it along the heads. ``delay_q[0]`` was kept beside the
butterfly rather than moved to the middle of the heads. The multiplexer's path
ends at a register and has 2.3 ns or more, while the butterfly path from
``delay_q[0]`` is the stage's tightest, so the long wire goes on the
multiplexer's side. With ``delay_q[1]`` beside the butterfly the feedback no
longer crosses the band either, and only its fanout to the tails does.

The tail-to-head distance in the site list (``fft_sites.csv``) is now one
pitch in every line:

=====  =====  ==================  =================  ===================
Stage  Lines  Longest shift       Longest shift      Shift wire, sum of
              before (um)         after (um)         28 bits (um)
=====  =====  ==================  =================  ===================
3      15     288.0               19.2               120,960 to 8,064
4      7      134.4               19.2               26,342 to 3,763
5      3      57.6                19.2               4,838 to 1,613
=====  =====  ==================  =================  ===================

Results
-------

=========================================  ===============  ===============  ===============
Figure                                     Release 1.6      Before, 8d691b1  After
=========================================  ===============  ===============  ===============
Global-route overflow (tracks)             25               14               0
Global-route wire estimate (um)            3,500,815        3,502,830        3,339,423
Edges over adjusted capacity after repair  not recorded     34 by 34         53 by 80
Routed wire length (um)                    2,559,557        2,559,818        2,410,473
Router markers, antenna violations         0, 0             0, 0             0, 0
Setup WNS, placed, ideal clocks (ns)       not recorded     -0.392           -0.392
Hold WNS, placed, ideal clocks (ns)        not recorded     -0.672           -0.656
Setup WNS after the clock tree (ns)        not recorded     +0.189           +0.453
Setup WNS, global route (ns)               +0.365           +0.416           +0.469
Hold WNS, global route (ns)                +0.100           +0.101           +0.100
Setup WNS, routed, slow (ns)               +0.161           +0.160           +0.196
Hold WNS, routed, fast (ns)                +0.078           +0.064           +0.077
Bit-slice check                            pass             pass, 0.000 um   pass, 0.000 um
=========================================  ===============  ===============  ===============

The release 1.6 column is taken from the release 1.6 run record and from the
logs of its build, whose wire length and overflow match that record. Its
routed setup and hold are the sign-off figures. The other two columns are the
flow's own figures from the extracted routed layout (``16_final``). The
placed figures use ideal clocks, and both runs have the same worst setup path
there (``u_tracker.u_warp_ram`` to ``u_tracker.next_word[14]``), which the
memory's clock lead clears after the clock tree.

Routed wire falls by 149,345 um (5.8%) against the run before, and the
global route meets capacity from the first pass. After the placement repair
on the global routes the incremental route leaves 53 gcell edges over the
adjusted capacity by 80 tracks, against 34 by 34 before, all with free
tracks. Every one of them is at the west edge (x 0 to 7 um, y 600 to 900 um),
on the resampler's nets, usage 22 of 19, and none is in the FFT lane. The
detailed route closed with no marker. The floorplan and scan check, which
``make all`` runs, passed in both runs.

The ring paths, estimated on the global routes with propagated clocks
(``report_checks -format summary`` on ``12_global_route.odb``), in ns:

=====  =====================  =====================  ===================
Stage  Multiplexer into        Butterfly from          Into the tails
       ``delay_q[0]``          ``delay_q[0]``
=====  =====================  =====================  ===================
3      2.34 to 2.34            0.71 to 0.85            5.01 to 4.87
4      3.47 to 3.27            1.20 to 1.31            5.61 to 5.46
5      4.30 to 4.08            1.24 to 1.15            5.89 to 5.82
=====  =====================  =====================  ===================

The multiplexer and the tails lose up to 0.22 ns, with 2.3 ns or more left.
The butterfly path of stage 5 loses 0.09 ns and keeps 1.15 ns. No worst path
of the block moved into the rings, so the script needed no timing fix.

Checks on bad input
-------------------

The script's two new stops were run once each on copies of the script against
the base floorplan (``6_grid.odb``). With stage 3's line 14 renamed out of the
netlist it stopped with ``fft: stage 3 of a 2^8-point FFT should hold 15
two-word lines, found 14``. With the band set to 15 columns it stopped with
``fft: stage 3 folds between a tail and its head at delay_q index 16``.

What was not run
----------------

Sign-off was not run on this layout, so the routed figures are the flow's own,
not sign-off's. Power was not measured. At 512 points the script was run
through its search on the base outline (``make POINTS_LOG2=9``): it found 31,
15, 7 and 3 lines in stages 3 to 6 and folded stage 3 between lines, and then
stopped because the snaking lanes reach into the spectrum memory's channel.
That needs the derivative's outline and its two eastward lanes (design review,
DV-3), which are not part of this change, so no 512-point overflow or wire
length was measured. The placed picture (``make picture``) was looked at and
shows no more than the lanes at its scale.
