Layout runs
===========

Each row is a run that decided something, with its figures at the last stage
that it reached.  Timing is at SS in the functional mode with ideal clocks,
so hold is only indicative.  Overflow is the global router's count of gcell
edges short of tracks, and DRC the detailed router's markers.  The records
named in the last column give the netlists, the settings and the figures of
the earlier stages.

===== ======== ===== ============= ========== ========== ======== ======== ======== ================== ===== ======================
Run   Level    SLOTS Stage reached WNS (ps)   TNS (ps)   Hold WNS Overflow DRC      Die (um)           Util  Record
                                                         (ps)
===== ======== ===== ============= ========== ========== ======== ======== ======== ================== ===== ======================
B1    vas_bank 256   placement     +79.1      0          +5.6     --       not run  107.136 x 153.360  49.7% place_vas_bank.rst
P1    vas_park 256   placement     +35.8      0          +3.9     --       not run  193.536 x 58.050   51.5% place_vas_park.rst
T-A   vas_top  256   global route  -128.1     -16,497    n/a      3,454    not run  strip 20.2 um      n/a   place_vas_top.rst
T-B   vas_top  256   global route  +34.3      0          n/a      36,467   not run  strip 34.6 um      n/a   place_vas_top.rst
T-C   vas_top  256   global route  -556.3     -365,294   n/a      1,480    not run  strip 34.6 um      n/a   place_vas_top.rst
T-D   vas_top  256   global route  +37.6      0          n/a      2        not run  strip 34.6 um      n/a   place_vas_top.rst
T1    vas_top  256   global route  -76.6      -5,505     n/a      4        not run  295.056 x 442.800  n/a   groute_vas_top.rst
B2    vas_bank 192   placement     +100.0     0          +5.7     --       not run  100.224 x 144.720  50.0% place_vas_bank.rst
P2    vas_park 192   placement     +53.9      0          +5.6     --       not run  193.536 x 58.050   51.5% place_vas_park.rst
T2    vas_top  192   global route  -8.7       -8.7       +4.6     1,636    not run  281.016 x 421.740  67.7% groute_vas_top.rst
T3    vas_top  192   global route  -137.0     -797.5     +5.5     176      not run  281.016 x 421.740  67.4% groute_vas_top.rst
T4    vas_top  192   global route  +50.8      0          +5.5     176      not run  281.016 x 421.740  67.4% groute_vas_top.rst
T5    vas_top  192   global route  +101.6     0          +4.5     880      not run  281.016 x 421.740  67.4% groute_vas_top.rst
B3    vas_bank 256   placement     +51.5      0          +4.6     --       not run  105.408 x 155.790  49.7% place_vas_bank.rst
P3    vas_park 256   placement     +56.6      0          +1.7     --       not run  193.536 x 58.050   51.5% place_vas_park.rst
T6    vas_top  256   global route  +88.4      0          +6.9     185      not run  291.168 x 436.860  69.0% groute_vas_top.rst
B4    vas_bank 192   route         +63.6      0          +4.0     0        0        100.224 x 144.450  51.6% route_vas_bank.rst
P4    vas_park 192   route         +44.6      0          +3.2     0        0        193.536 x 58.050   57.5% route_vas_park.rst
P5    vas_park 192   route         +40.6      0          +7.8     0        0        193.536 x 58.050   57.9% route_vas_park.rst
B5    vas_bank 192   route         +49.3      0          +8.0     0        0        100.224 x 144.450  51.7% route_vas_bank.rst
P6    vas_park 192   route         +45.0      0          +7.5     0        0        193.536 x 58.050   57.8% route_vas_park.rst
T7    vas_top  192   detailed      +15.7      0          -9.1     1        5,865    281.016 x 421.740  69.6% route_vas_top.rst
T8    vas_top  192   global route  -106.1     n/a        n/a      n/a      not run  297.648 x 446.580  69.5% route_vas_top.rst
T9    vas_top  192   route         +3.3       0          -2.5     0        0        297.648 x 446.580  69.1% route_vas_top.rst
B6    vas_bank 192   route         +19.9      0          +10.6    0        0        108.864 x 157.680  51.0% route_vas_bank.rst
P7    vas_park 192   route         +37.5      0          +8.2     0        0        196.992 x 59.130   53.6% route_vas_park.rst
T10   vas_top  192   route         -1.2       -2.6       -35.6    0        0        297.648 x 446.580  69.6% route_vas_top.rst
B7    vas_bank 192   route         +18.7      0          +7.1     0        0        108.864 x 157.680  51.4% route_vas_bank.rst
P8    vas_park 192   route         +45.5      0          +9.2     0        0        196.992 x 59.130   54.6% route_vas_park.rst
T11   vas_top  192   ECO           +46.7      0          +13.6    0        0        297.648 x 446.580  69.4% route_vas_top.rst
T12a  vas_top  192   route         +49.2      0          +9.3     0        53       297.648 x 446.580  n/a   route_vas_top.rst
T12b  vas_top  192   route         +1.4       n/a        -9.7     0        3,475    297.648 x 446.580  n/a   route_vas_top.rst
T13   vas_top  192   ECO           +53.0      0          +13.7    0        0        297.648 x 446.580  69.3% route_vas_top.rst
T13b  vas_top  192   route         +16.4      n/a        -4.7     0        67       297.648 x 446.580  n/a   route_vas_top.rst
T14   vas_top  192   detailed      +49.2 (GR) 0          +9.3     0        15       297.648 x 446.580  69.3% route_vas_top.rst
T15   vas_top  192   ECO           +53.5      0          +13.7    0        0        297.648 x 446.580  69.5% route_vas_top.rst
T16b  vas_top  192   global route  -10.5      -13.7      +6.3     15       not run  297.648 x 446.580  69.4% route_vas_top.rst
T16c  vas_top  192   ECO           +15.5      0          -16.4    0        5        297.648 x 446.580  69.3% route_vas_top.rst
T16d  vas_top  192   detailed      n/a        n/a        n/a      0        stopped  297.648 x 446.580  n/a   route_vas_top.rst
T17   vas_top  192   ECO           +54.5      0          +13.7    0        0        297.648 x 446.580  69.3% route_vas_top.rst
T18a  vas_top  192   ECO, stopped  n/a        n/a        n/a      0        11       297.648 x 446.580  n/a   route_vas_top.rst
T18b  vas_top  192   ECO, stopped  n/a        n/a        n/a      0        17       297.648 x 446.580  n/a   route_vas_top.rst
T18c  vas_top  192   ECO, stopped  n/a        n/a        n/a      0        5        297.648 x 446.580  n/a   route_vas_top.rst
R1    vas_top  192   detailed      +17.4 (GR) 0          +4.7     8        14       267.840 x 446.580  76.6% route_vas_top_reduced.rst
B8    vas_bank 192   route         +23.3      0          +5.8     0        0        108.864 x 158.220  51.4% route_vas_bank.rst
P9    vas_park 192   route         +22.2      0          +11.3    0        0        196.992 x 59.130   54.7% route_vas_park.rst
T19   vas_top  192   detailed      +46.8 (GR) 0          -9.5     0        7        297.648 x 446.580  69.4% route_vas_top.rst
T20   vas_top  192   global route  -38.1      -72.5      -1.2     0        not run  297.648 x 446.580  69.5% route_vas_top.rst
R2    vas_top  192   global route  +2.1       0          -1.0     2        not run  267.840 x 446.580  77.2% route_vas_top_reduced.rst
T21   vas_top  192   detailed      +46.8 (GR) 0          -9.5     0        7        297.648 x 446.580  69.4% route_vas_top.rst
R3    vas_top  192   ECO, stopped  +19.0      0          -19.5    0        12       267.840 x 446.580  n/a   route_vas_top_reduced.rst
T22a  vas_top  192   global route  -19.7      -47.9      -13.0    437      not run  297.648 x 446.580  69.4% route_vas_top.rst
T22b  vas_top  192   global route  +33.7      0          -8.5     1,152    not run  297.648 x 446.580  69.4% route_vas_top.rst
T23a  vas_top  192   global route  +41.5      0          -19.9    25       not run  297.648 x 446.580  68.9% route_vas_top.rst
T23b  vas_top  192   global route  +49.3      0          +11.0    152      not run  297.648 x 446.580  69.0% route_vas_top.rst
T23c  vas_top  192   global route  +58.4      0          +11.4    35       not run  297.648 x 446.580  n/a   route_vas_top.rst
T23d  vas_top  192   global route  +56.4      0          +10.3    187      not run  297.648 x 446.580  n/a   route_vas_top.rst
T23e  vas_top  192   global route  +13.4      0          -14.0    33       not run  297.648 x 446.580  n/a   route_vas_top.rst
T23f  vas_top  192   global route  +30.2      0          +12.3    37       not run  297.648 x 446.580  n/a   route_vas_top.rst
T23g  vas_top  192   global route  +30.7      0          -2.4     41       not run  297.648 x 446.580  n/a   route_vas_top.rst
T23h  vas_top  192   global route  -36.7      n/a        +11.9    43       not run  297.648 x 446.580  n/a   route_vas_top.rst
T24   vas_top  192   ECO           -7.1       -7.1       +13.3    24       0        297.648 x 446.580  n/a   route_vas_top.rst
T25   vas_top  192   ECO           +23.3      0          +13.3    24       0        297.648 x 446.580  n/a   route_vas_top.rst
R4    vas_top  192   detailed      +39.2 (GR) 0          +12.1    0        453      267.840 x 446.580  n/a   route_vas_top.rst
T26   vas_top  192   ECO           +21.1      0          +13.3    0        0        297.648 x 446.580  69.0% route_vas_top.rst
R5    vas_top  192   global route  +20.3      0          +11.8    2        not run  267.840 x 446.580  76.7% route_vas_top_reduced.rst
T27   vas_top  192   sign-off      +9.0       0          +2.9     0        0        297.648 x 446.580  69.2% route_vas_top.rst
R6    vas_top  192   ECO           +15.7      0          +12.3    2        0        267.840 x 446.580  76.7% route_vas_top.rst
T28   vas_top  192   ECO           +9.0       0          +14.0    0        0        297.648 x 446.580  69.0% route_vas_top.rst
R7    vas_top  192   ECO           +28.9      0          +12.5    0        0        267.840 x 446.580  76.6% route_vas_top_reduced.rst
T29   vas_top  192   ECO           +7.6       0          +14.0    1        0        297.648 x 446.580  69.0% route_vas_top.rst
T31   vas_top  192   ECO           +3.0       0          +13.7    n/a      0        297.648 x 446.580  69.0% route_vas_top.rst
R9    vas_top  192   ECO           +8.2       0          +12.6    n/a      0        267.840 x 446.580  76.6% route_vas_top.rst
P10   vas_park 192   sign-off      +37.2      0          +11.2    0        0        196.992 x 59.130   55.4% route_vas_park.rst
T32   vas_top  192   sign-off      +28.1      0          +12.2    0        0        297.648 x 446.580  69.2% route_vas_top.rst
R10   vas_top  192   sign-off      +12.4      0          +13.3    0        0        267.840 x 446.580  76.8% route_vas_top.rst
T33   vas_top  192   sign-off      +26.1      0          +13.0    0        0        297.648 x 446.580  69.2% route_vas_top.rst
R11   vas_top  192   sign-off      +27.1      0          +8.3     0        0        267.840 x 446.580  76.7% route_vas_top.rst
R12   vas_top  192   sign-off      +25.7      0          +8.4     0        0        267.840 x 446.580  76.7% route_vas_top_reduced.rst
===== ======== ===== ============= ========== ========== ======== ======== ======== ================== ===== ======================

