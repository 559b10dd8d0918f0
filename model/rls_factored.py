# =============================================================================
# rls_factored.py : UD-factored RLS update arithmetic
# =============================================================================

# P = U D U^H, with U unit upper triangular and D diagonal. The strict upper
# entries of U are held as 32-bit parts under one storage exponent es per
# state (value u x 2^(es-31)), the high halves in the upper blocks of the P
# SRAMs and the low halves in the lower blocks. The lanes read each entry
# normalized to 16-bit parts with an exponent of its own. The bit length of
# the largest stored part is kept with es, and sets the lsb of the f pass
# and the renormalization of the next write-back. Each entry of
# D is a scalar in format F, held in the diagonal slots, and W has 16-bit
# parts under an exponent wexp per state (wexp = 2 is Q3.13).
#
# Every vector that the update forms (f, the products D f, the partial gains,
# the error) is a complex float: two 16-bit mantissas and one exponent per
# entry, normalized at the lane's output. The update is Bierman's with
# unnormalized partial gains b, which a floating adder sums along each row
# of U.

from rls_numerics import (ORDER, OUTPUTS, cmul, cmul_conj_a, cmul_conj_b, fadd, fmul,
                          normF, pack_complex, recip, rnd, to_signed, unpack_complex)

D_EXP_MAX = 40
D_EXP_MIN = -24
D_INIT = (25600, 6)
ES_INIT = 8
ES_MIN = -128
ES_MAX = 32
U_TOP = 24
U_LIMIT = (1 << 31) - 1
GUARD = 3
CHAIN_GUARD = 2
LANE_LIMIT = 1 << 35
TERM_LIMIT = (1 << 34) - 1
X_SHIFT_MAX = 19
W_EXP_MIN = -4
W_EXP_MAX = 14


class LaneOverflow(Exception):
    """A lane sum left the 36-bit accumulator, which the arithmetic must exclude."""


class ExponentRange(Exception):
    """An exponent left its field, which the bounds on the state must exclude."""


# Exponent fields: 8 bits for format F, 10 bits for a complex float
F_EXP_LIMITS = (-128, 127)
C_EXP_LIMITS = (-512, 511)


def in_range(exponent, limits):
    if not limits[0] <= exponent <= limits[1]:
        raise ExponentRange(f"exponent {exponent} outside {limits}")
    return exponent


# -----------------------------------------------------------------------------
# Shifts, the lane sum and the complex float
# -----------------------------------------------------------------------------

def shift_value(value, amount):
    return value << amount if amount >= 0 else value >> -amount


def out_value(value, amount):
    return rnd(value, amount) if amount >= 1 else value << -amount


# One lane pass: the addend and every product aligned to the accumulator's
# lsb, exactly by a left shift or by a right shift (floor), and summed. A
# product is (a, b, form, negate, shift) with form PLAIN (a b), CONJ_A
# (conj(a) b) or CONJ_B (a conj(b)), negated before it is shifted. With limit
# set, every aligned term is held within TERM_LIMIT and the return value
# says whether one was. The sum must fit the lane's 36-bit accumulator.
PLAIN, CONJ_A, CONJ_B = 0, 1, 2
PRODUCT_FORMS = (cmul, cmul_conj_a, cmul_conj_b)


def lane_pass(addend, addend_shift, products, limit=False):
    terms = [tuple(shift_value(part, addend_shift) for part in addend)]
    for a, b, form, negate, shift in products:
        product = PRODUCT_FORMS[form](a, b)
        terms.append(tuple(shift_value(-part if negate else part, shift) for part in product))
    clipped = False
    if limit:
        clipped = any(abs(part) > TERM_LIMIT for term in terms for part in term)
        terms = [tuple(max(-TERM_LIMIT, min(TERM_LIMIT, part)) for part in term)
                 for term in terms]
    total = [sum(term[0] for term in terms), sum(term[1] for term in terms)]
    if max(abs(total[0]), abs(total[1])) >= LANE_LIMIT:
        raise LaneOverflow(f"lane sum {total}")
    return total, clipped


# Result of a fixed-point pass: each part rounded by shift and limited to
# [low, high]; the second value says whether a part was limited.
def lane_round(total, shift, low, high):
    parts = tuple(rnd(value, shift) for value in total)
    limited = tuple(max(low, min(high, value)) for value in parts)
    return limited, limited != parts


# Complex float: ((re, im), e), value (re, im) x 2^(e-14), the larger part in
# [2^14, 2^15); zero is ((0, 0), None).
ZERO_C = ((0, 0), None)


