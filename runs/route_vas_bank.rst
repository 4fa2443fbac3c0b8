vas_bank clock tree, route and views
====================================

The bank at SLOTS = 192 is taken to GDS by ``make layout-vas_bank``, after
``make place-vas_bank``.  The stages are ``flow/layout/cts.tcl``,
``flow/layout/route.tcl``, the GDS merge of ``scripts/merge_gds.py`` and the
views of ``flow/layout/views.tcl``.  The final run is B7 (at the end); the
figures above it are B6's.  Each stage times the slow corner for
setup and the fast corner for hold in one session, and writes its database,
reports and a summary of both corners beside the placement's.  The final run
(B6) is made on the bank with the stray and buffered-hit fixes (synthesis
stamp ``42860fd93770``, 28,774 cells) and has the stamps ``2d2032a772b9``
(floorplan), ``6fa8ca6a5eed`` (placement), ``e6dfa9beddc5`` (clock tree),
``b02341880fcc`` (route), ``d060a23bd6ac`` (GDS) and ``eabc693630c1`` (views).

Clock tree
----------

One LVT tree runs from the ``gpu_clk`` pin to every flop, clock gate and SRAM,
built of BUFx4, BUFx8 and BUFx12f under a BUFx16f root, with clock wires
estimated on M5 and the skew bounded at 30 ps.  The six SRAMs are leaves of
the register tree.  Before the tree, the 11 clock gates whose registers
spread over more than one 40 um square get 28 clones, one for each square
(``flow/layout/gate_clones.tcl``).  In B6 the tree has 375 buffers over
8,414 sinks and seven levels, with a largest slew of 39 ps at a register.
Latency below is the midpoint of early and late arrival at each flop, as the
port budgets count it, on the routed layout.

============================ ================ ================
Latency from the clock pin   SS               FF
============================ ================ ================
flops, least                 207.7 ps         127.5 ps
flops, mean                  219.7 ps         135.4 ps
flops, most                  248.2 ps         152.1 ps
spread                       40.5 ps          24.6 ps
SRAM clock pins              211.2 to 213.1   128.3 to 132.6
============================ ================ ================

The plan allows 250 ps from a partition's clock pin to its sinks and ±30 ps
about the mean.  The latest flops are the wake registers, whose clock gates
each have a pad buffer ahead of them (below), 28.5 ps behind the mean at SS.
The clock gates sit about 110 ps ahead of the last flop, so
``report_clock_skew`` gives more than the flops' spread.

Results
-------

================== ============ ============ ============ ============ ============
Figure (B6)        Placement    Clock tree   Global route Route        Sign-off
================== ============ ============ ============ ============ ============
setup WNS, SS      +13.2 ps     -2.4 ps      +6.2 ps      +18.8 ps     +19.9 ps
setup TNS, SS      0            -2.4 ps      0            0            0
hold WNS, FF       +11.4 (SS)   +12.0 ps     +12.2 ps     +9.5 ps      +10.6 ps
DRC markers        --           --           --           0            0
cells              35,131       36,618       37,141       37,141       --
utilization        49.5%        50.7%        51.0%        51.0%        --
================== ============ ============ ============ ============ ============

Timing before the route is on estimated wires, and at the route on the
router's own extraction.  Sign-off extracts afresh and times each corner
alone.  The utilization counts cells, taps and SRAMs over the core of
108.864 x 157.140 um (die 108.864 x 157.680 um), without the fillers, and
``make measure-utilization`` reads 51.0% against the bank's 52%.  The
detailed route has 307 mm of wire on M2 to M6 and 310,997 vias.  Repair added
1,442 hold buffers after the tree, 81 of them for the shift mode, and 520 at
the global route.

.. image:: route_vas_bank.png

Runs
----

=== ================================================ =========== =========== ============
Run Change                                           Setup (SS)  Hold (FF)   Sign-off
=== ================================================ =========== =========== ============
B4  first run, core equal to the die                 +63.6 ps    +4.0 ps     whole run
B5  core one row in from the north and south edges,  +49.3 ps    +8.0 ps     whole run
    scan enable tree repaired at the global route
B6  stray and buffered-hit fixes; chains reordered   +19.9 ps    +10.6 ps    whole run
    by leaf net, clock gates cloned and padded,
    registers held through repair, shift-mode hold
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

B6 is the first bank with two wake registers, the hit buffer and the two
fixes, and the first run of the clock stage's new steps.  After the tree the
scan chains are reordered so that the flops of each leaf net follow each
other (``flow/layout/scan_reorder.tcl``): 398 links cross leaf nets, against
5,088 in the order stitched after placement.  Registers and clock gates are
held in place while the repairs run.  Hold is repaired a second time under
the shift mode's constraints.

The new logic in front of the wake registers' clock gates cost the port
paths from ``attr_valid`` their margin.  The gates are clocked about 120 ps
ahead of the flops, while the port's 880 ps budget counts from the flops'
mean arrival.  A clock gate whose enable misses setup on the new tree now
gets one pad buffer ahead of its clock pin, and its registers move with it.
Three pads met the enable easily, but put the wake registers 57 ps behind
the mean, at the port skew limit of 58.8 ps, on inputs that come from
vas_park over nets that the top keeps free of buffers.

==================== ============= ============= ==============
Setup WNS at SS      no pad        three pads    one pad (B6)
==================== ============= ============= ==============
after the tree       -30.5 ps      +12.1 ps      -2.4 ps
at the route         -4.4 ps       +5.4 ps       +18.8 ps
latest flop - mean   --            +57.5 ps      +28.5 ps
==================== ============= ============= ==============