The WNS and TNS of runs T-A to T-D are the figures that ``place_vas_top.rst``
gives for them, on an earlier top netlist.  T1 reached -17.5 ps at placement,
and its route lost the rest on the request crossbar's paths to banks 1 and 3.
T2 is the first run at 192 slots, whose overflow came from buffers on the
attribute copies.  T3 keeps the nets between the partitions free of buffers,
T4 adds the setup repair before the route (its repeat with the router's
rounds left at their default gave the same figures), and T5 moves the tile
table memory out of the east reserve.  B3, P3 and T6 are the final runs,
made at 256 slots with the scripts of T5 after SLOTS went back to 256
(``slots.rst``).  T6 reached -1.4 ps at placement, which the setup repair
before its route cleared, and its utilization is after that repair (68.8% at
placement).  The utilization of the top counts the partitions as macros.

B4, P4 and P5 are the partitions at SLOTS = 192, placed again from the new
netlists and taken through the clock tree, the route and the views.  Their
timing is sign-off's, extracted and with propagated clocks, setup at SS and
hold at FF, and their utilization is before fillers.  P5 differs from P4 only
in the hold repair's limit on buffers.  B5 and P6 are the final runs: their
cores stand one row in from the north and south edges, so that the views'
obstructions end at the outlines, and the scan enable's tree is repaired at
the global route.

