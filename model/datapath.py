# ===========================================================================
# datapath.py : bit-accurate engine, peak unit and decoder arithmetic
# ===========================================================================

import math

from gen_tables import dechirp_table, twiddle_table

# ---------------------------------------------------------------------------
# Constants
# ---------------------------------------------------------------------------

NUM_CHANNELS   = 28
GENERATORS     = (0o133, 0o171, 0o165)
CRC16_POLY     = 0x1021
CRC16_INIT     = 0xFFFF
CRC8_POLY      = 0x07
MAX_LEN        = 319
SOFT_VALUES    = 1024
METRIC_MASK    = 0xFFF
METRIC_START   = 512
TRACE_BLOCK    = 64
TRACE_DEPTH    = 128


# ---------------------------------------------------------------------------
# Integer helpers
# ---------------------------------------------------------------------------

def round_half_away(x):
    magnitude = math.floor(abs(x) + 0.5)
    return int(magnitude) if x >= 0 else -int(magnitude)


def round_shift(x, k):
    return (x + (1 << (k - 1))) >> k


def sat16(x):
    return max(-32768, min(32767, x))


def sat8s(x):
    return max(-127, min(127, x))


def parity(x):
    return bin(x).count("1") & 1


def gray(v):
    return v ^ (v >> 1)


def gray_inverse(label):
    v = label
    v ^= v >> 1
    v ^= v >> 2
    v ^= v >> 4
    return v


def bitrev6(p):
    return int(format(p, "06b")[::-1], 2)


def rotl32(x, amount):
    amount %= 32
    x &= 0xFFFFFFFF
    return ((x << amount) | (x >> (32 - amount))) & 0xFFFFFFFF


# ---------------------------------------------------------------------------
# Engine tables
# ---------------------------------------------------------------------------

DECHIRP = dechirp_table()
TWIDDLE = twiddle_table()


# ---------------------------------------------------------------------------
# Dechirp and FFT
# ---------------------------------------------------------------------------

def dechirp(window):
    loaded = []
    for t, (xi, xq) in enumerate(window):
        rc, rs = DECHIRP[t]
        yi = sat16(round_shift(xi * rc - xq * rs, 8))
        yq = sat16(round_shift(xi * rs + xq * rc, 8))
        loaded.append((yi, yq))
    return loaded


