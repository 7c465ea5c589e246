.. ===========================================================================
.. 11_droop_peak_eco.rst : release 1.0 rebuilt, DROOP_PEAK ECO, release 1.1
.. ===========================================================================

==================================================
Run 11: Release 1.0 Rebuilt and the DROOP_PEAK ECO
==================================================

Release 1.1 adds the ``DROOP_PEAK`` register (Rovuma-RAST Interface,
Section 4) as a functional ECO on release 1.0's routed database. Run 11
rebuilt release 1.0 from its own commit, patched it, routed only the patch,
and signed off the result. All of it ran on one 15-core machine at eight
threads, beside bench and hand-off runs.

1. Release 1.0 rebuilt
======================

``make base`` checked out commit 365282f in a work tree under ``build/``
and ran its flow at eight threads. Synthesis to GDS took 70 minutes. The
first detailed-routing pass ended at 19,807 markers, the same count as run
10's, and the route reached 0 markers. The fill stage found nothing to
repair (``FLW-0982``, hold 9.84 ps against its margin of 5 ps). The
commit's own ``make signoff`` then gave, in 22 minutes:

.. code-block:: text

    SIGNOFF PASS rovuma_rast: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its record check compared every figure with run 10's and passed, and its
figures are run 10's: setup +11.1 ps at SS, hold +11.8 ps at FF, 92,283
cells, 825,035 vias, 384,520 um of wire, VSS drop 1.487%. The project's own
checks passed on the same database. So commit c87a888 changed nothing in
the layout, and release 1.0 rebuilds exactly from committed files.

2. The patch
============

The new RTL was synthesized in its own flow variant. Its netlist differs
from release 1.0's far beyond the change: 82,369 cells against 79,917, and
7,435 register and port inputs outside the changed modules with another
structure, because ABC maps the whole block again. Some lane registers are
also merged differently. Copying every differing cone would have redone
most of the block, so ``flow/eco/patch.py`` works as follows:

- It compares the cone of every register input and output port of the two
  netlists, with register and port names as the cone's boundary. Cones of
  the same structure compute the same function.
- Within the modules that the change reaches (``u_apb``, ``u_cdc``,
  ``u_regs``) and at every output port, each cone that differs is proved
  against the old one by SAT in Yosys, with the kit's cell models. Of 349
  differing cones, 318 were proved equal and 31 differ. Yosys's
  ``equiv_simple`` had left equal cones unproven, so each cone gets its own
  ``sat -prove``.
- The changed registers are exactly those that the RTL change implies:
  ``u_apb.state[3:1]`` and ``apb_pslverr`` (the decode of 0x020),
  ``u_cdc.request_q``, ``core_index``, ``core_write`` and ``core_wdata``
  (captured when a transfer starts), ``u_cdc.apb_rdata[5:0]`` (the read
  mux) and the six new ``u_regs.droop_peak`` flops.
- Their cones are copied into release 1.0's database as new cells
  (``eco11_*``), the old cones' gates left without loads are swept (101
  gates), and the new flops become ``SDFHx1`` scan flops on the clock leaf
  and scan enable of the nearest flop of their clock.

One flop that synthesis leaves unnamed (``_145452_`` in release 1.0,
``_150340_`` in the new netlist) was paired by the script and compared with
the rest. A trial on the placed database, with the patch applied and
checked by ``signoff run --only equiv`` against the new netlist, passed
before any routing.

The scan chains must stay within one flop of each other on the new count,
ceil(10,178 / 8) = 1,273 (Specification, Section 8.5). Chains 0, 2, 4 and 6
held 1,271 flops, so one new flop had to go on each of them, and chain 0
runs along the west edge. The first placement rule (least added wire) put
a flop between two chain flops of a long hop, where the added wire is zero
but the new ``SDFHx1`` drove the whole hop (418 ps of slew at an ``SI``
pin). The rule now takes the neighbours nearest to the flop, and slew
repair buffers the remaining cross-block hop of chain 0 (5 buffers on 2
nets).