T7 is the first top run with a clock tree, on the partitions' routed views.
Its WNS, TNS and overflow are those of the global route, and its hold WNS is
at FF after the tree.  The DRC count is the detailed router's, where it
stopped after four rounds.

T8 is the top on the partitions' views after the return-path change, with
the scripts of T7, and stopped at the global route on setup.  T9 is the same
netlist with the chains reordered after the tree, the clock gates cloned,
the registers held through repair, the hold repair in the shift mode and
buffered ports.  B6, P7 and T10 were the final runs of the first full pass,
on the bank with the stray and buffered-hit fixes.  The timing of B6 and P7 is sign-off's, that
of T9 and T10 the route stage's own, setup at SS and hold at FF.

B7 and P8 are the final partitions: the bank with M5 straps of its own over
the tag memories, and both with BUFx12f output port buffers; their timing is
sign-off's.  T11 is the top on them with the ECO stage after the route (its
timing the ECO's own extraction, its utilization at the global route).
T12a and T12b are the routes with the views' mean insertion, the first on
T11's grid and the second with wider M5 straps and shorter via stacks; their
timing is the global route's, their DRC count the detailed router's after
its first call, and both were stopped (``route_vas_top.rst``).

T13 is the last routed top: T11's grid, the balance on the views' mean
insertion and up to three detailed routing calls, with its timing from the
ECO's own extraction.  T13b is the same with M8 and M9 at 7.2 um; its timing
is the global route's and its DRC count the router's after three calls.

