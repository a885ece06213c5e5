Hand-off views
==============

``make views`` writes the views of the routed block into the views folder
(make variable ``VIEWS``, by default ``build/views``) from the routed database
and GDS of the flow's build folder, and then reads them back.
``flow/views.tcl`` runs in four sessions of the place-and-route tool: one for
the abstract, the netlists, the functional constraints and the parasitics,
one for the shift constraints, and one for each timing model with only that
corner's libraries loaded. Python scripts write the rest.
``scripts/views_sdc.py`` copies the functional constraints as read
(``vireo_rpu.sdc``) into ``model.sdc`` without ``set_driving_cell``, because
a driving cell on the clock port would be counted into every arc.
``scripts/scan_order.py`` traces the scan chains in ``vireo_rpu.v``, and
``scripts/pin_table.py`` lists the pins of the abstract. The six read-back
checks take eight more sessions of the place-and-route tool and three Python
runs.

Layout and runs
---------------

Every figure on this page comes from the routed layout that the flow of
commit 23bdaa7 built in a build folder of its own
(``/var/cache/vireo/flow-lib``), except those of the bad-input runs, which
name their own layout. This is the layout that the coming sign-off run
rebuilds. The content stamps of that folder match the files of commit 23bdaa7
for all 65 inputs taken from the checkout. Its views were written with:

.. code-block:: sh

   make all views BUILD=/var/cache/vireo/flow-lib VIEWS=/var/cache/vireo/flow-lib-views

The first pass of that command failed ``check_views_paths``, because the
header of the chain order file then named the script with its folder. The
other five checks passed, and the ``views`` target failed as it should:

.. code-block:: text

   check_views_paths: vireo_rpu_scan_chains.txt line 1 names scripts/scan_order.py
   CHECK_VIEWS_PATHS FAIL
   make: *** [tools/views.mk:14: views] Error 1

The header now names ``scan_order.py`` alone. The second pass wrote the file
again and passed every check, and its logs are in
``/var/cache/vireo/flow-lib-views/logs``.

To repeat the views without writing into that build folder, its routed
database, DEF and GDS were linked into a build folder of their own, and the
``-o`` options keep make from rebuilding them:

.. code-block:: sh

   R=/var/cache/vireo/views-record
   D=$R/flow
   make views BUILD=$D VIEWS=$R/views FLOW_THREADS=2 \
       -o $D/route/vireo_rpu.odb -o $D/route/vireo_rpu.def -o $D/final/vireo_rpu.gds

The run took 21 s on two threads from an empty views folder, and every check
passed. Its 13 files are byte for byte those in
``/var/cache/vireo/flow-lib-views``, and its checks printed the same lines.

Views
-----

=============================  ===================================================
File                           Contents
=============================  ===================================================
``vireo_rpu.lef``              abstract, 146 signal pins and VDD, VSS
``vireo_rpu.v``                scan-inserted netlist without fill cells
``vireo_rpu_physical.v``       netlist with fill cells and supply connections
``vireo_rpu.sdc``              functional constraints as read on the routed block
``vireo_rpu_shift.sdc``        scan shift constraints as read on the routed block
``vireo_rpu_slow.spef``        sign-off extraction, capacitance scaled by 1.12
``vireo_rpu_fast.spef``        sign-off extraction, capacitance scaled by 0.88
``vireo_rpu_slow.lib``         timing model, 1.08 V and 125 C, slow SPEF
``vireo_rpu_fast.lib``         timing model, 1.32 V and -40 C, fast SPEF
``vireo_rpu_scan_chains.txt``  scan chain order, each chain from scan_in to scan_out
``vireo_rpu.gds``              copy of the merged GDS
``model.sdc``                  functional constraints for the models
``pin_table.rst``              pin table written from the abstract
=============================  ===================================================

The abstract is a block of 1,917.12 by 1,198.26 um with every layer from
Metal1 to TopMetal1 obstructed over the whole of it. Signal pins are on Metal2
(south edge) and Metal3 (west edge), and the supply pins are the 25 VDD and 25
VSS stripes on TopMetal1. Every signal pin carries the antenna figures of its
net.

