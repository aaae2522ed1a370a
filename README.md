# Haugesund-DEMOD

Haugesund-DEMOD is the demodulator and decoder of a frequency-hopping chirp
LPWAN gateway, built as one hard block in IHP SG13G2 at 115 MHz. It takes 28
grid channels of complex samples from the neighbouring channelizer, searches
every channel once per symbol with two dechirp-FFT engines, follows each
detected frame across its hopping pattern, combines repeated soft bits,
decodes them with a 64-state rate-1/3 Viterbi decoder and CRC-16, and keeps
good frames in an always-on output buffer that the host reads over a
request/acknowledge register port. The datapath sits on the switched supply
VDD_SW; registers, power controller, output buffer and clamps sit on VDD_AON
in a fence along the north edge.

![Routed layout, notched core, north up](doc/images/layout.png)

The picture shows the routed design of release 1.5 (run 44): sample rings
along the south, engine banks above them, soft-bit memories in the
north-west, header and traceback memories in the east region, and the
always-on fence under the north pins. The south-east corner is left to the
channelizer. The placed design of run 04 is in doc/images/layout_place.png.

## Status

The block is signed off, and the released design is release 1.2 (below),
built and signed off by run 37 at commit b5acb0f. Release 1.2 is a new
build of the block for lower power: it infers register clock gates in the
switched units and builds the clock tree from smaller buffers
(doc/specification.rst, sections 11.1 and 11.4; runs/30 to runs/37). Its
sign-off configuration is signoff/haugesund_demod-lp.toml at that commit.
The figures below are those of run 37 unless a row names another run.

Release 1.2 carries the faults that releases 1.3 to 1.5 repair. After a
payload slot that found no ready window stayed idle, no later payload slot
of the symbol made a choice, so frames whose windows were pending were
lost. The two engines' spectrum outputs could meet after a slot waited. A
lock ended at age 7, one window early. rst_core_n reached the clk_host side
of the output buffer without a clk_host synchronizer, and the datapath read
DETECT_THR and SOFT_SHIFT straight from clk_host registers. A window held
for a payload slot could start after the ring had overwritten its first
samples, so its spectrum and the symbol taken from it were wrong. None of
the releases that repair these faults is signed off: the sign-offs of
releases 1.3, 1.4 and 1.5 pass every check and leave the grade's power
goal open.

The newest commit carries release 1.5, a 125 MHz speed grade of the same
block (clk_core at 8.0 ns), with the repairs of releases 1.3 and 1.4 and
the mend of the held window (below). Release 1.5 is not signed off. Its sign-off
configuration is signoff/haugesund_demod-125.toml, which includes the same locked limits
and adds the goals of the grade: clk_core at 8.0 ns, power at most 38.0 mW,
setup slack at least +0.100 ns, hold slack at least +0.030 ns, DRC with the
kit's main and extra rules, and a fourth timing mode for scan capture.
Power and static IR drop are judged at full load, on the testbench's
full-load run (doc/specification.rst, section 14.5). `make gds` and `make
signoff` at the newest commit build and judge release 1.5 only. The worst
paths at 8.0 ns and the RTL and clock-stage changes made for them are
recorded in runs/39.

The repairs, each with a test or a crossing waiver that fails on the RTL
before it (doc/verification.rst, sections 10.7 to 10.9), are these: a payload slot
after an idle one makes its own choice, a slot starts only while no
engine is loading so that the engines' outputs never meet, whether after
an early trigger or while ring refusals hold a load, a lock lasts to age
8, rst_core_n reaches the clk_host side of the output buffer only through
a clk_host synchronizer, the datapath reads clk_core copies of
DETECT_THR and SOFT_SHIFT taken as the run starts, and no window starts
after its age passes 127, held for a slot or not.

Run 42 (runs/42_release13_repairs.rst) built release 1.3 with the repairs
and signed it off. The verdict is `SIGNOFF OPEN haugesund_demod-125 (not
signed off): 28 passed; open: goals`: every check passes, and of the
grade's goals only power is open, at 43.9 mW at full load against 38.0 mW
(signoff/pending). Release 1.3 is therefore not signed off. The figures
are under "Release 1.3" below.

Release 1.4 mends the window start. A slot now starts only while no engine
is loading, so refused ring requests, which a burst of one ring's samples
can repeat without limit, no longer bring the two engines' spectrum beats
together (doc/specification.rst, sections 4.1 and 4.5). Its test, a burst
case on the 125 MHz stream, fails on release 1.3's RTL
(doc/verification.rst, section 10.8). Run 43 lays release 1.4 out
(runs/43_release14_mend.rst), and its sign-off ends in `SIGNOFF OPEN`
like release 1.3's: every check passes, and of the grade's goals only
power is open, at 46.5 mW at full load against 38.0 mW. Release 1.4
is therefore not signed off. The figures are under "Release 1.4" below.

