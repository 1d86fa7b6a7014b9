#!/usr/bin/env python3
# =============================================================================
# gen_enable_cases.py
# Stimulus for disables at the edge an update starts
# =============================================================================

import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import gen_cases as gc
import gen_power_cases as gpc

bm = gc.bm

SEED = 41

# Targets disabled with an idle pipeline: Galileo E1 (1, 4) and GPS L1 (2, 5)
IDLE_TARGETS = [1, 2, 4, 5]

# Targets disabled while queued behind another channel's stage B, as (ahead,
# target)
QUEUE_PAIRS = [(0, 7), (3, 8)]

# Targets disabled by an AXI reset alone, as (filler, target)
RESET_PAIRS = [(11, 10), (13, 12)]

CHANNELS = sorted(set(IDLE_TARGETS) | {c for pair in QUEUE_PAIRS + RESET_PAIRS for c in pair})

# With four lanes and C1 free, the queue pops again 88 cycles after a normal
# update has popped
STAGE_B_CYCLES = 88

# Cycles from the last beat of the channel ahead to the target's block, which
# keeps the target's beats clear of stage L's prompt reads
LAG_CYCLES = 32

RESET_CYCLES = 4

BLOCK_BEATS = 4


class EnableCase(gc.Case):
    def settle(self):
        self.emit(gc.OP_IDLE, data=gpc.SETTLE_CYCLES)
        self.drain()

    def idle(self, cycles):
        self.emit(gc.OP_IDLE, data=cycles)

    def blocks(self, chan, count):
        for _ in range(count):
            self.block(chan)

    def read_count(self, chan):
        self.read_exact(gc.reg_count(chan), self.model.channels[chan].count)

    # A blocking read ends at a negedge with axi_clk high, and the stream goes
    # on at the next negedge. Counting clk edges from there, beats sent at once
    # transfer at edges 1, 2 and so on, and a write requested after an even
    # number m of idle cycles has its handshake at edge m + 5. An odd m would
    # race the AXI agent for the request.
    def align(self, chan):
        self.read_count(chan)

    # The half that the last beat completed starts no update
    def cancelled(self, chan):
        self.cancel(chan, 1)
        self.model.set_enable(chan, False)

    # COUNT unchanged, then a first update and a normal one once enabled again
    def restart(self, chan):
        self.settle()
        self.read_count(chan)
        self.set_enable(chan, True)
        self.blocks(chan, 2 * bm.HALF_BLOCKS)
        self.settle()
        self.read_count(chan)
        records = [r for r in self.model.updates if r['chan'] == chan]
        assert [r['first'] for r in records[-2:]] == [True, False]

    def write_files(self, folder):
        gpc.write_headed(self, folder, 'gen_enable_cases.py')


# The last beat transfers at edge 4 and the posted write has its handshake at
# edge 5, one edge before the idle update would start. The base bench holds
# the stream for every write, so there the channel is disabled before its last
# block and the same outcome is expected.
def disable_idle(case, chan):
    case.settle()
    case.blocks(chan, bm.HALF_BLOCKS - 1)
    case.align(chan)
    case.write(gc.reg_ctrl(chan), 0, posted=True)
    case.block(chan)
    case.cancelled(chan)
    case.restart(chan)


# The channel ahead completes its half at edge 4 and pops at edge 6, so the
# target would pop at edge 6 + STAGE_B_CYCLES. The write requested after
# STAGE_B_CYCLES cycles has its handshake one edge before.
def disable_queued(case, ahead, chan):
    wait = STAGE_B_CYCLES - LAG_CYCLES - 2 * BLOCK_BEATS
    assert wait > 0 and STAGE_B_CYCLES % 2 == 0
    case.settle()
    case.rounds([ahead, chan], bm.HALF_BLOCKS - 1)
    case.align(chan)
    case.block(ahead)
    case.idle(LAG_CYCLES)
    case.block(chan)
    case.idle(wait)
    case.write(gc.reg_ctrl(chan), 0)
    case.cancelled(chan)
    case.restart(chan)


# The stream goes on at the negedge after the reset is asserted. The fifth
# beat from there transfers at the edge before the third axi_clk edge, at
# which the registers clear, and the update would start one edge later with
# the pipeline idle. The filler's block goes in while the core still sees its
# channel enabled.
def disable_by_reset(case, filler, chan):
    # target past its first update
    if case.model.channels[chan].first_next:
        case.blocks(chan, bm.HALF_BLOCKS)
    case.settle()
    case.blocks(filler, 2)
    case.blocks(chan, bm.HALF_BLOCKS - 1)
    beats = case.next_beats(chan)
    for k in range(3):
        case.beat(chan, beats[k], False)
    case.emit(gc.OP_AXI_RESET, data=RESET_CYCLES)
    case.block(filler)
    case.beat(chan, beats[3], True)
    case.cancelled(chan)
    case.model.register_reset()

    # every channel back in use
    case.settle()
    for other in CHANNELS:
        case.configure(other, True, *gc.standard_assist(other))
    case.restart(chan)


