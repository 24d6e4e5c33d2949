# ----------------------------------------------------------------------------
# test_model.py  Property tests of the reference model
# ----------------------------------------------------------------------------
import random
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import smg_model as smg


FULL_SCALE = (-32768, -32768)


def random_word(rng, amplitude):
    value = (rng.randint(-amplitude, amplitude - 1), rng.randint(-amplitude, amplitude - 1))
    return smg.join_word(value)


def random_response(rng, amplitude=32768):
    return [(rng.randint(-amplitude, amplitude - 1), rng.randint(-amplitude, amplitude - 1))
            for _ in range(smg.RESPONSE)]


def random_update(seed, mask=0xFFFF, amplitude=4096, shift=20):
    rng = random.Random(seed)
    chest = [random_word(rng, amplitude) for _ in range(smg.CHEST_BEATS)]
    weights = [random_word(rng, 8192) for _ in range(smg.WEIGHT_BEATS)]
    entry = smg.Entry(mask,
                      [rng.randrange(16) for _ in range(smg.CODES)],
                      [rng.randrange(8) for _ in range(smg.CODES)])
    scramble = rng.randrange(1 << 16)
    result = smg.full_update(21, chest, weights, smg.encode_entry(entry), scramble, shift)
    return rng, chest, weights, entry, scramble, result


# ----------------------------------------------------------------------------
# Helpers and words
# ----------------------------------------------------------------------------
def test_rounding_floors_halves():
    assert smg.rnd(5, 1) == 3
    assert smg.rnd(-5, 1) == -2
    assert smg.rnd(-7, 1) == -3
    assert smg.rnd(6, 2) == 2
    assert smg.rnd(-6, 2) == -1
    assert smg.rnd(-123, 0) == -123
    assert smg.sat16(40000) == 32767
    assert smg.sat16(-40000) == -32768


def test_word_packing():
    assert smg.split_word(0x8000FFFF) == (-32768, -1)
    assert smg.join_word((-32768, -1)) == 0x8000FFFF
    assert smg.join_word((100, -200)) == 0x0064FF38


def test_entry_fields():
    entry = smg.Entry(0x8001, [0] * 16, [0] * 16)
    entry.code_numbers[1] = 0xA
    entry.windows[15] = 5
    words = smg.encode_entry(entry)
    assert words[0] == 0x00A08001
    assert words[3] == 5 << (125 - 96)
    assert smg.decode_entry(words) == entry


# ----------------------------------------------------------------------------
# Hand-computed case
# ----------------------------------------------------------------------------
def test_chip_sequence_by_hand():
    assert smg.chip_rotations(0, 0) == [q % 4 for q in range(16)]
    assert smg.chip_rotations(1, 0)[:4] == [0, 3, 2, 1]
    assert smg.chip_rotations(0, 0x0001)[0] == 2
    assert smg.chip_values(0, 0)[:4] == [(1, 0), (0, 1), (-1, 0), (0, -1)]


def test_conj_product_by_hand():
    # (3 - j)(1 - 2j) = 1 - 7j, and -7 rounds to -3
    assert smg.conj_product((3, 1), (1, -2)) == (1, -3)


def test_small_chain_by_hand():
    channel = [[(0, 0)] * smg.TAPS for _ in range(smg.ANTENNAS)]
    channel[0][32] = (300, -100)
    weights = [(0, 0)] * smg.ANTENNAS
    weights[0] = (16384, 16384)

    taps = smg.combine(channel, weights, 2)
    assert taps[0] == (100, -200)
    assert taps[1:] == [(0, 0)] * 15

    response = smg.convolve(taps, smg.chip_rotations(0, 0))
    assert response[:4] == [(25, -50), (50, 25), (-25, 50), (-50, -25)]
    assert response[16:] == [(0, 0)] * 15

    # each chip gives |b|^2 = 3125, rounded to 1563
    diagonal = smg.gram_lag0(response, response)
    assert diagonal == (25008, 0)
    assert smg.band_value(diagonal, 0) == ((25008, 0), False)
    assert smg.band_value(diagonal, 4) == ((1563, 0), False)
    assert smg.join_word((25008, 0)) == 0x61B00000
    assert smg.gram_lag1(response, response) == (0, 0)


# ----------------------------------------------------------------------------
# Gram structure and bounds
# ----------------------------------------------------------------------------
def test_lag0_is_hermitian():
    rng = random.Random(7)
    for _ in range(20):
        x = random_response(rng)
        y = random_response(rng)
        forward = smg.gram_lag0(x, y)
        backward = smg.gram_lag0(y, x)
        assert forward[0] == backward[0]
        # rounding by one bit floors odd imaginary products asymmetrically
        assert 0 <= forward[1] + backward[1] <= smg.RESPONSE
        diagonal = smg.gram_lag0(x, x)
        assert diagonal[1] == 0
        assert diagonal[0] >= 0


