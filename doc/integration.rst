.. ===========================================================================
.. integration.rst : placing and connecting the block in the chip
.. ===========================================================================

=================================
Haugesund-DEMOD integration notes
=================================

1. Design
=========

Haugesund-DEMOD is delivered to the gateway chip as one hard block,
``haugesund_demod``. The channelizer sits in the notch cut from the block's
south-east corner and drives the sample pins on the notch edge. The
register, power, clock, reset and test pins lie on the north edge, where
the chip's host bridge reaches the register and power pins. The block takes
two supplies and a shared ground from the chip's TopMetal2. VDD_AON stays
on while the chip runs, and VDD_SW is switched by the board regulator under
the control of the block's power sequencer.

Coordinates are given in microns in the block's own frame, with the lower
left corner of the die at the origin and north up. They are read from the
finished database of run 26, the layout that the complete sign-off of run
27 judged (SIGNOFF PASS) and that the clean rebuild of run 28 (release 1.0)
built again, with the same tables. Release 1.1 (run 29) adds a hold pad and
17 antenna diodes to that database by an ECO. Its sign-off holds ports,
pins, pin order, outline and placement to release 1.0, and ``make
pin-table`` on the ECO's database writes the same tables, so they stand for
both releases. Release 1.2 (run 37) is a new build of the block with
register clock gates and a rebuilt clock tree, on the same outline, pins
and grid, and ``make pin-table`` on its database writes the same tables
again. The pin and supply tap tables of sections 3 and 4
are written from the database by ``make pin-table`` (scripts/pin_table.tcl),
which reads build/flow/9_finish/6_final.odb unless PIN_TABLE_DB names
another database. Section 9 lists what is still open.

2. Outline
==========

2.1 Die
-------

The die is a rectangle of 3171.360 x 1992.060 um with its south-east corner
removed. Its corners are listed below, counter-clockwise from the origin.

======  =========  =========
Corner  x (um)     y (um)
======  =========  =========
1       0.000      0.000
2       2068.320   0.000
3       2068.320   884.520
4       3171.360   884.520
5       3171.360   1992.060
6       0.000      1992.060
======  =========  =========

The notch left for the channelizer is 1103.040 x 884.520 um (34.8% of the
width and 44.4% of the height), bounded by corners 2, 3 and 4. The die
covers 5,341,878 um2 in a bounding box of 6,317,539 um2, under the outline
goal of 6,320,000 um2. No shape of the block lies in the notch.

2.2 Core
--------

Rows and the power grid lie in the core. It is the die less a margin of
10.080 um in x and 11.340 um in y, which is 10 um rounded up to the site
width (0.48 um) and the row height (3.78 um). Its corners follow the die's.

======  =========  =========
Corner  x (um)     y (um)
======  =========  =========
1       10.080     11.340
2       2058.240   11.340
3       2058.240   895.860
4       3161.280   895.860
5       3161.280   1980.720
6       10.080     1980.720
======  =========  =========

The core is 3151.200 x 1969.380 um less a notch of 1103.040 x 884.520 um,
which leaves 5,230,249 um2. Standard cells and the 13 SRAM macros filled
52.6% of it after placement.

2.3 Always-on parts
-------------------

Everything on VDD_AON lies in the north-east, under the north pins. The
table gives the two areas by their lower left and upper right corners.

=================================  =========  =========  =========  =========
Part                               x0 (um)    y0 (um)    x1 (um)    y1 (um)
=================================  =========  =========  =========  =========
Always-on fence, all PD_AON cells  2161.440   1908.900   3161.280   1980.720
Output buffer SRAM (u_out_fifo)    2700.960   1731.240   3120.910   1868.210
=================================  =========  =========  =========  =========

The fence is 999.840 x 71.820 um. The output buffer SRAM stands outside
it, 40.69 um to the south, and takes VDD_AON from the fence's straps, which
are carried south over it. The rest of the core is PD_SW.

2.4 Layers
----------

The block routes signals and supplies on Metal1 to TopMetal1, and the SRAM
macros use Metal1 to Metal4. Nothing in the block is drawn on TopMetal2 or
TopVia2, so the chip may route TopMetal2 over the whole block. Its TopVia2
must land only on the supply taps of section 4, since the block's sign-off
assumes that the supply current enters there.

