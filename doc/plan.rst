Laitila-VAS plan
================

Laitila-VAS is the deferred vertex-attribute shading scheduler of one render
slice, built in ASAP7 at 850 MHz (gpu_clk, 1.176 ns).  During binned replay it
takes four vertex references per cycle from the fragment front end, returns
the 256 shaded attribute bits of each referenced vertex, and launches shading
for vertices that it does not hold.  The ports and registers are specified in
Laitila-VAS interface, and the signals between the partitions in Partition
interfaces.

Sizes, areas, delays and track counts below come from the runs recorded in
runs/, each named where it is used; runs made with SLOTS at 256 say so.
Figures that rest on the SRAM models are estimates, because the fakeram
macros come with a typical view only.

The RTL is that of commit 7b69829, which changed the register port of the
frozen RTL (RTL freeze).  The routed base outline of the top is 297.648 x
446.580 um (132,924 um2).

Levels
------

============ ======= ================================================ ============================== ===================
Level        Placed  Contents                                         SRAM macros                    Cells, SLOTS 256
============ ======= ================================================ ============================== ===================
vas_bank     4 times tags, slot state, pending-miss table,            4 fakeram7_64x21,              29,558
                     attribute store                                  2 fakeram_256x128
vas_park     once    parked quads, shading launch, attribute buffer   2 fakeram_256x64               20,631
vas_top      top     replay ports, request and return crossbars,      1 fakeram7_128x64              40,123
                     eviction coordinator, register port
============ ======= ================================================ ============================== ===================

The cell counts are those of the first synthesis (runs/synthesis.rst), without
the SRAM macros and the partitions.  The four banks are one database placed
four times, all R0.  The sizing parameter SLOTS (vertex slots per bank, four
ways, SLOTS/4 sets) is 192, the value of the accepted range nearest the
bank's estimate of 20,000 cells (runs/slots.rst).  The SRAM count (27) does
not depend on it.  Area and Floorplan give the sizes.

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
6     landing register of the bank's return queue, in the west strip            top
7     return crossbar, port output register                                     top
===== ========================================================================= ===========

A hit without contention is therefore captured in the port output register
7 cycles after the replay input register, against a limit of 8.  The bench
measures 7 (hit_latency_cycles of test=workload).  The landing register keeps
the bank's return pins off the crossbar's pairing logic, which would
otherwise take the route across the central channel and the pairing in one
cycle (Return crossbar).  The spare cycle is kept for a pipeline register in
the channels, which the top's request paths need (Timing budgets).  A
register on the request path adds an entry to the bank's input entries, and
a register on the return path or on ret_credit adds one cycle to the return
credit loop below.

Cycle 4 is the bank's critical path.  It starts at the registered way-hit and
pending-match vectors and spans every slot and every pending entry, and it
takes SLVT cells first.  It meets 1,176 ps at SS with 3 ps to spare by the
synthesis estimate (runs/synthesis.rst) and with 79 ps after placement
(runs/place_vas_bank.rst).

Queues and credits
------------------

Every handshake between levels is registered at both ends, so a queue or a
credit pool must cover the cycles between the decision to send and the
moment the freed space is seen again.  Every credit counter adds a returning
pulse in the cycle in which its input register presents it, so a credit can
be spent again in the cycle after the pulse is captured.  The bank's return
credits are the exception: a bank spends ret_credit in the cycle in which its
input register presents it.

The bank return credit loop sets RET_QUEUE_DEPTH.  Counted from a hit that
enters cycle 2 at cycle t:

===== =================================================================== ===================================
Cycle Event                                                               Register
===== =================================================================== ===================================
t     the reference enters cycle 2 and reserves a return credit           credit counter
t+1   cycle 3                                                             pipeline register
t+2   cycle 4                                                             pipeline register
t+3   cycle 5                                                             bank output register
t+4   the return lands in the top's queue                                 top landing register
t+5   the top passes the queue by into the port output register           top ret_credit register
t+6   ret_credit crosses the channel, and the credit is reserved again    bank ret_credit input register
===== =================================================================== ===================================

The credit is out for 6 cycles, so a bank that hits every cycle needs 6.
RET_QUEUE_DEPTH = 8 leaves one more for a channel register on ret_* and one
for a channel register on ret_credit.  A reference reserves a return place,
which is an entry of the top's queue or of the bank's hit buffer
(HIT_BUFFER_DEPTH, 8), and a return leaves the bank only against a credit of
the top's queue.  The 16 places let returns wait in the bank while the top's
queue is full, without top-level flip-flops, and the hit buffer covers the
returns that wait for a port.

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
     - 8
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
is part of the 6 counted above.  LAUNCH_QUEUE_DEPTH = 8 covers the launch loop
of 6 cycles with a channel register on each path (Laitila-VAS design review,
row 24), so a bank's misses are limited by the north link, one launch per
cycle over the block, and not by its launch credits.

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

