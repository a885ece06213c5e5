===============================
Vireo-RPU integration notes
===============================

Vireo-RPU is one flat block of 1,917.12 x 1,198.26 um that abuts the lidar
data hub on its south edge, with the analog front end to the north. Every
functional pin is on the south edge and the scan pins are on the west edge.
No pin is on the north or east edge. The block runs on one clock, ``clk``, at
144 MHz or 120 MHz in operation, by speed grade, and at 25 MHz in scan shift,
and holds five SRAM macros. The port list and budgets are given in the
Vireo-RPU interface.

These notes describe release 1.4, the 144 MHz speed grade of release 1.3 (see
Release 1.4). Release 1.3 is built from RTL that carries the peak overflow
flags of the status word, and its pins, abstract and pin table are those of
releases 1.0 and 1.1. Release 1.4 keeps its pins and pin table. The figures
given here come from the sign-off run of release 1.0 (run record Release 1.0),
unless a section names another release. Release 1.3's own figures are in its
run record. Release 1.7 adds a second block, the 512-point derivative
``vireo_rpu_p512``, with its own outline, pin table and supply stripes, which
the section The 512-point derivative describes.

Pin order
=========

South edge
----------

The pins follow the hub's order from west to east, each bus with its least
significant bit first. ``clk`` and ``rst_n`` sit at the middle of the edge.
Every south pin is on Metal2.

.. list-table::
   :header-rows: 1
   :widths: 10 50 12 28

   * - Group
     - Pins, west to east
     - Count
     - Direction
   * - 1
     - ``sample_data[0]`` to ``sample_data[23]``
     - 24
     - in
   * - 2
     - ``sample_valid``, ``sample_sweep``
     - 2
     - in
   * - 3
     - ``packet_data[0]`` to ``packet_data[31]``
     - 32
     - in
   * - 4
     - ``packet_valid``, ``packet_ready``
     - 2
     - in, out
   * - 5
     - ``clk``, ``rst_n``
     - 2
     - in
   * - 6
     - ``report_data[0]`` to ``report_data[63]``
     - 64
     - out
   * - 7
     - ``report_valid``, ``report_ready``
     - 2
     - out, in

The south edge holds 128 pins. West of ``clk`` lie 60 of them and east of
``rst_n`` 66, so the pitch east of the middle is slightly finer than west of
it.

West edge
---------

The scan pins run from south to north in the order below, on Metal3. Each
chain's input and output pins are neighbours.

.. list-table::
   :header-rows: 1
   :widths: 10 50 12 28

   * - Group
     - Pins, south to north
     - Count
     - Direction
   * - 1
     - ``scan_mode``
     - 1
     - in
   * - 2
     - ``scan_en``
     - 1
     - in
   * - 3
     - ``scan_in[k]``, ``scan_out[k]`` for k = 0 to 7
     - 16
     - in, out in turn

Pin positions
-------------

Every pin keeps the centre, layer and size it had in release 1.0 (commit
e7ce2f6), although the memories and units inside the block have moved since.
The pin step of the flow reads these from ``flow/pin_positions.csv``, which
``scripts/pin_positions.py`` generated from the routed layout of release 1.0,
and places each port exactly there. It stops if a port has no row, a row
names no port, or a pin lands anywhere else. Before, the pin step spread the
scan pins below the lowest memory on the west edge, so moving that memory
would have moved them (Vireo-RPU design review, finding RS-2).

You can compare the pins of any placed or routed layout with the same table
by running ``scripts/check_pins.py`` on its DEF. On the placed and the routed
release 1.1 layout all 146 pins matched their rows. The abstract view handed
over with the block carries the positions, and the Vireo-RPU pin table is
generated from that abstract and lists the layer and position of every pin.

Supply
======

Block stripes
-------------

The block's supply pins are its 50 TopMetal1 stripes, 25 on VDD and 25 on
VSS. Each stripe is 6 um wide and runs north to south over the height of the
core, from about 7 um to 1,191 um above the south edge. The stripes alternate
every 37.8 um, starting with VSS at the west and ending with VDD at the east,
so each net has a stripe every 75.6 um (20 rows).

VSS also has five short TopMetal1 pieces, 6 um wide and 14 to 17 um long, at
x 725.78 to 731.78 um and y 1,110.7 to 1,187.6 um. The grid adds them in the
40 um channel between the two delay-line memories, where no stripe of the
regular pitch feeds the rows, and the abstract lists them with the pin, which
is why the Vireo-RPU pin table counts 30 VSS shapes. You need not connect to
them.

