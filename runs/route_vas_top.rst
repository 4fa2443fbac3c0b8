vas_top clock tree and route
============================

The top is taken from placement through the clock tree, global and detailed
routing by ``make layout-vas_top-final``, on the routed views of the
partitions at SLOTS = 192.  ``flow/layout/clock_top.tcl`` builds the top's
clock and ``flow/layout/top_clock_report.tcl`` gives the latency of every
sink group.  The run reached detailed routing and stopped there with 5,865
router violations, so no GDS of the top exists yet.

Clock structure
---------------

gpu_clk enters at the south edge below the central channel.  A BUFx16f by
the pin drives the trunk, which runs up the central channel on M6 and M7 with
a repeater at most every 100 um.  It has a node in the south strip, in the
middle channel and in the upper channel, and from each node a branch runs
along the channel to the partitions' clock pins: banks 2 and 3 from the
south node, banks 0 and 1 from the middle node, vas_park from the upper node.
Each branch ends in a BUFx12f below its pin.  Trunk and branch cells and nets
are fixed once the tree is balanced.

The top's own registers and clock gates hang on the tree builder's tree from
the same pin, with its skew bounded at 30 ps.  The first design gave them
taps on the trunk in the west strip and the coordinator region and built
trees from each tap.  Built from taps, the branches behind the 72 clock gates
were not balanced against the rest, and on the scratch placement the gated
registers of the west strip came 270 ps behind the others (740 ps against
466 ps at SS), so the taps were given up.  The tile table memory gets
a buffer of its own beside the leaf buffer of its nearest register, on that
buffer's input.  cfg_clk gets the builder's tree from its own pin.

Each branch is judged by the mean latency of the registers it ends at.  For a
partition that is its pin's arrival plus the middle of the least and most
insertion that its timing view gives at SS for a 20 ps slew (vas_bank
197.7 ps, vas_park 187.0 ps).  Branches that arrive early get BUFx2 pads
ahead of their first cell.  The balance is made twice, on placement
estimates and again on a trial global route inside the clock stage, because
the trunk on M6 and M7 runs faster and the register tree's leaves on M2 and
M3 run slower than the M5 estimate.  On the scratch placement the global route
moved the partitions' branches 4 to 38 ps earlier and the register tree 28 ps
later.

======== ========== ============ ======
Branch   Pads       Latency (ps) Target
======== ========== ============ ======
top      0          508.8        508.8
u_bank0  7          504.4
u_bank1  7          503.0
u_bank2  12         510.6
u_bank3  12         509.8
u_park   5          515.3
======== ========== ============ ======

The figures are the clock stage's last balance on its trial global route, at
SS.

.. image:: route_vas_top_clock.png

The trunk (red) and the register tree's upper levels (green, nets of 60
loads or fewer), drawn from the clock stage's database.  Blue squares are the
partitions' clock pins, and the tile table memory is at the top right.

The trunk was first laid out on a copy of the SLOTS = 256 placement with
placed views whose clock arcs were shifted by an assumed insertion (230 ps
for the bank, 210 ps for vas_park).  After that copy's route stage global
route, every sink lay within 90.6 ps at SS and the latest late arrival was
575.0 ps.  The FF figures of that copy mean nothing, because its views had
the SS insertion at every corner.

Stages
------

================================ ========== ========== ========== ==========
Figure                           placement  clock tree global     detailed
                                                       route      route
================================ ========== ========== ========== ==========
setup WNS at SS (ps)             +95.4      +6.9       +15.7      not timed
setup TNS (ps)                   0          0          0
hold WNS at FF (ps)              +7.7 (SS)  +12.0      -9.1
hold TNS at FF (ps)              0          0          -116.8
cells                            61,162     81,607     93,522
utilization                      67.4%      68.8%      69.6%
router overflow (gcell edges)                          1
router violations                                                 5,865
================================ ========== ========== ========== ==========

The die is 281.016 x 421.740 um.  The clock stage added 20,610 hold buffers
and the route stage another 11,888, most of them on scan links, which run
from register to register with no logic and cross the branches of the
gated trees.  Global routing leaves an overflow of one gcell edge, and the
tightest area, at (6.8, 149.3) um in the west strip, is 120% of what
detailed routing can fill.

================================ ====== ====== ====== ===========
Region at the global route       Wires  Tracks Use    Busiest cut
================================ ====== ====== ====== ===========
central channel                  357    737    48.4%  y = 169.9
middle channel                   480    746    64.3%  x = 99.9
upper channel                    232    746    31.1%  x = 133.9
west strip                       1,885  2,367  79.6%  y = 164.0
M7 over banks 0 and 2            385    1,565  24.6%  y = 181.9
M7 over banks 1 and 3            375    1,566  23.9%  y = 322.9
================================ ====== ====== ====== ===========

Clock at the global route, by sink group (mean of early and late arrival)::

  ss  u_park   min  497.1  mean  515.4  max  533.7  latest late  557.7
  ss  u_bank0  min  494.2  mean  508.1  max  522.0  latest late  544.9
  ss  u_bank1  min  490.4  mean  504.3  max  518.3  latest late  541.0
  ss  u_bank2  min  502.2  mean  516.2  max  530.1  latest late  553.9
  ss  u_bank3  min  502.1  mean  516.1  max  530.0  latest late  553.8
  ss  top      min  492.1  mean  523.4  max  673.5  latest late  718.6
  ss  memory   min  515.3  mean  515.3  max  515.3  latest late  550.9
  ss  all levels: skew 183.1 ps, from 490.4 to 673.5
  ff  top      min  316.1  mean  340.5  max  464.5  latest late  494.0
  ff  all levels: skew 167.3 ps, from 297.2 to 464.5