def cnorm(re, im, lsb):
    largest = max(abs(re), abs(im))
    if largest == 0:
        return ZERO_C
    shift = largest.bit_length() - 15
    parts = tuple(max(-32767, min(32767, out_value(v, shift))) for v in (re, im))
    return parts, in_range(largest.bit_length() - 1 + lsb, C_EXP_LIMITS)


def c_conj(value):
    (re, im), e = value
    return (re, -im), e


# Scalar F times complex float
def c_scale(scalar, value):
    (re, im), e = value
    if e is None or scalar[0] == 0:
        return ZERO_C
    return cnorm(scalar[0] * re, scalar[0] * im, scalar[1] + e - 28)


# Floating add: both aligned to the larger exponent with CHAIN_GUARD guard
# bits, the smaller by a right shift (floor), then normalized.
def c_add(a, b):
    if a[1] is None:
        return b
    if b[1] is None:
        return a
    top = max(a[1], b[1])
    acc = [0, 0]
    for (parts, e) in (a, b):
        for index in (0, 1):
            acc[index] += shift_value(parts[index] << CHAIN_GUARD, e - top)
    return cnorm(acc[0], acc[1], top - 14 - CHAIN_GUARD)


def energy(value):
    (re, im), e = value
    if e is None:
        return (0, 0)
    value = normF(re * re + im * im, 28 - 2 * e)
    in_range(value[1], F_EXP_LIMITS)
    return value


def largest_part(rows):
    return max((max(abs(v[0]), abs(v[1])) for row in rows for v in row if v is not None),
               default=0)


# -----------------------------------------------------------------------------
# State
# -----------------------------------------------------------------------------

# (U, D, es, ul, W, wl, wexp): U strict upper 32-bit parts, D list of F, es
# the storage exponent, ul the bit length of the largest stored part of U, W
# rows of 16-bit parts, wl the bit length of its largest part and wexp its
# exponent.
def initial():
    upper = [[(0, 0)] * ORDER for _ in range(ORDER)]
    weights = [[(0, 0)] * OUTPUTS for _ in range(ORDER)]
    return upper, [D_INIT] * ORDER, ES_INIT, 0, weights, 0, W_EXP_MIN


def p_value(state):
    """P = U D U^H as complex floats, for tests and studies."""
    upper, dvec, es = state[:3]
    unit = [[complex(1) if i == j else
             complex(*upper[i][j]) * 2.0 ** (es - 31) if j > i else 0j
             for j in range(ORDER)] for i in range(ORDER)]
    diag = [m * 2.0 ** (e - 14) for m, e in dvec]
    return [[sum(unit[i][k] * diag[k] * unit[j][k].conjugate() for k in range(ORDER))
             for j in range(ORDER)] for i in range(ORDER)]


# -----------------------------------------------------------------------------
# Scalar rules
# -----------------------------------------------------------------------------

# d' is forgot, or held when forgot is above D_EXP_MAX (the largest value at
# D_EXP_MAX when held is above it too), or the floor when forgot is below
# D_EXP_MIN. The second value says whether the floor was taken.
def d_select(held, forgot):
    if forgot[1] > D_EXP_MAX:
        return (held if held[1] <= D_EXP_MAX else ((1 << 15) - 1, D_EXP_MAX)), False
    if forgot[0] != 0 and forgot[1] < D_EXP_MIN:
        return (1 << 14, D_EXP_MIN), True
    return forgot, False


# es' puts the largest stored part of U at bit U_TOP and is raised to hold
# the bound 2^(e_b + e_g + 4) of every product of the U' pass, whose
# exponent sums are given. The second value says whether es' was limited.
def storage_exponent(es, ul, pair_exponents):
    es_next = es + ul - U_TOP if ul else es
    if pair_exponents:
        es_next = max(es_next, max(pair_exponents) + 4)
    limited = max(ES_MIN, min(ES_MAX, es_next))
    return limited, limited != es_next


# The least exponent of W' that holds |W| + |k| |e| on every part, from the
# bit length and exponent of W and the exponents of k and e.
def weight_exponent(wl, wexp, gain_exponents, error_exponents):
    top = wl + wexp - 15 if wl else None
    if gain_exponents and error_exponents:
        increment = max(gain_exponents) + max(error_exponents) + 3
        top = increment if top is None else max(top, increment)
    wexp_next = W_EXP_MIN if top is None else max(W_EXP_MIN, top + 1)
    return min(wexp_next, W_EXP_MAX), wexp_next > W_EXP_MAX


