RFI canceller specification
===========================

The RFI canceller removes narrowband interference from the complex baseband
stream of one antenna arm of the radio air-shower station digitizer. Samples
arrive from the down-converter at 60 MS/s, one every second cycle of the
120 MHz core clock, and pass through a cascade of canceller slots to the event
buffer. Beside the cascade, a frame path captures a frame pair in every epoch,
transforms both frames, tracks the power of every bin and assigns the strongest
persistent carriers to slots. Each assigned slot predicts its carrier from the
two previous samples and subtracts the prediction.

The digitizer carries three instances. The block is delivered as one hard macro
in two outlines, revision A and revision B, built from the same netlist.

This document is the reference for the RTL, the reference model and the
testbench. Ports and registers are specified in the RFI canceller interface
document.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Input stage
     - ``sample_in``
     - pin registers, cadence check, epoch position, apply flag
   * - Canceller slots
     - ``canceller_slot``
     - two-tap complex predictor, sign-error LMS, subtraction
   * - Output stage
     - ``sample_out``
     - saturation to 14 bits, pin registers
   * - Capture
     - ``frame_capture``
     - writes the frame pair of an epoch into the capture buffers
   * - FFT engine
     - ``fft_engine``
     - window, 512-point FFT with block floating point, log power, table
   * - Tracker
     - ``carrier_tracker``
     - history, medians, detection, persistence
   * - Allocator
     - ``slot_allocator``
     - assigns carriers to slots and prepares their seeds
   * - Registers
     - ``control_regs``
     - register file, table and bin access
   * - Bridge
     - ``apb_bridge``
     - APB4 slave and the only clock-domain crossing
   * - Wrappers
     - ``sram_*``, ``clock_gate``, ``sync_2ff``, ``reset_sync``
     - kit macros and cells behind project modules

The number of slots is the parameter ``SLOTS`` of ``rfi_canceller``. The top
module holds only instances and wiring.

Notation
--------

All values are two's complement integers unless called unsigned.
``v >>> k`` is an arithmetic shift right, which rounds towards minus infinity.
``sat_N(v)`` clamps ``v`` to the range of an ``N``-bit signed number.
A complex value has a real part (I, suffix ``_r``) and an imaginary part
(Q, suffix ``_i``), and every operation on it acts on both parts.

Sample path
-----------

Input stage
~~~~~~~~~~~

``in_valid``, ``in_i`` and ``in_q`` are registered at the west pins. A sample
that is presented in the cycle right after an accepted sample is dropped and
sets the sticky cadence error (``STATUS.CADENCE_ERROR``). The check is made
against the last accepted sample, so a stream that is valid in every cycle
has every second sample accepted. Accepted samples are therefore at least two
cycles apart. A dropped sample leaves no trace on the output, and a gap in the
input leaves the same gap in the output.

Accepted samples are numbered from the end of the core reset. Sample ``m`` has
the epoch position ``m mod 4096`` and belongs to epoch ``floor(m / 4096)``.

Canceller slot
~~~~~~~~~~~~~~

Slot ``s`` (``s = 0`` nearest the input) takes samples of ``W = 14 + s`` bits
and gives residuals of ``W + 1`` bits. The extra bit of every slot is a guard
bit, so that a carrier that an upstream slot amplifies while it converges is
carried without clipping to the slots downstream. Only the output stage
saturates to 14 bits.

A slot holds two complex taps ``A0`` and ``A1`` of 34 bits per part. The tap
value is ``A / 2^31``, so the range is -4.0 to just under +4.0 and the LSB is
2^-31. The multipliers take the taps truncated to 18 bits, ``M = A >>> 16``
(LSB 2^-15).

For sample ``n`` with input ``x[n]``, the slot computes

.. code-block:: text

   P     = M0(n-2) * x[n-1] + M1(n-2) * x[n-2]        (exact complex products)
   p[n]  = P >>> 15
   e[n]  = sat_(W+1)(x[n] - p[n])       while the slot is active
   e[n]  = x[n]                         while it is inactive

where ``x[n-1]`` and ``x[n-2]`` are the two previous accepted samples at the
slot's input (zero after reset) and ``M(n-2)`` are the taps after the update
of sample ``n-2``. The prediction of sample ``n`` therefore uses taps that are
one sample older than in textbook LMS. The multiplication is done in the two
cycles before ``x[n]`` arrives, so only the subtraction lies on the cascade
path.

After ``e[n]`` is known, an active slot updates both taps with sign-error LMS
on its regressor ``r`` and its error ``f`` (both defined below):

.. code-block:: text

   sr = -1 if f_r[n] < 0 else +1
   si = -1 if f_i[n] < 0 else +1
   for k in 0, 1 with y = r[n-1-k]:
     A_k_r = window_k_r(sat_34(A_k_r + ((sr * y_r + si * y_i) << (15 - mu))))
     A_k_i = window_k_i(sat_34(A_k_i + ((si * y_r - sr * y_i) << (15 - mu))))

which is ``w_k += 2^(-16-mu) * csgn(f[n]) * conj(r[n-1-k])`` with the step
exponent ``mu`` of the slot (``STEP`` register, 0 to 15). The smallest step,
one count at ``mu = 15``, equals the tap LSB, so no update is truncated.
``window`` holds each tap part near its seed, as "Seeds and the tap window"
below defines.

The tap loop (multiply, multiply, subtract with the error's sign, accumulate
and window) closes in four cycles, against the bound of five. Every term that
steers an update was formed with taps at most three samples old, against the
bound of three. The cycles and the age of each term are listed under "Slot
timing" below.

Activation and release
~~~~~~~~~~~~~~~~~~~~~~

A slot changes state only at the boundary between two epochs, with a command
that travels with the last sample of the epoch (position 4095, called ``N0-1``
below) along the cascade. The command for slot ``s`` holds a load bit, an active
bit and two 16-bit complex seeds at the table's scale (32,767 for 1.0):
``(seed_r, seed_i)``, the phasor of the slot's bin ``c``, and
``(seed2_r, seed2_i)``, the phasor of bin ``2c mod 512``. When the load bit is
set:

* the taps become ``A0 = (seed_r << 15, seed_i << 15)`` and
  ``A1 = (seed2_r << 15, seed2_i << 15)`` if the active bit is set, and zero
  otherwise;
* the update of sample ``N0-1`` is discarded, and sample ``N0-1`` itself is
  still handled in the old state;
* from sample ``N0`` on, the slot is in the new state. With the definitions
  above, ``p[N0]`` and ``p[N0+1]`` both use the seed.

A slot downstream of one that starts or stops cancelling a carrier at ``N0``
predicts ``N0`` and ``N0+1`` from inputs that still held that carrier, or
did not. For the first ``2 * (SLOTS - 1)`` samples after a load, the residual
can therefore exceed its steady level by up to about the amplitude of each
such carrier, and can saturate at the output (at ``N0`` and ``N0+2`` in a
review model, design review S21). From then on the slots settle as the tap
window allows.

An inactive slot has zero taps and makes no update. Its multipliers keep
running on zero taps, and the subtractor takes zero, so it passes its input
exactly. Only the tap and update registers are clock gated.

Seeds and the tap window
~~~~~~~~~~~~~~~~~~~~~~~~

With ``w = 2*pi*c/512`` for the slot's bin ``c``, the seeds are
``w0 = e^(jw) / 2`` and ``w1 = e^(j2w) / 2``. The seeded slot's response
``1 - w0 z^-1 - w1 z^-2`` is then ``(1 - e^(jw) z^-1) (1 + e^(jw) z^-1 / 2)``:
a zero on its own carrier and a second zero at half radius opposite it. A
carrier at a distance ``D`` (in radians per sample) from the slot's bin leaves
the seeded slot with the gain

.. code-block:: text

   G(D) = |1 - e^(jD)| * |1 + e^(jD) / 2|

