#!/usr/bin/env python3
# =============================================================================
# gen_cases.py : test vectors for the slice and top benches
# =============================================================================

import argparse
import cmath
import math
import os
import random
import struct
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rls_factored as uf
import rls_model as rm
import rls_numerics as nm

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_OUT = os.path.join(ROOT, "tests", "cases")

THRESHOLD = 1000


# -----------------------------------------------------------------------------
# Synthetic channel
# -----------------------------------------------------------------------------

class Channel:
    """Per state, four rotating phasors of about 0.25 full scale plus noise."""

    def __init__(self, seed, amplitude=0.25, noise=0.02, max_rate=0.12):
        self.rng = random.Random(seed)
        self.amplitude = amplitude
        self.noise = noise
        self.max_rate = max_rate
        self.paths = {}
        self.time = {}
        self.silent = {}

    def path(self, state):
        if state not in self.paths:
            rng = self.rng
            self.paths[state] = [
                (self.amplitude * rng.uniform(0.75, 1.25), rng.uniform(-math.pi, math.pi),
                 rng.uniform(-self.max_rate, self.max_rate))
                for _ in range(4)
            ]
            self.time[state] = 0
        return self.paths[state]

    def value(self, state):
        paths = self.path(state)
        step = self.time[state]
        self.time[state] += 1
        values = []
        for index, (amplitude, phase, rate) in enumerate(paths):
            if index in self.silent.get(state, ()):
                values.append(0j)
                continue
            noise = complex(self.rng.gauss(0, self.noise), self.rng.gauss(0, self.noise))
            values.append(amplitude * cmath.exp(1j * (phase + rate * step)) + noise)
        return values

    def sample(self, state):
        return [quantize(value) for value in self.value(state)]

    def snr(self, threshold=THRESHOLD):
        pick = self.rng.random()
        if pick < 0.1:
            return threshold
        if pick < 0.2:
            return max(threshold - 1, 0)
        return max(0, min(0xFFFF, threshold + self.rng.randint(-300, 300)))


def quantize(value):
    return (nm.sat16(round(value.real * 32768)), nm.sat16(round(value.imag * 32768)))


# -----------------------------------------------------------------------------
# Slice case builder
# -----------------------------------------------------------------------------

def slice_state(local):
    return 4 * local + (local & 3)


class SliceCase:
    def __init__(self, seed):
        self.channel = Channel(seed)
        self.rng = random.Random(seed + 1)
        self.history = {}
        self.words = []
        self.tag = 0

    def next_tag(self):
        tag = self.tag
        self.tag = (self.tag + 1) & 63
        return tag

    def sample(self, local, values=None, snr=None):
        state = slice_state(local)
        if values is None:
            values = self.channel.sample(state)
        if snr is None:
            snr = self.channel.snr()
        word = nm.pack_complex(values)
        previous, previous2 = self.history.get(state, (0, 0))
        self.history[state] = (word, previous)
        self.words.append(rm.dispatch_word(rm.SAMPLE, state, self.next_tag(), snr=snr,
                                           data0=word, data1=previous, data2=previous2))

    def config(self, kind, local, value=0, drop_count=None):
        if drop_count is None:
            drop_count = self.rng.randrange(1 << 16)
        data0 = (drop_count << 16) | (value if kind in (rm.SET_LAMBDA, rm.SET_THRESHOLD) else 0)
        self.words.append(rm.dispatch_word(kind, slice_state(local), self.next_tag(),
                                           data0=data0))

    def results(self, revision="A"):
        model = rm.SliceModel(revision)
        return [model.execute(word) for word in self.words]


def slice_basic():
    case = SliceCase(101)
    for local in (0, 1, 5):
        case.config(rm.READ_CONFIG, local, drop_count=0)
    lambdas = [32113, 31130, 32768, 30000, 32440, 31785, 16384, 32700]
    thresholds = [THRESHOLD, THRESHOLD, 0, 0xFFFF, THRESHOLD, 500, THRESHOLD, 1]
    locals_used = [0, 1, 2, 3, 9, 17, 30, 31]
    for local, lam, threshold in zip(locals_used, lambdas, thresholds):
        case.config(rm.SET_LAMBDA, local, lam)
        case.config(rm.SET_THRESHOLD, local, threshold)
    for _ in range(4):
        for local in locals_used:
            case.sample(local)
    for local in (0, 3, 31):
        case.config(rm.READ_CONFIG, local)
    return case


def slice_workload():
    case = SliceCase(102)
    for _ in range(5):
        for local in range(rm.LOCAL_STATES):
            case.sample(local)
    return case


def slice_same_state():
    case = SliceCase(103)
    rng = random.Random(1103)
    for local in range(8):
        case.config(rm.SET_THRESHOLD, local, THRESHOLD)
    for _ in range(24):
        local = rng.randrange(8)
        for _ in range(rng.randint(2, 4)):
            case.sample(local)
        case.sample(rng.randrange(8, rm.LOCAL_STATES))
    return case


def slice_config_inflight():
    case = SliceCase(104)
    for local in range(8):
        case.sample(local)
        case.sample(local)
    sequences = [
        (0, rm.SET_LAMBDA, 31130),
        (1, rm.SET_THRESHOLD, THRESHOLD),
        (2, rm.RESET_MATRIX, 0),
        (3, rm.READ_CONFIG, 0),
        (4, rm.SET_LAMBDA, 16384),
        (5, rm.RESET_MATRIX, 0),
        (6, rm.SET_THRESHOLD, 0xFFFF),
        (7, rm.READ_CONFIG, 0),
    ]
    for local, kind, value in sequences:
        case.sample(local)
        case.config(kind, local, value)
        case.sample(local)
    for local, kind, value in sequences:
        case.sample(local)
        case.sample((local + 1) % 8)
        case.config(kind, local, value)
        case.config(rm.READ_CONFIG, local)
        case.sample(local)
    return case


def slice_saturation():
    case = SliceCase(105)
    zero = [(0, 0)] * 4
    case.config(rm.READ_CONFIG, 0, drop_count=0)

    # reciprocal of lambda below range
    case.config(rm.SET_LAMBDA, 1, 12000)
    case.config(rm.SET_LAMBDA, 2, 0)
    case.config(rm.SET_LAMBDA, 3, 16383)
    case.config(rm.SET_LAMBDA, 4, 65535)
    for _ in range(6):
        for local in (1, 2, 3, 4):
            case.sample(local)
    case.config(rm.READ_CONFIG, 1)

    # forgetting of D held at D_EXP_MAX, reached after 34 zero samples
    case.config(rm.SET_LAMBDA, 5, 16384)
    for _ in range(40):
        case.sample(5, zero)
    case.config(rm.READ_CONFIG, 5)

    # D at its floor D_EXP_MIN, reached after 30 zero samples
    case.config(rm.SET_LAMBDA, 6, 65535)
    for _ in range(36):
        case.sample(6, zero)
    case.config(rm.READ_CONFIG, 6)
    case.config(rm.READ_CONFIG, 0)
    return case


