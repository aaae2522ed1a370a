#!/usr/bin/env python3
# ===========================================================================
# make_cases.py : writes the test vectors of tests/cases
# ===========================================================================

import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from datapath import NUM_CHANNELS                          # noqa: E402
from frame_tx import CHIRP, Frame, synthesize              # noqa: E402
from frame_tx import HEADER_OFFSET, PAYLOAD_OFFSET         # noqa: E402
from receiver import STATUS_NAMES, STREAM_115, STREAM_125  # noqa: E402
from receiver import Receiver                              # noqa: E402

CASES      = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
CASES_125  = os.path.join(CASES, "clk125")
CASES_FULL = os.path.join(CASES, "full_load")

END_MARK     = 0xFFFFFFFF
PLAN_LINES   = 8
MARGIN       = 128
GUARD        = 64
LANE_GAP     = 128
MAX_SYMBOLS  = 16384
MAX_WORDS    = 1024
BUFFER_WORDS = 256

# ---------------------------------------------------------------------------
# Status masks
# ---------------------------------------------------------------------------

FIELD_MASK = {name: 0x0000FFFF for name in STATUS_NAMES}
FIELD_MASK["SPECSIG"] = 0xFFFFFFFF
FIELD_MASK["SOFTSIG"] = 0xFFFFFFFF
TIMED = ("PERFSPEC", "PERFVISIT")


# ---------------------------------------------------------------------------
# Scenario
# ---------------------------------------------------------------------------

class Scenario:
    """Frames on air, extra symbols that collide with them, and run settings.

    With read_first set, the host reads that many words and then nothing
    until every frame is decoded, so the output buffer fills up.
    """

    def __init__(self, name, frames, detect_thr=2048, soft_shift=7, badchan=0,
                 interferers=(), read_first=0):
        self.name = name
        self.frames = frames
        self.detect_thr = detect_thr
        self.soft_shift = soft_shift
        self.badchan = badchan
        self.interferers = list(interferers)
        self.read_first = read_first
        last = max(frame.end() for frame in frames)
        self.rounds = last + MARGIN + (-(last + MARGIN)) % 64

    def symbols(self):
        out = list(self.interferers)
        for frame in self.frames:
            out.extend(frame.symbols())
        return sorted(out, key=lambda s: (s[3], s[1]))


def occupancy(frame):
    """Channel intervals [first, last) of one frame, in samples."""
    spans = [(frame.channel, frame.s0 - 64 * frame.preamble, frame.s0 + PAYLOAD_OFFSET)]
    for _, channel, _, start in frame.symbols()[frame.preamble + 6:]:
        spans.append((channel, start, start + 64))
    return spans


def collides(frame, taken):
    for c1, a1, b1 in occupancy(frame):
        for c2, a2, b2 in taken:
            if c1 == c2 and a1 < b2 + GUARD and a2 < b1 + GUARD:
                return True
    return False


def place(rng, frames, make):
    """Draws channel and pattern until the new frame collides with none."""
    taken = [span for frame in frames for span in occupancy(frame)]
    for _ in range(2000):
        frame = make(rng.randrange(NUM_CHANNELS), rng.randrange(16))
        if not collides(frame, taken):
            frames.append(frame)
            return frame
    raise RuntimeError("no free channel and pattern found")


def bits(rng, length):
    return [rng.randint(0, 1) for _ in range(length)]


# ---------------------------------------------------------------------------
# Output buffer
# ---------------------------------------------------------------------------

def split_frames(words):
    frames = []
    k = 0
    while k < len(words):
        count = 2 + ((words[k] & 0x1FF) + 15) // 16
        frames.append(words[k:k + count])
        k += count
    return frames


def fill_buffer(words, read_first):
    """Words kept and frames dropped when the host reads read_first words, then holds off."""
    kept = []
    dropped = 0
    for frame in split_frames(words):
        spare = BUFFER_WORDS + read_first - len(kept) - len(frame)

        # A frame that fills the buffer exactly would test the last entry
        # rather than the drop, so scenarios keep clear of it.
        if spare == 0:
            raise RuntimeError("a frame fills the output buffer exactly")
        if spare > 0:
            kept.extend(frame)
        else:
            dropped += 1
    if read_first and sum(len(f) for f in split_frames(kept[:read_first])) != read_first:
        raise RuntimeError("the words read first end inside a frame")
    return kept, dropped


# ---------------------------------------------------------------------------
# Scenarios
# ---------------------------------------------------------------------------

def clean():
    rng = random.Random(101)
    frames = [Frame(3, 700, bits(rng, 24), 2, 0)]
    place(rng, frames, lambda c, p: Frame(c, 1001, bits(rng, 40), p ^ 8, 1))
    return Scenario("clean", frames)


def long_frame():
    rng = random.Random(202)
    return Scenario("long", [Frame(9, 650, bits(rng, 319), 7, 0)])


