=========================
Vireo-RPU specification
=========================

Design
======

Vireo-RPU is the range processor of an FMCW lidar receiver. It takes one
signal sample and one reference-interferometer sample in every cycle from the
lidar data hub, resamples the signal onto a uniform optical-frequency grid,
windows it, transforms each half sweep with a 256-point FFT, finds up to four
peaks in each power spectrum and pairs forward with reverse peaks into range
and Doppler reports. It is one flat block (``vireo_rpu``) on IHP SG13G2 with
one clock, ``clk``. In operation it runs at 144 MHz (6.944 ns) in the 144 MHz
speed grade and at 120 MHz (8.333 ns) in the 120 MHz grade, and in scan shift
at 25 MHz (40 ns) in both. One layout serves both grades (see Clocking).

The record length is the top-level parameter ``POINTS_LOG2`` (default 8, legal
8 to 10). You get N = 2**POINTS_LOG2 points a record and N/2 bins a spectrum.
The block is built at N = 256, a 128-bin spectrum per half sweep, and this
document gives every figure for that length. The rules themselves scale with
the parameter. The same RTL is also built at N = 512 as a derivative block,
``vireo_rpu_p512``, whose top differs from ``vireo_rpu`` only in its name and
``POINTS_LOG2`` = 9. The section The 512-point derivative gives every figure
that differs there. The 1,024-point length exists only for the cell counts of
the sizing rule (see Record length under Sizes and margins). The ports,
registers and word formats are given in the Vireo-RPU interface, which you
use together with this document.

The data flow runs through eight units.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Instance
     - Function
     - Memory
   * - ``u_config``
     - Packet decoder, control and status registers, event counters, table
       writes and readback
     -
   * - ``u_tracker``
     - Sample port register, 32-bit NCO fed by the warp table, phase detector
       on the reference, PI loop
     - ``u_warp_ram`` (1P 512x32)
   * - ``u_resampler``
     - Grid crossings, crossing fraction, cubic Lagrange (Farrow)
       interpolator, window, 64-entry point queue, zero fill
     - ``u_window_ram`` (1P 256x16)
   * - ``u_fft``
     - 256-point radix-2^3 single-path delay-feedback FFT, eight stages
     - ``u_delay256_ram`` (2P 256x32), ``u_delay128_ram`` (1P 64x64)
   * - ``u_power``
     - Squared magnitude, ping-pong spectrum writer, record flags
     - ``u_spectrum_ram`` (2P 256x32)
   * - ``u_peak``
     - Four largest local maxima above threshold, 3-point interpolation
     -
   * - ``u_pair``
     - Forward and reverse pairing, range and Doppler
     -
   * - ``u_report``
     - Eight-word report queue, readback holding register, report port
       register
     -

Every SRAM is placed behind a wrapper (``sram_1p_<depth>x<width>`` or
``sram_2p_<depth>x<width>``) that holds only the macro (``u_macro``), its
tie-offs and the hold gating. The BIST pins are tied off, ``*_DLY`` is tied
to 1 and the bit masks are all ones. Read data is captured in a register of
the unit right behind the wrapper, with no logic between the macro pin and
that register.

Numeric formats
---------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Format
   * - Signal and reference samples
     - 12-bit two's complement, ``sample_data[11:0]`` and ``sample_data[23:12]``
   * - Warp increment
     - 32-bit signed, one table word per five samples
   * - Step
     - 24-bit unsigned, 0 to 2**24 - 1
   * - NCO phase
     - 32-bit unsigned, one turn per half sweep, 2**24 per grid step
   * - Reference phase (``REF_PHASE``)
     - 12-bit unsigned, 1/4096 fringe
   * - Detector sine
     - 12-bit signed, amplitude 2047
   * - Detector product, integrator, correction
     - 24-bit signed, saturating
   * - Crossing fraction ``q``
     - 14-bit unsigned, value q/2**14
   * - Resampled and windowed point
     - 14-bit signed, 4 times the input scale
   * - Window coefficient
     - 16-bit unsigned, value w/65536
   * - FFT data
     - 14-bit signed real and imaginary parts
   * - Twiddle factors
     - 14-bit signed, Q12 (4096 is 1.0)
   * - Power
     - 28-bit unsigned, exact
   * - Peak position
     - 13-bit unsigned, units of 1/64 bin
   * - Range and Doppler
     - 16-bit unsigned and 16-bit signed, units of 1/128 bin
   * - Event counters
     - 16-bit unsigned, saturating at 65,535

Every multiply of the resampler and the FFT rounds half to even, and its
result saturates. The following operators are used throughout, and the
reference model implements exactly these definitions.

.. code-block:: text

   rhe(v, s)  = floor(v / 2**s), plus 1 if the remainder is above 2**(s-1),
                or equal to it and the quotient is odd
   sat14(v)   = v clamped to [-8192, 8191]
   sat24(v)   = v clamped to [-2**23, 2**23 - 1]
   v >>> k    = floor(v / 2**k)   (arithmetic shift)

Normal operation
================

Run control and sweeps
----------------------

After reset the datapath is idle. You load the tables and the loop, threshold
and pairing registers, then set ``CONTROL.run``. The datapath starts at the
first valid sample with ``sample_sweep`` high that it sees while ``run`` is 1
(the start). Samples that arrive while the datapath is not running change
nothing.

A valid sample with ``sample_sweep`` high is a sweep marker. The tracker
counts valid samples from the last marker (``c``, 0 to 2,399). Samples with
``c`` below 1,200 belong to the forward half sweep and the others to the
reverse half sweep. The first sample of each half (``c`` equal to 0 or 1,200)
is a boundary sample.

Each sweep that starts while the datapath runs gets a 16-bit sweep number.
The first sweep after reset is number 0. The number steps, modulo 2**16, at
every later sweep start, whether a marker or the wrap at 2,400 begins it, and
at the start sample of a restart, so a restart continues the count. A stop
sample takes no number, even when it is a marker. ``SWEEP`` reads the number
of the current or last sweep, and the number travels with the records into
the reports.

The start sample is a sweep marker that arrives while ``run`` is 1, the
datapath is stopped and fewer than four records wait (see Pending records).
Its step uses a correction of 0, and the integrator and the correction
register are cleared in its port-register cycle ``a``. The start also cancels
the loop updates of earlier samples still in the pipeline, so the new run
starts with ``I`` and the correction register at 0. Its stream entry carries
the start mark, at which the resampler clears its sample history. In cycle
a + 1 the tracker sends a one-cycle ``start`` pulse to the back end, with
these effects:

* ``u_power`` marks every record from before the start, discards each of
  them when it completes and cancels a completion whose ``spectrum_ready`` is
  still to come (see Stop and restart).
* ``u_peak`` abandons a peak search in progress, and a ``spectrum_ready`` in
  the cycle of the pulse starts none.
* ``u_pair`` drops the forward peaks it holds and abandons a pairing in
  progress. A group whose words are already being sent is finished.

Tracker
-------

NCO scaling and crossing rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One half sweep is one turn of the 32-bit phase, so one grid step is 2**24 and
256 steps make a turn. The grid points lie half a step inside each boundary.
To obtain that, the NCO keeps ``psi = phi + 2**23``, where ``phi`` is the
phase from the boundary, and a grid crossing is a carry out of bit 23 of
``psi``. Grid point ``k`` lies at ``phi = (k + 1/2) * 2**24``, that is at
``psi = (k + 1) * 2**24``. For valid sample ``n`` of a running half sweep:

.. code-block:: text

   inc       = warp[floor(c / 5)]                 signed 32 bits, address 0 to 479
   sum       = inc + C                            signed 33 bits, C = correction register
   step      = clamp(sum, 0, 2**24 - 1)
   psi_prev  = 2**23 at a boundary sample, else psi of the previous valid sample
   lowsum    = (psi_prev mod 2**24) + step
   crossing  = lowsum >= 2**24
   psi       = (psi_prev + step) mod 2**32
   residue   = psi mod 2**24                      24 bits, meaningful on a crossing only
   phi       = (psi - 2**23) mod 2**32

The clamp keeps the phase from running backwards and allows at most one
crossing per sample. On a crossing the residue is always below the step.
Because the phase restarts at half a step before the first grid point, a half
sweep yields exactly 256 crossings while the phase it gathers lies within half
a step (2**23) of 2**32. Ordinary loop jitter at the turnarounds therefore
never adds or removes a point. The warp table does not depend on the record
length, because one half sweep is always one turn. For the sinusoidal sweep it
starts at about 36,800 a sample (0.2% of a step) and peaks at about 5.62
million (0.34 points a sample).

Phase detector
~~~~~~~~~~~~~~

The detector mixes the reference sample with a parabolic sine of the NCO
phase at the reference fringe rate, 64 fringes per half sweep, shifted by the
reference phase ``REF_PHASE``. The shift is added in the forward half and
subtracted in the reverse half, and no other sign changes between the halves.

.. code-block:: text

   theta     = phi[25:14]                         12 bits, 1/4096 fringe
   theta_eff = (theta + REF_PHASE) mod 4096       forward half
               (theta - REF_PHASE) mod 4096       reverse half
   x         = theta_eff[10:0]
   s         = min((x * (2048 - x)) >> 9, 2047)
   sine      = theta_eff[11] ? -s : s             12-bit signed
   e         = ref * sine                         24-bit signed, ref = sample_data[23:12]

The law follows from the reference interferometer, whose output is
``A*cos(2*pi*64*nu + phi_r)``, with ``nu`` the normalized optical frequency.
``nu`` rises from 0 to 1 in the forward half and falls from 1 to 0 in the
reverse half, while the NCO counts up in both. On the grid the NCO's fringe
phase ``Theta = 2*pi*64*p`` (``p`` the NCO phase as a fraction of a turn)
equals ``2*pi*64*nu`` in the forward half and ``2*pi*64*(1 - nu)`` in the
reverse half, so the reference reads ``cos(Theta + phi_r)`` forward and
``cos(Theta - phi_r)`` in reverse. With ``REF_PHASE`` equal to ``phi_r`` in
units of 2*pi/4096, the product averages to a multiple of
``sin(Theta_nco - Theta)`` in both halves, which is zero on the grid and
pulls the NCO back from either side. You write ``REF_PHASE`` as a
calibration value, the reference fringe phase at the start of the forward
half sweep. A wrong value moves the lock point off the grid by the error,
forward and reverse in opposite directions.

Loop
~~~~

The loop is proportional-integral with shift gains ``KP = LOOP.kp_shift`` and
``KI = LOOP.ki_shift``.

.. code-block:: text

   I    = sat24(I_prev + (e >>> KI))
   corr = sat24(-((e >>> KP) + I))

Only valid running samples update ``psi``, ``I`` and the correction register.
Every bench case runs with the reset gains (``kp_shift`` 6, ``ki_shift`` 12)
except ``corrections``, which uses ``kp_shift`` 1 and ``ki_shift`` 8.

The requirements allow at most 7 cycles from the cycle in which a reference
sample is registered to the cycle in which its correction reaches the
accumulator. The table gives the stage of each step for sample ``n``, whose
port-register cycle is ``a``. Every step that closes on itself (accumulator,
integrator) does so in one cycle.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Step
   * - a
     - Sample in the port register. ``step`` is formed from the warp word and
       the correction register and registered.
   * - a + 1
     - Accumulator updates ``psi``, crossing and residue.
   * - a + 2
     - Sine from ``phi``. The tracker hands the sample to the resampler.
   * - a + 3
     - Product ``e``.
   * - a + 4
     - Integrator ``I`` and proportional term ``e >>> KP``.
   * - a + 5
     - ``corr`` is formed and loaded into the correction register at the end
       of the cycle.
   * - a + 6
     - The step of any sample whose port-register cycle is a + 6 or later
       uses ``corr``.
   * - a + 7
     - The accumulator adds that step.

With continuous samples, sample n + 6 is the first to use the correction of
sample n. The correction reaches the step register 6 cycles and the
accumulator 7 cycles after its reference sample is registered, which meets
the requirement with no cycle to spare.

Each valid running sample is handed to the resampler in cycle a + 2 with its
signal (``sample_data[11:0]``), crossing, residue, step, boundary and half
marks, sweep number, start and stop marks and a clamp mark.

Loop dynamics and lock
~~~~~~~~~~~~~~~~~~~~~~

Near lock the detector output averages to ``Kd`` times the NCO phase error.
The fundamental of the parabolic sine has the amplitude 2047*32/pi**3 =
2,113, so with a reference of amplitude ``A`` the loop is, to first order:

.. code-block:: text

   Kd   = (A * 2113 / 2) per radian of fringe = A * 2113 * pi / 2**26 per NCO unit
   Kp   = Kd / 2**KP,  Ki = Kd / 2**KI          per sample
   wn   = sqrt(Ki)                              radians a sample
   zeta = Kp / (2 * wn)

With ``A`` = 800 (the bench cases) and the reset gains, ``Kd`` = 0.079,
``wn`` = 0.0044 a sample (a natural period of about 1,430 samples) and
``zeta`` = 0.14. The loop is lightly damped. The damping grows with the
square root of ``A``, and the loop delay of 6 samples is small against the
period. Because the NCO restarts on the grid at every boundary, each half
sweep begins with whatever offset separates the grid from the lock point.

The ``phase_step`` case checks the lock. Its reference is shifted by +0.2 rad
in every forward half and -0.2 rad in every reverse half. A fringe is four
grid steps at 256 points, so the lock point moves 0.127 grid step ahead of the
grid in both halves, and the loop must pull in a step of 0.127 grid step after
every boundary. With the reset gains,
the phase error against the lock point must meet the following, in every
whole half sweep:

* It falls below 0.05 grid step within 500 samples of the boundary.
* It stays below 0.15 grid step over the last 100 samples of the half.
* Every record is reported with no flag, and every group holds the case's
  three targets within 0.25 bin.

In the case generator's run of ``phase_step`` at 256 points the error first
fell below 0.05 grid step after at most 291 samples (forward) and 343 samples
(reverse). It then overshot by up to 0.120 grid step, about 95% of the step,
and it was at most 0.058 grid step over the last 100 samples.

Resampler
---------

Record position and crossing fraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The record position of a crossing is the count of earlier crossings in the
same half sweep, from 0. It is never taken from bits of the phase. Where you
need the index of the grid point crossed from the phase itself (in the model,
for example), it is ``psi[31:24] - 1``, the offset phase minus one, and not
``phi[31:24]``. For example, a sample that starts from ``phi`` =
10*2**24 + 2**23 - 1 with a step of 2**24 - 1 crosses point 10. After it
``psi[31:24]`` is 11, which gives 10, and ``phi[31:24]`` is 11 as well, which
would be wrong. Its residue is 2**24 - 2 and needs all 24 bits. The crossing
fraction is the
residue over the actual step of that sample, which is always below one.

.. code-block:: text

   q = floor(residue * 2**14 / step)              0 to 16383

Farrow interpolator
~~~~~~~~~~~~~~~~~~~

The interpolator evaluates the cubic Lagrange polynomial through four samples
by Horner's rule at ``u = q / 2**14``. The nodes are ``y0 = x[n+1]`` at -1,
``y1 = x[n]`` (the crossing sample) at 0, ``y2 = x[n-1]`` at 1 and
``y3 = x[n-2]`` at 2, where ``x`` counts valid samples only. The history runs
across half-sweep boundaries and is cleared to 0 at a start. The point is
computed when ``x[n+1]`` arrives.

.. code-block:: text

   h3 = -y0 + 3*y1 - 3*y2 + y3                          16-bit signed
   h2 = rhe(h3*q, 14) + 3*y0 - 6*y1 + 3*y2              17-bit signed
   h1 = rhe(h2*q, 14) - 2*y0 - 3*y1 + 6*y2 - y3         18-bit signed
   h0 = rhe(h1*q, 14) + 6*y1                            18-bit signed
   v  = sat14(rhe(h0 * 10923, 14))

None of the intermediate widths can overflow. The factor 10923/2**14 is 4/6,
so ``v`` is the interpolated sample at 4 times the input scale.

Window
~~~~~~

The window table holds the first half of the symmetric window, 128 words.

.. code-block:: text

   a = pos < 128 ? pos : 255 - pos
   z = sat14(rhe(v * window[a], 16))

Point latency
~~~~~~~~~~~~~

The point ``z`` enters the point queue exactly 36 cycles after the
port-register cycle of ``x[n+1]``. The RTL pads the resampler with registers
to hit that figure. The boundary mark of half sweep h + 1, carried by its
boundary sample ``b``, reaches the queue in cycle a_b + 36, after every point
of half sweep h.

Point queue and FFT enable
--------------------------

The point queue holds 64 points. Boundary marks take no entry. In each cycle
``t`` the queue acts in this order:

#. The FFT takes one item if its enable is set. The enable is computed in
   cycle t - 1 from the state at the end of t - 1. The item is a fill zero
   while the fill of the oldest open record is active, and otherwise the
   head of the queue.
#. A point arriving in cycle ``t`` is pushed, or dropped if the queue holds
   64 points after step 1. A point pushed in cycle ``t`` can be taken in
   cycle t + 1 at the earliest.

The FFT input is the points of half sweep h, then ``256 - (points of h
pushed)`` fill zeros, then the points of half sweep h + 1. In a normal half
sweep there are 256 points and no fill. The imaginary input is 0.

The resampler tells the FFT with ``fft_step_next`` that it steps in the next
cycle, and presents ``fft_point`` in that cycle. A record is done when both
its 256th item has been handed over and its closing boundary mark has
reached the queue. The resampler then pulses ``record_done`` with
``record_info``, {sweep number [20:5], half [4], flags [3:0]}. The pulse
falls in the cycle in which the FFT takes the 256th item or, if the mark
arrives later, in the cycle in which the mark reaches the queue.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Bit
     - Flag
     - Set when
   * - 0
     - drop
     - A crossing of the half sweep had record position 256 or more.
   * - 1
     - fill
     - At least one fill zero was given, so the 256th item is a zero.
   * - 2
     - clamp
     - The step of a sample of the half sweep, its boundary sample included,
       was clamped.
   * - 3
     - invalid
     - A point of the record was dropped at a full queue, or a boundary was
       ignored while the record was open (see Pending records).

FFT
---

Algorithm
~~~~~~~~~