Both SPEF files come from one extraction, made as sign-off makes it by the
proc ``extract_corners`` in ``flow/settings.tcl``, which the flow's routed
timing uses too. It extracts with the platform's ``rcx_patterns.rules``, with
the kit's via resistances set on the technology for the extraction, and writes
the result twice. The two files differ in the capacitance unit of the header
alone, which scales every capacitance in the file:

.. code-block:: text

   vireo_rpu_slow.spef: *C_UNIT 1.12 PF
   vireo_rpu_fast.spef: *C_UNIT 0.88 PF

The chain order file lists the eight chains one flop a line, with the shift
position first. A flop that holds the complement of the bit shifted in is
marked ``inverted``, and none is on this layout. ``scripts/scan_order.py``
fails when a scan flop lies on no chain. The chains hold 8,076 flops, 1,009 on
each even chain and 1,010 on each odd one.

Both constraint views are written as read, so the port budgets that the
constraints compute with the sign-off command's Tcl procs are already
resolved. Every port budget names ``u_resampler.launch_residue[18]$_DFF_P_/CLK``
as its reference pin (268 port delays in the functional view, 159 in the shift
view), chosen when the constraints are read before extraction, as in the
flow's routed timing. The pin follows the layout, and on the layout of commit
a73d5f9 it was ``u_config.u_registers.event_strobe[0]$_DFF_PP0_/CLK``. Neither
view sources a file. The SDC writer names the first library that holds a
driving cell, the slow one, so a top that loads the fast libraries alone
stopped at the first ``set_driving_cell`` (line 382 of the functional view).
``flow/views.tcl`` now drops that library name and keeps the cell. The table
below compares the views of commit a73d5f9 before this change with the
current ones.

=================================  ==================================  ===================================
Item                               Before                              After
=================================  ==================================  ===================================
Shift constraints                  none                                ``vireo_rpu_shift.sdc``
Scan chain order                   none                                ``vireo_rpu_scan_chains.txt``
``model.sdc``                      copy of ``constraints/func.sdc``,   copy of ``vireo_rpu.sdc``,
                                   sources ``/opt/signoff/sdc.tcl``    sources nothing
Driving cells in the SDC views     ``-library`` of the slow corner     cell name alone
SDC views read at the fast corner  stops at line 382                   ``check_setup`` clean
Read-back checks                   none committed                      six make targets, run by
                                                                       ``make views``
=================================  ==================================  ===================================

On the layout of commit a73d5f9, the models written from the new
``model.sdc`` were identical to those written from the old one.

Wire load of the views
----------------------

The SPEF views of commit a73d5f9 took the kit's maximum and minimum OpenRCX
rule sets (``libs.tech/librelane/openrcx``), because the platform's rules hold
one nominal model. Those sets belong to the kit's own family of rules, whose
nominal set gave 2.4 times the platform's wire capacitance per net on that
layout. The slow views were therefore much slower than the flow's routed
timing, and the fast SPEF carried twice the flow's wire load, which made it
no best case for hold.

The views now take the sign-off extraction described above, so the slow and
fast files lie 12% above and below the platform's nominal capacitance on
every net, and the flow's routed timing reads the same wires. The totals
below sum the ``*D_NET`` capacitances of each file times its unit. They were
taken by hand with a short script, which gives the a73d5f9 totals in the
table as well. The platform's nominal total of the current layout is
the slow total divided by 1.12. The flat timing was run by hand in OpenSTA on
``vireo_rpu.v`` with one corner's libraries, its SPEF and ``vireo_rpu.sdc``,
with a propagated clock. The flow's figures are from ``15_final.metrics`` of
commit a73d5f9 and ``16_final.metrics`` of commit 23bdaa7.

======================================  ==================================  ==================================
Item                                    Before (a73d5f9)                    After (23bdaa7)
======================================  ==================================  ==================================
Rules                                   kit's maximum and minimum sets      platform's rules, kit's via
                                                                            resistances, one extraction
