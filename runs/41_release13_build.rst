.. ==========================================================================
.. 41_release13_build.rst : release builds of the 125 MHz grade
.. ==========================================================================

Run 41: release builds of the 125 MHz grade
===========================================

1. Runs
-------

Two clean clones, each of one commit, were built side by side with
``make gds``, each with an empty build folder and with the locked copies
linked beside the clone, so that a sign-off of either can judge the lock:

* 41a: commit 7819bdb, the newest commit of the previous stop (balanced
  clock stage of runs/38, early SRAM clocks, RTL of runs/39, crossings
  bounded to 7.0 ns). The repair rounds aim at +0.15 ns of setup.
* 41b: commit c53d8ea, which differs from 7819bdb only in
  flow/eco_settings.tcl: the repair rounds aim at +0.25 ns of setup, since
  run 40 lost 0.17 ns between its last extracted round (+0.15 ns) and the
  diodes stage's check (-0.023 ns).

Both started at 11:50, on a machine whose cores read 2.0 GHz, beside each
other. The stages took two to three times as long as in run 40 (routing
8,350 s against 2,727 s). The two builds gave byte-equal netlists up to
routing (7_cts.v and 8_route.v), as they must with the same inputs and
thread counts. Both builds finished their repair rounds at about 17:30
and had just started the leaves stage when this record was written, so no
diodes or finish stage, no GDS and no sign-off exist for run 41 yet.

==================  =========  =========  ===================================================
Stage               41a (s)    41b (s)    Result (41a; 41b equal up to routing)
==================  =========  =========  ===================================================
scan stitching      115        95
clock stage         1,478      1,456      setup +0.150 ns, fast hold +0.030 ns (placement parasitics)
shift session       87         120        setup -0.070 ns (one path class, below)
routing             8,350      8,336      global route setup +0.036 ns, fast hold -0.004 ns
repair rounds       9,522      9,601      two rounds each (section 3)
==================  =========  =========  ===================================================

2. Clock stage
--------------

On placement parasitics, the switched clk_core registers (7,852) reach a
mean of 2.804 ns at the slow corner and spread over 447 ps (fast corner
1.287 ns and 235 ps, typical 1.850 ns and 304 ps). Run 40's placement gave
2.961 ns and 463 ps with the same clock stage. The spread is over the 300
ps aim. By head gate, the group means lie between 2.686 and 2.929 ns; the
spread is set by single leaves:

* 59 registers arrive after 2.95 ns, most of them u_ring_bank's read data
  registers behind the switched gate alone (12 buffer levels) and
  g_engine[0]'s busy flag (3.054 ns, the latest).
* 4 registers arrive before 2.61 ns, g_engine[0]'s spec_bin1 bits behind
  register gate cell_794 (2.608 ns, the earliest), whose other 66
  registers arrive from 2.68 ns.
* The balance reported 2,152 late leaves or feeders with no earlier tap
  within reach (1,979 leaves, 65 feeders, each round counted), most of them
  leaves of the decoder's tree, 0.07 to 0.14 ns late.

The stage removed 36 clock cells left without load and ended with none.
Four SRAMs took their clock from an early tap (macro_leads.rpt). The worst
register clock pin reads 119.1 ps at the typical corner. The SRAM clock pin
of u_ring_bank.u_ram_3, 363 um from its lead buffer, reads 242 ps at the
typical corner and u_ring_bank.u_ram_0's, on a leaf, 152 ps; neither is
repeated, since the stage holds only register and register-gate clock pins
to the 150 ps limit.

The shift session read -0.070 ns, on the 7.0 ns crossing bound from
rst_core_n to g_engine[0]'s unit gate (and -0.065 ns to the decoder's):
the reset reaches the gate's enable through a sg13g2_nand3_1 that drives
0.182 pF to the gate, with a 2.46 ns slew at its GATE pin and 1.86 ns of
delay. The session's resizer left it (RSZ-0062). The first repair round's
test-mode session read shift at +0.11 ns on the routed layout.

3. Repair rounds
----------------

Each round extracts the database that the round before wrote and repairs
shift in a session of its own, then the functional mode. The table gives
the worst slack at the slow corner (setup) and the fast corner (hold) as
each session read it. "Before" is on the round's extraction; "after" is
the resizer's reading with placement estimates on the changed nets.

