.. ==========================================================================
.. 41_release13_build.rst : release builds of the 125 MHz grade
.. ==========================================================================

Run 41: release builds of the 125 MHz grade
===========================================

1. Runs
-------

Two clean clones, each of one commit, were built side by side with
``make gds``, each with an empty build folder and with the locked copies
linked beside the clone, so that a sign-off of either can judge the lock:

* 41a: commit 7819bdb, the newest commit of the previous stop (balanced
  clock stage of runs/38, early SRAM clocks, RTL of runs/39, crossings
  bounded to 7.0 ns). The repair rounds aim at +0.15 ns of setup.
* 41b: commit c53d8ea, which differs from 7819bdb only in
  flow/eco_settings.tcl: the repair rounds aim at +0.25 ns of setup, since
  run 40 lost 0.17 ns between its last extracted round (+0.15 ns) and the
  diodes stage's check (-0.023 ns).

Both started at 11:50, on a machine whose cores read 2.0 GHz, beside each
other. The stages took two to three times as long as in run 40 (routing
8,350 s against 2,727 s). The two builds gave byte-equal netlists up to
routing (7_cts.v and 8_route.v), as they must with the same inputs and
thread counts. Both builds finished their repair rounds at about 17:30.
41a was stopped as its diodes stage started (section 4). 41b ran to its
GDS at 20:53 and its sign-off ended in SIGNOFF FAIL on a fault of the
configuration, not of the layout: the power check's workload named no run
of the bench (section 6). The fault was fixed at commit 5b551b4, which
changes no input of the flow.

* 41c: commit fad1613, a clean clone with an empty build folder and the
  locked copies beside it, started at 21:10 as the release build of the
  fixed configuration. Its flow inputs equal those of c53d8ea, so it is
  expected to build 41b's layout again. Its routing took 7,383 s and its
  netlists equal 41b's through routing (1_synth.v, 7_cts.v and
  8_route.v, byte for byte). Its first repair round was running when
  the build folder was lost with the machine it ran on. 41c was not
  started again, because five faults of the RTL were mended before the
  next build, and release 1.3 is built anew from the mended RTL in run 42.

==================  =========  =========  ===================================================
Stage               41a (s)    41b (s)    Result (41a; 41b equal up to routing)
==================  =========  =========  ===================================================
scan stitching      115        95
clock stage         1,478      1,456      setup +0.150 ns, fast hold +0.030 ns (placement parasitics)
shift session       87         120        setup -0.070 ns (one path class, below)
routing             8,350      8,336      global route setup +0.036 ns, fast hold -0.004 ns
repair rounds       9,522      9,601      two rounds each (section 3)
==================  =========  =========  ===================================================

2. Clock stage
--------------

On placement parasitics, the switched clk_core registers (7,852) reach a
mean of 2.804 ns at the slow corner and spread over 447 ps (fast corner
1.287 ns and 235 ps, typical 1.850 ns and 304 ps). Run 40's placement gave
2.961 ns and 463 ps with the same clock stage. The spread is over the 300
ps aim. By head gate, the group means lie between 2.686 and 2.929 ns; the
spread is set by single leaves:

* 59 registers arrive after 2.95 ns, most of them u_ring_bank's read data
  registers behind the switched gate alone (12 buffer levels) and
  g_engine[0]'s busy flag (3.054 ns, the latest).
* 4 registers arrive before 2.61 ns, g_engine[0]'s spec_bin1 bits behind
  register gate cell_794 (2.608 ns, the earliest), whose other 66
  registers arrive from 2.68 ns.
* The balance reported 2,152 late leaves or feeders with no earlier tap
  within reach (1,979 leaves, 65 feeders, each round counted), most of them
  leaves of the decoder's tree, 0.07 to 0.14 ns late.

The stage removed 36 clock cells left without load and ended with none.
Four SRAMs took their clock from an early tap (macro_leads.rpt). The worst
register clock pin reads 119.1 ps at the typical corner. The SRAM clock pin
of u_ring_bank.u_ram_3, 363 um from its lead buffer, reads 242 ps at the
typical corner and u_ring_bank.u_ram_0's, on a leaf, 152 ps; neither is
repeated, since the stage holds only register and register-gate clock pins
to the 150 ps limit.

