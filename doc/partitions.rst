Partition interfaces
====================

The block has three levels: vas_bank (placed four times), vas_park (placed
once) and vas_top.  Every partition output comes from a register and every
partition input goes to a register placed close to its pin, except clock,
reset and scan.  Each one-cycle pulse below is high for exactly one cycle per
event.  The package vas_pkg holds every width and depth named here.

Reset
-----

vas_top synchronizes gpu_rst_n (vas_reset_sync) and drives rst_n of every
partition from one register per partition.  Each partition registers rst_n
once more near its pin and uses that register as its synchronous reset, so the
partitions leave reset one cycle after the top's own logic.  Nothing crosses a
partition boundary in that cycle: the banks' req_ready is still low, and no
tile can close before the first tile credit has been granted and used.  Every
registered output is 0 in reset.  Every credit counter takes its initial value
in reset.

Bank requests (vas_top to vas_bank)
-----------------------------------

=========== ========= ====== =========================================================
Signal      Direction Width  Description
=========== ========= ====== =========================================================
req_valid   to bank   1      a reference, captured by the bank input register
req_key     to bank   28     vertex key
req_seq     to bank   8      tile sequence {generation, tile slot}
req_rtag    to bank   29     return tag
req_port    to bank   2      replay port
req_ready   to top    1      registered; the top may send in this cycle
=========== ========= ====== =========================================================

The bank accepts every reference sent while req_ready is high.  It holds two
entries (input register and skid), and req_ready is high in a cycle only if
at most one entry is full at its start.  The top fixes the sequence in the
cycle in which its replay port accepts the reference, from a copy of the
retire pointer one cycle old.  With that copy at {g, p}, tile slot s gets
generation g if s is p or later, and the other generation otherwise.
The sequence then travels with the reference through the skid entry and the
replay input register, so a tile that closes and retires while the reference
waits there does not change it.

Bank pipeline admission
~~~~~~~~~~~~~~~~~~~~~~~

A reference enters cycle 2 from the bank's input entries only when no
attribute write is waiting to enter as a bubble and the bank can reserve one
of each of the following for it.  A reservation that cycle 4 does not use is
released there.

================= ======= ================================================= ============================
Pool              Size    Used by                                           Returned by
================= ======= ================================================= ============================
return places     16      a hit (and a wake, without reservation)           ret_credit
pending entries   16      a miss                                            entry freed
launch credits    8       a miss                                            launch_credit
park credits      8       a park, a miss (its own quad), a list close       park_credit
record credits    112     a park, a miss                                    each wake_valid received
================= ======= ================================================= ============================

A bubble reserves one park credit for its list close when it enters cycle 2.
The check stage therefore never stalls, and cycle 4 always has what it needs.

Bank returns (vas_bank to vas_top)
----------------------------------

=========== ========= ====== ===================================================
Signal      Direction Width  Description
=========== ========= ====== ===================================================
ret_valid   to top    1      a return, from the bank output register
ret_data    to top    256    attributes
ret_rtag    to top    29     return tag
ret_port    to top    2      replay port
ret_credit  to bank   1      pulse: the top freed one entry of this bank's queue
=========== ========= ====== ===================================================

The top holds a return queue of RET_QUEUE_DEPTH (8) places per bank, and the
bank holds as many credits.  One place is a landing register that captures
every return at the pins, and the top's pairing of ports and banks sees only
registered state.  The bank sends a return only against a credit, and it may
spend a credit in the cycle in which its ret_credit input register presents
it.  The top may pass a landed return by its queue when the queue holds no
return for that port.  It returns a credit for every return that leaves the
queue or passes it by, one per cycle, so a credit freed together with another
one follows a cycle later.

In front of its output register the bank holds a buffer of HIT_BUFFER_DEPTH
(8) hits.  A woken quad takes the output ahead of a hit, and the hit waits in
the buffer until a cycle in which the output is free, which misses, parks and
bubbles leave.  Buffered hits leave in order, ahead of new ones.  A full buffer
sends its oldest hit, and the woken quad waits.  A hit that finds no credit
also waits in the buffer.  The return places of the admission table are the
top's queue entries and the buffer's entries together (RET_QUEUE_DEPTH +
HIT_BUFFER_DEPTH), so a hit that reaches cycle 5 always finds room.

When credits are scarce, woken quads could take every credit while the
oldest buffered hit waits.  When the oldest buffered hit has lost the output
to woken quads in HIT_WAIT_LIMIT (8) cycles in which a credit was free, it
takes the next credit ahead of a woken quad.  The count starts again for the
next buffered hit, so the woken quad at the head of the wake queue gives way
to such a hit at most once.  A hit sent this way does not count towards
WAKE_WAIT_LIMIT.

