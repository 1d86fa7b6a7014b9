# =============================================================================
# bte_model.py
# Bit-exact estimator model and correlator signal source
# =============================================================================

import math
import random

# =============================================================================
# Constants and tables
# =============================================================================

CHANNELS    = 16
BINS        = 32
STATES      = 8
HALF_BLOCKS = 8
TAPS        = 8
PROMPT_TAP  = 3
NOISE_TAP   = 7
FLOOR       = 8192
BM_MAX      = 1533
DELAY_LIMIT = 32767

COS  = [round(127 * math.cos(math.pi * m / 32)) for m in range(64)]
SIN  = [round(127 * math.sin(math.pi * m / 32)) for m in range(64)]
ATAN = [round(65536 * math.atan(2.0 ** -i) / (2 * math.pi)) for i in range(14)]

assert ATAN == [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1]
assert FLOOR + 16 * BM_MAX < 32768


# =============================================================================
# Fixed-point helpers
# =============================================================================

def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def saturate(value, bits):
    limit = (1 << (bits - 1)) - 1
    return max(-limit, min(limit, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def divide_toward_zero(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator >= 0) == (denominator >= 0) else -quotient


def best_index(values, valid=None):
    """First maximum, over the entries that valid marks (all when None)."""
    indices = [i for i in range(len(values)) if valid is None or valid[i]]
    best = indices[0]
    for index in indices[1:]:
        if signed16(values[index] - values[best]) > 0:
            best = index
    return best


# =============================================================================
# Beat packing
# =============================================================================

def pack_tap(tap):
    i, q = tap
    return (i & 0xFFFF) | ((q & 0xFFFF) << 16)


def unpack_tap(word):
    return (to_signed(word, 16), to_signed(word >> 16, 16))


def block_beats(block):
    return [pack_tap(block[2 * k]) | (pack_tap(block[2 * k + 1]) << 32) for k in range(4)]


def beat_taps(data):
    return [unpack_tap(data & 0xFFFFFFFF), unpack_tap(data >> 32)]


# =============================================================================
# Trellis arithmetic
# =============================================================================

def scaled_prompt(block):
    i, q = block[PROMPT_TAP]
    return (i >> 6, q >> 6)


def lag_products(new_prompts, old_prompts):
    """Saturated (Lr, Li) for steps j = 0..7 and lags 1..3; old_prompts None on a first update."""
    lags = []
    for j in range(HALF_BLOCKS):
        row = []
        for k in (1, 2, 3):
            if j >= k:
                im, qm = new_prompts[j - k]
            elif old_prompts is None:
                im, qm = 0, 0
            else:
                im, qm = old_prompts[HALF_BLOCKS + j - k]
            ij, qj = new_prompts[j]
            real = ij * im + qj * qm
            imag = qj * im - ij * qm
            row.append((saturate(real >> 7, 12), saturate(imag >> 7, 12)))
        lags.append(row)
    return lags


def rotated_lag(real, imag, lag, offset):
    m = (lag * offset) % 64
    return saturate((real * COS[m] + imag * SIN[m]) >> 9, 10)


def branch_metric(state, new_bit, rotated):
    total = 0
    for position, value in enumerate(rotated):
        bit = (state >> (2 - position)) & 1
        total += -value if bit else value
    return -total if new_bit else total


def acs_step(metrics, rotated, forced=None):
    """One step; forced is the sign bit of block j - 3 where that block is masked."""
    result = [0] * STATES
    decisions = 0
    for y in range(STATES):
        new_bit = y >> 2
        x0 = (y << 1) & 7
        x1 = x0 | 1
        m0 = (metrics[x0] + branch_metric(x0, new_bit, rotated)) & 0xFFFF
        m1 = (metrics[x1] + branch_metric(x1, new_bit, rotated)) & 0xFFFF
        if forced is not None:
            take_second = forced == 1
        else:
            take_second = signed16(m0 - m1) < 0
        if take_second:
            result[y] = m1
            decisions |= 1 << y
        else:
            result[y] = m0
    return result, decisions


# =============================================================================
# Aiding
# =============================================================================

class Aiding:
    """Masks and signs of blocks -3 to 7 of an update; blocks -3 to -1 are the
    previous update's blocks 5 to 7."""

    def __init__(self, mask=0, sign=0, early_mask=0, early_sign=0):
        self.mask = mask & 0xFF
        self.sign = sign & 0xFF
        self.early_mask = early_mask & 0xFF
        self.early_sign = early_sign & 0xFF

    def masked(self, block):
        if block < 0:
            return (self.early_mask >> (HALF_BLOCKS + block)) & 1
        return (self.mask >> block) & 1

    def sign_bit(self, block):
        if block < 0:
            return (self.early_sign >> (HALF_BLOCKS + block)) & 1
        return (self.sign >> block) & 1

    def admitted(self, block, bit):
        return not self.masked(block) or bit == self.sign_bit(block)

    def valid(self, step):
        """Valid flags of the states after step (-1 gives those at the start)."""
        return [all(self.admitted(step - k, (y >> (2 - k)) & 1) for k in range(3))
                for y in range(STATES)]

    def forced(self, step):
        return self.sign_bit(step - 3) if self.masked(step - 3) else None


def traceback(state, words):
    """Bits of each half (index j = block) from the newest word back; bit 0 means sign +1."""
    halves = []
    y = state
    for word in words:
        bits = [0] * HALF_BLOCKS
        for j in range(HALF_BLOCKS - 1, -1, -1):
            bits[j] = (y >> 2) & 1
            decision = (word >> (8 * j + y)) & 1
            y = ((y << 1) & 7) | decision
        halves.append(bits)
    return halves


# =============================================================================
# Estimator arithmetic
# =============================================================================

def wipe_sums(blocks, bits, offset):
    sums = [[0, 0] for _ in range(TAPS)]
    for j in range(HALF_BLOCKS):
        m = (offset * j) % 64
        c, s = COS[m], SIN[m]
        for t in range(TAPS):
            i, q = blocks[j][t]
            x = (i * c + q * s) >> 7
            y = (q * c - i * s) >> 7
            if bits[j]:
                x, y = -x, -y
            sums[t][0] += x
            sums[t][1] += y
    for x, y in sums:
        assert -(1 << 21) <= x < (1 << 21) and -(1 << 21) <= y < (1 << 21)
    return sums


def magnitude(x, y):
    a, b = abs(x), abs(y)
    return max(a, b) + ((3 * min(a, b)) >> 3)


def code_delay(mags):
    left = mags[0] + mags[1] + mags[2]
    right = mags[4] + mags[5] + mags[6]
    denominator = (mags[2] - mags[0]) + (mags[4] - mags[6])
    if denominator <= 0:
        return 0, 0
    quotient = divide_toward_zero((right - left) * 2048, 9 * denominator)
    return max(-DELAY_LIMIT, min(DELAY_LIMIT, quotient)), 1


def cordic_phase(x, y):
    if x < 0:
        x, y, z = -x, -y, 32768
    else:
        z = 0
    for i in range(14):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        assert -(1 << 25) <= x < (1 << 25) and -(1 << 25) <= y < (1 << 25)
    return z & 0xFFFF


def estimate_word(fields):
    word = fields['chan'] & 0xF
    word |= (fields['system'] & 1) << 4
    word |= (fields['delay_valid'] & 1) << 5
    word |= (fields['count'] & 0xFF) << 8
    word |= (fields['bin'] & 0x1F) << 16
    word |= (fields['state'] & 0x7) << 21
    word |= (fields['frequency'] & 0xFFFFFF) << 24
    word |= (fields['phase'] & 0xFFFF) << 48
    word |= (fields['code'] & 0xFFFFFF) << 64
    word |= (fields['prompt_mag'] & 0xFFFF) << 88
    word |= (fields['noise_mag'] & 0xFFFF) << 104
    return word


def decode_word(word):
    return {
        'chan':        word & 0xF,
        'system':      (word >> 4) & 1,
        'delay_valid': (word >> 5) & 1,
        'count':       (word >> 8) & 0xFF,
        'bin':         (word >> 16) & 0x1F,
        'state':       (word >> 21) & 0x7,
        'frequency':   (word >> 24) & 0xFFFFFF,
        'phase':       (word >> 48) & 0xFFFF,
        'code':        (word >> 64) & 0xFFFFFF,
        'prompt_mag':  (word >> 88) & 0xFFFF,
        'noise_mag':   (word >> 104) & 0xFFFF,
    }


# =============================================================================
# Channel state
# =============================================================================

class Channel:
    def __init__(self, chan):
        self.chan = chan
        self.count = 0
        self.reference = 0
        self.late = 0
        self.metrics = [[0] * STATES for _ in range(BINS)]
        self.survivors = [0] * BINS
        self.older_blocks = None
        self.previous_mask = 0
        self.previous_sign = 0
        self.restart()

    def restart(self):
        self.first_next = True
        self.beat = 0
        self.bad = False
        self.partial = [None] * TAPS
        self.blocks = []

    def update(self, new_blocks, first, assist, mask=0, sign=0):
        system, doppler, code = assist
        count = self.count
        self.count = (self.count + 1) & 0xFF

        new_prompts = [scaled_prompt(b) for b in new_blocks]
        old_prompts = None if first else [scaled_prompt(b) for b in self.older_blocks]
        lags = lag_products(new_prompts, old_prompts)
        reference = 0 if first else self.reference

        # A first update takes blocks -3 to -1 as unmasked
        if first:
            aiding = Aiding(mask, sign)
        else:
            aiding = Aiding(mask, sign, self.previous_mask, self.previous_sign)
        start_valid = aiding.valid(-1)
        final_valid = aiding.valid(HALF_BLOCKS - 1)

        # Trellis over every bin
        bin_best = []
        bin_state = []
        bin_loaded = []
        floored = []
        new_survivors = []
        for b in range(BINS):
            offset = b - 16
            if first:
                metrics = [0] * STATES
                floored.append(False)
            else:
                metrics = list(self.metrics[b])
                diff = signed16(reference - metrics[best_index(metrics, start_valid)])
                floored.append(diff > FLOOR)
                if diff > FLOOR:
                    metrics = [(v + diff - FLOOR) & 0xFFFF for v in metrics]
            bin_loaded.append(metrics[best_index(metrics, start_valid)])
            word = 0
            for j in range(HALF_BLOCKS):
                rotated = [rotated_lag(lags[j][k][0], lags[j][k][1], k + 1, offset)
                           for k in range(3)]
                metrics, decisions = acs_step(metrics, rotated, aiding.forced(j))
                word |= decisions << (8 * j)
            self.metrics[b] = metrics
            new_survivors.append(word)
            state = best_index(metrics, final_valid)
            bin_state.append(state)
            bin_best.append(metrics[state])

        best_bin = best_index(bin_best)
        best_state = bin_state[best_bin]
        self.reference = bin_best[best_bin]
        self.previous_mask = mask & 0xFF
        self.previous_sign = sign & 0xFF
        record = {'chan': self.chan, 'count': count, 'first': first, 'bin': best_bin,
                  'state': best_state, 'word': None, 'mask': mask & 0xFF, 'sign': sign & 0xFF,
                  'reference': reference, 'bin_loaded': bin_loaded, 'floored': floored,
                  'bin_best': bin_best}

        if not first:
            bits_new, bits_old = traceback(best_state, [new_survivors[best_bin],
                                                        self.survivors[best_bin]])
            offset = best_bin - 16
            sums = wipe_sums(self.older_blocks, bits_old, offset)
            mags = [magnitude(x, y) for x, y in sums]
            delay, delay_valid = code_delay(mags)
            step = 250 if system else 50
            fields = {
                'chan':        self.chan,
                'system':      system,
                'delay_valid': delay_valid,
                'count':       count,
                'bin':         best_bin,
                'state':       best_state,
                'frequency':   (doppler + offset * step) & 0xFFFFFF,
                'phase':       cordic_phase(sums[PROMPT_TAP][0], sums[PROMPT_TAP][1]),
                'code':        (code + delay) & 0xFFFFFF,
                'prompt_mag':  min(mags[PROMPT_TAP] >> 6, 65535),
                'noise_mag':   min(mags[NOISE_TAP] >> 6, 65535),
            }
            record.update(bits_new=bits_new, bits_old=bits_old, sums=sums, mags=mags,
                          delay=delay, fields=fields, word=estimate_word(fields))

        self.survivors = new_survivors
        self.older_blocks = new_blocks
        return record


# =============================================================================
# Block with intake and registers
# =============================================================================

class Estimator:
    """Updates run in the order their halves complete, with the assistance of that moment."""

    def __init__(self):
        self.channels = [Channel(c) for c in range(CHANNELS)]
        self.enable = [False] * CHANNELS
        self.assist = [(0, 0, 0)] * CHANNELS
        self.aid = [0] * CHANNELS
        self.updates = []

    def write_aid(self, chan, value, strb=0xF):
        for byte in range(3):
            if (strb >> byte) & 1:
                field = 0xFF << (8 * byte)
                self.aid[chan] = (self.aid[chan] & ~field) | (value & field)

    def sample_aid(self, chan):
        """Mask and signs that the channel's starting update takes from AID."""
        channel = self.channels[chan]
        value = self.aid[chan]
        mask = (value >> 8) & 0xFF
        if mask == 0:
            return 0, 0
        distance = ((value >> 16) - channel.count) & 0xFF
        if distance == 0:
            self.aid[chan] = value & ~0xFF00
            return mask, value & 0xFF
        if distance >= 128:
            self.aid[chan] = value & ~0xFF00
            channel.late = (channel.late + 1) & 0xFF
        return 0, 0

    def configure(self, chan, enable, system=0, doppler=0, code=0):
        self.assist[chan] = (system & 1, doppler & 0xFFFFFF, code & 0xFFFFFF)
        self.set_enable(chan, enable)

    def set_enable(self, chan, enable):
        if not enable:
            self.channels[chan].restart()
        self.enable[chan] = bool(enable)

    def core_reset(self):
        for channel in self.channels:
            channel.restart()
            channel.count = 0
            channel.late = 0

    def register_reset(self):
        for chan in range(CHANNELS):
            self.assist[chan] = (0, 0, 0)
            self.aid[chan] = 0
            self.set_enable(chan, False)

    def beat(self, chan, data, last):
        """One transferred beat; returns the update record when it completes a half."""
        if not self.enable[chan]:
            return None
        channel = self.channels[chan]
        k = channel.beat
        channel.partial[2 * k:2 * k + 2] = beat_taps(data)
        if last:
            stored = k == 3 and not channel.bad
            channel.beat = 0
            channel.bad = False
            if stored:
                channel.blocks.append(list(channel.partial))
                if len(channel.blocks) == HALF_BLOCKS:
                    blocks = channel.blocks
                    channel.blocks = []
                    first = channel.first_next
                    channel.first_next = False
                    aid_before = (self.aid[chan], channel.late)
                    mask, sign = self.sample_aid(chan)
                    record = channel.update(blocks, first, self.assist[chan], mask, sign)
                    record['aid_before'] = aid_before
                    self.updates.append(record)
                    return record
        elif k == 3:
            channel.bad = True
            channel.beat = 0
        else:
            channel.beat = k + 1
        return None


# =============================================================================
# Signal source
# =============================================================================

class SignalSource:
    """Blocks of eight taps: a triangle over taps 0..6 at 1/3 chip, tap 7 noise only.
    Data bits are random signs unless bits gives them (+1 or -1 per block)."""

    def __init__(self, seed, amplitude, frequency, code_offset=0.0, phase=0.0, noise=0.0,
                 noise_tap=None, bits=None):
        self.rng = random.Random(seed)
        self.given_bits = None if bits is None else iter(bits)
        self.amplitude = amplitude
        self.frequency = frequency
        self.code_offset = code_offset
        self.phase = phase
        self.noise = noise
        self.noise_tap = noise if noise_tap is None else noise_tap
        self.bits = []
        self.phases = []

    def quantize(self, value):
        return max(-32767, min(32767, int(round(value))))

    def next_block(self):
        if self.given_bits is None:
            bit = self.rng.choice((1, -1))
        else:
            bit = next(self.given_bits)
        self.bits.append(bit)
        self.phases.append(self.phase)
        rotation = complex(math.cos(self.phase), math.sin(self.phase))
        block = []
        for t in range(TAPS):
            if t == NOISE_TAP:
                value = complex(self.rng.gauss(0, self.noise_tap), self.rng.gauss(0, self.noise_tap))
            else:
                gain = max(0.0, 1.0 - abs((t - 3) / 3.0 - self.code_offset))
                value = self.amplitude * gain * bit * rotation
                if self.noise:
                    value += complex(self.rng.gauss(0, self.noise), self.rng.gauss(0, self.noise))
            block.append((self.quantize(value.real), self.quantize(value.imag)))
        self.phase = math.fmod(self.phase + self.frequency * math.pi / 32, 2 * math.pi)
        return block
