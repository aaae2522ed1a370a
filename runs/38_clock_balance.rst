.. ==========================================================================
.. 38_clock_balance.rst : gated groups balanced in the clock stage
.. ==========================================================================

Run 38: gated groups balanced in the clock stage
================================================

1. Runs
-------

Every row below is the clock stage alone (flow/cts.tcl, then the shift
session flow/mode_repair.tcl, 4 threads) on one placed and stitched
database at 8.0 ns (commit b0e8724: release 1.2's RTL, before the
changes of runs/39, with the constraints of release 1.3). The placement came from a clone whose stages up to stitching
read the same scripts and RTL, but an SDC with the older 8.0 ns crossing
bound, so make's content stamps disagreed from the floorplan on and the
two sessions were run by hand with the environment of flow/backend.mk.
Figures are on placement parasitics. Latency and spread are those of the
7,726 switched clk_core registers (PD_SW flops in the stage's clock
report), setup and hold are the functional mode after the stage's repair
(timing_cts.rpt), and shift setup is the shift session's
(timing_shift.rpt).

2. Cause
--------

Row R is release 1.2's clock stage on this placement. Its switched
registers spread over 1.105 ns at the slow corner, from 2.610 to 3.715 ns.
Four causes were found on its database.

* The tree builder takes the clock gates as macro sinks and, at its
  default, clustered four of them over up to 1,569 um on one leaf of the
  switched tree, so register gates sat far from their leaf driver.
* The far-register rule fed far registers from two levels above their
  leaf, which for a register gate's registers is the gate's own output.
  The gate drivers had gone in before, when those registers were still
  near. u_window_sched.u_table.cell_2469 thus drove four far leaves
  itself, and its 41 registers arrived at 3.45 to 3.71 ns:

  .. code-block:: text

     4    0.153    0.961    0.764    2.872 ^ u_window_sched.u_table.cell_2469/GCLK (sg13g2_slgcp_1)
     1    0.006    0.083    0.402    3.274 ^ clock_far_9/X (sg13g2_buf_4)

* The group balance only took delay buffers out, against the earliest
  switched group. A late group with no delay buffer of its own (the
  engines' register gates, u_frag_matcher's cell_1769) stayed late, and an
  early leaf stayed early.
* Moving the trellis gate to the head of the decoder's tree left the
  decoder's first-level buffer clkbuf_1_0__f_u_viterbi.gclk without load.
  It was the trellis gate's only sink on that branch.

3. Fix
------

The clock stage now works on the tree's structure before the repair
(specification, section 11.4). The tree builder clusters gates at most
four within 100 um. The unloaded buffer left by the unit-gate taps is
removed. Far registers and far register gates get their leaves, then the
gates their drivers, then register clock pins and register gates over
120 ps at the typical corner their repeaters, all before the balance. The
typical corner is loaded as a third corner in the stage's session. The
balance takes the tree builder's delay buffers out against the earliest
group as before, then holds every register gate's group and every leaf
within 0.07 ns of one fixed target, the mean switched latency at that
point (2.968 ns in row g). Early ones get an sg13g2_buf_4 in front. Late
ones take an earlier tap up to three levels above, through an
sg13g2_buf_8 feed beside the tap's driver where a gate, or a buffer that
feeds gates, lies beyond 300 um. Buffers that feed register gates are
balanced first. The slews are read again after the balance, buffers without load
are removed, and the stage stops on a buffer without load or a register
clock pin over 150 ps at the typical corner at its end. No useful skew
was added. The ideas were tried in the order of the rows.

===  ===========================================================================
Row  Idea
===  ===========================================================================
R    Release 1.2's clock stage (commit b0e8724)
a    Gate clustering, far gates, drivers after the far leaves, typical-corner
     repeaters, no buffer without load; balance to the mean with taps one level
     up. The stage's new buffers had no domain yet, so only gates and the far
     leaves were balanced, and the clock net repair put one sg13g2_buf_16 on the
     switched gate's head wire
