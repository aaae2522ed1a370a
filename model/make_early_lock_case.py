#!/usr/bin/env python3
# ===========================================================================
# make_early_lock_case.py : writes the early-lock vectors of tests/cases
# ===========================================================================

import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from frame_tx import Frame, synthesize                 # noqa: E402
from make_cases import CASES, Scenario, bits           # noqa: E402
from make_cases import report, write_scenario          # noqa: E402
from receiver import STREAM_125, Receiver              # noqa: E402

FOLDER    = os.path.join(CASES, "clk125_early_lock")
CHANNEL   = 18
FIRST_S0  = 607
SECOND_S0 = 1503


# ---------------------------------------------------------------------------
# Scenario
# ---------------------------------------------------------------------------

def early_lock():
    """Two frames on one channel, the second's preamble right after the first's header.

    The first header (LEN 22, PAT 10, REP 0) sends symbols 2, 53, 0 and 32.
    The search windows at 832 and 896 peak at the second preamble's phase,
    so that preamble is locked at 960, two windows earlier than a preamble
    alone, and its SFD is found at 1536, the ninth window after the lock.

    The bench reads the files of a folder under the clean scenario's names.
    """
    rng = random.Random(606)
    first = Frame(CHANNEL, FIRST_S0, bits(rng, 22), 10, 0)
    second = Frame(CHANNEL, SECOND_S0, bits(rng, 24), 2, 0)
    return Scenario("clean", [first, second])


def run(scenario):
    samples = synthesize(scenario.symbols(), scenario.rounds)
    return Receiver(samples, scenario.rounds, scenario.detect_thr, scenario.soft_shift,
                    scenario.badchan, STREAM_125).run()


def second_stored(receiver):
    """The second frame is synced with its own s0 and stored as a good frame."""
    synced = [s0 for chan, s0, _ in receiver.syncs if chan == CHANNEL]
    stored = [frame for frame in receiver.frames
              if frame.context.chan == CHANNEL and frame.context.s0 == SECOND_S0 and frame.good]
    return SECOND_S0 in synced and len(stored) == 1


# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------

def main():
    began = time.time()
    scenario = early_lock()
    receiver = run(scenario)
    report("clk125_early_lock/" + scenario.name, scenario, receiver, time.time() - began)

    # The files are written only when the model follows the sync rule on this
    # scenario, so that they never record a lost frame as the expected result.
    if receiver.flags:
        for when, text in receiver.flags[:10]:
            print("    timing: cycle %s: %s" % (when, text))
        return 1
    if not second_stored(receiver):
        print("    channel %d synced at %s, no good frame with s0 = %d"
              % (CHANNEL, [s0 for chan, s0, _ in receiver.syncs if chan == CHANNEL], SECOND_S0))
        return 1

    os.makedirs(FOLDER, exist_ok=True)
    write_scenario(scenario, receiver, FOLDER)
    return 0


if __name__ == "__main__":
    sys.exit(main())