The shift session read -0.070 ns, on the 7.0 ns crossing bound from
rst_core_n to g_engine[0]'s unit gate (and -0.065 ns to the decoder's):
the reset reaches the gate's enable through a sg13g2_nand3_1 that drives
0.182 pF to the gate, with a 2.46 ns slew at its GATE pin and 1.86 ns of
delay. The session's resizer left it (RSZ-0062). The first repair round's
test-mode session read shift at +0.11 ns on the routed layout.

3. Repair rounds
----------------

Each round extracts the database that the round before wrote and repairs
shift in a session of its own, then the functional mode. The table gives
the worst slack at the slow corner (setup) and the fast corner (hold) as
each session read it. "Before" is on the round's extraction; "after" is
the resizer's reading with placement estimates on the changed nets.

=========================  ===============  ===============
Reading                    41a (+0.15 aim)  41b (+0.25 aim)
=========================  ===============  ===============
Round 1 shift, before      +0.11            +0.11
Round 1 shift, after       +0.16            +0.23
Round 1 func, before       -1.65 / -0.05    -1.65 / -0.05
Round 1 func, after        +0.16 / +0.05    -0.67 / +0.05
Round 1 cells changed      222              230
Round 2 shift, before      +0.25            +0.35
Round 2 func, before       +0.16 / -0.11    +0.22 / -0.13
Round 2 func, after        +0.16 / +0.05    +0.23 / +0.05
Round 2 cells changed      50               52
=========================  ===============  ===============

The round-1 functional miss of -1.65 ns ends at
u_out_fifo.commit_ptr[3] and was repaired by resizing 11 (41a) or 15
(41b) cells and 3 buffers. In 41b the resizer's own reading after round 1
was -0.67 ns, after legalization moved one decoder register 290 um; round
2's extraction of the routed result read +0.22 ns, so that reading was
the estimate's and not the layout's. Round 1 of 41a needed three antenna
repairs and routings, which made it the slower of the two.

With the higher aim, 41b enters its last round 0.06 ns better than 41a
(+0.22 against +0.16 ns) and leaves it at +0.23 ns, 0.13 ns above the goal,
against 0.06 ns for 41a. Run 40 lost 0.17 ns after its last round, so
41a would reach the diodes stage's check at about -0.01 ns and 41b at
about +0.06 ns if the loss repeats. That is an estimate from one run; the
clock stage of these builds differs from run 40's.

4. Leaves stage
---------------

Both builds took up their leaves stage again when a new session started at
17:53, since the stage had not finished; the stage's extraction of the
repaired database ran again (36 and 37 s). The stage took 3,761 s (41a)
and 3,738 s (41b) with the two builds side by side, against 1,226 s in run
40. It made the same edits in both builds:

.. code-block:: text

   Capacitance: u_viterbi.u_output.frame_done$_DFF_PN0_/Q, sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2
   Far clock gates: 13 nets, 13 leaf buffers
   Slow clock pins: 2 nets, 0 leaf buffers
   Clock cells without load removed: 0
   Nets routed again: 32
   Detailed route violations left: 0
   Worst register clock-pin slew at the typical corner after the stage: 120.7 ps

The two slow pins are register gates' clock pins (g_engine[0]'s cell_796
at 156.0 ps and g_engine[1]'s u_load.cell_390 at 174.5 ps in 41a and
172.3 ps in 41b, typical corner, before the stage's edits). Both are also
far gates, which the far-gate rule moves to a repeater of their own
first, so the slow-pin rule found them on another net and added none, and the stage's own extraction
after its edits holds every register clock pin under 150 ps (120.7 ps).
After the stage, with placement estimates on the changed nets, func setup
reads +0.133 ns in 41a and +0.196 ns in 41b; fast hold reads -0.035 ns in
both (18 endpoints), which the diodes stage pads.

Build 41a was stopped at 19:00, as its diodes stage started, so that 41b,
whose repair rounds aim higher and whose flow the newest commit carries,
had the machine to itself. 41a has no diodes or finish stage.

