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
