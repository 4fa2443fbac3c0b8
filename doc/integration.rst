Laitila-VAS integration notes
=============================

Laitila-VAS is the vertex-attribute shading scheduler of one render slice,
delivered as the hard block vas_top in ASAP7 at 850 MHz.  It contains four
placements of the cache bank vas_bank, one of the park-and-launch partition
vas_park, and the top-level logic with the tile table SRAM.  The fragment
front end connects on the west edge, the shader cores on the north edge and
the tile scheduler on the east edge.  Clocks, resets, scan and the register
port enter from the south.  The ports, their protocols and the registers are
specified in `Laitila-VAS interface <interface.rst>`_, and the views that the
block is delivered with in `Hand-off views <handoff.rst>`_.

Each figure below names the run that made it.  B8 and P10 are the final
layouts of vas_bank and vas_park, T33 the final layout of the base top and
R12 that of the reduced top, on the RTL of commit 7b69829, all four from one
``make signoff`` on a clean clone of commit 86b0f72 (``runs/table.rst``).
The hand-off views were written from these four by ``make handoff`` (`Hand-off
views <handoff.rst>`_).  Their sign-off runs are
recorded in ``runs/signoff.rst``, and the tops' clock, flat timing and ECO
figures in ``runs/route_vas_top.rst``.  The SRAM macros come with a typical view only,
and their power for the drop analysis is a configured figure, so figures
that rest on either are marked as estimates.

Outline and pins
----------------

Base revision
~~~~~~~~~~~~~

The base revision of vas_top is 297.648 x 446.580 um (132,924 um2), with
the height 1.50 times the width (T32).  Coordinates are measured from the
die's lower left corner, and a pin's location is the centre of its shape.
The block has 1,896 signal pins, all on the die's edges.

===== ===== ===== ============= ========================== ==================================
Edge  Layer Pins  Edge position Span (um)                  Ports
===== ===== ===== ============= ========================== ==================================
west  M4    1,412 x = 0.042     y = 6.108 to 362.268       fe_ref<p>_*, fe_ret<p>_*
north M5    330   y = 446.538   x = 36.396 to 229.884      sc_launch_*, sc_attr_*
east  M4    9     x = 297.606   y = 368.700 to 436.284     ts_close_valid, ts_close_tile,
                                                           ts_tile_credit
south M5    145   y = 0.042     x = 1.788 to 229.788       gpu_clk, cfg_clk, gpu_rst_n,
                                                           cfg_rst_n, reg_*, scan_*
===== ===== ===== ============= ========================== ==================================

On the west edge the reference pins of the four ports stand side by side,
bit by bit, between y = 171.900 and 203.484 um, facing the channel between
the bank rows.  The return buses lie below and above them, with bit i of
ports 0 to 3 side by side.  North and south pins stay west of 0.78 of the
base width less 1 um (x = 231.17 um), which keeps them out of the east-most
12% of those edges in both revisions.  The layer and location of each pin
are listed in `Pin plan <pins.rst>`_, which ``make pin-plan`` writes from the
routed DEFs of T32 and R10.

The supply pins VDD and VSS are the top's M9 straps, 1.6 um wide at a
7.2 um pitch and alternating between the nets, 41 shapes of each net over
the whole height of the base die.  The block routes signals on M1 to M7 and
uses M8 and M9 for its supply grid.

Reduced revision
~~~~~~~~~~~~~~~~

The change order takes a strip of 10% of the width off the east edge
(Laitila-VAS requirements, section 4).  The reduced revision is 0.9 of the
base width (267.88 um before it is snapped to the layout grid) and 446.580 um
tall, so its height is about 1.67 times its width.  The partitions keep
their databases and positions, and the top is placed and routed again from
the same netlist.  The base's east reserve, 10% of the width and 4 um more,
holds only top cells that may move, so the new east edge lies about 4 um
east of banks 1 and 3.

The west, north and south pins of the reduced revision are identical to the
base's in layer, location and shape.  The nine ts_* pins stand on the new
east edge, on M4 with the base's shape, in the base's order from south to
north.  ``make compare-pins`` holds the two routed DEFs to these rules, and
``make compare-partitions`` requires the reduced revision's partition views
to equal the base's byte for byte (`Hand-off views <handoff.rst>`_, Revisions
of the top).  Both pass on T32 and R10, whose die is 267.840 x 446.580 um.

