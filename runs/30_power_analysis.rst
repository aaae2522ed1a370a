.. ==========================================================================
.. 30_power_analysis.rst : power of release 1.1 by unit and clock branch
.. ==========================================================================

Run 30: where the power of release 1.1 goes
===========================================

1. Run
------

Release 1.1 (commit 5f2a0f1, run 29) is signed off at 60.075 mW at the
workload. That figure is the sign-off power check's estimate at the slow
corner (1.08 V, 125 C), on the extracted parasitics and the activity of
the bench's sustained workload, and the SRAMs' share rests on the kit's
Liberty models. No stage and no check ran again. Two scripts read the
results of run 29 (RUN29 is that run's build folder):

.. code-block:: text

   FLOW_ODB=$RUN29/eco1/2_finish/6_final.odb FLOW_OUT=build/analysis \
     FLOW_REPORTS=build/analysis openroad -no_init -no_splash -threads 4 \
     -exit scripts/clock_tree_tables.tcl
   python3 scripts/power_tables.py \
     --instances $RUN29/signoff/eco1/power/instances.tsv \
     --report $RUN29/signoff/eco1/report.json \
     --tree build/analysis/clock_tree.tsv --sinks build/analysis/clock_sinks.tsv \
     --activity $RUN29/signoff/eco1/activity/activity.tcl

scripts/clock_tree_tables.tcl walks the clk_core and clk_host trees of the
final database from the ports through buffers, inverters and clock gates
(37 s). For every cell it writes the gate branch, the level below the
branch's gate, the fanout, the routed length of its net (the router's
detailed-route figure) and the net's wire and pin capacitance from the
slow SPEF beside the database, whose unit line carries sign-off's 1.12
scale. It reached all 8,080 registers and 18 SRAM clock pins and no other
kind of sink:

.. code-block:: text

   Clock network: 2726 cells and ports, 8080 registers of 8080, 0 other sinks

The counts agree with the finish stage's clock report of run 29: 139
always-on and 7,726 switched clk_core flops and 215 clk_host flops.

scripts/power_tables.py (6 s) sums the power check's rows per instance
(instances.tsv) by group, by unit and by branch, and stops with an error
when a group, the internal, switching or leakage sum or the total differs
from the report's figure by more than 0.0005 mW. Every sum matched:

.. code-block:: text

   clock network total 26.576, registers total 21.132, combinational total
   3.713, macros total 8.654, internal 48.302, switching 11.660, leakage
   0.114, total 60.075

Both scripts fail on bad input. With the database of the clock stage,
which has no SPEF beside it, the dump stopped with ``[ERROR FLW-0060] no
extracted parasitics .../7_cts_slow.spef`` (exit 1). The tables stopped
with exit 1 on instances.tsv cut to its first 100,000 lines
(``clkbuf_0_clk_core_regs_split_3 of the clock dump has no power row``), on
a copy of report.json with clock_power_mw set to 25.0 (``clock network
total 26.5755 mW against 25.0000 mW``) and on a missing activity file.

The report's groups were matched by the sums, not read from the tool. Its
clock group holds the 2,207 tree buffers and gates and the tree builder's
517 dummy loads (clkload cells, which have no output net). Decap, fill and
diode cells are in the combinational group, and registers are the 8,080
flops. Every table below was printed by the second command and is pasted
unchanged.

2. Power by group and unit
--------------------------

The sign-off groups are listed below.

=============  =======  ===========  ============  ==========  ========  ======  =========
Group            Cells  Internal mW  Switching mW  Leakage mW  Total mW   Share  Report mW
=============  =======  ===========  ============  ==========  ========  ======  =========
clock network    2,724       17.776         8.785       0.014    26.576   44.2%     26.576
registers        8,080       20.703         0.403       0.025    21.132   35.2%     21.132
combinational  263,130        1.200         2.460       0.053     3.713    6.2%      3.713
macros              13        8.622         0.011       0.022     8.654   14.4%      8.654
total          273,947       48.302        11.660       0.114    60.075  100.0%     60.075
=============  =======  ===========  ============  ==========  ========  ======  =========

The next table gives each unit of the first hierarchy level, with the two
engines apart. Clock cells of the top level are counted by the unit whose
gate heads their branch. The switched branch, the clk_core root with its
always-on branch and the clk_host tree have no unit gate and stand in rows
of their own. The top-level row holds repair and hold buffers, port
buffers, fill, decap and diodes.

