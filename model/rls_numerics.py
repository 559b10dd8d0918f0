# =============================================================================
# rls_numerics.py : bit-exact formats and RLS update arithmetic
# =============================================================================

ORDER = 8
OUTPUTS = 4

EXP_MAX = 24
EXP_MIN = -24
DIAG_FLOOR = 64
M_LIMIT = 32767

ZERO_F = (0, 0)
RECIP_SATURATED = (1 << 14, 1)

M_INIT_DIAG = 8192
SIGMA_INIT = (25600, 8)
LAMBDA_INIT = 32113

# Revision A is the base, B adds the update skip, C the saturation flag
REVISIONS = ("A", "B", "C")


# -----------------------------------------------------------------------------
# Integer helpers
# -----------------------------------------------------------------------------

def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat16(value):
    return -32768 if value < -32768 else 32767 if value > 32767 else value


# M' is limited symmetrically, so the conjugate of every entry is a 16-bit value.
def sat_matrix(value):
    return -M_LIMIT if value < -M_LIMIT else M_LIMIT if value > M_LIMIT else value


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# -----------------------------------------------------------------------------
# Scalar format F: (mant, exp), value mant x 2^(exp-14)
# -----------------------------------------------------------------------------

def normF(value, frac):
    if value == 0:
        return ZERO_F
    length = value.bit_length()
    if length >= 15:
        mant = value >> (length - 15)
    else:
        mant = value << (15 - length)
    return (mant, length - 1 - frac)


def fmul(a, b):
    if a[0] == 0 or b[0] == 0:
        return ZERO_F
    product = a[0] * b[0]
    length = product.bit_length()
    return (product >> (length - 15), a[1] + b[1] + length - 29)


def fadd(a, b):
    if a[0] == 0:
        return b
    if b[0] == 0:
        return a
    high, low = (a, b) if a[1] >= b[1] else (b, a)
    difference = high[1] - low[1]
    aligned = low[0] >> difference if difference < 16 else 0
    total = high[0] + aligned
    if total >= 1 << 15:
        return (total >> 1, high[1] + 1)
    return (total, high[1])


def f_value(a):
    return a[0] * 2.0 ** (a[1] - 14)


# -----------------------------------------------------------------------------
# Reciprocal: seed table and one Newton step
# -----------------------------------------------------------------------------

RECIP_SEED = [((1 << 23) // (129 + 2 * index) + 1) >> 1 for index in range(64)]


def recip(a):
    if a[0] == 0 or a[1] < -1:
        return RECIP_SATURATED, True
    mant = a[0]
    seed = RECIP_SEED[(mant >> 8) & 63]
    product = mant * seed
    residual = (1 << 30) - product
    refined = (seed * residual) >> 29
    result = normF(refined, 15)
    return (result[0], result[1] - a[1]), False


# -----------------------------------------------------------------------------
# Complex helpers on (re, im) integer pairs
# -----------------------------------------------------------------------------

def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cmul_conj_a(a, b):
    return (a[0] * b[0] + a[1] * b[1], a[0] * b[1] - a[1] * b[0])


def cmul_conj_b(a, b):
    return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])


def conj(a):
    return (a[0], -a[1])


# -----------------------------------------------------------------------------
# Packing of complex vectors, M blocks and W rows
# -----------------------------------------------------------------------------

def pack_complex(values):
    word = 0
    for index, (re, im) in enumerate(values):
        word |= ((re & 0xFFFF) | ((im & 0xFFFF) << 16)) << (32 * index)
    return word


def unpack_complex(word, count=4):
    values = []
    for index in range(count):
        part = word >> (32 * index)
        values.append((to_signed(part, 16), to_signed(part >> 16, 16)))
    return values


def m_block_word(matrix, block_row, block_col):
    row = 2 * block_row
    col = 2 * block_col
    return pack_complex([matrix[row][col], matrix[row][col + 1],
                         matrix[row + 1][col], matrix[row + 1][col + 1]])


def m_from_blocks(blocks):
    matrix = [[None] * ORDER for _ in range(ORDER)]
    for block_row in range(4):
        for block_col in range(4):
            entries = unpack_complex(blocks[block_row][block_col])
            row = 2 * block_row
            col = 2 * block_col
            matrix[row][col] = entries[0]
            matrix[row][col + 1] = entries[1]
            matrix[row + 1][col] = entries[2]
            matrix[row + 1][col + 1] = entries[3]
    return matrix


def m_to_blocks(matrix):
    return [[m_block_word(matrix, block_row, block_col) for block_col in range(4)]
            for block_row in range(4)]


def m_initial():
    return [[(M_INIT_DIAG if row == col else 0, 0) for col in range(ORDER)]
            for row in range(ORDER)]


def w_initial():
    return [[(0, 0)] * OUTPUTS for _ in range(ORDER)]


# -----------------------------------------------------------------------------
# One RLS update (numerics section 3, steps 1 to 11)
# -----------------------------------------------------------------------------

