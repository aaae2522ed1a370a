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

The picture shows the routed design (run 28, the same layout as run 26): sample rings along the south,
engine banks above them, soft-bit memories in the north-west, header and
traceback memories in the east region, and the always-on fence under the
north pins. The south-east corner is left to the channelizer. The placed
design of run 04 is in doc/images/layout_place.png.

## Status

The block is signed off, and this is release 1.0. `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout at commit c725ab8, with
build/ linked to an empty folder (run 28), rebuilt the design from
synthesis to GDS and ended in

```
SIGNOFF PASS haugesund_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
```

with signoff/pending empty; the same run's floorplan, supply-pin and
project checks (`make checks`) passed, and it wrote runs/signoff.csv.
The figures below come from that run (runs/28_clean_rebuild.rst). DRC ran
the kit's main rule set, as the sign-off command does at a release of a
block of this size; the extra rule set was left out (section 4 of
runs/27_signoff.rst). Run 28 repeats the layout of run 26, whose sign-off
run 27 and a second run with the release bars (`--release`, 30 of 30
checks) passed as well.

Run 26 added a stage that keeps antenna diodes off VDD_SW rows on nets
that stay driven while VDD_SW is off. It re-drives three such nets from
VDD_SW and moved nine diodes into the always-on fence (runs/26_diodes.rst).
The domain check, which failed on 16 such diodes in run 25, now passes.

## Release 1.0

Release 1.0 is the design at commit c725ab8, built by run 28.

- Verdict of the release run: `SIGNOFF PASS haugesund_demod: 29 passed;
  not applicable: frozen, rebuilt, levels, faults, record`.
- signoff/pending is empty: no item of the locked limits is open.
- The hand-off folder is built by `make views` and `make handoff`
  (build/handoff, listed in its MANIFEST.txt); doc/integration.rst says
  which view serves which use.
- Still open, outside the sign-off: the items under "Open items" below,
  among them the stricter antenna deck's nine SRAM input gates and the 8 ps
  hold margin at the fast corner.
- Commits after c725ab8 change documents and records and the `make
  picture` rule only, none of the inputs of a flow stage.

## Targets

The table gives the targets against the measured results and the run that
gave each. Timing is at the slow corner (1.08 V, 125 C) for setup and the
fast corner (1.32 V, -40 C) for hold, with 5% OCV and the specification's
uncertainties. Routed figures are on extracted parasitics, with every
capacitance scaled by 1.12 (slow) and 0.88 (fast) as sign-off does.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk_core setup after placement | WNS >= -0.43 ns (5% of 8.695 ns) | +0.446 ns, TNS 0 | runs/28 |
| Setup, routed, every mode | WNS >= 0 | +0.240 ns func and sw_off, +0.235 ns shift | runs/28 |
| Hold, routed, every mode | WNS >= 0 | +0.008 ns fast, +0.135 ns slow | runs/28 |
| clk_host setup, routed | WNS >= 0 | +2.689 ns | runs/28 |
| clk_core insertion delay, switched flops | under 3 ns (aim) | 3.045 ns slow, 1.380 ns fast (open); finish stage's clock report on extracted parasitics | runs/28 |
| Clock skew, PD_SW clk_core | at most 300 ps (plan's aim) | 541 ps slow, 325 ps fast (open); same report | runs/28 |
| Clock-pin slew and port-register skew | 150 ps at typical; within 300 ps of the mean | 62 ps; 227 ps | runs/28 |
| Port buffers | a buffer at each switching port | 119 of 119 at their pins | runs/28 |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | no violation (28 of 28 items) | runs/28 |
| IR drop, static, at the workload | 1.6% | VDD_SW 0.63%, VDD_AON 0.13%, VSS 0.76% | runs/28 |
| Power at the workload | estimate | 60.1 mW | runs/28 |
| Decoupling capacitance | in the fill where it fits | 1,627 pF on VDD_SW, 39 pF on VDD_AON (estimate) | runs/28 |
| Spectrum interval per engine | at most 240 cycles | 232 cycles | bench `test=workload` |
| Search revisit per channel | at most 4,600 cycles | 4,600 cycles | bench `test=workload` |
| Bench runs | every run BENCH PASS, under 40 s | 9 of 9 pass; 30.3 s in the bench check alone (run 25), 58 s inside the complete run 28 with the views built beside it (open) | runs/25, runs/28 |
| RTL coverage | 90% lines and branches | 97.3% and 95.3% | runs/28 |
| Mutants caught | 85% of 30, 70% of 20 in control | 90% and 70% | runs/28 |
| Utilization of the notched core | 52% | 52.6% | runs/28 |
| Die bounding box | at most 6,320,000 um2 | 6,317,539 um2 | runs/28 |
| Instances | about 79,500 planned (specification, section 14.6); netlist bar 1.5 x 62,000 | 79,543 synthesized, 94,278 placed, 98,329 routed without fill and decap | runs/28 |
| Scan shift, four-state reset | project checks on the final layout | pass (10 chains, 2,124 shifts; 548 clk_host cycles) | runs/28 |

## Exit criteria

The specification's three exit criteria are judged by the checks below,
on the final layout of run 28.

| Exit criterion | Check | Result | Run |
|---|---|---|---|
| Four-state netlist simulation under 40,000 cycles, power cycled mid-traffic | `make power-cycle` | 18,692 clk_core cycles with three losses of VDD_SW, one during a frame write and one during a search. No unknown reached an always-on flop, the output buffer or a pin. After each power-up the 13 status registers equal the model's, among them the spectrum sum SPECSIG. Soft bits after a power-up are compared only with the model's 0 (SOFTSIG), because the first payload window comes about 49,000 cycles after a power-up, past the 40,000-cycle bound. Soft bits are compared through the decoded words of frame 0, written before the first loss. Passes within that limit, which stays open. | runs/28 |
| A clamp on every crossing, every always-on cell on VDD_AON rows | `make check-domains` | 16 of 16 checks pass; no antenna diode on a VDD_SW row holds an always-on net | runs/28 |
| Static IR drop met on all three nets | sign-off `ir` | VDD_SW 0.63%, VDD_AON 0.13%, VSS 0.76%, against 1.6% | runs/28 |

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

- A stricter copy of the kit's antenna deck, which counts a diode only
  where it is joined at the layer judged, flags nine SRAM input gates with
  cumulative ratios of 201 to 253 against 200 (runs/27, section 5). The
  sign-off deck and OpenROAD's check pass them.
- Hold at the fast corner is met by 8 ps, on a clk_host path to the output
  buffer's SRAM whose net became shorter when its diode moved into the
  fence (runs/26, runs/27).
- The repair loop is held to two rounds: a third round, which read every
  mode met, stopped in the resizer (RSZ-0074) on a net whose kept global
  route reached one of its two loads (runs/24).
- The switched clk_core flops spread over 539 ps at the slow corner against
  the plan's 300 ps aim, and their mean insertion delay is 3.04 ns against
  the 3 ns aim.
- Inside the complete sign-off run 28 the bench runs took 58 s together,
  with every other check, the project's checks and the hand-off views
  running beside them; the bench check alone took 30.3 s (run 25). The
  sign-off command notes the time and passes the bench check.
- The kit's extra DRC rule set and the density rules are not part of the
  sign-off run; SRAMs are black boxes in DRC and LVS.
- The power-cycle check compares soft bits after a power-up only with the
  model's 0, since the first payload window comes about 49,000 cycles
  after a power-up and the simulation is bounded at 40,000. Soft bits are
  compared only through frame 0's decoded words, before the first loss.
  Soft-bit results after a power-up are therefore not shown by the check.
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
`make picture-place`.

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
