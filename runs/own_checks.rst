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

The report ready select in the netlists
---------------------------------------

``report_ready`` has no register of its own. In the RTL it is the last
select of the next state of five registers, and it reaches no clock gate
(Vireo-RPU design review, SG-1). ``make check_report_ready`` holds the
synthesized netlist (``NETLIST``, ``build/flow/synth/vireo_rpu.v``) and the
final netlist (``FINAL_NETLIST``, ``build/flow/route/vireo_rpu.v``) to the same
structure. It is one of the own checks, so ``make signoff`` runs it. The
script reads the pin directions and functions of the standard cells from the
kit's typical Liberty file at run time (``LIBERTY_TYPICAL``).

=================================  ====  ==============================================
Register                           Bits  Next states (``keep`` nets)
=================================  ====  ==============================================
``u_report.report_data``           64    ``report_data_taken``, ``report_data_held``
``u_report.report_valid``          1     ``report_valid_taken``, ``report_valid_held``
``u_report.holding_valid``         1     ``holding_valid_taken``, ``holding_valid_held``
``u_report.u_queue.read_pointer``  3     ``read_pointer_taken``, ``read_pointer_held``
``u_report.u_queue.count``         4     ``count_taken``, ``count_held``
=================================  ====  ==============================================

The flops are found by the instance names that synthesis gives them and scan
replacement keeps, for example ``u_report.report_data[0]$_DFF_PP0_`` (a
``sg13g2_dfrbpq`` in the synthesized netlist, a ``sg13g2_sdfrbpq`` in the final
one). The next states keep their RTL names in both netlists, for example
``u_report.report_data_taken[0]``.

What the netlists hold
~~~~~~~~~~~~~~~~~~~~~~

Synthesis maps most selects to AND-OR-invert gates, not to multiplexer
cells. Every bit is reached by ``report_ready`` or its complement, and the
gates between that and the bit's D pin read nothing but the bit's two next
states:

===================  ================================================  ====
Select form          Cells from the select tree to D                   Bits
===================  ================================================  ====
AND-OR-invert        ``sg13g2_a22oi_1``, then an inverter              65
Multiplexer          ``sg13g2_mux2_1``, ``report_ready`` on S          3
AND-OR with nor2b    ``sg13g2_nor2b_1`` into ``sg13g2_a21o_1``         4
AND-OR with and2     ``sg13g2_and2_1`` into ``sg13g2_a21o_1``          1
===================  ================================================  ====

The select tree from the port is buffers and inverters only. Synthesis
builds it with 7 buffers and 83 inverters. The final netlist has 10 buffers
and 79 inverters in it, among them the input buffer (``input34``), five
fanout buffers of repair and one inverting rebuffer. In the final netlist the
port buffer is the port's only load. One next state (``report_valid_taken``)
reaches its gate through a repair buffer.

What the check accepts
~~~~~~~~~~~~~~~~~~~~~~

The check passes a netlist only when all of the following hold:

* Every cell that reads the cone of ``report_ready`` is a buffer or an
  inverter (a one-input cell whose Liberty function is ``A`` or ``!A``) or a
  select gate of the families ``sg13g2_mux2``, ``sg13g2_a22oi``,
  ``sg13g2_a21o``, ``sg13g2_nor2b`` and ``sg13g2_and2``, any drive strength.
  A multiplexer takes the cone on S only.
* The cone ends at the D pins of the 73 flops above and nowhere else. Another
  flop, another pin of these flops, a clock gate (its enable or any other
  pin), a latch, a memory, an output port, a constant or a second driver on a
  cone net fails the check.
* Every one of the 73 flops is present and its D pin is reached.
* The cells between the port and each D pin hold one or two select gates, and
  their other inputs are exactly that bit's ``_taken`` and ``_held`` nets,
  directly or through buffers and inverters.
* D equals ``report_ready ? taken : held`` for all eight values of the three,
  evaluated from the cells' Liberty functions.
* The CLK pin of each of the 73 flops is driven from the ``clk`` port through
  buffers only, so no clock gate lies on it.
* Every cell of the cone lies on the way to one of the 73 D pins.

A netlist or Liberty file that is missing or holds anything the reader does
not parse fails the check as well. The reader takes one flat module of
declarations, assignments and instances connected by name. The script prints
these rules when it starts, and each finding on a line of its own.

Results
~~~~~~~

Both netlists came from a build of commit 202aac2, whose RTL, constraints
and layout scripts equal release 1.4's. The synthesized netlist has 40,936
cells and 5 memories, the count of the release run. They were copied into
``build/flow`` and checked with:

.. code-block:: sh

   make check_report_ready

=====================================  ==================  ==================
Figure                                 Synthesized         Final
=====================================  ==================  ==================
Instances (fill included when placed)  40,941              134,505
Nets in the cone                       169                 168
Buffers and inverters                  7 and 83            10 and 79
Select gates                           78                  78
Register bits selected last            73 of 73            73 of 73
Verdict                                PASS                PASS
=====================================  ==================  ==================