=========================  ===============  ===============
Reading                    41a (+0.15 aim)  41b (+0.25 aim)
=========================  ===============  ===============
Round 1 shift, before      +0.11            +0.11
Round 1 shift, after       +0.16            +0.23
Round 1 func, before       -1.65 / -0.05    -1.65 / -0.05
Round 1 func, after        +0.16 / +0.05    -0.67 / +0.05
Round 1 cells changed      222              230
Round 2 shift, before      +0.25            +0.35
Round 2 func, before       +0.16 / -0.11    +0.22 / -0.13
Round 2 func, after        +0.16 / +0.05    +0.23 / +0.05
Round 2 cells changed      50               52
=========================  ===============  ===============

The round-1 functional miss of -1.65 ns ends at
u_out_fifo.commit_ptr[3] and was repaired by resizing 11 (41a) or 15
(41b) cells and 3 buffers. In 41b the resizer's own reading after round 1
was -0.67 ns, after legalization moved one decoder register 290 um; round
2's extraction of the routed result read +0.22 ns, so that reading was
the estimate's and not the layout's. Round 1 of 41a needed three antenna
repairs and routings, which made it the slower of the two.

With the higher aim, 41b enters its last round 0.06 ns better than 41a
(+0.22 against +0.16 ns) and leaves it at +0.23 ns, 0.13 ns above the goal,
against 0.06 ns for 41a. Run 40 lost 0.17 ns after its last round, so
41a would reach the diodes stage's check at about -0.01 ns and 41b at
about +0.06 ns if the loss repeats. That is an estimate from one run; the
clock stage of these builds differs from run 40's.

4. Leaves stage
---------------

Both builds took up their leaves stage again when a new session started at
17:53, since the stage had not finished; the stage's extraction of the
repaired database ran again (36 and 37 s). The stage took 3,761 s (41a)
and 3,738 s (41b) with the two builds side by side, against 1,226 s in run
40. It made the same edits in both builds:

.. code-block:: text

   Capacitance: u_viterbi.u_output.frame_done$_DFF_PN0_/Q, sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2
   Far clock gates: 13 nets, 13 leaf buffers
   Slow clock pins: 2 nets, 0 leaf buffers
   Clock cells without load removed: 0
   Nets routed again: 32
   Detailed route violations left: 0
   Worst register clock-pin slew at the typical corner after the stage: 120.7 ps

The two slow pins are register gates' clock pins (g_engine[0]'s cell_796
at 156.0 ps and g_engine[1]'s u_load.cell_390 at 174.5 ps in 41a and
172.3 ps in 41b, typical corner, before the stage's edits). Both are also
far gates, which the far-gate rule moves to a repeater of their own
first, so the slow-pin rule found them on another net and added none, and the stage's own extraction
after its edits holds every register clock pin under 150 ps (120.7 ps).
After the stage, with placement estimates on the changed nets, func setup
reads +0.133 ns in 41a and +0.196 ns in 41b; fast hold reads -0.035 ns in
both (18 endpoints), which the diodes stage pads.

Build 41a was stopped at 19:00, as its diodes stage started, so that 41b,
whose repair rounds aim higher and whose flow the newest commit carries,
had the machine to itself. 41a has no diodes or finish stage.

Before the leaves stage finished, the sign-off's clock check alone
(``signoff run signoff/haugesund_demod-125.toml --only clocks`` in a
scratch clone of c53d8ea, with 41b's repaired database standing as the
final one) passed 32 of 32 items in 541 s. It judges the clock-pin slew
at 8,206 register clock pins and none of the 18 SRAM clock pins (its tree
item counts 8,224 clock pins): worst 120.7 ps at the typical corner. Its
own extraction read func setup +0.223 ns at the slow corner
(u_combiner.capture_0[14] from u_combiner.u_ram_0, the SRAM without an
early tap) and hold +0.047 ns at the fast corner, so the repair rounds'
last reading of +0.23 ns held on sign-off's extraction of the repaired
database. The project's probe of the same database read the SRAM clock
pins at the typical corner: g_engine[0]'s u_bank_b B_CLK 155.9 ps and
u_viterbi.u_ram A_CLK 151.7 ps are over 150 ps, the others 149 ps or
less (u_ring_bank.u_ram_3 no longer among the worst 30).

5. Not checked
--------------

The leaves, diodes and finish stages, the GDS, the sign-off, power, IR
drop, DRC, the antenna probe, the project's checks and equivalence were
not reached in this session. The clock aims on the extracted layout, the
early SRAM clocks' lead on the finished layout (``make macro-leads``) and
the SRAM clock-pin slew after routing were not read.
