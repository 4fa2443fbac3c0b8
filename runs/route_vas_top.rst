vas_top clock tree and route
============================

The top is taken from placement through the clock tree, global and detailed
routing, the ECO stage on its extracted wires and the GDS merge by ``make
layout-vas_top-final``, on the routed views of the partitions.
``flow/layout/clock_top.tcl`` builds the top's clock and
``flow/layout/top_clock_report.tcl`` gives the latency of every sink group.
T10 was the final run of the first full pass, on B6 and P7; T11, on B7 and
P8, is the first with the ECO stage, and T17 the final top of this pass.
Each of them routes with no router violation.  The figures up to the section
on T11 are T10's.

Clock structure
---------------

gpu_clk enters at the south edge below the central channel.  A BUFx16f by
the pin drives the trunk, which runs up the central channel on M6 and M7 with
a repeater at most every 100 um.  It has a node in the south strip, in the
middle channel and in the upper channel, and from each node a branch runs
along the channel to the partitions' clock pins: banks 2 and 3 from the
south node, banks 0 and 1 from the middle node, vas_park from the upper node.
Each branch ends in a BUFx12f below its pin.  Trunk and branch cells and nets
are fixed once the tree is balanced.

The top's own registers and clock gates hang on the tree builder's tree from
the same pin, with its skew bounded at 30 ps.  The first design gave them
taps on the trunk in the west strip and the coordinator region and built
trees from each tap.  Built from taps, the branches behind the 72 clock gates
were not balanced against the rest, and on the scratch placement the gated
registers of the west strip came 270 ps behind the others (740 ps against
466 ps at SS), so the taps were given up.  The tile table memory gets
a buffer of its own beside the leaf buffer of its nearest register, on that
buffer's input.  cfg_clk gets the builder's tree from its own pin.  Before
the tree, the 72 clock gates whose registers spread over more than one 40 um
square are cloned, 360 clones in all (below).

Each branch is judged by the mean latency of the registers it ends at.  For a
partition that is its pin's arrival plus the middle of the least and most
insertion that its timing view gives at SS for a 20 ps slew (vas_bank
222.0 ps, vas_park 183.9 ps).  Branches that arrive early get BUFx2 pads
ahead of their first cell.  The balance is made twice, on placement
estimates and again on a trial global route inside the clock stage, because
the trunk on M6 and M7 runs faster and the register tree's leaves on M2 and
M3 run slower than the M5 estimate.  On the scratch placement the global route
moved the partitions' branches 4 to 38 ps earlier and the register tree 28 ps
later.

======== ========== ============ ======
Branch   Pads       Latency (ps) Target
======== ========== ============ ======
top      0          534.7        534.7
u_bank0  7          534.8
u_bank1  7          533.7
u_bank2  12         538.2
u_bank3  12         538.0
u_park   6          539.4
======== ========== ============ ======

The figures are the clock stage's last balance on its trial global route, at
SS.  The route's extraction reads the register tree much faster than that
estimate (below).

.. image:: route_vas_top_clock.png

The trunk (red) and the register tree's upper levels (green, nets of 60
loads or fewer), drawn from the first run's clock stage.  Blue squares are
the partitions' clock pins, and the tile table memory is at the top right.

Stages
------

================================ ========== ========== ========== ==========
Figure (T10)                     placement  clock tree global     detailed
                                                       route      route
================================ ========== ========== ========== ==========
setup WNS at SS (ps)             +124.4     +41.4      +43.3      -1.2
setup TNS (ps)                   0          0          0          -2.6
hold WNS at FF (ps)              +25.9 (SS) +12.0      +3.1       -35.6
hold WNS at SS (ps)                         +29.3      +26.9      -48.7
cells                            62,335     67,112     76,202     76,202
utilization                      68.6%      69.0%      69.6%      69.6%
router violations                                                 0
================================ ========== ========== ========== ==========

The die is 297.648 x 446.580 um, grown with the bank from 281.016 x
421.740 um.  Timing at the detailed route is the route stage's own
extraction, and cells are counted before fillers.  Repair added 3,180 hold
buffers after the tree, 114 of them for the shift mode, and 8,939 at the
global route, against 20,610 and 11,888 in T7.  The detailed route has
1,191 mm of wire on M2 to M7 and 688,166 vias.

.. image:: route_vas_top.png

