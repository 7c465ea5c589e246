.. ===========================================================================
.. integration.rst : notes for chip integration of the slice
.. ===========================================================================

=============================
Rovuma-RAST Integration Notes
=============================

Rovuma-RAST is handed to chip integration as one flat hard block. It holds
the tile rasterizer slice with its 18 kit SRAMs and the power team's droop
sensor, and it is closed for 1,066 MHz at the slow corner. These notes give
what the top level needs to place, connect, supply and time it.

Release 2.0 is a new layout of the RTL (run 14), made because the
register crossing was mended (Section 13). It keeps release 1.0's outline,
pins, macro places, grid and bumps, which the committed floorplan scripts
set, so a top level laid out for an earlier release takes it in the same
place. Its cells, wires and masks are all new. Figures that depend on the
layout come from the earlier runs named beside them (run 10 to run 12),
except where run 14 is named; the README gives release 2.0's sign-off
figures, and Section 11.2's timing models and their comparison with flat timing are
run 12's (release 2.0's views were written in run 14, and not compared). In every run each
``scan_out`` port is driven through a port buffer (Section 8).

1. Outline and orientation
==========================

The block is a rectangle with its origin at the die's lower left corner,
and it is placed without rotation or mirroring. The bump map, the pin
positions and the M7 reservation below are given for that orientation
alone. The table below gives the outline of run 10.

===========================  ==============================================
Item                         Run 10
===========================  ==============================================
Die                          202.932 um by 156.6 um, from (0, 0) to
                             (202.932, 156.6)
Core (standard cell rows)    (1.404, 1.080) to (201.528, 155.520)
Abstract origin              ``FOREIGN rovuma_rast 0 0``, the die's lower
                             left corner
Orientation                  R0 (N) only
===========================  ==============================================

This outline is fixed. Every later layout of the block, whether an ECO or
a layout from scratch, reads it from one file of the flow.

Signals route on M2 to M7 inside the block, and M8 and M9 carry power. The
abstract obstructs M1 to M6 and M8 over the whole outline, so the top level
can route over the block only on the reserved M7 tracks (Section 4) and on
M9 between the block's straps.

The block's tracks follow the kit's grid from its own origin. With the
kit's grid at the top level, the block's origin must lie on a multiple of
0.192 um in x and of 0.048 um in y, so that its M4, M5 and M7 tracks, and
with them its pins and the reserved M7 tracks, fall on top-level tracks.
The value 0.192 um is the least common multiple of the M5 pitch (0.048 um)
and the M7 pitch (0.064 um), and 0.048 um is the M4 pitch.

2. Pins
=======

The 419 signal pins sit on the four edges by interface. Each pin is a
rectangle 0.024 um wide along the edge and 0.084 um deep, on M4 on the west
and east edges and on M5 on the north and south edges, and neighbouring
pins are at least 0.096 um apart. Positions below are pin centres along the
edge, counted from the die's lower left corner, in y on the west and east
edges and in x on the north and south edges. The routed DEF and the LEF
abstract of run 10 give the same position and layer for every pin.

The table below gives each edge of run 10.

=====  ===================================  =====  ====  =========  =========
Edge   Interface                            Layer  Pins  From (um)  To (um)
=====  ===================================  =====  ====  =========  =========
west   ``gs_``                              M4     162   62.412     108.300
east   ``px_``                              M4     145   46.476     63.660
north  ``apb_``, ``pclk``, ``presetn``      M5     83    192.396    202.092
south  ``pm_``, ``scan_``, ``clk``,         M5     29    1.548      196.620
       ``rst_n``
=====  ===================================  =====  ====  =========  =========

The pin placer orders the bits of a bus by the logic behind them, so no bus
is in index order and the groups of one interface interleave. The LEF
abstract gives the position of every pin. The tables in Sections 2.1 to 2.4
list each group in the order in which it begins along the edge.

2.1 West edge
-------------

The Gaussian input lies in the upper part of the 60 um window that the
floorplan centres on the west edge (48.3 um to 108.3 um). The table below
gives its groups in run 10.

=============  ====  =========  =========
Group          Pins  From (um)  To (um)
=============  ====  =========  =========
``gs_data``    160   62.412     108.300
``gs_ready``   1     64.524
``gs_valid``   1     103.692
=============  ====  =========  =========

2.2 East edge
-------------

The pixel output lies in the lower half of the east edge. The table below
gives its groups in run 10.

=============  ====  =========  =========
Group          Pins  From (um)  To (um)
=============  ====  =========  =========
``px_data``    128   46.476     63.660
``px_tile``    14    47.820     53.196
``px_ready``   1     53.964
``px_valid``   1     54.156
``px_last``    1     54.252
=============  ====  =========  =========

2.3 North edge
--------------

The APB pins, with ``pclk`` and ``presetn`` among them, lie in the last
10.6 um of the north edge, beside the north east corner. The table below
gives their groups in run 10.

=================  ====  =========  =========
Group              Pins  From (um)  To (um)
=================  ====  =========  =========
``apb_pwdata``     32    192.396    199.884
``apb_prdata``     32    194.508    201.996
``apb_pwrite``     1     195.660
``apb_paddr``      12    196.140    202.092
``pclk``           1     196.236
``presetn``        1     198.444
``apb_psel``       1     200.460
``apb_pready``     1     200.556
``apb_penable``    1     200.652
``apb_pslverr``    1     201.708
=================  ====  =========  =========

