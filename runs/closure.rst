Closure at the frozen outline
=============================

This run closes the routed block against the locked limits with the outline
held at its RTL-freeze size, a scan capture that loads no unknown value, and a
post-route ECO stage in the flow. It is ``make signoff`` in a fresh clone of
commit 0e8f872, with an empty build folder and an empty home folder, on eight
threads. The whole run took 24 minutes, 23 of them in the sign-off command,
whose DRC deck ran for most of that beside the other checks.

Causes and fixes
----------------

The project's scan check on the routed netlist of a73d5f9 found 140 flops
holding X after one capture. The check now fails on any such flop, and on
that netlist it printed::

    scan: u_tracker.table_read_data[30]$_DFF_P_ holds X after capture
    scan: u_resampler.table_word[12]$_DFF_P_ holds X after capture
    scan: u_tracker.next_word[8]$_DFF_P_ holds X after capture
    scan: 140 flops hold X after capture
    SCAN_BENCH FAIL: 0 wrong bits, 0 reset events, 140 flops holding X
    SCAN_SHIFT FAIL

Every one was a read-data register of an SRAM whose clock gate the pattern
had enabled, so it loaded the output of a macro that ``scan_mode`` holds
disabled. Each read-data register now has a clock gate of its own whose
enable ``scan_mode`` forces low, so a capture keeps the shifted value and no
logic sits between a macro output and its register (Vireo-RPU specification,
Scan mode and RTL freeze). The bench, mutants and coverage were run again on
the changed RTL, and the placed netlist was proved equal to it. A mutant that
dropped the spectrum gate's hold survived the main bench, which keeps
``scan_mode`` low. An extra bench (``tb/scan_hold_tb.sv``) now reads the
window, warp and spectrum tables back with a one-cycle ``scan_mode`` pulse at
each offset and catches it.

The floorplan stage had sized the die from the netlist area, so the read-data
gates alone would have moved the outline. It now takes the frozen die of
1,917.12 x 1,198.26 um as its input, and the floorplan check compares the
outline with it and the die area with the goal of 2,297,209 um2. On a copy of
the floorplan widened by 9.6 um the check failed::

    MISS  outline 1926.72 x 1198.26 um differs from the setting 1917.12 x 1198.26 um
    MISS  die area 2308712 um2 over the goal of 2297209 um2
    CHECK FAIL

The post-route ECO stage is described in the run record Post-route ECO stage.
On this layout it found nothing to repair and saved the routed database
unchanged. The final stage had timed the routed block without its wires,
because the timer takes an extraction only once it is read back as SPEF. It now
extracts as sign-off does and reads the SPEF back, and gives 0.367 ns of slow
setup and 0.054 ns of fast hold on the kit's cell library, where sign-off,
on the platform's earlier library revision, gives 0.681 ns and 0.085 ns.

Sign-off lines
--------------

::

    PASS  slack        42 of 42 items passed, 94 s
    PASS  gatesim      24 of 24 items passed, 276 s
    PASS  ir           2 of 2 items passed, 372 s
    PASS  mutants      2 of 2 items passed, 451 s
    PASS  lvs          13 of 13 items passed, 456 s
    PASS  drc          3 of 3 items passed, 1369 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_record_cycles=1200 synth_cells=40254 die_area_um2=2.2972e+06
      core_area_um2=2.25e+06 cell_area_um2=9.1022e+05 wire_length_um=2.4086e+06
      power_mw=24.679 period_ns=8.333 setup_slack_ns=0.6812 hold_slack_ns=0.084839
    SIGNOFF PASS vireo_rpu: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks, after it::

    scan: 0 flops hold X after capture
    SCAN_SHIFT PASS
    fourstate: 12 report words, 0 cycles with an unknown control output
    FOURSTATE PASS
    check_bitslice: worst distance 0.000 um (u_fft.u_stage1.mux_q\[0\]$_DFF_P_)
    CHECK_BITSLICE PASS
    utilization: netlist cells and macros over the core 52.31%, +0.31 points from 52%
    UTILIZATION PASS

The view checks that ``make views`` runs before the sign-off command all
passed as well.

Before and after
----------------

The before column is the run recorded as Sign-off from a clean checkout, at
commit a73d5f9.

=====================================  ============  ============
Figure                                 a73d5f9       0e8f872
=====================================  ============  ============
Setup slack, func, slow corner         +0.776 ns     +0.681 ns
Hold slack, worst mode, fast corner    +0.089 ns     +0.085 ns
Setup slack, shift, slow corner        +28.32 ns     +28.34 ns
Cells from synthesis (logic cells)     40,060        40,254
                                       (39,216)      (39,322)
Placed cells (fill aside)              47,781        47,762
Standard-cell area                     910,399 um2   910,223 um2
Netlist cells and macros over core     52.37%        52.31%
All cells and macros over core         55.86%        56.05%
Die                                    1,917.12 x    1,917.12 x
                                       1,198.26 um   1,198.26 um
Wire length                            2,313,570 um  2,408,609 um
Power, workload, typical corner        24.09 mW      24.68 mW
Worst static drop                      0.034%        0.049%
Flops holding X after capture          140           0
Mutants caught, all and control        28/30, 19/20  28/30, 19/20
Line and branch coverage               98.3%, 97.5%  98.3%, 97.6%
=====================================  ============  ============

The new clock gates cost 0.1 ns of setup on the worst path and added 4% of
wire length, most of it clock wire to the gates' registers. The workload
power rose by 2.4%, outside the record check's 2%, so the figures in
``runs/signoff.csv`` were renewed with the sign-off command's record option on
the rebuilt layout before this run, which then passed the record check.

The control mutants count 19 of 20 with the extra bench and 18 of 20 by the
main bench alone, which is what binds at a release. Survivor 104, the spectrum
gate's hold, is caught only by the extra bench.

What was not checked
--------------------

The DRC deck ran without its density rules. The memories are black boxes in
DRC and LVS. The stricter antenna deck was not run on this GDS. A later change
buffers ``scan_en`` and ``scan_mode`` beside their pins (design review CL-6),
after this run, and the release run covers it. The flow times with the kit's
cell library and sign-off with the platform's earlier revision, so the flow's
figures lie below sign-off's.