The final top, T17, as written after its ECO, M2 to M7 (T10's looked alike).

Runs
----

==== ======================================================= =========== =========== ==========
Run  Change                                                  Setup (SS)  Hold (FF)   Router
==== ======================================================= =========== =========== ==========
T7   first run on the routed views                           +15.7 (GR)  -9.1 (GR)   5,865
T8   the partitions after the return-path change, scripts    -106.1 (GR) --          not run
     of T7
T9   chains reordered after the tree, clock gates cloned,    +3.3        -2.5        0
     registers held through repair, shift-mode hold, port
     buffers, strong attribute drivers in vas_park
T10  the bank with the stray and buffered-hit fixes, clock   -1.2        -35.6       0
     gate pads, clones kept to their squares
==== ======================================================= =========== =========== ==========

GR marks the global route's figures.  T8 stopped there: the route stage
starts detailed routing only with setup better than -30 ps.

Cause and fix
-------------

**Shorts at the partitions' edges.**  T7's 3,970 shorts against the
partitions' obstructions are gone with the views of B5 and later, whose
obstructions end at the outlines.  T9 and T10 route with no violation.

**Hold buffers on the scan links.**  The chains were stitched by location
after the first global placement, walking each stripe of the die up and back
over some 30 um.  Neighbouring stages then sat on different leaf nets of the
tree, and with the 12 ps margin and 8 ps of hold uncertainty a link with no
logic between two flops holds only if its capture clock is no more than
about 4 ps later than its launch.  T8 put 22,381 hold buffers in after the
tree and 15,405 at the global route, and the displacement that they caused
moved registers away from their leaves.  The chains are now reordered after
the tree so that the flops of each leaf net follow each other
(``flow/layout/scan_reorder.tcl``), which leaves 1,380 of 13,017 links
across leaf nets.  The same change brought vas_park from 57.9% to its target
(``route_vas_park.rst``).

**Late registers and the top's insertion.**  Every return queue item's clock
gate reached its 287 registers along the whole west strip, 314 um tall, and
the builder's trees behind those gates set the top's latency: 593 to 616 ps
after the tree in a run of T8's netlist, and 620 ps at its global route.
Each gate is now cloned, one clone for each 40 um square that holds eight or
more of its registers, and a square with fewer joins a full one next to it
or keeps a clone of its own.  The first rule joined small squares to the
nearest full one at any distance, and left seven landing registers 170 ps
behind the mean.  Registers and clock gates are also held in place while the
repairs run, so that only legalizing may move them.

============================== ========== ========== ==========
Top register tree at SS        T8         T9         T10
============================== ========== ========== ==========
after the tree (builder)       550 - 565  489 - 503  512 - 526
spread after repair            --         46.4       38.1
tree wire                      73.7 mm    57.5 mm    59.4 mm
============================== ========== ========== ==========

**Clock gate enables.**  The enables of 30 clock gates at the top and five
in the bank missed setup on the new tree, because each gate is clocked well
ahead of its registers.  Such a gate now gets one pad buffer ahead of its
clock pin.

**Slew into the banks.**  The attribute copies run from vas_park to two
banks each with no repeater, and their port buffers in vas_park were BUFx2
and BUFx3.  vas_park's placement now gives them BUFx6f and keeps them so.

**Ports without buffers.**  The top's placement now buffers its ports as
the partitions' does, which leaves out only the inputs held by case analysis
(``scan_en`` and ``scan_mode``).

**Hold into the partitions in the shift mode.**  The scan inputs run
straight from the top's ports into the partitions' chains, and the
functional mode leaves them false, so no repair saw them.  The clock and
route stages now repair hold a second time under the shift mode's
constraints.

**Balance on the estimate.**  The branches are balanced on the clock stage's
trial global route.  Extraction after the detailed route reads the top's
register tree some 90 ps faster than that estimate (mean 543.2 ps at the
global route, 451.5 ps routed, at SS), while the branches to the
partitions, on M6 and M7, come out slightly slower.  In T10 the partitions'
registers therefore run late against the top's.  The global route's hold
repair, which saw the top's registers late instead, put 8,375 buffers into
the paths from the banks into the landing registers, and on the extracted
layout ``sc_launch_ready`` into vas_park misses hold by 48.7 ps at SS.  The
balance needs parasitics that track extraction, or a second balance after
the detailed route.

The project's flat measurement (``make measure-clock``, every register of
every copy, midway between early and late arrival) shows it::

  SS: gpu_clk   u_bank0      8414      499.7      540.2     582.5
  SS: gpu_clk   u_bank2      8414      504.0      544.5     587.4
  SS: gpu_clk   u_park       7881      515.1      534.0     574.9
  SS: gpu_clk   vas_top     15177      433.9      488.8     527.3
  PASS  insertion SS           gpu_clk 544.5 ps at u_bank2/g_wake_register[0].data[57]$_DFF_P_/CLK, limit 600
  FAIL  skew SS                gpu_clk 110.6 ps, 433.9 at g_ret_queue[3].u_ret_queue.land_item[248]$_DFF_P_/CLK to 544.5, limit 100

========================== ========== ==========
All levels, gpu_clk        T7         T10
========================== ========== ==========
insertion at SS            673.5 ps   544.5 ps
latest late arrival at SS  718.6 ps   587.4 ps
skew at SS                 183.1 ps   110.6 ps
skew at TT                 --         76.4 ps
skew at FF                 167.3 ps   58.6 ps
========================== ========== ==========

T7's figures are its clock report at the global route.  The top's own
registers span 55 ps and the banks' 45 ps, but the banks sit
some 50 ps later than the top, which the balance on the global route's
estimate did not see.

After T10: the ECO stage, the balance on mean insertion and the grid
----------------------------------------------------------------------

T11 to T13 are made on the partitions B7 and P8, whose output ports carry
BUFx12f buffers (``route_vas_park.rst``), and on a placement that buffers
every input that met logic directly (``gpu_rst_n``).

**T11: ECO on the extracted wires.**  The route now writes ``routed.*`` and
the stage ``eco-vas_top`` (``flow/layout/eco.tcl``) follows it.  It extracts
the routed top, reads the latency of the top's registers and of each branch
as the tree stage does, takes pads off or adds them so that every branch
meets the latest branch less its pads, routes the changed nets again, then
repairs setup, hold (both modes) and slew on the extracted wires and routes
once more.  On T11 the route left the branches 100 to 118 ps late::

  clock routed: top       458.4 ps, 0 pads
  clock routed: u_bank2   576.5 ps, 14 pads
  clock routed: u_park    558.1 ps, 7 pads
  clock balance: u_bank2  -7 pads
  clock final: u_bank2   445.7 ps, 7 pads
  clock final: u_park    445.5 ps, 1 pads

