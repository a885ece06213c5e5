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
