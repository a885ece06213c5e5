ECO 1
=====

This record is release 1.2's, commit 62b53c8, and every file it names is in
that commit. Release 1.3 rolls the change into the RTL and retires the ECO
build (run record Release 1.3).

ECO 1 adds the peak overflow flags (status word bits 47 and 46) to the routed
database of release 1.1 without rebuilding it. The RTL change is the patch
``eco/eco1_rtl.patch``, and the ECO is the three scripted stages
``flow/eco1_patch.tcl``, ``flow/eco1_route.tcl`` and ``flow/eco1_final.tcl``,
which ``make eco1`` runs after the two checks below. The figures come from
``make eco1`` on the release 1.1 database that make builds from this
checkout, and from sign-off runs of ``signoff/vireo_rpu_eco1.toml`` on its
result.

Comparison of the two syntheses
-------------------------------

The patched copy was synthesized with the release's script and compared with
the release synthesis register by register, with every clock gate compared as
a cell, so that a gate whose enable changed is a point of its own
(``make eco1_compare``). The comparison lists exactly one changed point and
the two new registers:

.. code-block:: text

   points that differ: u_peak.u_list.u_count_gate.u_cell:input
   registers of the patched synthesis without partner: u_pair.held_overflow$_DFF_P_, u_peak.u_list.overflow$_DFFE_PP0P_
   note: 2 points rest on registers without partner and were not compared in full

No existing register's next state changed. The count gate's enable did, as
the design review's case EC-1 expects: a patch built from changed registers
alone would have missed it. The two points that rest on the new registers are
bits 47 and 46 of ``u_pair.group_word``. The patched synthesis has 39,986
cells against 39,757, because synthesis restructured logic far from the
change, which is why the patch is built on the release's own netlist.

The patch
---------

The patch reads existing nets wherever the release netlist holds the function
it needs (``make eco1_nets`` matches each by simulating the release's routed
netlist over 8,192 random register states, and stops the build on a miss):

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Function
     - Existing nets
     - Note
   * - Peak test without room
     - ``_01790_``, ``_01794_``, ``_01771_`` and ``_01849_``
     - The release computes it only ANDed with room. Three of its four terms
       feed one NAND4 with room, and the fourth (``_01849_``) is the OR-AND
       cell's other input.
   * - List clear, inverted
     - ``_01499_``
     -
   * - Count bits 1 and 0 both zero
     - ``_00673_``
     -
   * - Count bit 2
     - ``u_peak.u_list.count[2]``
     -
   * - Forward record held for the sweep
     - ``_03823_``
     - The 16-bit sweep match and ``held_valid``
   * - No target word left to emit
     - ``net5707``
     -
   * - Bits 46 and 47 of a target word
     - ``_04404_``, ``_04405_``
     - The release's drivers of the two bits, kept
   * - Count gate's clock
     - ``_00319_``
     - Drove three flops

Cells added (``build/eco1/1_patch.rpt``):

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Cell
     - Type
     - Function
   * - ``eco1_peak_test``
     - NAND3
     - Peak test without room, inverted. The count gate's OR-AND cell
       ``_33310_`` takes it on the pin that held ``_01848_`` (the test with
       room), so the enable becomes ``clear | insert``.
   * - ``eco1_overflow_set``, ``eco1_overflow_next``
     - A21O, AND2
     - ``~clear & (overflow | count == 4)``
   * - ``u_peak.u_list.overflow$_DFFE_PP0P_``
     - scan flop
     - On the count gate's clock, reset from the reset tree
   * - ``u_pair.held_overflow$_DFF_P_``
     - scan flop
     - On a leaf of the held-record gate's tree, reset tied off as synthesis
       does
   * - ``eco1_forward_overflow``
     - AND2
     - ``have_forward & held_overflow``
   * - ``eco1_word_46``, ``eco1_word_47``
     - A21O
     - Status bits ORed onto the target bits, into ``group_word[46]`` and
       ``[47]``
   * - ``eco1_scan_enable``
     - BUF4
     - Scan enable of both new flops
   * - ``fanout6386``
     - BUF1
     - Added by the repair of the changed nets (below)

