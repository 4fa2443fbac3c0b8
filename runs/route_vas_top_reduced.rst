vas_top reduced revision
========================

The change order takes a strip of a tenth of the base outline's width off
the east edge, for the neighbouring tile buffer.  The reduced top (run R1) is
built from the base's synthesized netlist (synthesis stamp ``c0e93597``) on
the routed views of the final partitions B7 and P8 (views stamps
``de4f7e6a`` and ``dab10dd7``), by ``make layout-vas_top-final
TOP_REVISION=reduced`` at commit ``6c7e50e`` with ``scripts/plan_reduced.py``
and ``tools/revision.mk`` as committed after it (floorplan stamp
``a8d8c18b``, placement ``d7b94618``, clock tree ``a780a2c2``), in
``build/vas_top/reduced/layout``, with 4 threads.  The base that it is
compared with is the same commit's build of the base top (placement stamp
``c0a8c0f8``, final stamp ``70c68e32``).

Outline and plan
----------------

``scripts/plan_reduced.py`` takes the base plan, which the floorplan stage
computes again with the base's own script and inputs, and changes only what
the change order moves.  The width is the base's 297.648 um less a tenth,
snapped down to the floorplan's grid of four sites (0.216 um).

================================ ====================== ======================
Figure                           Base                   Reduced
================================ ====================== ======================
die                              297.648 x 446.580 um   267.840 x 446.580 um
aspect (height over width)       1.500                  1.667
core                             296.568 x 445.500 um   266.760 x 445.500 um
die area                         132,923 um2            119,612 um2
east reserve                     x = 263.88 um to edge  none
coordinator region               231.55 to 263.88 um    231.55 to 267.84 um
tile table memory (MY)           x = 233.55 um          x = 233.55 um
bank origins (x, y)              34.560 and 154.944,    the same
                                 23.616 and 193.536
vas_park origin                  (34.560, 363.456)      the same
channels                         11.52 to 11.70 um      the same
west, north and south pins       1,887                  the same places
ts_* pins                        x = 297.648 um         x = 267.840 um
supply pads (16 um)              70                     60
================================ ====================== ======================

The new edge lies 3.96 um inside the base's east reserve and 4.03 um east of
banks 1 and 3, so no partition and no part of the coordinator region stood in
the removed strip.  What stood there was the reserve's taps and 20 of the
top's cells, the east column of supply pads, the east ends of the grid's
straps and the nine ts_* pins.  The coordinator region now runs to the new
edge and is 4 um wider than before.  Up to R6 the tile table memory kept its
place, 2 um east of vas_park and 17.6 um inside the new edge, with its pins
toward the ts_* pins, which keep their heights (368.7 to 436.3 um) and
order; from R7 it stands 39 um lower in the same column (R7, below).  The
grid is drawn by the base's script over the new core, and the pads follow
the base's rules (``scripts/bump_sources.py --revision reduced``), one column
fewer.  The north and south pins reach x = 229.9 um, 85.8% of the new width,
outside the east-most 12%.

Placement
---------

================================ ============ ============
Figure (SS, functional mode)     Base         Reduced
================================ ============ ============
placement setup WNS              +79.8 ps     +63.2 ps
placement hold WNS               +24.8 ps     +12.8 ps
standard cell area               9,716 um2    9,662 um2
utilization (partitions counted) 68.6%        76.2%
cells                            61,971       60,832
SLVT share of the top's cells    5.9%         6.3%
scan chains 20 to 27             2,167 to     the same
                                 2,168, 83
================================ ============ ============

Of the top's 39,895 cells (taps left out), the placement puts 36,226 in the
west strip (33,977 in the base), 2,039 in the coordinator region, 1,496 in
the south strip and 98 in the channels.  The floorplan check on the placed
reduced top, with the base's placement as its reference::

  PASS  pin keep-out           north and south pins within the west 85.8%
  PASS  reduced outline        267.840 x 446.580 um, wanted 267.840 x 446.580 (base 297.648 wide), aspect 1.667
  PASS  partition places       every partition at its base origin and orientation
  PASS  kept pins              1887 west, north and south pins as in the base, 9 east pins on the new edge in the base's order
  PASS  channels               6 channels, widest 11.70 um (u_bank0|u_bank1 11.52, u_bank0|u_bank2 11.70, u_bank0|u_park 11.70, u_bank1|u_bank3 11.70, u_bank1|u_park 11.70, u_bank2|u_bank3 11.52)
  PASS  scan chains            8 chains, longest 2168, 15256 flops, 6 plain flops kept out
  17 passed, 0 failed

