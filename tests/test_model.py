#!/usr/bin/env python3
# =============================================================================
# test_model.py
# Self-checks of the estimator reference model
# =============================================================================

import math
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'model'))

import bte_model as bm


# =============================================================================
# Helpers
# =============================================================================

def run_channel(source, halves, chan=0, assist=(0, 0, 0), step_at=None, step_to=None):
    model = bm.Estimator()
    model.configure(chan, True, *assist)
    records = []
    for half in range(halves):
        if step_at is not None and half == step_at:
            source.frequency = step_to
        for _ in range(bm.HALF_BLOCKS):
            beats = bm.block_beats(source.next_block())
            for k, data in enumerate(beats):
                record = model.beat(chan, data, k == 3)
                if record is not None:
                    records.append(record)
    return records


def run_aided(source, halves, aid_writes, chan=0):
    """aid_writes maps a half to the AID value written before its first block."""
    model = bm.Estimator()
    model.configure(chan, True)
    records = []
    for half in range(halves):
        if half in aid_writes:
            model.write_aid(chan, aid_writes[half])
        for _ in range(bm.HALF_BLOCKS):
            for k, data in enumerate(bm.block_beats(source.next_block())):
                record = model.beat(chan, data, k == 3)
                if record is not None:
                    records.append(record)
    return model, records


def aid_value(update, mask, sign):
    return ((update & 0xFF) << 16) | ((mask & 0xFF) << 8) | (sign & 0xFF)


def sign_bits(bits):
    """AID SIGN of eight data bits given as +1 or -1."""
    return sum(1 << j for j, b in enumerate(bits) if b < 0)


def fitted_delay(offset):
    gains = [max(0.0, 1.0 - abs((t - 3) / 3.0 - offset)) for t in range(7)]
    left = sum(gains[0:3])
    right = sum(gains[4:7])
    den = (gains[2] - gains[0]) + (gains[4] - gains[6])
    return 2 * (right - left) / (9 * den)


def phase_error(turns_a, turns_b):
    """Distance in 2^-16 turn, modulo a half turn."""
    diff = (turns_a - turns_b) % 32768
    return min(diff, 32768 - diff)


# =============================================================================
# Tests
# =============================================================================

def test_tables():
    assert bm.COS[0] == 127 and bm.SIN[16] == 127 and bm.COS[32] == -127
    assert bm.SIN[48] == -127 and bm.COS[16] == 0
    assert len(bm.ATAN) == 14 and bm.ATAN[0] == 8192


def test_first_update_sends_nothing():
    source = bm.SignalSource(1, 8000, 3.0, noise_tap=50)
    records = run_channel(source, 2)
    assert records[0]['first'] and records[0]['word'] is None
    assert not records[1]['first'] and records[1]['word'] is not None
    assert records[1]['count'] == 1


def test_clean_bins_bits_and_phase():
    for offset in (-15, -7, 0, 5, 15):
        source = bm.SignalSource(10 + offset, 8000, float(offset), phase=0.7, noise_tap=40)
        records = run_channel(source, 3, chan=5, assist=(0, 0x000100, 0x001000))
        for record in records[1:]:
            assert record['bin'] == 16 + offset, (offset, record['bin'])
            fields = record['fields']
            assert fields['chan'] == 5
            assert fields['frequency'] == (0x000100 + 50 * offset) & 0xFFFFFF
            assert fields['delay_valid'] == 1
            assert abs(to_chips(fields['code'] - 0x1000)) < 0.01

        # bits of the older half equal the data bits, up to one common sign
        record = records[1]
        truth = [0 if b > 0 else 1 for b in source.bits[0:8]]
        inverted = [1 - b for b in truth]
        assert record['bits_old'] in (truth, inverted), offset

        # phase of the wiped prompt is the phase of the older half's first block
        expected = round(source.phases[0] / (2 * math.pi) * 65536) % 65536
        assert phase_error(record['fields']['phase'], expected) < 150, offset


def to_chips(code):
    code &= 0xFFFFFF
    if code >= 0x800000:
        code -= 0x1000000
    return code / 1024.0


def test_code_delay_fit():
    for offset in (-0.3, -0.1, 0.0, 0.15, 0.25):
        source = bm.SignalSource(3, 12000, -2.0, code_offset=offset, noise_tap=40)
        records = run_channel(source, 2, assist=(1, 0, 0x4000))
        fields = records[1]['fields']
        measured = to_chips(fields['code'] - 0x4000)
        assert abs(measured - fitted_delay(offset)) < 0.01, (offset, measured)
        assert abs(measured - offset) < 0.1, (offset, measured)
        assert fields['system'] == 1
        assert fields['frequency'] == (-2 * 250) & 0xFFFFFF


def test_full_scale_forty_updates():
    source = bm.SignalSource(7, 32000, 6.0, phase=1.1, noise=300, noise_tap=300)
    records = run_channel(source, 41)
    assert all(r['bin'] == 22 for r in records[1:])
    assert len([r for r in records if r['word'] is not None]) == 40