Clocks
------

======= ===== ======== ======== ======== ======================================
Pin     Edge  x (um)   func     shift    Domain
======= ===== ======== ======== ======== ======================================
gpu_clk south 149.196  1.176 ns 10 ns    all levels, except the register
                                         port's cfg_clk side
cfg_clk south 1.788    5.0 ns   10 ns    register port, cfg_clk side
======= ===== ======== ======== ======== ======================================

cfg_clk is asynchronous to gpu_clk.  Apart from the resets, only the
register port crosses between them, by a four-phase handshake through
two-stage synchronizers.

The insertion delay from the gpu_clk pin to each flip-flop and SRAM clock
pin is at most 600 ps at all corners, and the skew over all of them at most
100 ps (Laitila-VAS requirements, section 3).  The top drives each
partition's clock pin early by that partition's mean insertion, so that the
registers of all levels meet one target latency.  The front end, the shader
cores and the tile scheduler balance their clocks to the same latency,
because the port budgets count from the block's mean register arrival.
The plan budgets that latency at 550 ps at SS.  The delivered constraints
name the register whose arrival lies nearest the mean as the reference pin
of the port delays.

On T33, the ECO's extraction put the top's registers between 440.7 and
494.8 ps at SS, with their mean at 461.6 ps.  The flat measurement over all
levels (``make measure``, arrival midway between early and late) gives the
window of all sinks:

====== ============= =========== ======= ===========
Corner Earliest sink Latest sink Skew    Run
====== ============= =========== ======= ===========
SS     440.7 ps      499.2 ps    58.5 ps T33, flat
TT     328.8 ps      375.7 ps    47.0 ps T33, flat
FF     262.8 ps      305.6 ps    42.7 ps T33, flat
====== ============= =========== ======= ===========

The window takes in the SRAMs' clock pins, whose loads come from the macros'
typical view, so the arrivals and skews are estimates.  cfg_clk reaches its
86 registers at 464.3 ps at SS, with 3.8 ps of skew (T33, flat).
The register port's budgets leave 2.965 ns of its 5.0 ns period inside the
block.

Port budgets
------------

The port budgets are the external delays of the requirements, counted from
the mean register arrival of the port's clock.  They stand in
``flow/sdc/vas_top.sdc`` and in the ``[[timing.port]]`` entries of
``signoff/vas_top.limits.toml``, which hold the same figures for the func and
shift modes.  Each port of the fe_*, sc_*, ts_* and reg_* interfaces goes
to or from a register next to its pin.

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - Ports
     - Clock
     - Input delay, max / min
     - Output delay, max / min
     - Left inside, func
   * - fe_ref<p>_valid, fe_ref<p>_data, fe_ret<p>_ready
     - gpu_clk
     - 530 / 0 ps
     -
     - 611 ps
   * - fe_ref<p>_ready, fe_ret<p>_valid, fe_ret<p>_data, fe_ret<p>_tag
     - gpu_clk
     -
     - 470 / 0 ps
     - 671 ps
   * - sc_launch_ready, sc_attr_valid, sc_attr_data, sc_attr_tag,
       sc_launch_valid, sc_launch_data, sc_attr_credit
     - gpu_clk
     - 640 / 0 ps
     - 640 / 0 ps
     - 501 ps
   * - ts_close_valid, ts_close_tile, ts_tile_credit
     - gpu_clk
     - 590 / 0 ps
     - 590 / 0 ps
     - 551 ps
   * - reg_*
     - cfg_clk
     - 2.0 / 0 ns
     - 2.0 / 0 ns
     - 2.965 ns
   * - scan_en, scan_mode, scan_in[26:0], scan_out[26:0]
     - gpu_clk
     - 2.0 / 0 ns
     - 2.0 / 0 ns
     - 7.965 ns in shift
   * - scan_in[27], scan_out[27]
     - cfg_clk
     - 2.0 / 0 ns
     - 2.0 / 0 ns
     - 7.965 ns in shift