# Constant full-scale samples at lambda 0.5 excite one direction only, so D
# of the others reaches D_EXP_MAX and U grows until es' is limited at ES_MAX.
CONSTANT_ALIGNED = [(32767, 0)] * 4
CONSTANT_MIXED = [(32767, 0), (32767, 0), (0, 32767), (-32768, 0)]


def slice_corner():
    case = SliceCase(106)

    # State 2 limits the W exponent and W' after 32 updates and U' after 142.
    # State 1 limits es' after 164 updates and a U' term and part after 219.
    case.config(rm.SET_LAMBDA, 2, 16384)
    case.config(rm.SET_LAMBDA, 1, 16384)
    for index in range(230):
        if index < 150:
            case.sample(2, CONSTANT_MIXED)
        case.sample(1, CONSTANT_ALIGNED)
        if index % 3 == 0:
            case.sample(6)
    case.config(rm.READ_CONFIG, 1)
    case.config(rm.READ_CONFIG, 2)
    return case


# Coefficient 0 of the second sample of a state, after a first sample of
# (RENORM_FIRST, 0, 0, 0), that puts the largest part of W' at -4096
# (wl = 13, wexp = 4)
RENORM_FIRST = 12000
RENORM_TUNE = -25720

CONSTANT_SKEWED = [(20000, -12000)] * 4


def slice_renorm():
    case = SliceCase(107)
    zero = [(0, 0)] * 4

    # A constant sample at lambda 0.5 grows U until, after 45 updates, the
    # products of the U' pass need es' above the largest stored part.
    case.config(rm.SET_LAMBDA, 9, 16384)
    for index in range(48):
        case.sample(9, CONSTANT_SKEWED)
        if index % 4 == 0:
            case.sample(10)
    case.config(rm.READ_CONFIG, 9)

    # largest part of W' a negative power of two, then read by the next update
    target = 12
    case.sample(target, [(RENORM_FIRST, 0)] + zero[1:])
    case.sample(target, [(RENORM_TUNE, 0)] + zero[1:])
    case.config(rm.READ_CONFIG, target)
    for _ in range(3):
        case.sample(target)
        case.sample(13)
    case.config(rm.READ_CONFIG, target)
    return case


def slice_update_skip():
    case = SliceCase(108)
    rng = random.Random(1108)

    # SNR above, at and below the threshold, mixed in every round
    mixed = range(12)
    for local in mixed:
        case.config(rm.SET_THRESHOLD, local, THRESHOLD)
    for _ in range(4):
        for local in mixed:
            case.sample(local, snr=rng.choice((THRESHOLD + 1, THRESHOLD, THRESHOLD - 1,
                                                rng.randrange(THRESHOLD))))
    case.config(rm.READ_CONFIG, 0)

    # every sample of a state skipped from reset, so the state stays initial and y is 0
    case.config(rm.SET_THRESHOLD, 12, 0xFFFF)
    for _ in range(4):
        case.sample(12, snr=0xFFFE)
        case.config(rm.READ_CONFIG, 12)
        case.sample(13, snr=0)

    # a trained state skipped for a run of samples, then updated again
    for _ in range(6):
        case.sample(14, snr=THRESHOLD)
    case.config(rm.SET_THRESHOLD, 14, THRESHOLD)
    case.config(rm.READ_CONFIG, 14)
    for _ in range(4):
        case.sample(14, snr=THRESHOLD - 1)
        case.sample(15, snr=THRESHOLD - 1)
    case.config(rm.READ_CONFIG, 14)
    for _ in range(3):
        case.sample(14, snr=THRESHOLD + 1)
    case.config(rm.READ_CONFIG, 14)

    # back to back in one state: skipped, then written from the unchanged state
    for _ in range(3):
        case.sample(16, snr=0)
        case.sample(16, snr=THRESHOLD - 1)
        case.sample(16, snr=THRESHOLD)
    case.config(rm.SET_THRESHOLD, 16, THRESHOLD)
    for _ in range(4):
        case.sample(16, snr=0)
        case.sample(16, snr=THRESHOLD - 1)
        case.sample(16, snr=THRESHOLD)

    # threshold limits, and a threshold changed right behind a sample
    case.config(rm.SET_THRESHOLD, 17, 0xFFFF)
    case.config(rm.SET_THRESHOLD, 18, 1)
    for _ in range(2):
        case.sample(17, snr=0xFFFF)
        case.sample(18, snr=0)
        case.sample(19, snr=0)
        case.sample(17, snr=0xFFFE)
        case.sample(18, snr=1)
    for value in (0xFFFF, 0, 0xFFFF):
        case.sample(20, snr=THRESHOLD)
        case.config(rm.SET_THRESHOLD, 20, value)
        case.sample(20, snr=THRESHOLD)

    # a matrix reset is written whatever the threshold
    case.config(rm.SET_THRESHOLD, 14, 0xFFFF)
    case.config(rm.RESET_MATRIX, 14)
    case.config(rm.READ_CONFIG, 14)
    case.sample(14, snr=0)
    case.config(rm.READ_CONFIG, 14)
    return case


# A 1 LSB sample after a silence makes the next gain so large that a
# full-scale error takes W beyond the range of its exponent.
TINY = [(1, 0), (0, 0), (0, 0), (0, 0)]
FULL_SCALE = [(32767, -32768)] * 4


def slice_saturation_flag():
    case = SliceCase(109)
    zero = [(0, 0)] * 4

    # State 1 saturates the reciprocal in every update. State 2 limits the W
    # exponent when a full-scale sample follows a 1 LSB sample after a
    # silence at lambda 0.5, and state 5 holds D at its floor after 30 updates.
    # State 3 saturates the reciprocal with every update skipped. States 4
    # and 6 never saturate.
    case.config(rm.SET_LAMBDA, 1, 12000)
    case.config(rm.SET_LAMBDA, 2, 16384)
    case.config(rm.SET_LAMBDA, 3, 12000)
    case.config(rm.SET_THRESHOLD, 3, 0xFFFF)
    case.config(rm.SET_LAMBDA, 5, 65535)

    # Rounds of 3 to 7 samples move every state between the two slots.
    for index in range(40):
        if index < 12:
            case.sample(1, zero)
            case.sample(4)
        case.sample(2, zero if index < 36 else TINY if index == 36 else FULL_SCALE)
        if index % 6 == 0:
            case.sample(3, zero, snr=0)
        case.sample(5, zero)
        case.sample(6)
        case.sample(4)
    case.config(rm.READ_CONFIG, 1)

    # A flagged update, then a clean one in the same slot whose second half
    # runs alone, because the next sample is of its own state and waits.
    for _ in range(6):
        case.sample(3, zero, snr=0)
        case.sample(6)
        case.sample(4)
        case.sample(4)

    # back to normal: the flag covers only the saturated updates
    for local in (1, 2, 5):
        case.config(rm.SET_LAMBDA, local, 32113)
        case.config(rm.RESET_MATRIX, local)
    for _ in range(3):
        for local in (1, 2, 5, 6):
            case.sample(local)
    case.config(rm.READ_CONFIG, 2)
    return case