3. Pins
=======

Every signal pin is a rectangle on the die edge, 1 um deep into the die.
The 106 north pins are Metal2 shapes at a pitch of about 8.7 um, over the
always-on fence. The 30 sample pins are Metal3 shapes at a pitch of about
5.3 um on the notch edge, level with the channel between the two rows of
sample rings. Positions are the centres of the pin shapes. Functions and
clocks are given in the interface specification, section 1.

.. include:: pin_table.rst
   :start-after: .. start of signal pins
   :end-before: .. end of signal pins

Every output is driven by one sg13g2_buf_4 within 14 um of its pin. Every
used input enters one cell within 20 um of its pin, an sg13g2_buf_4, or a
hold delay cell (sg13g2_dlygate4sd3_1) on scan_in[3], scan_in[6],
scan_in[7] and scan_in[8]. reg_wdata[31:17] are connected to nothing, since
no register has a field above bit 16. The clock pins instead run about 350
to 380 um of wire to their first tree buffers, two sg13g2_buf_16 for
clk_core and one for clk_host, and the chip's clock drivers see that wire.
The sample input buffers are on VDD_SW. The channelizer may keep driving
them while VDD_SW is off, since they present only gate load and the samples
are ignored then. The cells behind every other pin are on VDD_AON. Every
output is therefore driven from always-on logic, and the chip needs no
isolation of its own at the block's outputs.

4. Supplies
===========

4.1 Supply taps
---------------

The chip's TopMetal2 lands on 16 TopMetal1 taps: six for VDD_SW, four for
VDD_AON and six for VSS. These taps are the power sources of the block's
IR-drop sign-off, so the chip must connect at each of them and should
connect nowhere else. Each tap is a 2.2 x 10 um shape centred on a
TopMetal1 strap of its net. The taps are listed below, north to south and
west to east for each net.

.. include:: pin_table.rst
   :start-after: .. start of supply taps
   :end-before: .. end of supply taps

Two VDD_SW and two VSS taps stand west of the notch and the others over the
full-width band north of it. One VSS tap stands in the fence's east end,
because the fence's VSS straps meet the core's only through the Metal1
rails and the output buffer's grid. The VDD_AON taps are spread along the
fence.

4.2 Grid, drop and load
-----------------------

Inside the block, TopMetal1 straps 2.2 um wide run north to south over the
whole core, one of each net every 50.4 um, with Metal5 straps east to west
and Metal1 rails. VDD_SW and VSS straps alternate over PD_SW, and VDD_AON and
VSS straps over the fence. Each SRAM has its own Metal5 grid. Both supplies
are 1.2 V nominal, and timing is signed off from 1.08 V (slow corner) to
1.32 V (fast corner).

The block holds its own static drop, from the taps to every cell, under
1.6% of the supply at full-load power, which is 2% at 1.25 times that load
(design specification, section 14.5). The drop of the chip's grid up to
the taps adds to it, so the chip's budget must leave that share to the
block. The table gives the block's figures for the 125 MHz grade (release
1.5, run 44 sign-off, whose verdict is SIGNOFF OPEN on the power goal)
at full load.

=========================  =======================  =====================
Figure                     Value                    Source
=========================  =======================  =====================
Static drop, VDD_SW        0.52%                    run 44 sign-off
Static drop, VDD_AON       0.10%                    run 44 sign-off
Static drop, VSS           0.46%                    run 44 sign-off
Power, total (estimate)    43.0 mW                  run 44 sign-off
Power, VDD_SW (estimate)   41.1 mW                  run 44 sign-off
Power, VDD_AON (estimate)  1.8 mW                   run 44 sign-off
=========================  =======================  =====================

Power is at the slow corner with clk_core at 8.0 ns and the activity of
the testbench's full-load run from 630 to 3,206 us. Every channel is
searched in every symbol, eight frames assemble 93% of that time and the
engines run 86% and 84% of it. The decoder is busy 1.1% of the time, which
is the most that traffic can give it, and a decoder busy in every cycle is
not simulated. The testbench sends a symbol every 36.8 us against 40 us on
the air, so every rate that follows the sample stream is 8.7% above the
air rate. The VDD_AON figure sums the always-on units, the output buffer's
SRAM and the always-on clock trees; the top-level cells (port buffers,
repair buffers, fill) are counted on VDD_SW. The SRAMs' share rests on the
kit's Liberty models.

