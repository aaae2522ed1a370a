.. ==========================================================================
.. 43_release14_mend.rst : release 1.4 built with the mended window start
.. ==========================================================================

Run 43: release 1.4 with the mended window start
================================================

1. Run
------

Commit fbdd0e4 mends the start of a window: a slot starts only while its
engine is idle and no engine is loading, in place of release 1.3's
100-cycle spacing (doc/specification.rst, sections 4.1 and 4.5). Run 43
is a clean clone of fbdd0e4 with an empty build folder and the locked
copies beside it, built with ``make gds`` from 22:53. The clock stage
stopped on its own check (section 2). Commit 221db13 mended the stage, and
the clone moved to it. Its flow inputs differ from fbdd0e4 in
flow/cts.tcl alone, so ``make gds`` went on from the clock stage and did
not run synthesis, floorplan, placement or scan stitching again. Routing
and repair ran on 8 threads, the other stages on 4, as in run 42.

The diodes stage then needed four attempts and the slew stage two, each
after a mend of the flow (sections 4 and 5): 0c39544 (a diode for a clamp
input on a switched net), 0a01e92 (a larger re-drive buffer), 261e1c1 with
9c08ef1 (chains of hold pads) and 193fe56 (slew buffers). The first
sign-off of that layout missed the setup goal (section 6), and 8ab0010
adds a setup stage after the slew stage (section 7). At each mend the
clone moved to the new commit, whose flow inputs differ from the one
before only in the scripts of the stage that stopped or was added, and
``make gds`` went on from that stage. The finished layout is therefore
the build of fbdd0e4's RTL with the flow of 8ab0010.

The stages took the times below.

==================  ========  ====================================================
Stage               Time (s)  Result
==================  ========  ====================================================
synthesis to        about     72,996 cells, 86,581 placed (utilization 51.7%,
stitching           360       setup +0.193 ns); stitched by 22:59
clock stage         1,168     setup -0.012 ns, fast hold +0.028 ns (placement
                              parasitics), spread 1.689 ns (section 2)
shift session       64
routing             2,943     setup +0.004 ns, fast hold -0.061 ns, no
                              detailed-route violation
repair rounds       3,491     two rounds, 272 and 43 cells changed
leaves stage        1,793     4 far-gate leaf buffers, worst register clock pin
                              116.6 ps typical; setup +0.120 ns, fast hold
                              -0.004 ns
diodes stage        6,530     fourth attempt: 125 hold pads for 107
                              endpoints; setup +0.194 ns, fast hold +0.041 ns
                              (section 4); the time counts from the start of
                              the third attempt
slew stage          802       second attempt: 6 slew buffers, no pin over its
                              limit (section 5)
setup stage         about     one buffer; setup +0.198 ns (func), +0.264 ns
                    935       (shift), fast hold +0.041 ns (section 7)
finish              74        setup +0.198 ns, fast hold +0.041 ns
GDS and picture     19
==================  ========  ====================================================

2. Clock stage
--------------

The clock stage's final check stopped the first attempt:

::

   [ERROR FLW-0121] clock cells without load: clkbuf_leaf_41_clk_sw

At this placement the header memory (u_frag_matcher.u_ram, 64x64) read
0.110 ns of setup slack on its read data, under the 0.6 ns margin of the
early SRAM clocks, so the lead step moved its A_CLK from leaf 41 to a lead
of its own. The balance had already moved the leaf's registers, and leaf 41
was left driving nothing. The lead step now removes such cells (commit
221db13), and on the second attempt it removed clkbuf_leaf_41_clk_sw,
clkbuf_3_4_0_clk_sw and delaybuf_21_clk_core. The check then passed.

