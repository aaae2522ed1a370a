.. ==========================================================================
.. 32_release12_build1.rst : first full build of release 1.2
.. ==========================================================================

Run 32: first full build of release 1.2 (commit 163cf07)
========================================================

1. Run
------

``make gds`` ran in a fresh clone at commit 163cf07 with an empty build
folder, on 8 threads for routing and repair. It took 1 hour 59 minutes:
synthesis to placement about 5 minutes, the clock stage 225 s, routing
3,036 s, the two repair rounds 2,764 s and the diodes stage 644 s. The
sign-off command then ran two groups on the finished layout, each with its
own output folder:

.. code-block:: text

   signoff run signoff/haugesund_demod-lp.toml --only power  --out ...
   signoff run signoff/haugesund_demod-lp.toml --only timing --out ...

Neither is a release run. Lock, design, bench, layout, DRC and the
project's checks were not run on this build.

2. Power
--------

The power check passed in 339 s at 32.430 mW, against the goal of
51.0 mW and release 1.1's 60.075 mW (run 29). Both figures are the check's
estimates at the slow corner on the workload of the locked bench.

==============  ===========  ===========  ======
Group           Release 1.1  Run 32       Change
==============  ===========  ===========  ======
Clock network   26.576       8.689        -67%
Registers       21.132       11.408       -46%
Combinational   3.713        3.678        -1%
Macros          8.654        8.655        0%
Leakage         0.114        0.105        -8%
Total           60.075       32.430       -46%
==============  ===========  ===========  ======

The clock network falls with the smaller tree and with the register gates,
which stop both the leaves behind them and the registers' clock pins for
the cycles that their enables are low. By unit, with clock buffers counted
apart (their names start with clkbuf, delaybuf or clock\_), the engines
draw 8.09 and 7.90 mW, the clock buffers 8.48 mW, u_ring_bank 1.89 mW,
u_peak_unit 1.63 mW and u_window_sched 1.22 mW. Run 30 counted each
unit's own tree into the unit, so those rows are not compared here.

3. Timing and clock
-------------------

The timing group failed two checks of 8:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
         fail slow_1p08V_125C: 1 of 92197 loaded nets have no or partial
         parasitics (unrouted or open?): sw_redrive_2_net
   FAIL  clocks       21 of 24 items passed
         fail slew/func/typ_1p20V_25C: 157.17 ps (at most 150),
         u_peak_unit.res_soft[41]$_DFFE_PN0P_/CLK; 1 of 8080 pins over
   figures: setup_slack_ns=0.31657 hold_slack_ns=0.010898

Setup is +0.317 ns (goal +0.100) in func and sw_off and +0.388 ns in
shift. Fast hold is +0.0109 ns at u_ring_bank.u_ram_1 A_DIN[47] in every
mode, under the goal of +0.030 ns. The diodes stage of this commit pads
no hold endpoint, so that goal is left to the new diodes stage.

sw_redrive_2 is a buffer that the diodes stage adds to re-drive an
always-on net (net28549) whose diodes sat on VDD_SW rows. Its output net
is not fully extracted. The routing check, which would name an open, was
not run.

The slow clock pin sits on a leaf of a register gate in u_peak_unit that
serves six registers near (2,250, 1,220) um and one at (1,349, 1,595) um.
Its slew is 232 ps at the slow corner. Only three clock pins exceed 200 ps
there, so the typical limit of 150 ps maps to about 200 ps at the slow
corner. Commit a9bc6cf moves switched registers more than 300 um from
their leaf driver to leaf buffers of their own (run 31, row i).

The flow's finish report on the extracted layout gives the clock figures:

.. code-block:: text

   clk_core  PD_SW   flops  fast     7726     1.276     1.376     1.555     0.280
   clk_core  PD_SW   flops  slow     7726     3.071     3.291     3.781     0.710  over the aim

Both clock aims are missed: mean 3.291 ns against under 3.0 ns and spread
0.710 ns against 300 ps at the slow corner (fast 0.280 ns).

4. Result
---------

Run 32 shows the power goal met with 18.6 mW to spare. It is not a
release candidate: hold is under its goal, one net is open or partly
extracted, one clock pin breaks the slew limit and the clock aims are
missed. Run 33 builds commit a9bc6cf.

5. Run 33: clean build of commit a9bc6cf (stopped)
--------------------------------------------------

``make gds`` in a fresh clone at commit a9bc6cf with an empty build folder
reached the end of the repair rounds: clock stage 203 s (switched
clk_core registers 2.867 ns mean, 0.660 ns spread at the slow corner on
placement parasitics), routing 2,503 s, the two repair rounds 2,738 s,
ending at a worst setup slack of +0.17 ns and a worst hold slack of
+0.05 ns in the flow's own reading. The diodes stage of that commit then
stopped with a segmentation fault in OpenROAD right after the global
router reported one antenna violation:

.. code-block:: text

   [INFO GRT-0012] Found 1 antenna violations.
   Signal 11 received

No finished layout, GDS, extraction or sign-off exists for run 33, so the
clock aims on extracted parasitics, the clock-pin slew and hold at the
finish stage were not read. The rewritten diodes stage (antenna diodes at
SRAM inputs and hold pads read per mode on extracted parasitics) is in the
newest commit but has not run on any database.