def fft_dif(values):
    pos = list(values)

    for p in range(1, 7):
        half = 64 >> p
        stride = 32 // half
        for g in range(64 // (2 * half)):
            for k in range(half):
                top = g * 2 * half + k
                bottom = top + half
                ai, aq = pos[top]
                bi, bq = pos[bottom]
                wc, ws = TWIDDLE[k * stride]
                di = ai - bi
                dq = aq - bq
                pos[top] = ((ai + bi + 1) >> 1, (aq + bq + 1) >> 1)
                pos[bottom] = (sat16(round_shift(di * wc - dq * ws, 15)),
                               sat16(round_shift(di * ws + dq * wc, 15)))

    bins = [None] * 64
    for p in range(64):
        bins[bitrev6(p)] = pos[p]
    return bins


ZERO_SPECTRUM = [(0, 0)] * 64


def spectrum(window):
    if not any(i or q for i, q in window):
        return ZERO_SPECTRUM
    return fft_dif(dechirp(window))


# ---------------------------------------------------------------------------
# Peak unit arithmetic
# ---------------------------------------------------------------------------

def magnitude(value):
    a = abs(value[0])
    b = abs(value[1])
    return max(a, b) + (min(a, b) >> 1)


def magnitudes(bins):
    return [magnitude(v) for v in bins]


def peak(mags):
    best = 0
    for b in range(1, 64):
        if mags[b] > mags[best]:
            best = b
    return best


def soft_bits(mags, soft_shift):
    soft = []
    for k in range(6):
        m0 = max(mags[b] for b in range(64) if not (gray(b) >> k) & 1)
        m1 = max(mags[b] for b in range(64) if (gray(b) >> k) & 1)
        soft.append(sat8s((m0 - m1) >> soft_shift))
    return soft


def frequency_offset(mags, b_exp, soft_shift):
    upper = mags[(b_exp + 33) % 64]
    lower = mags[(b_exp + 31) % 64]
    return sat8s((upper - lower) >> soft_shift)


def spectrum_signature(bins):
    total = 0
    for b, (i, q) in enumerate(bins):
        word = ((q & 0xFFFF) << 16) | (i & 0xFFFF)
        total += rotl32(word, b)
    return total & 0xFFFFFFFF


def soft_signature(soft, position):
    word = 0
    for k in range(6):
        word |= (soft[k] & 0xFF) << (8 * k)
    return (rotl32(word & 0xFFFFFFFF, position % 32) + (word >> 32)) & 0xFFFFFFFF


class SearchState:
    """Lock and start-of-frame state of one channel."""

    def __init__(self):
        self.count = 0
        self.phase = 0
        self.age = 0

    def update(self, start, mags, detect_thr, soft_shift):
        b = peak(mags)
        level = mags[b]

        # not locked
        if self.count < 3:
            phase = (start - b) % 64
            if level >= detect_thr and self.count >= 1 and phase == self.phase:
                self.count += 1
                self.age = 0
            elif level >= detect_thr:
                self.count = 1
                self.phase = phase
            else:
                self.count = 0
            return None

        # locked
        b_exp = (start - self.phase) % 64
        m_pre = mags[b_exp]
        m_sfd = mags[(b_exp + 32) % 64]
        # The magnitude estimate is up to 12% off, so near d = 32 the
        # remaining preamble part, not d alone, tells which window this is.
        if m_sfd > m_pre:
            d = (self.phase - start) % 64
            straddles = d < 16 or (d < 48 and 4 * m_pre >= m_sfd)
            s0 = (start + d) if straddles else (start + d - 64)
            self.count = 0
            return (s0 % 65536, frequency_offset(mags, b_exp, soft_shift))
        if m_pre < detect_thr or self.age == 8:
            self.count = 0
        else:
            self.age += 1
        return None


# ---------------------------------------------------------------------------
# CRCs
# ---------------------------------------------------------------------------

def crc8(bits):
    reg = 0
    for bit in bits:
        feedback = ((reg >> 7) & 1) ^ bit
        reg = (reg << 1) & 0xFF
        if feedback:
            reg ^= CRC8_POLY
    return reg


def crc16(bits, reg=CRC16_INIT):
    for bit in bits:
        feedback = ((reg >> 15) & 1) ^ bit
        reg = (reg << 1) & 0xFFFF
        if feedback:
            reg ^= CRC16_POLY
    return reg


def to_bits(value, width):
    return [(value >> (width - 1 - i)) & 1 for i in range(width)]


def from_bits(bits):
    value = 0
    for bit in bits:
        value = (value << 1) | bit
    return value


# ---------------------------------------------------------------------------
# Convolutional code
# ---------------------------------------------------------------------------

def code_bits(state, u, generators=GENERATORS):
    register = (u << 6) | state
    return [parity(register & g) for g in generators]


def encode(bits, generators=GENERATORS):
    state = 0
    coded = []
    for u in bits:
        coded.extend(code_bits(state, u, generators))
        state = (u << 5) | (state >> 1)
    return coded


def branch_table(generators=GENERATORS):
    """Expected bits of the branch into state s' from predecessor x."""
    table = []
    for target in range(64):
        u = target >> 5
        table.append([code_bits(((target & 31) << 1) | x, u, generators)
                      for x in range(2)])
    return table


BRANCHES = branch_table()


# ---------------------------------------------------------------------------
# Viterbi decoder
# ---------------------------------------------------------------------------

def bit_metric(r, expected):
    r = max(-32, min(31, r))
    return r + 32 if expected else 31 - r


class ViterbiResult:
    def __init__(self, bits, spread, candidate_gap, wraps):
        self.bits = bits
        self.spread = spread
        self.candidate_gap = candidate_gap
        self.wraps = wraps


def viterbi(soft, steps, branches=BRANCHES):
    metrics = [0] + [METRIC_START] * 63
    exact = [0] + [METRIC_START] * 63
    decisions = [0] * 256
    decoded = [None] * steps
    released = 0
    spread = 0
    candidate_gap = 0
    wraps = 0

    def traceback(last_step, depth, keep_from):
        state = 0
        for t in range(last_step, last_step - depth, -1):
            if t < keep_from:
                decoded[t] = state >> 5
            x = (decisions[t % 256] >> state) & 1
            state = ((state & 31) << 1) | x

    for t in range(steps):

        # branch metrics
        r = soft[3 * t:3 * t + 3]
        bm = {}
        for e0 in range(2):
            for e1 in range(2):
                for e2 in range(2):
                    bm[(e0, e1, e2)] = (bit_metric(r[0], e0) + bit_metric(r[1], e1)
                                        + bit_metric(r[2], e2))

        # add-compare-select
        word = 0
        new_metrics = [0] * 64
        new_exact = [0] * 64
        for target in range(64):
            base = (target & 31) << 1
            m0 = (metrics[base] + bm[tuple(branches[target][0])]) & METRIC_MASK
            m1 = (metrics[base | 1] + bm[tuple(branches[target][1])]) & METRIC_MASK
            x = 1 if ((m1 - m0) & METRIC_MASK) >= 2048 else 0
            word |= x << target
            new_metrics[target] = m1 if x else m0
            e0 = exact[base] + bm[tuple(branches[target][0])]
            e1 = exact[base | 1] + bm[tuple(branches[target][1])]
            candidate_gap = max(candidate_gap, abs(e1 - e0))
            if (1 if e1 < e0 else 0) != x:
                wraps += 1
            new_exact[target] = e1 if x else e0
        metrics = new_metrics
        exact = new_exact
        spread = max(spread, max(exact) - min(exact))
        decisions[t % 256] = word

        # sliding-window traceback
        done = t + 1
        if done >= TRACE_DEPTH and done % TRACE_BLOCK == 0:
            traceback(done - 1, TRACE_DEPTH, done - TRACE_BLOCK)
            released = done - TRACE_BLOCK

    # final traceback from the terminated state
    traceback(steps - 1, steps - released, steps)
    return ViterbiResult(decoded, spread, candidate_gap, wraps)
