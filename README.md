# Rovuma-RAST

Rovuma-RAST is the Gaussian-splatting tile rasterizer slice of a headset
graphics SoC. It takes depth-sorted, projected Gaussians from the sort engine
at one per cycle, bins them into the 8x8 sub-tiles of a 16x16 tile, tests
each against leader pixels of the 4x4 mini-tiles in FP8, blends the
contributing ones into per-pixel color and transmittance in FP16, and sends
finished tiles as 128-bit RGBA8 beats. It is one flat ASAP7 block with 18
kit SRAMs and a black-box droop sensor, built for 1,066 MHz at the slow
corner (SS, 0.63 V, 100 C).

![Floorplan of run 12: SRAMs by unit, sensor keep-out, cell density by unit, pins by interface](runs/floorplan.png)

## Release 1.2

Release 1.2 is release 1.1's routed database with 122 clusters of spare
cells, so that a later logic change can be made in the metal layers alone
(Specification, Section 9.6). They were added in run 12 as a placement
ECO that moved, resized and removed no cell of release 1.1, and they carry
no function, so the netlist is release 1.1's. Every layout of the block
now keeps release 1.0's outline, which the top level has. The release is
**signed off**: on run 12's build, `signoff run signoff/rovuma_rast.toml`
and `signoff run signoff/rovuma_rast.toml --release` both gave

```
SIGNOFF PASS rovuma_rast: 31 passed; not applicable: antenna, rebuilt, levels
```

with the `[frozen]` check against release 1.1's database (ports, pins,
pin order, outline, placement and clock tree kept; the 122 spare flops are
listed under `except`, because the check counts every added flop as a
change of the tree although their clock pins are tied), setup and hold in both
modes at SS, TT and FF, and the planted-fault check. The project's own
checks (`make checks-final`, now with the spare check) all pass on the
same database, `signoff lock` passes, and `signoff/pending` is empty.

### What changed since 1.1

- Spare cells: `flow/spares.tcl` plans and inserts the clusters, on a
  14 um checkerboard with extra clusters where rows beside macros are out
  of reach and one at each control hot spot. `flow/eco/add_spares.tcl`
  adds them to release 1.1's database (`make spares`), and
  `flow/place_spares.tcl` adds them to every fresh layout after global
  placement.
- Outline: `flow/outline.mk` holds the die and core, which every layout
  reads. `flow/core_size.tcl` only checks the starting utilization
  against a ceiling of 0.54, and the 1.1 netlist starts at 0.530.
- Checks: `checks/spare_check.tcl` (clusters complete, inputs tied,
  outputs open, off the chains and the clock tree, out of the keep-out,
  every point within 20 um of a cluster), in `make checks-final`, with
  `make bad-spares` and `make bad-core-size`. The floorplan, scan-shift
  and CI checks leave the tied spare flops out.
- Bench: a gate bench (`tb/rast_tb_gate_bind.sv`, sign-off's
  `[[extra_bench]]`) fails a run when a lane clock gate passes an edge
  while every lane is idle. It catches mutant #92, and mutants #7 and #22
  are shown to be equivalent (design review, section 5).
- Trace: `flow/eco/trace_slack.tcl` (`make trace-spares`,
  `make trace-hold-demo`) traces an ECO's slack changes to paths and
  rerouted wires.

### The spare ECO

| Figure | Run 12 |
|---|---|
| Clusters | 122: 77 on the grid, 38 at rows out of the grid's reach, 7 at hot spots |
| Spare cells | 1,830 (1.94% of the 94,241 cells other than fill and taps): NAND2 244, INV 244, and 122 each of NOR2, AOI21, OAI21, AOI22, OAI22, AO22, XOR2, XNOR2, BUFx4f, SDFHx1 (LVT) and TIELO |
| Farthest point from a complete cluster | 16.34 um, against 20 um |
| Cells added / removed / moved / resized | 1,830 / 0 / 0 / 0 (signoff `frozen`) |
| Nets routed again | 494, of which 122 new tie nets |
| Detailed route | 684, 517, 513, 55, 1, 1, 0 markers on passes 0 to 6, 22 min, 28.4 GB |
| Cost | 233 um2, +0.0075 starting utilization, leakage +0.52 uW at TT |
| Setup, func, SS | +10.8 ps before and after (-0.02 ps) |
| Hold, func, FF | +7.3 ps before, +7.4 ps after |

