.. ==========================================================================
.. 31_clock_stage.rst : clock gating and tree ideas judged at the clock stage
.. ==========================================================================

Run 31: clock gating and tree structure at the clock stage
==========================================================

1. Runs
-------

Run 30 found release 1.1's clock network at 26.6 mW of 60.1 mW, 23.2 mW of
it in 1,691 sg13g2_buf_16 cells, and another 21.1 mW in the registers,
most of it clock-pin power of registers that hold their value. Each idea
below was built from synthesis through the clock stage (``make cts`` in a
build folder of its own, 4 threads) and judged there, on placement
parasitics, before anything was routed. Ideas that share a placement are
compared on that placement. Placement A is the netlist with register gates
in every unit, placement B the netlist with register gates in the switched
units only (section 2).

===  =========  ====================================================================
Row  Placement  Idea
===  =========  ====================================================================
R    run 28     Release 1.1's clock stage, for reference
a    A          Register gates in every unit, groups of two or more; tree as in
                release 1.1
b    A          As a, with leaves of sg13g2_buf_4, tree levels of sg13g2_buf_8 and
                sg13g2_buf_8 gate drivers
c    B          Register gates in the switched units without the decoder, groups of
                four or more; the tree builder builds only the port and unit-gate
                trees, and each register gate drives its own leaves
d    B          As c for gating; the tree builder builds every tree, balanced,
                with sg13g2_buf_4 leaves and sg13g2_buf_8 at every other level, the
                root included, and no dummy loads
e    B          As c, with each gate moved up its parent tree to the level whose
                arrival matches the parent's registers
===  =========  ====================================================================

2. Register gates
-----------------

Yosys's clockgate pass, ahead of flip-flop mapping, gives each group of
registers in one module that share a clock and an enable one
sg13g2_slgcp_1 (flow/synth.tcl). Its SCE pin is tied low by the pass and
connected to scan_en after flattening. Applied to every unit (row a), it
inferred 187 gates over 4,298 registers, besides the five gates of the
RTL:

.. code-block:: text

   flops 8080 gates 192
   u_viterbi       gates   36 flops 1950
   u_window_sched  gates   47 flops 1217
   g_engine[0]     gates   13 flops 1043
   u_peak_unit     gates   54 flops  971

The design review of the change (doc/design_review.rst, section 6) found
that an always-on gate whose enable follows the clamps or the power-loss
flag would sample an asynchronous edge in its latch (row C3). Run 30 showed
that the decoder's own gate is open for 0.8% of the workload, so gates
behind it save nothing and only lengthen its branch. Placement B therefore
infers gates only in the switched units other than the decoder, for
groups of at least four registers: 134 gates over 3,153 of the 8,080
registers (39%). The synthesized netlist has 73,406 cells against 79,543
for release 1.1, since each gated group loses its hold multiplexers.

====================  =====  =========
Unit                  Gates  Registers
====================  =====  =========
u_window_sched           45      1,213
u_peak_unit              53        968
g_engine[0]              11        266
g_engine[1]              11        266
u_frag_matcher            7        257
u_combiner                2         98
u_ring_bank               4         53
u_host_bridge             1         32
Total                   134      3,153
====================  =====  =========

3. Results
----------

The table gives each row's clock stage. Clock buffers are counted from its
netlist. The clock network figure is OpenSTA's clock group from
``report_power`` at the slow corner with every clock net toggling at its
clock's rate, so it compares the trees alone and shows nothing of what the
gates save. Latency and spread are those of the switched clk_core registers
at the slow corner (the clock report of the stage), and setup and hold are
after the stage's repair in the functional mode.

===  =============  ==========  =============  =============  ========  =========  ==========
Row  Clock buffers  Clock net   PD_SW mean,    PD_SW spread   Setup     Hold       Hold cells
     buf_16         power (mW)  slow (ns)      slow / fast    (ns)      fast (ns)
===  =============  ==========  =============  =============  ========  =========  ==========
R    1,831          31.5        3.084          0.464 / 0.318  +0.152    +0.030     663
a    2,459          24.5        3.414          0.387 / 0.290  +0.118    +0.030     612
b    1,637          18.4        3.573          0.601 / 0.320  +0.146    +0.030     744
c    252            11.7        3.063          2.437 / 1.040  +0.290    +0.029     1,928
d    37             11.9        3.288          0.717 / 0.298  +0.307    +0.029     968
e    not counted    not read    3.335          3.204 / 1.362  +0.101    +0.026     2,480
===  =============  ==========  =============  =============  ========  =========  ==========

Row b lowered the tree's power by a quarter against row a, but the tree
builder still put sg13g2_buf_16 at the last H-tree level and for its 250
delay buffers, and added dummy loads. Rows c and d remove both.

Row c builds trees only from the ports and behind the switched and unit
gates (clock_tree_synthesis -clk_nets) and lets each register gate drive
its own leaves. Its tree is the lightest, but the tree builder does not
balance trees that it builds apart: the register groups ranged from
1.96 ns to 4.40 ns, and hold repair needed three times release 1.1's
delay cells. Row e moved every gate up its parent tree to the level whose
arrival, with the gate's own branch, came closest to the parent's
registers (within 150 um of the gate). The median gate stayed 0.32 ns off
its target and the tenth worst 0.94 ns, since a tree's upper levels rarely
pass within reach of a gate, and the spread grew to 3.2 ns. Row e was
stopped after the functional repair.