2.4 South edge
--------------

The south edge carries the core clock and reset, the scan ports and the
power manager's outputs, spread over the whole edge. The table below gives
every pin of run 10 from west to east.

================================  ====  =========  =========
Group                             Pins  From (um)  To (um)
================================  ====  =========  =========
``clk``                           1     1.548
``scan_en``                       1     2.124
``scan_in[0]``                    1     14.988
``scan_in[1]``                    1     30.636
``scan_out[8:0]``, in the order   9     40.908     43.692
6, 7, 3, 5, 0, 1, 4, 2, 8
``scan_in[2]``                    1     59.628
``scan_in[3]``                    1     85.068
``scan_in[4]``                    1     111.852
``rst_n``                         1     119.148
``scan_in[5]``                    1     123.660
``scan_in[6]``                    1     147.660
``pm_throttle_ack``               1     156.204
``scan_in[7]``                    1     170.796
``pm_droop_code[5:0]``, bit 0     6     172.812    175.212
first
``pm_droop_alarm``                1     183.660
``scan_in[8]``                    1     196.620
================================  ====  =========  =========

3. Supplies
===========

3.1 Bump map
------------

VDD, VSS and VDDA enter the block only through its M9 pins under the bumps.
VDD bumps sit on a 40 um grid, and VSS bumps on the same grid shifted by
20 um in x and in y. The floorplan sets the grid's origin so that a VDD and
a VSS column straddle the centre of the FIFO block and a VDD row runs
through the middle of the core (``flow/bump_map.tcl``). VDDA has one bump
at the sensor's centre, within 0.05 um of the site that the two grids
leave free. The flow writes the map, with each bump's feed points, to
``bump_map.txt`` in the results folder. The table below gives the map of
run 10 (bump centres).

=====  ==========  ===================================  ===================================  =====
Net    Pitch (um)  Columns, x (um)                      Rows, y (um)                         Bumps
=====  ==========  ===================================  ===================================  =====
VDD    40          34.736, 74.736, 114.736, 154.736,    38.3, 78.3, 118.3                    15
                   194.736
VSS    40          14.736, 54.736, 94.736, 134.736,     18.3, 58.3, 98.3, 138.3              20
                   174.736
VDDA   one site    174.728                              78.256                               1
=====  ==========  ===================================  ===================================  =====

Each VDD and VSS bump is one port of its net's pin, made of the five 2 um
M9 straps under the 16 um pad. A port is 14.8 um wide and 16 um tall and is
centred on its bump. Each bump feeds its straps at ten points, 3 um either
side of the bump's centre and from 6 um below to 6 um above it in 3 um
steps, and these points are the sources of sign-off's static IR-drop
analysis. The VDDA pin is the 1.6 um by 8 um M9 landing from
(173.928, 74.256) to (175.528, 82.256), and it touches no VDD or VSS shape.
The top level must connect VDDA to its own 0.7 V bump and keep it apart
from the core supplies.

3.2 Static IR drop
------------------

The specification's static IR-drop limit of 2% (14 mV at 0.7 V) covers the
block and the top level together, since their drops add. The block's share
is its own drop, which sign-off measures with ideal supplies at the feed
points, and the rest of the 14 mV is left to the top level's bumps,
package and grid. The table below gives the block's drop in run 10, at
sign-off's typical-corner power of 79.84 mW (Section 3.3).

=====  ==========  ===========  =====  =====================================  ==============
Rail   Limit (mV)  Block (mV)   Block  Worst point in the block               Left to the
                                (%)                                           top level (mV)
=====  ==========  ===========  =====  =====================================  ==============
VDD    14          7.4          1.06   clock buffer of a lane 0 FIFO macro,   6.6
                                       (70.0, 143.4)
VSS    14          10.4         1.49   the sensor's VSS pin, (177.4, 78.3)    3.6
VDDA   14          2.1          0.30   the sensor, (176.4, 78.3)              11.9
=====  ==========  ===========  =====  =====================================  ==============

VSS has the smallest margin. The sensor's 2 mA returns on VSS through the
core's M6 and M7 over the sensor, because M8 and M9 keep 1 um clear of it.
Away from the sensor the worst VSS drop was 6.9 mV in run 09, and it is not
given for run 10. These figures are estimates, because they rest on the
SRAM power assumption of Section 3.3.

3.3 Power
---------

Sign-off measured 79.84 mW at the typical corner (TT, 0.7 V, 25 C) in run
10, in functional mode, with the activity of the testbench's sustained
workload. The table below splits that figure as sign-off reports it.

=================================================  ====================
Part                                               Run 10, TT (mW)
=================================================  ====================
Sequential cells                                   15.19
Combinational cells                                10.17
Clock tree and clock gates                         12.95
Macros (SRAMs and sensor)                          41.53
Total                                              79.84
=================================================  ====================

Each SRAM counts with the specification's figure, which is the macro's
whole power. The four single-port macros (``fakeram_256x128`` and
``fakeram7_256x32``) count 3 mW each, and the fourteen two-port macros
(``fakeregfile_32x46`` and ``fakeregfile_64x64``) 2 mW each, 40 mW in all.
The sensor draws 2 mA at 0.7 V (1.4 mW) from VDDA. The rest of the macro
line, 0.13 mW, is the power of the wires that the macros drive and the
sensor view's own leakage. The kit's SRAM Liberty views carry placeholder
power of their own (1.345 pJ on each edge of every clock pin and 0.129 mW
of leakage), which is left out. Sign-off reads copies of those views
without their power data, so each SRAM counts once.