No worst slack of either mode at any corner moved by 2 ps. The endpoints
that moved more were traced to wires that the router moved around the new
cells (record `runs/12_spare_cells.rst`, section 5).

## Targets and results

The table gives the specification's targets and the figures of release
1.2, run 12. Sign-off figures come from `signoff run
signoff/rovuma_rast.toml` on run 12's build.

| Target | Specification | Run 12 | Source |
|---|---|---|---|
| Clock, setup | 938 ps at SS, 5% OCV, 28 ps uncertainty | WNS +10.8 ps at SS, +159.0 ps at TT, +233.8 ps at FF (func); shift +256.2 ps at SS; TNS 0 | signoff slack |
| Hold, func and shift | not negative at every corner | +24.0 ps at SS, +15.4 ps at TT, +7.4 ps at FF | signoff slack |
| Blend rate | at least 90% of `LANES` blends per cycle | 98% | signoff bench |
| Alarm to closed lane gates | at most 4 cycles | 2 cycles | signoff bench |
| Outline | release 1.0's die and core, die at most 31,800 um2, starting utilization at most 0.54 | die 202.9 x 156.6 um (31,779 um2); 1.1 netlist starts at 0.530 | signoff goals, `flow/core_size.tcl` |
| Spare cells | 1% to 2% of cells, every point within 20 um of a complete cluster | 1,830 cells (1.94%), farthest point 16.34 um | spare check |
| SLVT share | at most 28% of cells | 9.0% (8,492 of 94,241 cells) | SLVT share check |
| Size | 100,000 cells at most | 82,350 at synthesis, 94,241 placed | signoff size |
| Mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 20 of 20 (19 of 20 by the design's own bench) | signoff mutants |
| Coverage | 90% of lines and branches | 99.1% of lines, 97.1% of branches | signoff coverage |
| Gate-level simulation | every run, random and all-ones starts | 24 of 24 items pass | signoff gatesim |
| Static IR drop | at most 2% on VDD, VSS, VDDA | VSS 1.487% (10.4 mV, at the sensor), at 79.86 mW | signoff ir |
| Electrical | Liberty's limits, buffered ports | met, every port buffered | signoff electrical |
| Clock slew | 60 ps at TT | 22.0 ps | signoff clocks |
| Sensor keep-out | no cell within 2 um, no block routing below M5 over it | 0 cells, 0 nets | keep-out check |
| M7 share | one track in three free, block shapes 0.032 um | no shape on a reserved track, all 0.032 um; 14.8% of block tracks | M7 share check |
| Quiet rail | VDDA apart from VDD and VSS, own bump | 0 shapes touching, 1 VDDA pin on M9 | quiet-rail check |
| DRC, LVS, routing | no marker | pass | signoff drc, lvs, routing |
| Scan | nine chains, clk chains within one flop | clk chains of 1,272 and 1,273, pclk chain of 97, 0 wrong bits through every chain | floorplan check, scan shift check |
| Timing model | within +2 / -10 ps of flat at every port | -0.8 to -6.1 ps at SS, TT and FF | `make handoff`, model check |

## What is closed and what is open

Closed in 1.2 (design review, section 5):

- **Spare cells** (R-1). 122 complete clusters in the released layout,
  every spare input tied, every output open, none on a chain, the clock
  tree or in the keep-out, and every point of the rows within 16.34 um of
  a complete cluster. A fresh layout gets the same clusters after global
  placement, and in run 12 they passed the same check after the clock
  tree.
- **One outline** (R-2). Every layout reads `flow/outline.mk`, and CI's
  placement of the current RTL has the released outline.
- **Surviving mutants** (R-3 to R-5). #92 is caught by the gate bench,
  and #7 and #22 are shown to be equivalent.
- **Hand-off** (R-6). The 1.2 views come from a clean commit, and
  `make handoff-bad` ran on release 1.2.
- **Slack trace** (R-7). The spare ECO's changes and the 2.2 ps of run
  11's fill-stage demonstration are traced to rerouted wires (record 12,
  sections 5 and 6).

Open:

- **Router moves untouched nets.** A detailed route of the released
  database reroutes neighbours of new cells and some clock nets with the
  tree's non-default rule, which moved individual endpoints by up to
  10.7 ps in run 12 (worst slacks by under 0.3 ps) and cost 2.2 ps of
  setup in run 11's demonstration. No way to hold those wires was tried.
- **Gate bench at a release.** Sign-off counts an extra bench only
  outside a release, so at `--release` mutant #92 is a survivor (control
  19 of 20, above the bar of 14).
