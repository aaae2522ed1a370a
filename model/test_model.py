#!/usr/bin/env python3
# ===========================================================================
# test_model.py : self-test of the reference model
# ===========================================================================

import cmath
import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from datapath import (SearchState, dechirp, encode, fft_dif, magnitudes,  # noqa: E402
                      spectrum, viterbi, BRANCHES)
from frame_tx import Frame, synthesize                                    # noqa: E402
from make_early_lock_case import CHANNEL, SECOND_S0, early_lock           # noqa: E402
from make_early_lock_case import run as run_early_lock                    # noqa: E402
from receiver import Receiver                                             # noqa: E402

# Six passes each round once by half an LSB, and the twiddles are
# quantized to 2^-14, so a bin may sit a little over two LSBs off.
FFT_TOLERANCE = 3
SPREAD_LIMIT  = 7 * 189


def run_frames(frames, detect_thr=2048, soft_shift=7):
    rounds = max(frame.end() for frame in frames) + 256
    symbols = []
    for frame in frames:
        symbols.extend(frame.symbols())
    return Receiver(synthesize(symbols, rounds), rounds, detect_thr, soft_shift).run()


def payload_of(receiver, index=0):
    decoded = receiver.frames[index]
    return decoded.bits[:decoded.context.length]


class ModelTest(unittest.TestCase):

    def setUp(self):
        self.rng = random.Random(11)

    def bits(self, count):
        return [self.rng.randint(0, 1) for _ in range(count)]

    # -----------------------------------------------------------------------
    # Engine
    # -----------------------------------------------------------------------

    def test_fft_matches_dft(self):
        for _ in range(40):
            limit = self.rng.choice((2047, 300))
            window = [(self.rng.randint(-limit, limit), self.rng.randint(-limit, limit))
                      for _ in range(64)]
            loaded = dechirp(window)
            bins = fft_dif(loaded)
            for k in range(64):
                exact = sum(complex(*loaded[t]) * cmath.exp(-2j * cmath.pi * k * t / 64)
                            for t in range(64)) / 64
                self.assertLessEqual(abs(bins[k][0] - exact.real), FFT_TOLERANCE)
                self.assertLessEqual(abs(bins[k][1] - exact.imag), FFT_TOLERANCE)

    def test_code_tables_agree(self):
        data = self.bits(40) + [0] * 6
        coded = encode(data)
        state = 0
        for t, u in enumerate(data):
            target = (u << 5) | (state >> 1)
            self.assertEqual(BRANCHES[target][state & 1], coded[3 * t:3 * t + 3])
            state = target
        self.assertEqual(state, 0)

    # -----------------------------------------------------------------------
    # Sync
    # -----------------------------------------------------------------------

    def test_sfd_every_phase(self):
        for k in range(64):
            s0 = 1024 + k
            frame = Frame(5, s0, self.bits(16), 0, 0)
            symbols = [s for s in frame.symbols() if s[3] < s0 + 384]
            samples = synthesize(symbols, s0 + 384)[5]
            state = SearchState()
            found = []
            for start in range(0, s0 + 320, 64):
                mags = magnitudes(spectrum(samples[start:start + 64]))
                result = state.update(start, mags, 2048, 7)
                if result is not None:
                    found.append(result[0])
            self.assertEqual(found, [s0], "s0 mod 64 = %d" % k)

    def test_lock_two_windows_early(self):
        scenario = early_lock()
        samples = synthesize(scenario.symbols(), SECOND_S0 + 128)[CHANNEL]
        state = SearchState()
        locked = []
        found = []
        for start in range(0, SECOND_S0 + 64, 64):
            mags = magnitudes(spectrum(samples[start:start + 64]))
            was_locked = state.count == 3
            result = state.update(start, mags, scenario.detect_thr, scenario.soft_shift)
            if state.count == 3 and not was_locked:
                locked.append(start)
            if result is not None:
                found.append((start, result[0]))

        # The second preamble alone would be locked at 1088, so a lock at 960
        # shows that the scenario still locks two windows early.
        self.assertIn(960, locked)
        self.assertEqual(found, [(640, 607), (1536, SECOND_S0)])

        receiver = run_early_lock(scenario)
        stored = [frame for frame in receiver.frames
                  if frame.context.chan == CHANNEL and frame.context.s0 == SECOND_S0]
        self.assertEqual(len(stored), 1)
        self.assertTrue(stored[0].good)
        self.assertEqual(receiver.words[-len(stored[0].words):], stored[0].words)

    # -----------------------------------------------------------------------
    # Frames
    # -----------------------------------------------------------------------

    def test_clean_frame_decodes(self):
        payload = self.bits(48)
        receiver = run_frames([Frame(6, 701, payload, 3, 1)])
        self.assertEqual(len(receiver.frames), 1)
        self.assertTrue(receiver.frames[0].good)
        self.assertEqual(payload_of(receiver), payload)
        self.assertEqual(receiver.counters["FRAMEOK"], 1)
        self.assertEqual(receiver.words[0], (6 << 11) | 48)
        self.assertEqual(receiver.flags, [])

    def test_corrupted_crc_fails(self):
        receiver = run_frames([Frame(6, 700, self.bits(32), 3, 0, flip_payload_crc=True)])
        self.assertEqual(receiver.counters["CRCFAIL"], 1)
        self.assertEqual(receiver.counters["FRAMEOK"], 0)
        self.assertEqual(receiver.words, [])

    def test_longest_frame_decodes(self):
        payload = self.bits(319)
        receiver = run_frames([Frame(9, 650, payload, 7, 0)])
        self.assertEqual(receiver.frames[0].steps, 341)
        self.assertTrue(receiver.frames[0].good)
        self.assertEqual(payload_of(receiver), payload)

    def test_metric_spread_bound(self):
        receiver = run_frames([Frame(3, 700, self.bits(64), 2, 0)])
        result = viterbi(receiver.soft[0], 64 + 22)
        self.assertLess(result.spread, SPREAD_LIMIT)
        self.assertLess(result.candidate_gap, 2048)
        self.assertEqual(result.wraps, 0)
        self.assertTrue(receiver.frames[0].good)


if __name__ == "__main__":
    unittest.main()