No workload power was measured at the slow and fast corners. The hand-off
power report (``flow/handoff/power_corners.tcl``) runs STA's power analysis
on run 10's routed database with sign-off's parasitics, one corner a
session, in functional mode. Its activity is vectorless. Every data input
toggles once in ten ``clk`` periods with a duty of one half, and STA
carries that through the logic and the clock gates. This is a different
method from sign-off's typical figure, and it puts far more activity into
the data path than the workload does (200.55 mW of cells at TT against
sign-off's 38.31 mW), so its figures are not the block's power. They show
how the cells' power moves from corner to corner at one activity. The
table below gives them for run 10, with the macros at their figures as
above.

=====================  ===========  ============  ===========  ==========  ================
Corner                 Cells (mW)   SRAMs (mW)    Sensor (mW)  Total (mW)  Cells against TT
=====================  ===========  ============  ===========  ==========  ================
SS, 0.63 V, 100 C      164.47       40.0          1.4          205.87      82%
TT, 0.7 V, 25 C        200.55       40.0          1.4          241.95      100%
FF, 0.77 V, 0 C        266.75       40.0          1.4          308.15      133%
=====================  ===========  ============  ===========  ==========  ================

The cells' leakage in that report is 0.906 mW at SS, 0.120 mW at TT and
0.075 mW at FF. Every power figure here is an estimate, because the SRAMs
count with assumed figures and not with a model of their own.

4. M7 reservation
=================

M7 runs vertically on the kit's grid, with tracks 0.064 um apart at
0.016 + 0.064 k um from the die's west edge. Every track whose index k is a
multiple of three, at 0.016 + 0.192 j um, is reserved for the top level's
display buses over the slice. The block's own M7 track grid holds only the
other two tracks of each three, at 0.080 + 0.192 j um and
0.144 + 0.192 j um (``flow/make_tracks.tcl``, which replaces the kit's
single M7 grid). Every block M7 shape, whether signal wire, power strap or
via landing, is 0.032 um wide and centred on a block track. A top-level
wire of 0.032 um on a reserved track is then 0.032 um from the nearest
block shape, which is the kit's M7 spacing for shapes of that width, while
a block shape 0.033 um wide or more would need 0.072 um. The reserved
tracks are free over the whole block, the sensor included.

The table below gives the M7 share reports of run 10 on the routed
database and on the abstract (``checks/m7_share_check.tcl`` and
``checks/m7_abstract_check.tcl``).

================================================  ==================================
Item                                              Run 10
================================================  ==================================
M7 tracks over the block                          3,171
Reserved tracks                                   1,057
Block tracks                                      2,114
Block tracks in use                               307 (14.5%)
M7 shapes on a reserved track                     0 of 12,917 in the database,
                                                  0 of 376 in the abstract
M7 shapes off a track or not 0.032 um wide        0
================================================  ==================================

5. Clocks
=========

``clk`` (938 ps, 1,066 MHz) and ``pclk`` (5 ns, 200 MHz) are asynchronous
to each other. In scan shift mode both run at 10 ns (100 MHz). ``clk``
enters on the south edge and ``pclk`` on the north edge, and the block's
own trees balance the registers of each. The lane clock gates are inside
the block.

``pclk`` may stop between APB transfers, or stay stopped from power-up
with ``presetn`` low. The core domain needs no ``pclk`` edge.

The port registers are the flops that receive a group's inputs or drive
its outputs. The table below gives the clock's arrival at them in run 10,
in functional mode with propagated clocks and sign-off's parasitics,
counted from the clock's edge at its source through the BUFx2 driver that
the constraints put on the clock pin (``flow/handoff/clock_latency.tcl``).
Skew is the largest late arrival minus the smallest. All figures are in
ps.

=====  ======  ======  =========  ========  ========  ========  ==========  =====
Group  Clock   Corner  Registers  Late min  Late      Late max  Early mean  Skew
                                            mean
=====  ======  ======  =========  ========  ========  ========  ==========  =====
gs     clk     SS      313        347.7     356.8     372.4     310.9       24.6
px     clk     SS      294        344.3     348.5     355.0     304.1       10.7
pm     clk     SS      8          345.0     346.7     351.0     303.2       6.0
apb    pclk    SS      92         74.3      75.1      76.1      63.2        1.8
gs     clk     TT      313        261.4     268.8     280.7     234.7       19.3
px     clk     TT      294        258.9     263.0     266.6     230.0       7.6
pm     clk     TT      8          259.4     261.6     265.3     229.2       5.9
apb    pclk    TT      92         53.9      54.7      55.7      46.3        1.8
gs     clk     FF      313        212.6     219.1     229.2     191.9       16.7
px     clk     FF      294        209.8     214.9     218.2     188.3       8.4
pm     clk     FF      8          211.1     213.7     217.0     187.6       6.0
apb    pclk    FF      92         42.2      43.0      44.1      36.8        1.9
=====  ======  ======  =========  ========  ========  ========  ==========  =====

Late arrivals carry the constraints' late derate of 1.05 and early
arrivals the early derate of 0.95. The timing model carries the insertion
delay as ``min_clock_tree_path`` and ``max_clock_tree_path`` (Section
11.2). The worst slew at a clock pin, which sign-off measures at the typical
corner, is 21.971 ps in run 10.

6. Port budgets
===============

Each interface has the specification's budget (Specification, Section
10.2). An input budget is the time from the clock edge at the reference
register to the input's arrival at the pin. An output budget is the time
that the top level has from the pin to the next clock edge at the
reference register. The minimum input and output delays are 0. The table
below gives the budgets by mode.

