# Rovuma-RAST

Rovuma-RAST is the Gaussian-splatting tile rasterizer slice of a headset
graphics SoC. It takes depth-sorted, projected Gaussians from the sort engine
at one per cycle, bins them into the 8x8 sub-tiles of a 16x16 tile, tests
each against leader pixels of the 4x4 mini-tiles in FP8, blends the
contributing ones into per-pixel color and transmittance in FP16, and sends
finished tiles as 128-bit RGBA8 beats. It is one flat ASAP7 block with 18
kit SRAMs and a black-box droop sensor, built for 1,066 MHz at the slow
corner (SS, 0.63 V, 100 C).

![Routed layout, M4 to M9](runs/layout.png)

The design is **not signed off**. Run 08 built it with `make signoff` from a
clean clone: synthesis, floorplan, scan, clock trees, routing to 0
violations, GDS, and the full `signoff run` in both modes (func and shift)
at the slow, typical and fast corners. The verdict was SIGNOFF FAIL with
23 checks passed (among them equivalence, RTL match, gate-level
simulation, crossings, DRC, LVS and routing); setup is met in both modes
at every corner and functional hold is met. The misses are IR drop on VDD and VSS,
slew at scan-enable pins, shift-mode hold at the scan inputs, clock slew at
two register clock pins, unbuffered scan ports, and the VDDA stack's
off-track M7 shapes. Each stands in `signoff/pending` or in the runs table
with its figure and cause (record `runs/08_clean_build_signoff.rst`).

## Targets and results

The table compares the specification's targets with the latest measured
figures. Sign-off figures come from `signoff run`; layout figures come from
the numbered runs in `runs/runs.rst`. Run 08 is the clean rebuild at the
RTL of commit 91b79cc.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock, setup | 938 ps at SS, 5% OCV, 28 ps uncertainty | WNS +15.7 ps at SS, +168 ps at TT, +230 ps at FF (func); TNS 0 | signoff slack, run 08 |
| Hold, func | not negative at every corner | +34.0 ps at SS, +24.0 ps at TT, +13.5 ps at FF | signoff slack, run 08 |
| Hold, shift | not negative at every corner | -80.5 ps at SS, -61.4 at TT, -47.8 at FF, 8 endpoints from `scan_in` (open) | signoff slack, run 08 |
| Blend rate | at least 90% of `LANES` blends per cycle | 98% (`FIGURE blend_rate_pct`) | signoff bench, run 08 |
| Alarm to closed lane gates | at most 4 cycles | 2 cycles (`FIGURE alarm_latency_cycles`) | signoff bench, run 08 |
| Outline | 1.3 : 1, 52% starting utilization | die 202.9 x 156.6 um (31,779 um2), core 200.1 x 154.4 um, 52.1% at placement | floorplan check, run 08 |
| SLVT share | at most 28% of cells | 9.1% (8,321 of 90,996 cells) | SLVT share check, run 08 |
| Size | about 50,000 cells, 100,000 at most | 79,898 at synthesis, 90,996 routed | runs 05 and 08 |
| Mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 19 of 20 | signoff mutants, run 08 |
| Coverage | 90% of lines and branches | passed | signoff coverage, run 08 |
| Gate-level simulation | every run, random and all-ones starts | 24 of 24 items pass on the synthesized and final netlists | signoff gatesim, run 08 |
| Leader-pixel test | no missed contributor | 0 missed of 219,616 leader pixels | `python3 -m model.sweep_leader` |
| Static IR drop | at most 2% on VDD, VSS, VDDA | VDD 13.4% (93.9 mV), VSS not computed (feed points off the grid), VDDA 0.3% (2.1 mV) (open) | signoff ir, run 08 |
| Electrical | Liberty's slew and capacitance limits, buffered ports | 637 scan-enable pins over 320 ps at FF, 18 unbuffered scan ports (open) | signoff electrical, run 08 |
| Clock slew | 60 ps at TT | 66.3 ps at two register clock pins (open) | signoff clocks, run 08 |
| Sensor keep-out | no cell within 2 um, no block routing below M5 over it | 0 cells, 0 nets | keep-out check, run 08 |
| M7 share | one track in three free | no shape on a reserved track, 9.8% of block tracks used; 188 VDDA shapes off-track (open) | M7 share check, run 08 |
| Quiet rail | VDDA apart from VDD and VSS, own bump | 0 shapes touching, 1 VDDA pin on M9 | quiet-rail check, run 08 |
| DRC, LVS, routing | no marker | pass (DRC on 68 of 336 windows) | signoff drc, lvs, routing, run 08 |
| Scan shift | every chain shifts | nine chains flushed through the final netlist, 0 wrong bits | scan shift check, run 08 |
| Scan chains | nine, at most 1,200 flops each | nine, eight of 1,271 to 1,272 flops (open) | floorplan check, `signoff/pending` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the slice, one module per file |
| `tb/` | self-checking testbench, macro and sensor simulation models |
| `model/` | Python reference model, case generator and leader-pixel sweep |
| `tests/` | generated cases (`tests/cases/`) and the model's own tests |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | OpenROAD-flow-scripts settings and the floorplan, grid, scan and clock hooks |
| `checks/` | the project's own checks of targets that `signoff` does not measure |
| `views/` | droop sensor LEF and Liberty |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | runs table, run records, layout picture |

## Tools

The project needs the `signoff` command installed on the machine, which is
the project's sign-off, together with OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog and Python 3.

## Test command

```
make ci
```

It runs the model's tests, `signoff run signoff/rovuma_rast.toml --only
lock,design,bench,coverage,mutants`, the flow from synthesis to global
placement with its constraint, macro and supply checks, `signoff run
--early` on the placed database, and the floorplan and scan check, in
about 25 minutes on this machine (the layout part took 21.6 minutes
alone, mostly synthesis). The CI placement leaves out the timing-driven
passes, so its slack is not the design's; the full flow is `make route`,
`make final` and `make signoff`.

`make signoff` builds every result from a clean checkout (synthesis to GDS,
about three hours at eight threads, half of it in detailed routing), checks
that the sign-off feed points equal the flow's bump map, runs `signoff run
signoff/rovuma_rast.toml` into `build/signoff/rovuma_rast`, and then the
project's own checks of the routed layout (`make checks-final`: sensor
keep-out, M7 share, quiet rail, SLVT share, scan shift through every
chain). `make checks-bad` shows each own check failing on a spoiled copy.
The fill stage's hook (`flow/post_route_eco.tcl`) extracts the routed
wires and reports what misses; its repair is off (`ECO_REPAIR = 0`),
since its routing step left 1.46 million markers in run 08.

## RTL freeze

The RTL is frozen at commit 91b79cc: every file under `rtl/` is as that
commit left it. The first full pass through clock tree, routing and
sign-off (run 08) called for no RTL change: its misses lie in the layout
and the flow, and the structure and crossings checks passed once the
unread opacity bits, the inserted scan and the crossings were listed in
the sign-off configuration. A later RTL change needs a
reason from a report, a review finding or a failing test, named in its
commit message.
