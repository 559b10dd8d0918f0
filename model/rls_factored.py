# =============================================================================
# rls_factored.py : UD-factored update arithmetic, study version
# =============================================================================

# P = U D U^H, with U unit upper triangular and D diagonal. The strict upper
# entries of U are held as 32-bit parts under one storage exponent es per
# state (value u x 2^(es-31)), the high halves in the upper blocks of the P
# SRAMs and the low halves in the lower blocks. The lanes read them as 16-bit
# operands under the exponent eu that the largest entry sets. Each entry of D
# is a scalar in format F, held in the diagonal slots, and W has 16-bit parts
# under an exponent wexp per state (wexp = 2 is Q3.13). The update is
# Bierman's, with the partial gains h normalized by alpha so that every lane
# product of a pass has one scale. This is a study of the tracking mend and
# not the arithmetic of the RTL, which rls_numerics.py models.

from rls_numerics import (ORDER, OUTPUTS, cmul, cmul_conj_a, cmul_conj_b, fadd,
                          fmul, normF, recip, rnd, sat16)

D_EXP_MAX = 16
D_EXP_MIN = -24
D_INIT = (25600, 6)
H_HEADROOM = 2
U_STORE_TOP = 24
U_LIMIT = (1 << 31) - 1
INIT_SHIFT_MAX = 20
W_EXP_MIN = 2
W_EXP_MAX = 8


# -----------------------------------------------------------------------------
# Lane operation and formats
# -----------------------------------------------------------------------------

def shift_value(value, amount):
    return value << amount if amount >= 0 else value >> -amount


def out_value(value, amount):
    return rnd(value, amount) if amount >= 1 else value << -amount


# One complex multiply-accumulate pass: the addend is aligned by init_shift,
# every product is shifted right by product_shift (floor), and the sum is
# rounded by out_shift and limited to 16 bits.
def lane(addend, init_shift, products, product_shift, out_shift):
    parts = []
    clipped = False
    for part in (0, 1):
        acc = shift_value(addend[part], init_shift)
        for product in products:
            acc += product[part] >> product_shift
        value = out_value(acc, out_shift)
        clipped |= value != sat16(value)
        parts.append(sat16(value))
    return tuple(parts), clipped


# Complex value times 2^-frac as two mantissas and one exponent e, so that
# the value is mant x 2^(e-14) with the larger part in [2^14, 2^15).
def cnorm(re, im, frac):
    largest = max(abs(re), abs(im))
    if largest == 0:
        return (0, 0), None
    shift = largest.bit_length() - 15
    parts = tuple(max(-32767, min(32767, out_value(v, shift))) for v in (re, im))
    return parts, largest.bit_length() - 1 - frac


# Complex F values to one block exponent: value = b x 2^(exponent-15)
def to_block(entries, exponent):
    block = []
    for parts, e in entries:
        if e is None:
            block.append((0, 0))
        else:
            block.append(tuple(sat16(out_value(v, exponent - 1 - e)) for v in parts))
    return block


def initial():
    return [[(0, 0)] * ORDER for _ in range(ORDER)], [D_INIT] * ORDER, 16, W_EXP_MIN


# -----------------------------------------------------------------------------
# One update
# -----------------------------------------------------------------------------

