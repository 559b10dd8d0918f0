# =============================================================================
# test_revisions.py : update skip and saturation flag of the ECO revisions
# =============================================================================

import os
import sys

import pytest

MODEL_DIR = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, MODEL_DIR)

import gen_cases
import rls_factored as uf
import rls_model as rm
import rls_numerics as nm

FLAG_BIT = 162


# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------

def trained_state(revision, samples=8):
    """A slice model with local state 0 trained, and its case builder."""
    case = gen_cases.SliceCase(301)
    for _ in range(samples):
        case.sample(0, snr=gen_cases.THRESHOLD)
    model = rm.SliceModel(revision)
    for word in case.words:
        model.execute(word)
    return model, case


def prediction(stored, z):
    weights, wexp = stored[4], stored[6]
    values = []
    for j in range(nm.OUTPUTS):
        acc_re = 0
        acc_im = 0
        for i in range(nm.ORDER):
            re, im = nm.cmul_conj_a(weights[i][j], z[i])
            acc_re += re
            acc_im += im
        values.append((nm.sat16(nm.rnd(acc_re, 15 - wexp)), nm.sat16(nm.rnd(acc_im, 15 - wexp))))
    return nm.pack_complex(values)


# es, ul, wexp and wl as a configuration result returns them
def exponents(data):
    return (nm.to_signed(rm.field(data, 63, 56), 8), rm.field(data, 68, 64),
            nm.to_signed(rm.field(data, 73, 69), 5), rm.field(data, 78, 74))


# -----------------------------------------------------------------------------
# (1) revision names and the base revision
# -----------------------------------------------------------------------------

def test_revision_names():
    assert nm.revision_name("b") == "B"
    with pytest.raises(ValueError):
        rm.SliceModel("D")


def test_base_revision_always_writes_back():
    for snr, threshold in ((0, 0xFFFF), (999, 1000), (1000, 1000), (0, 0)):
        assert nm.writes_back("A", snr, threshold)
        assert not nm.saturation_flag("A", True, True)


# -----------------------------------------------------------------------------
# (2) update skip
# -----------------------------------------------------------------------------

@pytest.mark.parametrize("revision", ["B", "C"])
def test_skip_rule(revision):
    assert nm.writes_back(revision, 0, 0)
    assert nm.writes_back(revision, 1000, 1000)
    assert nm.writes_back(revision, 0xFFFF, 0xFFFF)
    assert not nm.writes_back(revision, 999, 1000)
    assert not nm.writes_back(revision, 0xFFFE, 0xFFFF)


@pytest.mark.parametrize("revision", ["B", "C"])
def test_skip_keeps_state_and_predicts_from_stored_weights(revision):
    model, case = trained_state(revision)
    regs = model.states[0]
    regs.threshold = gen_cases.THRESHOLD
    before = regs.stored
    count = len(case.words)
    case.sample(0, snr=gen_cases.THRESHOLD - 1)
    word = case.words[count]
    result = rm.decode_result(model.execute(word))
    assert regs.stored == before
    assert (result["below"], result["updated"]) == (1, 0)
    op = rm.decode_dispatch(word)
    z = nm.unpack_complex(op["data0"]) + nm.unpack_complex(op["data1"])
    assert result["data"] == prediction(before, z)
    assert result["data"] != 0


@pytest.mark.parametrize("revision", ["B", "C"])
def test_next_update_starts_from_unchanged_state(revision):
    # B sees a skipped sample between two written ones; A sees only the
    # written ones. The last result must be the same.
    model, case = trained_state(revision)
    reference, _ = trained_state("A")
    model.states[0].threshold = gen_cases.THRESHOLD
    start = len(case.words)
    case.sample(0, snr=gen_cases.THRESHOLD - 1)
    case.sample(0, snr=gen_cases.THRESHOLD)
    skipped, written = case.words[start:]
    assert rm.decode_result(model.execute(skipped))["updated"] == 0
    last = rm.decode_result(model.execute(written))
    expected = rm.decode_result(reference.execute(written))
    assert last["updated"] == 1
    assert last["data"] == expected["data"]
    assert model.states[0].stored == reference.states[0].stored


def test_revisions_agree_without_skips():
    # slice_workload leaves every threshold at 0, so nothing is skipped.
    case = gen_cases.SLICE_CASES["slice_workload"]()
    assert case.results("A") == case.results("B") == case.results("C")


def test_every_sample_of_a_state_skipped():
    case = gen_cases.SliceCase(302)
    case.config(rm.SET_THRESHOLD, 3, 0xFFFF)
    for _ in range(5):
        case.sample(3, snr=0xFFFE)
    case.config(rm.READ_CONFIG, 3)
    results = [rm.decode_result(word) for word in case.results("B")]
    assert all(result["updated"] == 0 and result["data"] == 0 for result in results[1:6])
    es, ul, wl, wexp = [uf.initial()[index] for index in (2, 3, 5, 6)]
    assert exponents(results[-1]["data"]) == (es, ul, wexp, wl)
    assert rm.field(results[-1]["data"], 79, 79) == 0


def test_matrix_reset_ignores_threshold():
    model, case = trained_state("B")
    start = len(case.words)
    case.config(rm.SET_THRESHOLD, 0, 0xFFFF)
    case.config(rm.RESET_MATRIX, 0)
    for word in case.words[start:]:
        model.execute(word)
    assert model.states[0].stored == uf.initial()


# -----------------------------------------------------------------------------
# (3) saturation flag
# -----------------------------------------------------------------------------

def flagged_updates(name, revision):
    """Per SAMPLE result: (flag, sat_r or sat_e, written), and the final count."""
    model = rm.SliceModel(revision)
    rows = []
    for word in gen_cases.SLICE_CASES[name]().words:
        result = rm.decode_result(model.execute(word))
        if model.last_trace is None:
            assert result["saturation"] == 0
            continue
        trace = model.last_trace
        rows.append((result["saturation"], trace["sat_r"] or trace["sat_e"], trace["written"]))
    return rows, model.saturation_count


def test_flag_marks_exactly_the_saturated_updates():
    rows, count = flagged_updates("slice_saturation_flag", "C")
    assert all(bool(flag) == bool(saturated) for flag, saturated, _ in rows)
    assert any(flag and not written for flag, _, written in rows)
    assert sum(flag for flag, _, _ in rows) <= count


# The reciprocal, the W exponent and the floor of D each saturate updates
# of their own state.
def test_flag_covers_each_kind():
    model = rm.SliceModel("C")
    kinds = set()
    for word in gen_cases.SLICE_CASES["slice_saturation_flag"]().words:
        result = rm.decode_result(model.execute(word))
        trace = model.last_trace
        if trace is not None and result["saturation"]:
            kinds |= gen_cases.reached_corners(trace)
    assert {"reciprocal saturated", "wexp' limited at W_EXP_MAX", "d' at D_EXP_MIN"} <= kinds


def test_flag_only_in_revision_c():
    for name in ("slice_saturation", "slice_saturation_flag"):
        case = gen_cases.SLICE_CASES[name]()
        results_b = case.results("B")
        results_c = case.results("C")
        assert not any(word >> FLAG_BIT for word in results_b)
        assert any(word >> FLAG_BIT for word in results_c)
        assert [word & ((1 << FLAG_BIT) - 1) for word in results_c] == results_b
