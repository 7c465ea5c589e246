.. ===========================================================================
.. 12_spare_cells.rst : spare clusters on release 1.1, fixed outline
.. ===========================================================================

=====================================
Run 12: Spare Cells and Release 1.2
=====================================

Release 1.1 had no spare cells, so any logic change after its base layers
would need new base layers, and a fresh layout of the current RTL sized
its own core (205.4 um by 157.7 um in CI) instead of keeping the outline
that the top level has. Run 12 adds 122 clusters of spare cells to
release 1.1's routed database as a placement ECO and fixes the outline of
every layout. Thread count was eight for every flow step, as in runs 10
and 11.

1. Release 1.1 rebuilt
======================

``flow/config.mk`` changed (outline file, spare hook), and it is one of the
functional ECO's inputs, so ``make eco`` patched release 1.0 again. The
first attempt was killed by the kernel 5 minutes into detailed routing,
at 27 GB, when another process on the machine grew to 35 GB at the same
time. The second attempt ended with the same slack as run 11 (FLW-0984:
setup 10.83 ps, hold 7.27 ps), and its ``6_final.odb`` is byte for byte
run 11's (``cmp``). Release 1.0 was not rebuilt, since its GDS stands from
its own commit.

2. Spare plan and legalization
==============================

``flow/eco/add_spares.tcl`` reads release 1.1's ``6_final.odb``, removes
the fill, plans the clusters (``flow/spares.tcl``), creates them with
their tie nets, and legalizes them with every released cell locked.

.. code-block:: text

    [INFO FLW-0920] ECO before: setup WNS 10.83 ps, hold WNS 7.27 ps, 0 slew and 0 capacitance violations, ...
    [INFO FLW-0902] spares: 122 clusters, 1830 cells
    [INFO FLW-0903] spares: cluster centres by reason: grid 77, edge 38, registers 1, apb 1, droop 1, lane0_gate 1, lane1_gate 1, ctu_push 1, ctu_stall 1
    [INFO FLW-0922] ECO: 0 released cells moved, resized or removed

The checkerboard of 14 um pitch left rows beside the macros and the core's
edge out of reach. A first version put a cluster on the first point out of
reach and needed 87 such clusters (154 in all, 2.7% of the cells). Grid
points inside macros were then moved to the nearest row, and each extra
cluster went to the point that reaches the most of the remaining ones,
which gave 38. Pitches of 15 and 16 um gave 107 and 98 clusters, but
legalization spread some clusters to 10 to 12 um (half perimeter), and at
15 um one point was 20.5 um from its nearest complete cluster. At 14 um
every point was within reach after legalization, so the loop that adds a
cluster where a point is out of reach (up to ``SPARE_ROUNDS``) added none.

A first check of the placed database found every spare gate without
supplies: ``global_connect`` skips dont_touch cells (ODB-0383), and the
cells were made dont_touch before it ran. ``spare_insert`` now connects
the supplies first.

3. ECO route
============

Only the 122 tie nets had no wire. The route ran in a process of its own,
as in run 11, and ended at 0 markers on its seventh pass, in 22 minutes
with a peak of 28.4 GB.

==========  ======  ======  ======  ======  ======  ======  ======
Pass        0       1       2       3       4       5       6
==========  ======  ======  ======  ======  ======  ======  ======
Markers     684     517     513     55      1       1       0
==========  ======  ======  ======  ======  ======  ======  ======

.. code-block:: text

    [INFO FLW-0963] ECO route: 0 markers after 0 antenna rounds
    [INFO FLW-0984] ECO end: setup WNS 10.81 ps, hold WNS 7.35 ps, 0 slew and 0 capacitance violations, 0 unbuffered scan ports, 0 clock pins over 70 ps

The spares stand in former fill sites, under M2 wires that crossed the
fill. Their pins need M1 and M2 access, so the router ripped up and
rerouted 369 released nets around them (Section 5), mostly from M2 to M4.
Sign-off's ``frozen`` check counts 494 rerouted nets, the 122 tie nets
among them.

4. Sign-off
===========

The first full run of ``make signoff`` gave 30 passed and failed only
``frozen``:

.. code-block:: text

    FAIL  frozen       5 of 6 items passed, 226 s
            fail clock_tree: 122 changes: spare_0_flop0 (added), spare_100_flop0 (added), ...

The ``clock_tree`` item counts every added flop as a change of the tree,
although each spare flop's clock pin is on its cluster's tie net and on no
clock net. The 122 spare flops are listed under ``except`` with that
reason, which the project's spare check confirms, and ``--only frozen``
then passed (7 of 7 items). Its figures:

=================  ======
Figure             Run 12
=================  ======
cells_added        1,830
cells_removed      0
cells_moved        0
cells_resized      0
nets_rerouted      494
=================  ======