The tree of this placement is late. On the clock stage's database
(placement parasitics, slow corner) the switched registers reach a mean of
3.376 ns and spread over 1.689 ns, against 2.950 ns and 0.649 ns in run
42's clock stage. The tree builder's latency balance left a chain of 16
delay buffers (delaybuf_147 to delaybuf_162) on the trunk under
clkbuf_0_clk_sw, and the balance step could not remove them, since a
buffer shared by several groups goes only when all of them are late
enough. Its target rose from 2.885 ns (run 42) to 3.262 ns, it added
1,525 delay buffers against 551, and the register gates of
u_window_sched's pending table and of u_frag_matcher sit 1.05 to 1.45 ns
after the mean with no earlier tap within reach (``Late gate ... no
earlier tap within reach``). The clock stage was not changed for this,
and the cause of the chain was not traced in this run. Run 44 traces it to
the header memory's clock pin on a leaf of the gate tree (runs/44,
section 2).

=========================  ==============  ==============
Clock stage, slow corner   43              42
=========================  ==============  ==============
Mean, switched flops       3.376 ns        2.950 ns
Spread, switched flops     1.689 ns        0.649 ns
Balance target             3.262 ns        2.885 ns
Delay buffers added        1,525           551
Setup (placement)          -0.012 ns       +0.121 ns
Fast hold (placement)      +0.028 ns       +0.030 ns
=========================  ==============  ==============

3. Routing, repair rounds and leaves stage
------------------------------------------

Routing ended with no detailed-route violation at setup +0.004 ns and fast
hold -0.061 ns (6 endpoints). The repair rounds read the values below
(setup at the slow corner / hold at the fast corner).

=========================  ===============
Reading                    43
=========================  ===============
Round 1 shift, before      -0.52
Round 1 shift, after       +0.20
Round 1 func, before       -0.50 / -0.05
Round 1 func, after        +0.25 / +0.05
Round 1 cells changed      272
Round 2 shift, before      +0.20
Round 2 func, before       +0.21 / -0.09
Round 2 func, after        +0.27 / +0.05
Round 2 cells changed      43
=========================  ===============

The leaves stage added 4 far-gate leaf buffers and repeated no slow clock
pin. The worst register clock pin reads 116.6 ps at the typical corner.
Its check read setup +0.120 ns and fast hold -0.004 ns (one endpoint), which
the diodes stage's hold pads are there to mend.

4. Diodes stage
---------------

The first attempt of the diodes stage stopped on its own check:

::

   [WARNING FLW-0056] u_aon_clamps.g_fifo_wr_data\[13\].u_iso_fifo_wr_data.u_iso/A (199.3) is a PD_AON cell on a PD_SW net and gets no diode
   [ERROR FLW-0039] Diodes stage failed:
   cell inputs at or over the estimated ratio of 180: u_aon_clamps.g_fifo_wr_data\[13\].u_iso_fifo_wr_data.u_iso/A (199.3)

The isolation input of an always-on clamp lies on a switched net, and the
stage gave such inputs no diode, since no VDD_SW row lies beside a cell in
the fence. No earlier layout had such an input over the estimate. The
diode now goes on the switched net on the first row under the fence, in
line with the clamp (commit 0c39544). On the second attempt pass 1 put
gate_diode_1 at (3157.4 1905.1) on a VDD_SW row.

The second attempt then padded 59 hold endpoints under +0.040 ns (run
42: 28) and routed them with no router violation, and its check on the
extraction of the padded layout stopped the stage:

::

   [ERROR FLW-0053] Targets missed in shift: slow setup -0.1582 ns, under 0.100 ns

Before the pads, the hold lists of the stage already read shift setup
-0.1306 ns at the slow corner, against +0.25 ns after the second repair
round, while the functional modes read +0.2358 ns. The loss in shift
came with the antenna session's re-drive buffers. A timing report of the
padded database in the shift mode (extracted, slow corner) gives the
path. It is the 7.0 ns crossing bound from rst_core_n through the
switched reset to u_viterbi's unit gate, which arrives at 6.98 ns against
6.82 ns required:

::

   8    0.33    0.52    0.42    4.52 ^ sw_redrive_5/X (sg13g2_buf_4)
   2    0.01    0.06    0.47    4.99 ^ place22198/X (sg13g2_buf_16)
   8    0.05    0.11    0.20    5.19 ^ place22197/X (sg13g2_buf_4)
   1    0.08    1.48    1.27    6.46 v u_viterbi.cell_401/Y (sg13g2_nand4_1)
   1    0.08    0.12    0.50    6.96 v wire29051/X (sg13g2_buf_8)
                0.12    0.02    6.98 v u_viterbi.u_clk_gate.u_icg/GATE (sg13g2_slgcp_1)

The re-drive buffer sw_redrive_5 (sg13g2_buf_4) carries the always-on
reset net's switched loads from the fence's edge, and it drives 0.33 pF
with a 0.52 ns slew, so that it and the next buffer take 0.89 ns. In the
same report, with the seven re-drive buffers swapped on the same wires,
the path met the bound with +0.104 ns as sg13g2_buf_8 and +0.194 ns as
sg13g2_buf_16 (0.11 ns slew), and the fast-corner hold stayed at +0.04
ns. Commit 0a01e92 makes the re-drive cell sg13g2_buf_16.

The third attempt ran the whole stage again from the leaves database. The
antenna session (1,517 s) put the seven re-drive buffers in as
sg13g2_buf_16, and the hold lists before the pads read shift and capture
setup +0.2273 ns and the functional modes +0.2358 ns. They also read the
capture mode's hold at -0.1184 ns (fast) and -0.3951 ns (slow): the
removal checks from rst_core_n to the reset pins of 107 registers, most
of them u_frag_matcher's, which the tree clocks late (section 6). The
stage put one pad before each of the 107 endpoints (2,205 s), and its
check stopped it:

::

   [ERROR FLW-0053] Targets missed in capture: hold under 0.030 ns at 11 endpoints: u_frag_matcher.dq_len[8]$_DFFE_PN0P_/RESET_B (-0.0788 ns), ...

One sg13g2_dlygate4sd1_1 moved the worst reset pins by 0.32 to 0.40 ns at
the slow corner and by about 0.12 ns at the fast one, which was not
enough for those at -0.34 to -0.40 ns. Commit 261e1c1 gives an endpoint a
chain of pads, enough at each corner for an estimated gain of 0.30 ns
(slow) and 0.10 ns (fast) a pad, while each pad after the first leaves
its setup cost of 0.40 ns over the 0.5 ns keep, and the hold lists now
record each corner's slack. Commit 9c08ef1 only reflows a comment of the
settings.

The fourth attempt kept the third attempt's antenna session, since its
inputs differ from those of 261e1c1 only in the padding procedures, which
that session does not call. The hold lists, read again on that session's
result with the new script, equal the third attempt's to the fourth
decimal in every mode. The hold lists, the pads session and the check then ran with the
stage's own commands (as ``make -n`` prints them), and the stage's stamp
was written from the new inputs, so that ``make gds`` went on from the
slew stage. The pads session (1,973 s) put in 125 pads for the 107
endpoints, two for each of 18, with no router violation, and the check
passed in every mode:

=======  ===============  ===============  ===============
Mode     Setup (ns)       Hold fast (ns)   Hold slow (ns)
=======  ===============  ===============  ===============
func     +0.1982          +0.0408          +0.1056
sw_off   +0.1982          +0.0408          +0.1056
shift    +0.1937          +0.0408          +0.1057
capture  +0.1937          +0.0408          +0.0801
=======  ===============  ===============  ===============

5. Slew stage
-------------

