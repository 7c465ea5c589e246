# Rovuma-RAST

Rovuma-RAST is the Gaussian-splatting tile rasterizer slice of a headset
graphics SoC. It takes depth-sorted, projected Gaussians from the sort engine
at one per cycle, bins them into the 8x8 sub-tiles of a 16x16 tile, tests
each against leader pixels of the 4x4 mini-tiles in FP8, blends the
contributing ones into per-pixel color and transmittance in FP16, and sends
finished tiles as 128-bit RGBA8 beats. It is one flat ASAP7 block with 18
kit SRAMs and a black-box droop sensor, built for 1,066 MHz at the slow
corner (SS, 0.63 V, 100 C).

![Floorplan of run 11: SRAMs by unit, sensor keep-out, cell density by unit, pins by interface](runs/floorplan.png)

## Release 1.1

Release 1.1 is release 1.0's routed database with one functional ECO: the
`DROOP_PEAK` register at 0x020, which keeps the highest droop code seen
while the sensor is enabled, since the core reset or the last write
(Interface, Section 4). It was made as a patch of the layout, not a new
placement, in run 11 (record `runs/11_droop_peak_eco.rst`). It is **signed
off**: on run 11's build, `signoff run signoff/rovuma_rast.toml` and
`signoff run signoff/rovuma_rast.toml --release` both gave

```
SIGNOFF PASS rovuma_rast: 31 passed; not applicable: antenna, rebuilt, levels
```

with the `[frozen]` check against release 1.0's database, equivalence with
the new RTL's netlist, setup and hold in both modes at SS, TT and FF, and
the planted-fault check. The project's own checks (`make checks-final`)
all pass on the same database, `signoff lock` passes, and
`signoff/pending` is empty.

### What changed since 1.0

- RTL: `DROOP_PEAK` in `rast_regs`, the address decode in `rast_apb` on
  `apb_paddr[5:2]` (word 8 crosses the unchanged register crossing as
  index 0), and one connection in `rovuma_rast`. It is the one RTL change
  since the freeze at 91b79cc, for the new register of the specification
  (design review, section 4).
- Testbench: a `droop_peak` run with a cycle-true reference that hits and
  counts the write that falls in the same cycle as a higher code, reset
  runs that access the register first after each reset, and the planted
  fault `tb/faults/droop_peak_write_wins.patch`.
- Flow: `make base` rebuilds release 1.0 from its own commit, and
  `make eco` patches it (`flow/eco/`). Extraction in the ECO's session
  dropped the router's patch shapes, which caused the ECO routes' marker
  storms of runs 08 to 10; it now runs in a process of its own.
- Hand-off: a late and an early timing model per corner, with the
  sign-off derates, held within 2 ps above and 10 ps below flat timing at
  every port.

### The ECO

| Figure | Run 11 |
|---|---|
| Registers whose next state changed | 37 (31 existing, proved by SAT against the old cones, and 6 new) |
| Cells added / removed / moved / resized | 229 / 101 / 0 / 0 (signoff `frozen`) |
| Nets routed again | 549 |
| Detailed route | 525, 136, 134, 2, 0 markers on passes 0 to 4, 28.3 GB |
| Setup, func, SS | +11.1 ps before, +10.8 ps after |
| Hold, func, FF | +11.8 ps before, +7.3 ps after |
| Scan chains | 1,272 and 1,273 flops, at most ceil(10,178 / 8) = 1,273 |

## Targets and results

The table gives the specification's targets and the figures of release
1.1, run 11. Sign-off figures come from `signoff run
signoff/rovuma_rast.toml` on run 11's build.

| Target | Specification | Run 11 | Source |
|---|---|---|---|
| Clock, setup | 938 ps at SS, 5% OCV, 28 ps uncertainty | WNS +10.8 ps at SS, +160.3 ps at TT, +233.5 ps at FF (func); shift +256.1 ps at SS; TNS 0 | signoff slack |
| Hold, func and shift | not negative at every corner | +23.9 ps at SS, +15.3 ps at TT, +7.3 ps at FF | signoff slack |
| Blend rate | at least 90% of `LANES` blends per cycle | 98% | signoff bench |
| Alarm to closed lane gates | at most 4 cycles | 2 cycles | signoff bench |
| Outline | 1.3 : 1, 52% starting utilization, die at most 31,800 um2 | release 1.0's: die 202.9 x 156.6 um (31,779 um2), 52.1% at placement | signoff goals, floorplan check |
| SLVT share | at most 28% of cells | 9.2% (8,492 of 92,411 cells) | SLVT share check |
| Size | 100,000 cells at most | 82,350 at synthesis, 92,411 routed | signoff size |
| Mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 19 of 20 | signoff mutants |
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

