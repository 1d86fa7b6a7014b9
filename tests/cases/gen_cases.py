#!/usr/bin/env python3
# =============================================================================
# gen_cases.py
# Stimulus and expected estimates for the testbench runs
# =============================================================================

import itertools
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, '..', '..', 'model'))

import bte_model as bm

# =============================================================================
# Stream encoding (one 80-bit entry a line)
# =============================================================================
#   [79:72] operation   [68] corr_last   [67:64] channel   [63:0] data

OP_BEAT        = 0x00
OP_IDLE        = 0x01
OP_WRITE       = 0x02
OP_READ        = 0x03
OP_DRAIN       = 0x04
OP_EPOCH       = 0x05
OP_CORE_RESET  = 0x06
OP_AXI_RESET   = 0x07
OP_SYNC        = 0x08
OP_EST_READY   = 0x09
OP_STALL_WRITE = 0x0A
OP_MEASURE     = 0x0B
OP_TOTAL       = 0x0C
OP_REGMAP      = 0x0D
OP_WAIT_STATUS = 0x0E
OP_READ_EXACT  = 0x0F
OP_TEST_MODE   = 0x10
OP_RESET_WRITE = 0x11
OP_END         = 0xFF

# Final revision fields: a posted OP_WRITE does not hold the stream, OP_SYNC
# carries the expected LATE in data [15:8] and OP_TOTAL in data [23:16]
POSTED = 1 << 56

# Expected entries: [135:132] flags, [131:128] epoch, [127:0] estimate word
DROP_TAIL = 0x1
DROP_CHAN = 0x2
LAST      = 0xF

REG_ID     = 0x000
REG_STATUS = 0x004


def reg_ctrl(chan):
    return 0x100 + 0x20 * chan


def reg_doppler(chan):
    return 0x104 + 0x20 * chan


def reg_code(chan):
    return 0x108 + 0x20 * chan


def reg_aid(chan):
    return 0x10C + 0x20 * chan


def reg_count(chan):
    return 0x110 + 0x20 * chan


def aid_value(update, mask, sign):
    return ((update & 0xFF) << 16) | ((mask & 0xFF) << 8) | (sign & 0xFF)


# =============================================================================
# Case builder
# =============================================================================

class Case:
    def __init__(self, name):
        self.name = name
        self.model = bm.Estimator()
        self.ops = []
        self.expected = []
        self.epoch = 0
        self.flags = 0
        self.sources = {}
        self.ahead = {}

    # Operations
    def emit(self, op, chan=0, last=0, data=0):
        self.ops.append((op << 72) | ((last & 1) << 68) | ((chan & 0xF) << 64)
                        | (data & ((1 << 64) - 1)))

    def write(self, addr, value, strb=0xF, posted=False):
        self.emit(OP_WRITE, data=(POSTED if posted else 0) | (strb << 48) | (addr << 32)
                  | (value & 0xFFFFFFFF))

    def write_aid(self, chan, value, strb=0xF, posted=False):
        self.model.write_aid(chan, value, strb)
        self.write(reg_aid(chan), value, strb, posted)

    def reset_write(self, addr, value):
        self.emit(OP_RESET_WRITE, data=(addr << 32) | (value & 0xFFFFFFFF))

    def read_exact(self, addr, value):
        self.emit(OP_READ_EXACT, data=(addr << 32) | (value & 0xFFFFFFFF))

    def configure(self, chan, enable, system, doppler, code):
        self.model.configure(chan, enable, system, doppler, code)
        self.write(reg_doppler(chan), doppler & 0xFFFFFF)
        self.write(reg_code(chan), code & 0xFFFFFF)
        self.write(reg_ctrl(chan), (system << 1) | int(enable))

    def set_enable(self, chan, enable):
        system = self.model.assist[chan][0]
        self.model.set_enable(chan, enable)
        self.write(reg_ctrl(chan), (system << 1) | int(enable))

    def drain(self):
        self.emit(OP_DRAIN)

    def sync(self, chan):
        channel = self.model.channels[chan]
        self.emit(OP_SYNC, chan=chan, data=(channel.late << 8) | channel.count)

    def wait_status(self, mask, value):
        self.emit(OP_WAIT_STATUS, data=(mask << 8) | value)

    def test_mode(self, cycles):
        self.emit(OP_TEST_MODE, data=cycles)

    # The model runs an update when its half completes. A queued update that a
    # disable cancels is taken back here, with its number and its estimate.
    def cancel(self, chan, updates):
        records = [r for r in self.model.updates if r['chan'] == chan][-updates:]
        for record in records:
            self.model.updates.remove(record)
            self.expected = [e for e in self.expected if e[3] is not record]
        self.model.channels[chan].count = (self.model.channels[chan].count - updates) & 0xFF
        self.model.aid[chan], self.model.channels[chan].late = records[0]['aid_before']

    # Correlation beats
    def beat(self, chan, data, last):
        self.emit(OP_BEAT, chan=chan, last=last, data=data)
        record = self.model.beat(chan, data, last)
        if record is not None and record['word'] is not None:
            self.expected.append((self.flags, self.epoch, record['word'], record))
        return record

    def next_beats(self, chan):
        if self.ahead.get(chan):
            return bm.block_beats(self.ahead[chan].pop(0)[0])
        return bm.block_beats(self.sources[chan].next_block())

    # Signs of the eight blocks that follow the next skip blocks of a channel,
    # drawn ahead from its source
    def signs_ahead(self, chan, skip=0):
        queue = self.ahead.setdefault(chan, [])
        source = self.sources[chan]
        while len(queue) < skip + bm.HALF_BLOCKS:
            block = source.next_block()
            queue.append((block, source.bits[-1]))
        return sum(1 << j for j, (_, bit) in enumerate(queue[skip:skip + bm.HALF_BLOCKS])
                   if bit < 0)

    def block(self, chan):
        for k, data in enumerate(self.next_beats(chan)):
            self.beat(chan, data, k == 3)

    def rounds(self, chans, blocks):
        for _ in range(blocks):
            for chan in chans:
                self.block(chan)

    # Output
    def finish(self):
        totals = []
        for chan in range(bm.CHANNELS):
            count = self.model.channels[chan].count
            late = self.model.channels[chan].late
            totals.append((OP_TOTAL << 72) | (chan << 64) | (late << 16) | count)
        self.ops = totals + self.ops
        self.emit(OP_END)

    def write_files(self, folder):
        header = '// generated by tests/cases/gen_cases.py\n'
        with open(os.path.join(folder, self.name + '_stream.hex'), 'w') as out:
            out.write(header)
            for entry in self.ops:
                out.write('%020x\n' % entry)
        with open(os.path.join(folder, self.name + '_expect.hex'), 'w') as out:
            out.write(header)
            for flags, epoch, word, _ in self.expected:
                out.write('%034x\n' % ((flags << 132) | (epoch << 128) | word))
            out.write('%034x\n' % (LAST << 132))


