.. ===========================================================================
.. model_factored_update.rst : forms of P held in 16 bits, tracking study
.. ===========================================================================

=============================================
Model run: forms of P for tracking
=============================================

1 Result
========

The update arithmetic of the RTL (Aldergrove-RLS numerics, section 3) stops
tracking at short forgetting windows, at high SNR and after a silence, because
M is held in 16 bits with one scale per state. This study holds the state of
floating-point RLS in 16 bits in several forms after every update, and runs a
bit-exact factored update (``model/rls_factored.py``) that keeps P as
U D U^H in the same storage. The factored update meets the limits in every
run of the command below, 976 of 976 (61 cases, 16 seeds each), with no
saturated update, at commit d290445::

    python3 model/factored_study.py --forms factored --seeds 16 --jobs 14

When this study ran, neither the RTL nor its reference model had been
changed. The factored update has since become both the reference model's
update and the slice's (numerics section 3).

2 Cases
=======

Each case runs one state on rotating coefficients of amplitude A (each
coefficient drawn within plus or minus 25% of A) with complex Gaussian noise
per part, against floating-point RLS that starts from P = 100 I and W = 0
with the same lambda and samples. The limits are 16 LSB rms, 256 LSB peak
and 0.1 dB of excess error, and 3 dB of excess error on the active
coefficients in case d. The prediction is compared with floating-point RLS
limited to the full scale of the 16-bit output, and the excess error with
floating-point RLS as it is. The named cases are listed below.

=================  ======  ====  =====  =======  =========  =================================
Case               lambda  A     Noise  Samples  Measured   Note
=================  ======  ====  =====  =======  =========  =================================
a_16384_n030       16384   0.25  0.030  120      from 60
a_16384_n054       16384   0.25  0.054  120      from 60
a_16384_n060       16384   0.25  0.060  120      from 60
a_27853_n040       27853   0.25  0.040  120      from 60
a_24576_n040       24576   0.25  0.040  1000     from 200
b_snr31_n012       32113   0.50  0.012  900      from 200   31 dB SNR
b_fading_n012      32113   0.50  0.012  900      from 200   fading, period 300
b_32768_n012       32768   0.25  0.012  900      from 200
c_zero300          32113   0.25  0.040  550      last 150   300 zero samples first
c_zero1000         32113   0.25  0.040  1250     last 150   1000 zero samples first
c_zero3000         32113   0.25  0.040  3250     last 150   3000 zero samples first
c_quiet300_n002    32113   0.25  0.040  550      last 150   300 samples of noise 0.002 first
c_spell300_n002    32113   0.25  0.040  1100     last 150   noise 0.002 for samples 500 to 799
d_silent           32113   0.25  0.020  3000     from 1500  coefficient 3 always zero
e_24576_n004       24576   0.25  0.004  600      from 200
e_19661_n004       19661   0.25  0.004  300      from 100
e_16385_n004       16385   0.25  0.004  300      from 100
e_16385_n010       16385   0.25  0.010  300      from 100
e_switch_n010      32113   0.25  0.010  700      from 500   SET_LAMBDA 16385 at sample 400
=================  ======  ====  =====  =======  =========  =================================

The grid cases, named g_<lambda>_a<A>_n<noise>, cover lambda 16384, 19661,
24576, 27853, 31130, 32113 and 32768, A of 0.25 and 0.5 and noise of 0.012,
0.02 and 0.04, each with 900 samples measured from sample 200. In the fading
case each coefficient's amplitude follows the magnitude of a cosine of
period 300 samples from its own phase, so it passes through deep fades.

