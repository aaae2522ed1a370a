.. ===========================================================================
.. verification.rst : Haugesund-DEMOD top-level test plan and results
.. ===========================================================================

======================================
Haugesund-DEMOD top-level verification
======================================

1. Testbench
============

The top-level testbench ``haugesund_demod_tb`` drives the block through its
ports alone. It was written from the design specification and the interface
specification, not from the RTL. It instantiates the block once as ``dut``,
sets no parameter, and reads its stimulus and expected results with
``$readmemh`` from the vector files that the reference model writes into
``tests/cases``. It writes no file.

Each run is one entry of plusargs (``+test=NAME``) and ends with ``BENCH
PASS`` only when no check failed. Every failed check prints a line starting
with ``BENCH FAIL``. A watchdog of four times the scenario's stream length
plus 400,000 clk_core cycles ends a run that hangs. Every run prints
``FIGURE cycles N``, its total of clk_core cycles.

2. Stimulus
===========

2.1 Clocks and resets
---------------------

clk_core runs at the period given by ``+period_ns`` (8.695 ns), and clk_host
at 20 ns with its first edge 3.217 ns after time zero, so the two clocks
never keep a fixed phase. Both resets are held low for six clk_host cycles at
the start of every run and released between clock edges, rst_core_n first.

2.2 Sample stream
-----------------

The sample port carries the scenario's symbols as the interface
specification describes. Round r lasts 71 clk_core cycles when r mod 8 is 0
and 72 otherwise, so 64 rounds take exactly 4,600 cycles. Channel c of a
round is sent in cycle 2c, and smp_valid is 0 in the other cycles. Each
sample is the sum of the chirp table entries of every symbol that covers its
channel and index, shifted by the symbol's amplitude shift and clamped to
-2047 to 2047. Samples on channels 28 to 31 are added in cycle 61 of a round
when a scenario asks for them. The first round follows CTRL.RUN by eight
clk_host cycles, so that RUN has reached clk_core before the first channel 0
sample. A run can hold the stream for a number of clk_core cycles before a
chosen round, with RUN left at 1. The sample index then stands still, so the
scenario's results do not change, but every search revisit across the hold
grows by its length.

2.3 Host and supply
-------------------

The host model drives reg_req, reg_we, reg_addr and reg_wdata at the falling
edge of clk_host and samples reg_ack and reg_rdata at the falling edge, which
gives both directions half a clk_host cycle. Accesses from the run and from
the background buffer reader are serialized, and one buffer drain is never
interleaved with another.

The regulator model raises pwr_good 230 ns after pwr_en rises and drops it
110 ns after pwr_en falls. A run can pull pwr_good low on top of that, for a
loss or for a dip.

test_mode and scan_en stay at 0. scan_in is held at all ones in the clean and
errors runs and at 0 in the others, so the clamps on the switched scan
outputs are seen to block a 1 while the domain is off.

3. Checks in every run
======================

The checks listed below hold in every run from the release of both resets.

=========================================  ==============================================
Check                                      Source
=========================================  ==============================================
reg_ack rises only while reg_req is set     interface specification, section 3.1
reg_ack stays set while reg_req is held     interface specification, section 3.1
reg_ack falls one cycle after reg_req       interface specification, section 3.1
reg_ack low while rst_host_n is low         interface specification, section 3.1
Acknowledge within 4 cycles, status         interface specification, sections 3.1, 3.3
reads within 16
No X on reg_ack, reg_irq and pwr_en         design review, R1 (four-state simulators only)
scan_out[7:0] is 0 while pwr_en is low      design specification, sections 11.3 and 12
Frames are whole: the first word's LEN      design specification, section 8.5
gives the word count, reserved bits are 0
Every frame read equals the model's next    design specification, section 9
expected frame, in order
A committed frame is readable in full       design specification, section 9
within eight further OUT_LEVEL polls
=========================================  ==============================================

The published write pointer moves one word a clk_core cycle, so OUT_LEVEL can
expose a committed frame a few words at a time. The reader therefore polls
OUT_LEVEL again when a level ends inside a frame, and reports a cut frame only
when the remaining words do not follow.

At the end of a scenario the run waits until FRAMEOK and CRCFAIL reach the
model's totals, drains the buffer, and compares the status registers 0x010 to
0x01C with the model's values under the model's masks. SPECSIG and SOFTSIG
compare every spectrum and every soft result of the scenario with the model.
PERFSPEC and PERFVISIT, which the model masks, must lie in 1 to 240 and 1 to
4,600 cycles. The clean run holds its stream, and PERFVISIT must then read
exactly 8,191 (section 7).

4. Runs
=======

The runs are listed below with the design review row that each covers.
Cycles are clk_core cycles of the whole run.

==========  =========================================  ==========================================  ======  =========
Run         Drives                                     Checks                                      Review  Cycles
==========  =========================================  ==========================================  ======  =========
clean       power-up, two frames (one REP 1 with an    reset values, every word, status under      R6, R8  423,684
            odd s0) behind a stream hold, a            mask, DATA interrupt, PERFVISIT 8,191,
            power-down in the search slots             DOWN_IDLE while engines run, PWR_DONE,
                                                       status reads 0 and scan_out 0 while off
long        one frame of 341 trellis steps             every word, status                          R6, R9  875,882
workload    24 frames in eight lanes, two of them      every word, status, OUT_LEVEL, OUT_DROPS,   R8      1,638,336
            queued at the decoder, host reading 16     OUT_DROP interrupt and its clear,
            words and then holding the buffer          PERFSPEC at most 240, PERFVISIT at most
                                                       4,600
rst_core    rst_core_n alone with an unread frame      status reads 0 during the reset, buffer     R3      376,110
            and a second frame in progress, then a     read held until the release and empty
            fresh copy, then a second core reset       after it, registers and power state kept,
                                                       old frame never returns, fresh frame