T14 is T13 with the ECO's hold allowance; it was stopped in its first
detailed call, and its timing is the global route's.  T15 adds the legal
stacks (eight rows to M8, two columns to the partitions).  T16b and T16c
have the denser grid (M9 every 7.2 um, M8 every 7.2 or 10.8 um, 0.216 um
M5 straps): T16b stopped at its global route's overflow, and T16c's ECO left
five markers after three calls, so its timing there is the route stage's.
T16d took the stacks out of the middle and upper channels and was stopped
when the drop analysis showed the channels starved.  T17 is the final top of
this pass: the committed scripts on T16c's routed database, whose placement
and global route are the same files, with its ECO's figures
(``route_vas_top.rst``).

T18a to T18c are ECOs from T17's routed database that gave the slow
attribute nets spaced M7; none closed its detailed route, so they have no
timing of their own, and their DRC count is the router's last
(``route_vas_top.rst``).

R1 is the reduced revision of the change order, on the base's netlist and the
partitions B7 and P8 (``route_vas_top_reduced.rst``).  Its WNS and hold are
the route stage's global route after the tree, and its utilization is after
the tree.  Its detailed route stopped with 14 markers in the west strip.

B8 and P9 are the partitions with every output port's buffer at its pin,
and T19 the top on them, all three from one ``make signoff`` on a clean
clone of commit 799af00.  The timing of B8 and P9 is sign-off's (both pass).
T19's is its global route's; its detailed route stopped after three calls
and the router's own pass with seven markers at bank 2's north-west corner
(``route_vas_top.rst``), so it has no ECO, GDS or sign-off run.