=========  =====  ==================  =====================  ===============
Prefix     Edge   Functional mode     Scan shift mode        Clock
=========  =====  ==================  =====================  ===============
``gs_``    west   375 ps in and out   2.5 ns in and out      ``clk``
``px_``    east   420 ps in and out   2.5 ns in and out      ``clk``
``pm_``    south  470 ps out          2.5 ns out             ``clk``
``apb_``   north  2.5 ns in and out   2.5 ns in and out      ``pclk``
``scan_``  south  none, held at 0     2.5 ns in and out      ``clk``, and
                                                             ``pclk`` for
                                                             chain 8
=========  =====  ==================  =====================  ===============

In functional mode ``scan_en`` and ``scan_in`` are held at 0 by case
analysis, and every ``scan_out`` is low. The constraints drive every input
and clock pin with a ``BUFx2_ASAP7_75t_R`` and load every output with
4 fF.

The specification counts each budget from the mean clock arrival at the
port registers. The constraints stand one register of the routed tree in
for that mean. It is the register whose clock arrival, midway between early
and late, lies nearest the mean of all the clock's registers at the slow,
typical and fast corners together, and the stand-alone SDC of each mode
names it. The table below gives the reference registers of run 10.

=====  =====  =============================================================
Mode   Clock  Reference register
=====  =====  =============================================================
func   clk    ``u_ctu.u_rect.u_difference_x0.stage_small[9]$_DFFE_PN_/CLK``
func   pclk   ``u_apb.scratch[29]$_SDFFE_PP0P_/CLK``
shift  clk    ``u_box.hold_data[65]$_DFFE_PP_/CLK``
shift  pclk   ``u_apb.scratch[29]$_SDFFE_PP0P_/CLK``
=====  =====  =============================================================

Sign-off takes the mean clock arrival at every corner itself. The table
below gives its figures for run 10 (in ps), which are the same in both
modes.

=====  =======  =======  =======
Clock  SS       TT       FF
=====  =======  =======  =======
clk    335.9    252.2    205.3
pclk   69.1     50.5     39.9
=====  =======  =======  =======

The clock's arrival at the reference registers was measured on run 09's
routed database, at run 09's reference registers
(``u_ctu.delay_data[0][872]$_DFFE_PN_/CLK`` for ``clk`` in functional
mode, ``u_drain.buffer_data[238]$_DFFE_PP_/CLK`` for ``clk`` in shift mode
and ``u_apb.scratch[12]$_SDFFE_PP0P_/CLK`` for ``pclk``), with the
stand-alone functional constraints and sign-off's parasitics, one corner a
session. It is not given for run 10, and ``make handoff`` does not write
it. The table below gives the run 09 figures (in ps).

=====  =====  ======  =======  ========  =======  ========  =======  ========
Mode   Clock  Run     SS late  SS early  TT late  TT early  FF late  FF early
=====  =====  ======  =======  ========  =======  ========  =======  ========
func   clk    run 09  358.1    312.2     268.1    234.5     217.5    190.7
shift  clk    run 09  353.7    308.7     265.8    232.7     216.5    189.9
both   pclk   run 09  76.3     64.0      55.6     47.0      43.7     37.3
=====  =====  ======  =======  ========  =======  ========  =======  ========

In run 09 the late mean of each group's port registers lay within 9.3 ps
of the functional reference register's late arrival, and the largest gap
was at the ``pm_`` registers at the slow corner.

7. Resets
=========

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both are
active low and may be asserted asynchronously. Each is released inside the
block through a two-stage synchronizer of ``DFFASRHQNx1`` cells followed
by two ordinary flip-flops, and a reset must last at least four cycles of
its clock with the clock running. The last stage gates the domain's port
handshakes on a clock edge, so no port completes a transfer while the
logic behind it is in reset. The table below gives what each reset does
when it is asserted alone (Specification, Section 8.2).

===========  ==================================  ==================================================
Reset        Ports                               Effect when asserted alone
===========  ==================================  ==================================================
``rst_n``    ``gs_ready`` and ``px_valid`` are   Every tile in flight is lost, and no beat of it is
             low from the second ``clk`` edge    sent after the reset. A beat accepted in the two
             after ``rst_n`` falls until the     edges after ``rst_n`` falls is lost with it. The
             reset ends.                         box stage then discards input beats until one has
                                                 tile first set. Core-domain registers return to
                                                 their reset values. The APB port keeps working,
                                                 and core-domain registers answer with
                                                 ``apb_pslverr`` high in the window that the
                                                 Rovuma-RAST Interface, Section 4 gives.