The ECO ended with setup +46.7 ps at SS and hold +13.6 ps at FF on its own
extraction, and no router marker.  The flat measurement (``make measure``)
then read setup +65.7 ps and hold -9.6 ps at SS, from a register of bank 2
into a landing register of the top: the banks' registers lay 26 to 41 ps
ahead of the top's (bank 2 at a mean of 420.8 ps, the top at 458.8 ps),
because a branch was judged by the middle of its view's least and most
insertion, which lies above the mean of the bank's registers.  The views now
give that mean beside each model (``flow/layout/views.tcl``: 201.5 ps for
the bank at SS against 222.0 ps for the middle), and the balance uses it.
On T11 the skew over all levels was 78.7 ps and the latest sink 486.1 ps,
both within their limits.

The whole sign-off run of T11 was stopped after these checks had ended::

  FAIL  structure    5 of 6 items passed
        fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": reg_addr[0], reg_addr[1]
  FAIL  crossings    1 of 2 items passed
        fail unlisted/func: 1592 crossings with no [[crossing]] entry
  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 4.0643 % (at most 2.2), 28.4 mV at hold24737 (32.211, 301.59)
        fail drop/VSS: 4.1613 % (at most 2.2), 29.1 mV at hold19764 (32.265, 294.3)
  PASS  lvs, routing, macros, grid, gatesim, power, mutants, bench, coverage,
        equiv, rtl, placement, design, size, lock

The configuration now lists ``reg_addr[1:0]`` as unread and every crossing
with its scheme (``doc/plan.rst``, Resets and the register port); a run of
``--only crossings,structure`` on T11 passed both.  Of the deck's windows,
37 had finished when the run stopped.  Beyond the kit's stock rules they held
37 markers of M6.W.2 (the M6 pad of each via stack from M5 to M8 stands
1.54 um across M6, against 0.64), 10 of V7.M7.EN.1 and a few of M4.W.5,
M5.W.5, M2.A.1 and M3.A.1 in the west strip and its south-west corner.

**The top's grid.**  The drop peaks in the west strip, where the rails'
current reaches M8 only where an M5 strap (every 10.8 um) meets an M8 strap
(every 21.6 um).  The sign-off command's own analysis, rerun by hand on T11's
routed database with the grid rebuilt, read (VDD unless named):

==================================================== ==============
Grid on T11's routed top                             Drop
==================================================== ==============
as built: M5 10.8 um, M8 and M9 21.6 um              4.06%
M8 at 10.8 um                                        2.71%
M5 at 5.4 um                                         2.83%
M5 at 5.4 um, M8 at 10.8 um                          1.86%
M8 and M9 at 10.8 um                                 2.36%
M8 at 7.2 um, M9 at 10.8 um                          1.90% (VSS 2.04%)
M8 and M9 at 7.2 um                                  1.72% (VSS 1.67%)
the same, stacks of six rows of single cuts          2.09%
the same, stacks of eight rows on 0.216 um M5 straps 1.68% (VSS 1.57%)
==================================================== ==============

These are estimates for the layouts that follow: the cells are T11's.
M8 and M9 now stand at 7.2 um, a third of the first pitch, so that every
strap under a bump stays.

