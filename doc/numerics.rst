.. ===========================================================================
.. numerics.rst : fixed-point formats and the update arithmetic
.. ===========================================================================

=========================
Aldergrove-RLS numerics
=========================

Every state holds P = sigma M, where M is an 8x8 complex Hermitian matrix of
16-bit entries and sigma is a scalar in a small floating-point format. The
1/lambda scaling of the RLS recursion moves into sigma, so every lane cycle is
one complex multiply-accumulate. This document defines the arithmetic bit
for bit. The reference model (``model/``) implements it, and the RTL must
give identical results.

1 Formats
=========

All integers are two's complement unless marked unsigned. A value in Qa.b has
b fractional bits.

================  ===============  =============================================
Quantity          Format           Note
================  ===============  =============================================
s, x, d, y        Q1.15            samples, regressor, target, prediction
M                 Q1.15            renormalized towards a largest entry in [0.25, 0.5)
W                 Q3.13            weights
m = M x           Q3.13            saturated
k (gain)          Q3.13            saturated
e (error)         Q2.14            saturated
lambda            unsigned Q1.15   valid range 16384 to 32768 (0.5 to 1.0)
threshold         unsigned 16      compared with the SNR estimate
================  ===============  =============================================

A lambda below 16384 is accepted, and its reciprocal saturates and is counted
(section 3). Values above 32768 must not be sent.

A complex value has a 16-bit real part in bits [15:0] and imaginary part in
bits [31:16].

Scalar format F. A scalar is a pair (mant, exp) with mant an unsigned
integer in [2^14, 2^15) and exp a signed 8-bit integer. Its value is
mant x 2^(exp-14). Zero is (0, 0). In configuration data, mant is
written as a 16-bit field and exp as an 8-bit two's-complement field.

Helper operations, with ``>>`` an arithmetic shift (floor) and
``bitlen(v)`` the number of bits of a positive integer:

* ``rnd(v, n)`` = (v + 2^(n-1)) >> n for n >= 1.
* ``sat16(v)`` = v limited to [-32768, 32767].
* ``normF(v, f)`` for an integer v >= 0 that means v x 2^-f: zero if v is 0,
  else with L = bitlen(v), mant = v >> (L-15) if L >= 15 else v << (15-L),
  and exp = L - 1 - f.
* ``fmul(a, b)``: zero if a or b is zero. Else p = a.mant x b.mant,
  L = bitlen(p) (29 or 30), mant = p >> (L-15), exp = a.exp + b.exp + L - 29.
* ``fadd(a, b)`` for a, b >= 0: if one is zero the other. Else let h be the
  operand with the larger exp (a on a tie) and l the other,
  t = l.mant >> (h.exp - l.exp) (0 when the difference is 16 or more),
  u = h.mant + t. If u >= 2^15 the result is (u >> 1, h.exp + 1), else
  (u, h.exp).

Complex products (a, b complex, each part 16 bits):

* a x b: re = ar br - ai bi, im = ar bi + ai br
* conj(a) x b: re = ar br + ai bi, im = ar bi - ai br
* a x conj(b): re = ar br + ai bi, im = ai br - ar bi

Sums are exact (a 36-bit signed accumulator holds every sum below). Each
output is rounded once, so the order of accumulation is free.

2 Reciprocal
============

``recip(a)`` returns an F value and a saturation bit.

* If a is zero or a.exp < -1 (a below 0.5), the result is (2^14, 1), the value
  2.0, with saturation set.
* Otherwise u = a.mant (the value u / 2^14 lies in [1, 2)). The seed index is
  i = (u >> 8) & 63 and the seed is r0 = T[i] with
  T[i] = floor(2^22 / (129 + 2i) + 1/2), an unsigned Q0.15 value.
* One Newton step: w = u x r0 (Q1.29), v = 2^30 - w, r1 = (r0 x v) >> 29.
* The result is normF(r1, 15) with its exp reduced by a.exp.

3 Update
========

The state holds M, sigma, W, lambda, its reciprocal ilam (an F value) and the
threshold. A SAMPLE brings d = s(t), x = [s(t-1); s(t-2)] (x0 to x3 from
s(t-1), x4 to x7 from s(t-2)) and z = [s(t); s(t-1)]. The steps are:

1. Renormalization shift. mx is the largest magnitude of a real or
   imaginary part over all 64 entries of M as read. sh = -1 if mx >= 2^14, sh = 0 if mx = 0, otherwise
   sh = 14 - bitlen(mx), limited to at most 7.
2. m_i = sat16(rnd(sum_j M_ij x x_j, 17)), i, j = 0 to 7.
3. q = sum_j re(conj(x_j) x m_j), an integer with 28 fractional bits.
   qF = normF(max(q, 0), 28).
4. t = fmul(sigma, qF). gamma = fadd(normF(lambda, 15), t).
5. (r, sat_r) = recip(gamma). g = fmul(sigma, r).
6. k_i = g x m_i: with p = g.mant x m_i (each part) and n = 14 - g.exp:
   k = sat16(rnd(p, n)) for n >= 1, sat16(p << -n) for n <= 0. A zero g
   gives k = 0.
7. e_j = sat16(rnd((d_j << 13) - sum_i conj(W_ij) x x_i, 14)), j = 0 to 3,
   each part.
8. W'_ij = sat16(rnd((W_ij << 14) + k_i x conj(e_j), 14)).
9. For the upper entries i <= j of M (see section 4):
   a = (M_ij << 11) - k_i x conj(m_j), n = 11 - sh, and each part of
   M'_ij is rnd(a, n) limited to [-32767, 32767], so that its conjugate is
   also a 16-bit value. For i = j the imaginary part is 0 and the real
   part is at least DIAG_FLOOR = 64. For i > j, M'_ij = conj(M'_ji).