Each bank's returns enter a queue of RET_QUEUE_DEPTH (8) places in the west
strip: a landing register and 7 entries.  Every return from the bank is
captured in the landing register, so the bank's ret_* pins drive only
flip-flops and a clock gate, and the route from banks 1 and 3 across the
central channel has the whole cycle.  In the next cycle the landed return
passes to its port or moves into the lowest free entry.  The entries are
kept in age order, and the queue offers its oldest return for each port.  The
bank's credits cover the landing register and the entries together, so a
landed return that finds every entry full and its port taken stays in the
landing register while no new return can arrive.

The ports and banks are paired a cycle ahead, from the queues' oldest
entries of the next cycle, and the pairs are held in a register, so the
offers leave flip-flops.  The pairing sees only registered state, the landed
returns included, and runs two rounds.  In each round every unpaired port
offers itself to one unpaired bank that holds a return for it, round robin
from the port's pointer, and every bank takes one offer, round robin from its
own pointer.  The pointers move past a partner of the first round only.  The
second round fills most pairs that a single round left open, where a port
stayed idle whenever its bank took another port.  A third round added a pair
in at most 3 cycles of a workload run (about 16,000 pairs), and the workload
figures were the same with two rounds and three.  A paired port takes its
bank's oldest return for it only while its second output entry is empty.  The
return data is read for the paired port before that check, which keeps the
second entry off the wide read select.

The pairing bound of Laitila-VAS interface (Attribute returns) follows from
the pointers.  Take a return of bank b held for port p, at distance d from
p's pointer.  While the pointer stays, the bank that p offers itself to in
the first round can only move toward the pointer, because a request of p
leaves only when it is paired, and a bank that p keeps offering itself to
takes it after at most three others, as the bank's own pointer moves past
each of them.  The pointer therefore moves, or bank b takes p, within
3(d + 1) + 1 cycles, and each move brings b nearer.  Summed over d = 3, 2, 1
and a last 3 cycles at bank b itself, the return is passed over for at most
33 cycles.  A model check of the pairing alone (model/pairing_bound.sby)
reaches 27 cycles.

A landed return passes straight to the port output if its bank's queue holds
no return for its port and its port was left free by the held returns, the
lowest bank first when several have landed for one port.  Otherwise it moves
into the queue and is offered from the next cycle.
Because a return passes only a queue that holds none for its port, returns of
one bank to one port stay in order, which keeps the order of woken quads of
one list on every port.  A first-in first-out queue per bank would hold back
returns for idle ports behind one that waits for a busy port (Laitila-VAS
design review, row 20).  A queue can thus send one return and pass another in
the same cycle, which lets it drain faster than the bank fills it.  The top
sends ret_credit for every return that leaves the queue or passes it by, one
per cycle, and keeps a count of the credits still owed.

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
back to the same SRAM only when the other half is empty.  With more parks
offered than the bound, test=parks measures between 0.9 and 1.03 parks per
cycle, as its check requires, and passes.

A walk reads one record per cycle.  The next record's address goes from the
read data of one SRAM, through the walk select, to the address of the other
SRAM in the same cycle.  The macro's clock-to-output delay is 218 ps in its
typical model, so with the 10% derate, the select and 50 ps of setup the path
takes about 500 ps of the 1.141 ns left after uncertainty.  SRAM addresses
therefore come from registers or from another SRAM inside the partition,
never straight from a pin.

Eviction coordinator
--------------------

The coordinator keeps a closed bit per tile slot in flip-flops and the retire
pointer, the sequence {generation, tile slot} of the next tile to retire.  A
slot's generation is not stored, because it follows from the pointer, with
the slots before the pointer's slot one lap ahead.  One tile retires per cycle while
the pointer's slot is closed.  The retire is broadcast to the banks from a
register, and its record is written into the tile table SRAM, ahead of any
register read of the table.  A retire's tile credit is counted from the
broadcast register and leaves two cycles after the pointer moved, in the cycle
in which every bank's copy of the pointer has taken the retire.  The replay
ports fix each reference's sequence as they accept it, from a copy of the
pointer one cycle old (Partition interfaces, Bank requests).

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
     - two per 10 + k cycles per bank at best, and at most one per k + 1
       cycles, for lists of k quads
     - two wake registers per bank, each freed only after the last woken quad
       of its write leaves (Laitila-VAS design review, row 21)
   * - pending entries
     - fewer misses in flight per bank, from the miss to the end of its
       wake, than 13 at full rate
     - 16 entries, of which the references in cycles 2 to 4 hold three
       (Queues and credits)
   * - launches
     - one per cycle over the block
     - one north link
   * - attribute returns
     - one per cycle over the block
     - one north link
   * - returns per port
     - one per cycle
     - one fe_ret port each

The attribute write bound is counted from Partition interfaces at its best
case.  vas_park loads attr_valid at cycle a, the bank loads a free wake
register at a+1, the bubble passes cycles 2 to 4 at a+2 to a+4 and sends the
list close, vas_park captures it at a+5, reads the head record at a+6 and sends
the first wake at a+7.  The bank captures it at a+8 and sends it with
attr_done at a+9, ahead of a hit in cycle 5, which waits in the hit buffer.
vas_park sees attr_done at a+10 and can load the next attr_valid for that
register at a+11.  Each further quad adds a cycle.  vas_park walks one list
of a bank at a time and leaves a cycle between two lists, so lists longer
than eight quads are bound by the walk, at one write per k + 1 cycles.  The second register takes
the next write meanwhile, so over four banks this is at most about 0.73 writes
per cycle for lists of one quad.