The pin comparison of the two revisions (``make compare-pins``, on the two
placements, and ``make compare-plans``) passes as well::

  PASS  west pins        1412 of 1412 identical
  PASS  north pins       330 of 330 identical
  PASS  south pins       145 of 145 identical
  PASS  east edge        9 pins, 0 faults
  PASS  east order       south to north, by y

.. image:: place_vas_top_reduced.png

Global route
------------

The global route of the placement (``make groute-vas_top-final
TOP_REVISION=reduced``, ideal clocks) ends with setup +38.9 ps and hold
+18.6 ps.  The same script on the base's placement, run by hand for this
comparison, gave +84.1 ps and +30.0 ps.

================================ ============ ============
Figure (global route stage)      Base         Reduced
================================ ============ ============
setup WNS                        +84.1 ps     +38.9 ps
hold WNS (ideal clocks)          +30.0 ps     +18.6 ps
central channel                  45.2%        42.3%
middle channel                   42.7%        47.3%
upper channel                    42.2%        35.2%
west strip                       76.7%        80.1%
gcells over capacity in the map  1,703        2,676
================================ ============ ============

The reduced report::

  region                    wires tracks    use       at  overflow  gcells
  central channel             312    737  42.3% y= 180.6         -       -
  middle channel              354    749  47.3% x= 142.6         -       -
  upper channel               264    749  35.2% x= 143.6         -       -
  west strip                 1775   2217  80.1% y= 172.0         -       -
  M7 over banks 0 and 2       394   1701  23.2% y= 192.6         -       -
  M7 over banks 1 and 3       399   1701  23.5% y= 349.6         -       -
  router overflow 191, congested gcell edges not reported, gcells over capacity in the map 2676 (gcell 0.57 um)

Clock tree and route
--------------------

The clock tree met setup (+5.8 ps at SS, against +27.0 ps in the base) and
hold (+12.0 ps at FF, as in the base), with gpu_clk's latency at SS from
487.2 to 525.3 ps (mean 497.4 ps, spread 38.2 ps; the base 511.0 to 547.3
ps).  The route stage's global route, after the tree, closed with 8 gcell
edges short of tracks (the base's 23), setup +17.4 ps and hold +4.7 ps.

The detailed route did not close.  Its first call came down from 25,577
markers to 24 in 72 minutes, the second (9 minutes) and third (6.5 minutes)
to 16, and the router's own pass left 14, so the stage stopped after 89
minutes::

  detailed route, call 1: 24 violations left
  detailed route, call 2: 16 violations left
  detailed route, call 3: 16 violations left
  detailed route, mended: 14 violations left
  Error: route.tcl, 54 detailed route left 14 violations: build/vas_top/reduced/layout/route.drc.rpt

All 14 are shorts (7 on M7, 5 on M5, 2 on M3) in the west strip at the
middle channel's west mouth, between x = 23.9 and 34.4 um and y = 177.2 and
181.8 um, where the base's global route has its tightest area too.  The
reduced placement holds 2,249 more of the top's cells in the west strip
than the base (36,226 against 33,977) and 2,230 fewer in the south strip
(1,496 against 3,726), although the strip's outline is the same, and its
global route finds 57% more gcells over capacity.  The base's route closed
in its first call.  The cells that the removed strip held are not the cause
(20 of them), so the next attempt should start the top's cells where the
base placed them, or cap the density in the strip by the middle channel,
and route again.

Sign-off configuration
----------------------

The reduced top is signed off as ``vas_top-reduced``, the variant reduced of
``signoff/vas_top.toml`` under the same locked limits, with the files, the
bump feed points and a [frozen] table in ``signoff/vas_top-reduced.toml``.
The frozen table starts from the base's final DEF and keeps the ports, the
pins with their shapes and the pins' edges and order, with the ts_* pins
excepted.  ``signoff run --only frozen`` on the reduced placement against
the base's final DEF::

  PASS  frozen       4 of 4 items passed, 271 s
          pass ports: 0 changes
          pass pins: 0 changes
          pass pin_order: 0 changes
          pass listed: 0 frozen.except names that match no change
          note: pins: frozen.except allows 9 changes

The early run of the reduced configuration on the placement (``signoff run
signoff/vas_top.toml -D variant=reduced --early``) passes its taps, SDC,
constrained endpoints and exceptions (SIGNOFF PARTIAL, 4 passed), so the
short rows between banks 1 and 3 and the new edge raise no tap fault.

The frozen table leaves out ``logic``: with it the same run failed on
15,204 registers whose cells or inputs differ from the base's, because the
top's repair and its scan chains, stitched by place, are made again.  The
netlist is held to the base's by the equivalence check with the same
synthesized netlist instead.  The run on the final DEF, and the whole
sign-off run, wait for a routed reduced top.

R2: on B8 and P9, with the corner screen
----------------------------------------

R2 is the reduced top on the partitions B8 and P9 (``make signoff`` at
799af00) with the base's scripts at commit 645bffe, which kept the west
strip free of cells beside bank 2's north-west corner (T20 in
``route_vas_top.rst``).  Its placement and tree ran, and the global route
ended with setup +2.1 ps, hold -1.0 ps, 73,252 cells at 77.2%, and two
gcells over capacity over bank 1 (x 210.3 um, y 224.6 to 227.4 um), where
two of the top's nets ran east-west with no track left.  The route stage
stops on any overflow, so R2 has no detailed route.  The screen is taken
out again (it cost the base its setup at the reference ports).

