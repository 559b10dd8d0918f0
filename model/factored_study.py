#!/usr/bin/env python3
# =============================================================================
# factored_study.py : tracking of P forms against floating-point RLS
# =============================================================================

import argparse
import cmath
import math
import multiprocessing
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import rls_factored as uf
import rls_numerics as nm

RMS_LSB = 16
PEAK_LSB = 256
EXCESS_DB = 0.1
SILENT_EXCESS_DB = 3.0

# Each case: lambda, amplitude, noise, samples, first measured sample, and
# optionally a quiet spell (first sample, length, noise), a silent
# coefficient, a fading period and a SET_LAMBDA (sample, new lambda).
def case(lam, amplitude, noise, samples, start, quiet=None, silent=None, period=0,
         switch=None, factored_reference=False):
    return dict(lam=lam, amplitude=amplitude, noise=noise, samples=samples, start=start,
                quiet=quiet, silent=silent, period=period, switch=switch,
                factored_reference=factored_reference)


CASES = {
    "a_16384_n030": case(16384, 0.25, 0.030, 120, 60),
    "a_16384_n054": case(16384, 0.25, 0.054, 120, 60),
    "a_16384_n060": case(16384, 0.25, 0.060, 120, 60),
    "a_27853_n040": case(27853, 0.25, 0.040, 120, 60),
    "a_24576_n040": case(24576, 0.25, 0.040, 1000, 200),
    "b_snr31_n012": case(32113, 0.50, 0.012, 900, 200),
    "b_fading_n012": case(32113, 0.50, 0.012, 900, 200, period=300),
    "b_32768_n012": case(32768, 0.25, 0.012, 900, 200),
    "c_zero300": case(32113, 0.25, 0.040, 550, 400, quiet=(0, 300, 0.0)),
    "c_zero1000": case(32113, 0.25, 0.040, 1250, 1100, quiet=(0, 1000, 0.0)),
    "c_quiet300_n002": case(32113, 0.25, 0.040, 550, 400, quiet=(0, 300, 0.002)),
    "c_spell300_n002": case(32113, 0.25, 0.040, 1100, 950, quiet=(500, 300, 0.002)),
    "d_silent": case(32113, 0.25, 0.020, 3000, 1500, silent=3),
    "e_24576_n004": case(24576, 0.25, 0.004, 600, 200),
    "e_19661_n004": case(19661, 0.25, 0.004, 300, 100),
    "e_16385_n004": case(16385, 0.25, 0.004, 300, 100),
    "e_16385_n010": case(16385, 0.25, 0.010, 300, 100),
    "e_switch_n010": case(32113, 0.25, 0.010, 700, 500, switch=(400, 16385)),
    "c_zero3000": case(32113, 0.25, 0.040, 3250, 3100, quiet=(0, 3000, 0.0),
                       factored_reference=True),
}

# Zero samples after 200 or 500 samples of signal, each spell long enough for
# every entry of D to reach D_EXP_MAX, the silent coefficient at both ends of
# the range, and long runs near lambda 1.0
CASES.update({
    "c_gap300_16384": case(16384, 0.25, 0.040, 1000, 900, quiet=(200, 300, 0.0),
                           factored_reference=True),
    "c_gap500_19661": case(19661, 0.25, 0.040, 1450, 1300, quiet=(500, 500, 0.0),
                           factored_reference=True),
    "c_gap1000_24576": case(24576, 0.25, 0.040, 1950, 1800, quiet=(500, 1000, 0.0),
                            factored_reference=True),
    "c_gap3000": case(32113, 0.25, 0.040, 3950, 3800, quiet=(500, 3000, 0.0),
                      factored_reference=True),
    "h_gap20000_32700": case(32700, 0.25, 0.040, 20950, 20800, quiet=(500, 20000, 0.0),
                             factored_reference=True),
    "d_silent_16384": case(16384, 0.50, 0.012, 400, 200, silent=3, factored_reference=True),
    "d_silent_32700": case(32700, 0.50, 0.012, 3000, 1500, silent=3, factored_reference=True),
    "h_32600_a50": case(32600, 0.50, 0.012, 20000, 18000),
    "h_32700_a50": case(32700, 0.50, 0.012, 20000, 18000),
})