=====================================  =======  =========  ===========  ===========  ============  ==========  ========  ======
Unit                                     Cells  Registers  Clock cells  Internal mW  Switching mW  Leakage mW  Total mW   Share
=====================================  =======  =========  ===========  ===========  ============  ==========  ========  ======
switched branch (u_sw_gate)              1,128          0        1,128       11.308         5.635       0.006    16.949   28.2%
g_engine[0]                             17,846      1,043          393       10.292         2.254       0.015    12.560   20.9%
g_engine[1]                             17,931      1,043          445       10.334         2.169       0.015    12.518   20.8%
u_window_sched                           7,383      1,405            0        4.943         0.078       0.007     5.028    8.4%
u_peak_unit                              9,989      1,303            0        4.638         0.105       0.008     4.751    7.9%
u_ring_bank                              1,800        282            0        2.008         0.059       0.012     2.079    3.5%
u_frag_matcher                           3,360        426            0        1.505         0.001       0.003     1.509    2.5%
clk_core root and always-on tree           108          0          108        0.897         0.360       0.000     1.258    2.1%
top level (repair, hold, fill, decap)  184,737          0            0        0.280         0.830       0.018     1.127    1.9%
u_combiner                               2,633        236            0        0.774         0.002       0.007     0.783    1.3%
u_out_fifo                                 774        196            0        0.558         0.000       0.001     0.559    0.9%
clk_host tree                               43          0           43        0.235         0.137       0.000     0.372    0.6%
u_host_regs                                780        109            0        0.186         0.000       0.001     0.187    0.3%
u_host_bridge                              571         38            0        0.152         0.000       0.000     0.152    0.3%
u_viterbi                               24,536      1,950          607        0.088         0.029       0.022     0.139    0.2%
u_pwr_ctrl                                 223         39            0        0.068         0.000       0.000     0.068    0.1%
u_core_clocks                               21          6            0        0.024         0.000       0.000     0.024    0.0%
u_aon_clamps                                77          2            0        0.008         0.000       0.000     0.008    0.0%
u_host_rst                                   7          2            0        0.003         0.000       0.000     0.003    0.0%
total                                  273,947      8,080        2,724       48.302        11.660       0.114    60.075  100.0%
=====================================  =======  =========  ===========  ===========  ============  ==========  ========  ======

The switched branch, the tree behind u_core_clocks.u_sw_gate that no unit
gate interrupts, is the largest single item at 16.95 mW, more than either
engine with its own tree. The decoder holds 1,950 registers and 24,536
cells but uses 0.14 mW, because the workload keeps its gate open in only
0.8% of the cycles.

3. Clock network by branch
--------------------------

The table gives each gate branch with its registers and SRAM clock pins.
Enabled is the ratio of the gate output's transitions to those of clk_core
in the workload's activity file. Cells mW is the power of the branch's
clock cells, Registers mW that of the flops that it clocks.

===================  =====================================  =======  ===========  =========  =========  =======  ========  ============  ===========
Branch               Gate                                   Enabled  Clock cells  Registers  SRAM pins  Wire mm  Cells mW  Registers mW  Together mW
===================  =====================================  =======  ===========  =========  =========  =======  ========  ============  ===========
clk_core root        none                                     1.000            2                           0.42     0.029         0.000        0.029
clk_core always-on   none                                     1.000          106        139          1     6.39     1.229         0.491        1.720
switched             u_core_clocks.u_sw_gate.u_icg            1.000        1,128      3,690          7   106.69    16.949        13.076       30.025
g_engine[0]          g_engine[0].u_engine.u_clk_gate.u_icg    0.765          393      1,043          4    36.87     3.899         3.597        7.496
g_engine[1]          g_engine[1].u_engine.u_clk_gate.u_icg    0.755          445      1,043          4    29.27     4.042         3.552        7.594
u_viterbi            u_viterbi.u_clk_gate.u_icg               0.008          276      1,118          1    37.76     0.043         0.041        0.084
u_viterbi.u_trellis  u_viterbi.u_trellis.u_clk_gate.u_icg     0.002          331        832               24.64     0.012         0.017        0.029
clk_host             none                                     1.000           43        215          1     5.89     0.372         0.357        0.730
total                                                                      2,724      8,080         18   247.93    26.576        21.132       47.707
===================  =====================================  =======  ===========  =========  =========  =======  ========  ============  ===========