Release 1.5 mends the held window. A pending entry held for a payload slot
waited for its slot without limit, behind the other engine's load or its
own engine, while the ring keeps a window only until round s + 128. A held
entry now expires at age 127 like any other and is reported as erased,
its slot chooses again, and a search slot whose window has reached age 127
is skipped (doc/specification.rst, sections 4.1 and 4.2). Its tests, a
scheduler bench section and a held-window case on the 125 MHz stream, fail
on release 1.4's RTL (doc/verification.rst, section 10.9). Release 1.5
also mends the clock stage, whose SRAM clock pin on a leaf of the gate
tree made run 43's tree late (runs/44, section 2). Run 44 lays release 1.5
out from a clean clone (runs/44), and its sign-off ends in `SIGNOFF OPEN`
like release 1.4's: every check passes, and of the grade's goals only
power is open, at 42.98 mW at full load against 38.0 mW. Release 1.5 is
therefore not signed off. On its finished layout the switched clk_core
registers reach a mean of 2.598 ns and spread over 560 ps. The figures
are under "Release 1.5" below.

Run 41 built the grade before the repairs. Its build 41b (commit c53d8ea)
passed every check of its sign-off but power and IR drop, which stopped on
the workload's name in the configuration (fixed at 5b551b4). The release
build 41c was lost with its build folder during its first repair round.

Release 1.2 stays buildable at its own commit:

```
git checkout b5acb0f
make gds                                # release 1.2's flow at 8.695 ns
make signoff SIGNOFF_FLAGS=--record     # its sign-off and the project's checks
make handoff RUN="..."                  # its hand-off views
```

Commit 7f0ffa8 adds release 1.2's records and documents to b5acb0f and
builds the same layout.

Release 1.1 stays buildable at its own commit. Its ECO scripts and the
sign-off configurations of releases 1.0 and 1.1 stay in the tree under
eco/ (eco/README.rst), outside the build and the test command, since they
would start from a database that the newest flow no longer builds. They
run at commit 6e1cb2a. To rebuild release 1.1:

```
git checkout 6e1cb2a
make gds                                # release 1.0's flow
make signoff-eco1 SIGNOFF_FLAGS=--record  # ECO 1, its sign-off and checks
make handoff-eco1 RUN="..."             # its hand-off views
```

Commit 6e1cb2a holds the release 1.1 build of commit 5f2a0f1 with
documents and records only added (and the supply-pin step of commit
d18a91a, which reads no flow input).

## Release 1.0

Release 1.0 is the design at commit c725ab8, built by run 28.

- Verdict of the release run: `SIGNOFF PASS haugesund_demod: 29 passed;
  not applicable: frozen, rebuilt, levels, faults, record`.
- signoff/pending is empty: no item of the locked limits is open.
- The hand-off folder is built by `make views` and `make handoff`
  (build/handoff, listed in its MANIFEST.txt); doc/integration.rst says
  which view serves which use.
- Still open at release 1.0, outside the sign-off: the stricter antenna
  deck's nine SRAM input gates, the 8 ps hold margin at the fast corner and
  the kit's extra DRC rules, which release 1.1 closes, and the items under
  "Open items" below.
- Commits after c725ab8 change no input of a release 1.0 flow stage.

## Release 1.1

Release 1.1 is ECO 1 on the database of release 1.0, at commit 5f2a0f1,
built and signed off by run 29.

- Verdict: `SIGNOFF PASS haugesund_demod-eco1: 30 passed; not
  applicable: rebuilt, levels, faults, record`.
- The ECO's own goal, hold slack of at least +0.030 ns in every mode and
  corner, is met at +0.045 ns (u_combiner.u_ram_1 A_ADDR[8], fast corner).
  The padded B_ADDR[3] path went from +0.008 ns to +0.097 ns.
- [frozen] holds ports, logic, clock tree, pins, pin order, outline and
  placement to release 1.0, and all seven pass: cells_added 1 (the pad; the
  diodes are not counted as cells), cells removed, resized and moved 0,
  nets_rerouted 50.
- DRC ran the kit's main and extra rules on the ECO's GDS: 862 rules, no
  marker (6,812 s). Release 1.0's GDS was clean under the same rules too.
- The stricter antenna deck finds no marker on the ECO's GDS; on release
  1.0 it flags nine gates (runs/29, section 7).
- Figures that changed against release 1.0 (run 28 to run 29): hold
  +0.008 to +0.045 ns (fast) and +0.135 to +0.134 ns (slow); setup +0.240
  ns func and sw_off (within 1 ps), shift recovery +0.235 to +0.225 ns;
  power 60.08 mW both; IR drop and die area unchanged; cell area
  1,380,316 to 1,380,423 um2; PD_SW clock spread 541 to 546 ps.
- The hand-off folder is built by `make handoff-eco1 RUN="run 29"`
  (build/handoff_eco1, MANIFEST.txt naming run 29 and the commit). Its LEF
  equals release 1.0's; the Liberty models differ by at most 14 ps (slow)
  and 6 ps (fast) in their arcs.