The first and second columns are runs of the same netlist with the earlier
scan reorder, which also handed the logic behind the last flop's first
buffer to the new last flop.  Sign-off's equivalence check found three
registers whose next state had changed (``compare_rtag[27]``,
``u_input.skid_data[29]``, ``u_output.ret_rtag[1]``), and the reorder now
moves only the scan output's own path.

Sign-off
--------

The whole run on B6 (``signoff run signoff/vas_bank.toml --record``) ended
in FAIL on the supply drop alone, and on the record check, which the pending
row of the missing ``runs/signoff.csv`` failed once the run had written it
(the row is gone).  The workload run passes on the RTL and at the gate level,
so bench, coverage, mutants, gatesim and power ran for the first time on the
bank and passed::

   PASS  slack        36 of 36 items passed, 811 s
   PASS  equiv        6 of 6 items passed, 902 s
   PASS  gatesim      20 of 20 items passed, 2094 s
   PASS  drc          3 of 3 items passed, 2153 s
   FAIL  ir           0 of 2 items passed, 2219 s
         fail drop/VDD: 1.4763 % (at most 0.8), 10.3 mV at g_tag[0].u_tag.u_macro (69.337, 93.696)
         fail drop/VSS: 1.3031 % (at most 0.8), 9.12 mV at g_tag[0].u_tag.u_macro (69.337, 93.696)
   SIGNOFF FAIL vas_bank (not signed off): 25 passed; failed: ir, record;
   not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

Sign-off reads +19.9 ps of setup at SS and +10.6 ps of hold at FF, and 34.6 mW
for the workload run.  The drop is the first measured on the bank, since
earlier runs had no activity.  It peaks at the first tag SRAM, against a
limit of 0.8%.  Mending it means changing the bank's grid, and so a new
floorplan of the bank and of the top, which was not done.  The deck ran on 36 of the die's
176 windows, and the fakeram macros have no layout, so their LEF pins stood
in for them in the drc and lvs checks.

On B5 the whole run failed on the workload run, which then missed its bank
use figure on the RTL, and on the checks that need it (gatesim, power, ir,
coverage and record).  Every layout, timing and logic check passed there as
well.

The ``--only slack,electrical`` run on B5::

   PASS  electrical   13 of 13 items passed, 603 s
   PASS  slack        36 of 36 items passed, 604 s
   figures: period_ns=1.176 setup_slack_ns=0.049282 hold_slack_ns=0.007955

The worst setup path at SS runs from the ``attr_valid`` port into the enable
of the wake register's clock gate, from the port's 880 ps budget.  Hold is
thinnest at FF from the ``retire_seq[1]`` port into its register beside the
pin, which the constraints give no minimum delay outside the block.

B7: straps for the tag memories, strong output buffers
------------------------------------------------------

B7 mends B6's drop.  A tag memory is 5.5 um wide, and under the core's M5
straps at 5.4 um it met one strap pair, whose current rose to M6 through the
few V5 cuts where that strap crosses the M6 straps (about 2 mA in a single
via array next to the first tag memory).  The floorplan now gives the four
tag memories M5 straps of their own at 2.16 um, joined to their M4 supply
bars and to the M6 straps (``flow/floorplan/grid_partition.tcl``, for the
memories that ``flow/floorplan/vas_bank.tcl`` names).  The sign-off
command's analysis, rerun by hand on B6's routed database with only the grid
rebuilt, read 1.48% as built, 0.41% with straps at 2.16 um and 0.28% at
1.08 um; the wider pitch leaves more M5 tracks over the memories.

At placement every output port but the scan outputs gets a BUFx12f port
buffer that repairs keep (369), for the unbuffered nets that the top runs
between the partitions, and ``scan_en`` gets a buffer by its pin.  The views
give the mean insertion of the registers beside each model: 201.5 ps at SS,
153.4 ps at TT and 126.0 ps at FF.

================== ============ ============ ============ ============ ============
Figure (B7)        Placement    Clock tree   Global route Route        Sign-off
================== ============ ============ ============ ============ ============
setup WNS, SS      +18.4 ps     -6.9 ps      +8.3 ps      +20.5 ps     +18.7 ps
hold WNS, FF       +11.6 (SS)   +12.0 ps     +12.1 ps     +8.7 ps      +7.1 ps
DRC markers        --           --           --           0            0
utilization        49.9%        51.1%        51.4%        51.4%        51.4%
================== ============ ============ ============ ============ ============

The whole run, made by ``make signoff`` from a fresh clone with the lock
folder beside it, passed::

   SIGNOFF PASS vas_bank: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record
   figures: setup_slack_ns=0.0187 hold_slack_ns=0.0071 power_mw=34.962
   PASS  ir           2 of 2 items passed
         drop/VDD: 0.41186 % (at most 0.8), 2.88 mV at g_tag[2].u_tag.u_macro (80.839, 93.696)
         drop/VSS: 0.48414 % (at most 0.8), 3.39 mV at g_tag[2].u_tag.u_macro (80.839, 93.696)

B8: output buffers at their pins
--------------------------------

From B8 on, placement puts each output port buffer at its pin and holds it
there once legal, as in vas_park (``route_vas_park.rst``).  B7 had 70 of its
369 output buffers more than 10 um from their pins (30 um at most); in B8
none is.  B8 was built and signed off by ``make signoff`` on a clean clone
of commit 799af00, and passes::

   SIGNOFF PASS vas_bank: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record
   figures: setup_slack_ns=0.023272 hold_slack_ns=0.005829 power_mw=34.929

Its utilization is 51.4% against 52%.