The switched branch and its 3,690 registers take 30.0 mW, half of the
block's power. Those registers belong to the window scheduler (1,405), the
peak unit (1,303), the fragment matcher (426), the ring bank (282), the
combiner (236) and the host bridge (38), which have no gate of their own
(design specification, section 11.1). The two engines take 7.5 and 7.6
mW with their gates open 76% of the time. The decoder's two branches take
0.11 mW.

The clock nets switch 96.7 pF in all, listed below by branch. Tree inputs
are the buffer, inverter and gate inputs on a branch's nets, dummy loads
the inputs of the dummy cells, and sinks the register clock pins (2.79 fF
each) and SRAM clock pins.

===================  =======  ==============  ==============  ========  ========  ==========  ================
Branch               Wire pF  Tree inputs pF  Dummy loads pF  Sinks pF  Total pF  Wire share  Net switching mW
===================  =======  ==============  ==============  ========  ========  ==========  ================
clk_core root          0.053           0.053           0.000     0.000     0.106       49.9%             0.003
clk_core always-on     1.163           1.049           0.058     0.392     2.661       43.7%             0.357
switched              16.986          12.829           1.872    10.329    42.017       40.4%             5.635
g_engine[0]            5.739           3.914           0.625     2.927    13.205       43.5%             1.355
g_engine[1]            4.620           4.023           1.073     2.927    12.643       36.5%             1.280
u_viterbi              6.201           3.583           0.449     3.125    13.359       46.4%             0.014
u_viterbi.u_trellis    4.076           3.235           0.682     2.323    10.316       39.5%             0.003
clk_host               1.120           0.653           0.022     0.604     2.399       46.7%             0.137
total                 39.957          29.340           4.782    22.628    96.707       41.3%             8.785
===================  =======  ==============  ==============  ========  ========  ==========  ================

Wire is 41% of the switched capacitance and the inputs of tree cells are
another 30%, against 23% for the sinks themselves. The buf_16 input alone
is 16.2 fF, nearly six register clock pins. Net switching power follows
C x V^2 x f: the switched branch's 42.0 pF at 1.08 V and 115 MHz gives
5.64 mW, the table's 5.635 mW. The 248 mm of clock wire is 5.6% of the
design's 4,443 mm, and its 40.0 pF is 5.2% of the 774.6 pF of wire
capacitance at the slow corner, yet it carries 8.79 of the 11.66 mW of
switching power.

4. Buffers, levels and gate drivers
-----------------------------------

Every buffer that drives a clock net is a buf_16, the largest of the tree
builder's list, except the 511 buf_4 leaf buffers that the clock stage adds
for registers left on branch nets (clock_leaf cells). The counts by branch
are listed below.

===================  =====  ======  =======  ===========  =====
Branch               buf_4  buf_16  slgcp_1  dummy loads  Total
===================  =====  ======  =======  ===========  =====
clk_core root                    2                            2
clk_core always-on      25      60                    21    106
switched               184     748        1          195  1,128
g_engine[0]             94     220        1           78    393
g_engine[1]            106     224        1          114    445
u_viterbi               24     215        1           36    276
u_viterbi.u_trellis     77     182        1           71    331
clk_host                 1      40                     2     43
total                  511   1,691        5          517  2,724
===================  =====  ======  =======  ===========  =====

The table gives the power of each master. Internal power of the buffers
(16.39 mW) is almost twice the switching power of the nets that they drive
(8.78 mW).

============  =====  ===========  ============  ========  =======
Master        Count  Internal mW  Switching mW  Total mW  uW each
============  =====  ===========  ============  ========  =======
buf_4           511        1.192         0.795     1.988     3.89
buf_16        1,691       15.201         7.984    23.197    13.72
slgcp_1           5        0.009         0.006     0.015     2.95
dummy buf_2       2        0.003         0.000     0.003     1.74
dummy buf_8      71        0.335         0.000     0.335     4.72
dummy buf_16    107        0.884         0.000     0.885     8.27
dummy inv_1     113        0.026         0.000     0.026     0.23
dummy inv_2      84        0.029         0.000     0.029     0.34
dummy inv_4     125        0.080         0.000     0.080     0.64
dummy inv_8      14        0.014         0.000     0.014     1.03
dummy inv_16      1        0.003         0.000     0.003     2.70
total         2,724       17.776         8.785    26.576     9.76
============  =====  ===========  ============  ========  =======

