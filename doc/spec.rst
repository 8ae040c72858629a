Honeyguide-DPD specification
============================

Honeyguide-DPD cancels the third-order intermodulation spurs of two component
carriers before they reach the DAC. Every 20 core cycles it takes one sample of
both carriers, builds a Volterra basis for the upper spur band (2f1 - f0) and
the lower spur band (2f0 - f1), filters each basis with adaptive coefficients
and returns one 16-bit I/Q correction per band exactly 64 cycles later. In the
background it captures carriers, corrections and the observed residual spur,
and a recursive least squares (RLS) engine refines the coefficients from that
capture. The block is hardened flat as one level, ``honeyguide_dpd``, and the
SoC has one instance per transmit chain.

This document fixes the behaviour and every number that verification needs.
The ports, registers and the register protocol are in the interface document
(``doc/interface.rst``). The reference model in ``model/`` implements this
document bit for bit.

Parameters and formats
----------------------

=============  ======================================================
``LANES``      kernel lanes, 1 or 2; set to 1 (see `Size`_)
``TERMS``      terms per band, ``10 * LANES``
Qm.f           signed two's complement, m integer bits including sign
=============  ======================================================

Size
~~~~

The requirements estimate the block at about 50,000 cells. The ``cells``
figure of the specification's limits, 100,000, is a ceiling on the
synthesized cells at twice that estimate, and the sign-off allows 1.5 times
the ceiling. The trial synthesis (``runs/trial-synthesis.rst``, commit
``0eba94e``) gave 111,618 cells (19,398 registers) with ``LANES = 2`` and
96,868 cells (15,885 registers) with ``LANES = 1``. One lane is the nearer to
the estimate, so the block is built with one lane and ten terms per band at
the same sample rate. Both values build and simulate.
Release 1.1 (RTL ``61e1ce3``) synthesized to 102,704 cells (17,229
registers, 20,071 um2), 63,655 of them (9,247 registers) in the update engine,
which had more than three times the throughput it needs. Release 2.0 runs the
engine on one MAC unit (see `Engine datapath`_): 30,328 cells (5,284
registers) in the engine and 69,204 cells (13,266 registers, 15,605 um2) in
all, by the same synthesis with unit borders kept (``runs/engine-2.0.rst``).
The planned size of release 2.0 is its frozen netlist: the flat synthesis of
RTL ``1c7aac6`` gives 69,419 cells.

Rounding
~~~~~~~~

Three operations fix every rounding in the block.

* ``SAT(v, w)`` clamps the integer ``v`` to the signed ``w``-bit range.
* ``RND(v, s, w)`` adds ``2**(s-1)`` to ``v``, shifts right arithmetically by
  ``s`` bits and then applies ``SAT(v, w)``. For ``s = 0`` it is ``SAT``.
* ``RNDW(v, s)`` is ``RND`` without the saturation.

A complex product is formed exactly (``re = ar*br - ai*bi``,
``im = ar*bi + ai*br``) and each part is then rounded on its own. Saturation
of a complex number acts on each part.

Clocks, resets and timing
-------------------------

``clk_core`` runs at 1228.8 MHz (813.8 ps), twenty times the carrier sample
rate of 61.44 MSPS. ``clk_cfg`` runs at 250 MHz and is asynchronous to it.
``rst_core_n`` and ``rst_cfg_n`` are active low, asserted asynchronously and
released through a two-stage synchronizer in their own domain. All other flops
use a synchronous reset, so every one of them can be a mux-D scan flop.

Sample timing
~~~~~~~~~~~~~

A sample is *accepted* at the rising edge where ``tx_in_valid`` is 1 and the
input registers load it. Call that edge cycle 0 of the sample. The correction
registers for both bands load at cycle 64 and ``tx_corr_valid`` is 1 for the
one cycle that follows. The latency is therefore exactly 64 cycles for every
sample and both bands, whatever the spacing of the samples.

A strobe is accepted when the core is ready (see `Reset and initialization`_)
and at least 20 cycles have passed since the last accepted strobe. A strobe
that comes earlier is ignored and sets the sticky flag ``STROBE_ERR``. Gaps
longer than 20 cycles are allowed. Samples are numbered in acceptance order
from 0 after each core reset; this number is the *sample index*.

The pipeline of one sample is:

========================================================  ======  =========
Stage                                                     Cycles  Ends at
========================================================  ======  =========
Input registers, taps, envelope squares                   4       4
Basis frame, one term of each band per cycle              20      24
Basis product pipeline                                    9       33
Term register file, write to read                         1       34
Kernel frame, 10 upper then 10 lower terms per lane       20      54
Coefficient read, complex multiply, accumulate            5       59
Sum of lanes, round, saturate                             2       61
Transport to the output registers, upper band held 10     3       64
========================================================  ======  =========

Each band's active coefficient set and the active thresholds are sampled at
cycle 0 and travel with the sample, so all terms of one band of one sample use
one set and one group of thresholds. A sample takes the values that were in
force before its acceptance edge: a change made at that same edge applies from
the next sample on.

A core command (commit, coefficient write, ``SWAP``, ``PINIT``, ``CLEAR`` or a
read) takes effect at one core edge. It is decided on the state before that
edge and acts after the block's own events at the same edge. A sample accepted
at that edge therefore uses the old values, a window boundary at that edge
stores the old active settings in its tag, and a read returns the state before
the edge. A sticky flag that the block sets at that edge stays set even if
``CLEAR`` names it.

Carrier front end
-----------------

The carriers are ``x0 = tx_in_c0_i + j tx_in_c0_q`` and
``x1 = tx_in_c1_i + j tx_in_c1_q``, both Q1.15. The front end keeps the
current sample and three memory taps of each carrier, ``x[n-t]`` for ``t``
from 0 to 3, where ``n`` is the sample index. Taps reset to zero with the core,
so the first samples after a reset see zeros in their older taps.

The envelope of each tap is the unsigned 18-bit value

