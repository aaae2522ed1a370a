#!/usr/bin/env python3
# ===========================================================================
# power_cycle_cases.py : search vectors of the power-cycle simulation
# ===========================================================================

import os
import random
import sys

MODEL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model")
sys.path.insert(0, MODEL)

import make_cases                                          # noqa: E402
from datapath import NUM_CHANNELS                          # noqa: E402
from frame_tx import synthesize                            # noqa: E402
from receiver import Receiver                              # noqa: E402

# One symbol trigger (n = 64) falls inside the stream, so the expected
# status holds the 28 search spectra of windows s = 0 after a power-up.
ROUNDS = 128


class SearchScenario(make_cases.Scenario):
    """Stray chirps on every channel and no frame, for a fixed stream length."""

    def __init__(self, name, interferers, rounds):
        self.name = name
        self.frames = []
        self.detect_thr = 2048
        self.soft_shift = 7
        self.badchan = 0
        self.interferers = list(interferers)
        self.read_first = 0
        self.rounds = rounds


def stray_chirps(seed):
    """Two colliding chirps a channel at random offsets, values and levels."""
    rng = random.Random(seed)
    symbols = []
    for channel in range(NUM_CHANNELS):
        for _ in range(2):
            offset = rng.randrange(64)
            shift = rng.randrange(3)
            for start in (offset, offset + 64):
                symbols.append((shift, channel, rng.randrange(64), start))
    return symbols


def main():
    scenario = SearchScenario("power_cycle", stray_chirps(606), ROUNDS)
    samples = synthesize(scenario.symbols(), scenario.rounds)
    receiver = Receiver(samples, scenario.rounds, scenario.detect_thr,
                        scenario.soft_shift, scenario.badchan).run()
    make_cases.report(scenario.name, scenario, receiver, 0.0)
    if receiver.flags:
        for when, text in receiver.flags[:10]:
            print("    timing: cycle %s: %s" % (when, text))
        return 1
    make_cases.write_scenario(scenario, receiver)
    return 0


if __name__ == "__main__":
    sys.exit(main())
