#!/usr/bin/env python3
# ===========================================================================
# make_held_case.py : writes the held-window vectors of tests/cases
# ===========================================================================

import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from frame_tx import HEADER_OFFSET, Frame, synthesize  # noqa: E402
from make_cases import CASES, END_MARK, PLAN_LINES     # noqa: E402
from make_cases import Scenario, bits, write_lines     # noqa: E402
from receiver import AGE_LAST, KIND_HEADER, SLOT_CYCLES  # noqa: E402
from receiver import STREAM_125, Receiver              # noqa: E402

FOLDER  = os.path.join(CASES, "clk125_held")
CHANNEL = 9
S0      = 634
ROUNDS  = 1152
TRIGGER = 832

# Noise of every channel, as in the burst case
NOISE_SIGMA = 30
NOISE_SEED  = 0x5EED0762

# Bursts at slot 27 of the trigger, sent back to back from its start
HOLD_SLOT      = 27
HOLD_CHANNEL   = 19
HOLD_SAMPLES   = 137
EXTRA_CHANNEL  = 0
EXTRA_SAMPLES  = 21
HELD_SLOT      = 28
CHOICE_AGES    = range(109, 112)


# ---------------------------------------------------------------------------
# Scenario
# ---------------------------------------------------------------------------

def held():
    """One frame on channel 9 whose first header window waits for slot 28.

    The window at s0 + 128 = 762 becomes ready just after slot 39 of the
    trigger at 768, so slot 28 of the trigger at 832 chooses it at age 109
    to 111. A burst of 137 channel 19 samples holds the load of search slot
    27 on ring 3, and 21 extra channel 0 samples after it bring the index
    from 871 to 892, past round s + 128 = 890.
    """
    rng = random.Random(762)
    frame = Frame(CHANNEL, S0, bits(rng, 24), 3, 0)
    return Scenario("held", [frame])


class LoggedReceiver(Receiver):
    """The model's receiver, keeping every window start."""

    def __init__(self, *args):
        super().__init__(*args)
        self.starts = []

    def start_window(self, time, window):
        self.starts.append((time, window))
        super().start_window(time, window)


def held_window_start(receiver, start):
    for when, window in receiver.starts:
        if window.kind == KIND_HEADER and window.chan == CHANNEL and window.start == start:
            return when
    return None


# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------

def burst_word(slot, channel, samples):
    return (TRIGGER << 32) | (slot << 24) | (channel << 16) | (samples << 8)


def main():
    began = time.time()
    scenario = held()
    samples = synthesize(scenario.symbols(), ROUNDS)
    receiver = LoggedReceiver(samples, ROUNDS, scenario.detect_thr, scenario.soft_shift, 0,
                              STREAM_125).run()

    # The regular stream must bring the window to slot 28 within the ages
    # that the bursts are placed for, and slot 27's start must find the
    # index that the extra samples move past round s + 128.
    start = S0 + HEADER_OFFSET
    trigger_cycle = STREAM_125.round_start(TRIGGER)
    slot_index = receiver.index_at(trigger_cycle + SLOT_CYCLES * HOLD_SLOT)
    choice_index = receiver.index_at(trigger_cycle + SLOT_CYCLES * HELD_SLOT)
    served = held_window_start(receiver, start)
    print("clk125_held: rounds %d, syncs %s, window %d of channel %d served at cycle %s, "
          "index %d at slot 27 and %d at slot 28, %.1f s"
          % (ROUNDS, receiver.syncs, start, CHANNEL, served, slot_index, choice_index,
             time.time() - began))

    if (CHANNEL, S0, 0) not in receiver.syncs:
        print("    no sync of channel %d at s0 %d" % (CHANNEL, S0))
        return 1
    if served != trigger_cycle + SLOT_CYCLES * HELD_SLOT:
        print("    window %d not served by slot %d of the trigger at %d" % (start, HELD_SLOT, TRIGGER))
        return 1
    if choice_index - start not in CHOICE_AGES or slot_index + EXTRA_SAMPLES < start + AGE_LAST + 2:
        print("    window %d at age %d, index %d after the extra samples"
              % (start, choice_index - start, slot_index + EXTRA_SAMPLES))
        return 1

    os.makedirs(FOLDER, exist_ok=True)
    lines = [(shift << 29) | (channel << 24) | (value << 16) | first
             for shift, channel, value, first in scenario.symbols()]
    write_lines("held_symbols.hex", lines + [END_MARK], 8, FOLDER)
    plan = [ROUNDS, scenario.detect_thr, scenario.soft_shift, NOISE_SIGMA, NOISE_SEED, CHANNEL, start]
    write_lines("burst_plan.hex", plan + [0] * (PLAN_LINES - len(plan)), 8, FOLDER)
    write_lines("burst_list.hex",
                [burst_word(HOLD_SLOT, HOLD_CHANNEL, HOLD_SAMPLES),
                 burst_word(HOLD_SLOT, EXTRA_CHANNEL, EXTRA_SAMPLES),
                 (1 << 48) - 1], 12, FOLDER)
    return 0


if __name__ == "__main__":
    sys.exit(main())