3. Placement, repair and route
==============================

``flow/eco/functional.tcl`` removes the fill cells, starts incremental
global routing, replays the patch's edits, and legalizes the new cells
with every release 1.0 cell locked. The new netlist comes from synthesis
alone, so the new cells are repaired on placement estimates: setup with
every old cell dont_touch (12 threshold swaps), then slew and hold with the
old cells free for buffering but locked. Two tries stopped on the
resizer's errors before this order was found (``RSZ-0074`` on global-route
estimates, ``RSZ-3006`` on a dont_touch load). The script's figures, on
placement estimates:

.. code-block:: text

    [INFO FLW-0925] ECO placed: setup WNS -13.61 ps, hold WNS 9.82 ps, 4 slew and 0 capacitance violations
    [INFO FLW-0927] ECO repaired: setup WNS 5.94 ps, hold WNS 9.82 ps, 0 slew and 0 capacitance violations
    [INFO FLW-0922] ECO: 0 released cells moved or resized
    [INFO FLW-0924] ECO: 388 nets with changed pins, 159 wires destroyed

The nets whose pins changed lose their wires, incremental global routing
ends with the guides of every net kept, and ``detailed_route`` runs in a
process of its own. It reached 0 markers on its fifth pass, in about 26
minutes with the final extraction, at 28.3 GB:

======  ========
Pass    Markers
======  ========
0       525
1       136
2       134
3       2
4       0
======  ========