which is at most 1.59 (4.03 dB, at ``D`` near 97 degrees, 138 bins away)
and 1.0 opposite the bin. A slot does not own these carriers, but it cannot avoid raising some
of them, since the requirements make it a two-tap predictor whose prediction
is subtracted. A seed of ``w0 = e^(jw)`` and ``w1 = 0`` has the gain
``|1 - e^(jD)|``, up to 2.0 (6.0 dB). Three such slots on bins 100, 150 and
200 raise a carrier at bin 400 by 17 dB, and two carriers of 1,500 at bins
300 and 400 then clip at the output and take the assigned carriers with them.

While a slot is active, each part of each tap stays within a window around its
seed. For a part of ``A0`` with seed part ``t`` (``seed_r`` or ``seed_i``),
and likewise for ``A1`` with ``seed2``:

.. code-block:: text

   centre = t >>> 1                            (units of M, 2^-15)
   window(a) = ((centre + 127) << 16) + 65535  if (a >>> 16) > centre + 127
             = (centre - 128) << 16            if (a >>> 16) < centre - 128
             = a                               otherwise

so ``M`` never leaves ``centre - 128`` to ``centre + 127``, a distance of
2^-8 from the seed. Without the window, a carrier that has no active slot
stays in every slot's error and regressor, the slots drift towards a joint
predictor of all carriers and the assigned carriers end only a few dB down
(design review S11). With it, no carrier can pull the slot away from its own.
The seeded response alone leaves a carrier one bin off the slot's bin 34.7
dB down (``G`` is 0.0184 there), and the update deepens that within the
window. A window of 2^-6 let a carrier without a slot hold a slot's taps at
a corner, and the upstream slots' gains then left an assigned carrier 16.6 dB
down at the output (design review S14).