The bank-use goal needs fewer misses than that bound.  Bank use is counted
over the block, as references accepted plus attribute writes over four bank
cycles per cycle, in the lowest of three windows of 1,500 cycles, each started
from an idle block after 300 cycles of traffic.  In the workload run every
port offers a reference in every cycle and takes a new one whenever it has
room, and the ports step through the banks in turn, so that the four ports
start on four different banks.  A port that a full request queue holds keeps
its reference, and the figures below hold for either bank after the hold:

* port order (the default): port p's i-th reference is for bank (p + i) mod
  4, whatever the cycle, so that after a hold two ports can feed one bank
  until a later hold separates them;
* cycle order (``+feed=cycle``): the reference that port p takes in cycle n
  is for bank (p + n) mod 4, so that the references taken in one cycle are
  for four different banks and a held port leaves out the banks of the
  cycles it was held.

In each bank's stream every Nth reference is a new vertex and the next two
reference it, and the others hit resident vertices.  The seed draws the
resident keys and the sets of the new vertices.  The shader model returns
each launch 2 to 10 cycles after it, at random, unless ``+shade_min`` and
``+shade_max`` set another time; neither the block nor this plan sets the
shader cores' time from launch to attribute return.

Each bound below is the lowest window of seeds 1 to 48 in both feed orders,
less 0.1 percentage point where that case's 96 readings span less than one
point and 0.5 where they spread wider, rounded down to a tenth
(``scripts/bank_use_sweep.py``, runs/shading.rst).  It is the lowest that
was read, with a margin, not a guarantee for a seed that was not run.  With
2 to 10 cycles of shading at random, test=workload with +miss_period=N gives:

== ============== ============== =======
N  port order,    cycle order,   bound
   lowest         lowest
== ============== ============== =======
16 99.93%         99.85%         99.7%
15 99.82%         99.85%         99.7%
14 99.32%         99.77%         99.2%
13 97.77%         98.38%         97.2%
12 94.12%         95.55%         93.6%
== ============== ============== =======

At other shading times, the bound of the lowest case in each row:

==================== ============== ==============
Shading (cycles)     one miss in 16 one miss in 15
==================== ============== ==============
5 to 100, fixed      99.2%          99.0%
120                  99.1%          99.3%
160                  99.2%          99.3%
200                  98.1%          95.6%
24 to 40, at random  99.5%          99.6%
==================== ============== ==============

No bound reaches the goal of 99.9%, so the goal is missed for the workload as
this plan describes it, its own mix and shading included.  In port order the
workload's mix and shading reads at least 99.93% at every seed; in cycle
order it reads 99.85% at seed 36.  Bank use follows how the four banks'
attribute writes fall against each other and against the ports' holds, which
the seed, the shading time and the feed order set.  A port held at one bank's
full request queue offers nothing to the other banks, whose request queues
of 8 references drain; a bank then has nothing to take in some cycles, and
the count at the ports takes the drained references as lost as well.  In the
lowest window of seed 36 in cycle order the ports are held 116 and 117 cycles
at the full queues of banks 0 and 2.  At one miss in 12 the park store is the
limit (Laitila-VAS design review, row 34), and at 200 cycles and one miss in
15 the misses in flight pass the pending entries' bound above.

A hit that gave way to a woken quad leaves the hit buffer in the next cycle
without a hit at the bank output, which each miss, park and bubble leaves.  A
bank with one miss and two parks in every 16 references therefore has four
such cycles for three woken quads.  A woken quad waits for a hit only while
the buffer is full, and after WAKE_WAIT_LIMIT (8) such cycles it stops the
bank's admission until it leaves (Partition interfaces, Wakes).

The workload run that the sign-off bench reads (test=workload, seed 1, port
order) stays inside the bounds of the table of resources above, with one
miss and two parks in every 16 references of a bank: its lowest window
reads 99.93%, the shader model never waits for an attribute credit, and a
hit reaches the port output register in 7 cycles.  With one wake register, a single pairing round and returns that
passed only an empty queue, the same run reached 98.60% and the shader model
waited 1,718 cycles (runs/wake_registers.rst).

This is a shortfall of the design against its goal, and the design is not
changed for it.  Three runs of the testbench are listed misses: the
workload's mix and shading in cycle order at seed 36 (99.85%), one miss in
12 at seed 1 (97.00%) and 120 cycles of shading at seed 1 (99.63%).

Area
----

Synthesis maps flip-flops to DFFHQN cells, and layout swaps each one for its
scan twin SDFH (0.0729 um2 larger).  SRAM areas come from the macro outlines.

================= ================ ======= ==============
Macro             Size (um)        Count   Area (um2)
================= ================ ======= ==============
fakeram7_64x21    5.51 x 11.2      16      987
fakeram_256x128   16.72 x 84.0     8       11,236
fakeram_256x64    16.72 x 42.0     2       1,404
fakeram7_128x64   16.72 x 21.6     1       361
================= ================ ======= ==============