Wire and capacitance by tree level are listed below, for the cells that
drive a net. Consecutive levels that hold only single-load buffers share
one row, and Fanout is the mean number of loads a cell.

===================  =======  =====  ===================  ======  =======  =======  ========  =====
Branch               Level    Cells  Masters              Fanout  Wire um  Wire fF    Pin fF     mW
===================  =======  =====  ===================  ======  =======  =======  ========  =====
clk_core root        1            1  1xbuf_16                1.0        7      0.9      16.2  0.015
clk_core root        2            1  1xbuf_16                1.0       10      1.5       4.6  0.014
clk_core always-on   1 to 23     23  23xbuf_16               1.0      517     70.8     373.5  0.361
clk_core always-on   24           1  1xbuf_16                4.0      361     49.1      64.9  0.029
clk_core always-on   25           4  4xbuf_16                8.0      488     82.7     519.6  0.135
clk_core always-on   26          32  32xbuf_16               3.2    3,853    730.5     306.1  0.553
clk_core always-on   27          25  25xbuf_4                3.4    1,172    229.5     234.6  0.145
switched             0            1  1xslgcp_1               1.0       10      1.4      16.2  0.005
switched             1            1  1xbuf_16                2.0    1,070    129.7      32.5  0.035
switched             2            2  2xbuf_16                1.0    1,101    137.9      32.5  0.049
switched             3            2  2xbuf_16                1.5      368     46.6      48.7  0.039
switched             4            3  3xbuf_16                1.3      605     93.0      42.6  0.058
switched             5 to 10     12  12xbuf_16               1.0      743     92.4     194.9  0.196
switched             11           2  2xbuf_16                1.5      645     93.7      37.1  0.044
switched             12           2  2xbuf_16                1.0       98     15.4      20.9  0.031
switched             13           1  1xbuf_16                2.0      986    128.5      32.5  0.035
switched             14           2  2xbuf_16                2.0    1,687    211.9      64.9  0.064
switched             15           4  4xbuf_16                4.0    4,051    559.2     259.8  0.164
switched             16          16  16xbuf_16               8.0   11,111  1,781.0   2,078.2  0.736
switched             17         128  128xbuf_16              5.0   35,261  5,458.1  10,347.3  3.807
switched             18         582  573xbuf_16 9xbuf_4      5.9   41,229  6,918.2  10,160.4  9.762
switched             19         175  175xbuf_4               3.4    7,726  1,319.4   1,662.0  0.978
g_engine[0]          0            1  1xslgcp_1               1.0       11      1.2      16.2  0.004
g_engine[0]          1            1  1xbuf_16                4.0      883    109.9      64.9  0.028
g_engine[0]          2            4  4xbuf_16                2.0    2,323    270.4     129.9  0.081
g_engine[0]          3            8  8xbuf_16                4.0    3,723    578.5     519.5  0.195
g_engine[0]          4           32  32xbuf_16               6.2   14,785  2,257.7   3,046.0  0.874
g_engine[0]          5          186  175xbuf_16 11xbuf_4     4.9   11,720  1,951.1   2,919.1  2.257
g_engine[0]          6           83  83xbuf_4                3.3    3,421    569.8     771.0  0.347
g_engine[1]          0            1  1xslgcp_1               1.0        6      0.7      16.2  0.004
g_engine[1]          1            1  1xbuf_16                4.0    1,186    145.1      64.9  0.031
g_engine[1]          2            4  4xbuf_16                8.0    3,435    484.4     519.6  0.143
g_engine[1]          3           32  32xbuf_16               7.1   10,541  1,652.5   3,502.8  0.844
g_engine[1]          4          202  187xbuf_16 15xbuf_4     4.4    9,652  1,583.0   2,964.3  2.318
g_engine[1]          5           91  91xbuf_4                3.8    4,450    754.3     955.4  0.400
u_viterbi            0            1  1xslgcp_1               1.0        6      0.8      16.2  0.001
u_viterbi            1            1  1xbuf_16                2.0      827     98.3      32.5  0.000
u_viterbi            2            2  2xbuf_16                1.0       18      2.4      32.5  0.000
u_viterbi            3            2  2xbuf_16                1.0       37      5.8      20.9  0.000
u_viterbi            4 to 5       2  2xbuf_16                1.0       27      3.7      32.5  0.000
u_viterbi            6            1  1xbuf_16                2.0      982    124.9      32.5  0.000
u_viterbi            7            2  2xbuf_16                4.0    1,402    176.4     129.9  0.001
u_viterbi            8            8  8xbuf_16                4.0    3,890    575.6     519.5  0.002
u_viterbi            9           32  32xbuf_16               5.9   13,251  2,250.5   3,037.9  0.009
u_viterbi            10         167  165xbuf_16 2xbuf_4      6.5   16,605  2,840.2   3,119.3  0.025
u_viterbi            11          22  22xbuf_4                3.0      713    122.7     184.4  0.001
u_viterbi.u_trellis  0            1  1xslgcp_1               1.0        7      1.0      16.2  0.000
u_viterbi.u_trellis  1            1  1xbuf_16                1.0       35      4.9      16.2  0.000
u_viterbi.u_trellis  2            1  1xbuf_16                8.0    1,427    179.2     129.9  0.000
u_viterbi.u_trellis  3            8  8xbuf_16                4.0    2,870    492.9     519.5  0.001
u_viterbi.u_trellis  4           32  32xbuf_16               5.0    8,128  1,352.4   2,579.5  0.003
u_viterbi.u_trellis  5          144  140xbuf_16 4xbuf_4      5.1    9,494  1,588.5   2,347.7  0.007
u_viterbi.u_trellis  6           73  73xbuf_4                3.1    2,684    456.6     631.3  0.001
clk_host             1            1  1xbuf_16                8.0      536     79.2     129.9  0.018
clk_host             2            8  8xbuf_16                4.0      900    180.0     519.5  0.086
clk_host             3           31  31xbuf_16               6.9    4,012    812.2     599.4  0.259
clk_host             4            1  1xbuf_4                 5.0       61     12.1      14.0  0.003
===================  =======  =====  ===================  ======  =======  =======  ========  =====

