vas_top floorplan and placement
===============================

Netlist: synthesis stamp ``439a2d4d9718`` at SLOTS = 192 (40,129 cells,
15,316 flip-flops to scan, 7,342 um2 of standard cells), with the partitions
placed from the abstracts and timing models of the runs in
``place_vas_bank.rst`` and ``place_vas_park.rst``.  Target: ``make
place-vas_top``.  The SLOTS = 256 run used stamp ``11489f190881``.

Arrangement
-----------

The banks form a 2 x 2 array in R0 with channels of 11.52 um (central) and
11.95 um (middle and upper, below 12 um after snapping the origins to
0.576 um, the common step of the M3 to M7 tracks).  vas_park lies above the
upper channel, the tile table memory (MY, pins east) in the coordinator
region east of it, and the east reserve starts at x = 248.91 um, 0.08 um
east of banks 1 and 3.  The width follows from the array and the reserve, the
height is 1.5 times the width, and the stack of rows is centred in it.

================================ ========================= =========================
Term                             SLOTS = 256               SLOTS = 192
================================ ========================= =========================
replay and return logic after    9,359 um2                 9,243 um2
scan and 12% growth
west strip at 60% density        35.712 um                 36.864 um
width                            295.056 um                281.016 um
height                           442.800 um                421.740 um
coordinator region               32.3 um wide              18.5 um wide
================================ ========================= =========================

The top's own logic hardly changes with SLOTS, but the banks shrink, so the
die is 9.3% smaller and the strip, drawn over a shorter height, is 1.2 um
wider.  The coordinator region lies between vas_park's east end and the
reserve, and at 192 slots it is narrower than the tile table memory
(16.72 um) and its 2 um gap.  The first floorplan at 192 slots put the memory
0.17 um into the east reserve, which the floorplan check failed.  The memory
now stands against the reserve and keeps 1.75 um to vas_park.

The plan's outline was 235 x 353 um with a west strip of 20 um for about
3,500 um2 of top cells.  Its replay and return logic does not fit 20 um.

Runs that decided the arrangement
---------------------------------

The first top placements put the return queues, the request queues and the
crossbar logic into the channels, beside the partitions' pins.  The channels
then carried the logic's own wiring besides the banks' buses, and the global
route overflowed.  The strip was derived from the logic's area instead, and
soft placement blockages now keep global placement out of the three channels,
while legalization, repair and the clock tree may still put buffers there.
At the placer's default density of 0.55 the logic spread into the north and
south strips and the east reserve, and timing collapsed, so the top is placed
at a density of 0.70, above the strip's 60%.

These four runs used the earlier netlists of SLOTS = 256 (top stamp
``9725da13615d``).  The channel figures are wires across the busiest cut
against the tracks of the channel's own layers.

=== ========= ======= ========= ========= ========= ======== ======== ======== ======
run west      density channel   WNS       TNS       router   central  middle   strip
    strip     target  blockage  (ps)      (ps)      overflow channel  channel
=== ========= ======= ========= ========= ========= ======== ======== ======== ======
A   20.2 um   0.55    none      -128.1    -16,497   3,454    106%     104%     81%
B   34.6 um   0.55    none      +34.3     0         36,467   94%      104%     69%
C   34.6 um   0.55    soft      -556.3    -365,294  1,480    57%      66%      85%
D   34.6 um   0.70    soft      +37.6     0         2        51%      73%      92%
=== ========= ======= ========= ========= ========= ======== ======== ======== ======

In B the router pushed the wires that no longer fit the middle channel across
banks 0 and 2 on the horizontal layers, which the partitions block.

At SLOTS = 192 the floorplan also keeps the nets from vas_park to the banks
free of buffers (988 nets: both 256-bit attribute copies and the bank
controls).  Without this, repair put about 2,200 buffers on them, and
legalization moved those buffers off the banks into the west strip and the
channels, so the copies ran round the banks instead of down over them on M7.
``groute_vas_top.rst`` gives the cause and its cost in route.

.. image:: floorplan_vas_top.png

Results
-------

.. image:: place_vas_top.png

================== ================= ================= =================
Figure             SLOTS = 256       SLOTS = 192,      SLOTS = 192,
                                     first run         final run
================== ================= ================= =================
WNS (SS, func)     -17.5 ps          +20.0 ps          +76.6 ps
TNS                -34.8 ps          0                 0
hold WNS (ideal)   +14.6 ps          +7.6 ps           +7.4 ps
utilization        not recorded      67.7%             67.4%
cells              65,197            62,956            60,280
SLVT share         11.3%             10.1%             9.0%
scan chains        7 of 2,173 to     7 of 2,176 to     7 of 2,176 to
                   2,174 flops, 83   2,177 flops, 83   2,177 flops, 83
                   in cfg_clk        in cfg_clk        in cfg_clk
scan_en port loads 4                 1                 1
================== ================= ================= =================

The worst path of the final run is the one that missed at 256 slots, from
the replay ports' accepted flags into the register block's reference
counter::

  76.6 g_ref_port[2].u_ref_port.accepted$_SDFF_PP0_ -> u_regs.refs[31]$_SDFF_PP0_
  95.3 u_bank1 -> g_req_queue[1].u_req_queue.g_item[7].item[30]$_DFF_P_

``u_regs.refs`` adds the four ports' accepted references to a 32-bit
counter in one cycle, 26 to 28 gates deep, about 310 um from the ports.  Its
slack follows the placement and not any setting.  In the trial run between
the first and the final one, whose only other difference was the tile table
memory 0.22 um further west, the same path ended at -86.4 ps, with the
counter's first adders and three of the accepted flags drawn into the middle
channel.  The top's global route now carries a setup repair for this reason
(``groute_vas_top.rst``), but registering the accepted pulses beside the
counter, or counting in two cycles, would take the path off the list for
good.

Placement repairs slew, load and fanout only.  It finds 61 slew violations
that it may not mend, all at the attribute pins of banks 2 and 3 (up to
381 ps against about 305 ps), because its wire estimate prices the 170 um
copies at the mean of M2 and M3.  On the global route's M7 they meet the
limit.

The run ends with the placement, grid and clocked checks passed.  The timed
check is left out at the top, because 58 ends are untimed by design and are
listed in ``place.unconstrained.rpt``: the 30 constant bits of
``sc_launch_data`` (34 to 63), and the chain heads and the partitions'
``scan_in`` pins, which the functional mode's false paths from ``scan_in``
leave without a timed path.  The floorplan check passes all fifteen items.
Clock tree and routing are not run here.