R3: from a clean clone, routed, the ECO stopped
-----------------------------------------------

R3 is the reduced top of ``make signoff`` on a clean clone of commit
c6297df, laid out beside the base (T21) on the rebuilt B8 and P9.  Its
global route had no gcell over capacity (setup +66.9 ps, hold +2.2 ps at
the global route, 69,608 cells at 77.0%), and its detailed route ended
clean in its first call.  On the route's extraction setup was +19.0 ps and
hold -19.5 ps (SS) and -18.4 ps (FF).  The ECO put 137 hold buffers in and
routed 314 nets again, and its detailed route then left 27, 14 and 14
markers after three calls and 12 after the router's own pass, all at the
middle channel's mouth (x 24 to 33 um, y 175 to 182.4 um), where the base's
route stopped too (``route_vas_top.rst``, T21 to T25).  The layout step took
2,119 s.

R4 and R5: the scripts of T25 and T26
-------------------------------------

R4, the reduced top of a clean clone of commit ed716b5 (the rules'
estimate in the route stage), left 453 markers after its first detailed
call, all at the middle channel's mouth, and was stopped.  R5, of a clean
clone of commit 74c5e56 (the placement that follows its routes, T26), reached
its global route at setup +20.3 ps and hold +11.8 ps with 66,491 cells, and
stopped there on two gcells over capacity at bank 2's west edge (x 34.2 to
34.8 um, y 104.3 and 134.5 um), each with one net that runs into a bank pin
and a capacity of 0, since the bank covers the gcell's horizontal tracks.
The route stage now lets such gcells pass, ten at most; any other
overflow still stops it.

R6: the final reduced top
-------------------------

R6 is the reduced top of ``make signoff`` at commit bcef956, laid out beside
T27 on the same B8 and P9 (``route_vas_top.rst``, T27 and R6).  Its global
route left two gcells over capacity at bank 2's west edge, which the route
stage lets pass, its detailed route ended clean in its first call, and its
ECO ended at setup +15.7 ps and hold +12.3 ps on its own extraction.  The
comparisons against the base, on the routed DEFs of T27 and R6::

  PASS  west pins        1412 of 1412 identical
  PASS  north pins       330 of 330 identical
  PASS  south pins       145 of 145 identical
  PASS  east edge        9 pins, 0 faults
  PASS  east order       south to north, by y
  compare pins: pass