rst_host    rst_host_n alone in the same state, a      pwr_en and reg_irq low 1 ns into the        R3      376,335
            request held across the release, a         reset, no reg_ack during it, emptied
            second reset with a request in its first   buffer, every register at its reset
            cycle, then power-up and a fresh copy      value, fresh frame
power       power-down (RUN cleared, then ON) while    frame kept whole, no time-out or loss       R1, R2  774,746
            the decoder writes frame 0, samples        flag, status reads 0 while off, buffer
            while off, power-up, whole fresh copy      read while off, whole copy after
                                                       power-up with signatures
pwr_loss    pwr_good lost near the last word of        clamps closed and state not ON until        R2, R4  564,098
            frame 0 with power asked for again, a      pwr_en falls, power-loss flag, PWR_LOST
            10 ns dip between clk_host edges earlier   interrupt, power-up after OFF, flag
            in the write, pwr_good lost in the         cleared by the PWR_CTRL write, no
            switched reset phase of power-up           truncated frame, OUT_DROPS 0
errors      bad CRC-16, bad header CRC, weak frame,    every word, CRCFAIL, HDRFAIL, BADCHAN,      none    316,924
            four weak frames with collisions, a        SYNC, requests that meet (section 5),
            12-symbol preamble, 4 samples on           scan_out 0 while off
            channels 28 to 31, requests that meet
overload    20 frames with one s0, 16 contexts         every word, SYNC, CTXDROP, WINDROP,         none    411,283
            admitted                                   FRAMEDROP, HDRFAIL
full_load   the workload sequence on the vectors of    every word, status, OUT_LEVEL, OUT_DROPS,   C5      412,319
            tests/cases/full_load: eight lanes of      PERFSPEC at most 240, PERFVISIT at most
            back-to-back frames (24) and 27 failing    4,600
            headers, host reading 36 words
==========  =========================================  ==========================================  ======  =========

The full_load run is the workload run with ``+cases=tests/cases/full_load``
(sign-off names it test=workload,cases=full_load). Its vectors give the
load at which power and static drop are signed off. Between 630 and 3,206
us, the window that the power check reads, every channel is searched in
every symbol, eight frames assemble 93.0% of the time, the engines' gates
are open 86.2% and 83.9% of it and the decoder's 1.09%. These figures were
read once by a monitor around the testbench, which is not part of the
project, and no check holds the run to them.

Frames that a run cuts on purpose are expected optionally: the host may read
them whole or not at all, and every frame before them must arrive.

5. Requests that meet
=====================

The errors run covers the cases of the interface specification, section 3.5,
that the host can reach in a short run. They are listed below.

=============================================  ==================================================
Case                                           How it is driven
=============================================  ==================================================
IRQ_STATUS bit set in the cycle a write        PWR_DONE of a power-up against a clear of it, in 11
clears it                                      trials that step the clear by one clk_host cycle;
                                               reg_irq must pulse in every trial, and the sweep
                                               must include trials on both sides of the event
DETECT_THR or SOFT_SHIFT written while RUN     both written with other values and read back
PWR_CTRL.ON cleared while power-up runs        pwr_en must rise, fall and end in OFF with PWR_DONE
OUT_DATA read on an empty buffer               valid 0, OUT_LEVEL still 0
Undefined address, write to ID                 reads 0 (ID unchanged) and is acknowledged
=============================================  ==================================================

The pwr_loss run covers a power-up asked for while the power-loss flag is set,
and pwr_good falling in power-up after it was seen. The rst_core and rst_host
runs cover each reset alone with the buffer. The power run covers RUN cleared
with frames in progress.

6. Placing power cuts
=====================

The decoder's write of a frame cannot be seen at the ports, so the power and
pwr_loss runs time their cuts from the design itself. A first copy of the
clean scenario is streamed while the host polls OUT_LEVEL back to back, which
gives the cycle at which frame 0 becomes visible to the host to within about
a dozen clk_core cycles. A power cycle then returns the switched domain to its
state at the start of that copy, and the next copy runs identically, so a cut
can be placed a chosen number of clk_core cycles (the lead) before that point.

The leads and their effect on frame 0 (four words) in the current RTL are
listed below. A sweep of the pwr_good loss from lead 0 to 1,000 showed the
frame kept for leads up to 17 and dropped from lead 18 on, so the last word
commits about 18 cycles before the host sees it.

=====================  =====  ====================================================  ===========
Cut                    Lead   Position in the frame                                 Frame 0
=====================  =====  ====================================================  ===========
power-down request     40     RUN cleared before the first word, ON cleared while   kept whole
                              the words are written
pwr_good loss          19     one cycle before the last word                        dropped
10 ns dip of pwr_good  21     three cycles before the last word                     dropped
=====================  =====  ====================================================  ===========

The leads can be changed with ``+down_lead``, ``+loss_lead`` and
``+dip_lead``. A power-down lead must stay below the decode time of frame 0
(about 150 cycles), since a frame not yet handed to the decoder is dropped
when RUN falls, and the run expects it.

7. Directed cases
=================

Some runs carry cases aimed at logic that plain traffic leaves unchecked.
They are listed below with the rule each one rests on.

=========================================  ========  =================================================
Case                                       Run       Rule and expected result
=========================================  ========  =================================================
Full output buffer                         workload  the host reads 16 words, then none until every
                                                     frame is decoded. 274 words of good frames meet
                                                     a buffer of 256 beside the 16 read, so the model
                                                     keeps 260 and drops the last frame, which misses
                                                     by two words. OUT_LEVEL must read 244, OUT_DROPS
                                                     1, and OUT_DROP must be set and raise reg_irq.
Frames queued at the decoder               workload  two frames one sample apart end in one symbol,
                                                     so the second waits in the decoder queue
Weak frames with collisions                errors    frames at amplitude shift 4, ten payload symbols
                                                     each hit by stray chirps twice as strong. The
                                                     model decodes all four with good CRCs, and a
                                                     decoder with one metric bit changed fails on
                                                     some of them (design specification, section 8).