10. sigma' = fmul(sigma, ilam) with its exp reduced by sh. If that exp
    exceeds EXP_MAX = 24, sigma' = (2^15 - 1, 24); if it is below
    EXP_MIN = -24, sigma' = (2^14, -24). Either sets sat_e.
11. y_j = sat16(rnd(sum_i conj(W'_ij) x z_i, 13)), each part.

The below-threshold flag is (snr < threshold), unsigned.

The write-back enable of the update decides whether M', W' and sigma' are
stored. In the base revision (A) it is always 1. In revisions B and C it is
the inverse of the below-threshold flag, so a threshold of 0 never
suppresses a write-back. y always uses W as stored after the write-back
step, so with the write-back suppressed y uses the old W.

The saturation count of the slice increases by one (saturating at 65535) for
each SAMPLE in which sat_r or sat_e is set, whether or not it is written
back, and for each SET_LAMBDA whose reciprocal saturates. In revision C the
result of each such SAMPLE carries the saturation flag.

4 Hermitian storage
===================

M is stored as sixteen 2x2 blocks. Block (I, J), I and J from 0 to 3, holds
rows 2I and 2I+1 and columns 2J and 2J+1 in one 128-bit word:

=========  ==============
Bits       Entry
=========  ==============
31:0       M(2I, 2J)
63:32      M(2I, 2J+1)
95:64      M(2I+1, 2J)
127:96     M(2I+1, 2J+1)
=========  ==============

Blocks of columns 0 and 1 are in ``p_left``, blocks of columns 2 and 3 in
``p_right``, each at address {local state (5 bits), I (2 bits), J bit 0}.
Only the ten blocks with I <= J are computed. Each off-diagonal block is
also written as its conjugate transpose into block (J, I). In a diagonal
block the entries (0,0), (0,1) and (1,1) are computed, (1,0) is the
conjugate of (0,1), and the imaginary parts on the diagonal are 0. Rounding
therefore never breaks the symmetry.

The weight word i (address {local state, i}) holds row i of W, with
W(i, c) in bits [32c+31:32c].

5 Initial and default values
============================

After a core reset and after RESET_MATRIX, M is diag(8192) (0.25 on the
diagonal), sigma is (25600, 8) (the value 400, so P = 100 I) and W is 0.
After a core reset, every state has lambda = 32113 (0.98), ilam = recip of
normF(32113, 15) (the value (16718, 0)), threshold = 0 and the slice's
saturation count is 0. SET_LAMBDA sets lambda and ilam = recip(normF(lambda,
15)); it leaves M, sigma and W unchanged.

6 Bounded forgetting and operating range
========================================

Two bounds keep the stored values finite. Sigma is held at or below
2^(EXP_MAX+1), and every diagonal entry of M is at least DIAG_FLOOR at
write-back. They do not keep a state tracking. With 16-bit M and one scale per
state, the smallest eigenvalue of M comes within the rounding error of the
rank-one update once the eigenvalue spread of P reaches several hundred at
lambda 0.85 or a few thousand at 0.98. A short forgetting window, a high SNR,
a coefficient that is never excited and a silent input each cause such a
spread. Rounding then makes M indefinite, sigma rises to EXP_MAX and
forgetting stops for every entry. From then on the saturation count rises on
nearly every SAMPLE, the prediction error stays 13 to 41 dB above that of
floating-point RLS, and only RESET_MATRIX brings the state back.

The table below gives, for each lambda, the lowest per-part noise at which
each of 16 states stayed within 16 LSB rms and 256 LSB peak of
floating-point RLS over 3,000 SAMPLEs, with an excess prediction error below
0.1 dB. Every state had four rotating coefficients of amplitude 0.25 (plus or
minus 25%), all excited, and floating-point RLS started from P = 100 I and
W = 0 with the same lambda and samples. Its predictions are saturated to the
range of y (each part limited to -1 and 1 - 2^-15) before either figure is
taken. The SNR is that of each real part,
coefficient power over noise power, at amplitude 0.25.

======  =====  ==========  =========
lambda  Value  Noise, min  SNR, max
======  =====  ==========  =========
32440   0.99   0.016       20.9 dB
32113   0.98   0.014       22.0 dB
31785   0.97   0.016       20.9 dB
31130   0.95   0.022       18.1 dB
29491   0.90   0.060        9.4 dB
======  =====  ==========  =========

At lambda 27853 and below, no tested noise from 0.004 to 0.06 holds. At 32768
a state keeps tracking, with an excess error of at most 0.02 dB, but its
predictions are 23 to 30 LSB rms from floating-point RLS. With one
coefficient held at zero, the prediction error of the active coefficients is
23.5 dB above floating-point RLS, against a limit of 3 dB.

Every SAMPLE multiplies P by 1/lambda, also when its regressor is zero. A
state that had tracked for 500 SAMPLEs stayed in range after up to 25 SAMPLEs
of zero or near-zero input (per-part noise 0.002) at lambda 0.95, 150 at 0.98
and 300 at 0.99. Right after a reset or RESET_MATRIX, 25 such SAMPLEs were
harmless at lambda 0.98 and 50 were not always. A state is not updated
between its SAMPLEs, so a SAMPLE should be sent only when the state's
estimate carries signal. After more than 25 silent SAMPLEs in a row,
RESET_MATRIX must be sent before the next SAMPLE with signal. RESET_MATRIX
must also be sent to a state that has lost tracking, which a rising
saturation count shows (in revision C, the flag of the state's results).

A fix needs P in a factorized form within the same storage, for example
P = U D U^H with U unit upper triangular and every entry of D in its own
scalar format. Such an update keeps P definite by construction, but it takes
eight reciprocals per update instead of one and a new slice schedule. This is
an open item of the design.