The FFT is a decimation-in-frequency radix-2^3 transform of 256 complex
points in eight radix-2 stages, grouped in threes from the first (stages 1 to
3, 4 to 6, and a last group of 7 and 8). Stage ``s`` (1 to 8) combines the
point at ``i`` with the point at ``i + L``, ``L = 2**(8-s)``, within each
block of 2L points.

.. code-block:: text

   u = a + b,  v = a - b                    per component
   odd stages (1, 3, 5, 7)      u = sat14(rhe(u, 1)), v = sat14(rhe(v, 1))
   even stages (2, 4, 6, 8)     u = sat14(u),  v = sat14(v)
   cmul by (c, d)               re = sat14(rhe(a*c - b*d, 12))
                                im = sat14(rhe(a*d + b*c, 12))

The halved stages saturate as well, because one result rounds out of range.
The difference 8191 - (-8192) = 16383 halves to 8191.5, which rounds to the
even 8192. After the butterflies of stages 1 to 7 every point ``p`` is
multiplied by a factor that depends on its position, and stage 8 has none.
Let ``g = (s - 1) mod 3`` be the place in the radix-2^3 group, ``size`` the
sub-transform length (256 for stages 1 to 3, 32 for 4 to 6, 4 for 7 and 8),
``lg = log2(size)``, ``q = p mod size`` and ``bit(j) = (q >> j) & 1``.

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - Place
     - Stages
     - Factor
   * - g = 0
     - 1, 4, 7
     - -j = (0, -4096) where bit(lg-1) and bit(lg-2) are both 1
   * - g = 1
     - 2, 5
     - W8^m with m = bit(lg-1) + 2*bit(lg-2), where bit(lg-3) is 1 and m is
       not 0. W8^1 = (2896, -2896), W8^2 = (0, -4096), W8^3 = (-2896, -2896)
   * - g = 2
     - 3, 6
     - W_size^e with e = (q mod size/8) * (bit(lg-1) + 2*bit(lg-2) +
       4*bit(lg-3)), where e is not 0
   * - none
     - 8
     - no factor, because stage 8 is the last

A twiddle W_M^e is ``(round(4096*cos(2*pi*e/M)), round(-4096*sin(2*pi*e/M)))``
with round half to even. Every factor goes through ``cmul``, so -j swaps and
negates with saturation (note that -(-8192) becomes 8191). The last group
has two stages, so it takes only the -j of its first place (after stage 7).
The output is the DFT scaled by 1/16 (four scaled stages) in bit-reversed
order. Output position ``p`` holds bin ``bitreverse8(p)``, and the FFT emits
positions 0 to 255 in order. The same rules give 9 or 10 stages at 512 or
1,024 points, with the scaled stages always the odd ones.

Pipeline and enable
~~~~~~~~~~~~~~~~~~~

The FFT is a single-path delay-feedback pipeline. The delay line of stage
``s`` is 2**(8-s) deep, 255 words in all.

.. list-table::
   :header-rows: 1
   :widths: 14 14 36 36

   * - Stage
     - Depth
     - Storage
     - Use
   * - 1
     - 128
     - ``u_delay256_ram`` (2P 256x32)
     - 128 of 256 words, 28 of 32 bits
   * - 2
     - 64
     - ``u_delay128_ram`` (1P 64x64)
     - 32 of 64 words, two points a word
   * - 3 to 8
     - 32 down to 1
     - Registers ``delay_q``
     - 63 registers of 28 bits, 1,764 flops (see Register delay lines)

Stage 1 uses only the lower half of its macro, because the kit's two-port
macros of at least 28 bits start at 256 words, and the next smaller depth
(64) is too shallow. The instance names keep their 512-point depths, since
they name the macro instance and not the depth used.

The FFT advances only in enabled steps, one input and one output a step.
Every FFT register (pipeline, delay line, commutator, control counters and
the SRAM capture registers) is clocked by its stage's gated clock or loaded
only when its stage's registered enable is set. The enable leaves the point
queue one cycle early (``fft_step_next``) and is registered in one copy per
stage, placed beside that stage's column group. Each copy drives the clock
gates of its stage.

An input given at enabled step ``i`` (counted from reset) leaves at enabled
step ``i + 255 + P``, where P is the depth of the pipeline registers beyond
the 255 of the delay lines (see FFT pipeline depth). The output position
counter is reset so that the output at step ``i`` has position
``(i - 255 - P) mod 256``, so the record
boundaries of the output line up with those of the input. The FFT signals
each output with ``out_valid`` and ``out_position``.

Delay-line memories
~~~~~~~~~~~~~~~~~~~

A delay-line macro holds its read data until its next read, and its capture
register loads only in enabled steps. To keep a stall from replacing data
that has not been used, the read for the word that the butterfly uses at
enabled step ``n`` is issued in enabled step ``n - 2`` and captured at the
end of step ``n - 1``. No read is issued in a stalled cycle.

In stage 1 one word is written and one read in every enabled step. In the
step whose count is ``c``, the feedback point of step c - 1 is written at
address ``(c - 1) mod 128`` while the read goes to ``(c + 2) mod 128``, so the
two ports never meet on one word. In stage 2
each word holds two consecutive points. A word is read in even enabled steps
and written in odd ones, and the points to be written wait in registers until
a whole pair is ready. The wrapper keeps the read enable low during a write,
so a write leaves the macro's read data unchanged. A word read in even step
``c`` is therefore captured at the end of step c + 1 and used in steps c + 2
and c + 3, even though the capture register loads in every enabled step.

Register delay lines
~~~~~~~~~~~~~~~~~~~~

Stages 6 to 8 shift their whole delay line in every enabled step. Stages 3,
4 and 5 keep the same delay but clock only part of their line in a step.
Two end words are clocked in every enabled step: ``delay_q[0]`` beside the
butterfly and ``delay_q[1]``, which takes the feedback (in these stages
``delay_q`` holds only these two). The D - 2 words between them form
L = (D - 2)/2 lines of two words, ``head_q`` and ``tail_q``, each line behind
a clock gate of its own under the stage's gate. A select counter steps round
the lines once an enabled step, and the selected line shifts ``delay_q[1]``
into ``tail_q`` and ``tail_q`` into ``head_q``, while ``delay_q[0]`` loads the
selected ``head_q``. A word that enters a line leaves it L line steps later,
that is D - 2 enabled steps, so ``delay_q[0]`` holds the feedback of enabled
step n - D + 1 after step n, as the shifting line gives.

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 16 22 24

   * - Stage
     - Depth D
     - Lines L
     - Select bits
     - Words clocked a step
     - Head multiplexer
   * - 3
     - 32
     - 15
     - 4
     - 4 of 32
     - 15 to 1, 28 bits
   * - 4
     - 16
     - 7
     - 3
     - 4 of 16
     - 7 to 1, 28 bits
   * - 5
     - 8
     - 3
     - 2
     - 4 of 8
     - 3 to 1, 28 bits

The butterfly still reads ``delay_q[0]`` alone, so its path is unchanged, and
the head multiplexer's path starts and ends at registers of the same stage.
The select decodes once for the line gates and the multiplexer. Every
register is written under one clock: a line's words live in its own generate
block (``active.ring.line_gate[l].head_q`` and ``tail_q``), because an array
written under several clocks is kept as a memory by the sign-off's RTL
reading. For the bit-slice script, line l's tail and head take the delay
line's indexes 3 + 2l and 2 + 2l and ``delay_q[1]`` keeps index 1, so each
tail stands in the column beside its head and the two end words stand beside
the butterfly (see Bit-slice placement).

Power and spectrum banks
------------------------

``u_power`` squares the even output positions ``p``, which are bins
``k = bitreverse8(p)`` from 0 to 127, and writes ``re*re + im*im`` (28 bits)
to ``u_spectrum_ram`` (2P 256x32, two banks of 128 words) at address
``{bank, k}``, three cycles after the output. The odd positions are the
negative frequencies of a real input and are not used. Bin 127 (position 254)
is the last bin of a record written.

A record is complete when output position 255 leaves. At each completion,
except the two empty ones after reset, ``u_power`` pops the record's flags.
At each completion that is not discarded (see Stop and restart), it hands
the bank to ``u_peak`` (``spectrum_ready``) and swaps to the other bank. The swap never
follows a half-sweep boundary, because the tail of record r leaves the FFT
while record r + 2 enters. Reset sets the write bank to 0, and a start leaves
it as it is. At most two records are between the FFT input and its output
(256 < 255 + P < 512), so the record flag queue holds two entries.
``spectrum_ready`` is raised three cycles after the completion, one cycle
after the last bin is written at the earliest, unless a ``start`` pulse comes
in between.

Peak finder
-----------

``u_peak`` reads the handed bank in bin order. A peak is a bin ``k`` from 1 to
126 with ``P[k] > P[k-1]``, ``P[k] >= P[k+1]`` and ``P[k] > THRESHOLD``.
Bins 0 and 127 are never peaks, because each lacks a neighbour. Of all peaks,
``u_peak`` keeps the four with the largest power. At equal power the lower
bin wins, and the peaks are output in descending power with the lower bin
first at equal power.

Each peak is refined by 3-point interpolation.

.. code-block:: text

   num      = P[k+1] - P[k-1]
   den      = 2 * (2*P[k] - P[k-1] - P[k+1])           always above 0
   delta    = trunc(num * 64 / den)                    toward zero, |delta| <= 32
   position = 64*k + delta                             13 bits, 1/64 bin

The largest position is 64*126 + 32 = 8,096, which fits in 13 bits. Per
record ``u_peak`` delivers the count (0 to 4), the four positions and powers,
the overflow flag (see Peak overflow) and the record's sweep number, half and
flags. It reads the bank once in bin order and then reads the two neighbours
of each peak again for the interpolation. It must finish reading before the writer returns to that bank,
as derived under Peak finder budget.

Peak overflow
-------------

The status word tells the host when a record held more peaks than it
reports. ``u_peak`` sets an overflow flag when it finds a peak while its list
already holds four, whether or not the new peak displaces one of them, and
clears the flag with the count when the next record starts. The flag holds,
like the count, until then. ``u_pair`` holds the forward record's flag with
the other fields of that record. The status word carries bit 47, the forward
record's flag where a forward record of the sweep is held (0 otherwise, the
case of forward flags 1000), and bit 46, the reverse record's flag. Bit 48
stays 0.

.. list-table:: Peak overflow cases
   :header-rows: 1
   :widths: 45 55

   * - Record
     - Overflow bit
   * - Exactly four peaks above ``THRESHOLD``
     - 0
   * - Five or more peaks, in rising power along the bins
     - 1. The weaker peaks are displaced as stronger ones arrive.
   * - Five or more peaks, in falling power along the bins
     - 1. The list is full after the fourth peak, and every later peak is
       weaker, so it displaces none but still counts.
   * - A fifth peak of exactly the power of the fourth
     - 1. The listed peak stays ahead (the lower bin wins), and the fifth
       peak still counts.
   * - A forward record with overflow, replaced by a later forward record
       without it, before the reverse record of the later sweep
     - Bit 47 follows the later forward record (0). The earlier sweep gives
       no group.
   * - A reverse record without a held forward record of its sweep
     - Bit 47 is 0 (forward flags 1000). Bit 46 gives the reverse record's
       own overflow.
   * - A record with the invalid flag
     - The bit is reported as found. No targets are formed, and the flags
       are reported as usual.
   * - Stop and restart
     - A start drops the held forward record, so bit 47 of the first group
       after it comes only from records of the new run.
   * - Reset
     - Both flags clear. The first group after reset carries only flags of
       records found after it.

Under back-pressure the flags leave or drop with their group, as every
status word does. The overflow changes no count, position, power, pairing,
group size or word timing.

Pairing
-------

``u_pair`` holds the peaks and record information of a forward record until
the reverse record of the same sweep number arrives. Pairing is greedy in
forward order (strongest first). Each forward peak ``f`` takes the unused
reverse peak ``r`` with the smallest ``|f - r|`` among those with
``|f - r| <= PAIR_WINDOW``. At equal distance it takes the reverse peak that
comes first in reverse order. Each pair gives a target.

.. code-block:: text

   range   = f + r          16-bit unsigned, 1/128 bin (the mean of f and r)
   doppler = f - r          16-bit signed, 1/128 bin (half the difference)

Each sweep with a reverse record produces one group for the report queue,
its targets in forward order followed by one status word.

Reports
-------

``u_report`` keeps an eight-word queue for groups and a one-word holding
register for readback responses. The output register loads at every edge at
which ``report_ready`` is high or the register is empty. Whenever the output
register loads, it takes the waiting readback response first and otherwise
the head of the queue. The word formats are given in the Vireo-RPU interface.

``report_ready`` has no register of its own. It is the last select of the
input multiplexer of the output register and of the state that advances on a
transfer, which is the queue's read pointer and count and the choice between
the held readback word and the queue head. No clock gate enable depends on
it. The unit takes this form so that the path from the pin can meet its
144 MHz budget (see Timing budget per stage). Against release 1.3, whose
``report_ready`` drove the load enables, nothing changes at the ports, cycle
for cycle.

Special cases
=============

Short and long half sweeps
--------------------------

A half sweep can end with fewer or more than 256 crossings, after an early
marker, a lost reference, a clamp or a large loop error.

* A crossing with record position 256 or more is dropped. It counts in
  ``DROP_EXCESS_COUNT`` and sets the drop flag of its record.
* A record with fewer than 256 points pushed is completed by fill zeros. The
  fill of half sweep h is active from the first cycle after both the boundary
  mark of h + 1 has arrived and no point of h remains in the queue, until its
  zeros are given. Each zero counts in ``FILL_COUNT`` and the record gets the
  fill flag.
* During the fill the points of h + 1 wait in the queue. A point that arrives
  while the queue holds 64 points after step 1 is dropped. It counts in
  ``DROP_QUEUE_COUNT`` and sets the invalid flag of its own record, which is
  filled at its end like any short record. Every record done with the invalid
  flag counts once in ``INVALID_COUNT``, at its ``record_done``.
* A sweep marker forces ``c`` to 0 at any count (early marker), which ends
  the current half sweep and starts a new sweep.
* If ``c`` reaches 2,400 without a marker, it wraps to 0 and that sample
  starts a new sweep with a new sweep number.

The stop sample described below also ends a half sweep and is handled the
same way.

Pending records
---------------

The resampler keeps the information of every record that is closed at its
input (its closing boundary sample has arrived) and not yet done, in four
entries. Such a record waits. A boundary sample is judged in cycle a + 2,
when it reaches the resampler, and a record whose ``record_done`` pulses in
that cycle no longer waits. A boundary sample that arrives while three closed
records wait is ignored by the resampler, and the fourth entry stays free for
the record that a stop closes. The open record then goes on through the next
half sweep with its own sweep number and half. It is flagged invalid, and its
crossings beyond position 255 are dropped and flag it drop as well. The
tracker is not affected, so the next boundary that finds an entry free
closes the record as usual. Records wait this long only when half sweeps
end much faster than the FFT takes 256 items each, as with a run of early
markers.

A start opens a record too, so it is taken only where an entry is free. A
sweep marker that arrives while ``run`` is 1 and the datapath is stopped is
the start sample only if fewer than four records wait in its port-register
cycle a, where the record that the stop closed counts as waiting from the
cycle after the stop sample. A marker that finds four records waiting is
treated like any sample while the datapath is stopped: it changes nothing,
takes no sweep number and opens no record, and the next marker that finds an
entry free starts the datapath. So a record is open only while three records
or fewer wait, a stop always finds an entry for the record it closes, and
the four entries hold every waiting record in every case.

Step clamps
-----------

A sum below 0 clamps the step to 0 and counts in ``CLAMP_LOW_COUNT``. A sum
above 2**24 - 1 clamps it to 2**24 - 1 and counts in ``CLAMP_HIGH_COUNT``.
The upper limit is one grid step less one unit, so a sample crosses at most
one grid point. The resonant sweep peaks at about 5.62 million a sample, a
third of the limit.
Either clamp on any sample of a half sweep sets the clamp flag of its record.
The crossing fraction always uses the clamped step.

Stop and restart
----------------

When you clear ``run``, the datapath stops at the next boundary sample. That
sample (the stop sample) is not processed, except that it supplies ``x[n+1]``
for the last crossing and closes the record. The half sweep that just ended
is completed to 256 points by zero fill as usual. If ``run`` is 1 again when
the boundary sample arrives, the datapath does not stop.

After a stop the FFT still holds the last record and the last P - 1 outputs
of the record before it, because it advances only when points arrive, and
closed records of the last run may still wait for the FFT. The back end
tells each record by its run. The ``start`` pulse, in cycle a + 1 of the
start sample, marks every record that has closed at the resampler by then
and has not yet completed at the FFT output: the records that wait, a record
that closes in the cycle of the pulse, and the records whose flags are in
the flag queue of ``u_power``. The mark travels with the record's flags. The
record of the start sample opens in cycle a + 2, so no record of the new run
is marked.

``u_power`` discards a marked record when it completes, and also a record
that completes in the cycle of the pulse. A discarded record is written to
the bank being written, but it is not handed, swaps no bank and gives no
peaks. Each still takes its own flags off the flag queue, which is never
cleared, so the queue stays in record order even when the record that the
stop closed is filled, and pushes its flags, after the start. A record that
completed before the pulse but whose ``spectrum_ready`` is still to come
(the two cycles after its completion) is dropped at the pulse: its bank swap
stands, but it is not handed. A ``spectrum_ready`` in the cycle of the pulse
starts no search, and a search in progress is abandoned. ``u_pair`` drops the
forward peaks it holds at the pulse. So no record from before a start reaches
the reports after it, and no peak from before the start is paired with one
after it.

A start loses every record of the last run that has not been handed to
``u_peak`` before the pulse, or whose search the pulse abandons. These are
always the last record before the stop and the one before it, which stay in
the FFT until points of the new run push them out, so the last two records
before a stop are never reported. A quick start, one that comes before the
records that waited at the stop have passed the FFT, also loses those
records, the one before the last two among them. The first record of the new
run is the first to be reported.

