Port delays without a budget in the early check
===============================================

``signoff run --early`` on the placed DEF, with both modes, failed in the
``sdc`` check::

    fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more: no [[timing.port]] gives input_ns (the SDC has [0, 0] ns as written at slow_1p08V_125C)
    fail output_delay/func: scan_out[0], scan_out[1], scan_out[2] and 5 more: no [[timing.port]] gives output_ns (the SDC has [0, 0] ns as written at slow_1p08V_125C)
    fail input_delay/shift: packet_data[0], packet_data[10], packet_data[11] and 58 more: no [[timing.port]] gives input_ns (the SDC has [0, 10] ns as written at slow_1p08V_125C)
    fail output_delay/shift: packet_ready, report_data[0], report_data[10] and 63 more: no [[timing.port]] gives output_ns (the SDC has [0, 10] ns as written at slow_1p08V_125C)

Cause
-----

The locked limits give the scan ports a budget in ``shift`` only and the
functional ports a budget in ``func`` only. The constraints had given the scan
ports a zero delay in ``func`` and the functional ports and ``rst_n`` the scan
budget of 10 ns in ``shift``, so that no endpoint was left untimed. A delay on a
port without a budget in that mode is not accepted.

Fix
---

Those ports now keep a zero delay only as a start point and are bounded by
``set_max_delay`` to one cycle of their mode (8.333 ns in ``func``, 40 ns in
``shift``), each with a written reason, in the same way as ``rst_n`` in
``func``. Every endpoint stays timed and no port carries a budget that the
limits do not give.

=============  =====================  ===============
Check          Before                 After
=============  =====================  ===============
constrained    pass (19 items)        pass (19 items)
exceptions     pass (3 items)         pass (3 items)
sdc            fail (16 of 20)        pass (20 of 20)
Verdict        SIGNOFF FAIL           SIGNOFF PARTIAL
=============  =====================  ===============

The early run used a sign-off configuration written for the purpose outside
the repository, since the project's own configuration did not exist yet.
