vas_park floorplan and placement
================================

Netlist: synthesis stamp ``4c2502e7abd5`` at SLOTS = 256 (20,216 standard
cells, 7,799 flip-flops, 3,541 um2 of standard cells, 2 SRAMs of 1,405 um2),
placement stamp ``fd6821559b3e``.  Target: ``make place-vas_park``.  The
SLOTS = 192 run used stamp ``3aa08242490a`` and the first run at 256 stamp
``c9327ba8f5da``.  vas_park holds no slot state, so its netlist has the same
size at every value, and it was synthesized again only because the package
changed.

Outline
-------

================================== =========================================
Term                               Value (every run)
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
pins west, at x = 72.7 and 100.2 um.  They end at the central channel's east
edge, so they sit over bank 0's control pins and the central channel.  The
5.3 um strip below them holds the launch, park and wake registers of the
south pins.  The south pins sit over their bank's pins: ``attr_west_data``
bit k directly above bank 0's ``attr_data`` bit k, ``attr_east_data`` above
bank 1's, and each bank's control pins above that bank column's, shifted to
the nearest free track.  The clock, reset and scan pins are at the middle of
the south edge, and the ``sc_*`` pins spread along the north edge outside the
memories.

vas_park ends 28.8 um short of bank 1's east edge (18.4 um at 192 slots,
where the banks were 5.2 um narrower).  The control pins that bank 1's column
would put past that end are packed into the last 34 um of the south edge, at
about twice the density of the rest.

.. image:: place_vas_park.png

Results
-------

================== ================= ================= =================
Figure             SLOTS = 256,      SLOTS = 192       SLOTS = 256,
                   first                               final
================== ================= ================= =================
WNS (SS, func)     +35.8 ps          +53.9 ps          +56.6 ps
TNS                0                 0                 0
hold WNS (ideal)   +3.9 ps           +5.6 ps           +1.7 ps
utilization        51.5%             51.5%             51.5%
cells              24,862            25,021            24,918
SLVT share         8.9%              8.4%              9.2%
scan chains        4 of 1,949 to     4 of 1,949 to     4 of 1,949 to
                   1,950 flops       1,950 flops       1,950 flops
scan_en port loads 7                 3                 6
================== ================= ================= =================

Worst paths of the final run, all met, are the output registers of the bank
links, which drive pins across the partition's width::

  56.6 u_attr.attr_west_data[5]$_SDFF_PP0_ -> attr_west_data[5]
  61.1 u_attr.bank_attr_entry[11]$_SDFFE_PP0P_ -> bank_attr_entry[11]

Hold is thinnest at +1.7 ps, from the ``scan_in[2]`` port into
``u_launch.input_item[13]``.  With ideal clocks this figure is only
indicative.

The final run ends with the placement, grid, clocked and timed checks passed.
The floorplan check (all nine items passed at 192 slots), the clock tree,
routing and hold with a propagated clock were not run on it.
