# =============================================================================
# test_factored.py : tracking and invariants of the factored update
# =============================================================================

import os
import random
import sys

import numpy as np
import pytest

MODEL_DIR = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, MODEL_DIR)

import factored_study as fs
import rls_factored as uf
import rls_numerics as nm

SEEDS = (0, 1)
NAMED_CASES = [name for name in fs.CASES if not name.startswith(("g_", "h_"))]


def random_sample(rng, count, scale=12000):
    return [(rng.randint(-scale, scale), rng.randint(-scale, scale)) for _ in range(count)]


# -----------------------------------------------------------------------------
# Tracking of floating-point RLS
# -----------------------------------------------------------------------------

@pytest.mark.parametrize("seed", SEEDS)
@pytest.mark.parametrize("name", NAMED_CASES)
def test_tracks_floating_point(name, seed):
    _, _, _, rms, peak, excess, saturated, _, met = fs.run((name, seed, "factored"))
    assert met, f"{name} seed {seed}: {rms:.1f} LSB rms, {peak:.0f} peak, {excess:.3f} dB"
    assert saturated == 0


# -----------------------------------------------------------------------------
# One update against the recursion in double precision
# -----------------------------------------------------------------------------

def test_update_keeps_p():
    rng = random.Random(3)
    lam = 31000
    ilam = nm.recip(nm.normF(lam, 15))[0]
    state = uf.initial()
    for _ in range(40):
        x = random_sample(rng, nm.ORDER, 9000)
        d = random_sample(rng, nm.OUTPUTS, 9000)
        p = np.array(uf.p_value(state))
        regressor = np.array([complex(*value) for value in x]) / 32768
        projected = p @ regressor
        gain = projected / (lam / 32768 + np.vdot(regressor, projected).real)
        expected = (p - np.outer(gain, projected.conj())) / (lam / 32768)
        state, _, sat_r, sat_e = uf.update(state, lam, ilam, d, x, x[:4] + x[:4])
        error = np.abs(np.array(uf.p_value(state)) - expected).max() / np.abs(expected).max()
        assert error < 1e-3
        assert not (sat_r or sat_e)


# -----------------------------------------------------------------------------
# Write-back enable
# -----------------------------------------------------------------------------

def test_skipped_update_keeps_state():
    rng = random.Random(5)
    lam = 32113
    ilam = nm.recip(nm.normF(lam, 15))[0]
    state = uf.initial()
    for _ in range(20):
        x = random_sample(rng, nm.ORDER)
        state, _, _, _ = uf.update(state, lam, ilam, random_sample(rng, nm.OUTPUTS), x, x[:4] + x[:4])
    x = random_sample(rng, nm.ORDER)
    z = random_sample(rng, nm.ORDER)
    kept, y, _, _ = uf.update(state, lam, ilam, random_sample(rng, nm.OUTPUTS), x, z,
                              write_back=False)
    assert kept == state
    weights, wexp = state[4], state[6]
    for col in range(nm.OUTPUTS):
        total = [sum(nm.cmul_conj_a(weights[i][col], z[i])[part] for i in range(nm.ORDER))
                 for part in (0, 1)]
        assert y[col] == tuple(nm.sat16(nm.rnd(value, 15 - wexp)) for value in total)


# -----------------------------------------------------------------------------
# Lane width
# -----------------------------------------------------------------------------

def test_lane_check_fails_on_overflow():
    with pytest.raises(uf.LaneOverflow):
        uf.lane_pass((1 << 20, 0), 15, [])


# Extreme input: full-scale constants and random samples, silences and tiny
# values, at the smallest and largest lambda. No lane sum may leave 36 bits.
@pytest.mark.parametrize("lam", (16384, 32768))
def test_extreme_input_fits_lanes(lam):
    rng = random.Random(lam)
    ilam = nm.recip(nm.normF(lam, 15))[0]
    state = uf.initial()
    history = ([(0, 0)] * 4, [(0, 0)] * 4)
    mode = 0
    for _ in range(1000):
        if rng.random() < 0.02:
            mode = rng.randrange(5)
        if mode == 0:
            sample = [(0, 0)] * 4
        elif mode == 1:
            sample = [(rng.choice((-32768, 32767)), rng.choice((-32768, 32767))) for _ in range(4)]
        elif mode == 2:
            sample = random_sample(rng, 4, 3)
        elif mode == 3:
            sample = random_sample(rng, 4, 32767)
        else:
            sample = [(32767, 0)] * 4
        x = history[0] + history[1]
        state, _, _, _ = uf.update(state, lam, ilam, sample, x, sample + history[0])
        history = (sample, history[0])
        assert uf.ES_MIN <= state[2] <= uf.ES_MAX
        assert uf.W_EXP_MIN <= state[6] <= uf.W_EXP_MAX


# -----------------------------------------------------------------------------
# Storage
# -----------------------------------------------------------------------------

def test_block_words_round_trip():
    rng = random.Random(7)
    lam = 20000
    ilam = nm.recip(nm.normF(lam, 15))[0]
    state = uf.initial()
    for _ in range(30):
        x = random_sample(rng, nm.ORDER, 20000)
        state, _, _, _ = uf.update(state, lam, ilam, x[:4], x, x)
        upper, dvec = uf.from_block_words(uf.block_words(state))
        assert dvec == state[1]
        assert all(upper[i][j] == state[0][i][j]
                   for i in range(nm.ORDER) for j in range(i + 1, nm.ORDER))
        assert all(word < 1 << 128 for row in uf.block_words(state) for word in row)


def test_exponent_check_fails_out_of_range():
    with pytest.raises(uf.ExponentRange):
        uf.cnorm(1 << 20, 0, uf.C_EXP_LIMITS[1])
