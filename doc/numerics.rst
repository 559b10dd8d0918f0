.. ===========================================================================
.. numerics.rst : fixed-point formats and the update arithmetic
.. ===========================================================================

=========================
Aldergrove-RLS numerics
=========================

Every state holds its inverse correlation matrix in factored form,
P = U D U^H, with U unit upper triangular and D diagonal. The update is
Bierman's, so P stays positive definite whatever the rounding, because
every entry of D is positive and U has a unit diagonal. The strict upper
entries of U have 32-bit parts and the weights W 16-bit parts, each under
one exponent per state that follows the values from update to update. Each
entry of D is a scalar of its own. The arithmetic below is defined bit for
bit. The reference model (``model/rls_factored.py`` with
``model/rls_numerics.py``) implements it, and the RTL must give identical
results.

1 Formats
=========

All integers are two's complement unless marked unsigned. A value in Qa.b
has b fractional bits, and ``bitlen(v)`` is the number of bits of a
positive integer. The quantities of a state and of a request are listed
below.

================  =============================  ===================================
Quantity          Format                         Value
================  =============================  ===================================
s, x, d, z, y     Q1.15 parts                    samples, regressor, target,
                                                 prediction
U(i, j), i < j    32-bit parts, exponent es      u x 2^(es-31)
D(j)              format F                       mant x 2^(exp-14)
W(i, c)           16-bit parts, exponent wexp    w x 2^(wexp-15), Q3.13 at wexp = 2
lambda            unsigned Q1.15                 valid range 16384 to 32768
ilam              format F                       recip(normF(lambda, 15))
threshold         unsigned 16                    compared with the SNR estimate
================  =============================  ===================================

A lambda below 16384 is accepted. Its reciprocal then saturates at
SET_LAMBDA and is counted (section 3). Values above 32768 must not be sent.

A complex value has its real part in the low half of its field and its
imaginary part in the high half, 16 bits each unless stated otherwise.

Scalar format F. A scalar is a pair (mant, exp) with mant an unsigned
integer in [2^14, 2^15) and exp a signed 8-bit integer (-128 to 127). Its
value is mant x 2^(exp-14). Zero is (0, 0).

Complex float C. A complex float is a pair of 16-bit parts (re, im) and an
exponent e, with the value (re, im) x 2^(e-14). The larger magnitude of
the two parts lies in [2^14, 2^15), each part lies in [-32767, 32767], and
e is a signed 10-bit integer (-512 to 511). Zero has both parts 0 and no
exponent. Every vector that the update forms (f, D f, the partial gains b,
g, the error e and the gain k) is a vector of complex floats, and each entry
of U is read as one.

The helper operations are the following, with ``>>`` an arithmetic shift
(floor).

* ``rnd(v, n)`` = (v + 2^(n-1)) >> n for n >= 1.
* ``shift(v, a)`` = v << a for a >= 0, else v >> -a.
* ``out(v, a)`` = rnd(v, a) for a >= 1, else v << -a.
* ``normF(v, f)`` for an integer v >= 0 that means v x 2^-f. It is zero if
  v is 0. Otherwise, with L = bitlen(v), mant = v >> (L-15) if L >= 15,
  else v << (15-L), and exp = L - 1 - f.
* ``fmul(a, b)`` is zero if a or b is zero. Otherwise p = a.mant x b.mant,
  L = bitlen(p) (29 or 30), mant = p >> (L-15) and
  exp = a.exp + b.exp + L - 29.
* ``fadd(a, b)`` for a, b >= 0 is the other operand if one is zero.
  Otherwise h is the operand with the larger exp (a on a tie) and l the
  other, t = l.mant >> (h.exp - l.exp) (0 when the difference is 16 or
  more) and u = h.mant + t. The result is (u >> 1, h.exp + 1) if
  u >= 2^15, else (u, h.exp).
* ``cnorm(re, im, lsb)`` turns two integers that mean (re, im) x 2^lsb into
  a complex float. It is zero if both are 0. Otherwise, with
  L = bitlen(max(abs(re), abs(im))), each part is out(v, L - 15) limited to
  [-32767, 32767], and e = L - 1 + lsb.
