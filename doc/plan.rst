Laitila-VAS plan
================

Laitila-VAS is the deferred vertex-attribute shading scheduler of one render
slice, built in ASAP7 at 850 MHz (gpu_clk, 1.176 ns).  During binned replay it
takes four vertex references per cycle from the fragment front end, returns
the 256 shaded attribute bits of each referenced vertex, and launches shading
for vertices that it does not hold.  The ports and registers are specified in
Laitila-VAS interface, and the signals between the partitions in Partition
interfaces.

Every size, area, delay and track count below is an estimate until the first
synthesis and placement replace it.  Figures that rest on the SRAM models are
estimates in any case, because the fakeram macros come with a typical view
only.

Levels
------

============ ======= ================================================ ============================== =================
Level        Placed  Contents                                         SRAM macros                    Cells (estimate)
============ ======= ================================================ ============================== =================
vas_bank     4 times tags, slot state, pending-miss table,            4 fakeram7_64x21,              20,000
                     attribute store                                  2 fakeram_256x128
vas_park     once    parked quads, shading launch, attribute buffer   2 fakeram_256x64               19,000
vas_top      top     replay ports, request and return crossbars,      1 fakeram7_128x64              38,300
                     eviction coordinator, register port
============ ======= ================================================ ============================== =================

The four banks are one database placed four times, all R0.  The sizing
parameter SLOTS (vertex slots per bank, four ways, SLOTS/4 sets) is 256 as
planned and may be set between 192 and 256 once the first synthesis has
counted the bank.  The SRAM count (27) does not depend on it.  The bank and
park cell counts are the requirement's estimates.  The top's count is
recounted from its queues under Area.

Pipeline
--------

A reference moves through the following stages.  Once it has entered cycle 2
it never stalls.

===== ========================================================================= ===========
Cycle Stage                                                                     Level
===== ========================================================================= ===========
0     replay input register captures the reference                              top
1     bank hash and queue arbitration, the bank input register captures         top, bank
      the reference (an empty request queue is passed by)
2     set and tag computed, the tag SRAMs capture the set                       bank
3     tag data out, compare with the four ways and the 16 pending entries,      bank
      way-hit and pending-match registers
4     check and update of slot state, count, stamp and pending table,           bank
      the attribute SRAMs capture the slot
5     attribute data out, bank output register at the pin                       bank
6     return crossbar, port output register                                     top
===== ========================================================================= ===========

A hit without contention is therefore captured in the port output register
6 cycles after the replay input register, against a limit of 8.  The two
spare cycles are kept for pipeline registers in the channels.  A register on
the request path adds an entry to the bank's input entries, and a register on
the return path or on ret_credit adds one cycle to the return credit loop
below, which RET_QUEUE_DEPTH already covers for one register on each.

Cycle 4 is the bank's critical path.  It starts at the registered way-hit and
pending-match vectors and spans every slot and every pending entry, and it
takes SLVT cells first.

Queues and credits
------------------

Every handshake between levels is registered at both ends, so a queue or a
credit pool must cover the cycles between the decision to send and the
moment the freed space is seen again.  Every credit counter adds a returning
pulse in the cycle in which its input register presents it, so a credit can
be spent again in the cycle after the pulse is captured.

The bank return credit loop sets RET_QUEUE_DEPTH.  Counted from a hit that
enters cycle 2 at cycle t:

===== =================================================================== ===================================
Cycle Event                                                               Register
===== =================================================================== ===================================
t     the reference enters cycle 2 and reserves a return credit           credit counter
t+1   cycle 3                                                             pipeline register
t+2   cycle 4                                                             pipeline register
t+3   cycle 5                                                             bank output register
t+4   the top passes the queue by into the port output register           top ret_credit register
t+5   ret_credit crosses the channel                                      bank ret_credit input register
t+6   the credit is reserved again
===== =================================================================== ===================================

The credit is out for 6 cycles, so a bank that hits every cycle needs 6.
RET_QUEUE_DEPTH = 8 leaves one more for a channel register on ret_* and one
for a channel register on ret_credit.