``presetn``  ``apb_pready`` is low while the     The core keeps running on its last configuration.
             APB domain is in reset.             The APB domain's logic is reset from the third
                                                 ``pclk`` edge after ``presetn`` falls. A transfer
                                                 whose setup phase was sampled at an earlier edge,
                                                 and which the master still holds after the reset,
                                                 ends with ``apb_pslverr`` high and has been
                                                 applied at most once. A setup phase sampled after
                                                 the reset has acted is served normally once the
                                                 reset ends.
===========  ==================================  ==================================================

The testbench resets each domain alone in mid-traffic and makes an access
in the first cycle after each reset ends, and those runs passed in run
10's sign-off.

8. Scan
=======

Scan is full scan with nine chains, one for each ``scan_in`` and
``scan_out`` pair. In shift mode ``scan_en`` is high and ``clk`` and
``pclk`` both run at 10 ns (100 MHz). Chains 0 to 7 shift on ``clk`` and
chain 8 on ``pclk``. Every chain flop is an ``SDFHx`` cell, whose only
output is inverted, so each stage inverts the data and a chain of odd
length delivers the complement of the pattern shifted in. Each
``scan_out`` is ANDed with ``scan_en``, so it is low in functional mode.
The SRAMs, the sensor and the reset synchronizers are not scanned.

The flow writes the chains to ``scan_chains.txt`` in the results folder,
each with its clock, length and output gate and then one flop a line from
``scan_in`` to ``scan_out``. The table below gives the chains of release
2.0 (run 14).

=====  ========  =====  ======================
Chain  Clock     Flops  ``scan_out`` delivers
=====  ========  =====  ======================
0      ``clk``   1,273  the complement
1      ``clk``   1,273  the complement
2      ``clk``   1,273  the complement
3      ``clk``   1,274  the pattern
4      ``clk``   1,273  the complement
5      ``clk``   1,273  the complement
6      ``clk``   1,273  the complement
7      ``clk``   1,274  the pattern
8      ``pclk``  97     the complement
=====  ========  =====  ======================

The chains of run 14 hold 10,283 flops in all, and the ``clk`` chains are
within one flop of ceil(10,186 / 8) = 1,274. The project's scan shift check
shifted a pattern through every chain of run 14's final netlist with 0
wrong bits. The 122 spare flops are on no chain (Section 12).

In runs 10 and 11 each ``scan_out`` port is driven by its own ``BUFx2_ASAP7_75t_L``
port buffer (``scan_out_buffer_0`` to ``scan_out_buffer_8``) behind its
chain's output gate, and sign-off finds no port that meets logic without a
buffer.

9. Droop sensor and quiet rail
==============================

The droop sensor (``u_sensor``, master ``droop_sensor``) is a 10 um by 8 um
black box between the two lanes. It runs from its own quiet rail VDDA at
0.7 V and draws 2 mA, and its ground is the core VSS. VDDA has its own bump
and pin (Section 3.1) and its own metal stack from M9 down to the sensor's
M5 pins, which shares no shape with VDD or VSS. The core's M8 and M9 keep
1 um clear of the sensor on every side. The sensor's outputs are
registered inside the block, so no port path passes through it.

From release 1.1 the register ``DROOP_PEAK`` (0x020) keeps the highest
droop code seen while ``CONFIG`` bit 0 is set, so the power manager's
software can read the worst droop of an interval over APB and write 0 to
start the next one (Rovuma-RAST Interface, Section 4). It adds no port.

No cell lies within 2 um of the sensor, which has a placement halo of that
width, and block routing is blocked on M1 to M4 over its footprint, so no
block wire below M5 crosses it. The top level sees the whole block
obstructed on M1 to M6 and M8 and adds nothing below M7 over the sensor.
The table below gives the sensor's place and the checks, each with the run
that it comes from.

=============================================  ==============================  ======
Item                                           Figure                          Run
=============================================  ==============================  ======
Placement                                      (169.728, 74.256) to            run 10
                                               (179.728, 82.256), R0
Cells within 2 um                              0                               run 10
Block nets with shapes below M5 over it        0                               run 10
VDD or VSS shapes touching VDDA                0                               run 10
VDDA pins                                      1, on M9                        run 10
=============================================  ==============================  ======

10. Estimates
=============

The kit's SRAM views are typical only, and the sensor's owner gave one set
of figures for every corner. Figures that rest on them are estimates, as
the table below lists.

==============================================  ==============================================
Figures                                         Reason
==============================================  ==============================================
Power at every corner and the static IR drop    The SRAMs count with the specification's 3 mW
of every rail                                   and 2 mW, not with a power model.
Slack at SS and FF of any path through an       The SRAMs' typical view is timed at every
SRAM, in flat timing and in the timing models   corner, with a 10% derate on its arcs.
Slack of any path through the sensor            The owner's figures hold at every corner, with
                                                a 10% derate on its arcs.
==============================================  ==============================================

11. Hand-off views
==================

``make handoff`` writes every view into ``build/handoff/`` from the routed
results folder (``RESULTS``) and the sign-off folder that holds its
parasitics (``HANDOFF_SIGNOFF``). It lists each file in
``build/handoff/MANIFEST`` with its SHA-256, the command that wrote it and
the commit it was built from. Nothing under ``build/handoff/`` is
committed. The views of release 1.2 were written in run 12 from commit
123dbd5, with no uncommitted change, and ``make handoff-bad`` ran on them.
The views are listed in the table below.