.. list-table::
   :header-rows: 1
   :widths: 20 30 25 25

   * - Net
     - Stripe centres (um from the west edge)
     - Westmost
     - Eastmost
   * - VSS
     - 25.68 + 75.6 n, n = 0 to 24
     - 25.68
     - 1,840.08
   * - VDD
     - 63.48 + 75.6 n, n = 0 to 24
     - 63.48
     - 1,877.88

Metal1 rails follow the rows, and Metal5 stripes run east to west across the
block and over the memories, where they meet the memories' supply pins.
Signals use Metal1 to Metal5 only. The block uses no TopMetal2, which belongs
to the chip.

Chip straps
-----------

The chip feeds the block through its TopMetal2 straps, which run east to west
across the block, VDD and VSS alternating, one strap every 90 um, so each net
has a strap every 180 um. Each strap is 10 um wide and must connect to every
stripe of its net that it crosses.

The static drop analysis assumed the lowest strap to be VDD, centred 45 um
above the south edge. With the block's height of 1,198.26 um, 13 straps then
cross it:

* VDD at 45, 225, 405, 585, 765, 945 and 1,125 um, 7 straps fed at 25
  stripes each, 175 feed points
* VSS at 135, 315, 495, 675, 855 and 1,035 um, 6 straps fed at 25 stripes
  each, 150 feed points

Static drop
-----------

The analysis feeds each net only at these crossings, taken as ideal
supplies. The chip's straps, their vias to TopMetal1 and the bumps are not
modelled, and the chip carries that share. The block's budget is 3% of the
supply on each rail, 32.4 mV at the slow corner (Vireo-RPU specification,
section Power grid).

.. list-table::
   :header-rows: 1
   :widths: 16 20 22 42

   * - Rail
     - Drop (mV)
     - Share of 1.2 V
     - Worst point
   * - VDD
     - 0.443
     - 0.037%
     - clock root buffer ``clkbuf_0_clk``, (807.12, 11.85) um
   * - VSS
     - 0.621
     - 0.052%
     - clock root buffer ``clkbuf_0_clk``, (807.12, 14.73) um

These are the drops of the release 1.0 sign-off run, at its functional
workload power of 23.8 mW at the typical corner (1.2 V, 25 C).

Power at 144 MHz
----------------

The block's workload power is bounded at 27.0 mW at 144 MHz and 22.5 mW at
120 MHz since release 1.6. The sign-off runs of release 1.6 report the
workload power and the static drop at both periods, with configuration
``vireo_rpu_f144`` at 6.944 ns and ``vireo_rpu`` at 8.333 ns, on the base and
on ECO 2's database alike (run record Release 1.6). Size the chip's supply for
the grade you integrate.

.. list-table::
   :header-rows: 1
   :widths: 16 16 28 20 20

   * - Grade
     - Power
     - Internal, switching, leakage
     - Drop, VDD
     - Drop, VSS
   * - 144 MHz
     - 26.41 mW
     - 19.07, 7.31, 0.032 mW
     - 0.766 mV (0.064%)
     - 0.424 mV (0.035%)
   * - 120 MHz
     - 22.02 mW
     - 15.89, 6.10, 0.032 mW
     - 0.639 mV (0.053%)
     - 0.353 mV (0.029%)

Release 1.5 drew 30.07 and 25.07 mW, and release 1.4 28.24 and 23.54 mW.
Power is the workload run at the typical corner (1.2 V, 25 C). The VDD drop
peaks at the clock leaf buffer ``clkbuf_leaf_1__00506_`` near (549, 540) um
and the VSS drop at ``clkbuf_leaf_21_clk`` near (1875, 839) um.

Running the drop with your straps
---------------------------------

If your straps lie elsewhere, run the drop again with your feed points. The
points are the ``sources.VDD`` and ``sources.VSS`` entries of the ``[power]``
section of ``signoff/vireo_rpu_block.toml``, which the configurations of both
grades include. Each point is written as
``["TopMetal1", x, y]`` in um, where x is the centre of a stripe of the net
and y the centre of a strap of the same net that crosses it. Leave the
section's ``mode = "func"`` as it is, which takes the power in the functional
mode. The section names no ``corner``, so the power and drop are taken at the
typical corner, as in the run above.