A bank holds 3,056 um2 of SRAM, vas_park 1,404 um2 and the top 361 um2.

No SRAM is read and written in the same cycle, and read data is used only in
the cycle after a read, so the design relies on no read-during-write
behaviour of the macros.  The simulation models give the old contents in a
write cycle, and nothing uses that data.

The first synthesis ran with SLOTS at 256 (runs/synthesis.rst).  Cells are
standard cells without the SRAM macros and the partitions, before clock tree
and repair buffers.  vas_top was synthesized with the partitions as black
boxes.

============ ======= ========== ========== ========= ========= ===========
Level        Cells   Flip-flops SLVT share Cell area With scan Ideal-clock
                                           (um2)     (um2)     slack
============ ======= ========== ========== ========= ========= ===========
vas_bank     29,558  7,091      5.5%       4,289     4,806     +146 ps
vas_park     20,631  7,879      3.6%       3,598     4,173     +39 ps
vas_top      40,123  15,322     2.1%       7,342     8,458     -5 ps
all levels   178,986 51,565     4.5%       28,096    31,854
============ ======= ========== ========== ========= ========= ===========

The last row counts the bank four times.  Of the bank's flip-flops, 5,120 hold
the slot state (256 slots of 20 bits), which falls to 3,840 at 192 slots.
SLOTS changes only the bank, because vas_park and vas_top do not use it.

Planned size
~~~~~~~~~~~~

================ ========== =============== =============== =============== ===============
Level            Estimate   SLOTS 256,      SLOTS 256,      SLOTS 192,      SLOTS 192,
                 (cells)    first synthesis second          one wake        as built
                                                            register
================ ========== =============== =============== =============== ===============
vas_bank         20,000     29,558          29,496          24,178          28,768
vas_park         19,000     20,631          20,216          20,216          20,631
vas_top          14,000     40,123          40,123          40,123          40,064
block, unique    53,000     90,312          89,835          84,517          89,463
block, bank four 113,000    178,986         178,323         157,051         175,767
times
================ ========== =============== =============== =============== ===============

The estimates are the requirement's.  The last column is the synthesis of
the built design, with the return path of two wake registers per bank, the
bank's hit buffer and the top's landing registers (synthesis stamps
``42860fd93770`` vas_bank, ``2ac29f809ab4`` vas_park and ``42dc05850d69``
vas_top, with the register port change of commit 7b69829).  SLOTS is 192, the least that the requirement accepts.  Every level
is above its estimate, and the planned sizes are corrected to the synthesized
counts:

* vas_bank is 44% over its estimate (28,768 cells, 8,408 flip-flops).  It
  was 21% over at SLOTS 192 with one wake register (24,178), and the second
  wake register, the hit buffer and its return places add about 4,600 cells.
  Its planned size is the count as built.
* vas_park is 9% over (20,631 cells).  Its planned size is its synthesized
  count.
* vas_top is 2.9 times its estimate (40,064 cells).  Its return queues alone
  hold about 9,300 flip-flops (four banks, eight places of 256 data bits and
  their tag, one of them the landing register), where the first estimate put
  3,440 flip-flops in the whole return path.  The specification lets the
  synthesized top hold 1.5 times its planned 28,000 cells, 42,000 without
  buffers and ties, and the netlist is at 95% of that ceiling, so the top's
  logic has almost no room to grow (Laitila-VAS design review, rows 22 and
  36).

The block as a whole is about 1.6 times the requirement's estimate of 113,000
placed cells, before clock tree and repair.

Floorplan
---------

Each partition's outline is derived from its netlist by
scripts/plan_floorplan.py: the cell area with scan, 12% more for the clock
tree, repair and hold buffers, the taps and the SRAMs, at the level's
utilization target and in the shape that the top's arrangement takes.  The
outlines below are those of the placements with SLOTS at 256.

========================= ================================== ==================================
Term                      vas_bank (runs/place_vas_bank.rst) vas_park (runs/place_vas_park.rst)
========================= ================================== ==================================
netlist                   29,564 cells, 4,289 um2            20,218 cells, 3,541 um2
cells with scan and       (4,289 + 517) x 1.12 = 5,383 um2   (3,541 + 569) x 1.12 = 4,603 um2
growth
taps                      101 um2                            57 um2
SRAMs                     3,056 um2                          1,405 um2
core                      8,539 / 0.52 = 16,421 um2          6,065 / 0.54 = 11,231 um2
shape (height over width) 130 / 88                           50 / 166
outline                   107.136 x 153.360 um               193.536 x 58.050 um
========================= ================================== ==================================

The first estimates were 88 x 130 um for the bank and 166 x 50 um for
vas_park, from about 2,900 and 3,100 um2 of cells.  Both outlines are snapped
to 1.728 x 0.27 um.

The top's west strip holds the replay and return logic, which is the top's
cell area less the coordinator, the counters, the register port and the reset
synchronizers (runs/place_vas_top.rst, netlist of 41,898 cells and 7,447 um2):

