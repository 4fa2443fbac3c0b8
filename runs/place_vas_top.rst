vas_top floorplan and placement
===============================

Netlist: synthesis stamp ``11489f190881`` (41,898 cells, 15,302 flip-flops
to scan, 7,447 um2 of standard cells), with the partitions placed from the
abstracts and timing models of the runs in ``place_vas_bank.rst`` and
``place_vas_park.rst``.  Target: ``make place-vas_top``.

Arrangement
-----------

The banks form a 2 x 2 array in R0 with channels of 11.52 um (central) and
11.95 um (middle and upper, below 12 um after snapping the origins to
0.576 um, the common step of the M3 to M7 tracks).  vas_park lies above the
upper channel, the tile table memory (MY, pins east) in the coordinator
region east of it, and the east reserve starts at x = 261.55 um, 0.05 um east
of bank 1 and 3.  The width follows from the array and the reserve, the height
is 1.5 times the width, and the stack of rows is centred in it.

================================ ======================================
Term                             Value
================================ ======================================
replay and return logic          7,447 um2 less the coordinator, after
                                 scan and 12% growth: 9,359 um2
west strip at 60% density        9,359 / (0.6 x 442.8) = 35.2, so 35.712 um
width                            (35.712 + 2 x 107.136 + 11.52 + 4) / 0.9
                                 = 295.056 um
height                           1.5 x 295.056 = 442.800 um
================================ ======================================

The plan's outline was 235 x 353 um with a west strip of 20 um for about
3,500 um2 of top cells.  The synthesized top holds 7,447 um2, of which the
return queues are 2,816 um2 (9,628 flip-flops), so its replay and return
logic does not fit 20 um.

Runs that decided the arrangement
---------------------------------

The first top placements put the return queues, the request queues and the
crossbar logic into the channels, beside the partitions' pins.  The channels
then carried the logic's own wiring besides the banks' buses, and the global
route overflowed.  The strip was derived from the logic's area instead, and
soft placement blockages now keep global placement out of the three channels,
while legalization, repair and the clock tree may still put buffers there.
At the placer's default density of 0.55 the logic then spread into the north
and south strips and the east reserve, and timing collapsed, so the top is
placed at a density of 0.70, above the strip's 60%.

These four runs used the same earlier netlists (top stamp ``9725da13615d``);
the channel figures are wires across the busiest cut against the tracks of
the channel's own layers.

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
banks 0 and 2 on the horizontal layers, which the partitions block (8,510 gcell
edges over them short of 13,546 tracks).

.. image:: floorplan_vas_top.png

Results
-------

.. image:: place_vas_top.png

================== ==========
Figure             Placement
================== ==========
WNS (SS, func)     -17.5 ps
TNS                -34.8 ps
hold WNS (ideal)   +14.6 ps
cells              65,197
SLVT share         11.3%
scan chains        2,173 to 2,174 flops in 7 gpu_clk chains, 83 in the
                   cfg_clk chain
scan_en port loads 4
================== ==========

The target of -59 ps is met.  The two paths that miss start at the replay
ports and end in the register block's counters::

  register                              start_register                     slack  gates  distance
  u_regs.refs                           g_ref_port[0].u_ref_port.accepted  -17.5  28     399 um
  g_ret_port[0].u_ret_port.output_item  g_ret_port[3].u_ret_port.pointer   -1.9   22     325 um

``u_regs.refs`` adds the count of the four ports' accepted references to a
32-bit counter in one cycle, 28 gates deep, and the counter stands 400 um
from port 0.  Registering the accepted pulses beside the counter, or
counting in two cycles, takes it off the critical list.

The run ends with the placement, grid and clocked checks passed.  The timed
check is left out at the top, because 58 ends are untimed by design and are
listed in ``place.unconstrained.rpt``: the 30 constant bits of
``sc_launch_data`` (34 to 63), and the chain heads and the partitions'
``scan_in`` pins, which the functional mode's false paths from ``scan_in``
leave without a timed path.  The floorplan check passes all fifteen items.
Clock tree and routing are not run here.