Row d keeps the tree builder's own balance of every branch and reaches the
same clock network power as row c. Its spread, 0.717 ns at the slow
corner on placement parasitics, comes from eleven register groups of the
pending table and the engines' tag registers at 3.5 to 3.8 ns, against a
median group of 3.27 ns. Its setup margin after repair is twice release
1.1's. Row d is the structure of release 1.2 (flow/cts_settings.tcl).

Rows a to e named each inferred gate clock_gate_N by a second enumeration
after the pass. Two syntheses of the same script then gave different
names, and so different placements, since that enumeration does not
follow a fixed order. Without it the inferred gates keep the cell names of
the flow's own enumeration, and two syntheses are byte-equal (73,685
cells, the same 134 register gates). Release 1.2 is built that way, so its
placement is not placement B, and its clock stage repeats row d's
structure on a placement of its own (run 32).

4. Unit gates and far registers
-------------------------------

The full build of row d (run 32) missed both clock aims on the extracted
layout and broke the clock-pin slew limit at one register. Its clock
stage is row C below, on release 1.2's own placement (placement C, commit
163cf07). The group table of that stage (flow/clock_balance.tcl's groups
with their latencies) showed the cause of the mean. The tree builder had
put 266 delay buffers in, and the switched registers without a gate of
their own carried ten of them (1.1 ns) between the switched gate and
their tree. Every group was padded to the slowest, the register gates
behind the engines' unit gates, which carried none:

.. code-block:: text

   group                                   sinks  mean   delay buffers
   g_engine[1].u_engine.cell_799              70  3.596  0
   g_engine[0].u_engine.cell_793              70  3.516  0
   u_core_clocks.u_sw_gate.u_icg           1,076  3.293  10
   u_peak_unit.u_chan_state.cell_574          11  3.289  15

The engines' and the decoder's unit gates took their clock from leaves of
the switched tree, at 1.65 to 1.72 ns. Rows f to i were built from row C's
placement, each with ``make cts`` alone (4 threads, about 4 minutes).

===  ====================================================================
Row  Idea
===  ====================================================================
C    Row d on placement C (run 32's clock stage)
f    C, with each unit gate (name \*.u_clk_gate.u_icg) clocked from the net
     below the root buffer of its parent tree
g    f, with every switched leaf padded by an sg13g2_buf_4 while 0.12 ns
     early against the latency that 80% of the registers reach, and each
     register gate whose leaves run 0.06 ns late clocked one level higher
h    f, with each switched register more than 300 um from its leaf's
     driver moved to a new leaf buffer on the same net
i    h, with the new leaf buffer fed two levels above the leaf (one level
     where the fanout limit leaves no room), switched registers only
===  ====================================================================

Latency and spread are those of the switched clk_core registers on
placement parasitics, setup and hold after the stage's functional repair.

===  =============  =============  ========  =========
Row  PD_SW mean,    PD_SW spread   Setup     Hold
     slow (ns)      slow / fast    (ns)      fast (ns)
===  =============  =============  ========  =========
C    3.337          0.466 / 0.271  +0.133    +0.020
f    2.862          0.507 / 0.274  +0.130    +0.030
g    2.893          0.562 / 0.308  +0.064    +0.028
h    2.862          0.748 / 0.417  +0.130    +0.030
i    2.867          0.660 / 0.264  +0.130    +0.028
===  =============  =============  ========  =========

Row f takes 0.47 ns off the mean, since the group balance then removes
the padding of the other branches. A first version of row g set its
target afresh each round, so the target rose with the padding (2.905 to
3.066 ns over four rounds, 2,960 pad buffers); it was stopped after the
stage's balance. With a fixed target, row g still padded 942 leaves,
lifting a gate made all its leaves early so that they were padded in the
next round, and the spread grew. Row g was dropped.

The registers far from their leaf driver, 26 on 19 new leaf buffers in
rows h and i, arrive late when fed from their own net (row h, 3.428 ns at
the latest). Fed from two levels up (row i) they stop being the latest,
and the latest group is a pending-table gate in u_window_sched at 3.34 ns.
Row i moved always-on registers as well, which made three synchronizer
flops 0.3 ns early, so the pass was limited to switched registers. That
is the structure of commit a9bc6cf (doc/specification.rst, section 11.4),
whose clean build is run 33. Its clock stage repeats row i for the
switched registers (2.867 ns, 0.660 ns) with the always-on flops at
2.739 ns and 0.066 ns.

5. Not met, not read
--------------------

The spread aim (300 ps, slow corner) is met by no row. Row i's 0.660 ns
comes from groups whose leaves the group balance cannot reach: the
largest switched tree alone spans 2.68 to 3.10 ns, late towards the south
edge, and the latest register-gate groups carry no delay buffer to take
out. The mean aim is met at this stage by rows f to i; the extracted
figure is run 33's.

Rows f to i count no clock buffers and read no power at the clock stage.
The reading of power with the workload's activity at the clock stage was
not finished in this run; run 32 read release 1.2's power with the
sign-off power check on its finished layout instead (32.430 mW).