Lock age limit                             errors    a 12-symbol preamble on channel 2 is locked and
                                                     lost at age 8 in its last full window, so no
                                                     lock is held at the start-of-frame delimiter
                                                     and it gives no sync
Revisit monitor saturation                 clean     a hold of 19,974 cycles before round 128 makes
                                                     every revisit 24,574 cycles, past two laps of the
                                                     monitor, so PERFVISIT must read 8,191
                                                     (interface specification, section 3.6)
Power-down with engines busy               clean     RUN and ON are cleared one third into the search
                                                     slots. An engine started within the last 115
                                                     cycles stays busy for at least 88 more, so the
                                                     next PWR_STATUS read must show DOWN_IDLE.
Scan clamps                                clean,    scan_in all ones, scan_out[7:0] 0 while pwr_en
                                           errors    is low
Stream starting in mid-round               clean     channels 14 to 27 of a round come before the
                                                     first channel 0 after RUN rises. They must be
                                                     dropped, so every ring shares one sample index
                                                     (design specification, section 3.2); a design
                                                     with a write position for each channel stores
                                                     them and fails on SPECSIG and SOFTSIG.
=========================================  ========  =================================================

The weak frames were found with the reference model by trying random
collisions until the frame decoded with a good CRC while a decoder with one
path metric bit forced, or one branch metric bit inverted, did not. The buffer
figures assume that a frame fits when the unread words and the frame together
take at most 256 entries. No frame of the scenario lands within one word of
that bound, so the result does not depend on whether the last entry is used.

8. Not covered
==============

The items below are not checked by the top-level testbench.

* The power-up time-out (4,096 cycles without pwr_good), the power-down idle
  time-out (65,536 cycles) and the pwr_good fall time-out are not driven.
* pwr_good falling during a power-down is not driven.
* The engines' read-after-write order on every bank address cannot be seen at
  the ports and is left to the unit testbenches.
* Unknown values are not modelled, since the testbench runs on a two-state
  simulator. The four-state power-cycle simulation of the netlist covers
  them (section 11).
* A clamp edge inside the setup window of the output buffer's first write
  register (second-review case S4) cannot be simulated. The bench shows only
  that a frame cut by a power loss is never stored; the three-register
  pipeline that absorbs a partial load is argued from its structure.
* Context allocation beyond about 20 live contexts cannot be reached, because
  every live context holds a pending-table entry or a window in flight. The
  context map entries above that are not exercised.

9. Running
==========

The runs are built and run by the sign-off command, from the project's root:

::

   signoff run signoff/haugesund_demod.toml --only design,bench

The sign-off tool builds the testbench with Verilator (``--binary --timing``)
and appends ``+period_ns=8.695`` to every run. A single run can be repeated
from the command file beside its log. ``+cases=DIR`` reads the vectors from
another folder, which is how the checks were seen to fail on altered vectors.

10. Results
===========

10.1 Runs
---------

The runs were built and run by the bench check of the sign-off command
(``signoff run signoff/haugesund_demod.toml --only lock,design,bench``),
which reported 30.3 s for all runs together against its limit of 40 s. The
table gives the simulator's CPU time of each run in that check, on a shared
host at a load average of about 11. The column before gives the same check
of the testbench without the waits of section 10.2, run at a load average
below 1.

==========  ======  ========  ========  =========================================
Run         Result  CPU       Before    Note
==========  ======  ========  ========  =========================================
clean       pass    1.9 s     2.9 s     PERFVISIT 8,191 after the hold
long        pass    5.0 s     6.5 s
workload    pass    8.2 s     10.9 s    OUT_LEVEL 244, OUT_DROPS 1, PERFSPEC 232,
                                        PERFVISIT 4,600
rst_core    pass    1.9 s     2.8 s
rst_host    pass    1.7 s     2.5 s
power       pass    4.1 s     6.4 s     frame 0 kept whole
pwr_loss    pass    3.3 s     5.3 s     frame 0 dropped by the loss and by the dip
errors      pass    1.7 s     2.4 s
overload    pass    2.5 s     3.0 s
total               30.3 s    42.7 s
==========  ======  ========  ========  =========================================

The workload run prints ``FIGURE spectrum_cycles 232`` and ``FIGURE
revisit_cycles 4600``, against limits of 240 and 4,600.

10.2 Run time
-------------

