.. ==========================================================================
.. 44_release15_held_window.rst : release 1.5, held window and clock stage
.. ==========================================================================

Run 44: release 1.5 with the held-window mend and the clock stage mended
=========================================================================

1. Run
------

Release 1.5 is release 1.4 with two mends. The pending table lets a held
entry expire at age 127 like any other entry, and a search slot whose
window has reached age 127 is skipped (RTL of commits de25c8d and d17823e,
doc/specification.rst, sections 3.3, 4.1 and 4.2). The clock stage no
longer hangs an SRAM clock pin on a leaf of the gate tree, and it moves the
switched gate to the fence point nearest its loads before the tree is
built (commit a359243, section 2 below).

Run 44 is a clean clone of commit 10f69f2 with an empty build folder and
the locked copies beside it, built with ``make gds`` from 14:20. Its RTL
is that of d17823e and its flow inputs are those of a359243: the commits
between them change documents only. Routing and repair run on 8 threads,
the other stages on 4, as in runs 42 and 43.

A first start of run 44 on another machine, a clean clone of 1282ba8
stitched from 11:31 to 11:45 and moved to a359243 for the clock stage,
was lost with its machine during the second repair round. Its clock
stage and the stage of the old flow on its placement give the run 44
columns of the table in section 2. The restart repeated that clock
stage's figures exactly (mean 2.709 ns, spread 0.521 ns, setup +0.155
ns, fast hold +0.032 ns, shift +0.109 ns, balance target 2.659 ns).

==================  ========  ====================================================
Stage               Time (s)  Result
==================  ========  ====================================================
synthesis to        about     stitched by 14:35; 86,834 instances placed,
stitching           900       utilization 51.7%, setup +0.216 ns (placement)
clock stage         1,140     setup +0.155 ns, fast hold +0.032 ns (placement
                              parasitics); mean 2.709 ns, spread 0.521 ns
shift session       74        setup +0.109 ns
==================  ========  ====================================================

The clock stage took 1,140 s here against 946 s on the first start's
machine; the cause of the difference was not traced.

2. Clock stage
--------------

Run 43's tree was late because an SRAM clock pin sat on the gate tree.
The stage takes the SRAM clock pins off the net for the build and then
hangs each on the nearest leaf of its own branch. Its leaf search
(leaf_nets in flow/cts.tcl) counted a net as a leaf when it drove any
sequential cell, and the kit's clock gate, sg13g2_slgcp_1, is one. In run
43 the header memory's clock therefore joined a net that drives register
gates only::

   u_frag_matcher.u_ram.g_64x64.u_macro/A_CLK on clknet_leaf_41_clk_sw

In the group balance that SRAM belongs to the group of the switched gate
itself (u_core_clocks.u_sw_gate.u_icg, 1,070 registers and 7 SRAMs), and
it was the only sink of that group on the gate tree. It shared 19 of the
tree builder's delay buffers, among them the chain delaybuf_147 to
delaybuf_160 that 76 groups share. The balance removes a shared buffer
only when every group through it is late enough, and that group, at 2.837
ns against the earliest group's 2.822 ns, was the only one that held the
chain. A rerun of run 43's clock stage to the balance step, with a trace
added, gave the recorded target of 3.262 ns and earliest group of 2.822 ns
exactly. Run 42 had the same fault on clknet_leaf_42_clk_sw, but there the
balance happened to remove 13 of its 14 chain buffers. The RTL change of
release 1.4 only changed the order in which the buffers came out.

Placement also leaves the switched gate where its fanin pulls it along the
fence: at x = 2,739 um in run 43 and 2,492 um in run 42, while the
clk_core pin is at x = 2,205 um and the switched root buffer at (1,695,
1,081) um. Every switched register pays that detour twice, and the clock
reached clkbuf_0_clk_sw at 1.242 ns on run 43's placement against 1.136 ns
on run 42's.

Commit a359243 makes leaf_nets take registers only (clock_is_register),
and moves each gate of the always-on fence to the fence point nearest the
centre of its loads, legalized and locked for the build. On both earlier
placements the switched gate then stands at (2,161.4, 1,927.8) um. The
table below gives the clock stage's figures (slow corner, placement
parasitics, switched clk_core registers) from the stage run by hand on
each run's stitched database, and from run 44 itself.