The other loops are counted the same way.

.. list-table::
   :header-rows: 1
   :widths: 22 48 10 10 10

   * - Loop
     - Registers in the loop
     - Cycles
     - Needed
     - Set
   * - park credits (PARK_QUEUE_DEPTH)
     - cycles 2 to 4, bank park register, park input register, queue head
       written to the store with the park_credit register, bank credit input
       register
     - 6
     - 6
     - 8
   * - launch credits (LAUNCH_QUEUE_DEPTH)
     - cycles 2 to 4, bank launch register, launch input register, sc_launch
       output register with the launch_credit register, bank credit input
       register
     - 6
     - 6
     - 4
   * - wake credits (WAKE_QUEUE_DEPTH)
     - vas_park wake register, bank wake input register, wake leaves the wake
       queue with the wake_credit register, vas_park credit input register
     - 4
     - 4
     - 4
   * - attribute credits (ATTR_BUFFER_DEPTH)
     - shader cores' return register, vas_park attribute input register,
       entry leaves the buffer with the sc_attr_credit register, shader cores'
       credit input register
     - 4
     - 4 and waiting returns
     - 8
   * - bank input entries
     - bank req_ready register, bank input register
     - 1
     - 2
     - 2
   * - replay skid entry
     - fe_ref ready register, replay input register
     - 1
     - 2
     - 2
   * - port output second entry
     - fe_ret ready input register, port output register
     - 1
     - 2
     - 2

Every reference reserves a return credit, a pending entry, a launch credit, a
park credit and a record credit when it enters cycle 2, and releases at cycle
4 what it does not use.  The three references in cycles 2 to 4 therefore hold
three credits of every pool at full rate.  For the park and return pools that
is part of the 6 counted above.  For the launch pool it leaves one credit for
a launch in flight, so two misses in one bank within three cycles stall that
bank for a cycle.  LAUNCH_QUEUE_DEPTH = 8 would cover the loop and a channel
register on each path (Laitila-VAS design review, row 24).

The attribute buffer needs the 4 cycles of its loop and room for returns that
wait for a busy bank, because vas_park sends a bank its next attribute write
only after that bank's attr_done.  Eight entries leave four such returns.  The
count assumes that the shader cores spend a credit in the cycle after their
input register captures it.

The request queue is not set by a loop.  Its arbitration sees its own free
entries in the same cycle, so a reference that does not fit stays in its
replay input register and nothing is in flight when the queue fills.  The
depth of 8 lets one bank fall two full cycles of four references behind the
others, or eight attribute writes behind under a perfect spread, before its
ports stall.  When a bank's queue has room for fewer references than are
offered, a round-robin pointer per bank chooses which ports enter, and those
enter in port order.  The pointer moves to the port after the last one that
entered.

Record credits (112 per bank) are the 448 records that remain after the 64
lists' empty tail records, shared equally, so a park never waits for a free
record.

Return crossbar
---------------

Each bank's returns enter a queue of 8 entries in the west strip, which an
empty queue passes by.  Each cycle the return crossbar matches banks to ports.
A port is offered round robin to the banks that hold a return for it, and each
bank sends its oldest return for the port that it is matched with.  A
first-in first-out queue per bank would hold back returns for idle ports
behind one that waits for a busy port (Laitila-VAS design review, row 20).
Returns of one bank to one port stay in order, which keeps the order of woken
quads of one list on every port.

The two output entries of each port hold the return in the output register
and one more that the crossbar sent while the registered fe_ret ready was
stale.

Park store
----------

vas_park keeps 512 records of 64 bits in two fakeram_256x64 macros, even
records in one and odd records in the other.  Every list ends in an allocated
empty record, so a park is one write and a wake is one read.  A park takes the
new empty record from the SRAM other than the one that holds the record it
follows, so every list alternates between the two SRAMs.  Each cycle the
store pairs one wake read with one park write on the other SRAM, choosing among
the four banks' walks and park queue heads.  When every waiting read and write
fall on one SRAM, the read goes first.  Because lists alternate, a walk and a
stream of parks that meet on one SRAM stay apart after one such cycle.  The
free-record bitmap is split into an even and an odd half, and a park falls
back to the same SRAM only when the other half is empty.