def standard_source(chan, seed, amplitude=None, frequency=None):
    rng = random.Random(seed * 1000 + chan)
    if amplitude is None:
        amplitude = rng.uniform(3000, 30000)
    if frequency is None:
        frequency = rng.randint(-14, 14) + rng.choice((0.0, 0.0, 0.3, -0.2))
    return bm.SignalSource(seed * 100 + chan, amplitude, frequency,
                           code_offset=rng.uniform(-0.3, 0.3),
                           phase=rng.uniform(0, 6.28),
                           noise=amplitude * rng.uniform(0.01, 0.08),
                           noise_tap=rng.uniform(50, 900))


def standard_assist(chan):
    system = 1 if chan % 3 == 1 else 0
    doppler = (chan * 0x1357 - 0x8000) & 0xFFFFFF
    code = (0x10000 + chan * 0x2468) & 0xFFFFFF
    return system, doppler, code


# Weak and offset signals spread the code-delay fit over small and large
# divisors and quotients, including clamped and invalid fits.
def delay_source(chan, seed):
    rng = random.Random(seed * 1000 + chan)
    kind = chan % 4
    if kind == 0:
        amplitude, noise, offset = 0.0, rng.uniform(0.5, 2.5), 0.0
    elif kind == 1:
        amplitude = rng.uniform(0, 12)
        noise, offset = rng.uniform(1.0, 5.0), rng.uniform(-0.5, 0.5)
    elif kind == 2:
        amplitude = rng.uniform(200, 3000)
        noise, offset = amplitude * rng.uniform(0.01, 0.1), rng.uniform(-0.7, 0.7)
    else:
        amplitude = rng.uniform(5000, 32000)
        noise = amplitude * rng.uniform(0.005, 0.05)
        offset = rng.choice((-1, 1)) * rng.uniform(0.55, 0.68)
    return bm.SignalSource(seed * 100 + chan, amplitude, rng.randint(-14, 14), code_offset=offset,
                           phase=rng.uniform(0, 6.28), noise=noise,
                           noise_tap=rng.uniform(1, 60) if kind < 2 else rng.uniform(50, 900))


def setup(case, chans, seed):
    for chan in chans:
        case.sources[chan] = standard_source(chan, seed)
        case.configure(chan, True, *standard_assist(chan))


# =============================================================================
# Runs
# =============================================================================

def case_workload():
    case = Case('workload')
    chans = list(range(16))
    setup(case, chans, 1)
    case.rounds(chans, 7 * bm.HALF_BLOCKS)
    return case


