vas_bank clock tree, route and views
====================================

The bank at SLOTS = 192 (synthesis stamp ``93a3850fd2c3``) is taken to GDS
by ``make layout-vas_bank``, after ``make place-vas_bank``.  The stages are
``flow/layout/cts.tcl``, ``flow/layout/route.tcl``, the GDS merge of
``scripts/merge_gds.py`` and the views of ``flow/layout/views.tcl``.  Each
stage times the slow corner for setup and the fast corner for hold in one
session, and writes its database, reports and a summary of both corners
beside the placement's.  The final run (B5) has the stamps ``480f64ebd349``
(floorplan), ``44d2d56947fc`` (placement), ``8f10591ca8de`` (clock tree),
``ad430a29fb8a`` (route), ``cb8387ed3c52`` (GDS) and ``fe7b8f56e6c1`` (views).

Clock tree
----------

One LVT tree runs from the ``gpu_clk`` pin to every flop, clock gate and SRAM,
built of BUFx4, BUFx8 and BUFx12f under a BUFx16f root, with clock wires
estimated on M5 and the skew bounded at 30 ps.  The six SRAMs are leaves of
the register tree.  In B5 the tree has 163 buffers over 5,785 sinks and five
levels, with a largest slew of 40 ps at a register.  Latency below is the
midpoint of early and late arrival at each flop, as the port budgets count
it, on the routed layout.

============================ ================ ================
Latency from the clock pin   SS               FF
============================ ================ ================
flops, least                 181.8 ps         112.5 ps
flops, mean                  186.9 ps         116.5 ps
flops, most                  194.3 ps         121.1 ps
spread                       12.5 ps          8.6 ps
SRAM clock pins              186.4 to 189.2   114.2 to 119.5
============================ ================ ================

The plan allows 250 ps from a partition's clock pin to its sinks and ±30 ps
about the mean.  The clock gates sit about 130 ps ahead of the last flop, so
``report_clock_skew`` gives some 160 ps at SS, which is the gates' enable
checks and not the flops' spread.

Results
-------

================== ============ ============ ============ ============ ============
Figure (B5)        Placement    Clock tree   Global route Route        Sign-off
================== ============ ============ ============ ============ ============
setup WNS, SS      +87.6 ps     +29.8 ps     +36.9 ps     +49.7 ps     +49.3 ps
setup TNS, SS      0            0            0            0            0
hold WNS, FF       +2.8 (ideal) +11.5 ps     +11.3 ps     +6.5 ps      +8.0 ps
overflow           --           --           0            --           --
DRC markers        --           --           --           0            0
cells              29,558       31,183       31,643       31,643       --
utilization        50.2%        51.4%        51.7%        51.7%        --
================== ============ ============ ============ ============ ============

Timing before the route is on estimated wires, and at the route on the
router's own extraction.  Sign-off extracts afresh and times each corner
alone (TT: +105.0 ps setup, +14.3 ps hold).  The utilization counts cells,
taps and SRAMs over the 100.224 x 144.450 um die, without the fillers.  The
first pass of the global route ran over on 848 gcell edges, which the router
cleared.  The detailed route has 251 mm of wire on M2 to M6 and 325,081
vias.  Repair added 1,779 hold buffers after the tree and 459 at the global
route.

.. image:: route_vas_bank.png

Runs
----

=== ================================================ =========== =========== ============
Run Change                                           Setup (SS)  Hold (FF)   Sign-off
=== ================================================ =========== =========== ============
B4  first run, core equal to the die                 +63.6 ps    +4.0 ps     whole run
B5  core one row in from the north and south edges,  +49.3 ps    +8.0 ps     whole run
    scan enable tree repaired at the global route
=== ================================================ =========== =========== ============

In B4 the rails on the north and south edges, and the vias that join the M5
straps to them, reached 23 nm past the die.  ``write_abstract_lef
-bloat_occupied_layers`` covers the extent of all shapes, so every layer's
obstruction in the bank's view stood 23 nm outside its outline, and the
top's router found its wires short against it.  In B5 the core stands one
row (0.27 um) in from those edges, the attribute SRAMs stand on the first M4
track above the core's edge, and the view's obstructions equal the outline::

   B4    RECT  0 -0.023 100.224 144.473 ;
   B5    RECT  0 0 100.224 144.45 ;

The new placement moved the worst setup path, and its sign-off slack fell
from +63.6 to +49.3 ps.  The scan enable's tree is repaired at the global
route with the case analysis on ``scan_en`` lifted (``route_vas_park.rst``),
which put one buffer into the bank.

Sign-off
--------

The whole run on B5 (``signoff run signoff/vas_bank.toml``) ended in FAIL,
as the one on B4 did.  Every layout, timing and logic check passed:
placement, macros, grid, routing, drc, lvs, equiv, rtl, structure,
crossings, size, corners, parasitics, slack, clocks, electrical, sdc,
constrained and exceptions.  What failed follows from the workload run,
which misses its bank use figure on the RTL already (``tb/pending``)::

   FAIL  gatesim      18 of 20 items passed, 1460 s
   ERROR power        0 of 1 items passed, 816 s
   ERROR ir           0 of 1 items passed, 816 s
   ERROR coverage     1 of 2 items passed, 1002 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL vas_bank (not signed off): 21 passed; failed: coverage,
   gatesim, power, ir, record; open: bench, mutants

The workload run fails alike on the synthesized and the routed netlist, from
every start, and the other gate-level runs pass on both.  Power and drop need
that run's activity, so neither was measured.  The record check wants a row
of ``runs/signoff.csv``, which only a whole run with ``--record`` writes.
The deck ran on a sample of the die's windows, and the fakeram macros have
no layout, so their LEF pins stood in for them in the drc and lvs checks.
Sign-off reads a mean clock latency of 185.5 ps at SS, 11.6 ps of skew and
32 ps of clock slew.

The ``--only slack,electrical`` run on B5::

   PASS  electrical   13 of 13 items passed, 603 s
   PASS  slack        36 of 36 items passed, 604 s
   figures: period_ns=1.176 setup_slack_ns=0.049282 hold_slack_ns=0.007955

The worst setup path at SS runs from the ``attr_valid`` port into the enable
of the wake register's clock gate, from the port's 880 ps budget.  Hold is
thinnest at FF from the ``retire_seq[1]`` port into its register beside the
pin, which the constraints give no minimum delay outside the block.