def test_gram_against_exact_product():
    rng = random.Random(11)
    x = random_response(rng)
    y = random_response(rng)
    left = np.array([complex(*v) for v in x])
    right = np.array([complex(*v) for v in y])
    exact = np.sum(np.conj(left) * right)
    value = smg.gram_lag0(x, y)
    assert 0 <= value[0] - exact.real / 2 <= 15.5
    assert 0 <= value[1] - exact.imag / 2 <= 15.5


def test_accumulator_bound_at_full_scale():
    value = smg.gram_lag0([FULL_SCALE] * 31, [FULL_SCALE] * 31)
    assert value == (31 * 2**30, 0)
    assert value[0] < 2**35
    assert 31 * 2**31 >= 2**35


def test_width_check_fails_on_overflow():
    with pytest.raises(OverflowError):
        smg.gram_sum([FULL_SCALE] * 40, [FULL_SCALE] * 40, 40)


def test_full_scale_update_stays_in_width():
    chest = [smg.join_word(FULL_SCALE)] * smg.CHEST_BEATS
    weights = [smg.join_word(FULL_SCALE)] * smg.WEIGHT_BEATS
    entry = smg.Entry(0xFFFF, list(range(16)), [k % 8 for k in range(16)])
    result = smg.full_update(0, chest, weights, smg.encode_entry(entry), 0xFFFF, 0)
    for k in range(16):
        assert smg.lag0_index(k, k) in result.saturated


def test_extreme_values_stay_in_width():
    rng = random.Random(3)
    extremes = [-32768, 32767]
    chest = [smg.join_word((rng.choice(extremes), rng.choice(extremes)))
             for _ in range(smg.CHEST_BEATS)]
    weights = [smg.join_word((rng.choice(extremes), rng.choice(extremes)))
               for _ in range(smg.WEIGHT_BEATS)]
    entry = smg.Entry(0xFFFF, [rng.randrange(16) for _ in range(16)],
                      [rng.randrange(8) for _ in range(16)])
    smg.full_update(5, chest, weights, smg.encode_entry(entry), rng.randrange(65536), 0)


# ----------------------------------------------------------------------------
# Inactive codes
# ----------------------------------------------------------------------------
def test_inactive_codes_give_zero_entries():
    mask = 0b1010_0110_1111_0011
    _, _, _, entry, _, result = random_update(1, mask=mask)
    for k in range(16):
        if not entry.active(k):
            assert result.state.responses[k] == [(0, 0)] * 31
    for index in range(smg.BAND_ENTRIES):
        _, i, k = smg.band_position(index)
        if not (entry.active(i) and entry.active(k)):
            assert result.state.staging[index] == 0
    assert any(result.state.staging)


def test_beam_update_zeroes_inactive_partners():
    mask = 0x00FF
    rng, _, _, _, _, result = random_update(2, mask=mask)
    beam = [random_word(rng, 8192) for _ in range(8)]
    after = smg.beam_update(result.state, 21, 3, beam)
    for index in after.written:
        _, i, k = smg.band_position(index)
        if i >= 8 or k >= 8:
            assert after.state.staging[index] == 0


# ----------------------------------------------------------------------------
# Band mapping and pair sets
# ----------------------------------------------------------------------------
def test_band_index_is_a_bijection():
    seen = set()
    for k in range(16):
        for i in range(k + 1):
            index = smg.lag0_index(i, k)
            assert smg.band_position(index) == (0, i, k)
            seen.add(index)
    for i in range(16):
        for k in range(16):
            index = smg.lag1_index(i, k)
            assert smg.band_position(index) == (1, i, k)
            seen.add(index)
    assert seen == set(range(smg.BAND_ENTRIES))
    assert smg.lag0_index(0, 0) == 0
    assert smg.lag0_index(15, 15) == 135
    assert smg.lag1_index(0, 0) == 136
    assert smg.lag1_index(15, 15) == 391


@pytest.mark.parametrize("code, count", [(0, 38), (5, 37), (15, 31)])
def test_beam_pair_sets(code, count):
    entries = smg.beam_entries(code)
    pairs = smg.beam_pairs(code)
    assert len(entries) == 47
    assert len(pairs) == count
    for i in range(16):
        assert smg.lag0_index(i, code) // 2 in pairs
        assert smg.lag1_index(i, code) // 2 in pairs
        assert smg.lag1_index(code, i) // 2 in pairs
    for m in range(smg.PAIRS):
        holds = (2 * m in entries) or (2 * m + 1 in entries)
        assert holds == (m in pairs)


