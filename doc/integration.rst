===============================
Vireo-RPU integration notes
===============================

Vireo-RPU is one flat block that abuts the lidar data hub on its south edge,
with the analog front end to the north. Every functional pin is on the south
edge and the scan pins are on the west edge. No pin is on the north or east
edge. The port list and budgets are given in the Vireo-RPU interface.

Pin order
=========

South edge
----------

The pins follow the hub's order from west to east, each bus with its least
significant bit first. ``clk`` and ``rst_n`` sit at the middle of the edge.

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

The scan pins run from south to north in the order below, each bus with its
least significant bit first.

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
     - ``scan_in[0]`` to ``scan_in[7]``
     - 8
     - in
   * - 4
     - ``scan_out[0]`` to ``scan_out[7]``
     - 8
     - out

Pin positions
-------------

The position of every pin comes from the placed layout of the block, which
the pin placement step of the flow writes. These notes give the order only,
and the abstract view handed over with the block carries the positions.

Clock and reset
===============

``clk`` enters at the middle of the south edge, and the block's clock tree
starts at that pin. You drive it at 120 MHz in operation and at 25 MHz in
scan shift, and the block has no other clock.

``rst_n`` enters beside ``clk``. You may assert it at any time, with no
timing relation to ``clk``, because the block synchronizes both its
assertion and its release. Hold it low for at least the minimum length given
in the Vireo-RPU specification, section Reset. In scan shift and capture you
hold ``scan_mode`` high and ``rst_n`` high, and in operation you hold
``scan_mode`` low.

Front end
=========

The block takes the 50 kHz sweep only, with half sweeps of 1,200 samples
(10 us at 120 MHz), and resolves beat tones of up to 127 cycles per half
sweep, bins 1 to 126 as peaks. That is a maximum beat frequency of 12.7 MHz,
averaged over the half sweep, and the anti-alias filter of the front end is
set from it. A tone of 128 cycles per half sweep or more is not rejected by
the block. It folds back to bin 256 - k with the sign of its Doppler
reversed and is reported as a valid target at the wrong range.

With the resonant sweep the beat frequency of a target is not constant. The
optical frequency moves fastest at mid sweep, at pi/2 times its average rate,
so the tone of bin 127 reaches 127 * (pi/2) / 10 us = 19.9 MHz there and falls
toward 0 at the turnarounds. A filter corner at 12.7 MHz therefore also
weakens the highest bins near mid sweep, where the window weights the record
most.

Reset rule for the sequencer
============================

The packet stream has no start marker, so the block cannot resume a packet
that a reset cut. After every reset of the block, the sequencer restarts its
packet stream with a new packet, beginning with a header, once
``packet_ready`` is high. A reset keeps the warp and window tables and
returns the registers to their reset values, so the sequencer writes
``REF_PHASE`` again (it resets to 0), and ``LOOP``, ``THRESHOLD`` and
``PAIR_WINDOW`` if it uses other values, and then sets ``CONTROL.run``.

Supply
======

The block's supply pins are its TopMetal1 stripes, which run north to south
over the whole height of the block, VDD and VSS alternating. The block uses
no TopMetal2, which belongs to the chip.

The chip's TopMetal2 straps run east to west across the block, VDD and VSS
alternating, one strap every 90 um, so each net has a strap every 180 um.
Each strap is 10 um wide. Over the block's height of about 1,190 um (an
estimate at 256 points, see the Vireo-RPU specification, section Core size),
13 or 14 straps cross it. The IR analysis of the block feeds each net only where its
TopMetal2 straps cross its TopMetal1 stripes, at this pitch, so the chip must
place its straps at this pitch or finer for the block's 3% static drop
budget to hold.
