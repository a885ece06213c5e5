Flow and sign-off correlation
=============================

In release 1.0 the final stage read +0.306 ns of setup slack where sign-off
read +0.627 ns. Two inputs differed. The flow read the kit's cell library
(revision 0.1.4) while sign-off reads the platform's copy (revision 0.1.3),
and the flow's extraction gave more capacitance than sign-off's.

Extraction
----------

Sign-off reads the routed DEF into OpenROAD with the platform's LEFs, sets the
kit's via resistances and extracts on the kit's rules
(``libs.tech/librelane/openrcx/IHP_rcx_patterns.rules``, the file that the
platform's ``rcx_patterns.rules`` links to). The same procedure was run on
the routed DEF of release 1.0 in both tools and the SPEF files were summed
net by net (47,875 nets):

=====================================================  ==================
Extraction of the release 1.0 DEF                      Total capacitance
=====================================================  ==================
Sign-off (its typical-corner SPEF, unit 1 pF)          341.434 pF
OpenROAD, ``flow/extract.tcl``                         341.434 pF
Router's extractor, from the database or the DEF       354.536 pF
Router's extractor, any of its three older versions    345.917 pF
=====================================================  ==================

The router's extractor gives 3.8% more capacitance, 5.9% on the median net,
so the extra comes mostly as a few fF on every net. None of its versions
matched, so the ECO stage, the final stage and the views write the routed
DEF and run ``flow/extract.tcl`` in OpenROAD. It took 16 s on one thread for
the whole block. Its SPEF equalled sign-off's on every net.

Libraries
---------

Every step now reads the platform's cell library and the kit's memory views
for both corners, the files that sign-off's timing reads. The kit's 64x64
memory view equals the copy of the platform's view that sign-off makes, with
the output capacitance limit in the library's unit. Synthesis and the
equivalence reference read the platform's slow library too. Synthesis then
gave 39,757 cells against 40,254, and the placed netlist was proved equal to
the RTL (``make equivalence``, exit 0).

Result
------

``scripts/timing_correlation.py`` sets the final stage's figures
(``build/flow/16_final.metrics``) against sign-off's ``report.json``. On the
layout of commit 7f48f15, with sign-off run as ``--only
slack,electrical,power,size,placement,routing,clocks``:

======  ======  =====  ========  ========  =========
Mode    Corner  Check  Flow      Sign-off  Gap (ns)
======  ======  =====  ========  ========  =========
func    slow    setup  0.571     0.571     +0.000
func    slow    hold   0.307     0.306     +0.000
func    fast    setup  2.101     2.101     -0.000
func    fast    hold   0.081     0.081     -0.000
shift   slow    setup  28.256    28.382    -0.126
shift   slow    hold   0.307     0.306     +0.000
shift   fast    setup  29.221    29.241    -0.020
shift   fast    hold   0.081     0.081     -0.000
======  ======  =====  ========  ========  =========

Every functional figure agrees within 1 ps. The one gap above 25 ps is shift
setup at the slow corner, on the same path in both (``u_resampler.u_window.
product[3]`` to ``scan_out[7]``, arrival 3.420 ns in both). The output budget
counts from the register whose clock arrives nearest the mean
(``at_mean_arrival`` in the constraints). The flow loads both corners in one
session and takes the register nearest the mean at both, here
``u_resampler.position_count[6]`` (slow arrival 41.856 ns). Sign-off times
one corner a session and takes the register nearest the slow corner's mean,
``u_peak.g_position[2].position_q[5]`` (42.052 ns). The flow's reference is
therefore 0.196 ns earlier, less 0.070 ns of pessimism removal, and its
figure is the more pessimistic one. The same choice applies to every port
budget of both modes, and the functional port paths met with 0.61 ns or more
in this run.

On the first layout of the re-spin (commit 2c43063) shift hold at the slow
corner was 0.069 ns apart instead (flow 0.263, sign-off 0.332), on a
scan-shift path from ``u_power.capture_address[7]`` to the scan input of
``u_power.read_data_q[25]``. OpenSTA with sign-off's DEF, SPEF and shift
constraints found that path unconstrained, where the flow's timer checked it.
The cause was not found further. After the read-data registers were fixed at
the memory pins that path moved, and in the later run the two figures agree.

Not covered
-----------

* The typical corner is timed by sign-off only.
* Slew, capacitance and fanout violations were compared as counts (zero on
  both sides), not value by value.