A walk reads one record per cycle.  The next record's address goes from the
read data of one SRAM, through the walk select, to the address of the other
SRAM in the same cycle.  The macro's clock-to-output delay is 218 ps in its
typical model, so with the 10% derate, the select and 50 ps of setup the path
takes about 500 ps of the 1.141 ns left after uncertainty.  SRAM addresses
therefore come from registers or from another SRAM inside the partition,
never straight from a pin.

Throughput
----------

Each bank accepts one reference per cycle, less one cycle for every attribute
write that it takes.  With references spread over the banks the block accepts
four per cycle less those cycles.  The rule holds while the following bounds
hold.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Resource
     - Bound
     - Reason
   * - park store
     - one park (each miss's own quad included) per cycle over the block
     - one write and one read per cycle on two single-port SRAMs
   * - attribute writes
     - one per 10 + k cycles per bank at best, for a list of k quads
     - one wake register per bank, freed only after the last woken quad
       leaves (Laitila-VAS design review, row 21)
   * - launches
     - one per cycle over the block, and no two misses of one bank within
       three cycles
     - one north link, and 4 launch credits per bank (row 24)
   * - attribute returns
     - one per cycle over the block
     - one north link
   * - returns per port
     - one per cycle
     - one fe_ret port each

The attribute write bound is counted from Partition interfaces at its best
case.
vas_park loads attr_valid at cycle a, the bank loads its wake register at a+1,
the bubble passes cycles 2 to 4 at a+2 to a+4 and sends the list close, vas_park
captures it at a+5, reads the head record at a+6 and sends the first wake at
a+7.  The bank captures it at a+8 and sends it with attr_done at a+9 if cycle 5
holds no hit.  vas_park sees attr_done at a+10 and can load the next attr_valid
at a+11.  Each further quad adds a cycle, and a wake that meets a hit at the
bank output waits.  Over four banks this is at most about 0.36 writes per cycle
for lists of one quad, so misses must stay below about 10% of references for
the rule to hold.  The workload's bank-use figure is measured inside these bounds.

Area
----

Flip-flops are scan flip-flops (SDFHx1, 1.35 x 0.27 um, 0.3645 um2).  Other
cells are taken at 0.0729 um2 on average, the size of an AOI21xp33 or a BUFx2
(five placement sites of 0.054 x 0.270 um).  SRAM areas come from the macro
outlines.

================= ================ ======= ==============
Macro             Size (um)        Count   Area (um2)
================= ================ ======= ==============
fakeram7_64x21    5.51 x 11.2      16      987
fakeram_256x128   16.72 x 84.0     8       11,236
fakeram_256x64    16.72 x 42.0     2       1,404
fakeram7_128x64   16.72 x 21.6     1       361
================= ================ ======= ==============

A bank holds 3,056 um2 of SRAM, vas_park 1,404 um2 and the top 361 um2.

First estimate
~~~~~~~~~~~~~~

The first estimate (Laitila-VAS architecture, Floorplan) took 2,900 um2 of
cells per bank, which with 3,056 um2 of
SRAM at 52% gives 11,450 um2 (88 x 130 um).  It took 3,100 um2 of cells for
vas_park (the 8-entry attribute buffer included), which with 1,404 um2 of SRAM
at 54% gives 8,340 um2 (166 x 50 um).  The top's cells and SRAM came to about
3,500 um2, with two return entries per bank and a second entry per port
(3,440 flip-flops) in the return path.

Corrected budget
~~~~~~~~~~~~~~~~

The state and queues fixed in Partition interfaces make those figures low.
A bank's slot state alone is 256 x 20 bits (state 2, count 9, stamp 8, retired
1), and each bank's return queue at the top holds RET_QUEUE_DEPTH = 8 entries
of 287 bits.  The flip-flops counted from that document are as follows.