* ``c_scale(a, c)`` for a scalar a and a complex float c is zero if either
  is zero, else cnorm(a.mant x re, a.mant x im, a.exp + e - 28).
* ``c_add(a, c)`` is the other operand if one is zero. Otherwise
  top = max(e_a, e_c), each part p of each operand gives
  shift(p << 2, e - top), the two operands are added part by part, and the
  result is cnorm of the sums with lsb = top - 16.
* ``energy(c)`` = normF(re^2 + im^2, 28 - 2e), zero for a zero c.

The complex products of two values a and b are the following.

* a x b: re = ar br - ai bi, im = ar bi + ai br
* conj(a) x b: re = ar br + ai bi, im = ar bi - ai br
* a x conj(b): re = ar br + ai bi, im = ai br - ar bi

A lane pass sums an addend and up to eight complex products in a 36-bit
signed accumulator, at an lsb that the pass sets. The addend is shifted by
its own amount, and each product is formed exactly, negated where stated
and shifted by its own amount, with shift() in both cases. In the U' and W'
passes every part of every shifted term is limited to
[-(2^34 - 1), 2^34 - 1] before the sum. A fixed-point result is
``round(v, n, low, high)``, which is rnd(v, n) limited to [low, high] for
each part. A floating result is cnorm of the sums at the pass's lsb. Each
term is aligned on its own before the sum, so the order of accumulation is
free.

2 Reciprocal
============

``recip(a)`` returns an F value and a saturation bit.

* If a is zero or a.exp < -1 (a below 0.5), the result is (2^14, 1), the
  value 2.0, with saturation set.
* Otherwise u = a.mant (the value u / 2^14 lies in [1, 2)). The seed index
  is i = (u >> 8) & 63 and the seed is r0 = T[i] with
  T[i] = floor(2^22 / (129 + 2i) + 1/2), an unsigned Q0.15 value.
* One Newton step follows: w = u x r0 (Q1.29), v = 2^30 - w and
  r1 = (r0 x v) >> 29.
* The result is normF(r1, 15) with its exp reduced by a.exp.

3 Update
========

The state holds U, D, es, ul, W, wl and wexp, with lambda, ilam and the
threshold. ul is the bit length of the largest magnitude of a stored part
of U, and wl that of W. A SAMPLE brings d = s(t), x = [s(t-1); s(t-2)]
(x0 to x3 from s(t-1), x4 to x7 from s(t-2)) and z = [s(t); s(t-1)]. The
steps below run in this order, with i, j = 0 to 7 and c = 0 to 3. u(i, j)
denotes the entry of U read as a complex float, and e(v) the exponent of a
complex float v.

1. Read U. u(i, j) = cnorm(U(i, j).re, U(i, j).im, es - 31) for j > i.
   eu = es - 16 + max(ul - 15, 0) bounds every part, abs(u) < 2^eu.
2. f = U^H x. The pass lsb is
   lf = max(min(eu - 30, -15), -34, max(eu + 1, 0) - 31). For each j the
   addend is x(j) shifted by -15 - lf, the products are conj(u(i, j)) x x(i)
   for i < j, each shifted by e(u(i, j)) - 29 - lf, and f(j) is the
   floating result at lf.
3. alpha(0) = normF(lambda, 15) and
   alpha(j+1) = fadd(alpha(j), fmul(D(j), energy(f(j)))).
4. inv(j) = recip(alpha(j+1)) for j = 0 to 7. sat_r is set when any of the
   eight saturates.
5. d'. held = fmul(fmul(D(j), alpha(j)), inv(j)) and forgot = fmul(held,
   ilam). If forgot.exp > D_EXP_MAX, d'(j) = held, or (2^15 - 1, D_EXP_MAX)
   if held.exp > D_EXP_MAX too. If forgot is not zero and
   forgot.exp < D_EXP_MIN, d'(j) = (2^14, D_EXP_MIN) and sat_e is set.
   Otherwise d'(j) = forgot.
6. Partial gains. v(j) = c_scale(D(j), f(j)). Along each row i, b starts at
   v(i). For j = i+1 to 7 in order, the tap t(i, j) is b as it stands, and
   then b = c_add(b, p), where p is the product u(i, j) x v(j) as a floating
   result with lsb e(u(i, j)) + e(v(j)) - 28, skipped when either is zero.
   b(i) is the value of b after column 7.