# Known limits, outside the operating range: full-scale coefficients, and
# long runs at lambda above 32700. --limits runs these alone.
LIMIT_CASES = {
    "x_16384_a75": case(16384, 0.75, 0.012, 900, 200),
    "x_16384_a90": case(16384, 0.90, 0.012, 900, 200),
    "x_32768_a75": case(32768, 0.75, 0.012, 900, 200),
    "x_32768_a90": case(32768, 0.90, 0.012, 900, 200),
    "x_32735_a50": case(32735, 0.50, 0.012, 8000, 6000),
    "x_32768_a25": case(32768, 0.25, 0.012, 8000, 6000),
    "x_32768_a50": case(32768, 0.50, 0.012, 8000, 6000),
}

# The grid of the operating range: lambda from 0.5 to 1.0, per-part noise
# from 0.012, amplitude 0.25 and 0.5.
GRID_LAMBDAS = (16384, 19661, 24576, 27853, 31130, 32113, 32768)
GRID_NOISES = (0.012, 0.02, 0.04)
GRID_AMPLITUDES = (0.25, 0.5)
for grid_lambda in GRID_LAMBDAS:
    for grid_amplitude in GRID_AMPLITUDES:
        for grid_noise in GRID_NOISES:
            name = f"g_{grid_lambda}_a{int(grid_amplitude * 100):02d}_n{int(grid_noise * 1000):03d}"
            CASES[name] = case(grid_lambda, grid_amplitude, grid_noise, 900, 200)


# Each coefficient's amplitude follows |cos| over the fading period, from its
# own phase, so it passes through deep fades.
class FadingChannel(gen_cases.Channel):
    def __init__(self, seed, amplitude, noise, period):
        super().__init__(seed, amplitude, noise)
        self.period = period
        self.fade = [self.rng.uniform(0, math.pi) for _ in range(nm.OUTPUTS)]

    def value(self, state):
        paths = self.path(state)
        step = self.time[state]
        self.time[state] += 1
        values = []
        for index, (amplitude, phase, rate) in enumerate(paths):
            envelope = abs(math.cos(math.pi * step / self.period + self.fade[index]))
            noise = complex(self.rng.gauss(0, self.noise), self.rng.gauss(0, self.noise))
            values.append(amplitude * envelope * cmath.exp(1j * (phase + rate * step)) + noise)
        return values


# Floating-point P of the silent coefficient and of the long silences grows
# beyond 1e20 and is no longer positive definite in double precision, so the
# held forms skip those cases, and the long runs as well.
HELD_CASES = [name for name in CASES if name not in ("c_zero1000", "c_zero3000")
              and not name.startswith(("c_gap", "d_silent", "h_"))]


def to_complex(values):
    return np.array([complex(re, im) for re, im in values]) / 32768


def limit(values, frac, bits=16):
    scale = 2.0 ** frac
    top = 2 ** (bits - 1) - 1
    return (np.clip(np.round(values.real * scale), -top, top)
            + 1j * np.clip(np.round(values.imag * scale), -top, top)) / scale


# The predictions of floating-point RLS are saturated to the range of y before
# the deviation and the excess error are taken (numerics section 6).
def full_scale(values):
    top = 32767 / 32768
    return np.clip(values.real, -1, top) + 1j * np.clip(values.imag, -1, top)


def shared_exponent(values, bits=16):
    largest = max(np.abs(values.real).max(), np.abs(values.imag).max())
    if largest == 0:
        return values
    return limit(values, bits - 1 - (np.floor(np.log2(largest)) + 1), bits)


# -----------------------------------------------------------------------------
# Floating-point RLS, with the state optionally held in 16 bits after each update
# -----------------------------------------------------------------------------