Most of the simulator's work is the design, and no run can be shorter
without leaving out traffic that a check needs. The testbench added about a
third to the run time, because Verilator checks every distinct event control
of the testbench in each evaluation of the design and resumes a process
blocked in a wait statement in each evaluation. The testbench therefore
waits for a clock edge by sleeping to the edge's known time, and it waits
for its own flags (the host port and drain locks, the end of the stream, the
reader's enable, the pending buffer read, pwr_en and pwr_good) on one shared
event.

The stimulus is the same as before. Every run prints the same lines with the
same times and takes the same number of clk_core cycles, and a copy that also
printed every host access, every stream start and every power cut gave the
same output as the earlier testbench in all nine runs. Run in turn on the
same host at a load average of 11 to 12, fastest of three passes, all runs
took 45.7 s with the earlier testbench and 29.9 s with this one. Valgrind
counts 22.8 and 17.6 billion instructions for the long run. The sign-off
coverage check reads 97.3% of lines and 95.3% of branches, as before. The
bench check took 62 s in all, against 463 s before, because the testbench now
builds in about a minute.

The gate-level check of the sign-off command (gatesim) was not run with this
testbench. The nine runs were built by hand on the synthesized netlist of
the last full sign-off run, the same way that check builds them. From an
all-ones start and from random start 1, all 18 runs pass and print the same
lines as that check's runs with the earlier testbench. On the netlist the
runs take 4% less CPU time than before (457 s against 475 s for the 18
runs), since the netlist dominates there.

10.3 Checks seen to fail
------------------------

A clean run against a copy of the vectors with one expected word and the
SOFTSIG value altered failed on both, and a run with the vector folder
missing failed at once. A workload run against vectors that expect two
dropped frames failed on both OUT_DROPS reads. These runs were repeated with
the waits of section 10.2 and failed in the same way, and so did a clean run
with the SPECSIG value altered. An earlier RTL that read PERFSPEC as 0
failed the workload run.

10.4 Mutants
------------

The sign-off mutant check gives the figures below. It was run on the earlier
testbench, twice on this one before the waits of section 10.2 (the second
time with the stream hold of the clean run), and once after them, with the
same figures and the same survivors.

==================  ===============  ===============  ======
Draw                Earlier bench    This bench       Bar
==================  ===============  ===============  ======
all modules         22 of 30 (73%)   27 of 30 (90%)   85%
control logic       11 of 20 (55%)   14 of 20 (70%)   70%
==================  ===============  ===============  ======

The new cases catch these mutants: the path metric bit of state 26 and the
branch metric bit of label 0 (weak frames), the buffer's room compare and a
stuck bit of the read pointer synchronizer (full buffer), the switched scan
clamp (scan_in at all ones), the decoder queue pop while busy (queued frames),
the lock age of channel 2 (long preamble) and the engine-busy term of the
idle flag (power-down in the search slots).

The survivors are listed below with the reason no port-level test within
the run limits catches them.

=========================================  ==================================================
Survivor                                   Reason
=========================================  ==================================================
peak_unit, age written as 0 while the      equivalent at the ports: the age of a channel is
channel is not locked                      read only while it is locked, and every lock starts
                                           at age 0
sched_perf, lap SAME not aged to ONE, and  the lap logic is one copy for each position of the
lap ONE not aged to OLD                    stamp shift register, and every channel has the
                                           same revisit, so the other positions saturate
                                           PERFVISIT and hide the changed one. The hold of
                                           the clean run checks the saturation itself.
match_first_free, entry 55 always free,    reached only with 53 or more live contexts, and
and entry 52 given as 60                   every live context holds a pending-table entry or
                                           a window in flight, about 20 at most
viterbi_branch, word 3 not loaded on a     word 3 is loaded again from the memory capture on
read return                                the next pop, which holds the same word unless the
                                           combiner reads that memory in between. No case
                                           times such a read against a weak frame yet.
viterbi_output, payload_last reloaded      frame_len changes only when the decoder is idle,
every cycle                                so the reload writes the same value while a frame
                                           is output
peak_unit, finish_valid stuck at 1         not analysed within the time available
peak_unit, res_value cleared when a        shows only when a header result waits for the
result waits                               matcher or combiner. No scenario makes a result
                                           wait, and the model treats results that close
                                           together as timing dependent.
=========================================  ==================================================

10.5 Run on the 125 MHz stream
------------------------------

The testbench ``stream_125_tb`` (``make bench-125``) runs the clean
scenario on the stream of the 125 MHz grade (design specification, section
14.7), from the vectors in ``tests/cases/clk125``. It was written from the
design and interface specifications and drives clk_core at 8.0 ns and
clk_host at 20 ns. Round r lasts 79 clk_core cycles when r mod 8 is 0 and
78 otherwise, and the testbench checks that every 64 rounds take 5,000
cycles. It powers the block up, sets DETECT_THR and SOFT_SHIFT from the
plan and sets RUN, reads the output buffer every 100 clk_host cycles and
compares every word with the expected file in order. At the end it
compares the 13 status registers under the model's masks, requires
PERFSPEC in 1 to 240 and PERFVISIT in 1 to 5,000 cycles, and powers down
through the idle flag. Acknowledges must come within 4 clk_host cycles,
16 for status reads. It is built with Verilator like the unit testbenches,
with the RTL assertions on, and is not part of the sign-off bench check.

In every run the testbench also watches each engine's spectrum beats ahead
of the peak unit. It fails when two engines send a beat in the same cycle,
when a window's first beat comes less than 12 cycles after the last beat
of the window before (design specification, section 4.5), or when a
window has other than 32 beats. At the end it requires SEQERR to equal the
number of samples that it sent out of order and SPECSIG to equal the sum
of section 5.5 over the engines' own beats. The burst run (``+test=burst``,
tests/cases/clk125_burst) sends noise on every channel and three bursts of
one channel's samples, each aimed at the ring load of a search window, and
also requires BADCHAN and SYNC to stay at 0. CI runs the clean case, the
case of section 10.7, the burst case and the held window case of section
10.9 (``make ci-bench-125``). The result of the clean case is listed below.

In every run the testbench also keeps, from the samples it sends, the
sample index and value that each ring half word holds (design
specification, sections 3.2 and 3.3). For every ring word that an engine
is granted, it requires each half inside the window to hold the window's
own sample and never one of a later round, and compares the returned data
with the sample sent. A half whose index was skipped by extra channel 0
samples holds an older sample and is only counted. Every engine start must
also come at an age of 127 or less. In the clean case the 2,473 loads read
158,272 half words as sent, with start ages up to 109.

================  ======  ========  ======  =================================================
Run               Result  Cycles    CPU     Figures
================  ======  ========  ======  =================================================
clean at 125 MHz  pass    432,169   1.8 s   9 of 9 words, SPECSIG F199A66A, SOFTSIG 14A6B5A8,
                                            PERFSPEC 232, PERFVISIT 5,000
================  ======  ========  ======  =================================================

The build took 8 s on four threads and the whole target 10 s. PERFVISIT
reads one symbol, 5,000 cycles against 4,600 in the workload run at
115 MHz, and PERFSPEC reads 232 as there. The run failed, as it must,
against a copy of the vectors with one expected word changed (word 4 read
3028, expected 3038), against a copy with the SPECSIG value changed,
against a status file cut to 20 lines, and with the vector folder missing.
Gate-level runs, coverage and mutants were not run with this testbench.

10.6 RTL changes of release 1.3
-------------------------------

Three units changed for the 8.0 ns clock (runs/39): fft_cmul, ring_bank and
sched_table. On the changed RTL the unit testbenches of the engine, the ring
bank and the scheduler passed, the sign-off bench check passed all nine
runs with the workload run at 8.0 ns (PERFSPEC 232, PERFVISIT 4,600), and
the sign-off checks below passed. Equivalence of the netlist with this RTL
is judged by the complete sign-off run of the release and was not run
apart.

