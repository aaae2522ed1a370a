.. ===========================================================================
.. specification.rst : Haugesund-DEMOD design specification
.. ===========================================================================

====================================
Haugesund-DEMOD design specification
====================================

1. Design
=========

Haugesund-DEMOD is the demodulator and decoder of a frequency-hopping chirp
gateway. It receives 28 grid channels of complex samples from the neighbouring
channelizer, searches every channel once per symbol for frame preambles,
demodulates the hopped fragments of every detected frame, combines repeated
soft bits, decodes them with a 64-state Viterbi decoder, checks CRC-16 and
stores good frames in an always-on output buffer that the host reads over a
request/acknowledge register port.

The block is one hard macro in IHP SG13G2, named ``haugesund_demod``, built
flat with about 79,500 instances (section 14.6) and 13 SRAM macros. Its
datapath sits on VDD_SW, which the board regulator removes between receive
windows. The registers, the power controller, the output buffer and the
isolation clamps sit on VDD_AON in a fenced region along the north edge.

The units and their domains are listed below.

=================================  ================  ========  =======================
Unit                               Module            Domain    Clock
=================================  ================  ========  =======================
Sample ingest and rings            ring_bank         PD_SW     clk_core (gated)
Window scheduler                   window_sched      PD_SW     clk_core (gated)
Dechirp-FFT engine (x2)            fft_engine        PD_SW     clk_core (gated, own gate)
Peak unit                          peak_unit         PD_SW     clk_core (gated)
Fragment matcher                   frag_matcher      PD_SW     clk_core (gated)
Soft-bit combiner                  combiner          PD_SW     clk_core (gated)
Viterbi decoder and CRC-16         viterbi           PD_SW     clk_core (gated, own gate)
Output buffer                      out_fifo          PD_AON    clk_core write, clk_host read
Registers                          host_regs         PD_AON    clk_host
Power controller                   pwr_ctrl          PD_AON    clk_host
Clamps and clk_core crossings      aon_clamps        PD_AON    clk_core
Switched clock gate, resets        core_clocks       PD_AON    clk_core
=================================  ================  ========  =======================

NUM_ENGINES is 2. The package ``demod_pkg`` holds every constant below.

2. Air interface and frame format
=================================

2.1 Chirps
----------

A symbol is a chirp of N = 64 chips at 1.6 Mchip/s, one sample per chip, so a
symbol lasts 40 us, 5,000 clk_core cycles at 125 MHz (4,600 at 115 MHz). Chip n (0 to 63) of a symbol with
value v (0 to 63) is

   x_v[n] = A * exp(j*2*pi*(n*n/128 + (v/64 - 1/2)*n))

which is periodic in n with period 64, so a window that starts d chips into a
run of equal symbols sees the same chirp turned by d. Dechirping multiplies by
the conjugate of x_0 and turns symbol v, seen d chips late, into a tone in bin
(v + d) mod 64.

2.2 Frame
---------

A frame consists of a header fragment on one channel followed by payload
fragments on hopped channels, all on one common sample time base. Symbol times
are counted in samples of the sample index (section 3.2) from s0, the first
sample of the start-of-frame delimiter. The table gives the fields in order.

====================  =========  ====================  =====================================
Field                 Symbols    Channel               Content
====================  =========  ====================  =====================================
Preamble              8          c_h                   value 0
Start-of-frame (SFD)  2          c_h                   value 32, first sample s0
Header                4          c_h                   24 header bits, 6 per symbol, MSB first
Payload               R x P      hopped (section 2.4)  coded bits, Gray mapped
====================  =========  ====================  =====================================

Header symbol h (0 to 3) starts at s0 + 128 + 64h. Payload symbol m (0 to
R*P - 1) starts at s0 + 384 + 64m. There is no gap between symbols.

2.3 Header
----------

The 24 header bits are sent as four plain binary symbol values (bits 23:18 in
the first symbol). The fields are listed below.

=======  ==========  ============================================================
Bits     Field       Meaning
=======  ==========  ============================================================
23:15    LEN         payload length in bits, 1 to 319
14:11    PAT         hopping pattern, 0 to 15
10       REP         0: payload sent once (R = 1), 1: sent twice (R = 2)
9:8      RSV         must be 0
7:0      HCRC        CRC-8 of bits 23:8, polynomial 0x07, initial value 0, MSB first
=======  ==========  ============================================================

A header is valid when HCRC matches, RSV is 0 and LEN lies in 1 to 319.

2.4 Coding, fragments and hopping
---------------------------------

The payload's LEN bits are followed by their CRC-16 (polynomial 0x1021,
initial value 0xFFFF, MSB first, no final inversion), so the information block
has K = LEN + 16 bits. Six zero tail bits terminate the code, giving T = K + 6
trellis steps (at most 341). The rate-1/3 code of section 8 gives 3T coded
bits, which are padded with zeros to P = ceil(T / 2) symbols of six bits. For
symbol m the six coded bits, first bit in bit 5, form a label L, and the
symbol value sent is the value whose Gray code (v xor v >> 1) equals L.

Payload symbols are cut into fragments of 16 symbols. Symbol m belongs to
fragment j = m div 16, on channel (c_h + (j + 1) * (2*PAT + 1)) mod 28. With
R = 2 the coded symbols are sent twice: symbols P to 2P - 1 repeat symbols 0
to P - 1, and the fragment count runs on, so the copy hops on.

2.5 Channel conditions assumed
------------------------------

The channelizer corrects each channel to within half a bin (12.5 kHz). The
chips of a frame may also lag the sample grid. A lag of a fraction of a chip
moves the dechirped tone of the part of a window that lies in one chirp that
fraction of a bin lower, and turns the part that lies in the next chirp by
2 pi times the lag. In a search window that spans two preamble chirps the
offset and the lag therefore do not cancel. A frame is received when the
magnitude of its frequency offset in bins plus the distance of its chips
from the nearest sample instant in chips is at most 0.44 at a
signal-to-noise ratio of 10 dB or more per sample (signal power over the
complex noise power), or at most 0.46 without noise, as the reference model
measures. The preamble's dechirped peak then gives the timing
offset directly. Nearer half a bin the integer peak and the plain binary
header symbols fall on either bin, and the frame can be lost at any signal
level. The residual offset is reported, not corrected (section 5.3).

3. Sample stream and rings
==========================

3.1 Stream
----------

