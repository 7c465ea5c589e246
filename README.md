# Rovuma-RAST

Rovuma-RAST is the Gaussian-splatting tile rasterizer slice of a headset
graphics SoC. It takes depth-sorted, projected Gaussians from the sort engine
at one per cycle, bins them into the 8x8 sub-tiles of a 16x16 tile, tests
each against leader pixels of the 4x4 mini-tiles in FP8, blends the
contributing ones into per-pixel color and transmittance in FP16, and sends
finished tiles as 128-bit RGBA8 beats. It is one flat ASAP7 block with 18
kit SRAMs and a black-box droop sensor, built for 1,066 MHz at the slow
corner (SS, 0.63 V, 100 C).

![Floorplan of run 14: SRAMs by unit, sensor keep-out, cell density by unit, pins by interface](runs/floorplan.png)

## Release 2.0

Release 2.0 mends the register crossing, in which a reset of one domain
could leave a write applied but answered with `apb_pslverr`, or make the
core perform a write built from an idle APB bus (design review R-13 and
R-14). The mend changes cells, so release 2.0 is a new layout of the RTL
from synthesis, in release 1.0's outline and floorplan, and `REVISION`
reads 0x0000_0200 (Specification, Section 8.3). It carries release 1.3's
`REVISION` register and `STATUS.ALARM` bit in the RTL. Release 2.0 is **signed off**: on run 14's
build, `signoff run signoff/rovuma_rast.toml --record` gave

```
SIGNOFF PASS rovuma_rast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
```

(`record` is not applicable in the run that writes `runs/signoff.csv`;
`frozen` has nothing to compare for a new layout). The project's own
checks (`make checks-final`) pass all 103 items on the same database,
`signoff lock` passes, and `signoff/pending` is empty. The `--release`
bars were not run on release 2.0.

Run 15 built the same RTL again with the bench of the next section, from
an empty build folder on a new machine, and `make signoff` gave

```
SIGNOFF PASS rovuma_rast: 30 passed; not applicable: frozen, antenna, rebuilt, levels
```

with `record` passing: every figure recorded by run 14 came out equal,
and `make checks-final` passed 103 of 103 items again (record
`runs/15_bench_faults.rst`).

### Tests added after 2.0 (run 15)

Two one-line faults in the RTL passed every CI run of release 2.0. Each
now has a test that fails on it, and each is kept as a planted fault in
sign-off's `faults` check (design review R-17 and R-18). The RTL is
unchanged.

- FP8 saturation at 484 (`fp8_saturation_bound`): case `saturation`,
  played in both review runs, has four Gaussians whose rounded-up
  negative term meets an FP8 product of exactly 484, just above the
  largest value 480, in each product of a square term and of the cross
  term. Not saturating it changes output beats and the blend count.
- Read timing of the crossing (`read_hold_tracks`): the `droop_peak` run
  reads `DROOP_PEAK` with a one-cycle code one cycle before the read's
  core cycle, in it, one cycle after and six cycles after, and only the
  first may be in the read data (Interface, Section 4).

### What changed since 1.3