``e[n] = (i0*i0 + q0*q0 + i1*i1 + q1*q1 + 2**14) >> 15``

which has 15 fraction bits (range 0 to 4). It is computed once per sample and
shifted along with the taps.

Basis terms
-----------

For the lower band the kernel is ``K(a,b,c) = A[n-a] * A[n-b] * conj(B[n-c])``
with ``A = x0`` and ``B = x1``. The upper band uses the same formula with
``A = x1`` and ``B = x0``. It is evaluated as

``p = RND(A[n-a] * A[n-b], 15, 16)``, then
``K = RND(p * conj(B[n-c]), 15, 16)``.

The segment of threshold ``k`` on tap ``t`` is the unsigned 18-bit value
``s_k(t) = max(0, e[n-t] - theta_k)``. A segment term is
``RND(K(t,t,t) * s_k(t), 15, 16)``, part by part, with ``s`` taken as a
non-negative number. The thresholds ``theta_1`` to ``theta_4`` are unsigned
18-bit settings in the envelope's format.

Every term is Q1.15. The term table is the same for both bands.

====  ========================  ====  ========================
Term  Definition                Term  Definition
====  ========================  ====  ========================
0     ``K(0,0,0)``              10    ``K(0,0,0) * s_3(0)``
1     ``K(1,1,1)``              11    ``K(0,0,0) * s_4(0)``
2     ``K(2,2,2)``              12    ``K(1,1,1) * s_1(1)``
3     ``K(3,3,3)``              13    ``K(1,1,1) * s_2(1)``
4     ``K(0,0,1)``              14    ``K(1,1,1) * s_3(1)``
5     ``K(1,1,0)``              15    ``K(1,1,1) * s_4(1)``
6     ``K(0,1,0)``              16    ``K(2,2,2) * s_1(2)``
7     ``K(0,1,1)``              17    ``K(2,2,2) * s_2(2)``
8     ``K(0,0,0) * s_1(0)``     18    ``K(2,2,2) * s_3(2)``
9     ``K(0,0,0) * s_2(0)``     19    ``K(2,2,2) * s_4(2)``
====  ========================  ====  ========================

With ``LANES = 1`` only terms 0 to 9 exist.

The basis generator computes term ``k`` of both bands in cycle ``4 + k`` of the
sample and writes the pair {upper term ``k``, lower term ``k``} into the term
register file. The register file holds two sample slots in ping-pong, so the
kernel frame of sample ``n`` reads one slot while the basis frame of sample
``n + 1`` writes the other.

Kernel lanes and corrections
----------------------------

Coefficients are complex Q2.16 (18-bit parts). Lane ``l`` owns terms
``10*l`` to ``10*l + 9`` of both bands. Each lane forms
``c_k * u_k`` exactly (no conjugate on the coefficient) and adds it into a
40-bit accumulator per band, so no rounding happens before the output. A band's
correction is

``y = RND(acc_0 + acc_1, 16, 16)``

part by part, which takes the Q3.31 sum to Q1.15. The lane reads the upper
band's 10 terms in cycles 34 to 43 and the lower band's in cycles 44 to 53.
The upper correction is held so that both leave together at cycle 64. The
output registers keep their value until the next correction; they are zero
after a core reset.

Coefficient store
~~~~~~~~~~~~~~~~~

Each lane has one 64 x 64 two-port memory. The word of lane ``l``, set ``s``,
band ``b`` (0 upper, 1 lower) and lane term ``j`` (0 to 9) is at address
``32*s + 16*b + j``; bits 17:0 hold the real part, bits 35:18 the imaginary
part and bits 63:36 are zero. A one-bit register per band names the active
set. After every core reset all words are zero and both active bits are 0, so
corrections are zero until coefficients are written and swapped in.

A swap inverts a band's active bit at a clock edge. The first sample accepted
after that edge uses the new set in both lanes; a sample accepted at the same
edge still uses the old set. The update engine swaps on its fixed schedule,
and software can swap with the ``SWAP`` command while adaptation of the block
is stopped.

Samples accepted up to a swap edge keep reading the old set, which is now the
shadow set, until their kernel frames end 53 cycles later. To keep those reads
intact, a coefficient write to a band's shadow set is refused with ``reg_err``
if it takes effect less than 64 cycles after a swap of that band, and the
update engine writes its coefficients no earlier than 64 cycles after the
start of an iteration.

Capture
-------

Capture writes one 128-bit entry per sample into one of two 256 x 128 banks,
at the edge where the sample's corrections load the output registers.

=========  ===========================================
Bits       Field
=========  ===========================================
15:0       ``x0`` real part of the sample
31:16      ``x0`` imaginary part
47:32      ``x1`` real part
63:48      ``x1`` imaginary part
79:64      residual, real part
95:80      residual, imaginary part
111:96     correction of the tag's band, real part
127:112    correction of the tag's band, imaginary part
=========  ===========================================

The residual is the most recent ``obs_i``/``obs_q`` pair whose ``obs_valid``
was sampled at least 3 cycles before the edge that writes the entry
(0 if none since the core reset). The carriers are those of the sample whose
correction is written, taken from the front end's taps.

Windows
~~~~~~~

Entries are counted by output: the entry of sample ``m`` goes to index
``m mod 256``. A *window boundary* is the output edge of every sample whose
index is a multiple of 256, so window ``w`` holds samples ``256w`` to
``256w + 255``. Capture always runs once the core is ready.

At each window boundary, in this order:

1. a pending set of committed settings, if any, becomes the active settings;
2. the bank for window ``w`` is chosen: bank 0 for ``w = 0``, otherwise the
   other bank than window ``w - 1`` used, unless the active ``FREEZE`` is 1,
   in which case the same bank is written again;
3. the active settings are stored as that bank's *tag*;
4. the sticky flag ``WINDOW`` is set.

Before the first output after a core reset there is no window, and a commit
then makes its settings active at once. New thresholds apply from the first
sample accepted after the edge at which they become active.