==================  ====================  =============================================
Check               Result                Note
==================  ====================  =============================================
coverage            pass                  97.3% of lines, 95.3% of branches, as before
mutants             pass                  27 of 30 and 14 of 20, the survivors of
                                          section 10.4, 618 s on four cores
bench               pass, 13 of 13 items  48 to 57 s on three cores
==================  ====================  =============================================

10.7 Repairs of release 1.3
---------------------------

Five faults of the RTL were mended after run 41 (design specification,
sections 4.1, 4.2, 4.5, 5.2, 10 and 11.2). The first three have tests that
fail on the RTL before the mend. The other two are crossings, which no
simulation shows. For them the crossing waivers of the sign-off
configuration name the synchronizers that each reset may reach and the
clk_core copies of DETECT_THR and SOFT_SHIFT, and the crossings check fails
the RTL before the mend on them. The tests are listed below.

============================  ==============================================  ==============================  ==========================
Fault                         Test                                            Before the mend                 After the mend
============================  ==============================================  ==============================  ==========================
Payload choice after an       window_sched_tb, idle payload slots: windows    no start in slots 29 to 39,     both start, in slots 29
idle payload slot             at age 63 at slots 28 and 32, ready at the      windows not started             and 33, at ages 65 and 64
                              next slot
Engine outputs after an       window_sched_tb: no beats of the two engines    73 errors, 57 overlaps in the   pass
early trigger                 overlap, search slots follow section 4.1, over  70 early triggers
                              70 early triggers (engine 0 busy at 33) and
                              one after a payload start
Window length under ring      fft_engine_tb: a window takes 203 cycles and    the bound fails at 202 (208     pass at 203
refusals                      one for each refused request                    cycles with 5 refusals)
Lock two windows early        peak_unit_tb, lock two windows early; model     no sync; 4 of 8 words, SYNC 1   sync at 1,536 with s0
                              self-test test_lock_two_windows_early; stream   of 2                            1,503; 8 of 8 words
                              case tests/cases/clk125_early_lock
rst_core_n into clk_host,     sign-off crossings with the narrowed waivers,   11 of 16 items                  16 of 16 items
configuration copies          on a scan database of each RTL
============================  ==============================================  ==============================  ==========================

The stream case runs with ``make bench-125
STREAM_125_ARGS=+cases=tests/cases/clk125_early_lock``. The case in the
noise-free model needs header 0x0B5020 (LEN 22, PAT 10) for frame 0, whose
header symbol 0 peaks at frame 1's phase in the windows at 832 and 896. A
lock that three earlier windows move forward is still lost, since the age
limit is a margin.

10.8 Repair of release 1.4
--------------------------

Refused ring requests delay a window's beats without limit, since a ring
written in every cycle refuses every request, so the 100-cycle start
spacing of release 1.3 could not keep the two engines' beats apart. In
release 1.4 a slot starts only while no engine is loading (design
specification, sections 4.1 and 4.5). The tests below fail on the RTL of
release 1.3 and pass on that of release 1.4.

============================  ==============================================  ==============================  ==========================
Fault                         Test                                            Before the mend                 After the mend
============================  ==============================================  ==============================  ==========================
Engine outputs under ring     stream case tests/cases/clk125_burst            6 errors: both engines' beats   pass, SPECSIG b10938b4 as
refusals                      (``+test=burst``): three bursts of one          in the same cycle for 36        summed, closest beats 39
                              channel's samples during a search load          cycles, beats 3 cycles apart,   cycles apart
                                                                              SPECSIG 2f25e887 against
                                                                              b10938b4
Engine outputs under ring     window_sched_tb, refused loads: slot 16 held    4 errors, slot 17 started       pass, closest beats 38
refusals                      120 cycles, slot 9 held 200                     while slot 16 loaded            cycles apart
============================  ==============================================  ==============================  ==========================

The scheduler's bench models each engine's output as a fixed delay from
its start, lengthened by the refused ring requests of its load. In the
section on refused loads it requires 12 cycles between the beats of two
windows, no start while a load runs, and the schedule of section 4.1 in
the symbol after. The bench of release 1.3 has no port for the engines'
loading flags, so its run before the mend used that scheduler with the
port added and left unused.

10.9 Repair of the held window
------------------------------

A payload window held for its slot waited without bound, behind the other
engine's load or behind its own engine, while the ring keeps a window only
until round s + 128. The first mend (de25c8d) released a held window once
its age reached 128. A slot decides its start one cycle before the engine
starts, so a window whose slot fired in the last cycle of round s + 127
still started at age 128. Since the second mend (d17823e) an entry expires
at age 127 whether it is held or not. It is then reported to the peak unit
as an erased window, and a slot whose held entry expires makes a new
choice. A search slot whose window has reached age 127 is skipped. Every
window therefore starts at age 127 at most, counted from n_cur in the cycle
of its engine start (design specification, sections 3.3, 4.1 and 4.2).

In every section the scheduler's bench requires each engine start, search
or payload, to come at an age of 127 or less. The age in the cycle before
the start, in which the slot decides it, must be 126 or less.

The held window past round s + 128 is tested in three forms. The third
holds slot 27's load for 201 to 203 and 273 to 275 cycles while slot 28
holds window F, which is 126 rounds old at round 46 of the symbol. Window
G, 40 rounds younger, waits behind it. The load then ends in the last
cycles of round s + 126 or s + 127 of F, and the bench requires one load
to end in the last cycle of each. When F is 126 rounds old at most in the
cycle in which the load ends, it must start in the next cycle on engine 0.
Otherwise it must be reported as erased exactly once, at age 127, and slot
28 must start G. In the late search case, slot 8's load is held for 140
cycles, and extra channel 0 samples bring round n_trig + 63 while slot 9
waits. The load ends 33 cycles before the trigger, and no search window may
start after slot 8.