After 3000 zero samples P reaches about 1e28. The conventional form of
floating-point RLS then loses positive definiteness in double precision and
departs from itself by 461 LSB, so that case takes floating-point RLS in the
UD-factored form (Bierman's update) in double precision as its reference,
which is the same recursion in exact arithmetic. On seed 0 of that case it
agreed with the conventional recursion computed in 60-digit arithmetic
(mpmath) within 1e-11 LSB, and on the 1000-zero case with the conventional
form in double precision within 0.001 LSB.

3 Forms held in 16 bits
=======================

In these forms the arithmetic stays in double precision and only the state is
held after each update: P in the form named, each entry of W in Q3.13, and y
in Q1.15. ``direct`` holds P with 16-bit parts and one exponent, ``cholesky``
holds the triangular factor of P that way, ``ud`` holds the unit triangular U
that way and each entry of D with a 15-bit mantissa, and ``ud-w`` is ``ud``
with W in double precision. The table gives the runs that met the limits and
the worst figures over 8 seeds, from one run of ``python3
model/factored_study.py --jobs 12`` at commit d85f023, whose case list then
held the first ten cases of section 2 with held forms. The cases of the
silent coefficient and of 1000 or more zero samples are not run in these
forms, because floating-point P grows beyond 1e20 there.

========  ============  ====  =======  ======  =========
Form      Case          Met   rms LSB  Peak    Excess dB
========  ============  ====  =======  ======  =========
direct    a_16384_n030  0/8   22102.6  47539   18.571
direct    a_16384_n054  0/8   294.5    1740    0.042
direct    a_16384_n060  0/8   275.1    2497    0.017
direct    c_zero300     1/8   655.1    4579    0.614
cholesky  a_16384_n030  8/8   5.4      38      0.000
cholesky  b_snr31_n012  8/8   7.3      28      0.002
cholesky  c_zero300     5/8   209.2    1653    0.070
ud        a_16384_n030  8/8   3.8      20      0.003
ud        a_16384_n054  8/8   3.9      22      0.001
ud        b_snr31_n012  8/8   7.2      33      0.001
ud        b_32768_n012  8/8   11.7     49      0.005
ud        c_zero300     5/8   209.0    1659    0.070
ud-w      c_zero300     8/8   0.4      2       0.000
========  ============  ====  =======  ======  =========

Every other pair of form and case met the limits on all 8 seeds. A 16-bit P
with one exponent cannot hold the spread of P at lambda 16384, and a factor
of P in 16 bits can. In case c every form misses on
seeds 3, 5 and 7 until W is taken out of Q3.13: right after the silence the
weights of floating-point RLS reach 4.57, 8.51 and 6.40 (update 308), and
14.27 after 1000 zero samples, against the Q3.13 limit of 4. The saturated
weights of those few updates are then forgotten only at the rate lambda. At
lambda 16384 they reach 3.96, just inside the limit.

4 Factored update
=================

``model/rls_factored.py`` holds P = U D U^H, with U unit upper triangular
and D diagonal. The strict upper entries of U are held as 32-bit parts under
one storage exponent es per state, the high halves in the upper blocks of the
two P SRAMs and the low halves in their lower blocks, which the Hermitian
form no longer needs. Each entry of D is a scalar in format F, held in the
diagonal slots. W keeps its 16-bit parts under an exponent of its own per
state. Beside es and the W exponent, the state keeps the bit lengths of the
largest stored parts of U and of W. P stays positive definite whatever the
rounding, because D is positive and U is unit triangular.

The update is Bierman's. f = U^H x, alpha_0 = lambda and alpha_(j+1) =
alpha_j + d_j |f_j|^2, eight reciprocals of alpha_1 to alpha_8, d' = d
alpha_j / (alpha_(j+1) lambda), and along each row i of U the unnormalized
partial gain b_i starts at d_i f_i and adds u_ij d_j f_j column by column.
U' takes u_ij - b_i conj(f_j) / alpha_j, with b_i as it stood before column
j, and the gain is k = b / alpha_8. Every vector that the update forms (f,
d f, the partial gains, the error e) is a complex float with 16-bit parts and
one exponent per entry, normalized at the lane's output, and each entry of U
is read as such a float. The partial gains are summed by a floating adder,
whose step needs no multiplier, so the lanes form the products u_ij d_j f_j
apart from the chain.

The exponents follow the values of the update itself. The storage exponent of
U' puts the largest stored part at bit 24 and is raised before the write-back
pass when the bound on the products needs it. The exponent of W' is the least
that holds the bound on the largest part of W plus that of the largest
product k conj(e). Every write-back pass therefore rounds by exactly its
three guard bits. A right shift of the product (floor) aligns it to the
accumulator, the addend and the product are each limited to 2^34, and every
lane sum fits the 36-bit accumulator, which the model checks on every sum.
D is held at 2^41 at most by holding its forgetting, and at 2^-24 at least.

The rules were found by changing one at a time in scratch copies of the
module, on the cases that the previous form missed.

==========================  ===================================================
Rule                        Effect on the cases that missed
==========================  ===================================================
Floating partial gains      near-silence met on every seed (was 4 of 8)
D held at 2^41, was 2^17    lambda 16385 to 19661 with noise 0.004 to 0.01 met
                            (up to 178 LSB rms before); floating-point D
                            there legitimately exceeds 2^17
W exponent from the bound   lambda 32768 with A 0.5 met (27.2 LSB rms before)
U read entry by entry       lambda 16384 with A 0.5 met on every seed (one of
                            16 at 19.7 LSB rms before)
==========================  ===================================================

Rounding the scalar format instead of truncating it, an exact reciprocal and
32-bit U operands changed no verdict. Rounding the aligned product of a
write-back pass before the sum, instead of the floor, made lambda 32768 miss
by up to 87.7 LSB rms with A 0.5, because the floor followed by the
rounding of the sum is already the exactly rounded sum, and a second
rounding biases W at a window that never forgets.

The accuracy, silent-coefficient and tracking cases of the model tests
(model/tests/test_model.py), run through a scratch adapter that replaces
the update with this module's, all met their limits, the four tracking
cases and the silent coefficient among them, which fail today as strict
expected failures. The 100,000-update run was cut to 20,000 updates there. The worst figures over 16 seeds are
listed below.

=================  =====  =======  =====  =========  =========
Case               Met    rms LSB  Peak   Excess dB  Saturated
=================  =====  =======  =====  =========  =========
a_16384_n030       16/16      7.2     53      0.003          0
a_16384_n054       16/16      7.7     46      0.000          0
a_16384_n060       16/16      8.4     53      0.002          0
a_24576_n040       16/16      2.9     17     -0.001          0
a_27853_n040       16/16      1.5      6     -0.000          0
b_32768_n012       16/16      6.4     26      0.009          0
b_fading_n012      16/16      2.7     11     -0.001          0
b_snr31_n012       16/16      4.2     15      0.001          0
c_quiet300_n002    16/16      2.4      9     -0.000          0
c_spell300_n002    16/16      2.5      9     -0.000          0
c_zero1000         16/16      2.4     11     -0.000          0
c_zero300          16/16      2.3      9     -0.000          0
c_zero3000         16/16      2.3     11     -0.000          0
d_silent           16/16      2.0      8      0.001          0
e_16385_n004       16/16      5.8     41      0.008          0
e_16385_n010       16/16      6.0     36      0.002          0
e_19661_n004       16/16      4.2     27      0.005          0
e_24576_n004       16/16      2.2     13      0.002          0
e_switch_n010      16/16      6.3     49      0.004          0
g_16384_a25_n012   16/16      6.6     58      0.001          0
g_16384_a25_n020   16/16      6.9     87      0.001          0
g_16384_a25_n040   16/16      7.5     65     -0.000          0
g_16384_a50_n012   16/16     11.9    106      0.002          0
g_16384_a50_n020   16/16     12.1     87      0.002          0
g_16384_a50_n040   16/16     13.6    104      0.001          0
g_19661_a25_n012   16/16      4.2     30      0.000          0
g_19661_a25_n020   16/16      4.8     39     -0.000          0
g_19661_a25_n040   16/16      5.0     33     -0.000          0
g_19661_a50_n012   16/16      8.0     72      0.001          0
g_19661_a50_n020   16/16      8.5     64     -0.000          0
g_19661_a50_n040   16/16      9.2     85     -0.000          0
g_24576_a25_n012   16/16      2.2     14     -0.001          0
g_24576_a25_n020   16/16      2.5     16     -0.001          0
g_24576_a25_n040   16/16      2.8     17     -0.001          0
g_24576_a50_n012   16/16      4.0     31     -0.000          0
g_24576_a50_n020   16/16      4.6     28     -0.001          0
g_24576_a50_n040   16/16      5.1     36     -0.001          0
g_27853_a25_n012   16/16      1.4      7     -0.000          0
g_27853_a25_n020   16/16      1.4      8     -0.001          0
g_27853_a25_n040   16/16      1.5     10     -0.001          0
g_27853_a50_n012   16/16      2.6     14     -0.000          0
g_27853_a50_n020   16/16      2.5     17     -0.000          0
g_27853_a50_n040   16/16      2.7     13     -0.001          0
g_31130_a25_n012   16/16      1.2      5     -0.000          0
g_31130_a25_n020   16/16      1.3      5     -0.001          0
g_31130_a25_n040   16/16      1.6      9     -0.001          0
g_31130_a50_n012   16/16      2.3      9     -0.001          0
g_31130_a50_n020   16/16      2.4     10     -0.000          0
g_31130_a50_n040   16/16      2.7     11     -0.001          0
g_32113_a25_n012   16/16      2.0      8      0.001          0
g_32113_a25_n020   16/16      2.2      8      0.001          0
g_32113_a25_n040   16/16      2.7     11      0.000          0
g_32113_a50_n012   16/16      4.2     15      0.001          0
g_32113_a50_n020   16/16      3.8     17      0.001          0
g_32113_a50_n040   16/16      4.3     18      0.000          0
g_32768_a25_n012   16/16      6.4     26      0.009          0
g_32768_a25_n020   16/16      7.1     28      0.010          0
g_32768_a25_n040   16/16      8.8     39      0.010          0
g_32768_a50_n012   16/16     13.7     55      0.007          0
g_32768_a50_n020   16/16     13.7     55      0.007          0
g_32768_a50_n040   16/16     13.8     57      0.008          0
=================  =====  =======  =====  =========  =========

5 Open
======

* Full-scale coefficients. With A of 0.75 and 0.9 (8 seeds, noise 0.012),
  lambda 16384 met on 4 and 1 seeds (up to 20.9 LSB rms) and lambda 32768
  on 3 and 2 (up to 36.1). Lambda 24576 and 32113 met on every seed. With
  the arithmetic in double precision and only U, D and W held in their
  16-bit storage, lambda 32768 with A 0.9 still reaches 18.8 LSB rms, and
  with W in double precision 3.4, so W's 16-bit parts set that limit. At
  lambda 16384 with A 0.9 the held form reaches 27.0 LSB rms also with W in
  double precision. These runs were made by scratch scripts and are not in
  the study's case list.
* A probe of 28 states with 2000 samples of extreme input (full-scale
  constants, rank-one and full-scale random samples, at lambda 16384 to
  32768) found no lane sum beyond 36 bits once the addend and product were
  limited. Up to 2791 updates of a state saturated there, and floating-point
  RLS in double precision overflowed in 5 of the 28 states, so recovery
  from such input was not judged.
* The fading of the study is its own model of fading, not that of the top
  testbench's tracking runs, which were not run on this arithmetic.
* The long runs above lambda 32700 and the full-scale coefficients stay
  outside the operating range of numerics section 6. Section 6 below gives
  a storage split that met them in held form.

6 Probe: U in 16 bits, W in 30 bits
===================================

The factored update keeps U in 32-bit parts, the low halves in the half of
the P SRAMs that the Hermitian form no longer needs. The held form ``ud``
keeps U in 16-bit parts under one exponent and met every core case except
where W's 16-bit parts limit it. With U in 16-bit parts, the low half is
free for 14 more bits of each of W's 64 parts (28 entries x 32 bits = 896
bits = 64 x 14). The held form ``ud-w30`` holds U as ``ud`` does, each part
of W in 30 bits under one exponent, and predicts with W rounded to 16-bit
parts. Two runs were made at the commit that adds the form::

    python3 model/factored_study.py --forms ud-w30 --limits --seeds 4 --jobs 6
    python3 model/factored_study.py --forms ud,ud-w30 --seeds 2 --jobs 6

