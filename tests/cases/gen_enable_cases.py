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


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else HERE
    for case in (case_disable_edge(),):
        case.finish()
        case.write_files(folder)
        print('%-12s %5d entries %4d estimates' % (case.name, len(case.ops), len(case.expected)))


if __name__ == '__main__':
    main()