================================ ================================================
Term                             Value
================================ ================================================
replay and return logic          9,359 um2 after scan and 12% growth
west strip at 60% density        9,359 / (0.6 x 442.8) = 35.2, so 35.712 um
width                            (35.712 + 2 x 107.136 + 11.52 + 4) / 0.9, so
                                 295.056 um
height                           1.5 x 295.056, so 442.800 um
================================ ================================================

The width is the west strip, two bank columns, the central channel and an east
reserve of 10% of the width and 4 um.  Block origins are snapped to 0.576 um,
the common step of the M3 to M7 tracks, which leaves the central channel at
11.52 um and the middle and upper channels at 11.95 um.  The stack of rows is
centred in the height, so the north and south strips are about 27 um each.
The die is 295.056 x 442.800 um (130,651 um2).

::

          north pins: sc_* (x < 229)
      +--------+----------------------------+-----------+----------+
      |        |  north strip 27.1          |           |          |
      |        +----------------------------+  coord-   |          |
      |  west  |  vas_park 193.5 x 58.1     |  inator   |          |
      | strip  |                            |  region   |          |
      |  35.7  +----------------------------+-----------+          |
      |        |  channel 11.95                         |  east    |
      |        +---------------+-------+----------------+  reserve |
      |        |  bank 0       | 11.52 |  bank 1        |  33.5    |
      |        |  107.1 x 153.4|       |                |  (top    |
      |        +---------------+       +----------------+  cells   |
      |        |  channel 11.95                         |  that    |
      |        +---------------+       +----------------+  may     |
      |        |  bank 2       |       |  bank 3        |  move)   |
      |        |               |       |                |          |
      |        +---------------+-------+----------------+          |
      |        |  south strip 27.1                      |          |
      +--------+----------------------------------------+----------+
          south pins: gpu_clk, cfg_clk, resets, reg_*, scan_* (x < 229)

=========================== ==================== ====================
Region                      x (um)               y (um)
=========================== ==================== ====================
west strip                  0 to 35.712          0 to 415.746
bank 2                      35.712 to 142.848    27.072 to 180.432
bank 3                      154.368 to 261.504   27.072 to 180.432
channel between bank rows   35.712 to 261.504    180.432 to 192.384
bank 0                      35.712 to 142.848    192.384 to 345.744
bank 1                      154.368 to 261.504   192.384 to 345.744
central channel             142.848 to 154.368   27.072 to 345.744
channel above the banks     35.712 to 261.504    345.744 to 357.696
vas_park                    35.712 to 229.248    357.696 to 415.746
coordinator region          229.248 to 261.550   357.696 to 442.800
east reserve                261.550 to 295.056   0 to 442.800
=========================== ==================== ====================

The coordinates are those of the floorplan of runs/place_vas_top.rst.  The
west strip is sized for the replay input registers, the request queues, the
return queues and crossbar and the port output entries.  Banks 0 and 2 face it
directly, and banks 1 and 3 reach it through the central channel and the
horizontal channel above each of them.  Soft placement blockages keep global
placement out of the three channels, which are kept for the banks' buses and
the clock trunk, while legalization, repair and the clock tree may still put
buffers there.  The top is placed at a density of 0.70.  Placements that let
the logic into the channels, or spread it at the placer's default density of
0.55, overflowed the global route or lost timing (runs/place_vas_top.rst,
runs A to D).

The coordinator region lies east of vas_park, beside the ts_* pins.  It holds
the tile table SRAM, MY with its pins east toward those pins, 2 um inside the
region's west edge.

Partitions
~~~~~~~~~~

=========== ========================================================================
Bank edge   Pins (from the placement of runs/place_vas_bank.rst)
=========== ========================================================================
west        reference in and return out (358) on M4, upper half
north       attribute write in (western 60%), attr_done, launch out, park out,
            wake in, retire in, on M5
south       gpu_clk, rst_n, scan_en, scan in and out, stray, at the middle, on M5
east        none, because the reduced outline leaves no room there
=========== ========================================================================

In a bank, the two attribute SRAMs stand in the south-east corner, R0 with
their pins west.  The eastern one faces a canyon of 10.8 um that holds its
drivers, and the western one faces the main logic area.  The four tag SRAMs
form a 2 x 2 block above them, R0 with their pins west toward the reference
input.  Rows are cut 2 um around every memory, and taps stand 25 um apart.

In vas_park, the two record SRAMs stand side by side against the north edge,
R0 with their pins west, and end at the central channel's west edge, over bank
0's control pins.  The 5.3 um strip below them holds the launch, park and wake
registers of the south pins.  Each south pin sits over the bank pin that it
connects to: attr_west_data bit k directly above bank 0's attr_data bit k,
attr_east_data above bank 1's, and each bank's control pins above that bank
column's, shifted to the nearest free track.  The clock, reset and scan pins
are at the middle of the south edge, and the sc_* pins spread along the north
edge outside the memories.  The top routes the links of banks 2 and 3 from
vas_park's south edge down over banks 0 and 1 on M7.

Pins
~~~~