Release 1.2 (run 37 sign-off, 115 MHz) was judged at the former workload
run, not at full load: 32.0 mW (30.3 mW on VDD_SW, 1.7 mW on VDD_AON) with
drops of 0.47% on VDD_SW, 0.09% on VDD_AON and 0.38% on VSS. Its decap
cells hold 1,803 pF on VDD_SW and 44 pF on VDD_AON (estimate, at the
capacitance that the kit's SPICE models give at the slow corner).

5. Power sequence
=================

5.1 Supply states
-----------------

The block's power intent is the UPF file upf/haugesund_demod.upf. It allows
the two states listed below.

======  =======  ======  ========================================================
State   VDD_AON  VDD_SW  Use
======  =======  ======  ========================================================
run     on       on      receive windows, clamps open once the sequence has ended
sleep   on       off     between receive windows, clamps closed
======  =======  ======  ========================================================

The UPF has no state with VDD_SW on and VDD_AON off, so the chip must
never allow it. When the chip turns off as a whole, VDD_SW must fall
first or together with VDD_AON.

5.2 Chip power-on
-----------------

The chip must bring the block up in this order.

1. Hold rst_host_n and rst_core_n low and test_mode at 0 while VDD_AON
   ramps. Both resets act asynchronously, so pwr_en is low and the clamps
   are closed as soon as VDD_AON is up, and VDD_SW stays off.
2. Start clk_core and clk_host, then release the two resets in either
   order. Each release is synchronized inside the block.
3. The host powers the datapath up through the register port, as in
   section 5.3.

A reset of one clock domain alone has the effect given in the design
specification, section 11.2. Note that rst_host_n drops pwr_en and closes
the clamps at once, without waiting for the datapath to become idle, so
the regulator must accept pwr_en falling at any time.

5.3 Power-up and power-down
---------------------------

The host sets PWR_CTRL.ON (address 0x002) to power VDD_SW up and clears it
to power VDD_SW down. It clears CTRL.RUN before it clears PWR_CTRL.ON. The
controller runs on clk_host and goes through the steps below, with the
states of PWR_STATUS (interface specification, section 3.2). The design
specification, section 11.3, gives the same sequence from the inside.
Cycles are clk_host cycles.

==========  ====================================================  ==============================================
State       Block                                                 Chip and regulator
==========  ====================================================  ==============================================
UP_GOOD     raises pwr_en and waits for pwr_good through two      switch VDD_SW on and raise pwr_good once
            flops, for up to 4,096 cycles (81.92 us)              VDD_SW is within its operating range
UP_RESET    opens the switched clock gate and holds the switched  keep VDD_SW in range and pwr_good high
            reset for 8 cycles (160 ns)
UP_SETTLE   releases the switched reset and waits 4 cycles        as above
ON          opens the clamps and raises PWR_DONE                  the host may set CTRL.RUN
DOWN_IDLE   waits for the datapath idle flag, for up to 65,536    keep VDD_SW on
            cycles (1.31 ms)
DOWN_CLAMP  closes the clamps and waits for their clk_core copy   keep VDD_SW on (a fall of pwr_good here is
                                                                  no error)
DOWN_LOW    asserts the switched reset, closes the gate, drops    switch VDD_SW off and drop pwr_good within
            pwr_en and waits for pwr_good low, for up to 4,096    4,096 cycles
            cycles
OFF         raises PWR_DONE                                       VDD_SW stays off
==========  ====================================================  ==============================================

A wait that runs out sets its time-out flag and raises PWR_TIMEOUT. A
power-up time-out returns the controller to OFF, and the others go on with
the sequence. The bench's regulator model raises pwr_good 230 ns after
pwr_en rises and drops it 110 ns after pwr_en falls.

5.4 Loss of power good
----------------------

pwr_good is asynchronous. A low level of any length in UP_RESET, UP_SETTLE,
ON or DOWN_IDLE sets the power-loss flag at once, without a clock. The flag
closes both clamp-enable copies at once and starts the rest of the
power-down from DOWN_CLAMP, with the PWR_LOST interrupt. The chip must
therefore drive pwr_good without glitches while VDD_SW is in range, and the
regulator must drop it before VDD_SW leaves its range. After a loss the
controller follows PWR_CTRL.ON again once it is in OFF, so the host clears
ON to stay off.

5.5 Test mode
-------------

test_mode forces pwr_en high through logic, not through a register, and
keeps the switched clock gate open, the switched reset released and the
clamps open. pwr_good is ignored then. The regulator must therefore supply
VDD_SW whenever test_mode is 1, and test_mode must stay 0 in functional
use.

6. Clocks and port budgets
==========================

6.1 Clocks
----------

The two clocks are asynchronous to each other, and the block assumes no
phase relation between them. The 125 MHz grade (releases 1.3 to 1.5)
runs clk_core at 8.0 ns in func and sw_off and times scan capture at 50 ns
like shift. The table gives each clock with the mean arrival of its edge
at the block's flops after the clock pin as the layout of run 44 (release
1.5) has it, on its extraction (``make clock-report``). Run 43's layout
(release 1.4) read a later clk_core mean, and the chip must balance
against the figures of the layout that it takes. Release 1.2 (run 37, 8.695
ns) had 2.776 / 1.154 ns for clk_core and 0.718 / 0.284 ns for clk_host,
and release 1.1 3.043 / 1.379 ns and 0.562 / 0.242 ns.