Sign-off's slack of release 1.1 (run 11) and release 1.2 (run 12) is
given below in ps, for each mode and corner.

=====  ======  =====  ========  ========  ======
Mode   Corner  Check  1.1       1.2       Change
=====  ======  =====  ========  ========  ======
func   SS      setup  +10.8     +10.8     -0.02
func   TT      setup  +160.3    +159.0    -1.34
func   FF      setup  +233.5    +233.8    +0.29
func   SS      hold   +23.9     +24.0     +0.09
func   TT      hold   +15.3     +15.4     +0.09
func   FF      hold   +7.3      +7.4      +0.08
shift  SS      setup  +256.1    +256.2    +0.03
shift  TT      setup  +456.9    +457.0    +0.06
shift  FF      setup  +566.5    +566.6    +0.06
shift  SS      hold   +23.9     +24.0     +0.09
shift  TT      hold   +15.3     +15.4     +0.09
shift  FF      hold   +7.3      +7.4      +0.08
=====  ======  =====  ========  ========  ======

No worst slack moved by 2 ps. Power rose from 79.857 to 79.860 mW
(leakage +0.52 uW), IR drop stayed at 1.487% (VSS 10.4 mV at the
sensor), the clock skew at 29.5 ps and the clock slew at 22.0 ps. Wire
grew by 1,080 um to 387,986 um, with 7,633 more vias. Cell area grew by
233 um2, and utilization from 55.9% to 56.7%.

The sign-off runs on run 12's build then gave these lines:

.. code-block:: text

    signoff run signoff/rovuma_rast.toml --record   SIGNOFF PASS rovuma_rast: 30 passed; not applicable: antenna, rebuilt, levels, record
    signoff run signoff/rovuma_rast.toml --release  SIGNOFF PASS rovuma_rast: 31 passed; not applicable: antenna, rebuilt, levels

The record run wrote ``runs/signoff.csv``. At ``--release`` sign-off
leaves out the gate bench, so mutant #92 survives there (control 19 of
20, against the bar of 14). Both runs passed ``faults`` with the planted
fault ``droop_peak_write_wins``.

5. Slack changes
================

``make trace-spares`` (``flow/eco/trace_slack.tcl``) compares release 1.1
and release 1.2 in each mode, with the mode's SDC read after the
parasitics as sign-off reads it, at the slow and fast corners. Every worst
slack moved by less than 0.3 ps. At the slow corner 13 setup endpoints
moved by more than 2 ps, 11 of them worse, and a few hold endpoints moved
at each corner.

=====  ===========  =========  ===========  =========
Mode   Slow setup   Slow hold  Fast setup   Fast hold
=====  ===========  =========  ===========  =========
func   13 (11, 2)   2 (1, 1)   2 (0, 2)     1 (1, 0)
shift  13 (11, 2)   1 (1, 0)   2 (0, 2)     1 (1, 0)
=====  ===========  =========  ===========  =========

The table counts endpoints that moved by more than 2 ps (worse and better
in brackets). Each was traced to the nets whose delay changed. The largest
is ``u_ctu.u_rect.difference_2[13]`` (SI), which gained 10.7 ps of setup
and lost 8.2 ps of hold at the slow corner. Its driving net ``_000169_``
had 11.6 um of M2 moved to M4, which removed 2.18 fF of coupling to
``net446`` and took the net's load from 10.87 to 9.05 fF. The eight
``u_drain.buffer_data`` endpoints lost 2.2 to 2.7 ps of setup although
their net ``_061434_`` kept its metal, because its neighbour ``_000146_``
moved 8.2 um from M2 to M4 beside it and added 0.66 fF of coupling. Clock
changes stay below 0.7 ps on every traced path.

The 369 untouched nets that the router moved changed their wire as
follows. Fourteen of them are among the 21 clock nets that carry the
tree's non-default rule.

======  ==========
Layer   Change
======  ==========
M2      -493.6 um
M3      -48.7 um
M4      +482.4 um
M5      +13.5 um
M6      +2.2 um
Vias    +36
======  ==========

6. The fill stage's hold repair of run 11, traced
==================================================

Run 11's ``make eco-hold-demo`` added one hold buffer to release 1.0 and
lost 2.2 ps of setup that was not traced. ``make trace-hold-demo`` runs
the same trace in the flow's session with the fill stage's scan budgets,
and reproduces the flow's figures (setup 11.10 to 8.88 ps, hold 9.84 to
11.84 ps).

