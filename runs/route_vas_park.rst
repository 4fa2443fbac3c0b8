vas_park clock tree, route and views
====================================

vas_park (synthesis stamp ``2ac29f809ab4``) is taken to GDS by ``make
layout-vas_park`` with the bank's scripts (``route_vas_bank.rst``).  The
final run is P8 (below).  P7 has the stamps ``47a407be568c`` (floorplan), ``b026c2c9954c``
(placement), ``d1939ec2f323`` (clock tree), ``c162fef219d1`` (route),
``776d882d405a`` (GDS) and ``7567067fba14`` (views).

Clock tree
----------

In P7 the tree has 474 buffers over 7,881 sinks and seven levels, with a
largest slew of 40 ps at a register.  Its cells, wires and skew bound are the
bank's, the two record SRAMs are leaves of the register tree, and 17 clock
gates have 44 clones.  Latency is taken as in the bank's record, on the
routed layout.

============================ ================ ================
Latency from the clock pin   SS               FF
============================ ================ ================
flops, least                 181.0 ps         108.9 ps
flops, mean                  188.9 ps         114.4 ps
flops, most                  199.5 ps         119.4 ps
spread                       18.5 ps          10.5 ps
SRAM clock pins              182.4 to 184.4   111.8 to 113.9
============================ ================ ================

Results
-------

================== ============ ============ ============ ============ ============
Figure (P7)        Placement    Clock tree   Global route Route        Sign-off
================== ============ ============ ============ ============ ============
setup WNS, SS      +50.0 ps     +32.1 ps     -10.4 ps     +8.7 ps      +37.5 ps
setup TNS, SS      0            0            -13.0 ps     0            0
hold WNS, FF       +5.6 (SS)    +12.0 ps     +10.8 ps     +7.6 ps      +8.2 ps
DRC markers        --           --           --           0            0
cells              25,427       27,196       27,802       27,802       --
utilization        51.0%        53.1%        53.6%        53.6%        --
================== ============ ============ ============ ============ ============

The utilization counts cells, taps and SRAMs over the core of 196.992 x
58.590 um (die 196.992 x 59.130 um), without the fillers, and ``make
measure-utilization`` reads 53.6% against vas_park's 54%.  The detailed
route has 246 mm of wire on M2 to M6 and 243,026 vias.  Repair added 1,527
hold buffers after the tree, 8 of them for the shift mode, and 413 at the
global route.  The worst setup paths are again the attribute copies' output
registers into their pins, which the global route reads slower than the
extraction of the routed wires.

.. image:: route_vas_park.png

vas_park as routed in P10 (``make signoff`` at commit 136f373).

Runs
----

=== ======================================================= =========== =========== =================
Run Change                                                  Setup (SS)  Hold (FF)   Sign-off
=== ======================================================= =========== =========== =================
P4  first run                                               +44.6 ps    +3.2 ps     slack, electrical
P5  hold repair's limit on buffers raised to 40% of cells   +40.6 ps    +7.8 ps     whole run
P6  core one row in from the north and south edges, scan    +45.0 ps    +7.5 ps     slack, electrical,
    enable tree repaired at the global route                                        structure
P7  chains reordered by leaf net after the tree, outline    +37.5 ps    +8.2 ps     whole run
    from vas_park's own growth, strong attribute port
    buffers, clock gates cloned, registers held, shift-mode
    hold
=== ======================================================= =========== =========== =================