SLICE_CASES = {
    "slice_basic": slice_basic,
    "slice_workload": slice_workload,
    "slice_same_state": slice_same_state,
    "slice_config_inflight": slice_config_inflight,
    "slice_saturation": slice_saturation,
    "slice_corner": slice_corner,
    "slice_renorm": slice_renorm,
    "slice_update_skip": slice_update_skip,
    "slice_saturation_flag": slice_saturation_flag,
}

# Revisions with their own expected results, and the suffix of their files
REVISION_SUFFIX = {"A": "", "B": ".b", "C": ".c"}


# -----------------------------------------------------------------------------
# Corner coverage
# -----------------------------------------------------------------------------

# The limits of one update are found again from its trace with the rules of
# rls_factored, together with conditions that no flag shows.
def scalar_corners(trace):
    reached = set()
    _, dvec, es, ul, _, wl, wexp = trace["before"]
    alpha, inverse = trace["alpha"], trace["inverse"]
    if any(nm.recip(value)[1] for value in alpha[1:]):
        reached.add("reciprocal saturated")
    for j in range(nm.ORDER):
        held = nm.fmul(nm.fmul(dvec[j], alpha[j]), inverse[j])
        forgot = nm.fmul(held, trace["ilam"])
        if uf.d_select(held, forgot)[1]:
            reached.add("d' at D_EXP_MIN")
        if forgot[1] > uf.D_EXP_MAX:
            reached.add("d' held at D_EXP_MAX")
        if held[1] > uf.D_EXP_MAX:
            reached.add("d' held above D_EXP_MAX")

    # storage exponent of U'
    taps, g = trace["taps"], trace["g"]
    pairs = [taps[i][j][1] + g[j][1] for i in range(nm.ORDER) for j in range(i + 1, nm.ORDER)
             if taps[i][j][1] is not None and g[j][1] is not None]
    es_next, limited = uf.storage_exponent(es, ul, pairs)
    if limited:
        reached.add("es' limited at ES_MAX" if es_next == uf.ES_MAX else "es' limited at ES_MIN")
    if pairs and max(pairs) + 4 > (es + ul - uf.U_TOP if ul else es):
        reached.add("es' raised by the product bound")

    # exponent of W'
    wexp_next, limited = uf.weight_exponent(wl, wexp, [ek for _, ek in trace["k"] if ek is not None],
                                            [ee for _, ee in trace["e"] if ee is not None])
    if limited:
        reached.add("wexp' limited at W_EXP_MAX")
    if wexp_next < wexp:
        reached.add("wexp' lowered")
    return reached


def pass_corners(trace):
    reached = set()
    upper, _, es, _, weights, _, wexp = trace["before"]
    taps, g, es_next = trace["taps"], trace["g"], trace["es_next"]

    # U' pass
    lsb = es_next - 31 - uf.GUARD
    for i in range(nm.ORDER):
        for j in range(i + 1, nm.ORDER):
            (tap, tap_exp), (gain, gain_exp) = taps[i][j], g[j]
            products = []
            if tap_exp is not None and gain_exp is not None:
                products.append((tap, gain, uf.PLAIN, True, tap_exp + gain_exp - 28 - lsb))
            total, clipped = uf.lane_pass(upper[i][j], es - 31 - lsb, products, limit=True)
            if clipped:
                reached.add("U' term limited at 2^34")
            if uf.lane_round(total, uf.GUARD, -uf.U_LIMIT, uf.U_LIMIT)[1]:
                reached.add("U' part limited at 2^31 - 1")

    # W' pass
    lsb = trace["wexp_next"] - 15 - uf.GUARD
    for i in range(nm.ORDER):
        gain, gain_exp = trace["k"][i]
        for col in range(nm.OUTPUTS):
            error, error_exp = trace["e"][col]
            products = []
            if gain_exp is not None and error_exp is not None:
                products.append((gain, error, uf.CONJ_B, False, gain_exp + error_exp - 28 - lsb))
            total, clipped = uf.lane_pass(weights[i][col], wexp - 15 - lsb, products, limit=True)
            if clipped:
                reached.add("W' term limited at 2^34")
            if uf.lane_round(total, uf.GUARD, -32768, 32767)[1]:
                reached.add("W' part limited to 16 bits")

    # A negative power of two is one bit longer than the next smaller
    # magnitude, which a one's complement magnitude would miss.
    parts = [part for row in trace["weights_next"] for value in row for part in value]
    largest = max(abs(part) for part in parts)
    if largest and largest & (largest - 1) == 0 and -largest in parts:
        reached.add("largest W' part a negative power of two")
    return reached


def reached_corners(trace):
    return scalar_corners(trace) | pass_corners(trace)


# Conditions of the arithmetic that a case must reach, and the case that does
CORNER_CASES = {
    "slice_saturation": ("reciprocal saturated", "d' at D_EXP_MIN", "d' held at D_EXP_MAX"),
    "slice_corner": ("es' limited at ES_MAX", "wexp' limited at W_EXP_MAX", "U' term limited at 2^34",
                     "U' part limited at 2^31 - 1", "W' term limited at 2^34",
                     "W' part limited to 16 bits"),
    "slice_renorm": ("es' raised by the product bound", "wexp' lowered",
                     "largest W' part a negative power of two"),
}

# Conditions that no stimulus reaches, and why
UNREACHED = {
    "d' held above D_EXP_MAX": "held is d alpha_j / alpha_(j+1) rounded down, never above d",
    "es' limited at ES_MIN": "every stored part of U would have to fall below 2^-136",
}


def corner_counts(words):
    model = rm.SliceModel()
    counts = {}
    for word in words:
        model.execute(word)
        if model.last_trace is None:
            continue
        for name in reached_corners(model.last_trace):
            counts[name] = counts.get(name, 0) + 1
    return counts


def check_corners(name, words):
    counts = corner_counts(words)
    missed = [corner for corner in CORNER_CASES[name] if corner not in counts]
    if missed:
        raise SystemExit(f"{name} reaches no update with: {', '.join(missed)}")
    return counts


# -----------------------------------------------------------------------------
# Top case builder
# -----------------------------------------------------------------------------