=========  ==================  ==============  ==============  ================  ==================
Clock      Period, func        Period, shift   Uncertainty     Mean arrival      Sinks
                                               setup / hold    slow / fast
=========  ==================  ==============  ==============  ================  ==================
clk_core   8.0 ns (125 MHz)    50 ns (20 MHz)  260 / 50 ps     2.595 / 1.094 ns  8,048 flops,
                                                                                 17 SRAM clock pins
clk_host   20 ns (50 MHz)      50 ns (20 MHz)  400 / 50 ps     0.708 / 0.284 ns  217 flops,
                                                                                 1 SRAM clock pin
=========  ==================  ==============  ==============  ================  ==================

Every crossing between the two clocks lies inside the block and passes a
two-flop synchronizer, a Gray-coded pointer, a handshake or a static
configuration register. The constraints bound every crossing and the
three asynchronous inputs (rst_core_n, rst_host_n, pwr_good) to 7.0 ns with
set_max_delay and drop their hold checks, except the removal of the resets
in capture. test_mode reaches pwr_en through
logic (section 5.5), and neither mode times that path, since test_mode is
held constant in both.

6.2 Port budgets
----------------

Port budgets count from the mean clock arrival at the block's flops, not
from the clock pin. An input budget is the time that the chip may take
from that edge to the data at the pin. An output budget is the time left
to the chip from the pin to its capturing register. The minimum delay is
0 in every mode, so data at an input pin must not change before the edge
has reached the block's flops, and an output may change as soon as it has.
The chip's registers on these paths must therefore be clocked with the
latencies of section 6.1 balanced in the chip's clock tree. The budgets are listed below, from the
constraint files (constraints/haugesund_demod.sdc) and the locked sign-off
limits.

========================================  ========  ===========================  ==========================
Ports                                     Clock     func and sw_off              shift and capture
========================================  ========  ===========================  ==========================
smp_valid, smp_i, smp_q, smp_chan         clk_core  input 3.1 ns                 input 20 ns
reg_req, reg_we, reg_addr, reg_wdata      clk_host  input 10 ns                  input 20 ns
reg_ack, reg_rdata, reg_irq               clk_host  output 10 ns                 output 20 ns
pwr_en                                    clk_host  output 10 ns                 output 20 ns
test_mode, scan_en, scan_in[8:0]          clk_core  input 3.2 ns (40%)           input 20 ns
scan_out[8:0]                             clk_core  output 3.2 ns (40%)          output 20 ns
scan_in[9]                                clk_host  input 8 ns (40%)             input 20 ns
scan_out[9]                               clk_host  output 8 ns (40%)            output 20 ns
rst_core_n, rst_host_n, pwr_good          none      maximum delay 7.0 ns         maximum delay 7.0 ns
========================================  ========  ===========================  ==========================