===================================================================== ============
vas_bank                                                              Flip-flops
===================================================================== ============
slot state, 256 x 20 bits                                             5,120
pending table, 16 x 39 bits                                           624
input entries, pipeline registers, output register                    691
wake register, wake input register, wake queue (4 x 32 bits)          422
port registers, credit counters, retire pointer, control              169
total                                                                 7,026
===================================================================== ============

===================================================================== ============
vas_park                                                              Flip-flops
===================================================================== ============
attribute input register, buffer (8 x 262 bits), two output copies    2,899
launch inputs, queues (4 x 4 x 32 bits), sc_launch register           713
park inputs, queues (4 x 8 x 43 bits), credits                        1,556
list heads, tails and states (64 x 19 bits), free-record bitmap       1,728
walks, SRAM registers, wake outputs and credits                       390
total                                                                 7,286
===================================================================== ============

The top is recounted cell by cell, because its queues are most of it.  An
8-way select with one-hot pointers is four AOI22 cells and a NAND4 per bit, a
4-way select is two AOI22 cells and a NAND2, and a request queue entry that
any of four ports can write needs a 4-way select per bit.  Wide registers are
clock gated, so they need no hold multiplexer.

================================================= =========== ============
vas_top                                           Flip-flops  Other cells
================================================= =========== ============
replay input registers and skids                  588         800
request queues, 4 x 8 x 67 bits                   2,176       7,772
return queues, 4 x 8 x 287 bits                   9,248       5,740
port output entries, 2 x 4 x 286 bits             2,296       4,576
coordinator, counters, register port, resets      645         2,600
clock tree and repair buffers (5%)                            1,822
total                                             14,953      23,310
================================================= =========== ============

The return path alone is 10,328 flip-flops (4 x 8 x 287 for the queues and
4 x 286 for the second port entries), against 3,440 in the first estimate.

=========== =========== ========== =========== ============ ============= ===========
Level       Flip-flops  Cells      Cell area   SRAM area    Utilization   Area
                                   (um2)       (um2)                      (um2)
=========== =========== ========== =========== ============ ============= ===========
vas_bank    7,026       20,000     3,507       3,056        52%           12,620
vas_park    7,286       19,000     3,510       1,404        54%           9,100
vas_top     14,953      38,263     7,149       361
=========== =========== ========== =========== ============ ============= ===========

The top's estimate is above its ceiling of 28,000 cells.  The first synthesis
decides.  Should the count stand, the return queues can move into the banks,
whose ceiling of 40,000 cells leaves room, with three entries per bank left at
the top for the registered ready, or the request queues can become one queue
of two entries per port and bank, which needs no write select.  Both change
Partition interfaces (Laitila-VAS design review, row 22).

The whole block comes to about 137,000 cells, against the requirement's
estimate of 113,000.

Floorplan
---------

A bank of 12,620 um2 is laid out as 90 x 141 um (12,690 um2, 51.7%), and
vas_park as 171 x 53.5 um (9,149 um2, 53.7%).

The west strip holds the top's datapath.  Its cells come to about 6,700 um2
(the top less the coordinator, counters, register port and resets), and at
about 58% utilization in a strip about 360 um tall that gives a width of 32 um.

The outline's width is the west strip, two bank columns and the central
channel, plus an east reserve of 10% of the width and 4 um::

    W = (32 + 90 + 12 + 90 + 4) / 0.9 = 253.3, so W = 254 um
    H = 1.5 x 254 = 381 um

From south to north the stack is the south strip (6 um), banks 2 and 3
(141 um), a channel (12 um), banks 0 and 1 (141 um), a channel (12 um),
vas_park (53.5 um) and the north strip.  That is 365.5 um, and the north strip
takes the remaining 15.5 um.  The die is 254 x 381 um (96,774 um2).

