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
        self.matrix = nm.m_initial()
        self.sigma = nm.SIGMA_INIT
        self.weights = nm.w_initial()
        self.reference = FloatRls(lam)
        self.history = ([(0, 0)] * 4, [(0, 0)] * 4)
        self.quiet = False
        self.sample = self.channel.sample(0)
        self.saturations = 0
        self.asymmetric = 0
        self.deviation = []
        self.fixed_error = []
        self.float_error = []

    def step(self, check_hermitian=False):
        s_prev, s_prev2 = self.history
        x = s_prev + s_prev2
        z = self.sample + s_prev
        (self.matrix, self.sigma, self.weights, y, sat_r, sat_e,
         _) = nm.update(self.matrix, self.sigma, self.weights, self.lam, self.ilam,
                        self.sample, x, z)
        if sat_r or sat_e:
            self.saturations += 1
        if check_hermitian and not hermitian(self.matrix):
            self.asymmetric += 1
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


def hermitian(matrix):
    for i in range(nm.ORDER):
        if matrix[i][i][1] != 0:
            return False
        for j in range(i + 1, nm.ORDER):
            if matrix[j][i] != nm.conj(matrix[i][j]):
                return False
    return True


def blocks_hermitian(blocks):
    matrix = nm.m_from_blocks(blocks)
    return hermitian(matrix)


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
# (2) long run at lambda 0.98: exact symmetry and accuracy
# -----------------------------------------------------------------------------

def test_long_run_hermitian():
    run = Run(10)
    for _ in range(100000):
        run.step(check_hermitian=True)
    figures = run.figures(WARM_UP)
    print(f"100000 updates: {run.asymmetric} asymmetric, {run.saturations} saturated, "
          f"deviation rms {figures['rms']:.2f} LSB, max {figures['max']:.1f} LSB, "
          f"excess error {figures['excess_db']:.4f} dB")
    assert run.asymmetric == 0
    assert blocks_hermitian(nm.m_to_blocks(run.matrix))
    assert figures["rms"] <= DEVIATION_RMS_LSB
    assert figures["max"] <= DEVIATION_MAX_LSB
    assert figures["excess_db"] <= EXCESS_ERROR_DB


# -----------------------------------------------------------------------------
# (3) bounded forgetting with one coefficient held at zero
# -----------------------------------------------------------------------------

@pytest.mark.xfail(strict=True, reason=(
    "the silent diagonal of P grows by 1/lambda an update and sets the scale of M, so the "
    "active diagonal falls to DIAG_FLOOR within 200 updates and rounding makes M indefinite, "
    "sigma holds at EXP_MAX from about update 560 and forgetting stops "
    "(Aldergrove-RLS numerics, section 6)"))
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
              f"floating point {figures['float_db']:.2f} dB")
    print(f"{run.saturations} saturated updates, sigma {run.sigma}")
    assert before["excess_db"] <= SILENT_EXCESS_DB
    assert after["excess_db"] <= SILENT_EXCESS_DB


# -----------------------------------------------------------------------------
# (4) tracking at low lambda, high SNR and after a silence
# -----------------------------------------------------------------------------

# Each case runs one state, its seed picked among the first four that fail.
TRACKING_CASES = [
    pytest.param(dict(seed=0, lam=16384, noise=0.04, updates=120, start=60),
                 id="lambda_16384", marks=pytest.mark.xfail(strict=True, reason=(
                     "19,717 LSB rms and 15.5 dB of excess error: M cannot hold the eigenvalue "
                     "spread of P at a forgetting window of two updates, and sigma holds at "
                     "EXP_MAX (Aldergrove-RLS numerics, section 6)"))),
    pytest.param(dict(seed=3, lam=27853, noise=0.04, updates=120, start=60),
                 id="lambda_27853", marks=pytest.mark.xfail(strict=True, reason=(
                     "21,429 LSB rms and 20.8 dB of excess error: M loses definiteness and "
                     "sigma holds at EXP_MAX (Aldergrove-RLS numerics, section 6)"))),
    pytest.param(dict(seed=0, amplitude=0.5, noise=0.015, updates=900, start=200),
                 id="snr_31db", marks=pytest.mark.xfail(strict=True, reason=(
                     "14,913 LSB rms and 27.5 dB of excess error at 31 dB SNR: M loses "
                     "definiteness and sigma holds at EXP_MAX (Aldergrove-RLS numerics, "
                     "section 6)"))),
    pytest.param(dict(seed=0, noise=0.04, quiet=300, updates=550, start=400),
                 id="after_silence", marks=pytest.mark.xfail(strict=True, reason=(
                     "19,029 LSB rms and 21.6 dB of excess error over the last 150 of 250 "
                     "updates after 300 zero samples: P grows 430 times in the silence, the "
                     "first samples after it leave a spread that M cannot hold, and sigma "
                     "holds at EXP_MAX (Aldergrove-RLS numerics, section 6)"))),
]


@pytest.mark.parametrize("case", TRACKING_CASES)
def test_tracking(case):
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
          f"excess error {figures['excess_db']:.2f} dB, {run.saturations} saturated, "
          f"sigma {run.sigma}")
    assert figures["rms"] <= DEVIATION_RMS_LSB
    assert figures["max"] <= DEVIATION_MAX_LSB
    assert figures["excess_db"] <= EXCESS_ERROR_DB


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