North and south pins stay west of 0.78 of the base width less 1 um
(x = 231.2 um), which keeps them out of the east-most 12% of both outlines
(0.88 x 267.84 = 235.7 um in the reduced one).  gpu_clk enters below the
central channel (x = 148.6 um), with the register port's pins west of it and
the scan pins east of it.  On the west edge the reference pins face the
middle channel, and the return pins are spread below and above them.  Bit i of
ports 0 to 3 stand side by side on both buses.  The ts_* pins lie on the east
edge beside the coordinator region.

Reduced revision
~~~~~~~~~~~~~~~~

The reduced revision removes 10% of the width from the east edge: the base
width less a tenth, snapped down to four sites, gives 267.84 x 446.58 um
(height 1.67 times the width), 29.81 um narrower than the base.  The new edge
lies 3.96 um inside the base's east reserve and 4.03 um east of banks 1 and
3.  No east reserve is left, and the coordinator region runs to the new edge
(36.29 um wide).  The tile table memory stays 2 um east of vas_park,
17.6 um inside the new edge, but moves 39 um down its region, so that its
centre lies midway between a VDD and a VSS pad row (388.8 um): its nearest
VSS pad in the base stands in the removed strip, and in the base's place the
memory read 2.51% of VSS in the reduced die (R6) against the top's 2.2%
share.  The partitions keep their databases
and origins, so the channels are the base's.  The east reserve held only top
cells that may move, so the top is re-placed and re-routed from the same
netlist.  West, north and south pins keep their shapes, layers and places,
and the ts_* pins move onto the new edge in the same order and at the same
heights.  The supply bumps follow the base's rules, with one column of pads
fewer.  The reduced plan is derived from the base plan
(``scripts/plan_reduced.py``), and the revision is built with ``make
layout-vas_top-final TOP_REVISION=reduced``.  It is signed off as variant
reduced under the same limits, with a frozen table against the base's final
database, and the floorplan check compares its pins, outline and partition
places with the base's placement (``runs/route_vas_top_reduced.rst``).

Routing
-------

Partitions route on M1 to M6.  Their grids have M5 and M6 straps, and the M6
straps are the partitions' supply pins.  The top routes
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
770 in all, and the central channel has the same counts on M3, M5 and M7.  The
platform's M2 track pattern uses 7 of every 7.5 pitches in a 0.270 um row,
which leaves 748, and the platform's global-route setting, which takes 25% off
every layer's capacity, leaves about 560.

Each horizontal channel carries the request and return buses of the bank east
of the central channel below it, the retire broadcast and a few status
pulses.  The central channel carries bank 1's and bank 3's buses, the clock
trunk, and scan and reset.  The links between vas_park and banks 0 and 1 cross
the upper channel on vertical layers, and those of banks 2 and 3 run on M7
over banks 0 and 1.

The first global route of the top (runs/groute_vas_top.rst, SLOTS 256) counts
the nets that cross the busiest cut of each region on the region's own layers:

=========================== ====== ====== ===== ===========
Region                      Wires  Tracks Use   Busiest cut
=========================== ====== ====== ===== ===========
central channel (11.52 um)  367    740    50%   y = 343
middle channel (11.95 um)   504    765    66%   x = 37
upper channel (11.95 um)    520    765    68%   x = 37
west strip (35.7 um)        2,240  2,292  98%   y = 168
M7 over banks 0 and 2       211    1,674  13%   y = 192
M7 over banks 1 and 3       225    1,674  13%   y = 192
=========================== ====== ====== ===== ===========

The router ends with an overflow of 4 tracks on 4 gcell edges.  The
horizontal channels carry 500 to 520 wires each, against about 370 first
counted, because the buses of banks 1 and 3 meet the queue logic only at the
channel's west mouth, where the busiest cut lies.  The west strip's
north-south runs fill its own tracks, while M7 over banks 0 and 2, kept for
these runs, carries mostly the attribute copy for bank 2.  The tightest area
(139% of what detailed routing can fill) lies in the strip just below the
middle channel, where the reference pins and bank 3's returns come in.  It is
the detailed router's risk, and detailed routing has not been run.

Clocks
------

================ =========== ============================ ==============================
Clock            Period      Source                       Domain
================ =========== ============================ ==============================
gpu_clk          1.176 ns    south pin, x = 148.6 um      everything except the register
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
slow corner, where delays are largest.  The tree stage balances the branches
on a trial global route, which reads the top's register tree about 90 ps
slower than extraction does, so the route is followed by an ECO stage that
balances them again on the extracted wires (runs/route_vas_top.rst), and
then by a slew stage, which gives each driver of a pin still over its slew
limit the SLVT cell of the same footprint and routes such nets again alone,
with the clock nets held, so that no cell moves and the tree stays as the
ECO balanced it (runs/route_vas_top_reduced.rst, R12).  A
partition's branch is judged by its pin's arrival plus the mean insertion of
its registers, which its views give at each corner.  On T17, measured flat
over every level by ``make measure``, the latest sink is at 517.2 ps at SS
and the skew over all sinks is 63.4 ps at SS, 46.2 ps at TT and 36.6 ps at
FF.  Flat timing joins the levels' parasitics, so each net that crosses a
partition's edge is timed from its driver to its loads.  On T17 it reads the
paths from the banks' return registers into the top's landing registers at
most 2.9 ps (FF) and 6.9 ps (SS) worse for hold than the views do, inside the
8 ps hold margin of the ECO's repair, which needs no allowance of its own.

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
test enable on scan_en) sit on the wide data registers: the bank's wake
register and output register, vas_park's attribute buffer entries, launch and
park queue entries and attribute copies, and the top's request queue entries,
return queue entries and port output entries.  The first synthesis keeps all
of them (2 per bank, 66 in vas_park and 72 in vas_top, runs/synthesis.rst).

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

