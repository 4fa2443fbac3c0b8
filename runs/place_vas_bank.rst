vas_bank floorplan and placement
================================

Netlist: synthesis stamp ``b0a83815a5b5``, built at SLOTS = 256 from the RTL
of commit 4097f1c with the working tree's change to ``rtl/vas_bank_slots.sv``
(slot reads padded to a power of two, which changes nothing at 256), with
29,496 standard cells, 7,059 flip-flops, 4,279 um2 of standard cells and
6 SRAMs of 3,056 um2.  Placement stamp ``60effd8485de``.  Target: ``make
place-vas_bank``.  The SLOTS = 192 run used stamp ``53f8fb1ba3b4`` and the
first run at 256 stamp ``8712b5d4cf63``.  The bank RTL changed several times
between the two runs at 256, so they place different netlists.

Outline
-------

The outline comes from the netlist.  Each DFFHQN becomes an SDFH, the clock
tree, repair and hold buffers are taken as 12% more cell area, and taps as a
share of every row.  At 52% utilization and the plan's shape (height over
width 130/88):

==================================== ===================== ===================== =====================
Term                                 SLOTS = 256, first    SLOTS = 192           SLOTS = 256, final
==================================== ===================== ===================== =====================
cells after scan and growth          (4,289 + 517) x 1.12  (3,503 + 421) x 1.12  (4,279 + 515) x 1.12
                                     = 5,383 um2           = 4,395 um2           = 5,369 um2
taps                                 101 um2               79 um2                101 um2
SRAMs                                3,056 um2             3,056 um2             3,056 um2
core at 52%                          16,421 um2            14,481 um2            16,396 um2
outline (snapped to 1.728 x 0.27 um) 107.136 x 153.360 um  100.224 x 144.720 um  105.408 x 155.790 um
==================================== ===================== ===================== =====================

The SRAMs are the same at every size and take 19% of the final core (21% at
192 slots).  The final outline is 44% above the plan's first estimate of
88 x 130 um.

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

================== ================= ================= =================
Figure             SLOTS = 256,      SLOTS = 192       SLOTS = 256,
                   first                               final
================== ================= ================= =================
WNS (SS, func)     +79.1 ps          +100.0 ps         +51.5 ps
TNS                0                 0                 0
hold WNS (ideal)   +5.6 ps           +5.7 ps           +4.6 ps
utilization        49.7%             50.0%             49.7%
cells              35,687            29,604            35,703
SLVT share         4.0%              5.0%              3.7%
scan chains        4 of 1,772 to     4 of 1,444 to     4 of 1,764 to
                   1,773 flops       1,445 flops       1,765 flops
scan_en port loads 4                 3                 4
================== ================= ================= =================

In the final run the retire check limits the bank, as the synthesis estimate
of the same netlist foresaw.  ``retire_seq_q`` fans out through a tree of
buffers to the stamp compare of all 256 slots, and an OR chain then gathers
the result into ``check_retired``.  The output registers into their pins,
which carry the partition's budget, follow::

   51.5 retire_seq_q[5]$_DFF_P_ -> check_retired[2]$_DFF_P_
   92.9 stray$_SDFF_PP0_ -> stray
   96.4 u_output.ret_data[105]$_SDFF_PP0_ -> ret_data[105]
  112.5 u_input.req_ready$_SDFF_PP0_ -> req_ready

At 192 slots the check stage did not limit the bank, and the worst path was
``stray`` at +100.0 ps.

The timing is at SS with 5% OCV, 35 ps of setup uncertainty and ideal clocks,
so hold is only indicative.  The final run ends with the placement, grid,
clocked and timed checks passed (``place.record.json``).  The utilization
stands at 49.7% because the tree and repair have not added their cells yet.
``make eq-bank`` proved the synthesized netlist equal to its RTL, with
``scan_en`` held at 0.

Not run on the final placement: the floorplan check (it passed all ten items
at 192 slots), equivalence of the placed netlist, the clock tree, routing and
the final utilization.
