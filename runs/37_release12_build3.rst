.. ==========================================================================
.. 37_release12_build3.rst : third full build and sign-off of release 1.2
.. ==========================================================================

Run 37: third full build and sign-off of release 1.2 (commit b5acb0f)
=====================================================================

1. Run
------

``make gds`` ran in a fresh clone with an empty build folder, on 8 threads
for routing and repair, and took 2 hours 59 minutes (10,732 s): clock
stage 256 s, routing 2,728 s, the two repair rounds 3,366 s, the leaves
stage 1,389 s, the diodes stage 2,556 s and finish 94 s. The clone started
at commit b359974. It was moved to commit b5acb0f while the repair rounds
ran, before the leaves stage started. Only flow/clock_leaves.tcl, the
leaves stage's own script, differs between the two commits, so every stage
ran on the inputs of b5acb0f. ``make gds`` at b5acb0f then found every
stage up to date. Synthesis gave 73,672 cells, as in run 34, and the
finished netlist equals that of a trial of the same leaves and diodes
stages on run 34's repaired database (below), byte for byte.

The sign-off ran on that build folder as ``make signoff`` runs it, with
``--record``:

.. code-block:: text

   signoff run signoff/haugesund_demod-lp.toml --record --out build/signoff/full

``make check-floorplan``, ``make supply-pins``, ``make clock-report
CLOCK_DB=build/flow/9_finish/6_final.odb``, ``make -k checks`` and ``make
antenna-probe`` ran beside it, on the same build folder, rather than after
it as ``make signoff`` runs them.

2. Changes since run 34
-----------------------

Two commits changed the flow after run 36.

* Commit b359974: the diodes stage reads hold at the slow corner as well
  as the fast one, pads the endpoints under 0.040 ns at either corner and
  fails under 0.030 ns at either. With run 36's repeater leaves the
  extraction after the diodes stage's first session read slow hold at
  +0.0290 ns in func and sw_off, under the 0.030 ns goal, at endpoints
  that the fast-only list did not pad.
* Commit b5acb0f: the leaves stage gives a register whose clock pin reads
  over 200 ps at the slow corner on the extracted layout a repeater on its
  leaf, placed among such registers. A trial of the stages of commit
  b359974 on run 34's repaired database (leaves, diodes and finish, then
  ``signoff run --only slack,clocks,electrical,power,ir,goals,antenna``)
  passed electrical (the capacitance miss of run 34 is gone) and failed
  clocks on the same three engine registers at 152.53 ps against 150 ps
  (typical corner). They lie 272 to 293 um from their leaf buffer, under
  the clock stage's 300 um reach, and read 208 ps at the slow corner. With
  the new rule they get two repeaters, the worst register clock pin then
  reads 195.8 ps at the slow corner, and the same trial's sign-off checks
  slack, clocks, electrical, power and antenna passed (power 32.018 mW,
  setup +0.178 ns, hold +0.0425 ns).

3. Leaves and diodes stages
---------------------------

.. code-block:: text

   Slow clock pin: g_engine\[1\].u_engine.spec_bin1\[0\]$_DFFE_PN0P_/CLK 231.8 ps on clknet_4_15__leaf__14891_
   Slow clock pin: g_engine\[1\].u_engine.spec_bin1\[4\]$_DFFE_PN0P_/CLK 233.1 ps on clknet_4_15__leaf__14891_
   Slow clock pin: g_engine\[1\].u_engine.spec_bin1\[5\]$_DFFE_PN0P_/CLK 233.2 ps on clknet_4_15__leaf__14891_
   Capacitance: u_viterbi.u_output.frame_done$_DFF_PN0_/Q, sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2
   Far clock gates: 8 nets, 10 leaf buffers
   Slow register clock pins: 1 nets, 2 leaf buffers

The slow-corner slews above are read before the far-gate leaves, whose
repeaters bring the same pins to 208 ps. The diodes stage then put 27
diodes beside SRAM inputs and 20 beside cell inputs, moved no held diode,
and padded 43 hold endpoints with one sg13g2_dlygate4sd1_1 each:

==========================  ==========  ==========  ==========
Extraction                  Setup slow  Hold fast   Hold slow
==========================  ==========  ==========  ==========
after the first session     +0.1646     -0.0054     +0.0083
after the pads (the check)  +0.1781     +0.0425     +0.0966
==========================  ==========  ==========  ==========