b    a, with every leaf balanced and no sg13g2_buf_16 in the clock net repair. A
     buffer that drove registers besides the engine's tree counted as a leaf, and
     raising it moved the whole engine: 619 delay buffers in the fourth round.
     Stopped after the balance
c    b, leaves being buffers that drive registers only, with taps from any net of
     the same tree within 300 um
d    b, taps up to three levels up. Leaves behind a gate were tapped from the
     gate's own output, and cell_1769's group went to 3.725 ns. Stopped after the
     balance
e    d, a gate's output never a tap
f    e, with a feed buffer for gates 300 to 800 um from the tap (commit 26dcb37)
g    f, with buffers that feed register gates balanced before the gates
     (commit 6711137)
===  ===========================================================================

4. Results
----------

The table gives each row's figures. A group is the set of registers behind
one gate. Two counts are given for groups: those whose mean lies more than
150 ps from the switched mean, and those with a register outside that
300 ps window. Clock buffers and their area are counted from each row's
database over the clk_core and clk_host trees, gates aside.

===  ===============  ===============  ========  ==========================  =========  ======  ======  ======  ========
Row  Mean, spread     Mean, spread     Groups    Clock buffers               Buffer     Setup   Hold    Shift   Run time
     slow (ns)        fast (ns)        off       buf_4 / buf_8 / buf_16      area um2   (ns)    fast    setup   (s)
===  ===============  ===============  ========  ==========================  =========  ======  ======  ======  ========
R    2.831, 1.105     1.293, 0.433     11, 14    941 / 1,171 / 0 = 2,112     41,279     +0.086  +0.030  +0.198  279 + 50
a    2.927, 0.586     1.331, 0.296     9, 14     1,046 / 1,132 / 1 = 2,179   41,929     +0.086  +0.029  +0.342  648 + 56
c    3.039, 0.904     1.370, 0.393     11, 13    1,215 / 1,115 / 0 = 2,330   43,936     +0.101  +0.012  +0.097  712 + 52
e    3.014, 0.441     1.360, 0.252     12, 13    1,248 / 1,130 / 0 = 2,378   44,769     +0.100  +0.023  n/r     about 640
f    2.995, 0.413     1.351, 0.208     13, 16    1,242 / 1,144 / 0 = 2,386   45,012     +0.100  +0.029  +0.170  673 + 53
g    2.991, 0.284     1.351, 0.190     1, 4      1,292 / 1,145 / 0 = 2,437   45,761     +0.100  +0.031  +0.157  617 + 53
===  ===============  ===============  ========  ==========================  =========  ======  ======  ======  ========

Setup TNS was 0.000 ns in every row, since the functional repair reaches
its 0.10 ns margin. The tree change costs no functional setup, and shift
setup fell by 41 ps from row R to row g. Row e's shift session did not
run, because its script was edited while the stage ran.

Row g's balance, from its log:

.. code-block:: text

   Registers far from their leaf driver: 28, on 25 leaf buffers
   Clock gate drivers: 8
   Clock-pin repeaters before the balance: 3
   Delay buffers removed: 157; balance target 2.968 ns, earliest switched group 2.715 ns
   Clock balance round 1: 0 delay buffers removed, 33 taps raised (12 through feed buffers), 223 delay buffers added, 173 late without a move
   Clock balance round 6: 0 delay buffers removed, 2 taps raised (2 through feed buffers), 2 delay buffers added, 189 late without a move
   Clock-pin repeaters after the balance: 0
   Worst unit gate and SRAM clock-pin slew at the typical corner: 190.8 ps (g_engine\[0\].u_engine.u_clk_gate.u_icg/CLK)
   Worst register clock-pin slew at the typical corner: 119.4 ps (u_combiner.capture_0\[33\]$_DFF_P_/CLK)