# ud-w30 holds U as ud does and each part of W in 30 bits under one exponent,
# and predicts with W rounded to 16-bit parts: U's 16-bit parts free the
# half of the P SRAMs that now holds the low halves of U, which is room for
# 14 more bits of every part of W.
class FloatRls:
    def __init__(self, lam, form=None):
        self.lam = lam / 32768
        self.p = 100 * np.eye(nm.ORDER, dtype=complex)
        self.w = np.zeros((nm.ORDER, nm.OUTPUTS), dtype=complex)
        self.form = form

    def hold(self):
        if self.form == "direct":
            self.p = shared_exponent(self.p)
        elif self.form == "cholesky":
            factor = np.tril(shared_exponent(np.linalg.cholesky(self.p)))
            self.p = factor @ factor.conj().T
        elif self.form in ("ud", "ud-w", "ud-w30"):
            lower = np.linalg.cholesky(self.p[::-1, ::-1])[::-1, ::-1]
            diag = np.abs(np.diag(lower)) ** 2
            unit = lower / np.diag(lower)
            unit = np.triu(shared_exponent(np.triu(unit, 1)), 1) + np.eye(nm.ORDER)
            mant = np.round(diag / 2.0 ** np.floor(np.log2(diag)) * 2 ** 14) / 2 ** 14
            self.p = unit @ np.diag(mant * 2.0 ** np.floor(np.log2(diag))) @ unit.conj().T
        self.p = (self.p + self.p.conj().T) / 2
        if self.form == "ud-w30":
            self.w = shared_exponent(self.w, 30)
        elif not self.form.endswith("-w"):
            self.w = limit(self.w, 13)

    def update(self, d, x, z):
        pi = self.p @ x
        gain = pi / (self.lam + np.vdot(x, pi).real)
        error = d - self.w.conj().T @ x
        self.w = self.w + np.outer(gain, error.conj())
        self.p = (self.p - np.outer(gain, pi.conj())) / self.lam
        self.p = (self.p + self.p.conj().T) / 2
        self.largest_weight = max(getattr(self, "largest_weight", 0.0),
                                  np.abs(self.w.real).max(), np.abs(self.w.imag).max())
        if self.form is not None:
            self.hold()
        if self.form == "ud-w30":
            return shared_exponent(self.w, 16).conj().T @ z
        return self.w.conj().T @ z


# Floating-point RLS in the UD-factored form (Bierman's update) in double
# precision. In exact arithmetic it is the same recursion as FloatRls. After
# a long silence P grows beyond 1e20, where the conventional form loses
# positive definiteness in double precision and this form does not, so the
# cases of such silences use this one as the reference.
class FloatBierman:
    def __init__(self, lam):
        self.lam = lam / 32768
        self.u = np.eye(nm.ORDER, dtype=complex)
        self.dvec = np.full(nm.ORDER, 100.0)
        self.w = np.zeros((nm.ORDER, nm.OUTPUTS), dtype=complex)
        self.largest_weight = 0.0

    def update(self, d, x, z):
        f = self.u.conj().T @ x
        v = self.dvec * f
        alpha = self.lam
        gain = np.zeros(nm.ORDER, dtype=complex)
        u_next = self.u.copy()
        d_next = self.dvec.copy()
        for j in range(nm.ORDER):
            alpha_next = alpha + (v[j] * f[j].conjugate()).real
            d_next[j] = self.dvec[j] * alpha / (alpha_next * self.lam)
            u_next[:j, j] = self.u[:j, j] - gain[:j] * f[j].conjugate() / alpha
            gain[:j] += self.u[:j, j] * v[j]
            gain[j] = v[j]
            alpha = alpha_next
        self.u, self.dvec = u_next, d_next
        error = d - self.w.conj().T @ x
        self.w = self.w + np.outer(gain / alpha, error.conj())
        self.largest_weight = max(self.largest_weight, np.abs(self.w.real).max(),
                                  np.abs(self.w.imag).max())
        return self.w.conj().T @ z


class Factored:
    def __init__(self, lam):
        self.set_lambda(lam)
        self.state = uf.initial()
        self.saturated = 0

    def set_lambda(self, lam):
        self.lam = lam
        self.ilam = nm.recip(nm.normF(lam, 15))[0]

    def update(self, d, x, z):
        self.state, y, sat_r, sat_e = uf.update(self.state, self.lam, self.ilam, d, x, z)
        self.saturated += sat_r or sat_e
        return y


# -----------------------------------------------------------------------------
# One state against floating-point RLS
# -----------------------------------------------------------------------------

