vas_park floorplan and placement
================================

Netlist: synthesis stamp ``c9327ba8f5da`` (20,218 cells, 7,799 flip-flops,
3,541 um2 of standard cells, 2 SRAMs of 1,405 um2).  Target: ``make
place-vas_park``.

Outline
-------

================================== =========================================
Term                               Value
================================== =========================================
cells after scan and growth        (3,541 + 569) x 1.12 = 4,603 um2
taps                               57 um2
SRAMs                              1,405 um2
core                               6,065 / 0.54 = 11,231 um2
outline (plan's shape, 50 / 166)   193.536 x 58.050 um
================================== =========================================

The plan's first estimate was 166 x 50 um for 2,700 um2 of cells (3,100 with
the attribute buffer).

Floorplan
---------

The two record memories stand side by side against the north edge, in R0 with
pins west, and end at the central channel's west edge, so they sit over bank
0's control pins (x = 74.4 and 101.9 um).  The 5.3 um strip below them holds
the launch, park and wake registers of the south pins.  The south pins sit
over their bank's pins: ``attr_west_data`` bit k directly above bank 0's
``attr_data`` bit k, ``attr_east_data`` above bank 1's, and each bank's
control pins above that bank column's, shifted to the nearest free track.
The clock, reset and scan pins are at the middle of the south edge, and the
``sc_*`` pins spread along the north edge outside the memories.

.. image:: place_vas_park.png

Results
-------

================== ==========
Figure             Placement
================== ==========
WNS (SS, func)     +35.8 ps
TNS                0
hold WNS (ideal)   +3.9 ps
utilization        51.5%
cells              24,862
SLVT share         8.9%
scan chains        1,949 to 1,950 flops, 4 chains
scan_en port loads 7
================== ==========

Worst paths, all met, are the output registers of the attribute copies, which
drive pins across the partition's width::

  35.8 u_attr.attr_west_data[50]$_SDFF_PP0_ -> attr_west_data[50]
  56.4 u_attr.attr_east_data[181]$_SDFF_PP0_ -> attr_east_data[181]

The run ends with the placement, grid, clocked and timed checks passed, and
the floorplan check passes all nine items.  The clock tree, routing and hold
with a propagated clock are not run here.