Before the leaves stage finished, the sign-off's clock check alone
(``signoff run signoff/haugesund_demod-125.toml --only clocks`` in a
scratch clone of c53d8ea, with 41b's repaired database standing as the
final one) passed 32 of 32 items in 541 s. It judges the clock-pin slew
at 8,206 register clock pins and none of the 18 SRAM clock pins (its tree
item counts 8,224 clock pins): worst 120.7 ps at the typical corner. Its
own extraction read func setup +0.223 ns at the slow corner
(u_combiner.capture_0[14] from u_combiner.u_ram_0, the SRAM without an
early tap) and hold +0.047 ns at the fast corner, so the repair rounds'
last reading of +0.23 ns held on sign-off's extraction of the repaired
database. The project's probe of the same database read the SRAM clock
pins at the typical corner: g_engine[0]'s u_bank_b B_CLK 155.9 ps and
u_viterbi.u_ram A_CLK 151.7 ps are over 150 ps, the others 149 ps or
less (u_ring_bank.u_ram_3 no longer among the worst 30).

5. Diodes and finish stages of 41b
----------------------------------

The diodes stage took 6,811 s (first session 4,455 s, the pads 1,783 s).
Its first session moved the diodes of 7 always-on nets off the VDD_SW rows
(6 re-drive buffers, 3 diodes moved into the fence), put 17 diodes beside
SRAM inputs and 25 beside cell inputs whose estimated ratio of the
stricter antenna deck was 180 or more (worst after: 178.9, at
g_engine[0]'s u_bank_b B_DIN[18]), and routed 51 nets again with no
violation. Each mode was then read on the extraction of the result, and 3
hold endpoints under 0.040 ns were padded:

=================================  ==========  ==========  ==========  ==========
Extraction and mode                Setup slow  Setup fast  Hold fast   Hold slow
=================================  ==========  ==========  ==========  ==========
first session, func and sw_off     +0.2227     +3.7751     -0.0002     +0.1003
first session, shift and capture   +0.2588     +4.3370     -0.0001     +0.1003
after the pads, func and sw_off    +0.2227     +3.7755     +0.0422     +0.1080
after the pads, shift and capture  +0.2579     +4.3367     +0.0422     +0.1080
=================================  ==========  ==========  ==========  ==========

The check passed: setup +0.223 ns against the stage's 0.100 ns target,
hold +0.042 ns fast and +0.108 ns slow against 0.030 ns. So 41b lost no
setup after its last repair round (+0.23 ns on the resizer's reading,
+0.223 ns on sign-off's extraction of the repaired database in section 4,
+0.223 ns at the diodes check), where run 40 lost 0.17 ns. The finish
stage (133 s) then read the same figures on its own extraction, and the
GDS and layout picture followed (20 s and 19 s).

6. Sign-off of 41b
------------------

``signoff run signoff/haugesund_demod-125.toml --record --out
build/signoff/full`` ran in 41b's clone (commit c53d8ea, locked copies
beside it) from 20:53. The lock passed (2 of 2 items), and so did design,
size, structure, bench (13 of 13), antenna, equivalence, placement,
crossings, coverage, parasitics, electrical (37 of 37), grid, slack (81 of
81), corners and LVS (14 of 14). Power and IR drop stopped with ERROR:

.. code-block:: text

   ERROR power        0 of 1 items passed, 161 s
           error run: power.workload is plusargs, or one of the bench's runs: test=clean,
           test=long, test=workload,period_ns=8.0, test=rst_core, ...

The configuration gave the workload as ``test=workload +period_ns=8.0``,
a run's name followed by plusargs, while the bench's run of the workload
is named ``test=workload,period_ns=8.0``, since its plusargs carry the
period. No earlier run of the 125 MHz configuration had reached the power
check. Commit 5b551b4 names the run. ``signoff run --only power,ir,goals``
with the fixed configuration on 41b's build, in a scratch clone, then
passed power (4 of 4 items, 592 s) and IR drop (3 of 3, 1,077 s):
36.505 mW at the workload, against the goal of 38.0 mW. Its goals check
failed only on the figures that the checks left out of that run produce.
41b itself therefore ends in SIGNOFF FAIL and is not a release. The rest
of its sign-off run passed, DRC with the kit's main and extra rules
included (3 of 3 items, 6,909 s), and its goals check passed every goal
but power, which that run could not measure:

.. code-block:: text

   PASS  clocks       32 of 32 items passed, 737 s
   PASS  sdc          43 of 43 items passed, 822 s
   PASS  gatesim      18 of 18 items passed, 838 s
   PASS  mutants      2 of 2 items passed, 1314 s
   PASS  lvs          14 of 14 items passed, 1840 s
   PASS  drc          3 of 3 items passed, 6909 s
   ERROR goals        6 of 7 items passed, 0 s
   figures: ... synth_cells=72880 cell_area_um2=1.278e+06 wire_length_um=4.2988e+06
            period_ns=8 setup_slack_ns=0.2227 hold_slack_ns=0.032034 ...
   SIGNOFF FAIL haugesund_demod-125 (not signed off): 26 passed; failed: power, ir, goals

Worst slack by mode at the slow (setup) and fast (hold) corners, from the
run's timing reports:

==========  ============  ===============  ===========  ===========  ==============
Mode        Setup, slow   Recovery, slow   Hold, fast   Hold, slow   Removal, fast
==========  ============  ===============  ===========  ===========  ==============
func        +0.2227       +2.7707          +0.0422      +0.1080      +0.2250
sw_off      +0.2227       +2.7707          +0.0422      +0.1080      +0.2250
shift       +0.4478       +0.3647          +0.0422      +0.1080      not timed
capture     +0.4478       +0.3647          +0.0422      +0.1080      +0.0320
==========  ============  ===============  ===========  ===========  ==============

The hold figure of the run, +0.032 ns against the goal of +0.030 ns, is
the removal of rst_core_n at u_core_clocks.u_sw_rst.released in capture
at the fast corner: the reset reaches the register's reset pin
through the bypass with a zero input delay. The diodes stage pads hold
endpoints, not removal, so this margin of 2 ps is the flow's as routed.
Hold of the data paths is +0.042 ns. The sign-off's record check wrote
41b's figures into runs/signoff.csv of its own clone only; they are not
in the committed file, since 41b is not a release.

The project's checks on 41b's final netlist and database, beside the
sign-off run, all passed:

.. code-block:: text

   check-floorplan: 10 checks, 0 failed
   PASS supply pins match signoff/haugesund_demod.base.toml
   PASS scan shift: 10 chains, 2156 shifts
   PASS no unknown control output after reset, 548 clk_host cycles
   check-domains: checks: 16, failures: 0
   PASS power cycles: 18692 clk_core cycles, no unknown at always-on flops, buffer or pins, frame 0 words and status after each power-up as the model

The scan shift takes 32 shifts more than release 1.2's 2,124, since the
longest switched chain holds 982 registers of the 7,852 (release 1.2:
7,726).

7. Power of 41b
---------------

By group and by unit, from scripts/power_tables.py on the scratch power
run and scripts/clock_tree_tables.tcl on 41b's final database (every sum
within 0.0005 mW of the report's figures), against release 1.2 (run 37):

========================================  ===============  ===============
Group or unit (mW)                        Run 37 (1.2)     41b (1.3)
========================================  ===============  ===============
total at the workload                     32.018           36.505
  clock network                           8.283            10.392
  registers                               11.408           12.949
  combinational                           3.672            3.683
  macros                                  8.655            9.482
  leakage (in the groups above)           0.104            0.104
g_engine[0]                               9.693            10.938
g_engine[1]                               9.373            10.757
switched branch (u_sw_gate)               3.806            4.873
u_ring_bank                               1.905            2.155
u_peak_unit                               1.673            1.819
u_window_sched                            1.448            1.577
top level (repair, hold, fill, decap)     1.132            1.056
u_frag_matcher                            0.673            0.732
clk_core root and always-on tree          0.662            0.845
u_out_fifo                                0.557            0.597
u_combiner                                0.482            0.523
clk_host tree                             0.196            0.201
u_host_regs                               0.183            0.183
u_viterbi                                 0.107            0.118
u_host_bridge                             0.026            0.028
other always-on units                     0.100            0.103
========================================  ===============  ===============