After a stop ``u_peak`` and ``u_pair`` still work on the records of the last
run that complete, and read ``THRESHOLD`` and ``PAIR_WINDOW`` for them. The
last of these is the record before the last two, which completes when point
P - 1 of the stop's record enters the FFT. At most four records wait at the
stop, so at most 3N + P - 1 enabled steps come before that completion, and
from 36 cycles after the stop sample, when the last point and mark of the run
have reached the point queue, the FFT steps in every cycle. ``spectrum_ready``
follows three cycles after the completion, ``peak_valid`` 185 cycles after
that at 256 points (313 at 512, see Peak finder budget, and 569 at 1,024,
with 256 more bin reads), and
``u_pair`` compares with ``PAIR_WINDOW`` within ten cycles of ``peak_valid``.
The last use of either register therefore comes at most 1,018 cycles after
the stop sample at 256 points, 1,918 at 512 and 3,713 at 1,024, one cycle
less after ``running`` falls.

Reset leaves the FFT in the same position (its output counter starts as if
two records were inside). These two empty records have no flags, pop nothing
and are discarded by a count of the first two completions after reset, so
the same rule holds for the first start after reset.

Pairing special cases
---------------------

* Two forward peaks that are nearest to one reverse peak do not share it. The
  stronger forward peak takes it, and the other takes its nearest unused
  reverse peak inside the window or stays unpaired.
* A forward peak with no unused reverse peak inside the window is unpaired.
  The status word gives the forward and target counts, and the difference is
  the number of unpaired forward peaks.
* If either record of the sweep carries the invalid flag, no targets are
  formed and every forward peak counts as unpaired.
* A forward record followed by another forward record replaces the held one,
  and the earlier sweep produces no group.
* A reverse record without held forward peaks of its own sweep number is
  paired with none. Its status word gives forward flags 1000 (binary) and a
  forward count of 0.

Report back-pressure
--------------------

Samples cannot be stalled, so a report stream held back by ``report_ready``
loses whole groups. A group (1 to 5 words) is accepted only if all its words
fit in the free entries of the queue when ``u_pair`` offers its first word.
Otherwise the whole group is dropped and counts in ``REPORT_LOSS_COUNT``, and
the next status word accepted carries the loss flag. The queue never holds a
part of a group. Readback responses never pass through the queue and are
never dropped. While a response waits in the holding register, the decoder
issues no further read, so the packet stream stalls instead.

Reset
-----

``rst_n`` is sampled by three flops in series (``u_reset_sync``), none of
which has an asynchronous reset, so both assertion and release are
synchronized. The second and third flops drive the memory hold, which forces
the enable, read and write pins of every SRAM low from one cycle before the
internal reset asserts until it releases. The SRAM pins therefore never
change inside a cycle while a macro is enabled, and a table word is never
written in part. Every other flop takes the internal reset as an asynchronous
active-low reset.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Rising edge of ``clk``
     - Effect
   * - First edge at which ``rst_n`` is low
     - First synchronizer flop goes low.
   * - Second such edge
     - Memory hold asserted.
   * - Third such edge
     - Internal reset asserted. ``packet_ready`` and ``report_valid`` fall.
   * - Third edge at which ``rst_n`` is high again
     - Internal reset and memory hold released.
   * - Fifth edge at which ``rst_n`` is high again
     - ``packet_ready`` rises (the skid buffer is empty). ``report_valid``
       stays low for at least the same two cycles.

A reset returns every control register to its reset value (see the register
map in the Vireo-RPU interface) and clears every status register, queue,
counter and flag, the run bit and the sweep number. It keeps the contents of
the five SRAMs, so you can set ``run`` again without reloading the tables. The FFT's data
registers are not cleared, and the discard rule under Stop and restart keeps
their contents out of the reports. A
packet word accepted at the first three edges above is discarded, and a
packet cut by reset is handled as the Vireo-RPU interface states.

The minimum reset length is 4 cycles of ``clk``. Because ``rst_n`` is sampled
only at clock edges, a pulse of that length is sampled low at 3 edges or
more even when both of its edges fall inside the first flop's setup and hold
window. The internal reset then lasts at least 3 cycles and the memory hold
at least 4. One cycle of internal reset clears every flop, since its
assertion is asynchronous at the flops.

Scan mode
---------

``scan_mode`` is high through scan shift and capture and low in operation.
It selects ``rst_n`` itself as the internal reset, so a capture never resets
the block whatever the synchronizer flops hold, and it holds every SRAM
disabled. The tester keeps ``rst_n`` high. ``scan_en`` is high during shift
only and opens every clock gate through its test enable.

The disabled SRAMs give no defined read data, so the registers that capture
it keep their contents in every cycle with ``scan_mode`` high and ``scan_en``
low. Each has a clock gate of its own for this, and no logic is added between
an SRAM's output and its register. A capture therefore loads no unknown value
into any flop. These are the read-data registers of the five SRAMs: both FFT
delay lines, the window, the warp table and the spectrum.

The same rules hold when ``scan_mode`` rises during operation, which a tester
never does but a test of the hold can. In a cycle with ``scan_mode`` high, a
window or warp table read waits, as it does through the memory hold. A
spectrum readback granted in such a cycle finds the SRAM disabled and returns
the word of the read before. A readback whose read data would be captured in
such a cycle also returns the word of the read before, because the register
holds.

Clocking
========

There is one clock, ``clk``, entering at the middle of the south edge. The
tree starts at the ``clk`` pin. The scan shift mode ``shift`` runs at 40 ns
(25 MHz) in both grades, and the functional mode ``func`` at the grade's
period.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Grade
     - ``func`` period
     - Sweep (2,400 samples)
     - Sign-off configuration
   * - 144 MHz
     - 6.944 ns
     - 60 kHz
     - ``vireo_rpu_f144``
   * - 120 MHz
     - 8.333 ns
     - 50 kHz
     - ``vireo_rpu``

The layout is built once at 6.944 ns and signed off at both periods, so the
144 MHz part also serves every 120 MHz socket. The functional constraints
(``constraints/func.sdc``) take the period from the environment variable
``PERIOD``. The two grades differ only in the period and in the bounds
derived from it, the one-cycle bounds of the scan ports. The bound on the
reset wire, 2.8 ns, is the same in both.

Every register group with an enable is clocked through a clock gate
(``clock_gate``, built on ``sg13g2_slgcp_1``) whose test enable is
``scan_en``. Each unit has gates for its idle state, and each FFT stage has
its own, fed by that stage's registered copy of the FFT enable. Synthesis
keeps those copies, because it would otherwise merge equal registers. The
port registers (sample port, packet port and report output register) sit on
the main level of the tree and never behind a gate.

The SRAM clock pins take the clock ahead of the registers that drive them, by
at least 0.3 ns at the fast corner, which the hold of the macro inputs needs.
In release 1.3 that lead was about 0.8 ns at the slow corner. At 144 MHz the
read register of the warp memory passes only with the lead, so the lead is
also a target of the clock tree at the slow corner, at least 0.5 ns (see SRAM
read and hold budgets). The clock-tree run reports it at both corners, and
any hold that remains at the macro inputs is fixed by buffers near the pins.

Sizes and margins
=================

Record length
-------------

The architecture keeps the record length whose logic cells (buffers and tie
cells aside) come nearest 31,000 at the first synthesis. The run recorded as
Cell counts at three record lengths gave these counts.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Points
     - Logic cells
     - Flops
     - Macro area (um2)
   * - 256
     - 39,216
     - 8,076
     - 350,869
   * - 512
     - 43,448
     - 10,006
     - 405,253
   * - 1,024
     - 52,287
     - 13,828
     -

The block is therefore built at 256 points (``POINTS_LOG2`` = 8), still 26%
above 31,000 cells. The report, packet and register formats are the same at
every length. Against 512 points you give up range and sensitivity, and keep
the resolution.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - 512 points
     - 256 points
   * - Bins that can be a peak
     - 1 to 254
     - 1 to 126
   * - Highest beat tone without alias
     - 255 cycles per half sweep
     - 127 cycles per half sweep
   * - Range resolution (one bin, c/2B)
     - unchanged
     - unchanged
   * - Position and pairing units
     - 1/64 and 1/128 bin
     - unchanged
   * - Signal-to-noise ratio per bin
     - reference
     - 3 dB lower

The maximum range halves. A bin is still c/2B, because the record still spans
the whole optical sweep, and 64 times finer positions still come from the
interpolation. The per-bin signal-to-noise ratio of a target drops by 3 dB,
because the FFT integrates 256 points of the half sweep instead of 512. A
beat tone of 128 to 255 cycles per half sweep, valid at 512 points, now
aliases. A target at bin 200 with Doppler D, for example, appears as a valid
pair at bin 56 with Doppler -D, at the wrong range and with the sign of the
Doppler reversed. The front end must therefore filter such tones, as the
Vireo-RPU integration notes state.

The sweep period is fixed at 2,400 samples, and the hub delivers one sample a
cycle, so each grade supports one sweep rate, its clock over 2,400. The 120
MHz grade takes the 50 kHz sweep and the 144 MHz grade the 60 kHz sweep. The
design fixes the half sweep at 1,200 valid samples, and the warp table covers
the period with 480 of its 512 words, one word per five samples. A 50 kHz
sweep at 144 MHz would need 2,880 samples a period, more than the 2,560 that
the table can cover, so the 144 MHz grade does not support it. The
requirements let the sweep rate double each time the length halves, but that
scaling is an upper bound that the design does not use. With a sweep of twice
the rate the second boundary of each sweep would fall on the next sweep
marker, and the reverse half would never be processed.

Record throughput
-----------------

A sweep lasts 2,400 cycles in both grades, the 50 kHz sweep at 120 MHz and the
60 kHz sweep at 144 MHz. Each half sweep is 1,200 cycles and gives one record
of 256 points and one spectrum of 128 bins. The FFT steps in 256 of every
1,200 cycles (21%) and stalls in the rest. The point rate of the resonant
sweep peaks at 128*pi/1,200 = 0.34 points a cycle at mid sweep, below the one
point a cycle that the FFT takes, so the queue holds at most one point in a
normal half sweep. ``u_peak`` has 1,200 cycles per record in normal operation,
and the worst case is derived under Peak finder budget. A sweep makes at most
five report words in 2,400 cycles.

The workload run measures ``record_cycles`` over a window of whole sweeps
after the loop has settled, as the window's cycles over the number of its
records that are reported with no drop, fill, clamp or invalid flag. Further
sweeps are fed after the window so that its records drain. The figure is
exactly 1,200 when no record is lost, and the locked goal holds it to 1,200
in both grades.

Timing budget per stage
-----------------------

Within one cycle at the slow corner, a register-to-register path gives up
0.25 ns of setup uncertainty, 0.25 ns of setup through the scan multiplexer,
5% derate and 0.45 ns of clock to output. About 7.0 ns remain for logic and
wire at 8.333 ns, and about 5.7 ns at 6.944 ns. A 14 by 14 multiply takes
most of that, so each multiply has its own stage and its rounding and
saturation the next. The port paths follow from the budgets in the Vireo-RPU
interface, counted from the mean clock arrival. Those budgets are set in
nanoseconds and are the same in both grades.

.. list-table::
   :header-rows: 1
   :widths: 26 10 22 10 22

   * - Path
     - 8.333 ns
     - Derivation
     - 6.944 ns
     - Derivation
   * - Register to register
     - 7.0 ns
     - (8.333 - 0.25 - 0.25) / 1.05 - 0.45
     - 5.7 ns
     - (6.944 - 0.25 - 0.25) / 1.05 - 0.45
   * - ``sample_*`` pin to port register
     - 4.3 ns
     - (8.333 - 3.3 - 0.25 - 0.25) / 1.05
     - 3.0 ns
     - (6.944 - 3.3 - 0.25 - 0.25) / 1.05
   * - ``packet_data``, ``packet_valid`` to port register
     - 3.5 ns
     - (8.333 - 4.2 - 0.25 - 0.25) / 1.05
     - 2.1 ns
     - (6.944 - 4.2 - 0.25 - 0.25) / 1.05
   * - ``report_ready`` to the D pins of the report unit
     - 3.8 ns
     - (8.333 - 3.8 - 0.25 - 0.25) / 1.05
     - 2.5 ns
     - (6.944 - 3.8 - 0.25 - 0.25) / 1.05
   * - Report output register to ``report_*`` pins
     - 3.6 ns
     - (8.333 - 3.8 - 0.25) / 1.05 - 0.45
     - 2.3 ns
     - (6.944 - 3.8 - 0.25) / 1.05 - 0.45
   * - ``packet_ready`` register to pin
     - 3.2 ns
     - (8.333 - 4.2 - 0.25) / 1.05 - 0.45
     - 1.9 ns
     - (6.944 - 4.2 - 0.25) / 1.05 - 0.45

The ``report_ready`` row covers every register that the pin selects for,
the report output register and the state that advances on a transfer (see
Reports). It is the one stream port without a port register (see Port
registers), so its logic and wire spread along the 900 um of report pins.

The loop steps that must each close in one cycle are the NCO accumulator
(a 32-bit add with the carry out of bit 23), the integrator (a 24-bit add
with saturation) and the step (a 33-bit add with clamp). Each must fit in one
stage, 5.7 ns at 144 MHz.

SRAM read and hold budgets
--------------------------

A read-data register captures straight from the macro pin. The budget left
for the wire and the capturing flop is the register-to-register figure before
clock to output, less the macro's slow clock-to-data time. That figure is
7.46 ns at 8.333 ns and 6.14 ns at 6.944 ns
(``(6.944 - 0.25 - 0.25) / 1.05``). The clock lead of the macros (see
Clocking) adds to the budget. At 120 MHz the placement does not count on it.
At 144 MHz the warp memory is short without it, so the lead is a target of
the clock tree, at least 0.5 ns at the slow corner, and the table gives the
budget at that minimum.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Macro
     - Clock to data, slow
     - Left at 8.333 ns, no lead
     - Left at 8.333 ns, 0.8 ns lead
     - Left at 6.944 ns, no lead
     - Left at 6.944 ns, 0.5 ns lead
   * - ``u_delay256_ram``
     - 5.3 ns
     - 2.2 ns
     - 3.0 ns
     - 0.8 ns
     - 1.3 ns
   * - ``u_delay128_ram``
     - 5.2 ns
     - 2.3 ns
     - 3.1 ns
     - 0.9 ns
     - 1.4 ns
   * - ``u_warp_ram``
     - 6.4 ns
     - 1.1 ns
     - 1.9 ns
     - -0.3 ns
     - 0.2 ns
   * - ``u_spectrum_ram``
     - 5.3 ns
     - 2.2 ns
     - 3.0 ns
     - 0.8 ns
     - 1.3 ns
   * - ``u_window_ram``
     - 5.0 ns
     - 2.5 ns
     - 3.3 ns
     - 1.1 ns
     - 1.6 ns

The clock-to-data figures are read from the macros' slow-corner Liberty
models at a typical load. The 0.8 ns lead is the slow-corner figure of
release 1.3. The spectrum memory is the same 2P 256x32 macro as
``u_delay256_ram`` at 256 points.

The warp memory gives its read data 6.39 to 6.52 ns after its clock at the
slow corner. At 6.944 ns its read register therefore fails by about 0.3 ns
while every clock pin arrives at the same time, as at placement, and passes
only because the macro takes the clock early. With the minimum lead of 0.5 ns
it keeps 0.1 to 0.2 ns. The release 1.4 layout gives a lead of 1.30 to
1.43 ns at the slow corner and 0.53 to 0.63 ns at the fast corner (the flow's
clock report on the routed layout, run record Release 1.4).

With so little left on the warp memory, every read-data register is placed
within about 30 um of its macro pin. The port register stage (see Port
registers) fixes each register that captures straight from a data output in
the four rows just below that output, before global placement, wherever the
rest of its unit goes. In the placement of the release 1.1 layout the
farthest of the 240 such registers lies 35.7 um from its pin.

The macro inputs need up to 0.35 ns of hold on the address and up to 0.41 ns
on other pins at the fast corner. A driving register gives 0.147 ns of clock
to output there, and the hold uncertainty is 0.05 ns. With the lead ``L``
the hold slack is ``0.147 + L - hold - 0.05``. A lead of 0.3 ns at the fast
corner gives 0.05 ns on the address and -0.01 ns on the worst pin, which the
buffers near the pins close. A lead built to 0.4 ns at the slow corner would
shrink to about 0.155 ns at the fast corner (buffer delay ratio 0.38) and
leave -0.10 ns, so the lead that hold needs is specified at the fast corner.
The slow-corner target of 0.5 ns at 144 MHz is for the read paths and comes
on top of it. At 8.333 ns the 0.8 ns lead still leaves about 6.5 ns
(``(8.333 - 0.8 - 0.25) / 1.05 - 0.45``) for logic and wire into the macro
inputs, whose setup is negative in the Liberty models. At 6.944 ns the
1.30 ns lead of the release 1.4 layout leaves about 4.7 ns
(``(6.944 - 1.30 - 0.25) / 1.05 - 0.45``).

Point queue depth
-----------------

Only a fill makes points wait. A half sweep with ``m`` pushed points needs
``F = 256 - m`` fill cycles, which begin 37 cycles after its closing boundary
sample. A point of the next half sweep whose crossing sample lies ``c``
samples after that boundary reaches the queue ``c + 37`` cycles after it, so
the points with ``c`` below ``F`` arrive during the fill and must all wait.
How many they are depends on how fast the next half sweep starts.

