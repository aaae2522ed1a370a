# ===========================================================================
# receiver.py : window schedule, matcher, combiner and frame output
# ===========================================================================

import heapq

from datapath import (MAX_LEN, NUM_CHANNELS, SOFT_VALUES, SearchState, crc8, crc16,
                      from_bits, magnitudes, peak, soft_bits, soft_signature,
                      spectrum, spectrum_signature, to_bits, viterbi)
from frame_tx import (FRAGMENT_SYMBOLS, HEADER_OFFSET, PAYLOAD_OFFSET,
                      hop_channel, payload_symbols)

# ---------------------------------------------------------------------------
# Schedule constants
# ---------------------------------------------------------------------------

SLOT_CYCLES      = 115
SEARCH_SLOTS     = 28
SLOTS            = 40
PENDING_ENTRIES  = 16
CONTEXTS         = 64
SOFT_SLOTS       = 8
AGE_READY        = 64
AGE_LAST         = 126

KIND_SEARCH      = 0
KIND_HEADER      = 1
KIND_PAYLOAD     = 2

# Nominal latencies of the testbench stream and the units, in clk_core
# cycles. They only order events; every decision that lies within the
# tolerance of another event is reported as timing dependent.
RESULT_LATENCY   = 225
RESULT_TOLERANCE = 60
RESULT_SKEW      = 40
AGE_TOLERANCE    = 8
MATCH_LATENCY    = 4
ERASE_LATENCY    = 2
DECODE_TOLERANCE = 600

STATUS_NAMES = ("BADCHAN", "SYNC", "HDRFAIL", "CTXDROP", "WINDROP", "FRAMEDROP",
                "CRCFAIL", "FRAMEOK", "SPECSIG", "SOFTSIG", "PERFSPEC",
                "PERFVISIT", "SEQERR")


# ---------------------------------------------------------------------------
# Stream timing
# ---------------------------------------------------------------------------

