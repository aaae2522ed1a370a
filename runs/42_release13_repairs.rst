.. ==========================================================================
.. 42_release13_repairs.rst : release 1.3 built with the repaired RTL
.. ==========================================================================

Run 42: release 1.3 with the repaired RTL
=========================================

1. Run
------

Five faults of the RTL were mended at commit 803578e (payload choice after
an idle payload slot, start spacing of the engines, lock age 8, rst_core_n
into the clk_host side of the output buffer, clk_core copies of DETECT_THR
and SOFT_SHIFT), and the specification followed at b484529. Run 42 is a
clean clone of commit b484529 with an empty build folder and the locked
copies beside it, built with ``make gds`` from 15:17. The commits up to
1b202c2, whose configuration signed it off, change no input of the flow
(git diff of rtl, flow, constraints, upf and scripts shows only the power
estimate's run and the power-cycle case generator). It ran alone on a
machine of 15 cores, beside the CI run of one commit and a power estimate.
Commit 9a272a8 adds a slew stage after the diodes stage (section 5).

The stages took the times below. The back end's thread counts and
settings are those of run 41 (routing and repair on 8 threads).

==================  ========  ====================================================
Stage               Time (s)  Result
==================  ========  ====================================================
scan stitching      54
clock stage         1,029     setup +0.121 ns, fast hold +0.030 ns (placement parasitics)
shift session       61        setup -0.133 ns, the reset path of section 2
routing             2,837     global route setup +0.035 ns, fast hold +0.012 ns,
                              no overflow, no detailed-route violation
repair rounds       3,662     two rounds (section 2)
leaves stage        974       12 far-gate nets, 13 leaf buffers
diodes stage        3,497     28 hold pads
finish              103       setup +0.158 ns, hold +0.040 ns fast, +0.086 ns slow
GDS and picture     27
==================  ========  ====================================================

The flow took 3 hours 31 minutes from synthesis to the layout picture.

2. Repair rounds and closing stages
-----------------------------------

Each round extracts the database of the round before, repairs shift in a
session of its own and then the functional mode. The table gives the
worst slack at the slow corner (setup) and the fast corner (hold) as each
session read it, against build 41b.

=========================  ===============  ===============
Reading                    42               41b
=========================  ===============  ===============
Round 1 shift, before      -0.22            +0.11
Round 1 shift, after       +0.02            +0.23
Round 1 func, before       -1.97 / -0.15    -1.65 / -0.05
Round 1 func, after        -1.67 / +0.05    -0.67 / +0.05
Round 1 cells changed      232              230
Round 2 shift, before      +0.51            +0.35
Round 2 func, before       +0.28 / -0.22    +0.22 / -0.13
Round 2 func, after        +0.28 / +0.05    +0.23 / +0.05
Round 2 cells changed      62               52
=========================  ===============  ===============

The shift miss of round 1 lies on the 7.0 ns crossing bound from the
switched reset to g_engine[1]'s unit gate (u_clk_gate.u_icg/GATE), the
same class as in run 41; resizing ten cells mended it. The functional
reading after round 1 is the resizer's estimate on the changed nets, and
round 2's extraction of the routed result read +0.28 ns.

The leaves stage added 13 far-gate leaf buffers on 12 nets and left two
engine clock pins over 150 ps at the typical corner (g_engine[1]'s
u_load.cell_390 and cell_394, 151.5 and 158.7 ps), which it reads but does
not repeat. The worst register clock pin after the stage reads 136.2 ps.
The diodes stage moved four always-on diodes into the fence, re-drove two
always-on nets with switched loads, put diodes beside 28 SRAM inputs at
antenna risk and padded the 28 hold endpoints under +0.040 ns. Its check
on the extraction of the padded layout read:

=======  ===============  ===============
Mode     Setup slow (ns)  Hold fast (ns)
=======  ===============  ===============
func     +0.1576          +0.0400
sw_off   +0.1576          +0.0400
shift    +0.1201          +0.0400
capture  +0.1201          +0.0400
=======  ===============  ===============

Setup of the functional modes is 0.065 ns under build 41b's (+0.2227 ns)
and above the grade's goal of +0.100 ns.

3. Power estimate at the clock stage
------------------------------------

``make power-estimate`` on the clock stage's database with the full-load
run (whole run, placement estimates, slow corner) read 40.554 mW: clock
network 11.164, registers 13.915, combinational 4.769, macros 10.711 and
leakage 0.093 mW. The same estimate of run 41's clock stage at the former
workload read 34.8 mW. The grade's goal of 38.0 mW was set at that
workload, so it is listed as open in signoff/pending (section 4).

4. First sign-off
-----------------

The layout was signed off from a clone of commit 1b202c2, the newest
commit at the time, with the build folder of the run linked into it and
the locked copies beside it (``signoff run signoff/haugesund_demod-125.toml
--record``, from 18:54). The verdict line reads:

::

   SIGNOFF FAIL haugesund_demod-125 (not signed off): 27 passed; failed: electrical; open: goals; not applicable: frozen, rebuilt, levels, faults, record

Every check but two passed: lock, design, size, structure, bench (14 of
14 items), antenna, placement, crossings (with the narrowed waivers),
coverage, grid, equivalence, parasitics, slack (81 of 81), corners,
gatesim (20 of 20), exceptions, constrained, clocks (32 of 32), sdc, power
(4 of 4), macros, routing, mutants, IR drop (3 of 3), LVS (14 of 14), rtl,
and DRC with the kit's main and extra rules (3 of 3, 3,803 s). Electrical
failed on one pin in every mode at the slow corner: u_combiner.u_ram_1's
A_DIN[35] read 0.5962 ns against its limit of 0.5952 ns (section 5). The
power goal of 38.0 mW, listed in signoff/pending since it was set at the
former workload, is open at 43.925 mW. The run took about 67 minutes and
wrote its figures into runs/signoff.csv, where the final sign-off (section
5) has replaced them.

Sign-off's timing figures are listed below (slow corner for setup, fast
for hold).

