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
edges, against 4 at 256 slots, with the tightest area (125%) at the west
mouth of the upper channel, at (37.6, 337.4) um.  The upper channel carried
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

Four runs were made.  The first carried the don't-touch nets alone.  The
second added the setup repair and gave the router all 50 rounds, since it had
stopped after 13.  That setting changed nothing (the router still stopped
after 10, with the same result), so the third run took it out again and
matched the second exactly.  The fourth moved the tile table memory out of
the east reserve (``place_vas_top.rst``), which placed the top anew.  The
route was repeated after a change to the report's format alone, and the
whole flow once more on the bank's newer netlist, with the same figures
both times.

================================ ========== =========== =========== =========== ===========
Figure                           SLOTS 256  192, first  run 1       runs 2, 3   run 4
                                                                                (final)
================================ ========== =========== =========== =========== ===========
placement WNS                    -17.5 ps   +20.0 ps    -86.4 ps    -86.4 ps    +76.6 ps
route WNS                        -76.6 ps   -8.7 ps     -137.0 ps   +50.8 ps    +101.6 ps
route TNS                        -5,505 ps  -8.7 ps     -797.5 ps   0           0
route hold WNS (ideal)           n/a        +4.6 ps     +5.5 ps     +5.5 ps     +4.5 ps
router overflow (gcell edges)    4          1,636       176         176         880
tightest area                    139%       125%        119%        118%        119%
die above 100%                   3.8%       3.7%        1.9%        1.7%        2.2%
wire length (um)                 1,288,860  1,247,290   1,130,975   1,118,110   1,137,540
central channel                  50%        49%         44%         46%         43%
middle channel                   66%        73%         49%         50%         46%
upper channel                    68%        86%         38%         38%         39%
west strip                       98%        75%         73%         73%         70%
M7 over banks 0 and 2            13%        8%          25%         26%         25%
M7 over banks 1 and 3            13%        11%         25%         24%         25%
================================ ========== =========== =========== =========== ===========

The strip at 256 slots was 35.7 um wide and counted against 2,292 tracks; at
192 it is 36.9 um and 2,367 tracks.  The final run's report::

  region                    wires tracks    use       at  overflow  gcells
  central channel             319    737  43.3% y= 169.3         -       -
  middle channel              352    766  46.0% x=  37.9         -       -
  upper channel               299    766  39.0% x= 132.9         -       -
  west strip                 1653   2367  69.8% y= 168.0         -       -
  M7 over banks 0 and 2       395   1565  25.2% y= 181.3         -       -
  M7 over banks 1 and 3       385   1566  24.6% y= 181.3         -       -
  router overflow 880, congested gcell edges not reported, gcells over capacity in the map 1345 (gcell 0.57 um)

.. image:: groute_vas_top.png

The detours are gone from the upper channel (86% to 39%) and the copies show
as the stripes of M7 over banks 0 and 1.  What is left lies in the west
strip, on its vertical layers (M3 at 64% of its tracks on average over the
strip, up to 126% in single gcells), and at the middle channel's west mouth,
where the final run's tightest area lies.
These are the return crossbar's north-south runs between the banks' return
pins and the interleaved port pins, and no setting here moves them.  The
overflow that remains changes with the placement (176 and 880 edges for two
placements that differ only by the tile table memory's 0.22 um), so both
figures should be read as one level.  The router's own estimate of detailed
routing, run by hand on the final route, says that the design will route,
with 2% of the die above 100%.  On the first route at 192 slots it had
foreseen some 11,000 detailed-routing faults.

The final route's worst paths are the request crossbar's into banks 1 and 3,
all met::

  101.6 g_ref_port[2].u_ref_port.input_data[1]$_DFFE_PP_ -> u_bank1
  103.5 g_req_queue[3].u_req_queue.count[0]$_SDFF_PP0_ -> u_bank3

Open and unchecked
------------------

* The overflow is not near zero: 880 edges against 4 at 256 slots.  Relief
  for the strip needs a wider strip, fewer north-south runs (the return pin
  plan) or its N-S runs on M7 over banks 0 and 2, which they can only reach
  through the channels.  None of these was tried within the runs allowed.
* The router writes no congestion file, so the overflow by region is not
  known, and the report shows it as ``-``.  Before this change the report
  read that missing file as zero.
* The setup repair rebuilds some logic cones (278 in the final run).  The
  top's netlist is not checked for equivalence, and the repaired netlist
  lives only in ``groute.odb``.
* At the route 217 pins exceed their slew limit, 207 of them in the strip,
  on nets that placement's repair buffered against its own wire estimate.
  The first route at 192 slots had such violations too, but its report was
  not kept for a count.
* Detailed routing, the clock tree and extraction were not run, so no DRC
  count exists.
