Naiad-RX specification
======================

Naiad-RX is the receive baseband of a blue-LED optical modem. It takes the
real samples of one photodiode channel, finds each frame, undoes the LED's
compression with a Volterra post-equalizer, demodulates DC-biased optical OFDM
and hands soft bits to the FEC decoder and per-carrier error energies to the
MAC. It is one flat hard block, ``naiad_rx``, on ASAP7 with the seven-layer
stack (M1 to M7), clocked at 800 MHz. The modem SoC carries two instances, one
for each receive wavelength.

The OFDM frame follows J. Henaut, *Architecture de traitement du signal pour
les couches physiques très haut débit pour les réseaux de capteurs*, doctoral
thesis, INSA de Toulouse, 2013, chapter IV: the carrier plan of section 2.1,
the cyclic prefix of sections 3.1 and 6.2, the synchronization symbol of
section 3.3 and the pilot carriers of section 5.1.

This document defines the function bit for bit. The reference model in
``model/`` implements it, and the testbench checks the RTL against the
model's vectors. The ports and registers are in the interface specification
(``doc/interface.rst``), and what the modem top needs is in the integration
notes (``doc/integration.rst``).

Frame and carriers
------------------

The converter delivers four 12-bit real samples per ``sample_valid``, once
every eight cycles, so the sample rate is 400 MS/s at the 800 MHz core clock.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Transform
     - 256-point real FFT, computed as a 128-point complex FFT and a split pass
   * - Symbol
     - 16-sample cyclic prefix and a 256-sample body, 272 samples in 544 cycles
   * - Preamble
     - two identical symbols, each with its prefix, at the start of every frame
   * - Unused bins
     - 0 to 3 (DC and the LED driver's AC coupling) and 128 (Nyquist)
   * - Pilot bins
     - 5, 15, 25 ... 125 (13 pilots, BPSK)
   * - Data bins
     - the other 111 bins of 4 to 127
   * - Bit loading
     - 0 off, 1 BPSK, 2 QPSK, 4 16-QAM, 6 64-QAM, Gray mapped, from the bit table
   * - Soft bits
     - 5 bits per coded bit, six per beat, 30 bits per carrier
   * - FFT window
     - starts 4 samples before the end of the prefix
   * - Frame
     - preamble, then FRAME_SYMBOLS data symbols, then the receiver searches again

At 64-QAM on every data bin a symbol carries 666 coded bits every 680 ns,
which is 0.98 Gb/s.

The preamble symbol carries a known BPSK value ``p[k]`` on every bin from 4 to
127, pilots included. Pilot ``j`` (bin ``5 + 10j``) of every data symbol
carries the BPSK value ``s[j]``. ``p[4]`` to ``p[127]`` and then ``s[0]`` to
``s[12]`` are the first 137 bits of the PRBS x^9 + x^5 + 1 started from state
110 (decimal). Each new bit is bit 8 xor bit 4 of the state and is shifted in
at bit 0, and a one bit means -1. Equivalently, ``p[k]`` is -1 where bit ``k``
of 0x5C68BFA58A630199593F6926FCB50A20 is set, and ``s[j]`` where bit ``j`` of
0x1CD3 is set. The correlator's reference ``c[k]`` is -1 where bit ``k`` of
0xB24D6488AF4B9F24 is set and +1 elsewhere. These are the signs of the first
64 samples of the preamble body. ``model/naiad_model/tables.py`` generates all
three, and ``model/write_tables.py`` writes them into ``rtl/naiad_tables.sv``.

Fixed-point conventions
-----------------------

All arithmetic is on two's complement integers. A value in Qm.n format has one
sign bit, m integer bits and n fractional bits. Every product is formed at
full width, and a result is narrowed only by the two operations below.

``rnd(x, s)``
   Round half up by ``s`` bits: ``(x + 2^(s-1)) >> s`` with an arithmetic
   shift. For ``s = 0`` it is ``x``, and for ``s < 0`` it is ``x << -s``.

``satN(x)``
   Saturate to an N-bit signed integer, ``[-2^(N-1), 2^(N-1) - 1]``.

Complex values are pairs of integers, real part first. A complex product
``a * b`` is ``(ar*br - ai*bi, ar*bi + ai*br)`` at full width, and ``rnd`` and
``sat`` apply to each part.

``recip(n)`` gives the reciprocal of a positive integer ``n`` as a mantissa
and an exponent. With ``e = floor(log2(n))``, the mantissa ``m = n >> (e-15)``
for ``e >= 15`` and ``n << (15-e)`` otherwise, so that ``2^15 <= m < 2^16``,
and ``r = floor(2^31 / m)``, which needs 17 bits because ``m = 2^15`` gives
``2^16``. Then ``1/n`` is approximately ``r * 2^-(16+e)``.
The RTL may compute ``r`` by any method that gives exactly this quotient.

Sample path
-----------

Ingress
~~~~~~~

A beat is taken on every ``sample_valid`` that comes at least eight cycles
after the previously taken beat. A beat that comes sooner is dropped and sets
the sticky ``SPACING_ERROR`` status. Longer gaps are allowed, and every later
stage counts samples, not cycles. Sample 0 of a beat (bits 11:0) is the
earliest. A sample ``x`` is a 12-bit integer, Q0.11.

Every sample gets an absolute 16-bit index ``n``, counted from 0 after the core
reset and wrapping. The beat with samples ``4a`` to ``4a+3`` is written to word
``a mod 256`` of the sample buffer, sample ``4a+i`` in bits ``12i+11:12i``. The
buffer therefore holds the last 1,024 samples, which covers the three symbols
that the RLS engine reaches back to.

Preamble correlator
~~~~~~~~~~~~~~~~~~~

For every sample ``n`` the correlator forms

* ``C[n] = sum(c[k] * x[n-63+k], k = 0..63)``, with ``c[k]`` in {+1, -1} the
  sign of sample ``k`` of the preamble body (``+1`` for a sample of zero or
  more),
* ``E[n] = sum(x[n-k]^2, k = 0..63)``.

Samples before the first after reset count as zero. Sample ``n`` passes the
threshold when ``C[n] > 0`` and ``4 * C[n]^2 >= THRESHOLD * E[n]``, which is a
normalized metric ``C^2 / (64 E)`` of at least ``THRESHOLD / 256``.

While searching (``CTRL.ENABLE`` set and no frame in progress), the first
sample ``n1`` that passes starts a peak search over ``n1`` to ``n1+15``. The
peak ``P`` is the sample of largest ``C`` among them, the earliest on a tie.
The preamble body then starts at ``P - 63``, so the window of the second
preamble symbol opens at ``w = P + 205`` and data symbol ``d`` opens at
``w + 272 (d + 1)``. FRAME_SYMBOLS is latched at ``P``.

The second peak confirms the timing. Over ``P + 264`` to ``P + 280`` the
correlator finds ``Q``, the sample of largest ``C`` (earliest on a tie). The
frame is confirmed when ``|Q - (P + 272)| <= 1`` and ``Q`` passes the threshold.
Otherwise the frame is dropped at sample ``P + 280``: the window of the second
preamble symbol is abandoned, ``FRAMES_DROPPED`` counts, and the search starts
again at sample ``P + 281``. A confirmed frame counts in ``FRAMES_FOUND``.

After the last data window of a frame ends, the search starts again at the
next sample. Clearing ``CTRL.ENABLE`` stops new searches and lets a frame in
progress finish. A frame is in progress from its first passing sample ``n1``.

Every window (second preamble or data symbol, dropped ones included) takes the
value of an 8-bit window counter at its first sample, and the counter then
steps. This count ``g`` orders the weight updates below.

Volterra filter
~~~~~~~~~~~~~~~

The filter works on every sample, before the prefix is stripped, so that the
first samples of each window see real history. For sample ``n`` it forms the
KERNELS terms ``phi[i]`` (Q1.15) from ``x0 = x[n]`` to ``x7 = x[n-7]``:

* a linear term ``xa`` is ``xa * 16``,
* a square or cross term ``xa*xb`` is ``sat16(rnd(xa * xb, 7))``,
* a cube ``xa^3`` is ``sat16(rnd(sat16(rnd(xa * xa, 7)) * xa, 11))``.

Samples before the first after reset count as zero here too.

The kernels are taken in this order, and KERNELS = K uses the first K:

.. list-table::
   :header-rows: 1

   * - Index
     - Terms
   * - 0 to 5
     - x0, x1, x2, x3, x4, x5
   * - 6 to 11
     - x0², x1², x0·x1, x0³, x1³, x2²
   * - 12 to 15
     - x6, x7, x1·x2, x2³
   * - 16 to 19
     - x3², x2·x3, x3³, x0·x2

At K = 16 this is the linear taps x0 to x7, the squares x0² to x2², the cross
terms x0·x1 and x1·x2, and the cubes x0³ to x2³.

The weight of ``phi[0]`` is fixed at one. This constraint keeps the filter's
gain from shrinking together with the channel estimate, which a free weight
would do under noise, because least squares biases every gain low. The other
``K - 1`` weights ``wf[i]`` are 16-bit Q3.12, zero after reset, and the output
is

``y[n] = sat16(phi[0] + rnd(sum(wf[i] * phi[i], i = 1..K-1), 12))``

in Q1.15. Two products are formed per multiplier in the two cycles of a sample,
so the filter has ``ceil((K-1)/2)`` kernel multipliers besides the term
generators.

A new weight set from the RLS engine carries an apply count ``A``. It takes
effect at the first sample of the window whose count equals ``A``. Up to three
sets can wait at once, because the frame gap (the first preamble symbol has no
window) and idle time between frames delay their windows but not the updates:
the sets that wait are those of the even data symbols among the last five
windows. The filter therefore queues three sets in order. A set whose window
has already begun when it arrives (``A`` minus the count of the last window
start, as a signed 8-bit value, is zero or less) takes effect at the next
window start and sets the sticky ``WEIGHTS_LATE`` status, which is a design
fault.

Transform engine
----------------

The loader packs the 256 filter outputs of a window, ``y[w]`` to
``y[w+255]``, into 128 complex points ``z[m] = (y[w+2m], y[w+2m+1])``.

Twiddle factors are 16-bit Q1.14: ``W128(k) = (round(16384 cos(2 pi k/128)),
round(-16384 sin(2 pi k/128)))`` for ``k = 0..63``, and ``W256(k)`` likewise
with 256 for ``k = 0..127``, where ``round(v) = floor(v + 0.5)``.

Forward transform
~~~~~~~~~~~~~~~~~

Seven decimation-in-frequency passes ``s = 0..6`` with half span
``h = 64 >> s``. For every group and ``j = 0..h-1``, with ``i`` the group's base
plus ``j`` and ``i2 = i + h``:

* ``u = z[i] + z[i2]`` and ``v = z[i] - z[i2]`` at full width,
* ``z[i] = sat16(rnd(u, 1))``,
* ``z[i2] = sat16(rnd(v * W128(j << s), 15))``.

The result ``Z[k] = z[bitrev7(k)]`` is the 128-point DFT of the packed points,
divided by 128. The split pass then gives, for ``k = 1..127``, with
``A = Z[k]``, ``B = conj(Z[128-k])``, ``S = A + B``, ``D = A - B`` and
``T = D * W256(k)`` at full width:

* ``X[k].re = sat16(rnd(S.re * 16384 + T.im, 15))``,
* ``X[k].im = sat16(rnd(S.im * 16384 - T.re, 15))``.

``X[k]`` (Q1.15) is the 256-point DFT of the window divided by 128. Only bins
4 to 127 leave the engine.

Inverse transform
~~~~~~~~~~~~~~~~~

The carrier stage returns a reference spectrum ``R[k]`` for bins 4 to 127;
bins 0 to 3 and 128 are zero. The inverse split pass gives, for ``k = 0..127``,
with ``A = R[k]``, ``B = conj(R[128-k])``, ``S = A + B``, ``D = A - B`` and
``T = D * conj(W256(k))``:

* ``Z[k].re = sat16(rnd(S.re * 16384 - T.im, 15))``,
* ``Z[k].im = sat16(rnd(S.im * 16384 + T.re, 15))``.

Seven decimation-in-frequency passes follow as above, with ``conj(W128)``, and
without scaling: ``z[i] = sat16(u)`` and ``z[i2] = sat16(rnd(v * conj(W128(j
<< s)), 14))``. The time-domain reference is then ``d[2m] = z[bitrev7(m)].re``
and ``d[2m+1] = z[bitrev7(m)].im``, in the same scale as the filter output.

Schedule
~~~~~~~~

A transform reads one working set and writes the other in every pass, so every
pass exchanges data between the four banks. At any time one dataset is being
loaded, two are in the transform and one holds a result for the carrier stage.
For each symbol pair the engine runs the FFT of the even symbol, waits for the
carrier stage's reference of that symbol, runs its IFFT, and then runs the FFT
of the odd symbol. The second preamble symbol is transformed like an odd
symbol.

The cycle budget of a pair and its measured figures are under `Sizes and
margins`_.

After the IFFT of an even data symbol the engine hands the RLS engine the
references at window positions ``40``, ``104``, ``168`` and ``232``, with the
symbol's window start index and window count.

Carrier stage
-------------

Every symbol's bins arrive from the transform engine in the order that the
stage needs them: for a data symbol the 13 pilots, then bins 4 to 127; for the
second preamble symbol bins 4 to 127 alone. The stage never waits on an output
port.

Per-bin store
~~~~~~~~~~~~~

Carrier RAM 0 holds, for each bin ``k`` from 4 to 127, the channel estimate
``H0[k]`` (two 14-bit parts, same scale as ``X``), its inverse ``Hinv0[k]``
(two 14-bit parts, Q9.4), and the active and pending bit table entries.
Carrier RAM 1 holds two SNR sums per bin, used in turn. After the core reset
the stage clears both RAMs before it takes its first symbol, so that every
entry starts at zero and every bin is off.

Channel estimate
~~~~~~~~~~~~~~~~

The second preamble symbol gives, for each bin:

* ``H0[k] = sat14(X[k] * p[k])``, part by part,
* with ``n = H0.re^2 + H0.im^2`` and ``(r, e) = recip(n)``,
  ``Hinv0[k] = sat14(rnd(conj(H0[k]) * r, e - 3))``, or zero when ``n = 0``.

The inverse saturates for ``|H0|`` below 64 (about 18 dB under a typical bin
at the plan's signal level), so a bin that weak should be switched off.

A pending bit table commit takes effect in this pass: every bin's active entry
is loaded from its pending entry. The switch therefore falls after every symbol
of the previous frame and before the first data symbol of the new one, so a
frame never mixes two tables.

Pilot tracking
~~~~~~~~~~~~~~

The pilots track the estimate symbol by symbol. For pilot ``j`` at bin ``p``:

* the ratio ``r[j] = sat16(rnd(s[j] * X[p] * Hinv0[p], 5))``, Q2.14, near one,
* its inverse ``q[j] = sat16(rnd(conj(r[j]) * r', e - 12))`` with
  ``(r', e) = recip(r.re^2 + r.im^2)``, or zero when that sum is zero.

Both are interpolated linearly between pilots. For bin ``k``, pilot
``ja = min(max(floor((k - 5) / 10), 0), 11)`` lies below, ``jb = ja + 1``
above, ``f = k - (5 + 10 ja)`` (from -1 to 12) and ``F = round(16384 f / 10)``.
Then ``r(k) = sat16(r[ja] + rnd((r[jb] - r[ja]) * F, 14))`` and ``q(k)``
alike, so that a pilot bin takes its own pilot's values exactly. The 4-sample
window advance turns the channel's phase by a linear slope over the bins, which
``H0`` already holds, so the interpolation only has to follow the drift since
the preamble. The linear interpolation of that slope sets the drift that a
frame tolerates: a frame of 255 symbols with a one-sample timing offset
decodes 64-QAM without error at a relative sample-clock offset of 30 ppm.

Equalization
~~~~~~~~~~~~

For every bin from 4 to 127:

* ``Hinv[k] = sat16(rnd(Hinv0[k] * q(k), 14))``, Q11.4,
* ``Z[k] = sat16(rnd(X[k] * Hinv[k], 6))``, Q2.13, the equalized value,
* ``H[k] = sat16(rnd(H0[k] * r(k), 14))``, the tracked estimate.

Demapping
~~~~~~~~~

A data bin's active entry gives its modulation. Codes 3, 5 and 7 are taken as
off. Each axis carries ``b`` bits of a Gray-mapped PAM with levels ``+-1,
+-3 ... +-(2^b - 1)``: BPSK has one bit on the real axis and none on the
imaginary one, QPSK one on each, 16-QAM two and 64-QAM three. The PAM value of
an axis is ``u = sat16(rnd(Z * A, 14))`` in Q4.11, with the scale ``A`` (Q3.12)
below.

.. list-table::
   :header-rows: 1

   * - Modulation
     - A
     - G (Q0.16)
     - Levels L (Q1.14)
   * - BPSK
     - 4096
     - 65536
     - 16384
   * - QPSK
     - 5793
     - 32768
     - 11585
   * - 16-QAM
     - 12953
     - 6554
     - 5181, 15543
   * - 64-QAM
     - 26545
     - 1560
     - 2528, 7584, 12641, 17697

The soft values of an axis, in PAM units, are ``L0 = u`` for its first bit;
for two bits ``L1 = |u| - 2``; for three bits ``L1 = |u| - 4`` and
``L2 = 2 - ||u| - 4|``. A positive value favours a zero bit, so the labels of
+7 to +1 are 001, 000, 010 and 011 and the negative levels add a leading one.
Each soft bit is ``sat5(rnd(L, 9))``, four steps per PAM unit. The beat's
slot ``t`` takes bits ``5t+4:5t``; slots ``0`` to ``b-1`` hold the real axis's
bits and ``b`` to ``2b-1`` the imaginary axis's, and unused slots are zero.

The decision of an axis is the nearest level,
``dec = min(max(2 * (u >> 12) + 1, -(2^b - 1)), 2^b - 1)``, and zero on an
axis without bits. The error energy of the bin, in units of the unit-energy
constellation, is ``E = rnd((eu.re^2 + eu.im^2) * G, 22)`` with
``eu = u - 2048 * dec``. An off bin has no decision, and its energy is
``E = rnd(Z.re^2 + Z.im^2, 10)``, the noise on a carrier that the transmitter
leaves empty. Both are in units of 2^-16.

Reference spectrum
~~~~~~~~~~~~~~~~~~

For an even data symbol the stage returns to the transform engine, for every
bin from 4 to 127, ``R[k] = sat16(rnd(H[k] * D, 14))``. For an active data bin
``D`` is its decision as a unit-energy point, each axis the level ``L`` of the
table with the decision's sign (zero on an axis without bits). For a pilot
``D = (16384 s[j], 0)``. For an off bin ``R[k]`` is zero. The reference is thus
what the filter output should have been, pilots and all.

Outputs
~~~~~~~

Every active data bin gives one soft-bit beat, in bin order, and the last beat
of a symbol carries ``soft_last``. Beats pass through a 128-beat output FIFO.
The 111 beats of a fully loaded symbol leave the stage within about 124
cycles, in bursts whose spacing follows from the pair schedule (see `Sizes and
margins`_). When the FIFO has fewer than two
free entries a beat is dropped, counted in ``SOFT_DROPPED`` and flagged by the
sticky ``SOFT_OVERFLOW`` status; a last beat needs one free entry. A symbol
that stored any beat thus always ends with ``soft_last``.

SNR sums
~~~~~~~~

Each data bin (pilots aside, off bins included) adds ``E`` to its accumulating
sum, which saturates at ``2^24 - 1``. The first symbol of an interval starts the
sum afresh. After the carrier pass of the data symbol that completes
REPORT_SYMBOLS symbols, if the previous report has been sent, the two copies
swap and the finished one is reported. If the previous report is still being
sent, the accumulating copy carries on, and the check repeats after each
following symbol, so the report header states how many symbols it covers. A
report is a header and 111 data-bin words in bin order (see the interface
specification). REPORT_SYMBOLS of zero stops reports, and the interval goes on
accumulating until a non-zero value ends it.

RLS engine
----------

The engine fits the ``K - 1`` free filter weights by decision-directed
recursive least squares. Its state is the weight vector ``w`` (32-bit Q3.28)
and the symmetric inverse correlation matrix ``P`` (``(K-1) x (K-1)``, 32-bit
Q7.24). After the core reset, a restart, or a loss of definiteness, ``w = 0``
and ``P = 16 I`` (``2^28`` on the diagonal). A restart drops every update under
way or waiting, with the weight send of its symbol. References that reach the
engine after it are taken.

Each even data symbol gives four updates, at window positions 40, 104, 168
and 232, when ``CTRL.RLS_ENABLE`` is set as its references arrive. When the IFFT of the symbol is written, the engine copies each
update's reference ``d`` (Q1.15) and raw samples ``x[n]`` to ``x[n-7]`` from the
sample buffer into spare words of its RAMs, because the sample buffer and the
dataset are reused before the updates end. The updates then run in order, as
soon as the engine is free.

λ (``LAMBDA`` in units of 2^-16) and ``Λ = 65536 + LAMBDA_INV`` (1/λ in Q1.16)
are latched at the start of every update. An update for reference ``d`` at
sample ``n``, with ``phi`` the filter terms of ``n``:

#. a priori error ``e = sat32(((d - phi[0]) << 13) - rnd(sum(w[i] * phi[i]), 15))``,
#. ``g[i] = sat32(rnd(sum(P[i][j] * phi[j], j), 15))``,
#. ``a = LAMBDA * 2^7 + rnd(sum(phi[i] * g[i]), 16)`` (2^-23 units, not narrowed);
   if ``a < LAMBDA * 2^7`` or ``a = 0``, ``P`` has lost definiteness, and the
   engine reinitializes its state in place of this update and sets
   ``STATUS.RLS_REINIT``; such an update does not count in ``RLS_UPDATES``,
#. ``(r, ea) = recip(a)``, and the gain ``k[i] = sat32(rnd(g[i] * r, ea - 7))``,
#. ``w[i] = sat32(w[i] + rnd(k[i] * e, 24))``,
#. for ``i <= j``: ``t = P[i][j] - rnd(k[i] * g[j], 24)``, then
   ``P[i][j] = P[j][i] = sat32(rnd(t * Λ, 16))``, except when a diagonal entry
   of the old ``P`` is ``2^30`` (64.0) or more, in which case
   ``P[i][j] = P[j][i] = sat32(t)`` for the whole update, so that ``P`` cannot
   grow without bound when the signal fades. From release 1.1 such an update
   sets ``STATUS.RLS_LIMITED``.

Indices run over ``1..K-1``. Every accumulation is in its own accumulator, one
product per cycle per MAC unit, and no accumulator is selected by data, so
each accumulate closes in one cycle.

After the fourth update of a symbol the engine sends the filter
``wf[i] = sat16(rnd(w[i], 16))`` with the apply count ``g + 5``, where ``g`` is
the symbol's window count. At KERNELS = 16 an update takes 190 cycles (see
`Sizes and margins`_), so the four of a pair end about 1,500 cycles after the
symbol's window has been loaded. Window ``g + 5`` starts about 2,200 cycles after it, or later when
frames are apart, so the set is always in time.

The update interval grows with the square of KERNELS. The limit is one full
update, from matrix read to write-back, every 320 cycles at KERNELS = 16.
``RLS_UPDATE_MAX`` holds the longest update and ``RLS_INTERVAL_MAX`` the
longest interval between the starts of two updates when the second was already
waiting. Every update of a given KERNELS takes the same number of cycles, so
the interval is never shorter than the update.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Functional
     - Scan shift
   * - Core
     - ``clk``
     - 1.25 ns
     - 10 ns
   * - APB
     - ``pclk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns

``rst_n`` (core) and ``presetn`` (APB) are asserted asynchronously and
released through a reset synchronizer in their own domain. Two plain flops
follow each synchronizer, so that its assertion also reaches running logic on
a clock edge. Every other register takes the synchronized reset synchronously
or has none, because ASAP7's scan flops have no asynchronous reset. ``rst_n``
also passes through a synchronizer into ``pclk``.

The APB slave sees its synchronized reset only from the third ``pclk`` edge
after ``presetn`` falls. To keep the port in reset from the start, the APB
reset synchronizer also drives a hold signal from a four-stage chain of its
own, which ``presetn`` sets asynchronously and which releases on the edge on
which the synchronized reset releases. The hold signal gates only the
``PREADY`` and ``PSLVERR`` ports and reaches no register, so both outputs are
low from the moment ``presetn`` falls until the fifth edge after it rises,
even for a pulse between two edges. Releases 1.0, 1.1, 1.2, 1.2.1, 1.3 and 1.4
lack this gate (see the release notes). On those two edges the slave still
runs, so it loads and launches a waiting access only while ``PSEL`` and
``PENABLE`` still hold it, and drops it once either is low: a master reset by
``presetn`` leaves the bus at once, and the rest of an idle bus's lines carry
no transfer. Releases 1.0, 1.1, 1.2, 1.2.1, 1.2.2, 1.3, 1.3.1, 1.4 and 1.4.1
lack this check.

A core reset alone clears the datapath, the configuration registers, both
carrier RAMs and the RLS state. While it lasts, ``soft_valid`` and
``snr_valid`` are low, samples are ignored, and every APB access to the core's
registers ends with ``PSLVERR`` (interface specification, section Resets).
After the reset, the core ignores an APB request until it has seen the request
low, so an access that was cut off is never completed late. An APB reset alone returns the APB port to idle and
leaves the core running with its configuration.

APB accesses cross to ``clk`` by a four-phase request and acknowledge
handshake with two-flop synchronizers, with address and data held stable under
the request.

In scan test mode (``test_mode`` high) the synchronizers are bypassed, so
``rst_n`` and ``presetn`` reset their domains at once and release them on the
next edge, under the tester's control.

The modes are ``func`` and ``shift``. Full scan uses eight chains
(``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en``, ``test_mode``), declared in the
RTL with their outputs tied low and stitched after placement. The ``pclk``
flops form their own chain. Each unit that idles (correlator, Volterra filter,
transform engine, RLS engine, carrier stage) has an ASAP7 ICG cell behind the
``clock_gate`` wrapper, with its test enable on ``scan_en``, and the carrier
stage has a second one for its FIFO (see `Reset and clocking of each unit`_).

Memories
--------

All ten macros are ASAP7 fake register files with one read and one write port,
both clocked by ``clk``, behind the ``sram_1r1w`` wrapper. A read returns the
word as it was before a write to the same address in the same cycle.

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Holds
   * - ``u_sample_buffer`` RAM 0, 1
     - fakeregfile_128x64
     - raw samples of the last 1,024 samples, four per word
   * - ``u_transform`` banks 0 to 3
     - fakeregfile_64x64
     - two working sets (banks 0 and 1, banks 2 and 3), two complex points per
       word; four datasets of 32 words in each bank of a set
   * - ``u_rls`` RAM 0, 1
     - fakeregfile_128x64
     - P, the weights, and the references and raw samples of pending updates
   * - ``u_carrier`` RAM 0, 1
     - fakeregfile_128x64
     - channel estimates and bit tables (RAM 0), SNR sums (RAM 1)

Floorplan and power grid
------------------------

The floorplan follows the data flow from the sample pins in the south-west to
the soft-bit and SNR pins in the south-east. The die is a 2:1 rectangle with
its long side south, sized as `Sizes and margins`_ derives. The integration
notes give the outline, pins and feed points as the modem top sees them.

Macros
~~~~~~

The ten register files stand in one row along the north edge of the core, in
data-flow order from west to east.

.. list-table::
   :header-rows: 1

   * - Pair, west to east
     - Macros
     - Beside
   * - Sample buffer
     - ``u_sample_buffer`` RAM 0, 1 (128x64)
     - the ingress, which writes it, and the RLS engine, which reads it
   * - RLS
     - ``u_rls`` RAM 0, 1 (128x64)
     - the RLS engine below them
   * - Transform set A
     - ``u_transform`` banks 0, 1 (64x64)
     - the butterflies and twiddle tables, in the middle of the die
   * - Transform set B
     - ``u_transform`` banks 2, 3 (64x64)
     - the same, so that every pass crosses only between adjacent pairs
   * - Carrier
     - ``u_carrier`` RAM 0, 1 (128x64)
     - the carrier stage below them

Each macro has its pins on one side, so the two of a pair face each other
across a 12 µm pin channel, the west one mirrored (MY) and the east one
unmirrored (R0). The end pairs are flush with the west and east edges of the
core, and the remaining width is shared equally between the four gaps
(29.17 µm each today). Every macro sits one M4 track below the top of the core,
and standard-cell rows keep 2 µm clear of the macros. Tap cells are placed
every 25 µm along every row piece.

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Place
     - Held by
   * - APB registers
     - a 10 µm strip along the west edge, below the macro row, beside the APB
       pins
     - an inclusive region
   * - Ingress, correlator
     - south-west, next to the sample pins
     - placement
   * - Volterra filter
     - south, between the correlator and the transform engine
     - placement
   * - RLS engine
     - the west half, under its RAMs and the sample buffer
     - placement
   * - Transform engine
     - under its four banks, in the middle of the die
     - placement
   * - Carrier stage
     - the east half, over the soft-bit and SNR pins
     - placement

Only the APB registers are held by a region. The placer puts the other units
where their RAMs and pins draw them, and the placed picture in the README
shows each one where the table says.

Pins
~~~~

The 116 data pins are on the south edge on M5, and the 103 clock, reset, APB
and test pins on the west edge on M4, below the macro row whose M4 obstruction
would block them. The south pins form three groups in bit order, the samples
centred at 20% of the die width, the soft bits at 62% and the SNR reports at
88%, so that each group lies under the unit that uses it. The integration
notes give the order and the pin order file.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Role
   * - M1, M2
     - rails along every row
     - supply to the standard cells
   * - M5
     - straps over each register file, 0.12 µm wide every 2.16 µm
     - join the macros' M4 rails to M6
   * - M6
     - east-west straps 0.288 µm wide, each centred on a rail of its own net
     - spread the current along the rows
   * - M7
     - north-south straps 0.544 µm wide, VDD and VSS alternating every 2 µm
     - carry the feed points

An M6 strap must sit over a rail of its own net, because a strap over a rail of
the other net would cut that rail off from M7. The M6 straps reach the rails
through single-cut via stacks rather than one via array along the whole rail,
which would wall off M3 and M5 for vertical signal wires. The pitches are set
in the power grid script.

The feed points lie on the M7 straps in a 40 µm array for each rail, centred on
the core, the VSS array about 20 µm east of the VDD array. Each point takes the
nearest strap of its net within 20 µm of its place in the array. Each array runs to
20 µm past both edges of the core, where a place takes the last strap of its
net, so that both rails are fed beside the register files at the west and east
ends. Because the stack
ends at M7, the bumps land straight on these straps, and the integration notes
give their coordinates as the bump landing assumption. The static drop is
judged at 3% per rail with 2.0 mW for each 128x64 register file and 1.5 mW for
each 64x64 one.

Layer stack
~~~~~~~~~~~

The flow's set-up stage derives the seven-layer technology at build time from
the kit's technology LEF. It removes V7, M8, V8, M9, V9 and the pad layer, and
every via and via rule that touches one of them, keeps everything else
unchanged, and fails if any of those layers is left. The kit's DRC and LVS
decks therefore apply unchanged. Signals route on M2 to M7 and clocks on M4 to
M7.

Clock tree
~~~~~~~~~~

Both trees start at the west-edge pins, with LVT buffers and a skew bound of
25 ps. Each register file gets a leaf buffer of its own beside its clock pins,
fed from the parent of the nearest flop leaf, so that it is clocked with the
flops around it. Where a clock gate drives the pin (release 1.2), the gate sits
between that parent and the leaf, and its delay would clock the register file
late. The gates of each register file are therefore fed from a tap, a copy of a
tree buffer some levels higher that is placed beside that buffer, so that the
tree's own nets carry no long wire to the gates. The clock tree stage picks each
tap's level on the timer, a level at a time, to bring every register file clock
pin nearest the mean clock arrival of the flip-flops that exchange data with
it. On the routed block each pin must lie within 25 ps of that mean, which
``make macro-clock-report`` measures at SS. The port registers of each interface (samples, soft bits, SNR
reports) are moved onto leaves of up to 16 registers under one parent, so that
they stay within the 30 ps port skew. On the frozen outline sign-off measured
the figures in the README.

Sizes and margins
-----------------

Outline
~~~~~~~

The outline comes from a starting utilization of 50%, counted as the
synthesized standard-cell area plus the macro area over the core area, on the
synthesis of the frozen RTL.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Standard cells of the synthesized netlist (96,205 cells)
     - 13,988.8 µm²
   * - Macros, six 128x64 (8.36 x 33.6 µm) and four 64x64 (8.36 x 28.0 µm)
     - 2,621.7 µm²
   * - Core area at 50%
     - 33,221 µm²
   * - Die height ``h``, from ``(2h - 2.16)(h - 2.16)`` at that area, with a
       1.08 µm margin
     - 130.50 µm, rounded up to whole row pairs (0.54 µm) to 130.68 µm
   * - Die
     - 261.36 x 130.68 µm, 34,154.5 µm²
   * - Core
     - 259.20 x 128.52 µm, 33,312.4 µm²
   * - Starting utilization
     - 49.86%

RTL freeze
~~~~~~~~~~

The RTL is frozen, and with it the outline above, which the floorplan stage
holds whatever a later synthesis gives. A later RTL change needs a reason from
a sign-off report, a review finding or a failing test, and keeps this
outline.

Symbol-pair cycle budget
~~~~~~~~~~~~~~~~~~~~~~~~

A symbol pair lasts 1,088 cycles. The transform engine runs the FFT of the even
symbol, the carrier stage demaps it and returns its reference, the engine runs
the IFFT and then the FFT of the odd symbol, and this chain must end before the
next even symbol's window is loaded.

.. list-table::
   :header-rows: 1

   * - Step
     - Budget (cycles)
     - Measured (cycles)
   * - One transform, eight passes of 32 cycles
     - 290
     - 263, the 256 cycles of the passes and the pipeline's drain
   * - Carrier pass, 13 pilots then 124 bins at one bin per cycle
     - 150
     - about 167
   * - FFT, carrier pass, IFFT and FFT of a pair
     - 1,020 of 1,088
     - 963 of 1,088, and 965 in the first pair of a frame (release 1.2's
       sources, run ``grade_cycles``)
   * - RLS update at KERNELS = 12, and the interval between starts
     - 
     - 140 (testbench, workload case), 249 scaled to 16 kernels
   * - RLS update at KERNELS = 16
     - 320
     - 190, and 219 between starts when the weight send falls between them
       (unit testbench)

The chain leaves 123 cycles of the pair free. The carrier pass is about
17 cycles over its budget, because bins wait for the pilot inverses that they
interpolate between and the pass ends only after the last bin's SNR sum is
written, and the transforms' margin absorbs it. The four updates of a pair
take 560 cycles at 12 kernels and at most 876 at 16, both within the pair.

The same figures set the spacing of the soft-bit bursts. The even symbol's
carrier pass starts 263 cycles after its window is loaded, the odd symbol's
pass about 700 cycles later (carrier pass, IFFT and FFT), and the next even
symbol's pass about 388 cycles after that. Each pass sends its 111 beats in
about 124 cycles.

Buffers
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Buffer
     - Size
     - Need
   * - Sample buffer
     - 1,024 samples
     - the three symbols (816 samples) that the RLS engine reaches back to
   * - Transform regions
     - four datasets
     - one loading, two in a transform, one read by the carrier stage
   * - Soft-bit FIFO
     - 128 beats
     - the backlog of a decoder that takes one beat every four cycles, and
       the stalls that the integration notes derive
   * - RLS pending queue
     - eight updates
     - the four updates of each of two symbols
   * - RLS RAM words
     - 128
     - 53 used at KERNELS = 12, 84 at 16 and 123 at 20
   * - Weight sets waiting in the filter
     - three
     - the even data symbols among the last five windows

Size
~~~~

The plan estimated about 64,000 synthesized and 69,000 placed cells at
KERNELS = 16. The first synthesis measured 106,719 cells at 16 kernels, so
KERNELS was set to 12, the lowest accepted count. The frozen RTL synthesizes
to 96,205 cells (the ten macros included), against the ceiling of 100,000 in
the locked limits. The routed block of release 1.0 holds 103,909 cells besides
fill and taps (run ``release1``), and release 1.1 holds 104,007, since its ECO
adds 109 cells and removes 11 (run ``release1_1``). The carrier stage is the
largest unit, because one bin per cycle needs about 25 multipliers and the
128-beat FIFO is built from flops.

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan at 16 kernels
     - Synthesized at 16 kernels
     - Frozen RTL, synthesized
     - Routed, release 1.0
     - Routed, release 1.1
   * - Carrier stage and FIFO
     - 13,500
     - 46,700
     - 38,469
     - 38,167
     - 38,167
   * - RLS engine
     - 15,000
     - 27,400
     - 27,277
     - 27,051
     - 27,052
   * - Transform engine
     - 12,000
     - 12,900
     - 12,979
     - 12,861
     - 12,861
   * - Volterra filter
     - 14,000
     - 10,500
     - 9,545
     - 9,509
     - 9,509
   * - Correlator
     - 6,000
     - 5,700
     - 5,623
     - 5,612
     - 5,612
   * - APB block, ingress, sample buffer, reset synchronizers, top
     - 3,500
     - 2,000
     - 2,312
     - 10,709
     - 10,806

The synthesized totals count the ten macros and the routed ones do not. The
routed top level holds the port buffers, the clock trees and the repair and
hold buffers, and the routed counts include the scan flops, which replace the
plain flops one for one. The ECO's new gates carry names of the top level, so
its 107 cone cells count there.

Releases
--------

Release 1.0 is the frozen RTL above, handed off as a routed block. Release 1.1
is made from it by functional ECO 1, a change to release 1.0's routed
database, and differs from it only in what software reads:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Release 1.1
   * - ``ID``
     - 0x4E520100 (version 1.0)
     - 0x4E520101 (version 1.1)
   * - ``STATUS`` bit 4 ``RLS_LIMITED``
     - reads 0
     - sticky, set by every update under the diagonal limit of P

For the ECO the RLS engine passes a flag for each update under the limit to
the APB registers, beside its update event, and the registers keep it as they
keep the other sticky bits. Ports, pins, clocks, the datapath's function and
every other register stay as in release 1.0. Release 1.0's RTL, testbench and
cases stay in the repository as they are, so that its database can still be
rebuilt, and the changes of release 1.1 to the RTL, the reference model, the
testbench and the cases are patches in ``eco/``, which the build applies to a
copy of the sources.

Release 1.2 is a second implementation of release 1.1's function, with less
power at the same clock. It adds a clock gate on each register file port and
on the flop banks that seldom load, and it is laid out afresh on release 1.0's
floorplan, pins, grid and feed points, so the modem top can take either release
in the same place. The register map, ``ID`` and every port stay as in release
1.1, and release 1.1's testbench passes unchanged. Its RTL changes are the
patches in ``lp/``, applied after those of ``eco/`` to a copy of the sources.
Release 1.2.1 is release 1.2's RTL laid out again, with each register file's
clock gates fed from a tap up the clock tree. Release 1.3 takes it to 900 MHz
(section 900 MHz grade (release 1.3)), and release 1.4 to a compact outline
with spare cells (section Compact outline (release 1.4)). Releases 1.2.2,
1.3.1 and 1.4.1 add the APB reset's hold chain to these three, and releases
1.2.3, 1.3.2 and 1.4.2 the slave's check that a waiting access is still on the
bus (section Clocks, resets and modes). Release 1.1.1 is release 1.1 with
both, laid out afresh on release 1.0's floorplan, pins, grid and feed points;
the patches of ``eco/`` and ``eco/mend/`` and ``lp/rtl_apb_cut.patch`` make
its copy of the sources.

Power of release 1.2
--------------------

Release 1.1 spends 83.8 mW on the workload at TT (run ``release1_1``). The
register files take 62.5 mW of it: 44.5 mW from their Liberty views and 18.0
mW from the per-macro figures that sign-off adds. Their Liberty puts a fixed
energy of 2.69 pJ on each cycle of ``rclk`` and of ``wclk``, and release 1.1
ties both pins to ``clk``, so every register file is charged for every cycle.
The registers take 10.4 mW and the clock trees 4.1 mW, because most banks sit on
``clk`` or behind a unit gate that is open for most of a symbol pair. The
breakdown by group below is sign-off's own power of each instance in that run.
The flow's own analysis was not needed.

Duties
~~~~~~

The duty of a port or a bank is the share of the workload's 92,222 ``clk``
cycles in which its enable is high, measured on release 1.1's RTL with
``make lp-duty`` (``lp/duty.py``). The bank lists in ``lp/banks/`` give each
bank's clock in release 1.1, its load enable and the decision. The register
files' ports are enabled in 0.4% (sample buffer reads) to 36% (transform
writes) of the cycles, and the unit gates of release 1.1 are open in 15% (FIFO)
to 92% (correlator metric stages).

Gating list
~~~~~~~~~~~

* Each register file port gets an ICG in ``sram_1r1w``, enabled by the port's
  own enable. The tree stage puts the gate in place of the port's BUFx12f leaf
  and keeps the buffer below it, driving the pin.
* Each bank of at least 16 flops whose load enable is high in under about half
  of the cycles gets an ICG on the clock that it has in release 1.1, enabled by
  its load enable or any synchronous reset or restart that acts on it. Port
  registers, banks that load on every edge of their clock and banks whose
  enable is no shallow logic (``u_correlator.best``) keep their clock. Release
  1.2 gates 69 banks with 125 gates, since arrays with a load enable per entry
  take one gate per entry.
* The SNR report words, which load after the carrier pass with the carrier gate
  closed, are port registers of the SNR interface (``snr_ready`` reaches every
  entry's load), so they stay on ``clk``. The report's interval counts, which
  load at the same time, get gates fed from ``clk``.
* The five unit gates and the FIFO's gate stay as in release 1.1.

Expected power and goal
~~~~~~~~~~~~~~~~~~~~~~~

A gated register file keeps its Liberty power less the clock energy of the
cycles in which a port is disabled. A gated bank saves, in each cycle in which
its clock ran in release 1.1 and its enable is low, a flop's clock power (0.95
uW at every edge, the median of release 1.1's banks on ``clk`` that seldom load)
and its share of the leaf buffers (0.31 uW). Each new gate costs 1.5 uW. The
multiplexers that the gated banks no longer need are left out, which makes the
estimate high. ``make lp-power-plan`` (``lp/power_plan.py``) gives:

=====================================  ======
Item                                   mW
=====================================  ======
Release 1.1                            83.79
Register file ports, 20 gates          -34.64
Gated banks, 69 banks                  -3.63
Bank gates, 125                        +0.19
Expected, release 1.2                  45.71
Goal, expected plus 10%                50.2
=====================================  ======

The goal is below the 65 mW ceiling, so release 1.2's sign-off configuration
holds ``power_mw`` to 50.2 mW. The tables below are written by
``make lp-power-plan``.

.. include:: power_plan.rst

900 MHz grade (release 1.3)
---------------------------

Release 1.3 is release 1.2's function, register map, clock gates and footprint
with ``clk`` at 900 MHz (1.111 ns). The converter runs at half the clock,
450 MS/s, so a symbol lasts 604 ns and 64-QAM on every data bin carries
1.10 Gb/s of coded bits. ``ID`` reads 0x4E520101 as in releases 1.1 and 1.2,
because software sees no difference. The RTL changes of release 1.3 are
patches in ``grade/``, applied after those of ``eco/`` and ``lp/`` to a copy of
the sources (``make grade-source``), whose design description states ``clk`` at
1.111 ns.

Cycles and time
~~~~~~~~~~~~~~~

Every figure that the requirements give in cycles stays in cycles, so the
schedule and its margins in cycles are those of release 1.2. Every figure given
in time stays in time, so it takes a larger share of the shorter period.

.. list-table::
   :header-rows: 1

   * - Figure
     - Kept in
     - Release 1.2 (1.25 ns)
     - Release 1.3 (1.111 ns)
   * - Symbol, one per 544 cycles
     - cycles
     - 680 ns
     - 604 ns
   * - Sample beat, one per 8 cycles, and filter output, one per 2 cycles
     - cycles
     - 400 MS/s
     - 450 MS/s
   * - Transform chain of a symbol pair, 1,088 cycles
     - cycles
     - 1.36 µs
     - 1.21 µs
   * - RLS update and interval between starts, at most 320 cycles at 16 kernels
     - cycles
     - 400 ns
     - 356 ns
   * - Corner, OCV, setup and hold uncertainty, hold corner
     - time
     - SS 0.63 V 100 C, 5%, 30 ps and 8 ps, FF
     - the same
   * - Port budgets
     - time
     - see below
     - see below
   * - ``pclk`` and scan shift
     - time
     - 10 ns
     - 10 ns

The port budgets are the neighbours' delays, so they stay in picoseconds and
each interface keeps less of the cycle. The share left inside the block is the
period less the budget, before the 30 ps setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
     - Left in release 1.2
     - Left in release 1.3
   * - ``sample_valid``, ``sample_data``, input
     - 440 ps
     - 810 ps (64.8%)
     - 671 ps (60.4%)
   * - Soft bits, output and ``soft_ready`` input
     - 500 ps
     - 750 ps (60.0%)
     - 611 ps (55.0%)
   * - SNR reports, output and ``snr_ready`` input
     - 625 ps
     - 625 ps (50.0%)
     - 486 ps (43.7%)
   * - APB, each way, on ``pclk``
     - 4.5 ns
     - 5.5 ns (55%)
     - 5.5 ns (55%)
   * - Scan chains 0 to 6 in ``func``, a fifth of the period of ``clk``
     - 250 ps, then 222 ps
     - 1,000 ps (80%)
     - 889 ps (80%)
   * - Scan ports in ``shift``, a fifth of 10 ns
     - 2 ns
     - 8 ns (80%)
     - 8 ns (80%)

Prefix and filter span
~~~~~~~~~~~~~~~~~~~~~~

The prefix, the window advance and the filter's taps are counted in samples,
so what they cover in time shrinks with the sample period, from 2.5 ns to
2.22 ns. A channel (LED and optical path) whose impulse response reaches back
at most 12 sample periods leaves the FFT window free of the previous symbol,
because the window starts 4 samples before the end of the 16-sample prefix. A
window that starts one sample early leaves 11. The filter's terms reach back
as far as their oldest sample.

.. list-table::
   :header-rows: 1

   * - Span
     - Samples
     - Memory covered (sample periods)
     - At 400 MS/s
     - At 450 MS/s
   * - Cyclic prefix
     - 16
     - 
     - 40.0 ns
     - 35.6 ns
   * - Window advance
     - 4
     - 
     - 10.0 ns
     - 8.9 ns
   * - Prefix ahead of the window: LED and channel memory without interference
     - 12
     - 12
     - 30.0 ns
     - 26.7 ns
   * - Eight linear taps, x[n] to x[n-7] (14 kernels and more)
     - 8
     - 7
     - 17.5 ns
     - 15.6 ns
   * - Six linear taps, x[n] to x[n-5] (12 kernels, as built)
     - 6
     - 5
     - 12.5 ns
     - 11.1 ns
   * - Squares, cross terms and cubes, x[n] to x[n-2] (up to 16 kernels)
     - 3
     - 2
     - 5.0 ns
     - 4.4 ns

An LED and channel memory between 26.7 ns and 30.0 ns, which release 1.2
covers, spills into the window of release 1.3. The same holds for LED memory
between 15.6 ns and 17.5 ns that the eight linear taps equalize.

Cycle cost of added stages
~~~~~~~~~~~~~~~~~~~~~~~~~~

An RTL change of release 1.3 that adds a register stage is counted against its
unit's budget once for every dependent result that passes the stage. Each
accumulate still closes in one cycle, so a stage may go before an
accumulator's adder and never inside its loop.

The RLS unit testbench (``make grade-unit``) gives the update, from the first
P read to the last write-back, and the longest interval between the starts of
two updates when the second was waiting, which is the one across the weight
send after the fourth update of a symbol. Within a symbol, the interval is
the update plus 9 cycles (run ``grade_cycles``). The update and every
interval must stay within 320 cycles at 16 kernels, and within 272 cycles at
16 and at the built ``KERNELS``, because four updates arrive in every pair of
1,088 cycles.

.. list-table::
   :header-rows: 1

   * - KERNELS
     - Update (cycles)
     - Interval, same symbol
     - Interval across the weight send
     - Four updates and the send
     - Margin to 272
   * - 12 (built)
     - 131
     - 140
     - 156
     - 576 of 1,088
     - 116
   * - 16
     - 190
     - 199
     - 219
     - 816 of 1,088
     - 53
   * - 20
     - 266
     - 275
     - 299
     - 1,124 of 1,088
     - 27 over

Counted from the RTL, these dependent results of an update pass the four MAC
units' pipeline on the update's path:

.. list-table::
   :header-rows: 1

   * - Result
     - Through the MAC pipeline
     - On the update's path
   * - ``g = P phi``, last group of four rows, read back for ``a``
     - yes
     - up to 17 kernels; from 18 on, the issue of the a priori error's steps
       covers the wait
   * - a priori error ``e``
     - yes
     - no, it waits in a register for the weight step
   * - ``a = λ 2^7 + phi'g``
     - yes
     - yes
   * - ``recip(a)``
     - no, a divider of its own with 10 stages (leading one, normalization,
       eight stages of two restoring steps)
     - yes
   * - gain ``k``, read back for the weights
     - yes
     - yes
   * - weights ``w``
     - yes
     - no, written while P is updated
   * - ``t = P - k g'`` of the last block
     - yes
     - yes
   * - ``P = t Λ`` of the last block, written back
     - yes
     - yes

The U steps of the P update issue every second cycle, and each block's V step
takes the free slot between them. One added MAC stage makes the pipeline's
depth even, so the V step waits one more cycle for a free slot. One MAC stage
therefore costs 6 cycles per update at 12 to 17 kernels and 5 at 18 to 20,
not the 12 or so that every result and a Newton-Raphson reciprocal on the MAC
units would give, and one reciprocal stage costs one cycle. Trial copies of the RTL with one of each
(``grade/unit/rls/``) pass the unit testbench with these figures, given as
update and longest interval:

.. list-table::
   :header-rows: 1

   * - KERNELS
     - Release 1.2
     - One MAC stage
     - One reciprocal stage
     - Both
   * - 12
     - 131, 156
     - 137, 162
     - 132, 157
     - 138, 163
   * - 16
     - 190, 219
     - 196, 225
     - 191, 220
     - 197, 226
   * - 20
     - 266, 299
     - 271, 304
     - 267, 300
     - 272, 305

At 16 kernels the 53 cycles of margin take eight MAC stages, and at 12
kernels the 116 cycles take 19. A reciprocal of one restoring step per stage,
15 stages in place of 8, adds 7 cycles. On the workload, the bench's
``rls_update_cycles`` figure at 12 kernels goes from 140 to 146 with the MAC
stage and to 141 with the reciprocal stage (run ``grade_cycles``).

The interval stays within 272 cycles up to 19 kernels in release 1.2, up to 18
with one MAC or one reciprocal stage, and up to 17 with both. The four updates
and the weight send of a pair fill at most 1,046 of its 1,088 cycles at 19
kernels with both stages, so 19 is the largest count at which four updates
still fit a pair, and 20 overruns it even without a stage. The unit vectors
space the symbols out above 16 kernels, so the testbench measures the update
and the interval there, not a sustained pair.

The transform engine issues the 32 cycles of each pass back to back. On the
workload, each read of a pass comes at least 10 cycles after the previous
pass wrote the same word (run ``grade_cycles``), so a stage added to the
butterfly pipeline keeps the passes back to back and costs one cycle per
transform, 3 per pair. Only when that distance is used up, after nine stages,
does a further stage cost a cycle per pass, 8 per transform and 24 per pair.
The same run measures the chain of a pair: the FFT takes 263 cycles from its
start to the hand-off of its result, the carrier stage returns the reference
166 cycles later, and the IFFT takes 270 cycles, 7 of them to hand the four
references to the RLS engine. The odd symbol's FFT ends 963 cycles after the
even symbol's FFT started (965 in the first pair of a frame), which leaves
123 cycles of the pair. A trial copy with one added butterfly stage passes
the workload with a chain of 966 cycles (969).

Expected power and goal
~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's ``power_mw`` is the Liberty power of every instance, the register
files' own Liberty power included, plus the locked per-macro figures of 2.0 mW
for each 128x64 and 1.5 mW for each 64x64 register file, 18.0 mW in all. On run
``lp1`` of release 1.2 the instances give 27.62 mW and the report 45.62 mW,
which is exactly that sum, so the macro figures are counted once and only there.
The workload runs the same ``clk`` cycles at 1.111 ns, its APB accesses on
``pclk`` aside, so internal and switching power rise by 1.25/1.111 and leakage
stays. The ``pclk`` domain keeps its power, and
the per-macro figures are not scaled, because they are stated as figures and
not as energy per cycle.

Release 1.3 adds LVT and SLVT cells and some cells and register stages. Their
counts come from the layout, so ``make grade-power-plan`` takes them as
parameters (``GRADE_PLAN_LVT``, ``GRADE_PLAN_SLVT``, ``GRADE_PLAN_FLOPS``,
``GRADE_PLAN_CELLS``). A swapped cell adds the leakage and internal energy of its
LVT or SLVT twin in the kit's Liberty at TT (at 20 ps slew and 2.88 fF, the mean
over release 1.2's RVT cells), and an added flop or cell costs release 1.2's mean
power of its kind at the new clock, a flop with its share of the clock tree. The plan assumes up to 15,000 cells swapped
to LVT, 3,000 to SLVT, 1,000 added flops and 3,000 added cells:

====================================================  ======
Item                                                  mW
====================================================  ======
Release 1.2, Liberty power at 1.25 ns                 27.62
Release 1.2, Liberty power at 1.111 ns                30.91
Register files, locked per-macro figures              18.00
Vt swaps, 15,000 to LVT and 3,000 to SLVT             +0.23
Added cells, 1,000 flops and 3,000 others             +0.98
Expected, release 1.3                                 50.12
Goal, expected plus 10%                               55.1
====================================================  ======

The kit's standard cells leak little at TT (about 1.4 nW more for an LVT cell
and 15.9 nW for an SLVT cell), so the Vt mix moves the estimate little: with
28,000 cells at SLVT, the ceiling of 28%, and 64,000 at LVT it adds 1.61 mW,
and the estimate still lies below the goal. Upsizing of existing cells and
glitch power are left out, as in sign-off's own figure. Release 1.3's sign-off
configuration holds ``power_mw`` to the goal. The layout (runs ``grade1``
and ``grade3``) swapped 16,017 cells to LVT and 2,123 to SLVT, added no flop
and 3,105 other cells, against the plan's 15,000, 3,000, 1,000 and 3,000, and
sign-off measured 48.96 mW, 1.16 mW under the expected 50.12 mW. The plan was
not made again with those counts: its Vt term was +0.23 mW for 18,000 swaps
and its added-cell term +0.98 mW, and the layout's counts lie near the assumed
ones, with fewer swaps in all and no added flop. IR drop is judged with the same locked
macro figures. The tables below are written by ``make grade-power-plan``
(``grade/power_plan.py``).

.. include:: grade_power_plan.rst

Compact outline (release 1.4)
-----------------------------

Release 1.4 is release 1.2 as the modem SoC's cost-reduced derivative takes it,
two instances to a die: the same RTL file for file (the sources of run ``lp2``,
whose register file gates hang from taps), register map, ``ID``, clock gates,
clock tree structure, ports and pin order at 800 MHz, laid out on a smaller
outline with spare cells for later metal-only fixes. Every other target stands
as the requirements state it. Releases 1.0 to 1.3 keep their outline, and the
layout scripts take the outline as a setting (``OUTLINE=compact``, which
``make compact-layout`` passes), so that they still rebuild those releases
unchanged.

Outline
~~~~~~~

The outline is sized as release 1.0's was, at a starting utilization of 65%
instead of 50%, on release 1.2's synthesis, which the compact build repeats.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Standard cells of release 1.2's synthesis (91,429 cells)
     - 13,593.6 µm²
   * - Macros, six 128x64 and four 64x64 register files
     - 2,621.7 µm²
   * - Core area at 65%
     - 24,946.6 µm²
   * - Die height ``h``, from ``(2h - 2.16)(h - 2.16)`` at that area, with a
       1.08 µm margin
     - 113.31 µm, rounded up to whole row pairs (0.54 µm) to 113.40 µm
   * - Die
     - 226.80 x 113.40 µm, 25,719.1 µm² (24.7% less than 34,154.5 µm²)
   * - Core
     - 224.64 x 111.24 µm, 24,989.0 µm²
   * - Starting utilization
     - 64.89%

The floorplan stage holds the height at 113.40 µm, as it holds release 1.0's
130.68 µm, so that a synthesis a few µm² larger keeps the outline. The rounding
would move it only above 16,242.9 µm² of cells and macros, 27.6 µm² above the
present figure. The sign-off configuration holds the die area to 25,719 to
25,720 µm², and the own checks hold the die to exactly 226.80 x 113.40 µm and
the starting utilization to 64.89%.

Rows and density
~~~~~~~~~~~~~~~~

The rows, not the core, carry the cells. The figures below come from the
databases of runs ``compact2`` and ``compact3``, against release 1.2.1's run
``lp2``.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.4
     - Release 1.2 (``lp2``)
   * - Rows left by the macros and their 2 µm keep-outs
     - 20,972.3 µm²
     - 29,295.7 µm²
   * - Rows free of taps
     - 20,857.0 µm²
     - 29,158.9 µm²
   * - Row density of the scan-swapped netlist at global placement
     - 0.714
     - 0.51
   * - Row density after placement, port buffers and repair
     - 0.724
     - 0.519
   * - Row density after the tree, its repair and the spare cells
     - 0.743
     -
   * - Row density after global route and its repair
     - 0.748
     -
   * - Row density after routing, hold repair and fill (run ``compact3``)
     - 0.750
     - 0.533

Global placement runs at a target density of 0.80, 8 points above the uniform
density, since the placer raises a target below the uniform density to it and
then leaves no local whitespace. The placer swells cells where its routes would
fill more than 80% of the tracks, because global route keeps a quarter of the
tracks of M2 to M5 in reserve for the detailed router and the placer does not.
Cell padding of the densest cones was given a budget of 2 points of row density
and tried on the transform's cells, and it doubled the global route's overflow
(trial e in ``runs/compact_layout.rst``), so release 1.4 pads no cell.

Macro row and pins
~~~~~~~~~~~~~~~~~~

The macro row keeps release 1.0's order along the north edge (sample buffer,
RLS, transform set A, set B, carrier), each pair facing a 12 µm pin channel.
The five pairs take 143.6 µm of the 224.64 µm core width, which leaves four
gaps of 20.26 µm between the pairs, against 29.0 µm on release 1.0's outline.
The unit regions keep their order and neighbours.

The pins keep release 1.0's sides, layers and order. The 116 south pins stay on
M5 at a 0.96 µm pitch, grouped at 20%, 62% and 88% of the die width, so the SNR
group lies between about x 183.7 and 215.4 µm. The 103 west pins on M4 stay
below the macro row, whose lower edge lies at y 78.672 µm, which leaves 75.59 µm
of edge and a pitch of 0.72 µm. The compact build writes its own pin order file,
with coordinates, and the sign-off configuration and the own checks hold edges
and order against release 1.0.

Power grid and feed points
~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid keeps its structure: M1 and M2 rails, M5 straps over the register
files, and the M6 and M7 mesh with feed points on the M7 straps in a 40 µm array
for each rail, centred on the core. On the compact die the rows of points lie at
y 16.7, 56.7 and 96.7 µm, 21 for each rail. The M6 straps stand every fifth rail
pair (2.70 µm) instead of every third, because M6 alone carries the routes that
cross the register files, and in the first global route M6 held more than a
third of the overflow. Scaled by the current per feed point, the drop was
expected to rise from release 1.2's 1.17% (VDD) and 1.18% (VSS) to about 1.6%
and 1.8%, and the wider M6 pitch adds to it. Sign-off's IR check measured
1.69% (VDD) and 1.72% (VSS) on run ``compact3``, against the 3% limit.

Two instances side by side at a pitch of 240 µm leave 13.2 µm between the
outlines.

Spare cells
~~~~~~~~~~~

Release 1.4 is a new set of base layers, so it carries spare cells for later
metal-only fixes. They go in after the clock tree and before global route
(``flow/spares.tcl``), and only then are they set dont_touch and fixed in
place, because the scan stitcher traces every scan flop's clock to a port and
the tree builder stops on a dont_touch flop.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Groups
     - 60, in a grid of 12 columns by 5 rows over the rows below the macro
       row, one group at the middle of each 18.72 x 15.12 µm cell of the grid
   * - Cells of a group
     - one TIELOx1, two INVx2, one NAND2x1, one NOR2x1, one AO21x1, one
       BUFx2 and one SDFHx1, all RVT (8 cells, 0.86 µm²)
   * - All spare cells
     - 480 cells, 51.6 µm², 0.33% of the cell area
   * - Names
     - ``spare_r<row>c<column>_<kind>``, row 0 to 4 from the south and column 00
       to 11 from the west, kinds ``tie``, ``inv0``, ``inv1``, ``nand``,
       ``nor``, ``ao``, ``buf`` and ``flop``; the tie net of a group is
       ``spare_r<row>c<column>_low``
   * - Connections
     - every input, the flop's clock, data, scan input and scan enable
       included, on the group's own tie cell; every output open; the flop in
       no scan chain
   * - Reach
     - a point of the rows below the macro row lies within 16.9 µm
       (Manhattan) of a group's centre; points in the pin channels and gaps of
       the macro row lie further

A later fix finds the spares by query, ``get_cells spare_*``, or by the kind
after the last underscore. The scan and floorplan checks and the layout's own
checks skip the prefix by name, each with a written reason and a printed
count. The spare cells count in the utilization and the Vt mix. Equivalence and
the bench do not see them, since nothing reads them.

A metal-only fix takes a spare's input off its group's tie net, joins its pins
to the nets of the fix, and routes only the nets whose pins changed, with every
cell left as it stands. ``make compact-spare-eco`` tries this once on release
1.4's routed database, beside it and never into a release
(``runs/spare_eco.rst``).

Timing and clock
~~~~~~~~~~~~~~~~

The clock tree keeps release 1.2's structure, with register file gates fed from
taps above their leaves, bank gates beside their banks and port registers on
their own branches. The own skew bound is 125 ps and the insertion bound
500 ps. The levers are those of release 1.3, in its order: Vt (LVT first, then
SLVT on failing cones only, within 28%), then sizing and buffering.

Expected power and goal
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 keeps release 1.2's synthesis, activity and register files, so its
expected power on the workload at TT comes from release 1.2's sign-off power of
run ``lp2`` with only the wire's share of net switching scaled, by the ratio of
the dies' linear sizes (0.868) before layout. The spare cells add their leakage
only, and the locked per-macro figures are unchanged. The tables below are
written by ``make compact-power-plan`` (``compact/power_plan.py``).

============================================  ======
Item                                          mW
============================================  ======
Release 1.2, Liberty power (run ``lp2``)      27.45
Wire part of net switching, scaled by 0.868   -0.28
Spare cells' leakage                          +0.00
Register files, locked per-macro figures      18.00
Expected, release 1.4                         45.17
Goal, expected plus 10%                       49.7
============================================  ======

The goal lies below release 1.2's goal of 50.2 mW, and release 1.4's sign-off
configuration holds ``power_mw`` to it. Sign-off measured 45.62 mW on run
``compact3``, 0.45 mW above the estimate. Its routed wire was 0.869 of run
``lp2``'s, as the plan assumed, and the clock tree's power rose by 0.24 mW
on the denser rows, which the estimate does not model.

.. include:: compact_power_plan.rst

Unit details
------------

Latency of the sample path
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Latency (cycles)
   * - Ingress, from the cycle in which a beat is at the port to its first
       sample on the stream
     - 3, and the other three samples follow every two cycles
   * - Correlator, from a sample in to the same sample out with its tag
     - 6
   * - Volterra filter, from a sample in to its output ``y[n]``
     - 11

The correlator's timing decisions ride on the samples that pass through it, so
the window tags need no further delay.

Transform memory map
~~~~~~~~~~~~~~~~~~~~

A region is one of four datasets, named by two bits. The high bit is the set
(banks 0 and 1, or banks 2 and 3) and the low bit is address bit 5 of both
banks of that set. A region therefore holds 64 words, 32 in each bank, and
each word holds two points, one in bits 31:0 (low) and one in bits 63:32
(high), each point with its real part in the lower 16 bits. In the table, ``i``
is the point index of a pass's input, ``h = 64 >> s`` its half span, and the
bank is the bank within the set.

.. list-table::
   :header-rows: 1

   * - Layout
     - Word ``w`` holds (low, high)
     - Bank
     - Address in the region
   * - Loaded window, input of DIF stage 0, output of the inverse split pass
     - ``(z[w], z[w+64])``, ``w = m mod 64``
     - ``w[0] ^ w[5]``
     - ``w[4:0]``
   * - Input of DIF stage ``s`` = 1 to 5
     - ``(z[i], z[i+h])``, ``w`` = ``i`` with bit ``6-s`` removed
     - parity of ``w``
     - ``w[5:1]``
   * - Input of DIF stage 6
     - ``(z[2w], z[2w+1])``
     - ``w[0]``
     - ``w[5:1]``
   * - Input of the forward split pass, FFT result, IFFT result
     - ``(Z[w], Z[128-w])``, word 0 ``(Z[0], Z[64])``
     - ``w[5]``
     - ``w[4:0]``
   * - Reference spectrum, input of the inverse split pass
     - ``(R[w], R[128-w])``, word 0 high ``R[64]``
     - ``w[0] ^ w[5]``
     - ``w[4:0]``

The FFT result word ``w`` holds ``X[w]`` and ``X[128-w]``, and the IFFT result
holds ``z[bitrev7(m)]`` at index ``m``. The engine treats bins 0 to 3 of the
reference as zero, whatever the low halves of words 0 to 3 hold.

.. list-table::
   :header-rows: 1

   * - Pass
     - FFT
     - IFFT
     - Reads
     - Writes
   * - 0
     - DIF stage 0
     - inverse split
     - input region
     - partner region
   * - 1 to 6
     - DIF stages 1 to 6
     - DIF stages 0 to 5
     - input region in even passes, partner in odd ones
     - the other
   * - 7
     - split
     - DIF stage 6
     - partner region
     - input region

The partner region is a free one in the other set, so every pass reads one set
and writes the other, and the result ends in the input region. An FFT's input
region is its loaded window. An IFFT's input region is the partner of the even
symbol's FFT, which took the reference spectrum, and its partner is the even
symbol's result region once the carrier stage has read it. In every cycle of a
pass the engine reads one word from each bank of one set, which gives two
butterflies, and writes two words to the other set six cycles later. The cycle
orders keep every read of the next pass at least nine cycles behind the write
of its word, so passes follow each other without a gap.

After an IFFT the engine reads points 20, 52, 84 and 116 of the result, whose
real parts are the references at window positions 40, 104, 168 and 232. The
result stream reads one bin per cycle for the carrier stage, pilots first for
a data symbol, and gives way to the engine's reads of the same set.

RLS engine memory and update
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both RLS RAMs are read and written at the same address in the same cycle, so
each address holds four 32-bit values. With ``A = K - 1`` adapted weights,
numbered from 0 (weight ``i`` of the formulas above is number ``i - 1``),
``G = ceil(A / 4)`` and ``B = 2G``:

.. list-table::
   :header-rows: 1

   * - Content
     - Address
     - RAM 0 word (low, high)
     - RAM 1 word (low, high)
   * - P block ``(r, c)``, ``r`` and ``c`` from 0 to ``B - 1``
     - ``r B + c``
     - column ``2c`` for even ``r``, ``2c+1`` for odd ``r``, rows ``2r`` and
       ``2r+1``
     - the other column, rows ``2r`` and ``2r+1``
   * - weights ``w``, word ``q`` from 0 to ``G - 1``
     - ``B² + q``
     - ``(w[4q], w[4q+1])``
     - ``(w[4q+2], w[4q+3])``
   * - ``g``
     - ``B² + G + q``
     - as the weights
     - as the weights
   * - gain ``k``
     - ``B² + 2G + q``
     - as the weights
     - as the weights
   * - pending update ``e`` from 0 to 7
     - ``B² + 3G + e``
     - ``d`` in 15:0, then ``x[n]`` to ``x[n-3]``, 12 bits each, from bit 16
     - ``x[n-4]`` to ``x[n-7]`` from bit 0, window count in 55:48, slot in
       57:56

.. list-table::
   :header-rows: 1

   * - KERNELS
     - P
     - w
     - g
     - k
     - Queue
   * - 12
     - 0 to 35
     - 36 to 38
     - 39 to 41
     - 42 to 44
     - 45 to 52
   * - 16
     - 0 to 63
     - 64 to 67
     - 68 to 71
     - 72 to 75
     - 76 to 83
   * - 20
     - 0 to 99
     - 100 to 104
     - 105 to 109
     - 110 to 114
     - 115 to 122

The copy unit reads the three sample buffer words that hold ``x[n-7]`` to
``x[n]`` for each reference as it arrives, and writes the pending entry into
the queue whenever the update sequence leaves the write port free. An update
then runs these steps, each through the four MAC units:

.. list-table::
   :header-rows: 1

   * - Step
     - Work
     - Cycles
   * - Load
     - read the queue entry, latch λ and 1/λ, rebuild the terms ``phi``
     - 7, before the first P read
   * - ``g = P phi``
     - four rows at a time, one column per cycle, one row per MAC unit
     - ``G A``
   * - ``e``, ``a``
     - four products per cycle each, summed across the MAC units
     - ``2G``
   * - Reciprocal
     - ``recip(a)``, or reinitialization on a loss of definiteness
     - the reciprocal's latency
   * - ``k``, ``w``
     - four values per cycle
     - ``3G``
   * - P
     - one 2 x 2 block of the upper triangle every two cycles, first
       ``t = P - k gᵀ``, then ``t Λ``, written to the block and its mirror
     - ``U (U + 1)``, with ``U = ceil(A / 2)``

The update's duration counts from the first P read to the last write-back,
and at KERNELS = 12 it is 131 cycles. The next update of the same symbol
starts 140 cycles after the first, and the workload's figure is this
interval. After the fourth update of
a symbol the engine reads the weights, two every two cycles, and sends them to
the filter with the apply count. A reinitialization writes ``P = 16 I`` and
``w = 0`` over the P and weight words, one address per cycle, and lets a
waiting copy write first.

Carrier pipeline and RAM words
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both carrier RAMs are addressed by bin number.

.. list-table::
   :header-rows: 1

   * - RAM
     - Bits
     - Field
   * - 0
     - 13:0, 27:14
     - ``H0`` real and imaginary parts
   * - 0
     - 41:28, 55:42
     - ``Hinv0`` real and imaginary parts
   * - 0
     - 58:56
     - active bit table entry
   * - 0
     - 61:59
     - pending bit table entry
   * - 1
     - 23:0
     - SNR sum, copy 0
   * - 1
     - 55:32
     - SNR sum, copy 1

Unlisted bits are zero. A bin taken from the transform engine passes these
stages, one per cycle.

.. list-table::
   :header-rows: 1

   * - Cycle after the bin is taken
     - Stage
   * - 1
     - bin registered, RAM 0 read
   * - 2
     - pilot or preamble sign applied
   * - 3
     - stored word registered
   * - 4 to 14
     - pilot differences, interpolation weight, interpolated ratio and
       inverse, tracked inverse and estimate, equalized value, PAM scaling,
       decisions, soft values and error
   * - 15
     - soft-bit beat into the FIFO, reference value to the transform engine
   * - 17
     - error energy, RAM 1 read
   * - 20
     - SNR sum written

Pilot and preamble bins take the estimate path instead, which forms the ratio
or ``H0`` and its inverse by ``recip`` and writes them to the pilot table or to
RAM 0. A data symbol's bins are held back until the pilots that they
interpolate between are in the table. The FIFO keeps its head in the port
register and the other 127 beats in a shift line that moves only when a beat is
stored. The report engine reads RAM 1 whenever the equalizer leaves its read
port free and queues up to four words ahead of ``snr_data``.

Reset and clocking of each unit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every unit but the APB slave runs on ``clk`` and takes the core reset.

.. list-table::
   :header-rows: 1

   * - Unit
     - Reset
     - Clock gate, open while
   * - Ingress
     - core
     - none
   * - Sample buffer
     - none
     - none
   * - Correlator
     - core
     - metric stages, while ``CTRL.ENABLE`` is set or a frame is in progress;
       the history and running sums stay on ``clk``
   * - Volterra filter
     - core
     - datapath, while a sample is in flight
   * - Transform engine
     - core
     - butterfly datapath, while a pass is in flight
   * - RLS engine
     - core, and ``CTRL.RLS_RESTART``
     - datapath, while an update or reinitialization runs
   * - Carrier stage
     - core
     - datapath, during the RAM clearing and each pass, and the FIFO's shift
       line, for each stored beat
   * - APB registers
     - core
     - none
   * - APB slave
     - APB, and the core reset through its ``pclk`` synchronizer
     - none, on ``pclk``

The table gives the unit gates of releases 1.0 and 1.1, which release 1.2
keeps. Release 1.2 adds a gate on each register file port and on each gated
bank (``lp/banks/``), fed from the clock that the bank had before: ``clk`` for
the banks listed there with clock ``clk``, the unit's gated clock for the
others. The APB slave's banks on ``pclk`` are port registers and stay ungated.