def update(matrix, sigma, weights, lam, ilam, d, x, z, write_back=True):
    """Return (matrix', sigma', weights', y, sat_r, sat_e, trace)."""

    # renormalization shift
    mx = 0
    for row in matrix:
        for re, im in row:
            mx = max(mx, abs(re), abs(im))
    if mx >= 1 << 14:
        sh = -1
    elif mx == 0:
        sh = 0
    else:
        sh = min(14 - mx.bit_length(), 7)

    # m = M x
    m = []
    for i in range(ORDER):
        acc_re = 0
        acc_im = 0
        for j in range(ORDER):
            re, im = cmul(matrix[i][j], x[j])
            acc_re += re
            acc_im += im
        m.append((sat16(rnd(acc_re, 17)), sat16(rnd(acc_im, 17))))

    # q = x^H m and the scalar chain
    q = sum(cmul_conj_a(x[j], m[j])[0] for j in range(ORDER))
    q_f = normF(max(q, 0), 28)
    t = fmul(sigma, q_f)
    gamma = fadd(normF(lam, 15), t)
    r, sat_r = recip(gamma)
    g = fmul(sigma, r)

    # gain k = g m
    k = []
    shift = 14 - g[1]
    for re, im in m:
        if g[0] == 0:
            k.append((0, 0))
            continue
        parts = []
        for value in (g[0] * re, g[0] * im):
            if shift >= 1:
                parts.append(sat16(rnd(value, shift)))
            else:
                parts.append(sat16(value << -shift))
        k.append(tuple(parts))

    # a priori error
    e = []
    for j in range(OUTPUTS):
        acc_re = d[j][0] << 13
        acc_im = d[j][1] << 13
        for i in range(ORDER):
            re, im = cmul_conj_a(weights[i][j], x[i])
            acc_re -= re
            acc_im -= im
        e.append((sat16(rnd(acc_re, 14)), sat16(rnd(acc_im, 14))))

    # weights
    weights_next = []
    for i in range(ORDER):
        row = []
        for j in range(OUTPUTS):
            re, im = cmul_conj_b(k[i], e[j])
            row.append((sat16(rnd((weights[i][j][0] << 14) + re, 14)),
                        sat16(rnd((weights[i][j][1] << 14) + im, 14))))
        weights_next.append(row)

    # matrix, upper entries computed, lower entries mirrored
    matrix_next = [[None] * ORDER for _ in range(ORDER)]
    n = 11 - sh
    clipped_re = 0
    clipped_im = 0
    floored = 0
    for i in range(ORDER):
        for j in range(i, ORDER):
            re, im = cmul_conj_b(k[i], m[j])
            raw_re = rnd((matrix[i][j][0] << 11) - re, n)
            raw_im = rnd((matrix[i][j][1] << 11) - im, n)
            new_re = sat_matrix(raw_re)
            new_im = sat_matrix(raw_im)
            clipped_re += raw_re < -M_LIMIT
            if i == j:
                floored += new_re < DIAG_FLOOR
                matrix_next[i][i] = (max(new_re, DIAG_FLOOR), 0)
            else:
                clipped_im += raw_im < -M_LIMIT
                matrix_next[i][j] = (new_re, new_im)
                matrix_next[j][i] = (new_re, -new_im)

    # scale
    sigma_next = fmul(sigma, ilam)
    sat_e = False
    if sigma_next[0] != 0:
        exponent = sigma_next[1] - sh
        if exponent > EXP_MAX:
            sigma_next = ((1 << 15) - 1, EXP_MAX)
            sat_e = True
        elif exponent < EXP_MIN:
            sigma_next = (1 << 14, EXP_MIN)
            sat_e = True
        else:
            sigma_next = (sigma_next[0], exponent)

    # write-back and prediction
    if write_back:
        stored_matrix, stored_sigma, stored_weights = matrix_next, sigma_next, weights_next
    else:
        stored_matrix, stored_sigma, stored_weights = matrix, sigma, weights
    y = []
    for j in range(OUTPUTS):
        acc_re = 0
        acc_im = 0
        for i in range(ORDER):
            re, im = cmul_conj_a(stored_weights[i][j], z[i])
            acc_re += re
            acc_im += im
        y.append((sat16(rnd(acc_re, 13)), sat16(rnd(acc_im, 13))))

    trace = {
        "mx": mx, "sh": sh, "m": m, "q": q, "qF": q_f, "t": t, "gamma": gamma,
        "r": r, "sat_r": sat_r, "g": g, "k": k, "e": e, "W'": weights_next,
        "M'": matrix_next, "clipped_re": clipped_re, "clipped_im": clipped_im, "floored": floored,
        "sigma'": sigma_next, "sat_e": sat_e, "y": y,
    }
    return stored_matrix, stored_sigma, stored_weights, y, sat_r, sat_e, trace


# -----------------------------------------------------------------------------
# Rules of the ECO revisions
# -----------------------------------------------------------------------------

def revision_name(revision):
    name = str(revision).upper()
    if name not in REVISIONS:
        raise ValueError(f"unknown revision {revision!r}, expected one of {', '.join(REVISIONS)}")
    return name


def below_threshold(snr, threshold):
    return snr < threshold


# A threshold of 0 never skips, because no SNR estimate is below it.
def writes_back(revision, snr, threshold):
    if revision_name(revision) == "A":
        return True
    return not below_threshold(snr, threshold)


# The flag marks exactly the SAMPLE results that the saturation count counts,
# whether or not the update was written back.
def saturation_flag(revision, sat_r, sat_e):
    return revision_name(revision) == "C" and (sat_r or sat_e)