A partition counts as two sinks, its pin plus the least and the most
insertion of its view.  cfg_clk reaches its 86 registers in 379.7 to 441.1 ps
at SS.

.. image:: route_vas_top.png

The detailed route as written, M7 alone: the attribute copies over banks 0
and 1, and the west strip's north-south runs.

Power grid
----------

The top's grid is that of the placement, with two via settings changed.  The
default arrays between the M5 and M8 straps put V6 cuts 34 nm apart where the
DRC deck wants 45, so that stack now has a cut pitch of 78 nm, and the wide V6
cuts on the partitions' M6 straps get a pitch of 340 by 80 nm.  The supply is
fed from bumps of 16 um on a 43.2 um grid, VDD and VSS alternating, each
feeding its rail's M9 strap at four points (``[power]`` of
``signoff/vas_top.toml``).  Neither the vias nor the drop have been checked.

Sign-off
--------

``signoff run signoff/vas_top.toml --only slack,electrical`` on the final
DEF as written (shorts included) gives setup met at every corner and mode,
hold missed at a few port paths into the partitions, and slew missed on the
unbuffered nets between the partitions::

  FAIL  electrical   6 of 13 items passed
        fail slew/func/SS: 53 pins over; worst u_bank3/attr_data[128] 0.4448 ns (at most 0.3197)
        fail slew/func/TT: 9 pins over; worst g_ret_queue[2].u_ret_queue.g_item[3].u_gate.u_icg/ENA 0.3577 ns (at most 0.32)
        fail port_buffers: 74 ports meet logic with no buffer or pad between: cfg_rst_n, fe_ref0_data[28], ...
  FAIL  slack        36 of 42 items passed
        fail hold/func/FF: -0.010021 ns (at least 0), sc_launch_ready to u_park/sc_launch_ready; 17 of 32854 endpoints miss
        fail hold/shift/SS: -0.037287 ns (at least 0), scan_in[14] to u_bank3/scan_in[2]; 7 of 32882 endpoints miss
  figures: period_ns=1.176 setup_slack_ns=0.002607 hold_slack_ns=-0.037287

The worst setup path, +2.6 ps at SS, runs from bank 0's return port into the
return crossbar's output register.  Hold at FF on the extracted layout is
+12.4 ps on the top's own paths, against -9.1 ps on the global route.

Cause and fix
-------------

**Noise repairs over the partitions.**  The first route of the final views
inserted 14,120 buffers on 11,839 nets that run over the partitions on M7, to
sharpen their edges against neighbouring wires, which no limit asks for.  The
global route then missed setup by 79.6 ps and held 102,051 cells.  The
router's setting that turns these repairs off is set by the clock stage
through ``tools/top_hooks.tcl`` and kept in the database, and the second run
inserted 19 buffers at the same step.  The second run also bounded the
register tree's skew, and its partition views had been written anew.

=========================== ========== ==========
Figure at the global route  first run  second run
=========================== ========== ==========
repair buffers              14,120     19
setup WNS at SS             -79.6 ps   +15.7 ps
cells                       102,051    93,522
=========================== ========== ==========

**Shorts at the partitions' edges.**  The detailed route stopped after four
rounds with 5,865 violations, 3,970 of them shorts on M5 and M6 against the
partitions, in lines along their north and south edges (y = 170.3, 326.4,
338.1 and 396.1 um).  The views' obstructions reach 23 nm beyond the outline
at the top and the bottom, over the pins of the south and north edges.  With
the obstructions cut to the outline in copies of the two LEF views, the same
global route was routed with no violation in 60 s.  The fix belongs in the
views and needs no change at the top.

**Late registers in the central channel.**  Seven registers of the reference
counter and the replay ports' accepted flags, at (140, 222) um in the central
channel, get their clock 130 to 150 ps after the mean.  Setup repair moved
them there after the tree was built, and their leaf wire grew with the move.
They carry the all-level skew from 79 ps to 183 ps.  Fixing the registers in
place once the tree is built, or evening the tree out after the repairs,
would hold them to it.

Open and unchecked
------------------

* Detailed routing ends with 5,865 violations, so extraction, fill, the GDS
  merge and ``final.gds`` are missing.
* The skew over all levels is 183.1 ps at SS and 167.3 ps at FF against the
  limit of 100 ps.  The latest late arrival, 718.6 ps, is over the limit of
  600 ps at one of the seven late registers.
* Hold misses on the extracted layout at 17 paths from sc_launch_ready into
  vas_park (10.0 ps at FF) and at 7 paths from the scan inputs into the banks
  in the shift mode (37.3 ps at SS).
* Slew misses at 53 partition pins (0.445 ns against 0.320 ns at worst) on
  the nets from vas_park, which the floorplan keeps free of buffers, and 74
  ports have no buffer, because the top's placement buffers none.
* IR drop, DRC, LVS and the full sign-off were not run.  The feed points of
  the supply bumps are in ``signoff/vas_top.toml``.