``make compare-pins-bad`` moved ``fe_ref0_valid`` by 0.096 um in a copy of
T27's DEF, and the comparison failed on it (``FAIL  west pins  1411 of 1412
identical``).  ``make compare-partitions`` found the twelve partition files
(LEF, Liberty at SS, TT and FF, GDS and DEF of each partition) equal, byte
for byte; both revisions read the same synthesized netlist,
``build/vas_top/synth/vas_top.v`` (sha256
ecfa54e5f115b3a217387e5c39a2553e6385850014d769f0baae987cc5c9e58f in that
build), and their routed netlists differ, as the repair and the scan
order are their own.  ``make compare-partitions-bad`` failed on a tree with
one Liberty file changed, as it must.  CI's plans step compares the two pin
plans from their scripts on every run.

Its sign-off run is recorded in ``signoff.rst``.

R7: the tile table memory between a VDD and a VSS pad
------------------------------------------------------

R6's sign-off run failed its drop on VSS: 2.5136% against 2.2%, 17.6 mV at
the tile table memory (``signoff.rst``), with 1.27% of VDD at the same
memory.  The base reads 2.06% of VSS there.  The memory stood where the base
puts it, 8 um below the north edge, where its column of pads has a VDD pad
beside it; its nearest VSS pad had been the base's east column, in the
removed strip, and the next one lay 60 um south.  The reduced plan
(``scripts/plan_reduced.py``) now moves the memory down its region until its
centre lies midway between the two pad rows below its base place, 388.8 um,
so that the VSS pad of its column (242.14, 367.2) and the VDD pad
(245.34, 410.4) each stand about 22 um from its centre.  The base keeps its
place.

R7 is the reduced top laid out so in a scratch build of the scripts between
commits f6e8f72 and bbb86c1, with T28's spacing rule still in the route
stage; its slew was therefore not judged.  Its ECO ended at setup +28.9 ps
at SS and hold +12.5 ps at FF on its own extraction.  ``signoff run
signoff/vas_top.toml -D variant=reduced --only ir``::

  drop/VDD  1.5364 % (at most 2.2), 10.8 mV at hold20588 (32.265, 145.53)
  drop/VSS  1.6981 % (at most 2.2), 11.9 mV at rebuffer5962 (32.211, 203.58)

The worst points are now in the west strip, as in the base, and the pending
row for the drop is removed.

R10: the reduced top of release 1.0
-----------------------------------

R10 is the reduced top of ``make signoff`` on a clean clone of commit
136f373, laid out beside T32 on B8 and P10 (``route_vas_top.rst``, T32 and
R10).  Its global route read setup -0.3 ps after legalization and was
repaired once more (+44.5 ps), its detailed route ended clean in its first
call, and its ECO ended at setup +12.4 ps and hold +13.3 ps on its own
extraction.  It passes sign-off (``signoff.rst``): setup +12.4 ps at SS,
hold +13.3 ps at FF, drop 1.60% of VDD and 1.94% of VSS (estimates), every
partition pin under its slew limit (worst ``u_bank2/attr_data[41]``, 0.953
of its limit at SS), and the frozen check holds the kept ports, pins and
pin order.

``make compare-pins`` and ``make compare-plans`` pass on T32 and R10 with
the same counts as on T27 and R6 (1,412 west, 330 north and 145 south pins
identical, 9 east pins on the new edge in order), and ``make
compare-pins-bad`` fails on ``fe_ref0_valid`` moved by 0.096 um.  ``make
compare-partitions`` finds the twelve partition files equal, byte for
byte; both revisions read the same synthesized netlist,
``build/vas_top/synth/vas_top.v`` (sha256
ecfa54e5f115b3a217387e5c39a2553e6385850014d769f0baae987cc5c9e58f in that
build, as before), and the partition files in that build are:

================================== ================================================================
File                               sha256 (base and reduced)
================================== ================================================================
vas_bank/layout/views/vas_bank.lef a07b7b4f8f304b561c349876212ff7c3db5fd9dfc53681f914d58c2ddf05d55b
vas_bank/layout/final.def          f8f0cdb8fcca395c776852f7485665ba23f14d8d20cb6febe65a422d01d8ccf0
vas_bank/layout/final.gds          1c35b65dc5d530c28ab49c1ca30bd7a494eab50ebef0b9c95c711d01d884db23
vas_park/layout/views/vas_park.lef 56a5865691d364cc287bb36e8f3befe02b8077bd9415bbdedefbee5096965afe
vas_park/layout/final.def          a2851e652b01a4314a86be5d5b3398c19e1ee7c403749d9b1954646736775d3e
vas_park/layout/final.gds          818215b92817da2cd335e5007836e35552f8d313c69de5dabd162d6677960496
================================== ================================================================

The Liberty views of every corner are equal too (``build/compare_partitions``
lists them).  ``make measure`` on R10 passes all 50 items, with flat setup
+19.7 ps at SS and flat hold +11.2 ps at FF in the func mode and +11.8 ps in
the shift mode, insertion 496.9 ps and skew 55.4 ps at SS, and the
north/south keep-out in the east-most 12% of the new edge (``signoff.rst``).

R11: the reduced top after the register port change
---------------------------------------------------

R11 is the reduced top of the netlist of commit 7b69829, laid out beside T33
on B8 and P10 (``route_vas_top.rst``, T33 and R11).  ``make signoff`` on a
clean clone of commit 4437a79 stopped in R11's ECO: the clock balance took
four pads off each partition's branch, the hold repair put 1,413 buffers
in, mostly on bank 2's returns, and the detailed route left 15 markers at
the middle channel's west mouth, where R2 and R3 had stopped.  Ripping up
the nets around the markers did not close them (within 5 um it left 944),
and the ECO now routes every signal net again from its guides when markers
remain (commit 130b37f).  R11 was then laid out in the same clean build at
130b37f (``make layout-vas_top-final TOP_REVISION=reduced``), and the full
route of its signal nets closed in its first call.  Its ECO ended at setup
+28.6 ps at SS and hold +8.4 ps at FF on its own extraction, and a scratch
build of the same commit gave the same DEF.  Its sign-off run passes every
check but electrical: four pins are over the slew limit at SS, the worst
``_43466_/A`` at 0.3614 ns against 0.32, since no repair of slew follows
the full route (``signoff.rst``).  Repairing slew after the full route
(commit 8cbebde, reverted by 48f4a1d) brought the markers back at the same
mouth, and a second full route left three of them.  Three ways to route the
knot and keep the slew have now failed at that spot: ripping up the nets
around the markers, a full route of the signal nets, and a repair after
it.  What limits R11 is the middle channel's west mouth, where bank 2's
return pins, their hold buffers and the channel's M5 and M7 runs meet in
the narrower die; the reduced placement holds more of the top's cells in the
west strip than the base (Placement, above).

R12: the slew stage on R11's ECO
--------------------------------

R12 is R11's ECO database taken through a new stage, ``make
slew-vas_top-final TOP_REVISION=reduced`` (``flow/layout/slew.tcl``,
commits 9577f63 and ada3b13), which places nothing.  On OpenRCX's
extraction it takes each pin over its slew limit, gives the net's driver
the SLVT cell of the same footprint and pins, and routes again, alone, each
net that is still over its limit on the same wires.  The four pins and
their nets on R11 (SS)::

   slew routed: _43466_/A 362.3 ps, limit 320.0 ps
   slew routed: load_slew20511/A 335.5 ps, limit 320.0 ps
   slew routed: load_slew20525/A 329.6 ps, limit 320.0 ps
   slew routed: _44293_/A 329.4 ps, limit 320.0 ps
   slew: _43465_ AND4x2_ASAP7_75t_L -> AND4x2_ASAP7_75t_SL
   slew: load_slew20510 BUFx3_ASAP7_75t_L -> BUFx3_ASAP7_75t_SL
   slew: load_slew20524 BUFx3_ASAP7_75t_L -> BUFx3_ASAP7_75t_SL
   slew swapped: _44293_/A 329.4 ps, limit 320.0 ps
   slew swapped: _43466_/A 328.9 ps, limit 320.0 ps
   slew swapped: load_slew20511/A 322.2 ps, limit 320.0 ps
   slew: 3 drivers swapped, 3 nets routed again: _18684_ net20245 _19512_
   slew: 2106 clock nets held
   detailed route, call 1: 0 violations left
   slew final: 0 pins over their limit