def workload():
    rng = random.Random(303)
    frames = []

    # Eight lanes carry frames back to back, each new header ending two
    # symbols after the lane's last frame, so eight frames keep assembling.
    # Lanes 6 and 7 start one sample apart to queue two frames at the decoder.
    starts = [640 + 90 * lane + (lane % 3 == 1) for lane in range(8)]
    starts[7] = starts[6] + 1
    lengths = [96, 96, 150, 200, 120, 180, 140, 140,
               110, 160, 190, 100, 170, 130, 200, 120,
               150, 180, 100, 140, 160, 110, 190, 130]
    repeats = [0, 0, 1, 0, 0, 0, 0, 0,
               0, 0, 0, 0, 0, 0, 0, 1]
    for k, length in enumerate(lengths):
        lane = min(range(8), key=lambda n: starts[n])
        s0 = starts[lane]

        # Windows of two frames on air at one sample index would tie in age
        # at a payload slot, so each frame on air keeps its own s0 mod 64.
        while any((s0 - f.s0) % 64 == 0 and f.end() > s0 - 512 for f in frames):
            s0 += 1
        repeat = repeats[k] if k < len(repeats) else 0
        frame = place(rng, frames, lambda c, p: Frame(c, s0, bits(rng, length), p, repeat))
        starts[lane] = frame.end() + LANE_GAP - PAYLOAD_OFFSET + (k % 3 == 2)
    return Scenario("workload", frames, read_first=16)


def weak_collided(rng, frames, seed, s0):
    """A weak frame with ten payload symbols hit by stray chirps twice as strong.

    The seeds were chosen so that the decoder must correct several wrong
    hard decisions, which a damaged metric or traceback does not.
    """
    local = random.Random(seed)
    payload = bits(local, 64)
    frame = place(rng, frames, lambda c, p: Frame(c, s0, payload, p, 0, shift=4))
    coded = frame.symbols()[frame.preamble + 6:]
    hits = local.sample(range(len(coded)), 10)
    return [(3, coded[m][1], local.randrange(64), coded[m][3]) for m in hits]


def errors():
    rng = random.Random(404)

    # A preamble of twelve symbols outlasts the lock age, so the lock is lost
    # and regained too late for the start-of-frame delimiter, and no sync follows.
    frames = [Frame(2, 1026, bits(rng, 24), 6, 0, preamble=12)]
    place(rng, frames, lambda c, p: Frame(c, 660, bits(rng, 32), p, 0, flip_payload_crc=True))
    place(rng, frames, lambda c, p: Frame(c, 781, bits(rng, 24), p, 0, flip_header_crc=True))
    place(rng, frames, lambda c, p: Frame(c, 905, bits(rng, 40), p, 0, shift=3))

    interferers = []
    for seed, s0 in ((0, 700), (3, 829), (13, 958), (23, 1087)):
        interferers.extend(weak_collided(rng, frames, seed, s0))
    return Scenario("errors", frames, detect_thr=512, badchan=4, interferers=interferers)


def overload():
    rng = random.Random(505)
    lengths = (16, 24, 32, 40, 48)
    frames = [Frame(c, 660, bits(rng, lengths[c % 5]), 0, c % 2) for c in range(20)]
    return Scenario("overload", frames)


class HeaderBurst(Frame):
    """Preamble, delimiter and a header that fails its check.

    The receiver never asks for the payload of such a frame, so it is left
    off the air to keep the channels free.
    """

    def __init__(self, channel, s0, pattern):
        super().__init__(channel, s0, [0], pattern, 0, flip_header_crc=True)

    def symbols(self):
        return super().symbols()[:self.preamble + 6]

    def end(self):
        return self.s0 + PAYLOAD_OFFSET


def unique_start(frames, s0):
    """First start from s0 on whose s0 mod 64 no frame on air shares."""
    while any((s0 - f.s0) % 64 == 0 and f.end() > s0 - 512 for f in frames):
        s0 += 1
    return s0