- Register crossing (commit 0dbc4b0): the core acknowledges a request
  that it sees during its reset with a refusal flag and does not perform
  it, and its acknowledge is no longer cleared by its reset. The APB side
  takes the answer of a waiting transfer from the core alone, and launches
  a request only while the master holds the transfer. The bench's
  `reset_core` and `reset_apb` runs sweep both cases, which failed on the
  RTL before the mend (25 of 66 writes answered with an error were
  applied; 20 of 20 APB resets wrote the idle bus's 0x0000_BEEF) and pass
  after it.
- `rast_ctu` (commit 943b117): the feature read select comes from
  `token_bank`, and the equal `item_bank` pair is gone. Synthesis merged
  the two, and with `token_bank` kept sign-off's `rtl` check could not
  pair 16 netlist registers with the RTL's (run 14, first layout).
- Documents: the crossing's behaviour, the core-reset error window, the
  APB reset timing, the clock range (`clk` period at most the `pclk`
  period), a stopped `pclk`, the hold register's load, the input rate
  (`model/staging_bound.py`) and the blend-rate workload (Specification,
  Sections 4.2, 6.1 and 8; Interface, Sections 2 and 4; Integration Notes,
  Sections 5 and 7).
- Four-state check: it has its own sensor model for Icarus, runs in
  `make checks-final` and `make ci`, and fails its spoiled copy on an
  unknown `px_valid` (design review R-16).
- Build: `make signoff` lays the RTL out from scratch (`FLOW_VARIANT`
  `base`). The metal ECO of release 1.3 (`flow/metal/`,
  `flow/eco/patch.py`) stays in the tree and runs at release 1.3's commit
  14cffdb (`make release-1.3`), outside the build and CI.

### The layout

The table gives the release layout of run 14 (commit 943b117, eight
threads, an empty build folder).

| Figure | Run 14 |
|---|---|
| Synthesis to GDS | 69 min (detailed route 34 min at 28.5 GB) |
| Global route | 0 overflow |
| Detailed route | 19,571, 1,537, 728, 14 and 0 markers on passes 0 to 4 |
| Fill-stage ECO | nothing to repair (setup +16.1 ps, hold +11.2 ps on the flow's extraction) |
| Cells | 80,054 at synthesis, 93,887 placed, 12,041 um2 of cells |
| Spare clusters | 122, farthest point 16.25 um from a complete one |

The first layout of run 14, of commit 0dbc4b0's RTL, met every layout and
timing check but failed `rtl` (record `runs/14_crossing_layout.rst`,
section 4), and was replaced.

## Earlier releases

- **1.3** (run 13, commit 14cffdb) is release 1.2's database with
  `REVISION` and `STATUS.ALARM` made in the metal layers on its spare
  cells. It is **not signed off**: its new wires break the corner-to-corner
  rules M2.S.6 and M3.S.6 beside held wires (design review R-12), and it
  has the crossing faults that release 2.0 mends.
- **1.2** (run 12, commit 1a0fd6c) is release 1.1's database with 122
  clusters of spare cells, **signed off** (`SIGNOFF PASS`, also at
  `--release`); it has the crossing faults and no `REVISION` register.
- **1.1** (run 11) is release 1.0 with the `DROOP_PEAK` register as a
  functional ECO, and **1.0** (run 10) the first layout at RTL freeze.

## Targets and results

The table gives the specification's targets and the figures of release
2.0 from run 15, which equal run 14's but for branch coverage. Sign-off
figures come from `make signoff` on run 15's build (`signoff run
signoff/rovuma_rast.toml`), own checks from its `make checks-final`, and
the timing model from run 14's `make handoff`.

| Target | Specification | Run 15 | Source |
|---|---|---|---|
| Clock, setup | 938 ps at SS, 5% OCV, 28 ps uncertainty | WNS +16.1 ps at SS, +165.1 ps at TT, +234.7 ps at FF (func); shift +252.4 ps at SS; TNS 0 | signoff slack |
| Hold, func and shift | not negative at every corner | +44.6 ps at SS, +27.2 ps at TT, +11.2 ps at FF | signoff slack |
| Blend rate | at least 90% of `LANES` blends per cycle | 98% | signoff bench |
| Alarm to closed lane gates | at most 4 cycles | 2 cycles | signoff bench |
| Outline | release 1.0's die and core, die at most 31,800 um2, starting utilization at most 0.54 | die 202.9 x 156.6 um (31,779 um2), starting utilization 0.521 | signoff goals, floorplan check |
| Spare cells | 1% to 2% of cells, every point within 20 um of a cluster | 1,830 cells in 122 clusters, all unused; farthest point 16.25 um | spare check |
| SLVT share | at most 28% of cells | 10.3% (9,675 of 93,887 cells) | SLVT share check |
| Size | 100,000 cells at most | 80,054 at synthesis, 93,887 placed | signoff size |
| Mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 20 of 20 | signoff mutants |
| Coverage | 90% of lines and branches | 99.1% of lines, 97.6% of branches | signoff coverage |
| Gate-level simulation | every run, random and all-ones starts | 24 of 24 items pass | signoff gatesim |
| Four-state simulation | no control output unknown after reset | 9 of 9 outputs, 0 unknown samples | four-state check |
| Static IR drop | at most 2% on VDD, VSS, VDDA | VSS 1.491% (10.4 mV, at the sensor), VDD 1.122%, VDDA 0.299%, at 80.10 mW | signoff ir |
| Electrical | Liberty's limits, buffered ports | met, every port buffered | signoff electrical |
| Clock slew | 60 ps at TT | 21.7 ps | signoff clocks |
| Sensor keep-out | no cell within 2 um, no block routing below M5 over it | 0 cells, 0 nets | keep-out check |
| M7 share | one track in three free, block shapes 0.032 um | no shape on a reserved track; 14.6% of block tracks | M7 share check |
| Quiet rail | VDDA apart from VDD and VSS, own bump | 0 shapes touching, 1 VDDA pin on M9 | quiet-rail check |
| DRC, LVS, routing | no marker | 0 markers; LVS passes | signoff drc, lvs, routing |
| Scan | nine chains, clk chains within one flop | clk chains of 1,273 and 1,274, pclk chain of 97, 0 wrong bits through every chain | floorplan check, scan shift check |
| Timing model | within +2 / -10 ps of flat at every port | views written by `make handoff` (run 14); the model-to-flat comparison was not run on release 2.0 | `make handoff`, model check |

## What is closed and what is open

Closed in 2.0 (design review, section 7):

- **Register crossing around a reset of one domain** (R-13, R-14, DR-7).
  A write answered with `apb_pslverr` is never applied, and a transfer
  that the master drops raises no request; the bench's sweeps of both
  cases pass, and failed before the mend.
- **Corner spacing of release 1.3's new wires** (R-12). Release 2.0 is a
  new layout with no held wires, and `routing` and `drc` pass.
- **Four-state check** (R-16). It compiles, passes, runs in `make
  checks-final` and `make ci`, and fails its spoiled copy on an unknown
  output.

Open:

- **Core clock slower than `pclk`** (R-15). With `clk` at 11 to 16 ns and
  `pclk` at 5 ns, a core-register read cut by an APB reset can leave its
  data for the next read. The specification limits the `clk` period to
  the `pclk` period, and the bench runs only the nominal periods.
- **Coverage of the new branch.** The launch state's refusal when the core
  reset begins while a transfer waits for the crossing (`rast_apb`,
  line 144), and its wait while the crossing is busy (the implied else of
  line 147), are reached by no bench run (coverage, run 15).
- **The four-state bench** gives up silently when a transfer does not
  complete within 100 or 200 cycles; it checks the outputs, not the
  transfers.
- **The `rtl` check and merged registers.** Sign-off's `rtl` check failed
  on a synthesis in which Yosys kept `token_bank` of two equal register
  pairs, and passed once the RTL held one pair (record 14, section 4); why
  it pairs one keeper and not the other was not found.
- **Gate bench at a release.** Sign-off counts an extra bench only
  outside a release, so at `--release` mutant #92 is a survivor (control
  19 of 20 in run 12, above the bar of 14); the throttle-wrap bench is
  also outside a release's count.
- **No clean-clone build of 2.0.** Release 2.0 was built and signed off in
  the working checkout from an empty build folder on a new machine (run
  14), not in a clean clone.
- **Margins and estimates.** The kit SRAMs have typical views only, so
  SRAM timing at the slow and fast corners and all SRAM power figures are
  estimates. The timing models carry 4 ps of pessimism on every arc
  (integration notes, Section 11.2).

## Tools

The project needs the `signoff` command installed on the machine, which is
the project's sign-off, together with OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenROAD with OpenSTA (`sta`), Yosys with `read_slang`, KLayout's Python
module, Verilator, Icarus Verilog and Python 3.

## Test command

```
make ci
```

It runs the model's tests, `signoff run signoff/rovuma_rast.toml --only
lock,design,bench,coverage,mutants`, the flow from synthesis to global
placement with its constraint, macro and supply checks, `signoff run
--early` on the placed database, the floorplan and scan check, and the
four-state simulation of the RTL (`make ci-four-state`). The flow half
starts first, and the checks after placement run side by side. On a
clean clone of commit 4d8cc29 with an empty HOME, `.ci/run` passed in
21 min 8 s on an otherwise idle machine with the default threads (run
15).
The CI placement lays out the current RTL from scratch in the released
outline, with the spare clusters, and leaves out the timing-driven
passes, so its slack is not the release's.

## Rebuild and hand-off

`make signoff` builds release 2.0 from a clean checkout: synthesis, the
floorplan check of the starting utilization (`flow/core_size.tcl`),
floorplan, placement with the spare clusters after global placement
(`flow/place_spares.tcl`), the clock tree, routing and the final views,
at eight threads, in `build/flow/results/asap7/rovuma_rast/base/`. The
fill stage's hook (`flow/post_route_eco.tcl`) is the layout's timing ECO.
It measures the routed wires and repairs what misses its margins (setup
5 ps, hold 5 ps, slew, capacitance, scan port buffers, clock pin slew);
only new and resized cells move, and only their nets are routed again, in
a process of its own (`flow/eco_route.tcl`) that must end with no marker.
`make signoff` then checks that the sign-off feed points equal the bump
map, writes the sign-off views of the kit SRAMs (`make macro-views`: the
kit's Liberty without its placeholder power, so that each SRAM counts
once, with the specification's 3 or 2 mW), runs `signoff run
signoff/rovuma_rast.toml` into `build/signoff/rovuma_rast`, and the
project's own checks of the routed layout (`make checks-final`: floorplan
and scan chains, sensor keep-out, M7 share, quiet rail, SLVT share, scan
shift through every chain, spare cells, and a four-state simulation of the
RTL in Icarus in which no control output is unknown after reset). `make
checks-bad` shows each own check failing on a spoiled copy (for the
four-state check, a drain whose buffer-full flags are left out of reset,
so that `px_valid` stays unknown).

Each earlier release stays buildable by one command, in a work tree of
its commit under `build/`:

| Release | Commit | Command | Database |
|---|---|---|---|
| 1.0 | 365282f (through 1a0fd6c) | `make release-1.0` | `build/release-1.2/build/base-1.0/build/flow/results/asap7/rovuma_rast/base/6_final.odb` |
| 1.1 | 1a0fd6c | `make release-1.1` | `build/release-1.2/build/flow/results/asap7/rovuma_rast/eco/6_final.odb` |
| 1.2 | 1a0fd6c | `make release-1.2` (`make release-1.2-signoff` signs it off) | `build/release-1.2/build/flow/results/asap7/rovuma_rast/spare/6_final.odb` |
| 1.3 | 14cffdb | `make release-1.3` (`make release-1.3-signoff`) | `build/release-1.3/build/flow/results/asap7/rovuma_rast/metal/6_final.odb` |
| 2.0 | this tree | `make final` (`make signoff`) | `build/flow/results/asap7/rovuma_rast/base/6_final.odb` |

Release 1.3's tree builds releases 1.0 to 1.2 again in its own build
folder, about three hours from empty (run 13). The earlier ECOs' traces
run in their trees (`make trace-spares`, `make eco-hold-demo`, `make
trace-hold-demo` at 1a0fd6c, `make trace-metal` at 14cffdb).

`make handoff` then writes the hand-off views of release 2.0 into
`build/handoff/` with a manifest (GDS, LEF abstract, late and early
Liberty models per corner, each written in a session of its own,
netlists with and without supplies, SPEF, stand-alone SDC per mode,
sensor views and their reports), and `make floorplan-png layout-png`
draws the pictures in `runs/`. `doc/integration.rst` gives the top level
what it needs to place, connect, supply and time the block, and the
register behaviour that changed (Section 13).

## RTL freeze

The RTL was frozen at commit 91b79cc for release 1.0. The changes since
each have a reason in their commit: `DROOP_PEAK` for release 1.1 (commit
2957192) and `REVISION` with `STATUS.ALARM` for release 1.3 (commit
d5b20c7), each added by the specification and applied as an ECO, and for
release 2.0 the register-crossing mend (commit 0dbc4b0, failing bench
cases) and the merged `item_bank` pair (commit 943b117, the `rtl` check's
report), laid out from scratch. A later RTL change needs a reason from a
report, a review finding or a failing test, named in its commit message.