class TopCase:
    def __init__(self, seed):
        self.channel = Channel(seed)
        self.beats = []
        self.masks = []
        self.tag = 0

    def next_tag(self):
        tag = self.tag
        self.tag = (self.tag + 1) & 63
        return tag

    def sample(self, state, values=None, masked=False, snr=None):
        if snr is None:
            snr = self.channel.snr()
        if values is None:
            values = self.channel.sample(state)
        self.beats.append((0, rm.request_header(rm.SAMPLE, state, self.next_tag(), snr)))
        self.beats.append((1, nm.pack_complex(values)))
        self.masks.append(0 if masked else 1)

    def config(self, kind, state, value=0, masked=False):
        self.beats.append((1, rm.request_header(kind, state, self.next_tag(), value)))
        self.masks.append(0 if masked else 1)

    def bad(self, beats):
        self.beats.extend(beats)

    def results(self, revision="A"):
        model = rm.TopModel(revision)
        packets = model.run(self.beats)
        if len(packets) != len(self.masks):
            raise RuntimeError("request count differs from the model's result count")
        return packets


def top_basic():
    case = TopCase(201)
    for state in range(16):
        if state % 3 == 0:
            case.config(rm.SET_LAMBDA, state, 31130 + 64 * state)
        if state % 2 == 0:
            case.config(rm.SET_THRESHOLD, state, THRESHOLD)
    for _ in range(3):
        for state in range(16):
            case.sample(state)
    case.config(rm.READ_CONFIG, 0)
    case.config(rm.READ_CONFIG, 2)

    # Constant samples at lambda 0.5 in every slice: skewed ones grow U until
    # the products of the U' pass need es' above the largest stored part,
    # mixed ones limit W and U', aligned ones limit es' at ES_MAX.
    for state in range(16, 28):
        case.config(rm.SET_LAMBDA, state, 16384)
    for index in range(230):
        for state in range(16, 20):
            if index < 48:
                case.sample(state, CONSTANT_SKEWED)
        for state in range(20, 24):
            if index < 150:
                case.sample(state, CONSTANT_MIXED)
        for state in range(24, 28):
            case.sample(state, CONSTANT_ALIGNED)
    for state in range(16, 28):
        case.config(rm.READ_CONFIG, state)

    # every state of every slice, most still at their post-reset values
    for state in range(rm.STATES):
        case.config(rm.READ_CONFIG, state)
    return case


def top_workload():
    case = TopCase(202)
    for _ in range(6):
        for state in range(rm.STATES):
            case.sample(state)
    return case


def top_one_state():
    case = TopCase(211)
    for _ in range(24):
        case.sample(0)
    return case


def top_even():
    case = TopCase(203)
    for _ in range(2):
        for state in range(0, rm.STATES, 2):
            case.sample(state)
    for _ in range(8):
        case.config(rm.READ_CONFIG, 0)
        case.config(rm.READ_CONFIG, 2)
    return case


def top_drop():
    case = TopCase(204)
    rng = random.Random(1204)
    for state in range(8):
        case.config(rm.SET_THRESHOLD, state, THRESHOLD)
    case.config(rm.READ_CONFIG, 0)

    def good(count):
        for _ in range(count):
            case.sample(rng.randrange(8))

    def header(kind, state, length=None, marker=rm.MARKER, value=0):
        return rm.request_header(kind, state, 0x3F, value, length=length, marker=marker)

    sample_data = nm.pack_complex(case.channel.sample(100))
    lookalike = (0x5A3C << 112) | (header(rm.SET_LAMBDA, 1, value=20000) & ((1 << 112) - 1))
    bad_packets = [
        # wrong marker, configuration and sample
        [(1, header(rm.SET_LAMBDA, 0, marker=0xA5C2, value=20000))],
        [(0, header(rm.SAMPLE, 1, marker=0x25C3)), (1, sample_data)],
        # unknown type
        [(1, header(5, 0, length=1))],
        [(0, header(7, 2, length=2)), (1, sample_data)],
        # wrong length
        [(0, header(rm.SAMPLE, 3, length=3)), (0, sample_data), (1, sample_data)],
        [(0, header(rm.SET_THRESHOLD, 0, length=2, value=7)), (1, sample_data)],
        [(1, header(rm.READ_CONFIG, 0, length=0))],
        # early tlast, then the cut sample's data beat decoding as SET_LAMBDA
        [(1, header(rm.SAMPLE, 4))],
        [(1, lookalike)],
        # late tlast on a sample and on configurations
        [(0, header(rm.SAMPLE, 5)), (0, sample_data), (1, sample_data)],
        [(0, header(rm.SET_LAMBDA, 0, value=20000)), (1, header(rm.READ_CONFIG, 1))],
        [(0, header(rm.RESET_MATRIX, 2)), (0, header(rm.SAMPLE, 2)), (1, sample_data)],
    ]
    good(12)
    for packet in bad_packets:
        case.bad(packet)
        good(rng.randint(1, 3))
    good(12)
    for state in range(4):
        case.config(rm.READ_CONFIG, state)
    return case


def top_same_state():
    case = TopCase(205)
    rng = random.Random(1205)
    for _ in range(16):
        state = rng.randrange(rm.STATES)
        for _ in range(rng.randint(2, 5)):
            case.sample(state)
        if rng.random() < 0.5:
            case.sample((state + 4) % rm.STATES)
    for _ in range(6):
        case.sample(9)
    return case


def top_resync():
    case = TopCase(206)
    states = range(16)

    # known configuration, history and matrices from any start state
    for state in states:
        case.config(rm.SET_LAMBDA, state, 32113 - 100 * (state % 4), masked=True)
        case.config(rm.SET_THRESHOLD, state, THRESHOLD, masked=True)
    for _ in range(2):
        for state in states:
            case.sample(state, masked=True)
    for state in states:
        case.config(rm.RESET_MATRIX, state, masked=True)

    for _ in range(4):
        for state in states:
            case.sample(state)
    return case


def top_fill():
    case = TopCase(207)
    for index in range(160):
        case.sample(index % rm.STATES)
    return case


def top_forward():
    case = TopCase(208)
    kinds = [(rm.READ_CONFIG, 0), (rm.SET_THRESHOLD, THRESHOLD), (rm.SET_LAMBDA, 31130),
             (rm.RESET_MATRIX, 0)]
    configured = []
    for index in range(16):
        blocked = index % 4

        # The fourth sample for one slice waits for a slice credit, so the
        # ingest FIFO fills and the beats behind it are taken one a cycle.
        for row in range(4):
            case.sample(blocked + 4 * ((index + row) % 8))

        # configuration accepted in the cycle after a sample of its state
        state = (blocked + 1) % 4 + 4 * index
        kind, value = kinds[index % 4]
        case.sample(state)
        case.config(kind, state, value)
        configured.append(state)

        # two samples of one state as close as the ingest allows
        other = (blocked + 2) % 4 + 4 * (16 + index)
        case.sample(other)
        case.sample(other)

    # the configured states once more, then read back
    for state in configured:
        case.sample(state)
    for state in configured[:4]:
        case.config(rm.READ_CONFIG, state)
    return case


