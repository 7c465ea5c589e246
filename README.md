# Rovuma-RAST

Rovuma-RAST is the Gaussian-splatting tile rasterizer slice of a headset
graphics SoC. It takes depth-sorted, projected Gaussians from the sort engine
at one per cycle, bins them into the 8x8 sub-tiles of a 16x16 tile, tests
each against leader pixels of the 4x4 mini-tiles in FP8, blends the
contributing ones into per-pixel color and transmittance in FP16, and sends
finished tiles as 128-bit RGBA8 beats. It is one flat ASAP7 block with 18
kit SRAMs and a black-box droop sensor, built for 1,066 MHz at the slow
corner (SS, 0.63 V, 100 C).

![Floorplan of run 13: SRAMs by unit, sensor keep-out, cell density by unit, pins by interface](runs/floorplan.png)

## Release 1.3

Release 1.3 adds the `REVISION` register at 0x024 and a sticky
`STATUS.ALARM` bit (Interface, Section 4), made in the metal layers alone
on release 1.2's spare cells. Every cell of release 1.2 keeps its master
and place, fill and taps included, and only the nets whose pins changed
were routed again, with every other wire held. Release 1.3 is **not
signed off**: `make signoff` in a clean clone (release build, run 13)
gave

```
SIGNOFF FAIL rovuma_rast: 28 passed; failed: routing, drc; not applicable: lock, antenna, rebuilt, levels
```

Every check but two passed, `equiv` against the new synthesis, `frozen`
against release 1.2's database (ports, pins, pin order, outline, base
layers and clock tree kept; M7 to M9 and V6 to V9 unchanged) and `faults`
among them. `routing` and `drc` fail on corner-to-corner spacing markers
(M2.S.6, M3.S.6, 20 nm) between the ECO's new wires and held wires in the
north-east corner: the detailed router, which routes the changed nets
with every other net held as special shapes, does not hold the corner
rule against those shapes (design review R-12). Both are listed in
`signoff/pending`. Release 1.2 stays the signed-off release; its rebuild
from an empty build folder equals run 12 (record 13, section 1).

### What changed since 1.2

- RTL, specification, interface, model and bench (commit d5b20c7):
  `REVISION` reads 0x0000_0103 in the APB domain, accesses from 0x028 up
  and writes to `REVISION` end with `apb_pslverr`, and `STATUS.ALARM` is
  set at the edge after the alarm register is high and cleared by a
  write of 1, a new alarm winning over the clear. The specification says
  how a later metal-only release changes `REVISION`'s bits (Section 8.3).
  The bench has runs `revision`, `alarm_status` and `throttle_wrap` and
  three planted faults, all caught.
- Metal ECO (`flow/metal/`, `make metal`): `flow/eco/patch.py` proves by
  SAT which register cones differ from release 1.2's netlist;
  `apply.py` corrects each changed data pin with its old data ORed with
  (or ANDed with the inverse of) the two cones' difference, maps the
  logic onto the spare masters with ABC and proves the mapping by SAT,
  takes the nearest free spares, and puts the new flop on the nearest
  ungated `clk` leaf and on one of the shortest `clk` chains;
  `route_held.tcl` routes only the changed nets in a scratch session from
  the DEF in which every other net is special, splices their wires back,
  and proves every other wire unchanged (`wire_diff.py`).
- Releases 1.0 to 1.2 are built from release 1.2's commit in a work tree
  (`make release-1.2`), since the current RTL is release 1.3's.
- Spare check: used spares are checked as logic from the ECO's committed
  list (`flow/metal/used_spares.txt`), the rest as before, and the reach
  from the unused spares is printed as figures (Specification, Section
  9.6). `make checks-bad` gains a used spare put back on its tie net and
  an unused spare with a loaded output.

### The metal ECO

