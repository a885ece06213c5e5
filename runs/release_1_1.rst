Release 1.1
===========

Release 1.1 is commit ba1cd6b, the layout re-spin of run 3 in the run record
Release 1.1 re-spin. A fresh clone of it, with an empty build folder and an
empty home folder, ran ``make signoff`` with ``FLOW_THREADS=8``: synthesis,
the whole flow to GDS, the views with their read-back checks, the sign-off
command and the own checks. The flow's figures equalled those of run 3 to the
last digit. The mutant draw caught 28 of 30 over all modules (one set aside)
and 19 of 20 in control logic, with survivors 13, 24 and 105 as before, and
coverage was 98.3% of lines and 97.5% of branches by the design's own bench.

Sign-off
--------

::

    PASS  ir           2 of 2 items passed, 413 s
    PASS  mutants      2 of 2 items passed, 445 s
    PASS  lvs          13 of 13 items passed, 495 s
    PASS  drc          3 of 3 items passed, 1404 s
    SIGNOFF PASS vireo_rpu: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks passed::

    SCAN_SHIFT PASS
    FOURSTATE PASS
    CHECK_BITSLICE PASS
    UTILIZATION PASS
    CHECK_PINS PASS
    CHECK_PINS PASS
    CHECK_PORT_REGISTERS PASS

``signoff run signoff/vireo_rpu.toml --release`` on the same build also gave
SIGNOFF PASS with 30 checks passed, with the note that the kit's extra DRC
rules are left out of a release run of over 10,000 cells.

The six view checks and the pin-table comparison passed (``make views``).
``.ci/run`` passed in a fresh clone of the same commit with an empty home
folder in 5 minutes 40 seconds.

Before and after
----------------

Release 1.0 figures are from its run record (commit e7ce2f6). Port-register
distances, hops, buffer counts and reset figures of release 1.0 were measured
on its routed layout with the present scripts.

==========================================  =====================  =====================
Figure                                      Release 1.0            Release 1.1
==========================================  =====================  =====================
Setup slack, func, slow corner              +0.627 ns              +0.571 ns
Setup slack, shift, slow corner             +28.350 ns             +28.382 ns
Hold slack, func, fast corner               +0.100 ns              +0.081 ns
Hold slack, shift, fast corner              +0.100 ns              +0.081 ns
Power, workload, typical corner             23.78 mW               23.93 mW
Standard-cell area (fill aside)             906,278 um2            908,446 um2
Placed cells (fill aside)                   47,645                 47,252
Buffers and inverters                       9,877                  9,831
Wire length                                 2,415,189 um           2,262,600 um
Clock insertion, slow and fast              1.971, 0.886 ns        1.955, 0.887 ns
Clock skew at the registers, slow           0.181 ns               0.174 ns
Reset insertion, slow (from the mux)        0.35 to 5.30 ns        1.00 to 1.25 ns
Reset distribution                          chains up to 20 deep   5 levels, 276 buffers
Recovery slack, func slow                   +1.851 ns              +5.842 ns
Worst port register, sample stream          1,199 um               20.4 um
Worst port register, packet stream          1,053 um               20.4 um
Worst port register, report stream          1,628 um               20.4 um (report_ready excepted)
FFT hops 1-2, 2-3, 3-4, 4-5 (um)            844, 149, 401, 211     187, 197, 318, 168
FFT hops 5-6, 6-7, 7-8 (um)                 1,106, 106, 63         94, 56, 37
Farthest read-data register from its pin    about 890 um           35.7 um
Netlist cells and macros over core          52.41%                 52.49%
Standard cells and macros over core         55.87%                 55.97%
Worst static drop                           0.052%                 0.042%
==========================================  =====================  =====================

The wire length fell by 6.3%. Setup slack at the slow corner fell by 56 ps
and hold slack by 19 ps. The flow now times on the sign-off's libraries and
extraction, so its repairs aim at the slack that sign-off reads rather than
at 0.3 ns less, and both figures keep the margins that the flow aims at
(0.05 ns of setup, 0.1 ns of hold before routing). Buffers and inverters fell
by 46 although the reset tree added 276 buffers, while the standard-cell area
rose by 0.2%.

Final stage against sign-off
----------------------------

``scripts/timing_correlation.py`` on the release run's
``build/flow/16_final.metrics`` and sign-off's ``report.json``::

    mode   corner check      flow  sign-off      gap (ns)
    func   slow  setup     0.571     0.571   +0.000
    func   slow  hold      0.307     0.306   +0.000
    func   fast  setup     2.101     2.101   -0.000
    func   fast  hold      0.081     0.081   -0.000
    shift  slow  setup    28.256    28.382   -0.126  over
    shift  slow  hold      0.307     0.306   +0.000
    shift  fast  setup    29.221    29.241   -0.020
    shift  fast  hold      0.081     0.081   -0.000
    timing_correlation: 8 figures, 1 with a gap over 25 ps

The gap on shift setup comes from the port budgets' reference register (run
record Flow and sign-off correlation).

Stricter antenna deck
---------------------

The copy of the kit's antenna deck that does not count a driver joined only by
a higher metal (made in the build folder by the substitution of the sign-off
command's closing notes for IHP, not committed) ran once in KLayout on this
run's GDS. It took 8 minutes 48 seconds and reported no marker.

What was not checked
--------------------

* DRC ran without the kit's metal density rules, and the block carries no
  fill. DRC and LVS treat the memories as black boxes, and the physical
  netlist of the views was not run through LVS.
* The static drop rests on the assumed strap positions of the integration
  notes. No constraint set times a scan capture cycle.