On the switched branch, 625 cells drive the registers: 441 buf_16 at
level 18 with 7.0 registers and 33 fF each on average, and 184 buf_4 with
3.3 registers and 16 fF. On that branch a buf_16 draws 13.0 uW of
internal power on average and a buf_4 3.3 uW.

Single-load buffers left after the balance pass are listed below, with the
driver beside each gate.

===================  ===================  ==============  =========  =======  =====
Branch               Single-load buffers  Named delaybuf  Masters    Wire um     mW
===================  ===================  ==============  =========  =======  =====
clk_core root                          1               0  1xbuf_16         7  0.015
clk_core always-on                    23              23  23xbuf_16      517  0.361
switched                              19              17  19xbuf_16    2,152  0.327
u_viterbi                              5               3  5xbuf_16        67  0.001
u_viterbi.u_trellis                    1               0  1xbuf_16        35  0.000
===================  ===================  ==============  =========  =======  =====

===================  ========================================  ======  ============  ======  ==============  =======  ======  =======  =========
Branch               Driver                                    Master  Gate wire um  Fanout  Driver wire um  Wire fF  Pin fF  Gate mW  Driver mW
===================  ========================================  ======  ============  ======  ==============  =======  ======  =======  =========
switched             clock_gate_drive29801                     buf_16           9.8       2           1,070    129.7    32.5    0.005      0.035
g_engine[0]          clkbuf_0_g_engine[0].u_engine.clk_engine  buf_16          10.8       4             883    109.9    64.9    0.004      0.028
g_engine[1]          clkbuf_0_g_engine[1].u_engine.clk_engine  buf_16           5.6       4           1,186    145.1    64.9    0.004      0.031
u_viterbi            clock_gate_drive29802                     buf_16           5.8       2             827     98.3    32.5    0.001      0.000
u_viterbi.u_trellis  clock_gate_drive29803                     buf_16           7.1       1              35      4.9    16.2    0.000      0.000
===================  ========================================  ======  ============  ======  ==============  =======  ======  =======  =========

The 49 single-load buffers cost 0.70 mW in all. The always-on branch is a
chain of 23 buf_16 delay buffers (517 um) from the clk_core pin, which
holds the always-on flops at the mean latency of the clk_core registers.
g_engine[1]'s gate is fed from one of the switched branch's delay buffers
(delaybuf_4_clk_core). The buf_16 beside the switched gate drives 1,070 um
of wire from the fence to the first split of the switched tree, and the
one beside the decoder's gate 827 um. The engines' gates drive the root
buffer of their own tree directly, since it stands within 50 um of the
gate, so the clock stage added no driver there. The 517 dummy loads draw
1.38 mW, 0.89 mW of it in 107 dummy buf_16 cells.