Trees and chains
----------------

Every scan-enable leaf and every parent net near the new flops already drove
eight pins. The nearest scan-enable net with room was ``scan_enable_0_1036``,
1,219 um away at the north-east corner, so one new buffer beside the two
flops drives both, fed from that net. The reset pin of the overflow flop
joined the reset-tree leaf ``reset_tree_5_213`` (one pin before, 92.5 um
away), so the tree's shape and its check are unchanged. The held flag's clock
joined ``clknet_leaf_8__00312_``, which drove seven flops, and its reset pin
an existing tie net with seven loads.

The chains held 1,009 and 1,010 flops. The overflow flop joined chain 2 after
``u_peak.power_centre[25]`` (51.8 um away), and the held flag chain 0 after
``u_report.u_queue.g_entry[3].data[5]`` (110.2 um away), so the chains now
hold 1,010 except chains 4 and 6 (1,009).

Placement, repair and routing
-----------------------------

Each new cell took the nearest run of fill cells long enough for it, and the
cut ends of that run were filled again. Every other cell was locked for the
one legalization, which moved nothing. The repair ran with every net and cell
outside the patch marked dont_touch. It reported one fanout violation on
``u_peak.u_list.count[2]``, which then had seven loads, and moved one load
behind a new buffer (``fanout6386``). The timer's violator report, printed
just before the repair, listed no fanout violation, so this buffer may not
have been needed. It is listed here as a weakness of the repair step.

The incremental route rerouted the patch's nets in seconds and left 0 router
markers and 0 antenna violations, so no antenna round and no second
legalization were needed. The wire length grew from 2,262,573 to
2,265,166 um, most of it the scan-enable wire from the north-east corner.

Frozen figures
--------------

From the sign-off run of ``signoff/vireo_rpu_eco1.toml`` on the ECO
database:

.. code-block:: text

   cells_added 10, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 40
   ports, pins, pin_order, outline, placement: 0 changes
   clock_tree: the two new flops, listed under except

The 21 fill cells taken out under the new cells and the 14 put back are not
counted as cells.

Slack
-----

Final stage (``build/eco1/3_final.metrics``), the same extraction as
sign-off:

.. list-table::
   :header-rows: 1
   :widths: 20 20 15 15 15 15

   * - Mode
     - Corner
     - Setup before (ns)
     - Setup after (ns)
     - Hold before (ns)
     - Hold after (ns)
   * - func
     - slow
     - 0.571
     - 0.572
     - 0.307
     - 0.307
   * - func
     - fast
     - 2.101
     - 2.101
     - 0.081
     - 0.082
   * - shift
     - slow
     - 28.256
     - 28.299
     - 0.307
     - 0.307
   * - shift
     - fast
     - 29.221
     - 29.240
     - 0.081
     - 0.082

The ECO netlist was proved equal to the patched synthesis, register by
register and with the clock gates as cells (``make eco1_proof``: EQUIVALENT,
scan enable held at 0).

What failed on the way
----------------------

* The first patch named two of its nets after their cells. The router and
  the timer accepted it, but the netlist then declared one name as both a
  wire and a cell, which sign-off's netlist reader refused, and the
  extraction left the five nets without parasitics.
* Tracing the chains stopped at a flop whose scan link ran through a pair of
  inverters that placement repair had made of its output. The trace now
  follows buffers, delay cells and inverter pairs.
* Placing a new flop by the centre of its placed neighbours failed while all
  of its neighbours were new cells, so cells are placed in the order in
  which their nets reach placed cells.
* The floorplan and scan check read each wire's raw data, which routed
  databases do not give in this tool, and counted fill cells into the
  utilization. It now walks the wires' layers and leaves fill out, and its
  results on the release's placed databases are unchanged.

