.. ==========================================================================
.. 35_clock_stage_power.rst : workload power read at the clock stage
.. ==========================================================================

Run 35: workload power at the clock stage
=========================================

1. Runs
-------

``make power-estimate POWER_DB=...`` reads the power of a checkpoint at the
workload's activity. The netlist beside the database is simulated with
Verilator on the workload of the locked top-level testbench (+test=workload,
clk_core at 8.695 ns), with the kit's cell functions from Liberty. Each net's
toggle count comes from Verilator's toggle coverage, and each net is sampled
one cycle in 13 for the enable duty of the clock gates. OpenROAD's
report_power then reads the database on placement parasitics with those
counts at the slow corner, which is the corner of the sign-off power check in
the locked limits. The run fails when the counts annotate fewer than 95% of
the pins, as the sign-off check does (``make power-estimate-fault`` cuts the
count file to 40% and was seen to stop with FLW-0114 at 39.11%).

The tool ran on two clock stages:

* Release 1.1: ``make cts`` at commit 5f2a0f1 in a build folder of its own
  (722 s), then the tool (21 min 14 s, 99.83% of 310,494 pins annotated,
  the 517 left are outputs of dummy loads without a net).
* Release 1.2: the clock stage of run 34 (commit ac07037), then the tool
  (17 min 41 s: Verilator 136 s, compile 142 s, workload 752 s, report 31 s;
  100.00% of 288,248 pins annotated).

2. Against sign-off
-------------------

The table compares each clock-stage reading with the sign-off power check
of the finished layout, in mW. Release 1.1's sign-off figure is run 29's.
Release 1.2's is run 32's, whose clock stage came from commit 163cf07,
before the unit-gate taps and far-register leaves of run 31's row i.

==============  ============  ===========  ======  ============  ===========  ======
Group           1.1 sign-off  1.1 clock    Change  1.2 sign-off  1.2 clock    Change
                (run 29)      stage                (run 32)      stage
==============  ============  ===========  ======  ============  ===========  ======
Clock network   26.576        26.387       -0.7%   8.689         8.103        -6.7%
Registers       21.132        21.183       +0.2%   11.408        11.451       +0.4%
Combinational   3.713         3.596        -3.2%   3.678         3.539        -3.8%
Macros          8.654         8.644        -0.1%   8.655         8.644        -0.1%
Leakage         0.114         0.103        -10%    0.105         0.092        -12%
Total           60.075        59.803       -0.45%  32.430        31.733       -2.1%
==============  ============  ===========  ======  ============  ===========  ======

The clock-stage reading comes within 0.5% of sign-off on release 1.1 and
within 2.1% on release 1.2, low in both. Combinational power and leakage
read low because repair and hold buffers, diodes, fill and decap come after
the clock stage (release 1.1 has 86,865 combinational cells at the clock
stage and 263,130 cells at sign-off), and switching power reads 2 to 5% low
on placement parasitics. Part of release 1.2's lower clock figure is the
changed tree of commit a9bc6cf, which run 32 did not have. The two were not
separated. So the clock stage serves to compare ideas on one placement, and
a figure near a goal is confirmed only by the sign-off check.

Cross-checks against run 30's tables of release 1.1: the switched branch
reads 16.864 mW against 16.949, the engine trees 3.891 and 4.031 mW against
3.899 and 4.042, and the gated-clock ratios of the two engines and the
decoder 0.765, 0.755 and 0.008, as in run 30.

3. Clock gates at the workload
------------------------------

The gate table (build/power/clock_gates.tsv) lists every gate with the
registers it clocks with no other gate between, the share of cycles with its
enable high, and the power of its tree and registers. Release 1.2's summary
follows.

==============  =====  =========  =========  =========
Gates           Count  Registers  Share      Mean duty
==============  =====  =========  =========  =========
Inferred        134    3,153      39.0%      0.048
RTL             5      4,573      56.6%      0.494
==============  =====  =========  =========  =========

The mean duty is weighted by registers. The 8,080 registers in all include
354 outside every gate (the always-on units and clk_host). The inferred
gates by unit are listed below.

==============  =====  =========  =========
Unit            Gates  Registers  Mean duty
==============  =====  =========  =========
u_window_sched  45     1,213      0.061
u_peak_unit     53     968        0.015
g_engine[0]     11     266        0.104
g_engine[1]     11     266        0.104
u_frag_matcher  7      257        0.024
u_combiner      2      98         0.001
u_ring_bank     4      53         0.041
u_host_bridge   1      32         0.000
==============  =====  =========  =========

An engine's register gates are open for 0.104 of all cycles, 0.136 of the
cycles that its own gate passes. The RTL gates read as follows.

===================================  =========  =========  ======
Gate                                 Registers  Below it   Duty
===================================  =========  =========  ======
u_core_clocks.u_sw_gate.u_icg        1,069      7,726      1.000
g_engine[0].u_engine.u_clk_gate      777        1,043      0.765
g_engine[1].u_engine.u_clk_gate      777        1,043      0.755
u_viterbi.u_clk_gate                 1,118      1,950      0.008
u_viterbi.u_trellis.u_clk_gate       832        832        0.0025
===================================  =========  =========  ======

The decoder's gate is open for 0.8% of the workload, the figure that kept
register gates out of the decoder (specification, section 11.1). The
trellis gate passes 31% of the decoder's clock pulses. In release 1.1 the
five RTL gates clocked 7,726 registers (95.6%) at a weighted duty of 0.684.

The enable duty is sampled (about 126,000 samples). The ratio of gated to
free clock pulses, counted exactly, agrees with it within 0.0001.

4. Not done
-----------

The earlier ideas of run 31 (rows C to i) were judged on mean, spread and
slack only, because the tool did not run then. Only row i, the committed
clock stage, has a power reading. Reading with extracted parasitics
(POWER_SPEF) has not been run. The reading at the typical corner is not
implemented.