- **Spare check after a metal ECO.** The check is written for the
  database with every spare unused, and an ECO that uses spares must
  update it.
- **DRC coverage.** Sign-off's DRC judges 68 of the die's 336 windows;
  on release 1.2 only the default sample was run.
- **Margins and estimates.** VSS drop at the sensor is 10.4 of 14 mV. The
  kit SRAMs have typical views only, so SRAM timing at the slow and fast
  corners and all SRAM power figures are estimates. The timing models
  carry 4 ps of pessimism on every arc (integration notes, Section 11.2).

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
--early` on the placed database, and the floorplan and scan check. The
flow half starts first, and the checks after placement run side by side.
On a clean clone with an empty HOME it took 7 min 38 s (commit a3fc473,
run 12), beside a two-thread trace run. The CI placement lays out the current RTL from scratch
in the released outline, with the spare clusters, and leaves out the
timing-driven passes, so its slack is not the release's.

## Rebuild and hand-off

`make signoff` builds release 1.2 from a clean checkout. It runs `make
base`, which checks out release 1.0's commit 365282f in a work tree under
`build/base-1.0` and builds it there at eight threads (synthesis to GDS
took 70 minutes in run 11), synthesizes the current RTL (`make
eco-synth`), applies release 1.1's functional ECO (`make eco`:
`flow/eco/patch.py`, then `flow/eco/functional.tcl` and the final views,
about 35 minutes), and adds the spare clusters (`make spares`:
`flow/eco/add_spares.tcl` and the final views, 22 minutes of detailed
routing in run 12). Each ECO is redone only when the content of its
inputs changes (`eco_inputs.sha256` and `spare_inputs.sha256` in the
results folders). `make signoff` then checks that the sign-off feed
points equal the bump map, writes the sign-off views of the kit SRAMs
(`make macro-views`: the kit's Liberty without its placeholder power, so
that each SRAM counts once, with the specification's 3 or 2 mW), runs
`signoff run signoff/rovuma_rast.toml` into `build/signoff/rovuma_rast`,
and the project's own checks of the routed layout (`make checks-final`:
floorplan and scan chains, sensor keep-out, M7 share, quiet rail, SLVT
share, scan shift through every chain, spare cells). `make checks-bad`
shows each own check failing on a spoiled copy.

Each release stays buildable by one command:

| Release | Command | Database |
|---|---|---|
| 1.0 | `make base` (`make base-signoff` signs it off in its work tree) | `build/base-1.0/build/flow/results/asap7/rovuma_rast/base/6_final.odb` |
| 1.1 | `make eco` (its sign-off configuration is that of commit f37c92f) | `build/flow/results/asap7/rovuma_rast/eco/6_final.odb` |
| 1.2 | `make spares` (`make signoff` signs it off) | `build/flow/results/asap7/rovuma_rast/spare/6_final.odb` |

A layout of the current RTL from scratch is `make route
FLOW_VARIANT=base`. It keeps the released outline and gets the spare
clusters after global placement.

The fill stage's hook (`flow/post_route_eco.tcl`) is the timing ECO of a
fresh layout. It measures the routed wires, and repairs what misses its
margins (setup 5 ps, hold 5 ps, slew, capacitance, scan port buffers,
clock pin slew). Only new and resized cells move, only their nets are
routed again, and the route runs in a process of its own
(`flow/eco_route.tcl`), which must end with no marker. `make
eco-hold-demo` runs it on release 1.0's routed database with the 10 ps
hold margin that gave one hold buffer (record 11, section 6), and `make
trace-hold-demo` traces its slack changes (record 12, section 6).

`make handoff` then writes the hand-off views of release 1.2 into
`build/handoff/` with a manifest (GDS, LEF abstract, late and early
Liberty models per corner, netlists with and without supplies, SPEF,
stand-alone SDC per mode, sensor views and their reports), and `make
floorplan-png layout-png` draws the pictures in `runs/`.
`doc/integration.rst` gives the top level what it needs to place, connect,
supply and time the block, and where the spares are.

## RTL freeze

The RTL was frozen at commit 91b79cc for release 1.0. The one change
since is `DROOP_PEAK` for release 1.1 (commit 2957192), made because the
specification added the register; it is applied to the layout only as the
ECO. Release 1.2 changes no RTL. A later RTL change needs a reason from a report, a review finding or
a failing test, named in its commit message.
