.. ==========================================================================
.. 34_release12_build2.rst : second full build of release 1.2
.. ==========================================================================

Run 34: second full build of release 1.2 (commit 88bf202)
=========================================================

1. Run
------

``make gds`` ran in a fresh clone with an empty build folder, on 8 threads
for routing and repair, and took 2 hours 43 minutes: clock stage 297 s,
routing 3,223 s, the two repair rounds 3,386 s, the diodes stage 2,428 s
and finish 82 s. It started at commit b797ced. A trial of the diodes stage
on this run's routed database stopped with DRT-0297 (an instance renamed
after the detailed router had read the design), so the clone was moved to
commit ac07037 before the repair rounds ended, and later to 88bf202. No
stage input changed between those commits but the diodes stage's own
script, which ran at ac07037. ``make gds`` at 88bf202 then found every
stage up to date. ``make signoff SIGNOFF_FLAGS=--record`` ran on that
build folder, and ``make antenna-probe`` and ``make check-domains`` ran
beside it.

2. Diodes stage
---------------

The rewritten diodes stage ran for the first time and closed what release
1.1 closed by ECO:

.. code-block:: text

   Pass 1: 9 held nets, 26 SRAM inputs and 20 cell inputs at or over 180
   Held diodes: 6 moved behind re-drive buffers, 8 moved into the fence, 12 nets to route
   Pass 2: 0 held nets, 1 SRAM inputs and 0 cell inputs at or over 180
   Pass 3: 0 held nets, 0 SRAM inputs and 0 cell inputs at or over 180
   Nets without wire: 0; of 57 nets routed here, 0 leave pins apart
   SRAM inputs: 27 diodes added in this session, worst estimate 179.1 (...B_BM[8]), 0 at or over 180
   Detailed route violations left: 0
   Hold pads: 1 of 1 endpoints under 0.04 ns

Fast hold on the extraction after the first session was -0.0055 ns at
u_ring_bank.u_ram_1 A_DIN[47] in every mode. One sg13g2_dlygate4sd1_1 there
brought it to +0.0495 ns on the extraction after the second session, which
the stage's check requires to be at least +0.030 ns. The stricter antenna
probe found no marker on the GDS (``probe: 0 cumulative-ratio markers``,
25 minutes), and the domain check passed (16 checks, no failure).

3. Sign-off
-----------

The sign-off run took 65 minutes, 55 of them in DRC:

.. code-block:: text

   FAIL  electrical   25 of 28 items passed
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
         u_viterbi.u_output.frame_done$_DFF_PN0_/Q 307.3 fF (at most 300)
   FAIL  clocks       21 of 24 items passed
         fail slew/func/typ_1p20V_25C: 165.26 ps (at most 150),
         g_engine[1].u_engine.spec_bin1[5]$_DFFE_PN0P_/CLK; 3 of 8080 pins over
   PASS  drc          3 of 3 items passed, 3320 s  (862 KLayout rules, main and extra)
   SIGNOFF FAIL haugesund_demod-lp (not signed off): 26 passed; failed: clocks, electrical

Each failure repeats in the three modes. The project's checks after the
sign-off command did not run, since make stops on its failure.

The three slow clock pins hang on a leaf fed by a register clock gate in
the engine. That gate, and nine more in the engines, the fragment matcher,
the peak unit and the ring bank, sat on leaves up to 762 um from their
driver, since the clock stage gives far registers leaves of their own but
treats a gate as a pass-through. Their clock pins saw up to 442 ps at the
slow corner, and the gate passes that edge on. The registers themselves lie
within 293 um of their leaf driver. The capacitance miss is a
sg13g2_sdfrbpq_1 output that runs 0.8 mm to an always-on clamp, 2.4% over,
which the repair rounds do not look at since they repair slew only.

4. Figures
----------

The table compares the run with release 1.1's sign-off (run 29).

==============================  ==============  ==============
Figure                          Run 29 (1.1)    Run 34
==============================  ==============  ==============
Power at the workload (mW)      60.075          31.988
  clock network                 26.576          8.255
  registers                     21.132          11.408
  combinational                 3.713           3.670
  macros                        8.654           8.655
  leakage                       0.114           0.104
Setup, slow (ns)                +0.225          +0.178 (func, sw_off), +0.221 (shift)
Hold, fast (ns)                 +0.045          +0.049
Hold, slow (ns)                 +0.134          +0.075
Switched clk_core mean, slow    3.043 ns        2.772 ns
Switched clk_core spread, slow  546 ps          750 ps
Switched clk_core, fast         1.379 / 325 ps  1.151 ns / 239 ps
Clock-pin slew, typical         62 ps           165 ps (3 pins over 150)
Port-register skew, slow        225 ps          182 ps
IR drop VDD_SW / AON / VSS      0.63 / 0.13 /   0.47 / 0.09 /
                                0.76%           0.38%
Synthesized cells               79,543          73,672
Placed cells                    94,278          91,500
Registers                       8,080           8,080
Gated registers                 7,726 (5 RTL    7,726, of them 3,153
                                gates)          behind 134 register gates
Cell area (um2)                 1,380,420       1,279,118
Wire length (um)                4,443,210       4,288,021
Die area (um2)                  6,317,539       6,317,539
DRC markers, main and extra     0               0
==============================  ==============  ==============

Power falls by 47% against release 1.1 and is 19 mW under the goal. The
mean insertion delay meets the 3.0 ns aim. The spread misses the 300 ps
aim by more than in release 1.1, because the register gates add branches
that the group balance cannot bring together (run 31, section 4).

5. Not run
----------

``make checks`` (scan shift, four-state reset, power cycle) did not run on
this build, since the sign-off failed first. The hand-off views were not
built. Run 36 adds a stage for the far gates and the capacitance miss.