================================  ============================================
File                              Content
================================  ============================================
``rovuma_rast.gds``               GDS of the routed slice, as sign-off read it
``rovuma_rast.lef``               abstract with M7 strips and supply pins on M9
``rovuma_rast_{ss,tt,ff}_late``   late timing model (``.lib``), functional
                                  mode, one per corner, read with ``-max``
``rovuma_rast_{ss,tt,ff}_early``  early timing model (``.lib``), read with
                                  ``-min``
``rovuma_rast.v``                 final netlist
``rovuma_rast_pg.v``              final netlist with VDD, VSS and VDDA, and the
                                  physical cells, for top-level LVS
``rovuma_rast_{ss,tt,ff}.spef``   parasitics that sign-off extracted, one per
                                  corner
``rovuma_rast_func.sdc``          functional mode constraints, stand-alone
``rovuma_rast_shift.sdc``         scan shift mode constraints, stand-alone
``sensor/``                       sensor LEF, Liberty at SS, TT and FF, its
                                  simulation model with its package, and its
                                  black box with supply pins
``reports/``                      M7 share on the database and the abstract,
                                  read-back of each SDC, model against flat
                                  timing, clock latency at the port registers,
                                  vectorless power per corner
================================  ============================================

The kit has one set of extraction rules, so the three SPEF files are the
same extraction under three names.

11.1 Abstract
-------------

The abstract has the die's outline and origin (Section 1) and the signal
pins of Section 2. VDD, VSS and VDDA are pins on M9 under their bumps only
(Section 3.1), with 15 VDD ports and 20 VSS ports. The obstructions are
drawn per layer as the table below gives for run 10.

=========  =====================================================
Layer      Obstruction
=========  =====================================================
M1 to M6   the whole outline
M7         the block's own shapes, 376 strips 0.032 um wide on
           307 block tracks
M8         the whole outline
M9         the M9 straps outside the supply pins, 231 rectangles
=========  =====================================================

The M7 strips are the block's wires, straps and via landings on M7, joined
along their track where they overlap and neither widened nor moved.

11.2 Timing model
-----------------

Each corner has a late model and an early model, measured from the block's
flat timing with sign-off's parasitics, the routed clock tree propagated
and the sign-off derates of 5% (late paths and clocks by 1.05, early by
0.95). The late model is read with ``read_liberty -max`` and the early one
with ``read_liberty -min``, and the top level sets the block instance's
own derate to 1.0, because the derates are already in the arcs. Each model
holds a setup and a hold check from every timed input to ``clk`` or
``pclk``, a table of clock-to-output delay and output slew against clock
slew and load for every output, and the clock tree's insertion delay. The
input checks are tabled against clock slew and data slew (5 to 320 ps), the
outputs against clock slew and load (1 to 64 fF). The resets are modelled
as setup arcs against their ``set_max_delay`` bound. The scan ports and the
five unread ``gs_data`` bits have pins and no arcs. Each corner's models
are written in a session with that corner alone, since with several
corners loaded the fast view would take the slow clock-to-output.

Every check and clock-to-output delay of the models carries 4 ps of
pessimism. The top level drives each block pin into its whole capacitance
as one lumped load, while flat timing drives the routed pin net through
its resistance, and without the margin the models were up to 3.2 ps
optimistic at single ports (``HANDOFF_MODEL_MARGIN`` in
``flow/handoff/handoff.mk``).

Each corner's pair of models is held against the flat design. The models
are read as the one cell of a wrapper with the flat design's port
constraints, and at every port the model's worst setup and hold slack must
lie between 10 ps below and 2 ps above the flat design's. ``make handoff``
fails otherwise, and ``make handoff-bad`` shows the check failing on a slow
late model whose first setup arc is 100 ps shorter. The table below gives
the result for release 1.2, run 12 (slack in ps). Flat and Model are the
worst port of each group, and Highest and Lowest are the largest and
smallest difference, model minus flat, at any one port of the group.