def case_disable_edge(name='disable_edge'):
    case = EnableCase(name)
    gc.setup(case, CHANNELS, SEED)
    case.rounds(CHANNELS, 2 * bm.HALF_BLOCKS)

    for chan in IDLE_TARGETS:
        disable_idle(case, chan)
    for ahead, chan in QUEUE_PAIRS:
        disable_queued(case, ahead, chan)
    for filler, chan in RESET_PAIRS:
        disable_by_reset(case, filler, chan)
    return case


# =============================================================================
# A channel enabled again while its cancelled update is still queued
# =============================================================================

REQUEUE_SEED = 43

# Seed of the other signal that a channel carries once enabled again
REQUEUE_NEW_SEED = 44

# Channels whose updates fill stages B, C1 and C2 while est_ready is low, the
# fourth waiting at the head of the queue
REQUEUE_FILLERS = [0, 1, 2, 3]

# Target whose cancelled update is on half 1
REQUEUE_HALF1 = 11

# Target whose cancelled update is on half 0, and the channel whose half
# completes between the target's enable and the target's new half 0
REQUEUE_HALF0 = 13
REQUEUE_OTHER = 14

# Cycles with est_ready high to let one estimate go
RELEASE_CYCLES = 4

REQUEUE_CHANNELS = REQUEUE_FILLERS + [REQUEUE_HALF1, REQUEUE_HALF0, REQUEUE_OTHER]


class RequeueCase(EnableCase):
    def est_ready(self, level):
        self.emit(gc.OP_EST_READY, data=level)

    # est_ready high for a few cycles: the estimate waiting at the port goes,
    # and each stage hands its update on, so that the queue pops once. The
    # next estimate needs all of stage C2 (32 cycles), so it waits until
    # est_ready rises again. The bench samples the level at clk's falling
    # edge, so a level held for one cycle alone can be missed.
    def release_one(self):
        self.est_ready(1)
        self.idle(RELEASE_CYCLES)
        self.est_ready(0)
        self.idle(gpc.SETTLE_CYCLES)

    def read_counts(self, counts):
        for chan, count in counts:
            self.read_exact(gc.reg_count(chan), count)

    def hold_and_fill(self):
        self.settle()
        self.est_ready(0)
        self.rounds(REQUEUE_FILLERS, bm.HALF_BLOCKS)

    # A write of CTRL = 0 cancels the queued update, which takes no number;
    # a write of CTRL = 1 enables the channel again with another signal
    def cancel_and_enable(self, chan):
        count = self.model.channels[chan].count
        self.set_enable(chan, False)
        self.cancel(chan, 1)
        assert self.model.channels[chan].count == (count - 1) & 0xFF
        self.read_count(chan)
        self.set_enable(chan, True)
        self.sources[chan] = gc.standard_source(chan, REQUEUE_NEW_SEED)


# Half 1: the channel runs a first update of half 0 and updates of halves 1
# and 0, so its next half is 1. Its update U of half 1 waits behind the
# fillers' fourth update; the channel is disabled and enabled again, and its
# new halves 0 and 1 complete while U is still queued. U never starts: the
# new half 0 starts a first update, which takes U's number, and the new half
# 1 an update that sends an estimate of the new signal.
def requeue_half1(case, chan):
    case.hold_and_fill()
    case.blocks(chan, bm.HALF_BLOCKS)
    case.cancel_and_enable(chan)
    case.blocks(chan, 2 * bm.HALF_BLOCKS)
    records = [r for r in case.model.updates if r['chan'] == chan]
    assert [r['first'] for r in records[-2:]] == [True, False]
    assert [r['count'] for r in records[-2:]] == [3, 4]
    case.est_ready(1)
    case.settle()
    for other in REQUEUE_FILLERS + [chan]:
        case.read_count(other)


# Half 0: the target's update U of half 0 waits behind the fillers' fourth
# update H. After the disable and enable, another channel completes a half
# (update Y), and then the target its new half 0 (first update F) and half 1.
# est_ready then lets one estimate go at a time, so that the queue pops once
# each time: first H, then Y, then F. A first update sends nothing and
# leaves stage B free at its end, so the target's half 1 follows F in the
# same step. COUNT of both channels after each step shows that Y starts
# before F.
def requeue_half0(case, chan, other):
    case.hold_and_fill()
    case.blocks(chan, bm.HALF_BLOCKS)
    case.cancel_and_enable(chan)
    chan_before = case.model.channels[chan].count
    other_before = case.model.channels[other].count
    case.blocks(other, bm.HALF_BLOCKS)
    case.blocks(chan, 2 * bm.HALF_BLOCKS)
    records = [r for r in case.model.updates if r['chan'] == chan]
    assert [r['first'] for r in records[-2:]] == [True, False]
    assert [r['count'] for r in records[-2:]] == [chan_before, (chan_before + 1) & 0xFF]

    # every stage full and waiting before the first step
    case.idle(gpc.SETTLE_CYCLES)
    case.release_one()
    case.read_counts([(other, other_before), (chan, chan_before)])
    case.release_one()
    case.read_counts([(other, (other_before + 1) & 0xFF), (chan, chan_before)])
    case.release_one()
    case.read_counts([(other, (other_before + 1) & 0xFF), (chan, (chan_before + 2) & 0xFF)])
    case.est_ready(1)
    case.settle()
    for c in REQUEUE_CHANNELS:
        case.read_count(c)