The figure left inside is the period less the external delay and the 35 ps
of setup uncertainty.  In the shift mode both clocks run at 10 ns and the
same external delays apply.  In the functional mode scan_in and scan_out
carry no timed path, and scan_en and scan_mode are held at 0 by case
analysis (1 in the shift mode).

Each input is driven by a BUFx2_ASAP7_75t_L and each output loaded with
4 fF, the clocks and resets included.  Setup uncertainty is 35 ps and hold
uncertainty 8 ps, with 5% of on-chip variation on cells and wires and 10% on
the SRAM macros.  Each reset pin has a maximum delay of one gpu_clk period
to its synchronizer and no hold check, because it asserts asynchronously and
is released through the synchronizer.  The launch's reserved bits
``sc_launch_data[63:34]`` are driven low, and ``flow/sdc/vas_top_constants.sdc``
holds them at 0 by case analysis.  Chip timing reads it after
``flow/sdc/vas_top.sdc``, as sign-off does.  The delivered SDC of each mode
contains both.

========================================= ======================== ========================
Timing of vas_top                         Value                    Run
========================================= ======================== ========================
setup WNS at SS, func and shift           +26.1 ps                 T33 sign-off
hold WNS at SS, TT and FF, func and shift +36.1, +20.7, +13.0 ps   T33 sign-off
setup WNS at SS, flat over all levels     +29.4 ps                 T33, sign-off's
                                                                   parasitics joined
hold WNS at SS and FF, flat, func         +28.6, +11.2 ps          T33, the same
hold WNS at FF, flat, shift               +11.8 ps                 T33, the same
========================================= ======================== ========================

Paths through an SRAM are timed on its typical view with the wider derate,
so their slack is an estimate.

Resets
------

Both resets are active low, assert asynchronously and are released through
separate two-stage synchronizers.  Only the synchronizers reset
asynchronously, and the logic behind them resets synchronously, so gpu_clk
must run while gpu_rst_n is low and cfg_clk while cfg_rst_n is low.  In the
shift mode scan_mode takes both reset pins past their synchronizers.