**Cause of the earlier marker storms.** The ECO routes of runs 08 to 10
extracted parasitics in the session that then wrote the database for the
router. Extraction rewrites every wire and drops the router's patch
shapes; on a 4,633-cell test block the patches fell from 5,516 to 50 and
the metal of 3,137 of 5,399 nets changed, and the route then reported 0
markers at 30% of its first pass and 69,232 at its end, the pattern of
run 10. Clearing the guides of untouched nets (run 10's change) made it
worse: a net without guides can never be ripped up. Extraction now runs in
a process of its own on the written database (``flow/eco_extract.tcl``),
only the SPEF is read into the ECO's session, every net keeps its guides,
and ``6_1_fill.odb`` is written before the final extraction. With that, the
test block's routes ended at 0 markers with every untouched net's metal
unchanged, and so did run 11's.

4. Sign-off
===========

``make signoff`` on the ECO found one frozen item: the placement item
named the 101 swept gates as removed cells. They are listed under
``frozen.except`` with the reason, and no other start cell moved or
changed. ``signoff run --record`` then wrote ``runs/signoff.csv`` (its
planted fault was refused until the patch said it is a deliberate test
bug, and then passed alone), and the full run and the release bars on the
same build gave:

.. code-block:: text

    SIGNOFF PASS rovuma_rast: 31 passed; not applicable: antenna, rebuilt, levels
    (signoff run signoff/rovuma_rast.toml, and the same with --release)

The project's own checks (``make checks-final`` on the release's database
with release 1.0's floorplan) all passed: chains of 1,272 and 1,273 within
ceil(10,178 / 8), 10,275 scan flops on the nine chains, 0 wrong bits
through every chain, sensor keep-out, M7 share (14.8% of block tracks),
quiet rail and SLVT share (9.2%, 8,492 of 92,411 cells).

The table below compares sign-off of release 1.0 (run 11's rebuild) and
release 1.1 (slack in ps).

==========================  ===========  ===========
Figure                      Release 1.0  Release 1.1
==========================  ===========  ===========
Setup, func, SS             +11.1        +10.8
Setup, func, TT / FF        +159.8       +160.3
                            / +233.5     / +233.5
Hold, func, SS              +39.0        +23.9
Hold, func, TT              +25.4        +15.3
Hold, func, FF              +11.8        +7.3
Setup, shift, SS            +343.2       +256.1
Cells                       92,283       92,411
Cells added / removed       --           229 / 101
Cells moved / resized       --           0 / 0
Nets routed again           --           549
Wire (um) / vias            384,520      386,905
                            / 825,035    / 827,398
Power (mW)                  79.84        79.86
VSS drop at the sensor      1.487%       1.487%
Coverage, lines / branches  99.3 / 97.3  99.1 / 97.1
Mutants                     28/30, 19/20 28/30, 19/20
==========================  ===========  ===========

The worst hold at FF is now a new scan hop, from ``u_regs.droop_peak[4]``
to the ``SI`` pin of the lane flop after it on chain 7 (+7.3 ps). The worst
shift-mode setup is the crossing's ``set_max_delay`` path from
``u_cdc.core_index[0]`` to ``u_regs.droop_peak[1]`` (+256.1 ps of 938),
which the new register's write decode added; the same path leads the
functional report's path-delay group. Both stay met. Excerpts:
``excerpts/11_eco.txt`` (patch report and the route),
``excerpts/11_signoff_record.txt``, ``excerpts/11_signoff_pass.txt`` and
``excerpts/11_signoff_release.txt``.

5. Timing model
===============

The hand-off now writes a late and an early model per corner, measured
from flat timing with the sign-off derates (``flow/handoff/timing_model.tcl``),
and checks them against flat timing at every port, setup and hold, within
2 ps above and 10 ps below. On release 1.1 every port passed at SS, TT and
FF; the largest difference was -0.8 ps and the smallest -6.1 ps
(``excerpts/11_model_vs_flat.txt``). Without the models' built-in 4 ps of
pessimism they were up to 3.2 ps optimistic, because the top level drives
a pin into its lumped capacitance where flat timing sees the routed pin
net. ``make handoff-bad`` fails the check on a slow late model with its
first setup arc 100 ps shorter. ``make handoff`` ran at commit 1531a5c
with only the documents uncommitted, as its manifest records
(``excerpts/11_handoff_manifest.txt``); ``make handoff-bad`` was run on
release 1.0's rebuilt database, not again on release 1.1.

6. Fill-stage ECO on release 1.0
================================

``make eco-hold-demo`` ran the fill stage's hook on a copy of release
1.0's routed database with the hold margin of 10 ps that added one buffer
in run 10 (review finding C-4). It added the same single buffer, here on
the ``scan_in[8]`` input whose shift-mode hold budget the hook sets, and
routed its two nets to 0 markers in 19 minutes at 28.8 GB. Both nets had
lost their wires in the buffer's insertion, so the hook destroyed none,
and no untouched net was routed again
(``excerpts/11_eco_hold_demo.txt``):

.. code-block:: text

    [INFO FLW-0981] ECO start: setup WNS 11.10 ps, hold WNS 9.84 ps, 0 slew and 0 capacitance violations, ...
    [INFO RSZ-0032] Inserted 1 hold buffers.
    [INFO DRT-0199]   Number of violations = 65.   (passes 0 to 2, then 1, 1, 0)
    [INFO FLW-0963] ECO route: 0 markers after 0 antenna rounds
    [INFO FLW-0984] ECO end: setup WNS 8.88 ps, hold WNS 11.84 ps, 0 slew and 0 capacitance violations, ...

Hold rose from 9.84 to 11.84 ps on the flow's own extraction, and setup
fell by 2.2 ps, which was not traced; the router may have moved wires of
neighbouring nets. The result was not signed off, since it is no release.
The first try of this run was stopped by the kernel for memory while a
sign-off ran beside it, and was run again alone.

7. What was not checked
=======================

- DRC judged sign-off's sampled windows only (68 of 336), as in release
  1.0; no other seed was run on release 1.1.
- The bench has no drawn mutant in the new logic. Seven hand-made faults
  in copies of the RTL were each caught by a bench run, and one of them is
  kept as the planted fault.
- The SRAM views are typical only, so SRAM timing at SS and FF and the
  power figures remain estimates.