The sc_* registers are vas_park's, right below the block's north pins.
vas_park's constraints give the top's pin buffer 100 ps of the 501 ps, which
leaves 401 ps for the partition.

Every partition port except clock and scan is registered inside the
partition next to its pin, rst_n included.  Each such port gets 261 ps of the
1,141 ps left after uncertainty inside its partition, and the top gets 880 ps
for its own logic and route (flow/sdc).  The longest top routes are the
request crossbar's paths into banks 1 and 3 and bank 1's return, 330 to 420 um
of wire through the central and horizontal channels.

The top's constraints are ``flow/sdc/vas_top.sdc`` and, read after it,
``flow/sdc/vas_top_constants.sdc``.  The second file holds the launch's
reserved bits ``sc_launch_data[63:34]`` at zero in both modes.  vas_park ties
those bits low, but its timing view has no arc for them, so without the case
analysis the top's outputs would be unconstrained endpoints.  Synthesis and
layout read only the first file, since those pins carry no path.  Sign-off
and chip integration read both.

==================== ============== ========= =========== ===========================
Level                Synthesis      Placement Global      Worst path after placement
                     (estimate)               route
==================== ============== ========= =========== ===========================
vas_bank             +1 ps          +79.1 ps  not run     cycle 3 compare into the
                                                          check stage
vas_park             +9 ps          +35.8 ps  not run     attribute copy output
                                                          registers to their pins
vas_top              +4 ps          -17.5 ps  -76.6 ps    replay port to the REFS
                                                          counter
==================== ============== ========= =========== ===========================

The figures are WNS at SS in the functional mode, before any clock tree,
from runs/synthesis.rst, runs/place_vas_bank.rst, runs/place_vas_park.rst,
runs/place_vas_top.rst and runs/groute_vas_top.rst.  They rest on the SRAMs'
typical views and are estimates.  The top's placement meets its target of
-59 ps.  The REFS counter adds the four ports' accepted references in one
cycle, 28 gates deep and 400 um from port 0.  Registering the accepted pulses
beside the counter, or counting in two cycles, would take it off the critical
list.  At the global route the worst paths are the request crossbar's into
banks 1 and 3 (TNS -5,505 ps), which cross the top in one cycle.  The two
spare cycle of the hit latency is kept for a pipeline register on these
paths.  The first synthesis also found the bank's req_ready feeding 825 ps of
the top's queue logic before a register, which misses once the route from
banks 1 and 3 takes more than about 35 ps (runs/synthesis.rst).  None of
these fixes is in the RTL yet.

rst_n of each partition comes from the top's distribution register and is
registered once more inside the partition next to its pin, which then drives
the partition's synchronous reset tree over a full cycle.

LVT is the base flavour at every level.  SLVT cells go only on paths that LVT
cannot close, the bank's cycle 4 first.  Each level keeps its SLVT cells at or
below 25% of its own cells, so the total (each bank counted four times) stays
within the limit of 25%.  After placement the shares are 4.0% in the bank,
8.9% in vas_park and 11.3% in vas_top (runs/place_vas_bank.rst, runs/place_vas_park.rst and
runs/place_vas_top.rst).

Power
-----

Static IR drop is at most 3% per rail.  The drop inside a partition adds to
the top's drop at that partition's supply pins, so the limit is shared out.
The top's grid (M8 and M9, fed from bumps on M9) carries the whole block's
current across the die, while a partition's grid only spreads its own current
from its M6 straps to the cell rails, so the top takes the larger share.
The grids are built at the floorplan.  Each partition is fed over its M6
straps, and the top from its bumps on M9 (the sign-off configuration's
sources).

A tag memory of the bank (5.5 um wide) met a single pair of the core's M5
straps at their 5.4 um pitch, and its current rose through the few V5 cuts
where that strap meets M6: the bank's drop was 1.48% of VDD at the first
tag memory (runs/route_vas_bank.rst, B6).  The bank's tag memories now get M5
straps of their own at 2.16 um, joined to their M4 supply bars and to the M6
straps.  The drop at sign-off is then 0.41% of VDD and 0.48% of VSS in the
bank and 0.27% in vas_park (runs/signoff.rst).

============ ========== ==================
Level        Share      At 0.63 V (SS)
============ ========== ==================
vas_top      2.2%       13.9 mV
vas_bank     0.8%       5.0 mV
vas_park     0.8%       5.0 mV
total        3.0%       18.9 mV
============ ========== ==================