* Resonant sweep (the requirements' profile). Grid point ``j`` lies near
  sample ``(1200/pi) * acos(1 - (j + 0.5)/128)``, so the sweep starts slowly.
* Constant nominal rate. Point ``j`` lies at sample ``(j + 0.5) * 1200/256``,
  0.21 points a sample.
* Clamp rate. A step held at 2**24 - 1 from the boundary crosses point ``j``
  at sample ``j``, one point a sample.

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 20 20

   * - Points in the short half sweep
     - Fill cycles ``F``
     - Wait, resonant
     - Wait, constant rate
     - Wait, clamp rate
   * - 192
     - 64
     - 2
     - 14
     - 64
   * - 150
     - 106
     - 5
     - 23
     - 106
   * - 56
     - 200
     - 17
     - 43
     - 200
   * - 0
     - 256
     - 28
     - 55
     - 256

With the resonant sweep at most 28 points wait, even behind an empty record,
and at the constant nominal rate at most 55. The queue keeps 64 entries so
that a linear sweep, or any profile that puts at most 64 points into the
first 256 samples of a half sweep, loses no point behind any shortfall. A half
sweep that starts at the clamp rate fills the queue once the shortfall before
it exceeds 64 points: the 65th point (``j`` = 64) arrives in cycle 101 after
the boundary, inside the fill of a record of 191 points or fewer, and is
dropped. Outside a fill the queue holds at most one point.

Peak finder budget
------------------

The writer returns to a bank two completions after it hands the bank over.
The last bin of record ``r`` (bin 127, output position 254) is written to bank
``b`` in some cycle W. The next write of bank ``b`` is bin 0 of record r + 2
(output position 0), 2*256 - 254 = 258 enabled steps after position 254. The
FFT takes at most one step a cycle, so that write falls in cycle W + 258 at the
earliest, and ``spectrum_ready`` for record ``r`` is raised in cycle W + 1 at
the earliest, which leaves ``u_peak`` 257 cycles.

The 258 steps run in 258 cycles only if the queue feeds the FFT without a gap
from the 15th step of record r + 2 to the 17th step of record r + 3. A short
record r + 2 does that. A record of 15 points, for example, needs 241 fill
zeros at one a cycle, and about 25 points of the next half sweep queue during
the fill and follow at one a cycle. In normal operation the same 258 steps
take about 1,200 cycles.

The cycles of ``u_peak`` below are counted from its RTL, with
``spectrum_ready`` in cycle S. A read is issued to the macro in the cycle
given and its data arrives two cycles later.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Cycle
     - Action
   * - S
     - ``spectrum_ready``. Bank and record information are taken.
   * - S + 2 to S + 129
     - Reads of bins 0 to 127, one a cycle
   * - S + 134, S + 135
     - Reads of the left and right neighbours of the first peak
   * - 13 cycles later each
     - Neighbour reads of the next peak. Each peak takes two fetch cycles,
       three cycles of wait and eight of division.
   * - S + 174
     - Last read, the right neighbour of the fourth peak
   * - S + 185
     - ``peak_valid``, and ``u_peak`` is idle again

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Interval from ``spectrum_ready``, worst case
     - Cycles
   * - To the first write of the same bank by record r + 2
     - 257
   * - To the last read of ``u_peak`` (four peaks)
     - 174
   * - Margin
     - 83
   * - To the next ``spectrum_ready`` (record r + 1)
     - 256
   * - To ``u_peak`` idle
     - 185
   * - Margin
     - 71

``u_peak`` takes a new bank only while it is idle, so the second margin keeps
it from missing a record. No bank-busy interlock is needed. Any change to the
sequence of ``u_peak`` must keep its last read within 257 cycles of
``spectrum_ready``.

FFT pipeline depth
------------------

P is the number of registers on the path through the eight stages beyond the
255 words of the delay lines. P is 17: the input register of stage 1, the
commutator output register of each of the eight stages, and two pipeline
registers in each of the four stages that multiply by W8 or a twiddle (2, 3,
5 and 6). The -j of stages 1, 4 and 7 is applied at the delay-line output and
takes no register. An input therefore leaves 272 enabled steps after it
enters, and the output position counter starts at 240, which is -272 modulo
256. The output of record ``r`` completes at enabled step 256r + 527, while
the 16th point of record r + 2 enters, and after a stop the FFT holds the last
record and the last 16 outputs of the one before.

Core size
---------

Utilization is the area of the scan-inserted standard cells plus the macro
area, over the core area, and starts at 52% (release 1.3, see below for the
144 MHz grade). The macro areas come from their LEF sizes.

.. list-table::
   :header-rows: 1
   :widths: 34 30 18 18

   * - Macro
     - Size (um)
     - Area (um2)
     - Instance
   * - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - 96,266.6
     - ``u_delay256_ram``
   * - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 784.48 x 64.36
     - 50,489.1
     - ``u_delay128_ram``
   * - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - 79,719.9
     - ``u_warp_ram``
   * - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - 96,266.6
     - ``u_spectrum_ram``
   * - RM_IHPSG13_1P_256x16_c2_bm_bist
     - 236.8 x 118.78
     - 28,127.1
     - ``u_window_ram``
   * - Total
     -
     - 350,869.3
     -

The outline was computed once, at RTL freeze, from the cell area of the
scan-inserted netlist at 1.6:1 with the long side south:

.. code-block:: text

   core area = (cell area + 350,869) / 0.52
   width     = sqrt(1.6 * core area)          (south and north)
   height    = width / 1.6

The first placement at 256 points gave 819,505 um2 of cells in the
scan-inserted netlist, so the core came to 2,250,048 um2 on the row grid (1,901.76 x
1,183.14 um) and the die, with a 7.68 um margin on each side, to 1,917.12 x
1,198.26 um. From then on the floorplan script takes this die as its input
and derives the core from the margins, so a later netlist change moves the
utilization it reports and never the outline.

The 52% stays release 1.3's figure, 51.94% at the floorplan. The 144 MHz grade
keeps the outline, pins, macros and their positions, port registers, bit
slices, reset tree and eight scan chains of release 1.3, so it is a drop-in
for release 1.3. Its starting utilization, measured at the floorplan as
before, is budgeted at no more than 53.0%, and ``make utilization`` holds it
to that budget. One point of the core is about 22,500 um2, the area of about
350 scan flops, so the budget leaves the area of about 370 scan flops over
release 1.3.

RTL freeze
----------

The RTL is frozen at the commit "Build the block at 256 points" (b471ead).
Later RTL changes need a reason from a report, a review or a failing test. The
outline that 52% utilization gives from the frozen scan-inserted netlist is
fixed with it:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Outline
     - Width x height (um)
     - Area (um2)
   * - Die
     - 1,917.12 x 1,198.26
     - 2,297,208
   * - Core
     - 1,901.76 x 1,183.14
     - 2,250,048

The die area, ``die_area_um2 = 2297208``, is the figure that joins the locked
limits. It is a goal of at most 2,297,209 um2 there, and the floorplan script
takes the die above as its input (see Core size).

Three RTL changes followed the freeze. In the first, the project's scan check on
the routed netlist of commit a73d5f9 found 140 flops holding X after a capture
(Vireo-RPU run record, Closure at the frozen outline). They were read-data
registers of the SRAMs whose clock gate the pattern had enabled, loading the
undefined outputs of the macros that ``scan_mode`` holds disabled. Each
read-data register now holds its contents in scan capture (see Scan mode),
through a clock gate of its own whose enable ``scan_mode`` forces low, so the
SRAM clock-to-read-data paths are unchanged. The bench, mutants, coverage and
equivalence were run again on the changed RTL.

The second change adds the peak overflow flags (see Peak overflow) for
release 1.3. Release 1.2 had made the same change as an ECO on the routed
database of release 1.1, and commit 7ceb5b6 takes the ECO's patched RTL into
the source unchanged. It adds two flops, ``u_peak.u_list.overflow`` and
``u_pair.held_overflow``.

The third, also in release 1.3, keeps the flag queue of ``u_power`` in record
order across a quick restart (see Stop and restart). A start used to clear
the queue, so a record that the stop closed and that finished its fill after
the start left its flags in the cleared queue, and every later record was
reported with the sweep number, half and flags of the one before it until the
next start. The queue is no longer cleared, and a two-bit count skips the two
empty records after reset.

Derivative outline
------------------

The 512-point derivative (``vireo_rpu_p512``) is sized by the same measure as
the base, scan-inserted standard cells plus macros over the core, at 52% and
1.6:1. Its memories add up as follows.

.. list-table::
   :header-rows: 1
   :widths: 34 30 18 18

   * - Macro
     - Size (um)
     - Area (um2)
     - Instance
   * - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - 96,266.6
     - ``u_delay256_ram``
   * - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 784.48 x 64.36
     - 50,489.1
     - ``u_delay128_ram``
   * - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - 79,719.9
     - ``u_warp_ram``
   * - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - 150,650.1
     - ``u_spectrum_ram``
   * - RM_IHPSG13_1P_256x16_c2_bm_bist
     - 236.8 x 118.78
     - 28,127.1
     - ``u_window_ram``
   * - Total
     -
     - 405,252.9
     -

The core is then snapped to the row and site grid. The row count is taken
down to a whole number, the die adds the margins of 7.68 um (west and east)
and 7.56 um (south and north), and the die width is 1.6 times the die height
on the 0.48 um site grid. This rule gives the base's outline from its 819,505
um2 of cells. ``make outline TOP=vireo_rpu_p512`` prints the derivation from
the synthesized netlist.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Step
     - Value
   * - Scan-inserted standard cells (10,052 scan flops)
     - 987,643 um2
   * - Core at 52%, (987,643 + 405,253) / 0.52
     - 2,678,646 um2, 2,070.23 x 1,293.89 um at 1.6:1
   * - Rows, 1,293.89 / 3.78 = 342.3
     - 342, a core height of 1,292.76 um
   * - Die height, 1,292.76 + 2 x 7.56
     - 1,307.88 um
   * - Die width, 1.6 x 1,307.88 = 2,092.61 on the site grid
     - 4,360 sites, 2,092.80 um
   * - Core
     - 2,077.44 x 1,292.76 um, 2,685,631 um2
   * - Die
     - 2,092.80 x 1,307.88 um (1.600:1), 2,737,131 um2
   * - Starting utilization
     - 51.86%

The derivative's RTL is frozen at release 1.7's RTL, which last changed in
commit 8d691b1 (stage 4's input register). From the freeze its die area stands
as the ``die_area_um2`` goal of at most 2,737,132 um2 in the derivative's
sign-off configuration, and it joins the derivative's locked limits at the
next review.


The 512-point derivative
========================

``vireo_rpu_p512`` is the same RTL at ``POINTS_LOG2`` = 9. It keeps the base's
ports, clock, modes, reset, scan ports, word formats, registers and every rule
of Normal operation and Special cases. Only the figures below change. Its
testbench is the base's, compiled with the define ``VIREO_P512``, which
selects the top and the case folder ``tests/cases/p512/``.

Record and spectrum
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - 256 points (``vireo_rpu``)
     - 512 points (``vireo_rpu_p512``)
   * - Points a record, bins a spectrum
     - 256, 128
     - 512, 256
   * - NCO point index, grid step
     - bits 31:24, 2**24
     - bits 31:23, 2**23
   * - Step clamp
     - 0 to 2**24 - 1
     - 0 to 2**23 - 1
   * - Crossing dropped at record position
     - 256 or more
     - 512 or more
   * - Window table (``WINDOW``)
     - 0x200 to 0x27F, 128 words
     - 0x200 to 0x2FF, 256 words
   * - Spectrum (``SPECTRUM``)
     - 0x400 to 0x4FF, 0x400 + 128*bank + bin
     - 0x400 to 0x5FF, 0x400 + 256*bank + bin
   * - FFT stages, scaled stages, output scale
     - 8, 1 3 5 7, 1/16
     - 9, 1 3 5 7 9, 1/32
   * - Output position of bin k
     - bitreverse8(k)
     - bitreverse9(k), so 2*bitreverse8(k) for k below 256
   * - Last bin written (output position)
     - 127 (254)
     - 255 (510)
   * - Peak bins
     - 1 to 126
     - 1 to 254
   * - Peak position (1/64 bin)
     - 13 bits, up to 8,096
     - 14 bits, up to 16,288
   * - Point queue
     - 64 entries
     - 64 entries
   * - Pipeline depth P
     - 17
     - 21
   * - Record throughput
     - 1,200 cycles a record
     - 1,200 cycles a record

The throughput stays at one record a half sweep. The FFT steps in 512 of
every 1,200 cycles (43%), and the point rate of the resonant sweep peaks at
256*pi/1,200 = 0.67 points a cycle, still below one, so outside a fill the
queue holds at most one point. The report, packet and register formats are
unchanged. Range and Doppler keep their 16-bit fields in 1/128 bin, which
hold the largest range (32,576) and Doppler (-16,256 to 16,256) at 512
points.

Memories
--------

The five macros are the same at both lengths. At 512 points the delay-line,
window and spectrum memories are used in full, and the spectrum memory is the
two-port 512x32.

.. list-table::
   :header-rows: 1
   :widths: 18 30 26 26

   * - Instance
     - Macro
     - Use at 256 points
     - Use at 512 points
   * - ``u_delay256_ram``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - FFT stage 1, 128 of 256 words
     - FFT stage 1, 256 of 256 words
   * - ``u_delay128_ram``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - FFT stage 2, 64 points in 32 of 64 words
     - FFT stage 2, 128 points in 64 words
   * - ``u_warp_ram``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - Warp table, 480 of 512 words
     - Warp table, 480 of 512 words
   * - ``u_spectrum_ram``
     - RM_IHPSG13_2P_256x32_c2_bm_bist at 256 points,
       RM_IHPSG13_2P_512x32_c2_bm_bist at 512 points
     - Two banks of 128 bins
     - Two banks of 256 bins
   * - ``u_window_ram``
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - First half of the window, 128 of 256 words
     - First half of the window, 256 of 256 words

FFT
---

The nine stages follow the rules of Algorithm at ``N`` = 512, in groups of
three (stages 1 to 3, 4 to 6 and 7 to 9). Stage 9 is the last and takes no
factor, and the output is the DFT scaled by 1/32. The delay line of stage
``s`` is 2**(9-s) deep, 511 words in all.

.. list-table::
   :header-rows: 1
   :widths: 14 14 36 36

   * - Stage
     - Depth
     - Storage
     - Lines of two words
   * - 1
     - 256
     - ``u_delay256_ram``
     -
   * - 2
     - 128
     - ``u_delay128_ram``
     -
   * - 3 to 6
     - 64, 32, 16, 8
     - Registers, as Register delay lines gives
     - 31, 15, 7 and 3 lines, 56 line gates
   * - 7 to 9
     - 4, 2, 1
     - Registers that shift
     -

Stages 3 to 9 hold 127 words of 28 bits (3,556 flops). P is 21: the input
register of stage 1, the commutator output register of each of the nine
stages, two pipeline registers in each of the five stages that multiply
(2, 3, 5, 6 and 8), and the input register of stage 4, which takes the output
of stage 3 in a register of its own because the register stages are placed
in two lanes from 512 points. An input therefore leaves 532 enabled steps
after it enters, and the output position counter starts at 492, which is
-532 modulo 512. The output of record ``r`` completes at enabled step
512r + 1043, while the 20th point of record r + 2 enters. After a stop the
FFT holds the last record and the last 20 outputs of the one before. At most
two records lie between the FFT input and its output (512 < 511 + 21 <
1,024), so the record flag queue of ``u_power`` keeps its two entries.

Peak finder budget
------------------

The last bin of record ``r`` (bin 255, output position 510) is written in
cycle W, and the first write of its bank by record r + 2 (bin 0, position 0)
comes 2*512 - 510 = 514 enabled steps later, so ``u_peak`` has at least 513
cycles from ``spectrum_ready``. Its sequence is the base's with 128 more bin
reads: bins 0 to 255 are read in cycles S + 2 to S + 257, the neighbours of
the four peaks follow 13 cycles apart, the last read is in S + 302, and
``peak_valid`` follows in S + 313. The margins are 211 cycles to the rewrite
and 199 to the next ``spectrum_ready``, which comes 512 cycles after S at the
earliest.

Point queue depth
-----------------

The queue keeps its 64 entries at 512 points. By the method of Point queue
depth, a half sweep with ``m`` pushed points needs ``F = 512 - m`` fill
cycles, and grid point ``j`` of the next half sweep lies near sample
``(1200/pi) * acos(1 - (j + 0.5)/256)`` on the resonant sweep and
``(j + 0.5) * 1200/512`` at the constant nominal rate.

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 20 20

   * - Points in the short half sweep
     - Fill cycles ``F``
     - Wait, resonant
     - Wait, constant rate
     - Wait, clamp rate
   * - 384
     - 128
     - 14
     - 55
     - 128
   * - 300
     - 212
     - 38
     - 90
     - 212
   * - 235
     - 277
     - 64
     - 118
     - 277
   * - 234
     - 278
     - 65
     - 119
     - 278
   * - 150
     - 362
     - 107
     - 154
     - 362
   * - 3
     - 509
     - 196
     - 217
     - 509
   * - 0
     - 512
     - 198
     - 218
     - 512

This is a limit of the derivative that the base does not have. On the
resonant sweep a half sweep of 234 points or fewer makes more than 64 points
of the next half sweep wait, so the queue drops points of that record. Each
is counted in ``DROP_QUEUE_COUNT``, the record is flagged invalid, counted
once in ``INVALID_COUNT`` and completed by fill zeros, and its sweep gives no
target. Later records are not affected. At the constant nominal rate the
limit is a half sweep of about 360 points, and at the clamp rate 447. A queue
deep enough for an empty record (about 200 entries) was not built, because it
would cost more area than the case is worth. The case ``p512/short_sweep``
cuts a forward half to 299 points and leaves a record of 3 points behind it,
whose fill drops 235 points of the next record.

Spectrum reads while running
----------------------------

A ``SPECTRUM`` word returns the power written to it last before the read. At
256 points a read of the whole handed bank ends before record r + 2 rewrites
it, but at 512 points it does not: the read takes at least 1,280 cycles after
the peak finder's own reads, while record r + 2 starts to rewrite the bank
about 1,200 cycles after the hand-over. The Vireo-RPU interface (Spectrum
reads while running) states which bins keep their record.

Floorplan
=========

The outline is a rectangle at 1.6:1 with its long side south. The lidar data
hub abuts the south edge and the analog front end lies north. The block is
laid out along its data flow. Samples enter at the south-west and reach the
table memories on the west edge, the FFT runs east under the two delay-line
memories on the north edge, and power, peak, pair and report lie in the
south-east, between the spectrum memory and the report pins.

The drawing follows the routed release 1.1 layout at about 27 um a character
across and 54 um a line down. In it you find each memory named by its role, as
in the picture by unit that ``make picture`` draws. A digit marks the FFT
register columns of that stage (see Bit-slice placement), and the dotted row
marks the port registers (see Port registers).

.. code-block:: text

     north (front end, no pins)
   +--------------------------+-+----------------------------+--------------+
   |  delay256, FFT stage 1   | |  delay128, FFT stage 2     |              |
   |                          | +----------------------------+              |
   +--------------------------+                                             |
   +---------+               1     22  header columns, stages 1 and 2       |
   |  window |               1     22                                       |
   +---------+      333333333333333333333333 444444444444 55555556666677 88 |
   +---------------+333333333333333333333333 444444444444 55555556666677 88 |
   |  warp         |  FFT lane, stages 3 to 8, data flowing east            |
   |               |                                                        |
   +---------------+                        FFT logic           FFT logic   |
   |                                                                        |
   |  resampler                                                   power     |
   |                                                                        |
   |                                             +--------------------------+
   |                                      peak   |  spectrum                |
   |                    tracker                  +--------------------------+
   |                                                          power         |
   |                             config                                     |
   |                                              pair                      |
   |                                                                        |
   |                                                    report              |
   | ......... port registers .........  ......... port registers ......... |
   +------------------------------------------------------------------------+
     <-- samples --><---- packets ---->^ <----------- reports ------------>
     scan pins on the west edge        clk, rst

Every memory is placed in R0, which puts its Metal2 pins on its south side,
and flush with a core edge. The origins are lower-left corners in die
coordinates.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Memory
     - Origin (um)
     - Place
   * - ``u_delay256_ram``
     - 7.68, 1,053.73
     - North-west corner, above FFT stage 1
   * - ``u_delay128_ram``
     - 750.51, 1,126.34
     - North edge, one channel east of ``u_delay256_ram``, above FFT stage 2
   * - ``u_window_ram``
     - 7.68, 894.95
     - West edge, one channel below ``u_delay256_ram``
   * - ``u_warp_ram``
     - 7.68, 663.61
     - West edge, one channel below ``u_window_ram``
   * - ``u_spectrum_ram``
     - 1,206.61, 337.56
     - East edge, with its lower edge 330 um above the south edge of the core

These rules hold for every memory:

* A memory is never rotated or mirrored, because its pins can only be
  reached from below.
* Channels between memories are at least 40 um wide, and standard cells keep
  8 um away from every memory.
* No memory touches the south edge, because the streams, the clock and their
  port registers need it, and every memory blocks Metal1 to Metal4.

The two delay-line memories and the channel between them take 1,527 um of the
core width of 1,901.76 um (see Core size). The stage-2 memory follows the
stage-1 memory across one channel, and the two FFT stages meet at that
channel. The west stack (the stage-1, window and warp memories and two
channels) reaches 527 um down from the north edge.

The spectrum memory is raised to open a band for the back end. Because its
pins face south, ``u_power``, which writes it, and ``u_peak``, which reads it,
work from below, with ``u_pair`` and the report register between the memory
and the report pins. The lower edge of the memory is held 330 um above the
south edge of the core (``spectrum_band`` in ``flow/settings.tcl``), which
leaves a band 322 um high inside the halo. The table compares the band with
the area that the four units need.

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Area
     - um2
   * - Cells of power, peak, pair and report (routed release 1.1 layout)
     - about 146,000
   * - The same at the placement density of 0.60
     - about 243,000
   * - Band under the memory (703 x 322 um)
     - 226,000
   * - Band across the 900 um of report pins (900 x 322 um)
     - 290,000
   * - Strip under the memory in release 1.0 (703 x 110 um)
     - 77,500

The cell area counts every unnamed logic cell with the unit it connects to, as
``make picture`` does. In release 1.0 the lower edge of the memory lay at
y 125.88 um, and the placer pushed the four units into the middle of the block,
away from the report pins (Vireo-RPU design review, finding RS-4).

The placer arranges the units along the data flow. The table gives the
centre of the cells that carry the unit's instance name in the routed release
1.1 layout.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Unit
     - Centre (um)
     - Place
   * - ``u_resampler``
     - 524, 528
     - West half, around the warp and window memories, from the sample pins
       up to the FFT header
   * - ``u_tracker``
     - 456, 450
     - North of the sample pins, between the resampler and the
       configuration unit
   * - ``u_config``
     - 849, 227
     - North of the east end of the packet pins
   * - ``u_fft``
     - 1,081, 900
     - Header and lane under the delay-line memories, with the butterflies
       and multipliers around them
   * - ``u_power``
     - 1,538, 395
     - Under the spectrum memory, with about 30% of its named cells north of
       it, toward the end of the FFT lane
   * - ``u_peak``
     - 1,162, 315
     - West of the spectrum memory and under it
   * - ``u_pair``
     - 1,269, 170
     - Between the spectrum memory and the report unit
   * - ``u_report``
     - 1,437, 104
     - Along the report pins

Pins are placed as the Vireo-RPU integration notes list them and keep their
release 1.0 positions (see section Pin positions there). The 128 functional
pins lie on the south edge and the 18 scan pins on the west edge, below the
warp memory. No pin is on the north or east edge.

Derivative floorplan
--------------------

The derivative keeps the base's plan on its larger outline (see Derivative
outline). The memories are found and placed by the same rules, so each one is
flush with the core edge it borders and every channel is 40 um.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Memory
     - Origin (um)
     - Place
   * - ``u_delay256_ram``
     - 7.68, 1,163.35
     - North-west corner
   * - ``u_delay128_ram``
     - 750.51, 1,235.96
     - North edge, one channel east of ``u_delay256_ram``
   * - ``u_window_ram``
     - 7.68, 1,004.57
     - West edge, one channel below ``u_delay256_ram``
   * - ``u_warp_ram``
     - 7.68, 773.23
     - West edge, one channel below ``u_window_ram``
   * - ``u_spectrum_ram``
     - 1,399.63, 337.56
     - East edge, with its lower edge 330 um above the south edge of the core

The derivative's pin table is written by ``scripts/pin_plan.tcl`` from the
outline. Samples and packets are spread evenly from 27.84 um to 30 um west of
the middle of the south edge, reports from 30 um east of the middle to 27.84
um from the east end, and ``clk`` and ``rst_n`` sit 2.4 um either side of the
middle. Every centre lies on a Metal2 track. The 18 scan pins keep the base's
span on the west edge, 27.72 to 643.44 um, which is below the warp memory.
Applied to the base's outline, the same rule gives 109 of release 1.0's 146
pins exactly, and each of the other 37 one track (0.48 um south, 0.42 um west)
west or south of its recorded place.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Pins
     - First centre (um)
     - Last centre (um)
   * - ``sample_data[0]`` to ``packet_ready``
     - 27.84
     - 1,016.64
   * - ``clk``, ``rst_n``
     - 1,044.00
     - 1,048.80
   * - ``report_data[0]`` to ``report_ready``
     - 1,076.64
     - 2,064.96
   * - ``scan_mode`` to ``scan_out[7]`` (west)
     - 27.72
     - 643.44

The FFT's 144 column places from stage 3 onward need two lanes at this width,
and a lane holds 85. Both lanes run east, stage 3 in the first and stages 4 to
9 in the second (``slice_lanes`` in ``flow/settings.tcl``), so that stage 9
ends beside ``u_power``, above the spectrum memory. The pitch is 19.20 um. The
lanes stand 12 rows (45.36 um) apart, where the base's stand 6 apart, so that
a spare island fits between them (see Spare cells). The second lane reaches
below the warp memory, so it starts 12 um east of that memory's read-data
registers, not 12 um east of the memory.

.. list-table::
   :header-rows: 1
   :widths: 16 20 14 26 24

   * - Lane
     - Stages
     - Places
     - x of the columns (um)
     - Rows (um)
   * - Header
     - 1 and 2
     - 3
     - 679.20, 1,162.56 and 1,181.76
     - 1,013.04 to 1,118.88
   * - First
     - 3
     - 66
     - 436.32 to 1,684.32
     - 861.84 to 967.68
   * - Second
     - 4 to 9
     - 78
     - 461.28 to 1,939.68
     - 710.64 to 816.48

Stage 4 takes its input through a register of its own
(``u_fft.u_stage4.active.hop.input_q``), which stands as the first column of
the second lane. The change of lane is therefore one hop from register to
register, with no logic on it: from stage 3's ``pipe_q`` at x 1,684.32 um in
the first lane to stage 4's ``input_q`` at x 461.28 um in the second, 1,223.0
um across and 151.2 um down, 1,374.2 um of wire a bit. From ``input_q`` the
data runs 614.4 um along the lane to the butterfly beside stage 4's
``delay_q[0]``. The script prints both lengths, and it stops if a stage with
an input register does not begin a lane.

Bit-slice placement
-------------------

A placement script (``flow/place_fft.tcl``) fixes the FFT's data registers
after the power grid and before global placement, and the placer builds the
butterflies and multipliers around them. The script finds them by name. In
each stage instance ``u_fft.u_stage<s>`` (s from 1 to 8) they are ``pipe_q``
(pipeline), ``delay_q`` (register delay line, an array of 28-bit words with
index 0 nearest the butterfly input) and ``mux_q`` (commutator output). Bits
13 to 0 are the real part and bits 27 to 14 the imaginary part. At 256 points
the instances ``u_stage9`` and ``u_stage10`` pass their input through and
hold no register. The script then places 75 registers (2,100 bits): 63
delay-line words, the eight commutator registers and the pipeline registers
of stages 2, 3, 5 and 6.

* Each 28-bit register is a column one flop wide and 28 rows high, bit 0 in
  the lowest row. A column is 105.84 um high (28 rows of 3.78 um).
* The column pitch is 18.72 um, which is 1.1 times the widest scripted flop
  (``sg13g2_sdfrbpq_1``, 16.8 um) rounded up to the 0.48 um site.
* Within a stage the columns run from the far end of the delay line to
  ``delay_q[0]`` beside the butterfly, followed by ``mux_q`` and ``pipe_q``
  in the order the data passes them.
  In a stage of two-word lines the lines come first, each tail column beside
  its head column, then ``delay_q[1]`` and ``delay_q[0]``. No shift from a
  tail to its head is longer than one pitch, and the head multiplexer is
  placed along the heads. Its path into ``delay_q[0]`` takes the long wire,
  because it ends at a register with most of a cycle spare, while the
  butterfly path from ``delay_q[0]`` is the stage's tightest.
  One empty column separates two stages. A delay line longer than 32 columns
  would fold into bands of 32, but at 256 points stage 3 fills exactly one.
  A fold never falls between a tail and its head, and the script stops if a
  band width would put one there. The script takes the record length from
  the highest stage it finds and stops if a ring stage holds another number
  of lines than (D - 2)/2.
* Stages 3 to 8 form one lane that runs east. Its 72 columns and 5 empty
  columns take 77 of the 78 places between x 436.32 um, 12 um east of the
  warp memory, and the east edge of the core. The lane covers the rows from
  y 797.6 to 903.4 um.
* Stages 1 and 2 keep their delay lines in memory, and their columns lie in a
  header row one lane step (34 rows, 128.52 um) above the lane, from y 926.1
  to 1,031.9 um. Column positions are left edges. The ``mux_q`` of stage 1
  sits at x 679.68 um, near the east end of the stage-1 memory. The
  ``mux_q`` and ``pipe_q`` of stage 2 sit at x 848.16 and 866.88 um, halfway
  between that column and the butterfly of stage 3, within the span of the
  stage-2 memory.

The figures come from the site list of the placement of the release 1.1
layout. A hop runs from the output register of a stage (``pipe_q`` in stages
2, 3, 5 and 6, ``mux_q`` in the others) to the register beside the butterfly
of the next stage, and the table gives the distance between the column
centres.

.. list-table::
   :header-rows: 1
   :widths: 14 30 30 26

   * - Hop
     - From
     - To
     - Distance (um)
   * - 1 to 2
     - ``mux_q`` of stage 1
     - ``mux_q`` of stage 2
     - 187
   * - 2 to 3
     - ``pipe_q`` of stage 2
     - ``delay_q[0]`` of stage 3
     - 197
   * - 3 to 4
     - ``pipe_q`` of stage 3
     - ``delay_q[0]`` of stage 4
     - 318
   * - 4 to 5
     - ``mux_q`` of stage 4
     - ``delay_q[0]`` of stage 5
     - 168
   * - 5 to 6
     - ``pipe_q`` of stage 5
     - ``delay_q[0]`` of stage 6
     - 94
   * - 6 to 7
     - ``pipe_q`` of stage 6
     - ``delay_q[0]`` of stage 7
     - 56
   * - 7 to 8
     - ``mux_q`` of stage 7
     - ``delay_q[0]`` of stage 8
     - 37

Only the hop from stage 3 to stage 4 exceeds 300 um. A stage takes its input
at the butterfly, beside ``delay_q[0]`` at the downstream end of its band.
Each hop therefore crosses the whole delay line of the next stage. From stage
3 to stage 4 that is 17 pitches: the empty column and the 16 delay columns
of stage 4. Ordering a band the other way
round would shorten the hop, but the wires from the butterfly to ``mux_q``
would then cross the band instead, and the same 28-bit span would only move
inside the stage. Measured the same way in the placement of release 1.0,
whose lanes folded back, the hop from stage 5 to stage 6 was 1,106 um and the
hop from stage 1 to stage 2 was 865 um.

After routing, no scripted register may sit more than 5 um from its scripted
site. The project's own script measures that on the routed database.

Port registers
--------------

The first input register and the last output register of every stream port
lie within 150 um of the pin, measured in a straight line from the centre of
the pin to the centre of the register. The registers of a port are those it
reaches through logic alone, from an input forward to the registers it loads
and from an output back to the registers that drive it.

A flow stage (``flow/place_ports.tcl``) fixes these registers after the
bit-slice placement and before global placement. It walks from every
``sample_*``, ``packet_*`` and ``report_*`` port to its registers and gives
each register to the port with the fewest registers among those that reach
it, which is its data bit. The registers are packed into the third to fifth
rows above the south edge of the core, just above the rows of the port
buffers, each as near its pin as the rows allow. A port that reaches more
than four registers is left to the placer.

``report_ready`` is the one exception, listed with its reason in
``flow/port_register_exceptions.csv`` (Vireo-RPU design review, finding
RS-1). It selects the next state of the report output register directly (see
Reports) and reaches 73 registers: the 64 ``report_data`` registers,
``report_valid``, and the count, read pointer and ``holding_valid`` of the
report queue. They spread along the 900 um of report
pins, and no place lies within 150 um of all of them. The input budget of the
port holds it instead (see Timing budget per stage). In the routed release
1.1 layout its worst path met that budget with 0.61 ns of slack at the slow
corner.

``scripts/check_port_registers.py`` measures the rule on the routed layout.
It fails on a port beyond 150 um that has no exception, on a port without a
register and on any input it cannot read. In the routed release 1.1 layout it
passed.

.. list-table::
   :header-rows: 1
   :widths: 18 14 26 42

   * - Stream
     - Ports
     - Worst distance (um)
     - Worst port
   * - Sample
     - 26
     - 20.4
     - ``sample_sweep``
   * - Packet
     - 34
     - 20.4
     - ``packet_ready``
   * - Report
     - 65
     - 20.4
     - ``report_data[61]``
   * - Exception
     - 1
     - 900.4
     - ``report_ready``

On the routed layout of release 1.0 the same check fails. Every stream port
lies beyond 150 um there, and the worst of the 125 without an exception is
``report_valid`` at 1,628 um.

Reset tree
----------

The internal reset leaves ``u_reset_sync`` at the output of its scan bypass
multiplexer. In release 1.1 it reached the asynchronous resets of 1,511 flops,
and the other 6,565 flops had no reset in the RTL, so their reset pins were
tied off. Of the four flops that release 1.3 adds, ``u_peak.u_list.overflow``
and ``u_power.empty_count[1:0]`` have a reset and ``u_pair.held_overflow``
has none, so the reset reaches 1,514 flops, and the 98 spare flops of release
1.5 (see Spare cells) bring it to 1,612. The reset must release
every flop in the same cycle, so its paths are timed as recovery and removal
checks at both corners and in both modes.

A script (``flow/reset_tree.tcl``) builds the distribution at the start of
placement repair, before any repair can grow chains of small buffers on the
net. It removes every buffer under the multiplexer, splits the sinks by
halving the longer side of their bounding box until each group holds at most
eight (the library's fanout limit) within a half perimeter of 150 um, and
puts one buffer at the centre of what it drives, level by level up to the
root. Each level takes the smallest buffer that keeps the slew at its loads
within 0.25 ns on the placement estimate, and the tree is legalized after
sizing. Its nets and buffers are marked dont_touch, and the clock-tree,
global-route and post-route ECO stages stop if a repair has changed it. The
final stage reports its levels, insertion delay, spread, and recovery and
removal slack.

``rst_n`` reaches the synchronizer's first stage under a bound of 2.8 ns (see
the functional constraints). In the base the placer puts the synchronizer
near enough, with 0.69 ns to spare. In the derivative it put the first stage
about 1,480 um of wire from the pin, which missed the bound by 0.143 ns, so
the port step fixes the derivative's three synchronizer stages in the rows
above the ``rst_n`` pin (``reset_sync_beside_pin`` in ``flow/settings.tcl``).
The tree then grows from the middle of the south edge.

Electrical limits
=================

Transition limit
----------------

Every net of both sizes has a maximum transition of 0.7 ns at the slow corner
(1.08 V, 125 C), in operation and in scan shift. The constraints of both
modes set it on the whole design, and the sign-off configuration states it as
``max_slew_ns``. Up to release 1.7 the blocks were held to the kit's own
limits alone: the standard cells' Liberty allows 2.507 ns and the constraints
add a fanout of 8. The derivative's hop passed those with one
``sg13g2_buf_1`` a bit and a 1.09 ns transition at stage 4's input register.

The limit is about 10% of the 144 MHz grade's period of 6.944 ns. It keeps
every input transition below the 1.263 ns point of the Liberty tables, where
a cell's delay and setup are interpolated between close points and not across
the last step of the table to 2.507 ns. It also bounds the edge on which
crosstalk and short-circuit current act. ``sg13g2_buf_1`` reaches the limit
at about 0.11 pF and ``sg13g2_buf_4`` at about 0.43 pF.

.. list-table::
   :header-rows: 1
   :widths: 36 24 40

   * - Nets
     - Limit
     - Set by
   * - Every net, both modes and both sizes
     - 0.7 ns, slow corner
     - the constraints of both modes
   * - Memory inputs
     - 0.595 ns, slow corner
     - the memories' own Liberty, which stays in force
   * - Clock sinks
     - 150 ps, typical corner
     - sign-off's clock check, which the tree meets at about 0.1 ns

The port drivers stay as they are. The constraints drive every input with
``sg13g2_buf_4`` and load every output with 20 fF. Synthesis reads the
functional constraints, so the limit steers its buffering as well. With the
limit in, the synthesized netlists of both sizes were identical to release
1.7's, so the starting utilization at the floorplan stays 52.76% for the base
(budget 53.0%) and 51.86% for the derivative.

The timer does not check a net that case analysis holds constant. In both
modes that hides ``scan_en``, ``scan_mode`` and the ties of the spare clock
gates from the check. The ties never switch, and the two test inputs are
sized by the flow itself (see Test inputs).

Long nets
---------

Placement repair takes a maximum wire length, so the hop and every other long
net get repeaters before routing, and the limit holds at placement, after the
clock tree and on the routed layout. The hop stays register to register, with
repeaters between. The length is the longest wire that the repeater drives,
with one to four loads at its far end, while the far end stays within the
limit less the repair's slew margin of 20%, which is 0.56 ns. The repeater's
own input is taken at 0.56 ns too, because in a chain it is the far end of the
segment before.

``make wire_length`` (``scripts/wire_length.tcl``) builds a repeater, its wire
and its loads (``D`` of ``sg13g2_sdfrbpq_1``) for every case, writes each wire
as a distributed RC line of 40 segments and times it at the slow corner with
the timer's default delay calculator (dmp_ceff_elmore) and with arnoldi. The
shorter result of the two holds. The wire takes the values of the placement
estimate (``set_wire_rc -signal`` in the platform's ``setRC.tcl``) and then
those of each routing layer. The table gives the worse far-end transition of
the two calculators with one load on the estimate.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Wire (um)
     - ``sg13g2_buf_1`` (ns)
     - ``sg13g2_buf_4`` (ns)
     - ``sg13g2_buf_8`` (ns)
   * - 200
     - 0.255
     - 0.110
     - 0.076
   * - 400
     - 0.483
     - 0.182
     - 0.117
   * - 600
     - 0.725
     - 0.261
     - 0.179
   * - 800
     - 0.979
     - 0.358
     - 0.261
   * - 1,000
     - 1.248
     - 0.460
     - 0.359
   * - 1,100
     - 1.387
     - 0.520
     - 0.406
   * - 1,200
     - 1.530
     - 0.589
     - 0.464
   * - 1,400
     - 1.828
     - 0.739
     - 0.608

The longest wire within 0.56 ns follows for each buffer. The last column is
the spacing beyond which a repeater shortens the delay, as the resizer
computes it for the same estimate. It does not look at transition.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 15 15 15 15

   * - Repeater
     - Area (um2)
     - Input (fF)
     - Estimate, one load (um)
     - Estimate, four loads (um)
     - Metal2, four loads (um)
     - Least-delay spacing (um)
   * - ``sg13g2_buf_1``
     - 7.26
     - 2.1
     - 465
     - 419
     - 423
     - 1,218
   * - ``sg13g2_buf_2``
     - 9.07
     - 2.5
     - 817
     - 772
     - 756
     - 1,349
   * - ``sg13g2_buf_4``
     - 14.52
     - 3.5
     - 1,159
     - 1,114
     - 1,053
     - 1,455
   * - ``sg13g2_buf_8``
     - 23.59
     - 8.0
     - 1,337
     - 1,293
     - 1,190
     - 1,243
   * - ``sg13g2_buf_16``
     - 45.36
     - 15.9
     - 1,389
     - 1,345
     - 1,233
     - 1,186

The repeater is ``sg13g2_buf_4``. It is already the port driver and the
buffer of the ``scan_en`` tree, and beyond it the wire's own resistance
governs. At 1,100 um the line alone adds 0.22 ns of Elmore delay, as much as
the driver does, so ``sg13g2_buf_8`` gains about 15% of length for 1.6 times
the area and 2.3 times the input capacitance, and ``sg13g2_buf_16`` about 20%
for 3.1 and 4.6 times. ``sg13g2_buf_1`` and ``sg13g2_buf_2`` reach only about
40% and 70% as far. The least-delay spacing of ``sg13g2_buf_4`` is also the
longest of the five.

The hand check takes the driver as a resistance. At an input of 0.56 ns the
rising transition of ``sg13g2_buf_4`` grows by 1.55 ns/pF between 0.259 and
0.432 pF, which for a 20 to 80% edge is 1.55 / ln 4 = 1.12 kohm. The Elmore
delay at the far end of the line is

.. code-block:: text

   T = Rd (Cw + CL) + Rw (Cw / 2 + CL)

   Rd = 1.12 kohm, CL = 2.6 fF, 1,100 um on the estimate:
   Cw = 1,100 x 0.1731 fF = 0.190 pF,  Rw = 1,100 x 2.073 ohm = 2.28 kohm
   T  = 1.12 x 0.193 + 2.28 x 0.098 = 0.216 + 0.223 = 0.439 ns

A single pole with that delay has an edge of ln 4 x T = 0.61 ns, against
0.49 ns (dmp_ceff_elmore) and 0.52 ns (arnoldi) from the timer. The single
pole overstates a distributed line's edge and reaches 0.56 ns at 1,041 um. The
root sum of squares of the driver's edge, 0.023 ns + 1.55 ns/pF over the whole
load, and the line's ln 4 x Rw (Cw / 2 + CL) reaches 0.56 ns at 1,284 um. The
timer's 1,114 to 1,159 um lies between the two.

On the routed layout the layer sets the length. Metal4 and Metal5 have about a
third of the estimate's resistance, and Metal5 half its capacitance as well,
so a net that the router takes up to them could run 1.4 to 2.3 times as far.
Of the layers that long nets take, Metal2 is the most resistive. Repair
places its repeaters before the router picks a layer, so the length must hold
on Metal2.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Wire
     - Resistance (ohm/um)
     - Capacitance (fF/um)
     - One load (um)
     - Four loads (um)
   * - Estimate
     - 2.073
     - 0.1731
     - 1,159
     - 1,114
   * - Metal2
     - 2.535
     - 0.1691
     - 1,100
     - 1,053
   * - Metal3
     - 1.543
     - 0.1828
     - 1,222
     - 1,179
   * - Metal4
     - 0.631
     - 0.1665
     - 1,636
     - 1,589
   * - Metal5
     - 0.684
     - 0.0857
     - 2,650
     - 2,558

The maximum wire length is therefore 1,000 um, with ``sg13g2_buf_4`` as the
repeater, rounded down from the 1,053 um of Metal2 with four loads. A wire of
1,000 um ends at 0.46 ns with one load and 0.49 ns with four on the estimate,
and at 0.52 ns with four on Metal2. The hop of 1,374 um takes one repeater a
bit. The length holds for a net whose driver is at least as strong as
``sg13g2_buf_4``. A weaker driver at the head of a long net, such as the
``sg13g2_buf_1`` of the hop in release 1.7, is left to the slew repair, which
resizes it or adds a repeater. The length is below the least-delay spacing, so
the longest nets give up a little delay for their edges.

Test inputs
-----------

``scan_en`` switches at every change between shift and capture, and
``scan_mode`` on entry to test, but case analysis holds both constant in the
timing of either mode (see Scan). Both are therefore sized against the limit
by the flow, as the reset tree is sized against its own aim. Each level of
the ``scan_en`` tree takes a buffer that keeps the transition at its loads
within 0.56 ns on the placement estimate, and the ``scan_mode`` buffer beside
its pin, with any buffer behind it, is sized to the same aim. The transition
report (``make transition_report``) times both trees with the case analysis
lifted, on the placement estimate of any stage or on the routed layout, and
fails where either is over 0.7 ns. The sign-off's own checks run it on the
routed layout.

The reset tree keeps its planned levels and buffers (see Reset tree). Its aim
of 0.25 ns already lies well inside the limit.

Clock trunk rule
----------------

The clock nets that drive clock buffers form the trunk of the tree. They route
on a non-default rule of double width and double spacing on Metal2 to Metal5,
the clock layers. The double spacing about halves the trunk's coupling to its
neighbours, so less crosstalk reaches the clock edges, and the double width
halves the resistance and the current density of the tree's longest and most
strongly driven wires. The leaf nets, which drive the registers, clock
gates and memory clock pins, keep the default rule, because they are short (a
leaf holds at most eight sinks within 60 um) and many.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Rule
     - Width (um)
     - Spacing (um)
     - Tracks a wire
   * - Default (leaves and signals)
     - 0.20
     - 0.21
     - 1
   * - Trunk
     - 0.40
     - 0.42
     - 3

A default wire beside a trunk wire must have its centre at least
0.20 + 0.42 + 0.10 = 0.72 um from the trunk's centre (half the trunk's width,
its spacing and half the default width). The routing tracks lie
0.48 um apart across and 0.42 um upright, so the next track on each side is
blocked and the one after it (0.96 or 0.84 um away) is free. A trunk wire
therefore takes about three tracks in place of one.

Power grid
==========

Metal1 rails follow the rows. Metal5 stripes run east to west across the
whole block, over the macros as well, where they meet the SRAMs' Metal4
supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``). TopMetal1 stripes run north
to south across the whole block and carry its supply pins. Signals use Metal1
to Metal5 only, and TopMetal2 belongs to the chip.

