Own sign-off checks
===================

Four scripts check what the sign-off command does not measure. Each prints
its progress and ends on a PASS or FAIL line, and each exits non-zero when it
fails or cannot run (a missing file, simulator or report line, an unparsed
line or a time-out). You run them from the project root with make, one target
each or all four with ``make own_checks``. The simulator's command line is in
the make include of the tool layer, so the scripts name no tool.

=====================  ===================================  =========================================
Target                 Input (make variable, default)       Passes when
=====================  ===================================  =========================================
``scan_shift``         ``FINAL_NETLIST``,                   a random pattern shifted through each of
                       ``build/flow/route/vireo_rpu.v``     the eight chains appears at ``scan_out``
                                                            after exactly the chain's length, no reset
                                                            net leaves 1 during one capture cycle with
                                                            ``scan_en`` low and ``scan_mode`` high, no
                                                            flop holds X after that capture, and the
                                                            captured state shifts out unchanged
``fourstate``          ``FINAL_NETLIST``,                   from X and reset, ``packet_ready`` and
                       ``FOURSTATE_CASE``                   ``report_valid`` are never unknown, nor
                       (``tests/cases/workload``),          ``report_data`` while ``report_valid`` is
                       ``FOURSTATE_CYCLES`` (12,000)        high, and at least one report word is seen
``check_bitslice``     ``ROUTED_DEF``,                      every register in the site list lies
                       ``build/flow/route/vireo_rpu.def``,  within 5 um of its site
                       ``FFT_SITES``
``utilization``        ``ROUTED_DEF``                       cells from the netlist plus macros over
                                                            the core round to 52%
=====================  ===================================  =========================================

The checks never start the flow. A missing input fails the check, so you
build the layout first or point the variables at the files you want checked.

How the checks work
-------------------

The two simulations use the kit's standard-cell models (the clock gate's model
included, which works as shipped) and the kit's memory models, without their
timing blocks, so the netlist runs with zero delay in four states.

``scan_shift`` follows each chain from ``scan_out`` back to ``scan_in``
through buffers and inverters in the netlist, which gives the chain's length,
its polarity and its order, and fails on a chain that leads anywhere else or
on a scan flop that no chain holds. The pattern leaves 0 in all three
synchronizer flops, which is the pattern that resets the block at capture when
the reset bypass follows ``scan_en`` (Vireo-RPU design review, SR-1). During
the capture cycle every net on a flop's ``RESET_B`` pin is watched. With
``SCAN_OPTIONS="--capture-scan-mode 0"`` the capture runs with ``scan_mode``
low instead.

``fourstate`` drives a bench case's samples and packet words from the first
cycle after reset, with ``report_ready`` high. The tables are loaded while
the samples already flow, and the run bit follows (Vireo-RPU design review,
DR-7).

``utilization`` takes the core as the box of the DEF's rows and the cell
sizes from the kit's LEF. Fill, decap and antenna cells are left out. Cells
whose DEF source is TIMING (repair buffers, the clock tree, hold buffers) are
reported apart, because the starting utilization of 52% (Vireo-RPU
specification, Core size) counts the scan-inserted netlist. Cells that repair
resized keep their source and are counted at their new size.

Results
-------

Two designs were checked. The first is the placed 512-point design that the
flow had written (``POINTS_LOG2`` 9), copied to ``build/checks/placed512``
before the flow moved on. Its four-state run used the 512-point workload
vectors of the last commit (taken with ``git show`` into
``build/checks/cases512``), because the working copy's cases had already been
regenerated for 256 points. The second is the routed 256-point design
(``POINTS_LOG2`` 8), whose routed DEF, final netlist and site list were copied
to ``build/checks/routed256`` once the flow had written them.

.. code-block:: sh

   make own_checks FINAL_NETLIST=build/checks/placed512/vireo_rpu.placed.v \
       ROUTED_DEF=build/checks/placed512/vireo_rpu.placed.def \
       FFT_SITES=build/checks/placed512/fft_sites.csv \
       FOURSTATE_CASE=build/checks/cases512/workload CHECKS_BUILD=build/checks/placed512/run
   make own_checks FINAL_NETLIST=build/checks/routed256/vireo_rpu.v \
       ROUTED_DEF=build/checks/routed256/vireo_rpu.def \
       FFT_SITES=build/checks/routed256/fft_sites.csv CHECKS_BUILD=build/checks/routed256/run

=========================================  ======================  ======================
Figure                                     Placed, 512 points      Routed, 256 points
=========================================  ======================  ======================
Chains, flops each                         8, 1,250 or 1,251       8, 1,009 or 1,010
Scan flops on the chains                   10,006 of 10,006        8,076 of 8,076
Bits checked at ``scan_out``, wrong        522 + 10,006, 0         524 + 8,076, 0
Reset net events during capture            0 on 1,324 nets         0 on 1,112 nets
Flops holding X after capture              124                     140
Four-state cycles, unknown cycles          12,005, 0               12,005, 0
Report words checked                       12                      12
Scripted registers, worst distance         3,948, 0.000 um         2,100, 0.000 um
Core                                       2,059.20 x 1,281.42 um  1,901.76 x 1,183.14 um
Netlist cells and macros over the core     52.37%                  52.42%
All cells and macros over the core         53.72%                  55.86%
Verdict                                    4 of 4 pass             4 of 4 pass
=========================================  ======================  ======================

The first four report words of both four-state runs equal the first four
lines of the case's ``reports.hex``, so the netlist computes the workload's
targets from the very first sweep, for example in the routed run::

    fourstate: cycle 6428: report word 4000000a22009c0f
    fourstate: cycle 6429: report word 4100001846fec607
    fourstate: cycle 6430: report word 42000025a6003402
    fourstate: cycle 6431: report word 81c8000000000000

