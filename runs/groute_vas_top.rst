vas_top global route
====================

The placed top of ``place_vas_top.rst`` is routed on M2 to M7 by ``make
groute-top``.  ``scripts/channel_usage.py`` counts, from the router's guides,
the nets that cross the busiest cut of each region on the region's own layers
(a guide of two gcells or more, a net once a layer), and sets them against
the tracks of those layers across the region.  The partitions block M1 to M6
under their outlines, so only M7 crosses them.

The overflow at 192 slots
-------------------------

The first route of the SLOTS = 192 netlists ended with 1,636 overflowing gcell
edges, against 4 in the first route at 256 slots, with the tightest area
(125%) at the west mouth of the upper channel, at (37.6, 337.4) um.  The upper channel carried
659 wires across its busiest cut (86% of its tracks), while M7 over banks 0
and 2 carried 123 (8%).

The nets through that mouth were not the banks' own buses.  Of the 614 nets
that crossed the upper channel at x = 37.9 um, at least 330 were vas_park's
``attr_west_data`` copy on its way to banks 0 and 2, and most of the rest were
buffers of the same kind.  Placement's repair had put about 2,200 buffers on
the 988 nets between vas_park and the banks, since the copy for banks 2 and 3
runs 170 um.  The straight way of those nets lies over bank 0 or bank 1,
where no cell can stand, so legalization moved the buffers to the nearest
free rows: the west strip for the west copy, and the channels, the
coordinator region and the east reserve for the east copy.  Each bit of the
west copy then ran from its pin west along the upper channel to a buffer in
the strip, back east to bank 0 and down the strip and the middle channel to
bank 2.  About 210 of the nets that crossed the strip at y = 250 um were such
detours.  The plan sends this copy down on M7 over bank 0, which is the only
layer that crosses it.

.. image:: groute_vas_top_detour.png

The map shows wires over tracks per gcell, the worse direction of the two,
from blue (idle) through yellow (full) to red (over), with the partitions
outlined.  It is drawn from the guides, not by the router, and its capacity
leaves out rails and straps, so it marks more gcells over than the router
finds.  Above, the first route at 192 slots: the upper channel and the strip
are lit by the detours, and the banks are nearly dark.

The fix
-------

The top's floorplan marks every net whose only pins are partition pins as
don't-touch, so that repair leaves them without buffers.  Both ends have a
pin buffer in their partition, and 170 um of M7 takes a small part of the
880 ps that the partitions leave the top.  The copies now run straight down
over banks 0 and 1, where M7 carries a quarter of its tracks.

The top had no setup repair at any stage, so its slack moved with every
placement.  The route now starts with a setup repair on the placement's
parasitics, followed by legalization, and the router then routes the
repaired netlist.

Four runs were made at 192 slots.  The first carried the don't-touch nets
alone.  The second added the setup repair and gave the router all 50 rounds,
since it had stopped after 13.  That setting changed nothing (the router still
stopped after 10, with the same result), so the third run took it out again
and matched the second exactly.  The fourth moved the tile table memory out of
the east reserve (``place_vas_top.rst``), which placed the top anew.  The
route was repeated after a change to the report's format alone, and the whole
flow once more on the bank's newer netlist, with the same figures both times.

SLOTS then went back to 256 (``slots.rst``), and ``make groute-top`` reran
every level at 256 with the scripts of the fourth run.  That run is the final
one.

Results
-------

The final run routes the top of synthesis stamp ``9b61b148889e`` and
placement stamp ``9049dba14124`` (route stamp ``01110e37d882``).  Its setup
repair starts from -1.4 ps, inserts 78 buffers, resizes 8,794 cells and
rebuilds 187 cones of logic, which leaves 60,530 cells at 69.0%
utilization.  The router printed its last count after the
twelfth of its 50 extra rounds.

================================ ========== ========== ========== ========== ========== ==========
Figure                           SLOTS 256, 192, first run 1      runs 2, 3  run 4      SLOTS 256,
                                 first                                                  final
