.. ===========================================================================
.. model_factored_update.rst : forms of P held in 16 bits, tracking study
.. ===========================================================================

=============================================
Model run: forms of P for tracking (open)
=============================================

1 Result
========

The update arithmetic of the RTL (Aldergrove-RLS numerics, section 3) stops
tracking at short forgetting windows, at high SNR and after a silence, because
M is held in 16 bits with one scale per state. This study holds the state of
floating-point RLS in 16 bits in several forms after every update, and runs a
first bit-exact version of a factored update (``model/rls_factored.py``). Its
figures come from one run of the command below, 8 seeds per case, 12 worker
processes, at the commit that last changes this record::

    python3 model/factored_study.py --jobs 12

The factored update meets the limits in 92 of 96 runs of 8 seeds. It misses
4 of the 8 runs with 300 samples of near-silence (noise 0.002) before the
signal, by up to 43.2 LSB rms, and meets every other case on every seed,
among them 1000 zero samples, lambda 16384 with noise up to 0.06 and fading
coefficients. A second run, ``--forms factored --seeds 16`` at commit
464ee05, before the cases of noise 0.06, fading and near-silence were added,
met 142 of 144 runs, and its two misses are at lambda 16384 with noise
0.054, where floating-point RLS predicts one part beyond full scale (1.10
and 1.17), which the 16-bit prediction cannot carry. Every form misses
those two seeds by the same amount, also with all arithmetic in double
precision. The study also shows that no form of P meets the case of 300 zero
samples while W stays in Q3.13. Neither the arithmetic of the RTL nor its
reference model has been changed, so the listed misses in signoff/pending
still stand.

2 Cases
=======

Each case runs one state on rotating coefficients of amplitude A with
complex Gaussian noise per part, against floating-point RLS that starts from
P = 100 I and W = 0. The limits are 16 LSB rms, 256 LSB peak and 0.1 dB of
excess error, and 3 dB of excess error on the active coefficients in case d.

============  ======  ====  =====  =======  =========  ===============================
Case          lambda  A     Noise  Samples  Measured   Note
============  ======  ====  =====  =======  =========  ===============================
a_16384_n030  16384   0.25  0.030  120      from 60
a_16384_n054  16384   0.25  0.054  120      from 60
a_16384_n060  16384   0.25  0.060  120      from 60
a_27853_n040  27853   0.25  0.040  120      from 60
a_24576_n040  24576   0.25  0.040  1000     from 200
b_snr31_n012  32113   0.50  0.012  900      from 200   31 dB SNR
b_fading      32113   0.50  0.012  900      from 200   fading, period 300
b_32768_n012  32768   0.25  0.012  900      from 200
c_zero300     32113   0.25  0.040  550      last 150   300 zero samples first
c_zero1000    32113   0.25  0.040  1250     last 150   1000 zero samples first
c_quiet300    32113   0.25  0.040  550      last 150   300 samples of noise 0.002 first
d_silent      32113   0.25  0.020  3000     from 1500  coefficient 3 always zero
============  ======  ====  =====  =======  =========  ===============================

The study names the fading and near-silence cases b_fading_n012 and
c_quiet300_n002. In the fading case each coefficient's amplitude follows
the magnitude of a cosine of period 300 samples from its own phase, so it
passes through deep fades.

3 Forms held in 16 bits
=======================

