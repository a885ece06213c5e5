Verification runs that changed the design or the tests
=====================================================

These runs of the reference model, the top-level bench and the sign-off
function checks decided a change. Each paragraph gives what was seen, the
cause and the fix.

Detector law in the reverse half
--------------------------------

The first plan negated the detector's sine in the reverse half. A model run
with a continuous reference interferometer, ``A cos(2 pi 64 nu + phi)``, locked
the forward half on the grid and the reverse half about four to six grid
points off, with a drop flag on every reverse record. The reference reads
``cos(Theta + phi)`` forward and ``cos(Theta - phi)`` in reverse, because the
NCO counts up in both halves, so no sign change can lock both halves for every
``phi``. The fix adds the calibration register REF_PHASE, added to the fringe
phase in the forward half and subtracted in the reverse half. Afterwards the
workload case locked to within 0.046 grid step forward and 0.044 in reverse,
with no flagged record.

FFT halving
-----------

The FFT unit bench found 88 mismatches in 10 records at 512 points against the
first reference. ``(8191 - (-8192)) / 2`` rounds half to even to 8192, which
does not fit in 14 bits, so the reference now saturates after halving, as the
RTL did. The bench then matched bit for bit at 256, 512 and 1,024 points.

Report register and a receiver that waits for valid
---------------------------------------------------

The bench's author noted that the report output register loaded only while
``report_ready`` was high, so ``report_valid`` never rose ahead of ready. A
receiver that waits for valid before raising ready would deadlock. The
register now loads when it is empty or taken. The model counts the word it
holds while ready is low; the report_full case gave the same words before and
after.

Mutants and coverage
--------------------

=====================================  ==========  ===========  ========
Run                                    All drawn   Control      Coverage
=====================================  ==========  ===========  ========
First bench, 512 points                21 of 30    17 of 20     98.1% lines, 97.5% branches
Cases at 256 points, first additions   24 of 30    19 of 20     not run
Second additions                       28 of 30    19 of 20     98.3% lines, 97.5% branches
Bar                                    26 of 30    14 of 20     90%
=====================================  ==========  ===========  ========

The additions target each survivor: report groups that fit the queue exactly
and by one word too many, weak whole-bin peaks for the peak divider, two early
markers closing records while points wait, a constant step of 2^24/3 with no
reference for exact half-way Farrow fractions, two noise-free tones that bring
a stage-7 sum to the negative limit, and a restart that holds the loop
correction at its upper limit. Four survivors are left that change no output
(the queue count compared against a value it never reaches, a list entry
behind a closed clock gate, a window read during a write whose data no capture
register takes, and an unread match index). They are listed, not removed.

Netlist runs from a random start
--------------------------------

The first whole sign-off failed all 24 netlist runs: ``extra readback word 0``
twelve cycles before the reset was released. From a random or all-ones start,
``report_valid`` was high before the synchronized reset asserted, and the
bench counted those cycles as transfers. The bench now judges transfers from
the first internal reset on, and the netlist runs passed 24 of 24
(``signoff run --only gatesim``).