The early side was settled from row e on: the earliest register moved
from 2.610 ns in row R to 2.855 ns. In row f, 328 registers still arrived
after 3.15 ns, behind the pending-table gates of u_window_sched.u_table
(33 registers each), which share full leaves, and the engines' register
gates (g_engine[0] cell_797 at 3.264 ns). Moving the buffer that feeds
such gates (row g) brings them in together, and row g's registers lie
between 2.874 and 3.158 ns, 90% of them between 2.920 and 3.066 ns. The
balance still lists 189 gates, feeders and leaves as late without a move
in its last round, by 0.070 to 0.279 ns (median 0.099 ns), since their
nets up to three levels above are full or out of reach, and raising a tap
slows the other loads of the tapped net.

Row g meets the 300 ps aim at this stage with 16 ps to spare, but not the
200 ps wanted before routing, which added about 90 ps in run 37. The
mean, 2.991 ns, is 160 ps later than row R's, because the removal against
the earliest group took out 157 delay buffers against row R's 204 and the
early leaves were padded up to the mean.

5. Checks and the leaves stage
------------------------------

``make cts-fault`` cuts every sink of the first switched leaf of row g's
database and runs the stage's check for clock buffers without load. It
stopped as it must:

.. code-block:: text

   Fault: 2 sinks of clknet_leaf_46_u_viterbi.u_trellis.array_clk disconnected from clkbuf_leaf_46_u_viterbi.u_trellis.array_clk
   [ERROR FLW-0121] clock cells without load: clkbuf_leaf_46_u_viterbi.u_trellis.array_clk
   cts-fault: PASS, clock cells without load: clkbuf_leaf_46_u_viterbi.u_trellis.array_clk

The same cut on row f's database stopped alike. On the rows' own
databases the check reads none.

The leaves stage ran once, on run 37's repaired database (release 1.2's
layout, read with the release 1.3 constraints), in a build folder of its
own at 4 threads against the flow's 8: extraction 30 s, the stage about
2,360 s. It read the typical corner directly and found the three engine
registers that release 1.2 had repeated through the slow-corner proxy
(231.8 to 233.2 ps slow there), gave the same eight far-gate nets ten
repeaters, and removed the unloaded decoder buffer:

.. code-block:: text

   Slow clock pin: g_engine\[1\].u_engine.spec_bin1\[0\]$_DFFE_PN0P_/CLK 163.7 ps typical on clknet_4_15__leaf__14891_
   Far clock gates: 8 nets, 10 leaf buffers
   Clock cells without load removed: 1 (clkbuf_1_0__f_u_viterbi.gclk)
   Nets routed again: 27
   Detailed route violations left: 0
   Worst register clock-pin slew at the typical corner after the stage: 255.9 ps (g_engine\[0\].u_engine.cell_793/CLK)
   [ERROR FLW-0125] clock pin g_engine\[0\].u_engine.cell_793/CLK reads 255.9 ps at the typical corner after the leaves stage, over 150 ps

The check after the stage's own edits stopped it on a register gate's
clock pin, which the registers-only rule of release 1.2 passes and run
37's sign-off did not report. The stage's rule now takes register gates
too (commit 7d71268). It has not run again since.

6. Not run, not met
-------------------

* Nothing was routed. The aims are on the extracted final layout, where
  routing added about 90 ps of spread in run 37, so row g would likely
  miss the 300 ps aim there. The mean would be under 3.0 ns if extraction
  lowers it as it did in run 37 (2.867 ns at the clock stage, 2.779 ns
  final), which is not shown.
* Clock power was not read. Row g has 325 more clock buffers than row R,
  most of them the balance's 335 delay buffers, and 4,482 um2 more buffer
  area, all sg13g2_buf_4 and sg13g2_buf_8.
* The gate clustering was not judged alone.
* The unit gates' clock pins read up to 191 ps and SRAM clock pins up to
  207 ps at the typical corner on placement parasitics. They are reported,
  not repeated, and the stage holds only register and register-gate clock
  pins to the limit.
* The leaves stage has not run on a routed database of this clock stage,
  and not again with register gates in its slow-pin rule.
* The clock stage takes about 340 s longer than row R, most of it in the
  balance's six rounds.
* The new balance rules have not been through the design review.
