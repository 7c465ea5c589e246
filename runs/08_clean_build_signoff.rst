.. ===========================================================================
.. 08_clean_build_signoff.rst : clean rebuild, routing and full sign-off
.. ===========================================================================

==============================================
Run 08: Clean Rebuild, Routing and Sign-off
==============================================

This run is ``make signoff`` in a fresh clone of commit 4da2482 (the RTL
of commit 91b79cc, run 07's layer adjustments), with an empty build
folder, eight threads a stage. It was stopped twice after routing, each
time to take a fix of the fill stage's ECO hook; the clone was then
brought to the fixing commit with ``git pull`` and ``make signoff`` was
started again, which redid only the stages whose inputs had changed (the
fill stage and those after it). Synthesis to detailed routing ran at
commit 4da2482, whose flow inputs later commits left unchanged up to the
fill stage; the first sign-off pass ran at 3576e2a, the ECO attempts at
46b28fe and its successor, and the final pass (section 5) at 7a5873a,
with the ECO's repair off. The final pass's fill-stage database has the
first pass's hash (10f81fe2...), so both passes judged the same layout.

1. Reproduction
===============

ORFS prints a hash of each stage's database. Synthesis, floorplan and
placement gave the same hashes as run 05, which was built from the same
RTL in an earlier working tree:

.. code-block:: text

    1_synth                           32            852 d0b15ba70ce861921db9
    3_3_place_gp                    1238           1823 384e8fbd50ad91be87e5
    3_5_place_dp                     111           1240 4d15f03b8734f8926f70
    4_1_cts                          632           2105 e00616b7112be15985fe

The clock-tree database differed from run 05's (3026ecdb...). A second
clock-tree run from run 08's placement, in another clone, gave run 08's
hash again (e00616b7...), so the step repeats at a fixed thread count.
Run 05's clock tree started about a minute before the post-clock-tree
hook's commit 9547309, so its inputs most likely equal no commit; run 07,
which was continued from it, was therefore not carried on.

2. Clock tree, global and detailed routing
==========================================

=========================================  ====================
Figure                                     Run 08
=========================================  ====================
clock tree: hold buffers                   6,378
clock tree: setup after repair             +0.06 ps
global route: overflow                     0
global route: M2 / M4 / M5 usage           51.6% / 24.6% / 8.8%
global route: setup after repair           -3.2 ps, 2 endpoints
global route: hold buffers                 103
detailed route: passes to 0 violations     18 (0 to 17)
detailed route: violations after pass 0    21,325
detailed route: violations after pass 1    1,694
detailed route: elapsed, peak memory       91 min, 27.0 GB
signal wire length                         380,423 um
vias                                       815,551
=========================================  ====================

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 21325.
    [INFO DRT-0199]   Number of violations = 1694.
    [INFO DRT-0199]   Number of violations = 658.
    [INFO DRT-0199]   Number of violations = 19.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    Elapsed time: 1:31:15[h:]min:sec. ... Peak memory: 27629572KB.

3. First sign-off pass
======================

The fill stage's hook extracted the routed wires and found setup and hold
within their margins (``ECO start: setup WNS 15.68 ps, hold WNS 13.46
ps``), so the routed database went to the final stage unchanged, and the
full ``signoff run`` followed. It was stopped after 29 minutes, while only
the ``rtl`` check was still running, to start the ECO below. Its lines
(the log is kept as ``excerpts/08_first_signoff.txt``):

.. code-block:: text

    PASS  design, placement, size, structure, equiv, grid, bench, macros,
          coverage, crossings, parasitics, corners, lvs, gatesim (24 of
          24), exceptions, constrained, sdc, power, routing, drc, mutants
    FAIL  electrical   slew/func/SS: 423 pins over; worst
          u_box.staging[1][23]$_DFFE_PP_/SE 0.5501 ns (at most 0.32)
          port_buffers: 18 ports meet logic with no buffer or pad between
    FAIL  slack        hold/shift/SS: -0.080515 ns, scan_in[5] to
          g_lane[1].u_lane.q2_rr[0]$_DFF_P_/SI; 8 of 21708 endpoints miss
    FAIL  clocks       slew/func/TT: 66.278 ps (at most 60),
          g_lane[1].u_lane.g_fifo[1].u_fifo.write_pointer[4]$_SDFF_PP0_/CLK
    FAIL  ir           drop/VDD: 13.414 % (at most 2), 93.9 mV at
          g_lane[0].u_lane.g_fifo[0].u_fifo.u_storage.g_macro[1].u_macro
          error drop/VSS: power.sources: ['M9', 11.736, 12.3] lies on no
          wire of VSS
    N/A   lock (the clone has no specification lock beside it), frozen,
          rebuilt, antenna (the kit has no antenna rules)

Setup was met in both modes at every corner. Functional hold was met at
every corner (+13.5 ps at the fast corner). The causes:

- **Slew at scan-enable pins.** Design repair after the clock tree buffered
  ``scan_en`` with placement estimates; with the routed wires, leaf nets of
  up to 162 scan-enable pins reached 0.55 ns against Liberty's 0.32 ns.
- **Scan ports.** The flow's port buffering skips ports under case
  analysis, and the functional SDC holds ``scan_in`` and ``scan_en``.
- **Shift hold.** The flow's SDC gives ``scan_in`` no input delay, so hold
  repair never saw the chain heads' paths from the port.
- **Clock slew.** Two FIFO macro clock pins, hung on register leaf nets
  after the tree, stretch those nets to the macros; 29 register and macro
  clock pins were over 70 ps at the slow corner in the flow's extraction.
- **IR drop, VDD.** The average drop was 18.5 mV (2.6%) and the worst
  93.9 mV at the FIFO macros, at 172 mW (typical corner, 0.7 V). Current
  from the M8 and M9 mesh reaches M6 only through 0.032 um M7 straps, one
  pair every 3.84 um, which the M7 track reservation set.
- **IR drop, VSS.** The grid's M9 stripe pattern starts with VDD, so the
  leftmost VSS bump column (x = 11.7 and 17.7 um) has no M9 strap under
  it, and its 20 feed points lie on no VSS wire. The lowest VSS row has
  one M8 strap of its two for the same reason.

The flow's own extraction in the fill stage agreed with these counts
(637 slew violations at the fast corner, hold -82.4 ps, 18 unbuffered scan
ports), so the fill stage's hook was extended into the ECO of section 4.

4. ECO attempt on the routed database
=====================================

The fill stage's hook (``flow/post_route_eco.tcl``) was extended to buffer
the scan ports, give the scan inputs the shift mode's hold budget, put the
slow macro clock pins on buffers of their own, upsize slow clock leaf
drivers, repair slew with a 20% margin, repair setup and hold, legalize,
and route again only the nets whose pins changed or moved. A dry run of
an earlier version (no clock step, no slew margin), stopped before
routing in a scratch clone, gave hold +11.0 ps and 37 pins over the slew
limit (from 637) in the flow's timer, with placement estimates on the
repaired nets. In the clean clone, the first try stopped on a name lookup
(fixed by the next commit); the second try's repair:

.. code-block:: text

    [INFO FLW-0981] ECO start: setup WNS 15.68 ps, hold WNS -82.42 ps,
        637 slew and 0 capacitance violations, 18 unbuffered scan ports,
        29 clock pins over 70 ps
    [INFO FLW-0988] ECO: clock driver clkbuf_leaf_46_... from BUFx12_ASAP7_75t_L to BUFx13_ASAP7_75t_L
    [INFO RSZ-0038] Inserted 69 buffers in 68 nets.
    [INFO RSZ-0032] Inserted 37 hold buffers.
    [INFO FLW-0983] ECO: 1115 nets touched, 988 wires destroyed
        Completing 80% with 1457029 violations.

Detailed routing of the touched nets reported 1.46 million markers 80%
into its first pass, against 21,325 after the whole first pass of the full
route, and it was stopped. The cause is not traced; one candidate is that
the nets left routed have no global-routing guides in the session that
loaded the routed database. The hook's repair is now off by default
(``ECO_REPAIR = 0``), and it only reports what misses. The misses above
stay open in ``signoff/pending``.

5. Final sign-off pass
======================

``make signoff`` at commit 7a5873a redid the fill stage (report only, the
same database hash as the first pass), the final report, the GDS and the
full ``signoff run``, which took 29 minutes (the ``rtl`` check alone 1,756
s). Its verdict and figures (the whole printout is in
``excerpts/08_final_signoff.txt``, the worst paths per mode and corner in
``excerpts/08_worst_paths.txt``):

.. code-block:: text

    SIGNOFF FAIL rovuma_rast (not signed off): 23 passed; failed: slack,
      clocks, electrical, record; open: ir; not applicable: lock, frozen,
      antenna, rebuilt, levels, faults
    figures: bench_blend_rate_pct=98 bench_alarm_latency_cycles=2
      synth_cells=79898 die_area_um2=31779 core_area_um2=30907
      cell_area_um2=11653 wire_length_um=3.8042e+05 power_mw=172.98
      period_ns=0.938 setup_slack_ns=0.015681 hold_slack_ns=-0.080515

The checks that passed are those of the first pass, and ``rtl`` (6 of 6
items: the final netlist matches the RTL with ``scan_en`` held at 0),
``goals`` (blend rate 98%, alarm latency 2 cycles). ``lock`` is not
applicable in the clone, which has no specification lock beside it; in
the project's own tree ``signoff lock`` passes. ``record`` failed because
no figures had been recorded yet (``runs/signoff.csv``). A recording run
(``signoff run --record``, same layout) followed, with the same verdict
for every other check, and wrote the 16 figures of ``runs/signoff.csv``,
which later runs are compared with. The misses of the first pass stand unchanged, each
listed in ``signoff/pending`` with its figure.

=====================  ==========  ==========  ==========
Slack (ps)             SS          TT          FF
=====================  ==========  ==========  ==========
func setup             +15.7       +168.0      +229.9
func hold              +34.0       +24.0       +13.5
shift setup            +391.4      +564.4      +660.0
shift hold             -80.5       -61.4       -47.8
=====================  ==========  ==========  ==========

Static IR drop, at 172 mW (the workload at the typical corner, 0.7 V):
VDD 93.9 mV worst (13.4%), 18.5 mV average; VSS not computed (feed points
off the grid); VDDA 2.1 mV worst (0.3%).

The project's own checks then ran on the final database
(``excerpts/08_own_checks.txt``): sensor keep-out (0 cells within 2 um, 0
nets below M5 over the sensor), M7 share (no shape on a reserved track,
every shape 0.032 um wide, 9.8% of the block tracks used; 188 VDDA shapes
off-track, listed as open), quiet rail (no VDD or VSS shape touches VDDA,
one VDDA pin on M9), SLVT share (9.1%, 8,321 of 90,996 cells) and the scan
shift simulation (all nine chains flushed with 0 wrong bits, 1,336 cycles
in 126 s). ``make checks-bad`` had shown each of them failing on its
spoiled copy of the first pass's database.