For evenly spaced straps with VDD lowest, ``scripts/power_sources.py`` writes
both lists from the routed DEF. ``--first`` is the centre of the lowest
strap and ``--pitch`` the spacing between neighbouring straps:

.. code-block:: text

   python3 scripts/power_sources.py build/flow/route/vireo_rpu.def \
       --height 1198.26 --first 45 --pitch 90

It prints the two entries, which replace those in the file, and reports the
number of points on each net. With the values above it gives the present
lists. For any other arrangement write the points by hand, one for each
crossing. Then run the drop check alone:

.. code-block:: text

   signoff run signoff/vireo_rpu_f144.toml --only ir --out <folder>

This runs the 144 MHz grade, and ``signoff/vireo_rpu.toml`` in its place runs
the 120 MHz grade. The check runs the workload first for the power it needs.
It prints one line for each rail (``drop/VDD`` and ``drop/VSS``) with the drop
in percent and mV and the worst cell, and ends with ``SIGNOFF PARTIAL``
because the other checks were left out. ``<folder>/report.json`` holds the
figures ``ir_drop_pct`` and ``ir_drop_mv``, and
``<folder>/ir/VDD.voltage.csv`` and ``VSS.voltage.csv`` the voltage at every
segment and pin.

Clock and reset
===============

``clk`` enters at the middle of the south edge, and the block's clock tree
starts at that pin. The block has no other clock. You drive it in operation
at the clock of the grade you integrate, and at 25 MHz in scan shift in
either grade. One layout is signed off at both periods, so the same views
serve a 144 MHz and a 120 MHz top, and only the functional constraints
differ.

.. list-table::
   :header-rows: 1
   :widths: 18 18 16 48

   * - Grade
     - Period in operation
     - Sweep
     - Constraints for your top
   * - 144 MHz
     - 6.944 ns
     - 60 kHz
     - ``vireo_rpu_f144.sdc`` in operation, ``vireo_rpu_shift.sdc`` in
       scan shift
   * - 120 MHz
     - 8.333 ns
     - 50 kHz
     - ``vireo_rpu.sdc`` in operation, ``vireo_rpu_shift.sdc`` in scan
       shift

The two functional files differ only in the period and in the one-cycle
bounds of the scan ports derived from it. The port budgets and the 2.8 ns
bound on the ``rst_n`` wire are the same in both.

The release 1.1 sign-off run gives the insertion delay from the ``clk`` pin to the
clock pins of the 8,076 registers below. The skew is the spread between the
earliest and the latest of them. Shift mode gives the same figures within
1 ps.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Corner
     - Mean (ns)
     - Earliest (ns)
     - Latest (ns)
     - Skew (ns)
   * - Slow, 1.08 V, 125 C, maximum RC
     - 1.955
     - 1.854
     - 2.027
     - 0.174
   * - Fast, 1.32 V, -40 C, minimum RC
     - 0.887
     - 0.838
     - 0.933
     - 0.095

The port budgets of the Vireo-RPU interface count from the mean arrival. In
the same run the port registers lie within 0.069 ns of the mean at the slow
corner and 0.041 ns at the fast corner. The timing models of the hand-off
views include the insertion delay in their arcs.

``rst_n`` enters beside ``clk``. You may assert it at any time, with no
timing relation to ``clk``, because the block synchronizes both its
assertion and its release. The synchronizer samples ``rst_n`` on clock edges
only, so ``clk`` must run while ``rst_n`` is low. Hold it low for at least
4 cycles of ``clk`` (Vireo-RPU specification, section Reset). The test modes
below set ``rst_n`` differently.

Transition limit
================

From release 1.8 every net of the block, in both sizes and in operation and
scan shift alike, is held to a maximum transition of 0.7 ns at the slow corner
(1.08 V, 125 C), and the memories' inputs to their own 0.595 ns (Vireo-RPU
specification, section Transition limit). A port's net is shared with your
top, so the limit applies to your wire at each pin as well.

Your driver at every input pin, ``clk``, ``rst_n``, ``scan_en`` and
``scan_mode`` included, must give an edge of at most 0.7 ns there at the slow
corner. The block was signed off with an ``sg13g2_buf_4`` driving each input,
and every input pin drives one buffer near it (see Antennas), so a driver as
strong as ``sg13g2_buf_4`` keeps the timing as signed off. A slower edge within
the limit is allowed, but its extra delay comes out of the input's budget in
the Vireo-RPU interface. On ``clk`` it delays the whole tree, from whose mean
arrival the port budgets count.