def top_update_skip():
    case = TopCase(209)
    rng = random.Random(1209)

    # SNR above, at and below the threshold on 16 states, four a slice
    mixed = range(16)
    for state in mixed:
        case.config(rm.SET_THRESHOLD, state, THRESHOLD)
    for _ in range(4):
        for state in mixed:
            case.sample(state, snr=rng.choice((THRESHOLD + 1, THRESHOLD, THRESHOLD - 1,
                                               rng.randrange(THRESHOLD))))
    for state in range(4):
        case.config(rm.READ_CONFIG, state)

    # every sample skipped from reset, one state a slice
    never = range(16, 20)
    for state in never:
        case.config(rm.SET_THRESHOLD, state, 0xFFFF)
    for _ in range(3):
        for state in never:
            case.sample(state, snr=0xFFFE)
    for state in never:
        case.config(rm.READ_CONFIG, state)

    # A trained state skipped for a run of samples, then updated again. The
    # history takes the skipped samples, so the first update after the run
    # reads them as its regressor.
    for _ in range(6):
        case.sample(21, snr=THRESHOLD)
    case.config(rm.SET_THRESHOLD, 21, THRESHOLD)
    case.config(rm.READ_CONFIG, 21)
    for _ in range(4):
        case.sample(21, snr=THRESHOLD - 1)
        case.sample(25, snr=THRESHOLD - 1)
    case.config(rm.READ_CONFIG, 21)
    for _ in range(3):
        case.sample(21, snr=THRESHOLD + 1)
    case.config(rm.READ_CONFIG, 21)

    # back to back in one state across the threshold
    case.config(rm.SET_THRESHOLD, 22, THRESHOLD)
    for _ in range(4):
        case.sample(22, snr=0)
        case.sample(22, snr=THRESHOLD - 1)
        case.sample(22, snr=THRESHOLD)

    # threshold written right behind a sample of its state
    for value in (0xFFFF, 0, 0xFFFF):
        case.sample(23, snr=THRESHOLD)
        case.config(rm.SET_THRESHOLD, 23, value)
        case.sample(23, snr=THRESHOLD)

    # a matrix reset is written whatever the threshold
    case.config(rm.SET_THRESHOLD, 21, 0xFFFF)
    case.config(rm.RESET_MATRIX, 21)
    case.sample(21, snr=0)
    case.config(rm.READ_CONFIG, 21)
    return case


def top_saturation_flag():
    case = TopCase(210)
    zero = [(0, 0)] * 4

    # One saturating state a slice: state 1 saturates the reciprocal in every
    # update, state 2 limits the W exponent as in slice_saturation_flag, state
    # 7 holds D at its floor after 30 updates, and state 4 saturates the
    # reciprocal with every update skipped. States 0, 3, 5 and 6 never
    # saturate.
    case.config(rm.SET_LAMBDA, 1, 12000)
    case.config(rm.SET_LAMBDA, 2, 16384)
    case.config(rm.SET_LAMBDA, 4, 12000)
    case.config(rm.SET_THRESHOLD, 4, 0xFFFF)
    case.config(rm.SET_LAMBDA, 7, 65535)
    clean = (0, 5, 6, 3)
    for index in range(40):
        if index < 12:
            case.sample(1, zero)
        case.sample(2, zero if index < 36 else TINY if index == 36 else FULL_SCALE)
        if index % 6 == 0:
            case.sample(4, zero, snr=0)
        case.sample(7, zero)
        case.sample(clean[index % 4])
        case.sample(clean[(index + 1) % 4])
    for state in (1, 2, 4, 7):
        case.config(rm.READ_CONFIG, state)

    # back to normal: the flag covers only the saturated updates
    for state in (1, 2, 4, 7):
        case.config(rm.SET_LAMBDA, state, 32113)
        case.config(rm.SET_THRESHOLD, state, 0)
        case.config(rm.RESET_MATRIX, state)
    for _ in range(3):
        for state in (1, 2, 4, 7):
            case.sample(state)
    case.config(rm.READ_CONFIG, 2)
    return case


# -----------------------------------------------------------------------------
# Tracking cases against floating-point RLS
# -----------------------------------------------------------------------------

# Rules of a measuring window: every coefficient against the tracking limits,
# or the masked coefficients against the limit with one coefficient silent
WINDOW_TRACKING = 0
WINDOW_ACTIVE = 1
ALL_COEFFICIENTS = 0xF


# Written without numpy, so that the committed predictions do not depend on
# the BLAS kernels of the machine that runs the generator.
class FloatRls:
    """Floating-point RLS from P = 100 I and W = 0, on values in full scale."""

    def __init__(self, lam):
        self.lam = lam / 32768
        self.p = [[100.0 + 0j if row == col else 0j for col in range(nm.ORDER)]
                  for row in range(nm.ORDER)]
        self.w = [[0j] * nm.OUTPUTS for _ in range(nm.ORDER)]

    def update(self, d, x, z):
        order = range(nm.ORDER)
        pi = [sum(self.p[i][j] * x[j] for j in order) for i in order]
        gamma = self.lam + sum(x[j].conjugate() * pi[j] for j in order).real
        gain = [value / gamma for value in pi]
        error = [d[k] - sum(self.w[i][k].conjugate() * x[i] for i in order)
                 for k in range(nm.OUTPUTS)]
        for i in order:
            for k in range(nm.OUTPUTS):
                self.w[i][k] += gain[i] * error[k].conjugate()
        p = [[(self.p[i][j] - gain[i] * pi[j].conjugate()) / self.lam for j in order]
             for i in order]
        self.p = [[(p[i][j] + p[j][i].conjugate()) / 2 for j in order] for i in order]
        return [sum(self.w[i][k].conjugate() * z[i] for i in order) for k in range(nm.OUTPUTS)]


def full_scale(values):
    return [complex(re, im) / 32768 for re, im in values]