| Figure | Run 13 |
|---|---|
| Changed logic | data pins of `u_apb.apb_prdata[0]`, `[1]`, `[8]` and `u_cdc.apb_rdata[2]` (old OR difference), `u_apb.apb_pslverr` (old AND NOT difference), and the new register `u_regs.alarm_flag` |
| Mapped patch | 51 gates: NOR2 17, INV 15, NAND2 10, OAI21 8, AOI21 1, proven equal to the new cones |
| Spares used | 52 in 8 clusters: INV 13, NAND2 10, NOR2 7, AOI21 6, OAI21 6, AOI22 5, OAI22 4, SDFHx1 1; 16 build a smaller gate with inputs joined (a NOR2 from an AOI21 or AOI22, for example) |
| ALARM flop | `spare_112_flop0`, clock pin on `clknet_leaf_328_clk_regs`, chain 2 between `g_lane[0].u_lane.u_q1.stage_high[2]` and `u_regs.droop_peak[2]` (no added chain wire) |
| Cells added / removed / moved / resized | 0 / 0 / 0 / 0 (signoff `frozen`) |
| Nets routed again | 104: 52 new patch nets and 52 whose pins changed; every other wire and via byte for byte release 1.2's |
| Detailed route | 229, 30, 31, 4, 4, 0 markers on passes 0 to 5, scratch session 18 min at a peak of 7.1 GB (release build) |
| Masks changed | M1 to M6 and V1 to V5; M7 to M9 and V6 to V9 unchanged |
| Spares left | 1,656 of 1,708; 114 of 122 clusters complete and unused |
| Slack, sign-off, ps | func setup SS +10.8, TT +160.1, FF +233.6; hold SS +24.1, TT +15.5, FF +7.4; shift setup SS +255.9 (release 1.2: +10.8, +159.0, +233.8; +24.0, +15.4, +7.3; +256.2) |
| ALARM flop clock leaf | `clknet_leaf_328_clk_regs`, skew 0.32 to 1.87 ps at the slow corner, the flop its latest sink at 306.9 ps |
| DRC | 18 windows hold changed shapes; 13 judged by the default seed and seeds 2 to 5, 6 of them with M2.S.6 or M3.S.6 markers; windows 271, 285, 287, 333 and 334 judged by none (unchecked) |

## Release 1.2 (run 12)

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

### What changed from 1.1 to 1.2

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

### The spare ECO of release 1.2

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
1.3, run 13. Sign-off figures come from `signoff run
signoff/rovuma_rast.toml` in the release build of run 13, own checks from
its `make checks-final`, and the timing model from its `make handoff`.

| Target | Specification | Run 13 | Source |
|---|---|---|---|
| Clock, setup | 938 ps at SS, 5% OCV, 28 ps uncertainty | WNS +10.8 ps at SS, +160.1 ps at TT, +233.6 ps at FF (func); shift +255.9 ps at SS; TNS 0 | signoff slack |
| Hold, func and shift | not negative at every corner | +24.1 ps at SS, +15.5 ps at TT, +7.4 ps at FF | signoff slack |
| Blend rate | at least 90% of `LANES` blends per cycle | 98% | signoff bench |
| Alarm to closed lane gates | at most 4 cycles | 2 cycles | signoff bench |
| Outline | release 1.0's die and core, die at most 31,800 um2, starting utilization at most 0.54 | die 202.9 x 156.6 um (31,779 um2), release 1.2's | signoff goals, frozen |
| Spare cells | 1% to 2% of cells; after a metal ECO, spares left and reach reported | 1,656 of 1,708 spare gates and flops unused, 114 of 122 clusters complete; farthest point from one 50.10 um | spare check |
| SLVT share | at most 28% of cells | 9.0% (8,492 of 94,241 cells) | SLVT share check |
| Size | 100,000 cells at most | 80,932 at synthesis, 94,241 placed | signoff size |
| Mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 20 of 20 | signoff mutants |
| Coverage | 90% of lines and branches | 99.1% of lines, 97.1% of branches | signoff coverage |
| Gate-level simulation | every run, random and all-ones starts | 24 of 24 items pass | signoff gatesim |
| Static IR drop | at most 2% on VDD, VSS, VDDA | VSS 1.487% (10.4 mV, at the sensor), at 79.86 mW | signoff ir |
| Electrical | Liberty's limits, buffered ports | met, every port buffered | signoff electrical |
| Clock slew | 60 ps at TT | 22.0 ps | signoff clocks |
| Sensor keep-out | no cell within 2 um, no block routing below M5 over it | 0 cells, 0 nets | keep-out check |
| M7 share | one track in three free, block shapes 0.032 um | no shape on a reserved track, all 0.032 um; 14.8% of block tracks | M7 share check |
| Quiet rail | VDDA apart from VDD and VSS, own bump | 0 shapes touching, 1 VDDA pin on M9 | quiet-rail check |
| DRC, LVS, routing | no marker | **not met**: 27 corner-spacing markers (routing), 7 M3.S.6 markers in the default DRC windows; LVS passes | signoff drc, lvs, routing |
| Scan | nine chains, clk chains within one flop | clk chains of 1,272 and 1,273 (the ALARM flop on chain 2), pclk chain of 97, 0 wrong bits through every chain | floorplan check, scan shift check |
| Timing model | within +2 / -10 ps of flat at every port | -0.8 to -6.1 ps at SS, TT and FF (48 of 48 rows pass) | `make handoff`, model check |