The figures are the worst of func, sw_off and shift (setup: func and
sw_off; shift's recovery was +0.250 ns). Every detailed routing of the two
stages ended with no violation and no net without wire.

4. Sign-off
-----------

The sign-off run took 59 minutes (3,568 s), 59 of them in DRC beside the
other checks:

.. code-block:: text

   PASS  clocks       24 of 24 items passed, 566 s
   PASS  electrical   28 of 28 items passed, 272 s
   PASS  slack        60 of 60 items passed, 296 s
   PASS  power        4 of 4 items passed, 863 s
   PASS  ir           3 of 3 items passed, 1176 s
   PASS  drc          3 of 3 items passed, 3560 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   lock         (no locked copy beside the clone, so nothing was compared)
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: power_mw=32.018 period_ns=8.695 setup_slack_ns=0.17808 hold_slack_ns=0.042527
   SIGNOFF PASS haugesund_demod-lp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock has no copy beside a fresh clone, so it was compared apart: with
the locked copies linked beside the clone, ``signoff run
signoff/haugesund_demod-lp.toml --only lock`` passed (2 of 2 items), and
``signoff lock`` in the working checkout gave ``LOCK PASS`` (28 locked
files unchanged). The project's own checks all passed on the final
database and netlist:

.. code-block:: text

   PASS scan shift: 10 chains, 2124 shifts
   PASS no unknown control output after reset, 548 clk_host cycles
   PASS power cycles: 18692 clk_core cycles, no unknown at always-on flops, buffer or pins, frame 0 words and status after each power-up as the model
   check-domains: 16 checks, none failed
   check-floorplan: 10 checks, 0 failed
   PASS supply pins match signoff/haugesund_demod.base.toml
   probe: 0 cumulative-ratio markers, 0 markers in all

The stricter antenna probe took about 30 minutes. ``make handoff RUN="run
37"`` built the views from the final database (manifest: run 37, commit
b5acb0f), and every model and abstract check of the views passed. The
fast-corner model carries the fast corner's delays (reg_ack clock-to-output
0.62 ns fast against 1.58 ns slow at the smallest load). ``make pin-table``
on the final database wrote the same pin and supply tap tables as the
committed ones.

5. Figures
----------

The table compares the run with release 1.1's sign-off (run 29) and with
run 34, whose sign-off failed.

==================================  ===============  ===============  ===============
Figure                              Run 29 (1.1)     Run 34           Run 37 (1.2)
==================================  ===============  ===============  ===============
Power at the workload (mW)          60.075           31.988           32.018
  clock network                     26.576           8.255            8.283
  registers                         21.132           11.408           11.408
  combinational                     3.713            3.670            3.672
  macros                            8.654            8.655            8.655
  leakage                           0.114            0.104            0.104
Setup, slow, func and sw_off (ns)   +0.240           +0.178           +0.178
Setup, slow, shift (ns)             +0.225           +0.221           +0.234
Hold, fast, func and sw_off (ns)    +0.045           +0.049           +0.043
Hold, fast, shift (ns)              n/r              n/r              +0.043
Hold, slow, every mode (ns)         +0.134           +0.075           +0.097
Switched clk_core mean, slow        3.043 ns         2.772 ns         2.779 ns
Switched clk_core spread, slow      546 ps           750 ps           751 ps
Switched clk_core mean and          1.379 ns,        1.151 ns,        1.154 ns,
spread, fast                        325 ps           239 ps           268 ps
Clock-pin slew, typical (worst)     62 ps            165 ps           124 ps
Port-register skew                  225 ps           182 ps           191 ps
IR drop VDD_SW / AON / VSS          0.63 / 0.13 /    0.47 / 0.09 /    0.47 / 0.09 /
                                    0.76%            0.38%            0.38%
Synthesized cells                   79,543           73,672           73,672
Placed cells                        94,278           91,500           91,556
Registers                           8,080            8,080            8,080
Registers behind register gates     none             3,153 (134)      3,153 (134)
Cell area (um2)                     1,380,420        1,279,118        1,279,914
Wire length (um)                    4,443,210        4,288,021        4,290,971
Die area (um2)                      6,317,539        6,317,539        6,317,539
DRC markers, main and extra rules   0                0                0
==================================  ===============  ===============  ===============