class TrackingCase(TopCase):
    """State 0 from reset, with the samples and lambda of a model tracking test."""

    def __init__(self, seed, lam=nm.LAMBDA_INIT, amplitude=0.25, noise=0.02, silent=None):
        super().__init__(seed)
        self.channel = Channel(seed, amplitude, noise)
        if silent is not None:
            self.channel.silent[0] = {silent}
        self.reference = FloatRls(lam)
        self.predictions = []
        self.windows = []
        self.expected = None
        if lam != nm.LAMBDA_INIT:
            self.config(rm.SET_LAMBDA, 0, lam)
            self.predictions.append(0)

    # Each prediction line holds the floating-point prediction of a SAMPLE
    # result, in LSB, and the next sample, which the last SAMPLE never sends.
    def run(self, updates, quiet=0, change=None):
        zero = [(0, 0)] * nm.OUTPUTS
        sample = self.channel.sample(0)
        if quiet:
            sample = zero
        previous = previous2 = zero
        for index in range(updates):
            if index == change:
                del self.channel.paths[0]
                self.channel.path(0)
            self.sample(0, sample, snr=0)
            x = full_scale(previous + previous2)
            z = full_scale(sample + previous)
            predicted = self.reference.update(full_scale(sample), x, z)
            following = self.channel.sample(0)
            if index + 1 < quiet:
                following = zero
            line = nm.pack_complex(following)
            for part, value in enumerate(v for y in predicted for v in (y.real, y.imag)):
                bits = struct.unpack(">Q", struct.pack(">d", value * 32768))[0]
                line |= bits << (128 + 64 * part)
            self.predictions.append(line)
            previous, previous2 = sample, previous
            sample = following

    def window(self, start, stop, rule=WINDOW_TRACKING, mask=ALL_COEFFICIENTS):
        self.windows.append((rule << 36) | (mask << 32) | (stop << 16) | start)

    # The expected results stay those of the clean beats.
    def corrupt(self, index):
        self.expected = {revision: TopCase.results(self, revision) for revision in REVISION_SUFFIX}
        tlast, data = self.beats[index]
        self.beats[index] = (tlast, data ^ 1)

    def results(self, revision="A"):
        if self.expected is not None:
            return self.expected[revision]
        return super().results(revision)


# The cases below repeat the model's tracking tests on the top.
def top_tracking_lambda_16384():
    case = TrackingCase(0, lam=16384, noise=0.04)
    case.run(120)
    case.window(60, 120)
    return case


def top_tracking_lambda_27853():
    case = TrackingCase(3, lam=27853, noise=0.04)
    case.run(120)
    case.window(60, 120)
    return case


def top_tracking_snr_31db():
    case = TrackingCase(0, amplitude=0.5, noise=0.015)
    case.run(900)
    case.window(200, 900)
    return case


def top_tracking_after_silence():
    case = TrackingCase(0, noise=0.04)
    case.run(550, quiet=300)
    case.window(400, 550)
    return case


def top_tracking_silent_coefficient():
    case = TrackingCase(20, silent=3)
    case.run(4000, change=2000)
    case.window(1000, 2000, WINDOW_ACTIVE, 0x7)
    case.window(3000, 4000, WINDOW_ACTIVE, 0x7)
    return case


# Bad inputs of the tracking runs: a state inside the operating range, and
# the lambda 16384 case with one bit of sample 30 changed on the stream.
def top_tracking_in_range():
    case = TrackingCase(0)
    case.run(400)
    case.window(200, 400)
    return case


def top_tracking_bad():
    case = top_tracking_lambda_16384()
    case.corrupt(1 + 2 * 30 + 1)
    return case


TOP_CASES = {
    "top_basic": top_basic,
    "top_workload": top_workload,
    "top_one_state": top_one_state,
    "top_even": top_even,
    "top_drop": top_drop,
    "top_same_state": top_same_state,
    "top_resync": top_resync,
    "top_fill": top_fill,
    "top_forward": top_forward,
    "top_update_skip": top_update_skip,
    "top_saturation_flag": top_saturation_flag,
    "top_tracking_lambda_16384": top_tracking_lambda_16384,
    "top_tracking_lambda_27853": top_tracking_lambda_27853,
    "top_tracking_snr_31db": top_tracking_snr_31db,
    "top_tracking_after_silence": top_tracking_after_silence,
    "top_tracking_silent_coefficient": top_tracking_silent_coefficient,
    "top_tracking_in_range": top_tracking_in_range,
    "top_tracking_bad": top_tracking_bad,
}


# Each slice gives a skipped update in top_update_skip and a flagged result
# in top_saturation_flag, both in revision C.
REVISION_REACH = {
    "top_update_skip": ("skipped update", lambda header: not header >> 33 & 1),
    "top_saturation_flag": ("saturation flag", lambda header: header >> 34 & 1),
}


def check_revision_reach(name, case):
    what, reached = REVISION_REACH[name]
    slices = {rm.field(header, 6, 0) % rm.SLICES for header, _ in case.results("C")
              if rm.field(header, 111, 108) == rm.SAMPLE + 8 and reached(header)}
    missed = sorted(set(range(rm.SLICES)) - slices)
    if missed:
        raise SystemExit(f"{name} gives no {what} in revision C from slice "
                         f"{', '.join(str(index) for index in missed)}")


# -----------------------------------------------------------------------------
# Output files
# -----------------------------------------------------------------------------

def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def write(path, text):
    with open(path, "w", newline="\n") as handle:
        handle.write(text)


def write_slice_case(out, name, case):
    for revision, suffix in REVISION_SUFFIX.items():
        results = case.results(revision)
        write(os.path.join(out, f"{name}{suffix}.out.hex"), hex_lines(results, 41))
    write(os.path.join(out, f"{name}.in.hex"), hex_lines(case.words, 104))
    write(os.path.join(out, f"{name}.count.hex"), hex_lines([len(case.words), len(results)], 8))
    return len(case.words), len(results)


def write_top_case(out, name, case):
    for revision, suffix in REVISION_SUFFIX.items():
        packets = case.results(revision)
        write(os.path.join(out, f"{name}{suffix}.out.hex"),
              hex_lines([(data << 128) | header for header, data in packets], 64))
    beats = [(tlast << 128) | data for tlast, data in case.beats]
    write(os.path.join(out, f"{name}.in.hex"), hex_lines(beats, 33))
    write(os.path.join(out, f"{name}.mask.hex"), hex_lines(case.masks, 1))
    write(os.path.join(out, f"{name}.count.hex"), hex_lines([len(beats), len(packets)], 8))
    if isinstance(case, TrackingCase):
        write(os.path.join(out, f"{name}.float.hex"), hex_lines(case.predictions, 160))
        write(os.path.join(out, f"{name}.window.hex"), hex_lines(case.windows, 10))
    return len(beats), len(packets)