The table gives the results of this bench with the scheduler before the
first mend (a1b2ceb), after it (de25c8d) and after the second mend
(d17823e). The stream case was not rerun on the first two, and its results
there are those recorded for the first mend.

==========================  ========================================  ==========================  ==========================  ==========================
Fault                       Test                                      a1b2ceb                     de25c8d                     d17823e
==========================  ========================================  ==========================  ==========================  ==========================
Held window past round      window_sched_tb, held window past round   11 errors: A started at     pass: A and D reported      pass: A and D reported
s + 128                     s + 128: slot 27's load held 120 cycles   age 130 and D at age 128,   erased at ages 129 and      erased at ages 129 and
                            while 19 rounds come one a cycle (window  neither reported erased,    128, B and E started at     127, B and E started at
                            A chosen at age 111), then 173 cycles so  B not started               ages 100 and 88 in slots    ages 100 and 88 in slots
                            that slot 29 waits for engine 1 (window                               28 and 29                   28 and 29
                            D chosen at 126)
Held window released at a   window_sched_tb, held window at a round   17 errors: F started at     13 errors: F started at     pass: F started at ages
round end                   end: slot 27's load held 201 to 203 and   ages 127, 127, 128 and      ages 127, 127 and 128       126 and 127 after holds
                            273 to 275 cycles, so that slot 28        128 after holds of 203 to   after holds of 203 to 274,  of 201 and 202, otherwise
                            decides on window F in the last cycles    275, never reported         G not given to slot 28,     reported erased once at
                            of round s + 126 or s + 127               erased, G not given to      F reported erased at age    age 127 and G started in
                                                                      slot 28                     128 after a hold of 275     slot 28
Search window at age 127    window_sched_tb, late search slot: slot   2 errors: slot 9 started    2 errors, as before the     pass: no search start
                            8's load held 140 cycles, round n_trig +  at age 127                  mend                        after slot 8
                            63 brought while slot 9 waits
Search window at age 127    window_sched_tb, early triggers: 70       23 errors: search windows   23 errors, as before the    pass
                            triggers brought early by extra channel   of channels 15 to 27        mend
                            0 samples                                 decided at age 127
Held window past round      stream case tests/cases/clk125_held       3 errors: the window of     pass: the window reported   pass: the window reported
s + 128                     (``+test=held``): header window of        channel 9 at 762 started    erased once and never       erased once and never
                            channel 9 at 762 held by slot 28 from     at age 131, loaded sample   started, WINDROP 1, start   started, WINDROP 1, start
                            age 109 behind slot 27's load, 137        893 in place of 765, never  ages up to 111              ages up to 111
                            samples of channel 19, then 21 extra      reported erased
                            channel 0 samples
==========================  ========================================  ==========================  ==========================  ==========================

On d17823e the scheduler's bench ran 753,343 cycles with no error, and
``make unit`` passed all eight unit testbenches in 2 min 15 s. On de25c8d
the bench gave 38 errors and on a1b2ceb 53. The bench prints the first 20
errors only, which on de25c8d all come from the early triggers, so the
lines of the third form below were taken from a run with that limit
lifted.

::

   ERROR cycle 710924: window F at age 127: 0 drops, 1 starts, expected 1 and 0
   ERROR cycle 710924: window G: 1 starts, 0 drops, expected a new choice of slot 28
   ERROR cycle 728175: engine 0 started window 135 of channel 23 at age 128
   ERROR cycle 738524: window F reported erased at age 128

A wider sweep of the third form, with holds of 190 to 290 cycles, passed on
d17823e. On de25c8d it started F at age 127 after holds of 203 to 273 and
at age 128 after 274, and reported F as erased at age 128 after holds of
275 to 290. The stream case was not rerun on de25c8d. The sign-off's
coverage and mutants checks passed on commit c6bcf04, which holds the
changed benches and d17823e's RTL, with the survivors of section 10.4.
Gate-level runs of the changed benches were not made.

11. Power checks on the final layout
====================================

Two project checks judge the power intent on the finished layout.
``make power-cycle`` simulates the netlist with four-state values through
three losses of VDD_SW, and ``make check-domains`` reads the routed database
for clamps and rows. Both take the database from ``CHECK_DB``, the netlist
from ``CHECK_NETLIST`` and write into ``CHECK_DIR``, which default to
build/flow/9_finish and build/checks. The netlist must be the one written
from that database.

11.1 Switched nets and state
----------------------------

The switched cells are taken from the database, not from a list. Every cell
carries the domain that the flow gave it, from the UPF element paths for the
cells that synthesis named and from their connections for the cells that
later stages added. scripts/power_cycle_nets.tcl reads the UPF again and
stops when a cell carries no domain or when a cell named by an RTL path
carries another domain than the UPF gives that path. The outputs of every
PD_SW cell, tie cells and macros included, are the switched nets. A netlist
that holds a literal constant, which no cell drives and the bench could not
force, stops the check.

While VDD_SW is off, the testbench forces every switched net to unknown,
writes unknown into every word and read register of the switched memories,
and changes the notifier of every switched flop and clock gate, which makes
the state behind each forced output unknown as well. When VDD_SW returns,
the nets are released, and every switched flop stays unknown until the
switched reset or a clock edge with known data gives it a value. The script
also lists the always-on flops, the clamps with the value each holds (0 for
AND, 1 for OR) and the output buffer pins. The counts on the layout of run
23 are given below.

==============================  ==========
Item                            Count
==============================  ==========
Switched nets                   96,081
Switched flops and clock gates  7,730
Switched memories               12
Clamps (61 AND, 1 OR)           62
Always-on flops                 354
Flops loaded at the start       8,080
==============================  ==========

11.2 Start from the RTL state
-----------------------------