# -----------------------------------------------------------------------------
# Storage
# -----------------------------------------------------------------------------

# Block (I, J) is one 128-bit word of 2x2 slots, as the P blocks of today's
# layout. An upper block holds the high halves of its U entries and its
# mirror block (J, I) the low halves, slot (a, b) of the mirror holding
# entry (2J+b, 2I+a). A diagonal block holds D of its two rows in slots
# (0,0) and (1,1), mantissa in bits [15:0] and exponent in [23:16], and the
# high and low halves of U(2I, 2I+1) in slots (0,1) and (1,0).
def block_words(state):
    upper, dvec = state[0], state[1]
    high = [[(v[0] >> 16, v[1] >> 16) for v in row] for row in upper]
    low = [[(v[0] & 0xFFFF, v[1] & 0xFFFF) for v in row] for row in upper]
    words = [[0] * 4 for _ in range(4)]
    for block_row in range(4):
        for block_col in range(4):
            row, col = 2 * block_row, 2 * block_col
            if block_row < block_col:
                slots = [high[row][col], high[row][col + 1], high[row + 1][col],
                         high[row + 1][col + 1]]
            elif block_row > block_col:
                slots = [low[col][row], low[col + 1][row], low[col][row + 1],
                         low[col + 1][row + 1]]
            else:
                slots = [(dvec[row][0], dvec[row][1] & 0xFF), high[row][row + 1],
                         low[row][row + 1], (dvec[row + 1][0], dvec[row + 1][1] & 0xFF)]
            words[block_row][block_col] = pack_complex(slots)
    return words


def from_block_words(words):
    upper = [[(0, 0)] * ORDER for _ in range(ORDER)]
    dvec = [None] * ORDER
    for block_row in range(4):
        for block_col in range(block_row, 4):
            row, col = 2 * block_row, 2 * block_col
            high = unpack_complex(words[block_row][block_col])
            low = [tuple(part & 0xFFFF for part in slot)
                   for slot in unpack_complex(words[block_col][block_row])]
            if block_row == block_col:
                for index, slot in ((row, high[0]), (row + 1, high[3])):
                    dvec[index] = (slot[0] & 0xFFFF, to_signed(slot[1], 8))
                upper[row][row + 1] = tuple((h << 16) | l for h, l in zip(high[1], low[2]))
                continue
            for a in (0, 1):
                for b in (0, 1):
                    upper[row + a][col + b] = tuple((h << 16) | l for h, l in
                                                    zip(high[2 * a + b], low[2 * b + a]))
    return upper, dvec


# -----------------------------------------------------------------------------
# One update
# -----------------------------------------------------------------------------