==========================  =========  =========  =========  =========  =========  =========
Placement                   43         43         42         42         44         44
Clock stage of              221db13    a359243    b484529    a359243    1282ba8    a359243
==========================  =========  =========  =========  =========  =========  =========
Mean                        3.376 ns   2.779 ns   2.950 ns   2.712 ns   3.007 ns   2.709 ns
Spread                      1.689 ns   0.598 ns   0.649 ns   0.649 ns   0.539 ns   0.521 ns
Balance target              3.262 ns   2.681 ns   2.885 ns   2.643 ns   2.962 ns   2.659 ns
Delay buffers added         1,525      425        551        412        593        375
Setup, func                 -0.012 ns  +0.268 ns  +0.121 ns  +0.121 ns  +0.069 ns  +0.155 ns
Fast hold, func             +0.028 ns  +0.026 ns  +0.030 ns  +0.030 ns  +0.031 ns  +0.032 ns
==========================  =========  =========  =========  =========  =========  =========

Run 42's column is its archived clock stage, whose flow differs from
1282ba8's only by commit 221db13. The shift session at the clock stage read
-0.240 ns on run 43's placement with the mend (-0.637 ns before) and
-0.185 ns on run 42's (-0.133 ns before), the 7.0 ns crossing bound from
rst_core_n that the diodes and setup stages repair. On run 44's placement
it reads +0.109 ns. The engine, decoder and trellis groups stay the latest
ones, and the tree builder still pads the trunk to the trellis tree: four
buffers of its trunk and about 40 on the gate tree are held by groups near
the earliest one.

3. Routing and repair rounds
----------------------------

Routing (4,445 s, against 2,956 s on the first start's machine, with the
detailed router using 7.7 of its 8 threads) repaired 16 antenna
violations at global route and ended with no detailed-route violation. Its
timing on the extraction read setup -0.100 ns at the slow corner (4
clk_core endpoints, TNS -0.195 ns) and fast hold -0.015 ns on clk_core (6
endpoints) and -0.012 ns on clk_host (2). The two repair rounds (4,345 s)
read the values below (setup at the slow corner / hold at the fast
corner; an "after" reading is the placement estimate on the changed
nets).

=========================  ===============  ===============
Reading                    44               43
=========================  ===============  ===============
Round 1 shift, before      -0.12            -0.52
Round 1 shift, after       +0.25            +0.20
Round 1 func, before       -0.69 / -0.13    -0.50 / -0.05
Round 1 func, after        +0.25 / +0.05    +0.25 / +0.05
Round 1 cells changed      219              272
Round 2 shift, before      +0.16            +0.20
Round 2 func, before       +0.26 / -0.27    +0.21 / -0.09
Round 2 func, after        +0.26 / +0.05    +0.27 / +0.05
Round 2 cells changed      30               43
=========================  ===============  ===============

Both rounds routed their nets again with no router violation and no
antenna violation. The second round's changes are not extracted again by
the stage; the leaves stage extracts its result first.

4. Leaves stage
---------------

The leaves stage (1,166 s) extracted the second round's result first. It
added 11 far-gate leaf buffers (run 43: 4), on gates of the engines, the
engines' load units, the pending table and the peak unit, 312 to 637 um
from their former taps, and repeated no slow clock pin: one gate of
g_engine[1]'s load unit (cell_390) read 141.2 ps at the typical corner.
It routed 22 nets again with no router violation. The worst register
clock pin reads 110.4 ps at the typical corner. Its check read setup
+0.129 ns and fast hold -0.015 ns on clk_core (4 endpoints, TNS -0.023
ns), which the diodes stage's hold pads are there to mend.

5. Diodes stage
---------------