def test_floor_is_needed():
    """Without the floor the same run loses the true bin (the modulo compare wraps)."""
    saved = bm.FLOOR
    bm.FLOOR = 1 << 20
    try:
        source = bm.SignalSource(7, 32000, 6.0, phase=1.1, noise=300, noise_tap=300)
        records = run_channel(source, 41)
    finally:
        bm.FLOOR = saved
    assert any(r['bin'] != 22 for r in records[1:])


def test_frequency_step():
    source = bm.SignalSource(5, 32000, 2.0, noise=200, noise_tap=200)
    records = run_channel(source, 20, step_at=10, step_to=8.0)
    bins = [r['bin'] for r in records]
    assert all(b == 18 for b in bins[1:11])
    assert all(b == 24 for b in bins[12:])

    # weaker prompts follow the step one bin at a time
    source = bm.SignalSource(5, 10000, 2.0, noise=200, noise_tap=200)
    bins = [r['bin'] for r in run_channel(source, 24, step_at=10, step_to=8.0)]
    assert all(b == 18 for b in bins[1:11])
    assert all(b1 <= b2 <= 24 for b1, b2 in zip(bins[10:], bins[11:])) and bins[-1] > 20


def test_malformed_blocks_are_discarded():
    clean = bm.SignalSource(9, 9000, 4.0, noise_tap=30)
    noisy = bm.SignalSource(9, 9000, 4.0, noise_tap=30)
    reference = run_channel(clean, 3)

    model = bm.Estimator()
    model.configure(0, True)
    records = []
    for block_index in range(24):
        beats = bm.block_beats(noisy.next_block())
        if block_index == 5:
            model.beat(0, beats[0], False)
            model.beat(0, beats[1], True)
            for k in range(5):
                model.beat(0, beats[k % 4], k == 4)
        for k, data in enumerate(beats):
            record = model.beat(0, data, k == 3)
            if record is not None:
                records.append(record)
    assert [r['word'] for r in records] == [r['word'] for r in reference]


def test_disable_restarts_channel():
    source = bm.SignalSource(4, 9000, -3.0, noise_tap=30)
    model = bm.Estimator()
    model.configure(2, True)
    records = []
    for half in range(4):
        if half == 2:
            model.set_enable(2, False)
            model.set_enable(2, True)
        for _ in range(bm.HALF_BLOCKS):
            for k, data in enumerate(bm.block_beats(source.next_block())):
                record = model.beat(2, data, k == 3)
                if record is not None:
                    records.append(record)
    assert [r['first'] for r in records] == [True, False, True, False]
    assert [r['count'] for r in records] == [0, 1, 2, 3]


def test_aid_register_rules():
    model = bm.Estimator()
    channel = model.channels[3]
    channel.count = 10

    # no mask, a later update, the named update, a passed update
    model.write_aid(3, aid_value(10, 0x00, 0x55))
    assert model.sample_aid(3) == (0, 0) and model.aid[3] == aid_value(10, 0, 0x55)
    model.write_aid(3, aid_value(10 + 127, 0xF0, 0x55))
    assert model.sample_aid(3) == (0, 0) and model.aid[3] == aid_value(137, 0xF0, 0x55)
    model.write_aid(3, aid_value(10, 0x0F, 0x05))
    assert model.sample_aid(3) == (0x0F, 0x05) and model.aid[3] == aid_value(10, 0, 0x05)
    assert channel.late == 0
    model.write_aid(3, aid_value(10 + 128, 0x01, 0x01))
    assert model.sample_aid(3) == (0, 0) and model.aid[3] == aid_value(138, 0, 0x01)
    assert channel.late == 1

    # byte strobes, then each reset
    model.write_aid(3, 0xFFFFFFFF, 0b0010)
    assert model.aid[3] == aid_value(138, 0xFF, 0x01)
    model.core_reset()
    assert channel.late == 0 and channel.count == 0 and model.aid[3] == aid_value(138, 0xFF, 1)
    channel.late = 4
    model.register_reset()
    assert model.aid[3] == 0 and channel.late == 4


def test_valid_flags():
    aiding = bm.Aiding(mask=0b00000101, sign=0b00000100, early_mask=0b10000000, early_sign=0)
    assert aiding.valid(-1) == [y >> 2 == 0 for y in range(8)]
    assert aiding.valid(0) == [y >> 1 == 0 for y in range(8)]
    assert aiding.valid(2) == [(y >> 2) == 1 and (y & 1) == 0 for y in range(8)]
    assert aiding.valid(7) == [True] * 8
    assert aiding.forced(2) == 0 and aiding.forced(3) == 0 and aiding.forced(5) == 1
    assert aiding.forced(4) is None and aiding.forced(0) is None
    assert sum(bm.Aiding(0xFF, 0x5A, 0xE0, 0x40).valid(7)) == 1


