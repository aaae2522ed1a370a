.. ==========================================================================
.. 28_clean_rebuild.rst : make signoff from a clean checkout (release 1.0)
.. ==========================================================================

Run 28: rebuild from a clean checkout
=====================================

1. Run
------

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of the repository
at commit c725ab8, with build/ linked to an empty folder, on a machine that
held no earlier build. Every stage ran from the committed files at the
thread counts that the flow pins (4 for most stages, 8 for routing, the
repair rounds and the diodes stage), with nothing else running beside the
flow. The flow inputs at c725ab8 are those of runs 22, 24 and 26 (commits
after d3b70df changed only the views scripts and documents). An earlier
start of the same run on another machine was cut off in its diodes stage
when that machine stopped; up to there it gave the same databases and logs
as the kept build of runs 22 to 26.

The sign-off command was started a second time, a minute in, because the
clone's folder had no copy of the locked limits beside it, so that the lock
check had nothing to compare (N/A); with it in place the lock check passed.
No flow stage ran again. While the sign-off command ran, the project's
checks (``make -k checks``), ``make views`` and ``make handoff RUN="run
28"`` ran beside it on the same build folder.

=========================================  ======================
Stage                                      Time
=========================================  ======================
Synthesis to placement                     about 13 min
Scan stitching                             203 s
Clock trees, then the shift-mode session   704 s, 106 s
Routing (global, antennas, detailed)       8,298 s
Two repair rounds                          7,249 s
Diodes stage                               3,843 s
Finish, GDS                                294 s, 34 s
Sign-off command                           3,801 s
Power-cycle check (beside the sign-off)    1,883 s
=========================================  ======================

2. Verdict
----------

.. code-block:: text

   SIGNOFF PASS haugesund_demod: 29 passed; not applicable: frozen,
   rebuilt, levels, faults, record

signoff/pending was empty. The run wrote runs/signoff.csv; its 16 figures
are equal to those that run 27 wrote (the file is unchanged).

3. Reproduction
---------------

The kept build folder of runs 22 to 26 was lost with its machine, so this
run is compared with the figures that the records of those runs give.

==============================  =========================================  =================
Result                          This run                                   Earlier run
==============================  =========================================  =================
Placement (report_place)        clk_core WNS +0.446 ns, 94,278 instances,  same (runs/21)
                                utilization 52.6%
Decap before routing            1,627.1 pF VDD_SW, 38.6 pF VDD_AON         same (runs/22)
Repair round 1 as read          func -0.91 / -0.04 ns, shift -0.21 ns      same (runs/24)
Repair round 2 as read          func -0.00 / -0.08 ns, shift +0.15 ns;     same (runs/24)
                                31 cells, 34 nets routed again
Diodes stage                    3 re-drive buffers, 7 diodes removed, 9    same (runs/26)
                                moved into the fence, 0 left on VDD_SW
Fill                            121,003 filler cells                       same (runs/26)
Clock report                    PD_SW 3.045 ns, 541 ps slow;               same (runs/26)
                                1.380 ns, 325 ps fast
Layout picture                  byte for byte equal to doc/images          run 26
Pin and tap tables              equal to doc/pin_table.rst but for the     run 26
                                header's database checksum
Sign-off figures                runs/signoff.csv unchanged                 run 27
==============================  =========================================  =================

4. Results
----------

Every check of the sign-off command passed with the item counts of run 27
(runs/27_signoff.rst, section 2): setup +0.240 ns in func and sw_off and
+0.235 ns in shift at the slow corner, hold +0.008 ns at the fast corner
and +0.135 ns at the slow corner, 28 of 28 electrical items, 24 of 24 clock
items (62 ps clock-pin slew, 227 ps port skew), IR drop 8.22 mV (0.76%) on
VSS as the worst net, 60.1 mW at the workload, 0 DRC markers on the main
rule set, LVS 14 of 14, mutants 90% and 70%, coverage 97.3% and 95.3%, and
the die bounding box 6,317,539 um2. The bench check passed 13 of 13; its
nine runs took 58 s in all, with the views and the project's checks
running beside them.

The project's checks on the same build: scan shift through the ten chains
(2,124 shifts), the four-state reset simulation (no unknown control output
after 548 clk_host cycles), check-domains (16 of 16) and the
power-cycle simulation (18,692 clk_core cycles, no unknown at always-on
flops, the output buffer or pins, frame 0 and the status words as the model
after each power-up) all passed.

``make views`` and ``make handoff RUN="run 28"`` wrote build/handoff with
its MANIFEST.txt naming run 28 and commit c725ab8.

5. Not checked
--------------

As in run 27 (runs/27_signoff.rst, sections 4 and 5): the kit's extra DRC
rule set and the density rules were not run, the SRAM macros are black
boxes in DRC and LVS and their timing rests on the kit's Liberty views,
decap and power figures are estimates, and the stricter antenna deck's
nine SRAM input gates stay open. No run with the release bars
(``--release``) was made on this build; run 27's such run was on the same
layout.
