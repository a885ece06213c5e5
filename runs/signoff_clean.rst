Sign-off from a clean checkout
==============================

This run is ``make signoff`` in a fresh clone of commit a73d5f9, with an empty
build folder and an empty home folder, on eight threads. It synthesizes, lays
out the block to GDS, writes the hand-off views, runs the sign-off command and
then the project's own checks. It took about 33 minutes, 27 of them in the
sign-off command, whose DRC deck ran for most of that beside the other
checks.

The rebuilt layout gave the same figures as the run recorded as First whole
sign-off, to the last digit, so the flow repeats from committed files.

Sign-off lines
--------------

::

    PASS  slack        42 of 42 items passed, 122 s
    PASS  clocks       10 of 10 items passed, 202 s
    PASS  gatesim      24 of 24 items passed, 318 s
    PASS  ir           2 of 2 items passed, 438 s
    PASS  mutants      2 of 2 items passed, 458 s
    PASS  lvs          13 of 13 items passed, 541 s
    PASS  drc          3 of 3 items passed, 1603 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_record_cycles=1200 synth_cells=40060 die_area_um2=2.2972e+06
      core_area_um2=2.25e+06 cell_area_um2=9.104e+05 wire_length_um=2.3136e+06
      power_mw=24.091 period_ns=8.333 setup_slack_ns=0.77625 hold_slack_ns=0.089448
    SIGNOFF PASS vireo_rpu: 30 passed; not applicable: frozen, rebuilt, levels, faults

Own checks
----------

::

    scan: shift of 1074 cycles, 524 bits checked at scan_out, 0 wrong
    scan: capture with scan_mode 1, 0 reset net events
    fourstate: 12 report words, 0 cycles with an unknown control output
    check_bitslice: worst distance 0.000 um (u_fft.u_stage1.mux_q\[0\]$_DFF_P_)
    utilization: netlist cells and macros over the core 52.37%, +0.37 points from 52%

Stricter antenna deck
---------------------

The sign-off's antenna check counts a driver that only a higher metal joins.
A copy of the kit's antenna deck that does not (made in the build folder from
the kit's deck by the substitution that the sign-off command's closing notes
give for IHP, not committed) was run once in KLayout on this run's GDS. It took
12 minutes and reported no marker (``antenna.lyrdb`` with 0 items).

What was not checked
--------------------

The DRC deck ran without its density rules. The memories are black boxes in
DRC and LVS. After the scan capture 140 flops hold X, which comes from memory
read data that no capture register loads while ``scan_mode`` holds the
memories off; that was not traced flop by flop. The supply feed points rest on
an assumed position of the chip's TopMetal2 straps (integration notes).
