.. ===========================================================================
.. 13_metal_eco.rst : metal-only register change on release 1.2's spares
.. ===========================================================================

============================================
Run 13: Metal-Only ECO and Release 1.3
============================================

Release 1.3 adds the ``REVISION`` register and the sticky ``STATUS.ALARM``
bit (Rovuma-RAST Interface, Section 4) to release 1.2's routed database in
the metal layers alone, on the spare cells that release 1.2 placed. Every
cell keeps its master and place, and only the nets whose pins changed are
routed again. Thread count was eight for every flow step, as in runs 10 to
12. Run 13's figures come from two builds: a development build of the ECO
in the working checkout on run 12's release 1.2 database, and the release
build, ``make signoff`` in a clean clone of the release's code (Section
7), whose databases are compared with the development build's there.

1. Release 1.2 from an empty build folder
=========================================

Before the ECO, ``make signoff`` of release 1.2's commit 1a0fd6c ran in a
work tree of a fresh clone with an empty build folder and an empty HOME
(``env -i``). It rebuilt release 1.0 from its own commit, applied release
1.1's functional ECO and release 1.2's spare ECO, and signed off, in
2 h 56 min 46 s at a peak of 29.0 GB
(``excerpts/13_release12_rebuild.txt``):

.. code-block:: text

    SIGNOFF PASS rovuma_rast: 30 passed; not applicable: lock, antenna, rebuilt, levels

Against run 12's build of release 1.2:

- ``6_final.odb`` of releases 1.0, 1.1 and 1.2, and release 1.2's
  ``6_final.v``, ``6_final.def`` and ``scan_chains.txt``, are equal byte for
  byte (``cmp``).
- The three GDS files are equal but for the time stamps of their BGNLIB
  and BGNSTR records (``flow/gds_compare.py``, which fails on a copy with
  one byte changed). Release 1.2's SPEF differs in its ``*DATE`` line
  alone, and its SDC holds the same lines, two derate lines in another
  order.
- Sign-off's verdicts are the same for every check but ``lock``, which is
  not applicable in the work tree because no ``../shared/lock`` lies beside
  it (``signoff lock`` passes in the project). 101 of its 102 figures are
  equal; the one that differs is the RTL simulation's run time (1.808 s
  against 1.741 s).
- ``make checks-final`` passed all 90 items, the spare check with 122
  clusters and a farthest point of 16.34 um, as in run 12.

No difference was found, so the ECO starts from that database. The
release build of Section 7 reuses this work tree as its
``build/release-1.2``, so its releases 1.0 to 1.2 are this build.

2. The register change
======================

The RTL change is commit d5b20c7, together with the specification,
interface, model and bench. ``rast_apb`` maps word 9 and answers it in the
APB domain, ``rast_regs`` holds the ``STATUS.ALARM`` flop and its read
bit, and the top level feeds it from the droop control's alarm register.
The bench was written from the interface (runs ``revision``,
``alarm_status`` and ``throttle_wrap``, and a ``STATUS.ALARM`` reference
checked on every ``STATUS`` read), and three planted faults are caught:

==========================  ==================================================
Planted fault               Run that catches it
==========================  ==================================================
``revision_minor_wrong``    ``registers,revision`` (also ``reset_core``,
                            ``reset_apb``)
``alarm_clear_wins``        ``alarm,alarm_status`` (a clear in the alarm's
                            own cycle)
``alarm_set_late``          ``alarm,alarm_status`` (a clear one cycle before
                            the alarm)
==========================  ==================================================

Sign-off's ``faults`` check ran all four planted faults and passed (4 of
4, development build).

3. The patch
============