7. g(j) = c_scale(inv(j-1), conj(f(j))) for j = 1 to 7.
8. es'. es' = es + ul - 24 if ul > 0, else es. With q the largest of
   e(t(i, j)) + e(g(j)) over the nonzero pairs, es' is raised to q + 4 when
   that is larger. es' is then limited to [ES_MIN, ES_MAX], and sat_e is
   set when it was out of that range.
9. U'. The pass lsb is lu = es' - 34. The addend is U(i, j) shifted by
   es - 31 - lu, and the product is t(i, j) x g(j), negated and shifted by
   e(t(i, j)) + e(g(j)) - 28 - lu. U'(i, j) = round(sum, 3, -(2^31 - 1),
   2^31 - 1). sat_e is set when a term or a part was limited. ul' is taken
   from the stored parts of U'.
10. e = d - W^H x. The pass lsb is le = wexp - 30. The addend is d(c)
    shifted by 15 - wexp, the products are conj(W(i, c)) x x(i), negated
    and not shifted, and e(c) is the floating result at le.
11. k(i) = c_scale(inv(7), b(i)).
12. wexp'. The bound of W is tw = wl + wexp - 15 if wl > 0. When some k(i)
    and some e(c) are not zero, the bound of the increment is
    max e(k) + max e(e) + 3, and tw is the larger of the two. wexp' =
    max(W_EXP_MIN, tw + 1), or W_EXP_MIN when neither bound exists. A
    wexp' above W_EXP_MAX is limited to it and sets sat_e.
13. W'. The pass lsb is lw = wexp' - 18. The addend is W(i, c) shifted by
    wexp - 15 - lw, and the product is k(i) x conj(e(c)), shifted by
    e(k(i)) + e(e(c)) - 28 - lw. W'(i, c) = round(sum, 3, -32768, 32767).
    sat_e is set when a term or a part was limited. wl' is taken from the
    stored parts of W'.
14. Write-back. With the write-back enabled, U', d', es', ul', W', wl' and
    wexp' are stored. Otherwise the state is kept.
15. y(c) = round(sum of conj(W(i, c)) x z(i), 15 - wexp, -32768, 32767),
    with W and wexp as stored after step 14.

In steps 9 and 13 a term whose lsb lies below that of the pass is aligned
by a right shift (floor), and the sum is then rounded by exactly three
bits, because es' and wexp' are set before the pass.

The sources of sat_e are listed below. The hold of d' at D_EXP_MAX in
step 5 is not one of them, because it is reached in every long silence.

============================  ======
Source                        Step
============================  ======
d' at D_EXP_MIN               5
es' out of range              8
a term or a part of U'        9
wexp' above W_EXP_MAX         12
a term or a part of W'        13
============================  ======

The below-threshold flag is (snr < threshold), unsigned.

The write-back enable of the update decides whether the state is stored.
In the base revision (A) it is always 1. In revisions B and C it is the
inverse of the below-threshold flag, so a threshold of 0 never suppresses
a write-back. y always uses W and wexp as stored after the write-back
step, so with the write-back suppressed y uses the old W.

The saturation count of the slice increases by one (saturating at 65535)
for each SAMPLE in which sat_r or sat_e is set, whether or not it is
written back, and for each SET_LAMBDA whose reciprocal saturates. In
revision C the result of each such SAMPLE carries the saturation flag.

4 Storage
=========

U and D are stored in the two P SRAMs, sixteen 128-bit words a state.
Block (I, J), I and J from 0 to 3, covers rows 2I and 2I+1 and columns 2J
and 2J+1, and its word has four 32-bit slots.

=========  ===========
Bits       Slot (a, b)
=========  ===========
31:0       (0, 0)
63:32      (0, 1)
95:64      (1, 0)
127:96     (1, 1)
=========  ===========

Each 32-bit part of U is split into a high half (bits 31:16) and a low half
(bits 15:0). An upper block (I < J) holds the high halves, slot (a, b)
holding U(2I+a, 2J+b). Its mirror block (J, I) holds the low halves, slot
(a, b) holding U(2I+b, 2J+a). A diagonal block (I, I) holds D(2I) in slot
(0, 0) and D(2I+1) in slot (1, 1), each with the mantissa in bits 15:0 of
the slot, the exponent in bits 23:16 and zero above. Its slot (0, 1) holds
the high halves of U(2I, 2I+1) and its slot (1, 0) the low halves. Every
slot keeps the real part in its low 16 bits.