test_mode and scan_en are held at 0 in the func and sw_off modes, both at
1 in shift, and at 1 and 0 in capture, so their budgets apply to no timed
path. In capture the removal of rst_core_n and rst_host_n is timed from a
zero input delay at every bypassed reset pin (design specification,
section 12). In the sw_off mode the
clamps are held closed (AND clamps 0, OR clamps 1), and only the always-on
paths are timed.

The constraints model every input as driven by an sg13g2_buf_4 and every
output as loaded with 20 fF. They set a fanout limit of 8 and a derate of
5% early and late on cells and wires. The chip's drivers and loads must be
no worse, or the chip's own timing of the block must use the real ones.

7. Scan test
============

The block has ten scan chains, each within one power domain and one clock.
Each chain starts at its scan_in pin and ends at its scan_out pin. The
chains are listed below, from the stitching record of run 10 and the clock
report of run 26.

======  ===========  ========  ========  ======================
Chain   Pin bits     Domain    Clock     Flops
======  ===========  ========  ========  ======================
0 to 7  0 to 7       PD_SW     clk_core  965 or 966 each, 7,726
8       8            PD_AON    clk_core  139
9       9            PD_AON    clk_host  215
======  ===========  ========  ========  ======================

Chains 0 to 7 reach scan_out[7:0] through AND clamps that stay closed while
test_mode is 0, so these outputs read 0 in functional use. The shift
procedure is as follows.

1. Set test_mode to 1 and supply VDD_SW (section 5.5).
2. In test mode the reset inputs pass the synchronizer bypasses and reach
   every register of their domain directly. Pulse rst_core_n and rst_host_n
   low, then hold them high through the test. The release paths meet
   recovery in the shift mode (+0.235 ns of setup and recovery slack at
   the slow corner in run 27).
3. Set scan_en to 1 and shift on both clocks at up to 20 MHz. The longest
   chain takes 966 shifts to load.

The scan shift simulation of the netlist shifts a walking one and a
pattern through all ten chains (2,124 shifts) and passed on the layout of
run 26.

8. Views
========

``make views`` builds the views from the finished database, and ``make
handoff`` collects them with the constraints and the UPF in build/handoff.
The manifest in that folder lists each file with the run that made it. For
release 1.1, ``make handoff-eco1`` at that release's commit builds the same
views from the ECO's database (build/eco1/2_finish) into build/eco1/views
and collects them in build/handoff_eco1. For release 1.2, ``make handoff
RUN="run 37"`` at the newest commit builds them from run 37's database,
with a manifest naming run 37 and commit b5acb0f. The views and their use
are listed below.

====================================  ==================================================  ==================================
File                                  Content                                             Use
====================================  ==================================================  ==================================
haugesund_demod.gds                   the layout with the kit's cell and SRAM layouts     chip assembly, DRC and LVS
haugesund_demod.lef                   abstract with the notched outline, pins and         chip floorplan, placement and
                                      obstructions on Metal1 to TopMetal1, notch free     routing
haugesund_demod.v,                    gate netlist without and with physical cells        simulation, LVS, flat timing
haugesund_demod_physical.v            (fill, decap, antenna diodes) and supply pins
haugesund_demod_func_slow.lib,        timing model with both domains on                   chip timing in the run state
haugesund_demod_func_fast.lib
haugesund_demod_sw_off_slow.lib,      timing model with VDD_SW off, always-on arcs only   chip timing in the sleep state
haugesund_demod_sw_off_fast.lib
haugesund_demod_slow.spef,            parasitics of one extraction, capacitance scaled    flat timing with the netlist
haugesund_demod_typical.spef,         by 1.12, 1.0 and 0.88
haugesund_demod_fast.spef
haugesund_demod_func.sdc,             constraints of each mode written out flat, with     flat timing, port budgets
haugesund_demod_sw_off.sdc,           the reference pins of the slow corner; capture
haugesund_demod_shift.sdc,            from release 1.3 on
haugesund_demod_capture.sdc
constraints/                          the source mode files and haugesund_demod.sdc       as the flow reads them
haugesund_demod.upf                   domains, supplies, states and isolation             chip power intent, power-aware
                                                                                          simulation