def case_random(seed):
    case = Case('random%d' % seed)
    rng = random.Random(seed)
    chans = sorted(rng.sample(range(16), 6))
    for chan in chans:
        case.sources[chan] = standard_source(chan, 10 + seed)
        case.configure(chan, True, rng.randint(0, 1), rng.getrandbits(24), rng.getrandbits(24))

    # beat queues, with an occasional malformed block
    queues = {}
    for chan in chans:
        beats = []
        for _ in range(5 * bm.HALF_BLOCKS):
            if rng.random() < 0.06:
                length = rng.choice((1, 2, 3, 5))
                junk = case.next_beats(chan) + case.next_beats(chan)
                beats += [(junk[k], k == length - 1) for k in range(length)]
            beats += [(data, k == 3) for k, data in enumerate(case.next_beats(chan))]
        queues[chan] = beats
    while any(queues.values()):
        chan = rng.choice([c for c in chans if queues[c]])
        for _ in range(rng.randint(1, 4)):
            if queues[chan]:
                data, last = queues[chan].pop(0)
                case.beat(chan, data, last)
    return case


def case_core_reset():
    case = Case('core_reset')
    chans = list(range(6))
    setup(case, chans, 2)
    case.rounds(chans, 2 * bm.HALF_BLOCKS)
    case.drain()

    # updates in flight at the reset may be lost
    case.flags = DROP_TAIL
    case.rounds(chans, 2 * bm.HALF_BLOCKS)
    beats = case.next_beats(2)
    for chan in (0, 1):
        case.block(chan)
    case.beat(2, beats[0], False)
    case.beat(2, beats[1], False)

    case.epoch = 1
    case.flags = 0
    case.emit(OP_CORE_RESET, data=(1 << 16) | 5)
    case.model.core_reset()

    # the rest of the interrupted block must be discarded
    case.beat(2, beats[2], False)
    case.beat(2, beats[3], True)
    for chan in (3, 4, 5):
        case.block(chan)
    case.rounds(chans, 3 * bm.HALF_BLOCKS)
    return case


def case_axi_reset():
    case = Case('axi_reset')
    chans = list(range(6))
    setup(case, chans, 3)
    case.rounds(chans, 2 * bm.HALF_BLOCKS)
    case.drain()

    # enables drop within a few cycles, well before any further half completes
    case.flags = DROP_TAIL
    case.rounds(chans, bm.HALF_BLOCKS)
    beats = case.next_beats(0)
    case.beat(0, beats[0], False)
    case.beat(0, beats[1], False)
    case.emit(OP_AXI_RESET, data=4)
    case.model.register_reset()
    case.beat(0, beats[2], False)
    case.beat(0, beats[3], True)
    for chan in chans[1:]:
        case.block(chan)
    case.rounds(chans, 2)
    case.drain()

    case.epoch = 1
    case.flags = 0
    case.emit(OP_EPOCH, data=1)
    for chan in chans:
        case.configure(chan, True, *standard_assist(chan))
        case.sync(chan)
    case.rounds(chans, 3 * bm.HALF_BLOCKS)
    return case


def case_first():
    case = Case('first')
    case.sources[0] = standard_source(0, 4, amplitude=12000, frequency=-5.0)
    case.sources[1] = standard_source(1, 4)
    case.sources[2] = standard_source(2, 4)
    for chan in (0, 1, 2):
        case.configure(chan, True, *standard_assist(chan))

    # first update alone: no estimate, count moves to 1
    case.rounds([0], bm.HALF_BLOCKS)
    case.drain()
    case.read_exact(reg_count(0), 1)

    # one isolated update with the stages timed from STATUS
    case.emit(OP_MEASURE)
    case.rounds([0], bm.HALF_BLOCKS)
    case.drain()
    case.read_exact(reg_count(0), 2)

    case.rounds([1, 2, 0], 3 * bm.HALF_BLOCKS)
    return case


def case_malformed():
    case = Case('malformed')
    chans = list(range(5))
    setup(case, chans, 5)
    case.sources[15] = standard_source(15, 5)
    case.model.configure(15, False, 1, 0x123456, 0x654321)
    case.write(reg_doppler(15), 0x123456)
    case.write(reg_code(15), 0x654321)
    case.write(reg_ctrl(15), 0x2)

    def junk(chan, pattern):
        beats = case.next_beats(chan) + case.next_beats(chan)
        for k, last in enumerate(pattern):
            case.beat(chan, beats[k], last)

    for index in range(3 * bm.HALF_BLOCKS):
        # channel 0: last on the second beat, then a block without any last
        if index == 3:
            junk(0, (False, True))
        if index == 9:
            junk(0, (False, False, False, False))
        case.block(0)

        # channel 1: five beats, then one beat, then three
        if index == 5:
            junk(1, (False, False, False, False, True))
        if index == 12:
            junk(1, (True,))
            junk(1, (False, False, True))
        case.block(1)

        # channels 2 and 3 interleaved beat by beat
        if 2 <= index <= 12:
            first, second = case.next_beats(2), case.next_beats(3)
            for k in range(4):
                case.beat(2, first[k], k == 3)
                case.beat(3, second[k], k == 3)
        else:
            case.block(2)
            case.block(3)

        # channel 4: eight beats with one last; the disabled channel in between
        if index == 7:
            junk(4, (False,) * 7 + (True,))
        if index % 3 == 0:
            case.block(15)
        case.block(4)

    # channel 0 lost one block to the block after its missing last
    case.block(0)
    return case