Blocks of columns 0 and 1 are in ``p_left``, blocks of columns 2 and 3 in
``p_right``, each at address {local state (5 bits), I (2 bits), J bit 0}.
An update writes all sixteen words, each whole.

The weight word i (address {local state, i}) holds row i of W, with
W(i, c) in bits [32c+31:32c]. es, ul, wexp and wl are kept in the state's
configuration word with lambda, ilam and the threshold (Aldergrove-RLS
interface, section 4).

5 Initial values and bounds
===========================

After a core reset and after RESET_MATRIX, U and W are 0, every D(j) is
(25600, 6) (the value 100, so P = 100 I), es = 8, ul = 0, wexp = -4 and
wl = 0. Each diagonal P word is then 0x00066400_00000000_00000000_00066400
and every other P word and every weight word is 0. After a core reset,
every state also has lambda = 32113 (0.98), ilam = (16718, 0), the
reciprocal of normF(32113, 15), and threshold = 0, and the slice's
saturation count is 0. SET_LAMBDA sets lambda and ilam and leaves U, D, W
and their exponents unchanged.

The bounds of the state are listed below.

=========  =====  ==========================================
Name       Value  Meaning
=========  =====  ==========================================
D_EXP_MAX  40     largest exponent of D, so D below 2^41
D_EXP_MIN  -24    smallest exponent of D, so D at least 2^-24
ES_MIN     -128   smallest es
ES_MAX     32     largest es, so U below 2^32
W_EXP_MIN  -4     smallest wexp, with W below 2^-4
W_EXP_MAX  14     largest wexp, so W below 2^14
=========  =====  ==========================================

ul is at most 31, because the parts of U' are limited to 2^31 - 1, and wl
is at most 16, so each fits 5 bits. wexp fits a 5-bit signed field and es
an 8-bit one. The exponents of alpha and of the energies must fit the 8
bits of format F, and that of every complex float its 10 bits. The model
stops with an error when one does not. No run of the model tests or of the
study has done so.

No lane sum leaves the 36-bit accumulator, for the following reasons.

* In the U' and W' passes each of the two terms is limited to 2^34 - 1,
  so every sum is below 2^35.
* In the y pass each of the eight products is at most 2^31 in each part,
  so the sum is at most 2^34.
* In the e pass the products sum to at most 2^34 in magnitude. The addend
  is at least -2^(30 - wexp) and below 2^(30 - wexp), at most 2^34 for
  wexp >= -4, so the sum lies in [-2^35, 2^35).
* In the f pass the lsb lf is at most that of x, so x adds exactly, and at
  least max(eu + 1, 0) - 31. The sum of x(j) and seven products, each part
  below 2^(eu+1), then stays below 2^35 at that lsb.

The model stops with an error when a lane sum reaches 2^35 in magnitude.
No run of the model tests or of the study has done so, the test of extreme
input included (full-scale constants, full-scale and 3 LSB random samples
and silences, 1,000 samples at lambda 16384 and 32768).

6 Operating range
=================

A state is in range when its predictions stay within 16 LSB rms and 256
LSB peak of floating-point RLS, with an excess prediction error of at most
0.1 dB. With one coefficient held at zero, the excess error of the other
coefficients must be at most 3 dB. Floating-point RLS starts from
P = 100 I and W = 0 with the same lambda and samples. Its predictions are
saturated to the range of y (each part limited to -1 and 1 - 2^-15) before
either figure is taken. The figures are taken over a window after the
start, which each case sets.

Each case of the study runs one state with four rotating coefficients of
amplitude A, each drawn within plus or minus 25% of A, plus complex
Gaussian noise in each part. All 70 cases met the limits on all 16 seeds,
with no saturated update, in one run of the command below, which reported
0 of 1,120 runs missed.

.. code-block:: sh

   python3 model/factored_study.py --forms factored --seeds 16 --jobs 8

