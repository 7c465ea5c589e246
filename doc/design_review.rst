.. ===========================================================================
.. design_review.rst : review findings, fixes and covering tests
.. ===========================================================================

=====================================
Rovuma-RAST Design Review Findings
=====================================

1. Findings on the plan
=======================

The plan was reviewed before design work against the requirements alone.
Each finding below has a failing case that was worked through by hand, the
fix that the specification now carries, and the bench run or flow run that
covers it. A row stays open until that run
exists and passes. Bench runs are named by their plusargs (``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 18 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - Input ends under output back-pressure. Both lanes pop their last
       end markers, their gates close, and the drain can no longer read
       the last sub-tile, so ``px_last`` never leaves.
     - high
     - Lane gate enable includes work in flight, a non-empty FIFO, a drain
       request and a pending bank release.
     - ``test=backpressure``, ``test=review`` (case onelane)
     - closed (backpressure and review pass)
   * - DR-2
     - A lane alternating round robin waits on a FIFO whose next bank is
       still undrained while another FIFO holds the records that the drain
       needs first. Deadlock.
     - high
     - A lane grants only FIFOs whose head can start.
     - ``test=review`` (case onelane)
     - closed (review passes)
   * - DR-3
     - After a busy tile, a sparse tile leaves untouched pixels with the
       earlier tile's color, because the fresh bit was honoured only on
       the lane's read.
     - high
     - The drain outputs C = 0, T = 1 for a fresh pixel, and the bank's
       fresh bits are set when the lane takes the drain's release.
     - ``test=review`` (case sparse)
     - closed (review passes)
   * - DR-4
     - A sharp Gaussian at delta (12, 10) has exact E = 4.00 but FP8
       rounding to nearest gives 6, so a contributing pixel is skipped.
     - medium
     - Directed rounding in FP8 and a derived margin (Specification,
       Section 5.3).
     - leader-pixel sweep of the model, ``test=review`` (case threshold)
     - closed (sweep: 0 missed of 219,616)
   * - DR-5
     - Back-to-back small tiles whose Gaussians touch four sub-tiles
       overflow the index staging at the tile flush, and the bank swaps
       while the flush still writes.
     - medium
     - ``gs_ready`` falls while the needed staging word is occupied, and
       banks swap after the flush.
     - ``test=review`` (case small)
     - closed (review passes)
   * - DR-6
     - A lane whose FIFOs are empty keeps its gate closed through reset,
       so its control flops keep arbitrary values.
     - medium
     - Gate enable forced high during reset, and reset lasts at least four
       cycles.
     - signoff gatesim (random and all-ones starts), ``test=reset_core``
     - closed (run 08: signoff gatesim passes 24 of 24 items, every run on the synthesized and the final netlist, from three random starts and all ones)
   * - DR-7
     - A reset of one domain alone replays the last register write or
       invents a write of zero. Later cases (R-13, R-14): a short core
       reset lets a write be applied and still answered with
       ``apb_pslverr``, and an APB reset in a setup phase makes the core
       perform a write built from the idle bus.
     - high
     - Four-phase handshake with the request reset to 0 (replaces the
       toggle scheme, see R2-3). The core refuses a request that it sees
       in reset and keeps its acknowledge through the reset, and the APB
       side launches only while the master holds the transfer.
     - ``test=reset_apb``, ``test=reset_core``
     - closed for release 2.0 (run 14)
   * - DR-8
     - Ports accept transfers for up to three cycles into reset.
     - medium
     - Port handshakes gated by the reset synchronizer's last stage, which
       closes them from the second edge after the reset's assertion, while
       the logic is reset from the third (see R2-5).
     - bench assertions in every run
     - closed (port assertions pass)
   * - DR-9
     - After scan stitching, each ``scan_out`` is an unconstrained endpoint
       in functional mode.
     - medium
     - ``scan_out`` is ANDed with ``scan_en``, held low by case analysis.
     - signoff ``constrained`` in mode func after stitching
     - closed (early sign-off run after stitching: constrained 19 of 19)
   * - DR-10
     - VDD and VSS alternating on one 40 um bump grid give 2.8% to 6.8% of
       static IR drop at 2.7 to 3.1 W/mm2.
     - high
     - Each rail on its own full 40 um grid, offset 20 um, with feed points
       on the M9 straps under each pad.
     - signoff ``power`` and ``ir`` after the first routed layout
     - closed (run 09: VDD 1.11%, VSS 1.49%, VDDA 0.30% at 79.9 mW, with
       M8 over every M6 strap and five M9 straps a bump column; run 08's
       13.4% came from M7 straps carrying current up to 20 um and from
       macro power counted twice, record 09)
   * - DR-11
     - A wide M7 obstruction or strap blocks the reserved tracks by the
       0.072 um spacing rule, so the top level gets no M7.
     - high
     - Every block M7 shape is 0.032 um on a block track, and the
       abstract's obstructions are 0.032 um strips.
     - M7 share check on the routed layout
     - closed (run 09: no shape on a reserved track or off a block track,
       every shape 0.032 um wide; run 08's 188 off-track VDDA via shapes
       were a second via 1 nm off each track, record 09)
   * - DR-12
     - The east third holds lanes and drain at 63% after synthesis and up
       to 87% after scan and repair, while the west third is under 20%.
     - medium
     - Regions sized from the unit table, lanes and drain from about
       x = 90 um.
     - placement density map of the first placed run
     - closed (run 03 density map)
   * - DR-13
     - A feature macro (84 um) above an index macro (42 um) with halos
       needs 132 um against a core height of about 131 um.
     - medium
     - Index macros side by side at the south end of the west channel.
     - floorplan check, signoff ``macros``
     - closed (floorplan check in CI passes the macro places)
   * - DR-14
     - The lane count rule can pick three lanes, which share four
       mini-tiles 2:1:1 and cap the blend rate at 67%.
     - medium
     - ``LANES`` takes 2 or 4 only, and two lanes map diagonally.
     - cell counts at first synthesis, ``test=workload``
     - closed (two lanes, 98% blend rate)

2. Findings of the second review
================================

A second reading of the plan found six more cases. Each is listed with the
outcome on the design as it stands.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 18 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R2-1
     - A throttle lands on a FIFO pop. The macro's read is blocked, but a
       free-running pointer qualified by the registered enable still
       advances, so one record is lost and the next is blended twice.
     - high
     - The FIFO's whole read side, pointer included, is on the lane's
       gated clock, and pulses leaving the lane are qualified by the
       enable that the gate latches for the same edge.
     - ``test=throttle`` (277 throttle pulses at shifting phases), ``test=alarm``
     - closed (throttle and alarm pass)
   * - R2-2
     - The drain's bank release is a pulse that a stopped lane misses, so
       the lane never sees the bank free again.
     - high
     - The release is a request held until an enabled lane edge takes it,
       and a pending release opens the gate.
     - ``test=throttle``, ``test=alarm``, ``test=review`` (case sparse)
     - closed (throttle, alarm and review pass)
   * - R2-3
     - An APB reset during a write makes the two toggles of the toggle
       handshake oscillate, sending repeated false writes to the core.
     - high
     - Four-phase handshake, both levels reset to 0, each side waiting for
       the other's level low after its own reset.
     - ``test=reset_apb``
     - closed (reset_apb passes)
   * - R2-4
     - The FP8 margin of S/8 is too small for a smooth Gaussian at mean
       (1.5635, 0.5), a = c = 5.2539, L = 3.0, where rounding of the
       difference and the conic together raise E from 2.971 to 3.5.
     - high
     - Directed rounding and the margin S/128 + 2^-8 derived in
       Specification, Section 5.3.
     - leader-pixel sweep (directed point), ``test=review`` (case
       threshold)
     - closed (sweep passes the directed point)
   * - R2-5
     - The asynchronous assertion of the reset synchronizer changes
       ``gs_ready`` and ``px_valid`` in the middle of a cycle, inside the
       neighbours' setup windows.
     - medium
     - Two ordinary flip-flops after the synchronizer drive both the port
       gates and the internal reset, so ports close on a clock edge.
     - bench assertions in ``test=reset_core``, signoff ``crossings``
     - closed (port assertions pass; signoff crossings passes 7 of 7 items on the final netlist, run 08)
   * - R2-6
     - After a core reset in the middle of a tile, the outcome for the
       rest of that tile is not defined.
     - medium
     - The box stage discards beats until one has tile first set, and the
       interrupted tile produces no further output (Specification,
       Section 8.2).
     - ``test=reset_core``
     - closed (reset_core passes)

3. Findings of layout closure
=============================

Run 09 and its sign-off left six causes in the design's layout and flow.
Each is listed with its fix and the run that covers it (records
``runs/10_closure_rebuild.rst`` and ``runs/11_droop_peak_eco.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 18 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - C-1
     - The buffer removal of timing-driven global placement takes away
       the stitching step's scan port buffers, and nine ``scan_out`` ports
       reach the layout with no buffer (run 09).
     - medium
     - The ``scan_in`` buffers are dont_touch through placement and
       released before the clock tree; each ``scan_out`` buffer is added
       beside its port at the clock-tree stage.
     - signoff ``electrical`` (port buffers)
     - closed (run 10: every scan port meets a buffer, signoff
       ``electrical`` passes)
   * - C-2
     - A core M6 VSS strap crosses the sensor's signal pin row, where the
       router lands on M6 inside each pin. In run 09 it left 15 M6
       spacing markers through 60 passes, and the strap was cut after
       routing.
     - medium
     - The power grid leaves the pin row free of core M6 (an obstruction
       while the grid is built), and nothing edits the routed wires
       outside the router and the ECO.
     - detailed routing markers, signoff ``routing``, ``drc``, ``lvs``
       and ``ir`` (VSS at the sensor)
     - closed (run 10: 0 markers on the router's fifth pass with no
       edit after routing; VSS 10.4 mV at the sensor, 1.49%)
   * - C-3
     - Nine chains of at most 1,200 flops cannot hold 10,172 ``clk``
       scan flops in eight chains.
     - low
     - Chain length derived from the scan-flop count, eight ``clk``
       chains within one flop (Specification, Section 8.5).
     - floorplan check ``scan_chain_length``, ``make checks-bad``
     - closed (run 10: chains of 1,271 and 1,272 against
       ceil(10,172 / 8) = 1,272; the check fails on an unbalanced copy)
   * - C-4
     - The routed-database ECO routed every net that had guides on top of
       its own wires and left 1.46 million markers (run 08). On run 09's
       database the router then stopped on a pin of a net that was not
       touched (DRT-1231), and in run 10 one hold buffer's route reported
       711,531 markers.
     - high
     - Extraction ran in the session that wrote the router's database and
       dropped the router's patch shapes. It now runs in a process of its
       own, and every net keeps its guides. Only new and resized cells
       move, and a net on which the router stops is routed again in full.
     - ``make eco-hold-demo``; the release 1.1 ECO
     - closed (run 11: the hold buffer and the 229-cell functional ECO
       both routed to 0 markers, record 11)
   * - C-5
     - The lane boundary came from the plan's unit table (31,000 of
       50,000 cells).
     - low
     - The boundary uses the measured unit cell counts of the first
       synthesis (61.0% in the lanes and drain).
     - floorplan of run 10, placement density
     - closed (run 10: lanes from x = 101.9 um, global route with no
       overflow)
   * - C-6
     - CI took about 25 minutes against an aim of 20.
     - low
     - The design-file list is read once, and the checks after
       placement run side by side.
     - ``.ci/run`` on a clean clone
     - closed (17 min 45 s on six cores beside a detailed route,
       commit 01245b4)


4. Changes after the RTL freeze
===============================

The RTL was frozen for release 1.0. One functional change was made for
release 1.1, because the Rovuma-RAST Interface (Section 4) now specifies
the ``DROOP_PEAK`` register. It is applied to release 1.0's routed database
as an ECO (record ``runs/11_droop_peak_eco.rst``). Release 1.3 adds the
``REVISION`` register and the ``STATUS.ALARM`` bit of the same section,
made in the metal layers alone on release 1.2's spare cells.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 18 8

   * - ID
     - Case
     - Severity
     - Change
     - Covered by
     - Status
   * - CH-1
     - Software needs the highest droop code since it last looked. A
       write that starts a new interval can fall in the same ``clk`` cycle
       as a higher code, and a write can come while the sensor is off.
     - medium
     - ``DROOP_PEAK`` at 0x020 in ``rast_regs``. A higher code wins over
       a write in the same cycle, and a write while the sensor is off
       loads the written value. Word 8 crosses as index 0, so
       ``rast_cdc`` is unchanged.
     - ``test=droop_peak``, ``test=registers``, ``test=reset_core``,
       ``test=reset_apb``, planted fault ``droop_peak_write_wins``;
       signoff ``equiv`` and ``frozen`` on the ECO
     - closed (run 11: the runs pass, the planted fault is caught, and
       release 1.1 is signed off)
   * - CH-2
     - Software cannot tell which release it runs on, because every
       release answers the same at each mapped address.
     - low
     - ``REVISION`` at 0x024 in ``rast_apb``, read-only and answered in
       the APB domain with 0x0000_0103, so it reads the same while the
       core is in reset. Addresses from 0x028 up end with
       ``apb_pslverr``, and ``rast_cdc`` is unchanged.
     - ``test=registers,revision``, ``test=reset_core``,
       ``test=reset_apb``, planted fault ``revision_minor_wrong``;
       signoff ``equiv`` and ``frozen`` on the ECO
     - open (the runs pass on the RTL and the planted fault is caught;
       release 1.3's layout is not signed off)
   * - CH-3
     - An alarm shorter than the software's polling interval is missed,
       because ``STATUS.THROTTLE`` falls when the hold ends. A clear can
       meet a new alarm in the same ``clk`` cycle.
     - medium
     - Sticky ``STATUS.ALARM`` (bit 2) in ``rast_regs``, set at the edge
       after the alarm register is high and cleared by a write of 1 to
       bit 2. A new alarm wins over a clear in the same cycle, as for
       ``STATUS.OVERFLOW``. Of the two resets, only the core reset clears
       the bit.
     - ``test=alarm,alarm_status`` (a one-cycle alarm two cycles before,
       one cycle before, in and one cycle after a clear's own core cycle),
       the ``STATUS`` reference in every run, ``test=reset_core``,
       ``test=reset_apb``, ``test=throttle_wrap`` (``THROTTLE_COUNT``
       through 0xFFFF to 0), planted faults ``alarm_clear_wins`` and ``alarm_set_late``; signoff
       ``equiv`` and ``frozen`` on the ECO
     - open (the runs pass on the RTL and both planted faults are caught;
       release 1.3's layout is not signed off)


5. Findings of the release 1.1 review
=====================================

Release 1.1 was rebuilt from a clean checkout and read again for
hand-off. The findings below are covered by release 1.2 (record
``runs/12_spare_cells.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 18 8

   * - ID
     - Case
     - Severity
     - Change
     - Covered by
     - Status
   * - R-1
     - The released layout has no spare cells, so any logic change after
       its base layers are made needs new base layers.
     - high
     - Clusters of spare gates, a spare flop and a tie cell on a 14 um
       grid, with one more at each control hot spot (Specification,
       Section 9.6), added to release 1.1's routed database by a
       placement ECO and to every fresh layout after global placement.
     - spare check in ``make checks-final``, ``make bad-spares``;
       signoff ``frozen`` on the ECO
     - closed (run 12)
   * - R-2
     - A fresh layout sizes its own core from the netlist, and CI's
       placement of the 1.1 RTL comes out at 205.4 um by 157.7 um, over
       the die-area goal and off the outline that the top level has.
     - medium
     - Every layout reads release 1.0's outline from one file. The core
       script only checks the starting utilization against a ceiling of
       0.54 (Specification, Section 9.1).
     - ``make ci``, ``make bad-core-size``
     - closed (run 12)
   * - R-3
     - Mutant #92 of sign-off's draw keeps lane 0's clock gate open while
       no throttle is active, and no test sees it, because every pulse
       that leaves a lane is qualified by the gate's enable.
     - medium
     - A gate bench, the testbench with a check bound to every ``ICGx1``
       cell, fails a run when a gated clock has an edge while every lane
       is idle. The main sequence marks idle windows after each reset and
       after each case.
     - gate bench run ``test=review`` (caught); sign-off counts it
       outside a release only
     - closed (run 12)
   * - R-4
     - Mutant #7 forces the sticky bit of lane 0's ``u_p1`` multiplier,
       which matters only for a product that is an exact tie.
     - low
     - None. ``u_p1`` squares ``dx_q``, and the low ten bits of a
       squared significand 1024 + f are f^2 mod 1024, which is never
       512 because the trailing zeros of a square come in pairs, so the
       mutant is equivalent.
     - ``tests/model/test_lane_square.py`` over all 65,536 operands,
       which finds ties on unequal operands
     - equivalent
   * - R-5
     - Mutant #22 holds the write enable of one FIFO macro at 1, so the
       macro is written at the write pointer in every cycle.
     - low
     - None. The slot at the write pointer holds an unread record only
       at an occupancy of 32, and the occupancy stays at or below 29 (the
       full level of 28 plus one push, Specification, Section 5.6). Any
       full flag stalls the whole test unit, so a full FIFO never sees
       its write bus change. The mutant is equivalent.
     - the FIFO's assertion that no push meets an occupancy of 32, in
       every bench run
     - equivalent
   * - R-6
     - ``make handoff-bad`` ran on release 1.0's database, and the 1.1
       hand-off manifest records uncommitted changes.
     - low
     - The 1.2 views are written from a clean commit, and
       ``make handoff-bad`` runs on release 1.2.
     - ``make handoff``, ``make handoff-bad``
     - closed (run 12)
   * - R-7
     - The 2.2 ps setup drop of run 11's fill-stage hold repair was not
       traced to its paths and wires.
     - low
     - ``flow/eco/trace_slack.tcl`` compares the worst paths and the
       routed wires of an ECO's start and end databases.
     - trace of run 11's demonstration and of the spare ECO
     - closed (run 12)


6. Findings of the release 1.2 review
=====================================

Release 1.2 was rebuilt from an empty build folder and read again before
the metal ECO. The findings below are taken up by release 1.3 (record
``runs/13_metal_eco.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 18 8

   * - ID
     - Case
     - Severity
     - Change
     - Covered by
     - Status
   * - R-8
     - The committed excerpt of run 12's own checks shows the floorplan
       check's old utilization target (52 +/- 1%), not the 54% ceiling
       that the check held from commit a3fc473 on, because it was taken
       before that commit.
     - low
     - Run 13's own-check excerpt comes from the release build's
       ``make checks-final``, and the record names the commit.
     - ``runs/excerpts/13_own_checks.txt``
     - closed (run 13)
   * - R-9
     - Every ECO route of the released database moved untouched
       neighbours and clock nets (369 and 14 in run 12), so a metal fix
       could not be limited to its own nets.
     - medium
     - ``flow/metal/route_held.tcl`` routes the changed nets in a scratch
       session in which every other net is special, splices their wires
       back and proves every other wire unchanged.
     - ``flow/metal/wire_diff.py`` in ``make metal``,
       ``make bad-metal-route``, ``make trace-metal``
     - closed for the wires (run 13: 0 untouched nets routed again);
       the new wires' corner spacing is open (R-12)
   * - R-10
     - The spare check was written for the database with every spare
       unused.
     - medium
     - Used spares are checked as logic from the ECO's committed list,
       and the reach is reported as figures once spares are used
       (Specification, Section 9.6).
     - spare check, ``make bad-spares``
     - closed (run 13)
   * - R-11
     - Release 1.2 was signed off in a warm build only.
     - low
     - ``make signoff`` of commit 1a0fd6c from an empty build folder
       and an empty HOME.
     - ``runs/excerpts/13_release12_rebuild.txt``
     - closed (run 13: databases equal run 12's)
   * - R-12
     - In the scratch session the detailed router does not hold new
       wires to the corner-to-corner rules against the held nets'
       special shapes, so release 1.3's new wires break M2.S.6 and M3.S.6
       beside held wires.
     - high
     - A spacing rule of twice the minimum on the routed nets did not
       change it. Open: a route in which the held nets are ordinary
       wires that the router checks but cannot move.
     - signoff ``routing``, signoff ``drc`` with seeds 2 to 5
     - open for release 1.3, which stays not signed off; release 2.0 is
       a new layout with no held wires, and its ``routing`` and ``drc``
       pass (run 14)


7. Findings of the release 1.3 review
=====================================

The register crossing and the project's own checks were read again after
release 1.3. The findings below are taken up by release 2.0, a new layout
of the RTL (record ``runs/14_crossing_layout.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 18 8

   * - ID
     - Case
     - Severity
     - Change
     - Covered by
     - Status
   * - R-13
     - A core reset of four to nine ``clk`` cycles. The APB side's copy
       of the core's ready level lags the core, so it starts a write while
       the core is in reset, the core takes it after the reset, and the
       APB side then sees the late ready low and answers with
       ``apb_pslverr``. The write was applied (25 of the bench's 66
       trials, run 14).
     - high
     - The core acknowledges a request that it sees in reset with an
       error flag and does not perform it, and keeps its acknowledge
       through its reset. The APB side takes the answer from the core
       alone and no longer ends a waiting transfer on the ready level.
     - ``test=reset_core`` (write race sweep)
     - closed (run 14)
   * - R-14
     - An APB reset between a completed read and the next setup phase.
       The FSM waits in its launch state for the crossing, the master
       drops the transfer and drives an idle bus, and the launch raises a
       request from the idle bus's address, direction and data before the
       reset acts, so the core performs a write that no transfer made.
     - high
     - The launch state requires ``apb_psel`` and ``apb_penable`` and
       returns to idle when the master no longer holds the transfer.
       ``cdc_start`` is raised in no other state without ``apb_psel``.
     - ``test=reset_apb`` (idle-bus sweep)
     - closed (run 14)
   * - R-15
     - With ``clk`` at 11 to 16 ns and ``pclk`` at 5 ns, an APB reset
       that cuts a core-register read lets the next read return the cut
       read's data, because the core does not see the request's short low.
     - medium
     - The specification limits the ``clk`` period to at most the
       ``pclk`` period (Specification, Section 8.1). The crossing was
       not changed for slower core clocks.
     - none; the bench runs only the nominal periods
     - open outside the specified range
   * - R-16
     - The four-state check had not compiled since release 1.1, because
       it used the bench's sensor model, which Icarus rejects, and
       neither sign-off nor CI ran it.
     - medium
     - An own sensor model for Icarus; the check runs in
       ``make checks-final`` and ``make ci``, and its spoiled copy fails
       on an unknown ``px_valid``.
     - ``make check-four-state``, ``make bad-four-state``
     - closed (run 14)


8. Findings after release 2.0
=============================

Two one-line faults in the RTL passed every CI run of release 2.0. The
RTL is unchanged; each finding is answered with a test and kept as a
planted fault that sign-off's ``faults`` check applies (record
``runs/15_bench_faults.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 18 8

   * - ID
     - Case
     - Severity
     - Change
     - Covered by
     - Status
   * - R-17
     - ``rast_fp8_mul`` with the low-product saturation bound at 121
       instead of 120: the FP8 product 484 (significand 121 at the top
       exponent) is not saturated, and a rounded-up step wraps to 0, so
       a negative term whose step is exactly 484 no longer forces its
       pixel to pass. No case had such a step.
     - medium
     - Case ``saturation``: four Gaussians, each in its own tile, reach
       484 in the first and the second product of a square term and of
       the cross term, where the forced pass alone marks a mini-tile
       with blending pixels (Specification, Section 5.3).
     - ``test=review``; planted fault ``fp8_saturation_bound``;
       ``tests/model/test_cases.py``
     - closed (run 15)
   * - R-18
     - ``rast_cdc`` loading the read data while ``core_access`` is low
       instead of high: a read returns the register's value from late in
       the transfer, not from the cycle in which the core took it. The
       bench's references accepted any cycle of the transfer, and no test
       changed a register between the core's access and the end of the
       transfer.
     - medium
     - Timed ``DROOP_PEAK`` reads with a one-cycle code one cycle before
       the read's core cycle, in it, one cycle after it and six cycles
       after it; only the first is in the read data (Interface,
       Section 4).
     - ``test=droop_peak``; planted fault ``read_hold_tracks``
     - closed (run 15)
