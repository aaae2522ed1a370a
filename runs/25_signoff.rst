.. ==========================================================================
.. 25_signoff.rst : complete sign-off of the run 24 layout
.. ==========================================================================

Run 25: sign-off of the repaired layout
=======================================

1. Run
------

``signoff run signoff/haugesund_demod.toml --record --out
build/signoff/full`` on the finished layout of run 24, in the func, sw_off
and shift modes, with signoff/pending empty. The run took 54 minutes. DRC
ran the kit's main rule set, as the tool does at a release of a block over
10,000 cells (decks.extra_rules = false in signoff/haugesund_demod.toml).
The project's checks ran beside it from the same commit (``make checks``,
``make check-floorplan``, ``make supply-pins``).

The verdict line:

.. code-block:: text

   SIGNOFF PASS haugesund_demod: 29 passed; not applicable: frozen,
   rebuilt, levels, faults, record

2. Results
----------

The table gives each check's verdict from the sign-off log.

===========  ========  ===================================================
Check        Verdict   Note
===========  ========  ===================================================
lock         PASS      locked limits unchanged
design       PASS      14 of 14
size         PASS      79,543 synthesized cells
structure    PASS      15 unread inputs, listed
placement    PASS
bench        PASS      13 of 13; the nine runs took 42 s in all beside the
                       other checks
antenna      PASS
grid         PASS      9 of 9
coverage     PASS      97.3% lines, 95.3% branches
crossings    PASS      11 of 11
equiv        PASS      6 of 6; 4 of 28,122 points on 20,000 random cycles
parasitics   PASS
electrical   PASS      28 of 28 (run 23: fanout 32, two SRAM slews)
slack        PASS      60 of 60 (run 23: func -0.097 ns, shift -0.157 ns)
corners      PASS      15 of 15
exceptions   PASS
clocks       PASS      24 of 24; clock-pin slew 62 ps at typical
constrained  PASS      26 of 26
sdc          PASS      33 of 33
gatesim      PASS      18 of 18
macros       PASS      23 of 23
mutants      PASS      90% of 30, 70% of 20 in control
power        PASS      60.1 mW at the workload (26.6 mW in the clocks)
routing      PASS      6 of 6
ir           PASS      VDD_SW 0.63%, VDD_AON 0.13%, VSS 0.76%
lvs          PASS      14 of 14, decap cells included; SRAMs black boxes
drc          PASS      main rules, 0 markers; SRAMs black boxes
rtl          PASS      7 of 7
goals        PASS      die bounding box 6,317,540 um2
===========  ========  ===================================================

Timing by mode at the slow corner (setup) and at the fast corner (hold),
as the run's figures give it:

=======  ==========  ==========  ==========
Mode     Setup (ns)  Hold fast   Hold slow
=======  ==========  ==========  ==========
func     +0.243      +0.051      +0.138
sw_off   +0.243      +0.051      +0.138
shift    +0.235      +0.051      +0.138
=======  ==========  ==========  ==========

The worst IR drop of each net lies at a clock buffer: VDD_SW 6.79 mV at
clkbuf_7_19__f_clk_sw_regs (1663.92, 1375.41), VDD_AON 1.42 mV at
clkbuf_5_2__f_clk_core_regs (2824.08, 1942.41) and VSS 8.22 mV at
clkbuf_7_19__f_clk_sw_regs (1663.92, 1372.53). The analysis is static,
with the six, four and six TopMetal1 supply pins as ideal sources.

3. Project checks
-----------------

From the commit of the run, on the same layout: scan shift through the
ten chains (2,124 shifts), the four-state reset simulation (no unknown
control output after 548 clk_host cycles), check-domains (13 checks, no
failure), the floorplan check (10 checks) and the supply pins all passed.

The stricter domain and power-cycle checks written after that commit
(section 11 of the verification plan) were run on the same layout too.
The domain check fails on one of its 16 checks: 16 antenna diodes
(sg13g2_antennanp) stand on VDD_SW rows on nets that always-on cells drive,
for example cfg_run, cfg_detect_thr[10] and u_out_fifo.stage[7]. The
cell's p+ diode joins the net to the row's VDD. While VDD_SW is off it
conducts from the driven net into the unpowered rail. Antenna repair
places each diode beside the gate it protects, with no regard to the
domain of the net's driver. Sign-off does not judge this. It is open.

The 16 diodes sit on nine nets. With them taken out of a scratch copy of
the database, check_antennas finds a violation on three nets only
(cfg_run, net28052 and net31375); the other six meet the antenna rule on
their present wiring, since the diodes were placed on earlier routes. In a
second scratch session on the repair loop's database, the nine nets were
routed again without their diodes (global routing, then detailed routing
to 0 violations in about 35 minutes on 8 threads). Eight of them then met
the antenna rule. cfg_detect_thr[10] still broke it, and did so again
after repair_antennas -jumper_only and another detailed routing. That net
needs a diode on an always-on row or another layer assignment. Neither
session changed the flow or the signed-off layout.

4. Not checked
--------------

The kit's extra rule set was not run on this layout. On the layout of run
22 (run 23) five of its six parts were clean; the sixth, run alone with
KLayout on one thread afterwards, took 111 minutes and reported no marker,
which is not a sign-off result.
Metal and Activ density were not checked. The SRAM macros were read as
black boxes by DRC and LVS, and their timing rests on the kit's Liberty
views. Decap capacitance figures are estimates from the kit's SPICE models.