The chip feeds the block through its TopMetal2 straps, which cross the block
east to west (the pitch is given in the Vireo-RPU integration notes). The IR
analysis feeds each net where its TopMetal2 straps cross its TopMetal1
stripes. The static drop from those points to every cell must stay within 3%
of the supply on each rail, 32.4 mV at the slow corner's 1.08 V. That figure
is the block's whole share, and the chip's straps and bumps carry their own.

Decoupling capacitance
======================

Decap cells (``sg13g2_decap_8``, and ``sg13g2_decap_4`` where a gap is too
narrow for it) are placed in the row gaps before detailed routing, and fill
cells take the gaps that remain. Decap cells added after routing break the
kit's Metal1 spacing rule (M1.b), which is why release 1.4 carries none.

Charge a cycle
--------------

The amount of decap follows from the charge that the block draws from VDD in
each cycle. The workload draws 28.24 mW at 144 MHz at the typical corner
(Vireo-RPU run record, Release 1.4), all but 0.012 mW of it internal and
switching power:

.. code-block:: text

   Cs = P / (VDD**2 * f) = 28.24 mW / ((1.2 V)**2 * 144 MHz) = 136 pF switched
   Q  = Cs * VDD                                             = 163 pC a cycle

The standard cells draw 157.0 pC of it and the memories 6.4 pC. At 120 MHz
the workload draws 23.54 mW, which is again 163 pC a cycle, so one amount
serves both grades. Release 1.5's spare flops, which are clock-tree sinks,
and its larger clock tree raise the workload to 30.07 mW at 144 MHz, and the
standard cells then draw 167.4 pC a cycle (Vireo-RPU run record, Release
1.5).

