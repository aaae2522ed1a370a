.. ==========================================================================
.. 29_eco1.rst : antenna and hold ECO on release 1.0 (release 1.1)
.. ==========================================================================

Run 29: ECO 1 on the release 1.0 database
=========================================

1. Run
------

``make signoff-eco1 SIGNOFF_FLAGS=--record`` in a fresh clone of the
repository at commit 5f2a0f1. The clone's build folder held only what the
clean-checkout ``make gds`` of release 1.0 wrote in run 28 (build/flow and
the content stamps of its stages): the views, the sign-off output, the
project checks and the files that run 28's ``make signoff`` wrote after the
GDS (the floorplan and supply-pin logs and the clock report) were left out,
and build/flow/7_cts/clock_skew.rpt was put back from the clock stage's
log. No stage of the release flow ran again: every content stamp matched.
The ECO then ran from the release database build/flow/9_finish/6_final.odb,
and the sign-off command and the project's checks ran side by side on its
result.

=========================================  ======================
Stage                                      Time
=========================================  ======================
Hold endpoints of the release, 3 modes     84 s, 78 s, 86 s
Edit and route (8 threads)                 1,575 s
Finish (fill, extraction, reports)         159 s
GDS, picture                               19 s, 19 s
Sign-off command                           6,815 s (DRC 6,812 s)
Project checks (beside the sign-off)       1,410 s (power cycle 1,141 s)
=========================================  ======================

The same ECO had run once before in the working build, from the same
database and scripts; its edit log, DEF and netlists are equal to the
clean run's, strmcmp finds the GDS files equal, and the layout picture is
byte-equal.

2. Cause
--------

The release left three items open that a tape-out review would not take.

* A stricter copy of the kit's antenna deck, which counts a diffusion only
  from the layer where it joins the gate's net, flagged nine gates inside
  SRAM macros at their input pins, with cumulative ratios of 201 to 253
  against 200 (runs/27, section 5). While a metal is etched, a diode or
  driver that only a higher metal joins does not yet protect the gate.
* Hold at the fast corner was met by 8 ps, on the clk_host path from
  u_out_fifo.rd_ptr[3] to B_ADDR[3] of the output buffer's SRAM.
* The kit's extra DRC rules had not been run on the final layout.

3. Fix
------

The ECO (eco/eco1_edit.tcl) reads the release database and its extracted
parasitics, and changes only what the reports name.

Hold. eco/eco1_paths.tcl reads each mode (func, sw_off, shift) in a session
of its own on the release's extracted parasitics and lists every endpoint
with fast-corner hold slack under 0.040 ns, with its setup slack at the
slow corner. In all three modes the list held one endpoint, B_ADDR[3] of
u_out_fifo.u_ram (0.0083 ns, 0.0082 ns in shift; the next was at 0.0498 ns),
which agrees with sign-off's reading of run 28 within 0.1 ps. A
sg13g2_dlygate4sd1_1 (eco1_hold_0) now drives the pin from the old net. It
is always-on and stands in the fence at (2,877.6 1,961.8), 94 um north of
the pin, where the legalizer found the nearest free sites of its width.

Antenna. eco/antenna_pins.tcl estimates the deck's stricter ratio for every
routed SRAM input from the database: it rebuilds the net's wire layer by
layer from the routing, adds the macro's own metal from its LEF
(ANTENNAPARTIALMETALAREA), and sums the ratio of each layer that is etched
while no diffusion (a cell output or a diode, from ANTENNADIFFAREA) joins
the pin. On the release layout the estimate put the same macros at the top
as the deck, with near ratios (deck against estimate): u_combiner.u_ram_1
253 and 251, u_viterbi.u_ram 234 and 234, g_engine[0] bank a 201 to 203
and 200 to 203, and u_out_fifo.u_ram 204 to 236 and 203 to 237 on five
inputs. The estimate also put a second input of u_combiner.u_ram_1
(A_ADDR[8]) at 247, which the deck does not flag. Every input at 90% of
the limit or more (180) gets a diode (sg13g2_antennanp) on the nearest row
of its net's own supply in front of the pin: 17 inputs, nine of them on the output buffer's SRAM, whose diodes
stand on VDD_AON rows in the fence. The fill is taken out, the new cells
are legalized with every other cell locked, the 19 nets that they touch
are routed again (incremental global route, then detailed route) and the
fill goes back in. Every release cell keeps its place.

