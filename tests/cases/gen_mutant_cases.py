#!/usr/bin/env python3
# =============================================================================
# gen_mutant_cases.py
# Stimulus for a channel enabled behind a full queue
# =============================================================================

import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import gen_cases as gc
import gen_power_cases as gpc

bm = gc.bm

# Cycles for the held pipeline to stop popping the queue
HOLD_CYCLES = 2000

TARGET   = 4
HOLDERS  = [0, 1, 2, 3]
FILLERS  = [5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15]
RECYCLED = FILLERS[3:]


class MutantCase(gc.Case):
    def settle(self):
        self.emit(gc.OP_IDLE, data=gpc.SETTLE_CYCLES)
        self.drain()

    def write_files(self, folder):
        gpc.write_headed(self, folder, 'gen_mutant_cases.py')


# The update queue holds 32 entries. With the pipeline held, a channel can
# queue two halves at most, so the queue fills only with the entries of
# halves that a disable has cancelled. Once it is full, a completing beat
# waits at the intake's head until an update is popped, and the target
# channel is enabled in that wait. Its first half must still start a first
# update.
def case_full_queue(name='full_queue'):
    case = MutantCase(name)
    for chan in HOLDERS + FILLERS + [TARGET]:
        case.sources[chan] = gc.standard_source(chan, 31)

    # holders past their first update
    gc.setup(case, HOLDERS, 31)
    case.rounds(HOLDERS, bm.HALF_BLOCKS)
    case.settle()

    # normal updates that stop the pipeline behind a held estimate
    case.emit(gc.OP_EST_READY, data=0)
    case.rounds(HOLDERS, bm.HALF_BLOCKS)
    case.emit(gc.OP_IDLE, data=HOLD_CYCLES)

    # both halves of every filler queued
    for chan in FILLERS:
        case.configure(chan, True, *gc.standard_assist(chan))
    case.rounds(FILLERS, 2 * bm.HALF_BLOCKS)

    # queued halves cancelled, so that their entries stay behind a live head
    for chan in RECYCLED:
        case.set_enable(chan, False)
        case.set_enable(chan, True)
        case.cancel(chan, 2)

    # target enabled once the link has stalled on a completing beat
    system, doppler, code = gc.standard_assist(TARGET)
    case.write(gc.reg_doppler(TARGET), doppler)
    case.write(gc.reg_code(TARGET), code)
    case.emit(gc.OP_STALL_WRITE, data=(gc.reg_ctrl(TARGET) << 32) | (system << 1) | 1)
    case.model.configure(TARGET, True, system, doppler, code)
    case.rounds(RECYCLED, 2 * bm.HALF_BLOCKS)
    case.settle()

    # first update of the target, then a normal one
    case.rounds([TARGET], 2 * bm.HALF_BLOCKS)
    case.settle()
    case.read_exact(gc.reg_count(TARGET), 2)

    records = [r for r in case.model.updates if r['chan'] == TARGET]
    assert [r['first'] for r in records] == [True, False]
    assert len([e for e in case.expected if e[3]['chan'] == TARGET]) == 1
    return case


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else HERE
    for case in (case_full_queue(),):
        case.finish()
        case.write_files(folder)
        print('%-12s %5d entries %4d estimates' % (case.name, len(case.ops), len(case.expected)))


if __name__ == '__main__':
    main()