Closed in 1.1:

- **ECO route** (review finding C-4). The functional ECO routed to 0
  markers with only the nets whose pins changed rerouted, and the fill
  stage's hold repair on release 1.0, with the 10 ps margin that gave one
  buffer in run 10, routed that buffer to 0 markers (record 11, section
  6).
- **Timing model.** Late and early models per corner meet the bound at
  every port; the 47 ps guard band is gone from the integration notes.
- **Rebuild.** Release 1.0 was rebuilt from commit 365282f in run 11 and
  signed off with the same figures as run 10 (record 11, section 1).

Open:

- **DRC coverage.** Sign-off's DRC judges 68 of the die's 336 windows; on
  release 1.1 only the default sample was run.
- **New synthesis and the outline.** The 1.1 RTL synthesizes to 82,350
  cells, against 79,898 for 1.0, because the whole block is mapped again.
  The release keeps 1.0's outline through the ECO, but CI's fresh layout
  of the 1.1 RTL sizes its core from the new netlist and comes out at
  205.4 x 157.7 um, over the die-area goal of 31,800 um2. A new layout from
  scratch would need the core sized to the goal.
- **Bench and the new logic.** No drawn mutant falls in the new logic;
  seven hand-made faults were each caught, and one is the planted fault.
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
On a clean clone with an empty HOME, beside a detailed-routing run, it took
8 min 51 s (commit 1531a5c, run 11). The CI placement lays out the current
RTL from scratch and leaves out the timing-driven passes, so its slack and
outline are not the release's.

## Rebuild and hand-off

`make signoff` builds release 1.1 from a clean checkout. It runs `make
base`, which checks out release 1.0's commit 365282f in a work tree under
`build/base-1.0` and builds it there at eight threads (synthesis to GDS
took 70 minutes in run 11), synthesizes the current RTL (`make
eco-synth`), and applies the ECO (`make eco`: `flow/eco/patch.py`, then
`flow/eco/functional.tcl` and the final views, about 35 minutes). The ECO
is redone only when the content of its inputs changes (`eco_inputs.sha256`
in its results folder). `make signoff` then checks that the sign-off feed
points equal the bump map, writes the sign-off views of the kit SRAMs
(`make macro-views`: the kit's Liberty without its placeholder power, so
that each SRAM counts once, with the specification's 3 or 2 mW), runs
`signoff run signoff/rovuma_rast.toml` into `build/signoff/rovuma_rast`,
and the project's own checks of the routed layout (`make checks-final`:
floorplan and scan chains, sensor keep-out, M7 share, quiet rail, SLVT
share, scan shift through every chain). `make checks-bad` shows each own
check failing on a spoiled copy.

Release 1.0 stays buildable: `make base-signoff` runs its own `make
signoff` in the work tree, which is how run 11 rebuilt and signed it off.
A layout of the current RTL from scratch is `make route FLOW_VARIANT=base`.

The fill stage's hook (`flow/post_route_eco.tcl`) is the timing ECO of a
fresh layout. It measures the routed wires, and repairs what misses its
margins (setup 5 ps, hold 5 ps, slew, capacitance, scan port buffers,
clock pin slew). Only new and resized cells move, only their nets are
routed again, and the route runs in a process of its own
(`flow/eco_route.tcl`), which must end with no marker. `make
eco-hold-demo` runs it on release 1.0's routed database with the 10 ps
hold margin that gave one hold buffer (record 11, section 6).

`make handoff` then writes the hand-off views of release 1.1 into
`build/handoff/` with a manifest (GDS, LEF abstract, late and early
Liberty models per corner, netlists with and without supplies, SPEF,
stand-alone SDC per mode, sensor views and their reports), and `make
floorplan-png layout-png` draws the pictures in `runs/`.
`doc/integration.rst` gives the top level what it needs to place, connect,
supply and time the block.

## RTL freeze

The RTL was frozen at commit 91b79cc for release 1.0. The one change
since is `DROOP_PEAK` for release 1.1 (commit 2957192), made because the
specification added the register; it is applied to the layout only as the
ECO. A later RTL change needs a reason from a report, a review finding or
a failing test, named in its commit message.