- A run with the release bars (`--release`) on the same layout in the
  working build ended in `SIGNOFF PASS haugesund_demod-eco1: 31 passed;
  not applicable: rebuilt, levels, faults` (runs/29, section 9).
- Still open: the items under "Open items" below.

## Release 1.2

Release 1.2 is a new build of the block at commit b5acb0f, built from an
empty build folder and signed off by run 37 (runs/37_release12_build3.rst).
Later commits change documents and analysis scripts only.

- Verdict: `SIGNOFF PASS haugesund_demod-lp: 28 passed; not applicable:
  lock, frozen, rebuilt, levels, faults, record`. The lock has no copy
  beside a fresh clone, so it was compared apart (`signoff run --only
  lock` with the locked copies beside the clone, and `signoff lock`): both
  passed. The record check wrote the run's figures to runs/signoff.csv.
- Goals: power 32.02 mW against at most 51.0 mW, setup +0.178 ns against
  +0.100 ns, hold +0.043 ns (fast corner) against +0.030 ns, and DRC with
  the kit's main and extra rules (862 rules, no marker).
- Power against release 1.1 (60.08 mW): clock network 26.58 to 8.28 mW,
  registers 21.13 to 11.41 mW, combinational 3.71 to 3.67 mW, macros
  8.65 mW both, leakage 0.11 to 0.10 mW.
- 3,153 of the 8,080 registers (39.0%) sit behind 134 register clock gates
  that synthesis inferred, besides release 1.1's five RTL gates.
- Clock aims for the switched clk_core registers (extracted, slow corner):
  mean insertion delay 2.779 ns, under the 3.0 ns aim, and spread 751 ps,
  over the 300 ps aim, which stays open. Fast corner: 1.154 ns and 268 ps.
- What release 1.1 closed stays closed by the flow: the stricter antenna
  probe finds no marker on the GDS, fast-corner hold is +0.043 ns, and the
  extra DRC rules are clean.
- `make checks` passed on the final netlist and database: scan shift (10
  chains, 2,124 shifts), four-state reset, check-domains (16 checks) and
  the power cycle (18,692 cycles).
- The hand-off folder is built by `make handoff RUN="run 37"`
  (build/handoff, MANIFEST.txt naming run 37 and commit b5acb0f). Its pins
  and outline equal release 1.1's (`make pin-table`).
- Still open: the items under "Open items" below.

## Release 1.3

Release 1.3 is the 125 MHz grade with the repaired RTL, built by run 42
from a clean clone of commit b484529 with an empty build folder and the
locked copies beside it, and finished with the slew stage of commit
9a272a8 (runs/42, sections 1 and 5). It is not signed off. Commit
6c4e9b6 holds release 1.3 with its records, and `make gds` and `make
signoff` there build and judge release 1.3.

- Verdict with the configuration of the newest commit:
  `SIGNOFF OPEN haugesund_demod-125 (not signed off): 28 passed; open:
  goals; not applicable: frozen, rebuilt, levels, faults, record`. The
  record check wrote the run's figures to runs/signoff.csv.
- Goals: setup +0.158 ns against +0.100 ns, hold +0.040 ns (fast corner)
  against +0.030 ns, DRC with the kit's main and extra rules (862 rules,
  no marker), clk_core at 8.0 ns: met. Power 43.9 mW at full load against
  at most 38.0 mW: open, since the goal was set at the former workload
  (signoff/pending).
- Timing: setup +0.1576 ns (func and sw_off), +0.4172 ns (shift and
  capture); hold +0.0399 ns fast, +0.0859 ns slow; slack 81 of 81 items,
  electrical 37 of 37.
- Power at full load: clock network 11.70 mW, registers 14.51 mW,
  combinational 5.47 mW, macros 12.24 mW, leakage 0.11 mW; static drop
  VDD_SW 0.49%, VDD_AON 0.10%, VSS 0.48% against 1.6%.
- Clock aims for the switched clk_core registers (extracted, slow
  corner): mean 2.797 ns (aim under 3.0 ns: met), spread 740 ps (aim 300
  ps: open). Fast corner 1.165 ns and 324 ps.
- Size: 73,049 synthesized cells, 90,932 placed, cell area 1,293,988
  um2, signal wires 4,275,807 um.
- The project's checks passed on the final netlist and database:
  check-floorplan 10 of 10, supply pins, scan shift (10 chains, 2,172
  shifts), four-state reset (548 clk_host cycles), check-domains 16 of
  16, power cycle (18,692 cycles); the stricter antenna probe found no
  marker.
- `make handoff RUN="run 42"` built the hand-off views (MANIFEST.txt
  naming run 42 and commit 9a272a8). Pins and supply taps equal those of
  releases 1.0 to 1.2 (`make pin-table`).

## Release 1.4