def test_unnamed_update_is_not_aided():
    reference = run_channel(bm.SignalSource(21, 6000, -4.0, noise=1500, noise_tap=100), 4)
    source = bm.SignalSource(21, 6000, -4.0, noise=1500, noise_tap=100)
    model, records = run_aided(source, 4, {1: aid_value(9, 0xFF, 0x00)})
    assert [r['word'] for r in records] == [r['word'] for r in reference]
    assert model.aid[0] == aid_value(9, 0xFF, 0x00) and model.channels[0].late == 0


def run_signed(source, halves, mask, change):
    """Aids every update with the source's own signs, changed by the bits of change."""
    model = bm.Estimator()
    model.configure(0, True)
    records = []
    signs = []
    for half in range(halves):
        blocks = [source.next_block() for _ in range(bm.HALF_BLOCKS)]
        signs.append(sign_bits(source.bits[-8:]) ^ change)
        model.write_aid(0, aid_value(half, mask, signs[-1]))
        for block in blocks:
            for k, data in enumerate(bm.block_beats(block)):
                record = model.beat(0, data, k == 3)
                if record is not None:
                    records.append(record)
    return records, signs


def test_aided_bits_follow_signs():
    for mask in (0xFF, 0x3C, 0x81):
        source = bm.SignalSource(33, 2500, 3.0, noise=2000, noise_tap=100)
        records, signs = run_signed(source, 5, mask, 0x24)
        for record in records[1:]:
            half = record['count']
            assert record['mask'] == mask
            for j in range(8):
                if (mask >> j) & 1:
                    assert record['bits_new'][j] == (signs[half] >> j) & 1, (mask, half, j)
                    assert record['bits_old'][j] == (signs[half - 1] >> j) & 1, (mask, half, j)


def test_every_sign_inverted_turns_phase():
    """Inverting every predicted sign gives the inverse hypothesis: half a turn of phase."""
    words = {}
    for invert in (0, 0xFF):
        source = bm.SignalSource(41, 9000, -6.0, phase=0.4, noise=900, noise_tap=100)
        records, _ = run_signed(source, 4, 0xFF, invert)
        words[invert] = [r['fields'] for r in records[1:]]
    for right, wrong in zip(words[0], words[0xFF]):
        assert wrong['phase'] == (right['phase'] + 32768) & 0xFFFF
        assert wrong['state'] == 7 - right['state']
        for key in ('bin', 'frequency', 'code', 'prompt_mag', 'noise_mag', 'delay_valid'):
            assert wrong[key] == right[key], key


def test_known_signs_against_alias_bin():
    """A full-scale signal at 15 pi/32 per block with every sign known to be +1: bin 0,
    its alias under alternating bits, is loaded at the floor and falls during each
    update, the spread passes the base's D + 8 bm_max, and bin 31 still wins."""
    source = bm.SignalSource(52, 32767, 15.0, phase=0.2, noise=100, noise_tap=100,
                             bits=iter(lambda: 1, 0))
    writes = {half: aid_value(half, 0xFF, 0x00) for half in range(6)}
    _, records = run_aided(source, 6, writes)
    assert all(r['mask'] == 0xFF and r['bin'] == 31 for r in records)
    widest = 0
    for record in records[1:]:
        assert record['floored'][0]
        assert record['bin_loaded'][0] == (record['reference'] - bm.FLOOR) & 0xFFFF
        fall = bm.signed16(record['bin_loaded'][0] - record['bin_best'][0])
        assert fall > 0
        spread = bm.signed16(record['bin_best'][31] - record['bin_best'][0])
        widest = max(widest, spread)
    assert bm.FLOOR + 8 * bm.BM_MAX < widest < 32768

    # without aiding bin 0 is not at the floor, because alternating bits fit it
    plain = bm.SignalSource(52, 32767, 15.0, phase=0.2, noise=100, noise_tap=100,
                            bits=iter(lambda: 1, 0))
    assert not any(r['floored'][0] for r in run_channel(plain, 3)[1:])


def test_previous_mask_holds_blocks_five_to_seven():
    source = bm.SignalSource(61, 3000, 1.0, noise=2500, noise_tap=100)
    model = bm.Estimator()
    model.configure(0, True)
    records = []
    for half in range(3):
        blocks = [source.next_block() for _ in range(bm.HALF_BLOCKS)]
        if half == 1:
            model.write_aid(0, aid_value(1, 0xE0, 0xA0))
        for block in blocks:
            for k, data in enumerate(bm.block_beats(block)):
                record = model.beat(0, data, k == 3)
                if record is not None:
                    records.append(record)
    assert [r['mask'] for r in records] == [0, 0xE0, 0]
    assert records[2]['bits_old'][5:8] == [1, 0, 1]


# =============================================================================
# Runner
# =============================================================================

if __name__ == '__main__':
    passes = 0
    failures = 0
    for name, function in sorted(globals().items()):
        if name.startswith('test_') and callable(function):
            try:
                function()
                passes += 1
                print('PASS', name)
            except AssertionError as error:
                failures += 1
                print('FAIL', name, error)
    print(f'{passes} passed, {failures} failed')
    sys.exit(1 if failures else 0)