def case_disable():
    case = Case('disable')
    chans = list(range(6))
    target = 2
    others = [c for c in chans if c != target]
    setup(case, chans, 6)
    case.rounds(chans, 2 * bm.HALF_BLOCKS)
    case.drain()

    # pipeline held by est_ready; the target fills both halves and stalls the link
    case.emit(OP_EST_READY, data=0)
    case.rounds(others, bm.HALF_BLOCKS)
    case.flags = DROP_CHAN
    case.rounds([target], bm.HALF_BLOCKS)
    case.flags = 0
    case.emit(OP_STALL_WRITE, data=(reg_ctrl(target) << 32) | 0)
    case.model.set_enable(target, False)
    case.rounds([target], bm.HALF_BLOCKS)
    case.rounds(others, bm.HALF_BLOCKS)
    case.drain()

    # re-enabled channel restarts as new
    case.sync(target)
    case.set_enable(target, True)
    case.rounds([target], bm.HALF_BLOCKS)
    case.drain()

    # disabled and re-enabled while its update runs: new beats wait for the release
    case.rounds([target], bm.HALF_BLOCKS)
    case.emit(OP_WAIT_STATUS, data=(0x2 << 8) | 0x2)
    case.set_enable(target, False)
    case.set_enable(target, True)
    case.rounds([target], 2 * bm.HALF_BLOCKS)
    case.rounds(chans, bm.HALF_BLOCKS)
    return case


def case_toggle():
    case = Case('toggle')
    chans = list(range(16))
    setup(case, chans, 8)
    case.rounds(chans, bm.HALF_BLOCKS)
    case.drain()

    # every channel disabled and enabled again while its update runs
    for chan in chans:
        case.rounds([chan], bm.HALF_BLOCKS)
        case.wait_status(0x2, 0x2)
        case.set_enable(chan, False)
        case.set_enable(chan, True)
        case.rounds([chan], bm.HALF_BLOCKS)
        case.drain()

    # both halves queued behind a held pipeline, then cancelled by a disable
    for fillers, targets in ((chans[8:], chans[:8]), (chans[:8], chans[8:])):
        case.emit(OP_EST_READY, data=0)
        case.rounds(fillers, bm.HALF_BLOCKS)
        case.wait_status(0x9, 0x9)
        for chan in targets:
            case.set_enable(chan, False)
            case.set_enable(chan, True)
            case.rounds([chan], 2 * bm.HALF_BLOCKS)
            case.set_enable(chan, False)
            case.set_enable(chan, True)
            case.cancel(chan, 2)
        case.emit(OP_EST_READY, data=1)
        case.drain()
        for chan in chans:
            case.read_exact(reg_count(chan), case.model.channels[chan].count)
        case.rounds(targets, bm.HALF_BLOCKS)
        case.drain()

    # test mode alone resets nothing
    case.test_mode(8)
    for chan in chans:
        case.read_exact(reg_count(chan), case.model.channels[chan].count)
        for offset in (0, 4, 8):
            case.emit(OP_READ, data=(reg_ctrl(chan) + offset) << 32)

    # code-delay fit over a wide range
    for chan in chans:
        case.sources[chan] = delay_source(chan, 8)
        system, doppler, _ = standard_assist(chan)
        code = (0xFFFFF0, 0x000010, 0x800000, 0x123456)[chan % 4]
        case.configure(chan, True, system, doppler, code)
    case.rounds(chans, 6 * bm.HALF_BLOCKS)
    return case


def case_axi():
    case = Case('axi')
    case.emit(OP_REGMAP)
    case.sources[0] = standard_source(0, 7)
    case.sources[1] = standard_source(1, 7)
    case.configure(0, True, 0, 0x7FFFF0, 0x000123)
    case.configure(1, True, 1, 0x800010, 0xFFFF00)
    case.rounds([0, 1], 3 * bm.HALF_BLOCKS)
    case.drain()
    case.read_exact(reg_count(0), 3)
    case.read_exact(reg_count(1), 3)
    return case


def case_long():
    case = Case('long')
    plan = {0: 6.0, 9: -11.0}
    for chan, frequency in plan.items():
        case.sources[chan] = bm.SignalSource(900 + chan, 32000, frequency, code_offset=0.05,
                                             phase=0.3 * chan, noise=250, noise_tap=250)
        case.configure(chan, True, *standard_assist(chan))
    case.rounds(list(plan), 41 * bm.HALF_BLOCKS)
    for _, _, _, record in case.expected:
        assert record['bin'] == 16 + int(plan[record['chan']]), record['bin']
    assert len(case.expected) == 80
    return case