Release 1.4 is release 1.3 with the window start mended (commit fbdd0e4),
laid out by run 43 from a clean clone of fbdd0e4 with an empty build
folder and the locked copies beside it (runs/43). The layout needed six
mends of the flow, each made as the run reached it, after which the clone
moved to the mend and `make gds` went on from the stage that had stopped:
the clock stage removes clock cells that the early SRAM clocks leave
without load (221db13); the diodes stage gives a clamp input on a
switched net a diode under the fence (0c39544), re-drives the switched
branch of an always-on net with an sg13g2_buf_16 (0a01e92) and pads an
endpoint with a chain of delay cells counted at each corner (261e1c1);
the slew stage buffers a driver that the kit has in one size only
(193fe56); and a new setup stage reads each mode with the extraction
loaded before the SDC, as sign-off does, and mends slow drivers on paths
under the target (8ab0010). The finished layout is the build of fbdd0e4's
RTL with the flow of 8ab0010; the flow of the newest commit (6933a0a on)
writes the same netlist and DEF from the slew stage on (runs/43, section
7).

- Verdict with the configuration of the newest commit:
  `SIGNOFF OPEN haugesund_demod-125 (not signed off): 28 passed; open:
  goals; not applicable: frozen, rebuilt, levels, faults, record`. The
  record check wrote the run's figures to runs/signoff.csv. A first
  sign-off of the layout before the setup stage failed the setup goal at
  +0.074 ns (runs/43, section 6).
- Goals: setup +0.198 ns against +0.100 ns, hold +0.041 ns (fast corner)
  against +0.030 ns, DRC with the kit's main and extra rules (no marker),
  clk_core at 8.0 ns: met. Power 46.515 mW at full load against at most
  38.0 mW: open (signoff/pending). It is 2.6 mW over release 1.3's
  reading, almost all of it in the clock network, since run 43's tree is
  later and has more delay buffers (Open items).
- Timing: setup +0.198 ns (func and sw_off), +0.262 ns (shift and
  capture); hold +0.041 ns fast, +0.106 ns slow; slack 81 of 81 items,
  electrical 37 of 37.
- Power at full load: clock network 14.360 mW, registers 14.487 mW,
  combinational 5.424 mW, macros 12.243 mW, leakage 0.109 mW; static drop
  VDD_SW 0.48%, VDD_AON 0.11%, VSS 0.51% against 1.6%.
- Clock aims for the switched clk_core registers (extracted, slow corner,
  `make clock-report`): mean 3.199 ns (aim under 3.0 ns: missed), spread
  1.897 ns (aim 300 ps: missed). Fast corner 1.340 ns and 791 ps.
- Size: 72,983 synthesized cells, 92,733 placed, cell area 1,321,268 um2,
  signal wires 4,302,249 um.
- The project's checks passed on the final netlist and database:
  check-floorplan 10 of 10, supply pins, scan shift (10 chains, 2,170
  shifts), four-state reset (548 clk_host cycles), check-domains 16 of
  16, power cycle (18,692 cycles); the stricter antenna probe found no
  marker.
- `make handoff RUN="run 43"` built the hand-off views (MANIFEST.txt
  naming run 43 and commit 8ab0010). Pins and supply taps equal those of
  releases 1.0 to 1.3 (`make pin-table`).
- The RTL checks of the sign-off passed on the newest RTL: bench (14 of
  14 items), coverage, and mutants with the survivors of
  doc/verification.rst, section 10.4.

## Release 1.5

Release 1.5 is release 1.4 with the held window mended (commits de25c8d
and d17823e) and the clock stage mended (a359243), laid out by run 44
from a clean clone of commit 10f69f2 with an empty build folder and the
locked copies beside it (runs/44). `make gds` ran from synthesis to the
GDS without a stop, in 4 hours 25 minutes on 15 cores.

- Verdict with the configuration of the newest commit:
  `SIGNOFF OPEN haugesund_demod-125 (not signed off): 28 passed; open:
  goals; not applicable: frozen, rebuilt, levels, faults, record`. The
  record check wrote the run's figures to runs/signoff.csv.
- Goals: setup +0.270 ns against +0.100 ns, hold +0.043 ns (fast corner)
  against +0.030 ns, DRC with the kit's main and extra rules (no marker),
  clk_core at 8.0 ns: met. Power 42.979 mW at full load against at most
  38.0 mW: open (signoff/pending). It is 3.5 mW under release 1.4's
  reading and 0.9 mW under release 1.3's, almost all of it in the clock
  network.
- Timing: setup +0.270 ns (func and sw_off), +0.512 ns (shift and
  capture); hold +0.043 ns fast, +0.072 ns slow; slack 81 of 81 items,
  electrical 37 of 37.
- Power at full load: clock network 10.748 mW, registers 14.493 mW,
  combinational 5.493 mW, macros 12.245 mW, leakage 0.105 mW (estimates,
  slow corner); static drop VDD_SW 0.52%, VDD_AON 0.10%, VSS 0.46%
  against 1.6%.
- Clock aims for the switched clk_core registers (extracted, slow corner,
  `make clock-report`): mean 2.598 ns (aim under 3.0 ns: met), spread
  560 ps (aim 300 ps: open). Fast corner 1.095 ns and 252 ps. The clock
  stage added 375 delay buffers (run 43: 1,525, run 42: 551), and the
  diodes stage padded 2 hold endpoints (run 43: 125, run 42: 28).