================================ ========== ========== ========== ========== ========== ==========
placement WNS                    -17.5 ps   +20.0 ps   -86.4 ps   -86.4 ps   +76.6 ps   -1.4 ps
route WNS                        -76.6 ps   -8.7 ps    -137.0 ps  +50.8 ps   +101.6 ps  +88.4 ps
route TNS                        -5,505 ps  -8.7 ps    -797.5 ps  0          0          0
route hold WNS (ideal)           n/a        +4.6 ps    +5.5 ps    +5.5 ps    +4.5 ps    +6.9 ps
router overflow (gcell edges)    4          1,636      176        176        880        185
tightest area                    139%       125%       119%       118%       119%       120%
die above 100%                   3.8%       3.7%       1.9%       1.7%       2.2%       2.3%
wire length (um)                 1,288,860  1,247,290  1,130,975  1,118,110  1,137,540  1,163,042
central channel                  50%        49%        44%        46%        43%        44%
middle channel                   66%        73%        49%        50%        46%        50%
upper channel                    68%        86%        38%        38%        39%        39%
west strip                       98%        75%        73%        73%        70%        73%
M7 over banks 0 and 2            13%        8%         25%        26%        25%        23%
M7 over banks 1 and 3            13%        11%        25%        24%        25%        24%
================================ ========== ========== ========== ========== ========== ==========

At 256 slots the strip is 35.7 um wide and counted against 2,292 tracks, and
the middle and upper channels against 758.  At 192 the strip was 36.9 um and
2,367 tracks, and those channels 766 tracks.  The final run's report::

  region                    wires tracks    use       at  overflow  gcells
  central channel             327    737  44.4% y= 176.9         -       -
  middle channel              377    758  49.7% x=  36.7         -       -
  upper channel               292    758  38.5% x= 133.7         -       -
  west strip                 1671   2292  72.9% y= 167.0         -       -
  M7 over banks 0 and 2       387   1647  23.5% y= 188.9         -       -
  M7 over banks 1 and 3       392   1647  23.8% y= 188.9         -       -
  router overflow 185, congested gcell edges not reported, gcells over capacity in the map 1694 (gcell 0.57 um)

.. image:: groute_vas_top.png

The detours stay out of the upper channel (86% in the first route at 192,
39% in the final run) and the copies show as the stripes of M7 over banks 0
and 1.  What is left lies in the west strip, and the final run's tightest
area, at (28.5, 175.6) um, is in the strip beside the middle channel's west
mouth.  In run 4 the strip's M3 carried 64% of its tracks on average, up to 126% in
single gcells.  These are the return crossbar's north-south runs between the
banks' return pins and the interleaved port pins, and no setting here moves
them.  The overflow that remains changes with the placement (176 and 880
edges for two placements at 192 slots that differ only by the tile table
memory's 0.22 um), and the final run's 185 lies in the same range.  The
router's own estimate of detailed routing, run by hand on run 4's route, said
that the design would route, with 2% of the die above 100%.  On the first
route at 192 slots it had foreseen some 11,000 detailed-routing faults.

The final route's worst paths, all met, are an input path from the front
end's reference port (530 ps of input delay) into the replay port's
generation register, and the request crossbar's paths into banks 3 and 1::

  88.4 fe_ref1_data[30] -> g_ref_port[1].u_ref_port.input_generation$_DFFE_PP_
  90.6 g_req_queue[3].u_req_queue.count[1]$_SDFF_PP0_ -> u_bank3
  97.0 g_ref_port[0].u_ref_port.input_data[0]$_DFFE_PP_ -> u_bank1

The stray counter, which limited the placement, meets with 117.9 ps after
the repair.

Open and unchecked
------------------

* The overflow is not near zero: 185 edges in the final run.  Relief for the
  strip needs a wider strip, fewer north-south runs (the return pin plan) or
  its N-S runs on M7 over banks 0 and 2, which they can only reach through
  the channels.  None of these was tried within the runs allowed.
* The figure of 185 is the router's last printed count, after its twelfth
  extra round.  It began a thirteenth round and printed no count for it, and
  its final congestion table shows no overflow on any layer.  Which of the
  two holds was not checked.
* The router writes no congestion file, so the overflow by region is not
  known, and the report shows it as ``-``.
* The setup repair rebuilds some logic cones (187 in the final run, 278 in
  run 4).  The top's netlist is not checked for equivalence, and the repaired
  netlist lives only in ``groute.odb``.
* At the final route 222 pins exceed their slew limit, up to 983 ps against
  320 ps.  By their placed positions 206 of them lie in the strip and 11 in
  the central channel, all at the inputs of buffers that placement's repair
  set against its own wire estimate.  Four are attribute pins of banks 2 and 3 (up to 322 ps
  against 284 ps), and one is on a cell that the setup repair added.  Run 4
  had 217, 207 of them in the strip.
* The router's estimate of detailed routing was not run on the final route.
  Detailed routing, the clock tree and extraction were not run, so no DRC
  count exists.