Launches (vas_bank to vas_park)
-------------------------------

============== ========= ===== ============================================
Signal         Direction Width Description
============== ========= ===== ============================================
launch_valid   to park   1     a miss to shade
launch_key     to park   28    vertex key
launch_entry   to park   4     pending entry
launch_credit  to bank   1     pulse: one launch queue entry freed
============== ========= ===== ============================================

vas_park holds a launch queue of LAUNCH_QUEUE_DEPTH (8) per bank.  Its launch
arbiter takes the queues round robin, one launch per cycle, and forms
sc_launch_data from the key and {bank, entry}.

Parks and list closes (vas_bank to vas_park)
--------------------------------------------

============= ========= ===== ====================================================
Signal        Direction Width Description
============= ========= ===== ====================================================
park_valid    to park   1     a park or a list close
park_close    to park   1     1 for a list close, 0 for a park
park_entry    to park   4     pending entry (list) of the bank
park_rtag     to park   29    return tag (park)
park_port     to park   2     replay port (park)
park_tile     to park   7     tile slot (park)
park_credit   to bank   1     pulse: one park queue entry freed
============= ========= ===== ====================================================

vas_park holds a park queue of PARK_QUEUE_DEPTH (8) per bank and handles each
queue in order.  A park appends a record to the entry's list.  A list close
tells vas_park that no more parks will come for that list in this use of the
entry, so vas_park may walk it.  A bank sends a park for every miss (its own
quad) and every reference that finds its vertex in flight, and a list close
when the attribute write's bubble passes cycle 4 for that entry.

The park store holds 512 records in two 256x64 SRAMs (even and odd records).
Every list ends in an empty record that is already allocated, so a park is one
write (fill the tail record, link a new empty one) and a wake is one read.
The 64 empty records leave 448, and each bank owns 112 of them as record
credits, so a bank's park queue never waits for a free record.

Record layout: [28:0] rtag, [30:29] port, [37:31] tile slot, [46:38] next
record, other bits zero.

Attribute writes (vas_park to vas_bank)
---------------------------------------

=========== ========= ===== =============================================================
Signal      Direction Width Description
=========== ========= ===== =============================================================
attr_valid  to bank   1     pulse: an attribute return for this bank
attr_entry  to bank   4     pending entry (sc_tag[3:0])
attr_data   to bank   256   attributes; one copy for banks 0 and 2, one for banks 1 and 3
attr_done   to park   1     pulse: one of the bank's wake registers is free again
=========== ========= ===== =============================================================

vas_park holds the credited attribute buffer (ATTR_BUFFER_DEPTH, 8 entries).
It sends the oldest buffered return whose bank has a free wake register, at
most one per cycle, and grants sc_attr_credit as the entry leaves the buffer.
Each bank has WAKE_REGISTERS (2) wake registers.  vas_park counts the writes
outstanding at each bank: a write starts one, and each attr_done ends one, so
a bank's wake register is never overwritten while woken quads still need it.

The bank loads attr_data into a free wake register, which the entry keeps
until its attr_done, and handles the write in one of two ways:

* The entry is active, and no earlier write of it, other than a stray, waits
  at the bank or has its bubble in cycles 2 to 4.  The bank inserts one bubble into its pipeline.  At
  cycle 2 the bubble writes the tag SRAM of the entry's way (if the entry has a
  slot).  At cycle 4 it writes both attribute SRAMs from the entry's wake register,
  marks the slot shaded, stops the entry matching, and sends the entry's list
  close.  The entry stays reserved until its last woken quad has left the
  bank.  attr_done follows that quad.
* Otherwise the write is a stray return.  The bank drops the data, pulses
  stray, and pulses attr_done, which frees that wake register again.

The bank decides whether a write is a stray in the cycle in which it loads the
write into a wake register (the cycle in which attr_valid is high), and keeps
that decision while the write waits for its bubble.  The decision sees the
pending table of that cycle, so an entry that a miss allocates at the end of
the cycle still counts as free.  A stray is dropped only in a cycle in which
no walk ends, so that attr_done pulses once for every wake register freed.

With two registers, the bubble of one write leaves the output free for a woken
quad of the other, so woken quads also use the bank cycles that attribute
writes take.

Wakes (vas_park to vas_bank)
----------------------------

============ ========= ===== ===================================================
Signal       Direction Width Description
============ ========= ===== ===================================================
wake_valid   to bank   1     a woken quad
wake_rtag    to bank   29    return tag
wake_port    to bank   2     replay port
wake_last    to bank   1     the last quad of the list
wake_credit  to park   1     pulse: one wake queue entry freed
============ ========= ===== ===================================================