Each output is driven by an ``sg13g2_buf_4`` of the block and was signed off
into 20 fF. That buffer reaches 0.7 ns at about 0.43 pF, so your wire and
loads on an output must stay below that, less the margin that your own repair
keeps. A load above 20 fF adds delay to the output's budget, and your timer
takes that delay from the views at your real load.

The hand-off Liberty views carry the limit at every pin, as ``max_transition``
in both corners' views: 0.7 ns on each output, and on each input a figure
just under it that the model writer derived (0.691 to 0.700 ns in the release
1.8 views of both sizes). Each output's transition is given as a
table against its load, and each input's setup and hold against its
transition. The views' constraint files set the same limit on the block with
``set_max_transition``. Case analysis holds ``scan_en`` and
``scan_mode`` constant in the views' constraints, so your timer does not check
those two nets, and your test logic must keep their edges within the limit on
its own.

Front end
=========

The block takes a sweep of 2,400 samples, the 60 kHz sweep at 144 MHz and the
50 kHz sweep at 120 MHz, with half sweeps of 1,200 samples (8.33 us at 144
MHz, 10 us at 120 MHz). The 144 MHz grade cannot take the 50 kHz sweep. The
block resolves beat tones of up to 127 cycles per half sweep, bins 1 to 126 as
peaks. That is a maximum beat frequency of 15.2 MHz at 144 MHz and 12.7 MHz at
120 MHz, averaged over the half sweep, and the anti-alias filter of the front
end is set from it. A tone of 128 cycles per half sweep or more is not
rejected by the block. It folds back to bin 256 - k with the sign of its
Doppler reversed and is reported as a valid target at the wrong range.

With the resonant sweep the beat frequency of a target is not constant. The
optical frequency moves fastest at mid sweep, at pi/2 times its average rate,
so the tone of bin 127 reaches 127 * (pi/2) / 10 us = 19.9 MHz there at
120 MHz, and 23.9 MHz at 144 MHz, and falls toward 0 at the turnarounds. A
filter corner at the averaged figure therefore also weakens the highest bins
near mid sweep, where the window weights the record most.

Reset rule for the sequencer
============================

The packet stream has no start marker, so the block cannot resume a packet
that a reset cut. After every reset of the block, the sequencer restarts its
packet stream with a new packet, beginning with a header, once
``packet_ready`` is high. A reset keeps the warp and window tables and
returns the registers to their reset values, so the sequencer writes
``REF_PHASE`` again (it resets to 0), and ``LOOP``, ``THRESHOLD`` and
``PAIR_WINDOW`` if it uses other values, and then sets ``CONTROL.run``.

Scan test
=========

Test pins
---------

The block has full scan in eight chains. ``scan_mode``, ``scan_en`` and
``rst_n`` set the mode as below.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Pin
     - Operation
     - Scan shift
     - Scan capture
   * - ``scan_mode``
     - 0
     - 1
     - 1
   * - ``scan_en``
     - 0
     - 1
     - 0
   * - ``rst_n``
     - functional reset
     - 1
     - 1
   * - ``clk``
     - 144 or 120 MHz, by grade
     - 25 MHz
     - capture pulses
   * - other inputs
     - functional
     - held steady
     - from the pattern

``scan_mode`` selects ``rst_n`` itself as the internal reset, past the
synchronizer, so a capture never resets the block, and it holds every SRAM
disabled. ``scan_en`` opens every clock gate through its test enable during
shift. In operation ``scan_in`` is ignored but must not float, and
``scan_out`` can be left open. The tester ignores the functional outputs
during shift.

The constraints of the views time operation and shift. No set times a
capture cycle with ``scan_mode`` high and ``scan_en`` low. Both pins are
static then, so the paths a capture uses are the functional ones, but this
was not timed.

Chains
------

The chains are stitched by location after global placement. In the routed
netlist of release 1.5 they hold 8,178 flops, the 98 spare flops included,
1,022 or 1,023 in each chain from ``scan_in[k]`` to ``scan_out[k]``. Release
1.3 had 8,080, 1,010 in each chain, and release 1.1 8,076.

At the 25 MHz shift clock a full load of 1,023 cycles takes 40.9 us. The
shift budgets of the scan pins are given in the Vireo-RPU interface.