::

          north pins: sc_* (x < 198)
      +-------+--------------------------------+------------------+
      |       |  north strip 15.5                                 |
      |       +--------------------------------+------------------+
      |  west |  vas_park 171 x 53.5           |  coordinator     |
      | strip |                                |  region (SRAM)   |
      |   32  +--------------------------------+--+---------------+
      |       |  channel 12                       |               |
      |       +--------------+----+---------------+               |
      |       |  bank 0      | 12 |  bank 1       |  east         |
      |       |  90 x 141    |    |  90 x 141     |  reserve      |
      |       +--------------+    +---------------+  30           |
      |       |  channel 12                       |  (top cells   |
      |       +--------------+    +---------------+  that may     |
      |       |  bank 2      |    |  bank 3       |  move)        |
      |       |              |    |               |               |
      |       +--------------+----+---------------+               |
      |       |  south strip 6                                    |
      +-------+---------------------------------------------------+
          south pins: gpu_clk, cfg_clk, resets, reg_*, scan_* (x < 198)

=========================== ================ ====================
Region                      x (um)           y (um)
=========================== ================ ====================
west strip                  0 to 32          6 to 365.5
bank 2                      32 to 122        6 to 147
bank 3                      134 to 224       6 to 147
channel between bank rows   32 to 224        147 to 159
bank 0                      32 to 122        159 to 300
bank 1                      134 to 224       159 to 300
central channel             122 to 134       6 to 300
channel above the banks     32 to 224        300 to 312
vas_park                    32 to 203        312 to 365.5
coordinator region          203 to 254       312 to 365.5
east reserve                224 to 254       6 to 312
=========================== ================ ====================

The west strip is laid out as 287 bit slices along the west edge.  Slice i
holds bit i of every bank's return queue, the crossbar for bit i and both
output entries of the four ports, next to the four ports' pins for that bit.
Each bank's return bus enters the strip at its own height and runs north and
south to the slices, and the queue pointers and crossbar selects run along the
strip.  The reference pins, the replay input registers and the request queues
lie in the middle of the strip, between the bank rows.  Banks 0 and 2 face the
strip directly.  Banks 1 and 3 reach it through the central channel and the
horizontal channel above each of them.

The coordinator region lies east of vas_park, beside the east pins.  It holds
the tile table SRAM, R0 with its pins facing the coordinator logic, at x 211
to 228, so that it keeps its place in the reduced outline.  It also holds the
register port's gpu_clk side and the counters.  The register port's cfg_clk
side sits in the south strip next to the reg_* pins, and the crossing signals
run north through the east reserve.

Partitions
~~~~~~~~~~

=========== ========================================================================
Bank edge   Pins
=========== ========================================================================
west        reference in and return out (358), upper half
north       attribute write in (in the western 60%), launch out, park out, wake in,
            retire in, attr_done, stray (about 390)
south       gpu_clk, rst_n, scan_en, scan in and out, at the middle
east        none, because the reduced outline leaves no room there
=========== ========================================================================

In a bank, the two attribute SRAMs stand side by side along the east edge,
from the north edge down, both R0 so that their pins face west toward the
logic.  A column of about 6 um between them serves the eastern macro's pins,
whose data crosses the western macro on M5 and M6.  The wake register lies
under the attribute pins at the north edge, between the pins and the macros.
The four tag SRAMs stand in a column in the west half, below the reference
pins, R0, with the input entries and way comparators between them and the
west edge.  The slot state and the pending table fill the middle and south.

In vas_park, the two park SRAMs stand in the middle, the even one MY and the
odd one R0, so that their pins face each other across the store logic.  The
attribute buffer lies along the north edge under the sc_attr pins.  The two
attribute copies leave the south edge, one above each bank column, and each
column's launch, park and wake registers lie at the south edge above it.
The top routes the links of banks 2 and 3 from vas_park's south edge down
over banks 0 and 1 on M7.

Pins
~~~~

North and south pins stay west of x = 198 um (78% of the base width), which
keeps them out of the east-most 12% of both outlines (0.88 x 228.6 = 201 um in
the reduced one).  gpu_clk enters at x = 128 um, below the central channel.
The return bits of the four ports are interleaved along the west edge (bit i of
ports 0 to 3 side by side), and the ts_* pins lie on the east edge beside the
coordinator region.

Reduced revision
~~~~~~~~~~~~~~~~