The first reported 0 of 28 runs missed: every limit case of section 5 met on
4 seeds, the worst being 10.6 LSB rms and 131 LSB peak (A 0.9 and 0.75 at
lambda 16384) and 0.8 LSB rms over the last 2,000 of 8,000 SAMPLEs at
lambda 32768 with A 0.5, where the factored update reaches 37.0. The second
reported 3 of 232 runs missed, all three in form ``ud`` (g_16384_a25_n040
783 LSB peak, g_32768_a50_n020 and g_32768_a50_n040 at 16.5 and 18.0 LSB
rms); ``ud-w30`` met all 116 of its runs of the held cases (the core and
grid cases without the long silences, the silent coefficient and the long
runs, which held forms skip).

A held form keeps the arithmetic in double precision, so this shows only
that the storage can hold a state that tracks over the whole range. The
bit-exact factored update, its frame table and the RTL were not changed to
this split; the U' and W' passes, the storage words and the lane operands
would all change with it.

7 Bit-exact probes of the storage widths
========================================

The bit-exact factored update was then run with U and W at other widths,
to size the split of section 6 before it is built. The runs used scratch
copies of ``model/rls_factored.py`` and ``model/rls_numerics.py`` at commit
bba99bc, outside the tree, with the widths as parameters. U held in B-bit
parts under es puts its largest part at bit B - 2 after each update, and W
in 16 + X bits keeps its rounded high 16 bits for the e and y passes, as a
split across the weights SRAM and the P SRAMs would. Each run is two seeds
of three cases of the study (``factored_study.run``), with the figures of
the worse seed in LSB rms.