The antenna session (2,088 s) found three always-on nets with diodes on
VDD_SW rows, gave one of them a re-drive buffer (sw_redrive_1,
sg13g2_buf_16) and moved two diodes into the fence. Its first pass put 16
diodes beside SRAM inputs (nine of them on u_out_fifo's memory, five on
g_engine[0]'s u_bank_a) and 19 beside cell inputs at or over the
estimated ratio of 180, with two more re-drive buffers; the second pass
added one diode, and the third found no input at or over 180. The worst
SRAM input now reads 179.7 (u_out_fifo's A_DIN[5]). The 40 nets routed
there left no router violation.

The hold lists then read every mode at fast hold +0.0339 ns, and the
pads session (843 s) padded 2 endpoints under +0.040 ns (run 43: 125 pads
for 107 endpoints, run 42: 28), each with one sg13g2_dlygate4sd1_1: the
scan input of u_out_fifo's stage[11] from scan_in[8] (+0.0339 ns,
hold_pad_1) and that of u_peak_unit's res_soft[13] from u_viterbi's
branch unit (+0.0357 ns, hold_pad_2). The stage's check on the extraction of the padded
layout passed in every mode:

=======  ===============  ===============  ===============
Mode     Setup (ns)       Hold fast (ns)   Hold slow (ns)
=======  ===============  ===============  ===============
func     +0.2701          +0.0428          +0.0659
sw_off   +0.2701          +0.0428          +0.0659
shift    +0.5008          +0.0428          +0.0659
capture  +0.5008          +0.0428          +0.0659
=======  ===============  ===============  ===============

6. Slew, setup and finish stages
--------------------------------

The slew stage (707 s) found 15 pins over their limit at the slow corner
and made no driver larger. It put an sg13g2_buf_4 beside eight drivers
that the kit has in one size only: seven of u_peak_unit's sg13g2_o21ai_1
cells, which feed the beat_val0 registers, and the hold delay cell
hold28026 (sg13g2_dlygate4sd3_1), at fast hold slacks of 0.58 to 0.65 ns
through them (slew_buf_0 to slew_buf_7). It routed 16 nets again with no
router violation, and its own extraction found no pin over its limit.

The setup stage found no path under +0.130 ns in any mode, so it changed
no driver and routed nothing (49 s). Its check on the extraction read:

=======  ===============  ===============  ===============
Mode     Setup (ns)       Hold fast (ns)   Hold slow (ns)
=======  ===============  ===============  ===============
func     +0.2701          +0.0427          +0.0721
sw_off   +0.2701          +0.0427          +0.0721
shift    +0.5115          +0.0427          +0.0721
capture  +0.5115          +0.0427          +0.0721
=======  ===============  ===============  ===============

Finish (86 s), GDS (13 s) and picture (11 s) followed; ``make gds`` ended
at 18:45, 4 h 25 min after it started. The finish stage read clk_core
setup +0.270 ns, clk_host +4.293 ns and asynchronous +3.236 ns at the slow
corner, and hold +0.043 ns (clk_core), +0.054 ns (clk_host) and +0.213 ns
at the fast corner. Its electrical report lists one pin, place21913/X
(sg13g2_buf_2, u_aon_clamps' core_iso_n), at a fanout of 9 against 8: eight
isolation inputs and the diode gate_diode_15. Sign-off counts a diode as
capacitance and not as fanout (section 7).

7. Sign-off
-----------

The complete sign-off of the finished layout ran from a clone of commit
857a5ff, whose configuration equals that of the newest commit, with the
run's build folder linked into it and the locked copies beside it
(``signoff run signoff/haugesund_demod-125.toml --record``, 18:46 to
19:46). The verdict line reads:

::

   SIGNOFF OPEN haugesund_demod-125 (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

Every check passed: lock, design, size, structure, bench, placement,
equivalence (6 of 6), coverage (97.3% of lines, 95.4% of branches),
antenna, grid (9 of 9), parasitics, electrical (37 of 37; a diode counts
as capacitance and not as fanout), slack (81 of 81), corners (18 of 18),
crossings (16 of 16), clocks, constrained, exceptions, sdc (43 of 43),
gatesim (20 of 20), power (4 of 4), macros (23 of 23), routing (6 of 6),
mutants (90% and 75% caught), IR drop (3 of 3), LVS (14 of 14), rtl (7
of 7), and DRC with the kit's main and extra rules (no marker, 3,637 s).
Goals passed 6 of 7 items: setup +0.270 ns against +0.100 ns, hold
+0.043 ns against +0.030 ns, clk_core at 8.0 ns, die area, spectrum
interval 232 cycles and revisit 4,600 cycles. The power goal of 38.0 mW
is open at 42.979 mW, as listed in signoff/pending. The run wrote its
figures into runs/signoff.csv.

=======  ===============  ===============  ===============
Mode     Setup (ns)       Hold fast (ns)   Hold slow (ns)
=======  ===============  ===============  ===============
func     +0.2701          +0.0427          +0.0721
sw_off   +0.2701          +0.0427          +0.0721
shift    +0.5119          +0.0427          +0.0721
capture  +0.5119          +0.0427          +0.0721
=======  ===============  ===============  ===============

Power at full load reads 42.979 mW (clock network 10.748, registers
14.493, combinational 5.493, macros 12.245, leakage 0.105 mW; VDD_SW 41.1
mW and VDD_AON 1.83 mW in the drop analysis; estimates, on activity from
a run without cell delays). Against run 43's 46.515 mW the clock network
draws 3.612 mW less, and against run 42's 43.925 mW 0.951 mW less; the
other parts stay within 0.07 mW of both. Static drop reads VDD_SW 0.52%,
VDD_AON 0.10% and VSS 0.46% against 1.6%. Size: 73,219 synthesized
cells, 90,670 placed, cell area 1,286,578 um2, signal wires 4,298,582 um,
no router violation.

8. Project checks and hand-off
------------------------------

The project's checks ran on the finished database and netlist in the
run's clone at commit 10f69f2, beside the sign-off: check-floorplan 10 of
10 (utilization 51.7%), supply pins as configured, scan shift through 10
chains (2,170 shifts), no unknown control output 548 clk_host cycles
after reset, check-domains 16 of 16, and the power-cycle check (18,692
clk_core cycles, three losses of VDD_SW; snapshot of 12,955 state lines).
The stricter antenna probe found no marker on the GDS (29 min). ``make handoff RUN="run 44"`` built the hand-off views in
the same clone (MANIFEST.txt naming run 44 and commit 10f69f2), and ``make
pin-table`` on the finished database wrote the committed table but for its
header: 136 signal pins on 2 edges and the supply taps (6 VDD_SW, 4
VDD_AON, 6 VSS) are those of releases 1.0 to 1.4. ``make macro-leads``
found the six early SRAM clocks behind their lead buffers, with leads of
0.036 to 0.165 ns at the fast corner and 0.106 to 0.392 ns at the slow
one.

9. Clock aims
-------------

On the finished layout's extraction (``make clock-report``, ``make
clock-arrivals``) the 7,909 switched clk_core registers reach a mean of
2.598 ns at the slow corner (aim under 3.0 ns: met; run 43 3.199 ns, run
42 2.797 ns) and spread over 0.560 ns (run 43 1.897 ns, run 42 0.740 ns;
the 300 ps aim of specification 11.4 is not met), with 92.0% within 150 ps
of the mean. At the fast corner the figures are 1.095 ns and 0.252 ns
(99.7% within 150 ps). The earliest registers are g_engine[0]'s load
unit's words_received on its gate cell_392 (six registers, 2.365 ns); the
latest groups are u_frag_matcher's cell_1768 (64 registers, 2.830 ns
mean) and cell_1769 (86 registers, 2.801 ns), and the latest registers
u_ring_bank's rdata on the switched gate's leaves 199 and 200 (2.923 ns)
and u_viterbi's output and traceback registers (2.925 ns). Against the
clock stage's figures on placement parasitics (2.709 ns, 0.521 ns) the
extraction reads the tree 0.111 ns earlier and 0.039 ns wider.

10. Not checked
---------------

Release 1.5 was not marked, since its power goal is open. The stage that
builds the tree still pads the trunk to the trellis tree with four
buffers, and about 40 buffers of the gate tree are held by groups near the
earliest one (section 2). The diodes stage's check still reads the SDC
before the extraction. The hand-off views were built, but no integrating
design read them.