The top's grid has M5 straps of 0.216 um every 10.8 um over its own rows,
joined to the rails and to M8, M8 straps of 1.6 um every 10.8 um and M9
straps of 1.6 um every 7.2 um over the whole die.  The supply bumps are
16 um pads on a 43.2 um grid, VDD and VSS alternating, and each pad feeds
every M9 strap of its rail that lies wholly under it (three straps), which
the sign-off configuration's sources list (``scripts/bump_sources.py``).
The first whole run, with M8 and M9 every 21.6 um and one strap fed under
each bump, read 4.06% of VDD (T11), in the west strip, where the rails'
current reaches M8 only where an M5 strap meets an M8 strap.  The command's
analysis rerun on T15's routed cells reads 1.99% of VDD and 2.05% of VSS
with this grid and these sources, and T17's sign-off reads 1.82% of VDD and
2.05% of VSS (estimates, on the SRAMs' configured power;
runs/route_vas_top.rst).
M8 every 7.2 um would put an M8 pair and its stacks in every 10.8 um of
the middle channel, across its buses, and overflowed the global route there.

The stacks from M5 to M8 keep eight rows of cuts, so that their M6 pads
stand 0.60 um tall against the deck's 0.64 (M6.W.2); the 0.216 um M5
straps hold two columns of cuts in each row.

The top's M9 straps are joined to the partitions' M6 straps by stacked vias
through M7 and M8 where they cross.  Those vias take M7 tracks over the
partitions, which the M7 runs of the attribute copies must leave, so each
keeps two columns of cuts: its M7 pad is then 0.63 um wide, against the
deck's 0.64 (M7.W.2), where a whole stack's was 1.39 um.

Resets and the register port
----------------------------

Each reset asserts asynchronously and is released through its own two-stage
synchronizer (vas_reset_sync).  The top drives one distribution register per
partition, and one for its own logic, from the gpu_clk synchronizer.  Each
partition registers its rst_n once more next to its pin, so the partitions
leave reset one cycle after the top's own logic, and the gpu_clk logic has
left reset by the fourth rising edge after gpu_rst_n rises.  Nothing crosses a
partition boundary in that cycle (Partition interfaces, Reset).  Other flip-flops use a synchronous
reset or none, because ASAP7 has no scan flip-flop with an asynchronous reset.
In shift mode scan_mode passes the reset pins straight through.

The register port crosses from cfg_clk to gpu_clk by a four-phase handshake.

1. The cfg_clk side registers reg_req, reg_we, reg_addr and reg_wdata at the
   pins.  The gpu_clk side synchronizes the registered request in two stages
   (vas_sync).
2. On the synchronized request the gpu_clk side samples address and data,
   carries out the access (a tile record read waits one cycle behind a retire
   write, and the next retire then waits for the read), registers the read
   data and raises its acknowledge level.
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
leave the old acknowledge to complete the new access.  A gpu_clk reset
returns the gpu_clk side to idle and abandons a tile read, but keeps an
acknowledge already raised, and the read data with it, until the request
falls, because the cfg_clk side may be sampling them.  The request's
synchronizer is therefore not reset with the gpu_clk logic.  An access that
the gpu_clk side had not acknowledged is carried out after the reset
(Laitila-VAS interface, Register port).

The sign-off configuration lists each crossing with its scheme: request and
acknowledge as synchronizers, address, write data and read data as data
qualified by them, and the reset synchronizers' two stages as resets.  Three
are listed as other, with their reasons, because their structure is not one
that the crossing check recognizes.  The reset distribution registers and the
register port's cfg_clk registers sample a synchronizer's second stage, which
the raw reset clears asynchronously.  The tile table's address register loads
the slot address on every cycle without a retire, with no enable; the memory
is read only in the cycle that the synchronized request starts, when the
address has been frozen since the access began.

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
are those of vas_pkg, and the chains are stitched after placement.

=============== ======= ============ ==================================
Level           Chains  scan_in bits Flip-flops per chain after placement
=============== ======= ============ ==================================
vas_bank b      4       4b to 4b+3   1,772 to 1,773
vas_park        4       16 to 19     1,949 to 1,950
vas_top gpu_clk 7       20 to 26     2,173 to 2,174
vas_top cfg_clk 1       27           83
=============== ======= ============ ==================================

The figures are those of runs/place_vas_bank.rst, runs/place_vas_park.rst
and runs/place_vas_top.rst, with SLOTS at 256.  The top's gpu_clk chains are
the fullest, with 13% left before a chain reaches 2,500.  One load through
the longest chain takes about 22 us at 100 MHz.

RTL freeze
----------

The RTL was frozen at commit 6175783, with SLOTS at 192 (runs/slots.rst).  A
later change needs a reason from a report, a review or a failing test, named
in its commit.  Commit 7b69829 is the one change since: it mends two faults
of the register port, which test=record_read and test=reg_reset show (a tile
record read that waited for as long as tiles retired, and a gpu_clk reset
just after the gpu_clk side's acknowledge).  At the freeze the base outline
joined the locked limits as a goal on the die area, at most 133,000 um2,
against T17's 297.648 x 446.580 um (132,924 um2).
