Equivalence of the placed netlist
=================================

``make equivalence`` proves the placed netlist (after scan stitching and
placement repair, ``build/flow/vireo_rpu.placed.v``) equal to the RTL. The
reference is written from the RTL without ``scan_out``, the same port is taken
off a copy of the netlist, and ``scan_en`` is held at 0. The job and the
checker's own lines are in ``tools/``.

Runs
----

=====  =================================  ===========================================
Run    Netlist and claim                  Result
=====  =================================  ===========================================
1      synthesized, from power-up         not equal at ``report_data[9]``
2      synthesized, after 5-clock reset   not equal at ``report_data[0]``, 15.5 min
3      placed, after 5-clock reset        no answer: gated-clock registers unpaired
4      placed, reset, no glitch rule      equal, 35 s
=====  =================================  ===========================================

Runs 1 and 2 compared a netlist with a reference written from newer RTL: the
configuration and tracker sources changed a minute after that synthesis, while
the RTL was still being finished. The make target depends on the placed
database, so make rebuilds the netlist from newer sources before it writes the
reference from them. A compare from power-up is also the wrong claim here,
because synthesis warns that the clock gate of the tracker's control registers
gives x after power-up until reset.

Run 3 stopped on the rule that pairs the registers behind each clock one to
one and looks for glitches on clocks and resets. The reference joins registers
that share a gated clock into one word (``kp_shift`` and ``ki_shift``), so the
rule cannot be applied. Run 4 leaves it out and passed.

Not proven: behaviour before the first reset, the scan path (``scan_en`` at 1)
and glitches on the gated clocks.
