.. ==========================================================================
.. 26_diodes.rst : antenna diodes taken off VDD_SW rows on always-on nets
.. ==========================================================================

Run 26: antenna diodes off the switched rows
============================================

1. Run
------

``make gds`` at commit d3b70df from the repair result of run 24
(build/flow/8_eco, unchanged): the new diodes stage (flow/diodes.tcl) on 8
threads, then finish, GDS and picture. The diodes stage took 4,269 s, of
which two detailed routings took 25 and 22 minutes beside a second flow
that shared the machine; finish took 215 s.

2. Cause
--------

The check-domains run of run 25 found 16 antenna diodes (sg13g2_antennanp)
on VDD_SW rows on nine nets that always-on cells drive. The cell's p+ diode
joins its net to the n-well of its row, so while VDD_SW is off each of these
nets conducts into the unpowered rail. The router's antenna repair places a
diode beside the gate it protects, whatever the supply of the row there, and
no later stage looked at the supply.

The nine nets fall into two kinds. Three (cfg_run, cfg_detect_thr[10] and
the repeater net net31393 of cfg_detect_thr) run from the fence to switched
gates 300 to 800 um away; their diodes stood beside those gates. The other
six reach only always-on loads, flops in the fence and the output buffer's
SRAM south of it; their diodes stood in the switched rows between the SRAM
and the fence. Removing the diodes and routing the nine nets again (runs/25,
section 3) met the antenna rule on eight, and cfg_detect_thr[10] kept
breaking it, even with jumpers.

3. Fix
------

A stage between the repair rounds and finish takes such diodes out of the
switched rows and routes their nets again.

* A held net with switched loads gets a switched re-drive buffer
  (sg13g2_buf_4) on the first VDD_SW row under its always-on driver, and
  the switched loads move behind it. The long wire is then driven from
  VDD_SW, so a diode on it never conducts into a rail that is off, and the
  always-on part of the net stays within the fence and the row below it.
* A diode of a held net with only always-on loads moves into the fence,
  onto VDD_AON rows, where the legalizer finds room.
* After routing, the antenna check runs. A diode that a new repair puts on a
  switched row of a held net would be treated the same way, and the stage
  stops with an error if a held diode or an antenna violation is left.

The three re-drive buffers went to sw_redrive_1 (net31393, two peak-unit
loads), sw_redrive_2 (cfg_detect_thr[10], four peak-unit loads) and
sw_redrive_3 (cfg_run, the first stage of its synchronizer). The legalizer
put sw_redrive_2 73 um west of its driver and sw_redrive_3 60 um south of
the fence. Nine diodes moved into the fence; seven were removed.

After the first routing, check_antennas found one violating net, the new
net sw_redrive_1_net at two peak-unit gates. Antenna repair put four diodes
there, on VDD_SW rows of a net that VDD_SW drives, and the second routing
ended with 0 DRC violations and 0 antenna violations:

::

    Held diodes: 7 removed behind re-drive buffers, 9 moved into the fence, 12 nets to route
    [INFO ANT-0002] Found 1 net violations.
    [INFO GRT-0015] Inserted 4 diodes.
    [INFO DRT-0199]   Number of violations = 0.
    Held diodes: 0 removed behind re-drive buffers, 0 moved into the fence, 0 nets to route
    [INFO ANT-0002] Found 0 net violations.
    Re-drive buffers: 3; always-on nets with diodes on VDD_SW rows: 9 before, 0 after

4. Result
---------

The finish stage's report on extracted parasitics gives this table against
run 24.

===============================  ==========  ==========
Figure                           Run 24      Run 26
===============================  ==========  ==========
Setup, clk_core, slow            +0.243 ns   +0.240 ns
Setup, clk_host, slow            +2.589 ns   +2.689 ns
Hold, clk_core, fast             +0.051 ns   +0.050 ns
Hold, clk_host, fast             +0.060 ns   +0.008 ns
Hold, clk_core, slow             +0.138 ns   +0.135 ns
Antenna diodes                   74          71
Held diodes on VDD_SW rows       16          0
Switched mean insertion, slow    3.044 ns    3.045 ns
Switched skew, slow              539 ps      541 ps
===============================  ==========  ==========

The re-drive paths have over 4.5 ns of setup slack on placement estimates.
Hold at clk_host lost 52 ps on the path from u_out_fifo.rd_ptr[3] through
place28053 to B_ADDR[3] of the output buffer's SRAM. The diode of that
net stood beside the macro pin, south of the SRAM; with it in the fence the
net lost its detour, and its load fell from 0.07 to 0.04 pF at the fast
corner (arrival 0.64 to 0.61 ns). The path still meets hold. The sign-off
of this layout is run 27.