def full_load():
    rng = random.Random(603)
    frames = []
    first = 576

    # Eight lanes carry frames of 23 payload symbols back to back, each next
    # payload starting one symbol after the lane's last one ends, so the eight
    # soft slots stay taken. The lanes form two groups of four, and the second
    # group starts with a frame half as long again and ends with one half as
    # long, so only four new headers meet the eight frames' payload windows at
    # a time, and every lane ends in the same symbol.
    size = 23
    plans = [[size] * 3] * 4 + [[size + size // 2, size, size - size // 2]] * 4
    left = [list(plan) for plan in plans]
    starts = [first + 9 * (k % 4) + 2 * (k // 4) for k in range(8)]
    while any(left):
        lane = min((n for n in range(8) if left[n]), key=lambda n: starts[n])
        s0 = unique_start(frames, starts[lane])
        length = 2 * left[lane].pop(0) - 22 - rng.randint(0, 1)
        frame = place(rng, frames, lambda c, p: Frame(c, s0, bits(rng, length), p, 0))
        starts[lane] = frame.end() + 64 - PAYLOAD_OFFSET
    horizon = max(frame.end() for frame in frames)

    # The host reads the first eight frames decoded and then holds off
    decoded = sorted(frames, key=lambda f: f.end())[:8]
    read_first = sum(2 + (f.length + 15) // 16 for f in decoded)

    # Headers that fail their check take most of the payload slots that the
    # lanes leave. At most three contexts are in their header symbols at a
    # time, because the 16 pending entries also hold a request of every lane
    # and of each context that waits for its first header symbol.
    def in_header(j):
        return sum(1 for f in frames
                   if f.s0 + HEADER_OFFSET < 64 * (j + 1) and f.s0 + PAYLOAD_OFFSET > 64 * j)

    for j in range((first + HEADER_OFFSET) // 64, horizon // 64 - 5):
        while all(in_header(j + h) < 3 for h in range(4)):
            s0 = unique_start(frames, 64 * j - HEADER_OFFSET)
            try:
                place(rng, frames, lambda c, p: HeaderBurst(c, s0, p))
            except RuntimeError:
                break
    return Scenario("workload", frames, read_first=read_first)


SCENARIOS     = (clean, long_frame, workload, errors, overload)
SCENARIOS_125 = (clean,)


# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------

def write_lines(name, values, digits, folder=CASES):
    path = os.path.join(folder, name)
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*X\n" % (digits, value))


def write_chirp_table(folder=CASES):
    write_lines("chirp_table.hex",
                [((q & 0xFFF) << 12) | (i & 0xFFF) for i, q in CHIRP], 6, folder)


def write_scenario(scenario, receiver, folder=CASES):
    symbols = scenario.symbols()
    lines = [(shift << 29) | (channel << 24) | (value << 16) | start
             for shift, channel, value, start in symbols]
    if len(lines) + 1 > MAX_SYMBOLS or len(receiver.words) + 1 > MAX_WORDS:
        raise RuntimeError("%s exceeds the testbench array sizes" % scenario.name)
    kept, dropped = fill_buffer(receiver.words, scenario.read_first)
    write_lines(scenario.name + "_symbols.hex", lines + [END_MARK], 8, folder)
    write_lines(scenario.name + "_expect.hex", kept, 4, folder)
    with open(os.path.join(folder, scenario.name + "_expect.hex"), "a") as handle:
        handle.write("%08X\n" % END_MARK)

    values = receiver.status()
    masks = [0 if name in TIMED else FIELD_MASK[name] for name in STATUS_NAMES]
    write_lines(scenario.name + "_status.hex",
                [v & m for v, m in zip(values, masks)] + masks, 8, folder)

    plan = [scenario.rounds, scenario.detect_thr, scenario.soft_shift, scenario.badchan,
            scenario.read_first, dropped]
    write_lines(scenario.name + "_plan.hex", plan + [0] * (PLAN_LINES - len(plan)), 8, folder)


def report(label, scenario, receiver, seconds):
    frames = receiver.frames
    print("%-9s rounds %6d  cycles %8d  symbols %5d  frames %2d (%d good)  "
          "windows %d/%d/%d  table %2d  slots %d  %.1f s"
          % (label, scenario.rounds, scenario.rounds * receiver.stream.round_cycles,
             len(scenario.symbols()), len(frames), sum(f.good for f in frames),
             receiver.windows_run[0], receiver.windows_run[1], receiver.windows_run[2],
             receiver.max_entries, receiver.max_frames, seconds))
    for name, value in zip(STATUS_NAMES, receiver.status()):
        if value and name not in TIMED:
            print("    %-9s %08X" % (name, value))


def build_case(build, stream, folder, prefix=""):
    """Runs one scenario on the model and writes its files, unless a decision is timing dependent."""
    began = time.time()
    scenario = build()
    samples = synthesize(scenario.symbols(), scenario.rounds)
    receiver = Receiver(samples, scenario.rounds, scenario.detect_thr,
                        scenario.soft_shift, scenario.badchan, stream).run()
    report(prefix + scenario.name, scenario, receiver, time.time() - began)

    # Timing-dependent decisions make the expected files unsafe.
    if receiver.flags:
        for when, text in receiver.flags[:10]:
            print("    timing: cycle %s: %s" % (when, text))
        return False
    write_scenario(scenario, receiver, folder)
    return True


def main():
    os.makedirs(CASES_125, exist_ok=True)
    write_chirp_table()

    failed = False
    for build in SCENARIOS:
        if not build_case(build, STREAM_115, CASES):
            failed = True

    # The clean scenario on the stream of the 125 MHz grade, 64 rounds in
    # 5,000 cycles, into a folder of its own beside the 115 MHz vectors.
    for build in SCENARIOS_125:
        if not build_case(build, STREAM_125, CASES_125, "clk125/"):
            failed = True

    # Full load for power, under the workload's file names in a folder of
    # its own, which the testbench's workload run reads with +cases
    os.makedirs(CASES_FULL, exist_ok=True)
    write_chirp_table(CASES_FULL)
    if not build_case(full_load, STREAM_115, CASES_FULL, "full_load/"):
        failed = True

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