The operating range that these runs cover is the following.

* lambda 16384 to 32700 over runs of up to 20,000 SAMPLEs, and lambda up
  to 32768 over the first 900 SAMPLEs after a reset or RESET_MATRIX
* per-part noise of 0.012 or more and A of 0.25 to 0.5, with every
  coefficient excited, or with one coefficient held at zero
* at lambda 16384 to 32700, a silence of any length, with no RESET_MATRIX
  before the signal returns

The cases that set these bounds are listed below with their worst figures
over the 16 seeds. Over all cases the worst figures are 15.2 LSB rms, 106
LSB peak and 0.010 dB.

================  ======  ====  =====  ================  =======  ==========  =======  ====  ======
Case              lambda  A     Noise  Silence           Samples  Measured    rms LSB  Peak  Excess
                                                                                             dB
================  ======  ====  =====  ================  =======  ==========  =======  ====  ======
g_16384_a50_n012  16384   0.5   0.012  none              900      from 200    11.9     106   0.002
g_32768_a25_n040  32768   0.25  0.040  none              900      from 200    8.8      39    0.010
g_32768_a50_n040  32768   0.5   0.040  none              900      from 200    13.8     57    0.008
h_32700_a50       32700   0.5   0.012  none              20,000   last 2,000  15.2     55    0.003
d_silent_16384    16384   0.5   0.012  none              400      from 200    8.6      83    0.003
d_silent          32113   0.25  0.020  none              3,000    from 1,500  2.0      8     0.001
d_silent_32700    32700   0.5   0.012  none              3,000    from 1,500  13.2     44    0.002
c_zero3000        32113   0.25  0.040  3,000 from reset  3,250    last 150    2.3      11    0.000
c_gap300_16384    16384   0.25  0.040  300 after 200     1,000    last 100    7.6      54    0.001
h_gap20000_32700  32700   0.25  0.040  20,000 after 500  20,950   last 150    5.3      21    0.005
================  ======  ====  =====  ================  =======  ==========  =======  ====  ======

In the d_silent cases coefficient 3 is always zero, and the figures cover
the other three. The silences of the study run from reset (300, 1,000 and
3,000 zero samples at lambda 32113) and after signal (300 at lambda 16384,
500 at 19661, 1,000 at 24576, 3,000 at 32113 and 20,000 at 32700). Each is
long enough for every entry of D to reach D_EXP_MAX. From then on a zero
sample leaves U, W and their exponents unchanged and keeps D between
lambda x 2^41 and 2^41, so a longer silence ends in an equivalent state.

Two limits are known, and the command below measures both.

.. code-block:: sh

   python3 model/factored_study.py --forms factored --limits --seeds 8 --jobs 8

It reported 40 of 56 runs missed, with the figures below over 8 seeds, all
at noise 0.012.

===========  ======  ====  =======  ==========  ====  =======  ====  ======
Case         lambda  A     Samples  Measured    Met   rms LSB  Peak  Excess
                                                                     dB
===========  ======  ====  =======  ==========  ====  =======  ====  ======
x_16384_a75  16384   0.75  900      from 200    4/8   18.4     162   0.003
x_16384_a90  16384   0.9   900      from 200    1/8   20.9     178   0.005
x_32768_a75  32768   0.75  900      from 200    3/8   17.7     76    0.007
x_32768_a90  32768   0.9   900      from 200    2/8   36.1     137   0.030
x_32735_a50  32735   0.5   8,000    last 2,000  3/8   20.4     76    0.005
x_32768_a25  32768   0.25  8,000    last 2,000  3/8   21.0     74    0.009
x_32768_a50  32768   0.5   8,000    last 2,000  0/8   37.0     125   0.036
===========  ======  ====  =======  ==========  ====  =======  ====  ======

Coefficients of 0.75 to 0.9 of full scale miss at lambda 16384 and 32768,
while lambda 24576 and 32113 meet the limits there on every seed (Model
run: forms of P for tracking, section 5). At lambda 32768 the 16-bit parts
of W set this limit. Above lambda 32700 the deviation grows with the length
of the run, and the range holds there only over the first 900 SAMPLEs after
a reset or RESET_MATRIX. The excess error stays below 0.04 dB in every run
of both limits.