If the capacitance ``C`` between the rails near a cell alone supplies that
charge, the supply there falls by ``dV = Q / C``. Holding ``dV`` to 10% of
VDD (0.12 V) for the standard cells' 167.4 pC takes 1,395 pF between the
rails, about ten times the switched capacitance.

Cell capacitance
----------------

The table gives the small-signal capacitance between VDD and VSS of the decap
cells, with a fill cell beside them, and their leakage from the kit's Liberty.
``make decap_capacitance`` finds the capacitance with ngspice from the kit's
CDL netlists and transistor models, read at run time. Each cell is driven at
the corner's supply with a small AC signal on VDD, and the capacitance is the
imaginary part of the supply current at 1 MHz over the angular frequency. At
144 MHz the figure is the same within 2%.

.. list-table::
   :header-rows: 1
   :widths: 20 16 11 11 11 11 10 10

   * - Cell
     - Size (um)
     - Typical (fF)
     - Slow (fF)
     - Fast (fF)
     - Typical (pW)
     - Slow (pW)
     - Fast (pW)
   * - ``sg13g2_decap_4``
     - 1.92 x 3.78
     - 17.9
     - 17.1
     - 18.6
     - 395.6
     - 98.6
     - 1,468.6
   * - ``sg13g2_decap_8``
     - 3.36 x 3.78
     - 35.5
     - 33.8
     - 36.9
     - 791.2
     - 197.3
     - 2,937.2
   * - ``sg13g2_fill_8``
     - 3.84 x 3.78
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0

The typical corner is 1.2 V and 25 C with the typical models, the slow corner
1.08 V and 125 C with the slow models, and the fast corner 1.32 V and -40 C
with the fast models, as in the Liberty files. A decap cell is an nMOS and a
pMOS transistor 1 um long, each with its gate on the opposite rail, so its
capacitance is nearly all gate oxide. ``sg13g2_decap_8`` gives 2.79 fF/um2
against 2.47 fF/um2 for ``sg13g2_decap_4``, so it is used wherever it fits. The
simulated supply current of each decap cell agrees with its Liberty leakage
within 2%. That leakage is gate current, which follows the supply more than
the temperature, so it is lowest at the slow corner.

Logic that does not switch in a cycle also holds charge between the rails,
through the gates and junctions of its conducting transistors. The same
simulation of ``sg13g2_inv_1``, ``sg13g2_nand2_1``, ``sg13g2_a22oi_1``,
``sg13g2_buf_4`` and ``sg13g2_sdfrbpq_1``, with their inputs held low and high
(the flop with its clock held), gives 0.41 to 0.79 fF per um2 of cell area.
The estimate below takes the lowest, 0.41 fF/um2 (``sg13g2_inv_1`` with its
input high), for every logic cell. On release 1.4's 913,683 um2 of logic that
is 373 pF, so 935 pF of decap holds the whole block to 10%.

Local droop
-----------

``make decap_droop`` estimates the droop of a routed layout. It divides the
rows into tiles 50 um square and gives each tile the charge of its cells a
cycle, from the per-instance power of the sign-off's power check (internal
plus switching power over VDD x f), and the capacitance of its decap cells and
idle logic. A tile's droop is ``dV = Q / C`` of that tile. The memories' charge
is left out, because no decap cell can lie on a memory. The estimate also
packs every gap with decap cells, to give the most that each tile can hold.
The estimate accepts a power table from another route of the same placement,
because decap, fill and antenna cells draw no switching charge and may differ
by name. The table gives the estimate on release 1.4's routed layout with the
per-instance power of its 144 MHz sign-off, and on release 1.5's base layout
with that of its 144 MHz sign-off run with ``--record`` (run record Release
1.5). The last column is release 1.5's placement with decap placed by tile
charge (see Placement by tile charge), estimated with the same release 1.5
power table, since the logic cells and their places are the same.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Droop, % of VDD
     - Release 1.4, no decap
     - Release 1.4, every gap filled
     - Release 1.5, 1,059 pF
     - Release 1.5 placement, 1,035 pF by tile charge
   * - Whole block (all charge over all capacitance)
     - 35.1
     - 4.6
     - 9.7
     - 9.84
   * - Tile, 99th percentile
     - 471
     - 37.1
     - 203
     - 36.8
   * - Worst tile
     - 1,507
     - 44.5
     - 1,233
     - 56.3
   * - Tiles over 10%, of the 717 that draw charge
     - not counted
     - not counted
     - 367
     - 215

The worst tiles of release 1.4 are nearly empty ones that hold a lone
clock-tree buffer. The worst, at x 1,457.7 um and y 607.6 um, holds one
``sg13g2_buf_4`` that draws 0.107 pC against 6 fF. Decap in the same tile
mends them. Dense tiles cannot be mended locally. The FFT lane, which has no
gaps, and the densest logic, which has few, stay at up to 44.5% with every gap
filled, and 57% of the charge is drawn in tiles that stay above 10%. Their
charge must come from decap in the tiles around them and from the grid.

Release 1.5 placed its decap in the order of the static drop, so sparse tiles
with a lone clock buffer and no gap filled stayed as they were. The worst, at
x 1,707.7 um and y 257.6 um, drew 0.088 pC against 6 fF (1,233%). With decap
placed by tile charge it holds 21 decap cells, 0.745 pF, and reads 9.7%. Every
tile whose own gaps can hold its share now ends at or below 10%. The 215 tiles
still above 10% are exactly those that stay above it with every gap filled, and
they draw 58.8% of the charge. The worst of them, at x 557.7 um and y 457.6 um,
draws 1.731 pC against 1.918 pF of decap and 0.645 pF of idle logic, with no
gap left. The decap that their shortfall places in the tiles around them is
not credited by the estimate, which counts a tile's own capacitance alone.

Decap target
------------

The target is not typed. The decap step takes it from a table of the charge a
cycle and idle logic capacitance of each 50 um tile, counted as ``make
decap_droop`` counts them, and applies the method of Charge a cycle to the
table's sums. On release 1.5's sign-off:

.. code-block:: text

   C  = Q / (0.10 * VDD) = 167.43 pC / 0.12 V      = 1,395.3 pF between the rails
   Cd = C - Cidle        = 1,395.3 pF - 382.72 pF  = 1,012.5 pF of decap

This is where the method changed. Release 1.5 typed a target of 1,060 pF,
rounded up to cover the 1,052 pF that its tiles need for 10% each. The derived
target is the least that holds the whole block to 10%, and it falls with the
charge when the power falls. The per-tile need now enters through the shares
(see Placement by tile charge), so the step places more than the target where
the gaps allow. In ``sg13g2_decap_8`` the target is about 28,500 cells and
362,000 um2, about 40% of the 913,000 um2 that the logic leaves free in the
rows. The rest of the gaps keep fill cells and room for later repairs. A 5%
target would take about 2,400 pF for the whole block, over 95% of the free
area, and is not sought.

The table is ``flow/decap_tiles.csv``, a generated file. Its first line names
the script, the run and the checksums of the power table and DEF that it was
made from. The committed table comes from release 1.5's 144 MHz sign-off and
routed base. The decap step stops if the table is missing, if a line does not
parse, or if its tiles are not exactly the tiles that this layout's rows touch
(``make decap_table_check`` runs the step on bad tables and a missing one).
The decap settings in ``flow/settings.tcl`` give the droop limit (0.10), the
supply (1.2 V), the spill reach (three tiles) and each decap cell's typical
capacitance (0.03547 pF for ``sg13g2_decap_8``, 0.01792 pF for
``sg13g2_decap_4``).

When the design or its power changes, you regenerate the table from the new
layout's sign-off and route again:

.. code-block:: sh

   make decap_tiles TILES_RUN="release N, 144 MHz sign-off vireo_rpu_f144"
   make all