=======  ===============  ===============  ===============
Mode     Setup (ns)       Hold fast (ns)   Hold slow (ns)
=======  ===============  ===============  ===============
func     +0.1576          +0.0400          +0.0861
sw_off   +0.1576          +0.0400          +0.0861
shift    +0.4170          +0.0400          +0.0860
capture  +0.4170          +0.0400          +0.0861
=======  ===============  ===============  ===============

The synthesized netlist holds 73,049 cells, the placed layout 90,932 with
a cell area of 1,293,983 um2, and the signal wires 4,275,821 um (build
41b: 72,880 cells, 1,278,043 um2, 4,298,776 um).

Power is judged at full load, on the testbench's full-load run between
630 and 3,206 us (doc/specification.rst, section 14.5), and static drop at
that power. The figures are listed below.

=========================  ===================  =====================
Figure                     Run 42, full load    41b, former workload
=========================  ===================  =====================
Power, total (mW)          43.925               36.505
Clock network (mW)         11.700               10.392
Registers (mW)             14.512               12.949
Combinational (mW)         5.469                3.683
Macros (mW)                12.244               9.482
Leakage (mW)               0.106                0.104
VDD_SW (mW)                42.1                 not read
VDD_AON (mW)               1.83                 not read
Static drop, VDD_SW        0.49%                0.44%
Static drop, VDD_AON       0.10%                0.11%
Static drop, VSS           0.48%                0.42%
=========================  ===================  =====================

Every net stays under the 1.6% limit with more than three times the
margin. The decoder cannot be kept busy by traffic (1.09% of the window),
and a decoder busy in every cycle was not simulated. Its power would have
to triple the block's for the drop to reach the limit.

The project's checks ran on the same database and netlist, from the
build's own clone: check-floorplan 10 of 10, supply pins as configured,
scan shift through 10 chains (2,172 shifts), no unknown control output
548 clk_host cycles after reset, check-domains 16 of 16, and the
power-cycle check, 18,692 clk_core cycles with three losses of VDD_SW.
The power-cycle check first failed: its RTL snapshot at stream cycle
187,150 came after frame 0's first word, which the repaired payload choice
writes at 184,003. With the snapshot at 183,700 (commit 6ac0324) frame 0's
words follow it by 303 to 446 cycles as before, and the check passed. The
stricter antenna probe found no marker on the GDS.

5. Slew stage and final sign-off
--------------------------------

The one pin over its limit lies on a net that the repair rounds had held
to the limit. The leaves and diodes stages placed repeaters, diodes and 28
hold pads after those rounds and routed their nets again, six of the pads
within 100 um of the net's driver, and the pin read 1.0 ps over its limit
after them. The cause was not traced further. A slew
stage after the diodes stage now reads the padded layout's extraction and
makes each driver of a pin over its limit larger (flow/slew.tcl, commit
9a272a8). On run 42's diodes database it made place20835 an sg13g2_buf_4,
routed two nets again with no router violation, and its own extraction
found no pin over its limit. The stage ran in the build's clone after it
was moved to commit 9a272a8, whose earlier flow inputs equal those of
b484529; the stages before it were not run again. Finish, GDS and picture
followed. The finished layout of run 42 is this one.