Power is 46.7% under release 1.1 and 19.0 mW under the goal of 51.0 mW.
Release 1.1's 5 RTL gates stay (the switched gate, both engines, the
decoder and the trellis). Of the 8,080 registers, 3,153 (39.0%) sit behind
the 134 register gates that synthesis inferred, and 7,726 behind the
switched gate. The clock network's power by branch, from
scripts/power_tables.py on this run's power check and
scripts/clock_tree_tables.tcl on its final database, is given below.

===================  =======  ===========  =========  ============  ===========
Branch               Enabled  Clock cells  Registers  Cells mW      Registers mW
===================  =======  ===========  =========  ============  ===========
clk_core root        1.000    2                       0.015         0.000
clk_core always-on   1.000    58           139        0.646         0.490
switched             1.000    1,194        3,690      4.281         4.528
g_engine[0]          0.765    296          1,043      1.624         3.016
g_engine[1]          0.755    302          1,043      1.496         2.967
u_viterbi            0.008    223          1,118      0.019         0.041
u_viterbi.u_trellis  0.002    185          832        0.005         0.017
clk_host             1.000    40           215        0.196         0.349
===================  =======  ===========  =========  ============  ===========

The register gates' branches are counted in the branch of the unit gate
above them. The tree holds 2,300 cells (2,724 in run 29), 139 of them clock
gates, and 299 mm of clock wire. Power by unit moved as follows (run 29
from runs/30, section 2).

=====================================  ==============  ==============
Unit                                   Run 29 (mW)     Run 37 (mW)
=====================================  ==============  ==============
g_engine[0]                            12.560          9.693
g_engine[1]                            12.518          9.373
switched branch (u_sw_gate)            16.949          3.806
u_ring_bank                            2.079           1.905
u_peak_unit                            4.751           1.673
u_window_sched                         5.028           1.448
top level (repair, hold, fill, decap)  1.127           1.132
u_frag_matcher                         1.509           0.673
clk_core root and always-on tree       1.258           0.662
u_out_fifo                             0.559           0.557
u_combiner                             0.783           0.482
clk_host tree                          0.372           0.196
u_host_regs                            0.187           0.183
u_viterbi                              0.139           0.107
u_host_bridge                          0.152           0.026
other always-on units                  0.103           0.100
total                                  60.075          32.018
=====================================  ==============  ==============

A unit's row holds the clock cells of its own gates' branches: the
switched branch row holds only the tree behind the switched gate up to the
units' gates.

6. Clock aims
-------------

On the extracted final layout (finish stage's clock report, which ``make
clock-report`` repeated), the switched clk_core registers reach a mean
insertion delay of 2.779 ns at the slow corner, under the 3.0 ns aim, and
spread over 751 ps against the 300 ps aim, which stays missed. At the fast
corner the mean is 1.154 ns and the spread 268 ps. The arrivals of the
7,726 registers, by head gate, explain the spread:

* 6,585 registers (85%) arrive between 2.60 and 2.85 ns.
* The earliest two (2.509 ns) are g_engine[0]'s done and busy flags, on
  a short branch of the engine's own tree.
* Of the 836 registers after 2.90 ns, 679 sit behind the 16 register
  gates whose groups arrive after 2.90 ns on average. The ten gates with
  far-gate repeaters are among them (group means 2.90 to 3.09 ns), and one
  of them, g_engine[1]'s cell_799, also holds the three registers behind
  the slow-pin repeaters (3.26 ns, the latest of all). The latest groups
  without a repeater are u_frag_matcher's cell_1769 (86 registers,
  3.22 ns) and u_window_sched's cell_2469 (41 registers, 3.17 ns), whose
  cause was not traced.

A register gate adds its own delay and that of its driver to its branch,
and the group balance only takes out delay buffers, so the late gated
groups set the spread. The repeaters of the leaves stage come after the
balance and add to it (design review, row E6).

7. Found and not checked
------------------------

* One sg13g2_buf_8 of the decoder's tree, clkbuf_1_0__f_u_viterbi.gclk,
  drives no load. It has been there since the clock stage. The clock-tree
  dump stopped on its net, which has no wire, and now lists such cells
  (``Clock cells without load: 1``). Its power is small, since the
  decoder's gate is open 0.8% of the workload, but the clock stage leaves
  it in place.
* The clock-pin slew limit is judged at the typical corner by sign-off
  only. The leaves stage's 200 ps bound at the slow corner stands for it
  through one measured ratio (design review, row E7).
* Density rules are not part of the sign-off, and the SRAMs are black boxes
  in DRC and LVS. The capture cycle of scan has no timing mode.
