First whole sign-off
====================

The routed layout of the record of the first routed layout was signed off
whole with ``signoff run signoff/vireo_rpu.toml -j 8 --record --out
build/signoff-full``, in both modes (``func`` at 8.333 ns, ``shift`` at 40 ns)
at the slow, typical and fast corners. ``[files]`` names the synthesized
netlist, the routed DEF and the merged GDS. The power workload is the bench's
``case=workload`` run, and the static drop is fed at 175 points on VDD and 150
on VSS, where the chip's TopMetal2 straps (90 um pitch, VDD and VSS
alternating, the lowest VDD strap 45 um above the south edge) cross the
block's TopMetal1 stripes. ``scripts/power_sources.py`` writes these points
from the routed DEF. The run took 29 minutes, most of it in the DRC decks.

Result
------

::

    PASS  gatesim      24 of 24 items passed, 326 s
    PASS  slack        42 of 42 items passed, 112 s
    PASS  clocks       10 of 10 items passed, 178 s
    PASS  ir           2 of 2 items passed, 461 s
    PASS  lvs          13 of 13 items passed, 534 s
    PASS  drc          3 of 3 items passed, 1559 s
    SIGNOFF PASS vireo_rpu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``runs/signoff.csv`` holds the run's main figures (``--record``).

==================================  ==========================
Figure                              Value
==================================  ==========================
Setup slack, func, slow             +0.776 ns
Hold slack, func, fast              +0.089 ns
Setup slack, shift, slow            +28.321 ns
Clock latency (slow), skew          1.792 ns, 0.171 ns
Port register spread (slow)         0.075 ns
Clock slew (typical)                63 ps
Placed cells, cell area             47,781, 910,399 um2
Utilization (cells and macros)      56.1%
Signal wire, vias                   2,313,568 um, 364,269
Power (typical, workload)           24.09 mW
Static drop, VDD and VSS            0.029%, 0.034% (0.41 mV)
DRC and router markers              0, 0
==================================  ==========================

The worst setup path runs from ``u_peak.power_centre[2]`` to the enable of the
peak list's clock gate (``u_peak.u_list.u_entry_gate.u_cell/GATE``). The worst
hold path at the fast corner runs from ``scan_in[3]`` to a scan input in the
resampler's divider::

    pass setup/func/slow_1p08V_125C 0.77625 ns (at least 0), u_peak.power_centre[2]$_DFFE_PP_/Q
         to u_peak.u_list.u_entry_gate.u_cell/GATE
    pass hold/func/fast_1p32V_m40C 0.089448 ns (at least 0), scan_in[3]
         to u_resampler.u_divider.g_stage[5].g_carry.divisor_held[8]$_DFF_P_/SCD

Earlier run
-----------

The first whole run (``build/signoff-full-first``, before the fix in the routing
record) failed two checks::

    FAIL  gatesim      0 of 24 items passed, 316 s
          fail synth/case=workload: fails from seed1, seed3, ones: BENCH FAIL extra
          readback word 0: got c00037d600000000 (10 errors), after: ERROR cycle -12: ...
    FAIL  drc          3 of 4 items passed, 1555 s
          fail rule/M1.e: 6 of '5.16. M1.e Min. space of Metal1 lines ...'
          at (1226.17, 125.77) in vireo_rpu, ...

The gate-level runs took report and readback words from a random start state
before the synchronized reset had acted (cycle -12). The testbench checks
words only once reset has been seen in its current version, and every run
passed in the second sign-off. The DRC markers were Metal1 wires on the track
below the spectrum memory, and the Metal1 keep-out around the memories
removed them.

Not checked
-----------

Metal density was not checked (``[decks] density`` is not set, and the flow
adds no metal fill). The memories are black boxes to DRC and LVS. The
crossings check lists the reset in ``shift`` mode on its reason alone
(``other/rst_n``), without verifying it. No item is pending.