The channelizer sends at most one sample a cycle on ``smp_valid`` with
``smp_i``, ``smp_q`` (12-bit two's complement) and ``smp_chan``. Samples come
in rounds, each round starting with channel 0 and carrying channels 0 to 27
once and in order. At 115 MHz a round lasts 71.875 cycles on average (64
rounds in exactly 4,600 cycles), and at 125 MHz 78.125 cycles (64 rounds in
exactly 5,000 cycles, section 14.7). A sample with a channel number of 28 or more is dropped
and counted (BADCHAN) while CTRL.RUN is 1. A sample whose channel is not the previous channel plus
one (27 followed by 0) is stored as usual and counted (SEQERR). The first
channel 0 sample after the index restarts (section 3.2) is not counted. A sample
dropped for BADCHAN leaves the channel sequence check untouched.

3.2 Sample index
----------------

Every channel shares one 16-bit sample index n. A sample on the ports in
cycle t is written in cycle t + 1, and n_cur shows its index from cycle t + 2. After a reset of the switched
domain, and whenever the datapath is not running, samples are discarded until
the first channel 0 sample, which gets n = 0. Each later channel 0 sample
increments n. A sample of channel c is stored at index n of its round, so
every ring holds the same index for all its channels and a fragment that hops
keeps its timing.

3.3 Ring layout
---------------

Channel c lives in ring c mod 4, slot c div 4. A slot holds 64 words of two
samples, the last 128 samples of the channel. Sample n of channel c is stored
at word {c div 4, n[6:1]} (9 bits), in bits 23:0 when n is even and 47:24 when
n is odd, as {q, i}. It is written alone with the bit mask. Bits 63:48 and
words 448 to 511 are never used. Ring writes take priority over engine reads
of the same ring.

The age of a window starting at s is (n - s) mod 65536. A window whose start
lies up to 128 rounds ahead of n waits.
The window is complete when n has passed s + 63, that is at age 64. Its
oldest sample is overwritten in round s + 128, so a window is chosen only at
ages 64 to 126. A window of lower age waits, and one that reaches age 127
before it starts is erased (section 4.2).

4. Window schedule and engines
==============================

4.1 Slot schedule
-----------------

A symbol trigger occurs at every channel 0 sample whose index n is a multiple
of 64, that is every 64 rounds (5,000 cycles at 125 MHz). The first trigger
after the index restarts (section 3.2) is at n = 64, and n = 0 after a wrap
of the index triggers as usual. Each trigger opens 40 slots
of 115 cycles. Slot i starts 115i cycles after the trigger, on engine i mod 2.
A window keeps its engine busy until its last beat, 203 cycles after its
start and one cycle later for each refused ring request (section 14.2). With
the channels in order each engine therefore starts a window every 230 cycles
and the two engines stay 115 cycles apart. With the trigger in cycle T, slot
i starts in cycle T + 2 + 115i. A slot starts only while its engine is idle
and no engine is loading a window (section 4.5). A slot that falls due
before then waits, and later slots that fall due before it starts wait too.
A load that runs across a trigger or a time with CTRL.RUN at 0 holds the
next start in the same way. A trigger restarts the
schedule at slot 0 and abandons slots of the previous symbol that have not
started. A slot that starts in the cycle of the trigger runs. A search slot
whose window has reached age 127 (section 3.3) is skipped in the same way
when it falls due or while it waits.

Slots 0 to 27 are search windows of channel i, starting at s = n_trig - 64
(the last complete 64-sample grid window of every channel). Slots 28 to 39
serve requests from the pending table, so 12 windows a symbol (30% of all
windows) are available for headers and payload.

4.2 Pending table
-----------------

The fragment matcher sends window requests, each with a descriptor (section
15.2), into a table of 16 entries. A request that finds the table full is
refused, and the matcher drops that context. A request takes the lowest free
entry, and an entry is freed when its window starts. The choice for a
payload slot takes two cycles and reads the ages of its first cycle, two
cycles before the slot falls due and three cycles before its engine
starts: with the trigger in cycle T, the choice for slot i reads the ages
of cycle T - 1 + 115i. A slot that waits (section 4.1) makes its choice as
soon as the slot before it has started or stayed idle. The choice takes the
ready entry (window age 64 to 126) with the largest age, ties to the lowest
entry, and holds it until the slot starts it. An entry whose age passes 126
before it starts, held or not, is removed and reported to the peak unit as
an erased window, and a slot whose held entry is removed makes a new
choice. The slot decides a start one cycle ahead, so every window starts
at age 127 at most (n_cur in the cycle of its engine start). With the
channels in order no slot waits at 125 MHz (section 14.7), so the start
follows the choice by three cycles, and the load reads sample s + 2k about
2k cycles after the start, long before round s + 128 + k overwrites it.
Erasure reports go out one per cycle at most, lowest entry first when
several expire together, and wait while a choice is in flight or held. A payload slot with no
ready entry stays idle, and the next payload slot makes a choice of its
own. While CTRL.RUN is 0 no slot starts and the table is emptied without
erasure reports. A window already running when CTRL.RUN falls runs to its
end. Its spectrum counts in SPECSIG, a search window updates its channel's
state and a sync it finds counts in SYNC, a payload window's soft bits count
in SOFTSIG, and the matcher discards its result.

4.3 Engine
----------

An engine loads one window from a ring, dechirps it on the way in, runs a
64-point radix-2 decimation-in-frequency FFT in place in its two banks, and
streams the last pass's outputs to the peak unit. Each bank is a two-port
256x32 macro holding one complex value a word ({q[15:0], i[15:0]}). Position
p (0 to 63) lives in bank parity(p), the xor of its six bits, at address
{region, p[5:1]}, so the two values of every butterfly in every pass, and the
two samples of every aligned load pair, sit in different banks. Each bank
then does one read and one write a cycle during the passes.

The load reads ring word s div 2 and the 31 words after it, or 32 when s
is odd, one word every two cycles, and dechirps one sample a cycle. Samples 0
to 31 are written to the banks. Each sample from 32 to 63 goes straight from
the dechirp into its pass-1 butterfly, whose other value is read from a bank,
so the load and pass 1 run together and every bank write carries one value.
For an odd start the lower half of the first word and the upper half of the
last are not used. The region bit toggles every window.

Passes 2 to 4 each issue 32 butterflies, one a cycle, in plain order (group
by group, and within a group by rising offset), each bank doing one read and
one write a cycle. Pass p+1 starts the cycle after pass p issues its last
read. The last pass reads the pass-4 results, computes pass 5 and then pass 6
(twiddle 1) on the way out, and writes nothing back. A butterfly's
read-to-write latency is 5 cycles, and no read of a pass falls within 7
cycles of the write of the value it needs (the smallest distance is 11).

4.4 Engine arithmetic
---------------------

All arithmetic is two's complement. round_shift(x, k) is (x + 2^(k-1)) >> k
with an arithmetic shift. sat16 clamps to -32768 to 32767.

Dechirp. The reference for window position t (0 to 63) is
rc[t] + j*rs[t], with rc[t] = round(2047*cos(theta)), rs[t] = round(2047*sin(theta)),
theta = -2*pi*(t*t/128 - t/2), and round() to the nearest integer, halves away
from zero. The position is the sample's place in the window, not its index.
The stored value is

   yi = sat16(round_shift(xi*rc - xq*rs, 8))
   yq = sat16(round_shift(xi*rs + xq*rc, 8))

Butterfly. Pass p (1 to 6) has half-span h = 64 >> p. For a pair (a, b) at
positions (g*2h + k, g*2h + k + h) with twiddle W = wc + j*ws,
wc = round(16384*cos(2*pi*k*(32/h)/64)), ws = round(-16384*sin(2*pi*k*(32/h)/64)):

   a' = (a + b + 1) >> 1                                   each part
   d  = a - b                                              each part, 17 bits
   b'i = sat16(round_shift(di*wc - dq*ws, 15))
   b'q = sat16(round_shift(di*ws + dq*wc, 15))

a' goes back to position g*2h + k and b' to g*2h + k + h. After pass 6 the
value at position p is bin bitrev6(p) of the spectrum, which equals the DFT of
the dechirped window divided by 64, within rounding. The tables (64 dechirp
entries and 32 twiddles) are generated by the reference model into
rtl/chirp_rom.sv and rtl/twiddle_rom.sv.

4.5 Spectrum output
-------------------

The last pass sends two bins a cycle for 32 cycles to the peak unit, each
with its bin index, together with the window descriptor. Beat n carries
positions 2n and 2n + 1, that is bins bitrev6(2n) and bitrev6(2n) + 32.

The beats of a window come 172 to 203 cycles after its start, one cycle
later for each refused ring request. The load ends when the engine takes
the sample of window position 63, 67 cycles after the start and one cycle
later for each refused request, and the beats follow it by a fixed 105 to
136 cycles. The peak unit needs the first beat of a window at least 12
cycles after the last beat of the one before.

A window therefore starts only while no other engine is loading (section
4.1). An engine is loading from the cycle after its start to the cycle in
which it takes position 63, and the next start comes two cycles after that
at the earliest. Its load ends at least 69 cycles after the other load, so
its first beat comes at least 38 cycles after the last beat of the other
window, however long refused requests hold either load. Each window then
reaches the peak unit whole, and the peak unit takes the OR of the two
engines' beats as its input.

With the channels in order a load meets at most 16 refused requests
(section 14.2) and ends at most 83 cycles after its start, before the next
slot falls due 115 cycles after it, so no slot waits for a load. Slots that
wait after an early trigger start as soon as their engine is idle and the
other load has ended, at least 69 cycles after the other start. That is
below half of the shortest time between two starts of one engine (205
cycles), so they catch up as fast as the engines allow.

5. Peak unit
============

5.1 Magnitude and peak
----------------------

For each bin the magnitude is mag = max(abs(i), abs(q)) + (min(abs(i), abs(q)) >> 1),
17 bits unsigned. The peak is the bin with the largest magnitude, ties to the
lowest bin index. Every spectrum adds to the spectrum signature SPECSIG
(section 5.5).

5.2 Search and sync
-------------------

The peak unit keeps a state for each channel: a count (0 to 3, 3 meaning
locked), a phase phi (6 bits) and an age (0 to 8). CTRL.RUN leaves this
state as it is, and the switched reset clears it. For a search window of
channel c starting at s with peak b and peak magnitude M:

* not locked: if M >= DETECT_THR and the count is at least 1 and
  (s - b) mod 64 equals phi, the count goes up by one, reaching 3 means locked
  with age 0; else if M >= DETECT_THR the count becomes 1 and phi becomes
  (s - b) mod 64; else the count becomes 0.
* locked: b_exp = (s - phi) mod 64, m_pre = mag[b_exp], m_sfd = mag[(b_exp + 32) mod 64].
  If m_sfd > m_pre the SFD is found: d = (phi - s) mod 64, and
  s0 = s + d when d < 16, or when d < 48 and 4 * m_pre >= m_sfd, else
  s + d - 64 (mod 65536). The magnitude estimate can be 12% off, so near
  d = 32 the first window with m_sfd > m_pre may hold the boundary or lie
  wholly inside the SFD, and the share of preamble left in the window
  decides. The unit sends a sync
  event {c, s0, foff} to the matcher and the count becomes 0. Otherwise, if
  m_pre < DETECT_THR or the age is 8, the count becomes 0 (lock lost);
  else the age goes up by one. A lock made in the third window of an
  eight-symbol preamble meets the SFD at age 6 at most, so the limit leaves
  room for two earlier windows that peak at the preamble's phase, and a
  preamble of twelve symbols loses its lock before the SFD.

DETECT_THR must lie below half the weakest preamble peak to be detected,
because the window that holds the end of the preamble sees only part of the
peak.

The frequency offset indicator is
foff = sat8s((mag[(b_exp + 33) mod 64] - mag[(b_exp + 31) mod 64]) >>> SOFT_SHIFT),
taken from the SFD window, where sat8s clamps to -127 to 127.

5.3 Payload soft bits
---------------------

For a payload window, for each label bit k (0 to 5), with L(b) = b xor (b >> 1):

   M0 = max of mag[b] over bins with bit k of L(b) clear
   M1 = max of mag[b] over bins with bit k of L(b) set
   soft[k] = sat8s((M0 - M1) >>> SOFT_SHIFT)

A positive soft value favours a 0. The coded bit 6m' + (5 - k) of the copy
(section 2.4) gets soft[k]. The six values go to the combiner with the
descriptor.

5.4 Header symbols
------------------

For a header window the symbol value is the peak bin. It goes to the matcher
with the descriptor.

5.5 Signatures
--------------

The signatures let the host compare spectra and soft bits with the reference
model without reading them out. Both start at 0 after reset and wrap at 2^32.

* SPECSIG adds rotl32({q, i}, b mod 32) for every bin b of every spectrum.
* SOFTSIG adds rotl32(w[31:0], q mod 32) + w[47:32] for every soft result
  that is not erased, where w = {soft[5], ..., soft[0]} (8 bits each) and q is
  the symbol's position in its copy.

Both sums are independent of the order in which windows run.

6. Fragment matcher
===================

6.1 Contexts
------------

The matcher keeps up to 64 contexts, one word each in the header candidate
memory (64x64), with a free map of 64 flops. A context is a candidate (header
phase) or a frame (payload phase). Eight soft-bit slots limit frames to eight.

6.2 Events
----------

The matcher handles one event at a time, each a read-modify-write of one
context word. Events come from the peak unit (sync, header symbol, payload
done, erased window) and arrive in the order in which windows finish.

* Sync {c, s0, foff}. If a context already holds channel c and s0, or none is
  free, the event is dropped (the second case counted as CTXDROP). Otherwise
  a candidate is written and the request for header symbol 0 is sent.
* Header symbol h. The value is stored, and for h below 3 the request for
  symbol h + 1 is sent. After symbol 3 the header is checked. A valid header
  with a free soft slot becomes a frame: its slot is taken and the request for
  payload symbol 0 is sent. An invalid header counts HDRFAIL and frees the
  context, and a valid header without a free slot counts FRAMEDROP and frees
  it. An erased header symbol makes the header invalid; the requests for the
  remaining header symbols are still sent, and the header fails at the check
  with one HDRFAIL.
* Payload symbol m done (or erased). If m + 1 equals R*P the frame is handed
  to the decoder queue {slot, LEN, PAT, REP, c_h, foff} and the context is
  freed, keeping the slot busy until the decoder releases it. Otherwise the
  request for m + 1 is sent.

A request refused by a full pending table frees the context (and its slot)
and counts CTXDROP. When CTRL.RUN falls, every context and every slot not yet
handed to the decoder is freed.

6.3 Request descriptor
----------------------

A request names kind (search, header or payload), context, channel, start s,
soft slot, position q in the copy (or header symbol number) and copy (0 or 1).
For payload symbol m, q = m mod P and copy = m div P.

7. Combiner
===========

Soft slot k (0 to 7) lives in soft memory k div 4 at words {k mod 4, w[6:0]},
eight 8-bit values a word, value x of the slot in word x div 8, byte x mod 8.
A payload result for position q covers values 6q to 6q + 5 (one or two
words, bytes written under the bit mask). For copy 0 the values are written,
zeros when erased. For copy 1 the stored values are read and the new ones are
added with saturation to -127 to 127, and nothing is done when erased.
Values 1,024 and above (the padding of a 341-step frame) are not written. Soft
memory writes have priority over decoder reads.

8. Decoder
==========

8.1 Code
--------

The code has constraint length 7 and generators 133, 171 and 165 (octal).
The state is the last six inputs, newest in bit 5. With input u and state s
the coded bits are c_g = parity({u, s} & G_g) for g = 0, 1, 2, sent in that
order, and the next state is {u, s[5:1]}.

8.2 Branch metrics
------------------

Each combined soft value r is saturated to -32 to 31. For an expected bit e
the bit metric is r + 32 when e is 1 and 31 - r when e is 0, so a branch
metric lies in 0 to 189.

8.3 Add-compare-select
----------------------

Path metrics are 12 bits, modulo 4096. At the start state 0 holds 0 and all
other states 512. The predecessors of state s' are {s'[4:0], x} for x = 0, 1.
For each s' the candidates are m_x = pm({s'[4:0], x}) + bm. The survivor is
x = 1 when (m_1 - m_0) mod 4096, read as a signed 12-bit number, is negative,
else x = 0. The decision bit of s' is that x. All 64 states update every
cycle, one trellis step a cycle.