Each part of ``M`` differs from the exact seed by at most ``2^-8 + 2^-14``
(the window, the table's rounding at a scale of 32,767 and the halving), so
each tap lies within ``sqrt(2) * (2^-8 + 2^-14)`` of ``e^(jw) / 2`` or
``e^(j2w) / 2``, and the response of an active slot at any frequency differs
from the seeded one by at most ``E = 2 * sqrt(2) * (2^-8 + 2^-14) = 0.0112``.
A carrier at frequency ``v`` therefore leaves slot ``s`` with at most
``G(w_s - v) + E`` times its amplitude, whatever else is on the input, and
three bounds follow for the whole cascade.

* A carrier that no active slot owns is raised by at most
  ``R(v) = sum over the active slots s of 20 * log10(G(w_s - v) + E)`` dB,
  at most 4.09 dB for each active slot and 12.3 dB with three.
* A carrier owned by slot ``o``, at a distance ``D`` from its bin, ends at
  most ``A(v) = 20 * log10(G(D) + E) + sum over the other active slots s of
  20 * log10(G(w_s - v) + E)`` dB against its input level. The first term is
  -39.0 dB on the bin, -33.8 dB half a bin off and -30.6 dB one bin off, so
  with three slots an owned carrier within one bin of its slot's bin ends at
  least 22.4 dB down whatever else is on the input.
* The output saturates at 8,191, so a carrier without a slot clips the output
  once its input amplitude reaches ``8191 / 10^(R(v)/20)``, 1,991 counts
  (-12.3 dBFS) where three slots lie near their gain peak. The clipping's
  products then land on other carriers, owned ones among them, and those are
  no longer held to ``A(v)``. A carrier that strong normally becomes
  persistent and takes a slot, and the integration notes give the limit.

These bounds treat each slot as a fixed filter inside its window, so they
hold only while the taps move slowly. The update moves a tap part by about
``|r| * 2^(-1-mu)`` units of ``M`` per sample, against the window's 256.
With ``STEP`` below 6 and a carrier of a few thousand counts, the taps cross
the window in a few updates, and the prediction then carries that motion
times the strong carrier onto the other carriers' frequencies. A review
model left an owned carrier of 30 counts only 7 dB down at ``STEP`` 2 beside
an owned carrier of 7,000 (design review S20). The bounds hold for ``STEP``
6 to 15, the reset value is 8, and the testbench holds every carrier without
a slot to ``R(v)`` and every owned carrier to ``A(v)`` and to 20 dB at
``STEP`` 8.

Release 1.0 seeded ``w0 = e^(jw)`` and ``w1 = 0``, had no window and applied
every section to the error.

Regressor
~~~~~~~~~

A slot's input still holds the carriers of every slot downstream of it. With
``x`` as the regressor, each slot converges to the joint two-tap predictor of
all those carriers instead of a notch at its own, and three equal carriers at
bins 0, 128 and 256 end only 2.3 dB down. The regressor therefore removes
each downstream carrier with a first-order notch at that slot's seed, while
the prediction, the subtraction and the loop stay as they are.

Slot ``s`` has ``D = SLOTS - 1 - s`` sections, and section ``j`` belongs to
slot ``s + j``. Over the accepted samples ``m`` at the slot's input:

.. code-block:: text

   u_0[m] = x[m]
   Q_j[m] = (V_j * u_(j-1)[m-1]) >>> 11        (exact complex product)
   u_j[m] = u_(j-1)[m] - Q_j[m]                 j = 1 to D
   r[m]   = u_D[m]

where ``m = 0`` is the first sample after reset and every ``u_j[-1]`` is
zero. The last slot has no section, so its ``r`` is ``x``. ``V_j`` is the 12-bit coefficient
``(seed_r >>> 4, seed_i >>> 4)`` of the last command that loaded slot
``s + j`` with its active bit set. It is zero after reset and after a command
that loaded that slot with the active bit clear, so an inactive downstream
slot leaves ``r`` unchanged. Each slot keeps its own copy, taken from the
command bus as the command sample passes.

``Q_j[m]`` uses ``V_j`` as it stands after the commands carried by samples up
to ``m-1``. At an epoch boundary, ``r[N0-1]`` is therefore still formed with
the old coefficients and ``r[N0]`` with the new ones, and the first update
after the boundary (sample ``N0``) uses ``r[N0-1]`` and ``r[N0-2]``. The
sections run on every accepted sample, whether the slot is active or not.

With a ``V_j`` part of magnitude up to 2,048 (any table contents), a section
can triple a part of its input, so ``u_j`` has ``W + 2j`` bits and ``r``
has ``W + 2D`` bits (18 for slot 0 at ``SLOTS = 3``). Nothing wraps and
nothing saturates. Where the update term at ``mu = 0`` is wider than the tap
(``SLOTS`` above 3), the accumulation is carried out at its width before
``sat_34``.

In hardware, ``Q_j[m]`` is formed from registered values (``V_j`` and
``u_(j-1)[m-1]``) in the cycle in which sample ``m`` enters the slot. Its
Booth rows are reduced to two carry-save rows, and the rows from bit 11 up,
with the carry out of the bits below, are registered on that edge. In the
next cycle every ``u_j[m]`` is formed from ``x[m]`` and the rows of sections
1 to ``j`` as one sum and registered, the last one being ``r[m]``. Its sum
and difference enter the update registers with the next sample, so the update
of sample ``m + 1`` reads only registers and nothing is added to the tap
loop.

Error
~~~~~

Each section also turns the slot's own carrier in the regressor, by
``arg(1 - V_j * e^(-j*w_s))`` at the own carrier's frequency ``w_s``. Two
downstream carriers on the same side of it can add up to more than 90
degrees, and the residual's sign still follows the downstream carriers and
their intermodulation products. The sign of the update is therefore taken from
the difference passed through the same sections. The own carrier is then
turned by the same angle in the error and in the regressor, so the
correlation that steers the taps goes with ``|1 - V_j * e^(-j*w_s)|^2`` and
keeps its direction, and the downstream carriers leave the sign.

Only the first section, that of the next slot downstream, is applied to the
error. A second section would bring in the difference of sample ``n-2``, which
was predicted with taps four samples older than the update that it steers,
against the requirements' bound of three (design review S12). The own carrier
is then turned in the regressor by the angles of all ``D`` sections and in the
error by the first alone. At ``SLOTS = 3`` that leaves slot 0 with one
section's angle between the two. One section turns the own carrier by less
than 90 degrees except where ``|V_j|`` reaches 1, which the floor of
``>>> 4`` allows on 245 of the 512 bins (up to 1.0006). There the turn can
pass 90 degrees only for an own carrier within about 3 bins of that slot's
bin, where the section's gain is below -29 dB. The carrier of the slot two
places downstream stays in slot 0's error, and the tap window keeps it from
pulling the taps.

With ``d[n]`` the difference before saturation (``x[n] - p[n]`` while the
slot is active and ``x[n]`` while it is inactive, so that ``e[n] =
sat_(W+1)(d[n])``):

.. code-block:: text

   N_1[n]   = 2 * (sat_(W+1)(d[n]) >>> 4) + 1
   QE_1[n]  = (V_1 * N_1[n-1]) >>> 8          (exact complex product)
   f[n]     = d[n] - QE_1[n]

where ``d[-1]`` is zero. ``V_1`` is the regressor's coefficient of the next
slot, and ``QE_1[n]`` uses it as it stands after the commands carried by
samples up to ``n-1``, as ``Q_1[n]`` does. The last slot has no section, and
its ``f`` is ``d``, whose sign is that of ``e``. The section runs on every
accepted sample, whether the slot is active or not.

The operand ``N_1`` is the residual itself (``d`` saturated to ``W + 1``
bits), cut to its bits from bit 4 up, with a one appended below them.
``8 * N_1`` is then within 8 of the residual and carries no mean offset. A
plain cut would put a constant of about 7.5 counts times ``V_1`` into ``f``,
which a slot on bin 0 would follow. The cut changes ``QE_1`` by at most 16
counts per part, which the sign sees as a small added
noise.

.. list-table::
   :header-rows: 1

   * - Value
     - Bits
     - Slot 0 at ``SLOTS = 3``
   * - ``N_1``
     - ``W - 2``
     - 12
   * - ``QE_1``
     - ``W + 2``
     - 16
   * - ``f``
     - ``W + 6``
     - 20

``|d|`` is at most ``2^(W+3) + 2^(W-1)`` and ``|QE_1|`` at most
``2^(W+1) + 17``, so ``f`` fits the width in the table and nothing wraps.

In hardware, ``QE_1[n+1]`` is formed in the cycle after the subtraction of
sample ``n``, from the residual register (``N_1``) and ``V_1``. Its Booth rows
are reduced to two carry-save rows, added and held until the next residual.
In the subtraction cycle of sample ``n+1``, ``f`` is formed from the sample,
the prediction and the held product as one sum. The sum runs beside the
residual's own subtraction and saturation and starts from the same
registers, and ``f``'s sign is registered for the update in the next cycle.

The error ``f[n]`` holds the difference of sample ``n`` and, through the
product, that of sample ``n-1``. Each was formed with the taps that predicted
its own sample, so the newest term is as fresh as the residual and the older
one is a sample older.

Slot timing
~~~~~~~~~~~

At the full cadence, with sample ``n`` presented at the slot's input in cycle
0, a slot does the following.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Prediction and taps
     - Regressor
     - Error
   * - 0
     - sample ``n`` presented, update of sample ``n-1``
     - rows of ``Q_j[n]``
     - ``QE_1[n]`` from ``e[n-1]``
   * - 1
     - subtraction ``e[n]``, Booth rows of ``p[n+1]``
     - sums ``u_j[n]``
     - sum ``f[n]`` and its sign
   * - 2
     - ``e[n]`` leaves, final add of ``p[n+1]``, update of sample ``n``
     - ``r[n]`` into the update registers
     - ``QE_1[n+1]`` from ``e[n]``

Cycle 2 is cycle 0 of sample ``n+1``. Taps updated in cycle 2 of sample
``n`` feed the Booth rows in cycle 1 of sample ``n+1`` and the final add in
its cycle 2. The subtraction and the error's sign of sample ``n+2`` follow in
its cycle 1 and its update, with the window, in cycle 2, four cycles in all.
The slot keeps the window's centres, taken from the command when it is
loaded, so the window compares the new tap with registered values only.
Because a load puts every tap part at its centre and every update is
windowed, a tap part is always inside its window before an update. The
hardware relies on that and decides the window from the tap's position in
the window plus the update term, one short sum beside the accumulation,
rather than comparing the new tap with both edges. A state scanned in with a
tap outside its window is therefore not windowed as the equations say, which
no functional sequence from reset can reach.

The update of sample ``n`` is steered by these terms. The age is counted from
the update that last changed the taps that formed the term to the update that
the term steers.

.. list-table::
   :header-rows: 1

   * - Term
     - Formed with the taps after the update of sample
     - Age in samples
   * - prediction of the difference ``d[n]``
     - ``n-2``
     - 2
   * - ``d[n-1]``, through ``QE_1[n]`` (every slot but the last)
     - ``n-3``
     - 3
   * - regressor ``r[n-1]``, ``r[n-2]``
     - none (formed from the input alone)
     - 

The oldest term is three samples old, as the requirements allow, and the loop
closes in four cycles against the bound of five. With a longer gap between
samples, the prediction, the held product and the update registers wait with
their sample, so the results do not depend on the gaps.

Output stage and latency
~~~~~~~~~~~~~~~~~~~~~~~~

The output stage saturates the residual of the last slot to 14 bits and
registers it at the east pins. ``out_valid`` is high for one cycle for every
accepted sample. ``out_i`` and ``out_q`` hold their last value while
``out_valid`` is low, and are zero after reset.

The latency is ``L = 3 + 2 * SLOTS`` cycles (11 with four slots), whatever the
slots do. A sample that is presented with ``in_valid`` high in cycle ``c``
(sampled by the rising edge at the end of cycle ``c``) appears with
``out_valid`` high in cycle ``c + L`` (sampled by the rising edge that is ``L``
edges later). The path holds exactly ``L`` registers: two in the input stage,
two in every slot and one in the output stage.

With no slot active, ``out_i`` and ``out_q`` equal ``in_i`` and ``in_q`` of the
accepted samples exactly, delayed by ``L``.

Frame path
----------

Epochs and capture
~~~~~~~~~~~~~~~~~~

An epoch is 4,096 accepted samples (8,192 cycles at the full cadence) and gives
one frame pair. ``CTRL.ENGINE_ENABLE`` is sampled when the sample at position 0
of an epoch is accepted; if it is set, the epoch is processed. A processed
epoch writes positions 0 to 511 into ``cap0`` (frame A, word = position) and
positions 256 to 767 into ``cap1`` (frame B, word = position - 256). A capture
word holds I in bits 31:16 and Q in bits 15:0, each sign-extended to 16 bits.
The frame path analyses these 768 samples and skips the rest of the epoch, so
the 50% overlap holds within a pair and not across the stream. That is the rate
that the requirements set.

FFT engine
~~~~~~~~~~

The engine transforms frame A and then frame B of each processed epoch.

*Load.* Frame A's load starts once position 511 is captured. For ``n = 0`` to
511 it reads capture word ``x = cap[n]`` and the window coefficient ``c``
(table entry ``n`` for ``n < 256``, entry ``511 - n`` above, a signed 16-bit
value), and writes

.. code-block:: text

   v[bitrev9(n)] = ((x_r * c + 2^14) >>> 15, (x_i * c + 2^14) >>> 15)

into bank pair P. ``bitrev9`` reverses the nine address bits. Each windowed
part fits in 14 bits, below a quarter of the 16-bit range. With the standard
table (see Memories) the coefficients are the symmetric 512-point Hann window,
``32767 * sin^2(pi * n / 511)`` for every ``n``, because entry ``511 - n``
holds the value of ``n`` itself. A carrier on a bin centre then leaks into the
bins two away at 63.7 dB below its peak.

*Stages.* Nine radix-2 decimation-in-time stages ``s = 0`` to 8 follow. Stage
``s`` reads the pair that stage ``s - 1`` wrote (pair P for even ``s``) and
writes the other, so the result ends in pair Q. Before a stage, the engine
picks the input shift ``d_s``: the smallest of 0, 1 and 2 for which every part
``v`` of the stage's 512 inputs gives ``-8192 <= v >>> d_s <= 8191``. It finds
``d_s`` from the outputs of the previous stage (or the load) as they are
written. Stage ``s`` then runs 256 butterflies, ``j = 0`` to 255:

.. code-block:: text

   h  = 2^s,  g = j >> s,  q = j mod h
   i0 = 2*h*g + q,  i1 = i0 + h,  k = q << (8 - s)
   (C, S) = (table[k].cos, table[k].minus_sin)      W = C + jS
   r = 2^(d_s - 1) if d_s > 0 else 0
   a = (v[i0] + r) >>> d_s,  b = (v[i1] + r) >>> d_s
   t_r = (b_r * C - b_i * S + 2^14) >>> 15
   t_i = (b_r * S + b_i * C + 2^14) >>> 15
   v'[i0] = (sat_16(a_r + t_r), sat_16(a_i + t_i))
   v'[i1] = (sat_16(a_r - t_r), sat_16(a_i - t_i))

The window product, the twiddle product and the stage shift round half up.
With plain truncation each of them adds half an LSB of negative bias, which
sums to a false carrier at bin 0, enough to make bin 0 persistent whenever
the input noise is below about 10 counts. Worked from the equations above
with the standard table, the mean of bin 0 over 400 frames of noise of 1, 3
and 10 counts rms is 244, 445 and 594 in magnitude with truncation, and 0.9,
2.5 and 7.3 with rounding, which is within the noise of such a mean.

A radix-2 butterfly can grow a part by 1 + sqrt(2). With every input part
within 8,192, a part of ``v'`` stays within 19,777 with the standard table's
twiddles (the window does not enter), and within 24,576 with any table
contents, so saturation is a backstop that no
input can reach. It is kept because the review of the plan asked for it. A saturation sets the sticky ``STATUS.FFT_SATURATED``. The block exponent
of the frame is ``E = d_0 + ... + d_8`` (0 to 18). After stage 8, ``v[b]`` is
bin ``b``, at ``b * 60 MHz / 512`` for ``b < 256`` and at ``(b - 512) * 60 MHz
/ 512`` above.

*Working store.* Index ``i`` lies in bank ``parity(i)`` of its pair, at word
``i >> 1``. The two indices of a butterfly differ in one bit, so they always
lie in different banks, and every cycle reads both banks of one pair and
writes both banks of the other. Pair P is ``fft0`` (parity 0) and ``fft2``
(parity 1); pair Q is ``fft1`` and ``fft3``.

*Memory registers.* Every memory that the frame path uses takes its pins from
registers of its own, placed beside the macro, so that no logic and no long
wire lies in front of a macro pin. The engine first forms the read and write
fields of a pair in one set of registers, and each bank copies its own fields
one cycle later. The two even banks (and the two odd banks) get equal copies,
because ``fft0`` and ``fft1`` stand about 700 um apart on the north row and
``fft2`` and ``fft3`` on the middle row. The copies carry a keep attribute,
which stops synthesis from merging them. Capture sets the pins of ``cap0`` and
``cap1`` from the sample and from ``load_*`` in one step, and the table port
registers its pins in the same way.

.. list-table::
   :header-rows: 1

   * - Memory
     - Registers at its pins (``g_bank[k]`` for ``fft0`` to ``fft3``)
     - Behind the register
   * - ``fft0`` to ``fft3``
     - ``read_enable``, ``read_address``, ``write_enable``, ``write_address``,
       ``write_data``
     - ``read_select``, ``read_address_even`` or ``_odd``, ``write_select``,
       ``write_address_even`` or ``_odd``, ``write_data_even`` or ``_odd``
   * - ``cap0``, ``cap1``
     - ``capN_enable``, ``capN_write``, ``capN_address``, ``capN_wdata``
     - the sample, ``load_enable``, ``load_buffer``, ``load_address``
   * - ``wtab``
     - ``wtab_enable``, ``wtab_write``, ``wtab_address``, ``wtab_wdata``
     - register access, engine read, seed read

The only gates left between these registers and the macros are in the
wrappers: the gate that holds the memory enable off during scan shift, and
the inverter that makes a single-port read enable from the write flag.

A bank is therefore read two cycles after the engine issues a butterfly, and
its word reaches the multiplier inputs in the fourth cycle. The table is read
one cycle earlier, because its output register (``table_word``) feeds only
two copies of itself, so that it can stay beside ``wtab``. The weight copy
(``weight_copy``) drives only the weight select and is placed beside the
multipliers. The port copy (``port_copy``) drives only ``table_rdata``, which
goes to the registers and the allocator in the slot band. In run 010 a single
copy drove both, so the placer put it between the bands and its 48 nets ran
the length of the frame band, with loads of up to 512 fF. The two copies
carry a keep attribute, which stops synthesis from merging them. A write
reaches its bank two cycles after the result is formed. With these registers
the frame path's addresses no longer fan out from one register to banks on
both sides of a macro row, which was the worst path of run 008
(``u_fft/stage`` to ``u_fft/read_address_even``).

*Multiplier pipeline.* No carry-propagate add in the multiplier takes more
than two operands. A 16 x 17 multiply with its 32-bit result in one cycle
misses setup at the slow corner after global route, by logic depth (Booth
rows and the final adder). The sum of two products and a rounding constant
in one cycle missed by 1.890 ns in revision B of run 010
(``u_fft/product_common`` to ``u_fft/imag_sum``). We therefore keep the
products in carry-save form until the sums are added. In the first cycle the
eight radix-4 Booth rows of the 16-bit operand, and a row that corrects their
signs, are reduced by a tree of full adders to two 32-bit words. In the
second cycle three rows of full adders compress the two pairs of each sum and
its constant to one pair. The real sum takes the imaginary product's words
inverted, so its constant is 2^14 + 2. The third cycle adds each pair. The
sums are taken modulo 2^32, the same 32 bits as before, so no result changes.

The butterfly's add, subtract and saturate step was the worst path of the
post-route ECO on run 010's revision B (run 011, ``u_fft/a_real[8]`` to
``u_fft/write_data_even``, -0.018 ns). The sums and differences are
therefore registered before they are saturated and steered to the banks.