The simulation must stay under 40,000 clk_core cycles, and no frame reaches
the output buffer that soon after a cold start, since the shortest frame is
26 symbols on air (119,600 cycles). The simulation therefore starts from the
state of the RTL a few hundred cycles before frame 0 of the clean vectors is
written. scripts/power_cycle_snapshot_tb.sv runs the RTL on Verilator (two
values) with the clean vectors from reset and power-up, and at stream cycle
183,700 writes the value of every flop of the netlist, by the RTL register
and bit in the flop's name, and every word and read register of the 13
memories. It then checks that the four words of frame 0 follow and equal the
model's (words 0 and 1 at 303 and 304 cycles after the state, words 2 and 3
at 422 and 446). The 40,000-cycle bound counts the clk_core cycles of the
netlist, the load edges included. The RTL run before them is two-state,
takes about 6 s and is not counted.

Three properties of the synthesized names are used. A flop with an
asynchronous set holds the inverse of its RTL bit, because synthesis builds
it from the kit's reset flop between two inverters. A single index counts
the bits of the whole register, so an unpacked array such as the engine tags
is read as a left-to-right stream with element 0 at the top. A state
register that synthesis re-encodes one-hot (the matcher's and the register
port's) keeps its name with seven flops for three RTL bits, and flop k is set
in state k.

The netlist testbench forces the data net of every flop to its value for
four clock edges of both clocks, with scan_en set so that every clock gate is
open and with test_mode at 0, since leaving test mode switches the reset
bypass muxes and their glitch in a zero-delay netlist resets the power
controller. It then checks that every flop holds its value, writes the
memories, clears scan_en and starts both clocks at the phase of the RTL run.
Frame 0 then reaches the output buffer at the same cycle as in the RTL run,
with the model's words.

11.3 Sequence
-------------

The steps of the run are listed below. Stream cycles count from the first
sample of the stream in each step.

====  ==================================  ================================================
Step  Stimulus                            Checked
====  ==================================  ================================================
1     state of the clean vectors at       every flop holds its value
      stream cycle 183,700
2     pwr_good lost right after frame 0   words 0 to 2 equal the model's, and after
      word 2 is written (3 of 4 words)    power-up the power-loss flag is set, OUT_LEVEL
                                          is 0, OUT_DATA holds no word and OUT_DROPS is 0
3     power_cycle vectors from round 0    the 13 status registers at stream cycle 8,100
4     pwr_good lost at stream cycle       power-loss flag after power-up
      9,260, in the search window of
      channel 0 at n = 128
5     power_cycle vectors from round 0    the 13 status registers at stream cycle 8,100
6     RUN and ON cleared                  the controller reaches OFF
====  ==================================  ================================================

A loss holds pwr_good low for 1 us. The controller closes the clamps at once
and powers up again by itself when pwr_good returns. The stream that VDD_SW
missed stops when it returns, so the next stream starts on a reset datapath.
``SNAPSHOT_CYCLE`` moves the state point and ``CUT_WORDS`` the number of
frame 0 words written before the first loss.

11.4 What is compared
---------------------

From the load to the end of the run, at every falling edge of either clock,
the checks below hold.

* An always-on flop that has held a known value never turns unknown.
* reg_ack, reg_irq, pwr_en and scan_out are known, and so is reg_rdata
  while reg_ack is set.
* While VDD_SW is off, every clamp output holds its value.

At every clock edge of each output buffer port, the memory enable must be
known, and when it is set, so must the read and write enables and the
address, data and mask that they use. One nanosecond after each loss, every
clamp input must be unknown, which shows that the forcing reached it.

After each power-up the testbench streams the power_cycle vectors (two stray
chirps of random value, offset and level on every channel, no frame) and
reads the status registers 0x010 to 0x01C once the 28 search windows of the
trigger at n = 64 are done and before the next trigger. They must equal the
model's values under the model's masks. SPECSIG sums every bin of the 28
spectra, and SOFTSIG every soft result. A payload window needs about 49,000
cycles after a power-up (sync after 4 symbols, header, then the first
payload symbol), so in this run SOFTSIG after a power-up is compared with
the model's 0, and soft bits are compared only through the decoded words of
frame 0 before the first loss.

The power_cycle vectors are written by ``python3
scripts/power_cycle_cases.py``, which builds the scenario and writes its
files with the reference model's own generator functions (model/make_cases.py)
and refuses to write when the model reports a timing-dependent decision. The
run also needs the clean vectors of ``make cases``.

11.5 Clamps and rows
--------------------

scripts/check_domains.tcl reads the UPF once more in an interpreter of its
own that knows only the UPF commands, so an unknown command or option stops
the check. It then checks the routed database as follows.

* Every cell carries a domain, and every cell named by an RTL path carries
  the UPF's.
* Every load of a switched net is a switched cell, an antenna diode or the
  data input of a clamp, and no switched net reaches an output pin.
* Every clamp is an always-on AND or OR with exactly one switched input.
* Every element of every isolation strategy has its clamps. The clamp of an
  element is the one whose RTL wrapper carries the element's port name and
  whose switched source lies in the element's instance. Its cell must belong
  to the strategy's kit cell (sg13g2_and2 for clamp value 0, sg13g2_or2 for
  1), and the first isolation signal behind its enable must be the
  strategy's own. The eight clamps on the tails of the switched scan chains,
  which scan insertion adds, are named by no strategy and must hold 0.
* Every always-on logic cell lies in the PD_AON fence and group, and no
  switched cell overlaps it. The output buffer macro stands south of the
  fence and is only listed.
* Every power pin is on its domain's supply, and every cell in rows has its
  power pin on a Metal1 rail of that supply, which places every always-on
  cell on VDD_AON rows.
* Every antenna diode is judged by its row and its net. A diode holds a
  junction to its row's well, which conducts when the net rises a diode drop
  above the row's supply. A diode on a row of its net's own supply is
  counted. A switched net on a VDD_AON row is listed with its row and
  passes, since VDD_SW never rises above VDD_AON. A net that stays driven
  while VDD_SW is off (from an always-on cell or an input pin) on a VDD_SW
  row fails, because it feeds the unpowered rail through the diode and loads
  its driver.