# Both forms, half 1 first. The half-0 form alone is a case of its own too,
# so that the RTL without the fix is seen to fail on each form: the bench
# stops at the first failure, which in the whole case is the half-1 form's.
def case_reenable_queue(name='reenable_queue', forms=('half1', 'half0')):
    case = RequeueCase(name)
    gc.setup(case, REQUEUE_CHANNELS, REQUEUE_SEED)

    # every channel past its first update; the half-1 target three halves on
    case.rounds(REQUEUE_CHANNELS, 2 * bm.HALF_BLOCKS)
    if 'half1' in forms:
        case.blocks(REQUEUE_HALF1, bm.HALF_BLOCKS)
    case.settle()
    for chan in REQUEUE_CHANNELS:
        case.read_count(chan)

    if 'half1' in forms:
        requeue_half1(case, REQUEUE_HALF1)
    if 'half0' in forms:
        requeue_half0(case, REQUEUE_HALF0, REQUEUE_OTHER)

    # both targets go on normally
    case.rounds(REQUEUE_CHANNELS, bm.HALF_BLOCKS)
    return case


# =============================================================================
# STATUS while cancelled entries leave the head
# =============================================================================

STATUS_SEED = 45

# H starts a first update, which holds stage B and leaves C1 and C2 idle. C's
# update waits at the head behind it, the D updates are cancelled behind C,
# and Y's update waits at the tail.
STATUS_FIRST = 15
STATUS_HEAD = 4
STATUS_CANCELLED = [14, 7, 3, 5, 0, 1, 2, 6]
STATUS_LIVE = 8

STATUS_CHANNELS = [STATUS_FIRST, STATUS_HEAD] + STATUS_CANCELLED + [STATUS_LIVE]

# Idle cycles ahead of the write that disables C, swept across the end of
# H's stage B at four and at three lanes
STATUS_WAITS = list(range(0, 36, 2))

STATUS_MASK = 0xF


class StatusCase(EnableCase):
    def wait_idle(self):
        self.wait_status(STATUS_MASK, 0)


# If C's disable lands in the cycles in which stage B ends, C and then each D
# entry leave the head one a cycle with every stage idle, while Y still
# waits. Software that polls STATUS until it reads 0 must then find the block
# idle, so a second read returns 0 too. C's update is a first update, which
# sends nothing whether it starts or is cancelled, and OP_SYNC takes COUNT of
# C from the port.
def status_trial(case, wait):
    case.settle()
    for chan in (STATUS_FIRST, STATUS_HEAD):
        case.set_enable(chan, False)
        case.set_enable(chan, True)
    for chan in STATUS_CANCELLED:
        if not case.model.enable[chan]:
            case.set_enable(chan, True)

    case.rounds(STATUS_CHANNELS, bm.HALF_BLOCKS - 1)
    beats = {chan: case.next_beats(chan) for chan in STATUS_CHANNELS}
    for chan in STATUS_CHANNELS:
        for k in range(BLOCK_BEATS - 1):
            case.beat(chan, beats[chan][k], False)
    case.align(STATUS_LIVE)
    for chan in STATUS_CHANNELS:
        case.beat(chan, beats[chan][BLOCK_BEATS - 1], True)
    firsts = {r['chan']: r['first'] for r in case.model.updates[-len(STATUS_CHANNELS):]}
    assert firsts[STATUS_FIRST] and firsts[STATUS_HEAD] and not firsts[STATUS_LIVE]

    for chan in STATUS_CANCELLED:
        case.set_enable(chan, False)
        case.cancel(chan, 1)
    case.idle(wait)
    case.set_enable(STATUS_HEAD, False)
    case.cancel(STATUS_HEAD, 1)
    case.wait_idle()
    case.read_exact(gc.REG_STATUS, 0)
    case.settle()
    case.sync(STATUS_HEAD)


def case_status_cancelled(name='status_cancelled'):
    case = StatusCase(name)
    gc.setup(case, STATUS_CHANNELS, STATUS_SEED)
    case.rounds(STATUS_CHANNELS, bm.HALF_BLOCKS)
    for wait in STATUS_WAITS:
        status_trial(case, wait)
    return case


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else HERE
    for case in (case_disable_edge(), case_reenable_queue(),
                 case_reenable_queue('reenable_half0', forms=('half0',)),
                 case_status_cancelled()):
        case.finish()
        case.write_files(folder)
        print('%-16s %5d entries %4d estimates' % (case.name, len(case.ops), len(case.expected)))


if __name__ == '__main__':
    main()