The first attempt of the slew stage found 11 pins over their limit at the
slow corner and made no driver larger, so its check stopped it
(FLW-0137). Five of the drivers are u_peak_unit's sg13g2_o21ai_1 cells
that feed the beat_val0 registers 250 to 270 um away (0.18 pF, 2.53 to
2.68 ns against 2.51 ns), and the sixth is the hold delay cell hold29603
(sg13g2_dlygate4sd3_1) before u_viterbi's memory pin A_DIN[9] (0.70 ns
against 0.60 ns). The kit has neither cell in a larger size. Why the
placement left those registers so far from their gates was not traced.

Commit 193fe56 gives such a driver an sg13g2_buf_4 beside it that takes
over its loads, where the worst fast-corner hold path through the driver
keeps 0.25 ns; the buffer speeds the path up. The second attempt put in
six buffers (slew_buf_0 to slew_buf_5) at fast hold slacks of 0.46 to
0.57 ns, routed 12 nets again with no router violation, and its own
extraction found no pin over its limit. Finish read setup +0.193 ns and
fast hold +0.041 ns; GDS and picture followed.

6. First sign-off
----------------

The sign-off of that layout ran from a clone of commit 193fe56 with the
run's build folder linked into it and the locked copies beside it
(``signoff run signoff/haugesund_demod-125.toml --record``, 07:06 to
07:59). The verdict line reads:

::

   SIGNOFF FAIL haugesund_demod-125 (not signed off): 28 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults, record

Every check passed, DRC with the kit's main and extra rules included
(3,112 s), and the goals failed on two items: setup slack +0.0742 ns
against +0.100 ns, and power 46.514 mW against 38.0 mW, which
signoff/pending lists as open. The setup item is the shift and capture
modes' 7.0 ns reset crossing of section 4: sign-off reads it from an
input reference of 3.360 ns, where the diodes stage's check read 3.239
ns. The port budgets count from the mean clock arrival at the port
registers (at_mean_arrival in the SDC), which the SDC takes when it is
read. The flow's stages read the SDC before the extracted parasitics, so
their mean is the estimate's; sign-off reads the extraction first, and on
this late tree the two differ by 0.121 ns. Power rose against run 42's
43.925 mW mostly in the clock network (14.360 mW against 11.699 mW); the
registers (14.487 mW), combinational logic (5.424 mW), macros (12.243
mW) and leakage (0.109 mW) stayed within 0.05 mW.

7. Setup stage
--------------