The spread of the metrics stays below 7 x 189 = 1,323, under 2,048, so the
modulo compare never wraps (section 14.4).

8.4 Traceback
-------------

The 64 decision bits of step t are written to the traceback memory at word t
mod 256. After every 64th step from step 128 on (t = 128, 192, ...), the
add-compare-select pauses and a traceback starts at state 0 of step t - 1 and
follows 128 steps. The first 64 steps found are discarded and the next 64
release the decoded bits of steps t - 128 to t - 65. From state s' at step t
the decoded bit is s'[5] and the state before is {s'[4:0], d_t(s')}. After
step T - 1 a final traceback starts from state 0 and releases every step not
yet released. When T is a multiple of 64 both tracebacks start at state 0
of step T - 1 and give the same bits. A frame of 341 steps takes about 1,100
cycles.

8.5 CRC and frame output
------------------------

The first LEN decoded bits are the payload and the next 16 its CRC. The CRC
register runs over all K bits and a good frame leaves it 0. The frame is
written to the output buffer as these 16-bit words:

======  ===================================================
Word    Content
======  ===================================================
0       {c_h[4:0], 2'b00, LEN[8:0]}
1       {foff[7:0], PAT[3:0], REP, 3'b000}
2 on    payload bits, first bit in bit 15, zero padded
======  ===================================================

A frame has 2 + ceil(LEN/16) words, at most 22. The last word carries the
CRC verdict, known by then. A bad frame counts CRCFAIL, a good one FRAMEOK.
Words 0 and 1 are written when decoding starts, and the last payload word
is held until all K bits have passed the CRC. The decoder reads one soft
word beyond the last value it needs and releases the soft slot in the cycle
after the data of that read returns.

9. Output buffer
================

The buffer is a two-port 256x16 macro on VDD_AON, port A written on clk_core,
port B read on clk_host. The buffer holds 256 words, and no word is kept
free. The write side puts a frame's words after the commit
pointer and moves the commit pointer past the frame only at a last word that
carries a good verdict. A bad frame, an unfinished frame when the clamps
close, and a frame that would overrun the read pointer (buffer full) are
dropped, the last counted as OUTDROP with an interrupt.

The write interface from the switched domain passes its clamps and then three
always-on clk_core registers before it reaches the pointers and the memory.
When the clk_core copy of the power-loss flag is set, every word in those
registers is discarded and the unfinished frame dropped, so a write cut by a
clamp edge never reaches the pointers.

The read side never sees the commit pointer itself. A published pointer
follows it by one word a clk_core cycle, and only its Gray code crosses to
clk_host through a two-flop synchronizer, so every capture differs from a
published value by at most one step. The read pointer crosses to clk_core in
Gray code in the same way.

After a reset the write side accepts words only from the next first word of a
frame.

10. Registers
=============

The register map, the port protocol and the outcome of every collision are
given in the interface specification, sections 3 and 4. Configuration
registers that the switched domain uses (DETECT_THR, SOFT_SHIFT) accept
writes only while CTRL.RUN is 0. The peak unit reads clk_core copies of
them, taken when the datapath starts on the synchronized CTRL.RUN. A start
waits until no window of an earlier run is left in an engine or the peak
unit, 16 cycles after the last one leaves its engine, so a copy never
changes while a window can use it. The registers cannot change while the
copies are taken, because an access to CTRL and one to either register are
at least two clk_host cycles apart.

Status registers of the switched domain are fetched over a four-phase
request/acknowledge handshake: clk_host raises the request with the status
index, clk_core captures the selected 32-bit word into a holding register and
raises the acknowledge, clk_host takes the word and drops the request. The
word and the acknowledge cross through clamps.

11. Clocks, resets and power
============================

11.1 Clocks
-----------

The clocks are listed below. They are asynchronous to each other.

=========  =========  ========================================================
Clock      Period     Sinks
=========  =========  ========================================================
clk_core   8.0 ns     datapath through the switched gate, output buffer write
clk_host   20 ns      registers, power controller, output buffer read
=========  =========  ========================================================

Every crossing between the clocks and every asynchronous input is bounded
to 7.0 ns, counted without clock latency. A reset release must reach every
register within one clk_core period, less the setup uncertainty (0.26
ns), half the tree's spread aim (0.15 ns), the 5% derate on about 3 ns of
latency (0.15 ns) and the recovery time, which leaves about 7.2 ns.

The 125 MHz grade (8.0 ns) is the one built and signed off. Release 1.2
ran clk_core at 8.695 ns (115 MHz), and every rate of section 14.1 that
follows the sample stream is given at both grades in section 14.7.

The always-on clock gate in core_clocks passes clk_core to the switched
domain while the power controller's gate-open command, synchronized to
clk_core, is set. The engines and the decoder gate their own clocks while
idle. Behind the decoder's gate, the trellis array has a gate of its own,
which is open while a frame starts or a trellis step runs, so the path
metrics hold during tracebacks and between frames. These four unit gates
are instances of the clk_gate wrapper, each an sg13g2_slgcp_1 whose SCE
follows scan_en. Every unit gate is held open while the switched reset is
asserted.

Switched registers that load under an enable are clocked through a clock
gate instead of holding their value through a multiplexer. Synthesis gives
each group of at least four registers of one module that share a clock and
an enable one sg13g2_slgcp_1, whose GATE is the load enable and whose SCE
follows scan_en. Smaller groups keep the multiplexer, and so do the
always-on units and the decoder. Some always-on enables follow the clamps
and the power-loss flag, which change at any time in a cycle, and a gate's
latch must not be the first to sample them. The decoder's own gate is open
about 1% of the time even at full load (section 14.5), so register gates
behind it would save nothing. A register and its gate are always in the same module, domain and
clock, so gating adds no crossing, and a gate may stand behind an engine's
unit gate. Gated registers hold their value between loads exactly as
behind the multiplexer, so the netlist is proven equivalent to the RTL with
each gate read as an enable.

The gate latches GATE while its clock input is low and passes the next
rising edge only if GATE was 1. GATE must therefore settle before the rising
edge at the gate, which comes earlier than at the registers by the delay of
the gate itself and of the buffers below it. That check (the clock gating
setup and hold) is timed at every gate in every mode. A register group without a reset keeps
unknown contents until its first load, as it does behind a multiplexer.

11.2 Resets
-----------

Each clock has its own reset input, asserted asynchronously and released
through a two-flop reset synchronizer. The switched domain's reset is
asserted by rst_core_n or by the controller's sw_rst_n and released on
clk_core. The output buffer has one reset asserted by either reset input and
released into each side through that side's synchronizer. The read side
takes the assertion of rst_core_n through a clk_host synchronizer too, two
or three clk_host edges late, because the registers that read it are reset
by rst_host_n alone.

The table gives what a reset of one domain alone does.

=============  ===============================================================
Reset          Effect
=============  ===============================================================
rst_core_n     Datapath and clk_core always-on logic reset. The output buffer
               is emptied on both sides. The power controller and registers
               keep their state, so a powered datapath restarts and waits for
               the next channel 0 sample. Status reads return 0 while it lasts.
rst_host_n     Registers reset to their defaults and the controller returns to
               off at once: clamps closed, switched reset asserted, gate
               closed, pwr_en low. The output buffer is emptied on both sides.
               reg_ack stays low while it lasts.
=============  ===============================================================

No port acknowledges a transfer while the logic behind it is in reset.
Buffer reads are not acknowledged until the read side's reset is released.

11.3 Power sequence
-------------------

The power controller runs on clk_host. Its sequences are:

1. Power-up (PWR_CTRL.ON set while off): assert pwr_en and wait for the
   synchronized pwr_good, flagging a time-out after 4,096 cycles (and
   returning to off); open the switched clock gate; hold sw_rst_n low for 8
   clk_host cycles (more than 16 clk_core cycles); release it; wait 4 cycles;
   open the clamps.
2. Power-down (PWR_CTRL.ON cleared while on): wait for the datapath idle flag,
   flagging a time-out after 65,536 cycles and going on; close the clamps;
   wait until the clk_core copy of the clamp enable is set; assert sw_rst_n;
   close the gate; deassert pwr_en; wait for the synchronized pwr_good to
   fall, with the same time-out as power-up.
3. Loss of pwr_good while on or powering up after pwr_good was seen: an
   always-on power-loss flag is set asynchronously by pwr_good low. It holds
   both clamp-enable copies set at once and starts the rest of step 2 from
   the clamps (reset, gate, pwr_en), with the error flag and an interrupt.
   The flag is cleared only when the controller reaches off, so a short dip
   that the synchronizer misses still completes a full power-down.
   PWR_STATUS[6] keeps showing it until the first write of PWR_CTRL after
   the flag has cleared (interface specification, section 3.2).

Each clamp-enable copy is asserted asynchronously and released synchronously
in its own clock domain. The datapath idle flag is set while CTRL.RUN (as
seen in clk_core) is 0, no engine or decoder is busy and the decoder queue is
empty. It crosses through an OR clamp, so it reads as idle while clamped.

11.4 Clock tree
---------------

clk_core enters on the north edge over the fence. Its root buffer in the
fence drives the always-on branch (output buffer write side, clamps'
clk_core copies and synchronizers) and the always-on clock gate, which
drives the switched tree. clk_host reaches always-on registers only. Each
gate behind the switched gate, unit or register gate alike, starts a branch
of its own, and the registers behind one gate form a group.

The tree is built for power as well as for skew, because its buffers and
the registers' clock pins drew about 44% and 35% of release 1.1's power at
the workload (estimates of the sign-off power check, slow corner). The
structure is set as follows.

* Before the tree is built, the switched gate is moved to the point of the
  fence nearest the centre of its loads and held there for the build.
  Placement leaves it wherever its fanin pulls it along the fence, in one
  layout 530 um east of the clk_core pin while the switched tree lies to
  the south-west, and every switched register then pays that detour twice.
* Registers are clocked from leaf buffers only, never from a net that also
  drives tree buffers. The tree builder forms leaves of at most seven
  registers within a 60 um cluster, but it may leave a register far from
  its leaf driver, which the far-register rule below corrects.
  An SRAM clock pin joins the nearest register leaf of its own branch
  (below the same gates) that has fewer than eight loads, the kit's fanout
  limit. A leaf of the gate tree, which drives clock gates only, is never
  used, because the SRAM would then share that tree's delay buffers with
  the group of registers behind the gate above it.
* The tree builder uses sg13g2_buf_4 at the leaves and sg13g2_buf_8 at
  every other level, the root included, and places no dummy load. Wire
  repeaters on clock nets are no larger than sg13g2_buf_8.
* The tree builder builds a tree behind every gate and balances each
  gate's branch, the gate's own tree included, against the others. It
  treats the gates as macro sinks, which it clusters at most four within
  100 um. At its default it put four gates over up to 1,569 um on one leaf.
* A unit's own clock gate (the engines', the decoder's and the trellis's)
  takes its clock from the net below the first buffer of its parent tree,
  not from a leaf. The parent tree is the one behind the gate that heads
  it: the switched gate for the engines and the decoder, the decoder's gate
  for the trellis. The walk up from the leaf passes buffers only and stops
  at a gate, so every switched clock path still passes the switched gate.
  Those gates lead the deepest branches, since register gates sit behind
  the engines' gates, and a leaf tap made them the slowest branch to which
  every other branch was padded.
* No clock buffer is left without a load. The leaf that a moved unit gate
  leaves behind (clkbuf_1_0__f_u_viterbi.gclk in release 1.2) is removed,
  and so is every buffer that the balance or the leaves stage leaves
  without a load. The clock stage and the leaves stage stop on one that
  remains.
* A switched register or register gate more than 300 um from the driver
  of its leaf moves to a leaf buffer of its own, placed among such sinks
  (at most seven within 60 um) and fed from two buffer levels above the
  leaf where that net has fewer than eight loads, else from one level
  above. The walk up stops at a gate, so a sink stays behind its own gate.
  This is done in the clock stage before the group balance, which then
  counts the new leaves' delay. A register gate serves registers wherever
  they lie, and a slow edge at a gate's clock pin reaches every register
  behind it.
* A gate whose registers lie more than 50 um away drives them through an
  sg13g2_buf_8 placed beside the gate. The drivers go in after the far
  leaves, so a gate never drives the far leaves' wires itself.
* Clock pins of registers and register gates are read at the typical
  corner, where the limit of 150 ps applies. The clock stage gives pins
  over 120 ps on placement parasitics a repeater on their leaf net, placed
  among them (at most seven within 60 um), before the balance, and reads
  them again after the balance. It stops when a pin reads over 150 ps at
  its end. Unit gates and SRAM clock pins are read and reported but not
  repeated, since a repeater would move the unit gates' whole trees.
* The group balance brings every register gate's group and every leaf to
  one target. The tree builder's delay buffers first come out of every
  group that stays at least 0.07 ns later than the earliest switched group
  without them. The target is then the mean latency of the switched registers
  at the slow corner and stays fixed. Each group's or leaf's arrival is
  the mean latency of its registers, so the gate's own delay, its driver
  and the tree below it are counted. A group or leaf more than 0.07 ns
  early gets an sg13g2_buf_4 delay buffer in front of its gate or leaf
  buffer. One more than 0.07 ns late takes its clock from the net up to
  three buffer levels above whose arrival lies nearest the one wanted,
  where that net has fewer than eight loads and its driver lies within
  300 um. The walk up passes buffers only and stops at a gate, so a group
  stays behind every gate that heads it. A register gate, or a buffer that feeds register gates, up to
  800 um from such a net is fed through an sg13g2_buf_8 beside the net's
  driver. Buffers that feed register gates are balanced before the gates,
  so that gates sharing a full leaf move together. A gate's output is never a tap,
  since one more load on a gate slows every register behind it. Unit gates
  keep their tap at the head of their tree. The balance runs up to six
  rounds and stops when a round changes nothing.
* After the repair rounds, the leaves stage reads the extracted layout at
  the typical corner. A register gate still more than 300 um from its leaf
  driver gets a repeater beside it, and registers and register gates whose
  clock pin reads over 140 ps get a repeater on their leaf net, placed
  among them. The stage extracts its own result again and stops when such
  a clock pin reads over 150 ps.
* The far-gate and slow-pin repeaters of the leaves stage are sg13g2_buf_4
  cells, take the domain of the gate or register they drive, and are
  routed in one stage. Since they make their sinks' clock later after
  timing was repaired, the antenna stage that follows extracts the layout
  again, reads hold at the fast and slow corners in func, sw_off, shift
  and capture, puts delay cells in front of every endpoint under 0.040 ns that
  has at least 0.5 ns of setup slack at the slow corner in each mode
  whose hold it pads (the least of them counts), and stops the
  flow where hold stays under 0.030 ns at either corner or setup under
  0.100 ns at the slow corner in any mode. An endpoint gets as many
  sg13g2_dlygate4sd1_1 cells in a chain as its hold at each corner asks
  for at an estimated 0.30 ns a cell at the slow corner and 0.10 ns at
  the fast corner, each cell after the first only where 0.40 ns more of
  setup slack remains. A driver still over its slew limit after the pads
  is made larger, or, where the kit has no larger cell, gets an
  sg13g2_buf_4 beside it where the fast-corner hold through it keeps
  0.25 ns. The mean and spread are
  measured on the finished layout, after the last change to the tree.
* The always-on branch is held within 0.15 ns of the mean arrival of the
  clk_core registers, because the port budgets count from that mean and
  the output buffer's first write registers lie on port paths from
  pwr_good. Delay buffers at the head of the branch, in the fence, bring
  it later where it is early.
* An SRAM whose read data has under 0.6 ns of setup slack after the last
  balance round is clocked 0.35 ns ahead of the mean arrival of the registers
  that capture its read data. It takes its clock through an sg13g2_buf_8
  of its own, placed at the nearest pin of a net of its own branch (reached
  from its clock net through buffers only, so it stays behind the same
  gates), within 500 um and with fewer than eight loads, whose arrival plus the buffer and wire
  comes nearest to that target. At 8.0 ns this concerns the 512x64
  memories (section 14.3), whose inputs have 1 ns and more to spare. It is
  the tree's only useful skew, and the clock stage lists each move in its
  report.
* Every clock buffer belongs to the domain of the registers it clocks and
  is placed on that domain's rows. The always-on branch and clk_host stay
  in the fence.

The aims for the switched clk_core registers on the extracted layout at
the slow corner are a mean insertion delay under 3.0 ns and a spread of at
most 300 ps. The clock-pin slew limit is 150 ps at the typical corner, and
every clock net also meets the kit's slew limit at the slow corner.
clk_host has no aim. Its port budgets count from its own mean arrival.

12. Test mode
=============

While test_mode is 1, pwr_en is held at 1, the switched gate is open, the
switched reset is released, the clamps are open and every reset synchronizer
passes its reset input straight through. Every clock gate is an
sg13g2_slgcp_1 whose test enable follows scan_en. Scan shift runs both clock
pins at 20 MHz. Ten chains keep within a domain: eight in PD_SW on clk_core,
one for the always-on clk_core flops and one on clk_host. The switched chains
reach scan_out[7:0] through AND clamps, which stay closed while test_mode
is 0, so those outputs read 0 in functional use.

In test mode the reset inputs reach every register of their domain through
the synchronizer bypasses. They keep the 7.0 ns bound of the asynchronous
inputs, counted from the mean clock arrival, in shift as in functional use,
and not the 20 ns budget of the scan ports. The reset distribution is the
same buffer tree in both modes and must release every register within one
clk_core period once the synchronizer is bypassed.

Scan capture (test_mode 1, scan_en 0) is timed as a mode of its own at the
shift period on both clocks. The test-mode holds stay in place and every
register and clock gate takes its functional input, so the capture edge
times the functional paths, the switched outputs through the open clamps
and the switched chains' tails at scan_out[7:0]. Every port has the 20 ns
test budget except the reset inputs and pwr_good, which keep the 7.0 ns
crossing bound in capture as in every mode. pwr_good then reaches only its
two-flop synchronizer: test_mode holds the power-loss flag clear (its
asynchronous set is gated by test_mode), the clamps open and the switched
gate, pwr_en and sw_rst_n on, so test mode wins over a loss of pwr_good. In test mode the output
buffer's shared reset carries each reset input into the other clock domain,
where a 20 ns arrival could never meet the crossing bound, so the reset
inputs keep the bound of shift. Their removal is timed from a zero input
delay, because the tester releases them in step with the capture clocks.
Paths between clk_core and clk_host keep the crossing bound and are not
timed for hold, so a pattern that pulses both clocks in one capture cycle
must mask every register that a crossing reaches.

13. Floorplan and power grid
============================

The outline is a 1.6:1 rectangle with its south-east corner removed (35% of
the width, 45% of the height) for the channelizer. Samples enter on the
notch's west-facing edge, host, power, clock, reset and test pins on the
north edge. The always-on region is a fenced rectangle in the north-east.
Macros are placed only in R0 or MX with 40 um halos. The grid has Metal1
rails, Metal5 horizontal and TopMetal1 vertical straps, a Metal5 grid over
each SRAM, and supply pins at six VDD_SW, six VSS and four VDD_AON taps on
TopMetal1. The layout sizes are derived in the floorplan run records.

The VDD_SW and VSS pins are spread over the switched region, two west of
the notch and the rest over the full-width band north of it. One of the six
VSS pins stands in the fence's east end, because the fence's own VSS straps
meet the core's only through its Metal1 rails and the output buffer's grid.
The four VDD_AON pins are spread along the fence.

The clock trees are described in section 11.4.

14. Sizes and margins
=====================

14.1 Rates
----------

The figures that fix the schedule are derived below at 115 MHz. Section
14.7 gives the figures that change at 125 MHz.

=====================================  =========================================
Quantity                               Value
=====================================  =========================================
Samples into the block                 28 x 1.6 MS/s = 44.8 MS/s, one per 2.57 cycles
Symbol                                 64 chips / 1.6 Mchip/s = 40 us = 4,600 cycles
Writes per ring                        7 channels x 1.6 MS/s, one per 10.3 cycles
Engine period                          230 cycles (limit 240)
Windows per symbol                     2 x 4,600 / 230 = 40, 28 search and 12 payload
Search revisit                         4,600 cycles, every channel
Ring read deadline                     start by window age 126 (4,530 cycles)
=====================================  =========================================

At 115 MHz the period of 230 cycles divides the symbol into exactly 40
slots, so the search slots return at the same offset every symbol. At 125
MHz the 40 slots end 400 cycles before the next trigger.

14.2 Engine schedule
--------------------

A window takes 203 cycles from start to its last spectrum beat: 64 cycles
of load and pass 1, three passes of 32 cycles, and the last pass of 32 cycles
with its pipeline. A refused ring request delays the window by one cycle.
With the channels in order, a load of 32 or 33 words meets at most one ring
write every 4 cycles, so the window takes at most about 219 cycles, 11 under
the period. A burst of extra samples of the channels of one ring (section
3.1) writes that ring in every cycle and delays a load from it for as long
as the burst lasts. No window starts while another is loading (section
4.1), so the outputs stay apart for any such delay (section 4.5).

14.3 SRAM read margins
----------------------

Every SRAM output is registered next to its pins with no logic in between.
The stage budget is the period less uncertainty and setup, with 5% derate.
The margins at 8.0 ns are not computed like those at 8.695 ns. They were
read with the wires of a placement, with ideal clocks for the 512x64
memories and after the clock stage for the others.

=========================  ==============  ==================  ====================
Macro                      Clock-to-Q      Margin at 8.695 ns  Margin at 8.0 ns
=========================  ==============  ==================  ====================
512x64 (rings, soft bits)  6.48 ns         about 1.4 ns        0.22 to 0.48 ns
256x32 (engine banks)      5.32 ns         about 2.6 ns        about 1.5 ns
256x64, 64x64              5.22 ns         about 2.7 ns        1.5 to 1.8 ns
=========================  ==============  ==================  ====================

The read data of a 512x64 memory leaves too little time for the tree's
spread at 8.0 ns, so these memories are clocked ahead of their capture
registers (section 11.4).

14.4 Add-compare-select width
-----------------------------

Soft values saturate to 6 bits, so a branch metric spans at most 3 x 63 = 189.
Any state can be reached from the best state in 6 steps, so after the first
six steps no metric lies more than 6 x 189 above the best, and a candidate
adds one more branch: 7 x 189 = 1,323. The start offset of 512 stays inside
that bound. 12-bit metrics compare correctly whenever the spread is under
2,048.

14.5 IR budget
--------------

The drop limit is 2% at 1.25 times the full-load power, held separately on
VDD_SW, VDD_AON and VSS at the slow corner. Static drop scales with current,
so the drop at full-load power is held to 1.6%.

Full load is every channel searched in every symbol, eight frames
assembling and the decoder busy. Power and drop are signed off on the
testbench's full-load run (tests/cases/full_load) between 630 and 3,206 us,
in which every channel is searched, eight frames assemble 93% of the time
and the engines run 86% and 84% of it. The decoder cannot be kept busy by
traffic. Each assembling frame brings two trellis steps a symbol and a step
takes about 3.2 cycles, so eight frames keep the decoder busy about 1.1% of
the time (1.09% in that run), and a frame keeps its soft-bit slot until it
is decoded. A decoder busy in every cycle is not simulated. The testbench
sends a symbol every 4,600 cycles at any clock, so at 8.0 ns every rate
that follows the stream is 8.7% above that of the air.

14.6 Planned size
-----------------

The kit has no full-adder or half-adder cell, so every adder and multiplier
bit maps to several XOR, NAND and AND-OR-invert cells. The planned size is
therefore the synthesized cell count of each unit with two engines, not an
estimate from the datapath widths, and it replaces the first estimate of
31,000 instances.

The planned counts are listed below, without the 13 SRAM macros. They come
from the synthesis of the frozen RTL that runs 15 to 19 were built from,
and their total is the synthesized cell count recorded by run 19. The
first synthesis (run 01) gave 80,412 cells, 1.1% more.

=================================  ========================  ========  =========
Unit                               Module                    Domain    Instances
=================================  ========================  ========  =========
Dechirp-FFT engine 0               fft_engine                PD_SW        16,150
Dechirp-FFT engine 1               fft_engine                PD_SW        16,183
Viterbi decoder and CRC-16         viterbi                   PD_SW        22,072
Peak unit                          peak_unit                 PD_SW         9,326
Window scheduler                   window_sched              PD_SW         7,383
Fragment matcher                   frag_matcher              PD_SW         3,091
Soft-bit combiner                  combiner                  PD_SW         2,150
Sample ingest and rings            ring_bank                 PD_SW           880
Run and status bridge              host_bridge               PD_SW           569
Registers                          host_regs                 PD_AON          774
Output buffer                      out_fifo                  PD_AON          628
Power controller                   pwr_ctrl                  PD_AON          223
Clamps and clk_core crossings      aon_clamps                PD_AON           76
Clock gate, resets, top level      core_clocks, sync_reset   PD_AON           38
Total                                                                     79,543
=================================  ========================  ========  =========

14.7 The 125 MHz grade
----------------------

The 125 MHz grade runs clk_core at 8.0 ns on the same sample stream. Every
quantity that follows the stream is counted in samples and keeps its value,
and its length in cycles grows by 125/115. The slot schedule, the engine
and the unit latencies are fixed in cycles and do not change. The figures
of section 14.1 at both grades are listed below.

=====================================  =========================  =========================
Quantity                               115 MHz (8.695 ns)         125 MHz (8.0 ns)
=====================================  =========================  =========================
Samples into the block                 one per 2.57 cycles        one per 2.79 cycles
Round of 28 samples                    71.875 cycles              78.125 cycles
Symbol                                 4,600 cycles               5,000 cycles
Writes per ring                        one per 10.3 cycles        one per 11.2 cycles
Engine period                          230 cycles                 230 cycles
Slots of a symbol                      40 in 4,600 cycles         40 in 4,600 cycles
Engine time in slots                   100%                       92%
Payload windows, share of engine time  12, 30%                    12, 28%
Search revisit                         4,600 cycles               5,000 cycles
Ring read deadline                     4,530 cycles               4,920 cycles
Longest gap between payload slots      3,335 cycles, 46.4 rounds  3,735 cycles, 47.8 rounds
Decode of a 341-step frame             24% of a symbol            22% of a symbol
=====================================  =========================  =========================

A symbol trigger still opens 40 slots of 115 cycles (section 4.1). They end
4,600 cycles after the trigger, and both engines then stay idle for 400
cycles until the next trigger, 8% of their time. With the channels in order
an engine's slots come 230 cycles apart and a window takes it at most about
219 cycles (section 14.2), and the last window
of a symbol (slot 39, started 4,487 cycles after the trigger) ends by
cycle 4,717, before the next trigger, so at 125 MHz no slot waits for its
engine. The schedule therefore
serves the same 28 search and 12 payload windows a symbol as at 115 MHz,
and the faster clock adds no payload capacity. The two engines could run
2 x 5,000 / 230 = 43.5 windows a symbol, but no slot is opened for the
difference. Every channel is searched once per symbol, 5,000 cycles or
40 us apart.

A window must start by age 126 (section 3.3), 63 rounds after it is
complete, which is about 4,920 cycles at 125 MHz. The last search slot
starts 3,107 cycles after its trigger, at window age 104 at most. The
longest time between two payload slots runs from slot 39 of one symbol to
slot 28 of the next, 47.8 rounds, so a window that becomes ready just after
slot 39 and wins the next payload slot starts at age 112.

The decoder takes about 3.2 cycles a trellis step, and a payload symbol
carries two trellis steps, so the payload of one symbol on air needs about
6.4 cycles of decoding, 0.13% of the 5,000 cycles. Eight frames assembling
at once need about 1% of the decoder's time. A frame of 341 steps takes
about 1,100 cycles.

Every counter and timer of the RTL that runs in clk_core cycles was checked
for a place where it stands in for samples or symbols. None was found.
Every quantity that follows the stream (symbol trigger, window ages and
deadlines, lock age, frame positions) counts the sample index, and every
count in cycles measures the logic's own work or a handshake. The counters
are listed below.

=============  ======================================  ====================  ==================================================
Unit           Counter                                 Counts                At 125 MHz
=============  ======================================  ====================  ==================================================
ring_bank      sample index, symbol trigger            channel 0 samples     trigger every 5,000 cycles
window_sched   slot timer (115) and slot count (40)    cycles from trigger   slots end at 4,600 cycles, 400 idle cycles follow
window_sched   payload choice, 2 cycles before a slot  cycles                unchanged
sched_table    entry age, ready at 64, erased at 127   rounds                deadline about 4,920 cycles
sched_perf     spectrum interval, chain limit 287      cycles                230 within a symbol, and the 630 cycles from
                                                                             slot 38 to the next slot 0 are not counted
sched_perf     revisit stamp, 13 bits, saturating      cycles                5,000, which is 3,191 under saturation
fft_engine     pass, beat and window length (203)      cycles                unchanged, refused requests not counted
peak_unit      lock count (3) and lock age (8)         search windows        one a symbol, unchanged
peak_unit      soft-value lanes (6)                    cycles                unchanged
frag_matcher   context scan (64 words)                 cycles                unchanged, results at least 100 cycles apart
combiner       access phase                            cycles                unchanged
viterbi        trellis step, traceback every 64 steps  trellis steps         unchanged
viterbi_queue  queue level (8)                         frames                unchanged
out_fifo       published pointer, one word a cycle     cycles                a frame is readable within 22 cycles (176 ns)
                                                                             plus three clk_host cycles
pwr_ctrl       time-outs, switched reset (8), settle   clk_host cycles       switched reset of 160 ns is 20 clk_core cycles,
                                                                             above the 16 required
host_bridge    status handshake                        synchronizer stages   shorter on the clk_core side
=============  ======================================  ====================  ==================================================

In the schedule, the only consequence is the idle time at the end of each
symbol. Using it would need more payload slots a symbol, which this grade
does not add. Power grows with the clock, since the clock tree and the
registers' clock pins draw most of it. At the clock stage of the first
8.0 ns build the workload read 34.8 mW (estimate at the slow corner on
placement parasitics), against 32.0 mW at 115 MHz on the finished layout,
and static drop scales with it, from 0.47% to about 0.51% on VDD_SW
against the 1.6% limit (section 14.5).

15. Unit interfaces
===================

15.1 Conventions
----------------

Every unit in PD_SW takes ``clk`` (the switched clock) and ``rst_n`` (the
switched reset). Streams are valid-qualified with no back-pressure unless a
ready is listed. Port names are those of the top-level RTL.

15.2 Window descriptor
----------------------

The descriptor (``demod_pkg::win_desc_t``) travels from the scheduler through
the engine and the peak unit to the matcher and combiner.

=========  ======  =======================================================
Field      Bits    Meaning
=========  ======  =======================================================
kind       2       0 search, 1 header, 2 payload
ctx        6       matcher context
chan       5       channel
start      16      first sample index s
slot       3       soft slot
pos        8       position q in the copy, or header symbol number
copy       1       copy number
=========  ======  =======================================================

15.3 Handshakes between units
-----------------------------

The timing of each handshake is given below. A cycle is a clk_core cycle.

* Ring read. An engine drives ``rd_req`` with ``rd_ring`` and ``rd_addr``
  from registers and holds them until ``rd_gnt``. The grant is combinational:
  it is refused while the ring is written in that cycle or a lower-numbered
  engine reads it. Granted in cycle t, the data is in ``rdata[ring]`` in cycle
  t + 2 (memory access, then the capture register at the ring), with
  ``rd_valid`` of that engine set in the same cycle.
* Ring write. The sample ports are registered on entry and the write happens
  in the following cycle.
* Engine start. ``eng_start[e]`` is a one-cycle pulse with ``eng_desc``.
  ``busy`` rises in the next cycle and falls after the last spectrum beat,
  which also carries ``spec_last`` and a one-cycle ``done``. ``loading``
  rises with ``busy`` and falls in the cycle after the load takes the sample
  of window position 63.
* Spectrum. Two bins a beat for 32 beats, ``spec_valid`` set on every beat,
  ``spec_desc`` stable from the first beat to the last.
* Window request. ``req_valid`` is a one-cycle pulse with ``req_desc``.
  ``req_full`` is registered. The matcher looks at it in the cycle of the pulse,
  and a pulse sent while it is set is refused.
* Erased window. ``drop_valid`` with ``drop_desc`` is held until ``drop_ready``.
* Result. ``res_valid`` with its fields is held until both the matcher and
  the combiner are ready; ready signals are registered and never depend on
  ``res_valid``. A result of kind search is a sync event.
* Decoder queue. ``dq_valid`` is a one-cycle pulse, sent only while
  ``dq_ready`` is set.
* Soft memory read. The decoder holds ``rd_req`` with ``rd_slot`` and
  ``rd_word`` until ``rd_gnt``. Granted in cycle t, ``rd_data`` is valid in
  cycle t + 2 with ``rd_valid``.
* Slot release. ``slot_release`` is a one-cycle pulse with the slot number.
* Output buffer write. One word a cycle at most, ``wr_valid`` with ``wr_first``
  on the first word of a frame and ``wr_last`` with ``wr_good`` on its last.
