# =============================================================================
# test_model.py : accuracy and invariants of the reference model
# =============================================================================

import filecmp
import os
import subprocess
import sys

import numpy as np
import pytest

MODEL_DIR = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ROOT = os.path.dirname(MODEL_DIR)
sys.path.insert(0, MODEL_DIR)

import gen_cases
import rls_factored as uf
import rls_numerics as nm

# Prediction accuracy against floating point, in LSB of Q1.15 per real part
WARM_UP = 200
DEVIATION_RMS_LSB = 16
DEVIATION_MAX_LSB = 256
EXCESS_ERROR_DB = 0.1

# Active coefficients with one coefficient held at zero
SILENT_EXCESS_DB = 3.0

# Reciprocal relative error
RECIP_ERROR = 2.0 ** -13


# -----------------------------------------------------------------------------
# Floating-point RLS and a run of both
# -----------------------------------------------------------------------------

def to_complex(values):
    return np.array([complex(re, im) for re, im in values]) / 32768


# Floating-point predictions are saturated to the range of y before the
# figures of numerics section 6 are taken.
def full_scale(values):
    top = 32767 / 32768
    return np.clip(values.real, -1, top) + 1j * np.clip(values.imag, -1, top)


class FloatRls:
    def __init__(self, lam):
        self.lam = lam / 32768
        self.p = 100 * np.eye(nm.ORDER, dtype=complex)
        self.w = np.zeros((nm.ORDER, nm.OUTPUTS), dtype=complex)

    def update(self, d, x, z):
        pi = self.p @ x
        gain = pi / (self.lam + np.vdot(x, pi).real)
        error = d - self.w.conj().T @ x
        self.w += np.outer(gain, error.conj())
        self.p = (self.p - np.outer(gain, pi.conj())) / self.lam
        self.p = (self.p + self.p.conj().T) / 2
        return self.w.conj().T @ z


class Run:
    """Fixed-point model and floating-point RLS on one synthetic state."""

    def __init__(self, seed, lam=nm.LAMBDA_INIT, silent=None, amplitude=0.25, noise=0.02):
        self.channel = gen_cases.Channel(seed, amplitude, noise)
        if silent is not None:
            self.channel.silent[0] = {silent}
        self.lam = lam
        self.ilam = nm.recip(nm.normF(lam, 15))[0]
        self.state = uf.initial()
        self.reference = FloatRls(lam)
        self.history = ([(0, 0)] * 4, [(0, 0)] * 4)
        self.quiet = False
        self.sample = self.channel.sample(0)
        self.saturations = 0
        self.deviation = []
        self.fixed_error = []
        self.float_error = []

    def step(self):
        s_prev, s_prev2 = self.history
        x = s_prev + s_prev2
        z = self.sample + s_prev
        self.state, y, sat_r, sat_e = uf.update(self.state, self.lam, self.ilam, self.sample, x, z)
        if sat_r or sat_e:
            self.saturations += 1
        y_float = full_scale(self.reference.update(to_complex(self.sample), to_complex(x),
                                                   to_complex(z)))
        self.history = (self.sample, s_prev)
        self.sample = self.channel.sample(0)
        if self.quiet:
            self.sample = [(0, 0)] * nm.OUTPUTS
        target = to_complex(self.sample)
        y_fixed = to_complex(y)
        difference = (y_fixed - y_float) * 32768
        self.deviation.append(np.concatenate([difference.real, difference.imag]))
        self.fixed_error.append(np.abs(target - y_fixed) ** 2)
        self.float_error.append(np.abs(target - y_float) ** 2)

    def figures(self, start, stop=None, coefficients=slice(None)):
        deviation = np.array(self.deviation[start:stop])
        fixed = np.array(self.fixed_error[start:stop])[:, coefficients].mean()
        reference = np.array(self.float_error[start:stop])[:, coefficients].mean()
        return {
            "rms": float(np.sqrt(np.mean(deviation ** 2))),
            "max": float(np.abs(deviation).max()),
            "excess_db": float(10 * np.log10(fixed / reference)),
            "fixed_db": float(10 * np.log10(fixed)),
            "float_db": float(10 * np.log10(reference)),
        }


# D positive and within its bounds, the exponents within their ranges, and
# the P words giving back U and D
def state_sound(state):
    upper, dvec, es, ul, weights, wl, wexp = state
    if not all(1 << 14 <= mant < 1 << 15 and uf.D_EXP_MIN <= exp <= uf.D_EXP_MAX
               for mant, exp in dvec):
        return False
    if not (uf.ES_MIN <= es <= uf.ES_MAX and uf.W_EXP_MIN <= wexp <= uf.W_EXP_MAX):
        return False
    if (ul, wl) != (uf.largest_part(upper).bit_length(), uf.largest_part(weights).bit_length()):
        return False
    stored_upper, stored_d = uf.from_block_words(uf.block_words(state))
    return stored_d == dvec and all(stored_upper[i][j] == upper[i][j]
                                    for i in range(nm.ORDER) for j in range(i + 1, nm.ORDER))


# -----------------------------------------------------------------------------
# (1) prediction accuracy against floating-point RLS
# -----------------------------------------------------------------------------

def test_prediction_accuracy():
    for seed in range(4):
        run = Run(seed)
        for _ in range(3000):
            run.step()
        figures = run.figures(WARM_UP)
        print(f"seed {seed}: deviation rms {figures['rms']:.2f} LSB, max {figures['max']:.1f} LSB, "
              f"excess error {figures['excess_db']:.4f} dB")
        assert figures["rms"] <= DEVIATION_RMS_LSB
        assert figures["max"] <= DEVIATION_MAX_LSB
        assert figures["excess_db"] <= EXCESS_ERROR_DB
        assert run.saturations == 0