.. list-table::
   :header-rows: 1

   * - Cycle after issue
     - Step
   * - 4
     - operand select and stage shift, bank word at the multiplier inputs
   * - 5
     - operands and weights registered (``multiplier_*``, ``weight_*``)
   * - 6
     - carry-save pairs of the products registered (``*_carry_save``)
   * - 7
     - carry-save pairs of the sums registered (``real_pair``, ``imag_pair``)
   * - 8
     - ``twiddled_real`` and ``imag_sum`` registered
   * - 9
     - sums and differences registered (``sum_*``, ``difference_*``),
       ``bin_valid`` pulses
   * - 10
     - saturated results, ``write_select`` and write fields registered
   * - 11
     - bank pin registers, the bank writes at the end of the cycle

*Readout and log power.* Bins are read out of pair Q in order 0 to 511, at one
bin every two cycles, and streamed to the tracker with their log power:

.. code-block:: text

   pw = v_r^2 + v_i^2                       (unsigned, below 2^31 + 1)
   p  = max(pw, 32)
   m  = floor(log2(p))                      (5 to 31)
   f  = the three bits of p below its leading one
   T  = m + 2 * E
   L  = 0 if T < 10,  255 if T >= 42,  else 8 * (T - 10) + f

``L`` is the log power in steps of 3/8 dB (eight steps per octave of power),
with 0 at 2^10 and 255 near 2^42. A full-scale carrier on a bin centre gives
about 2^42 and noise of one count rms in each part about 2^8.6.

The floor of 32 LSB^2 keeps the FFT's own rounding from looking like a
carrier. Next to a strong carrier the block exponent is 7 or more, the input
noise lies below the LSB of ``v``, and the rounding of the nine stages leaves
the other bins with powers of 0 to a few tens of LSB^2. Without the floor a
bin that reads 1 instead of 0 rises by ``8 * (2E - 10)`` steps, 32 at
``E = 7``, which passes the reset detection threshold of 27, and such a bin
took a free slot. With the floor every bin below 32 reads the same, whatever
``E`` is, and a bin must reach about 330 LSB^2 (a part of about 13 LSB) to
stand 27 steps over a neighbourhood at the floor. A second carrier of 150
counts, 33 dB below one of 7,000, reads about 2^16 at ``E = 7``.