README_HEAD = """\
.. Generated by model/gen_cases.py from the reference model. Do not edit.

================
Test vector sets
================

Every file in this directory is generated by ``model/gen_cases.py`` from the
bit-exact reference model (``model/rls_model.py``, ``model/rls_factored.py``
and ``model/rls_numerics.py``), except the unit vectors of section 4 and the
folder ``checks``, which holds the hand-written bad inputs of the project's
own checks. The generator uses fixed seeds, so a run gives
identical files. To regenerate them after a model change, run the following
from the repository root and commit the result with the model.

.. code-block:: sh

   python3 model/gen_cases.py

The model tests (``python3 -m pytest model/tests``) fail while the committed
files differ from a fresh run.

1 File formats
==============

Every ``.hex`` file of a case holds one word a line in fixed-width hexadecimal, most
significant digit first, with no comments or blank lines, so it can be read
with ``$readmemh``. The files of a case are listed below.

=====================  =======  ================================================
File                   Digits   Line contents
=====================  =======  ================================================
slice_NAME.in.hex      104      dispatch word (416 bits), in dispatch order
slice_NAME.out.hex     41       result word (163 bits), in request order
slice_NAME.b.out.hex   41       result word of revision B (update skip)
slice_NAME.c.out.hex   41       result word of revision C (update skip and
                                saturation flag)
slice_NAME.count.hex   8        number of dispatch words, then of results
top_NAME.in.hex        33       SRS beat {tlast, tdata[127:0]}
top_NAME.out.hex       64       result packet {data beat, header beat}
top_NAME.b.out.hex     64       result packet of revision B
top_NAME.c.out.hex     64       result packet of revision C
top_NAME.mask.hex      1        1 compares header and data, 0 the header only
top_NAME.count.hex     8        number of input beats, then of results
top_NAME.float.hex     160      floating-point prediction of a SAMPLE result
                                (four complex values as IEEE doubles in LSB,
                                bits 639:128, real part of coefficient 0
                                lowest) and the sample it predicts (127:0),
                                zero for a configuration result
top_NAME.window.hex    10       measuring window {rule[3:0], coefficient
                                mask[3:0], end[15:0], start[15:0]}
=====================  =======  ================================================

Slice cases start from the slice's post-reset contents. Slice cases use
global state 4 l + (l mod 4) for local state l, so the state bits [1:0]
that the slice ignores are not constant. Top cases start from the post-reset
state, except ``top_resync``. That case first sets lambda and the threshold
of each of its 16 states, sends two warm-up samples of each state and then
resets their matrices, so its results are the same from any start state. The
data beats of those warm-up and configuration results are masked, because
they depend on the earlier history and on the drop and saturation counts.

Sample data come from a synthetic channel. For every state, four complex
coefficients follow rotating phasors of about 0.25 full scale, with noise of
0.02 rms in each part, and the SNR estimates lie around a threshold of 1000.
Three slice cases drive the update to the limits of its arithmetic
(Aldergrove-RLS numerics, section 3) with samples of their own.
``slice_saturation`` sets lambda below 0.5, at 0.5 and above 1.0, the last
two with zero samples. ``slice_corner`` sends constant full-scale samples at
lambda 0.5, which excite one direction only, so D of the others reaches
D_EXP_MAX and U and W grow to their limits. ``slice_renorm`` sends a
constant sample that makes U grow faster than its storage exponent follows,
and a state's second sample tuned so that the largest part of W' is -4096.
Each condition below is reached by at least one update of its case, and the
generator stops with an error when one is no longer reached.

{corners}
No stimulus reaches the conditions below.

{unreached}
The drop count of a configuration result is the number of packets that were
dropped ahead of the request in stream order. ``top_drop`` keeps at least 12
samples between its configuration requests and its bad packets.

Every slice case has the expected results of each revision of the slice.
Revision A is the base. In revision B a SAMPLE whose SNR estimate is below
its state's threshold is not written back, and in revision C the spare result
bit also marks a SAMPLE whose update saturated the reciprocal or limited a
value of the state. ``slice_update_skip`` sends SNR estimates above, at and
below the threshold in the same rounds, a state whose every sample is
skipped, and a trained state that is skipped for a run of samples and then
updated again, with configuration reads around them.
``slice_saturation_flag`` saturates the reciprocal, limits the W exponent,
holds D at its floor and saturates the reciprocal of a skipped update, each
in its own state, between states that never saturate.

Every top case also has the expected packets of each revision, in which the
slice's bits 160 to 162 appear as bits 32 to 34 of the result header.
``top_update_skip`` gives skipped updates in all four slices, with SNR
estimates above, at and below the threshold, a state of each slice skipped
from reset, a trained state skipped for a run of samples, and a threshold
written right behind a sample of its state. ``top_saturation_flag``
saturates the reciprocal, limits the W exponent, holds D at its floor and
saturates the reciprocal of a skipped update, each in a state of its own
slice beside clean states of the same slice. The generator stops with an
error if either case no longer reaches its rule in every slice in
revision C.

The tracking cases (``top_tracking_NAME``) repeat the model's tracking tests
on the top. Each sends state 0 the samples of the model test of the same
name from reset, with its seed, lambda, amplitude and noise, and SNR
estimates of 0. A SET_LAMBDA request comes first where lambda is not the
default. The ``float.hex`` file holds the predictions of floating-point RLS
started from P = 100 I and W = 0, with the same lambda and samples, and the
sample that each prediction is compared with. A window counts the state's
SAMPLE results from 0 and covers those from its start up to, not including,
its end, as the model test measures them. Rule 0 holds every coefficient to
the tracking limits of the Aldergrove-RLS numerics, section 6, and rule 1
holds the coefficients of the mask to the limit of that section with one
coefficient held at zero. Every tracking case lies inside the operating
range of that section, and the model meets the limits of every window.
``top_tracking_in_range`` is a further state of 400 samples at the default
lambda. ``top_tracking_bad`` is ``top_tracking_lambda_16384`` with bit 0 of
sample 30 changed on the stream but not in the expected results, the bad
input of the tracking runs.

2 Cases
=======

The generated cases and their sizes are listed below.

"""

CASE_NOTES = {
    "slice_basic": "default read-back, SET_LAMBDA and SET_THRESHOLD, samples on 8 states",
    "slice_workload": "32 states x 5 rounds of samples in ascending order",
    "slice_same_state": "runs of 2 to 4 back-to-back samples of one state",
    "slice_config_inflight": "configuration of a state right after its sample",
    "slice_saturation": "lambda below range, D held at D_EXP_MAX and at its floor",
    "slice_corner": "es' and wexp' limited, U' and W' terms and parts limited",
    "slice_renorm": "es' raised by the product bound, W' largest part -4096",
    "slice_update_skip": "SNR above, at and below the threshold, skipped runs",
    "slice_saturation_flag": "each kind of saturation in its own state, others clean",
    "top_basic": "configuration and samples on 16 states, reads of 0, 2, constant samples at lambda 0.5 on states 16 to 27 up to the U', W and es' limits, then reads of all",
    "top_workload": "6 rounds of all 128 states in ascending order",
    "top_one_state": "24 samples of state 0 back to back",
    "top_even": "even states only, reads of states 0 and 2 repeated",
    "top_drop": "bad packets among good ones, drop count read back",
    "top_same_state": "back-to-back samples of one state",
    "top_resync": "16 states brought to a known state from any start",
    "top_fill": "160 samples to fill the output FIFO",
    "top_forward": "a configuration right after a sample of its state",
    "top_update_skip": "SNR above, at and below the threshold in every slice",
    "top_saturation_flag": "each kind of saturation in a state of its own slice",
    "top_tracking_lambda_16384": "lambda 16384, 120 samples of state 0 with noise 0.04",
    "top_tracking_lambda_27853": "lambda 27853, 120 samples of state 0 with noise 0.04",
    "top_tracking_snr_31db": "900 samples of amplitude 0.5 with noise 0.015 (31 dB)",
    "top_tracking_after_silence": "300 zero samples, then 250 with noise 0.04",
    "top_tracking_silent_coefficient": "4,000 samples with coefficient 3 at zero",
    "top_tracking_in_range": "400 samples inside the operating range",
    "top_tracking_bad": "lambda 16384 case with a bit of sample 30 changed",
}