In P4 the hold repair after the tree stopped at its default limit of
buffers, 20% of the cells::

   [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after
   inserting 4994 buffers

The scan links run from each flop's QN straight into the next flop's SI, and
with the 5% derates on a 200 ps tree most of the 7,800 links fall short of
the 12 ps margin.  The links that the repair did not reach ended at +3.2 ps
at sign-off.  P5 raises the limit to 40% in both hold repairs, adds some
1,500 hold buffers for 0.4 points of utilization, and reaches +7.8 ps.

P6 moves the core one row in from the north and south edges, as in the bank
(B5), so that the rails and strap vias stay inside the die and the view's
obstructions end at the outline.  The record SRAMs stand on the M4 track
below the core's upper edge.  The first sign-off of the new placement found
28 scan enable pins of ``u_attr`` over the slew limit at SS (0.353 ns against
0.32).  The router's own report showed none of them: ``scan_en`` is held by
case analysis in both modes, and repair then leaves the enable's tree alone,
while sign-off checks its slew.  A margin of 20% alone did not help (33 pins
over).  The repair at the global route now lifts the case analysis, keeps 20%
of the slew limit and 10% of the load limit in hand, and reads the
constraints again after it, which put 11 buffers on 10 nets of the tree and
cleared them.

P6 still came out at 57.9% against vas_park's 54%.  Its outline allowed 12%
for what the tree and the repairs add to the scanned netlist, and the hold
buffers alone took more: the chains were stitched by location before the
tree existed, so 5,900 of the 7,900 scan links ran between flops of
different leaf nets, each across the leaves' skew with no logic to absorb
it.  The chains are now reordered after the tree, each keeping its flops and
ends, so that the flops of one leaf net follow each other.  Only the links
between leaf nets are then at risk, 417 of them in P7.  On P6's netlist the
reorder alone brought the hold buffers after the tree from 6,286 to 1,730 and
the routed utilization from 57.9% to 54.3%.

What remains of the growth was measured on the reordered runs: 13.7% over
the scanned netlist, against 8.3% in the bank.  ``scripts/plan_floorplan.py``
now takes each partition's own share (14% for vas_park) and counts the
core's inset of one row at the north and south edges, which it had left in
the core area.  The outline grew from 195.264 x 58.320 um to 196.992 x
59.130 um.

==================== ============ ============ ============
Figure               P6           reorder only P7
==================== ============ ============ ============
links across leaves  5,900        420          417
hold buffers, tree   6,286        1,730        1,527
utilization, routed  57.9%        54.3%        53.6%
==================== ============ ============ ============

The attribute copies leave vas_park through its port buffers and run down
the top's channels to two banks each, up to 300 um with no repeater.  Their
port buffers, BUFx2 and BUFx3 after repair, left 53 bank pins over the slew
limit at the top (0.445 ns against 0.320 ns).  The placement now gives these
512 buffers a BUFx6f and keeps the later repairs off them.

Sign-off
--------

The whole run on P7 (``signoff run signoff/vas_park.toml --record``) failed
on two rows of ``signoff/pending`` alone, which the run read as it started
and which no longer held: the mutant draw now passes both bars, and the run
wrote its own rows of ``runs/signoff.csv``.  Both rows are gone, and no check
failed on the design::

   FAIL  mutants      2 of 3 items passed, 1721 s
         fail pending/*: nothing fails under the pending row vas_park:mutants: remove the row
   PASS  ir           2 of 2 items passed, 977 s
   PASS  gatesim      20 of 20 items passed, 1602 s
   PASS  drc          3 of 3 items passed, 1603 s
   SIGNOFF FAIL vas_park (not signed off): 25 passed; failed: mutants, record;
   not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

Sign-off reads +37.5 ps of setup at SS, +8.2 ps of hold at FF and 17.2 mW for
the workload run, and the drop is 0.29% of VDD and 0.25% of VSS against 0.8%.
The flow's own extraction had read +8.7 ps of setup on the attribute copies'
output paths, which sign-off's extraction reads faster.

On P5 the whole run failed on the workload run, which then missed its bank
use figure on the RTL, on the checks that need it, and on 30 constant outputs
(bits 63 to 34 of ``sc_launch_data``, reserved and driven low), which are now
listed under ``[[allow]]`` in ``signoff/vas_park.toml``.

On P6, ``--only slack,electrical`` and ``--only structure`` passed::

   PASS  electrical   13 of 13 items passed, 489 s
   PASS  slack        36 of 36 items passed, 490 s
   PASS  structure    7 of 7 items passed, 51 s
   figures: period_ns=1.176 setup_slack_ns=0.044969 hold_slack_ns=0.007457

The worst setup path at SS is ``scan_in[0]`` into
``u_attr.bank_attr_entry[0]``, from the chain input's 880 ps budget in the
functional mode, and the worst hold at FF is inside the attribute buffer
(``u_attr.input_data[42]`` into ``u_attr.g_entry[0].data_held[0]``).  The
whole run was not repeated on P6.

P8: strong output buffers
-------------------------

P8 differs from P7 only at placement: every output port but the scan outputs
gets a BUFx12f port buffer that later repairs keep (740 of them, against the
512 BUFx6f of the attribute copies before), because the top found 15
partition pins over their slew limit on the unbuffered nets between the
partitions (``route_vas_top.rst``, T10), and ``scan_en``, which met logic
directly, gets a buffer by its pin.  Its views also give the mean insertion
of its registers: 179.7 ps at SS, 135.7 ps at TT and 111.1 ps at FF.

================== ============ ============ ============ ============ ============
Figure (P8)        Placement    Clock tree   Global route Route        Sign-off
================== ============ ============ ============ ============ ============
setup WNS, SS      +40.5 ps     +37.8 ps     -0.9 ps      +12.1 ps     +45.5 ps
hold WNS, FF       +5.7 (SS)    +12.0 ps     +7.9 ps      +5.9 ps      +9.2 ps
DRC markers        --           --           --           0            0
utilization        51.9%        54.0%        54.6%        54.6%        54.6%
================== ============ ============ ============ ============ ============

The whole run, made by ``make signoff`` from a fresh clone with the lock
folder beside it, passed::

   SIGNOFF PASS vas_park: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record
   figures: setup_slack_ns=0.04554 hold_slack_ns=0.009202 power_mw=17.203
   ir_drop_pct=0.2746 utilisation_pct=54.62

The same layout, built and run once before in another clone, gave the same
figures.

P9: output buffers at their pins
--------------------------------

P8's timing-driven placement left the output port buffers of vas_park up to
41 um inside the edge (median 6 um), and two of bank 3's attribute pins
failed their slew limit at the top's sign-off with 20 um of vas_park's own
wire between buffer and pin (``route_vas_top.rst``).  From P9 on, placement
puts each output buffer at its pin and holds it there once legal, and the
floorplan check fails any output buffer more than 10 um from its pin.  In
P9 the farthest is 3.5 um at placement (median 1.4 um), and all 740 are
within 10 um of their pins in the final layout.  The attribute registers
now drive the wire to the edge themselves, through one inverter, which
leaves the route stage's own setup at +0.5 ps.

P9 was built and signed off by ``make signoff`` on a clean clone of commit
799af00, and passes::

   SIGNOFF PASS vas_park: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record
   figures: setup_slack_ns=0.022171 hold_slack_ns=0.011335 power_mw=17.248

Its utilization is 54.7% against 54%.

P10: BUFx24 on the attribute copies
-----------------------------------

The base top's sign-off at commit 0f222a6 (T31, ``route_vas_top.rst``) was
open on one partition pin's slew: ``u_bank3/attr_data[19]`` at 0.3122 ns
against 0.3068 at SS, on vas_park's ``attr_east_data[19]``.  At sign-off's
extraction that net is one resistor of 2.1 kOhm over bank 1 with 48 fF at
its far end, 41 fF of it coupled to its neighbouring bits; its slew is
54 ps at vas_park's pin and 312 ps at bank 3's, so the wire sets most of it
and the driver the rest.  A flat session on T27 had read the worst such net
4.6% faster with a BUFx24 in place of the BUFx12f.  From P10 on, placement
gives each of the 512 attribute copies (``attr_west_data``,
``attr_east_data``) a BUFx24 at its pin, the strongest buffer of the
library, and the other 228 outputs keep their BUFx12f.  The floorplan check
fails an attribute copy with any other buffer; on P9's layout it failed
all 512, and ``make measure-bad-pins`` weakens one in a damaged copy, which
it fails.

P10 was built and signed off by ``make signoff`` on a clean clone of commit
136f373, and passes::

   SIGNOFF PASS vas_park: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record
   figures: setup_slack_ns=0.037235 hold_slack_ns=0.01118 power_mw=17.267
   cell_area_um2=4947.3

The cell area grew by 86 um2 over P9's 4,861 um2, and setup at sign-off
from +22.2 to +37.2 ps.  vas_bank is unchanged: its layout in that run is
B8's, byte for byte in its DEF and views.
