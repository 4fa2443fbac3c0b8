vas_bank floorplan and placement
================================

Netlist: synthesis stamp ``8712b5d4cf63`` (29,564 cells, 7,091 flip-flops,
4,289 um2 of standard cells, 6 SRAMs of 3,056 um2).  Target: ``make
place-vas_bank``.

Outline
-------

The outline comes from the netlist.  Each DFFHQN becomes an SDFH (+517 um2),
the clock tree, repair and hold buffers are taken as 12% more cell area, and
taps as a share of every row.  At 52% utilization and the plan's shape (height
over width 130/88):

==================================== ===================
Term                                 Value
==================================== ===================
cells after scan and growth          (4,289 + 517) x 1.12 = 5,383 um2
taps                                 101 um2
SRAMs                                3,056 um2
core                                 8,539 / 0.52 = 16,421 um2
outline (snapped to 1.728 x 0.27 um) 107.136 x 153.360 um
==================================== ===================

The plan's first estimate was 88 x 130 um for 2,900 um2 of cells.  The
synthesized bank holds 48% more cell area before scan, and the outline grew
with it (16,430 um2 against 11,440).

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

================== ==========
Figure             Placement
================== ==========
WNS (SS, func)     +79.1 ps
TNS                0
hold WNS (ideal)   +5.6 ps
utilization        49.7%
cells              35,687
SLVT share         4.0%
scan chains        1,772 to 1,773 flops, 4 chains
scan_en port loads 4
================== ==========

Worst paths, all met, start at the registered compare of cycle 3 and end in
the check stage, as the plan expects::

  79.1 compare_set[5]$_DFF_P_ -> check_newer[1]$_DFF_P_
  79.6 req_seq[6] -> u_input.input_data[37]$_DFFE_PP_
  96.6 stray$_SDFF_PP0_ -> stray

The timing is at SS with 5% OCV, 35 ps of setup uncertainty and ideal clocks,
so hold is only indicative.  The run ends with the placement, grid, clocked
and timed checks passed (``place.record.json``).  The floorplan check passes
all ten items.

The utilization stands at 49.7% because the tree and repair have not added
their cells yet.  Clock tree, routing and the final utilization are not run
here.  An earlier run, before the constraints were read after the chain
stitch, timed the chain's last flop into ``scan_out`` against 880 ps of
output delay (61.4 ps of slack on that path).  The functional mode's false
path had been dropped, because the RTL still tied ``scan_out`` low when the
constraints were read.