## What is closed and what is open

Closed in 1.3 (design review, sections 4 and 6):

- **Register change** (CH-2, CH-3). `REVISION` and `STATUS.ALARM` are in
  the RTL, the model and the bench, and the planted faults are caught;
  the layout's netlist equals the new synthesis (signoff `equiv`).
- **Metal-only patch** (R-9). No cell was added, removed, moved or
  resized, and the base layers and M7 to M9 are release 1.2's (signoff
  `frozen`).
- **Untouched wires held** (R-9). Only the 104 nets whose pins changed
  were routed again, and every other wire and via, clock nets and tie
  nets included, is byte for byte release 1.2's (`flow/metal/wire_diff.py`,
  `make trace-metal`: 0 untouched nets routed again).
- **Spare check after a metal ECO** (R-10). Used spares are checked as
  logic from the committed list, and the rest as before.
- **Release 1.2 from an empty build folder** (R-11). Its databases equal
  run 12's byte for byte (record 13, section 1).
- **Excerpts from the code they describe** (R-8). Run 13's own-check
  excerpt comes from the release build's `make checks-final`.

Open:

- **Corner spacing of the new wires (release 1.3 not signed off).** In the
  scratch session the held nets are special, and the detailed router does
  not hold new wires to the corner-to-corner rules (M2.S.6, M3.S.6, 20 nm,
  LEF58_CORNERSPACING) against special shapes; a spacing rule of twice
  the minimum on the routed nets did not change that. Sign-off's
  `routing` check finds 27 corner-spacing markers, each between a new or
  changed net and a neighbour, and its DRC finds M2.S.6 and M3.S.6 markers
  in 6 of the 12 ECO windows that seeds 2 to 5 judged. Routing the
  changed nets with the held nets as ordinary wires without guides, so
  that the router sees every rule, was tried once: the router then built
  its data for the whole die, grew to 28 GB beside a sign-off run and was
  killed by the kernel, so its result is not known.
  Next: route in a session cut to the ECO's region with the held nets as
  ordinary wires, or repair the markers with the neighbours listed and
  routed again.
- **DRC windows left unchecked.** Of the 18 windows that hold the ECO's
  changed shapes, 5 (271, 285, 287, 333 and 334) were judged by no seed (record 13,
  section 9).
- **Gate bench at a release.** Sign-off counts an extra bench only
  outside a release, so at `--release` mutant #92 is a survivor (control
  19 of 20 in run 12, above the bar of 14); the throttle-wrap bench is
  also outside a release's count.
- **Reach after the ECO.** The patch took 8 clusters in the north-east
  corner, where the farthest point from a complete unused cluster is now
  50.10 um; the check reports it as a figure, since a metal-only
  release cannot add spares.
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
On a clean clone of commit 31ca4ef with an empty HOME it passed in 18 min
13 s (run 13) with no other job on the machine, close to the 20 minute
bound: the mutant runs take most of it, since the bench now has the
longer `alarm_status`, `revision` and `throttle_wrap` tests (run 12's CI
took 7 min 38 s). The CI placement lays out the current RTL from scratch
in the released outline, with the spare clusters, and leaves out the
timing-driven passes, so its slack is not the release's.

## Rebuild and hand-off

