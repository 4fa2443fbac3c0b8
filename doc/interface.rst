Laitila-VAS interface
=====================

Laitila-VAS is the vertex-attribute shading scheduler of one render slice.
During binned replay it takes up to four vertex references per cycle, returns
the 256-bit shaded attributes of each referenced vertex, and launches shading
for vertices that it does not hold yet.  This document specifies everything
that can be seen at the block's ports and registers.  The plan (Laitila-VAS
plan) derives the sizes and budgets used here.

Clocks and resets
-----------------

========== ========= =======================================================
Port       Direction Description
========== ========= =======================================================
gpu_clk    in        main clock, 850 MHz (1.176 ns)
cfg_clk    in        register port clock, 200 MHz, asynchronous to gpu_clk
gpu_rst_n  in        render slice reset, active low, asynchronous assertion
cfg_rst_n  in        register port reset, active low, asynchronous assertion
========== ========= =======================================================

Each reset is released inside the block through its own two-stage
synchronizer and then one or two distribution registers, so the gpu_clk logic
has left reset by the fourth rising edge of gpu_clk after gpu_rst_n rises (the
fifth if gpu_rst_n rises within the synchronizer's setup window).  The
assertion clears the synchronizer at once and reaches the logic through the
same distribution registers, so the ready, valid and credit outputs are low
from the third rising edge of gpu_clk after gpu_rst_n falls.  While the
gpu_clk logic is in reset:

* every ready, valid and credit output of the block is low,
* fe_ref, sc_attr and ts_close inputs are ignored,
* a register access waits for reg_ack until the reset has ended, unless the
  gpu_clk side carried it out before the reset (see Register port).

cfg_clk may stop while no register access is in progress.

gpu_rst_n is the render slice's reset.  The front end, the shader cores and the
tile scheduler are reset with the block, and their transfers that were
outstanding before the reset are void.  A gpu_clk reset alone clears the cache,
the pending tables, the park store, the tile table state, all queues and all
counters.  A gpu_clk reset keeps the tile records.  After it ends the block grants its initial credits one per cycle,
starting in the first cycle out of reset:

* eight attribute credits on sc_attr_credit (the depth of the attribute buffer),
* 128 tile credits on ts_tile_credit.

The shader cores and the tile scheduler restart with no credits, so no transfer
can reach logic that is still in reset.  The first tile credit is high after
the fourth rising edge of gpu_clk after gpu_rst_n rises, and the first
attribute credit after the fifth (each one edge later when gpu_rst_n rises
within the synchronizer's setup window).  The shader cores and the tile
scheduler must sample sc_attr_credit and ts_tile_credit at every rising edge
of gpu_clk from the fifth after gpu_rst_n rises.

A cfg_clk reset alone ends any register access in progress on the cfg_clk
side.  reg_ack is low from the second rising edge of cfg_clk after cfg_rst_n
falls, the request seen by the gpu_clk side falls, and the gpu_clk side
returns to idle without starting another access.  reg_req must be low while
cfg_rst_n is low.  A write whose
request had already reached the gpu_clk side may or may not have taken effect.
The cache keeps running.

Scan
----

=============== ========= =====================================================
Port            Direction Description
=============== ========= =====================================================
scan_en         in        shift enable, also the test enable of every clock gate
scan_mode       in        test mode, bypasses the reset synchronizers
scan_in[27:0]   in        chain inputs
scan_out[27:0]  out       chain outputs
=============== ========= =====================================================

Both are 0 in functional mode.  In shift mode both are 1, and both clocks run at
100 MHz.  Chains never mix clock domains or levels.

============ ======================== ============
Chains       Level                    Clock
============ ======================== ============
0 to 15      bank b takes 4b to 4b+3  gpu_clk
16 to 19     park-and-launch          gpu_clk
20 to 26     top                      gpu_clk
27           top                      cfg_clk
============ ======================== ============

Replay references (west)
------------------------

Four ports, p = 0 to 3, valid/ready.  A transfer takes place on a rising edge
of gpu_clk where valid and ready are both high.  fe_ref<p>_ready comes from a
register.  Data must be held while valid is high and ready is low.

==================== ========= ================================
Port                 Direction Description
==================== ========= ================================
fe_ref<p>_valid      in        a reference is offered
fe_ref<p>_data[63:0] in        the reference
fe_ref<p>_ready      out       the port accepts a reference
==================== ========= ================================

=========== ====== ===================================================
Bits        Field  Description
=========== ====== ===================================================
[19:0]      vertex vertex index
[27:20]     draw   draw ID
[34:28]     tile   tile slot, issued by the tile scheduler
[63:35]     rtag   return tag, returned unchanged
=========== ====== ===================================================

The vertex key is {draw, vertex} (28 bits).  Two references with the same key
name the same vertex.  The tile slot must belong to a tile that the scheduler
has issued and not yet closed.

A port stalls only when the request queue of its own reference's bank is full.
References of one port to one bank are handled in order.  References of
different ports in the same cycle enter a bank's queue in port order.  When the
queue has room for fewer references than are offered to it, a round-robin
pointer of that bank chooses which ports enter, starting after the last port
that entered, so no port is starved.

Bank hash
~~~~~~~~~

The key is mixed by an invertible fold, and the bank is taken from the mixed
key::

    mixed[27:14] = key[27:14]
    mixed[13:0]  = key[13:0] ^ key[27:14]
    bank         = mixed[1:0]
    rest         = mixed[27:2]
    set          = rest mod SETS
    tag          = rest div SETS

SETS is SLOTS / 4, which is 48 with the built 192 vertex slots per bank.
The tag is exact for every SETS from 48 to 64, so a hit always returns the
referenced vertex.

Attribute returns (west)
------------------------

===================== ========= =========================================
Port                  Direction Description
===================== ========= =========================================
fe_ret<p>_valid       out       a return is offered
fe_ret<p>_data[255:0] out       the vertex's attributes
fe_ret<p>_tag[28:0]   out       the rtag of the reference
fe_ret<p>_ready       in        the front end takes the return
===================== ========= =========================================

Every accepted reference gets exactly one return, on the port that it came in
on, carrying its rtag and the attributes that the shader cores returned for its
vertex.  Data and tag are held while valid is high and ready is low.  Returns
on one port are in no fixed order, with one exception: references that waited
for the same launch return in the order in which they reached their bank.

A hit with no other reference, attribute write or woken reference ahead of it
in its bank, and no other return waiting for its port, reaches the port's
output register seven cycles after the reference was captured in the port's
input register.

Returns wait at the top in one queue per bank, and each cycle every port is
paired with at most one bank that holds a return for it.  A return held at
the top is passed over for at most 33 cycles in which its port has room.
A port has room once fe_ret<p>_ready has been high for the last two cycles.

Shading launch (north)
----------------------

======================= ========= =======================================
Port                    Direction Description
======================= ========= =======================================
sc_launch_valid         out       a launch is offered
sc_launch_data[63:0]    out       the launch
sc_launch_ready         in        the shader cores take the launch
======================= ========= =======================================

=========== ======== ===========================================================
Bits        Field    Description
=========== ======== ===========================================================
[27:0]      key      vertex key to shade
[33:28]     sc_tag   {bank[1:0], entry[3:0]}, to be returned with the attributes
[63:34]     reserved zero
=========== ======== ===========================================================

Valid/ready as for the replay ports; the data is held while valid is high and
ready is low.  The block launches a vertex when a reference finds it neither
cached nor in flight.  While a launch is outstanding, further references to the
same vertex wait for it, so a vertex is never launched twice at once.  A miss
whose set has no way to give (every way in flight, holding references still
to return, or stamped with a tile that has not retired) is launched without a
slot.  Its attributes go only to the references that wait for it, and a later
reference launches the vertex again.  A vertex can also be launched again
after it has been evicted.

Attribute return (north)
------------------------

===================== ========= =========================================
Port                  Direction Description
===================== ========= =========================================
sc_attr_valid         in        an attribute return
sc_attr_data[255:0]   in        the shaded attributes
sc_attr_tag[5:0]      in        the sc_tag of the launch
sc_attr_credit        out       one credit, for one cycle
===================== ========= =========================================

The link is credited.  The shader cores send a return only while they hold a
credit, and each return uses one.  A credit can be used from the cycle after
the one in which sc_attr_credit was high.  The block grants a credit for every return
that leaves its attribute buffer.  The shader cores return exactly one
attribute return for each launch, in any order.

A return whose sc_tag names no pending launch of that bank when it is
delivered to the bank is dropped.  It is counted in STRAYS, and its credit is
granted again like any other.  The tag cannot tell a stray from the return of a
later launch that uses the same pending entry, so the shader cores must never
send a return for a launch that they do not hold.

Tile sideband (east)
--------------------

===================== ========= ==================================================
Port                  Direction Description
===================== ========= ==================================================
ts_close_valid        in        a tile is closed
ts_close_tile[6:0]    in        its tile slot
ts_tile_credit        out       one tile credit, for one cycle
===================== ========= ==================================================

The tile scheduler issues tile slots in order, modulo 128, one for each credit
that it holds.  It closes a tile once every reference of that tile has been
accepted on the replay ports, in any order and at most one close per cycle.
There is no ready: a close is taken in every cycle out of reset.  Each issued
tile must be closed exactly once.

Tiles retire in order: a tile retires once it and every older tile are closed,
at most one tile per cycle.  Each retire returns one tile credit.  A retire's
tile credit is high after the fourth rising edge of gpu_clk after the edge
that takes the close letting the tile retire, or the fifth when a waiting tile
record read delays the retire (Concurrent events).  Credits owed together
leave one per cycle.

A retire makes every vertex slot whose newest referencing tile is the retired
tile (or an older one) eligible for eviction, once its waiting references have
been returned, except a slot held by a late reference as described below.  A
tile can close while its references are still in flight or parked inside the
block, so a retire does not wait for them.  A reference that reaches its bank
after 128 or more later tiles have retired is taken for an open tile, and the
slot that it touches stays held until the same sequence value retires again,
at most 256 retires later.

Register port (south)
---------------------

=============== ========= ================================================
Port            Direction Description
=============== ========= ================================================
reg_req         in        access request
reg_we          in        1 for a write
reg_addr[15:0]  in        byte address, bits [1:0] are ignored
reg_wdata[31:0] in        write data
reg_ack         out       access done
reg_rdata[31:0] out       read data, valid while reg_ack is high
=============== ========= ================================================

All of these are on cfg_clk.  An access is a four-phase handshake: the master
raises reg_req with reg_we, reg_addr and reg_wdata stable, the block raises
reg_ack, the master lowers reg_req, and the block lowers reg_ack.  The master
holds address and data from the rise of reg_req to the fall of reg_ack, and
starts the next access only after reg_ack has fallen.  A new access may start in
the first cfg_clk cycle after cfg_rst_n is released.

============ ========= ======== ============================================================
Address      Name      Access   Description
============ ========= ======== ============================================================
0x0000       ID        RO       0x5641_5301
0x0004       STATUS    RO       [7:0] sequence of the next tile to retire, [8+b] req_ready of bank b,
                                other bits read 0
0x0008       SCRATCH   RW       32 bits, reset to 0
0x0010       REFS      RO       references accepted, wraps
0x0014       LAUNCHES  RO       launches accepted by the shader cores, wraps
0x0018       PARKS     RO       references parked to wait for a launch, wraps
0x001C       STRAYS    RW       attribute returns dropped; any write clears it
0x0020       RETIRES   RO       tiles retired, wraps
0x1000 + 8s  TILE s    RO       record of tile slot s: low word, then high word at +4
============ ========= ======== ============================================================

Other addresses read 0 and ignore writes; writes to RO registers are ignored.
Counters and SCRATCH are on gpu_clk and are cleared by gpu_rst_n.

A tile record is written when the tile retires.  It holds the running totals at
that moment: [21:0] REFS, [42:22] LAUNCHES and [63:43] PARKS, each taken modulo
its field.  The difference between consecutive records counts the events
between their retires.  A record reads as undefined until its slot has retired
once after power-up.

A gpu_clk reset that begins before the gpu_clk side has carried out an access
holds reg_ack low until the reset has ended.  The access is then carried out,
so a write can take effect twice and a read returns the value after reset.  An
access that the gpu_clk side carried out before the reset began, whose
acknowledge is on its way to the cfg_clk side, is not carried out again: the
acknowledge is kept through the reset until reg_req falls, and reg_ack rises,
while the reset is on or after it, with the value read before the reset.  The
reset clears what such a write set in SCRATCH or STRAYS.

Concurrent events
-----------------

Where two requests meet on one address or resource, the outcome is as follows.

================================================ =================================================================
Case                                             Outcome
================================================ =================================================================
Two ports reference one new vertex in one cycle  The lower port is handled first and launches; the other parks on
                                                 that launch.  One launch, two returns.
Back-to-back references to one new vertex        The second parks on the first one's launch.  One launch.
A reference meets its vertex's attribute return  It hits if it reaches the bank's check stage after the attribute
                                                 write, and otherwise parks and is returned with the others.
                                                 No reference is lost or returned twice.
A reference between the tag and attribute writes It parks, and is returned by the wake of that launch.
Eviction of a slot against a hit on it           The check stage decides.  A reference that finds the slot
                                                 reassigned is handled as a miss or a park.
A tile close against references still in flight  The close is taken.  The slots that those references touch later
                                                 are marked retired at once.
Two closes of different tiles in one stream      Order is free; tiles still retire in order.
A retire cascade                                 One tile retires per cycle while the oldest open tile is closed,
                                                 except in a cycle that a waiting tile record read takes.
A park store, queue or table full                References stall at the replay ports; nothing is dropped.
Attribute return with an unknown sc_tag          Dropped, counted in STRAYS, credit granted.
Register access against a gpu_clk reset          reg_ack waits for the end of the reset, and the access is then
                                                 carried out.  An access that the gpu_clk side carried out before
                                                 the reset completes with the value read before it.
Register access against a cfg_clk reset          The access ends; the gpu_clk side returns to idle.
Tile record read against a retire                The retire's write goes first; the read waits one cycle, and
                                                 then goes before the next retire.
================================================ =================================================================

Throughput
----------

Each bank accepts one reference per cycle, less one cycle for each attribute
write that it takes.  With references spread evenly over the banks, the block
accepts four references per cycle less those bank cycles.  The park store
writes one parked reference and reads one woken reference per cycle, so the
rule holds while parks average at most one per cycle over the block, and
while each bank has fewer misses in flight, from its miss to the end of its
wake, than its 16 pending entries allow (13 at full rate, since the
references in the bank's cycles 2 to 4 hold three).  At most one launch
leaves per cycle and one attribute return enters per cycle.

Each bank holds the attributes of at most two returns whose waiting
references are still to be returned, so it takes a third attribute write only
after one of the two has finished: every reference that it woke has been
returned, or at once for a stray.  The rule above
holds while attribute writes stay within that bound.  A woken reference that
has lost the bank's output to hits for eight cycles stops the bank's references
for the cycles it needs to leave, which costs at most a few bank cycles per
woken reference in a stream of hits.  A hit that waits behind woken
references returns after at most eight of them.

Bank use is the number of references accepted plus attribute writes, over
four bank cycles per cycle, summed over the block.  It is measured on the
workload of Laitila-VAS plan (Throughput), with the ports fed in either of
the two orders that the plan gives after a hold, in the lowest of three
windows of 1,500 cycles.  The figures here are bounds: the lowest reading of
seeds 1 to 48 in both orders, less a margin, rounded down to a tenth.  While
each bank sees at most one miss, with two parked references, in every 15 or
16 references and the shader cores return each launch 2 to 10 cycles after
it, bank use is at least 99.7%; at one miss in 14 references, 99.2%; in 13,
97.2%; in 12, 93.6%.  At one miss in 15 or 16, with shading of a fixed 5 to
160 cycles or of 24 to 40 cycles at random it is at least 99.0%, and with
200 cycles 98.1% at one in 16 and 95.6% at one in 15 (where the misses in
flight pass the pending entries' bound).  None of these reaches the
bank-use goal of 99.9%: a port held at one bank's full request queue offers nothing to the
other banks, whose queues drain (Laitila-VAS plan, Throughput).

The four ports' returns share each bank's return queue and hit buffer.  A
port whose fe_ret ready stays low therefore stops, once those are full, the
returns of that bank to every port, and then that bank's references.  The
front end must take each port's returns independently of the other ports.