Extracted nets                          48,013                              47,993
Platform's nominal rules, total C       337.4 pF                            353.8 pF
Slow SPEF, total C                      923.4 pF                            396.2 pF
Fast SPEF, total C                      726.6 pF                            311.3 pF
Median per net to the platform's        2.712 slow, 2.127 fast              1.120 slow, 0.880 fast
Slow model, minimum period of ``clk``   13.328 ns                           7.966 ns
Fast model, minimum period of ``clk``   4.656 ns                            3.298 ns
Flat setup WNS, slow SPEF               -4.99 ns                            +0.368 ns
Flat hold WNS, fast SPEF                not run                             +0.054 ns
Flow's routed setup WNS, slow corner    +1.533 ns                           +0.367 ns
Flow's routed hold WNS, fast corner     -0.022 ns                           +0.054 ns
======================================  ==================================  ==================================

The worst flat setup path now ends at ``u_tracker.u_nco.clamp_1$_DFF_P_/D``
(before, at ``u_resampler.u_queue.fft_point[12]``), and the worst flat hold
path at ``u_config.u_port.port_data[13]$_DFF_PP0_/D``. The flat figures agree
with the flow's routed timing within 1 ps at both corners. The slow model's
minimum period of 7.966 ns is the 8.333 ns clock less the flow's worst setup
slack of 0.367 ns, and the slow model now meets the 120 MHz clock.

Checks
------

Each check prints its progress and ends on a PASS or FAIL line, and it exits
non-zero when it fails or cannot run (a missing file, an unparsed line, a read
that the timer refuses). ``make views`` runs all six after the views are
written, reports every failure and fails if any did. Each is also a make
target of its own without prerequisites, so it never starts the flow, and you
point ``VIEWS`` at the folder you want checked. The Tcl checks run in the
place-and-route tool with OpenSTA commands (make variable ``LAYOUT``), the
others in Python.