def test_beam_update_matches_full_update():
    rng, chest, weights, entry, scramble, result = random_update(4, mask=0x7FFF)
    code = 6
    beam = [random_word(rng, 8192) for _ in range(8)]
    after = smg.beam_update(result.state, 21, code, beam)

    replaced = list(weights)
    replaced[8 * code:8 * code + 8] = beam
    reference = smg.full_update(21, chest, replaced, smg.encode_entry(entry), scramble, 20)
    assert after.state.staging == reference.state.staging

    changed = {i for i in range(smg.BAND_ENTRIES)
               if after.state.staging[i] != result.state.staging[i]}
    assert changed <= set(smg.beam_entries(code))
    assert [m for m, _ in after.beats] == smg.beam_pairs(code)
    for m, data in after.beats:
        assert data == smg.pair_data(after.state.staging, m)


def test_refused_beam_blocks():
    rng, _, _, _, _, result = random_update(5, mask=0xFFFE)
    beam = [random_word(rng, 8192) for _ in range(8)]
    with pytest.raises(ValueError):
        smg.beam_update(result.state, 22, 3, beam)
    with pytest.raises(ValueError):
        smg.beam_update(result.state, 21, 0, beam)
    assert not smg.beam_accepted(None, 21, 3)


def test_saturation_is_flagged_per_entry():
    assert smg.band_value((2**35 - 1, 0), 0) == ((32767, 0), True)
    assert smg.band_value((0, -2**20 * 40000), 20) == ((0, -32768), True)
    assert smg.band_value((32767 << 20, -32768 << 20), 20) == ((32767, -32768), False)


# ----------------------------------------------------------------------------
# Committed vectors
# ----------------------------------------------------------------------------
def test_committed_vectors_are_current(tmp_path):
    import make_vectors

    make_vectors.main(tmp_path)
    cases = Path(__file__).resolve().parent / "cases"
    for path in sorted(tmp_path.iterdir()):
        assert (cases / path.name).read_text() == path.read_text(), path.name


# ----------------------------------------------------------------------------
# Revision B1
# ----------------------------------------------------------------------------
B1 = smg.revision("B1")
B1_WITHOUT_HOLD = smg.revision("B1", arbitration=False)


def test_revision_switch():
    assert smg.revision() == smg.BASE
    assert not smg.BASE.hold_same_slot and not smg.BASE.sticky_gram_sat
    assert B1.hold_same_slot and B1.sticky_gram_sat
    assert not B1_WITHOUT_HOLD.hold_same_slot and B1_WITHOUT_HOLD.sticky_gram_sat
    with pytest.raises(ValueError):
        smg.revision("B2")


@pytest.mark.parametrize("rev, pending, held", [
    (smg.BASE, [(21, 0)], False),
    (B1, [(21, 0)], True),
    (B1, [(22, 0)], False),
    (B1, [(22, 0), (21, 0)], True),
    (B1, [(21, 0), (22, 0)], False),
    (B1, [(21, 1)], False),
    (B1, [], False),
    (B1_WITHOUT_HOLD, [(21, 0)], False),
])
def test_grant_term(rev, pending, held):
    assert smg.beam_held(rev, pending, 21) == held
    assert smg.beam_grant(rev, True, False, pending, 21) == (not held)
    assert not smg.beam_grant(rev, False, False, [], 21)
    assert not smg.beam_grant(rev, True, True, [], 21)


def test_hold_released_on_the_last_pair():
    arbiter = smg.Arbiter(B1)
    arbiter.full_start(21, 0xFFFF)
    assert arbiter.beam_block(21, 4) == "waiting"
    for _ in range(195):
        assert arbiter.step() == "held"
    arbiter.band_sent()
    assert arbiter.step() == "granted"
    assert arbiter.granted == [(21, 4)]

    base = smg.Arbiter(smg.BASE)
    base.full_start(21, 0xFFFF)
    base.beam_block(21, 4)
    assert base.step() == "granted"


def test_second_single_beam_block_is_not_held():
    arbiter = smg.Arbiter(B1)
    arbiter.full_start(21, 0xFFFF)
    arbiter.beam_block(21, 4)
    arbiter.band_sent()
    assert arbiter.step() == "granted"
    arbiter.beam_block(21, 5)
    assert arbiter.pending == [(21, 1)]
    assert arbiter.step() == "granted"