- Size: 73,219 synthesized cells, 90,670 placed, cell area 1,286,578 um2,
  signal wires 4,298,582 um.
- The project's checks passed on the final netlist and database:
  check-floorplan 10 of 10, supply pins, scan shift (10 chains, 2,170
  shifts), four-state reset (548 clk_host cycles), check-domains 16 of
  16, power cycle (18,692 cycles); the stricter antenna probe found no
  marker.
- `make handoff RUN="run 44"` built the hand-off views (MANIFEST.txt
  naming run 44 and commit 10f69f2). Pins and supply taps equal those of
  releases 1.0 to 1.4 (`make pin-table`).
- The RTL checks of the sign-off passed on release 1.5's RTL: bench,
  coverage (97.3% of lines, 95.4% of branches), and mutants (90% and 75%
  caught) with the survivors of doc/verification.rst, section 10.4.

## Targets

The table gives the targets against the measured results and the run that
gave each. Timing is at the slow corner (1.08 V, 125 C) for setup and the
fast corner (1.32 V, -40 C) for hold, with 5% OCV and the specification's
uncertainties. Routed figures are on extracted parasitics, with every
capacitance scaled by 1.12 (slow) and 0.88 (fast) as sign-off does.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk_core setup after placement | WNS >= -0.43 ns (5% of 8.695 ns) | +0.267 ns, TNS 0 | runs/37 |
| Setup, routed, every mode | WNS >= 0; release 1.2's goal +0.100 ns | +0.178 ns func and sw_off, +0.234 ns shift | runs/37 |
| Hold, routed, every mode | WNS >= 0; goal +0.030 ns | +0.043 ns fast, +0.097 ns slow | runs/37 |
| clk_host setup, routed | WNS >= 0 | +3.820 ns (finish stage's report) | runs/37 |
| clk_core insertion delay, switched flops | under 3 ns (aim) | 2.779 ns slow, 1.154 ns fast; finish stage's clock report on extracted parasitics, which `make clock-report` on the same database repeats | runs/37 |
| Clock skew, PD_SW clk_core | at most 300 ps (aim) | 751 ps slow, 268 ps fast (open) | runs/37 |
| Clock-pin slew and port-register skew | 150 ps at typical; sign-off's port skew limit | 124 ps; 191 ps | runs/37 |
| Port buffers | a buffer at each switching port | no port meets logic without a buffer | runs/37 |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | no violation (28 of 28 items) | runs/37 |
| IR drop, static, release 1.2 | 1.6% at full-load power | VDD_SW 0.47%, VDD_AON 0.09%, VSS 0.38%, at the former workload run, not at full load | runs/37 |
| Power, release 1.2 | at most 51.0 mW at the former workload run (release 1.2's goal) | 32.0 mW (release 1.1: 60.1 mW) | runs/37 |
| Power and IR drop at full load, release 1.3 | power goal 38.0 mW; drop 1.6% | 43.9 mW (VDD_SW 42.1 mW, VDD_AON 1.8 mW), goal open; drop VDD_SW 0.49%, VDD_AON 0.10%, VSS 0.48% | runs/42 |
| Power and IR drop at full load, release 1.4 | power goal 38.0 mW; drop 1.6% | 46.5 mW, goal open; drop VDD_SW 0.48%, VDD_AON 0.11%, VSS 0.51% | runs/43 |
| Power and IR drop at full load, release 1.5 | power goal 38.0 mW; drop 1.6% | 42.98 mW (VDD_SW 41.1 mW, VDD_AON 1.8 mW), goal open; drop VDD_SW 0.52%, VDD_AON 0.10%, VSS 0.46% | runs/44 |
| clk_core insertion delay and spread, switched flops, release 1.5 | under 3 ns; 300 ps (aims) | 2.598 ns and 560 ps slow, 1.095 ns and 252 ps fast, on the finished layout's extraction; spread open | runs/44 |
| Load for power and IR | every channel searched, eight frames assembling, decoder busy | in the power window of the full-load run: 28 of 28 channels in every symbol, eight frames assembling 93.0% of the time, engine gates open 86.2% and 83.9%, decoder gate 1.09%; the decoder cannot be kept busy (open) | bench run test=workload,cases=full_load |
| Share of registers behind register gates | none set | 3,153 of 8,080 (39.0%), 134 gates | runs/37 |
| Decoupling capacitance | in the fill where it fits | 1,803 pF on VDD_SW, 44 pF on VDD_AON (estimate) | runs/37 |
| DRC | no marker of the kit's rules | 0, main and extra rules (862 rules) | runs/37 |
| Spectrum interval per engine | at most 240 cycles | 232 cycles | bench `test=workload` |
| Search revisit per channel | at most 4,600 cycles | 4,600 cycles | bench `test=workload` |
| Bench runs | every run BENCH PASS, under 40 s | 9 of 9 pass; 28.8 s inside the complete run 37 | runs/37 |
| RTL coverage | 90% lines and branches | 97.3% and 95.3% | runs/37 |
| Mutants caught | 85% of 30, 70% of 20 in control | 90% and 70% | runs/37 |
| Utilization of the notched core | 52% | 51.6% after placement | runs/37 |
| Die bounding box | at most 6,320,000 um2 | 6,317,539 um2 | runs/37 |
| Instances | about 79,500 planned (specification, section 14.6); netlist bar 1.5 x 62,000 | 73,672 synthesized, 91,556 placed | runs/37 |
| Scan shift, four-state reset | project checks on the final layout | pass (10 chains, 2,124 shifts; 548 clk_host cycles) | runs/37 |

## Exit criteria

The specification's three exit criteria are judged by the checks below,
on the final layout of release 1.2 (run 37). Releases 1.0 and 1.1 (runs
28 and 29) passed the same checks, and so did releases 1.3, 1.4 and 1.5
(runs 42, 43 and 44: power cycle 18,692 cycles, check-domains 16 of 16, drop
below).

| Exit criterion | Check | Result | Run |
|---|---|---|---|
| Four-state netlist simulation under 40,000 cycles, power cycled mid-traffic | `make power-cycle` | 18,692 clk_core cycles with three losses of VDD_SW, one during a frame write and one during a search. No unknown reached an always-on flop, the output buffer or a pin. After each power-up the 13 status registers equal the model's, among them the spectrum sum SPECSIG. Soft bits after a power-up are compared only with the model's 0 (SOFTSIG), because the first payload window comes about 49,000 cycles after a power-up, past the 40,000-cycle bound. Soft bits are compared through the decoded words of frame 0, written before the first loss. Passes within that limit, which stays open. | runs/37 |
| A clamp on every crossing, every always-on cell on VDD_AON rows | `make check-domains` | 16 of 16 checks pass; no antenna diode on a VDD_SW row holds an always-on net | runs/37 |
| Static IR drop met on all three nets | sign-off `ir` | Release 1.2: VDD_SW 0.47%, VDD_AON 0.09%, VSS 0.38% against 1.6%, at the former workload run and not at full load. Release 1.3 at full load: VDD_SW 0.49%, VDD_AON 0.10%, VSS 0.48% against 1.6%, at 43.9 mW on the full-load run (decoder busy 1.09%, its most with traffic). Release 1.4 at full load: VDD_SW 0.48%, VDD_AON 0.11%, VSS 0.51% against 1.6%, at 46.5 mW. Release 1.5 at full load: VDD_SW 0.52%, VDD_AON 0.10%, VSS 0.46% against 1.6%, at 42.98 mW | runs/37, runs/42, runs/43, runs/44 |

## RTL freeze

The RTL is frozen as of this layout: rtl/ has not changed since the run
that moved the result handshake join out of the top and clamped the
switched scan outputs outside test mode, and every run from 15 on was built
from it. From here on an RTL change needs a reason from a report, a review
or a failing test, and is recorded with it. Release 1.3 changes three
units for the 8.0 ns clock, each with the path report that gave its reason
(runs/39): the engines' complex multiplier registers its pre-adds with its
operands, the ring bank takes a sample's write index from its channel
alone, and the pending table inserts without the run flag. No latency that
the specification fixes changed. Release 1.4 changes window_sched and
fft_engine for the fault of the engines' outputs under ring refusals, with
the test that shows it (doc/verification.rst, section 10.8), and adds an
assertion to peak_unit. Release 1.5 changes sched_table and window_sched for
the held window, with the tests that show it (doc/verification.rst,
section 10.9).

The outline measured on the placed design (run 04d, unchanged in run 15)
is given below. The die adds a 10 um margin to the core on every side.

| Figure | Value |
|---|---|
| Standard-cell area after placement | 1,264,192 um2 |
| Macro area (13 SRAMs) | 1,486,871 um2 |
| Notched core | 3,151.2 x 1,969.4 um less a 1,103.0 x 884.5 um notch, 5,230,249 um2 |
| Utilization of the notched core | 52.6% |
| Die bounding box | 3,171.4 x 1,992.1 um, 6,317,549 um2 |
| Die area with the notch | 5,341,888 um2 |

## Open items

- Releases 1.3, 1.4 and 1.5 (125 MHz) are not signed off. Their
  sign-offs (runs 42, 43 and 44) pass every check and leave the power goal
  open (below).
- Release 1.4's layout (run 43) keeps a late clock tree: the switched
  registers reach a mean of 3.199 ns, over the 3.0 ns aim, and spread
  over 1.897 ns. The header memory's clock pin sat on a leaf of the gate
  tree and held a chain of 16 delay buffers on the switched trunk (runs/44,
  section 2). Release 1.5's clock stage mends the cause; release 1.4 is
  not laid out again.
- The leaves, diodes and slew stages read each mode's SDC before the
  extracted parasitics, so their port paths count from an estimated mean
  clock arrival; sign-off reads the extraction first. On run 43's tree
  the two means differ by 0.121 ns. The setup stage after the slew stage
  reads them as sign-off does and mends setup there, but the diodes
  stage's hold check at the ports is not read that way.
- Extra channel 0 samples move n by one a cycle. A burst of them during a
  load can let round s + 128 + k overwrite sample s + k of the window
  before the load reads it, and a window of ring 0 is held by that burst
  itself, since ring writes take priority over the load. The same holds
  for a channel 0 window in the two cycles after its start, since n_cur
  shows a round one cycle after its channel 0 sample is written. The
  engine does not check its load against ring writes, so such a window
  runs on later samples and is not reported as erased. Every window starts
  at age 127 at most (specification section 4.2), and with the channels
  in order none of this can occur. It follows from the RTL and has not
  been simulated.
- Full load cannot be driven for the decoder. Each assembling frame brings
  two trellis steps a symbol at about 3.2 cycles a step, so eight frames
  keep the decoder busy about 1.1% of the time (1.09% in the full-load
  run's power window). Power and IR drop are judged at that load, and a
  decoder busy in every cycle is not simulated (signoff/pending).
- The grade's power goal of 38.0 mW was set at the former workload run.
  At full load the block draws 43.9 mW in run 42, 46.5 mW in run 43 and
  42.98 mW in run 44 (release 1.5), and the goal stands open in
  signoff/pending.
- The lock age of 8 is a margin: three earlier windows at a preamble's
  phase still lose the frame.
- For 2 or 3 clk_host cycles after rst_core_n falls, a buffer read can
  still complete with a word committed before the reset. When CTRL.RUN
  rises while a window of the previous run is still in flight, the
  datapath starts up to that window's rest plus 16 cycles later. The
  15-cycle quiet count that covers the peak unit's 11-cycle tail is not
  asserted.
- The repair loop is held to two rounds: a third round, which read every
  mode met, stopped in the resizer (RSZ-0074) on a net whose kept global
  route reached one of its two loads (runs/24).
- Clock aims: release 1.2's switched clk_core flops spread over 751 ps at
  the slow corner against the 300 ps aim (runs/37). On build 41b's
  finished layout at 8.0 ns they spread over 498 ps, with a mean of 2.688
  ns (under the 3.0 ns aim) and 94.5% of them within 150 ps of it. Both
  ends are set in the clock stage and are there before the leaves stage
  (493 ps): the trellis tree's late leaves, for which the balance finds no
  earlier tap within reach, and one early engine group (g_engine[0]'s
  cell_794). The leaves stage's far-gate repeaters add 0.15 to 0.19 ns to
  13 groups, 11 of them on gates that the balance had fed through a
  buffer of their own (runs/41, section 8; design review rows F3 and F4).
  On run 42's finished layout they spread over 740 ps with a mean of 2.797
  ns (89.8% within 150 ps of it). The latest group is u_combiner's
  cell_1747 (66 registers, 3.28 ns), the earliest one register of
  u_window_sched's pending table on a far-gate leaf (2.553 ns). On run 44's
  finished layout (release 1.5) they spread over 560 ps with a mean of
  2.598 ns (92.0% within 150 ps of it). The latest group is
  u_frag_matcher's cell_1768 (64 registers, 2.830 ns mean), the earliest
  g_engine[0]'s load-unit gate cell_392 (6 registers, 2.365 ns). The spread
  aim is not met.
- Register clock gates' clock pins are not judged by sign-off's clock-pin
  slew. On run 37's repaired database one engine gate read 255.9 ps at the
  typical corner, which the leaves stage now repeats (runs/38).
- The soft-bit memory u_combiner.u_ram_0 found no early tap with room
  within 500 um (runs/39), so its read keeps the least setup slack.
- SRAM and unit-gate clock pins are read but not repeated by the clock and
  leaves stages, and sign-off's clock-pin slew judges register clock pins
  only (8,206 pins, not the 18 SRAM clock pins). On build 41b's repaired
  database g_engine[0]'s u_bank_b (B_CLK, 155.9 ps) and u_viterbi.u_ram
  (A_CLK, 151.7 ps) read over 150 ps at the typical corner (runs/41). On
  run 42's leaves stage two clock gates of g_engine[1]'s load unit
  (cell_390 and cell_394) read 151.5 and 158.7 ps (runs/42).
- In test mode the output buffer's shared reset carries each reset input
  into the other clock domain, so in capture the reset inputs keep the
  7.0 ns crossing bound and not the 20 ns test budget (design review, row
  F6). Rows F3, F4 and F5 of section 7 wait for the finished layout of
  the release build; `make macro-leads` measures the early SRAM clocks'
  lead on it (row F5). The pad rule of row F11 reads only the modes whose
  hold it pads. Rows F8 and F12 are answered in the specification, from
  the RTL and without a bench that forces either case.
- The workload scenario cannot be written for the 125 MHz stream: the
  reference model finds 59 payload choices that depend on timing there,
  so the 125 MHz bench run uses the clean scenario.
- The density rules are not part of the sign-off run, and SRAMs are black
  boxes in DRC and LVS. The kit's extra DRC rules run in the sign-off of
  releases 1.1 and 1.2; release 1.0's sign-off ran the main rules only.
- The power-cycle check compares soft bits after a power-up only with the
  model's 0, since the first payload window comes about 49,000 cycles
  after a power-up and the simulation is bounded at 40,000. Soft bits are
  compared only through frame 0's decoded words, before the first loss.
  Soft-bit results after a power-up are therefore not shown by the check.
- The bench's runs (ten since the full-load run was added, 27 to 89 s of
  sign-off bench time on this RTL) took, as nine runs, between 28 and 59 s
  with the same RTL,
  depending on what runs beside them: 28.8 s inside run 37, 35.6 s inside run 29, 43 s in its
  release-bar run with CI beside it, 58 s inside run 28 with the views
  built beside it. The 40 s bound holds on a lightly
  loaded machine only.
- The stricter antenna deck is not part of the sign-off. `make
  antenna-probe` ran it on the GDS of releases 1.1 and 1.2 (no marker).
  The diodes stage chooses its inputs by the project's own estimate of
  that deck's ratio (runs/29, runs/34).
- Mutants: the survivors above the bars are listed with their reasons in
  doc/verification.rst.

## Tools

The project needs the installed tools of the IHP SG13G2 chip machine:
Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout,
Python 3 and the IHP SG13G2 kit under `$PDK_ROOT`. The sign-off command
`signoff` is a required tool: only its SIGNOFF PASS signs the block off, and
the project writes no copy or wrapper of its checks.

## Test command

```
make ci
```

`make ci` runs the reference model's self-test, the unit benches, the
top-level bench with the locked limits (`signoff run --only
lock,design,bench`), the two cases of the 125 MHz stream bench, mutants and
coverage, and, beside them, the flow from
synthesis through detailed placement with its stops on unconstrained
endpoints, unmatched constraints, illegal macros and unconnected supplies,
the floorplan and scan check on the placed database, and `signoff run
--early` on it. `.ci/run` installs what it needs and calls it.

Other targets: `make place` (flow to placement), `make gds` (scan
stitching, clock trees, routing, repair on extracted parasitics, finish and
GDS), `make views` (abstract LEF with the notched outline, Liberty models
for both power states at the slow and fast corners, netlists, SPEF, GDS,
SDC and UPF in build/flow/10_views), `make handoff` (the views in one
folder, build/handoff, with a manifest), `make pin-table` (the pin and
supply tap tables of the integration notes), `make signoff` (the whole sign-off on the
finished layout, then the project's own checks), `make checks` (scan shift,
four-state reset, domain and power-cycle checks on the final netlist),
`make check-floorplan`, `make supply-pins`, `make path-classes PATH_DB=...`
(the worst clk_core paths of a checkpoint by start and end register, with
logic depth, wire and clock skew), `make cts-fault` (the clock stage's
no-load check failing on a cut leaf), `make bench`, `make bench-125`
(the clean scenario on the 125 MHz sample stream), `make unit`,
`make cases` (regenerates the test vectors from the reference model),
`make picture-place`, and `make clock-report CLOCK_DB=...` (skew and
insertion delay of any saved database after the clock stage, on the
extracted parasitics beside it where they exist, as its first line says),
and `make macro-leads LEADS_DB=...` (the lead of each early-clocked SRAM
over the registers that capture its read data, at each corner, on the same
parasitics).

`make antenna-probe` runs the stricter antenna deck on the final GDS (or
on PROBE_GDS) and fails on any cumulative-ratio marker (one thread, about
half an hour in run 37). `make power-estimate POWER_DB=...` reads power at the workload's
activity on any saved database from the clock stage on (the clock stage by
default): a Verilator run of the locked bench's workload on the database's
netlist gives each net's toggles, OpenROAD's report_power reads them at the
slow corner on placement parasitics, and the gate table gives each clock
gate's registers and enable duty. It takes about 18 minutes and came
within 2.1% of sign-off power on both releases (runs/35).
`make power-estimate-fault` shows it stopping on a cut toggle file. ECO 1's targets (`make eco1`,
`make signoff-eco1`, `make handoff-eco1` and the rest) belong to release
1.1 and are run from its commit 6e1cb2a, as given under Status; their
scripts are kept under eco/.

## Documents

- doc/specification.rst: the design specification (frame format, schedule,
  arithmetic, units, clocks, resets, power sequence, sizes and margins).
- doc/interface.rst: ports, register map, protocols and the outcome of
  requests that meet.
- doc/integration.rst: outline, pins, supply taps, power sequence, port
  budgets, clocks, scan and the hand-off views, for the chip that takes
  the block.
- doc/design_review.rst: faults found in the plan and their fixes, and the
  check of the final sign-off that covers each.
- doc/verification.rst: the test plan and bench results.
- runs/README.rst: the run table and a record of each run that decided
  something.