``TILES_POWER`` and ``TILES_DEF`` default to ``build/signoff/vireo_rpu_f144/power/instances.tsv``
and the routed DEF of ``build/flow``. The logic is placed before the decap, so
the new table fits the layout that it was made from, and the build starts
again at the detailed route.

Placement by tile charge
------------------------

The decap step places the decap cells itself, after global routing and before
detailed routing. Each tile's share is its part of the capacitance between the
rails, in proportion to its charge, less the tile's own idle logic and never
below zero. The shares add up to 1,052.1 pF, more than the target, because a
tile whose idle logic exceeds its part gives no surplus to the others. A trial
on release 1.5's placement with a share of the target itself, in proportion to
the charge, left the whole block at 10.04% and 290 tiles over 10%, against
9.88% and 271 for the share less idle logic (both with each tile rounded to
the nearest cell, not up).

The step works in this order:

1. It lists the free sites of every row between the placed cells and packs
   each gap with ``sg13g2_decap_8``, and one ``sg13g2_decap_4`` where four to
   six sites remain. Each slot belongs to the tile that holds its centre.
2. Tiles take slots in their own gaps, the tile with the most charge first,
   until the share is met, so each tile's decap rounds up to the next cell.
   The first slot of every gap is taken before the second, to spread the
   cells over the tile's rows.
3. In the same order, a tile that is still short takes the free slots of the
   tiles up to three tiles (150 um) away, nearest first.
4. The slots taken become placed instances in their row's orientation. The
   supplies are connected and the placement is checked (``check_placement``)
   before the router starts.

Three tiles is the shortest reach that meets the target on release 1.5's
placement. Trials with the cells rounded to the nearest placed 986.1 pF (97.4%)
at two tiles, 1,029.3 pF at three, 1,048.9 pF at four and 1,054.6 pF at six,
with 50, 24, 8 and 0 tiles left short. The table gives the build of release
1.5's placement with the step as it stands, and the DRC check of sign-off
(``--only drc``) on its GDS. That check leaves the memories' insides and the
density unchecked.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Target
     - Routed layout
   * - Decap capacitance
     - 1,012.5 pF, derived
     - 1,035.2 pF (102.2%)
   * - In the tiles' own gaps, and in their neighbours'
     - shares of 1,052.1 pF
     - 677.5 pF and 357.7 pF
   * - Decap cells (``sg13g2_decap_8``, ``sg13g2_decap_4``)
     - about 28,500 as ``sg13g2_decap_8``
     - 26,300 and 5,713, 375,494 um2
   * - Tiles short of their share after the spill
     - reported
     - 24 of 809, by 26.8 pF in all
   * - Router markers after detailed routing
     - 0
     - 0
   * - DRC of the GDS, the kit's deck run by sign-off
     - clean, M1.b included
     - 0 markers of 862 rules
   * - Droop, whole block
     - 10% of VDD or less
     - 9.84%
   * - Droop, 99th percentile and worst tile
     - reported
     - 36.8% and 56.3%

The decap placed leaks 23.1 uW at the typical corner, 5.8 uW at the slow
corner and 85.6 uW at the fast corner, under 0.1% of the workload's power at
the typical corner. The sign-off's power check reads the decap cells' leakage
from the Liberty, so the layout's power figures include it.

The derivative has a tile table of its own (``flow/decap_tiles_p512.csv``).
It is written by ``make decap_tiles`` from a first routed layout of the
derivative, laid out without decap (``DECAP_TABLE=none``), and from that
layout's power check at 120 MHz: 228.03 pC a cycle over 947 tiles and 457.2
pF of idle logic, so the target is 1,443.1 pF. The tracker and resampler in
the south-west draw up to 1 pC a tile, which no tile's own gaps can hold. At
the base's reach of three tiles the step placed 1,340.9 pF (92.9%), and at
five tiles 1,439.5 pF, which left the whole block at 10.02%. The derivative's
shortfall therefore spreads up to six tiles (300 um), the least reach at
which the whole target is placed. The droop figures are ``make decap_droop``
on the routed layout with its own power check.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (derivative)
     - Target
     - Routed layout
   * - Decap capacitance
     - 1,443.1 pF, derived
     - 1,458.6 pF (101.1%)
   * - In the tiles' own gaps, and in their neighbours'
     - shares of 1,489.4 pF
     - 866.3 pF and 592.2 pF
   * - Decap cells (``sg13g2_decap_8``, ``sg13g2_decap_4``)
     - reported
     - 36,985 and 8,187
   * - Tiles short of their share after the spill
     - reported
     - 34 of 947, by 41.8 pF in all
   * - Droop, whole block
     - 10% of VDD or less
     - 9.92%
   * - Droop, 99th percentile and worst tile
     - reported
     - 58.3% and 72.8%

What the figures leave out
--------------------------

No dynamic drop analysis is run. The only analysis of the supply is the static
drop (see Power grid), and the droop above is an estimate, not a waveform.

* Each tile is assumed to supply the charge of a whole cycle from its own
  capacitance. The estimate ignores the charge that the grid delivers during
  the cycle, the inductance of the grid, bumps and package, the timing of the
  current within the cycle, which peaks after the clock edge, and the tiles
  around it.
* The capacitance of idle nets' wires, of the rails themselves and of the
  cells' own layout is not counted, because the CDL netlists hold the
  transistors only. The memories' internal capacitance and any decap of the
  chip are not counted either.
* The idle logic is counted at the lowest figure of the cells simulated, for
  every logic cell, including those that switch in the cycle.
* The capacitance is the small-signal figure at the supply of each corner.
  The charge comes from one workload at the typical corner.
* The decap step places by the charge of the sign-off that made its table. A
  change of the design or its power takes effect in the decap only once the
  table is made again from the new layout's sign-off.

Spare cells
===========

Spare cells let a late fix be made in metal alone. They are placed in islands
after global placement, so the starting utilization at the floorplan (52.41%)
is that of release 1.4, and they stay through every repair and legalization.

Each island holds a mix from which common fixes can be built, with its inputs
tied low through the island's own tie cells and its outputs left open. A tie
cell drives eight pins at most, the library's fanout limit.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Spare
     - Cell
     - In each island
   * - Inverter
     - ``sg13g2_inv_2``
     - 2
   * - NAND2, NOR2, AND2, OR2
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_and2_1``, ``sg13g2_or2_1``
     - 1 each
   * - AOI21, OAI21
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
   * - MUX2, XOR2
     - ``sg13g2_mux2_1``, ``sg13g2_xor2_1``
     - 1 each
   * - Scan flop with reset
     - ``sg13g2_sdfrbpq_1``
     - 1
   * - Tie low
     - ``sg13g2_tielo``
     - 3

An island is 14 cells and 183 um2. The gates and tie cells are dont_touch. A
dont_touch flop stops the clock tree builder, so the spare flop is kept by
being an ordinary sink instead: its clock pin joins a spare clock gate and its
reset pin joins the internal reset before either tree is built, its scan
enable joins ``scan_en``, and the chain stitching takes it like any other
flop. Only its D input is tied. An ECO can therefore use it as a control
register that resets, without touching either tree or the chains. A pair of
spare inverters serves as a repeater on a long new wire, since no buffer can
be added.

The islands lie on a square grid of 150 um over the standard-cell area. A grid
point in a memory halo or over a bit-slice column moves to a free point within
a quarter of the pitch, or is dropped. On a square grid of pitch p the
farthest point is p away in routed (Manhattan) wire, but the memories cut
channels in which logic lies farther than that from every grid island, so
islands are added where logic would lie more than 150 um from one. Release
1.5 has 98 islands, 80 on the grid and 18 added for reach: 1,372 cells and
17,959 um2, 2.8% of the placed cells and 1.9% of their area. The farthest
logic cell lies 153.5 um from the centre of its nearest island. Release 1.6,
whose placement differs, has 96 islands, 80 on the grid and 16 added, 1,344
cells. The island count follows the placement, so a layout's own count is the
one that the floorplan and scan check reports.

The derivative's core is 1.19 times the base's, so its island count must lie
between 95 and 131. Its FFT lanes are about 1,500 um long. With the base's 6
rows between lanes, the lanes and their 12 um clearance closed one band about
255 um high, in which no island fits, and 80 islands were added along both of
its edges for reach (165 in all). With 12 rows between lanes an island fits
between them, and the derivative has 121 islands, 103 on the grid and 18
added for reach. The spares
stage writes the plan (``spares.csv`` in the build folder), and the floorplan
and scan check holds the placed islands to it.

Spare clock gates
-----------------

A spare flop clocked every cycle draws about 6.4 uW at 144 MHz for nothing, so
the spare flops take their clock through latch clock gates
(``sg13g2_slgcp_1``, the cell of the RTL's own clock gates). A gate's clock
pin costs about as much as a flop's, so one gate serves a group of
neighbouring islands, up to eight, which is the leaf fanout of the clock tree.
The groups are found by halving the set of islands across the longer side of
its bounding box, with each half taking a share of the islands in proportion
to the gates that it needs, until every group holds eight islands or fewer.
This gives the least number of gates, ``ceil(islands / 8)``. Each gate is
placed at the free spot nearest the centre of its group's islands.

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - Pin
     - Net
     - Purpose
   * - ``CLK``
     - ``clk``, through the tree
     - the free-running clock
   * - ``GATE``
     - ``spare_gate_NN_low``
     - held low by the gate's own ``sg13g2_tielo``
   * - ``SCE``
     - ``scan_en``, through its tree
     - opens the gate in scan shift, so the spare flops stay on the chains
   * - ``GCLK``
     - ``spare_gate_NN_clock``
     - the group's spare flops, through buffers of the tree

Beside each gate stands a ``sg13g2_tiehi`` on a net of its own
(``spare_gate_NN_high``) with no load, which an ECO uses to open the gate. The
tie cells and their nets are dont_touch. The gate is not, because the scan
stitching moves every scan enable pin onto its tree. Release 1.5's 98
islands would take 13 gates with groups of 7 or 8, and release 1.6's 96 take
12 gates of 8. The spares stage lists each gate with its
place and islands (``spare_gates.csv`` in the build folder).

The clock tree builder balances each gated branch with the rest of the tree,
so that a spare flop taken into use meets timing with its gate open. The
constraints of both modes set ``GATE`` of the spare gates to 1 by case
analysis, so the branches are timed open, and the tied ``GATE`` is left to the
power analysis and simulation. In shift mode ``SCE`` opens the gates as well,
but the sign-off timer stops the clock at a gate whose ``GATE`` is constant 0,
whatever ``SCE`` is, so the case analysis is needed there too.

The figures that follow come from one build of release 1.5's layout with the gates added, with ``make all``,
then ``make spare_clock`` and the power check of the 144 MHz sign-off. The
tree put 122 buffers under the 13 gates. On the extracted wires the spare
flops' clocks arrived between 0.124 ns before and 0.047 ns after the
registers' mean at the slow corner (the registers themselves span -0.113 to
+0.055 ns), and between 0.056 ns before and 0.016 ns after it at the fast
corner. A spare flop's clock must arrive within the tree's skew limit (0.15
ns) of the registers' mean at both corners. The workload at 144 MHz fell from
30.073 mW in release 1.5's sign-off to 29.165 mW. The spare flops drew 0.016
mW in place of 0.626 mW, and the gates and their branches 0.028 mW in place of
about 0.565 mW, which is the spare flops' share by pin count of the leaf
buffers that drove them in release 1.5.

ECO 2
=====

ECO 2 added ``STATUS`` bit 2 (``read_bank``), the complement of the power
unit's ``write_bank``, once a spectrum has been handed since reset. Releases
1.5 and 1.6 made it in metal alone on the spares of the routed base. From
release 1.7 the bit is in the RTL, the model, the testbench and the cases, and
the interface page describes it with the rest of ``STATUS``. The ECO's query,
patch and route stages, its two sign-off configurations and its planted
faults are built from release 1.6's commit only, and its run records stay as
they were.

The spare islands and the spare clock gates stay in both sizes for the next
change in metal. The integration notes say how such a change opens a spare
gate.

Scan
====

Scan is full scan with eight chains, stitched by location after the first
global placement. Synthesis at 256 points counted 8,076 flops in release 1.1,
and release 1.3 adds the two overflow flops and the two-bit count of the
power unit's flag queue, 8,080 in all. The 98 spare flops of release 1.5 make
8,178, so a chain holds 1,022 or 1,023 flops and one load takes about 40.9 us
at the 25 MHz shift clock. Release 1.6 adds the nine flops of the line selects
and has 96 spare flops, 8,185 in all. The stitching in the flow gives the final chain
lengths. No chain
ends on the first synchronizer flop. The scan ports (``scan_mode``,
``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``) exist in the RTL with
``scan_out`` tied low, so that the RTL and the netlist agree on ports. In
``shift`` mode ``scan_en`` and ``scan_mode`` are 1 by case analysis, and in
``func`` mode both are 0. Each of the two enters through a buffer beside its pin, which
the flow adds because port buffering leaves out ports that the constraints
hold constant, so the chip's wire to the pin sees one gate.

Power
=====

The block's power is the figure of the sign-off's power check at the typical
corner (1.2 V and 25 C with the typical models). No limit bounds it. The
check runs the locked testbench's ``workload`` case on the final netlist at
the grade's period. The case holds ten sweeps at one sample a cycle with
three targets, 27,300 cycles. The check takes the toggle rate and duty of
every pin from that run, clock pins included, so the cycles in which a clock
gate is closed count. All 179,373 pins of release 1.5 are annotated. Each
instance's internal, switching and leakage power then follows from the
Liberty and the extracted parasitics, without glitches. The check writes the
power of every instance to ``power/instances.tsv`` in its run folder and the
rates that it used to ``activity/activity.tcl``.

Breakdown
---------

``make power_breakdown`` reads that table together with the activity file and
the routed netlist. It prints the power by class, by unit and FFT stage and by
register group, the flops that take every clock edge although they can hold
their value, and the share of the flops' clock edges that the workload gates
off, and it writes the figures to a CSV file. The inputs are make variables.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Variable
     - Default
     - Content
   * - ``POWER_TABLE``
     - ``build/signoff/vireo_rpu_f144/power/instances.tsv``
     - Per-instance power of a sign-off run
   * - ``POWER_ACTIVITY``
     - ``build/signoff/vireo_rpu_f144/activity/activity.tcl``
     - Pin toggle rates of the same run
   * - ``POWER_NETLIST``
     - ``build/flow/route/vireo_rpu.v``
     - Routed netlist of the same layout, for the connections
   * - ``POWER_REPORT``
     - ``report.json`` of the same run
     - Sign-off's own power figures, to compare with (empty to skip)
   * - ``POWER_LIBERTY``
     - the kit's typical standard-cell Liberty
     - Pin directions, cell functions and the clock gate cell
   * - ``POWER_CSV``
     - ``build/power/breakdown.csv``
     - Figures written, with the report beside it as ``.log``

Every instance falls in exactly one class.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Class
     - Instances
   * - Flops
     - Sequential cells of the Liberty other than clock gates, with the spare
       flops (``spare_NN_flop``) as a class of their own
   * - Clock buffers, ungated tree
     - Buffers and inverters that the clock reaches from the ``clk`` port
       before any clock gate, the five ``memory_clock_buffer_*`` included
   * - Clock buffers under gates
     - Buffers below the output of a clock gate
   * - Clock gates
     - Cells that the Liberty marks as clock gates (``sg13g2_slgcp_1``)
   * - Macros
     - The five SRAMs
   * - Decap, tie, antenna, fill
     - By cell
   * - Logic
     - Every other cell, with the repair buffers and the reset and scan
       enable trees

The script checks that the classes add up to the table's total, and that the
sign-off's clock, sequential, macro and combinational figures each equal a
sum of its classes. It fails with a message on a missing input, an empty
table, a line that it cannot parse, a missing column, a total that is not the
sum of its three parts, a table that does not match the netlist, a flop clock
pin without a rate or a figure of the report that the classes do not give.
``make check_power_breakdown_fault`` shows these failures on hand-made inputs.

Release 1.5 at 144 MHz
----------------------

The figures are those of ``make power_breakdown`` on the 144 MHz sign-off of
release 1.5's release run (Vireo-RPU run record, Release 1.5), with that
run's routed netlist. Sign-off's own figures agree with them: clock 9.327 mW
(the tree and the gates), sequential 15.294 mW (the flops and spare flops),
macros 1.104 mW and combinational 4.348 mW (logic, decap and tie).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - Cells
     - Power (mW)
     - Share
   * - Flops
     - 8,080
     - 14.669
     - 48.8%
   * - Spare flops
     - 98
     - 0.626
     - 2.1%
   * - Clock buffers, ungated tree
     - 243
     - 3.833
     - 12.7%
   * - Clock buffers under gates
     - 2,065
     - 4.708
     - 15.7%
   * - Clock gates
     - 213
     - 0.787
     - 2.6%
   * - Logic
     - 36,912
     - 4.324
     - 14.4%
   * - Macros
     - 5
     - 1.104
     - 3.7%
   * - Decap
     - 31,480
     - 0.024
     - 0.1%
   * - Tie, antenna and fill
     - 58,154
     - 0.000
     - 0.0%
   * - Total
     - 137,250
     - 30.073
     - 100%

The clock draws most of the power. Of the flops' 14.669 mW, 13.668 mW is
internal power, and a flop's power follows the share of clock edges that
reach it: 6 to 10 uW for a flop clocked on nine edges in ten or more, 1.8 to
2.0 uW at a fifth of the edges and 0.5 uW for a flop that is almost never
clocked (see the register groups below). The tree and the gates add 9.33 mW,
and logic switching 2.81 mW. The five memory clock buffers draw 0.064 mW of
the ungated tree.

Synthesis leaves the combinational cells and the clock tree without unit
names. A unit's figure therefore holds its flops, clock gates and memories,
and the clock buffers below the unit's own clock gates are given beside it.
The cells without a unit name draw 13.514 mW: the clock tree 8.541 mW, logic
4.324 mW, the spare flops 0.626 mW and the decap 0.024 mW.

