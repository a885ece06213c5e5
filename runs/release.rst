Release 1.0
===========

Release 1.0 of Vireo-RPU is commit e7ce2f6. This run is ``make signoff`` in a
fresh clone of that commit, with an empty build folder and an empty home
folder, on eight threads. It synthesized the RTL, laid the block out to GDS,
wrote and read back the hand-off views, ran the sign-off command and then the
own checks, in 23.6 minutes. No RTL, constraint or flow file changed after the
commit. The later commits change documents and run records only, and the
committed pictures were copied from this run's build folder.

The release differs from the run recorded as Closure at the frozen outline by
one flow change: ``scan_en`` and ``scan_mode`` have a buffer beside their pins
(Vireo-RPU design review, CL-6). The sign-off figures in ``runs/signoff.csv``
were renewed for it before this run, which then passed the record check.

Sign-off lines
--------------

::

    PASS  slack        42 of 42 items passed, 98 s
    PASS  clocks       10 of 10 items passed, 187 s
    PASS  gatesim      24 of 24 items passed, 257 s
    PASS  ir           2 of 2 items passed, 343 s
    PASS  mutants      2 of 2 items passed, 434 s
    PASS  lvs          13 of 13 items passed, 435 s
    PASS  drc          3 of 3 items passed, 1338 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_record_cycles=1200 synth_cells=40254 die_area_um2=2.2972e+06
      core_area_um2=2.25e+06 cell_area_um2=9.0628e+05 wire_length_um=2.4152e+06
      power_mw=23.779 period_ns=8.333 setup_slack_ns=0.62693 hold_slack_ns=0.10014
    SIGNOFF PASS vireo_rpu: 30 passed; not applicable: frozen, rebuilt, levels, faults

Own checks and view checks
--------------------------

::

    scan: 0 flops hold X after capture
    SCAN_SHIFT PASS
    fourstate: 12 report words, 0 cycles with an unknown control output
    FOURSTATE PASS
    check_bitslice: worst distance 0.000 um (u_fft.u_stage1.mux_q\[0\]$_DFF_P_)
    CHECK_BITSLICE PASS
    utilization: netlist cells and macros over the core 52.41%, +0.41 points from 52%
    UTILIZATION PASS

The six view checks of ``make views`` (paths, abstract pins, both SDCs at
both corners, model arcs, SPEF annotation, pin table) passed, and so did the
floorplan check at both of its stages.

Release bars
------------

The sign-off command's release option was run afterwards on the same build
folder (``--release``, its own output folder). At a release the extra bench
does not count, and the DRC of a block this size leaves out the kit's extra
rules. It gave SIGNOFF PASS with the same 30
checks passed, in under 10 minutes, with the mutant check at 28 of 30 and 18
of 20 by the main bench alone (survivor 104 counted) and the note that the
extra rules were left out::

    PASS  mutants      2 of 2 items passed, 497 s
    PASS  drc          3 of 3 items passed, 527 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    SIGNOFF PASS vireo_rpu: 30 passed; not applicable: frozen, rebuilt, levels, faults

The plain run above is the one that ran the extra rules.

Stricter antenna deck
---------------------

A copy of the kit's antenna deck that does not count a driver joined only by
a higher metal (made in the build folder from the kit's deck by the
substitution that the sign-off command's closing notes give for IHP, not
committed) ran once in KLayout on this run's GDS. It took 8 minutes and
reported no marker.

Figures
-------

=====================================  =================  =================
Figure                                 Closure (0e8f872)  Release (e7ce2f6)
=====================================  =================  =================
Setup slack, func, slow corner         +0.681 ns          +0.627 ns
Hold slack, worst mode, fast corner    +0.085 ns          +0.100 ns
Clock insertion, slow and fast         1.902, 0.855 ns    1.971, 0.886 ns
Clock skew at the registers, slow      0.141 ns           0.181 ns
Placed cells (fill aside)              47,762             47,645
Standard-cell area                     910,223 um2        906,278 um2
Netlist cells and macros over core     52.31%             52.41%
Wire length                            2,408,609 um       2,415,189 um
Power, workload, typical corner        24.68 mW           23.78 mW
Worst static drop                      0.049%             0.052%
Largest antenna ratio at an input pin  196 (``scan_en``)  22.7
Flops holding X after capture          0                  0
=====================================  =================  =================

The two test-pin buffers moved every placement after scan stitching, so the
units settled in other places (the picture at the top of the README), and the
figures moved by the usual spread of a new placement.

What was not checked
--------------------

* DRC ran without the kit's metal density rules, and the block carries no
  fill. DRC and LVS treat the memories as black boxes, and the physical
  netlist of the views was not run through LVS.
* The sign-off command's RTL check compared 480 of 25,425 points by 20,000
  random cycles rather than by proof. The equivalence run of the flow proves
  the placed netlist equal to the RTL with ``scan_en`` held at 0.
* Survivors 13, 24 and 105 of the mutant draw change no output by reasoning,
  not by proof. Survivor 104 is caught only by the extra bench.
* The static drop rests on the assumed strap positions of the integration
  notes. No constraint set times a scan capture cycle.