def case_step():
    case = Case('step')
    plan = {3: (32000, 2.0, 8.0), 12: (24000, -4.0, -12.0)}
    for chan, (amplitude, before, _) in plan.items():
        case.sources[chan] = bm.SignalSource(700 + chan, amplitude, before, code_offset=-0.1,
                                             noise=200, noise_tap=200)
        case.configure(chan, True, *standard_assist(chan))
    case.rounds(list(plan), 10 * bm.HALF_BLOCKS)
    for chan, (_, _, after) in plan.items():
        case.sources[chan].frequency = after
    case.rounds(list(plan), 10 * bm.HALF_BLOCKS)
    bins = {chan: [r['bin'] for _, _, _, r in case.expected if r['chan'] == chan]
            for chan in plan}
    for chan, (_, before, after) in plan.items():
        assert all(b == 16 + int(before) for b in bins[chan][:9]), bins[chan]
        assert all(b == 16 + int(after) for b in bins[chan][-6:]), bins[chan]
    return case


# =============================================================================
# Final revision runs (known-bit aiding)
# =============================================================================

def updates_of(case, chan):
    return [r for r in case.model.updates if r['chan'] == chan]


def half_alone(case, chan):
    for _ in range(bm.HALF_BLOCKS):
        case.block(chan)
    case.drain()


# The sustained workload with six channels aided by their data bits from
# their second update on. Every channel is also aided in updates 1 to 6, so
# that each of blocks 5 to 7, carried into the next update, is masked with
# either sign (updates 1 to 4), once with the one wrong sign of its update
# (updates 2 to 4, in an order chosen so that both signs occur), and once
# unmasked with a wrong sign (update 5). Each mask is posted after the second
# block of its half, once the previous update has released its older half and
# before the half completes, so that the stream keeps its pace and every mask
# meets its update.
WORKLOAD_MASKS = {0: 0xFF, 1: 0x0F, 2: 0xF0, 3: 0x5A, 4: 0xA5, 5: 0xC3}


def workload_aid(chan, half, signs, order):
    mask = WORKLOAD_MASKS.get(chan, 0)
    if half == 1:
        return mask | 0xE0, signs
    if 2 <= half <= 4:
        return mask | 0xE0, signs ^ (0x20 << order[half - 2])
    if half == 5:
        return (mask & 0x1F) or 0x1C, signs ^ 0xE0
    if half == 6:
        return mask or 0x3C, signs
    return 0, 0


def wrong_order(signs):
    for order in itertools.permutations(range(3)):
        seen = {(k, (workload_aid(0, half, signs[half], order)[1] >> (5 + k)) & 1)
                for half in range(1, 5) for k in range(3)}
        if len(seen) == 6:
            return order
    raise AssertionError('no order gives both signs at every block')


def case_aid_workload():
    case = Case('aid_workload')
    chans = list(range(16))
    last = 6
    setup(case, chans, 1)
    signs = {chan: [case.signs_ahead(chan, bm.HALF_BLOCKS * half) for half in range(last + 1)]
             for chan in chans}
    order = {chan: wrong_order(signs[chan]) for chan in chans}
    for half in range(last + 1):
        for block in range(bm.HALF_BLOCKS):
            for chan in chans:
                mask, sign = workload_aid(chan, half, signs[chan][half], order[chan])
                if block == 2 and mask:
                    case.write_aid(chan, aid_value(half, mask, sign), posted=True)
                case.block(chan)
    for chan in chans:
        assert [r['mask'] for r in updates_of(case, chan)] == \
            [workload_aid(chan, half, 0, order[chan])[0] for half in range(last + 1)]

    # every mask cleared by its own channel's update
    case.drain()
    for chan in chans:
        case.read_exact(reg_aid(chan), case.model.aid[chan])
        assert (case.model.aid[chan] >> 8) & 0xFF == 0
    return case