*Schedule.* Frame B's load starts once frame A's last stage has written and
position 767 is captured. It runs while frame A is read out.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Load frame A with window
     - 524
   * - Nine stages, 256 butterflies and a drain of 12 cycles each
     - 9 x 268 = 2,412
   * - Read out frame A while frame B loads
     - 1,036
   * - Nine stages of frame B
     - 2,412
   * - Read out frame B
     - 1,033
   * - Total
     - 7,417 of the 8,192 cycles of an epoch

These counts were taken from the testbench's ``workload`` run with a probe on
the engine's phase register, and every epoch of the run gave the same. The
same probe gave 523, 267 per stage, 1,035 and 1,033 (7,397 in all) while the
sums of products and the saturation each took one cycle. The register before
saturation adds one cycle to each load and to each stage, 20 cycles in all.
The carry-save sums add none, because they take the cycle that the product
adders took.

At the full cadence frame A's load starts at cycle 1,024 of the epoch and frame
B's readout ends at cycle 8,441, before the next epoch's frame A load at cycle
9,216. Capture of the next epoch rewrites ``cap0`` from cycle 8,192 and
``cap1`` from cycle 8,704, after the loads have read them. A gap in the input
only delays a load, since a load never starts before its last sample is
captured.

Carrier tracker
~~~~~~~~~~~~~~~

The tracker handles every bin of every frame (A, then B) of a processed epoch.
Bin ``b`` has a history word of eight past log powers, ``h0`` (newest) in bits
7:0 to ``h7`` (oldest) in bits 63:56, in ``hist0`` for even bins and ``hist1``
for odd bins, at word ``b >> 1``. For each bin with new log power ``L``:

.. code-block:: text

   med[b]   = 5th smallest of {h0, ..., h7, L}              (median of nine)
   history  = {h6, ..., h0, L}                              (h7 dropped)

Once all medians of the frame are known:

.. code-block:: text

   ref[b]   = 4th smallest of med[(b + d) mod 512], d in {-5, -4, -3, -2, 2, 3, 4, 5}
   over[b]  = med[b] - ref[b] > DETECT_THRESHOLD           (signed difference)
   count[b] = min(count + 1, 127) if over[b] else max(count - 1, 0)
   pers[b]  = count[b] >= PERSIST_THRESHOLD

The neighbourhood skips the bins next to ``b``, because the Hann window
spreads one carrier over up to four bins, and it wraps at the ends of the
spectrum, which is circular for complex baseband. The thresholds are taken
when a frame's tracking starts. The persistence memory holds, for every bin,
``pers[b]`` in bit 15, ``count[b]`` in bits 14:8 and ``med[b]`` in bits 7:0.

After a core reset the tracker writes zero to every history and persistence
word in a sweep of 512 cycles before its first frame.

Slot allocator
~~~~~~~~~~~~~~

The allocator keeps, for every slot, the decided state: free, or assigned to a
bin with a flag that says whether the assignment came from a pin. It runs one
pass at the start of each epoch that follows a processed epoch. The pass waits
until the tracker is idle and then uses the persistence memory as the previous
epoch's frame B left it. The slot modes (``SLOT_CTRL``) are taken when the pass
starts.

1. For each slot in order 0 to ``SLOTS - 1``: a slot in mode HOLD_OFF becomes
   free. A slot in mode PIN with bin ``q`` becomes assigned to ``q`` with the
   pin flag, unless it is already assigned to ``q``, in which case its
   assignment and flag stay as they are. A slot in mode AUTO that
   is assigned to a bin whose ``pers`` is clear becomes free.
2. For each free slot in mode AUTO, in order 0 to ``SLOTS - 1``, the allocator
   takes the strongest candidate. A bin ``c`` is a candidate when ``pers[c]``
   is set, ``med[c] > med[c - 1]`` and ``med[c] >= med[c + 1]`` (indices mod
   512), and no assigned slot's bin lies within a circular distance of 2 of
   ``c``. The strongest has the largest ``med``, and of equal ones the lowest
   bin. Without a candidate the slot stays free.

The peak rule takes exactly one of two equal bins, so a carrier midway between
two bins becomes a candidate. Bins within two of an assigned bin count as
assigned, so one carrier takes only one slot.

A slot that became assigned to a new bin ``c`` gets two new seeds, the
phasors of bins ``c`` and ``2c mod 512``, read from the table while the FFT
engine is not reading it. The phasor of bin ``b`` is ``e^(j*2*pi*b/512)``.
With entry ``t = table[b mod 256]``:

.. code-block:: text

   b <  256:  phasor = (t.cos, sat_16(-t.minus_sin))
   b >= 256:  phasor = (sat_16(-t.cos), t.minus_sin)

At a scale of 32,767, +1.0 and -1.0 are both representable, and the
saturating negation keeps a table value of -32,768 from wrapping.

The pass's commands ride on the last sample of the same epoch: load with
active for a slot with a new seed, load without active for a slot that became
free, and no load otherwise. The change is therefore seen from the first
sample of the next epoch. A carrier that the tracker finds persistent in
epoch ``k`` is cancelled from the first sample of epoch ``k + 2``.

A pin or hold-off written while the engine is disabled waits for the next pass,
which needs a processed epoch, so the slot stays as it is and no table read is
pending.

Pass timing
~~~~~~~~~~~

At the full cadence the previous epoch's tracking ends about 200 cycles into
the epoch. The pass reads the persistence memory in at most ``SLOTS + 1``
sweeps of 512 words, about 2,600 cycles with four slots. Its table reads,
two for each new seed, wait while the engine reads the table itself, at most about 520 cycles during
a frame load. The tracker starts on the
epoch's own frame A no earlier than cycle 3,930, after the pass has finished
with the persistence memory, and the commands are ready thousands of cycles
before position 4095.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Holds
     - Owner
   * - ``cap0``, ``cap1``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - frames A and B, raw I and Q
     - capture writes, FFT load reads
   * - ``fft0`` to ``fft3``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - working store
     - FFT engine, port A reads, port B writes
   * - ``wtab``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - window (47:32), cos (31:16), minus sin (15:0)
     - FFT engine; allocator between engine reads; APB only when stopped
   * - ``hist0``, ``hist1``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - eight past log powers of even and odd bins
     - tracker; APB bin reads only when stopped
   * - ``pers``
     - RM_IHPSG13_1P_512x16_c2_bm_bist
     - persistence, count, median
     - tracker; allocator while the tracker is idle; APB only when stopped