The reduced revision removes 25.4 um (10% of the width) from the east edge and
is 228.6 x 381 um (height 1.67 times the width).  The partitions keep their
databases and positions.  The bank array ends at x = 224 um, 4.6 um inside the
new edge, and the coordinator region keeps 25.6 um.  The east reserve held
only top cells that may move, so the top is re-placed and re-routed from the
same netlist.  West, north and south pins keep their shapes and layers, and
the ts_* pins move onto the new edge in the same order.  It is signed off as
variant reduced under the same limits, with a frozen table against the base
database and a pin comparison.

Routing
-------

Partitions route on M1 to M6 with their supply straps on M6.  The top routes
signals on M1 to M7, and over a partition only on M7.  M8 and M9 carry power.
The pitches come from the ASAP7 technology LEF.

===== =========== ==========
Layer Direction   Pitch (nm)
===== =========== ==========
M1    vertical    36
M2    horizontal  36
M3    vertical    36
M4    horizontal  48
M5    vertical    48
M6    horizontal  64
M7    vertical    64
M8    horizontal  80
M9    vertical    80
===== =========== ==========

A horizontal channel of 12 um has 333 M2, 250 M4 and 187 M6 tracks along it,
770 in all.  The platform's M2 track pattern uses 7 of every 7.5 pitches in a
0.270 um row, which leaves 748, and the platform's global-route setting,
which takes 25% off every layer's capacity, leaves about 560.  The central vertical channel has the same
counts on M3, M5 and M7.

================================ ======== ========== ========== ==========
Region                           Width    Tracks     Signals    Use of
                                 (um)     (raw)      (estimate) 75% tracks
================================ ======== ========== ========== ==========
channel above banks 0 and 1      12       770        370        66%
channel between the bank rows    12       770        370        66%
central channel                  12       770        380        66%
west strip, between bank rows    32       2,054      860        56%
west strip, port pins grouped    16       1,027      1,396      181%
west strip, bits interleaved     20       1,283      860        89%
================================ ======== ========== ========== ==========

Each horizontal channel carries one bank's request (68 signals and ready) and
return (288 signals and ret_credit), the retire broadcast and a few status
pulses.  The central channel carries bank 1's and bank 3's buses over separate
heights, the clock trunk, and scan and reset.  The links between vas_park and
banks 0 and 1 cross the upper channel on vertical layers.  Those of banks 2
and 3 (about 390 each, the attribute copy included) run on M7 over banks 0 and
1, which have 1,406 M7 tracks across their width.