The order of every chain is in ``vireo_rpu_scan_chains.txt``, which
``scripts/scan_order.py`` writes from the routed netlist. After three comment
lines, the line ``chains 8`` gives the count. Each chain then starts with a
line such as ``chain 0 scan_in[0] scan_out[0] length 1009``, followed by one
line for each flop in shift order from ``scan_in`` to ``scan_out``, with its
position (0 next to ``scan_in``) and its instance name. A flop that holds the
complement of the bit that ``scan_in`` gave it is marked ``inverted``, and a
chain whose ``scan_out`` gives the complement has ``output inverted`` on its
header line. In the routed netlist of release 1.3 no flop or chain is
inverted.

Release 1.3 adds four flops to release 1.1's, ``u_peak.u_list.overflow``,
``u_pair.held_overflow`` and ``u_power.empty_count[1:0]``, and its chains are
stitched anew. Take the chain order from the chain file of the views you
integrate, and make the test patterns from it.

Memories in test
----------------

In capture the memories are disabled and their read data is undefined. The
registers that capture the read data of the five SRAMs (both FFT delay
lines, the window, the warp table and the spectrum) hold their contents in
every cycle with ``scan_mode`` high and ``scan_en`` low, through a clock gate
of their own (Vireo-RPU specification, section Scan mode). A capture
therefore loads no unknown value into any flop.

For ATPG you model each memory as a black box whose outputs are unknown. The
read-data registers keep their shifted value through capture and are
observed as usual. Nothing is captured through a memory, so the logic that
drives the memories' address, data and enable pins is observed only where it
also reaches a flop, and its other faults are untestable by scan. The memory
arrays are not tested either, because their BIST ports are tied off inside
the block.

Memory pins
===========

Each macro sits behind a wrapper, and every test and control pin is tied
inside the block. None of them is a block pin.

.. list-table::
   :header-rows: 1
   :widths: 40 36 24

   * - Instance
     - Macro
     - Ports in use
   * - ``u_fft.delay256.u_delay256_ram.u_macro``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - A writes, B reads
   * - ``u_fft.delay64_words.u_delay128_ram.u_macro``
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - A
   * - ``u_resampler.g_window.u_window_ram.u_macro``
     - ``RM_IHPSG13_1P_256x16_c2_bm_bist``
     - A
   * - ``u_tracker.u_warp_ram.u_macro``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - A
   * - ``u_power.g_spectrum.u_spectrum_ram.u_macro``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - A writes, B reads

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Pins
     - Tied to
   * - ``A_BIST_EN``, ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``,
       ``A_BIST_REN``, and the same on port B
     - 0, so BIST is never selected
   * - ``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM``, and the same on
       port B
     - all zeros
   * - ``A_DLY``, ``B_DLY``
     - 1, as the kit's macro datasheet requires
   * - ``A_BM``, ``B_BM``
     - all ones, every bit written
   * - ``A_REN`` of the two-port macros, and ``A_DOUT`` there
     - 0, and left open
   * - ``B_WEN``, ``B_DIN`` of the two-port macros
     - 0 and all zeros

The enable, write and read pins (``MEN``, ``WEN``, ``REN``) are forced low
while the memory hold is asserted, from one cycle before the internal reset
until its release, and whenever ``scan_mode`` is high.

Antennas
========

Every signal pin of the abstract carries the antenna figures of its net
inside the block, so your router can check the net with your own wire on it.
The supply pins carry none.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Entry
     - Gives
   * - ``ANTENNAPARTIALMETALAREA``, ``ANTENNAPARTIALMETALSIDEAREA``
     - metal area and side area on each layer joined to the pin
   * - ``ANTENNAPARTIALCUTAREA``
     - via cut area on each cut layer joined to the pin
   * - ``ANTENNAGATEAREA`` (inputs)
     - gate area the net reaches, by the layer that joins it
   * - ``ANTENNAMODEL OXIDE1`` (inputs)
     - the oxide the ratios refer to
   * - ``ANTENNAMAXAREACAR``, ``ANTENNAMAXSIDEAREACAR``,
       ``ANTENNAMAXCUTCAR`` (inputs)
     - largest cumulative ratios already reached inside the block
   * - ``ANTENNADIFFAREA`` (outputs)
     - diffusion area of the output driver

The flow puts a buffer of its own on every port that switches (placement
repair, ``buffer_ports``), so an output is driven by one buffer and most
inputs reach one buffer or, where hold repair needed it, one delay buffer
near the pin. The port buffering leaves out the two test inputs, which the
constraints hold constant, so the flow gives ``scan_en`` and ``scan_mode``
one buffer each beside the pin (``sg13g2_buf_4``). ``clk`` drives the root
buffer of the clock tree, placed about 150 um west of the pin.