def update(state, lam, ilam, d, x, z, write_back=True, trace=None):
    """Return (state', y, sat_r, sat_e). A dict given as trace receives the
    intermediate vectors by name."""
    upper, dvec, es, ul, weights, wl, wexp = state
    sat_e = False

    # U read as lane operands, each entry normalized to a complex float; the
    # f pass accumulates at the lsb of the largest entry as a 16-bit operand.
    u = [[cnorm(*upper[i][j], es - 31) if j > i else ZERO_C
          for j in range(ORDER)] for i in range(ORDER)]
    eu = es - 16 + max(ul - 15, 0)

    # f = U^H x; |u| < 2^eu, so the sum of eight terms is below 2^(eu+5)
    acc_lsb = max(min(eu - 30, -15), -15 - X_SHIFT_MAX, max(eu + 1, 0) + 4 - 35)
    f = []
    for j in range(ORDER):
        products = [(u[i][j][0], x[i], CONJ_A, False, u[i][j][1] - 29 - acc_lsb)
                    for i in range(j) if u[i][j][1] is not None]
        total, _ = lane_pass(x[j], -15 - acc_lsb, products)
        f.append(cnorm(*total, acc_lsb))

    # alpha_j = lambda + sum of d_l |f_l|^2 for l < j, eight reciprocals
    alpha = [normF(lam, 15)]
    for j in range(ORDER):
        alpha.append(fadd(alpha[-1], fmul(dvec[j], energy(f[j]))))
        in_range(alpha[-1][1], F_EXP_LIMITS)
    sat_r = False
    inverse = []
    for j in range(1, ORDER + 1):
        value, saturated = recip(alpha[j])
        sat_r |= saturated
        inverse.append(value)

    # d' = d alpha_j / (alpha_(j+1) lambda); forgetting is held at D_EXP_MAX
    d_next = []
    for j in range(ORDER):
        held = fmul(fmul(dvec[j], alpha[j]), inverse[j])
        value, floored = d_select(held, fmul(held, ilam))
        sat_e |= floored
        d_next.append(value)

    # partial gains: b_i = v_i, then b_i += u_ij v_j along row i, v = D f
    v = [c_scale(dvec[j], f[j]) for j in range(ORDER)]
    taps = [[None] * ORDER for _ in range(ORDER)]
    gains = []
    for i in range(ORDER):
        b = v[i]
        for j in range(i + 1, ORDER):
            taps[i][j] = b
            (parts, e), (vparts, ev) = u[i][j], v[j]
            if ev is not None and e is not None:
                total, _ = lane_pass((0, 0), 0, [(parts, vparts, PLAIN, False, 0)])
                b = c_add(b, cnorm(*total, e + ev - 28))
        gains.append(b)

    # U' = U - b conj(f_j) / alpha_j. es' puts the largest stored part at bit
    # U_TOP and is raised further if the products' bound needs it.
    g = [None] + [c_scale(inverse[j - 1], c_conj(f[j])) for j in range(1, ORDER)]
    pairs = [taps[i][j][1] + g[j][1] for i in range(ORDER) for j in range(i + 1, ORDER)
             if taps[i][j][1] is not None and g[j][1] is not None]
    es_next, limited = storage_exponent(es, ul, pairs)
    sat_e |= limited
    acc_lsb = es_next - 31 - GUARD
    upper_next = [[(0, 0)] * ORDER for _ in range(ORDER)]
    for i in range(ORDER):
        for j in range(i + 1, ORDER):
            (bparts, eb), (gparts, eg) = taps[i][j], g[j]
            products = []
            if eb is not None and eg is not None:
                products.append((bparts, gparts, PLAIN, True, eb + eg - 28 - acc_lsb))
            acc, clipped = lane_pass(upper[i][j], es - 31 - acc_lsb, products, limit=True)
            upper_next[i][j], limited = lane_round(acc, GUARD, -U_LIMIT, U_LIMIT)
            sat_e |= clipped or limited
    ul_next = largest_part(upper_next).bit_length()

    # error e = d - W^H x as complex floats
    acc_lsb = wexp - 30
    e = []
    for col in range(OUTPUTS):
        products = [(weights[i][col], x[i], CONJ_A, True, 0) for i in range(ORDER)]
        total, _ = lane_pass(d[col], -15 - acc_lsb, products)
        e.append(cnorm(*total, acc_lsb))

    # W' = W + k e^H with the gain k = b / alpha_8. The exponent of W' is the
    # least that holds the bound |W| + |k| |e| on every part.
    gain = [c_scale(inverse[ORDER - 1], b) for b in gains]
    wexp_next, limited = weight_exponent(wl, wexp, [ek for _, ek in gain if ek is not None],
                                         [ee for _, ee in e if ee is not None])
    sat_e |= limited
    acc_lsb = wexp_next - 15 - GUARD
    weights_next = []
    for i in range(ORDER):
        row = []
        (kre, kim), ek = gain[i]
        for col in range(OUTPUTS):
            (eparts, ee) = e[col]
            products = []
            if ek is not None and ee is not None:
                products.append(((kre, kim), eparts, CONJ_B, False, ek + ee - 28 - acc_lsb))
            acc, clipped = lane_pass(weights[i][col], wexp - 15 - acc_lsb, products, limit=True)
            value, limited = lane_round(acc, GUARD, -32768, 32767)
            sat_e |= clipped or limited
            row.append(value)
        weights_next.append(row)

    if trace is not None:
        trace.update(u=u, f=f, alpha=alpha, inverse=inverse, d_next=d_next, v=v, taps=taps,
                     gains=gains, g=g, es_next=es_next, upper_next=upper_next, e=e, k=gain,
                     wexp_next=wexp_next, weights_next=weights_next)
    if write_back:
        state_next = (upper_next, d_next, es_next, ul_next, weights_next,
                      largest_part(weights_next).bit_length(), wexp_next)
    else:
        state_next = state
    stored_weights, stored_wexp = state_next[4], state_next[6]

    # prediction from W as stored
    y = []
    for col in range(OUTPUTS):
        products = [(stored_weights[i][col], z[i], CONJ_A, False, 0) for i in range(ORDER)]
        acc, _ = lane_pass((0, 0), 0, products)
        y.append(lane_round(acc, 15 - stored_wexp, -32768, 32767)[0])
    return state_next, y, sat_r, sat_e
