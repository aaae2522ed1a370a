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
diodes stage        2,245     59 hold pads; stopped on shift setup -0.1582 ns
                              (second attempt, section 4)
slew and finish     not run
GDS and picture     not run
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
and the cause of the chain was not traced further.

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
therefore came with the leaves stage or with the antenna session's diodes
and re-drive buffers, before any pad.

A timing report of the padded database in the shift mode (extracted,
slow corner) gives the path. It is the 7.0 ns crossing bound from
rst_core_n through the switched reset to u_viterbi's unit gate, which
arrives at 6.98 ns against 6.82 ns required:

::

   8    0.33    0.52    0.42    4.52 ^ sw_redrive_5/X (sg13g2_buf_4)
   2    0.01    0.06    0.47    4.99 ^ place22198/X (sg13g2_buf_16)
   8    0.05    0.11    0.20    5.19 ^ place22197/X (sg13g2_buf_4)
   1    0.08    1.48    1.27    6.46 v u_viterbi.cell_401/Y (sg13g2_nand4_1)
   1    0.08    0.12    0.50    6.96 v wire29051/X (sg13g2_buf_8)
                0.12    0.02    6.98 v u_viterbi.u_clk_gate.u_icg/GATE (sg13g2_slgcp_1)

The antenna session put the re-drive buffer sw_redrive_5 (sg13g2_buf_4)
on the always-on reset net to carry its switched loads, and it drives
0.33 pF with a 0.52 ns slew, so that it and the next buffer take 0.89
ns. The stage does not repair setup after a re-drive, and the size of the
re-drive cell is fixed. Making that cell larger, or repairing the paths
through new re-drive buffers in the same session, is the next step, with
the stage then run again from the leaves database.

5. State and what was not run
-----------------------------

Run 43 ends in the diodes stage with no finished layout. The routed and
repaired database (build/flow/8_leaves) and the padded database that
missed the shift target (build/flow/8_diodes/3_pads) are kept in the
build folder. Slew stage, finish, GDS, sign-off, the project's checks on
the layout, the antenna probe and the hand-off views were not run on
release 1.4.