After a list close, vas_park walks the list from its head, one record per
cycle, and sends each quad to the bank in park order.  It walks a bank's lists
one at a time, in the order of their closes, so the bank takes each wake for
the oldest of its entries whose walk has not ended, and wake_last moves it to
the next.  The walk stops at the
tail's empty record, which stays as the list's only record.  vas_park holds
WAKE_QUEUE_DEPTH (4) wake credits per bank.  The bank puts each wake in its
wake queue and sends it on its return output, with its entry's wake
register's data, in the next cycle in which it has a return credit and its hit
buffer can take a hit of the same cycle.
Every list holds at least the quad of the miss that opened it.

Each wake received returns one record credit to the bank, and each woken quad
that leaves the bank lowers its slot's reference count.

A steady stream of hits could keep a woken quad off the output without end,
once the hit buffer is full.  The bank counts the cycles in which the oldest
wake loses the output to a hit in this way.
Once the count reaches WAKE_WAIT_LIMIT (8), the bank admits no reference into
cycle 2 until that wake has left, and a waiting wake takes a free return credit
ahead of a reference admitted in the same cycle.

Retire (vas_top to vas_bank)
----------------------------

============= ========= ===== ==============================================
Signal        Direction Width Description
============= ========= ===== ==============================================
retire_valid  to bank   1     pulse: a tile retired
retire_seq    to bank   8     its sequence {generation, tile slot}
============= ========= ===== ==============================================

The bank keeps a copy of the retire pointer (the sequence after the last
retired one, 0 after reset).  A sequence is retired when it lies within the 128
sequences before the pointer, and open otherwise.  On a retire the bank sets
the retired flag of every slot whose stamp equals retire_seq.

A reference that reaches cycle 4 with sequence q updates the stamp of the slot
that it hits, allocates, or parks on (the slot of the pending entry) as
follows:

* An allocation writes q, with the flag set if q is retired.
* A hit or a park with q open writes q and clears the flag, if the flag is set
  or q is not older than the stamp (modulo 256, counted from the retire
  pointer before that cycle's retire).  A late reference of an older tile thus never hides a newer one.
* A hit or a park with q retired leaves stamp and flag as they are.

When a retire reaches the bank in the cycle in which cycle 4 writes a stamp,
cycle 4 tests q against the pointer after that retire, and the broadcast
compares against the stamp after the write.  vas_top sends a tile's credit on
ts_tile_credit no earlier than the cycle in which every bank's pointer has
taken that tile's retire, so a reissued tile slot always reaches the banks as
an open sequence.

A reference that waits in its bank while 128 or more later tiles retire is
taken for an open tile.  Its slot can then be allocated only after the same
sequence value retires again, at most 256 retires later.  Data, ownership and
progress are not affected.

Status (to vas_top)
-------------------

=========== ====== =======================================================
Signal      Width  Description
=========== ====== =======================================================
stray       1      pulse from a bank: an attribute return was dropped
stat_launch 1      pulse from vas_park: sc_launch was accepted
stat_park   1      pulse from vas_park: a park was written to the store
=========== ====== =======================================================

Bank state
----------

================== ====== ===============================================================
Per slot           Bits   Description
================== ====== ===============================================================
state              2      free, in flight, shaded
count              9      woken quads still to return (parks in, wakes out)
stamp              8      sequence of the newest reference
retired            1      the stamp's tile has retired
================== ====== ===============================================================

A way may be allocated when its slot is free, or shaded with a zero count and
the retired flag set.  The lowest such way of the set is taken.  With no such
way, the miss takes a pending entry without a slot, and its attributes go only
to the quads that wait for it.

================== ====== ===============================================================
Per pending entry  Bits   Description
================== ====== ===============================================================
state              2      free, active (matching), draining (walk in progress)
tag                21     tag of the key
bank               2      bank bits of the mixed key
has_slot           1      a slot was allocated
way                2      allocated way
set                6      set
================== ====== ===============================================================

Cycle 3 compares the reference's tag, set and bank bits, which identify its
key, with the active entries.  Cycle 4
corrects that match against an entry allocated by the reference just ahead
(compare with the last allocation's key) and against entries that stopped
matching since (the match must still be active).  A hit needs the way's tag to
match (cycle 3) and the slot to be shaded (cycle 4).  Cycle 3 also reads the
stamps of the set and compares them with the reference's sequence, and cycle 4
corrects that compare for a stamp written by the reference just ahead.
Checking state, count and pending table and updating them take cycle 4 alone.
