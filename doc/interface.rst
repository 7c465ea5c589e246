.. ===========================================================================
.. interface.rst : Rovuma-RAST ports and registers
.. ===========================================================================

==============================
Rovuma-RAST Interface
==============================

1. Ports
========

Every interface carries its prefix, and each sits on one edge of the
block. The table lists the ports by edge.

=====================  =====  ======  ======  =================================================
Port                   Dir    Width   Clock   Description
=====================  =====  ======  ======  =================================================
``gs_valid``           in     1       clk     west: Gaussian beat valid
``gs_ready``           out    1       clk     west: slice accepts the beat
``gs_data``            in     160     clk     west: input word (Specification, Section 3.2)
``px_valid``           out    1       clk     east: output beat valid
``px_ready``           in     1       clk     east: compositor accepts the beat
``px_data``            out    128     clk     east: four RGBA8 pixels
``px_last``            out    1       clk     east: last (64th) beat of a tile
``px_tile``            out    14      clk     east: {tile y, tile x}
``pclk``               in     1       --      north: APB clock, 200 MHz
``presetn``            in     1       --      north: APB reset, active low, asynchronous
``apb_psel``           in     1       pclk    north: APB select
``apb_penable``        in     1       pclk    north: APB enable
``apb_pwrite``         in     1       pclk    north: APB write
``apb_paddr``          in     12      pclk    north: byte address
``apb_pwdata``         in     32      pclk    north: write data
``apb_prdata``         out    32      pclk    north: read data
``apb_pready``         out    1       pclk    north: transfer complete
``apb_pslverr``        out    1       pclk    north: transfer error
``pm_droop_code``      out    6       clk     south: last droop code from the sensor
``pm_droop_alarm``     out    1       clk     south: registered sensor alarm
``pm_throttle_ack``    out    1       clk     south: every lane clock is stopped
``scan_en``            in     1       --      south: scan shift enable
``scan_in``            in     9       --      south: chain inputs (8 on clk, chain 8 on pclk)
``scan_out``           out    9       --      south: chain outputs, low unless scan_en
``clk``                in     1       --      south: core clock, 1,066 MHz
``rst_n``              in     1       --      south: core reset, active low, asynchronous
=====================  =====  ======  ======  =================================================

2. Handshakes
=============

A beat moves on ``gs_`` or ``px_`` at a rising edge of ``clk`` where valid
and ready are both high. The slice holds ``px_valid`` and the beat stable
until it is taken. ``gs_ready`` may fall without a transfer, and the
sort engine may raise and drop ``gs_valid`` freely. Both ready and valid
of the slice are low from the second ``clk`` edge after ``rst_n`` falls
until the end of the reset.

The APB port follows AMBA APB with wait states. A transfer takes at least
two ``pclk`` cycles. ``apb_pready`` is low while the APB domain is in
reset. The APB domain's logic is reset from the third ``pclk`` edge after
``presetn`` falls. A transfer whose setup phase was sampled at an earlier
edge, and which the master still holds after the reset, ends with
``apb_pslverr`` high and has been applied at most once. A setup phase
sampled after the reset has acted is served normally once the reset ends.

3. Output order
===============

The drain emits the 64 beats of a tile in this order, and tiles in the
order of their tile-first beats:

=========  ==========================================
Beat       Pixels
=========  ==========================================
16s+4m+r   sub-tile s, mini-tile m, row r, x 0 to 3
=========  ==========================================

In tile coordinates the beat covers pixels x = 8 (s mod 2) + 4 (m mod 2)
+ p for p = 0 to 3, and y = 8 (s div 2) + 4 (m div 2) + r.

4. Registers
============

The registers are 32 bits wide at the byte addresses below. An access to
an address of 0x028 or above, to an address that is not a multiple of four,
or a write to a read-only register ends with ``apb_pslverr`` high, changes
nothing and reads 0. From at most the third ``clk`` edge and then the
third ``pclk`` edge after ``rst_n`` falls, until at most the fifth ``clk``
edge and then the third ``pclk`` edge after it rises, an access to a
core-domain register ends with ``apb_pslverr`` high after no wait state.
A core-domain transfer that is waiting on the core when the core reset
begins, or whose request reaches the core during the reset, ends the same
way after its wait states, unless the core had already taken it, in which
case it completes normally. A read returns the value that the register
holds in the ``clk`` cycle in which the core takes the request: a change
at the edge that ends that cycle, or later, is not in the read data, even
though the transfer ends cycles later. The core takes a read in the same
cycle as it would take a write started from the same phase of the two
clocks. A transfer may start in the cycle after the previous one ends.