The cause was the full route of R11's ECO: ``_18684_`` and ``_19512_``, two
two-pin nets whose pins stand 73 and 91 um apart in the west strip, had
about 285 um of wire each, most of it on M7, and 42.6 and 41.3 fF of wire
capacitance; routed alone they have 18.5 and 18.0 fF.  ``net20245`` (a
buffer of the scan enable's tree to a clock gate's enable and the next
buffer) ran 69 um on M3, whose resistance made most of its slew; routed
again it has 39.6 fF, on higher layers.  The swapped driver alone brought
``load_slew20525/A`` under its limit.

The stage's first form (9577f63) did not hold the clock nets.  The route of
the three nets then pushed an M6 wire of ``clknet_4_2_0_gpu_clk``, a net of
the top's register tree, onto bank 2's west edge (one short at x 34.56 um,
y 151.2 um); routing that net again left the short, and the router's pass over
the last markers cleared it by taking the net's wires away.  That layout's
sign-off run failed on that one open (routing, lvs and parasitics) while
its slew, timing and drc passed.  Commit ada3b13 holds every clock net as
a special net while nets are routed, which the routers neither route nor
rip up, and stops the stage if any net of two pins or more is left without
wires (seen to stop on the open layout as its input).  R12's DEF (sha256
aab60b37...) differs from R11's ECO in the three swapped cells and in the
wires of 359 signal nets, which the router moved beside the three; no clock
net and no other cell changed.  A second build of the stage from the same
database gave the same DEF.  On T33 the stage finds no pin over its limit
and writes T33's DEF unchanged (9537bbee...).

``make measure MEASURE_LAYOUT_vas_top=build/vas_top/reduced/layout`` on
R12 passes all 49 items: flat setup +32.9 ps at SS, flat hold +28.6 ps at SS
and +9.0 ps at FF in the func mode and +11.8 ps at FF in the shift mode,
insertion 497.2 ps and skew 58.3 ps at SS, and an SLVT share of 4.4% of the
logic cells over every copy of every level (R12's three swapped cells
included).  The lowest flat hold is on bank 2's return into the landing
registers (``u_bank2/u_output.ret_data[99]``), the paths that hold the ECO's
hold buffers.

``make -j2 compare-views MEASURE_LAYOUT_vas_top=build/vas_top/reduced/layout``
on R12, with the extraction of ``make measure``, passes 19 of its 20 items
and fails setup at SS in the func mode: two of bank 1's attribute inputs
read setup better on the partitions' views than flat, by 9.07 ps
(``u_bank1/attr_data[213]``, 781.9 ps of flat slack) and 8.15 ps
(``attr_data[212]``), against the 8 ps margin.  At FF the same pin reads
7.96 ps better, and hold agrees within 0.91 ps in the func mode and 1.81 ps
in the shift mode.  These are the pins that failed on T32 (9.7 and 9.9 ps);
the partitions and their views are unchanged since.

``make signoff`` on a clean clone of commit 86b0f72, with build/ empty,
rebuilt R12 with the same DEF (aab60b37...) and gave SIGNOFF PASS on it (30
passed), with setup +25.7 ps at SS, hold +8.4 ps at FF and +34.7 ps at SS,
no pin over its slew limit at any corner (the worst at SS is
``load_slew20525/A``, 0.317 ns against 0.32, the one that the swap alone
brought under), drop 1.59% on VDD and 1.94% on VSS, and 189.4 mW at TT
(``signoff.rst``; drop and power are estimates).

.. image:: route_vas_top_reduced.png

R12 as written by the slew stage, M2 to M7.

On T33 and R11 (scratch build at 130b37f), ``make compare-pins`` passes
(1,412 west, 330 north and 145 south pins identical, 9 east pins on the new
edge in order), ``make compare-partitions`` finds the partition files equal
byte for byte, and ``make pin-plan`` gives the pin tables of
``doc/pins.rst`` unchanged from T32 and R10.

Not run
-------

``signoff run --release`` gave SIGNOFF PASS on R10 (31 passed,
``signoff.rst``) and was not run on R11 or R12.