============================  ================  ===========  ===========
Storage and arithmetic        g_16384_a50_n012  x_16384_a75  x_32768_a50
============================  ================  ===========  ===========
U 32, W 16 (the tree)         11.9 (16 seeds)   18.4         37.0
U 16, W 24                    23.8 missed       36.6         14.0
U 18, W 24                    12.1              19.2         13.4
U 20, W 24                    11.8              17.8         13.4
U 24, W 24                    11.0              17.5         13.5
U 24, W 30                    11.4              17.4         13.4
U 16, W 30                    23.9 missed       37.6         14.0
U 24, W 24, rounded scalars   11.1              16.6         8.4
U 20, W 24, rounded scalars   11.0              17.6         8.4
============================  ================  ===========  ===========

The figures of the tree's row come from section 5 (8 or 16 seeds). The
rounded scalars round fmul, fadd and the reciprocal's Newton step to
nearest instead of truncating them.

The findings are the following.

* U in 16-bit parts misses inside the operating range at lambda 16384
  (peaks of 269 to 330 LSB), because the bit-exact update keeps one bit of
  headroom below the largest part and the U' bound of step 8 often sets es'
  higher still. The held form of section 6 normalizes U fully after each
  update and does not show this. U needs 18 bits or more.
* W in 24-bit parts takes the long run at lambda 32768 from 37.0 to 13.4
  LSB rms, and 30 bits give nothing more.
* No storage width mends A 0.75 at lambda 16384 in the bit-exact update.
  The figure stays at 16.6 to 19.2 LSB rms against the held form's 9.7, so
  the 16-bit mantissas of the update's own vectors set it there.
* Truncation in fmul, fadd and the reciprocal biases D downward by about
  2^-14 of its value a SAMPLE. At lambda 32768 nothing forgets the bias,
  and rounding these steps takes the long run from 13.4 to 8.4 LSB rms.

A split that the P SRAMs can hold beside D is U in 20-bit parts (4 low bits
a part, 28 bytes) with W in 24-bit parts (8 low bits a part, 64 bytes), in
the 112 bytes of the six lower blocks and the free slot of each diagonal
block. It would meet the long runs at lambda 32768 and leave the full-scale
amplitudes at lambda 16384 outside the range. It was not built.