The table gives each input with its estimated ratio on the release layout
and the layer where that worst ratio was reached, the diode and the supply
of its row, and, on the ECO's layout, the worst ratio and the first layer at
which a diffusion (the new diode or the net's driver) joins the pin. The
ring bank's diode also serves u_ring_bank.u_ram_3/A_DIN[33] on the same
net (10.4 afterwards).

=======================================  ======  ======  =============  ===  =====  ======
Input                                    Before  Layer   Diode          Row  After  From
=======================================  ======  ======  =============  ===  =====  ======
u_combiner.u_ram_1/A_ADDR[7]             251.2   Metal4  eco1_diode_0   SW   105.8  Metal3
u_combiner.u_ram_1/A_ADDR[8]             246.6   Metal4  eco1_diode_1   SW   98.3   Metal3
u_out_fifo.u_ram/A_BIST_ADDR[1]          237.2   Metal5  eco1_diode_2   AON  94.1   Metal4
u_out_fifo.u_ram/A_ADDR[1]               235.4   Metal3  eco1_diode_3   AON  129.9  Metal4
u_viterbi.u_ram/A_ADDR[1]                233.5   Metal3  eco1_diode_4   SW   40.3   Metal3
u_out_fifo.u_ram/A_BIST_ADDR[7]          229.3   Metal3  eco1_diode_5   AON  81.3   Metal4
u_out_fifo.u_ram/A_DIN[1]                215.5   Metal4  eco1_diode_6   AON  83.8   Metal4
u_out_fifo.u_ram/A_DIN[7]                203.1   Metal3  eco1_diode_7   AON  85.5   Metal4
g_engine[0].u_engine.u_bank_a/B_DIN[15]  202.7   Metal3  eco1_diode_8   SW   58.9   Metal3
g_engine[0].u_engine.u_bank_a/B_DIN[20]  199.9   Metal4  eco1_diode_9   SW   57.3   Metal3
u_out_fifo.u_ram/A_ADDR[5]               198.2   Metal3  eco1_diode_10  AON  0.0    Metal2
u_out_fifo.u_ram/A_ADDR[6]               194.6   Metal4  eco1_diode_11  AON  153.4  Metal3
u_out_fifo.u_ram/A_REN                   192.4   Metal5  eco1_diode_12  AON  88.9   Metal4
u_out_fifo.u_ram/A_ADDR[4]               190.2   Metal3  eco1_diode_13  AON  0.0    Metal2
u_ring_bank.u_ram_1/A_DIN[9]             187.8   Metal4  eco1_diode_14  SW   56.3   Metal3
u_out_fifo.u_ram/A_ADDR[2]               186.5   Metal4  eco1_diode_15  AON  137.3  Metal5
g_engine[1].u_engine.u_bank_a/B_DIN[5]   180.6   Metal2  eco1_diode_16  SW   57.1   Metal3
=======================================  ======  ======  =============  ===  =====  ======

All 17 inputs are now under 180 by the estimate, the worst at 153. Most
diodes joined the net at Metal3 or Metal4 rather than at Metal2; the
ratio still falls, because the rerouted nets keep less metal on the gate's
side below the diode's layer.

A metal-only fix was not used. OpenROAD's jumper repair (repair_antennas
-jumper_only) acts only on nets that its own antenna check flags, and that
check passes these nets: it read a cumulative ratio of 179 at Metal3 for
u_out_fifo.u_ram/A_ADDR[1], where the deck reads 236, since it leaves the
macro's own metal out. A jumper could only have been drawn by hand, outside
the router's rule checks.