====================================  ==================================================  ==================================

Every signal pin of the abstract that reaches a cell carries antenna
values from the finished database: the gate area of the cell inputs on
its net, the diffusion area of its output buffer and of any antenna diode
on the net, and the partial metal and cut area of its pin shape and the
block's own routing, layer by layer. The unused inputs reg_wdata[31:17]
carry none, and no side areas or antenna ratio limits of the block's own
are given.

Between the two releases the LEF is unchanged, since the ECO touches no
pin and no net that reaches one. The Liberty models of release 1.1 differ
from release 1.0's by at most 14 ps at the slow corner and 6 ps at the fast
corner in any arc or table value. The netlists differ by the ECO's cells,
and the GDS by those cells, their routes and the fill around them. The
SPEF files come from a new extraction of the whole layout. Release 1.2's
views come from a new layout. Its pins, pin order and outline equal release
1.1's, while the obstructions, antenna values, netlists, models and
parasitics are its own. Its views were not compared with release 1.1's
arc by arc.

The Liberty models leave the input drivers out of their arcs, so the chip's
own drivers apply. Resistance in the three SPEF files is that of the kit's
nominal extraction rules, and only the capacitance unit differs. The
source mode files read the sign-off tool's sdc.tcl, whose at_mean_arrival
picks the flop nearest the mean clock arrival as the reference of every
port delay. The flat mode files hold those references as written at the
slow corner and need no other file; at the fast corner the latencies of
section 6.1 apply.

9. Open items and limits of the checks
======================================

The complete sign-off of run 27 passed every check with no pending item,
and the project's own checks passed on the same layout. Run 28 rebuilt the
layout from an empty build folder and passed the same sign-off and checks;
it is release 1.0. Run 29 is release 1.1: ECO 1 on release 1.0's database,
signed off with the kit's main and extra DRC rules. It raised the worst hold
slack at the fast corner from +0.008 ns to +0.045 ns, and the stricter
copy of the kit's antenna deck, which flagged nine gates inside SRAM macros
at their input pins on release 1.0 (cumulative ratios of 201 to 253
against 200), finds none on release 1.1 (runs/29_eco1.rst). Run 37 is
release 1.2, a new build for lower power (32.0 mW against 60.1 mW),
signed off with the kit's main and extra DRC rules, hold of +0.043 ns at
the fast corner and no marker of the stricter antenna deck. Its switched
clk_core registers spread over 751 ps at the slow corner, against the
specification's 300 ps aim (runs/37_release12_build3.rst).

* The density rules were not part of either release's sign-off run.

The checks below were not made, or rest on models that are estimates.

* DRC and LVS read the SRAM macros as black boxes. The chip's own DRC and
  LVS, with the kit's SRAM layouts in the GDS, will be the first checks
  that look inside them.
* Every timing figure on a path through an SRAM rests on the kit's Liberty
  models of the macros, the only timing views of the macros. At the fast
  corner these are the kit's -55 C models, used with the cells' -40 C
  models.
* The decap capacitance and the power figures of section 4.2 are
  estimates. Dynamic drop and the leakage of the sleep state were not
  reported by any run.
* The abstract LEF and the Liberty models were not tried in a chip-level
  placement or timing run. A tool that ignores the LEF's OVERLAP outline
  takes the bounding box as the block's outline and blocks the notch.
* The bench does not drive the power-up, idle or pwr_good fall time-outs,
  nor a fall of pwr_good during a power-down.
* A clamp edge inside the setup window of the output buffer's first write
  register cannot be simulated. The bench shows only that a frame cut by a
  power loss is never stored.
* Release 1.2 times only the scan shift. From release 1.3 on the capture
  cycle, with test_mode at 1 and scan_en at 0, is timed as a mode of its
  own (constraints/capture.sdc). No check simulates a capture cycle; the
  scan check of the netlist shifts only.
* The tables of sections 3 and 4 come from the layout of run 26. Run 37's
  layout gives the same tables.