A partial sign-off of that layout with the configuration of commit
9a272a8 (``--only electrical,slack,routing,antenna,equiv``) passed all
five and ended in SIGNOFF PARTIAL. The complete sign-off then ran from a
clone of commit c515bf0 (whose configuration equals that of 9a272a8 and
of the newest commit), with the run's build folder linked into it and the
locked copies beside it (``signoff run signoff/haugesund_demod-125.toml
--record``, 20:35 to 21:40). The verdict line reads:

::

   SIGNOFF OPEN haugesund_demod-125 (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

Every check passed: lock, design, size, structure, bench (14 of 14
items), placement, equivalence (6 of 6), coverage, antenna, grid,
parasitics, electrical (37 of 37), slack (81 of 81), corners (18 of 18),
crossings (16 of 16, with the narrowed waivers), clocks (32 of 32),
constrained, exceptions, sdc, gatesim (20 of 20), power (4 of 4), macros
(23 of 23), routing (6 of 6), mutants, IR drop (3 of 3), LVS (14 of 14),
rtl (7 of 7), and DRC with the kit's main and extra rules (862 rules, no
marker, 3,915 s). Goals passed 6 of 7 items: the power goal of 38.0 mW is
open at 43.925 mW, as listed in signoff/pending. The run wrote its figures
into runs/signoff.csv. Against the first sign-off (section 4) they moved
by at most 0.1 ps of hold and 5 um2 of cell area (1,293,988 um2,
the larger buffer):

=======  ===============  ===============  ===============
Mode     Setup (ns)       Hold fast (ns)   Hold slow (ns)
=======  ===============  ===============  ===============
func     +0.1576          +0.0399          +0.0860
sw_off   +0.1576          +0.0399          +0.0860
shift    +0.4172          +0.0399          +0.0859
capture  +0.4172          +0.0399          +0.0860
=======  ===============  ===============  ===============

The worst setup path of the functional modes ends at
u_combiner.u_ram_1's A_DIN[1]; the worst fast-corner hold path ends at
u_frag_matcher.plan_slot_update. Power at full load reads 43.925 mW
(clock network 11.699, registers 14.512, combinational 5.469, macros
12.244, leakage 0.106 mW), and static drop VDD_SW 0.486%, VDD_AON 0.098%
and VSS 0.476% against 1.6%.

The project's checks ran on the same database and netlist in the build's
clone at commit 9a272a8, whose check scripts equal those of the newest
commit: check-floorplan 10 of 10, supply pins as configured, scan shift
through 10 chains (2,172 shifts), no unknown control output 548 clk_host
cycles after reset, check-domains 16 of 16, and the power-cycle check
(18,692 clk_core cycles, three losses of VDD_SW; snapshot of 12,960 state
lines). The stricter antenna probe found no marker on the GDS. ``make
handoff RUN="run 42"`` built the hand-off views in the same clone
(MANIFEST.txt naming run 42 and commit 9a272a8; the four timing models
passed their own checks), and ``make pin-table`` on the finished database
wrote the same pin and supply tap table as the committed one, which was
written from run 26: pins and taps are those of releases 1.0 to 1.2.

6. Clock aims
-------------

On the finished layout's extraction (``make clock-report``, ``make
clock-arrivals``) the switched clk_core registers reach a mean of 2.797 ns
at the slow corner (aim under 3.0 ns: met) and spread over 740 ps (aim 300
ps: missed), with 89.8% within 150 ps of the mean. At the fast corner the
figures are 1.165 ns and 324 ps. Build 41b read 2.688 ns and 498 ps. The
latest group is u_combiner's cell_1747 (66 registers, 3.273 to 3.293 ns),
then u_frag_matcher's cell_1770 and cell_1771 (3.05 and 3.00 ns); the
earliest register is one of u_window_sched's pending table on a far-gate
leaf (clock_far_17, 2.553 ns), with the peak unit's channel state groups
from 2.627 ns. The clock stage was not changed for this run, so the spread
follows the new placement. The early SRAM clocks' leads are in
build/flow/macro_leads (``make macro-leads``).

7. Not checked
--------------

Release 1.3 was not marked, since its power goal is open. The full-load
run's load figures come from a monitor outside the project, read once.
The exact case of the first fault (the 125 MHz stream with noise) was not
replayed at the top level; its unit-level case was. The hand-off views
were built, but no integrating design read them.