In these forms the arithmetic stays in double precision and only the state is
held after each update: P in the form named, each entry of W in Q3.13, and y
in Q1.15. ``direct`` holds P with 16-bit parts and one exponent, ``cholesky``
holds the triangular factor of P that way, ``ud`` holds the unit triangular U
that way and each entry of D with a 15-bit mantissa, and ``ud-w`` is ``ud``
with W in double precision. The table gives the runs that met the limits and
the worst figures over the 8 seeds. The cases of the silent coefficient and
of 1000 zero samples are not run in these forms, because floating-point P
reaches 1e28 there and is no longer positive definite in double precision.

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
one storage exponent per state, the high halves in the upper blocks of the
two P SRAMs and the low halves in their lower blocks, which the Hermitian
form no longer needs. The lanes read U as 16-bit operands under the exponent
that the largest entry sets. Each entry of D is a scalar in format F, held in
the diagonal slots. W keeps its 16-bit parts under a second exponent per
state, which is the Q3.13 of the RTL at its smallest, with three guard bits
after it grows and two at rest. The update is Bierman's, with the partial
gains normalized by alpha so that every lane pass has one scale: f = U^H x,
then alpha_j = lambda + sum of ``d_l |f_l|^2``, eight reciprocals, d' = d
alpha_(j-1) / (alpha_j lambda) with the forgetting held once an entry
reaches 2^17, and along each row i the chain u_ij' = u_ij - h_i conj(f_j),
h_i = rho_j h_i + u_ij w_j from h_i = w_i, with k = h at the end. The
partial gains share an exponent two bits above that of w. P stays positive
definite whatever the rounding, because D is positive and U is unit
triangular. f and the row chains take 112 lane products, against the 120
slots that m, q, k and M' take in the present frame, but the update needs
eight reciprocals instead of one, each row chain waits on its previous step,
and the U update adds a 32-bit addend to a lane whose accumulator has 36
bits.

=============  ====  =======  ======  =========  ===================
Case           Met   rms LSB  Peak    Excess dB  Saturated updates
=============  ====  =======  ======  =========  ===================
a_16384_n030   8/8   11.5     58      0.000      0
a_16384_n054   8/8   12.1     59      -0.000     0
a_16384_n060   8/8   13.2     98      -0.000     0
a_27853_n040   8/8   2.6      12      -0.001     0
a_24576_n040   8/8   4.7      34      -0.001     0
b_snr31_n012   8/8   7.6      26      0.001      0
b_fading       8/8   5.7      21      -0.000     0
b_32768_n012   8/8   13.2     53      0.006      0
c_zero300      8/8   4.0      14      -0.000     0
c_zero1000     8/8   3.9      14      -0.000     0
c_quiet300     4/8   43.2     270     0.002      0
d_silent       8/8   3.6      14      0.000      0
=============  ====  =======  ======  =========  ===================

The formats were chosen in scratch runs of this study that changed one rule
at a time. With U held in 16 bits under an exponent set from the largest
entry as read, the worst rms figure at lambda 16384 was 17.4 LSB with U kept
below 2^13, and with U kept below 2^14 an update that grew it past its range
clipped it and missed by up to 343 LSB rms. In that form, a cap on D at 2^15
made lambda 16384 with noise 0.03 miss on 3 of 8 seeds (168.6 LSB rms),
since D reaches about 1e4 there, and a cap at 2^16 let 1000 zero samples
miss on one seed. With U held in 32 bits and three guard bits on W at rest,
case c met on every seed but lambda 32768 missed by 23.9 LSB rms. Those
scratch runs were not kept, and only the tables above are of the committed
module.

5 Open
======

* Near-silence before the signal misses on 4 of 8 seeds. The Cholesky and
  UD forms held in 16 bits meet it (at most 4.0 LSB rms), so the cause is
  in the factored arithmetic, and the headroom of the partial gains sets
  it. Their exponent, and those of U' and W', are set from a fixed headroom
  or from the values as read, and need to follow the values of the update
  itself, which the lane pipeline must allow for.
* The limits compare the 16-bit prediction with floating-point RLS that
  is not limited to full scale (two seeds at lambda 16384).
* The margin at lambda 32768 is 13.2 LSB rms against 16.
* The exponent of W is a change of the weight format, and the READ_CONFIG
  data would carry the exponents in place of sigma.
* The fading of the study is its own model of fading, not that of the top
  testbench's tracking runs, which were not run on this arithmetic.
* A review of the factored update as of the plan (Aldergrove-RLS design
  review, rows 19 to 26) found three serious faults: eight reciprocals an
  update do not fit the frame on today's unpipelined reciprocal unit, the
  U update's sum exceeds the lane's 36 bits after a quiet spell, and short
  windows at high SNR (lambda 16385 to 24576 with noise 0.004 to 0.01)
  miss by up to 285 LSB rms. No schedule or RTL of the factored update
  exists yet.