The router repairs antennas after global routing and again after detailed
routing, with diode cells (``sg13g2_antennanp``) and a 30% ratio margin. The
release 1.0 sign-off run found no net of the block alone breaking an antenna
rule of the kit's technology LEF.

In the abstract of the release 1.0 views, the largest cumulative area ratio
that an input reaches inside the block is 22.7 (``sample_data[5]``), against
the kit's limit of 200. ``clk`` reaches 20.5, ``scan_en`` 9.9 and
``scan_mode`` 8.8, so your wire to each pin has most of the limit left. Before
the test inputs had their buffers, ``scan_en`` reached 196 through about 1 mm
of wire inside the block (Vireo-RPU design review, CL-6).

Metal fill
==========

The block carries no metal fill. The gaps in its rows hold filler cells, no
fill shapes were added on any metal layer, and its DRC ran without the kit's
density rules. Your fill and density check must cover
the block's area on every layer. Run them on the merged GDS, with the
block's layout in it, because the abstract obstructs Metal1 to TopMetal1
over the whole block and a fill step that reads the abstract would leave the
block empty.

Hand-off views
==============

The views are written from the routed database and GDS of the block. Release
1.4 hands over one set for both grades. Release 1.5 hands over the views of
the ECO 2 database, which is its base layout with ECO 2 made in metal alone.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Contents
   * - ``vireo_rpu.lef``
     - abstract with 146 signal pins and the VDD and VSS stripes, every
       layer from Metal1 to TopMetal1 obstructed
   * - ``vireo_rpu.v``
     - scan-inserted netlist without filler cells
   * - ``vireo_rpu_physical.v``
     - netlist with filler cells and supply connections
   * - ``vireo_rpu.sdc``
     - functional constraints at 8.333 ns as read on the routed block, for
       a 120 MHz top
   * - ``vireo_rpu_f144.sdc``
     - the same at 6.944 ns, for a 144 MHz top
   * - ``vireo_rpu_shift.sdc``
     - scan shift constraints as read on the routed block
   * - ``vireo_rpu_slow.spef``
     - parasitics extracted as sign-off does, capacitance scaled by 1.12
   * - ``vireo_rpu_fast.spef``
     - the same extraction, capacitance scaled by 0.88
   * - ``vireo_rpu_slow.lib``
     - timing model, 1.08 V and 125 C, on the slow parasitics
   * - ``vireo_rpu_fast.lib``
     - timing model, 1.32 V and -40 C, on the fast parasitics
   * - ``vireo_rpu.gds``
     - merged GDS
   * - ``vireo_rpu_scan_chains.txt``
     - scan chain order
   * - ``pin_table.rst``
     - the Vireo-RPU pin table, unchanged

The timing models cover operation only. One set serves both grades, because
their arcs do not depend on the period. They are written from the 6.944 ns
constraints without driving cells. A top that times scan shift uses the
netlist with ``vireo_rpu_shift.sdc`` and the parasitics.

Release 1.2
===========

Release 1.2 added the peak overflow flags to release 1.1 as an ECO (ECO 1) on
its routed database. It kept release 1.1's outline, pins, abstract, pin table
and supply stripes, and placed the two new flops in chains 0 and 2, which
became one flop longer. Release 1.1 reads 0 in status word bits 47 and 46.
Release 1.3 has the same flags in its RTL and is laid out again, so its views
and test patterns replace those of release 1.2.

Release 1.4
===========

Release 1.4 is a speed grade of release 1.3's function on the same outline
and pins. One layout is built at 6.944 ns and signed off at 144 MHz and at
120 MHz, so its views replace those of release 1.3 for either grade. The
handshakes, the latencies in cycles and the pin table are those of release
1.3. Take the chain order from the chain file of the release 1.4 views, and
make the test patterns from it.

Release 1.5
===========

Release 1.5 lays release 1.4's RTL out again with spare cells and decap, and
then makes ECO 2 (``STATUS`` bit 2, ``read_bank``) on that base in metal
alone. The ECO's database is the one handed over, with its own views. The
outline, pins, pin table, memory positions and supply stripes are those of
release 1.4. The chains are 12 or 13 flops longer, so take the chain order from
the chain file of the release 1.5 views and make the test patterns from it.