``flow/eco/patch.py`` compared the new synthesis with release 1.2's
netlist (release 1.1's synthesis) in ``u_apb``, ``u_cdc`` and ``u_regs``:
353 cones differed in structure, SAT proved 348 of them equal, and six
registers changed (``excerpts/13_metal_patch.txt``):

=============================  ===========================================
Register                       Change
=============================  ===========================================
``u_apb.apb_prdata[0]``,       old data OR difference (``REVISION`` bits
``[1]``, ``[8]``               0, 1 and 8 on a read of 0x024)
``u_apb.apb_pslverr``          old data AND NOT difference (0x024 read no
                               longer refused)
``u_cdc.apb_rdata[2]``         old data OR difference (``STATUS`` bit 2)
``u_regs.alarm_flag``          new register, its whole cone
=============================  ===========================================

``flow/metal/apply.py`` writes each correction as the old data pin's net
combined with the difference of the old and the new cone, collapses it,
and maps it with ABC onto a Liberty view that holds only the spare
gates. ABC's stock script kept both cones in each difference (89 gates);
collapsing first gave 51: NOR2 17, INV 15, NAND2 10, OAI21 8, AOI21 1. A
SAT proof then holds the mapped patch, with each old data net driven by
its old cone, equal to the new cones at all six data pins. ``make
bad-metal-patch`` shows that proof failing on a mapping with one NAND2
turned into a NOR2.

What the spare mix does not hold is built from it. An OR is a NAND2 of
inverted inputs or an OAI21 or AOI21 with an inverter, as ABC mapped it.
A cluster holds one NOR2 and two NAND2, so 16 gates take a bigger spare
with inputs joined: a NOR2 from an AOI21 (A1 and A2 on one net) or an
AOI22 (A1 with A2, B1 with B2), a NAND2 from an OAI22, an OAI21 from an
OAI22 with its B pair joined, and an inverter from a NAND2 with both
inputs joined. No constant is needed. Each gate took the nearest free
spare seen from its loads and inputs, and each input from the buffered
copy of its net nearest the gate (7 inputs, the core and APB resets among
them, are taken from a copy, not from the root). The 52 spares lie in 8
clusters (``flow/metal/used_spares.txt``):

==========  =====================================================
Cluster     Spares used
==========  =====================================================
69          NOR2
76          NAND2 2, INV 2, NOR2, OAI21, AOI21 as NOR2
107         NAND2 2, INV 2, NOR2, OAI21, AOI21 and AOI22 as NOR2, OAI22
            as NAND2
112         SDFHx1 (ALARM), INV 2, AOI21, OAI21
113         INV 2, NAND2 2 as INV, NOR2, OAI21, AOI21 and AOI22 as NOR2,
            OAI22 as NAND2
115         NAND2, INV 2, NOR2, OAI21, AOI21 and AOI22 as NOR2, OAI22 as
            OAI21
116         NAND2 2, INV 2, NOR2, OAI21, AOI21 and AOI22 as NOR2, OAI22 as
            OAI21
117         NAND2, INV, NOR2, AOI22 as NOR2
==========  =====================================================

A first route found that the router could not reach the output pin of
``spare_115_nand20`` past a held wire (a short to ``eco11_net160`` on
M2); that spare is listed in ``flow/metal/blocked_spares.txt`` and not
taken.

4. The ALARM flop
=================

The new register is ``spare_112_flop0`` (SDFHx1, LVT) at (164.24,
149.44) um. It was chosen together with its place on a chain: of the
spare flops and the links of the shortest ``clk`` chains (1,272 flops),
it adds the least wire to the registers that its cone reads (29.25 um)
plus chain wire (0.00 um, since it lies on the Manhattan path between the
link's two flops). It joined chain 2 at position 647, between
``g_lane[0].u_lane.u_q1.stage_high[2]`` and ``u_regs.droop_peak[2]``, so
chains 2, 6 and 7 hold 1,273 flops and the others 1,272; its scan enable
is that of ``u_regs.droop_peak[2]``. A first choice, the flop nearest its
logic, had put it 36.8 um off its chain link and lengthened the lane
flop's functional net, which cost 15.4 ps on
``g_lane[0].u_lane.q1_q[11]``.

Its clock pin joined ``clknet_leaf_328_clk_regs``, the nearest leaf of the
ungated ``clk`` register tree, which drove 12 flops. The latency at each
sink is the capture clock delay of the setup and hold checks at its data
pin, from the flow's SPEF (``make metal-clock-leaf``,
``excerpts/13_clock_leaf.txt``). The leaf was routed again with its new
sink, and its 12 old sinks moved 1.1 to 1.5 ps later at the slow corner;
the new flop is the leaf's latest sink, 1.87 ps after its earliest.

======  ===========================  =================  ==================
Corner  Figure                       Release 1.2        Release 1.3
======  ===========================  =================  ==================
slow    sinks                        12                 13
slow    latency, earliest to latest  303.60 to 303.92   305.05 to 306.92
slow    skew                         0.32               1.87
slow    ALARM flop, setup and hold   none               306.92 and 351.74
fast    latency, earliest to latest  189.56 to 189.94   190.30 to 192.22
fast    skew                         0.38               1.92
fast    ALARM flop, setup and hold   none               192.22 and 219.48
======  ===========================  =================  ==================

Figures are in ps, the latency from the ``clk`` port.

5. Routing with every other wire held
=====================================

``flow/metal/route_held.tcl`` writes the patched database as DEF, reads it
in a scratch session, turns every other net into a special net with its
wires as special shapes (92,937 nets, 1,602,004 shapes), routes the 104
changed nets with the flow's layers, adjustments and router settings, and
copies their wires back into the patched database by name, so that
dont_touch flags and non-default rules stay. ``flow/metal/wire_diff.py``
then compares release 1.2's database and the result net by net and
fails on any change to a net outside the list, a special net or the
fill; ``make bad-metal-route`` shows it failing on a copy with one path
of ``clk`` moved.

Sign-off's DRC with seed 2 on the first routed database found two M3.S.6
corner-to-corner markers (20 nm), each between a new wire and a held one,
and sign-off's ``routing`` check found 20 corner-spacing markers on M2
and M3, all between new and held nets: the router does not hold new wires
to the corner rule against special shapes. The changed nets now take a
spacing rule of twice the minimum on M2 to M7 in the scratch session,
which the splice leaves out of the copied wires. The route then ended with
229, 30, 31, 4, 4 and 0 markers on passes 0 to 5; the scratch session took 18 min at a peak of 7.1 GB in the release build.

The nets routed again are the changed nets alone:

============================================  =====
Nets routed again                             Count
============================================  =====
new patch nets (51 gate outputs, ALARM QN)    52
nets whose pins changed                       52
every other net                               0
============================================  =====

The 52 nets whose pins changed are the old data nets and the register,
port and reset nets that the patch reads, the 8 tie nets whose spares
were taken, the clock leaf, and the chain link's scan net. The masks with
changed shapes (shapes added and removed, signal wires; no special net
or fill changed):

======  =====  =====  ======  =====  =====
Layer   Added  Gone   Layer   Added  Gone
======  =====  =====  ======  =====  =====
M1      337    283    V1      337    283
M2      2,629  1,538  V2      1,111  628
M3      2,648  1,426  V3      538    211
M4      1,000  355    V4      99     10
M5      264    17     V5      62     1
M6      95     2      V6      0      0
======  =====  =====  ======  =====  =====

M7, M8, M9 and V6 to V9 hold every shape of release 1.2, and sign-off's
``frozen`` checks them under ``layers``.

6. The spare check after the ECO
================================

The release build's ``make checks-final`` ran the spare check with the
committed list of used spares (``excerpts/13_own_checks.txt``). Every
item passed: the 52 used spares have every input on a logic net, a loaded
output and no dont_touch flag, the used flop is on chain 2 with its clock
on the ``clk`` tree and its scan enable on the ``scan_en`` tree, and the
1,656 unused spares are tied, open and dont_touch as in release 1.2. The
figures that the check prints once spares are used:

=========================================  ==============================
Figure                                     Run 13
=========================================  ==============================
spares unused                              1,656 of 1,708: nand2 234,
                                           nor2 115, inv 231, aoi21 116,
                                           oai21 116, aoi22 117, oai22
                                           118, ao22, xor2, xnor2 and buf
                                           122 each, flop 121
complete unused clusters                   114 of 122
farthest point from one                    50.10 um at (190.04, 155.38)
                                           um; 5,625 of 182,480 points
                                           beyond 20 um
farthest point from an unused spare        14.93 um (ao22) to 43.04 um
of each type                               (nor2)
=========================================  ==============================

``spare_115_nand20``, which the router could not reach, counts as unused.
``make checks-bad`` on release 1.3 (development build, whose database is
the release build's) showed every own check failing on its spoiled copy,
the spare check's two new copies among them (``excerpts/13_checks_bad.txt``):
a used spare put back on its tie net (``spare_107_aoi210``, the first
listed) fails ``spare_used_logic``, and an unused spare with a loaded
output fails ``spare_outputs_open``. ``make bad-metal-patch`` and ``make
bad-metal-route`` failed as they must in the same run.

7. Release build and sign-off
=============================

The release build is ``make signoff`` in a clean clone of commit 2ddd44d
(the code of the release; later commits change documents and records
only) with an empty HOME, whose ``build/release-1.2`` is the work tree of
Section 1. Releases 1.0 to 1.2 stood (their stamps unchanged), the new
RTL was synthesized, and the metal ECO ran at eight threads. Its
``6_final.odb``, ``6_1_fill.odb``, patched database, netlist, DEF, chain
list, used-spare list and routed-net list equal the development build's
byte for byte, and its GDS equals it but for the time stamps. The
sign-off run gave (``excerpts/13_signoff.txt``):

.. code-block:: text

    SIGNOFF FAIL rovuma_rast: 28 passed; failed: routing, drc; not applicable: lock, antenna, rebuilt, levels

``lock`` is not applicable in the clone, which has no ``../shared/lock``
beside it; ``signoff lock`` passes in the project. Every other check
passed, among them:

- ``equiv`` (6 of 6 items) against the new RTL's synthesis, ``rtl``,
  ``gatesim`` (24 of 24) and ``faults`` (4 of 4).
- ``frozen`` (14 of 14 items) against release 1.2's database: ports, pins,
  pin order, outline, base layers and clock tree kept, M7 to M9 and V6 to
  V9 unchanged, ``spare_112_flop0`` listed under ``except`` as the one flop
  that joins the tree. Figures: cells added, removed, moved and resized 0,
  nets rerouted 104.
- ``slack``, ``clocks``, ``ir``, ``power``, ``electrical``, ``lvs`` and
  ``record`` (runs/signoff.csv, whose ``excepted_endpoints`` was renewed
  to 408 by ``signoff run --only exceptions --record`` on the development
  build, since the ALARM flop adds four endpoints under the crossing
  exceptions).

``routing`` found 27 corner-spacing markers (M2 7, M3 20) and ``drc``
7 M3.S.6 markers in window 319 (Section 9). ``signoff run --release``
was not run, since it cannot pass while these fail. Power is 79.863 mW
(79.860 in release 1.2), IR drop 1.487% (10.4 mV, VSS at the sensor),
clock slew 21.97 ps and skew 29.5 ps as in release 1.2; wire grew by
898 um to 388,884 um with 1,014 more vias.

8. Slack before and after
=========================

Sign-off's worst slack of release 1.2 (run 12) and release 1.3 (run 13,
release build) is given below in ps, for each mode and corner.

=====  ======  =====  ========  ========  ======
Mode   Corner  Check  1.2       1.3       Change
=====  ======  =====  ========  ========  ======
func   SS      setup  +10.8     +10.8     +0.00
func   SS      hold   +24.0     +24.1     +0.12
func   TT      setup  +159.0    +160.1    +1.10
func   TT      hold   +15.4     +15.5     +0.08
func   FF      setup  +233.8    +233.6    -0.19
func   FF      hold   +7.3      +7.4      +0.06
shift  SS      setup  +256.2    +255.9    -0.26
shift  SS      hold   +24.0     +24.1     +0.12
shift  TT      setup  +457.0    +456.8    -0.17
shift  TT      hold   +15.4     +15.5     +0.08
shift  FF      setup  +566.6    +566.5    -0.10
shift  FF      hold   +7.3      +7.4      +0.06
=====  ======  =====  ========  ========  ======

``make trace-metal`` compared release 1.2 and release 1.3 with the flow's
SPEF at the slow and fast corners (``excerpts/13_trace_metal.txt``). The
worst slack of each mode moved by less than 0.3 ps. In func mode 229 slow-
corner setup endpoints moved by more than 2 ps (207 worse), and 52 hold
endpoints (47 better); no untouched net was routed again and no cell
changed, so every move comes from the 104 changed nets. The changed paths
and the largest moves at the slow corner, setup unless marked:

===========================================  ========  ========  ========
Endpoint                                     1.2       1.3       Change
===========================================  ========  ========  ========
``u_apb.apb_prdata[1]/D``                    789.68    656.23    -133.45
``u_apb.apb_prdata[0]/D``                    801.87    702.78    -99.09
``u_apb.apb_prdata[8]/D``                    801.03    706.71    -94.32
``u_regs.droop_peak[2]/SI``                  703.72    777.71    +73.99
``u_cdc.apb_rdata[2]/D``                     558.14    504.48    -53.67
``u_apb.apb_pslverr/D``                      2070.11   2018.36   -51.74
``u_apb.apb_prdata[1]/D``, hold              74.13     138.71    +64.58
``u_cdc.apb_rdata[2]/D``, hold               122.89    91.42     -31.47
``spare_112_flop0/D`` (ALARM)                none      416.79    new
``spare_112_flop0/D``, hold                  none      129.24    new
``spare_112_flop0/SI``, hold (fast corner)   none      15.64     new
===========================================  ========  ========  ========

The trace gives the cause of each move that it traced: the patch gates
and their wires on the changed data paths (``_010370_``, ``_010371_``,
``_010363_``, the new nets of the corrections), the longer wires of the
register, port and reset nets that the patch now also reads (the
``u_apb`` and ``u_cdc`` scan inputs lost 25 to 40 ps of their 4.8 ns
shift-path slack in func mode, where the scan inputs are timed without
the scan budgets), and the chain link's scan net, whose new sink
(``spare_112_flop0/SI``) stands nearer its driver than
``u_regs.droop_peak[2]/SI`` did. Release 1.3's first layout, with the
flop chosen for its logic alone and the reset read at its root, had cost
15.4 ps on ``g_lane[0].u_lane.q1_q[11]`` and 53 ps on every register
behind the core reset tree; those moves are gone.

Over every endpoint (the trace's full lists), the endpoints that lost
more than 2 ps keep at least 169.4 ps of setup slack at the slow corner
and 27.2 ps of hold slack at the fast corner in func mode (338.3 ps and
27.2 ps in shift mode), against worst slacks of 10.8 ps and 7.4 ps. The
largest gain is ``g_lane[0].u_lane.q1_q[11]/D``, +10.9 ps to 29.7 ps,
because the chain link's net from ``g_lane[0].u_lane.u_q1.stage_high[2]``
no longer runs to ``u_regs.droop_peak[2]``.

9. DRC where the wires changed
==============================

Sign-off's DRC judges 68 of the die's 336 windows, drawn by a seed.
``flow/metal/drc_windows.py`` places each run's window clips on the
die's grid (21 columns by 16 rows of 9.66 by 9.79 um, numbered column
times 16 plus row) and lists the windows that hold a shape that the ECO
added or removed (``6_metal_boxes.txt``, written by ``wire_diff.py``),
with each run's verdict there (``excerpts/13_drc_windows.txt``). The
release build's sign-off ran the default seed, and ``make
metal-drc-seeds`` ran seeds 2 to 5 on the development build's GDS, which
equals the release build's but for its time stamps.

The table gives each window that holds the ECO's changed shapes and the
verdict of each run that judged it (``-``: not drawn by that run).

======  ================  ======  =======  =======  ==========  =======  ==========
Window  x, y (um)         Shapes  Default  Seed 2   Seed 3      Seed 4   Seed 5
======  ================  ======  =======  =======  ==========  =======  ==========
238     135-145, 137-147  37      -        clean    -           -        -
239     135-145, 147-157  112     -        -        -           clean    -
254     145-155, 137-147  49      clean    -        -           -        -
255     145-155, 147-157  33      -        clean    -           clean    -
270     155-164, 137-147  49      clean    -        clean       -        -
271     155-164, 147-157  613     -        -        -           -        -
285     164-174, 127-137  94      -        -        -           -        -
286     164-174, 137-147  180     -        -        M3 1        -        -
287     164-174, 147-157  257     -        -        -           -        -
301     174-184, 127-137  347     -        -        -           clean    clean
302     174-184, 137-147  457     -        -        -           M2 1     -
303     174-184, 147-157  1436    -        -        M2 1, M3 1  -        -
317     184-193, 127-137  335     -        -        -           -        clean
318     184-193, 137-147  2049    -        -        -           -        M2 1, M3 3
319     184-193, 147-157  2698    M3 7     M3 7     -           M3 7     M3 7
333     193-203, 127-137  18      -        -        -           -        -
334     193-203, 137-147  927     -        -        -           -        -
335     193-203, 147-157  4404    -        -        M2 3, M3 7  -        -
======  ================  ======  =======  =======  ==========  =======  ==========

Markers are of M2.S.6 and M3.S.6, counted in each window. Of the 18
windows, 13 were judged by at least one run: 6 hold markers and 7 are
clean. Windows 271, 285, 287, 333 and 334 were judged by none of the five
runs and are unchecked.

Every marker of a judged rule in these windows is a corner-to-corner
spacing marker (M2.S.6 or M3.S.6, 20 nm) between a new wire and a held
one. Sign-off's ``routing`` check, which reads the whole layout, finds the
same kind of fault: 27 corner-spacing markers on M2 and M3, each between
a changed net and a neighbour (``routing/violations.txt``). The first
routed database had the same faults (sign-off's DRC with seed 2 found two,
its ``routing`` check 20), and giving the routed nets twice the minimum
spacing did not remove them, because the router checks neither that rule
nor the corner rule against the held nets' special shapes. Release 1.3
is therefore not signed off (Section 11).

10. Hand-off and CI
===================

``make handoff`` wrote the 1.3 views in the release build's clone at
commit 2ddd44d with no uncommitted change (the manifest says "clean"),
with the parasitics of that build's sign-off run
(``excerpts/13_handoff_manifest.txt``). Each corner's timing models are
written in a session of their own. Every port's late and early models lie
within +2 and -10 ps of flat timing at SS, TT and FF, from -0.8 to
-6.1 ps, as in runs 11 and 12 (``excerpts/13_model_vs_flat.txt``). The
views are of a release that is not signed off and serve for review only.
``make handoff-bad`` then ran on these views, and each check failed on
its spoiled copy (``excerpts/13_handoff_bad.txt``): the M7 check on an
obstruction moved onto a reserved track, the SDC check on a budget
changed by 10 ps, and the model check on a model 100 ps optimistic at
``apb_paddr[11]``.

CI (``.ci/run``) on a clean clone with an empty HOME passed in 18 min
26 s on commit 2ddd44d, while the release build's sign-off and ``make
checks-bad`` ran on the same machine, and in 18 min 13 s on commit
31ca4ef with no other job running. The mutant runs take most of it, and
the margin to the 20 minute bound is small.

11. Not run and open
====================

Open after run 13:

- **Corner spacing of the new wires** (design review R-12). Release 1.3
  fails sign-off's ``routing`` (27 corner-spacing markers) and ``drc``
  (M2.S.6 and M3.S.6 beside new wires), so it is not signed off; both are
  listed in ``signoff/pending``. A route with the held nets as ordinary
  wires and guides for the changed nets alone, so that the router checks
  every rule against them, was tried once on the development build: the
  router built its data for the whole die and was killed by the kernel at
  28 GB beside the release build's sign-off, so whether it would hold the
  other wires is not known. Next: that route in a session cut to the
  ECO's region, or a repair that lists the neighbours it moves.
- **Unchecked windows.** Windows 271, 285, 287, 333 and 334 hold changed
  shapes and were judged by none of the five DRC runs.
- **An own DRC of every changed window** (the kit's deck on the 21 tiles
  of 10 um that hold changed shapes, before and after) was written and
  stopped: the deck had not finished one side after 34 minutes on the
  cut, so it is not in the project.
- **``signoff run --release``** was not run on release 1.3, and
  ``runs/signoff.csv`` holds run 12's figures but for
  ``excepted_endpoints``.
- **CI time.** CI passed in 18 min 13 s on an otherwise idle machine
  (commit 31ca4ef), close to the 20 minute bound; the bench's longer
  ``alarm_status``, ``revision`` and ``throttle_wrap`` tests doubled the
  mutant runs' time.
- Not run: the typical corner in the trace (sign-off times it).