At the cut between the bank rows, the west strip is crossed by about 574 return
wires (half of each bank's 287 bits reach slices on the other side), 268
reference wires (four ports of 67 bits going to the far row's queues) and about
20 control signals.  The first plan's 16 um strip fails this count and a 20 um
strip passes it only tightly.  At 32 um the strip has room, and M7 over banks 0
and 2 stays free for north-south runs.  The first global route of the top
checks every count.

Clocks
------

================ =========== ============================ ==============================
Clock            Period      Source                       Domain
================ =========== ============================ ==============================
gpu_clk          1.176 ns    south pin, x = 128 um        everything except the register
                                                          port's cfg_clk side
cfg_clk          5.0 ns      south pin, asynchronous      register port, cfg_clk side
================ =========== ============================ ==============================

The top's trunk runs from the gpu_clk pin up the central channel.  It feeds
the clock pins at the middle of each bank's south edge (banks 2 and 3 along
the south strip, banks 0 and 1 along the middle channel), vas_park's clock pin
at the middle of its south edge, a spine along the west strip, the coordinator
region and the east reserve.  Each partition has its own tree behind its
clock pin.  The top drives each partition's pin early by that partition's own
insertion, so that every sink meets one target latency L, which the front end
and the shader cores also use.  Port budgets therefore count from L.

Insertion delay is at most 600 ps at every corner.  The budget is set at the
slow corner, where delays are largest.

============================================== ===============================
Segment                                        Budget at SS, 0.63 V, 100 C
============================================== ===============================
target latency L for every sink                550 ps
gpu_clk pin to a partition's clock pin         L less that partition's mean
                                               insertion
partition clock pin to its sinks               at most 250 ps
gpu_clk pin to the top's own sinks             L
margin to the limit                            50 ps
============================================== ===============================

Skew is at most 100 ps over all sinks, so every sink lies within L ± 50 ps.

============================================== ===============================
Contribution                                   Budget
============================================== ===============================
spread of a partition's tree about its mean    ± 30 ps
top's arrival at a partition's clock pin       ± 15 ps
spread of the top's own sinks about L          ± 45 ps
worst pair of sinks                            90 ps
============================================== ===============================

The clock trees use LVT cells at every level, so they scale together between
the corners and the window holds at FF as well.  Clock gates (vas_clock_gate,
test enable on scan_en) sit on the wide data registers: the wake registers,
the return queue entries, the port output entries, the request queue entries
and the attribute buffer entries.

Timing budgets
--------------

Top-level port budgets are the specification's locked limits, and every
top-level port goes to or from a register near its pin.

============ =================== ===================================
Ports        External delay      Left inside after 35 ps uncertainty
============ =================== ===================================
fe_* in      530 ps              611 ps
fe_* out     470 ps              671 ps
sc_*         640 ps              501 ps
ts_*         590 ps              551 ps
reg_*        2.0 ns              2.965 ns (cfg_clk, 5.0 ns)
scan_*       2.0 ns              7.965 ns (shift clock, 10 ns)
============ =================== ===================================

Every partition port except clock, reset and scan is registered inside the
partition next to its pin.  Each such port gets 250 ps of the cycle inside its
partition, uncertainty included, and the top's route between the two
registers gets the rest (891 ps, or 641 ps between two partitions).  The
longest top route is bank 1's return in cycle 6, about 450 um from its west
pins through the central and upper channels to a slice at the south end of
the strip.  With repeaters in the channels and the strip it takes an
estimated 500 ps.  The attribute copy to banks 2 and 3 runs about 160 um on
M7 without repeaters, which the platform's M7 resistance and capacitance
(12.5 ohm and 0.147 fF per um) put under 100 ps.

rst_n of each partition comes from the top's distribution register and fans
out to every flip-flop of the partition as a synchronous reset.  The top's
route to the partition pin gets 300 ps and the partition's buffer tree the
rest of the cycle.

LVT is the base flavour at every level.  SLVT cells go only on paths that LVT
cannot close, the bank's cycle 4 first.  Each level keeps its SLVT cells at or
below 25% of its own cells, so the total (each bank counted four times) stays
within the limit of 25%.

Power
-----

Static IR drop is at most 3% per rail.  The drop inside a partition adds to
the top's drop at that partition's supply pins, so the limit is shared out.
The top's grid (M8 and M9, fed from bumps on M9) carries the whole block's
current across the die, while a partition's grid only spreads its own current
from its M6 straps to the cell rails, so the top takes the larger share.

============ ========== ==================
Level        Share      At 0.63 V (SS)
============ ========== ==================
vas_top      2.2%       13.9 mV
vas_bank     0.8%       5.0 mV
vas_park     0.8%       5.0 mV
total        3.0%       18.9 mV
============ ========== ==================

The top's M8 straps run over the partitions' M6 straps at the same pitch and
are joined to them by stacked vias through M7 where they overlap.  Those vias
take M7 tracks over the partitions at the strap pitch, which the M7 runs of the
attribute copies must leave.

Resets and the register port
----------------------------

Each reset asserts asynchronously and is released through its own two-stage
synchronizer (vas_reset_sync).  The top drives one distribution register per
partition, and one for its own logic, from the gpu_clk synchronizer, so every
level leaves reset in the same cycle.  Other flip-flops use a synchronous
reset or none, because ASAP7 has no scan flip-flop with an asynchronous reset.
In shift mode scan_mode passes the reset pins straight through.

The register port crosses from cfg_clk to gpu_clk by a four-phase handshake.

1. The cfg_clk side registers reg_req, reg_we, reg_addr and reg_wdata at the
   pins.  The gpu_clk side synchronizes the registered request in two stages
   (vas_sync).
2. On the synchronized request the gpu_clk side samples address and data,
   carries out the access (a tile record read waits one cycle behind a retire
   write), registers the read data and raises its acknowledge level.
3. The cfg_clk side synchronizes the acknowledge in two stages, loads
   reg_rdata from the gpu_clk side's read data register and raises reg_ack.
4. When the master lowers reg_req, the gpu_clk side lowers its acknowledge,
   and the cfg_clk side lowers reg_ack once it sees that.

Address, write data and read data are held stable for at least two
synchronizer cycles before they are sampled, so their paths between the
domains are constrained with a maximum delay of one gpu_clk period (datapath
only) instead of a clock relation.  The cfg_clk side passes a new request only
after its synchronized acknowledge reads low.  This covers a cfg_clk reset
that ends before the gpu_clk side has returned to idle, which could otherwise
leave the old acknowledge to complete the new access.  A gpu_clk reset clears
the gpu_clk side, which then sees the request still high after its reset and
carries out the access again (Laitila-VAS interface, Register port).

Modes and scan
--------------

======= ========= ========= ===================================
Mode    gpu_clk   cfg_clk   Case analysis
======= ========= ========= ===================================
func    1.176 ns  5.0 ns    scan_en = 0, scan_mode = 0
shift   10 ns     10 ns     scan_en = 1, scan_mode = 1
======= ========= ========= ===================================

Every flip-flop is scanned except the synchronizers' first stages and the
reset synchronizers.  Chains stay within one clock domain and one level and
are at most 2,500 flip-flops long.  Each partition brings its chains out to
its own scan ports, and the top connects them to scan_in and scan_out one to
one, so the partition databases do not depend on the top.  The chain counts
are those of vas_pkg.

=============== ======= =============== =========================== ==========================
Level           Chains  scan_in bits    Flip-flops (estimate)       Longest chain (estimate)
=============== ======= =============== =========================== ==========================
vas_bank b      4       4b to 4b+3      7,026                       1,757
vas_park        4       16 to 19        7,286                       1,822
vas_top gpu_clk 7       20 to 26        14,953                      2,137
vas_top cfg_clk 1       27              about 85                    about 85
=============== ======= =============== =========================== ==========================

The top's gpu_clk chains are the fullest, with 14% left before a chain
reaches 2,500.  One load through the longest chain takes about 21 us at
100 MHz.

First synthesis and RTL freeze
------------------------------

The first synthesis replaces the estimates above.  Its counts are entered
here from its run record, and SLOTS is then chosen.

+-----------------------------+------------------+--------------------------+
| Figure                      | Estimate         | First synthesis          |
+=============================+==================+==========================+
| vas_bank cells              | 20,000           | not yet run              |
+-----------------------------+------------------+--------------------------+
| vas_bank flip-flops         | 7,026            | not yet run              |
+-----------------------------+------------------+--------------------------+
| vas_bank cell area (um2)    | 3,507            | not yet run              |
+-----------------------------+------------------+--------------------------+
| vas_park cells              | 19,000           | not yet run              |
+-----------------------------+------------------+--------------------------+
| vas_park flip-flops         | 7,286            | not yet run              |
+-----------------------------+------------------+--------------------------+
| vas_park cell area (um2)    | 3,510            | not yet run              |
+-----------------------------+------------------+--------------------------+
| vas_top cells               | 38,263           | not yet run              |
+-----------------------------+------------------+--------------------------+
| vas_top flip-flops          | 14,953           | not yet run              |
+-----------------------------+------------------+--------------------------+
| vas_top cell area (um2)     | 7,149            | not yet run              |
+-----------------------------+------------------+--------------------------+
| SLOTS                       | 256              | not yet chosen           |
+-----------------------------+------------------+--------------------------+
| outline (um)                | 254 x 381        | not yet placed           |
+-----------------------------+------------------+--------------------------+

RTL freeze: not declared.  The outline joins the locked limits as a goal on
the die area at RTL freeze.
