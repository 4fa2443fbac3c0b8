vas_park clock tree, route and views
====================================

vas_park (synthesis stamp ``3aa08242490a``) is taken to GDS by ``make
layout-vas_park`` with the bank's scripts (``route_vas_bank.rst``).  The
final run (P6) has the stamps ``3a269e0cf78f`` (floorplan), ``22e8d67d0a1d``
(placement), ``f6c16488b789`` (clock tree), ``0cd96c726409`` (route),
``3f6e8e3a1e0d`` (GDS) and ``9a019e604e92`` (views).

Clock tree
----------

In P6 the tree has 380 buffers over 7,801 sinks and six levels, with a
largest slew of 40 ps at a register.  Its cells, wires and skew bound are the
bank's, and the two record SRAMs are leaves of the register tree.  Latency is
taken as in the bank's record, on the routed layout.

============================ ================ ================
Latency from the clock pin   SS               FF
============================ ================ ================
flops, least                 184.9 ps         107.2 ps
flops, mean                  195.0 ps         114.5 ps
flops, most                  210.6 ps         124.5 ps
spread                       25.7 ps          17.2 ps
SRAM clock pins              187.4 to 189.5   113.5 to 115.5
============================ ================ ================

Results
-------

================== ============ ============ ============ ============ ============
Figure (P6)        Placement    Clock tree   Global route Route        Sign-off
================== ============ ============ ============ ============ ============
setup WNS, SS      +62.1 ps     +37.0 ps     +1.0 ps      +20.1 ps     +45.0 ps
setup TNS, SS      0            0            0            0            0
hold WNS, FF       +2.3 (ideal) +11.9 ps     +8.0 ps      +5.9 ps      +7.5 ps
overflow           --           --           0            --           --
DRC markers        --           --           --           0            not run
cells              24,921       31,246       31,977       31,977       --
utilization        52.0%        57.1%        57.8%        57.8%        --
================== ============ ============ ============ ============ ============

The utilization counts cells, taps and SRAMs over the 193.536 x 58.050 um
die, without the fillers.  At TT sign-off reads +113.1 ps of setup and
+13.7 ps of hold.  The first pass of the global route ran over on 4,421 gcell
edges, which the router cleared.  The detailed route has 228 mm of wire on M2
to M6 and 316,686 vias.  The worst setup paths at the global route are the
attribute copies' output registers into their pins (``attr_west_data``),
which the global route's estimate reads about 20 ps slower than the
extraction of the routed wires.  Repair added 6,286 hold buffers after the
tree and 628 at the global route.

.. image:: route_vas_park.png

Runs
----

=== ======================================================= =========== =========== =================
Run Change                                                  Setup (SS)  Hold (FF)   Sign-off
=== ======================================================= =========== =========== =================
P4  first run                                               +44.6 ps    +3.2 ps     slack, electrical
P5  hold repair's limit on buffers raised to 40% of cells   +40.6 ps    +7.8 ps     whole run
P6  core one row in from the north and south edges, scan    +45.0 ps    +7.5 ps     slack, electrical,
    enable tree repaired at the global route                                        structure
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

Sign-off
--------

The whole run on P5 ended in FAIL.  Every layout and timing check passed:
placement, macros, grid, routing, drc, lvs, equiv, rtl, crossings, size,
corners, parasitics, slack, clocks, electrical, sdc, constrained and
exceptions.  The rest failed::

   FAIL  structure    5 of 6 items passed, 66 s
   FAIL  bench        11 of 13 items passed, 1353 s
   FAIL  gatesim      16 of 20 items passed, 1722 s
   ERROR coverage     1 of 2 items passed, 887 s
   ERROR power        0 of 1 items passed, 1356 s
   ERROR ir           0 of 1 items passed, 1356 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL vas_park (not signed off): 20 passed; failed: bench,
   coverage, gatesim, structure, power, ir, record; open: mutants

Bits 63 to 34 of ``sc_launch_data`` are reserved and driven low (Laitila-VAS
interface, Shading launch), which structure counts as 30 constant outputs.
They are now listed under ``[[allow]]`` in ``signoff/vas_park.toml``.  The
workload run and the new ``cfg_reset`` run fail on the RTL, and alike on the
synthesized and the routed netlist, so gatesim, coverage, power and drop
follow them, and the record check wants a row of ``runs/signoff.csv``.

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