=========  ==================  ======  ======  ============  ================================================
Address    Name                Domain  Access  Reset         Fields
=========  ==================  ======  ======  ============  ================================================
0x000      ``ID``              APB     RO      0x5241_5354   block identifier
0x004      ``SCRATCH``         APB     RW      0x0000_0000   free for software
0x008      ``CONFIG``          core    RW      0x0000_2801   [0] sensor enable, [13:8] alarm threshold
0x00C      ``THROTTLE_HOLD``   core    RW      0x0000_0040   [15:0] alarm-low cycles before lanes reopen,
                                                             loaded while the alarm is high
0x010      ``STATUS``          core    RW1C    0x0000_0000   [0] OVERFLOW (sticky, write 1 to clear),
                                                             [1] THROTTLE (read-only, lanes stopped),
                                                             [2] ALARM (sticky, write 1 to clear)
0x014      ``TILE_COUNT``      core    RO      0x0000_0000   tiles whose last beat has left (wraps)
0x018      ``BLEND_COUNT``     core    RO      0x0000_0000   blends over all lanes (wraps)
0x01C      ``THROTTLE_COUNT``  core    RO      0x0000_0000   [15:0] throttle events (wraps)
0x020      ``DROOP_PEAK``      core    RW      0x0000_0000   [5:0] highest droop code while the sensor is
                                                             enabled, since reset or the last write
0x024      ``REVISION``        APB     RO      0x0000_0200   [15:8] major release number,
                                                             [7:0] minor release number
=========  ==================  ======  ======  ============  ================================================

Fields not listed read 0 and ignore writes. ``CONFIG`` bit 0 enables the
sensor, and bits 13:8 are the droop code at or above which it raises its
alarm. A write of 1 to ``STATUS.OVERFLOW`` in the same cycle as a new
overflow leaves the bit set. The overflow, tile and blend events reach the
registers one cycle after they happen. ``STATUS.THROTTLE`` is high while
the throttle holds the lanes, and ``pm_throttle_ack`` is high while the
throttle is active and every lane clock is stopped. The blend counter counts the lane cycles
actually spent, so it does not advance while the lanes are throttled.

``STATUS.ALARM`` is set at the ``clk`` edge after the alarm register of
the droop control (the register behind ``pm_droop_alarm``) is high, and it
stays set until software writes 1 to bit 2, so software sees an alarm that
rose and fell between two reads. A write of 1 to bit 2 in the same cycle
as a new alarm (the alarm register high) leaves the bit set, as for
``STATUS.OVERFLOW``. A write of 0 to bit 2 changes nothing. A core reset
clears bit 2 and wins over the alarm register while it lasts, and an alarm
register that is still high after the reset sets the bit again at the next
edge. ``THROTTLE_COUNT`` counts throttle events, each the
start of a throttle, not alarms: an alarm that returns while the throttle
holds the lanes sets ``STATUS.ALARM`` again but adds no count. The count
wraps from 0xFFFF to 0.

``REVISION`` tells software which release of the block it runs on: bits
15:8 hold the major and bits 7:0 the minor release number, 0x0000_0200 for
release 2.0. It is read-only and answered in the APB domain, so it can be
read while the core is in reset, and a write to it ends with
``apb_pslverr`` high. Releases before 1.3 have no ``REVISION`` register and
answer 0x024 with ``apb_pslverr`` high, which software can take for
release 1.2 or earlier.

``DROOP_PEAK`` records the highest ``pm_droop_code`` value seen with the
sensor enabled. In each ``clk`` cycle in which
``CONFIG`` bit 0 is 1, a ``pm_droop_code`` value above ``DROOP_PEAK``
replaces it at the next edge. A write loads bits 5:0 of the written data
at the edge that ends the cycle in which the core takes the write. If
``CONFIG`` bit 0 is 1 in that cycle and ``pm_droop_code`` is above the
written value, the code is loaded instead, so the new interval starts with
the write's own cycle. A write while ``CONFIG`` bit 0 is 0 loads the
written value, which then holds until a higher code arrives with
``CONFIG`` bit 0 at 1. A read does not change the register.

Core-domain transfers wait on the core. With ``clk`` and ``pclk`` at their
nominal periods, a core-domain transfer that ends without an error has at
most three wait states (access-phase cycles with ``apb_pready`` low), or
four when its setup phase directly follows the end of another core-domain
transfer that reached the core. Cycles in which the APB domain is still in its own reset are not
counted.

5. Droop sensor
===============

``droop_sensor`` is a black box clocked by ``clk``. Its ports are listed
below. Outputs change 150 ps after the clock pin, and inputs need 70 ps of
setup and 20 ps of hold.

==========  ======  =====  ===================================================
Pin         Dir     Width  Description
==========  ======  =====  ===================================================
``clk``     in      1      sensor clock
``en``      in      1      enable
``thresh``  in      6      alarm threshold code
``code``    out     6      droop code, registered
``alarm``   out     1      en and code at or above thresh, registered
``VDDA``    power   --     quiet 0.7 V rail, 2 mA
``VSS``     ground  --     ground
==========  ======  =====  ===================================================