4. Verdict
----------

.. code-block:: text

   SIGNOFF PASS haugesund_demod-eco1: 30 passed; not applicable: rebuilt,
   levels, faults, record

signoff/pending was empty. The run wrote the ECO's 16 figures into
runs/signoff.csv under haugesund_demod-eco1; the rows of release 1.0 are
unchanged. The goal hold_slack_ns (at least 0.030) passed at 0.044978.

[frozen] compared the final layout with release 1.0's finished database:

.. code-block:: text

   pass ports: 0 changes          pass pins: 0 changes
   pass logic: 0 changes          pass pin_order: 0 changes
   pass clock_tree: 0 changes     pass outline: 0 changes
   pass placement: 0 changes
   cells_added=1 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=50

The added cell is the hold pad. The 17 diodes are in the database and the
GDS (LVS compared 273,947 instances) but are not counted as cells by
[frozen]. Of the 50 nets that it finds routed again, 19 are the nets that
the ECO destroyed and routed. The other 31 are nets near them that the
detailed router changed while it cleared its violations (198 after its
first iteration, 0 after its sixth); they were not read one by one.
base_layers is not kept, since the ECO adds cells.

5. Before and after
-------------------

Run 28 is release 1.0, signed off from a clean checkout; run 29 is the
ECO's sign-off. Both are sign-off figures.

==============================  ====================  ====================
Figure                          Run 28 (release 1.0)  Run 29 (release 1.1)
==============================  ====================  ====================
Verdict                         PASS, 29 checks       PASS, 30 checks
Setup, func and sw_off, slow    +0.2403 ns            +0.2398 ns
Setup and recovery, shift       +0.2348 ns            +0.2254 ns
Hold, fast, every mode          +0.0082 ns            +0.0450 ns
Hold, slow, every mode          +0.1348 ns            +0.1343 ns
Hold at B_ADDR[3], fast         +0.0083 ns            +0.0967 ns
Setup at B_ADDR[3], slow        +19.04 ns             +18.76 ns
IR drop VDD_SW / VDD_AON / VSS  0.63 / 0.13 / 0.76%   0.63 / 0.13 / 0.76%
Power at the workload           60.076 mW             60.075 mW
Die area                        6,317,539 um2         6,317,539 um2
Cell area                       1,380,316 um2         1,380,423 um2
Wire length                     4,443,042 um          4,443,207 um
Clock skew, all clk_core flops  617 ps                615 ps
Port-register skew, clk_core    227 ps                225 ps
DRC                             0, main rules         0, main and extra rules
Stricter antenna probe          9 gates flagged       none
==============================  ====================  ====================

The worst hold path is now u_viterbi.u_branch.rd_slot[1] to A_ADDR[8] of
u_combiner.u_ram_1 (+0.0450 ns, +0.0685 ns on release 1.0): its net was
routed again with its diode and came out shorter. The shift recovery path
from rst_core_n now ends at u_out_fifo.rd_ptr_core[7] (+0.2254 ns), beside
the output buffer's SRAM, where nine of the diodes and the pad went in.
Release 1.0's DRC row with the extra rules comes from a scratch run of the
same check on its GDS, section 6.

6. DRC with the extra rules
---------------------------

The sign-off command ran the kit's main and extra rule sets (862 rules) on
the ECO's GDS, in parts beside each other, and found no marker. The first
part of the extra rules (well, active, gate, implant and contact rules,
flat on one thread) took 5,235 s and the whole check 6,812 s.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6812 s
           pass gds/wires : 0 shapes of the database are missing from the GDS
           pass gds/cells : 0 cells differ between the GDS and the database
           pass deck : ran 862 KLayout rules