The sense of each clamp enable is not traced through the gates. The
power-cycle simulation shows it, since every clamp must hold its value while
VDD_SW is off.

11.6 Checks seen to fail
------------------------

``make power-cycle-fault`` copies the netlist into the check folder with the
clamp ``u_aon_clamps.u_iso_fifo_wr_valid.u_iso`` (``FAULT_CLAMP``) replaced
by a buffer, runs the same simulation, and passes only when that run fails.
On the layout of run 23 it failed at the first loss with these lines.

.. code-block:: text

   FAIL always-on flop u_out_fifo.stage_valid[0]$_DFF_PN0_ unknown at 3777.908 ns
   FAIL clamp u_aon_clamps.u_iso_fifo_wr_valid.u_iso output x while VDD_SW is off, expected 0 at 3777.908 ns
   FAIL always-on flop u_out_fifo.stage_valid[1]$_DFF_PN0_ unknown at 3786.604 ns

``make check-domains-fault`` writes a copy of the database with the idle
clamp changed to sg13g2_and2_1, the loads of the status_ack clamp moved onto
its switched input, and the flop u_pwr_ctrl.pwr_en_q moved onto a VDD_SW row
below the fence, and passes only when the check reports all three.

.. code-block:: text

   FAIL  crossings_clamped      62 switched nets end on a clamp, 1 reach always-on logic or a pin without one
         sw_status_ack: u_host_bridge.status_ack$_DFFE_PN0P_ drives u_host_regs.u_ack_sync.meta$_DFF_PN0_/D
   FAIL  clamp_polarity         1 of 62 clamps differ from their strategy's value, cell or signal
         u_aon_clamps.u_iso_idle.u_iso is sg13g2_and2_1, iso_host_high clamps to 1 with sg13g2_or2_1
   FAIL  aon_in_fence           1 of 2410 always-on cells lie outside the fence
   FAIL  cells_on_rails         1 cells have a power pin off their domain's rails
         u_pwr_ctrl.pwr_en_q$_DFF_PN0_ (PD_AON, MX) at (2171.04 1882.44) on no VDD_AON rail

``make check-abstract-fault`` runs the abstract check of ``make views`` on
the raw abstract that OpenROAD writes, which has bounding-box obstructions
over the notch, no OVERLAP outline and no antenna values, and passes only
when the check reports all three.

A missing database, netlist, state file or vector file, a Tcl error, a build
warning of the simulator or a run without its PASS line fails each check.
The fault targets are not part of ``make checks``.

11.7 Results
------------

Both checks were run on the finished database and netlist of run 26, the
layout of the sign-off run 27, by ``make signoff``, and again on the clean
rebuild of run 28, the same layout, with the same results (the power-cycle
check took 1,883 s there, beside the sign-off command). ``make
signoff-eco1``, a target of release 1.1's commit, ran all four checks of ``make checks`` on the database and
netlist of ECO 1 (run 29, release 1.1) with the same results: scan shift
through the 10 chains (2,124 shifts), no unknown control output after reset
(548 clk_host cycles), check-domains 16 of 16, and the power cycles as
below (1,141 s). The power-cycle fault
target was run on the layout of run 23, the domain and abstract fault
targets on the layout and views of run 26, and check-domains failed on the
diodes of run 24 as described below. On release 1.2's build of run 34,
check-domains passed 16 of 16 (27 s); the other three checks did not run
there, since its sign-off failed first. On run 37 (release 1.2), ``make
-k checks`` ran all four checks on the final database and netlist beside
the sign-off command and passed: scan shift through the 10 chains (2,124
shifts, 59 s), no unknown control output after reset (548 clk_host
cycles), check-domains 16 of 16 (30 s) and the power cycles (18,692
clk_core cycles, 311 s). The results are listed below.

====================  ======  ===================================================
Check                 Result  Figures
====================  ======  ===================================================
power-cycle           pass    18,692 clk_core cycles of netlist after 183,700
                              stream cycles of RTL, 3 off periods, no unknown
                              sample, SPECSIG 927F8352 and SOFTSIG 0 after both
                              power-ups as the model; 477 s
power-cycle-fault     pass    the netlist without the clamp failed (run 23)
check-domains         pass    16 of 16 checks
check-domains-fault   pass    all three faults reported (run 26)
check-abstract-fault  pass    all three faults reported on the raw abstract
                              of run 26
====================  ======  ===================================================

The checks of check-domains give these counts. 62 switched nets end on a
clamp. The 8 UPF elements have 54 clamps (16 for u_viterbi/wr_data, 32 for
u_host_bridge/status_data and 1 for each of the others), and the 8 scan tail
clamps lie outside the strategies. 61 clamps hold 0 and 1 holds 1. The 2,436
always-on logic cells lie in the fence, and all 5,498 always-on cells in
rows (fill and decap included) and all 268,437 switched cells have their
power pin on their own rails. 67 diodes sit on rows of their own net's
supply. Four diodes of one switched net (net31386, from wire31387) sit on
VDD_AON rows in the fence and are reverse biased while VDD_SW is off, so
they are listed and pass. On the layout of ECO 1 the counts are the same
but for the ECO's cells: 2,437 always-on logic cells (the hold pad joins
them), 5,499 always-on and 268,435 switched cells on their own rails, and
84 diodes on rows of their own net's supply, the 17 diodes of the ECO among
them (nine on VDD_AON rows for nets of the output buffer's SRAM, eight on
VDD_SW rows for switched nets).

On the layout of run 24 the diode check failed on 16 diodes that held nets
of u_host_regs (cfg_run twice, cfg_detect_thr[10] and one decoded enable),
of u_out_fifo (rd_ptr[3] and stage[7] three times) and of four repeater nets
that always-on cells drive (eight diodes). They stood between y = 1,353 and
1,905 um, south of the fence, beside the gates that the antenna repair
protected. The diodes stage of the flow (runs/26_diodes.rst) has since
re-driven the three nets with switched loads from VDD_SW and moved the other
nine diodes into the fence.