Spare cells
-----------

In release 1.6 the block carries 96 islands of spare cells: 80 on a 150 um
grid over the standard-cell area and 16 more in the channels beside the
memories (18 in release 1.5), so that
every logic cell lies within about 150 um of routed wire of an island. Each
island holds two inverters, NAND2, NOR2, AND2, OR2, AOI21, OAI21, MUX2, XOR2,
a scan flop with reset and three tie-low cells. The spare flops are clocked
through 12 spare clock gates, each with its own tie-low and tie-high. The picture by unit in
``runs/`` frames each island, and ``spares.csv`` in the build folder lists
their planned centres.

To make a fix in metal alone:

#. Find the nets that the fix reads by their function over the registers
   that feed them, never by the numbers that synthesis gives them, because
   these change whenever the RTL is synthesized again.
   ``flow/eco2_query.tcl`` does this for ECO 2 and stops if no net or more
   than one net has the function.
#. Pick the spares in the islands nearest the nets that the fix reads, and
   connect their inputs and outputs in the routed database. Each input taken
   from a tie net leaves that tie net with one pin less.
#. Use a pair of spare inverters as a repeater on a wire longer than about
   500 um. No buffer can be added.
#. Use a spare flop as a register. It is already on the reset tree and a scan
   chain, with only its D input tied, so connect D and Q, and open its spare
   clock gate as described below.
#. Route only the nets whose pins changed, the tie nets included, on Metal1 to
   Metal4, with every other net held. ``flow/eco2_route.tcl`` does this for
   ECO 2. Metal5, TopVia1 and TopMetal1 keep their masks, and an antenna is
   mended by a change of layer, never by a diode.

The spare flops stand still in operation, because each takes its clock
through a spare clock gate (``spare_gate_NN``) whose ``GATE`` pin is tied low.
One gate serves a group of up to eight neighbouring islands, and
``spare_gates.csv`` in the build folder gives each gate's place and islands.
To open the gate of the flop that you use:

#. Disconnect ``GATE`` of ``spare_gate_NN`` from ``spare_gate_NN_low``, the
   net of its tie-low ``spare_gate_NN_tielo``.
#. Connect it to ``spare_gate_NN_high``, the net of the tie-high
   ``spare_gate_NN_tiehi`` that stands beside the gate. Route both nets again
   with the ECO's other nets. The tie-low then drives no pin and stays in
   place.

The gated branch under each gate is already built and balanced with the rest
of the clock tree, and the constraints of both modes time every spare gate open,
so the sign-off of the base has already timed the branch that you open. Note
that an open gate clocks every flop of its group. The unused ones keep their
tied D inputs and add about 6 uW each at 144 MHz to the power. In scan shift,
``scan_en`` opens every gate through ``SCE``, so the chains are unchanged by
the ECO.

``make spare_clock`` reports each spare flop's clock arrival against the
registers' mean at both corners, and the scan shift setup and hold into and
out of every spare flop, on the routed database and its extracted wires. Give
another database as ``SPARE_CLOCK_DB`` and its SPEF prefix as
``SPARE_CLOCK_SPEF`` (``PREFIX_slow.spef`` and ``PREFIX_fast.spef``). The
report fails where a spare flop's clock arrives more than 0.15 ns from the
mean or a shift path has negative slack.

After ECO 2 of release 1.6, ``spare_40`` (inverter, NAND2, NOR2, OR2) and
``spare_20`` (inverter) are used (in release 1.5, ``spare_19`` and
``spare_41``). The floorplan and scan check reports the spares that a
database uses.

Decap
-----

About 860 pF of decap (``sg13g2_decap_8`` and ``sg13g2_decap_4``) fills part
of the row gaps, placed before detailed routing in the order of each tile's
charge. The specification derives it from the workload's charge a cycle (in
release 1.5, 1,059 pF placed by the static drop). Its leakage is in the power
figures.

Release 1.6
===========

Release 1.6 has release 1.5's function at the ports, cycle for cycle, on the
same outline, pins, pin table, memory positions, port registers, bit slices,
reset tree, chains and supply stripes, with less power. Its views replace
those of release 1.5 for either grade, and ECO 2's database is again the one
handed over, with its own views.

* The delay lines of FFT stages 3 to 5 clock four words a step in place of
  the whole line, and the spare flops stand still behind 12 spare clock
  gates (specification, Register delay lines and Spare clock gates). Size the
  chip's supply from the power table above, which gives release 1.6's
  figures.