def update(stored, dvec, es, weights, wexp, lam, ilam, d, x, z):
    """Return (U', d', es', W', wexp', y, sat_r, sat_e)."""
    sat_e = False

    # 16-bit operands of U, the largest part in [2^14, 2^15)
    largest = max((max(abs(stored[i][j][0]), abs(stored[i][j][1]))
                   for i in range(ORDER) for j in range(i + 1, ORDER)), default=0)
    cut = max(largest.bit_length() - 15, 0)
    eu = es - 16 + cut
    u = [[tuple(sat16(out_value(v, cut)) for v in stored[i][j]) if j > i else (0, 0)
          for j in range(ORDER)] for i in range(ORDER)]

    # f = U^H x, each entry with its own exponent
    f = []
    for j in range(ORDER):
        acc_re = shift_value(x[j][0], 15 - eu)
        acc_im = shift_value(x[j][1], 15 - eu)
        for i in range(j):
            re, im = cmul_conj_a(u[i][j], x[i])
            acc_re += re
            acc_im += im
        f.append(cnorm(acc_re, acc_im, 30 - eu))

    # alpha_j = lambda + sum of d_l |f_l|^2 for l <= j
    alpha = [normF(lam, 15)]
    for j in range(ORDER):
        parts, e = f[j]
        if e is None:
            alpha.append(alpha[-1])
            continue
        energy = normF(parts[0] * parts[0] + parts[1] * parts[1], 28)
        energy = (energy[0], energy[1] + 2 * e)
        alpha.append(fadd(alpha[-1], fmul(dvec[j], energy)))

    # eight reciprocals, rho_j = alpha_(j-1) / alpha_j
    sat_r = False
    inverse = []
    for j in range(1, ORDER + 1):
        value, saturated = recip(alpha[j])
        sat_r |= saturated
        inverse.append(value)
    rho = [fmul(alpha[j], inverse[j]) for j in range(ORDER)]
    rho_lane = []
    for mant, exp in rho:
        shift = -(exp + 1)
        value = 0 if mant == 0 else out_value(mant, shift)
        rho_lane.append(min(value, 32767))

    # d' = d rho / lambda; forgetting is held for an entry at D_EXP_MAX
    d_next = []
    for j in range(ORDER):
        held = fmul(dvec[j], rho[j])
        forgot = fmul(held, ilam)
        if forgot[1] > D_EXP_MAX:
            value = held if held[1] <= D_EXP_MAX else ((1 << 15) - 1, D_EXP_MAX)
        elif forgot[0] != 0 and forgot[1] < D_EXP_MIN:
            value = (1 << 14, D_EXP_MIN)
            sat_e = True
        else:
            value = forgot
        d_next.append(value)

    # w = d f / alpha and f, each to one block exponent
    w_entries = []
    for j in range(ORDER):
        scale = fmul(dvec[j], inverse[j])
        parts, e = f[j]
        if e is None or scale[0] == 0:
            w_entries.append(((0, 0), None))
        else:
            w_entries.append(cnorm(scale[0] * parts[0], scale[0] * parts[1], 28 - scale[1] - e))
    exponents = [e for _, e in w_entries if e is not None]
    ew = max(exponents) + 1 if exponents else 0
    w = to_block(w_entries, ew)
    exponents = [e for _, e in f if e is not None]
    ef = max(exponents) + 1 if exponents else 0
    f_block = to_block(f, ef)

    # storage exponent of U', the largest part as read at bit 24
    es_next = es if largest == 0 else es + largest.bit_length() - U_STORE_TOP

    # row chains: u' = u - h conj(f_j), h = rho_j h + u w_j, from h = w_i
    eh = ew + H_HEADROOM
    h = [tuple(out_value(v, H_HEADROOM) for v in w[i]) for i in range(ORDER)]
    u_next = [[(0, 0)] * ORDER for _ in range(ORDER)]
    align = (es - 31) - (eh + ef - 30)
    for i in range(ORDER):
        for j in range(i + 1, ORDER):
            re, im = cmul_conj_b(h[i], f_block[j])
            parts = []
            for value, product in zip(stored[i][j], (-re, -im)):
                if align >= 0:
                    acc = (value << align) + product
                    value = out_value(acc, align + es_next - es)
                else:
                    acc = value + shift_value(product, align)
                    value = out_value(acc, es_next - es)
                sat_e |= abs(value) > U_LIMIT
                parts.append(max(-U_LIMIT, min(U_LIMIT, value)))
            u_next[i][j] = tuple(parts)
            term = tuple(shift_value(v, eu + ew - eh) for v in cmul(u[i][j], w[j]))
            h[i], clipped = lane((0, 0), 0, [(rho_lane[j] * h[i][0], rho_lane[j] * h[i][1]), term],
                                 0, 15)
            sat_e |= clipped

    # exponent of W': up to three guard bits after growth, two at rest
    largest = max(max(abs(v[0]), abs(v[1])) for row in weights for v in row)
    length = largest.bit_length()
    if largest == 0:
        wexp_next = W_EXP_MIN
    elif length >= 14:
        wexp_next = wexp + length - 12
    elif length <= 12:
        wexp_next = max(W_EXP_MIN, wexp + length - 13)
    else:
        wexp_next = wexp
    if wexp_next > W_EXP_MAX:
        wexp_next = W_EXP_MAX
        sat_e = True

    # error, weights with the gain k = h, prediction
    e = []
    for col in range(OUTPUTS):
        acc_re = d[col][0] << (15 - wexp)
        acc_im = d[col][1] << (15 - wexp)
        for i in range(ORDER):
            re, im = cmul_conj_a(weights[i][col], x[i])
            acc_re -= re
            acc_im -= im
        e.append((sat16(out_value(acc_re, 16 - wexp)), sat16(out_value(acc_im, 16 - wexp))))
    align = 14 + wexp - eh
    init_shift = min(align, INIT_SHIFT_MAX)
    product_shift = max(align - INIT_SHIFT_MAX, 0)
    weights_next = []
    for i in range(ORDER):
        row = []
        for col in range(OUTPUTS):
            value, _ = lane(weights[i][col], init_shift, [cmul_conj_b(h[i], e[col])],
                            product_shift, init_shift + wexp_next - wexp)
            row.append(value)
        weights_next.append(row)
    y = []
    for col in range(OUTPUTS):
        acc_re = 0
        acc_im = 0
        for i in range(ORDER):
            re, im = cmul_conj_a(weights_next[i][col], z[i])
            acc_re += re
            acc_im += im
        y.append((sat16(out_value(acc_re, 15 - wexp_next)), sat16(out_value(acc_im, 15 - wexp_next))))
    return u_next, d_next, es_next, weights_next, wexp_next, y, sat_r, sat_e
