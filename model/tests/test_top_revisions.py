# =============================================================================
# test_top_revisions.py : ECO revisions seen at the top's result packets
# =============================================================================

import os
import sys

import pytest

MODEL_DIR = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, MODEL_DIR)

import gen_cases
import rls_model as rm

PREDICTION = rm.SAMPLE + 8
FLAG_BIT = 34
UPDATED_BIT = 33
BELOW_BIT = 32


# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------

def bit(header, index):
    return (header >> index) & 1


def predictions(packets):
    return [(header, data) for header, data in packets if rm.field(header, 111, 108) == PREDICTION]


def slice_of(header):
    return rm.field(header, 6, 0) % rm.SLICES


# -----------------------------------------------------------------------------
# (1) header bits
# -----------------------------------------------------------------------------

def test_result_bits_reach_the_header():
    for below, updated, saturation in ((1, 0, 0), (0, 1, 0), (0, 0, 1), (1, 0, 1)):
        word = rm.result_word(0, rm.SAMPLE, 5, 9, 1000, below, updated, saturation)
        header = rm.result_header(word)
        assert (bit(header, BELOW_BIT), bit(header, UPDATED_BIT), bit(header, FLAG_BIT)) == \
            (below, updated, saturation)


def test_top_model_defaults_to_revision_a():
    case = gen_cases.TOP_CASES["top_update_skip"]()
    assert case.results() == case.results("A")
    assert all(bit(header, UPDATED_BIT) for header, _ in predictions(case.results()))


# -----------------------------------------------------------------------------
# (2) update skip
# -----------------------------------------------------------------------------

@pytest.mark.parametrize("revision", ["B", "C"])
def test_skipped_updates_in_every_slice(revision):
    packets = predictions(gen_cases.TOP_CASES["top_update_skip"]().results(revision))
    skipped = [header for header, _ in packets if not bit(header, UPDATED_BIT)]
    assert {slice_of(header) for header in skipped} == set(range(rm.SLICES))
    assert all(bit(header, UPDATED_BIT) != bit(header, BELOW_BIT) for header, _ in packets)


def test_skip_changes_later_predictions():
    case = gen_cases.TOP_CASES["top_update_skip"]()
    base = case.results("A")
    skip = case.results("B")
    assert [header & ~(3 << BELOW_BIT) for header, _ in base] == \
        [header & ~(3 << BELOW_BIT) for header, _ in skip]
    assert any(a_data != b_data for (_, a_data), (_, b_data) in zip(base, skip))


def test_state_skipped_from_reset_predicts_zero():
    packets = predictions(gen_cases.TOP_CASES["top_update_skip"]().results("B"))
    never = [data for header, data in packets if 16 <= rm.field(header, 6, 0) < 20]
    assert len(never) == 12
    assert not any(never)


# -----------------------------------------------------------------------------
# (3) saturation flag
# -----------------------------------------------------------------------------

def test_flag_in_every_slice_only_in_revision_c():
    case = gen_cases.TOP_CASES["top_saturation_flag"]()
    packets_b = case.results("B")
    packets_c = case.results("C")
    flagged = [header for header, _ in packets_c if bit(header, FLAG_BIT)]
    assert {slice_of(header) for header in flagged} == set(range(rm.SLICES))
    assert all(rm.field(header, 111, 108) == PREDICTION for header in flagged)
    assert not any(bit(header, FLAG_BIT) for header, _ in packets_b)
    assert [(header & ~(1 << FLAG_BIT), data) for header, data in packets_c] == packets_b


def test_flag_only_on_saturating_states():
    packets = predictions(gen_cases.TOP_CASES["top_saturation_flag"]().results("C"))
    flagged_states = {rm.field(header, 6, 0) for header, _ in packets if bit(header, FLAG_BIT)}
    assert flagged_states == {1, 2, 4, 7}
    assert any(bit(header, FLAG_BIT) and not bit(header, UPDATED_BIT) for header, _ in packets)


# top_basic drives states 16 to 27 to the limits of es', U' and W on purpose,
# so its flags must sit on those states alone.
def test_basic_flags_only_on_its_limit_states():
    packets = predictions(gen_cases.TOP_CASES["top_basic"]().results("C"))
    flagged_states = {rm.field(header, 6, 0) for header, _ in packets if bit(header, FLAG_BIT)}
    assert flagged_states
    assert flagged_states <= set(range(16, 28))


@pytest.mark.parametrize("name", [name for name in gen_cases.TOP_CASES
                                  if name not in ("top_saturation_flag", "top_basic")])
def test_other_top_cases_carry_no_flag(name):
    packets = gen_cases.TOP_CASES[name]().results("C")
    assert not any(bit(header, FLAG_BIT) for header, _ in packets)