This is the continuous-flow scheme of "The Design of a Reconfigurable
Continuous-Flow Mixed-Radix FFT Processor" (Section II): capture always writes
one bank, the update engine and software read the other, and capture never
waits. With ``FREEZE`` set the banks stop swapping, so software can read one
complete capture while capture keeps overwriting the other bank.

Settings
--------

Settings are written in the configuration domain and sent to the core by a
commit (interface document). A commit is refused with ``reg_err`` unless the
thresholds are strictly increasing, ``4 <= LAMBDA_N <= 10``, ``COUNT <= 5``
and every iteration sample ``n_i = FIRST + i*STRIDE`` (``i < COUNT``) meets
``n_i >= 3`` and ``n_i + LOOP_DELAY <= 255``.

============  =====  =======  ==================================================
Setting       Bits   Reset    Meaning
============  =====  =======  ==================================================
THETA1..4     18     see [1]  segment thresholds, envelope format
ADAPT         1      0        run the update engine on this window's capture
BAND          1      0        observed band: 0 upper, 1 lower
LAMBDA_N      4      8 [2]    forgetting factor ``lambda = 1 - 2**-LAMBDA_N``
FREEZE        1      0        stop swapping the capture banks
LOOP_DELAY    8      6 [2]    ``D``: residual of entry ``n + D`` belongs to ``n``
FIRST         8      3        first iteration sample of a window
STRIDE        8      50       distance between iteration samples
COUNT         3      5        iterations per window, 0 to 5
============  =====  =======  ==================================================

[1] ``0x01000``, ``0x02000``, ``0x03000``, ``0x04000`` (0.125 to 0.5).

[2] From release 2.2. Releases up to 2.1 reset ``LAMBDA_N`` to 6 and
``LOOP_DELAY`` to 4.

The defaults of release 2.2 suit the SoC as integrated. Its observation path
delivers the residual of a sample six samples later, and its power amplifier
drifts slowly, so the longer memory of ``lambda = 1 - 2**-8`` is the better
start. The reset values apply to the settings registers, which a read returns
and a commit sends, and to the core's pending and active settings after a core
reset. With the other defaults the last iteration sample is 203, and
``203 + 6 <= 255``, so a commit of the reset values passes its checks in both
releases. Release 2.2 is a metal-only change of release 2.1's layout and
differs from it in nothing else. Release 3.0 holds the same reset values in
its RTL.

The observation receiver is expected to deliver the band that ``BAND``
selects. The core does not check this.

Update engine
-------------

In window ``w >= 1``, when ``FREEZE`` is not active, the engine takes the bank
that capture is not writing and its tag. If the tag's ``ADAPT`` is 1, the
engine runs ``COUNT`` iterations on band ``b = BAND`` of the tag, using only
the tag's settings. Iteration ``i`` starts at the output edge of sample
``256w + 50i`` and uses captured sample ``n = FIRST + i*STRIDE``. Its swap of
band ``b`` happens at the output edge of sample ``256w + 50(i + 1)``. With
samples every 20 cycles that is exactly 1,000 cycles after the start, and the
iteration must end within them. One iteration:

1. Rebuilds the basis vector ``u`` (``TERMS`` terms of band ``b``) from the
   carriers of entries ``n - 3`` to ``n`` with the tag's thresholds, by the
   arithmetic of `Basis terms`_. Entry ``n - t`` gives tap ``t``.
2. Forms ``d = c - r``, where ``c`` is the correction stored in entry ``n``
   and ``r`` the residual stored in entry ``n + D``.
3. Reads ``w``, the active coefficients of band ``b`` after the swap at the
   start edge, so iteration ``i`` starts from the coefficients that iteration
   ``i - 1`` wrote. The engine takes them from the lanes' own coefficient reads
   as they pass, because each lane reads its coefficient memory in every cycle
   of continuous traffic.
4. Forms ``pi = P u``, the gain and the a-priori error, writes the updated
   coefficients into the shadow set of band ``b``, and writes the updated
   ``P`` back, as below.

Inverse-correlation matrix
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each band has its own Hermitian ``TERMS x TERMS`` matrix ``P``, stored as its
upper triangle. An entry is a complex mantissa ``m`` with 18-bit parts and the
band has one signed block exponent ``E``, so that
``P[i][j] = m[i][j] * 2**(E - 16)`` for ``i <= j``, and
``P[j][i] = conj(P[i][j])``. Diagonal mantissas have a zero imaginary part.

=============  ======  ===============================================
Constant       Value   Use
=============  ======  ===============================================
``E_INIT``     13      exponent of the initial matrix
``E_MAX``      15      ceiling; reaching past it reloads the matrix
``E_MIN``      -15     floor; the exponent is not lowered below it
=============  ======  ===============================================

The initial matrix has ``m[i][i] = 2**16``, every other mantissa 0 and
``E = E_INIT``, that is ``P = 8192 I``. Both matrices are loaded with it after
every core reset, by the ``PINIT`` command, and by a reload.

The initial matrix is large because the basis terms are small. A kernel term of
two carriers at -12 dBFS each has a mean power near ``5e-4`` of full scale and
the segment terms have far less, so a small initial ``P`` acts as a strong
regularizer that the forgetting factor removes only slowly. With ``P = 64 I``
the closed loop of one spur at -12 dBFS and ``LAMBDA_N = 6`` needed 200
iterations to fall by 30 dB, and at -15 dBFS it did not get there in 290. With
``P = 8192 I`` both take 35 to 55 iterations, also at ``LAMBDA_N = 10``. The
ceiling ``E_MAX = 15`` is the largest exponent for which ``L >= 15`` holds in
step 3, which the shifts of steps 5 and 6 assume.

The upper triangle is spread over four single-port 256 x 64 banks. Entry
``(i, j)`` of band ``b`` is in bank ``(i + j) mod 4`` at address
``128*b + ((i*S + j) >> 2)``, where ``S = 4 * ceil(TERMS / 4)``. This is the
modulo-sum mapping of the same paper (Section III.A), and any four neighbours
along a row or column lie in four different banks. Bits 17:0 of a word hold
the real part and bits 35:18 the imaginary part; the rest are zero.