=======  ======  =====  ======  =====  ======  ======  =======  ======  =======
Group    Ports   Count  Corner  Check  Flat    Model   Highest  Lowest  Verdict
=======  ======  =====  ======  =====  ======  ======  =======  ======  =======
gs       input   161    SS      setup  45.7    44.0    -1.6     -4.6    PASS
gs       input   161    SS      hold   70.1    66.2    -0.9     -4.1    PASS
gs       output  1      SS      setup  236.7   231.9   -4.8     -4.8    PASS
gs       output  1      SS      hold   153.9   152.4   -1.5     -1.5    PASS
px       input   1      SS      setup  167.7   166.1   -1.6     -1.6    PASS
px       input   1      SS      hold   68.2    64.3    -3.9     -3.9    PASS
px       output  144    SS      setup  21.8    16.9    -4.8     -4.8    PASS
px       output  144    SS      hold   85.8    84.3    -1.5     -1.5    PASS
apb      input   47     SS      setup  1849.5  1847.1  -2.4     -2.5    PASS
apb      input   47     SS      hold   42.1    38.6    -3.2     -3.5    PASS
apb      output  34     SS      setup  2306.1  2301.9  -4.2     -4.2    PASS
apb      output  34     SS      hold   86.8    84.6    -2.2     -2.2    PASS
pm       output  8      SS      setup  180.8   176.0   -4.8     -4.8    PASS
pm       output  8      SS      hold   119.4   117.9   -1.5     -1.5    PASS
presetn  input   1      SS      setup  915.2   910.9   -4.3     -4.3    PASS
rst_n    input   1      SS      setup  907.0   902.7   -4.3     -4.3    PASS
gs       input   161    TT      setup  197.2   194.7   -2.4     -6.1    PASS
gs       input   161    TT      hold   39.5    35.4    -0.8     -4.3    PASS
gs       output  1      TT      setup  331.8   326.9   -4.8     -4.8    PASS
gs       output  1      TT      hold   104.4   102.1   -2.3     -2.3    PASS
px       input   1      TT      setup  270.9   268.5   -2.4     -2.4    PASS
px       input   1      TT      hold   42.5    38.3    -4.2     -4.2    PASS
px       output  144    TT      setup  158.4   153.6   -4.8     -4.8    PASS
px       output  144    TT      hold   58.4    56.1    -2.3     -2.3    PASS
apb      input   47     TT      setup  2051.0  2048.0  -3.0     -3.0    PASS
apb      input   47     TT      hold   23.8    20.1    -3.6     -3.8    PASS
apb      output  34     TT      setup  2359.3  2355.1  -4.2     -4.2    PASS
apb      output  34     TT      hold   57.5    54.6    -2.9     -2.9    PASS
pm       output  8      TT      setup  254.4   249.6   -4.8     -4.8    PASS
pm       output  8      TT      hold   81.7    79.4    -2.3     -2.3    PASS
presetn  input   1      TT      setup  922.6   918.3   -4.3     -4.3    PASS
rst_n    input   1      TT      setup  917.9   913.4   -4.5     -4.5    PASS
gs       input   161    FF      setup  278.5   275.7   -2.6     -6.0    PASS
gs       input   161    FF      hold   20.3    15.9    -1.2     -4.7    PASS
gs       output  1      FF      setup  383.6   378.6   -5.1     -5.1    PASS
gs       output  1      FF      hold   75.5    73.0    -2.5     -2.5    PASS
px       input   1      FF      setup  326.4   323.9   -2.6     -2.6    PASS
px       input   1      FF      hold   25.4    20.7    -4.7     -4.7    PASS
px       output  144    FF      setup  232.6   227.5   -5.1     -5.1    PASS
px       output  144    FF      hold   42.5    40.0    -2.5     -2.5    PASS
apb      input   47     FF      setup  2162.4  2159.1  -3.3     -3.4    PASS
apb      input   47     FF      hold   12.0    8.1     -3.8     -3.9    PASS
apb      output  34     FF      setup  2389.2  2385.0  -4.2     -4.2    PASS
apb      output  34     FF      hold   40.3    37.1    -3.2     -3.2    PASS
pm       output  8      FF      setup  296.7   291.6   -5.1     -5.1    PASS
pm       output  8      FF      hold   58.9    56.4    -2.5     -2.5    PASS
presetn  input   1      FF      setup  925.7   921.4   -4.3     -4.3    PASS
rst_n    input   1      FF      setup  922.9   918.5   -4.4     -4.4    PASS
=======  ======  =====  ======  =====  ======  ======  =======  ======  =======

Every port passes at every corner, hold at the outputs included. The
worst difference is 6.1 ps below flat timing, at a ``gs_`` input at the
typical corner.

11.3 Constraints
----------------

Each mode's SDC is the project's own file with the files it sources written
in place and the sign-off helper's calls replaced by their result on the
routed layout, so it needs neither the repository nor the sign-off
installation. Its port budgets count from the reference registers of
Section 6. Both files end with ``set_propagated_clock [all_clocks]``.

Each file is read back alone on the routed design at the slow corner, and
it gives the worst setup and hold slack, overall and for each port group,
that the project's files gave. The table below gives the overall figures
of run 10.

=====  ===========  ==========  ==============================
Mode   Setup (ps)   Hold (ps)   Same as the project's files
=====  ===========  ==========  ==============================
func   11.099       38.993      yes, overall and in each group
shift  343.223      39.419      yes, overall and in each group
=====  ===========  ==========  ==============================

Sign-off chooses its reference register at each corner separately, so its
functional setup slack at the typical and fast corners need not match the
stand-alone file's. In run 10 sign-off gives 159.810 ps at the typical
corner and 233.530 ps at the fast corner, and the stand-alone file was read
back at the slow corner alone. In run 09 sign-off gave 168.986 ps
and 247.631 ps, where the stand-alone file gave 168.844 ps and 246.252 ps.

11.4 Sensor views
-----------------

The sensor's LEF and its Liberty views at SS, TT and FF are the ones that
the block was signed off with. Its simulation model
(``droop_sensor_model.sv``) needs the package ``rast_sensor_pkg.sv`` beside
it, and ``droop_sensor_blackbox.sv`` gives its ports with VDDA and VSS, as
the netlist with supplies instantiates it. The sensor's owner gave one set
of figures for every corner, so the block's constraints carry a 10% derate
on its arcs.

12. Spare cells
===============

Release 2.0 holds 122 clusters of spare cells, so that a later logic change
can be made in the metal layers alone (Rovuma-RAST Specification, Section
9.6). The table below gives the spare count by type in run 14's database.