Commit 8ab0010 adds a setup stage after the slew stage (flow/setup_eco.tcl,
build/flow/8_setup). It reads each mode in a session of its own with the
extraction loaded before the SDC, as sign-off does, lists the drivers over
0.40 ns of slew on slow-corner setup paths under +0.130 ns, makes each
larger or, where the kit has no larger cell, puts an sg13g2_buf_4 beside
it (with the slew stage's hold floor of 0.25 ns), routes the changed nets
and checks every mode on the extraction of the result. On run 43 it read
no path under the margin in func and sw_off and one in shift and capture,
whose driver u_viterbi.cell_401 (sg13g2_nand4_1, 1.49 ns of slew into
0.08 pF) got setup_buf_0 at a fast hold of 1.115 ns through it. Two nets
were routed again with no router violation (657 s). Its check read:

=======  ===============  ===============  ===============
Mode     Setup (ns)       Hold fast (ns)   Hold slow (ns)
=======  ===============  ===============  ===============
func     +0.1982          +0.0408          +0.1056
sw_off   +0.1982          +0.0408          +0.1056
shift    +0.2637          +0.0408          +0.1057
capture  +0.2637          +0.0408          +0.1056
=======  ===============  ===============  ===============

Finish (74 s), GDS and picture followed. This is run 43's finished layout.
After the sign-off (section 8), commit 6933a0a moved the buffer procedure
that the slew and setup stages share into flow/driver_buffer.tcl. The
clone moved to it, and ``make gds`` ran the slew, setup and finish stages
again: the finished netlist and DEF equal the signed-off ones but for
their date lines, and the finish stage's timing report is the same.
The diodes stage's own check still reads the SDC before the extraction;
it was not changed, since that would have run the stage again.

8. Final sign-off
----------------

The complete sign-off of the finished layout ran from the sign-off clone
moved to commit 655738a, whose configuration equals that of the newest
commit (``signoff run signoff/haugesund_demod-125.toml --record``,
08:26 to 09:24). The verdict line reads:

::

   SIGNOFF OPEN haugesund_demod-125 (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

Every check passed: lock, design, size, structure, bench (14 of 14
items), placement, equivalence (6 of 6), coverage, antenna, grid,
parasitics, electrical (37 of 37), slack (81 of 81), corners (18 of 18),
crossings (16 of 16), clocks (32 of 32), constrained, exceptions, sdc,
gatesim (20 of 20), power (4 of 4), macros (23 of 23), routing (6 of 6),
mutants, IR drop (3 of 3), LVS (14 of 14), rtl (7 of 7), and DRC with
the kit's main and extra rules (no marker, 3,441 s). Goals passed 6 of
7 items: the power goal of 38.0 mW is open at 46.515 mW, as listed in
signoff/pending. The run wrote its figures into runs/signoff.csv.

=======  ===============  ===============  ===============
Mode     Setup (ns)       Hold fast (ns)   Hold slow (ns)
=======  ===============  ===============  ===============
func     +0.1982          +0.0408          +0.1056
sw_off   +0.1982          +0.0408          +0.1056
shift    +0.2621          +0.0408          +0.1057
capture  +0.2621          +0.0408          +0.1056
=======  ===============  ===============  ===============

Power at full load reads 46.515 mW (clock network 14.360, registers 14.487,
combinational 5.424, macros 12.243, leakage 0.109 mW; VDD_SW 44.6 mW and
VDD_AON 1.87 mW in the drop analysis, estimates), and static drop
VDD_SW 0.48%, VDD_AON 0.11%, VSS 0.51% against 1.6%. Size: 72,983 synthesized cells, 92,733 placed, cell
area 1,321,268 um2, signal wires 4,302,249 um.

9. Project checks and hand-off
------------------------------

The project's checks ran on the finished database and netlist in the
build's clone at commit 8ab0010: check-floorplan 10 of 10, supply pins as
configured, scan shift through 10 chains (2,170 shifts), no unknown
control output 548 clk_host cycles after reset, check-domains 16 of 16,
and the power-cycle check (18,692 clk_core cycles, three losses of
VDD_SW; snapshot of 12,955 state lines). The stricter antenna probe
found no marker on the GDS. ``make handoff RUN="run 43"`` built the
hand-off views in the same clone (MANIFEST.txt naming run 43 and commit
8ab0010), and ``make pin-table`` on the finished database wrote the
committed table but for its header: pins and taps are those of releases
1.0 to 1.3.

10. Clock aims
--------------

On the finished layout's extraction (``make clock-report``, ``make
clock-arrivals``) the switched clk_core registers reach a mean of 3.199 ns
at the slow corner (aim under 3.0 ns: missed) and spread over 1.897 ns
(aim 300 ps: missed), with 60.7% within 150 ps of the mean. At the fast
corner the figures are 1.340 ns and 791 ps. Run 42 read 2.797 ns and 740
ps. The latest groups are u_frag_matcher's cell_1759 (86 registers, 4.79
to 4.82 ns) and cell_1758 (64 registers, 4.75 to 4.78 ns), then
u_window_sched's pending table (4.2 to 4.4 ns); the earliest registers
are g_engine[0]'s on far-gate leaves (2.926 ns). The late groups follow
from the clock stage's tree (section 2).

11. Not checked
---------------

Release 1.4 was not marked, since its power goal is open. The cause of
the delay-buffer chain on the switched trunk (section 2) and the
placement of u_peak_unit's beat_val0 registers far from their gates
(section 5) were not traced. The diodes stage's check still reads the SDC
before the extraction (section 7). The hand-off views were built, but no
integrating design read them.