# -----------------------------------------------------------------------------
# (2) long run at lambda 0.98: sound state and accuracy
# -----------------------------------------------------------------------------

def test_long_run():
    run = Run(10)
    unsound = 0
    for index in range(100000):
        run.step()
        if index % 1000 == 999:
            unsound += not state_sound(run.state)
    figures = run.figures(WARM_UP)
    print(f"100000 updates: {unsound} of 100 checks unsound, {run.saturations} saturated, "
          f"deviation rms {figures['rms']:.2f} LSB, max {figures['max']:.1f} LSB, "
          f"excess error {figures['excess_db']:.4f} dB")
    assert unsound == 0
    assert run.saturations == 0
    assert figures["rms"] <= DEVIATION_RMS_LSB
    assert figures["max"] <= DEVIATION_MAX_LSB
    assert figures["excess_db"] <= EXCESS_ERROR_DB


# -----------------------------------------------------------------------------
# (3) one coefficient held at zero
# -----------------------------------------------------------------------------

def test_silent_coefficient():
    run = Run(20, silent=3)
    for index in range(4000):
        if index == 2000:
            del run.channel.paths[0]
            run.channel.path(0)
        run.step()
    active = [0, 1, 2]
    before = run.figures(1000, 2000, active)
    after = run.figures(3000, 4000, active)
    for label, figures in (("before", before), ("after", after)):
        print(f"{label} the change: active error {figures['fixed_db']:.2f} dB, "
              f"floating point {figures['float_db']:.2f} dB, excess {figures['excess_db']:.2f} dB")
    assert before["excess_db"] <= SILENT_EXCESS_DB
    assert after["excess_db"] <= SILENT_EXCESS_DB
    assert run.saturations == 0


# -----------------------------------------------------------------------------
# (4) tracking at low lambda, high SNR and after a silence
# -----------------------------------------------------------------------------

TRACKING_CASES = {
    "lambda_16384": dict(seed=0, lam=16384, noise=0.04, updates=120, start=60),
    "lambda_27853": dict(seed=3, lam=27853, noise=0.04, updates=120, start=60),
    "snr_31db": dict(seed=0, amplitude=0.5, noise=0.015, updates=900, start=200),
    "after_silence": dict(seed=0, noise=0.04, quiet=300, updates=550, start=400),
}


@pytest.mark.parametrize("name", TRACKING_CASES)
def test_tracking(name):
    case = TRACKING_CASES[name]
    run = Run(case["seed"], lam=case.get("lam", nm.LAMBDA_INIT),
              amplitude=case.get("amplitude", 0.25), noise=case["noise"])
    quiet = case.get("quiet", 0)

    # zero samples, then the channel
    if quiet:
        run.quiet = True
        run.sample = [(0, 0)] * nm.OUTPUTS
    for index in range(case["updates"]):
        if index == quiet - 1:
            run.quiet = False
        run.step()

    figures = run.figures(case["start"])
    print(f"deviation rms {figures['rms']:.1f} LSB, max {figures['max']:.1f} LSB, "
          f"excess error {figures['excess_db']:.2f} dB, {run.saturations} saturated")
    assert figures["rms"] <= DEVIATION_RMS_LSB
    assert figures["max"] <= DEVIATION_MAX_LSB
    assert figures["excess_db"] <= EXCESS_ERROR_DB
    assert run.saturations == 0


# -----------------------------------------------------------------------------
# (5) reciprocal accuracy over the 64 seed intervals
# -----------------------------------------------------------------------------

def test_recip_accuracy():
    worst_all = 0.0
    for index in range(64):
        worst = 0.0
        for mant in range((1 << 14) + 256 * index, (1 << 14) + 256 * (index + 1)):
            for exponent in (-1, 0, 7, 30):
                result, saturated = nm.recip((mant, exponent))
                assert not saturated
                assert (1 << 14) <= result[0] < (1 << 15)
                error = abs(nm.f_value(result) * nm.f_value((mant, exponent)) - 1)
                worst = max(worst, error)
        assert worst < RECIP_ERROR, f"interval {index}: error {worst:.3g}"
        worst_all = max(worst_all, worst)
    print(f"worst relative error {worst_all:.3g} ({worst_all * 2 ** 14:.3f} x 2^-14)")
    assert nm.recip(nm.ZERO_F) == (nm.RECIP_SATURATED, True)
    assert nm.recip(((1 << 15) - 1, -2)) == (nm.RECIP_SATURATED, True)
    assert nm.recip(nm.normF(nm.LAMBDA_INIT, 15)) == ((16718, 0), False)


# -----------------------------------------------------------------------------
# (6) committed cases match a fresh run of the generator
# -----------------------------------------------------------------------------

def test_cases_up_to_date(tmp_path):
    subprocess.run([sys.executable, os.path.join(MODEL_DIR, "gen_cases.py"), "--out", str(tmp_path)],
                   check=True, capture_output=True)
    committed = os.path.join(ROOT, "tests", "cases")
    fresh = sorted(os.listdir(tmp_path))
    assert fresh, "generator wrote nothing"
    missing = [name for name in fresh if not os.path.exists(os.path.join(committed, name))]
    assert not missing, f"not in tests/cases: {missing}"
    _, mismatch, errors = filecmp.cmpfiles(committed, tmp_path, fresh, shallow=False)
    assert not mismatch and not errors, f"out of date: {mismatch + errors}"
    generated = {name for name in os.listdir(committed)
                 if name.startswith(("slice_", "top_")) or name == "README.rst"}
    stale = sorted(generated - set(fresh))
    assert not stale, f"no longer generated: {stale}"