def table(heading, rows):
    width = max(len(text) for text, _ in rows + [heading])
    second = max(len(text) for _, text in rows + [heading])
    rule = f"{'=' * width}  {'=' * second}\n"
    lines = [rule, f"{heading[0]:<{width}}  {heading[1]}\n", rule]
    lines += [f"{first:<{width}}  {text}\n" for first, text in rows]
    return "".join(lines + [rule])


def corner_table():
    rows = [(corner, f"``{name}``") for name, corners in CORNER_CASES.items() for corner in corners]
    return table(("Condition", "Case"), rows)


def unreached_table():
    return table(("Condition", "Reason"), list(UNREACHED.items()))


def readme(sizes):
    width = max(len(name) for name in sizes)
    rule = f"{'=' * width}  ======  =======  {'=' * 58}\n"
    lines = [README_HEAD.replace("{corners}", corner_table()).replace("{unreached}", unreached_table()),
             rule, f"{'Case':<{width}}  Inputs  Results  Contents\n", rule]
    for name, (inputs, results) in sizes.items():
        lines.append(f"{name:<{width}}  {inputs:>6}  {results:>7}  {CASE_NOTES[name]}\n")
    lines.append(rule)
    lines.append("""
Inputs are dispatch words for a slice case and SRS beats for a top case.

3 Trace
=======

The generator prints the intermediate values of every update of a case (f,
alpha, the reciprocals, d', the partial gains, g, es', the P words of U'
and D', e, k, wexp', W' and y) and writes nothing. ``--revision`` picks the
revision, A by default:

.. code-block:: sh

   python3 model/gen_cases.py --trace slice_basic --revision B

4 Unit vectors
==============

The vectors of the unit benches are written by generators of their own,
each named in the comment line that opens its files. Their make targets
compare the committed files with a fresh run.

=================  ==============================  ===================================
Files              Generator                       Units
=================  ==============================  ===================================
float_*.hex        ``model/gen_float_cases.py``    pipelined reciprocal, complex-float
                                                   normalizer, adder and scaler of the
                                                   factored update
scalar_*.hex       ``model/gen_scalar_cases.py``   scalar unit of the factored update
                                                   (fmul, fadd, the select of d' and
                                                   the exponents of U' and W')
lane_*.hex         ``model/gen_lane_cases.py``     lane of the factored update (issues
                                                   and the results of their passes)
engine_*.hex       ``model/gen_engine_cases.py``   update engine of the slice
                                                   (operations, expected results and
                                                   memory contents)
=================  ==============================  ===================================
""")
    return "".join(lines)


def generate(out):
    os.makedirs(out, exist_ok=True)
    sizes = {}
    for name, build in SLICE_CASES.items():
        case = build()
        if name in CORNER_CASES:
            check_corners(name, case.words)
        sizes[name] = write_slice_case(out, name, case)
    for name, build in TOP_CASES.items():
        case = build()
        if name in REVISION_REACH:
            check_revision_reach(name, case)
        sizes[name] = write_top_case(out, name, case)
    write(os.path.join(out, "README.rst"), readme(sizes))
    return sizes


# -----------------------------------------------------------------------------
# Trace
# -----------------------------------------------------------------------------

def format_f(value):
    return f"({value[0]}, {value[1]}) = {nm.f_value(value):.6g}"


def format_vector(values):
    return " ".join(f"{re:6d}{im:+6d}j" for re, im in values)


def format_floats(values):
    return " ".join("0" if exponent is None else f"{re:6d}{im:+6d}j e{exponent}"
                    for (re, im), exponent in values)


def print_trace(index, word, result, trace):
    op = rm.decode_dispatch(word)
    print(f"update {index}: state {op['state']} tag {op['tag']} snr {op['snr']}")
    print(f"  f      {format_floats(trace['f'])}")
    for j, value in enumerate(trace["alpha"]):
        print(f"  alpha{j} {format_f(value)}")
    for j, value in enumerate(trace["inverse"]):
        print(f"  inv{j}   {format_f(value)}")
    for j, value in enumerate(trace["d_next"]):
        print(f"  d'{j}    {format_f(value)}")
    print(f"  b      {format_floats(trace['gains'])}")
    print(f"  g      {format_floats(trace['g'][1:])}")
    print(f"  es'    {trace['es_next']}")
    words = uf.block_words((trace["upper_next"], trace["d_next"]))
    for block_row in range(4):
        for block_col in range(4):
            print(f"  P'({block_row},{block_col}) {words[block_row][block_col]:032x}")
    print(f"  e      {format_floats(trace['e'])}")
    print(f"  k      {format_floats(trace['k'])}")
    print(f"  wexp'  {trace['wexp_next']}")
    for row, weights in enumerate(trace["weights_next"]):
        print(f"  W'[{row}]  {format_vector(weights)}")
    print(f"  sat_r {int(trace['sat_r'])}  sat_e {int(trace['sat_e'])}  written {int(trace['written'])}")
    print(f"  y      {format_vector(trace['y'])}")
    print(f"  result {result:041x}")


def trace_case(name, revision):
    if name in SLICE_CASES:
        words = SLICE_CASES[name]().words
        slice_count = 1
    elif name in TOP_CASES:
        model = rm.TopModel(revision)
        model.run(TOP_CASES[name]().beats)
        words = model.dispatch_log
        slice_count = rm.SLICES
    else:
        raise SystemExit(f"unknown case {name}")
    slices = [rm.SliceModel(revision) for _ in range(slice_count)]
    updates = 0
    for index, word in enumerate(words):
        slice_model = slices[rm.field(word, 393, 387) % slice_count]
        result = slice_model.execute(word)
        if slice_model.last_trace is None:
            op = rm.decode_dispatch(word)
            print(f"config {index}: kind {op['kind']} state {op['state']} tag {op['tag']} "
                  f"result {result:041x}")
            continue
        print_trace(index, word, result, slice_model.last_trace)
        updates += 1
    print(f"{updates} updates")


def main():
    parser = argparse.ArgumentParser(description="Write the test vector sets.")
    parser.add_argument("--out", default=DEFAULT_OUT, help="output directory")
    parser.add_argument("--trace", metavar="NAME", help="print the updates of one case")
    parser.add_argument("--revision", default="A", choices=nm.REVISIONS,
                        help="slice revision of the trace")
    args = parser.parse_args()
    if args.trace:
        trace_case(args.trace, args.revision)
        return
    for name, (inputs, results) in generate(args.out).items():
        print(f"{name:<32} {inputs:6d} inputs {results:6d} results")


if __name__ == "__main__":
    main()