# The isolated updates of the base's first run, then one section a channel,
# each update on its own so that every mask meets exactly the update it names
def case_aid_first():
    case = case_first()
    case.name = 'aid_first'
    case.drain()

    # design-review case R2-4: full scale at 15 pi/32 per block, every sign +1
    case.sources[5] = bm.SignalSource(505, 32767, 15.0, phase=0.6, noise=150, noise_tap=150,
                                      bits=iter(lambda: 1, 0))
    case.configure(5, True, *standard_assist(5))
    for update in range(5):
        case.write_aid(5, aid_value(update, 0xFF, 0x00))
        half_alone(case, 5)
    records = updates_of(case, 5)
    assert all(r['mask'] == 0xFF and r['bin'] == 31 for r in records)
    assert all(r['floored'][0] for r in records[1:])
    assert max(bm.signed16(r['bin_best'][31] - r['bin_best'][0])
               for r in records[1:]) > bm.FLOOR + 8 * bm.BM_MAX

    # wrong predicted signs: two wrong, four wrong of four masked, all wrong,
    # then an unaided update that still sees the last mask's blocks 5 to 7
    case.sources[6] = standard_source(6, 16, amplitude=5000, frequency=3.3)
    case.configure(6, True, *standard_assist(6))
    half_alone(case, 6)
    for update, mask, wrong in ((1, 0xFF, 0x24), (2, 0x3C, 0x3C), (3, 0xFF, 0xFF)):
        case.write_aid(6, aid_value(update, mask, case.signs_ahead(6) ^ wrong))
        half_alone(case, 6)
    half_alone(case, 6)
    for record in updates_of(case, 6)[1:4]:
        sign = record['sign']
        assert all(record['bits_new'][j] == (sign >> j) & 1
                   for j in range(8) if (record['mask'] >> j) & 1)
    assert updates_of(case, 6)[4]['bits_old'][5:] == \
        [(updates_of(case, 6)[3]['sign'] >> j) & 1 for j in (5, 6, 7)]

    # a mask for a later update, kept until its update and cleared there
    case.sources[7] = standard_source(7, 16, amplitude=4000)
    case.configure(7, True, *standard_assist(7))
    half_alone(case, 7)
    later = aid_value(3, 0xFF, case.signs_ahead(7, 2 * bm.HALF_BLOCKS))
    case.write_aid(7, later)
    half_alone(case, 7)
    case.read_exact(reg_aid(7), later)
    case.read_exact(reg_count(7), 2)
    half_alone(case, 7)
    half_alone(case, 7)
    case.read_exact(reg_aid(7), later & ~0xFF00)
    case.read_exact(reg_count(7), 4)

    # a mask for an update that has started: kept, then counted as late
    started = aid_value(4, 0x0F, case.signs_ahead(7))
    for _ in range(bm.HALF_BLOCKS):
        case.block(7)
    case.wait_status(0x2, 0x2)
    case.write_aid(7, started)
    case.drain()
    case.read_exact(reg_aid(7), started)
    case.read_exact(reg_count(7), 5)
    half_alone(case, 7)
    case.read_exact(reg_aid(7), started & ~0xFF00)
    case.read_exact(reg_count(7), (1 << 8) | 6)

    # a replaced mask is not counted, and a stale one is late at the next start
    case.write_aid(7, aid_value(7, 0xFF, 0x00))
    replacement = aid_value(6, 0x81, case.signs_ahead(7))
    case.write_aid(7, replacement)
    half_alone(case, 7)
    half_alone(case, 7)
    case.write_aid(7, aid_value(5, 0xFF, 0x00))
    half_alone(case, 7)
    case.read_exact(reg_count(7), (2 << 8) | 9)

    # SIGN and UPDATE, then MASK alone, by byte strobes
    signs = case.signs_ahead(7)
    case.write_aid(7, aid_value(9, 0xEE, signs), strb=0b0101)
    case.write_aid(7, aid_value(0, 0x33, 0xFF), strb=0b0010)
    case.read_exact(reg_aid(7), aid_value(9, 0x33, signs))
    half_alone(case, 7)
    case.read_exact(reg_aid(7), aid_value(9, 0x00, signs))

    # 127 updates ahead is kept, 128 is late
    case.write_aid(7, aid_value(10 + 127, 0x0F, 0x05))
    half_alone(case, 7)
    case.read_exact(reg_aid(7), aid_value(137, 0x0F, 0x05))
    case.write_aid(7, aid_value(11 + 128, 0x0F, 0x05))
    half_alone(case, 7)
    case.read_exact(reg_aid(7), aid_value(139, 0x00, 0x05))
    case.read_exact(reg_count(7), (3 << 8) | 12)

    # a disable keeps AID
    pending = aid_value(12, 0x70, 0x50)
    case.write_aid(7, pending)
    case.set_enable(7, False)
    case.set_enable(7, True)
    case.read_exact(reg_aid(7), pending)
    case.write_aid(7, 0)
    masks = [r['mask'] for r in updates_of(case, 7)]
    assert masks == [0, 0, 0, 0xFF, 0, 0, 0x81, 0, 0, 0x33, 0, 0], masks

    # a first update is aided like any other, and its blocks 5 to 7 bind the next
    case.sources[8] = standard_source(8, 16, amplitude=3000)
    case.configure(8, True, *standard_assist(8))
    case.write_aid(8, aid_value(0, 0xE7, case.signs_ahead(8) ^ 0x80))
    half_alone(case, 8)
    half_alone(case, 8)
    first, second = updates_of(case, 8)
    assert first['first'] and first['mask'] == 0xE7 and second['mask'] == 0
    assert second['bits_old'][7] == (first['sign'] >> 7) & 1

    # a queued update that a disable cancels samples nothing, so the mask
    # meets the channel's next update, here a first update
    case.sources[9] = standard_source(9, 16, amplitude=3500)
    case.configure(9, True, *standard_assist(9))
    half_alone(case, 9)
    pending = aid_value(1, 0xE0, case.signs_ahead(9, bm.HALF_BLOCKS))
    case.write_aid(9, pending)
    case.emit(OP_EST_READY, data=0)
    case.rounds([0, 1, 2, 5, 6], bm.HALF_BLOCKS)
    for _ in range(bm.HALF_BLOCKS):
        case.block(9)
    case.wait_status(0x9, 0x9)
    case.set_enable(9, False)
    case.set_enable(9, True)
    case.cancel(9, 1)
    case.emit(OP_EST_READY, data=1)
    case.drain()
    case.read_exact(reg_aid(9), pending)
    case.read_exact(reg_count(9), 1)
    half_alone(case, 9)
    half_alone(case, 9)
    case.read_exact(reg_aid(9), pending & ~0xFF00)
    assert [(r['first'], r['mask']) for r in updates_of(case, 9)] == \
        [(True, 0), (True, 0xE0), (False, 0)]
    return case


