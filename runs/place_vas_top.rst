vas_top floorplan and placement
===============================

Netlist: synthesis stamp ``9b61b148889e`` at SLOTS = 256 (40,123 standard
cells, 15,318 flip-flops to scan, 7,342 um2 of standard cells), placement
stamp ``9049dba14124``, with the partitions placed from the abstracts and
timing models of the final runs in ``place_vas_bank.rst`` and
``place_vas_park.rst``.  Target: ``make place-vas_top``.  The SLOTS = 192
runs used stamp ``439a2d4d9718`` and the first run at 256 stamp
``11489f190881``.

Arrangement
-----------

The banks form a 2 x 2 array in R0 with channels of 11.52 um (central) and
11.83 um (middle and upper, below 12 um after snapping the origins to
0.576 um, the common step of the M3 to M7 tracks).  vas_park lies above the
upper channel, the tile table memory (MY, pins east) in the coordinator
region east of it, and the east reserve starts at x = 258.05 um, at the east
edge of banks 1 and 3.  The width follows from the array and the reserve, the
height is 1.5 times the width, and the stack of rows is centred in it.

================================ =================== =================== ===================
Term                             SLOTS = 256, first  SLOTS = 192         SLOTS = 256, final
================================ =================== =================== ===================
replay and return logic after    9,359 um2           9,243 um2           9,243 um2
scan and 12% growth
west strip at 60% density        35.712 um           36.864 um           35.712 um
width                            295.056 um          281.016 um          291.168 um
height                           442.800 um          421.740 um          436.860 um
coordinator region               32.3 um wide        18.5 um wide        28.8 um wide
================================ =================== =================== ===================

The final core is 290.088 x 435.780 um.  The top's own logic hardly changes
with SLOTS, but at 192 slots the banks were 5.2 um narrower and 11.1 um
lower, so the die was 6.8% smaller than the final one and the strip, drawn
over a shorter height, 1.2 um wider.

The coordinator region lies between vas_park's east end and the reserve.  In
the final floorplan the tile table memory (16.72 um) stands 1.98 um east of
vas_park and 10.1 um clear of the reserve.  At 192 slots the region was
narrower than the memory and its 2 um gap.  The first floorplan there put the
memory 0.17 um into the east reserve, which the floorplan check failed, and
the later runs stood it against the reserve, 1.75 um from vas_park.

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

Since the runs at SLOTS = 192 the floorplan also keeps the nets from vas_park
to the banks free of buffers (988 nets at both sizes: both 256-bit attribute
copies and the bank controls).  Without this, repair put about 2,200 buffers
on them at 192 slots, and legalization moved those buffers off the banks into
the west strip and the channels, so the copies ran round the banks instead of
down over them on M7.  ``groute_vas_top.rst`` gives the cause and its cost
in route.

.. image:: floorplan_vas_top.png

Results
-------

.. image:: place_vas_top.png

================== ================ ================ ================ ================
Figure             SLOTS = 256,     SLOTS = 192,     SLOTS = 192,     SLOTS = 256,
                   first            first run        last run         final
================== ================ ================ ================ ================
WNS (SS, func)     -17.5 ps         +20.0 ps         +76.6 ps         -1.4 ps
TNS                -34.8 ps         0                0                -1.4 ps
hold WNS (ideal)   +14.6 ps         +7.6 ps          +7.4 ps          +12.5 ps
utilization        not recorded     67.7%            67.4%            68.8%
cells              65,197           62,956           60,280           60,490
SLVT share         11.3%            10.1%            9.0%             9.8%
scan chains        7 of 2,173 to    7 of 2,176 to    7 of 2,176 to    7 of 2,176 to
                   2,174 flops, 83  2,177 flops, 83  2,177 flops, 83  2,177 flops, 83
                   in cfg_clk       in cfg_clk       in cfg_clk       in cfg_clk
scan_en port loads 4                1                1                1
================== ================ ================ ================ ================

The final run misses setup by 1.4 ps at placement, on the register block's
stray counter.  The banks' stray flags are registered in ``u_regs.stray_q``
in the middle channel below bank 1, 236 um from the 32-bit counter
``u_regs.strays`` in the coordinator region, and the path spends 351 ps in
buffers and wire before the add.  The reference counter follows::

  -1.4 u_regs.stray_q[1]$_SDFF_PP0_ -> u_regs.strays[31]$_SDFF_PP0_
   5.4 g_ref_port[2].u_ref_port.accepted$_SDFF_PP0_ -> u_regs.refs[31]$_SDFF_PP0_

The setup repair at the start of the global route clears both, and the route
ends at +88.4 ps (``groute_vas_top.rst``).

The last run at 192 slots met with +76.6 ps, and its worst path was the one
that missed in the first run at 256, from the replay ports' accepted flags
into the register block's reference counter::

  76.6 g_ref_port[2].u_ref_port.accepted$_SDFF_PP0_ -> u_regs.refs[31]$_SDFF_PP0_
  95.3 u_bank1 -> g_req_queue[1].u_req_queue.g_item[7].item[30]$_DFF_P_

``u_regs.refs`` adds the four ports' accepted references to a 32-bit
counter in one cycle, 26 to 28 gates deep, about 310 um from the ports.  Its
slack follows the placement and not any setting.  In the trial run between
the first and the last run at 192, whose only other difference was the tile
table memory 0.22 um further west, the same path ended at -86.4 ps, with the
counter's first adders and three of the accepted flags drawn into the middle
channel.  The top's global route now carries a setup repair for this reason,
but registering the accepted pulses beside the counter, or counting in two
cycles, would take the path off the list for good.  The stray counter of the
final run is the same kind of path.

Placement repairs slew, load and fanout only, and it may not buffer the nets
between the partitions.  In the final run 203 partition
pins stay over their slew limit: 145 attribute data pins of banks 2 and 3 (up
to 513 ps against 284 ps), 29 other pins of banks 2 and 3, and 29 pins of
vas_park.  In the last run at 192 slots there were 61, all at the attribute
pins of banks 2 and 3 (up to 381 ps against about 305 ps).  The placement's
wire estimate prices these long nets at the mean of M2 and M3.  After the
global route all but four of them meet the limit.

The final run ends with the placement, grid and clocked checks passed.  The
timed check is left out at the top, because 58 ends are untimed by design and
are listed in ``place.unconstrained.rpt``: the 30 constant bits of
``sc_launch_data`` (34 to 63), and the chain heads and the partitions'
``scan_in`` pins, which the functional mode's false paths from ``scan_in``
leave without a timed path.  The floorplan check passed all fifteen items at
192 slots and was not run on the final placement.  Clock tree and routing are
not run here.
