vas_bank floorplan and placement
================================

Netlist: synthesis stamp ``53f8fb1ba3b4``, built at SLOTS = 192 from the
bank RTL of the working tree on top of commit 0120a56 (24,192 cells, 5,779
flip-flops, 3,503 um2 of standard cells, 6 SRAMs of 3,056 um2).  Target:
``make place-vas_bank``.  The bank RTL was edited between two builds, and the
earlier netlist (stamp ``fc30745923c7``) gave the same figures at every
level.  The SLOTS = 256 figures of stamp ``8712b5d4cf63``
are kept as the earlier column.

Outline
-------

The outline comes from the netlist.  Each DFFHQN becomes an SDFH, the clock
tree, repair and hold buffers are taken as 12% more cell area, and taps as a
share of every row.  At 52% utilization and the plan's shape (height over
width 130/88):

==================================== ======================= =======================
Term                                 SLOTS = 256             SLOTS = 192
==================================== ======================= =======================
cells after scan and growth          (4,289 + 517) x 1.12    (3,503 + 421) x 1.12
                                     = 5,383 um2             = 4,395 um2
taps                                 101 um2                 79 um2
SRAMs                                3,056 um2               3,056 um2
core at 52%                          16,421 um2              14,481 um2
outline (snapped to 1.728 x 0.27 um) 107.136 x 153.360 um    100.224 x 144.720 um
==================================== ======================= =======================

The SRAMs are the same at both sizes, so they take 21% of the core now
against 19% before.  The outline is 12% smaller and still 27% above the plan's
first estimate of 88 x 130 um.

Floorplan
---------

The attribute memories stand in the south-east corner in R0, pins west.  The
eastern one faces a canyon of 10.8 um for its drivers, the western one the
main logic area.  The tag memories form a 2 x 2 block above them, in R0, pins
west toward the reference input.  Rows are cut 2 um around every memory, taps
stand 25 um apart, and the grid has M1/M2 rails, M5 straps at 5.4 um and M6
straps at 5.4 um, which are the partition's supply pins.  Pins follow the
plan's bank pin table (M4 on the west upper half, M5 on the north and south
edges, clear of the M5 straps).

.. image:: place_vas_bank.png

Results
-------

================== ================= =================
Figure             SLOTS = 256       SLOTS = 192
================== ================= =================
WNS (SS, func)     +79.1 ps          +100.0 ps
TNS                0                 0
hold WNS (ideal)   +5.6 ps           +5.7 ps
utilization        49.7%             50.0%
cells              35,687            29,604
SLVT share         4.0%              5.0%
scan chains        4 of 1,772 to     4 of 1,444 to
                   1,773 flops       1,445 flops
scan_en port loads 4                 3
================== ================= =================

At 192 slots the check stage no longer limits the bank.  The worst paths are
the output registers into their pins, which carry the partition's budget::

  100.0 stray$_SDFF_PP0_ -> stray
  109.5 u_output.ret_data[160]$_SDFF_PP0_ -> ret_data[160]
  113.0 u_input.req_ready$_SDFF_PP0_ -> req_ready

The timing is at SS with 5% OCV, 35 ps of setup uncertainty and ideal clocks,
so hold is only indicative.  The run ends with the placement, grid, clocked
and timed checks passed (``place.record.json``), and the floorplan check
passes all ten items.  The utilization stands at 50.0% because the tree and
repair have not added their cells yet.  Clock tree, routing and the final
utilization are not run here.  The bank RTL was still being changed in the
working tree when these runs were made, so a later netlist needs its own
run.