The same check on release 1.0's GDS (run 28's layout), from a scratch
configuration that differs from the release's only in leaving the extra
rules on (``signoff run --only drc``, not kept), passed as well (5,587 s,
every part reporting 0 errors), so the full deck found nothing to fix in
either release. The SRAMs are black boxes in both, and density was not
checked.

7. Stricter antenna probe
-------------------------

``make antenna-probe`` writes the stricter copy of the kit's antenna deck
into the build folder and runs it with KLayout on one thread (about 50
minutes). On the GDS of release 1.0 (PROBE_GDS) it gave 84 markers of rule
Ant.b, on nine gates inside SRAM macros, each repeated on every layer above
the first one it breaks: 12 on Metal3, 18 each on Metal4, Metal5,
TopMetal1 and TopMetal2. The gates lie at x = 325 and 549 um (engine 0's
bank a), 1,289 um (u_combiner.u_ram_1), 2,485 um (u_viterbi.u_ram) and
2,730, 2,836, 2,925, 2,927 and 2,935 um (u_out_fifo.u_ram), within 3 um in
x of inputs that the ECO gave diodes, the output buffer's three address
gates among five such inputs. On the ECO's GDS it gave none:

.. code-block:: text

   probe: 0 cumulative-ratio markers, 0 markers in all

The probe's deck is not committed. It was run in the working build on the
ECO's GDS of that build, whose edit log, DEF and netlists equal the clean
run's; KLayout's strmcmp finds the two GDS files equal.

8. Project checks
-----------------

``make checks-eco1`` ran the project's checks on the ECO's database and
netlist beside the sign-off command.

=============  ======  ====================================================
Check          Result  Figures
=============  ======  ====================================================
scan-sim       pass    10 chains, 2,124 shifts (92 s)
x-check        pass    no unknown control output, 548 clk_host cycles
check-domains  pass    16 of 16; 2,437 always-on cells in the fence; 84
                       diodes on rows of their net's supply, the ECO's 17
                       among them (nine on VDD_AON rows, eight on VDD_SW)
power-cycle    pass    18,692 clk_core cycles, frame 0 and status as the
                       model after each power-up (1,141 s)
=============  ======  ====================================================

``make clock-report CLOCK_DB=build/eco1/2_finish/6_final.odb`` read the
extracted parasitics beside the database, as its first line says, and gave
the finish stage's figures: PD_SW clk_core flops 3.043 ns mean and 546 ps
spread at the slow corner, 1.379 ns and 325 ps at the fast corner. On
release 1.0's database the same target now gives 3.045 ns and 541 ps, the
finish stage's figures, where it gave 3.084 ns and 464 ps on placement
estimates before. ``make pin-table`` on the ECO's database writes the same
pin and supply tap tables as on release 1.0, but for the header line that
names the database.

9. Not checked
--------------

* The stricter antenna deck is a probe, outside the sign-off. Its result
  is recorded here, and the project's estimate that chose the inputs is not
  a sign-off check either.
* DRC and LVS read the SRAMs as black boxes, as in release 1.0, and the
  density rules were not run.
* check-floorplan and supply-pins were not run in this run: the ECO
  changes neither the placed database that they read nor the grid, and
  [frozen] holds ports, pins and outline to release 1.0. At commit 5f2a0f1
  supply-pins compared the grid's pins with signoff/haugesund_demod.toml,
  from which the power sources had moved into the shared part of the
  configuration, so it failed in CI's flow lane; commit d18a91a compares
  them with the shared part, and the step passes there and fails when
  pointed at a file without the sources.
* The release bars (``--release``) were run on the working build's ECO
  layout, which equals the clean run's, and not in the clean checkout. That
  run ended in ``SIGNOFF PASS haugesund_demod-eco1: 31 passed; not
  applicable: rebuilt, levels, faults``, with its figures within the
  record's 2% of run 29's. At a release of this size the command runs the
  kit's main DRC rules only; the extra rules are covered by the clean run
  above. CI ran beside it, and its bench runs took 43 s.