Release 1.2's 32.018 mW scaled by the clock ratio (8.695 / 8.0) is 34.80
mW; 41b reads 1.70 mW (4.9%) more. The clock network takes 1.39 mW of it
over the scaled 9.00 mW: the switched tree has 1,419 cells against 1,194
(225 more, whose kinds were not broken down against run 37), and 2,635
clock cells in all against 2,300. The registers take 0.55 mW over
the scaled 12.40 mW, with 126 registers more (8,206 against 8,080, from
the RTL changes of runs/39). The macros scale with the clock
(8.655 to 9.408 mW scaled, 9.482 read). The activity comes from the same
workload run at 8.0 ns, so every toggle rate per second is 8.7% higher.
The branch tables are kept in the build folder and not repeated here.

8. Clock aims of 41b
--------------------

On the extracted final layout (finish stage's clock report, repeated by
``make clock-report`` and summed by head gate by ``make clock-arrivals``),
the switched clk_core registers reach a mean insertion delay of 2.688 ns
at the slow corner, under the 3.0 ns aim, and spread over 498 ps, over
the 300 ps aim. At the fast corner the mean is 1.129 ns and the spread
214 ps. 7,419 of the 7,852 registers (94.5%) lie within 150 ps of the
slow mean and 6,327 (80.6%) within 100 ps.

The same figures on the repaired database before the leaves stage (its
own extraction, ``scripts/clock_arrivals.tcl`` with that SPEF beside it)
and on the leaves stage's result show where the spread comes from:

===============================  ==============  ==============  ==============
Figure, slow corner              Repaired (eco)  After leaves    Finished
===============================  ==============  ==============  ==============
mean (ns)                        2.687           2.692           2.688
spread (ps)                      493             497             498
earliest register (ns)           2.477           2.475           2.472
latest register (ns)             2.970           2.972           2.970
===============================  ==============  ==============  ==============

* Both ends are there before the leaves stage. The earliest registers are
  g_engine[0]'s group behind register gate cell_794 (70 registers, mean
  2.50 ns, from 2.477 ns). At the clock stage the same group's spec_bin1
  registers were the earliest too, while its other registers arrived from
  2.68 ns (section 2), so the group came about 0.18 ns earlier through
  routing and repair; the cause was not traced.
* The latest registers are 8 trellis registers of the decoder's state 19
  on one leaf, clkbuf_leaf_59 of the trellis tree (2.94 to 2.97 ns). The
  trellis's 832 registers behind its unit gate alone, with no register
  gate, span 2.578 to 2.970 ns (392 ps). The clock stage's balance
  reported clkbuf_leaf_59 late by 0.148 to 0.201 ns with no earlier tap
  within reach in each of its 6 rounds, and 671 such reports name leaves
  of the trellis tree (section 2).
* The leaves stage's 13 far-gate repeaters moved their groups by +0.15 to
  +0.19 ns each, for example g_engine[1]'s cell_804 from 2.701 to 2.890
  ns, u_window_sched's u_table.cell_2475 from 2.725 to 2.886 ns and
  g_engine[0]'s cell_798 from 2.492 to 2.678 ns. The early groups among
  them came nearer the mean and the on-time ones became late; the spread
  moved by 4 ps. 11 of the 13 repeaters sit on the balance's feed nets
  (clock_feed_net_*), on gates that the balance had raised to an earlier
  tap through a feed buffer placed beside that tap, and so counted one
  buffer where the layout has two: the case of design review row F4.
* u_frag_matcher's cell_1769 (86 registers, 2.889 ns), untraced at 3.22
  ns in run 37, now sits 200 ps after the mean, unchanged by the leaves
  stage.

So the spread aim stays missed for two causes inside the clock stage, the
trellis tree's late leaves and one early engine group, and the leaves
stage's repeaters would move it only once both are closed. Moving each
feed buffer beside its gate in the leaves stage, in place of a second
buffer, was written and its trial stopped, since it leaves both ends where
they are; it is not in the flow.