# The base's core reset run with a mask pending through the reset (channel 7),
# a late count that the reset clears (channel 0) and a mask written in the
# first AXI cycle after the reset ends (channel 8)
def case_aid_core_reset():
    case = Case('aid_core_reset')
    chans = list(range(6))
    setup(case, chans, 2)
    for chan in (7, 8):
        case.sources[chan] = standard_source(chan, 2)
        case.configure(chan, True, *standard_assist(chan))
    case.write_aid(0, aid_value(200, 0x01, 0x00))
    case.rounds(chans + [7], 2 * bm.HALF_BLOCKS)
    case.drain()
    case.read_exact(reg_count(0), (1 << 8) | 2)
    case.read_exact(reg_count(7), 2)

    # after the reset channel 7 counts again from 0, and its third normal
    # update is the one named
    case.signs_ahead(7, 3 * bm.HALF_BLOCKS + 3)
    pending = aid_value(3, 0xFF, case.signs_ahead(7, 3 * bm.HALF_BLOCKS + 3))
    case.write_aid(7, pending)

    case.flags = DROP_TAIL
    case.rounds(chans, 2 * bm.HALF_BLOCKS)
    for _ in range(3):
        case.block(7)
    beats = case.next_beats(2)
    for chan in (0, 1):
        case.block(chan)
    case.beat(2, beats[0], False)
    case.beat(2, beats[1], False)

    case.epoch = 1
    case.flags = 0
    written = aid_value(1, 0xFF, case.signs_ahead(8, bm.HALF_BLOCKS))
    case.reset_write(reg_aid(8), written)
    case.emit(OP_CORE_RESET, data=(1 << 16) | 5)
    case.model.core_reset()
    case.model.write_aid(8, written)

    case.beat(2, beats[2], False)
    case.beat(2, beats[3], True)
    for chan in (3, 4, 5):
        case.block(chan)
    case.rounds(chans + [7, 8], 2 * bm.HALF_BLOCKS)
    case.rounds(chans + [7], bm.HALF_BLOCKS)
    for _ in range(bm.HALF_BLOCKS):
        case.block(7)
    case.drain()
    case.read_exact(reg_aid(7), pending & ~0xFF00)
    case.read_exact(reg_aid(8), written & ~0xFF00)
    assert [r['mask'] for r in updates_of(case, 7)][-4:] == [0, 0, 0, 0xFF]
    assert [r['mask'] for r in updates_of(case, 8)] == [0, 0xFF]
    return case


# The base's AXI reset run with a late count that the reset keeps and a mask
# pending through the reset (channel 7), which the reset drops, and a mask
# written in the first AXI cycle after the reset ends
def case_aid_axi_reset():
    case = Case('aid_axi_reset')
    chans = list(range(6))
    setup(case, chans, 3)
    case.sources[7] = standard_source(7, 3)
    case.configure(7, True, *standard_assist(7))
    case.rounds(chans + [7], bm.HALF_BLOCKS)
    case.drain()
    case.write_aid(7, aid_value(200, 0x01, 0x00))
    case.rounds(chans + [7], bm.HALF_BLOCKS)
    case.drain()
    case.read_exact(reg_count(7), (1 << 8) | 2)
    case.write_aid(7, aid_value(4, 0xFF, 0x00))

    case.flags = DROP_TAIL
    case.rounds(chans, bm.HALF_BLOCKS)
    for _ in range(3):
        case.block(7)
    beats = case.next_beats(0)
    case.beat(0, beats[0], False)
    case.beat(0, beats[1], False)
    written = aid_value(3, 0xFF, case.signs_ahead(7, bm.HALF_BLOCKS))
    case.reset_write(reg_aid(7), written)
    case.emit(OP_AXI_RESET, data=4)
    case.model.register_reset()
    case.model.write_aid(7, written)
    case.beat(0, beats[2], False)
    case.beat(0, beats[3], True)
    for chan in chans[1:]:
        case.block(chan)
    case.rounds(chans, 2)
    case.drain()

    case.epoch = 1
    case.flags = 0
    case.emit(OP_EPOCH, data=1)
    for chan in chans + [7]:
        case.configure(chan, True, *standard_assist(chan))
        case.sync(chan)
    case.rounds(chans + [7], 3 * bm.HALF_BLOCKS)
    case.drain()
    case.read_exact(reg_aid(7), written & ~0xFF00)
    case.read_exact(reg_count(7), (1 << 8) | 5)
    assert [r['mask'] for r in updates_of(case, 7)] == [0, 0, 0, 0xFF, 0]
    return case


