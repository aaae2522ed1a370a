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

The picture shows the routed design of release 1.1 (run 29, the layout of
run 28 with the 18 cells of ECO 1): sample rings along the south,
engine banks above them, soft-bit memories in the north-west, header and
traceback memories in the east region, and the always-on fence under the
north pins. The south-east corner is left to the channelizer. The placed
design of run 04 is in doc/images/layout_place.png.

## Status

The block is signed off, and the released design is release 1.1 (below).
Release 1.2, a new build of the block for lower power, is in progress at
the newest commit and is not signed off.

Release 1.2 infers register clock gates in the switched units and builds
the clock tree from smaller buffers (doc/specification.rst, sections 11.1
and 11.4; runs/30 and runs/31). Its sign-off configuration is
signoff/haugesund_demod-lp.toml, which includes the same locked limits and
adds the goals of the release: power at the workload at most 51.0 mW (15%
under release 1.1's 60.08 mW), hold slack at least +0.030 ns, setup slack
at least +0.100 ns, and DRC with the kit's main and extra rules. `make
gds` and `make signoff` at the newest commit build and judge release 1.2.
The release is marked here only on SIGNOFF PASS of that configuration from
a clean checkout with `--record`, with `make checks` passing on its
database. Until then the figures below stay those of release 1.1.

Where release 1.2 stands. Run 34 (runs/34_release12_build2.rst) built
the block from an empty build folder and ran the complete sign-off with
`--record`. It met the power goal at 31.99 mW (release 1.1: 60.08 mW),
setup at +0.178 ns and fast hold at +0.049 ns. DRC with the kit's main and
extra rules (862 rules), LVS, IR drop (VDD_SW 0.47%) and every other check
passed, the stricter antenna probe found no marker and the domain check
passed. The verdict was SIGNOFF FAIL on two checks: three engine registers
at 165 ps of clock-pin slew against 150 ps (typical corner), behind a
register clock gate far from its leaf driver, and one flop output at
307 fF against 300 fF. The switched clk_core registers reach a mean
insertion delay of 2.772 ns at the slow corner, under the 3.0 ns aim, and
spread over 750 ps against the 300 ps aim.

A new flow stage after the repair rounds (`make leaves`, runs/36) gives far
register gates leaf buffers of their own and makes the overloaded driver
larger. Fed from above the old leaf, the new leaves brought the gates'
registers earlier, and the diodes stage stopped on its own setup check
(+0.056 ns against 0.100 ns). The newest commit puts a repeater on the old
leaf instead: its leaves stage on run 34's repaired database reads setup
at +0.179 ns again on the extracted layout, with slow hold at +0.031 ns.
The diodes stage, finish and sign-off of the newest commit have not run. Workload
power at the clock stage (`make power-estimate`, runs/35) came within 2.1%
of sign-off on both releases. Release 1.1 remains the released design.

Release 1.1 stays buildable at its own commit. Its flow, ECO scripts and
sign-off configurations were removed from the newest commit, since they
would now start from release 1.2's database. To rebuild release 1.1:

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

## Targets

The table gives the targets against the measured results and the run that
gave each. Timing is at the slow corner (1.08 V, 125 C) for setup and the
fast corner (1.32 V, -40 C) for hold, with 5% OCV and the specification's
uncertainties. Routed figures are on extracted parasitics, with every
capacitance scaled by 1.12 (slow) and 0.88 (fast) as sign-off does.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk_core setup after placement | WNS >= -0.43 ns (5% of 8.695 ns) | +0.446 ns, TNS 0 | runs/28 |
| Setup, routed, every mode | WNS >= 0 | +0.240 ns func and sw_off, +0.225 ns shift (recovery) | runs/29 |
| Hold, routed, every mode | WNS >= 0; ECO 1's goal +0.030 ns | +0.045 ns fast, +0.134 ns slow | runs/29 |
| clk_host setup, routed | WNS >= 0 | +2.689 ns (finish stage's report) | runs/29 |
| clk_core insertion delay, switched flops | under 3 ns (aim) | 3.043 ns slow, 1.379 ns fast (open); finish stage's clock report on extracted parasitics, which `make clock-report` on the same database repeats | runs/29 |
| Clock skew, PD_SW clk_core | at most 300 ps (plan's aim) | 546 ps slow, 325 ps fast (open); same report | runs/29 |
| Clock-pin slew and port-register skew | 150 ps at typical; within 300 ps of the mean | 62 ps; 225 ps | runs/29 |
| Port buffers | a buffer at each switching port | 119 of 119 at their pins | runs/29 |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | no violation (28 of 28 items) | runs/29 |
| IR drop, static, at the workload | 1.6% | VDD_SW 0.63%, VDD_AON 0.13%, VSS 0.76% | runs/29 |
| Power at the workload | estimate | 60.1 mW | runs/29 |
| Decoupling capacitance | in the fill where it fits | 1,627 pF on VDD_SW, 39 pF on VDD_AON (estimate); ECO 1 adds none | runs/28 |
| DRC | no marker of the kit's rules | 0, main and extra rules (862 rules) | runs/29 |
| Spectrum interval per engine | at most 240 cycles | 232 cycles | bench `test=workload` |
| Search revisit per channel | at most 4,600 cycles | 4,600 cycles | bench `test=workload` |
| Bench runs | every run BENCH PASS, under 40 s | 9 of 9 pass; 35.6 s inside the complete run 29 (58 s in run 28, with the views built beside it) | runs/29 |
| RTL coverage | 90% lines and branches | 97.3% and 95.3% | runs/29 |
| Mutants caught | 85% of 30, 70% of 20 in control | 90% and 70% | runs/29 |
| Utilization of the notched core | 52% | 52.6% | runs/28 |
| Die bounding box | at most 6,320,000 um2 | 6,317,539 um2 | runs/29 |
| Instances | about 79,500 planned (specification, section 14.6); netlist bar 1.5 x 62,000 | 79,543 synthesized, 94,278 placed, 98,347 routed without fill and decap (98,329 in release 1.0, before the ECO's pad and 17 diodes) | runs/28, runs/29 |
| Scan shift, four-state reset | project checks on the final layout | pass (10 chains, 2,124 shifts; 548 clk_host cycles) | runs/29 |

## Exit criteria

The specification's three exit criteria are judged by the checks below,
on the final layout of release 1.1 (run 29). Run 28 gave the same results
on release 1.0.

| Exit criterion | Check | Result | Run |
|---|---|---|---|
| Four-state netlist simulation under 40,000 cycles, power cycled mid-traffic | `make power-cycle` | 18,692 clk_core cycles with three losses of VDD_SW, one during a frame write and one during a search. No unknown reached an always-on flop, the output buffer or a pin. After each power-up the 13 status registers equal the model's, among them the spectrum sum SPECSIG. Soft bits after a power-up are compared only with the model's 0 (SOFTSIG), because the first payload window comes about 49,000 cycles after a power-up, past the 40,000-cycle bound. Soft bits are compared through the decoded words of frame 0, written before the first loss. Passes within that limit, which stays open. | runs/29 |
| A clamp on every crossing, every always-on cell on VDD_AON rows | `make check-domains` | 16 of 16 checks pass; no antenna diode on a VDD_SW row holds an always-on net, and the ECO's 17 diodes stand on rows of their own net's supply | runs/29 |
| Static IR drop met on all three nets | sign-off `ir` | VDD_SW 0.63%, VDD_AON 0.13%, VSS 0.76%, against 1.6% | runs/29 |

## RTL freeze

The RTL is frozen as of this layout: rtl/ has not changed since the run
that moved the result handshake join out of the top and clamped the
switched scan outputs outside test mode, and every run from 15 on was built
from it. From here on an RTL change needs a reason from a report, a review
or a failing test, and is recorded with it.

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

- The repair loop is held to two rounds: a third round, which read every
  mode met, stopped in the resizer (RSZ-0074) on a net whose kept global
  route reached one of its two loads (runs/24).
- The switched clk_core flops spread over 546 ps at the slow corner against
  the plan's 300 ps aim, and their mean insertion delay is 3.04 ns against
  the 3 ns aim (release 1.1; 541 ps and 3.045 ns in release 1.0). Release
  1.2's build of run 34 meets the mean (2.772 ns) and spreads over 750 ps,
  since the register gates add branches that the group balance does not
  bring together.
- The density rules are not part of the sign-off run, and SRAMs are black
  boxes in DRC and LVS. The kit's extra DRC rules run in release 1.1's
  sign-off; release 1.0's sign-off ran the main rules only.
- The power-cycle check compares soft bits after a power-up only with the
  model's 0, since the first payload window comes about 49,000 cycles
  after a power-up and the simulation is bounded at 40,000. Soft bits are
  compared only through frame 0's decoded words, before the first loss.
  Soft-bit results after a power-up are therefore not shown by the check.
- The bench's nine runs take between 30 and 59 s with the same RTL,
  depending on what runs beside them: 35.6 s inside run 29, 43 s in its
  release-bar run with CI beside it, 58 s inside run 28 with the views
  built beside it. The 40 s bound holds on a lightly
  loaded machine only.
- The stricter antenna deck is not part of the sign-off. `make
  antenna-probe` ran it on release 1.1's GDS (no marker), and the ECO's
  choice of inputs rests on the project's own estimate of that deck's
  ratio (runs/29).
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
lock,design,bench`), mutants and coverage, and, beside them, the flow from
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
`make check-floorplan`, `make supply-pins`, `make bench`, `make unit`,
`make cases` (regenerates the test vectors from the reference model),
`make picture-place`, and `make clock-report CLOCK_DB=...` (skew and
insertion delay of any saved database after the clock stage, on the
extracted parasitics beside it where they exist, as its first line says).

`make antenna-probe` runs the stricter antenna deck on the final GDS (or
on PROBE_GDS) and fails on any cumulative-ratio marker (one thread, about
an hour). `make power-estimate POWER_DB=...` reads power at the workload's
activity on any saved database from the clock stage on (the clock stage by
default): a Verilator run of the locked bench's workload on the database's
netlist gives each net's toggles, OpenROAD's report_power reads them at the
slow corner on placement parasitics, and the gate table gives each clock
gate's registers and enable duty. It takes about 18 minutes and came
within 2.1% of sign-off power on both releases (runs/35).
`make power-estimate-fault` shows it stopping on a cut toggle file. ECO 1's targets (`make eco1`,
`make signoff-eco1`, `make handoff-eco1` and the rest) belong to release
1.1 and are run from its commit, as given under Status.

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
