Floorplan and scan check on bad inputs
======================================

``scripts/check_floorplan.tcl`` was run on two databases that break the
floorplan, to see that it fails.

The first was the placed database of the run before
``placement_supplies.rst``, whose added buffers had no supply connection. The
check gave ``MISS  2922 supply pins unconnected`` and ``CHECK FAIL``, exit 1.

The second was a copy of a placed database that passed the check at the time,
changed by a throw-away script
outside the repository: the window memory turned to MX, and the pin
``report_valid`` moved to the north edge. The check gave, exit 1::

    MISS  u_resampler.g_window.u_window_ram.u_macro in MX
    MISS  u_resampler.g_window.u_window_ram.u_macro faces no rows below its pins
    MISS  u_resampler.g_window.u_window_ram.u_macro and u_tracker.u_warp_ram.u_macro are -78.78 um apart
    MISS  110 cells within 4.0 um of a macro
    MISS  report_valid on the north edge, planned south
    MISS  1 pins on the wrong edge
    MISS  1 south pins out of order
    check: 64 checks, 8 missed
    CHECK FAIL

On the good database of the same run it passes all checks.

Spare cell islands
------------------

At the placed stage the check also holds the spare cell islands to the plan
that the spares stage writes into the build folder (``spares.csv``). It runs
on routed databases too, through ``CHECK_DB``, and on an ECO's database it
reads the base build's plan. It checks the island count against the bounds
in the settings, each island's mix of cells, the grid's pitch, the memory
halos and the scripted (FIRM) registers, the reach from every logic cell to
the centre of its nearest island, the spare flops' clock, reset, scan enable
and chain connections, and the ties of the unused gates. A logic cell is any
placed standard cell other than fill, decap, tie, antenna and spare cells.
The reach limit is 165 um, the planned 150 um and a margin of half an
island's width. Spares that an edit has used are listed by name and must still
lie within their island. The whole check takes about a second.

The first run of the check, on copies of the first layout with spare cells
(100 islands) and of ECO 2 routed on it, failed on every database with one
item::

    MISS  islands over scripted registers (5)
          spare_77 spreads over 16 scripted registers, such as u_resampler.table_word\[0\]$_DFF_P_
          spare_81 spreads over 6 scripted registers, such as u_fft.u_stage3.delay_q\[10\]\[0\]$_DFF_P_
          spare_86 spreads over the scripted register u_fft.u_stage1.read_q\[1\]$_DFF_P_
          spare_94 spreads over 8 scripted registers, such as u_resampler.table_word\[1\]$_DFF_P_
          spare_97 spreads over 7 scripted registers, such as u_fft.u_stage2.read_q\[0\]\[21\]$_DFF_P_

Islands 77, 86, 94 and 97 had been added for reach at spots outside the core
(x of -13.92 to -16.80 um, or y of 1212.81 um), because the spares stage bounded
its search for reach spots by the kept areas but not by the core. Legalization
moved them 44 to 132 um, into the rows of scripted read registers in the
channels between the west-edge memories. The check also treated every FIRM
cell (port and read registers too) as a keep-out, and tested each island's
bounding box, which later legalization had spread over the foot of a stage 3
delay column for island 81 without any of its cells entering the column.

Three changes followed. The spares stage keeps its reach spots inside the
core. Both the stage and the check take the memories with their halos and the
bit-slice columns as the keep-outs, which is what the floorplan asks of the
islands, and the stage tests an island's whole footprint against them rather
than its centre, so that an island fits in the 24 um left between the halos
of a 40 um memory channel. The check tests every spare cell, not the island's
box, against each halo and each column (the box of the FFT registers that
share a left edge).

On the next layout (98 islands, 80 on the grid and 18 for reach, the base
candidate of release 1.5) the check passed on the placed and routed databases:

================================  ============  ============
Item                              Placed        Routed
================================  ============  ============
Islands, planned 98               98            98
Spare cells                       1,372         1,372
Share of the placed logic cells   3.12%         2.94%
Share of their area               2.09%         1.98%
Grid islands, median spacing      80, 147.1 um  80, 147.4 um
Farthest logic cell               155.2 um      154.7 um
99th percentile of the reach      139.2 um      139.1 um
Spare flops on each tree          98            98
Spares used                       none          none
Result                            CHECK PASS    CHECK PASS
================================  ============  ============

The logic cells counted here leave out tie cells, fill, decap and antenna
cells, so the routed share rises over the placed share only through repair.
The spare cells by master, the same in each database:

====================  =====  =========
Cell                  Count  Area, um2
====================  =====  =========
sg13g2_inv_2            196     1422.5
sg13g2_nand2_1           98      711.3
sg13g2_nor2_1            98      711.3
sg13g2_and2_1            98      889.1
sg13g2_or2_1             98      889.1
sg13g2_a21oi_1           98      889.1
sg13g2_o21ai_1           98      889.1
sg13g2_mux2_1            98     1778.1
sg13g2_xor2_1            98     1422.5
sg13g2_sdfrbpq_1         98     6223.4
sg13g2_tielo            294     2133.7
Total                 1,372    17959.2
====================  =====  =========

Utilization of routed databases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The placed utilization counted the decap that is now added ahead of detailed
routing, so every routed database missed it. Decap is left out as fill is
(both have the spacer class). On the first layout with spare cells:

================  ===============  ======
Database          Before           After
================  ===============  ======
Placed            55.22%           55.22%
Routed            63.45%, missed   57.29%
ECO 2             63.45%, missed   57.29%
================  ===============  ======

On the base candidate the placed figure is 55.14% and the routed one 57.24%.

Faults
~~~~~~

``make check_spares_fault`` plants five faults in island 05 of a copy of a
good database (``$(BUILD)/10_repair.odb``, or the one that you name as
``SPARE_FAULT_DB``), runs the check on each copy and expects it to fail with
the fault's finding. The good database must pass first. On the base
candidate's placed database each fault gave its finding:

==============  =======================================  ==================================================
Fault           Change                                   Finding
==============  =======================================  ==================================================
flop_removed    ``spare_05_flop`` removed                ``spare_05 has no flop``
reset_tied      its RESET_B on a new high tie cell       ``spare_05_flop: RESET_B tied off by fault_reset_tie``
halo_entered    the island moved to 3.78 um below the    ``spare_05 lies in the halo``
                delay line memory
tie_removed     ``spare_05_tie1`` removed                ``spare_05_or2: A is open``, and 7 more inputs
used_moved      ``spare_05_nand2`` driving a new net,    ``spare_05_nand2 lies outside spare_05``
                moved 100 um east
==============  =======================================  ==================================================

Other checks caught some of them as well. With the flop removed chain 0
stopped after 751 flops, and with the island in the halo the keep-out check
found 14 cells within 8 um of a macro and ``input19`` lay 209.1 um from the
nearest island. A build folder without ``spares.csv`` gave
``MISS  no island plan at ...`` and CHECK FAIL.

What is not checked
~~~~~~~~~~~~~~~~~~~

* The plan keeps no cell's place, so a used spare is held to the box of its
  island's unused cells grown by 15 um. A move within that box passes, and
  the ECO's database is not compared with the base's.
* How far each island's centre lies from its planned spot is reported, not
  checked (1.4 to 16.2 um on the base candidate).
* Islands lying on each other are not found.
* The reach is measured to an island's centre, which for an island that
  legalization spreads can lie some way from its cells.
