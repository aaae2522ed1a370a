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

Routing took 9,589 s and the two repair rounds 6,701 s, beside the runs 26
and 27 and the release-bar run. When this record was written, the diodes
stage was running, and finish, the sign-off command and the project's
checks of this run were still to come. No verdict of this run is recorded here, and
runs/signoff.csv holds the record of run 27.