The final netlist's part of the log::

    check_report_ready: reading build/flow/route/vireo_rpu.v
    check_report_ready: module vireo_rpu: 134505 instances, 48363 connected nets
    check_report_ready: cone of report_ready: 168 nets, 10 buffers, 79 inverters, 78 select gates, 73 register D pins
    check_report_ready: u_report.report_data: 64 of 64 bits selected last by report_ready
    check_report_ready: u_report.report_valid: 1 of 1 bits selected last by report_ready
    check_report_ready: u_report.holding_valid: 1 of 1 bits selected last by report_ready
    check_report_ready: u_report.u_queue.read_pointer: 3 of 3 bits selected last by report_ready
    check_report_ready: u_report.u_queue.count: 4 of 4 bits selected last by report_ready
    check_report_ready: selects by gates: a21o and and2 1, a21o and nor2b 4, a22oi 65, mux2 3
    check_report_ready: build/flow/route/vireo_rpu.v: PASS
    CHECK_REPORT_READY PASS

Bad inputs
~~~~~~~~~~

``make check_report_ready_fault`` writes faulty copies of the final netlist
to ``build/checks/report_ready_fault``, checks each, and passes only if the
check passes on the netlist as it is and fails on every copy with the
finding expected of it. The faults are edits made by ``sed`` or ``head``,
listed in the make include of the own checks:

==================  ==========================================================
Fault               Change to the final netlist
==================  ==========================================================
``buffer_nand``     a new buffer on ``report_ready`` drives a NAND input
``mux_input``       a new multiplexer takes ``report_ready`` on A0
``clock_gate``      a new clock gate takes ``report_ready`` as its enable
``other_flop``      a new multiplexer selected by ``report_ready`` feeds a new
                    flop
``lost_register``   the flop of ``u_queue.count[3]`` is renamed
``swapped_states``  the nets ``holding_valid_taken`` and ``holding_valid_held``
                    trade names, so ready high picks the held state
``truncated``       the netlist ends after 100,000 lines
==================  ==========================================================

::

    check_report_ready_fault: good: CHECK_REPORT_READY PASS
    check_report_ready_fault: buffer_nand: failed with 'reaches fault_nand (sg13g2_nand2_1) pin A, a cell the select may not use'
    check_report_ready_fault: mux_input: failed with 'reaches multiplexer fault_mux (sg13g2_mux2_1) on A0, not S'
    check_report_ready_fault: clock_gate: failed with 'reaches the clock gate fault_gate (sg13g2_slgcp_1), enable GATE'
    check_report_ready_fault: other_flop: failed with 'reaches fault_flop (sg13g2_dfrbpq_1) pin D, a flop of none of the five registers'
    check_report_ready_fault: lost_register: failed with 'no flop for u_report.u_queue.count[3]'
    check_report_ready_fault: swapped_states: failed with 'D of u_report.holding_valid is not report_ready ? taken : held'
    check_report_ready_fault: truncated: failed with 'unexpected end of file'
    check_report_ready_fault: PASS

The first of them in full, where the new buffer is reported as well because
it reaches no register::

    check_report_ready:   report_ready reaches fault_nand (sg13g2_nand2_1) pin A, a cell the select may not use
    check_report_ready: cone of report_ready: 169 nets, 11 buffers, 79 inverters, 78 select gates, 73 register D pins
    check_report_ready:   fault_buffer (sg13g2_buf_1) reads the cone of report_ready but reaches no register
    ...
    check_report_ready: build/checks/report_ready_fault/buffer_nand.v: FAIL, 2 findings
    CHECK_REPORT_READY FAIL

Three more faults were made by hand in copies of the synthesized netlist in
``build/checks/try`` and failed as expected. The a22oi gate of
``report_data[0]`` was made to read ``u_report.report_valid`` instead of its
held state, a buffer from ``report_ready`` was made to drive the
``report_valid`` output, and the CLK pin of ``holding_valid`` was moved to
the holding word's clock gate::

    check_report_ready:   the select of u_report.report_data[0] reads u_report.report_valid, not u_report.report_data_taken[0] or u_report.report_data_held[0]
    check_report_ready:   report_ready reaches the output port report_valid
    check_report_ready:   u_report.holding_valid$_DFF_PP0_ is clocked from u_report.u_holding_gate.u_cell (sg13g2_slgcp_1), not from clk through buffers

``make check_report_ready NETLIST=build/checks/try/none.v`` failed with
``no netlist build/checks/try/none.v``, and so did an empty file (``no
module``), a netlist with an ``always`` block (``unparsed text``) and a
Liberty file cut short (``ends inside values``).

Open points
~~~~~~~~~~~

* The families of select gates are the ones these two netlists use. A
  synthesis that maps a select to another gate (an OAI gate, for example)
  fails the check until the gate is read in the netlist and added to the
  list in the script.
* The check finds the flops and the next states by name. A step that renames
  them makes the check fail, not pass.
* Only the pins of the cone are checked, not its timing. The path from the
  pin is timed by ``make grade_timing`` and by sign-off.
* The check has not yet run inside ``make signoff``. It ran by its make
  target on copied netlists, as above. CI stops at placement and does not
  run it.