**T13 and the grids after it.**  T13 is the top on T11's grid with the
balance on the views' mean insertion and the repeated detailed route.  Its
first call left 53 markers in the south-west corner (as T12a's did), and
the third call closed the route.  Its ECO took six or seven pads off each
branch and ended with setup +53.0 ps at SS, hold +13.7 ps at FF and +34.3 ps
at SS on its own extraction, no router marker, and the branches within
14 ps of the top's registers::

  clock routed: top       459.5 ps, 0 pads
  clock routed: u_bank2   578.2 ps, 15 pads
  clock final: u_bank2   446.7 ps, 8 pads
  clock final: u_park    459.1 ps, 2 pads

The same scripts with M8 and M9 at 7.2 um (T13b) held 67 markers in the
south-west corner after three calls, and the stage stopped there.  The
committed grid stays at 21.6 um, and the top's drop stays open.

**T12: two routes that did not close.**  With the mean insertion the tree
stage gave the banks one pad more, and the first detailed call on the old
grid left 53 markers in the south-west corner, where its count stopped
falling.  A detailed route that ends with markers is now called again from
its own wires, up to three calls.  The next run, with the M5 straps widened
to 0.216 um and stacks of eight rows (which kept the M6 pads legal), left
3,475 markers after its first call, nearly all in the west strip below the
middle channel, the area with the highest routing demand; it was stopped, and
the straps and stacks went back to 0.12 um and whole rows.

T14 to T17: legal stacks, a denser grid and the hold allowance
--------------------------------------------------------------

These runs are made on B7 and P8 rebuilt (their routed DEFs are the same
file as before) and each on a clone of its own commit.

**T14** is T13's scripts with the hold allowance below.  Its first detailed
call was still at 15 markers after 40 minutes when T15 had closed, and it was
stopped.

**T15: legal stacks.**  The stacks from M5 to M8 keep eight rows of cuts,
which puts their M6 pads at 0.60 um where the deck allows 0.64 (M6.W.2),
and the stacks from the M9 straps down to the partitions' M6 straps keep
two columns, which puts their M7 pads at 0.63 um (1.39 um before, against
M7.W.2's 0.64).  The M7 pads over the partitions had closed some 20 M7
tracks under each M9 strap, where the top's north-south runs go.  T15's
first detailed call closed with no marker (T13 needed three), and its ECO
ended with setup +53.5 ps at SS, hold +13.7 ps at FF and +34.4 ps at SS.

**The hold allowance.**  Flat timing had read the paths from a bank's
return registers into the landing registers 39 to 45 ps worse than the
top's timing on the views (T13: -25.2 ps at FF).  The ECO now gives the
top's registers whose data come from the partitions alone (1,186 of them,
found by the timer's fan-out and fan-in) 40 ps more hold uncertainty for its
function-mode hold repair, which put 3,065 hold buffers in on T15.  T15's
flat hold is then +29.1 ps at SS and -0.0 ps at FF (bank 2's return port
register into its landing register), where the flat check had passed a
slack that rounds to -0.0 ps; it now reads slacks to 0.001 ps and fails
such a slack.  The allowance is 50 ps from T17 on.

**The drop.**  The sign-off command's drop analysis, rerun by hand on
T15's routed database and workload powers with each grid rebuilt
(estimates: the cells are T15's, and the SRAMs' power is the configured
one), read:

======================================================== ========= =========
Grid on T15's routed cells                               VDD       worst at
======================================================== ========= =========
T15: M8 and M9 every 21.6 um, legal stacks               5.14%     west strip
M9 7.2 um, M8 10.8 um, M5 0.216 um (T16c), one strap     3.16%     bank 0's pins
fed under each bump
the same with whole partition stacks                     2.56%     bank 2's pins
T16c, every strap under each bump fed                    1.99%     west strip
the same, VSS                                            2.05%     west strip
the same with whole partition stacks                     1.95%     west strip
T16c with the M5 straps shifted to the west strip's      2.23%     west strip
edges, every strap fed
T16c without stacks in the middle and upper channels     6.14%     upper channel
======================================================== ========= =========

T15's own whole run read 5.14% of VDD, as the rerun does.  The partitions'
pins drew their current from the one M9 strap under each bump, and a
bump's 16 um pad covers three straps of its rail at the 7.2 um pitch; the
configuration now feeds every strap of its rail that lies wholly under a
pad (``scripts/bump_sources.py``).

**T16: the denser grid.**  M8 and M9 every 7.2 um with 0.216 um M5 straps
(T16b) overflowed the global route by 15 tracks where the middle channel
meets the west strip: an M8 pair every 7.2 um always lands in the channel,
and the stacks there put their M6 pads across the channel's buses.  With M8
every 10.8 um (T16c) the route closed in its first call, but the ECO's
third call left five shorts on M7 at the same corner.  A detailed route
that ends with markers after three calls now gets the router's own pass
over them, and the design is checked again.  Taking the stacks out of the
middle and upper channels (T16d) starved the clock buffers there (6.14%),
and T16d was stopped.

**T17: the final top of this pass.**  T17 is made by the committed scripts
(the denser grid, the fed pads, the 50 ps allowance, the held input port
buffers, the enable tree's slew repair and the router's own pass), on the
routed database of T16c: the placement and global route of the two are the
same files (``place.def`` byte for byte, the global route's figures equal),
since the scripts that changed act only after the detailed route.  The
committed scripts' own detailed route of that placement (T17r, a clone of the
same commit) still held 173 markers after twelve rounds when T17 was
started from T16c's route; it closed later in the same call, and its ECO was
on the same course as T17's (seven markers after the first call of the
repair round) when it was stopped.  T17's ECO took five pads off each branch, put in 5,187 hold buffers in
the function mode (1,183 registers with the allowance) and 132 in the shift
mode, buffered 21 input ports, and closed its route in the third call::

  clock routed: top       492.3 ps, 0 pads
  clock routed: u_bank2   584.3 ps, 15 pads
  clock final: top       492.6 ps, 0 pads
  clock final: u_bank2   490.7 ps, 10 pads
  clock final: u_park    485.6 ps, 3 pads

It ends with setup +54.5 ps at SS, hold +13.7 ps at FF and +34.6 ps at SS
on its own extraction, and no router marker; the GDS is merged.

T17's flat timing (``make measure``, every level's final netlist and each
copy's extracted parasitics) meets setup and hold in both modes at SS and
FF, and its clock over all levels is within its limits::

  PASS  setup func SS          WNS +71.0 ps, TNS 0.0 ps, worst g_ret_queue[1].u_ret_queue.valid[0]$_SDFF_PP0_ to u_ret_match.match[2]$_SDFF_PP0_
  PASS  hold func SS           WNS +29.0 ps, TNS 0.0 ps, worst u_bank1/u_output.ret_data[253]$_SDFF_PP0_ to g_ret_queue[1].u_ret_queue.land_item[253]$_DFF_P_
  PASS  hold shift SS          WNS +29.4 ps, TNS 0.0 ps, worst fe_ref2_valid to g_ref_port[2].u_ref_port.skid_valid$_SDFF_PP0_
  PASS  setup func FF          WNS +264.0 ps, TNS 0.0 ps, worst sc_launch_ready to u_park/u_launch.output_item[13]$_SDFFE_PP0P_
  PASS  hold func FF           WNS +3.8 ps, TNS 0.0 ps, worst u_bank2/u_output.ret_data[217]$_SDFF_PP0_ to g_ret_queue[2].u_ret_queue.land_item[217]$_DFF_P_
  PASS  hold shift FF          WNS +8.7 ps, TNS 0.0 ps, worst u_bank2/u_output.ret_valid$_SDFF_PP0_ to g_ret_queue[2].u_ret_queue.land_valid$_SDFF_PP0_
  PASS  insertion SS           gpu_clk 517.2 ps at g_ret_port[0].u_ret_port.output_item[23]$_DFF_P_/CLK, limit 600
  PASS  skew SS                gpu_clk 63.4 ps, 453.8 at u_bank1/u_attr_low.u_macro/clk to 517.2, limit 100
  PASS  skew TT                gpu_clk 46.2 ps, 337.7 at u_bank1/u_attr_high.u_macro/clk to 383.9, limit 100
  PASS  skew FF                gpu_clk 36.6 ps, 270.7 at u_bank3/u_attr_high.u_macro/clk to 307.3, limit 100

The landing paths keep 3.8 ps at FF with the 50 ps allowance, against
-0.0 ps with 40 ps (T15): the repair leaves them at least 58 ps by the
views, so flat timing reads the worst of them up to some 54 ps worse.  The scan shift (``make scan-shift``: 28 chains, 1,792
bits) and the four-state reset check (``make reset-check``: 973 checks of 12
control outputs) pass on T17's netlists.  Its sign-off run is in
``signoff.rst``.

T18: spaced M7 for the slow attribute nets
------------------------------------------

T17's sign-off failed electrical on two of vas_park's attribute nets into
bank 3, ``u_bank3/attr_data[152]`` at 0.334 ns against 0.306 at SS and
``[153]`` at 0.329 ns against 0.311.  Each runs 170 um of M7 over bank 1
beside its neighbours, and sign-off's extraction puts 41 of its 48 fF in the
couplings to the neighbouring attribute nets, lumped at the far end of the
run (2,125 ohm).  Inside vas_park the output buffers of these two bits stand
20 um from their pins, so the nets start slower than the others.  The ECO's
own extraction read the same pins at 0.232 ns, and every pin that sign-off
put at 0.9 of its limit or more at 0.58 to 0.76 of what sign-off read, so the
ECO did not see the misses.

T18 gave the slow partition nets M7 at three times the spacing in the ECO's
repair round (``create_ndr``, ``assign_ndr``), with their wires taken up and
routed again.  Every attempt started from T17's routed database:

====== ================================= ========================= ===========================
Run    Spaced nets                       Detailed route, 3 calls   Then
====== ================================= ========================= ===========================
T18a   34 (at 0.55 of the limit)         15, 15, 11 markers        stopped on 11 markers
T18b   34, marked nets routed again      15, 15, 11 markers        17 after one more call,
                                                                   stopped by hand
T18c   3 (at 0.70), marked nets routed   9, 8, 5 markers           5 after one more call,
       again                                                       stopped by hand
====== ================================= ========================= ===========================

Every marker was in the west strip at bank 2's north-west corner, among
bank 2's return nets, their hold buffers and the landing registers of
return queue 2, where T17's placement fills 76% of the rows against about
45% elsewhere in the strip.  T17's own ECO closed there in its third call.
No T18 attempt reached the GDS, so the ECO is back to T17's and the two slew
misses stay open.  A fix needs either room at that corner in the placement,
or the spacing given before the top's first detailed route rather than in
the ECO, or vas_park's output buffers at their pins.

T19: one make signoff from a clean clone
----------------------------------------

T19 is the top of ``make signoff`` on a clean clone of commit 799af00 with
build/ empty: the partitions with every output buffer at its pin (B8, P9,
``route_vas_park.rst``), the ECO without its hold allowance, and eight
threads for the top.  Synthesis and both partition layouts took 4 minutes
each, and both partitions passed sign-off (47 and 44 minutes, 4 jobs each,
beside the top's layout).  The top's layout step failed after 5,433 s::

  detailed route, call 1: 14 violations left
  detailed route, call 2: 7 violations left
  detailed route, call 3: 7 violations left
  detailed route, mended: 7 violations left
  Error: route.tcl, 54 detailed route left 7 violations

The first call fell to 40 markers in its eleventh iteration (about 25
minutes) and then swung between 7 and 265 for another 55 minutes.  Its last
85 markers all lay in one square, x 25 to 35 um and y 175 to 185 um, and
the seven that remained were M7 and M5 shorts at x 32 um, y 178 to 181 um.
That is where the middle channel opens into the west strip at bank 2's
north-west corner: the channel's buses turn into the strip there, bank 2's
west pins leave below them, and the cells of the strip stand up to the
bank's 2 um halo.  T17's route, every T18 ECO and the reduced top's route
(R1, ``route_vas_top_reduced.rst``) stopped in the same square.  The route
stage wrote no database, so no ECO could take the markers on.

The hold repair put 2,399 buffers in after the tree and 6,873 in the route
stage, 6,585 of them at the global route (T17: 4,980 there), at a setup WNS of +46.8 ps and a
hold WNS of -9.5 ps at the global route, with 72,998 cells at 69.4%.

T20 was the same top with the strip kept free of cells beside that corner,
from 8 um to 2.3 um west of the bank and from 10 um below the middle channel
to its top edge (a placement blockage in the top's floorplan; the first try,
up to the halo, put 53 end caps and taps under it and failed the placement
check).  The corner emptied, but the global route missed setup by 38.1 ps,
from a reference port register into bank 0's ``req_key`` through a BUFx2
that took 281 ps, and the route stage stopped there.  The reference ports'
pins face the middle channel, so their logic belongs at that corner, and
the screen moved it away from its pins.  The screen is taken out again.
Instead, the route stage of a level with an ECO now writes its database
with the markers that remain, and the ECO, which routes again from those
wires and must end clean, takes them on (T21).

T21 to T25: the middle channel's mouth
--------------------------------------

T21 is the top of ``make signoff`` on a clean clone of commit c6297df: B8 and
P9 rebuilt byte for byte (both passed sign-off again with the same figures),
the same placement and tree as T19, and the route that handed its markers on
to the ECO.  Its detailed route went as T19's did (14, 7 and 7 markers after
three calls, 7 after the router's own pass, all M7 shorts at x 32.9 to 34.0
um, y 180.3 to 182.4 um).  It wrote its routed database, and then its own
extraction stopped on the shorts (RCX-0572, a net that touches another
net's metal), which the ECO's first extraction would meet too.  Markers
cannot be handed on, and the route fails on any marker again.  The whole
layout step took 2,211 s, of it about 33 minutes in the route stage.

The nets of the last markers were bank 2's return tags and data on their
way north past the channel to return queue storage beside bank 0, and the
repair's buffer chains from the strip into the middle channel.  At the
global route the hold repair had put in 6,585 buffers, 9,269 hold cells in
all, about 7,000 of them in the west strip.  On the reduced top's routed
database (R3) the estimates read the top's register tree at FF as follows::

  estimate                       latency min / mean / max     setup SS   hold FF
  extraction                     241.8 / 258.9 / 278.7 ps     +38.3 ps   -5.6 ps
  global route, plain values     290.8 / 326.6 / 355.7 ps     +65.7 ps   +0.4 ps
  global route, rules' estimate  243.6 / 260.3 / 279.5 ps     +23.6 ps   +0.5 ps
  placement, plain values        276.4 / 288.5 / 308.3 ps     +27.0 ps   -2.0 ps
  placement, rules' estimate     242.7 / 257.0 / 276.2 ps      +9.2 ps   -2.7 ps

The plain global-route estimate put the top's tree 68 ps late against the
partitions' fixed views, so the route stage read hold on the paths from the
banks into the strip far worse than it is.  Each of the tries below stopped
at the global route of the route stage, on gcells over capacity at the
mouth (x 20 to 35 um, y 170 to 182 um):

====== ======================================================= ========= ============= ===========
Run    Change                                                  Overflow  Setup at GR   Cells
====== ======================================================= ========= ============= ===========
T22a   half of M3 to M7 held back at the mouth, 6 um over the  437       -19.7 ps      73,535
       bank
T22b   the same at 0.8                                         1,152     +33.7 ps      72,483
T23a   the rules' estimate at every stage of the top           25        +41.5 ps      65,798
T23b   T23a, and 0.4 of M5 to M7 held back in the strip only   152       +49.3 ps      66,500
T23c   T23a, and bank pins 6 um off the bank's north-west      35        +58.4 ps      67,990
       corner
T23d   T23c and T23b                                           187       +56.4 ps      68,210
T23e   bank pins off the corner, plain values                  33        +13.4 ps      76,110
T23f   T23e with the rules' estimate in route and ECO          37        +30.2 ps      68,663
T23g   reference pins spread over 76 um in place of 31 um,     41        +30.7 ps      72,546
       plain values
T23h   T23g with the rules' estimate in route and ECO          43        -36.7 ps      67,332
====== ======================================================= ========= ============= ===========

Holding capacity back moved the overflow onto the gcells at bank 2's
corner, where its pins must be reached.  With the rules' estimate from the
placement on, setup read some 29 ps worse than extraction at the tree stage
and its repair added 670 buffers there.  Neither the bank's pins nor the
reference pins moved the square: its vertical demand is the strip's
north-south traffic.  A further try on T21's routed database took the
nets of the seven markers up and routed them again from a global route of
their own; the first round left 18 markers, and it was dropped.

T24 took T21's tree database (the same placement and tree) through a route
stage that uses the rules' estimate, and through the ECO likewise.  The hold
repair at the global route put 754 buffers in (67,025 cells, setup -2.7 ps,
hold +12.4 ps at the rules' estimate), and the global route left 24 gcells
over capacity at the mouth.  Routed anyway, the detailed route ended clean
in its first call (14 minutes); on the route's extraction setup was +26.7
ps and hold +12.4 ps at FF.  Its ECO moved five clock nets, put in 1,019 hold
buffers, routed 1,445 nets again and ended clean, but with setup at -7.1 ps
on one path: the input port ``sc_launch_ready`` into vas_park, behind five
hold buffers with 74.8 ps of hold at FF.  T25 is the same ECO with one
more step: a setup miss whose path carries hold buffers gives them up, the
last first, while its end keeps 20 ps of hold.  It took ``hold18170`` off
that path, and the ECO ended clean at setup +23.3 ps (SS) and hold +13.3 ps
(FF) on its own extraction.  The route stage now uses the rules' estimate,
as the ECO does, placement and the tree keep the plain values, the ECO
sheds such buffers, and the top's route may start on up to 50 gcells over
capacity (commit a405b5a).

The scripts of T25 on a clean clone of commit ed716b5 gave a different
global route from the same tree database (no gcell over capacity, 807 hold
buffers), whose detailed route swung for 24 minutes before it ended clean;
its ECO took a hold buffer off the same port path and ended at setup -5.8 ps,
from a reference port register into bank 3.  The reduced top of that run
(R4) left 453 markers after its first detailed call, all at the mouth, and
was stopped.  At the mouth the detailed route closed or stopped by chance.

T26: a placement that follows its routes
----------------------------------------

T26 places the top with the routability-driven global placement, which
swells cells where the routes crowd, and keeps the rest of T25.  The
placement read -126.0 ps of setup, which the tree stage's repair took back
(+41.1 ps after the tree).  The route stage's global route had no gcell over
capacity and its tightest square at 125% (T21: 131%, T24: 132%), and its
detailed route ended clean in its first call after about four minutes.  The
ECO moved no buffer off a path, put 1,753 hold buffers in and ended clean:

============================== ============ ============ ============
T26                            tree         route        ECO
============================== ============ ============ ============
setup WNS at SS                +41.1 ps     +43.8 ps     +21.1 ps
hold WNS at FF                 +12.0 ps     +11.9 ps     +13.3 ps
cells without fillers          66,689       67,477 (GR)  --
============================== ============ ============ ============

The route's and the ECO's figures are on their own extraction.  The whole
layout, partitions included, took seven minutes.

T27 and R6: the final tops from make signoff
--------------------------------------------

``make signoff`` on a clean clone of commit bcef956 (T26's scripts, with the
route stage letting pass a gcell that a partition's edge cuts) laid out both
revisions side by side on B8 and P9, rebuilt there byte for byte.  T27, the
base, is T26 again, file for file.  Both detailed routes ended clean in their
first call:

============================== =============== ===============
Figure                         T27 (base)      R6 (reduced)
============================== =============== ===============
layout step, synthesis to GDS  376 s           429 s
gcells over capacity at GR     0               2, on bank 2's edge
tightest square at GR          125%            122%
cells after the tree           66,689          65,708
utilization after the tree     69.0%           76.7%
hold buffers, tree to ECO      4,683           3,808
ECO setup WNS at SS            +21.1 ps        +15.7 ps
ECO hold WNS at FF             +13.3 ps        +12.3 ps
register latency at SS         429 to 480 ps   431 to 487 ps
============================== =============== ===============

The ECO of R6 took two hold buffers off the port path from
``sc_launch_ready`` into vas_park (hold 77.3 ps and 64.9 ps at FF before
each).  T21 had put 9,272 hold buffers in by the end of its route stage.
Sign-off reads T27 at setup +9.0 ps and hold +2.9 ps (``signoff.rst``).

The partitions' views against flat timing
-----------------------------------------

Flat timing had read the paths from a bank's return registers into the
landing registers up to some 54 ps worse for hold than the top's timing on
the views, and the ECO gave those registers a 50 ps allowance.  The cause lay
in the flat check, not in the views.  The flat session read each level's
SPEF in turn, and a net that crosses a partition's edge kept only the part
read first, the partition's few microns from its output buffer to its pin.
The top's wire on the same net was dropped.  On T17, bank 2's return bit 217
at FF read::

  flat, a level at a time    u_bank2/output3597/Y   0.6 fF    D arrives 334.2 ps   slack  +3.8 ps
  flat, top's SPEF first     u_bank2/output3597/Y  33.1 fF    D arrives 380.2 ps   slack +54.4 ps
  views (sign-off)           u_bank2/ret_data[217] 33.1 fF    D arrives 404.1 ps   slack +63.3 ps

The flat check now joins the levels' SPEF into one file in which each such
net runs from its driver to its loads (``scripts/flat_spef.py``), and a
driver whose net is only partly annotated fails the check.  With the joined
parasitics, and sign-off's own extraction at every level, the views and flat
timing compare as follows on T17 (worst hold path to each endpoint of the
top, in the function mode):

=========================== ============ ============ ============
Hold, T17                   FF           SS           Endpoints
=========================== ============ ============ ============
landing registers: view     at most      at most      2,332 (FF),
less flat                   +2.9 ps      +6.9 ps      1,936 (SS)
landing registers: median   0.0 ps       0.0 ps
least flat slack            +16.3 ps     +42.3 ps
flat hold WNS, whole top    +10.9 ps     +29.9 ps
=========================== ============ ============ ============

The views are thus up to 6.9 ps more optimistic than flat timing on the
landing paths at SS, inside the 8 ps hold margin of the ECO's repair, and
the allowance is dropped (T17's ECO put 5,187 hold buffers in with it).
The top's other endpoints differ by up to 14 ps either way, on paths from
and to the top's own ports, where the two sessions apply the port
constraints differently; those paths do not cross a partition.  TT was not
compared.  The residual is not yet removed from the views themselves: they
are written on the layout's own extraction, which reads lighter than
sign-off's.

Slew on the nets between the partitions, T27
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make boundary-slew`` reads the 2,106 partition input pins of T27 on the
views with the top sign-off run's own parasitics.  At SS two pins are over
their limit, 4 above 0.9 of it, 18 above 0.8, 41 above 0.7 and 163 above
0.55; at TT one is over, and at FF none (worst 0.986).  The worst at SS::

  pin                              slew        limit       ratio  driver
  u_bank3/attr_data[152]            0.3218 ns   0.3076 ns  1.046  u_park/attr_east_data[152]
  u_bank2/attr_data[41]             0.3188 ns   0.3091 ns  1.031  u_park/attr_west_data[41]
  u_bank3/attr_data[153]            0.3084 ns   0.3111 ns  0.991  u_park/attr_east_data[153]
  u_bank3/attr_data[240]            0.2880 ns   0.3198 ns  0.901  u_park/attr_east_data[240]
  u_park/bank_park_close[3]         0.2825 ns   0.3196 ns  0.884  u_bank3/park_close
  u_park/bank_launch_entry[14]      0.2820 ns   0.3198 ns  0.882  u_bank3/launch_entry[2]
  u_park/bank_launch_key[97]        0.2812 ns   0.3199 ns  0.879  u_bank3/launch_key[13]
  u_park/bank_park_rtag[89]         0.2789 ns   0.3199 ns  0.872  u_bank3/park_rtag[2]
  u_bank2/attr_data[114]            0.2751 ns   0.3185 ns  0.864  u_park/attr_west_data[114]
  u_bank3/attr_data[253]            0.2721 ns   0.3196 ns  0.851  u_park/attr_east_data[253]
  u_bank3/attr_data[109]            0.2717 ns   0.3196 ns  0.850  u_park/attr_east_data[109]
  u_bank3/attr_data[108]            0.2712 ns   0.3196 ns  0.849  u_park/attr_east_data[108]

On R6 no pin is over its limit at any corner (worst 0.972 at SS,
``u_bank3/attr_data[173]``).

``make compare-views`` on T27
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make compare-views MEASURE_PARASITICS=signoff`` compares every partition
pin's worst setup and hold slack on T27 in a session on the views and in a
flat session with the levels' sign-off parasitics joined (4,267 pins in the
functional mode, SS and FF).  The views read better than flat timing by up
to these margins, by pin group:

=============================================== ========= ========= ========= =========
Pins                                            hold SS   hold FF   setup SS  setup FF
=============================================== ========= ========= ========= =========
banks' attr_data, park's attr_*_data            +8.4 ps   +3.8 ps   +8.3 ps   +8.4 ps
banks' ret_data into the landing registers      +7.6 ps   +3.1 ps   < 5.7 ps  < 6.6 ps
park's sc_* pins, on paths from the top's ports +19.2 ps  +17.2 ps  +19.0 ps  +20.3 ps
=============================================== ========= ========= ========= =========

On the paths between levels the views are thus up to 8.4 ps more optimistic
than flat timing, at the ECO's 8 ps hold margin; flat hold at FF keeps +1.9
ps on those paths.  On paths from the top's ports the two sessions count the
port budgets from different reference registers, which the SDC helper
picks in each, so that difference is not the views' alone and was not
separated.  In the shift mode 1,561 pins are timed by the flat session only,
since the views are written in the functional mode.  The comparison fails
(10 of 20 items), and the views are not yet fixed: writing them from
sign-off's extraction, or with a margin on their arcs, is the fix still to
make.  On T25's layout with the platform's extraction in place of
sign-off's, the same comparison read up to 24 ps on the landing paths, so
the views' agreement with flat timing depends on the extraction that both
use.

Sign-off
--------

Only ``signoff run signoff/vas_top.toml --only slack,electrical,levels``
ran on T10.  Setup is met at every corner and mode (+76.2 ps at SS), the
ports are buffered but for ``gpu_rst_n``, and 15 partition pins remain over
the slew limit at SS, against 53 in T7::

  OPEN  electrical   8 of 13 items passed, 1162 s
        fail slew/func/SS: 15 pins over; worst u_bank3/attr_entry[2] 0.3595 ns (at most 0.3174), u_bank3/launch_credit 0.3554 ns (at most 0.3192)
        fail slew/func/TT: 1 pins over; worst u_bank2/attr_data[130] 0.32 ns (at most 0.3103)
        fail port_buffers: 1 ports meet logic with no buffer or pad between: gpu_rst_n
  OPEN  slack        36 of 42 items passed, 1164 s
        fail hold/func/SS: -0.036517 ns (at least 0), sc_launch_ready to u_park/sc_launch_ready; 1 of 33095 endpoints miss, by 0.03652 ns in all
        fail hold/func/FF: -0.029683 ns (at least 0), sc_launch_ready to u_park/sc_launch_ready; 1 of 33095 endpoints miss, by 0.02968 ns in all
        fail hold/shift/SS: -0.036517 ns (at least 0), sc_launch_ready to u_park/sc_launch_ready; 3 of 33123 endpoints miss, by 0.04391 ns in all
  OPEN  levels       0 of 2 items passed, 1 s
  figures: period_ns=1.176 setup_slack_ns=0.076197 hold_slack_ns=-0.036517

Every hold miss is the one port path into vas_park, which the balance leaves
with vas_park late (above).  The slew misses are on nets between the
partitions that the floorplan keeps free of buffers, now mostly the banks'
own outputs (``attr_entry``, ``launch_credit``, ``wake_rtag``) and vas_park's
``bank_launch_*`` inputs.  The levels check reads the partitions' whole runs,
which ended in FAIL (``signoff.rst``).

Open and unchecked
------------------

* Two of vas_park's attribute nets into bank 3 are over their slew limit at
  sign-off (0.334 ns at SS against 0.306), on the nets that the floorplan
  keeps free of buffers.  The ECO's extraction reads their slew about 30% lower than
  sign-off's, and the spaced M7 of T18 did not close its route (above).
* The drop on T17 is 1.82% of VDD and 2.05% of VSS at sign-off, within the
  2.2% share by 0.15% on VSS; it rests on the SRAMs' configured power and
  the fakeram macros' typical view, so it is an estimate.
* T17's route is T16c's routed database (above); the committed scripts'
  own route of the same placement (T17r) closed too, but its ECO did not
  reach the GDS before it was stopped.
* The views read the paths from the banks into the landing registers up to
  some 54 ps better for hold than flat timing does; the ECO's allowance
  covers that with 3.8 ps to spare at FF, and a change that moves either
  tree needs the flat check again.
* The global route's hold repair still pads paths that extraction does not
  need, since the global route reads the top's register tree slower than
  extraction does.
