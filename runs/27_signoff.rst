.. ==========================================================================
.. 27_signoff.rst : complete sign-off of the run 26 layout
.. ==========================================================================

Run 27: sign-off of the layout with the diodes stage
====================================================

1. Run
------

``make signoff SIGNOFF_FLAGS=--record`` at commit 5f251ca on the finished
layout of run 26: the sign-off command in the func, sw_off and shift modes
with signoff/pending empty, then check-floorplan, supply-pins, the clock
report and ``make -k checks``. The sign-off command took 58 minutes beside
a second flow on the same machine. DRC ran the kit's main rule set
(decks.extra_rules = false in signoff/haugesund_demod.toml). The verdict
line:

.. code-block:: text

   SIGNOFF PASS haugesund_demod: 29 passed; not applicable: frozen,
   rebuilt, levels, faults, record

The run wrote its figures to runs/signoff.csv. A second run on the same
layout with the release bars (``signoff run
signoff/haugesund_demod.toml --release -j 6 --out build/signoff/release``,
74 minutes) compared its figures with that record and ended in

.. code-block:: text

   SIGNOFF PASS haugesund_demod: 30 passed; not applicable: frozen,
   rebuilt, levels, faults

with the record check passing (18 of 18 figures within 2%) and the same
verdicts as below.

2. Results
----------

The table gives each check's verdict from the sign-off log, with the
figures that changed against run 25.

===========  ========  ===================================================
Check        Verdict   Note
===========  ========  ===================================================
lock         PASS      locked limits unchanged
design       PASS      14 of 14
size         PASS      79,543 synthesized cells
structure    PASS      15 unread inputs, listed
placement    PASS
bench        PASS      13 of 13; the nine runs took 45 s in all beside the
                       other checks and the second flow
antenna      PASS      0 nets break an antenna rule
grid         PASS      9 of 9
coverage     PASS      97.3% lines, 95.3% branches
crossings    PASS      11 of 11
equiv        PASS      6 of 6; 4 of 28,122 points on 20,000 random cycles
parasitics   PASS
electrical   PASS      28 of 28
slack        PASS      60 of 60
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
lvs          PASS      14 of 14, 273,948 instances; SRAMs black boxes
drc          PASS      main rules, 0 markers; SRAMs black boxes
rtl          PASS      7 of 7
goals        PASS      die bounding box 6,317,539 um2
===========  ========  ===================================================

Timing by mode at the slow corner (setup) and at the fast and slow corners
(hold), as the run's figures give it, against run 25:

=======  ==================  ==================  ==================
Mode     Setup (ns)          Hold fast (ns)      Hold slow (ns)
=======  ==================  ==================  ==================
func     +0.243 to +0.240    +0.051 to +0.008    +0.138 to +0.135
sw_off   +0.243 to +0.240    +0.051 to +0.008    +0.138 to +0.135
shift    +0.235 to +0.235    +0.051 to +0.008    +0.138 to +0.135
=======  ==================  ==================  ==================

The worst hold path at the fast corner is now in the clk_host domain, from
u_out_fifo.rd_ptr[3] through place28053 to B_ADDR[3] of the output buffer's
SRAM (runs/26_diodes.rst, section 4). It meets the specification's hold
uncertainty of 50 ps with 8 ps to spare, and no repair was made for it.

The worst IR drop of each net is unchanged: VDD_SW 6.79 mV at
clkbuf_7_19__f_clk_sw_regs (1663.92, 1375.41), VDD_AON 1.42 mV at
clkbuf_5_2__f_clk_core_regs (2824.08, 1942.41) and VSS 8.22 mV at
clkbuf_7_19__f_clk_sw_regs (1663.92, 1372.53). The analysis is static,
with the six, four and six TopMetal1 supply pins as ideal sources.

3. Project checks
-----------------

On the same layout, from the same commit: the floorplan check (10 checks),
the supply pins, scan shift through the ten chains (2,124 shifts), the
four-state reset simulation (no unknown control output after 548 clk_host
cycles), check-domains (16 of 16, with 0 diodes on VDD_SW rows holding an
always-on net, where run 25 had 16) and the power-cycle simulation
(18,692 clk_core cycles, three off periods, no unknown sample, frame 0 and
the status words as the model after both power-ups, 477 s) all passed.

4. Not checked
--------------

The kit's extra rule set and the density rules were not run on this
layout. On the layout of run 22 (run 23) five of the six extra parts were
clean; the sixth, run alone with KLayout on one thread afterwards, took 111
minutes and reported no marker, which is not a sign-off result. The SRAM
macros were read as black boxes by DRC and LVS, and their timing rests on
the kit's Liberty views. Decap capacitance figures are estimates from the
kit's SPICE models. This layout was built from the repair result of run 24
and not rebuilt from an empty build folder.

5. Probe with a stricter antenna deck
-------------------------------------

The kit's antenna deck counts a protection diode on a net even where only
a higher metal joins it. A copy of the deck that counts a diode only where
it is joined at the layer being judged was run on the GDS of run 26 with
KLayout on one thread (44 minutes). It reports 18 markers of rule Ant.b
(cumulative metal to gate area, at most 200) on nine gates, each marker
repeated on every layer above. All nine gates lie inside SRAM macros, at
their input pins, so the cumulative ratio sums the macro's own metal and
the block's routing to the pin.

================================  ==============  ===============  ==========
Macro                             Gates flagged   Layer            Ratio
================================  ==============  ===============  ==========
u_out_fifo.u_ram (VDD_AON)        5               Metal3, Metal4   204 to 236
u_viterbi.u_ram                   1               Metal3           234
u_combiner.u_ram_1                1               Metal4           253
g_engine[0].u_engine.u_bank_a     2               Metal3, Metal4   201 to 203
================================  ==============  ===============  ==========

OpenROAD's antenna check, which reads the macros' LEF antenna values, and
the sign-off's deck pass these nets. The same probe on the GDS of run 24
gave the same 18 markers with the same ratios, so the diodes stage did not
cause them. On the kit's GDS of RM_IHPSG13_2P_256x16_c2_bm_bist and
RM_IHPSG13_1P_512x64_c2_bm_bist alone it gave no marker, so the block's
routing to these pins takes part in each ratio. The finding is open and is
not part of the sign-off. A repair would need a diode joined below Metal3
at each pin, for the output buffer's SRAM on a VDD_AON row.