class StreamTiming:
    """Round r of the testbench stream lasts first cycles when r mod 8 is 0, else rest."""

    def __init__(self, first, rest):
        self.first = first
        self.rest = rest
        self.round_cycles = (first + 7 * rest) / 8.0

    def round_start(self, r):
        return self.rest * r + (self.first - self.rest) * ((r + 7) // 8)


# 64 rounds take 4,600 cycles at 115 MHz and 5,000 cycles at 125 MHz
STREAM_115 = StreamTiming(71, 72)
STREAM_125 = StreamTiming(79, 78)


def decode_cycles(steps):
    return 3 * steps + steps // 5 + 60


# ---------------------------------------------------------------------------
# Sample rings
# ---------------------------------------------------------------------------

def sign12(x):
    return x - 4096 if x & 0x800 else x


class RingBank:
    """Four 512x48 rings, two samples a word, written under the bit mask."""

    def __init__(self):
        self.words = [[0] * 512 for _ in range(4)]

    @staticmethod
    def address(channel, n):
        return channel % 4, ((channel // 4) << 6) | ((n >> 1) & 63)

    def write(self, channel, n, sample):
        ring, word = self.address(channel, n)
        packed = ((sample[1] & 0xFFF) << 12) | (sample[0] & 0xFFF)
        shift = 24 * (n & 1)
        old = self.words[ring][word] & ~(0xFFFFFF << shift)
        self.words[ring][word] = old | (packed << shift)

    def read_window(self, channel, start):
        ring, _ = self.address(channel, start)
        count = 33 if start & 1 else 32
        halves = []
        for k in range(count):
            _, word = self.address(channel, start + 2 * k - (start & 1))
            value = self.words[ring][word]
            halves.append(value & 0xFFFFFF)
            halves.append(value >> 24)
        halves = halves[start & 1:(start & 1) + 64]
        return [(sign12(h & 0xFFF), sign12(h >> 12)) for h in halves]


# ---------------------------------------------------------------------------
# Records
# ---------------------------------------------------------------------------

class Window:
    def __init__(self, kind, ctx, chan, start, slot=0, pos=0, copy=0):
        self.kind = kind
        self.ctx = ctx
        self.chan = chan
        self.start = start
        self.slot = slot
        self.pos = pos
        self.copy = copy
        self.batch = None


class Entry:
    def __init__(self, window, index, inserted, index_certain):
        self.window = window
        self.index = index
        self.inserted = inserted
        self.index_certain = index_certain


class Context:
    def __init__(self, chan, s0, foff):
        self.chan = chan
        self.s0 = s0
        self.foff = foff
        self.header = [0, 0, 0, 0]
        self.header_erased = False
        self.slot = None
        self.length = 0
        self.pattern = 0
        self.repeat = 0
        self.symbols = 0


class DecodedFrame:
    def __init__(self, context, bits, good, words, steps):
        self.context = context
        self.bits = bits
        self.good = good
        self.words = words
        self.steps = steps


# ---------------------------------------------------------------------------
# Receiver
# ---------------------------------------------------------------------------

class Receiver:
    """Datapath of the block, driven by the testbench stream timing."""

    def __init__(self, samples, rounds, detect_thr, soft_shift, badchan=0, stream=STREAM_115):
        self.samples = samples
        self.rounds = rounds
        self.stream = stream
        self.detect_thr = detect_thr
        self.soft_shift = soft_shift

        self.rings = RingBank()
        self.written = 0
        self.events = []
        self.sequence = 0
        self.search = [SearchState() for _ in range(NUM_CHANNELS)]
        self.entries = {}
        self.entry_log = []
        self.contexts = {}
        self.free_slots = list(range(SOFT_SLOTS))
        self.slot_log = []
        self.soft = [[0] * SOFT_VALUES for _ in range(SOFT_SLOTS)]
        self.decoder_free = 0
        self.handoffs = []
        self.frames = []
        self.words = []
        self.syncs = []
        self.flags = []
        self.windows_run = {KIND_SEARCH: 0, KIND_HEADER: 0, KIND_PAYLOAD: 0}
        self.max_entries = 0
        self.max_frames = 0

        self.counters = {name: 0 for name in STATUS_NAMES}
        self.counters["BADCHAN"] = badchan

    # event queue
    def post(self, time, handler, *args):
        self.sequence += 1
        heapq.heappush(self.events, (time, self.sequence, handler, args))

    def flag(self, time, text):
        self.flags.append((time, text))

    def index_at(self, time):
        r = min(self.rounds - 1, max(0, int(time / self.stream.round_cycles) - 2))
        while r + 1 < self.rounds and self.stream.round_start(r + 1) <= time:
            r += 1
        return r

    def ready_time(self, start):
        if start + AGE_READY > self.rounds - 1:
            return None
        return self.stream.round_start(start + AGE_READY)

    # -----------------------------------------------------------------------
    # Run
    # -----------------------------------------------------------------------

    def run(self):
        for trigger in range(64, self.rounds, 64):
            base = self.stream.round_start(trigger)
            for i in range(SLOTS):
                self.post(base + SLOT_CYCLES * i, self.slot, trigger, i)

        while self.events:
            time, _, handler, args = heapq.heappop(self.events)
            handler(time, *args)

        for entry in self.entries.values():
            self.flag(None, "window of channel %d at %d never ready"
                      % (entry.window.chan, entry.window.start))
        for ctx in self.contexts.values():
            self.flag(None, "context of channel %d s0 %d unfinished" % (ctx.chan, ctx.s0))
        return self

    # -----------------------------------------------------------------------
    # Window slots
    # -----------------------------------------------------------------------

    def slot(self, time, trigger, i):
        if i < SEARCH_SLOTS:
            window = Window(KIND_SEARCH, 0, i, trigger - 64)
            self.start_window(time, window)
            return

        entry = self.select_entry(time)
        if entry is not None:
            self.free_entry(time, entry.index, None)
            self.start_window(time, entry.window)

    def select_entry(self, time):
        n = self.index_at(time)
        nominal = []
        uncertain = []
        for entry in self.entries.values():
            start = entry.window.start
            ready = self.ready_time(start)
            if ready is None:
                continue
            erase = self.stream.round_start(start + AGE_LAST + 1)
            doubt = (time - entry.inserted < RESULT_TOLERANCE
                     or abs(time - ready) <= AGE_TOLERANCE
                     or abs(time - erase) <= AGE_TOLERANCE)
            if ready <= time:
                nominal.append(entry)
            if doubt and (ready <= time + AGE_TOLERANCE):
                uncertain.append(entry)

        def rank(entry):
            return (-(n - entry.window.start), entry.index)

        chosen = min(nominal, key=rank) if nominal else None
        for entry in uncertain:
            pool = nominal + [entry] if entry not in nominal else nominal
            if min(pool, key=rank) is entry:
                self.flag(time, "payload slot choice near a window age or request edge")
                break
        if chosen is not None:
            ties = [e for e in nominal if e.window.start == chosen.window.start]
            if len(ties) > 1 and not all(e.index_certain for e in ties):
                self.flag(time, "payload slot tie between entries of uncertain order")
        return chosen

    def fill_rings(self, time):
        last = self.index_at(time)
        while self.written <= last:
            for channel in range(NUM_CHANNELS):
                self.rings.write(channel, self.written, self.samples[channel][self.written])
            self.written += 1

    def start_window(self, time, window):
        self.fill_rings(time)
        data = self.rings.read_window(window.chan, window.start)
        if data != self.samples[window.chan][window.start:window.start + 64]:
            self.flag(time, "window of channel %d at %d read after overwrite"
                      % (window.chan, window.start))
        bins = spectrum(data)
        self.windows_run[window.kind] += 1
        self.counters["SPECSIG"] = (self.counters["SPECSIG"] + spectrum_signature(bins)) & 0xFFFFFFFF
        self.post(time + RESULT_LATENCY, self.result, window, magnitudes(bins))

    # -----------------------------------------------------------------------
    # Pending table
    # -----------------------------------------------------------------------

    def nearby(self, time, kinds, batch):
        found = []
        for when, kind, index, group in reversed(self.entry_log):
            if time - when > max(RESULT_SKEW, RESULT_TOLERANCE):
                break
            limit = RESULT_SKEW if kind in ("take", "refuse") else RESULT_TOLERANCE
            if kind in kinds and time - when <= limit and (batch is None or group != batch):
                found.append(index)
        return found

    def request(self, time, window, batch=None):
        used = set(self.entries)

        if len(used) >= PENDING_ENTRIES:
            if self.nearby(time, ("free", "take"), batch):
                self.flag(time, "full pending table near a free or a request")
            self.entry_log.append((time, "refuse", None, batch))
            return False

        free = [k for k in range(PENDING_ENTRIES) if k not in used]
        index = free[0]
        if len(free) == 1 and self.nearby(time, ("take", "refuse"), batch):
            self.flag(time, "last pending entry taken near another request")
        moved = self.nearby(time, ("free", "take"), batch)
        certain = not any(k <= index for k in moved)
        self.entries[index] = Entry(window, index, time, certain)
        self.entry_log.append((time, "take", index, batch))
        self.max_entries = max(self.max_entries, len(self.entries))

        ready = self.ready_time(window.start)
        if ready is not None:
            if ready <= time:
                self.flag(time, "request arrives for a window that is already ready")
            self.post(self.stream.round_start(window.start + AGE_LAST + 1) + ERASE_LATENCY, self.erase,
                      index, window)
        return True

    def free_entry(self, time, index, batch):
        del self.entries[index]
        for when, kind, taken, group in reversed(self.entry_log):
            if time - when > RESULT_TOLERANCE:
                break
            if batch is not None and group == batch:
                continue
            if kind == "refuse":
                self.flag(time, "pending entry freed near a refused request")
            if kind == "take" and taken > index and taken in self.entries:
                self.entries[taken].index_certain = False
        self.entry_log.append((time, "free", index, batch))

    def erase(self, time, index, window):
        entry = self.entries.get(index)
        if entry is None or entry.window is not window:
            return

        # Entries that pass age 126 together are reported lowest entry
        # first, so their follow-up requests keep a fixed order.
        window.batch = ("erase", time)
        self.free_entry(time, index, window.batch)
        self.counters["WINDROP"] += 1
        self.post(time + MATCH_LATENCY, self.result, window, None)

    # -----------------------------------------------------------------------
    # Peak unit
    # -----------------------------------------------------------------------

    def result(self, time, window, mags):
        if window.kind == KIND_SEARCH:
            state = self.search[window.chan]
            found = state.update(window.start, mags, self.detect_thr, self.soft_shift)
            if found is not None:
                self.counters["SYNC"] += 1
                self.syncs.append((window.chan, found[0], found[1]))
                self.sync(time + MATCH_LATENCY, window.chan, found[0], found[1])
            return

        if window.kind == KIND_HEADER:
            value = None if mags is None else peak(mags)
            self.header_symbol(time + MATCH_LATENCY, window, value)
            return

        soft = None
        if mags is not None:
            soft = soft_bits(mags, self.soft_shift)
            self.counters["SOFTSIG"] = (self.counters["SOFTSIG"]
                                        + soft_signature(soft, window.pos)) & 0xFFFFFFFF
        self.combine(window, soft)
        self.payload_done(time + MATCH_LATENCY, window)

    # -----------------------------------------------------------------------
    # Fragment matcher
    # -----------------------------------------------------------------------

    def free_context(self, time, ctx, keep_slot=False):
        context = self.contexts.pop(ctx)
        if context.slot is not None and not keep_slot:
            self.release_slot(time, context.slot)

    def send(self, time, ctx, window, batch=None):
        if not self.request(time, window, batch):
            self.counters["CTXDROP"] += 1
            self.free_context(time, ctx)

    def sync(self, time, chan, s0, foff):
        for context in self.contexts.values():
            if context.chan == chan and context.s0 == s0:
                return
        free = [k for k in range(CONTEXTS) if k not in self.contexts]
        if not free:
            self.counters["CTXDROP"] += 1
            return
        ctx = free[0]
        self.contexts[ctx] = Context(chan, s0, foff)
        self.send(time, ctx, Window(KIND_HEADER, ctx, chan, (s0 + HEADER_OFFSET) % 65536))

    def header_symbol(self, time, window, value):
        context = self.contexts[window.ctx]
        h = window.pos
        if value is None:
            context.header_erased = True
        else:
            context.header[h] = value

        if h < 3:
            start = (context.s0 + HEADER_OFFSET + 64 * (h + 1)) % 65536
            self.send(time, window.ctx,
                      Window(KIND_HEADER, window.ctx, context.chan, start, pos=h + 1),
                      window.batch)
            return

        word = 0
        for v in context.header:
            word = (word << 6) | v
        length = word >> 15
        check = crc8(to_bits(word >> 8, 16)) == (word & 0xFF)
        valid = (check and ((word >> 8) & 3) == 0 and 1 <= length <= MAX_LEN
                 and not context.header_erased)
        if not valid:
            self.counters["HDRFAIL"] += 1
            self.free_context(time, window.ctx)
            return

        slot = self.take_slot(time)
        if slot is None:
            self.counters["FRAMEDROP"] += 1
            self.free_context(time, window.ctx)
            return

        context.slot = slot
        context.length = length
        context.pattern = (word >> 11) & 15
        context.repeat = (word >> 10) & 1
        context.symbols = payload_symbols(length)
        self.send(time, window.ctx, self.payload_window(window.ctx, context, 0))

    def payload_window(self, ctx, context, m):
        fragment = m // FRAGMENT_SYMBOLS
        chan = hop_channel(context.chan, context.pattern, fragment)
        start = (context.s0 + PAYLOAD_OFFSET + 64 * m) % 65536
        return Window(KIND_PAYLOAD, ctx, chan, start, context.slot,
                      m % context.symbols, m // context.symbols)

    def payload_done(self, time, window):
        context = self.contexts[window.ctx]
        m = window.copy * context.symbols + window.pos
        total = context.symbols * (2 if context.repeat else 1)
        if m + 1 < total:
            self.send(time, window.ctx, self.payload_window(window.ctx, context, m + 1),
                      window.batch)
            return

        self.free_context(time, window.ctx, keep_slot=True)
        self.handoff(time, context)

    # -----------------------------------------------------------------------
    # Soft slots and combiner
    # -----------------------------------------------------------------------

    def take_slot(self, time):
        recent = [e for e in self.slot_log if time - e[0] <= DECODE_TOLERANCE]
        if not self.free_slots:
            self.slot_log.append((time, "refuse"))
            return None
        released = sum(1 for _, kind in recent if kind == "release")
        taken = [e for e in self.slot_log if time - e[0] <= RESULT_SKEW
                 and e[1] in ("take", "refuse")]
        if len(self.free_slots) - released < 1 or (len(self.free_slots) == 1 and taken):
            self.flag(time, "soft slot taken near a release or another header")
        self.slot_log.append((time, "take"))
        slot = self.free_slots.pop(0)
        self.max_frames = max(self.max_frames, SOFT_SLOTS - len(self.free_slots))
        return slot

    def release_slot(self, time, slot):
        recent = [e for e in self.slot_log if time - e[0] <= DECODE_TOLERANCE]
        if any(kind == "refuse" for _, kind in recent):
            self.flag(time, "soft slot released near a refused header")
        self.slot_log.append((time, "release"))
        self.free_slots.append(slot)
        self.free_slots.sort()

    def combine(self, window, soft):
        values = self.soft[window.slot]
        for j in range(6):
            x = 6 * window.pos + j

            # Values 1,024 and 1,025 are zero padding of a 341-step frame
            # and would wrap onto values 0 and 1 of the slot, so they are dropped.
            if x >= SOFT_VALUES:
                continue
            if window.copy == 0:
                values[x] = 0 if soft is None else soft[5 - j]
            elif soft is not None:
                values[x] = max(-127, min(127, values[x] + soft[5 - j]))

    # -----------------------------------------------------------------------
    # Decoder and output words
    # -----------------------------------------------------------------------

    def handoff(self, time, context):
        for earlier in self.handoffs:
            if abs(time - earlier) <= RESULT_SKEW:
                self.flag(time, "decoder queue order near another frame")
        self.handoffs.append(time)

        length = context.length
        steps = length + 16 + 6
        decoded = viterbi(self.soft[context.slot], steps)
        info = decoded.bits[:length + 16]
        good = crc16(info) == 0
        words = frame_words(context, decoded.bits[:length])
        self.frames.append(DecodedFrame(context, decoded.bits, good, words, steps))
        if good:
            self.counters["FRAMEOK"] += 1
            self.words.extend(words)
        else:
            self.counters["CRCFAIL"] += 1

        start = max(time, self.decoder_free)
        self.decoder_free = start + decode_cycles(steps)
        self.post(self.decoder_free, self.release_slot, context.slot)

    def status(self):
        return [self.counters[name] & (0xFFFFFFFF if name.endswith("SIG") else 0xFFFF)
                for name in STATUS_NAMES]


def frame_words(context, payload):
    words = [(context.chan << 11) | context.length,
             ((context.foff & 0xFF) << 8) | (context.pattern << 4) | (context.repeat << 3)]
    for k in range(0, len(payload), 16):
        chunk = payload[k:k + 16]
        chunk = chunk + [0] * (16 - len(chunk))
        words.append(from_bits(chunk))
    return words