Iteration arithmetic
~~~~~~~~~~~~~~~~~~~~

All sums are exact unless a rounding is written. Let ``N = TERMS``.

*Step 2, pi = P u.* For each ``i``,
``A_i = sum over j of P~[i][j] * u_j``, where ``P~`` is the full Hermitian
mantissa matrix, and ``pm_i = RND(A_i, 15, 24)``. Then
``pi_i = pm_i * 2**(E - 16)``. The largest part magnitude of any mantissa read,
``M = max(|re m|, |im m|)`` over the triangle, is kept for step 6.

*Step 3, gamma and its reciprocal.*
``G = sum over i of (re u_i * re pm_i + im u_i * im pm_i)``, and ``G = 0`` if
it is negative. With ``n = LAMBDA_N``,
``V = ((2**n - 1) << (31 - E - n)) + G``, so that
``gamma = lambda + u^H pi = V * 2**(E - 31)``. Let ``L`` be the index of the
leading one of ``V``. Since ``G >= 0``, ``L >= 30 - E >= 15``. The normalized
mantissa is ``g = V >> (L - 23)`` for ``L >= 23`` and ``g = V << (23 - L)``
otherwise, so ``2**23 <= g < 2**24``.

The matrix is *indefinite* in this iteration if ``G`` is negative before it is
set to 0, or if a diagonal mantissa read in step 2 is 0 or negative. Rounding
can bring this about where a term is strongly excited while another is not,
because the small entries of the first then have few bits under the shared
exponent. The gain of an indefinite matrix is meaningless, so such an
iteration leaves the coefficients alone and reloads the matrix (steps 5
and 6).

The reciprocal starts from a 128-entry table indexed by ``x = (g >> 16) & 127``:
``T[x] = (2**27 + q) // (2*q)`` with ``q = 257 + 2x``, the rounded value of
``2**26 / q``. One Newton step follows:
``t = (g * T[x]) >> 23``, ``h = 2**19 - t``, ``R = (T[x] * h + 2**17) >> 18``.
``R / 2**18`` is close to ``2**23 / g``.

*Step 4, gain.* ``km_i = RND(pm_i * R, 18, 24)``, part by part, so that the
gain is ``k_i = km_i * 2**(15 - L)``.

*Step 5, error and coefficients.* With ``w`` in Q2.16,
``e = RND((d << 16) - sum over k of w_k * u_k, 16, 18)``, a Q3.15 value.
Then ``D_k = conj(km_k) * e`` exactly, and
``dw_k = D_k << 1`` for ``L = 15``, ``D_k`` for ``L = 16`` and
``RNDW(D_k, L - 16)`` for ``L > 16``. The new coefficient is
``SAT(w_k + dw_k, 18)``, written into the shadow set of band ``b`` for every
``k < N``. This is the RLS update ``w + conj(k) e`` for lanes that compute
``sum of w_k u_k``. If the matrix is indefinite, ``e`` is taken as 0, so the
shadow set receives ``w`` unchanged.

*Step 6, matrix.* The write-back shift ``sh`` is +1 if ``M > 122879``, -1 if
``M < 32768`` and ``E > E_MIN``, and 0 otherwise. If the matrix is
indefinite or ``E + sh > E_MAX``, the band's matrix is reloaded with the
initial matrix instead, and the sticky flag ``PRELOAD_U`` or ``PRELOAD_L`` of
the band is set at the iteration's swap edge. The coefficients of step 5 are
written in either case. Otherwise, for every ``i <= j``:

``t = RNDW(km_i * conj(pm_j), L - 15)`` (exact for ``L = 15``),
``z = m[i][j] - t``,
``m'[i][j] = RND(z * ILAM, 17 + sh, 18)``, part by part,

