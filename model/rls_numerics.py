# =============================================================================
# rls_numerics.py : bit-exact formats, scalar arithmetic and revision rules
# =============================================================================

ORDER = 8
OUTPUTS = 4

ZERO_F = (0, 0)
RECIP_SATURATED = (1 << 14, 1)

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


# -----------------------------------------------------------------------------
# Packing of complex vectors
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