def test_hold_through_an_axi_reset():
    arbiter = smg.Arbiter(B1)
    arbiter.full_start(21, 0xFFFF)
    arbiter.beam_block(21, 4)
    arbiter.axi_reset(True)
    arbiter.band_sent()
    assert arbiter.step() == "held"
    arbiter.axi_reset(False)
    assert arbiter.step() == "granted"


def test_core_reset_in_mid_hold_drops_the_block():
    arbiter = smg.Arbiter(B1)
    arbiter.full_start(21, 0xFFFF)
    arbiter.beam_block(21, 4)
    arbiter.core_reset()
    assert arbiter.step() is None
    assert arbiter.beam_block(21, 4) == "refused"
    assert arbiter.refused == 1 and arbiter.granted == []


def test_other_slot_is_refused_without_a_hold():
    arbiter = smg.Arbiter(B1)
    arbiter.full_start(21, 0xFFFF)
    assert arbiter.beam_block(22, 3) == "refused"
    assert arbiter.beam is None and arbiter.pending == [(21, 0)]


def test_own_band_queued_behind_another_slot_holds():
    # slot 22 starts while the last pair of slot 21 still waits at the port
    arbiter = smg.Arbiter(B1)
    arbiter.full_start(21, 0xFFFF)
    arbiter.full_start(22, 0xFFFF)
    assert arbiter.beam_block(22, 3) == "waiting"
    assert arbiter.step() == "held"
    arbiter.band_sent()
    assert arbiter.step() == "held"
    arbiter.band_sent()
    assert arbiter.step() == "granted"


def test_held_block_refused_after_another_full_update():
    arbiter = smg.Arbiter(B1)
    arbiter.full_start(21, 0xFFFF)
    arbiter.beam_block(21, 4)
    assert arbiter.step() == "held"
    arbiter.band_sent()
    arbiter.full_start(22, 0xFFFF)
    assert arbiter.step() == "refused"
    assert arbiter.refused == 1


def test_full_beats_keep_their_values_when_held():
    rng, _, _, _, _, full = random_update(8)
    beam = smg.beam_update(full.state, 21, 9, [random_word(rng, 16384) for _ in range(8)])
    changed = [m for m in beam.pairs
               if smg.pair_data(beam.state.staging, m) != smg.pair_data(full.state.staging, m)]
    assert changed

    held = smg.earlier_beat_choices(full, beam, B1)
    assert all(held[m] == {data} for m, data in full.beats)

    for rev in [smg.BASE, B1_WITHOUT_HOLD]:
        loose = smg.earlier_beat_choices(full, beam, rev)
        for m, data in full.beats:
            assert data in loose[m]
            if m in changed:
                assert smg.pair_data(beam.state.staging, m) in loose[m]
            if m not in beam.pairs:
                assert loose[m] == {data}

    # a single-beam band before another one is never protected
    later = smg.beam_update(beam.state, 21, 9, [random_word(rng, 16384) for _ in range(8)])
    loose = smg.earlier_beat_choices(beam, later, B1)
    for index, (m, data) in enumerate(beam.beats):
        assert smg.pair_data(later.state.staging, m) in loose[index]


def test_gram_sat_reads_zero_in_the_base():
    flag = smg.GramSatFlag(smg.BASE)
    assert flag.step(event=True) is False
    assert flag.read() == 0
    assert smg.status_flags(smg.BASE, 1, 0, 1, 0, 1) == 0b10001


def test_gram_sat_is_sticky_in_b1():
    flag = smg.GramSatFlag(B1)
    assert flag.step(event=True)
    for _ in range(10):
        assert flag.step()
    flag.axi_reset()
    assert flag.read() == 1
    assert not flag.step(clear=True)
    assert not flag.step()
    flag.step(event=True)
    flag.core_reset()
    assert flag.read() == 0
    assert smg.status_flags(B1, 0, 0, 1, 0, 0) == 0b00100


@pytest.mark.parametrize("before", [False, True])
def test_gram_sat_clear_sweep(before):
    # write edge E clears at E + 1; an event that sets the flag at E + 1 wins
    set_edge = 100
    for write_edge in range(90, 111):
        outcome = smg.gram_sat_after_clear(B1, set_edge, write_edge, before)
        assert outcome == int(set_edge >= write_edge + 1), write_edge
        assert smg.gram_sat_after_clear(smg.BASE, set_edge, write_edge, before) == 0


def test_set_wins_in_the_clear_cycle():
    flag = smg.GramSatFlag(B1, True)
    assert flag.step(event=True, clear=True)
    assert not flag.step(clear=True)