The routed netlist also passed the four-state run with the ``tables`` case
(625 report words, readbacks included) and the ``runbit`` case (10 report
words), 12,000 cycles each.

The routed netlist carries the clock tree, so its scan run also shows that
the zero-delay simulation has no race between flops on different tree levels.
Before that netlist existed, the same was seen on a copy of the placed netlist
in which half of the ungated flops took their clock through four buffers.

Each check on a bad input
-------------------------

Every bad input is a changed copy in ``build/checks/bad``. Each script
exited 1, so make stopped with exit 2, and printed the lines shown.

A broken chain. The scan enable of one flop of chain 4 (a stage 4 delay-line
bit) was tied low, so that flop loads its functional input in shift:

.. code-block:: sh

   sed '/u_fft.u_stage4.delay_q\[10\]\[5\]\$_DFF_P_ /,/SCE(/ s/\.SCE([^)]*)/.SCE(1'"'"'b0)/' \
       build/checks/placed512/vireo_rpu.placed.v > build/checks/bad/broken_chain.v
   make scan_shift FINAL_NETLIST=build/checks/bad/broken_chain.v CHECKS_BUILD=build/checks/bad

::

    scan: shift chain 4 cycle 1255: scan_out 0, expected 1
    scan: shift of 1315 cycles, 522 bits checked at scan_out, 29 wrong
    SCAN_BENCH FAIL: 458 wrong bits, 0 reset events
    SCAN_SHIFT FAIL

Capture with ``scan_mode`` low, the case of SR-1, on the good placed netlist.
The synchronizer's zeros reach the internal reset:

.. code-block:: sh

   make scan_shift FINAL_NETLIST=build/checks/placed512/vireo_rpu.placed.v \
       CHECKS_BUILD=build/checks/bad/capture SCAN_OPTIONS="--capture-scan-mode 0"

::

    scan: reset net net3726 at 0 during capture, 52640 ns
    scan: capture with scan_mode 0, 744 reset net events
    SCAN_BENCH FAIL: 0 wrong bits, 744 reset events
    SCAN_SHIFT FAIL

An X on a control path. The data input of the ``packet_ready`` register was
tied to X. The register is reset, so the unknown appears in cycle 3, the first
edge after the internal reset releases:

.. code-block:: sh

   sed '/u_config.u_port.packet_ready\$_DFF_PP0_ /,/SCE(/ s/\.D([^)]*)/.D(1'"'"'bx)/' \
       build/checks/placed512/vireo_rpu.placed.v > build/checks/bad/unknown_control.v
   make fourstate FINAL_NETLIST=build/checks/bad/unknown_control.v \
       FOURSTATE_CASE=build/checks/cases512/workload CHECKS_BUILD=build/checks/bad

::

    fourstate: cycle 3: packet_ready x report_valid 0 report_data 0000000000000000
    fourstate: 12005 cycles checked, 0 packet words taken, no CONTROL write taken
    fourstate: 0 report words, 11997 cycles with an unknown control output
    FOURSTATE_BENCH FAIL: unknown control output in 11997 cycles
    FOURSTATE FAIL

A moved register. One scripted register was moved 5.76 um (12 sites) east:

.. code-block:: sh

   sed 's/^\(    - u_fft.u_stage5.delay_q\\\[3\\\]\\\[7\\\]\$_DFF_P_ sg13g2_sdfrbpq_1 + FIXED ( \)986880 793800/\1992640 793800/' \
       build/checks/placed512/vireo_rpu.placed.def > build/checks/bad/moved_register.def
   make check_bitslice ROUTED_DEF=build/checks/bad/moved_register.def \
       FFT_SITES=build/checks/placed512/fft_sites.csv CHECKS_BUILD=build/checks/bad

::

    check_bitslice: u_fft.u_stage5.delay_q\[3\]\[7\]$_DFF_P_ is 5.760 um from its site
    check_bitslice: worst distance 5.760 um (u_fft.u_stage5.delay_q\[3\]\[7\]$_DFF_P_)
    check_bitslice: 3947 of 3948 within 5 um, 1 farther, 0 missing
    CHECK_BITSLICE FAIL

A shrunk core. The 25 southernmost rows were removed:

.. code-block:: sh

   awk '!($1=="ROW" && $5 < 100000)' build/checks/placed512/vireo_rpu.placed.def \
       > build/checks/bad/shrunk_core.def
   make utilization ROUTED_DEF=build/checks/bad/shrunk_core.def CHECKS_BUILD=build/checks/bad

::

    utilization: core 2059.20 x 1186.92 um (2,444,106 um2) from 333 rows
    utilization: netlist cells and macros over the core 56.54%, +4.54 points from 52%
    UTILIZATION FAIL

A missing input fails each of the four (``no netlist``, ``no file``), and so
does a simulator command that does not start (``simulator did not start``) and
a simulation stopped by its time-out (``--timeout 1`` gave ``simulation ran past
1 s``).

Open points
-----------

* The four-state run of the 512-point netlist with the working copy's
  256-point vectors made ``report_valid`` unknown from cycle 6,188. Those
  vectors load 128 window words, and the 512-point datapath reads 256, so the
  unknown comes from unwritten window words and not from the design. It was
  not run further.
* The X left in 124 and 140 flops after capture came from the memories' read
  data. The check has since been made to fail on any flop holding X, which it
  did on the routed netlist of a73d5f9 with 140, and the read-data registers
  now hold in capture (run record Closure at the frozen outline, where the
  rebuilt netlist shows none).
* ``check_bitslice`` reads the routed DEF, not the database.
* The simulations are zero-delay. Timing of the shift and capture paths is
  left to the sign-off command's ``shift`` mode.