At the slow corner the 256-word macros read in 5.0 to 5.6 ns and the 512-word
macros in 6.1 to 6.7 ns of the 8.33 ns period. Every macro output goes straight
into one flip-flop with no logic in between, and every address, data and write
input comes straight from a flip-flop (see the FFT engine's memory registers). Memories are not reset. BIST inputs
are tied off, A_DLY and B_DLY are tied high, byte masks are all ones, and the
enables are forced off while ``scan_en`` is high. SRAM clock pins are on the
ungated clock.

The table expects ``window[n] = round(32767 * sin^2(pi * n / 511))``,
``cos[k] = round(32767 * cos(2 * pi * k / 512))`` and
``minus_sin[k] = -round(32767 * sin(2 * pi * k / 512))``. Software loads it
before it enables the engine. The block does not check the contents.

Register file
-------------

``control_regs`` answers every access that the bridge brings to the core
clock. A register access is decoded, checked and written in the cycle of
``core_request``, and ``core_done`` returns in that same cycle with the read
data and the error flag, which the bridge holds for the APB side. A table or
bin access that is accepted goes on to the FFT engine or the tracker and is
answered when that unit pulses its done signal.

Table and bin accesses need the block stopped. The four busy flags come from
the frame band and the south row, up to about 1 mm from the register file
over the south pin window, and in run 010 the path from the FFT engine's
``frame_b_due`` through the busy flag, the access check and the bridge's
answer hold missed setup by 1.266 ns at the slow corner. We therefore register
the four flags in ``control_regs`` as one idle flag (``idle_q``, high when all
four were low in the previous cycle), and ``STOPPED`` is ``ENGINE_ENABLE`` low
with ``idle_q`` high. The access check, the read data of ``STATUS`` and every
register write enable then start from registers beside the bridge.

The late flag never accepts an access that the live flags would refuse. It
differs from them only in the cycle after a flag changes. When the last unit
goes idle, ``STOPPED`` rises one cycle later, which only refuses for one more
cycle. The other case needs a unit that turns busy after a cycle in which all
four were idle, and only capture can do that, at position 0 of an epoch with
``ENGINE_ENABLE`` set in that cycle. Every other unit starts while the one
before it is still busy: the engine on capture's ``frame_ready`` pulses (its
``frame_b_due`` rises on the edge at which capture's busy falls), the tracker
on the engine's bins and the allocator on ``tracker_done``. A table access, a
bin read or a ``SLOT_CTRL`` write makes no unit busy. So if ``ENGINE_ENABLE``
is still set, ``STOPPED`` is low anyway. If a write cleared it on that same
edge, that write was the access of the cycle before, and no access can
reach the registers in the following cycle. The bridge holds ``busy_q`` high
through the cycle of an answer, so ``core_request`` never pulses in two
cycles in a row, and a new request must first pass the four-phase handshake
through both synchronizers, which takes tens of core cycles.

After a core reset ``idle_q`` is low and the tracker's clear sweep keeps its
busy flag high for 512 cycles, so ``STOPPED`` rises 513 cycles after the core
leaves reset.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Uncertainty (setup, hold)
     - Logic
   * - ``clk``
     - 8.333 ns (120 MHz)
     - 0.25 ns, 0.05 ns
     - everything but the APB side of the bridge
   * - ``pclk``
     - 20 ns (50 MHz)
     - 0.6 ns, 0.05 ns
     - APB side of the bridge

In scan shift both clocks run at 40 ns with 1.2 ns and 0.05 ns of uncertainty.
No clock is divided or generated inside the block. The 60 MS/s cadence is the
``in_valid`` strobe. Clock gates (``clock_gate``, test enable on ``scan_en``)
stop the FFT engine, tracker and allocator while they idle and the tap logic
of inactive slots.

Clock trees
~~~~~~~~~~~

Both clocks enter in the south pin window, ``clk`` in its middle and
``pclk`` just west of it, and each gets one balanced tree. The tree builder
puts the ten SRAM clock pins and the clock gates' CLK pins on a macro tree and
the ungated flip-flops on a register tree, and gives every gate's output a
tree of its own. It then delays the shorter branches until the arrivals
match. The rules are these:

* No net of a tree drives more than 8 pins, because the library's fanout
  limit of 8 binds clock nets too. Leaf clusters hold at most 8 sinks within
  50 um, and the trunk is buffered every 100 um. The builder can still give
  a small gated tree a root buffer with 16 leaves, so after the tree the
  flow splits every clock net with more than 8 loads behind copies of its
  driver.
* The registers on port paths (input stage, output stage, APB side of the
  bridge, and the scan chains' first and last flip-flops) must arrive
  within 500 ps of the mean clock arrival, the bound that sign-off holds a
  block with macros to (3% of the period or 500 ps), because the port
  budgets count from that mean.
* The slew at every clock pin must stay within 150 ps at the typical
  corner. The builder leaves a few flip-flops on trunk nets hundreds of um
  from their driver, at 200 to 300 ps at the slow corner, so after the tree
  every flip-flop whose clock slew is over 100 ps at the slow corner, or
  that lies more than 300 um from the buffer that clocks it, is moved
  behind a leaf buffer of its own, shared by at most 8 within 40 um. The
  distance rule catches leaf wires that the estimate passes but routing
  stretches round a macro row (run 014: four flip-flops of the FFT's port
  copy 440 um from their leaf buffer, 248 ps once routed).
* The SRAMs are clocked from the ungated clock. The 512-word ones
  (``cap0``, ``cap1``, ``pers``) may be clocked earlier than the flip-flops
  that take their data, which buys read time, but they are not: their read
  paths meet timing with a balanced tree, and an earlier clock would eat the
  hold margin at their inputs, which was the tighter of the two in the first
  routed layout.

Two steps after the tree correct its balance where the builder's wire
estimate falls short. First, a clock gate more than 20 um from the root buffer
of its own tree is moved next to it. The gates are 1x cells, and in run 010 the FFT engine's gate
sat 357 um from its root buffer, so the routed wire made all 966 flip-flops of
the engine about 1 ns later than the builder had planned. Those flip-flops set
the upper end of the clock skew of 1.83 ns at the slow corner, and they drew
the mean arrival 0.21 ns away from the rest.

Second, the registers on port paths are brought to the mean arrival of all
registers at the slow corner. They are found from the ports that have an input
or output delay on the clock, so the scan chains' first and last flip-flops
count too. A port register more than 50 ps before the mean is moved behind a
buffer of its own, one for each leaf net, and a clock gate whose port
registers are more than 100 ps after it takes its clock from one buffer
earlier. Both are repeated up to three times. In run 010 the earliest port
register (an error register of slot 1, on the ungated tree) was 603 ps before
the mean, against the 500 ps that sign-off allows.

After the tree the constraints are read again, so that the port budgets count
from the tree's mean arrival, and only then are slew, capacitance, setup and
hold repaired.

Post-route ECO
~~~~~~~~~~~~~~

After the flow has routed and filled a revision, the layout is repaired once
more on its own wires. The ECO stage reads the routed database at both
corners, the functional constraints with the test pins free, and the wires as
OpenRCX extracts them, with 12% more capacitance at the slow corner and 12%
less at the fast one, as sign-off reads them. With the fill removed and an
incremental global route open, it repairs slew, capacitance and fanout with
the flow's 20% margins, puts repeaters on routed nets that are still over
the slew or capacitance limit and on wires of more than 100 fF (50 fF
behind a 1x cell) on failing setup paths, repairs setup and then hold with
the flow's
0.1 ns margin, and legalizes new and resized cells while every other cell
stays locked. Only the nets whose pins changed or moved are routed again.
Up to three such rounds run, each on the extracted wires of the one before,
and the stage stops early once nothing is left to repair. Antennas are
repaired after the last round, at most three times, because each repair
costs a detailed route of about ten minutes however few nets it touches.

Two more repairs run in each round, on the extracted timing of both corners.
A clock sink over its slew limit gets a buffer of the leaves' kind
(sg13g2_buf_16), outside its macro's halo on the pin's edge or beside its
flip-flop, which adds one buffer's delay to that pin's clock. The tree's
leaf for an SRAM can stand beyond a macro row, and in run 021 hist1's clock
pin read 0.66 ns against its limit of 0.60 ns, 310 um from its leaf. An
output port whose hold slack at the fast corner is under 0.03 ns
(``PORT_HOLD_MARGIN``) gets one more sg13g2_buf_1 in series beside its
driver, about 30 ps at that corner. In run 021 ``out_i[8]`` missed its hold
budget by 0.2 ps in sign-off after the ECO's hold repair with its 0.1 ns
margin. The output ports have over 3 ns of setup slack. The rounds continue while
either kind is left.

A register that is still short of setup after the three rounds gets a later
clock. Its clock pin is put behind an sg13g2_buf_2 beside it, about 90 ps at
the slow corner and 42 ps at the fast one, and more buffers follow in series
until its setup is met, up to three, as long as every path from the register
keeps 0.1 ns of setup slack and every data, scan and reset input keeps
0.05 ns of hold slack at the fast corner. Up to two such rounds run. They
exist because each round's repair judges the nets that it changes on
estimated wires: in run 022's revision B every round read 13 to 49 ps worse
once extracted than the repair had left it, always at one register of
slot 0's product tree, and the third round ended 11 ps short. The registers
at the end of the product tree have 0.6 to 3 ns of setup slack after them.

Fill and supply connections follow. The result is the flow variant ``a_eco`` or ``b_eco``,
which the views, sign-off and our own scripts read, and ``eco.rpt`` gives
the slack and electrical misses before and after each round.

Extraction runs on a copy of the database in a separate OpenROAD process.
In the ECO's own session, ``extract_parasitics`` rewrote the wires of the
database and dropped the router's minimum-area patches (180 of 155,422 left
on run 014's revision A), which left the ECO's layouts with thousands of
routing markers. The repair also needs a parasitics source to build buffered
nets, so the extracted wires stand for the nets that it leaves alone and the
placement estimate for the nets that it changes.

Notch mend
~~~~~~~~~~

Sign-off's DRC then runs on the ECO's GDS (``make eco`` calls ``signoff run
--only drc``). The router sees a via's enclosure and the wire leaving it as
separate shapes, so it can leave a notch in their outline that the kit's
deck finds. In run 023's revision B a Metal2 wire left a via 5 nm off its
centre and turned within 0.2 um, and the two 5 nm steps of the outline
stood 0.205 um from the inner corner of the turn, against M2.b's 0.21 um.
Every marker of a metal space rule (M1.b to M5.b) whose two edges lie on
one net is filled with that net's own metal: a rectangle over the net's via
enclosures and wire pieces of at most three wire widths at the marker, added
to the net's wire as a patch. Wires that run on are left out, so the patch
never reaches towards a neighbour. Any other marker stops the stage, and the
sign-off run after it checks the result.

Revision B's west channel
~~~~~~~~~~~~~~~~~~~~~~~~~

Revision B has three settings of its own in ``flow/config_b.mk`` (run 021).
Its west channel, between the west edge and the middle macro row, holds slot
0's cells and the nets that pass them to the twiddle table, the frame capture
and the sample register, and its first global route overflowed at the
channel's mouth, because the placer had put the sample register beside the
frame capture and the samples crossed the mouth twice.
``flow/placement_b.tcl`` spreads the sample register's cells at 45% beside
their input pins and fixes them for global placement (``flow/placed_b.tcl``
frees them after it), so that the samples cross the mouth once, and holds
the cell density at the mouth to 45% with a partial blockage.
``flow/grt_b.tcl`` takes Metal4's routing reserve off just before global
routing, since Metal4 is about a quarter used.

Wire estimates
~~~~~~~~~~~~~~

The repairs before routing work on estimated wires. The layer capacitances
in ``flow/wire_rc.tcl`` are fitted to our own extraction: each signal net's
extracted wire capacitance against its routed length on each layer, over the
93,250 nets of run 014's revision B before the ECO. The fit reads Metal2 to
Metal5 at 0.147, 0.167, 0.167 and 0.190 fF/um, and it is within 4% of the
extracted value at the median in every size class. The platform's file
gives Metal5 0.086 fF/um, so the repair after global routing saw the long
nets, which run on Metal5, at about 0.7 of their capacitance: run 014 ended
that repair at +0.00 ns (A) and -0.32 ns (B) and read -0.99 and -2.72 ns
once routed and extracted. The fitted values are scaled by 1.12 at the slow
corner and 0.88 at the fast one, as sign-off scales extraction. Resistances
and the placement estimate are the platform's.

Crossings
~~~~~~~~~

``clk`` and ``pclk`` are asynchronous and the bridge is the only crossing. The
APB side raises a request level, which reaches the core side through a
two-flop synchronizer while the address, write data, strobes and direction
are held. The core side carries out the access once and raises an acknowledge
level, which returns through a two-flop synchronizer while the read data is
held. Both levels then return to low in the same way (four-phase handshake).
The core's reset state reaches the APB side through a third synchronizer.
The three synchronizers take no reset, because a synchronizer that resets to
zero would show a low level that was never there. A request that an APB reset
abandoned gets no acknowledge, so a later access never completes with an
older access's answer. Every crossing and asynchronous input is bounded by a
maximum delay of 8 ns.

Resets
~~~~~~

``rst_n`` resets the core and ``presetn`` the APB side. Both are active low,
assert asynchronously and are released through a two-flop reset synchronizer
in their own domain. Each resets its own domain alone.

While the core is in reset, ``in_valid`` is ignored, ``out_valid`` is low,
and the bridge completes every APB access with PSLVERR and no effect. The core
side acts on a request only after it has seen the request level low, so a
request that a core reset cut off is never carried out late. After ``rst_n``
rises, the core leaves reset on the second ``clk`` edge, and the APB side
sees it out of reset two to three ``pclk`` edges later. An access that begins
in that window may complete either way, with PSLVERR and no effect or
normally. The registers return to their reset values, the slots become
inactive with zero taps, the allocator forgets its state, and the tracker
clears its memories.

While ``presetn`` is low, ``apb_pready``, ``apb_pslverr`` and ``apb_prdata``
are low and no access is accepted. A reset of the APB side drops the request
level. A write that was in flight then takes effect completely or not at all,
and a read that was in flight is lost. The held address, write data, strobes,
direction and the core's read-data hold register take no reset, so the core
side never sees them change under a request that it has seen. After the reset
the APB side raises a new request only once it sees the acknowledge level
low, so the first access after the reset completes normally with extra wait
states.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

``rst_n`` must stay low for at least 100 ns. The APB side must see the core in
reset to abandon an access in flight, which takes up to three ``pclk`` edges
(60 ns) through its synchronizer, and the reset synchronizer of the core needs
two ``clk`` edges (17 ns) with ``clk`` running. ``presetn`` must stay low for at
least 100 ns. The core side must see the request level low, which takes up to
three ``clk`` edges (25 ns), and the APB side's reset synchronizer needs two
``pclk`` edges (40 ns). The 100 ns figure covers both with margin and equals
five ``pclk`` cycles. Both clocks must run during a reset.

Modes and scan
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - 120 MHz and 50 MHz
   * - ``shift``
     - 1
     - 1
     - 25 MHz both

Full scan uses eight chains. Chains 0 to 6 are on ``clk`` and chain 7 on
``pclk``, so no chain crosses clocks and no lockup latch is needed. In test
mode the reset synchronizers are bypassed, so that resets come from the pins.
No chain ends on the first stage of a synchronizer. The scan ports exist in
the RTL, where ``scan_out`` is tied low until the flow stitches the chains.

Size and floorplan
------------------

The plan estimated 32,000 cells, 18,000 of them in four slots. The first
synthesis gave about 14,000 cells per slot, because each slot holds eight
18-bit products that take about 10,000 cells however they are built. ``SLOTS``
is therefore 3, the count that comes nearest the plan, and the planned size is
corrected to the synthesized one. The regressor sections (design review S5)
then added about 12,000 cells to the slots, most of them in slot 0, which has
two sections, and the error sections (S9 and S10) another 10,300.

The RTL was first frozen at commit cd9686f, and again at 10aae42 after run
010's sign-off (the registered idle flag of the register file and the FFT
engine's carry-save sums and split table copies, each for a miss in that
run). Release 1.1 changed the slots and the allocator (design review S11 and
S12), and the log power floor (S7) followed. Both revisions are built from
the one netlist that the synthesis of the sources gives, and a later change
of the RTL needs a reason from a report, a review or a failing test. Counts
are from that synthesis of revision A in run 022 (``make synth``) and leave
out the buffers that synthesis inserts and the floorplan removes (14,791 of
them).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
     - Area (um²)
   * - Slot 0
     - 25,209
     - 932
     - 343,665
   * - Slot 1
     - 21,966
     - 745
     - 299,021
   * - Slot 2
     - 15,193
     - 523
     - 175,182
   * - FFT engine
     - 8,302
     - 1,408
     - 137,073
   * - Tracker
     - 2,809
     - 609
     - 52,946
   * - Allocator
     - 1,427
     - 375
     - 27,954
   * - Registers and bridge
     - 1,432
     - 287
     - 24,652
   * - Capture, input and output stages, top level
     - 614
     - 255
     - 16,535
   * - Total
     - 76,952
     - 5,134
     - 1,077,028

Areas include the synthesis buffers and leave out the macros. Against the
plan, the slots take 62,368 cells (estimate 18,000 for four), the FFT engine
8,302 (6,500), the tracker 2,809 (3,500) and the rest 3,473 (4,000).
Synthesis of the same RTL can differ by a few dozen cells in the tracker and
the allocator from one run to the next, so the netlist is the one that
``make signoff`` synthesizes and revision B takes as it stands.

The starting utilization is the cell area and the macro area (0.847 mm²)
over the core area, as OpenROAD computes it at the floorplan. The outline
was derived at the freeze of 10aae42, from a cell area of 0.929 mm² after
the buffers are removed plus 0.026 mm² for the tie cells that the floorplan
splits: at 51% and 2.5:1 that gave revision A its outline, and revision B
kept the height and, at 56%, gave up a strip along the east edge (wider than
the floor of 2,340 um that its macros and halos need). Revision B's
neighbour has accepted that outline, so ``flow/outline.tcl`` holds it
whatever the netlist's area. With run 022's netlist the floorplan reports
1,803,163 um² of design area, 51.01% of revision A's core and 56.02% of
revision B's.

.. list-table::
   :header-rows: 1

   * - Revision
     - Core (um)
     - Core area
     - Die (um)
     - Die area
   * - A
     - 2,968.80 x 1,190.70
     - 3.535 mm²
     - 2,978.40 x 1,198.26
     - 3.569 mm²
   * - B
     - 2,703.36 x 1,190.70
     - 3.219 mm²
     - 2,712.96 x 1,198.26
     - 3.251 mm²

Revision B's strip is 265.44 um wide, from x = 2,712.96 um of revision A's
die to its east edge.

The macros stand in three rows in the north-west of the core, placed from
the north edge, and the rest of the core is the slot band. The rows follow the
frame path. The north row hangs from the north edge with its pins facing
south, into the frame band, which holds capture under the capture buffers and
the FFT engine between the banks. The middle row faces the frame band from
below with the twiddle table and the second bank of each pair, so that pair P
(``fft0`` over ``fft2``) and pair Q (``fft1`` over ``fft3``) face each other
across the band. The south row stands back to back under the middle row, 20 um
lower, with its pins facing south, so that the tracker and the allocator sit
at the top of the slot band beside the history and persistence memories. The
middle and south rows start 250 um from the west edge, which leaves a channel
for the sample stream into capture, the bin stream out of the FFT engine and
the table and register fields, because no wire crosses a row north to south.
Every macro lies west of x = 2,330 um, so revision B keeps them all. Halos are
30 um on pin edges and 10 um elsewhere, and the middle row's halo reaches the
south row.

.. list-table::
   :header-rows: 1

   * - Row
     - Macros, west to east (x of the west edge in um)
     - Orientation
     - Pins face
   * - North, top edge on the north edge
     - ``cap0`` (10), ``cap1`` (447), ``fft0`` (883), ``fft1`` (1,606)
     - R0
     - south
   * - Middle, pin edge under the frame band
     - ``wtab`` (250), ``fft2`` (883), ``fft3`` (1,606)
     - MX
     - north
   * - South, 20 um under the middle row
     - ``hist0`` (250), ``hist1`` (1,054), ``pers`` (1,858)
     - R0
     - south

The frame band's height between the halos is the cell area of capture and
the FFT engine, with 15 um² more for each flip-flop that scan replaces,
at the placement density of 60%, over the band's whole width from the west
edge to the end of the banks (it is 54 um shallower under the capture
buffers), and at least 150 um. For the frozen netlist that floor sets it.
The end of the engine's readout is then placed under the south row beside
the tracker (27.6% of the engine's cell area in revision A and 21.1% in B at
run 022's detailed placement), because the global placer counts wires
straight through the macro rows while the router takes them round. A band sized for the
engine over the banks' width alone (209 um) kept the engine in it, but
drew a tenth of slot 0 through the west channel into the band's free west
part, and slot 0's error sections then missed by 1.8 ns at global route in
revision B, against 0.4 ns for the whole block at 150 um (placement trials
of commit 10aae42). The macro script computes it from the netlist. The rows
alone keep the units in their bands: no placement region is used, because
the global placer counts every macro of the core against a region's area
and the detailed placer cannot legalize a region that holds macros. The
slot band holds, from west to east, the input
stage at the west pins, the slots in order and the output stage at the east
pins, with the tracker and the allocator under the south row and the
registers and bridge over the south pin window. East of the rows the slot
band runs up to the north edge, and the last slot fills that column. SRAMs
block Metal1 to Metal4, so Metal5 crosses them and nothing else does.

``in_*`` pins sit on the west edge at y = 290 to 430 um and ``out_*`` pins on
the east edge at the same heights and in the same order. The south pins sit
in the window x = 814 to 1,164 um with ``clk`` in its middle. No pin is on the
north edge and none lies in revision B's strip.

Power
-----

Supplies are ``VDD`` and ``VSS``. Metal1 rails follow the rows, Metal5 straps
run east to west over each macro row and join the SRAM supply pins on Metal4,
and TopMetal1 straps run north to south over the whole core as the block's
supply pins. Nothing is drawn on TopMetal2, which belongs to the chip. The
static IR drop is held to 3% per rail, fed at the crossings of the chip's
TopMetal2 stripes with our TopMetal1 straps.

Unit interfaces
---------------

The top module ``rfi_canceller`` gives every unit's ports. The
handshakes between units follow these rules.

.. list-table::
   :header-rows: 1

   * - Signals
     - Rule
   * - ``sample_valid``, ``sample_i``, ``sample_q``, ``sample_index``, ``sample_apply``
     - The input stage's output register. ``sample_index`` is the epoch position.
       ``sample_apply`` is set on a sample at position 4095 while
       ``apply_armed`` is high, and ``apply_taken`` pulses in that cycle.
   * - ``x_*``, ``e_*``, ``command_*``
     - A slot registers its input sample with ``x_apply`` (first register) and
       its residual with ``e_apply`` (second register). ``command_in`` holds
       66 bits per slot. Slot ``s`` has its head at bits ``34*s+33:34*s``,
       load (33), active (32), seed_r (31:16) and seed_i (15:0), and its
       second seed at bits ``34*SLOTS+32*s+31:34*SLOTS+32*s``, seed2_r
       (31:16) and seed2_i (15:0). It is stable while ``apply_armed`` is high
       and the slot registers it once and passes it on.
   * - ``frame_ready``
     - Pulses from capture: bit 0 when position 511 is written, bit 1 when
       position 767 is written, in a processed epoch.
   * - ``load_*``
     - The FFT engine reads capture buffer ``load_buffer`` at ``load_address``
       while ``load_enable`` is high. ``load_data`` follows three cycles later,
       because each buffer registers its pins and its output at the macro.
   * - ``bin_*``
     - ``bin_valid`` pulses once per bin, at least two cycles apart, with the
       bin's index, log power and frame (0 for A, 1 for B).
   * - ``seed_*``
     - The allocator holds ``seed_request`` and ``seed_address`` (table entry)
       until ``seed_grant`` pulses, which is in the cycle in which
       ``table_rdata`` holds the entry.
   * - ``table_*``
     - The registers pulse ``table_request`` (with write, address and data)
       only while the block is stopped. ``table_done`` pulses when the access
       is finished, with read data on ``table_rdata``.
   * - ``pers_*``
     - The allocator reads the persistence memory only while ``tracker_busy``
       is low. ``pers_rdata`` follows two cycles after ``pers_request``,
       because the macro's output is registered first.
   * - ``bin_request``, ``bin_done``
     - Bin reads from the registers, only while stopped. ``bin_rdata`` holds
       the ``BIN_DATA`` fields when ``bin_done`` pulses.
   * - ``tracker_done``
     - Pulses when the tracking of frame B of a processed epoch ends.
   * - ``*_busy``
     - High while the unit has work in progress or due, including a pass that
       is due and not yet finished with the table. Capture is busy from the
       position-0 sample of a processed epoch until frame B is captured. The
       block is stopped when the engine is disabled and all four were low in
       the previous cycle (see "Register file").
   * - ``core_*``
     - ``core_request`` pulses once per APB access on the core side, with
       address, direction, write data and strobes held. ``control_regs``
       answers with one ``core_done`` pulse, with ``core_rdata`` and
       ``core_error``.

Throughput
----------

The sample path takes one sample every two cycles with no back-pressure. The
frame path finishes one frame pair per epoch, 8,192 cycles at the full
cadence.