5. Registers
------------

The flops' power is split below by branch, with the average for one flop.
Internal power includes the clock pin's, and switching power is that of
the flops' output nets.

===================  =========  ===========  ============  ==========  ========  ================  =============
Branch               Registers  Internal mW  Switching mW  Leakage mW  Total mW  Internal uW each  Total uW each
===================  =========  ===========  ============  ==========  ========  ================  =============
clk_core always-on         139        0.490         0.000       0.000     0.491              3.53           3.53
switched                 3,690       12.972         0.092       0.011    13.076              3.52           3.54
g_engine[0]              1,043        3.442         0.152       0.003     3.597              3.30           3.45
g_engine[1]              1,043        3.393         0.156       0.003     3.552              3.25           3.41
u_viterbi                1,118        0.037         0.001       0.003     0.041              0.03           0.04
u_viterbi.u_trellis        832        0.012         0.002       0.003     0.017              0.01           0.02
clk_host                   215        0.357         0.000       0.001     0.357              1.66           1.66
total                    8,080       20.703         0.403       0.025    21.132              2.56           2.62
===================  =========  ===========  ============  ==========  ========  ================  =============

A flop on a branch that runs every cycle draws about 3.5 uW, 98% of it
internal, so register power follows the clock rather than the data. The
engines' flops draw 3.4 uW at a 76% open gate, and the decoder's 0.04 uW.
The count by unit and branch is listed below.

==============  ==================  ========  ===========  ===========  =========  ===================  ========  =========  =====
Unit            clk_core always-on  switched  g_engine[0]  g_engine[1]  u_viterbi  u_viterbi.u_trellis  clk_host  Registers     mW
==============  ==================  ========  ===========  ===========  =========  ===================  ========  =========  =====
u_viterbi                                                                   1,118                  832                1,950  0.058
u_window_sched                         1,405                                                                          1,405  4.959
u_peak_unit                            1,303                                                                          1,303  4.641
g_engine[1]                                                      1,043                                                1,043  3.552
g_engine[0]                                         1,043                                                             1,043  3.597
u_frag_matcher                           426                                                                            426  1.505
u_ring_bank                              282                                                                            282  1.052
u_combiner                               236                                                                            236  0.768
u_out_fifo                     131                                                                            65        196  0.559
u_host_regs                                                                                                  109        109  0.187
u_pwr_ctrl                                                                                                    39         39  0.068
u_host_bridge                             38                                                                             38  0.152
u_core_clocks                    6                                                                                        6  0.024
u_aon_clamps                     2                                                                                        2  0.008
u_host_rst                                                                                                     2          2  0.003
==============  ==================  ========  ===========  ===========  =========  ===================  ========  =========  =====

The clock network's power splits by kind of cell as follows.

=====================  =====  ===========  ================  ==========  ========  ======
Cells                  Count  Internal mW  Net switching mW  Leakage mW  Total mW   Share
=====================  =====  ===========  ================  ==========  ========  ======
clock gates                5        0.009             0.006       0.000     0.015    0.1%
buffers and inverters  2,202       16.393             8.779       0.013    25.185   94.8%
dummy loads              517        1.374             0.000       0.001     1.376    5.2%
total                  2,724       17.776             8.785       0.014    26.576  100.0%
=====================  =====  ===========  ================  ==========  ========  ======

Of the 26.58 mW of the clock network, 17.78 mW (67%) is the internal power
of its cells and 8.79 mW (33%) the switching of its nets. The clock gates
themselves draw 0.015 mW.

6. Registers under an enable
----------------------------

The table of this section comes from the clock gating trial.

7. Not read
-----------

Only the slow-corner power of run 29 was read. 6_final_fast.spef, the
typical and fast corners and the split of power by supply were not read,
and no latency or skew was measured. The activity file was read only for
clk_core and the five gate outputs, and no data net's toggle rate was
used. The SRAM clock pins are counted on their branches, but their power
is in the macro group and was not split. A register's internal power was
not split between its clock pin and its data, so "follows the clock" above
rests on the small switching share and the gated branches, not on a
per-pin reading. The tables show where the power is, and no change to the
tree or the gating was tried.
