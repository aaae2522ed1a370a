.. ==========================================================================
.. 40_release13_trial.rst : first full build at 8.0 ns
.. ==========================================================================

Run 40: first full build at 8.0 ns
==================================

1. Run
------

Commit e73301b (the RTL and early SRAM clocks of runs/39 on release 1.2's
clock stage) was cloned with an empty build folder and built with ``make
gds`` on the flow's pinned thread counts, beside other jobs on the same
machine. The build started at 08:16 and stopped after 2 hours 54 minutes
in the diodes stage's own check, as that check must when a target is
missed:

.. code-block:: text

   [ERROR FLW-0053] Targets missed in func: slow setup -0.0231 ns, under 0.100 ns

No finish stage, GDS or sign-off followed. The stage times are listed
below.

==================  ========  =========================================================
Stage               Time (s)  Result
==================  ========  =========================================================
clock stage         330       setup +0.135 ns, fast hold +0.028 ns (placement parasitics)
shift session       42        setup +0.212 ns
routing             2,727     global route setup +0.040 ns, fast hold -0.118 ns before repair
repair rounds       2,892     round 1 from -1.15 ns, round 2 from +0.15 ns setup and -0.19 ns hold
leaves stage        1,226     15 far-gate leaf buffers on 9 nets, 24 nets routed again, 0 violations
diodes stage        2,451     46 hold pads, then the check above
==================  ========  =========================================================

2. Timing after the antenna session
-----------------------------------

The diodes stage extracted the layout after its antenna session and read
every mode at both corners. Setup in func and sw_off was -0.023 ns, hold
-0.072 ns fast and -0.128 ns slow before the 46 pads, and after the pads
+0.040 ns fast and +0.058 ns slow. Shift and capture read +0.695 ns of
setup.

The worst setup path runs from u_cmul.coef_sum[1] to u_cmul.k3_low[23] in
g_engine[0]'s butterfly, 26 cells of the multiply stage. Its launch
register is clocked at 2.756 ns and its capture register at 2.531 ns on
the extracted layout, so 0.225 ns of the path's time goes to skew between
two registers of one multiplier. The next classes are the soft-bit memory
u_ram_0's read into u_combiner.capture_0 (+0.16 ns, the memory that found
no early tap) and the engine's unit gate enable (+0.31 ns). With release
1.2's clock stage the switched registers spread over 960 ps on this
placement at the clock stage, so skew inside a unit is the cause, not the
logic depth that runs/39 removed.

3. The new clock stage on this placement
----------------------------------------

The clock stage of runs/38 (gated groups balanced in the tree) was run
alone on the same RTL and placement (commit a72c771, which adds that
stage to e73301b). It is compared below with this run's clock stage, both
on placement parasitics.

=======================  ==================  ==================
Figure                   Run 40 clock stage  Balanced in tree
=======================  ==================  ==================
PD_SW slow mean, spread  2.790, 0.960 ns     2.961, 0.463 ns
PD_SW fast mean, spread  1.288, 0.462 ns     1.328, 0.252 ns
Setup func, shift        +0.135, +0.212 ns   +0.135, +0.313 ns
Hold fast                +0.028 ns           +0.030 ns
Clock stage time         330 s               653 s
=======================  ==================  ==================

The balance left 1,499 reports of a late group or leaf with no earlier tap
within reach, so the spread stays over the 300 ps aim on this placement
(284 ps on run 38's placement). The worst SRAM clock pin reads 242 ps at
the typical corner behind its early-tap buffer, and the worst register
clock pin 113.7 ps.

A second try let leaves, and not only gates, take an earlier tap through
a feed buffer. It raised 78 taps over six rounds against 43, and left the
spread at 463 ps and the latest register at 3.248 ns, since the late
groups that set the spread had no tap within reach either way. That
change was not kept. The latest registers are the scheduler's engine
descriptor (u_window_sched.eng_desc, 3.24 to 3.25 ns), behind a register
gate whose own tree has three buffer levels, and the earliest are
g_engine[1]'s pass counter (2.78 ns).

4. Not checked
--------------

Neither the new clock stage nor the 7.0 ns crossing bound of the later
commits was routed. Sign-off, power, IR drop, DRC, the antenna probe and
the project's checks were not run on this build, since it stopped before
the finish stage. Equivalence was not run, since it needs the final
netlist.
