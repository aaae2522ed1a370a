.. ==========================================================================
.. 24_repair_rounds.rst : repair rounds with the shift mode and direct fixes
.. ==========================================================================

Run 24: repair rounds on the routed layout of run 22
====================================================

1. Run
------

``make gds`` from the routed database of run 22 (build/flow/8_route,
unchanged): the repair loop with the new rounds, then finish, GDS and
picture. Every stage before the loop was kept, since none of its inputs
changed. Each round ran on 8 threads: round 1 took 67 minutes, round 2
42 minutes, and finish 226 s.

2. Causes read on the layout of run 23
--------------------------------------

Run 23 left four misses. Each was read on the finished database of run 22
with its extracted parasitics before anything was changed.

- The func setup miss (-0.097 ns at u_out_fifo.commit_ptr[8]) runs through
  sg13g2_buf_1 placement repeaters that each drive 130 to 146 fF at 0.68 to
  0.93 ns of slew. The resizer listed the path as unrepairable and sized
  none of them. 79 buffers stood more than 25 um outside the box of the pins
  they join, 46 of them more than 50 um and five more than 300 um.
- The shift misses (recovery -0.157 ns) run from rst_core_n through the
  bypass and a chain of five sg13g2_buf_2 and sg13g2_buf_1 repeaters, each
  driving 115 to 150 fF. Only the clock stage had timed the shift mode, and
  on placement estimates.
- The clock root clkbuf_0_clk_core_regs (sg13g2_buf_16) drives 32
  sg13g2_buf_16 leaf drivers that stand within 170 x 15 um of it: the tree
  builder, with 500 um between buffers, left no level between them.
- The two SRAM inputs over their slew limit are driven by one sg13g2_buf_1
  each, 260 um from the macro pin. The resizer's own estimate put them
  within the limit, so repair_design left them.

3. Changes to the repair round
------------------------------

A round now extracts the database, repairs setup and recovery of the shift
mode in a session of its own on that extraction (flow/eco_mode.tcl), and
then runs the functional round (flow/eco.tcl) on the same extraction. The
functional round routes the shift session's cells with its own. Before the
resizer runs, it splits every clock net over the fanout limit of 8 among
copies of its driver, each copy in the middle of a group of loads taken in
order along the net, and it moves every buffer that stands over 50 um
outside its pins' box back to their middle. After setup repair it gives
the next larger cell to every driver over 0.4 ns of slew on a path still
under the setup margin, and after the last repair_design it does the same
for the drivers of pins still over their slew limit (flow/eco_fixes.tcl).
Edits made outside the resizer leave its estimator stale (EST-0104), so the
round estimates again and reads its extraction once more after them. Pin
swaps are left out of setup repair.

A dry round on the last database of run 22, stopped before routing, went
from -0.194 to +0.07 ns in shift and from -0.10 to +0.17 ns in func, and
mended the two SRAM inputs.

4. Rounds
---------

Each row gives the timing that the round read on its own extraction, before
it changed anything, and what it changed.

=====  ===========  ==========  ==========  =============================================
Round  Func setup   Func hold   Shift       Changes
=====  ===========  ==========  ==========  =============================================
1      -0.91 ns     -0.04 ns    -0.21 ns    shift: 3 cells upsized (to +0.07 ns);
                                            func: the always-on clock root split in 4,
                                            44 repeaters moved back, 80 SRAM output
                                            buffers, 27 repair buffers, 49 hold cells,
                                            2 path and 6 slew drivers upsized; 224
                                            cells, 274 nets routed again
2      -0.00 ns     -0.08 ns    +0.15 ns    func: 6 repeaters moved back, 2 repair
                                            buffers, 19 hold cells; 31 cells, 34 nets
3      +0.24 ns     +0.05 ns    +0.19 ns    stopped in repair_design, RSZ-0074
=====  ===========  ==========  ==========  =============================================

Round 1 routed in two passes of detailed routing: 8 antenna violations were
mended with 15 diodes and the changed nets routed again, to 0 violations.
Round 2 routed to 0 violations without an antenna pass.

The third round read round 2's result as met in every mode, with no
violator of slew, capacitance or fanout, and then stopped on its second
repair_design:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'g_engine\[0\].u_engine.u_butterfly.u_cmul.cell_2135/Y' and net '_02924_'
   at grid (262800, 1515600): found route to 1 pins, expected 2

This is the net that stopped the third round of run 22, so pin swaps were
not its cause; why its kept global route is stale in a third round was not
found. The loop is held to two rounds (ECO_ROUNDS in flow/backend.mk), and
round 2's database went on to finish, as make with two rounds writes it.

5. Finish
---------

Timing on the finished layout, extracted (build/flow/9_finish):

.. code-block:: text

   Check  Corner Group           WNS (ns)    TNS (ns)  Failing
   setup  slow   clk_core           0.243       0.000        0
   setup  slow   clk_host           2.589       0.000        0
   setup  slow   asynchronous       3.420       0.000        0
   hold   fast   clk_core           0.051       0.000        0
   hold   fast   clk_host           0.060       0.000        0
   hold   slow   clk_core           0.138       0.000        0

The finish stage's electrical report lists no violator. Splitting the
always-on root took the always-on flops from 3.107 to 2.903 ns mean
insertion delay and from 335 to 193 ps of spread at the slow corner; the
switched flops are unchanged (3.044 ns, 539 ps).

=========================  =========================  ============================
Figure                     Run 22                     Run 24
=========================  =========================  ============================
Setup, clk_core, slow      -0.097 ns                  +0.243 ns
Hold, fast / slow          +0.051 / +0.096 ns         +0.051 / +0.138 ns
Shift, on extraction       not timed                  +0.19 ns (round 3's reading)
Clock net fanout           32 at most                 8 at most
SRAM input slew            0.649 ns against 0.595 ns  within the limit
PD_AON flops, slow         3.107 ns mean, 335 ps      2.903 ns mean, 193 ps
Cells without fill, decap  98,287                     98,329
Standard-cell area         1,379,846 um2              1,380,288 um2
=========================  =========================  ============================

The 54,616 decap cells of run 22 stay in place; finish added 121,015
fill cells. Shift timing after round 2's routing was read only by round 3
and by the sign-off of run 25.