.. list-table::
   :header-rows: 1
   :widths: 22 13 15 15 15 20

   * - Unit
     - Flops
     - Flops (mW)
     - Memories (mW)
     - Unit (mW)
     - Buffers under its gates (mW)
   * - ``u_fft``
     - 2,756
     - 5.121
     - 0.695
     - 5.869
     - 471, 1.175
   * - FFT stage 1
     - 107
     - 0.189
     -
     - 0.199
     - 28, 0.066
   * - FFT stage 2
     - 252
     - 0.420
     -
     - 0.431
     - 58, 0.138
   * - FFT stage 3
     - 1,109
     - 1.982
     -
     - 1.987
     - 173, 0.445
   * - FFT stage 4
     - 482
     - 0.906
     -
     - 0.911
     - 72, 0.187
   * - FFT stage 5
     - 333
     - 0.631
     -
     - 0.636
     - 54, 0.134
   * - FFT stage 6
     - 319
     - 0.628
     -
     - 0.633
     - 63, 0.146
   * - FFT stage 7
     - 87
     - 0.190
     -
     - 0.195
     - 14, 0.037
   * - FFT stage 8
     - 58
     - 0.122
     -
     - 0.128
     - 9, 0.022
   * - ``u_resampler``
     - 2,888
     - 5.479
     - 0.092
     - 6.083
     - 820, 1.931
   * - ``u_tracker``
     - 507
     - 3.072
     - 0.221
     - 3.384
     - 155, 1.452
   * - ``u_report``
     - 655
     - 0.452
     -
     - 0.475
     - 279, 0.001
   * - ``u_power``
     - 242
     - 0.176
     - 0.096
     - 0.301
     - 82, 0.102
   * - ``u_config``
     - 385
     - 0.250
     -
     - 0.291
     - 79, 0.005
   * - ``u_peak``
     - 381
     - 0.095
     -
     - 0.123
     - 106, 0.041
   * - ``u_reset_sync``
     - 3
     - 0.021
     -
     - 0.021
     -
   * - ``u_pair``
     - 263
     - 0.004
     -
     - 0.013
     - 73, 0.001

Beside its eight stages, ``u_fft`` holds the two delay-line memories
(0.695 mW) with their tie cells, and the FFT's position counter and valid
flag (9 flops, 0.053 mW).

A register group is a register's flops, named without the synthesis suffix
and without any index, so the copies of a generate loop form one group. The
clock column is the mean share of the edges of ``clk`` that reach the group's
clock pins. The table gives the ten groups that draw most, and the CSV file
the largest 20.

.. list-table::
   :header-rows: 1
   :widths: 46 12 14 14 14

   * - Register group
     - Flops
     - Power (mW)
     - Per flop (uW)
     - Clock
   * - ``u_fft.u_stage3.delay_q``
     - 896
     - 1.575
     - 1.76
     - 19.2%
   * - ``u_fft.u_stage4.delay_q``
     - 448
     - 0.834
     - 1.86
     - 19.2%
   * - ``u_resampler.u_farrow.u_sample_delay.g_stage.value``
     - 288
     - 0.578
     - 2.01
     - 19.2%
   * - ``u_resampler.u_queue.g_entry.value``
     - 896
     - 0.477
     - 0.53
     - 0.3%
   * - ``u_resampler.u_point_delay.g_stage.value``
     - 224
     - 0.434
     - 1.94
     - 19.2%
   * - ``u_fft.u_stage5.delay_q``
     - 224
     - 0.417
     - 1.86
     - 19.2%
   * - ``u_report.report_data``
     - 64
     - 0.388
     - 6.06
     - 100%
   * - ``u_resampler.point_valid``
     - 34
     - 0.326
     - 9.58
     - 90.7%
   * - ``u_resampler.u_divider.g_stage.g_carry.remainder``
     - 144
     - 0.291
     - 2.02
     - 19.2%
   * - ``u_resampler.u_divider.g_stage.g_carry.divisor_held``
     - 144
     - 0.277
     - 1.92
     - 19.2%

These ten groups hold 3,362 flops and draw 5.60 mW, and the largest 20 draw
7.73 mW, 52.7% of the flops' power.

Flops clocked on every edge
---------------------------

312 flops take every edge of ``clk`` on the workload: the 98 spare flops and
214 others, on the ungated tree or under gates that the workload never
closes. Of those 214, 125 have a feedback multiplexer in D, that is, some
value of the other inputs of their D cone makes D equal to the flop's own Q,
so the flop holds its value through logic while it is clocked. None of them
takes D from a ``sg13g2_mux2_1`` with Q on a data input, because synthesis
builds the feedback from other gates. The script therefore decides each flop
from the Liberty functions of the cells in its D cone. A cone of up to 16
inputs is evaluated for every input value (118 flops). A larger cone is first
cut at the nets that do not depend on Q, and if the cut cone never follows Q
the flop does not hold (3 flops). Otherwise a value at which the whole cone
holds is sought among 65,536 random ones (93 flops found one), and a flop
decided in none of these ways fails the run.

.. list-table::
   :header-rows: 1
   :widths: 18 10 14 58

   * - Unit
     - Flops
     - Power (mW)
     - Registers
   * - ``u_report``
     - 73
     - 0.442
     - ``report_data`` 64, ``u_queue.count`` 4, ``u_queue.read_pointer`` 3,
       ``holding_valid``, ``report_valid``
   * - ``u_tracker``
     - 44
     - 0.272
     - ``sweep_number`` 16, ``count`` 12, ``word`` 9, ``group_slot`` 3,
       ``half``, ``running``, ``sweep_started``, ``zero_pending``
   * - ``u_fft``
     - 8
     - 0.042
     - ``position_q`` 8
   * - All
     - 125
     - 0.756
     -

Clock edges gated off
---------------------

For each flop, the share of edges gated off is one less the toggle rate at
its clock pin over that of ``clk``, and the block's share is the mean over
the flops. On the workload 1,627.5 of the 8,080 flops' edges a cycle reach a
clock pin, so 79.9% of them are gated off. With the 98 spare flops, which
take every edge, it is 78.9% of 8,178.

The two grades
--------------

The 120 MHz figures are ``make power_breakdown`` on the 120 MHz sign-off of
the same release run. The workload's activity in each cycle is the same at
both periods, so every dynamic figure scales with the clock and the run's
energy agrees within 0.03%. Only the leakage stays.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - 144 MHz
     - 120 MHz
   * - Total (mW)
     - 30.073
     - 25.067
   * - Internal, switching, leakage (mW)
     - 22.336, 7.700, 0.036
     - 18.613, 6.417, 0.036
   * - Flops and spare flops (mW)
     - 15.294
     - 12.746
   * - Clock tree and gates (mW)
     - 9.327
     - 7.773
   * - Logic (mW)
     - 4.324
     - 3.604
   * - Macros (mW)
     - 1.104
     - 0.920
   * - Feedback multiplexer flops (mW)
     - 0.756
     - 0.630
   * - Clock edges gated off
     - 79.9%
     - 79.9%
   * - Energy of the workload run (nJ)
     - 5,703.6
     - 5,705.0

Levers
------

The power recovery release lowers the workload power to at most 27.0 mW at
144 MHz and 22.5 mW at 120 MHz, on the base and on ECO 2, with the function at
the ports, the outline, the pins, the macros and every other target held.
From release 1.5's 30.07 mW that is 3.07 mW at 144 MHz. The breakdown above
points at four levers. Each was estimated from it before layout, and the
estimate sets whether a lever is built.

.. list-table::
   :header-rows: 1
   :widths: 22 30 18 30

   * - Lever
     - Estimate from the breakdown
     - Area
     - Path
   * - Delay lines of stages 3 to 5 in two-word lines
     - The three lines draw 1.58, 0.83 and 0.42 mW at about 1.8 uW a flop.
       Clocking 4 of D words a step saves 28/32, 12/16 and 4/8 of that,
       2.3 mW, less the gates, the select counters and the head
       multiplexers
     - about 9,000 um2, 0.40 points of the core
     - the head multiplexer ends at ``delay_q[0]``, and the butterfly path is
       unchanged
   * - Spare flops behind gates
     - 98 spare flops at 6.4 uW draw 0.63 mW, and about 100 leaf buffers of
       the ungated tree serve them alone
     - 13 gates and 26 ties, about 700 um2
     - the branches are timed open, so a spare flop taken by an ECO meets
       timing
   * - Enable groups
     - 125 flops hold through D and take every edge (0.76 mW). The 73 that
       ``report_ready`` selects for stay on the free-running clock, and of the
       52 left only ``sweep_number`` (16 flops) changes less often than its
       load, so about 0.1 mW is in reach
     - one gate a group
     - a new enable path to each gate
   * - Ungated tree
     - 243 buffers draw 3.83 mW, 44 uW for each ``sg13g2_buf_16`` near the
       root. With the spare flops gated, about a third of its leaves go
     - none
     - a gate moved up the tree costs its enable the added lead

A full ring of single words in stages 3 and 4 (30 to 1 and 14 to 1
multiplexers) came to 53.04% at the floorplan, over the 53.0% budget, so the
words form two-word lines, which halve the multiplexers and clock one word
more a step. The delay lines and the spare gates are built. The enable groups
and a rebuilt ungated tree are not: their estimated gain is small against
the margin that the first two leave, and each needs a layout turn and new
enable paths (design review, PR-1 and PR-4). No clock gate is moved up the
tree, so every gate stays beside its registers.

A gate of its own for ``sweep_number``, opened at a sweep step only, was
tried on a flow build: 25.99 mW against 26.32 mW, with the control gate's
branch below it shorter as well. It is not kept. On that layout the read-back
bit that ECO 2 rewires (the D net of ``holding_data[2]``) ran 250 um with a
Metal5 segment, which an edit in metal alone may not cut, so ECO 2 could not
be made again on it.

The gains measured on flow builds of the release's commits, each with
sign-off's power check at 144 MHz, were as follows. The release's own
figures are in the run record, Release 1.6.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Step
     - Power (mW)
     - Change (mW)
     - Utilization at the floorplan
   * - Release 1.5
     - 30.07
     -
     - 52.41%
   * - Two-word lines in stages 3 and 4
     - 28.65
     - -1.42
     - 52.75%
   * - Two-word lines in stage 5
     - 28.10
     - -0.55
     - 52.82%
   * - Spare flops behind 13 gates
     - 26.32
     - -1.78
     - 52.82% (the spares follow the floorplan)

Stage 3's flops fell from 1.98 to 0.81 mW, stage 4's from 0.91 to 0.39 mW and
stage 5's from 0.63 to 0.47 mW. The spare flops fell from 0.63 to 0.02 mW,
and the ungated tree from 243 buffers and 3.83 mW to 154 buffers and
3.18 mW. The gated lines leave a floor: each tail word's D follows
``delay_q[D-1]`` in every step, so a gated tail flop still draws about
0.5 uW against 0.1 uW for a head.

Unit interfaces
===============

The tables list the ports of each unit as they stand in the RTL, with widths
for 256 points. Every unit except ``reset_sync`` and ``clock_gate`` has
``clk``, the internal reset (``reset_n``, named ``rst_n`` in ``fft``) and
``scan_en``, which drives the test enables of its clock gates. ``tracker``,
``resampler``, ``fft`` and ``power`` also take ``memory_hold``, and
``scan_mode``, which holds their read-data registers in scan capture. Record
information is 21 bits, {sweep number [20:5], half [4], flags [3:0]}.

reset_sync (u_reset_sync)
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 40

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``, ``scan_mode``
     - in
     - 1 each
     - Clock, reset pin, scan mode pin
   * - ``reset_n_out``
     - out
     - 1
     - Internal reset, active low
   * - ``memory_hold``
     - out
     - 1
     - Forces every SRAM enable low

clock_gate
----------

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 40

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``enable``, ``test_enable``
     - in
     - 1 each
     - Clock, functional enable, ``scan_en``
   * - ``gated_clk``
     - out
     - 1
     - Gated clock

config_unit (u_config)
----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 40

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``packet_data``, ``packet_valid``
     - in
     - 32, 1
     - Packet stream
   * - ``packet_ready``
     - out
     - 1
     - Packet stream
   * - ``table_write``, ``table_address``, ``table_write_data``
     - out
     - 1, 9, 32
     - Table access, held until granted
   * - ``warp_table_request``, ``window_table_request``,
       ``spectrum_table_request``
     - out
     - 1 each
     - Request to the unit that owns the table
   * - ``*_table_grant``, ``*_table_read_valid``, ``*_table_read_data``
     - in
     - 1, 1, 32 each
     - Access in the grant cycle, read data 2 cycles later
   * - ``readback_valid``, ``readback_data``
     - out
     - 1, 64
     - Readback word to ``report``
   * - ``readback_ready``
     - in
     - 1
     - Holding register in ``report`` is empty
   * - ``clamp_low``, ``clamp_high``, ``drop_excess``, ``drop_queue``,
       ``fill``, ``invalid_record``, ``report_loss``
     - in
     - 1 each
     - Event strobes
   * - ``running``, ``queue_full``, ``sweep_number``
     - in
     - 1, 1, 16
     - Status
   * - ``run``, ``kp_shift``, ``ki_shift``, ``threshold``, ``pair_window``,
       ``reference_phase``
     - out
     - 1, 4, 4, 28, 16, 12
     - Control registers

tracker (u_tracker)
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 40

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``sample_data``, ``sample_valid``, ``sample_sweep``
     - in
     - 24, 1, 1
     - Sample stream
   * - ``run``, ``kp_shift``, ``ki_shift``, ``reference_phase``
     - in
     - 1, 4, 4, 12
     - Control registers
   * - ``table_request``, ``table_write``, ``table_address``,
       ``table_write_data``
     - in
     - 1, 1, 9, 32
     - Warp table access
   * - ``table_grant``, ``table_read_data``, ``table_read_valid``
     - out
     - 1, 32, 1
     - Warp table access
   * - ``clamp_low``, ``clamp_high``
     - out
     - 1 each
     - Event strobes
   * - ``running``, ``sweep_number``
     - out
     - 1, 16
     - Status
   * - ``start``
     - out
     - 1
     - Start pulse to ``power``, ``peak`` and ``pair``
   * - ``stream_valid``, ``stream_signal``
     - out
     - 1, 12
     - Stream entry and its signal sample
   * - ``stream_crossing``, ``stream_residue``, ``stream_step``
     - out
     - 1, 24, 24
     - Crossing, residue and step
   * - ``stream_boundary``, ``stream_half``, ``stream_sweep``
     - out
     - 1, 1, 16
     - Boundary mark, half, sweep number
   * - ``stream_start``, ``stream_stop``, ``stream_clamp``
     - out
     - 1 each
     - Start, stop and clamp marks

resampler (u_resampler)
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 40

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``stream_*``
     - in
     - as ``tracker``
     - Stream entries
   * - ``table_request``, ``table_write``, ``table_address``,
       ``table_write_data``
     - in
     - 1, 1, 8, 16
     - Window table access
   * - ``table_grant``, ``table_read_data``, ``table_read_valid``
     - out
     - 1, 32, 1
     - Window table access
   * - ``fft_step_next``, ``fft_point``
     - out
     - 1, 14
     - FFT enable for the next cycle, real input in that cycle
   * - ``record_done``, ``record_info``
     - out
     - 1, 21
     - Record done, to ``power``
   * - ``drop_excess``, ``drop_queue``, ``fill``, ``invalid_record``
     - out
     - 1 each
     - Event strobes

fft (u_fft)
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 40

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``step_next``, ``point_in``
     - in
     - 1, 14
     - Step in the next cycle, real input in the step cycle
   * - ``out_valid``, ``out_position``
     - out
     - 1, 8
     - Output of this step, position in bit-reversed order
   * - ``out_re``, ``out_im``
     - out
     - 14 each
     - Output point

power (u_power)
---------------

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 40

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``start``
     - in
     - 1
     - Start pulse
   * - ``fft_out_valid``, ``fft_out_position``, ``fft_out_re``,
       ``fft_out_im``
     - in
     - 1, 8, 14, 14
     - FFT output
   * - ``record_done``, ``record_info``
     - in
     - 1, 21
     - Record done, from ``resampler``
   * - ``spectrum_ready``, ``spectrum_bank``, ``spectrum_info``
     - out
     - 1, 1, 21
     - Finished bank, to ``peak``
   * - ``spectrum_read_enable``, ``spectrum_read_address``
     - in
     - 1, 8
     - Bin read from ``peak``, {bank, bin}
   * - ``spectrum_read_data``
     - out
     - 28
     - Power, 2 cycles after the read
   * - ``table_request``, ``table_write``, ``table_address``
     - in
     - 1, 1, 8
     - Spectrum readback
   * - ``table_grant``, ``table_read_data``, ``table_read_valid``
     - out
     - 1, 32, 1
     - Spectrum readback

peak (u_peak)
-------------

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 40

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``start``, ``threshold``
     - in
     - 1, 28
     - Start pulse, ``THRESHOLD``
   * - ``spectrum_ready``, ``spectrum_bank``, ``spectrum_info``
     - in
     - 1, 1, 21
     - Finished bank
   * - ``spectrum_read_enable``, ``spectrum_read_address``
     - out
     - 1, 8
     - Bin read, {bank, bin}
   * - ``spectrum_read_data``
     - in
     - 28
     - Power
   * - ``peak_valid``, ``peak_count``, ``peak_overflow``, ``peak_info``
     - out
     - 1, 3, 1, 21
     - Peaks of one record
   * - ``peak_position``, ``peak_power``
     - out
     - 4 x 13, 4 x 28
     - Positions and powers, strongest first

pair (u_pair)
-------------

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 40

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``start``, ``pair_window``
     - in
     - 1, 16
     - Start pulse, ``PAIR_WINDOW``
   * - ``peak_valid``, ``peak_count``, ``peak_overflow``, ``peak_position``,
       ``peak_power``, ``peak_info``
     - in
     - as ``peak``
     - Peaks of one record
   * - ``group_word_valid``, ``group_first``, ``group_size``, ``group_word``
     - out
     - 1, 1, 3, 64
     - One word of a group, the first word's mark and the group size

report (u_report)
-----------------

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 40

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``group_word_valid``, ``group_first``, ``group_size``, ``group_word``
     - in
     - 1, 1, 3, 64
     - Group words from ``pair``
   * - ``readback_valid``, ``readback_data``
     - in
     - 1, 64
     - Readback word
   * - ``readback_ready``
     - out
     - 1
     - Holding register empty
   * - ``report_data``, ``report_valid``
     - out
     - 64, 1
     - Report stream
   * - ``report_ready``
     - in
     - 1
     - Report stream
   * - ``report_loss``, ``queue_full``
     - out
     - 1, 1
     - Event strobe, status