Bench, model and mutants
------------------------

The patched bench reads its cases from ``tests/cases/eco1`` (generated by
``tests/cases/generate_eco1.py`` with the patched model). Two release cases
change, and only in bits 47:46 of status words: ``corrections`` (status words
6, 9 and 20) and ``fft_stalls`` (4, 8, 13 and 17). The directed cases of the
specification's Peak overflow cases table play after ``fft_stalls``
(``overflow_peaks``) and after ``short_sweep`` (``overflow_pairing``) in the
same runs, so the bench keeps twelve runs. Results on the ECO RTL:

* Bench: 12 of 12 runs pass in sign-off's bench check, and in the four-state
  simulator. With the release RTL, ``corrections``, ``fft_stalls`` and
  ``short_sweep`` fail (directed cases 2 to 8 and 10).
* Model tests: 23 pass (``make eco1_test``), 12 of them new, 9 of which fail
  on the release model.
* Mutants (sign-off's draw): 28 of 30 and 19 of 20 caught, one set aside.
  The survivors are in release logic (``point_queue``, ``sram_1p_256x16``
  read select, ``pair`` match index). The one new-logic mutant drawn (the
  overflow flag stuck at 1) was caught. Two more draws (seeds 2 and 3) found
  survivors only in release logic, and seed 3 caught 22 of 30, under the
  85% bar. Six mutants written by hand into the new logic were run; five
  were caught, and the sixth (the overflow flag's reset removed) changes no
  output, since every record clears the flag before its search.
* Coverage: 98.3% of lines (1,098 of 1,117) and 97.9% of branches.
* The fault ``eco1_old_enable`` (the count gate's release enable in the
  patched RTL) is caught by the ``fft_stalls`` run (status word 4 expected
  ``8248c00000000000``, got ``8248000000000000``).

The patched model also carries a rule of the specification that the release
model lacked: a half-sweep boundary that arrives while three closed records
wait is ignored (specification, Pending records). No release case reaches
it, and the directed case of a reverse record without a forward record needs
it. The release 1.1 model stays as it is.

Sign-off of release 1.2
-----------------------

``make signoff`` in a fresh clone of commit 62b53c8, with an empty build
folder and ``FLOW_THREADS=8``, built release 1.1, then ECO 1, and the views
of both, and ran both configurations and the own checks on both databases:

.. code-block:: text

   SIGNOFF PASS vireo_rpu: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS vireo_rpu-eco1: 32 passed; not applicable: rebuilt, levels
   goals: cells_added 10 (at most 100), cells_moved 0 (at most 0)
   mutants: 28 of 30 caught (1 set aside), control 19 of 20
   coverage: lines 98.3% (1,098 of 1,117), branches 97.9% (503 of 514)
   SCAN_SHIFT PASS, FOURSTATE PASS, CHECK_BITSLICE PASS, UTILIZATION PASS, CHECK_PINS PASS (routed and placed),
   CHECK_PORT_REGISTERS PASS, CHECK PASS (floorplan and scan) on each database
   make signoff rc=0

The views of both builds were written and read back (six view checks and
the pin table each). ``signoff run signoff/vireo_rpu_eco1.toml --release``
on the development build of the same files also gave SIGNOFF PASS
(32 checks). Its mutant draw differed, because the patched copy lies under
another path there, and caught 28 of 30 and 18 of 20, both above their
bars. ``.ci/run``, which now also runs the patched copy's model tests and
the ECO configuration's lock, design, bench, mutants and coverage, passed in
a fresh clone of the same commit with an empty home folder in 11 minutes
8 seconds.

Checks of the ECO's own scripts
-------------------------------

Each was seen to fail once on a bad input: ``scripts/eco_nets.py`` with the
patch naming ``net5706`` in place of ``net5707`` (MISS, 4,573 of 8,192
states agree), and the comparison check with the comparison's exit code set
to 0 (COMPARE FAIL).