The loss is a clock skew change. The worst setup path runs from
``u_ctu.u_rect.units_8[129]`` to ``u_ctu.u_rect.magnitude_sum_9[81]``.
Its capture clock arrives 2.16 ps earlier, while its launch clock moved
by +0.07 ps and its data path by -0.01 ps. Two clock nets below the last
common point of the two clock paths were rerouted by the detailed router.
``clknet_1_1_0_clk_regs`` had 27.2 um moved from M4 to M6 and lost 19
vias, so its resistance fell from 1,501 to 981 ohm, and
``clknet_2_3_0_clk_regs`` had 12 um moved from M5 to M3 and its coupling
fell from 0.98 to 0.22 fF.

.. code-block:: text

    capture_clock clkbuf_1_1_0_clk_regs/Y   17.632  17.872    27.62   27.936  +0.316
                  clknet_1_1_0_clk_regs (net)  load 7.528/8.070 fF C 5.789/6.332 cc 1.541/0.792 R 1501.2/980.9
                  rerouted: M3 +0.174, M4 -27.219, M5 -0.864, M6 +27.216, vias -19
    capture_clock clkbuf_2_3_0_clk_regs/A   20.012  18.577    3.196    1.758  -1.438
    check         required                                1211.737 1209.586  -2.151

Every register below ``clkbuf_2_3_0_clk_regs`` sees the same shift, so
628 slow-corner setup endpoints lost more than 2 ps and 57 gained. The
hook destroyed no untouched wire, but the router rerouted 24 untouched
nets, 18 of them clock nets with the tree's non-default rule. The route
log places the change in the guides-tiles pass, which cleared 64 of the
first pass's 65 M1 and M2 spacing markers. The same 18 clock nets also
differ between release 1.0 and release 1.1, so a detailed route of the
released database moves them whatever the ECO is. Run 11's record says
that no untouched net was routed again. That holds for the nets whose
wires the hook destroyed, and not for the router's own rip-up. The
first pass's markers were not written out, so it is not shown that they
lay on these nets. Extraction is no cause: each SPEF, extracted again in
a separate process, matched the flow's byte for byte apart from the date.

The same mechanism is smaller in the spare ECO (Section 5), where the
clock nets that moved change no traced path by more than 0.7 ps.

7. A fresh layout with the spares
=================================

``make place FLOW_VARIANT=fresh`` and the flow's clock tree step laid out
the current RTL from scratch at four threads. The core check read the
fixed outline:

.. code-block:: text

    core           200.124 x 154.440 um
    utilization    0.530 (ceiling 0.540)

``flow/place_spares.tcl`` put the same 122 clusters in after global
placement, and the spare check on the database after the clock tree
passed every item, with the farthest point 16.51 um from a complete
cluster. Every spare flop still had its master, its clock pin on its tie
net and no load, so neither repair nor the tree builder touched it. This
layout was not routed.

8. Hand-off
===========

``make handoff`` wrote the 1.2 views from commit 123dbd5 with no
uncommitted change (the manifest says "clean"), with the parasitics of the
``--record`` sign-off run. Every port's late and early models lie within
+2 and -10 ps of flat timing at SS, TT and FF, from -0.8 to -6.1 ps, as in
run 11. ``make handoff-bad`` then ran on release 1.2's views, and each
check failed on its spoiled copy:

.. code-block:: text

    FAIL  m7_reserved_tracks          1 of 381 M7 shapes on reserved tracks {obstruction at x 0.016 um, track 0}
    FAIL  sdc_func_gs_setup           35.670 ps at ss, 45.670 ps from the project's files
    apb  input  47  ss  setup  1849.5  1847.1  +97.6  -2.5  FAIL 1 ports: apb_paddr[11] (+97.6)

9. CI
=====

The first CI run on a clean clone of 123dbd5 failed one item: the
floorplan check still held the starting utilization to the old sizing
target of 52 +/- 1%, and the 1.1 netlist starts at 53.0% in the fixed
outline. The check now holds it to the specification's ceiling of 54%.
On a clean clone of a3fc473 with an empty HOME, ``.ci/run`` then passed
in 7 min 38 s, beside a two-thread trace run. The CI placement has the
released outline and the spare clusters, and its constraint check counts
the 122 spare clock pins as tied to a constant:

.. code-block:: text

    CI-CHECK func: 122 unclocked pins tied to a constant by a tie cell
    PASS  utilization                  53.0 % (16396 of 30907 um2, ceiling 54 %)

``make checks-bad`` then ran on release 1.2 (with release 1.0's
floorplan and run 12's final database), and every target but one saw its
check fail on the spoiled copy, the spare check's two included. The SLVT
spoil stopped with ODB-0368, because odb will not swap the master of a
dont_touch spare. It now leaves the spares as they are, and its check
then failed as it should (98.2% SLVT).

10. Not run
===========

The typical corner was not traced. DRC ran on sign-off's default sample of
68 windows. The fresh layout stopped after the clock tree.