`make signoff` builds release 1.3 from a clean checkout. It checks out
release 1.2's commit 1a0fd6c in a work tree under `build/release-1.2` and
runs `make final` there at eight threads, which builds release 1.0 from
its own commit 365282f, applies release 1.1's functional ECO and adds
release 1.2's spare clusters (2 h 57 min from an empty build folder in run
13). It then synthesizes the current RTL (`make metal-synth`) and applies
the metal ECO (`make metal`: `metal-compare`, `metal-apply`, `metal-route`
and `metal-wires` in `flow/metal/metal.mk`, then the final views), which
is redone only when the content of its inputs changes
(`metal_inputs.sha256`), and checks that the ECO's list of used spares
equals the committed `flow/metal/used_spares.txt` (`make used-spares`
renews it). `make signoff` then checks that the sign-off feed points equal
the bump map, writes the sign-off views of the kit SRAMs (`make
macro-views`: the kit's Liberty without its placeholder power, so that
each SRAM counts once, with the specification's 3 or 2 mW), runs `signoff
run signoff/rovuma_rast.toml` into `build/signoff/rovuma_rast`, and the
project's own checks of the routed layout (`make checks-final`: floorplan
and scan chains, sensor keep-out, M7 share, quiet rail, SLVT share, scan
shift through every chain, spare cells with the used-spare list). `make
checks-bad` shows each own check failing on a spoiled copy, and `make
bad-metal-patch` and `make bad-metal-route` show the ECO's own proofs
failing on a spoiled mapping and on a moved held wire.

Each release stays buildable by one command:

| Release | Command | Database |
|---|---|---|
| 1.0 | `make release-1.0` | `build/release-1.2/build/base-1.0/build/flow/results/asap7/rovuma_rast/base/6_final.odb` |
| 1.1 | `make release-1.1` | `build/release-1.2/build/flow/results/asap7/rovuma_rast/eco/6_final.odb` |
| 1.2 | `make release-1.2` (`make release-1.2-signoff` signs it off in its work tree) | `build/release-1.2/build/flow/results/asap7/rovuma_rast/spare/6_final.odb` |
| 1.3 | `make metal` (`make signoff` signs it off) | `build/flow/results/asap7/rovuma_rast/metal/6_final.odb` |

`make trace-metal` traces the ECO's slack changes to paths and wires
(`flow/eco/trace_slack.tcl`), `make metal-clock-leaf` reports the clock
leaf that the new flop joined, and `make metal-drc-seeds
metal-drc-windows` runs sign-off's DRC with four more seeds and lists the
windows that hold the ECO's changed shapes. The earlier ECOs' traces and
the fill stage's hold demonstration run in release 1.2's tree (`make
trace-spares`, `make eco-hold-demo`, `make trace-hold-demo`). A layout of
the current RTL from scratch is `make route FLOW_VARIANT=fresh`; it keeps
the released outline and gets the spare clusters after global placement.

The fill stage's hook (`flow/post_route_eco.tcl`) is the timing ECO of a
fresh layout. It measures the routed wires, and repairs what misses its
margins (setup 5 ps, hold 5 ps, slew, capacitance, scan port buffers,
clock pin slew). Only new and resized cells move, only their nets are
routed again, and the route runs in a process of its own
(`flow/eco_route.tcl`), which must end with no marker.

`make handoff` then writes the hand-off views of release 1.3 into
`build/handoff/` with a manifest (GDS, LEF abstract, late and early
Liberty models per corner, each written in a session of its own,
netlists with and without supplies, SPEF, stand-alone SDC per mode,
sensor views and their reports), and `make floorplan-png layout-png`
draws the pictures in `runs/`. `doc/integration.rst` gives the top level
what it needs to place, connect, supply and time the block, the register
map change, the used spares, the changed masks and the spares left
(Section 13).

## RTL freeze

The RTL was frozen at commit 91b79cc for release 1.0. Two changes were
made since, each because the specification added registers, and each is
applied to the layout only as an ECO: `DROOP_PEAK` for release 1.1 (commit
2957192), and `REVISION` with `STATUS.ALARM` for release 1.3 (commit
d5b20c7), made in metal only. Release 1.2 changes no RTL. A later RTL
change needs a reason from a report, a review finding or a failing test,
named in its commit message.
