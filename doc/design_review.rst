Laitila-VAS design review
=========================

The plan was reviewed before design work against the requirements, by working
concrete cases through it.  Rows R1 to R12 are the first review's findings.
Rows 13 to 16 come from a second review of the plan, and rows 17 to 25 were
found while the specification was written.  Every row names the bench run
(test=NAME), Murphi model or layout run that covers it.  None has run yet, so
every status is planned.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With one register per port, a port that waits a cycle for a bank busy
       with an attribute write holds back its later references to other
       banks. The ports fall out of step and bank use drops to about 66%.
     - high
     - A request queue of 8 entries per bank at the top takes up to four
       references per cycle, and a port stalls only when its own reference's
       bank queue is full.
     - test=workload, bank_cycle_use_pct with writes in the window (planned)
   * - R2
     - Single-port tag and attribute SRAMs are read two stages apart, so one
       stolen cycle cannot write both, and a tag SRAM addressed straight from
       the bank's pin cannot capture the set in the same cycle.
     - high
     - One bubble writes the tag SRAM at cycle 2 and both attribute SRAMs at
       cycle 4 from the wake register. The set is registered before the tag
       SRAM, which gives a hit in 6 cycles.
     - Murphi pipeline model with a reference between the two writes,
       test=hazards, test=workload hit_latency_cycles (planned)
   * - R3
     - A park that also rewrites the old tail's next pointer takes two store
       accesses and every park needs a wake read, so two single-port SRAMs
       cannot carry one park per cycle.
     - high
     - Each list ends in an allocated empty record, so a park is one write
       and a wake one read. The specification bounds parks at one per cycle
       over the block.
     - test=parks at the bound and above it, no quad lost (planned)
   * - R4
     - A slot whose count is not zero when its tile's retire is broadcast is
       skipped, and nothing frees it after its wakes. Most slots leak and
       every miss runs without allocation.
     - high
     - A retired flag per slot is set by a matching broadcast whatever the
       count. The slot is freed once the flag is set, the count is zero and
       it is not in flight.
     - test=hazards (close with parked references, then a new vertex takes
       that way), Murphi protocol model (planned)
   * - R5
     - Ready falls several references after the last pending entry is taken.
       Stalling the check stage on registered match vectors can park a quad
       on a freed and reused entry and return another vertex's data.
     - high
     - The check stage never stalls. Every reference reserves a return
       credit, a pending entry and launch, park and record credits when it
       enters cycle 2.
     - test=hazards with a slow shader model and every pool full at once,
       Murphi pipeline model with the entry freed between match and check
       (planned)
   * - R6
     - A gpu_clk reset alone in mid-traffic leaves the shader cores and the
       tile scheduler with stale credits and stale returns, which deadlock
       the block or deliver another vertex's data.
     - high
     - gpu_rst_n is the render slice reset shared with the front end, the
       shader cores and the tile scheduler, so the interface state restarts
       on both sides.
     - test=gpu_reset in mid-traffic with the neighbour models reset and an
       access in the first cycle after, test=hazards with a stale return
       (planned)
   * - R7
     - A registered credit loop of 5 to 6 cycles with 4 attribute credits
       carries 0.67 to 0.8 returns per cycle, while 25% to 30% of first
       references need 0.8 to 0.92 writes per cycle.
     - medium
     - ATTR_BUFFER_DEPTH is 8, from the counted loop of 4 cycles and room for
       returns that wait for a busy bank. The write rate itself is limited by
       row 21.
     - test=workload, no credit stall inside the stated bounds (planned)
   * - R8
     - Hits and wakes share a bank's single return output, and a wake and a
       hit from another bank can meet at one port.
     - medium
     - A wake takes the bank output only in a cycle whose cycle 5 holds no
       hit, from a wake queue of 4. The top has a return queue per bank and
       a second output entry per port.
     - test=workload with parks, test=random with wakes and hits aimed at
       one port (planned)
   * - R9
     - Closes can arrive every cycle with no ready, but each close and retire
       needs a read-modify-write of the single-port tile table, so a run of
       closes loses some and in-order retire stops for good.
     - medium
     - Closed bits and generations are flip-flops, and the SRAM record is
       written once per retire.
     - test=hazards with closes on consecutive cycles and a retire cascade of
       65 tiles (planned)
   * - R10
     - Identical R0 banks put a single attribute copy along the upper channel
       (about 638 wires against 770 tracks), and grouped port pins put about
       1,396 wires across a 16 um west strip with 1,027 vertical tracks.
     - medium
     - Two attribute copies, one per bank column, with the attribute pins in
       the western 60% of the bank's north edge. Return bits are interleaved
       along the west edge, the strip is 32 um wide and the plan counts every
       channel's tracks.
     - first global route of the top, with per-channel overflow and the
       congestion map in the run record (planned)
   * - R11
     - The return queues that registered ready needs were missing from the
       top's cell and area budgets.
     - medium
     - Queue depths come from the counted loops and are in the top's budgets,
       now 10,328 flip-flops for the return path (row 22).
     - first synthesis count and placed utilization of the west strip
       (planned)
   * - R12
     - At 192 slots a 29-bit key split into bank, set and a 21-bit tag cannot
       tell every key apart, so a hit can return another vertex.
     - medium
     - A 28-bit key. The bank comes from the mixed key, set = rest mod SETS
       and tag = rest div SETS, which is exact for 48 to 64 sets.
     - reference model, test=hazards at the chosen SLOTS with keys that differ
       only above the set bits (planned)
   * - 13
     - The next attribute return for a bank overwrites its wake register
       while woken quads of the previous return still read it, and those
       quads return the wrong attributes.
     - high
     - vas_park sends a bank its next attribute write only after attr_done,
       which follows the last woken quad out of the bank (Partition
       interfaces, Attribute writes).
     - Murphi protocol model, test=parks with back-to-back returns to one
       bank and long lists (planned)
   * - 14
     - A pending entry freed at its attribute write is taken by a new miss
       while vas_park still walks the old list, so the new parks join the old
       list.
     - high
     - The entry stays in a draining state, reserved, until its last woken
       quad has left the bank.
     - Murphi pipeline model, test=hazards (planned)
   * - 15
     - A stray attribute return that gives no credit back leaves the shader
       cores one credit short for good, and eight strays stop the link.
     - medium
     - The credit is granted again. This departs from the first plan and from
       the fix of R6, which gave a stray return no credit, because the cores
       spend a credit on every return and nothing else gives it back.
     - test=hazards with stray returns, test=regs for STRAYS (planned)
   * - 16
     - A tile close sent just after reset reaches the coordinator while it is
       still in reset and is lost, so in-order retire stops for good.
     - high
     - The tile scheduler restarts with no credits, and the block grants 128
       tile credits, one per cycle, after its reset ends.
     - test=gpu_reset with a close in the first cycle after the first credit
       (planned)
   * - 17
     - The same hazard for attribute returns. A return sent on credits held
       over the reset reaches vas_park while it is still in reset, and the
       quads that wait for it are never returned.
     - high
     - The shader cores restart with no credits, and the block grants 8
       attribute credits after its reset ends.
     - test=gpu_reset with a return in the first cycle after the first credit
       (planned)
   * - 18
     - A reference whose tile retires while it is still in the pipeline
       restamps its slot with a retired sequence and clears the flag. No later
       broadcast matches, so the slot can never be freed.
     - medium
     - A restamp sets the retired flag when its own sequence is already
       retired, that is, within the 128 sequences before the retire pointer.
     - test=hazards (retire during the pipeline, then the way must be taken
       again), Murphi pipeline model (planned)
   * - 19
     - With the park store full, park queues blocked ahead of a list close
       wait for free records, which only the walk behind that close can free.
       The block deadlocks.
     - high
     - Record credits, 112 per bank, are reserved at cycle 2, so a park never
       waits for a free record.
     - test=parks with the store full and a close behind, Murphi protocol
       model (planned)
   * - 20
     - With first-in first-out return queues, a bank whose oldest return
       waits for a busy port holds back its returns for idle ports. A 4 x 4
       input-queued switch saturates near 66% per port under uniform traffic
       (Karol, Hluchyj and Morgan, Input Versus Output Queueing on a
       Space-Division Packet Switch, IEEE Transactions on Communications,
       1987), below the return load of a steady window.
     - high
     - Each cycle the return crossbar matches banks to ports, and each bank
       sends its oldest return for its matched port (Laitila-VAS plan,
       Return crossbar).
     - test=workload, test=random with fe_ret ready backpressure (planned)
   * - 21
     - A bank takes its next attribute write only after the last woken quad
       of the previous one has left, at best 10 + k cycles for a list of k
       quads. Four banks then write at most about 0.36 per cycle, below the
       0.8 writes per cycle of R7.
     - high
     - Open. The specification states the bound (Laitila-VAS plan,
       Throughput). Proposed: more wake registers per bank, or woken quads of
       an entry with a slot served from the attribute SRAM in cycles without
       a tag hit.
     - test=workload at the bound, a test=parks run above it (planned)
   * - 22
     - Counted from the queues in Partition interfaces, the top holds about
       14,950 flip-flops and 38,300 cells, above its ceiling of 28,000 cells.
     - high
     - Open until the first synthesis. Options: the return queues move into
       the banks with three entries per bank left at the top, or the request
       queues become two entries per port and bank (Laitila-VAS plan, Area).
     - first synthesis count (planned)
   * - 23
     - A park write and a wake read that fall on the same park SRAM in one
       cycle cannot both go, so the store gives less than one park and one
       wake per cycle.
     - medium
     - Each new empty record is taken from the SRAM other than that of the
       record it follows, and the store pairs a read with a write on the
       other SRAM (Laitila-VAS plan, Park store).
     - test=parks at the bound (planned)
   * - 24
     - Every reference holds a launch credit through cycles 2 to 4, which
       leaves one of the four for a launch in flight, so two misses of one
       bank within three cycles stall it.
     - medium
     - Open. Proposed: LAUNCH_QUEUE_DEPTH of 8, from the counted loop of 6
       cycles and one channel register on each path.
     - test=workload with misses in the window (planned)
   * - 25
     - When a bank's queue has room for fewer references than are offered,
       strict port order lets port 0 take every free entry and starves the
       other ports while it keeps sending to that bank.
     - low
     - A round-robin pointer per bank chooses which ports enter, and those
       enter in port order (Laitila-VAS plan, Queues and credits).
     - test=random with one hot bank (planned)