* The block holds 96 islands of spare cells, two fewer than release 1.5, and
  every logic cell lies within about 150 um of one. ECO 2 uses the spares
  named above.
* The chains hold 8,185 flops, seven of 1,023 and one of 1,024, and their
  order changes with the new placement, so take the chain order from the
  chain file of the release 1.6 views and make the test patterns from it.

Release 1.7
===========

Release 1.7 carries ``STATUS`` bit 2 (``read_bank``) in the RTL, where
releases 1.5 and 1.6 added it in metal as ECO 2. The base keeps release 1.6's
outline, pins, pin table, memory positions, port registers, reset tree,
chains, supply stripes and straps, and its views replace those of release
1.6 and of ECO 2 for either grade.

* Size the chip's supply from the table below, from the sign-off runs of the
  release (run record Release 1.7).
* The ring columns of FFT stages 3 to 5 are placed in a new order, so the
  chain order changes. Take it from the chain file of the release 1.7 views.
* The spare islands and the spare clock gates stay, and a change in metal
  opens a gate as the section Spare cells describes.

.. list-table::
   :header-rows: 1
   :widths: 16 16 28 40

   * - Grade
     - Power
     - Internal, switching, leakage
     - Worst static drop
   * - 144 MHz
     - 26.27 mW
     - 18.97, 7.26, 0.032 mW
     - 0.601 mV (0.050%)
   * - 120 MHz
     - 21.90 mW
     - 15.81, 6.05, 0.032 mW
     - 0.501 mV (0.042%)

The 512-point derivative
========================

``vireo_rpu_p512`` is the same function at a record length of 512 points,
with the base's ports, clock, modes, reset and scan pins. It runs at 120 MHz
(8.333 ns) only. Its block is 2,092.80 x 1,307.88 um (core 2,077.44 x
1,292.76 um), which the specification derives in its section Derivative
outline. The interface page gives what differs in function.

Pins
----

The pins follow the base's order, all functional pins on the south edge on
Metal2 and the eight scan inputs, eight scan outputs, ``scan_en`` and
``scan_mode`` on the west edge. The flow spreads them along the derivative's
outline, each stream group under its port registers, with ``clk`` at
1,044.00 um and ``rst_n`` at 1,048.80 um from the west edge. The Vireo-RPU
(vireo_rpu_p512) pin table, which the views check
compares with the abstract, lists every pin.

Memories
--------

Every macro is in R0 with its pins on its south side, and none touches the
south edge.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Instance
     - Macro
     - Origin (um)
   * - ``u_fft.delay256.u_delay256_ram.u_macro``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 7.68, 1,163.35
   * - ``u_fft.delay64_words.u_delay128_ram.u_macro``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 750.51, 1,235.96
   * - ``u_resampler.g_window.u_window_ram.u_macro``
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - 7.68, 1,004.57
   * - ``u_tracker.u_warp_ram.u_macro``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 7.68, 773.23
   * - ``u_power.g_spectrum.u_spectrum_ram.u_macro``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 1,399.63, 337.56

The test and control pins are tied as in the base (section Memory pins).

Supply and straps
-----------------

The supply pins are TopMetal1 stripes, 6 um wide, over the height of the
core, at the base's pitch: VSS at 25.68 + 75.6 n um (n = 0 to 27, 28
stripes) and VDD at 63.48 + 75.6 n um (n = 0 to 26, 27 stripes). Metal5
stripes run east to west over the memories as in the base. The chip's
TopMetal2 straps, one every 90 um with VDD lowest at 45 um, cross the block
14 times: VDD at 45 to 1,125 um (7 straps, 189 feed points) and VSS at 135 to
1,215 um (7 straps, 196 feed points). The static drop below is fed only at
these crossings.

.. list-table::
   :header-rows: 1
   :widths: 16 16 28 40

   * - Grade
     - Power
     - Internal, switching, leakage
     - Worst static drop
   * - 120 MHz
     - 35.71 mW
     - 26.13, 9.54, 0.048 mW
     - 0.745 mV (0.062%), VDD

Power is the derivative's workload run at the typical corner (1.2 V, 25 C).
The derivative holds 1,459 pF of decap placed by its own tile charge, 122
spare islands and 16 spare clock gates, and eight scan chains of 1,271 or
1,272 flops. Take the chain order from the chain file of its views.
