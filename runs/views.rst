Hand-off views
==============

``make views`` writes the views of the routed block to ``build/views`` from the
routed database and GDS of ``build/flow``. ``flow/views.tcl`` runs three times:
once for the abstract, the netlists, the constraints and the parasitics, and
once for each timing model, with only that corner's libraries loaded. The
models read a copy of ``constraints/func.sdc`` without ``set_driving_cell``,
which ``scripts/views_sdc.py`` writes as ``build/views/model.sdc``, because a
driving cell on the clock port would be counted into every arc.

Views
-----

=============================  ===================================================
File                           Contents
=============================  ===================================================
``vireo_rpu.lef``              abstract, 146 signal pins and VDD, VSS
``vireo_rpu.v``                scan-inserted netlist without fill cells
``vireo_rpu_physical.v``       netlist with fill cells and supply connections
``vireo_rpu.sdc``              functional constraints as read on the routed block
``vireo_rpu_slow.spef``        parasitics from the kit's maximum rules
``vireo_rpu_fast.spef``        parasitics from the kit's minimum rules
``vireo_rpu_slow.lib``         timing model, 1.08 V and 125 C, maximum RC
``vireo_rpu_fast.lib``         timing model, 1.32 V and -40 C, minimum RC
``vireo_rpu.gds``              copy of the merged GDS
=============================  ===================================================

The platform's extraction rules hold one nominal model, which the flow times
both corners on. The SPEF files therefore take the kit's maximum and minimum
rule sets (``libs.tech/librelane/openrcx``), which lie beside the same nominal
file. These put the wire capacitance about 17% above and below the kit's nominal set
(median over the rule tables), so the slow views are slower than the flow's
own routed timing, and sign-off scales its nominal extraction by a smaller
amount.

The abstract has every layer from Metal1 to TopMetal1 obstructed over the
whole block. Signal pins are on Metal2 (south edge) and Metal3 (west edge), and
the supply pins are the 25 VDD and 25 VSS stripes on TopMetal1. Every pin carries
the antenna figures of its net.

Checks
------

All checks ran on the views written by ``make views`` from the routed database
of 05:01, with OpenROAD 26Q2 and OpenSTA 3.1.0, from scripts kept outside the
repository.

The abstract was read with the platform's technology LEF and each pin compared
with the ports of ``vireo_rpu.v``::

    lef: 146 netlist ports, 148 pins, sides south 128 west 18
    lef: shapes by use and layer {SIGNAL Metal2} 128 {SIGNAL Metal3} 18 {POWER TopMetal1} 25 {GROUND TopMetal1} 25
    lef: obstructions on Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
    lef: PASS

The same check failed as it should on a copy with the clk pin moved to the east
edge (``lef: pin clk on the east``).

Both models were read in OpenSTA and their arcs from ``clk`` listed. Of the 145
ports other than ``clk``, 143 have arcs from it at both corners (74 outputs with
clock-to-output arcs, 69 inputs with setup and 68 with hold, ``rst_n`` having no
hold check). ``scan_en`` and ``scan_mode`` have none, because the functional
constraints hold both at 0::

    lib slow: 146 ports, 144 with arcs from clk, without: scan_en scan_mode
    lib fast: 146 ports, 144 with arcs from clk, without: scan_en scan_mode

The parasitics were read onto ``vireo_rpu.v`` with the cell and memory
libraries of each corner. The 80 drivers left unannotated are memory data
outputs whose nets have no load, so every net with a load is annotated::

    spef slow: 48093 nets in the netlist
    Found 80 unannotated drivers.
    Found 0 partially unannotated drivers.
    spef slow: unannotated drivers with a load: 0

The fast corner gave the same lines. The slow model's clock-to-output arcs were
then compared with flat timing of the netlist on the slow SPEF and the same
constraints. The model's late arc at 0.020 pF and an ideal clock edge was set
against the flat arrival at each of the 64 ``report_data`` bits,
``report_valid`` and ``packet_ready``, rise and fall. The model leaves out the
5% late derate of the constraints, and after taking it off the flat figures the
132 arcs agree within 25 ps:

=================  ==========  ==========  ================
Port and edge      Model (ns)  Flat (ns)   Flat / 1.05 (ns)
=================  ==========  ==========  ================
report_data[0] r   3.323       3.497       3.330
report_data[1] f   3.211       3.378       3.217
report_valid r     4.430       4.658       4.436
packet_ready r     3.959       4.165       3.967
=================  ==========  ==========  ================

The model arcs range from 3.211 ns to 4.840 ns at the slow corner.

Not checked
-----------

- The flat timing above reads the kit's maximum rules, not the nominal
  extraction of the flow's final timing, so the arcs were not compared with
  the flow's own report, which lists no output paths.
- Scan shift has no model. The models cover the functional mode alone, so a
  top that times shift needs one written from ``constraints/shift.sdc``.
- The abstract was not tried in a top-level floorplan or router, and the GDS
  copy was not compared with the abstract.
- The netlist with fill cells was not run through LVS.