The early SRAM clocks on the finished layout (``make macro-leads``, slow
corner): u_ring_bank.u_ram_3 leads its capture registers by 0.435 ns, u_ram_2
by 0.357 ns, u_combiner.u_ram_1 by 0.262 ns and u_ring_bank.u_ram_1 by
0.063 ns (fast corner 0.180, 0.154, 0.106 and 0.018 ns); their reads keep
0.822, 0.343, 0.533 and 0.458 ns of setup slack. The worst register clock
pin reads 120.7 ps at the typical corner (sign-off's clock check). No
clock cell is without load (``Clock cells without load: 0`` in the tree
tables).

The hand-off views were built from 41b's final database as a trial, with
``make handoff RUN="run 41b"`` at commit 74631ae into a scratch folder:
every view was written, the abstract check passed and the sw_off models
carry no arc at smp_*, but the manifest step stopped on the capture mode's
two constraint files, which it did not list. Commit f1b5fc7 lists them,
and the same step then wrote the manifest with all 22 files. Commit
fad1613, the release build's, has the manifest without them, so the
release's hand-off folder is to be built at a later commit on 41c's build
folder. The trial folder is not a hand-off, since 41b is not signed off.

9. Figures against release 1.2
-------------------------------

41b against run 37, each from the sign-off run of its build (41b's power
and IR drop from the scratch run of section 6 with the fixed
configuration), the clock figures from the clock report of the finished
layout:

======================================  ==================  ==================
Figure                                  Run 37 (1.2)        41b (1.3 build)
======================================  ==================  ==================
clk_core period (ns)                    8.695               8.0
Power at the workload (mW)              32.018              36.505
  clock network                         8.283               10.392
  registers                             11.408              12.949
  combinational                         3.672               3.683
  macros                                8.655               9.482
  leakage                               0.104               0.104
Setup, slow, func and sw_off (ns)       +0.178              +0.223
Setup or recovery, slow, shift (ns)     +0.234              +0.365
Setup or recovery, slow, capture (ns)   not timed           +0.365
Hold, fast, every mode (ns)             +0.043              +0.042
Removal, fast, capture (ns)             not timed           +0.032
Hold, slow, every mode (ns)             +0.097              +0.108
Switched clk_core mean, slow (ns)       2.779               2.688
Switched clk_core spread, slow (ps)     751                 498
Switched clk_core mean, spread, fast    1.154 ns, 268 ps    1.129 ns, 214 ps
Clock-pin slew, typical, worst (ps)     124                 117
Port-register skew (ps)                 191                 125
IR drop VDD_SW / AON / VSS (%)          0.47 / 0.09 / 0.38  0.44 / 0.11 / 0.42
Synthesized cells                       73,672              72,880
Registers                               8,080               8,206
Clock cells                             2,300               2,635
Cell area (um2)                         1,279,914           1,278,043
Wire length (um)                        4,290,971           4,298,776
Die area (um2)                          6,317,539           6,317,539
DRC markers, main and extra rules       0                   0
Stricter antenna probe markers          0                   0
======================================  ==================  ==================

The worst setup path of 41b ends at u_combiner.capture_0[14], the read
of the soft-bit SRAM u_combiner.u_ram_0, which found no early clock
(runs/39). Run 37's shift figure is the one its record gives for shift.

10. Not checked
---------------

41b is not signed off (section 6). The stricter antenna probe found no
marker on its GDS. The release build 41c
had reached the clock stage; no figure of it is given here. The SRAM
clock pins of g_engine[0]'s u_bank_b (B_CLK 155.9 ps) and u_viterbi.u_ram
(A_CLK 151.7 ps) read over 150 ps at the typical corner on the repaired
database and were not read again after the leaves stage; sign-off does
not judge SRAM clock pins. Equivalence of 41b passed with 62 of its
28,536 compare points resting on 20,000 random cycles rather than a proof
(the multiply's k1_high bits of g_engine[0]), as the check notes.
