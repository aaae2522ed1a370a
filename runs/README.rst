.. ==========================================================================
.. README.rst : run table of the physical flow
.. ==========================================================================

Physical flow runs
==================

1. Runs
-------

Each run went through ``make`` from synthesis to the stage named, on the RTL
of the time. Timing is at the slow corner (1.08 V, 125 C) with 5% derates
and the SDC's uncertainties, on placement parasitics with ideal clocks, for
clk_core in the functional mode. Up to run 05, overflow is global
placement's final estimate. Runs 12 and 13 give the global router's overflow
and the detailed router's violation count; run 13's timing is on extracted
parasitics, with hold at the fast corner. Runs 10 to 13 start from the
placement of row 04c. Runs 15 to 19 rebuild the design on the frozen RTL
from synthesis (placement as row 04d); from run 17 on, timing is on
extracted parasitics with the capacitance scaled by 1.12 (slow) and 0.88
(fast), as sign-off extracts them. Run 20 tried the clock stage alone on the
placement of run 15; runs 21 and 22 rebuild the back end from a new
placement with port buffers. Run 24 repeats the repair loop on run 22's
routed database, and run 25 is its complete sign-off (SIGNOFF PASS); its
WNS is the worst of the three modes. Run 26 adds the diodes stage to run
24's repair result, and run 27 is its complete sign-off (SIGNOFF PASS). Run 28
rebuilds the design from an empty build folder through sign-off (SIGNOFF
PASS, release 1.0) and gives the same layout as run 26. Run 29 is ECO 1 on
run 28's database and its sign-off (release 1.1); its hold column is the
worst sign-off hold slack of every mode and corner. Run 30 reads run 29's
power without building anything. Run 31's row is its chosen clock stage
(row i, placement parasitics), and run 32 is the first full build of
release 1.2 (commit 163cf07), whose WNS and hold are sign-off's on the
finished layout. Run 34 is the second full build of release 1.2 with its
complete sign-off (SIGNOFF FAIL on clock-pin slew and one capacitance),
and run 35 reads workload power at the clock stages of both releases.
Run 36 adds leaf buffers for far register clock gates to run 34's repaired
database; its row is the diodes stage's own check, which stopped it. Run
37 is the third full build of release 1.2 from an empty build folder, with
the slow-pin repeaters of the leaves stage and hold pads at both corners,
and its complete sign-off (SIGNOFF PASS, release 1.2). Run 38 is the clock
stage alone on a placement of release 1.3 at 8.0 ns, with the gated groups
balanced in the tree (its row g, placement parasitics). Run 39 reads the
worst paths with clk_core at 8.0 ns and judges each fix on a placement and
clock stage of its own; its clock-stage rows give the stage's setup and
fast hold after repair. Run 40 is the first full build at 8.0 ns; its row
is the diodes stage's own check, which stopped it. Runs 41a and 41b are
the release builds of commits 7819bdb and c53d8ea. 41a was stopped after
its leaves stage, whose row is the stage's reading with placement
estimates on the changed nets. 41b's row is its sign-off, whose hold
figure is a removal check of capture; that sign-off failed only on a
fault of the configuration (the power workload's name), fixed at commit
5b551b4. Run 41c, the
release build of commit fad1613, which carries that fix, was lost during
its first repair round with its build folder. Run 42 builds release 1.3
from the RTL with the repairs of five faults (commit b484529); its row is
the sign-off of its final layout with the slew stage, SIGNOFF OPEN with
every check passed and only the power goal open. The sign-off of its
layout before the slew stage failed on one SRAM pin's slew by 1.0 ps. Run 43 builds
release 1.4 with the mended window start; its row is the sign-off of its
final layout with the setup stage, SIGNOFF OPEN with every check passed
and only the power goal open. Its first sign-off, before the setup stage,
failed the setup goal by 0.026 ns. Run 44 builds release 1.5 with the
held window mended and the clock stage mended, from a clean clone; its
row is its sign-off, SIGNOFF OPEN with every check passed and only the
power goal open. Areas from run 22 on exclude the
54,616 decap cells.
Area is standard-cell area and utilization of the notched core with the
13 macros (1,486,871 um2).

The table lists every run that decided something; each has its own record.

===  =============================  =========  ========  =========  ========  ========  ====  =======================
Run  Record                         Stage      WNS (ns)  TNS (ns)   Hold      Overflow  DRC   Area (um2), util.
===  =============================  =========  ========  =========  ========  ========  ====  =======================
01   01_first_synthesis.rst         synthesis  n/a       n/a        n/a       n/a       n/a   1,043,416 synthesized
02   02_power_grid.rst              grid       n/a       n/a        n/a       n/a       n/a   n/a
03a  03_global_placement.rst        placement  -11.032   -1147.231  not read  0.099     n/a   1,194,200, 51.3%
03b  03_global_placement.rst        placement  -4.538    -41.194    not read  not kept  n/a   1,197,392, 51.3%
03c  03_global_placement.rst        placement  +0.289    0.000      not read  not kept  n/a   1,196,896, 51.3%
04a  04_placement_timing.rst        placement  -0.818    -8.499     not read  not kept  n/a   1,216,220, 51.7%
04b  04_placement_timing.rst        placement  -0.374    -0.833     -0.615    0.099     n/a   1,260,544, 52.5%
04c  04_placement_timing.rst        placement  +0.095    0.000      -0.615    0.0995    n/a   1,264,134, 52.6%
04d  04_placement_timing.rst        placement  +0.446    0.000      -0.615    not kept  n/a   1,264,192, 52.6%
05   05_flow_checks.rst             checks     n/a       n/a        n/a       n/a       n/a   n/a
10   10_scan_stitching.rst          scan       n/a       n/a        n/a       n/a       n/a   n/a
11   11_clock_tree.rst              cts        -0.024    -0.032     +0.027    n/a       n/a   n/a
12   12_routing.rst                 route      -0.085    -0.238     -0.119    0         0     n/a
13   13_finish.rst                  finish     +0.082    0.000      -0.217    0         0     1,377,400
14   14_first_signoff.rst           sign-off   -0.258    n/a        -0.306    0         open  1,377,400
15   15_clock_balance.rst           cts        +0.227    0.000      +0.026    n/a       n/a   n/a
16   16_routing.rst                 route      -0.011    -0.011     +0.013    0         0     n/a
17   17_eco.rst                     eco        see 18    see 18     see 18    n/a       0     n/a
18   18_finish.rst                  finish     -0.281    -2.800     +0.045    0         0     n/a
19   19_signoff.rst                 sign-off   -0.281    n/a        met       0         0     n/a
20   20_clock_tree_design.rst       cts        +0.202    0.000      +0.028    n/a       n/a   n/a
21   21_port_buffers.rst            placement  +0.446    0.000      -0.615    not kept  n/a   1,265,920, 52.6%
22   22_rebuild.rst                 finish     -0.097    -0.120     +0.051    0         0     1,379,846
23   23_signoff.rst                 sign-off   -0.097    n/a        met       0         0     1,379,846
24   24_repair_rounds.rst           finish     +0.243    0.000      +0.051    0         0     1,380,288
25   25_signoff.rst                 sign-off   +0.235    n/a        met       0         0     1,380,288
26   26_diodes.rst                  finish     +0.240    0.000      +0.008    0         0     1,380,316
27   27_signoff.rst                 sign-off   +0.235    n/a        met       0         0     1,380,316
28   28_clean_rebuild.rst           sign-off   +0.235    n/a        met       0         0     1,380,316
29   29_eco1.rst                    sign-off   +0.225    n/a        +0.045    0         0     1,380,423
30   30_power_analysis.rst          analysis   n/a       n/a        n/a       n/a       n/a   n/a
31   31_clock_stage.rst             cts        +0.130    0.000      +0.028    n/a       n/a   not read
32   32_release12_build1.rst        finish     +0.317    0.000      +0.011    0         n/r   not read
33   32_release12_build1.rst        eco        +0.17     n/a        +0.05     0         n/r   not read
34   34_release12_build2.rst        sign-off   +0.178    n/a        +0.049    0         0     1,279,118
35   35_clock_stage_power.rst       cts        n/a       n/a        n/a       n/a       n/a   n/a
36   36_far_gate_leaves.rst         diodes     +0.056    n/a        +0.039    0         n/r   not read
37   37_release12_build3.rst        sign-off   +0.178    n/a        +0.043    0         0     1,279,914
38   38_clock_balance.rst           cts        +0.100    0.000      +0.031    n/a       n/a   not read
39a  39_paths_125.rst               placement  -0.173    -0.204     -0.616    not kept  n/a   1,221,343, 51.8%
39b  39_paths_125.rst               cts        +0.086    0.000      +0.030    n/a       n/a   not read
39c  39_paths_125.rst               cts        -0.052    -0.143     +0.031    n/a       n/a   1,211,531, 51.6%
39d  39_paths_125.rst               cts        +0.108    0.000      +0.028    n/a       n/a   1,212,188, 51.6%
39e  39_paths_125.rst               cts        +0.135    0.000      +0.028    n/a       n/a   1,212,188, 51.6%
40   40_release13_trial.rst         diodes     -0.023    n/a        +0.040    0         n/r   not read
41a  41_release13_build.rst         leaves     +0.133    0.000      -0.035    0         n/r   not read
41b  41_release13_build.rst         sign-off   +0.223    n/a        +0.032    0         0     1,278,043
41c  41_release13_build.rst         eco        n/r       n/r        n/r       n/r       n/r   not read
42   42_release13_repairs.rst       sign-off   +0.158    n/a        +0.040    0         0     1,293,988
43   43_release14_mend.rst          sign-off   +0.198    n/a        +0.041    0         0     1,321,268
44   44_release15_held_window.rst   sign-off   +0.270    n/a        +0.043    0         0     1,286,578
===  =============================  =========  ========  =========  ========  ========  ====  =======================

2. Reproducing the last run
---------------------------

``make place`` runs synthesis, floorplan, scan replacement, power grid and
placement, each from the checkpoint of the one before, and prints the
placed timing and area. ``make check-floorplan`` then holds the placed
database to the floorplan and scan targets. Logs are written to
build/flow/logs, checkpoints to build/flow/results and reports to
build/flow/reports.

``make gds`` continues from the placed database: scan stitching
(build/flow/6_stitch), clock trees and repair (7_cts), routing (8_route),
extraction and repair on extracted parasitics (8_eco), clock leaf
repeaters (8_leaves), antenna diodes kept off switched rows on always-on
nets and hold pads (8_diodes), drivers over their slew limit (8_slew),
setup read with the extraction ahead of the SDC as sign-off reads it
(8_setup), and finish, GDS and layout picture (9_finish), each stage with its log and reports in its own
folder. ``make signoff`` runs the sign-off command on the finished layout
into build/signoff/full and then the project's own checks. A stage runs
again only when the content of its scripts, settings or constraints
changes. On 8 threads the back end took about 2.5 hours in runs 15 to 18,
87 minutes of them in routing, and the sign-off run 85 minutes. Run 22 took
about 4 hours: 10 minutes for the clock stage, 109 for routing and about
100 for the two repair rounds, each with its own detailed routing and
antenna rounds. In run 24 the two repair rounds took 67 and 42 minutes,
and the sign-off run 25 took 54 minutes with the kit's main DRC rules.
The diodes stage of run 26 took 71 minutes, most of it in two detailed
routings, and the sign-off run 27 took 58 minutes, both beside a second
flow on the same machine. Alone on its machine, the clean rebuild of run 28
took 5 hours 59 minutes to the GDS: 8,298 s of routing, 7,249 s for the two
repair rounds and 3,843 s for the diodes stage.

At release 1.1's commit, ``make eco1`` runs ECO 1 on the finished release database into build/eco1:
the hold endpoints of each mode (0_paths), the edit with its routing
(1_edit) and the release's own finish stage on the result (2_finish).
``make signoff-eco1`` adds the GDS, the sign-off of
signoff/haugesund_demod-eco1.toml into build/signoff/eco1 and the
project's checks into build/eco1/checks. In run 29 the ECO took 34 minutes
and the sign-off, with the kit's extra DRC rules, 114 minutes. Run 32's
``make gds`` of release 1.2 took 1 hour 59 minutes, 3,036 s of it in
routing and 2,764 s in the two repair rounds. Run 37's ``make gds`` took
2 hours 59 minutes (leaves stage 1,389 s, diodes stage 2,556 s) and its
sign-off 59 minutes, with the project's checks and the antenna probe
beside it. Run 42's ``make gds`` took 3 hours 31 minutes on a machine of 15
cores (routing 2,837 s, repair rounds 3,662 s, diodes stage 3,497 s) and
its sign-off 67 minutes, DRC with the extra rules 3,803 s of it. Run 43
(release 1.4) went from the clock stage to the GDS in several attempts,
each after a mend of the flow (runs/43); its diodes stage took 6,530 s
over its last two attempts, the slew stage 802 s and the new setup stage
about 13 minutes, and its final sign-off 58 minutes. Run 44's ``make gds``
took 4 hours 25 minutes from a clean clone on a machine of 15 cores
(routing 4,445 s, repair rounds 4,345 s, diodes stage 3,327 s) and its
sign-off 61 minutes, DRC with the extra rules 3,637 s of it.
