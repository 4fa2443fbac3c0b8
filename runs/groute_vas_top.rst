vas_top global route
====================

The placed top of ``place_vas_top.rst`` routed once on M2 to M7 (``make
groute-top``), to check the channel and west-strip track counts of the
design review (finding R10).  ``scripts/channel_usage.py`` counts, from the
router's guides, the nets that cross the busiest cut of each region on the
region's own layers (a guide of two gcells or more, a net once a layer), and
sets them against the tracks of those layers across the region.

=========================== ====== ====== ===== =========== =============
Region                      Wires  Tracks Use   Busiest cut Router excess
=========================== ====== ====== ===== =========== =============
central channel (11.52 um)  367    740    50%   y = 343     0
middle channel (11.95 um)   504    765    66%   x = 37      0
upper channel (11.95 um)    520    765    68%   x = 37      0
west strip (35.7 um)        2,240  2,292  98%   y = 168     0
M7 over banks 0 and 2       211    1,674  13%   y = 192     0
M7 over banks 1 and 3       225    1,674  13%   y = 192     0
=========================== ====== ====== ===== =========== =============

The router ends with an overflow of 4 tracks on 4 gcell edges, 1,288,860 um
of wire and 14.9% of the resources in use::

  [INFO GRT-9038] Overflow: 4 tracks on 4 gcell edges, 4 edges short of tracks.
  [INFO GRT-9011] Tightest area (28.5, 167.6) (30.8, 169.9) um: 139% of what
  detailed routing can fill; 3.8% of the die is above 100%.

The review counted about 350 signals in each horizontal channel against 770
tracks.  Each one now carries 500 to 520, because the request and return
buses of banks 1 and 3 meet the queue logic only at the channel's west mouth,
where the busiest cut lies.  That is two thirds of the tracks, and the router
fits them.  The west strip's north-south runs fill its own tracks (2,240 of
2,292 across 35.7 um, against the review's 1,396 across 16 um), while M7
over banks 0 and 2, which the plan keeps for these runs, carries only 211
wires, most of them the attribute copy for bank 2.  The router keeps the
strip's runs on the strip's own layers, so the tightest area (139%) lies in
the strip just below the middle channel, where the reference pins and bank 3's
returns come in.  That place is the detailed router's risk.

.. image:: groute_vas_top.png

The map shows wires over tracks per gcell, the worse direction of the two,
from blue (idle) through yellow (full) to red (over), with the partitions
outlined.  It is drawn from the guides, not by the router, and its capacity
leaves out rails and straps, so it marks more gcells over than the router
finds.

At the global route the estimated timing is worse than at placement: WNS
-76.6 ps, TNS -5,505 ps.  The worst paths are the request crossbar's into
banks 1 and 3, which run through the central and middle channels::

  register                                   start_register                       slack  gates  length
  u_bank3/req_rtag                           g_ref_port[0].u_ref_port.input_data  -76.6  8      335 um
  g_req_queue[1].u_req_queue.g_item[7].item  u_bank1/req_ready                    -61.1  15     362 um
  u_bank1/req_key                            g_req_queue[1].u_req_queue.count     -54.2  8      332 um
  g_ret_port[0].u_ret_port.output_item       u_bank1/ret_data                     -47.9  3      419 um

These cross the top in one cycle over 330 to 420 um of wire.  The plan keeps
two spare cycles for pipeline registers in the channels, and these paths are
where they would go.  Detailed routing, the clock tree and extraction were
not run.