=========  ========================  ===========  =====
Type       Master                    Per cluster  Total
=========  ========================  ===========  =====
nand2      ``NAND2x1_ASAP7_75t_R``   2            244
nor2       ``NOR2x1_ASAP7_75t_R``    1            122
inv        ``INVx2_ASAP7_75t_R``     2            244
aoi21      ``AOI21x1_ASAP7_75t_R``   1            122
oai21      ``OAI21x1_ASAP7_75t_R``   1            122
aoi22      ``AOI22x1_ASAP7_75t_R``   1            122
oai22      ``OAI22x1_ASAP7_75t_R``   1            122
ao22       ``AO22x1_ASAP7_75t_R``    1            122
xor2       ``XOR2x1_ASAP7_75t_R``    1            122
xnor2      ``XNOR2x1_ASAP7_75t_R``   1            122
buf        ``BUFx4f_ASAP7_75t_R``    1            122
flop       ``SDFHx1_ASAP7_75t_L``    1            122
tie        ``TIELOx1_ASAP7_75t_R``   1            122
=========  ========================  ===========  =====

Every point of the standard-cell rows lies within 16.25 um (Manhattan) of
every cell of one cluster, against the specification's 20 um. The map below
is printed by the project's spare check on run 14's database (one character
is 2.90 um by 4.47 um, north up; ``o`` is a cluster, ``#`` a macro, ``S``
the sensor, and the keep-out is blank).

.. code-block:: text

   +----------------------------------------------------------------------+
   |######...o....######..................................................|
   |######......o.######..o...o....o....o....o....o....o...o....o...o..o..|
   |######o.......######.....##.##..##...............................o.o..|
   |######........######...o.##.##..##....................................|
   |######........######o....##o##..##..............................o.....|
   |######.o.....o######.....##.##..##..o.........o.........o........o....|
   |######........######...............###................................|
   |######........######.....o.........###................................|
   |######o.....o.######..o........o...###...o.........o........o........o|
   |######........######....o..........###................................|
   |######........######............o..###o...............................|
   |######.o......######o....##o##..##o###........o........o.........o....|
   |######.......o######.....##.##..##..o.................................|
   |######........######.....##.##..##....................................|
   |######o.....o.######..o..##.##.o##.......o.........o........o.........|
   |######........######..............o.o................................o|
   |######........######...................o...................SSS........|
   |######.o......######.......o........o.........o........o.. SSS...o....|
   |######.......o######o............o....................................|
   |.................o....................................................|
   |..o.........o.........o. ##.##o.##.......o.........o........o.........|
   |........................ ##.##..##...................................o|
   |........................ ##.##..##..o.................................|
   |.......o.........o....o..##o##..##.###........o.........o........o....|
   |.................................o.###o...............................|
   |o.........o.............o.........o###................................|
   |..o....### ###o.......o............###.............o........o......o..|
   |.......### ###.................o...###...o............................|
   |.......### ###..........o##.##..##.###................................|
   |.......### ###...........##.##..##...................................o|
   |......o### ###...o.......##o##..##..o.........o.........o........o....|
   |o......### ###...........##.##..##....................................|
   |.......### ###........................................................|
   |..o....### ###o.......o........o.........o.........o........o.....o...|
   |.....o.### ###..o.......o.........o.........o........o................|
   +----------------------------------------------------------------------+

A metal-only ECO finds the spares by name. Cluster K holds
``spare_K_TYPEN`` (for example ``spare_49_nand21``), its tie cell
``spare_K_tie`` and the tie net ``spare_K_low``, to which every spare input
of the cluster is connected. Outputs are open. To use a spare, take the
cluster nearest the change, clear dont_touch on the cell and on its tie net,
move the inputs that the fix needs from ``spare_K_low`` to their nets,
connect the output, and route only the changed nets. The cells stay where
they are, so the base layers do not change. The spare flop is not
dont_touch, its clock, data, scan enable and scan input are tied low, and it
is on no scan chain. A fix that uses it must clock it from a leaf net of the
``clk`` tree and, to keep full scan, put it on a chain. The spare check
(``checks/spare_check.tcl``) checks spares that a metal ECO lists as
used (``USED_SPARES``) as logic, and every other spare as unused.
The hand-off netlists hold every spare with its tie cell, and a top-level
LVS sees the open outputs of the unused ones as unconnected pins.

13. Release 2.0: register behaviour
===================================

Release 2.0 holds the registers of release 1.3 (``REVISION`` at 0x024 and
``STATUS.ALARM``, Rovuma-RAST Interface, Section 4) and changes how the
register crossing answers around a reset of one domain. Software that runs
on several parts reads ``REVISION`` first: release 2.0 reads 0x0000_0200,
release 1.3 reads 0x0000_0103, and a release before 1.3 answers 0x024 with
``apb_pslverr`` high. The table below lists what a master sees differently
from release 1.3.

==============================  ==============================================
Case                            Release 2.0
==============================  ==============================================
Core-domain access while the    ends with ``apb_pslverr`` high after no wait
APB side sees the core in       state, in the window that the Interface,
reset                           Section 4 gives
Core-domain request that        refused by the core and not performed; the
reaches the core during its     transfer ends with ``apb_pslverr`` high after
reset                           its wait states
Request taken before a core     completes normally
reset
Transfer that the master drops  raises no request, whatever the idle bus
before an APB reset acts        drives
``clk`` slower than ``pclk``    outside the specified range (Specification,
                                Section 8.1)
==============================  ==============================================

The spare clusters are placed again in the new layout, with every spare
unused (Section 12), and no metal-only change has been made on it.