# The base's frequency step run, and a third channel that steps while it is
# aided. Its SIGN bits at unmasked blocks differ from the data bits, which
# the trellis must ignore.
def case_aid_step():
    case = case_step()
    case.name = 'aid_step'
    case.sources[7] = bm.SignalSource(1, 32000, 2.0, noise=320, noise_tap=200)
    case.configure(7, True, *standard_assist(7))
    plan = [3, 12, 7]
    for half in range(10):
        if half == 4:
            case.sources[7].frequency = 8.0
        signs = case.signs_ahead(7)
        for block in range(bm.HALF_BLOCKS):
            for chan in plan:
                if block == 2 and chan == 7 and half >= 1:
                    case.write_aid(7, aid_value(half, 0xDF, signs ^ 0x20), posted=True)
                case.block(chan)
    bins = [r['bin'] for r in updates_of(case, 7)]
    assert bins[:4] == [18] * 4 and bins[-3:] == [24] * 3, bins

    # Valid flags of every state: for each state y of blocks 7 to 5 and each
    # of those blocks, the data bits follow y, one update has all three blocks
    # masked with that block's sign wrong, and the next has that block alone
    # unmasked with its sign wrong. The frequency steps every six updates, so
    # that bins loaded at the floor come to win.
    rng = random.Random(9)
    plan = [(None, 0, 0), (None, 0, 0)]
    for y in range(8):
        for k in range(3):
            plan.append((y, 0xE0, y ^ (1 << k)))
            plan.append((y, 0xE0 & ~(1 << (5 + k)), y ^ (1 << k)))
    bits = []
    for y, _, _ in plan:
        half = [rng.choice((0, 1)) for _ in range(bm.HALF_BLOCKS)]
        if y is not None:
            half[5:] = [(y >> i) & 1 for i in range(3)]
        bits.append(half)
    case.sources[9] = bm.SignalSource(909, 32000, 3.0, noise=640, noise_tap=200,
                                      bits=[1 - 2 * b for half in bits for b in half])
    case.configure(9, True, *standard_assist(9))
    for update, (y, mask, high) in enumerate(plan):
        if update % 6 == 0 and update:
            case.sources[9].frequency = 9.0 if update % 12 == 6 else 3.0
        sign = sum(b << j for j, b in enumerate(bits[update][:5])) | (high << 5)
        for block in range(bm.HALF_BLOCKS):
            if block == 1 and mask:
                case.write_aid(9, aid_value(update, mask, sign), posted=True)
            case.block(9)
    assert [r['mask'] for r in updates_of(case, 9)] == [m for _, m, _ in plan]
    return case


# The base's register-map run, then an aided update on channel 1
def case_aid_axi():
    case = Case('aid_axi')
    case.emit(OP_REGMAP)
    case.sources[0] = standard_source(0, 7)
    case.sources[1] = standard_source(1, 7)
    case.configure(0, True, 0, 0x7FFFF0, 0x000123)
    case.configure(1, True, 1, 0x800010, 0xFFFF00)
    case.rounds([0, 1], bm.HALF_BLOCKS)
    case.drain()
    case.write_aid(1, aid_value(1, 0x3C, case.signs_ahead(1)))
    case.rounds([0, 1], 2 * bm.HALF_BLOCKS)
    case.drain()
    case.read_exact(reg_count(0), 3)
    case.read_exact(reg_count(1), 3)
    assert [r['mask'] for r in updates_of(case, 1)] == [0, 0x3C, 0]
    return case


# =============================================================================
# Main
# =============================================================================

def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else HERE
    cases = [case_workload(), case_random(1), case_random(2), case_core_reset(),
             case_axi_reset(), case_first(), case_malformed(), case_disable(), case_axi(),
             case_long(), case_step(), case_toggle(),
             case_aid_workload(), case_aid_first(), case_aid_core_reset(),
             case_aid_axi_reset(), case_aid_axi(), case_aid_step()]
    total = 0
    for case in cases:
        case.finish()
        case.write_files(folder)
        size = len(case.ops) * 21 + len(case.expected) * 35
        total += size
        print('%-12s %5d entries %4d estimates' % (case.name, len(case.ops), len(case.expected)))
    print('about %d kB' % (total // 1024))


if __name__ == '__main__':
    main()