where ``ILAM = (2**(18 + n) // (2**n - 1) + 1) >> 1`` is the rounded value
of ``2**17 / lambda``, and the imaginary part of each diagonal entry is set to
0. The new exponent is ``E + sh``.

The shift is chosen before the write pass from step 2's ``M``. Since
``P - k pi^H`` has no entry larger than the largest of ``P``, no new entry
exceeds ``16/15`` of ``M`` before rounding, and the bounds above keep it inside
18 bits.

A matrix can lose precision where a term is never excited (a carrier below a
threshold): its diagonal grows by ``1/lambda`` each iteration and drives the
shared exponent up. The reload at ``E_MAX`` bounds that growth to 2 bits above
the initial matrix and keeps the matrix positive definite, where saturating
single entries would not. At ``LAMBDA_N = 4`` with every segment term unexcited
the matrix reloads about every 32 iterations, and the excited terms keep their
coefficients through it.

Engine datapath
~~~~~~~~~~~~~~~

Every multiplication of an iteration passes through one complex
multiply-accumulate (MAC) unit, whatever ``LANES`` is. It forms a complex
product from three real products, ``ar*br``, ``ai*bi`` and
``(ar + ai)(br + bi)``, where conjugating an operand negates its imaginary part
before the sum. The multipliers are 25 x 24, 25 x 24 and 26 x 25 bits, each
three stages of 16 x 9 partial products. A stage then forms the complex parts
and an accumulator sums them, so a result leaves 6 cycles after its operands.
All of it is exact. One rounding unit follows, ``SAT(RNDW(x, s), w)`` part by
part for ``w`` of 16, 18, 19, 20 or 24 bits in 3 stages, with the rounding
constant left out for the truncating shift of the Newton step. One matrix
update unit forms ``RND(z * ILAM, 17 + sh, 18)`` in 4 stages. The vectors
``u``, ``pm``, ``km`` and ``w`` of ``TERMS`` entries each, the taps and the
envelopes are held in flip-flops. The five first kernel products are held in
the first entries of ``pm`` until ``pi = P u`` overwrites them.

The MAC issues at most one operation per cycle, in this order, and an
operation waits until any result that it reads has been written back:

=====  ========================================================  ===============
Order  Operations                                                Count
=====  ========================================================  ===============
1      capture reads of entries ``n - 3`` to ``n``, then         5 reads
       ``n + D``
2      envelopes of taps 0 to 2, ``conj(x0) x0 + conj(x1) x1``   6
       summed over both carriers, ``RNDW(., 15)``
3      first kernel products ``RND(A[a] A[b], 15, 16)`` for      5
       ``(a, b)`` of (0, 0), (1, 1), (2, 2), (3, 3), (0, 1)
4      kernel terms 0 to 7, ``RND(p conj(B[c]), 15, 16)``        8
5      segment terms 8 to ``N - 1``,                             ``N - 8``
       ``RND(u_t * max(0, env_t - theta_k), 15, 16)``
6      ``pi = P u``, row by row, one entry per cycle             ``N * N``
7      ``G``, then the sum of ``w u``                            ``2 N``
8      Newton step, ``t`` then ``R``                             2
9      gain ``km``                                               ``N``
10     coefficient update ``conj(km) e``                         ``N``
11     matrix write pass, or a reload of the band                ``N(N+1)/2``
=====  ========================================================  ===============

The rebuild (envelopes, first products, kernel and segment terms) forms exactly the terms of `Basis terms`_, with the
envelope ``e`` of `Carrier front end`_, since the MAC's products and sums are
exact and each rounding is the one that the basis generator applies. In
``pi = P u`` the MAC sums one row of the full Hermitian matrix and an entry left of the
diagonal is read from the triangle and conjugated, so every off-diagonal entry
is read twice. The sums of ``pi = P u``, ``G`` and ``w u`` are exact in the 50-bit accumulator
(the largest needs 49 bits at 20 terms), so their order is free. ``G`` is read
from the accumulator as it is, and the error sum goes to an adder of its own
that forms ``(d << 16) - sum`` and its rounding ``RND(., 16, 18)``.

The coefficients ``w`` are taken from the lanes' reads of the new active set
as they pass. The first sample that reads that set is accepted 16 cycles
after the start edge, so its reads of the lower band come up to 70 cycles
after the start edge. The sum of ``w u`` waits until every word has been taken, which is
long before those sums begin. Shadow writes come later still, after the last read
of the old set.

Bank schedule
~~~~~~~~~~~~~

Each P bank has one port, and no bank may see two accesses in one cycle.
``pi = P u`` reads one entry per cycle. The write pass reads the triangle row by
row from each diagonal, one entry per slot, and writes every entry back 7 cycles after its
read, the depth of the update pipeline (``P_WRITE_LAG`` in the generated
package). A fixed table inserts a bubble wherever a read would meet the write
of the same cycle in one bank: 3 bubbles and 58 slots a pass at 10 terms, 5
bubbles and 215 slots at 20. Within a row the banks step by one per slot and a
lag of 7 never meets them, so bubbles fall only where a row starts. The table is
generated by ``scripts/gen_p_schedule.py``, checked by the model's tests, and
an RTL assertion checks in every simulation that no bank is accessed twice in
a cycle. A reload writes all 128 words of the band's half of the four banks,
one word of each bank per cycle, in place of the write pass.

An iteration ends with its last memory write. The counts from the start edge
are given in `Iteration length`_ below, all inside the 1,000 cycles between
swaps.

Iteration length
~~~~~~~~~~~~~~~~

The engine's unit testbench and the workload run measure these lengths. With a
strobe every 20 cycles every iteration takes exactly these counts.

=========  ==============  ==============  =========================
Terms      Write pass      Reload          Release 1.1 (write pass)
=========  ==============  ==============  =========================
10         315             371             216 (296 with a reload)
20         822             721             457
=========  ==============  ==============  =========================

At 20 terms ``pi = P u`` alone takes 400 cycles. A reload is shorter there,
because it writes 128 words where the write pass has 215 slots.

Reset and initialization
------------------------

A reset of one domain leaves the other domain working.

After ``rst_core_n`` is released, the core clears both coefficient memories,
clears the active bits, loads both initial matrices and writes 0 into every
entry of both capture banks. This ends exactly 300 cycles after the first
rising edge of ``clk_core`` at which ``rst_core_n`` is sampled high. Only then is the core *ready*: strobes
are accepted from that edge on, and core accesses are served. Before it,
strobes and ``obs_valid`` are ignored, and every core access and every commit
completes with ``reg_err``. The active settings return to their reset values
with the core; software commits again after a core reset.

While ``rst_cfg_n`` is low, ``reg_ack`` stays low and the core keeps its active
and pending settings and keeps running. The configuration registers return to
their reset values.

The handshake between the domains is made safe against a reset of either side
of any length. Each side holds a flag while it is in reset, and keeps it until
the other side has seen it. The side that sees the flag abandons any transfer
in flight (an access in flight from the configuration side completes with
``reg_err``) and returns its handshake signals to idle, and the side that was
reset acts only on a request that it sees rise after its reset. No request is
repeated, and none is left without an answer.

Status and interrupt
--------------------

Sticky flags are set in the core and cleared by the ``CLEAR`` command with a
mask. ``reg_irq`` is the OR of the sticky flags that ``IRQ_MASK`` enables.

===========  ===========================================================
Flag         Set when
===========  ===========================================================
PRELOAD_U    the upper band's matrix is reloaded
PRELOAD_L    the lower band's matrix is reloaded
STROBE_ERR   a strobe comes less than 20 cycles after an accepted one
WINDOW       a window boundary passes
===========  ===========================================================

The engine measures each iteration from its start edge to its last memory
write and keeps the largest count since the core reset in ``UPDATE_MAX``. The
count stops at 65,535, which only an iteration that waits that long for the
lanes' coefficient reads can reach.

Adaptation is *stopped* while neither the active ``ADAPT`` nor the tag that
the engine is processing in the current window has ``ADAPT`` set. Coefficient
writes, ``SWAP``, ``PINIT``, and reads of the capture bank and of ``P`` are
served only while adaptation is stopped. With no strobes no window boundary
passes, so a commit of ``ADAPT`` 0 stays pending and ``ADAPTING`` stays 1 until
strobes resume or the core is reset.

Memory self-test
----------------

The seven macros are tested at speed by a memory built-in self-test (MBIST),
started from the register port in functional mode. The same register sequence
serves the tester at production test and software at power-on. Each memory
wrapper has a collar: a 2:1 multiplexer on every macro input, an address
counter, a data generator and a registered comparator on the read data. One
controller in the core domain sequences the collars and gathers the result.
The test runs on ``clk_core`` through the macros' own pins, on the macros that
a mask selects.

Macros and groups
~~~~~~~~~~~~~~~~~

=====  ==========================  =====  ===========  =====
Macro  Instance                    Words  Data bits    Group
=====  ==========================  =====  ===========  =====
0      capture bank 0              256    128          0
1      capture bank 1              256    128          1
2      matrix bank 0               256    64           2
3      matrix bank 1               256    64           1
4      matrix bank 2               256    64           0
5      matrix bank 3               256    64           2
6      coefficients, lane 0        64     64           2
7      coefficients, lane 1        64     64           1
=====  ==========================  =====  ===========  =====

Macro 7 exists only with ``LANES = 2``. With one lane its mask bit is ignored
and its pass bit reads 0.

The groups run one after the other, and the selected macros of one group run
together. A test of all seven takes three 256-word runs of each background,
and a fourth group would not fit in the 20,000 cycles allowed. No two macros of
a group are neighbours in the floorplan, so that the test's current is spread
over the grid. A rule on the groups' total power would say nothing of the local
drop, because the Liberty power of these macros is mostly clock energy, which
a test concentrates at the macros. The static drop is therefore analysed again
with the activity of the full-pass test run, by the same sign-off power and
drop analysis as the workload's, and must stay within the block's 1.5% share
on each rail (`Floorplan and clocking`_). A group with no selected macro is
skipped.

March and backgrounds
~~~~~~~~~~~~~~~~~~~~~

Each macro gets March C- twice, first with the solid background and then with
the checkerboard. The six elements are numbered as the failure record gives
them:

=======  =========  ==========================
Element  Order      Operations at each address
=======  =========  ==========================
0        up         write 0
1        up         read 0, write 1
2        up         read 1, write 0
3        down       read 0, write 1
4        down       read 1, write 0
5        up         read 0
=======  =========  ==========================

"Up" runs from address 0 to the last word, "down" the other way. One
operation takes one cycle, and the two operations at an address follow each
other, so a pass over a macro of ``N`` words takes ``10N`` cycles. Every
collar of a run starts its own pass at the run's first cycle and runs at its
own pace, so a 64-word macro in a 256-word group finishes early and then
idles. The ``k``-th address of element ``e`` (``k = a`` going up,
``N - 1 - a`` going down) has its first operation at run cycle
``N * s(e) + k * n(e)``, where ``n(e)`` is the element's number of operations
(1, 2, 2, 2, 2, 1) and ``s(e)`` their sum over the elements before it
(0, 1, 3, 5, 7, 9). A read is the first operation of its address in elements
1 to 5.

The data "0" of the solid background (background 0) is all zeros and "1" all
ones. In the checkerboard (background 1) "0" is ``0x5555...`` at even
addresses and ``0xaaaa...`` at odd ones, across the full width of the word,
and "1" is its inverse. A read compares every bit of the word, including the
bits that functional data leaves at zero.

The two-port coefficient macro writes through its write port and reads
through its read port. The two never act in the same cycle, so no address is
read and written at once.

Start and drain
~~~~~~~~~~~~~~~

A write of the mask to ``MBIST_START`` goes to the core like a core command.
The core accepts it only when it is ready, adaptation is stopped (see
`Status and interrupt`_) and the mask selects at least one macro that exists
(with one lane, a mask of 0x80 selects none); otherwise the write completes
with ``reg_err`` and nothing changes. The edge at which the
core takes the start is the *accepting edge* ``A``, and the start's
``reg_ack`` follows it.

From ``A`` on the core is not ready. A strobe whose input registers load at
``A`` or later is ignored, as before the core is ready, and sets no flag.
``obs_valid`` is ignored too. A sample accepted before ``A`` still gets its
corrections 64 cycles after its acceptance and its capture write at the same
edge, so the last of them comes at ``A + 63`` at the latest. Its coefficient
reads end earlier. The collars take the macros at ``A + 80``.

Timing of a test
~~~~~~~~~~~~~~~~

A *run* is one background on the selected macros of one group. Its length is
``10N + 8`` cycles, where ``N`` is the depth of the deepest selected macro of
the group: 256, or 64 for a group whose only selected macro is a coefficient
macro. The runs go in order: group 0 solid, group 0 checkerboard, group 1
solid, and so on. The *done edge* ``D`` comes exactly

  ``D = A + 80 + sum over the runs of (10N + 8)``

so a test of all seven macros takes 80 + 6 x 2,568 = 15,488 cycles (12.6 us),
and one of the coefficient macro alone 80 + 2 x 648 = 1,376 cycles.

Result
~~~~~~

A macro *passes* when it was selected and none of its reads mismatched. The
*first failure* is the first mismatching read of the test, in time, counted at
the edge that issues the read. Of several mismatches at one edge, the lowest
macro number wins. Its record holds the macro, the word address of the read,
the element and the background. The test always runs to its end, so every
selected macro gets its pass bit.

The core keeps the status in these registers:

============  ================================================================
Register      Value
============  ================================================================
``started``   1 from an accepted start until a core reset
``done``      1 from the done edge until the next accepted start or a core reset
``failed``    1 from one cycle after the record is written until the next
              accepted start or a core reset
pass bits     set for the selected macros at an accepted start, and each
              cleared when its macro mismatches
record        written once, at the first mismatch of a test
============  ================================================================

The pass bits and the record have no reset. They change only at an accepted
start and during the test that follows, and are read only through ``done``
and ``failed``, so a core reset near the end of a test never changes them
while the configuration side copies them (`Status crossing`_).

End of a test
~~~~~~~~~~~~~

At the edge after ``D`` every core register is reset as by a core reset,
except the test's status above. Both reset synchronizers and the
configuration domain are left as they are. The initialization of `Reset and
initialization`_ follows, and the core is ready exactly 300 cycles after
``D``: a strobe whose input registers load at ``D + 300`` is accepted.

So no pattern left in a macro is ever used as data. The coefficient memories
are cleared, the matrices loaded and the capture state cleared, exactly as
after ``rst_core_n``. The active and pending settings return to their reset
values, the sticky flags, the window count and ``UPDATE_MAX`` to zero, and the
correction outputs to zero. Software commits its settings again, as after a
core reset.

Resets during a test
~~~~~~~~~~~~~~~~~~~~

A core reset abandons a test. The collars release the macros, ``started``,
``done`` and ``failed`` are cleared and the core initializes as after any
core reset.

A configuration reset alone leaves a test running. Its result is read after
``rst_cfg_n`` rises, once the status has crossed again: a read served at the
fifth ``clk_cfg`` edge after the first edge that samples ``rst_cfg_n`` high,
or later, sees it. A start whose ``reg_ack`` the reset cut off may or may not
have been taken by the core, so software starts the test again once the core
is ready.

Status crossing
~~~~~~~~~~~~~~~

``started``, ``done`` and ``failed`` each cross to the configuration domain
through a two-flop synchronizer. At the first ``clk_cfg`` edge that sees its
synchronized ``done`` at 1, the configuration side copies the pass bits and
sets its own ``DONE``. It clears ``DONE`` when the synchronized ``done`` falls.
The record and ``FAILED`` are taken the same way from ``failed``. ``PASS``
reads the copy while ``DONE`` is 1 and zero otherwise, and ``MBIST_FAIL``
reads the copy while ``FAILED`` is 1 and zero otherwise. ``BUSY`` is the
synchronized ``started`` while ``DONE`` is 0. So ``BUSY`` falls at the edge at
which ``DONE`` rises, and ``DONE`` never reads 1 with pass bits that are not
final. The copies are taken while the core holds their values, since nothing
but the next accepted start changes them. Reads lag the core by up to three
``clk_cfg`` cycles, and for that long after a core reset ``BUSY`` may read
either value.

The core changes ``started`` and ``done`` at the accepting edge, and the
start's ``reg_ack`` comes at least five ``clk_cfg`` edges after it, so a read
issued after that ``reg_ack`` shows ``BUSY`` at 1 and ``DONE`` at 0 until the
test ends, never the result of a test before it.

Scan
~~~~

The collars and the controller are scanned like the rest of the core. Every
macro enable (and both enables of the two-port macro) is forced to 0 while
``scan_en`` is 1, so that scan shift writes and reads nothing. In capture the
macros follow the logic as in functional mode.

Floorplan and clocking
----------------------

The block is one rectangle 1.4 times as wide as it is tall. Its outline is
fixed: it was sized for 54% utilization from the cell area of the release 2.0
netlist (plain flops counted at the size of their scan twins) and the 5,852
um2 of the seven macros. That gives a die of 212.544 x 153.360 um (32,596
um2). Release 3.0's core is 208.224 x 151.200 um inside it, with a margin of
2.16 um for the pins on the west, south and east edges and none on the north
edge, which has no pin (release 2.2: 208.224 x 149.040 um, 2.16 um on every
side). ``doc/flow.rst`` derives it and places every macro and pin. Release 1.1
had a die of 240.192 x 172.800 um (41,505 um2).

==========  =====================================================================
Region      Contents
==========  =====================================================================
West        input and output registers at the ``tx_`` pins, front end, basis
            generator, term register file, the lane, and its coefficient
            memory in the north-west corner with its pins facing the lane
Centre      the two capture banks against the north edge, pins facing each other
            across a 20 um channel that holds the capture controller
East        the four P banks as a 2 x 2 block in the north-east corner, the update
            engine below them, the ``obs_`` pins on the east edge
South       register interface and crossings beside the ``reg_`` pins, both clock
            pins in the middle, resets and scan ports
==========  =====================================================================

Each clock has its own tree from its pin in the middle of the south edge. The
SRAM clock pins hang on leaf buffers of their own, so that the macros see the
latency of the registers around them. Budgets count from the mean clock
arrival at the port registers, which sit within 30 ps of it.

============================  ===========  =================  =============
Budget                        Outside      Inside the block   Clock
============================  ===========  =================  =============
``tx_`` in and out            529 ps       285 ps             ``clk_core``
``obs_`` in                   366 ps       448 ps             ``clk_core``
``reg_`` in and out           1,600 ps     2,400 ps           ``clk_cfg``
``scan_in``, ``scan_out``     4,000 ps     6,000 ps           shift, capture
``scan_en``                   4,000 ps     6,000 ps           capture
============================  ===========  =================  =============

A register-to-register stage of ``clk_core`` has 813.8 ps less 25 ps of setup
uncertainty, with 5% on-chip variation on every cell and net and 10% on the
typical-only SRAM views. The pipeline holds at most one 16 x 9 partial-product
array, or one carry-propagate adder of about 40 bits, per stage.

The power grid has M1 and M2 rails and M5, M6 and M7 straps. The M7 straps are
the supply pins, and M8 and M9 stay free for the SoC's grid. We assume the
SoC's M8 straps horizontal, every 25 um for each rail, VDD at y = 6.25 + 25k um
and VSS at y = 18.75 + 25k um in block coordinates, and the block is fed where
they cross its M7 straps. Signals route on M2 to M7.

The 3% static drop allowed on each rail covers the block and the SoC's grid
together, because the SoC's drop down to the feed points adds to the block's
own. The block takes at most 1.5% (10.5 mV) on each rail at those feed points,
and the SoC's grid has the other 1.5%. The block's figure is the sign-off's
static analysis at TT with the workload's power, in which each macro draws its
Liberty power plus 2.5, 2 or 1 mW for a 256x128, 256x64 or 64x64 macro. The
sign-off configuration holds the 1.5% as a goal on that figure.

Test modes
----------

Every flop but the four stages of the two reset synchronizers is a mux-D scan
flop, and every clock gate has a test enable. The flops form 12 chains: 11 on
``clk_core`` and one on ``clk_cfg``, so no chain crosses a domain. A tester
drives both clock pins at 100 MHz (10 ns) in both test modes.

==========  =============  ===========  ==========================================
Mode        ``test_mode``  ``scan_en``  Operation
==========  =============  ===========  ==========================================
func        0              0            normal operation at 813.8 ps and 4 ns
shift       1              1            every scan flop loads its scan input and
                                        every clock gate is open
capture     1              switches     flops load their functional data and
                                        clock gates follow their own enables
==========  =============  ===========  ==========================================

In functional operation the SoC ties both test pins to 0. In shift ``scan_en``
is held at 1, so the chains shift whatever the functional logic does, and the
tester holds both reset pins high so that nothing resets between shifts. A
capture cycle starts when the tester lowers ``scan_en`` after the last shift
edge, applies the functional inputs and the resets and gives one capture edge
on one clock pin. It then raises ``scan_en`` again before the next shift edge.
Capture times the paths of ``scan_en`` to every scan flop's enable and every
clock gate's test enable. ``scan_en`` may change from the mean clock arrival of
``clk_core`` up to 4 ns after it, the same budget as the scan ports, and it is
timed against ``clk_core`` at the flops of both domains. Its setup at the
``clk_cfg`` flops is bounded by one tester period, and its hold is checked
there too.

``test_mode`` stays at 1 through both test modes. It opens the bypass of each
reset synchronizer (``rst = stage2 | (test_mode & !rst_n)``), so in capture
each reset pin asserts its domain's reset directly and the release still passes
the two stages. The tester drives the reset pins as ordinary timed inputs in
capture, with the same 4 ns budget, so a pattern can assert a reset at a
capture edge. Their paths to the synchronizer stages are checked for recovery
and removal, and their paths through the bypass for setup and hold.

The tester captures one domain at a time. In a capture cycle it pulses one
clock pin and holds the other low from the last shift edge to the next, so the
stopped domain keeps its shifted values. Both clocks pulse together only in
shift, where every flop loads its scan input. A path from a flop of one domain
to the other is therefore captured only from a stopped domain, and it keeps the
functional bound of one core period with no hold check.

At-speed capture is not constrained in this release. A transition test at
1228.8 MHz needs launch and capture pulses from an on-chip clock controller
that the SoC provides and the block does not have. The capture mode here is
the slow stuck-at capture at the tester's 100 MHz. The functional mode
already times every functional path at 813.8 ps, so an at-speed mode would add
only the controller's clocks and the scan enable held across the two pulses.

RTL freeze
----------

The RTL of release 3.0 is frozen at commit ``cbfb52a``: release 2.2's reset
values and the memory self-test. Synthesis with the unit borders kept
(``make unit-cells``) gives 72,427 cells and 13,917 registers, against 69,299
and 13,266 for the RTL of release 2.2 at ``a5f6e16`` by the same run, so the
self-test adds 3,128 cells and 651 registers (4.5%).

=====================================  ===========  ===========
Unit                                   Cells added  Registers
=====================================  ===========  ===========
Capture bank collars (two)             1,227        184
Matrix bank collars (four)             1,531        288
Coefficient collar                     364          70
Controller                             283          61
Register interface                     95           39
Core control, bridge and the rest      -372         9
=====================================  ===========  ===========

The last row is the net change of every other unit, whose synthesis moves by a
few hundred cells when its neighbours change. With the self-test the cells
and macros fill 54.95% of release 3.0's core at the floorplan, where the
requirements start from 54% (`Floorplan and clocking`_); in release 2.2's
core they would fill 55.7%.

The RTL of release 2.0 is frozen at commit ``ae6e949``, the time-shared update
engine. Release 1.1 was frozen at ``61e1ce3``. A later change needs a reason
from a report, a review or a failing test, and gets its own record in
``runs/``. One change followed: ``1c7aac6`` stops ``UPDATE_MAX`` at 65,535
where the last write of a stalled iteration wrapped it to 0, with the engine
unit testbench's stall case as its failing test (``runs/engine-2.0.rst``,
section Change after the freeze).

Verification figures
--------------------

The top-level testbench compares every correction bit for bit with the model.
Its sustained workload run (both bands flowing, capture swapping, the engine
iterating) prints these lines, which the sign-off limits hold:

=====================================  ================================  ======
Line                                   Meaning                           Limit
=====================================  ================================  ======
``FIGURE sample_interval_cycles N``    mean cycles between corrections   <= 20
``FIGURE latency_min_cycles N``        shortest input-to-output latency  64
``FIGURE latency_max_cycles N``        longest input-to-output latency   64
``FIGURE update_max_cycles N``         ``UPDATE_MAX`` at the end         <= 1000
``FIGURE mbist_cycles N``              self-test of all seven, ``D - A``  <= 20000
=====================================  ================================  ======

The bench sees only the ports, so it measures the self-test from the core edge
at which it raises the start's ``reg_req``, which comes before ``A``, to the
core edge of the ``reg_ack`` of the first read that returns ``DONE``, which
comes after ``D``. Its figure is therefore an upper bound of ``D - A``.
Faults are planted in the macros' simulation models, chosen by plusargs
(``tb/README.rst``), since the bench does not reach inside the design.