=====================  ===============================  ==========================================
Target                 Script                           Fails when
=====================  ===============================  ==========================================
``check_views_paths``  ``check_views_paths.py``         a view names an absolute path, a path
                                                        starting with ``./`` or ``../`` or with a
                                                        folder of the checkout (``build/flow``,
                                                        ``constraints/``), or pulls in a file
                                                        (``source`` in an SDC, ```include``,
                                                        ``include_file``, ``INCLUDE``)
``check_views_lef``    ``check_views_lef.py``           a port has no pin or two, a pin is no
                                                        port or has the wrong direction, a signal
                                                        pin is not one rectangle on one edge and
                                                        a routing layer, a functional pin is off
                                                        the south edge or a scan pin off the
                                                        west, a pin is on the north or east, the
                                                        south edge leaves the hub's order, or
                                                        VDD or VSS is missing
``check_views_sdc``    ``check_views_sdc.tcl``          either SDC view, read onto ``vireo_rpu.v``
                                                        with one corner's libraries, gives an
                                                        error or warning, defines a clock other
                                                        than ``clk``, or leaves ``check_setup``
                                                        unclean
``check_views_lib``    ``check_views_lib.tcl``          a model's ports differ from the netlist's,
                                                        or a port lacks the arcs from ``clk`` it
                                                        should have, or has one it should not
``check_views_spef``   ``check_views_spef.tcl``         a SPEF read onto ``vireo_rpu.v`` with its
                                                        corner's libraries gives a warning, or a
                                                        driver whose net has a load is left
                                                        wholly or partly unannotated
``check_pin_table``    ``pin_table.py --check``         ``doc/pin_table.rst`` differs from the
                                                        table written from the abstract
=====================  ===============================  ==========================================

``check_views_paths`` searches every file of the views folder except the logs
and the pin table, whose first line names its generator. In the GDS it reads
only the string records, since the coordinates are binary. The LEF check
compares the pins with the ports of ``vireo_rpu.v``, the supply pins with the
supply ports of ``vireo_rpu_physical.v`` and the pin layers with the routing
layers of the platform's technology LEF. The hub's order on the south edge is
the one given in the Vireo-RPU integration notes, section Pin order.

In the models, every output must have a clock-to-output arc from ``clk`` and
every input a setup arc and a hold arc, with two exceptions written into the
check. ``scan_en`` and ``scan_mode`` have no arc from ``clk`` at all, because
the functional constraints hold both at 0 by case analysis and the models
cover that mode alone. ``rst_n`` has a setup arc and no hold arc, because the
functional constraints declare a hold false path from it. The check fails if
either exception gains an arc. The models are read one corner a session,
because a second model of the same cell would lend its delays to the first.

Results
-------

The lines below are from the logs of the second pass of ``make all views``
above, without the lines that list every view (all with 0 references) and the
full west edge.

.. code-block:: text

   check_views_paths: vireo_rpu_scan_chains.txt: 0 references outside the views folder
   check_views_paths: vireo_rpu.gds: 6711909 records, 1145115 strings
   check_views_paths: model.sdc: 0 references outside the views folder
   CHECK_VIEWS_PATHS PASS
   check_views_lef: macro vireo_rpu 1917.12 x 1198.26 um, class BLOCK, routing layers Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2
   check_views_lef: 146 netlist ports, 148 pins (146 signal, supplies VDD VSS)
   check_views_lef: sides south 128 west 18 north 0 east 0
   check_views_lef: shapes by use and layer GROUND TopMetal1 25, POWER TopMetal1 25, SIGNAL Metal2 128, SIGNAL Metal3 18
   check_views_lef: obstructions on Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
   check_views_lef: south edge in the hub's order, sample_data[0] to report_ready west to east
   CHECK_VIEWS_LEF PASS
   check_views_sdc fast func: read vireo_rpu.sdc, clock clk of 8.333 ns
   check_views_sdc fast func: check_setup clean
   CHECK_VIEWS_SDC fast func PASS
   check_views_sdc fast shift: read vireo_rpu_shift.sdc, clock clk of 40.000 ns
   check_views_sdc fast shift: check_setup clean
   CHECK_VIEWS_SDC fast shift PASS
   check_views_lib slow: 289 arc sets, 144 ports with arcs from clk
   check_views_lib slow: 143 of 145 ports other than clk with arcs from clk (74 clock to output, 69 setup, 68 hold)
   check_views_lib slow: without arcs from clk: scan_en scan_mode, expected scan_en scan_mode
   CHECK_VIEWS_LIB slow PASS
   check_views_spef slow: 48073 nets in the netlist, 47767 instances
   check_views_spef slow: 80 unannotated drivers
   check_views_spef slow: 0 partially unannotated drivers
   check_views_spef slow: drivers without a load, by instance: u_fft.delay256.u_delay256_ram.u_macro 36, u_fft.delay64_words.u_delay128_ram.u_macro 8, u_power.g_spectrum.u_spectrum_ram.u_macro 36
   check_views_spef slow: unannotated drivers with a load: 0
   CHECK_VIEWS_SPEF slow PASS
   pin_table: doc/pin_table.rst matches the abstract (184 lines)
   PIN_TABLE PASS
   scan_order: 8076 flops on 8 chains written to /var/cache/vireo/flow-lib-views/vireo_rpu_scan_chains.txt
   SCAN_ORDER PASS

The slow corner of the SDC check and the fast corners of the model and SPEF
checks gave the same lines. The 80 drivers left unannotated are memory data
outputs that nothing reads, and the netlist has 80 nets more than the 47,993
that the extraction wrote. The pins, their sides, the arcs and the 80
unannotated drivers are as on the layout of commit a73d5f9.

Bad inputs
----------

These runs were made on changed copies of the views of commit a73d5f9
(``/var/cache/vireo/views-dev/views``, with the SPEF files from the kit's
maximum and minimum rules), and the names and counts in them belong to that
layout. The code of the checks has not changed since, as commit 7f78f35 is
the only one that touches the check scripts, and the runs were not repeated
on the current views.

Each check was run once on a changed copy of the views in a folder of its
own, with the other views linked in unchanged. Every run ended on FAIL with a
non-zero exit, and where a check runs a session per corner or mode, the
unchanged sessions passed. The first run of ``make views`` on that layout,
before ``doc/pin_table.rst`` was written, showed that the ``views`` target
itself fails when one check does.

.. code-block:: sh

   D=/var/cache/vireo/views-dev/flow G=/var/cache/vireo/views-dev/views B=/var/cache/vireo/views-dev/bad
   sed '/^current_design/a source /opt/signoff/sdc.tcl' $G/vireo_rpu.sdc > $B/paths/vireo_rpu.sdc
   sed 's/RECT  956.01 0 956.31 0.8 ;/RECT  1916.32 600.06 1917.12 600.36 ;/' $G/vireo_rpu.lef > $B/lef/vireo_rpu.lef
   cp /var/cache/vireo/clean-clone/build/views/vireo_rpu.sdc $B/sdc/vireo_rpu.sdc
   awk '$1=="*D_NET" {skip = ($2=="*20941")} !skip {print}' $G/vireo_rpu_fast.spef > $B/spef/vireo_rpu_fast.spef
   make check_views_paths BUILD=$D VIEWS=$B/paths FLOW_THREADS=2    # and _lef, _sdc, _lib, _spef on theirs
   python3 scripts/pin_table.py --check $B/table/pin_table.rst $G/vireo_rpu.lef

The Liberty copy is the slow model with the two ``timing()`` groups of
``sample_valid`` (its setup and hold) taken out. The SDC copy is the
functional view that ``make views`` wrote before this change. The SPEF copy
lacks the net ``_21659_``, which ``_53424_/Y`` drives. The pin table copy has
the ``x`` of ``clk`` changed from 956.160 to 956.640 um.

=====================  ========================================================================
Check                  Failing lines
=====================  ========================================================================
``check_views_paths``  ``vireo_rpu.sdc line 7 reads another file: source /opt/signoff/sdc.tcl``,
                       ``vireo_rpu.sdc line 7 names /opt/signoff/sdc.tcl``
``check_views_lef``    ``sides south 127 west 18 north 0 east 1``, ``pin clk on the east``,
                       ``south edge leaves the hub's order at position 60: rst_n report_data[0]
                       report_data[1] where clk rst_n report_data[0] is planned``
``check_views_sdc``    ``check_views_sdc fast func: vireo_rpu.sdc not read`` at line 382, the
                       first ``set_driving_cell``, since no library of that name is loaded
``check_views_lib``    ``check_views_lib slow: port sample_valid has no arc from clk``,
                       ``without arcs from clk: sample_valid scan_en scan_mode, expected
                       scan_en scan_mode``
``check_views_spef``   ``check_views_spef fast: 81 unannotated drivers``,
                       ``_53424_/Y has no parasitics and drives 1 load``
``check_pin_table``    ``line 85`` of the copy against the abstract,
                       ``pin_table.rst is stale, regenerate it from the views``
=====================  ========================================================================

Three checks were also run on inputs they cannot read, and each failed. The
LEF check stopped at a ``PROPERTY`` statement added to a pin (``unparsed line
14 in pin: PROPERTY side south ;``), the model check at a missing fast model
(``no model .../vireo_rpu_fast.lib``), and the SPEF check at a slow SPEF cut
after one million lines (a syntax error at line 1000001, then
``CHECK_VIEWS_SPEF slow FAIL``).

Pin table
---------

``scripts/pin_table.py`` reads the abstract and writes the name, edge, layer
and centre of every signal pin. The south edge is listed by ``x`` from west to
east, which the LEF check holds to the hub's order, and the west edge by
``y`` from south to north, the direction in which the integration notes list
the scan pins. A pin on the north or east edge would follow in the same way,
though the LEF check fails on it. A second table gives the stripes of VDD and
VSS. ``make views`` writes the table into the views folder.
``doc/pin_table.rst`` was written for the layout of commit a73d5f9 and matches
the abstract of the current layout as well. The pins of the two layouts are
the same, and their abstracts differ only in antenna figures, which the table
does not carry.

Model against flat timing
-------------------------

The slow model's clock-to-output arcs were compared by hand in OpenSTA with
flat timing of ``vireo_rpu.v`` on ``vireo_rpu_slow.spef`` and ``model.sdc``,
with a propagated clock. The model was timed in a wrapper with 20 fF on each
output and an ideal clock edge at ``clk``, and its late arcs were taken. The
model leaves out the 5% late derate of the constraints, and after taking it
off the flat figures the 132 arcs of the 64 ``report_data`` bits,
``report_valid`` and ``packet_ready`` (rise and fall) agree within 2 ps. The
model's arcs on these ports range from 2.867 ns to 3.977 ns. On the layout of
commit a73d5f9, with the kit's maximum rules, they ranged from 3.218 ns to
4.849 ns and agreed within 5 ps.

==================  ==========  ==========  ================
Port and edge       Model (ns)  Flat (ns)   Flat / 1.05 (ns)
==================  ==========  ==========  ================
report_data[0] r    2.967       3.115       2.967
report_data[1] f    2.977       3.126       2.977
report_valid r      3.847       4.039       3.847
packet_ready r      3.005       3.156       3.006
report_data[16] f   2.867       3.010       2.867
report_data[20] r   3.977       4.176       3.977
report_data[63] f   3.499       3.672       3.497
==================  ==========  ==========  ================

``report_data[16]`` falling and ``report_data[20]`` rising are the shortest
and the longest arc, and ``report_data[63]`` falling differs most from the
flat figure.

Release views
-------------

The release run (run record Release 1.0, commit e7ce2f6) wrote the views again
from its own layout, in which ``scan_en`` and ``scan_mode`` have a buffer
beside their pins, and all six checks passed there. Its abstract gives the two
pins largest antenna ratios of 9.9 and 8.8, where the layout above gave 196 and
75 (Vireo-RPU design review, CL-6). The other figures on this page were not
taken again from the release views.

Not checked
-----------

- No check compares the views' timing with the flow's. The agreement of the
  flat and the flow's slacks and the slow model's minimum period were found
  by hand, and a minimum period above the clock would fail no check.
- The comparison of model and flat timing, the flat slacks and the wire load
  totals were run by hand and are not among the checks. Only the slow
  model's clock-to-output arcs were compared with flat timing, not the fast
  model or the setup and hold arcs of the inputs.
- The bad-input runs were made on the views of commit a73d5f9 and were not
  repeated on the current views.
- The chain order file was not compared with a shift simulation of
  ``vireo_rpu.v``, and of the read-back checks only the path check reads it.
- The west edge of the abstract runs ``scan_mode``, ``scan_en``, then
  ``scan_in[0]``, ``scan_out[0]``, ``scan_in[1]`` and so on up to
  ``scan_out[7]`` from south to north, as the pin placement step places them.
  The integration notes (section Pin order, West edge) list ``scan_in[0]`` to
  ``scan_in[7]`` and then ``scan_out[0]`` to ``scan_out[7]``. The LEF check
  holds the west edge to its side only, so this difference is reported and
  not checked.
- The SPEF check takes the timer's annotation report, which walks the
  drivers, so a net with loads and no driver would not be seen.
- The path check looks for paths with a slash and for the include commands
  of each format. A bare file name used in some other way would pass, as the
  name ``scan_order.py`` in the header of the chain order file does.
- Scan shift has no model. The models cover the functional mode alone, so a
  top that times shift needs one written from ``vireo_rpu_shift.sdc``.
- The abstract was not tried in a top-level floorplan or router. Its
  obstructions cover the pin shapes on Metal2 and Metal3 as well, and whether
  a top router reaches the pins through them was not tried. The GDS copy was
  not compared with the abstract, and pin sizes and antenna figures were not
  checked.
- The netlist with fill cells was not run through LVS.
