.. ==========================================================================
.. 28_clean_rebuild.rst : make signoff from a clean checkout
.. ==========================================================================

Run 28: rebuild from a clean checkout
=====================================

1. Run
------

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of the repository
at commit d3b70df, with build/ linked to an empty folder, on the same
machine as runs 26 and 27 and beside them. Every stage ran from the
committed files at the thread counts that the flow pins (4 for most
stages, 8 for routing, the repair rounds and the diodes stage). Later
commits of this stop changed only the views scripts and documents, none of
the inputs of a flow stage.

2. Reproduction
---------------

Each stage's result was compared with the one that runs 22, 24 and 26
built in the kept build folder. The databases of synthesis up to routing
are equal byte for byte. From the first repair round on, the databases
differ in the order of some records only: the netlists and the logs
(slack, changed cells, router and antenna counts) are equal, and so is
each round's extraction (the SPEF files differ only in their DATE line).

=============================  ======================  ==========================
Result                         Compared by             Equal to the kept build
=============================  ======================  ==========================
1_synth.v                      sha256                  yes
2_floorplan.odb                sha256                  yes
6_stitch.odb, 7_cts.odb        sha256                  yes
8_1_global.odb, 8_route.odb    sha256                  yes
Repair round 1, shift session  log, SPEF of round 1    yes
Repair round 1                 netlist, log, SPEF of   yes
                               round 2
Repair round 2, shift session  log                     yes
Repair round 2, 8_eco.v        sha256, log             yes
=============================  ======================  ==========================

3. Status
---------

The kept build folder and the first start of this run were lost when their
machine stopped during the diodes stage. The run was started again from an
empty build folder at the same commit range (flow inputs unchanged), on a
machine with no earlier build and with nothing else running beside it:
synthesis to placement took about 13 minutes, scan stitching 203 s, the
clock stage 704 s and its shift-mode session 106 s, routing 8,298 s and the
two repair rounds 7,249 s. Its placement report (clk_core WNS +0.446 ns,
94,278 instances, 52.6%), its decap (1,627.1 pF on VDD_SW, 38.6 pF on
VDD_AON) and the timing that each repair round read before its changes
(round 1: -0.91 ns setup, -0.04 ns hold, -0.21 ns shift; round 2: -0.00,
-0.08 and +0.15 ns, 31 cells and 34 nets) equal those of runs 21, 22 and
24. The diodes stage made the same moves as in run 26 (7 diodes removed
behind re-drive buffers, 9 moved into the fence, 12 nets routed again, one
antenna violation after the first routing). When this record was written,
the diodes stage was in its second detailed routing; no verdict of this
run is recorded here, and runs/signoff.csv holds the record of run 27.