def run(job):
    name, seed, form = job
    spec = CASES[name] if name in CASES else LIMIT_CASES[name]
    lam, silent = spec["lam"], spec["silent"]
    if spec["period"]:
        channel = FadingChannel(seed, spec["amplitude"], spec["noise"], spec["period"])
    else:
        channel = gen_cases.Channel(seed, spec["amplitude"], spec["noise"])
    quiet_start, quiet_length, quiet_noise = spec["quiet"] or (0, 0, 0.0)
    quiet = gen_cases.Channel(seed + 1000, 0.0, quiet_noise)
    if silent is not None:
        channel.silent[0] = {silent}
    reference = FloatBierman(lam) if spec["factored_reference"] else FloatRls(lam)
    tested = Factored(lam) if form == "factored" else FloatRls(lam, form)

    def next_sample(index):
        if quiet_start <= index < quiet_start + quiet_length:
            return quiet.sample(0)
        return channel.sample(0)

    history = ([(0, 0)] * 4, [(0, 0)] * 4)
    sample = next_sample(0)
    deviation = []
    tested_error = []
    reference_error = []
    for index in range(spec["samples"]):
        if spec["switch"] and index == spec["switch"][0]:
            reference.lam = spec["switch"][1] / 32768
            if form == "factored":
                tested.set_lambda(spec["switch"][1])
            else:
                tested.lam = spec["switch"][1] / 32768
        x = history[0] + history[1]
        z = sample + history[0]
        y_reference = full_scale(reference.update(to_complex(sample), to_complex(x), to_complex(z)))
        if form == "factored":
            y_tested = to_complex(tested.update(sample, x, z))
        else:
            y_tested = limit(tested.update(to_complex(sample), to_complex(x), to_complex(z)), 15)
        history = (sample, history[0])
        sample = next_sample(index + 1)
        target = to_complex(sample)
        difference = (y_tested - y_reference) * 32768
        deviation.append(np.concatenate([difference.real, difference.imag]))
        tested_error.append(np.abs(target - y_tested) ** 2)
        reference_error.append(np.abs(target - y_reference) ** 2)
    start = spec["start"]
    coefficients = [c for c in range(nm.OUTPUTS) if c != silent]
    deviation = np.array(deviation[start:])
    if silent is not None:
        deviation = deviation[:, coefficients + [c + nm.OUTPUTS for c in coefficients]]
    excess = 10 * np.log10(np.array(tested_error[start:])[:, coefficients].mean()
                           / np.array(reference_error[start:])[:, coefficients].mean())
    rms = float(np.sqrt(np.mean(deviation ** 2)))
    peak = float(np.abs(deviation).max())
    if silent is None:
        met = rms <= RMS_LSB and peak <= PEAK_LSB and excess <= EXCESS_DB
    else:
        met = excess <= SILENT_EXCESS_DB
    saturated = tested.saturated if form == "factored" else 0
    return name, seed, form, rms, peak, excess, saturated, reference.largest_weight, met


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--forms", default="direct,cholesky,ud,ud-w,factored")
    parser.add_argument("--seeds", type=int, default=8)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--limits", action="store_true", help="run the known limits alone")
    arguments = parser.parse_args()

    jobs = [(name, seed, form) for form in arguments.forms.split(",")
            for name in (LIMIT_CASES if arguments.limits else CASES if form == "factored"
                         else HELD_CASES)
            for seed in range(arguments.seeds)]
    with multiprocessing.Pool(arguments.jobs) as pool:
        results = pool.map(run, jobs, chunksize=1)

    print(f"{'form':9} {'case':16} {'seed':>4} {'rms':>9} {'peak':>9} {'excess dB':>10} "
          f"{'saturated':>9} {'W float':>8}  verdict")
    misses = 0
    for name, seed, form, rms, peak, excess, saturated, weight, met in results:
        misses += not met
        print(f"{form:9} {name:16} {seed:4d} {rms:9.1f} {peak:9.0f} {excess:10.3f} "
              f"{saturated:9d} {weight:8.2f}  {'met' if met else 'MISSED'}")
    print(f"{misses} of {len(results)} runs missed the limits")


if __name__ == "__main__":
    main()