gpu_rst_n is the render slice's reset, and the front end, the shader cores
and the tile scheduler are reset with the block.  The block's ready, valid
and credit outputs are low from the third rising edge of gpu_clk after
gpu_rst_n falls.  After gpu_rst_n rises, the gpu_clk logic has left reset by
the fourth rising edge of gpu_clk (the fifth if the rise falls in the
synchronizer's setup window).  A gpu_clk reset clears the cache, the pending
tables, the park store, the tile table state, all queues and all counters.
Transfers that were outstanding before it are void.  From the first cycle
out of reset the block grants its initial credits, one per cycle.  Each
neighbour must restart as follows.

============== ==============================================================
Neighbour      After gpu_rst_n
============== ==============================================================
front end      Offers references only while fe_ref<p>_ready is high, and
               expects no return for a reference accepted before the reset.
shader cores   Restart with no attribute credits.  They send a return only
               against the 8 credits that sc_attr_credit grants after the
               reset and the credits that follow, and send none for a launch
               made before the reset.
tile scheduler Restarts with no tile credits.  It issues tile slots in order
               against the 128 credits that ts_tile_credit grants after the
               reset, from slot 0, where the block's retire pointer restarts.
register port  An access that meets a gpu_clk reset before the gpu_clk side
master         has carried it out waits for reg_ack until the reset has
               ended and is then carried out, so a write can take effect
               twice and a read returns the value after reset.  One that the
               gpu_clk side carried out before the reset completes with the
               value read before it, and reg_ack can rise during the reset.
============== ==============================================================

Because the shader cores and the tile scheduler hold no credits until the
block grants them, no transfer can reach logic that is still in reset.  The
first tile credit is high after the fourth rising edge of gpu_clk after
gpu_rst_n rises, and the first attribute credit after the fifth, so the shader
cores and the tile scheduler must sample sc_attr_credit and ts_tile_credit at
every rising edge of gpu_clk from the fifth after gpu_rst_n rises.  A
neighbour whose own reset synchronizer releases it later loses credits for
good.

A cfg_clk reset alone ends any register access in progress on the cfg_clk
side.  reg_ack is low from the second rising edge of cfg_clk after cfg_rst_n
falls, and the gpu_clk side returns to idle without starting another access.
reg_req must be low while cfg_rst_n is low.  A write whose request had already reached the gpu_clk side
may or may not have taken effect.  The cache keeps running, and a new access
may start in the first cfg_clk cycle after cfg_rst_n is released.

The four-state reset check (``make reset-check``, 973 checks of 12 control
outputs) passes on T32's netlists.

Scan
----

The block has 28 scan chains, chain n from scan_in[n] to scan_out[n].
All flip-flops are on a chain except the synchronizers' first stages and the
reset synchronizers.  A chain stays within one clock domain and one level and
holds at most 2,500 flip-flops, and each partition's chains are connected
one to one to the top's scan pins.

======== ===================== ======= ==================================
Chains   Level                 Clock   Flip-flops per chain, SLOTS 192
======== ===================== ======= ==================================
0 to 15  bank b takes 4b to    gpu_clk 1,444 to 1,445 (B2)
         4b+3
16 to 19 vas_park              gpu_clk 1,949 to 1,950 (P2)
20 to 26 vas_top               gpu_clk 2,176 to 2,177 (T2 to T5)
27       vas_top               cfg_clk 83 (T2 to T5)
======== ===================== ======= ==================================

The lengths are those that the placement records give
(``runs/place_vas_bank.rst``, ``runs/place_vas_park.rst`` and
``runs/place_vas_top.rst``).  They predate the return-path change, which
changed the netlists of all levels, and the final layouts' lengths are not
in the run records.  The shift test traces each chain in the final netlists
and prints its length.  Its trace fails a chain over 2,500 flip-flops, a
chain with flip-flops of two clocks and a scan flip-flop on no chain.  The
scan flip-flop has an inverting output, so a chain may invert its data, and
the trace counts each chain's inversions.

For shifting, scan_en and scan_mode are both 1, and both clocks run at
100 MHz.  scan_en is the shift enable and the test enable of the clock
gates, and scan_mode takes the reset pins past their synchronizers.  Both are
0 in the functional mode.  The scan shift test (``make scan-shift``) passes
through all 28 chains on T32's netlists and compares 1,792 bits, a window of
64 bits at each chain's output.

Power
-----

The block's static drop is at most 3% of the supply on each rail.  The drops
of the levels add, so the budget is shared out as 2.2% at the top and 0.8% in
each partition.  Each partition is fed over its M6 straps, which the top's M9
straps join by stacked vias.  The top's grid has M5 straps of 0.216 um at a
10.8 um pitch over the top's rows, M8 straps of 1.6 um at 10.8 um and M9
straps of 1.6 um at 7.2 um over the whole die (``flow/floorplan/grid_top.tcl``).

The sign-off analysis feeds the grid from supply bumps on M9.  They are 16 um
pads on a 43.2 um grid, with VDD and VSS alternating along rows and columns,
so that the bumps of one rail are about 61 um apart.  The first VDD pad is
centred at (29.34, 21.6) um, and each VSS pad stands 3.2 um west of its grid
point.  A pad joins the M9 straps of its rail that lie wholly under it,
three straps at four points each.  On the base die this gives 35 pads and 420
feed points per rail (``scripts/bump_sources.py``, written into
``signoff/vas_top.toml``).  The chip's bumps must match this pattern, or the
drop must be analysed again on the chip's bumps.

=========== ===== ================================ ==================
Level       Share Static drop (estimate)           Run
=========== ===== ================================ ==================
vas_top     2.2%  1.51% of VDD, 2.06% of VSS       T33 sign-off
vas_bank    0.8%  0.41% of VDD, 0.48% of VSS       B8 sign-off
vas_park    0.8%  0.31% of VDD, 0.31% of VSS       P10 sign-off
total       3.0%  1.96% of VDD, 2.54% of VSS       sum of the above,
                                                   top and bank
=========== ===== ================================ ==================

The drops rest on the configured SRAM power (3.0 mW for each 256x128,
2.0 mW for each 256x64, 1.5 mW for the 128x64 and 0.6 mW for each 64x21), so
they are estimates.

========== ======================================== ==============
Level      Power (estimate)                         Run
========== ======================================== ==============
vas_bank   34.93 mW                                 B8 sign-off
vas_park   17.27 mW                                 P10 sign-off
vas_top    190.32 mW, the whole block, with each    T33 sign-off
           partition at its sign-off figure
========== ======================================== ==============

The power is sign-off's figure on the testbench's workload in the functional
mode, and it rests on the same configured SRAM power.

Delivered views
---------------

``make handoff`` writes the views of each unit (vas_bank, vas_park,
vas_top-base and, once built, vas_top-reduced) from its final routed
database.  The chip takes vas_top as a black box through its LEF, its
Liberty and its black-box module.

============================= ============================= ================
File                          View                          Corners or modes
============================= ============================= ================
``vas_top.gds``               layout                        --
``vas_top.lef``               abstract with pins and        --
                              obstructions
``vas_top_<corner>.lib``      timing model of the whole     SS, TT, FF
                              block on its extracted wires
``vas_top.v``, ``.pg.v``      netlist without and with      --
                              supply pins
``vas_top_<corner>.spef``     parasitics                    SS, TT, FF
``vas_top_<mode>.sdc``        constraints, resolved to      func, shift
                              plain SDC
``vas_top.blackbox.v``        module with the ports only    --
``manifest.sha256``           sha256 of the files above     --
============================= ============================= ================

SS is 0.63 V and 100 C.  Each view is written in a session of a single
corner, on the layout's extraction.  The timing model of vas_top keeps
no exception that names a ``-through`` or ``-to`` point, so the scan outputs
that the functional mode leaves false and the crossings bounded by a maximum
delay are timed in it as ordinary paths, which errs on the tight side.  The
partitions' views have the same files under their names.  Each delivered
SDC is checked to read in a plain timer session with no file of the project.

The SRAMs have a typical view only, which the SS and FF sessions also read.
The following therefore rest on that view and are estimates: the arcs of the
timing models and the slack of paths through an SRAM, and the SRAM
clock pins' loads in the insertion and skew figures.  The static drop and
the power rest on the configured SRAM power.

The views are written on OpenRCX's parasitics of each routed partition, the
extraction that sign-off reads.  On T32, with the levels' sign-off
parasitics joined for flat timing, they read hold within 0.8 ps of flat
timing in the functional mode and 2.3 ps in the shift mode, at SS and FF;
setup on three of bank 1's attribute inputs reads up to 9.9 ps better than
flat, where those paths keep about 780 ps of slack, and no other pin more
than 4.8 ps better (``make compare-views``, `Hand-off views
<handoff.rst>`_).  On T33 and R12, with the extraction of ``make measure``,
hold agrees within 2.3 ps again, and setup reads up to 10.15 ps better on
bank 1's attribute inputs and 22.67 ps better on ``u_bank0/req_ready`` of
T33 at FF, which flat timing leaves 590 ps of slack
(``runs/route_vas_top.rst``).  Chip timing on these views should keep 25 ps
of setup margin on the partitions' pins.  The views are written in the functional
mode only.

What stays open
---------------

vas_bank (B8), vas_park (P10), the base top (T33) and the reduced top (R12)
give SIGNOFF PASS in one ``make signoff`` on a clean clone of commit 86c2d63
(``runs/signoff.rst``).  What stays open or rests on estimates:

* ``make compare-views`` fails on both tops: the views read setup through a
  few partition pins better than flat timing, by up to 22.67 ps at FF on
  ``u_bank0/req_ready`` of T33 (590 ps of flat slack) and 10.15 ps on bank
  1's attribute inputs, against its 8 ps margin; hold agrees within 2.3 ps
  (above).
* Of the mutants that survive the bench, vas_top 29 and vas_bank 0 change
  behaviour that the specification leaves free, and vas_top 30 is undecided
  (``runs/mutants.rst``).
* The bank-use goal is missed for the workload of Laitila-VAS plan
  (Throughput): its own mix and shading reads 99.85% with the ports fed in
  cycle order at seed 36, and the bounds over seeds 1 to 48 in both feed
  orders are 99.7% there, 99.0% with fixed shading of 5 to 160 cycles and
  93.6% at one miss in 12 references of a bank (Laitila-VAS interface,
  Throughput).  Three runs are listed misses of the testbench.
* The drop and power figures of all levels, and the timing of paths through
  an SRAM, rest on the SRAMs' typical view and configured power, so they are
  estimates.