T20 and R2 are the base and reduced tops on B8 and P9 with the west strip
kept free of cells beside bank 2's north-west corner.  T20 stopped at its
global route on setup and R2 on two gcells over capacity over bank 1
(``route_vas_top.rst``, ``route_vas_top_reduced.rst``); the screen is taken
out again.

T21 and R3 are the base and reduced tops of ``make signoff`` on a clean
clone of commit c6297df, on B8 and P9 rebuilt there with the same figures.
T21's timing is its global route's; its route stopped on seven markers and
its extraction on their shorts.  R3 routed clean; its timing is the route
stage's extraction, and its ECO stopped on 12 markers.  T22a to T23h stopped
at the route stage's global route on gcells over capacity at the middle
channel's mouth, and their timing is that global route's.  T24 and T25
start from T21's tree database; their timing is the ECO's own extraction,
and their overflow the global route that they were routed on
(``route_vas_top.rst``).  R4 is the reduced top of the same scripts on a
clean clone of ed716b5, stopped after its first detailed call, and R5 the
reduced top of T26's scripts, stopped at its global route
(``route_vas_top_reduced.rst``).  T26 places
the top so that the placement follows its routes; its utilization is after
the tree.  T27 and R6 are the base and reduced tops of ``make signoff`` at
commit bcef956, the final layouts; T27's timing and utilization are
sign-off's, R6's timing its ECO's and its utilization after the tree.

T28 is the base top with spaced M7 on the 750 nets that cross a bank,
before its first route, and R7 the reduced top with the tile table memory
between a VDD and a VSS pad row, laid out with the same spacing rule; T29 is
the base top of the committed scripts on the partitions' views written from
OpenRCX's parasitics, without the spacing rule.  Their timing is the ECO's
own extraction and their utilization after the tree (``route_vas_top.rst``,
``route_vas_top_reduced.rst``).  T31 and R9 are the tops of commit a380380, whose ECO times them on
OpenRCX's parasitics; a clean ``make signoff`` of commit 0f222a6 rebuilt T31
and signed it off open on electrical alone (one pin's slew at SS).

P10 is vas_park with BUFx24 on its 512 attribute copies, and T32 and R10 the
base and reduced tops on B8 and P10 with a second setup repair at the global
route, all from one ``make signoff`` on a clean clone of commit 136f373,
release 1.0.  Their timing and utilization are sign-off's, and the hold
figure is the worst over SS, TT and FF, at FF in each.  T33 and R11 are the base and
reduced tops of the netlist of commit 7b69829 (the register port change) on
the same B8 and P10: T33 from ``make signoff`` on a clean clone of commit
4437a79, and R11 from the same clean build at commit 130b37f, whose ECO
routes every signal net again when markers remain.  R12 is R11 after the slew
stage that follows the ECO since commit ada3b13 (three drivers swapped to
SLVT, three nets routed again), from ``make signoff`` on a clean clone of
commit 86b0f72, which rebuilt B8, P10 and T33 unchanged; R12 passes
sign-off, where R11 failed on the slew of four pins at SS.
