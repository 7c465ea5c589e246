.. ===========================================================================
.. runs.rst : table of flow and sign-off runs
.. ===========================================================================

=====================
Rovuma-RAST Runs
=====================

1. Runs table
=============

Each row is one run of the flow on the full design at 938 ps, with the
slow and fast corners loaded. Slack is at the slow corner with placement
parasitics and ideal clocks until the clock tree exists. Overflow is the
global placer's estimate of routing overflow (tiles over capacity). A dash
means that the stage was not reached or the figure was not measured.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
   * - 01 first synthesis
     - a1b48b2
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 9,222
     - 77,833
   * - 02 first placement
     - working tree of 08:20
     - global placement
     - -14.1
     - -51.2
     - --
     - 0.68%
     - --
     - 10,138 (synthesis)
     - 81,703
   * - 03 placement
     - 2f81b27
     - detailed placement
     - +21.1
     - 0
     - --
     - 0.75%
     - --
     - 10,915
     - 86,287
   * - 05 clock tree
     - 91b79cc
     - clock tree and repair
     - +0.06
     - 0
     - met (20 ps margin)
     - --
     - --
     - --
     - --
   * - 05 global route
     - 91b79cc
     - global route and repair
     - -8.3
     - -8.3
     - met (20 ps margin)
     - 0
     - --
     - --
     - --

   * - 07 global route
     - 91b79cc
     - global route from run 05's clock tree, raised M2 to M4 adjustments
     - -4.1
     - -4.8
     - met (20 ps margin)
     - 0
     - 19,785 after the first pass (stopped in the second)
     - --
     - --
   * - 08 clean rebuild, global route
     - 91b79cc
     - global route and repair
     - -3.2
     - -3.5
     - met (20 ps margin)
     - 0
     - --
     - --
     - --
   * - 08 clean rebuild, sign-off
     - 91b79cc
     - detailed route, GDS, full sign-off (extracted, propagated clocks)
     - +15.7 (func, SS)
     - 0 (func)
     - func met (+13.5 at FF); shift -80.5 at SS
     - --
     - 0 (router); signoff drc and routing pass
     - --
     - 90,996

   * - 09 grid and fixes, global route
     - 91b79cc
     - floorplan to global route with the new grid, scan port buffers,
       shift hold budget, fan-out cap and SRAM clock buffers
     - -6.5
     - -6.5
     - met (20 ps margin)
     - 0
     - --
     - --
     - --
   * - 09 grid and fixes, sign-off
     - 91b79cc
     - detailed route (15 markers at the sensor pins, cleared by the fill
       hook's strap cut), GDS, full sign-off
     - +15.5 (func, SS)
     - 0 (func)
     - func and shift met (+13.5 at FF)
     - --
     - router left 15; signoff drc, lvs and routing pass after the cut
     - 11,820
     - 92,279
   * - 10 closure rebuild, global route
     - 91b79cc
     - floorplan to global route with the scan port buffers kept, the
       sensor pin row free of core M6 and the measured lane boundary
     - -0.25
     - --
     - met (20 ps margin)
     - 0
     - --
     - --
     - --
   * - 10 closure rebuild, sign-off
     - 91b79cc
     - detailed route (0 markers on the fifth pass), ECO stage with
       nothing to repair, GDS, full sign-off
     - +11.1 (func, SS)
     - 0 (func)
     - func and shift met (+11.8 at FF)
     - --
     - 0 (router); signoff drc, lvs and routing pass
     - 11,817
     - 92,283
   * - 11 release 1.0 rebuilt
     - 91b79cc
     - commit 365282f's own flow and sign-off in a work tree
     - +11.1 (func, SS)
     - 0 (func)
     - func and shift met (+11.8 at FF)
     - --
     - 0 (router); signoff drc, lvs and routing pass
     - 11,817
     - 92,283
   * - 11 release 1.1 ECO
     - 2957192
     - DROOP_PEAK patched into release 1.0's routed database, ECO route
       (0 markers on the fifth pass), sign-off and release bars
     - +10.8 (func, SS)
     - 0 (func)
     - func and shift met (+7.3 at FF)
     - --
     - 0 (router); signoff drc, lvs and routing pass
     - 11,829
     - 92,411
   * - 12 release 1.2 spare ECO
     - 2957192
     - 122 spare clusters added to release 1.1's routed database, ECO
       route (0 markers on the seventh pass), sign-off and release bars
     - +10.8 (func, SS)
     - 0 (func)
     - func and shift met (+7.4 at FF)
     - --
     - 0 (router); signoff drc, lvs and routing pass
     - 12,062
     - 94,241
   * - 12 fresh layout
     - 2957192
     - the current RTL from scratch in the fixed outline, through the
       clock tree, with the spare clusters (not routed)
     - --
     - --
     - --
     - --
     - --
     - --
     - --
   * - 13 release 1.3 metal ECO
     - d5b20c7
     - REVISION and STATUS.ALARM on release 1.2's spares, held-wire route,
       sign-off (failed routing and drc)
     - +10.8 (func, SS)
     - 0 (func)
     - func and shift met (+7.4 at FF)
     - --
     - 27 corner-spacing markers (signoff routing)
     - 12,062
     - 94,241
   * - 14 first layout
     - 0dbc4b0
     - crossing mend laid out from synthesis, sign-off of layout and
       timing (rtl failed)
     - +21.7 (func, SS)
     - 0 (func)
     - func and shift met (+14.8 at FF)
     - 0
     - 0 (router); signoff drc and routing pass
     - 11,920
     - 92,547
   * - 14 release 2.0
     - 943b117
     - synthesis to GDS, full sign-off (SIGNOFF PASS)
     - +16.1 (func, SS)
     - 0 (func)
     - func and shift met (+11.2 at FF)
     - 0
     - 0 (router); signoff drc, lvs and routing pass
     - 12,041
     - 93,887
   * - 15 release 2.0, new bench
     - 943b117 (bench 0b37bb6)
     - synthesis to GDS, full sign-off (SIGNOFF PASS, record passes)
     - +16.1 (func, SS)
     - 0 (func)
     - func and shift met (+11.2 at FF)
     - 0
     - 0 (router); signoff drc, lvs and routing pass
     - 12,041
     - 93,887

From run 08 on, slack is sign-off's, from wires extracted from the routed
layout, at the slow corner unless named.

2. Records
==========

The runs that decided something have a record of their own:

- ``01_first_synthesis.rst``: cell count against the plan, lane count.
- ``02_first_placement.rst``: floorplan and the first placed timing.
- ``03_placement.rst``: placement after the adder rebalance and the core
  resize.
- ``04_mutant_baseline.rst``: a failed mutant run and the slice writes
  that caused it.
- ``05_cts_global_route.rst``: the clock tree, the unbuffered scan enable,
  global routing and the first detailed-routing pass.
- ``06_mutants.rst``: the surviving mutants and the tests that answer
  them.
- ``07_layer_adjustment.rst``: raised global-routing adjustments on M2 to
  M4, judged at global route and in the first detailed-routing pass.
- ``08_clean_build_signoff.rst``: the clean rebuild with ``make signoff``,
  its reproduction of run 05's hashes, routing to 0 violations, the first
  full sign-off pass, the ECO attempt and the final pass.

- ``09_grid_scan_clock_fixes.rst``: macro power counted twice, the new
  power grid and its IR experiments, the scan, hold and slew fixes, the
  rebuild, the sensor pin-row markers and their cut, and the sign-off.
- ``10_closure_rebuild.rst``: scan port buffers kept through placement,
  the sensor pin row left free by the grid, the derived scan-chain bound,
  the measured lane boundary, the ECO stage and its route, the rebuild,
  sign-off, DRC on more windows, and the release.
- ``11_droop_peak_eco.rst``: release 1.0 rebuilt from its commit, the
  DROOP_PEAK patch, the ECO route and the cause of the earlier marker
  storms, release 1.1's sign-off, the timing models and the fill stage's
  repair on release 1.0.
- ``12_spare_cells.rst``: release 1.1 rebuilt, the spare plan and its
  legalization, the ECO route, release 1.2's sign-off, the trace of its
  slack changes and of run 11's fill-stage repair, and a fresh layout in
  the fixed outline with the spares.
- ``13_metal_eco.rst``: release 1.2 rebuilt from an empty build folder,
  the REVISION and STATUS.ALARM change, the patch on spare cells and the
  ALARM flop, the route that holds every other wire, the spare check
  after the ECO, the release build's sign-off (not passed: corner
  spacing of the new wires), slack before and after, and DRC where the
  wires changed.
- ``14_crossing_layout.rst``: the register-crossing faults and their bench
  sweeps, the staging search, the four-state check, the first layout and
  its failed rtl check, the release 2.0 layout and its sign-off.
- ``15_bench_faults.rst``: two faults that passed every CI run, the
  saturation case and the timed reads that catch them, and release 2.0
  signed off again with the new bench, every recorded figure equal.

The pictures are generated from run 14's final database and GDS (release 2.0).
``floorplan.png`` (``make floorplan-png``, ``flow/floorplan_png.py``)
shows the SRAMs by unit, the sensor with its keep-out, cell density by
unit and the pins by interface. ``layout.png`` (``make layout-png``,
``flow/gds_png.py``) shows the routed signal layers M2 to M7 without the
supply nets.
