Laitila-VAS design review
=========================

The plan was reviewed before design work against the requirements, by working
concrete cases through it.  Rows R1 to R12 are the first review's findings.
Rows 13 to 16 come from a second review of the plan, rows 17 to 25 were found
while the specification was written, and rows 26 to 33 were found by the
Murphi models of the bank protocol (model/README.rst), each with its case in
tests/cases.  Rows 34 to 45 come from the review of the return-path change
(two wake registers per bank, the bank's hit buffer and return places, the
top's landing registers and pairing), made the same way, and from the
Murphi models brought up to that change.  Every row names the bench run
(test=NAME in tb/run.sh), Murphi check or layout run that covers it, and
gives its status on the committed RTL.

The statuses come from these runs, with SLOTS at 192:

============================ ===================================================
Run                          Result
============================ ===================================================
bash tb/run.sh               at commit 86c2d63, 18 of the 21 runs pass, and
                             three fail as the listed misses of row 34:
                             test=workload at one miss in 12 (97.00%), with
                             120 cycles of shading (99.63%) and with the ports
                             fed in cycle order at seed 36 (99.85%); CI runs
                             them (step sim) and the sign-off configurations
                             run the six beyond the bench's twelve, but the
                             listed ones, as an extra bench; test=workload,
                             seed 1, gives bank_cycle_use_pct 99.93 (goal at
                             least 99.9) and hit_latency_cycles 7 (limit 8),
                             with no credit stall, and in every run the
                             returns held at the top stay within the pairing
                             bound (7 cycles at most, against 33)
model/pairing_bound.sby      on the return pairing alone, a return passed over
                             for 27 cycles (the bounded task); the bound of 33
                             is derived in Laitila-VAS plan (Return crossbar)
make model                   all eight Murphi checks pass, and each of the 22
                             counterexamples is found again with its rule taken
                             out (model/README.rst), run on the models of the
                             return-path change; not run again at 1965af5
model/vas_ref_test.py        the reference model's ten self-tests pass (run at
                             1965af5)
runs/synthesis.rst,          synthesis of all three levels
runs/slots.rst
runs/route_vas_bank.rst,     clock trees and routes of every level, and the
runs/route_vas_park.rst,     layout runs of runs/table.rst (B8, P10, T33 and
runs/route_vas_top.rst       R12 are the final layouts, from make signoff at
                             86c2d63; the reduced top's runs are in
                             runs/route_vas_top_reduced.rst)
runs/signoff.rst             sign-off of B8, P10, T33 and R12 at 86c2d63 (all
                             four pass), of the earlier layouts, and the
                             mutation survivors
runs/wake_registers.rst      the wake register trials and the return-path change
============================ ===================================================

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 24 18 18

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - With one register per port, a port that waits a cycle for a bank busy
       with an attribute write holds back its later references to other
       banks. The ports fall out of step and bank use drops to about 66%.
     - high
     - A request queue of 8 entries per bank at the top takes up to four
       references per cycle, and a port stalls only when its own reference's
       bank queue is full.
     - test=workload, bank_cycle_use_pct with writes in the window
     - Passed: bank_cycle_use_pct 99.93 (seed 1) after the return-path change
       (rows 21 and 34).
   * - R2
     - Single-port tag and attribute SRAMs are read two stages apart, so one
       stolen cycle cannot write both, and a tag SRAM addressed straight from
       the bank's pin cannot capture the set in the same cycle.
     - high
     - One bubble writes the tag SRAM at cycle 2 and both attribute SRAMs at
       cycle 4 from the wake register. The set is registered before the tag
       SRAM, which gives a hit in 6 cycles.
     - Murphi pipeline model with a reference between the two writes,
       test=hazards, test=workload hit_latency_cycles
     - Passed: Murphi, test=hazards, and test=workload, which measures
       hit_latency_cycles 7 against the limit of 8.
   * - R3
     - A park that also rewrites the old tail's next pointer takes two store
       accesses and every park needs a wake read, so two single-port SRAMs
       cannot carry one park per cycle.
     - high
     - Each list ends in an allocated empty record, so a park is one write
       and a wake one read. The specification bounds parks at one per cycle
       over the block.
     - test=parks at the bound and above it, no quad lost
     - Passed: test=parks.
   * - R4
     - A slot whose count is not zero when its tile's retire is broadcast is
       skipped, and nothing frees it after its wakes. Most slots leak and
       every miss runs without allocation.
     - high
     - A retired flag per slot is set by a matching broadcast whatever the
       count. The slot is freed once the flag is set, the count is zero and
       it is not in flight.
     - test=hazards (close with parked references, then a new vertex takes
       that way), Murphi protocol model
     - Passed: test=hazards and Murphi.
   * - R5
     - Ready falls several references after the last pending entry is taken.
       Stalling the check stage on registered match vectors can park a quad
       on a freed and reused entry and return another vertex's data.
     - high
     - The check stage never stalls. Every reference reserves a return
       credit, a pending entry and launch, park and record credits when it
       enters cycle 2.
     - test=full with a slow shader model and every pool full at once,
       Murphi pipeline model with the entry freed between match and check
     - Passed: test=full and Murphi.
   * - R6
     - A gpu_clk reset alone in mid-traffic leaves the shader cores and the
       tile scheduler with stale credits and stale returns, which deadlock
       the block or deliver another vertex's data.
     - high
     - gpu_rst_n is the render slice reset shared with the front end, the
       shader cores and the tile scheduler, so the interface state restarts
       on both sides.
     - test=gpu_reset in mid-traffic with the neighbour models reset, a stale
       return and an access in the first cycle after
     - Passed: test=gpu_reset.
   * - R7
     - A registered credit loop of 5 to 6 cycles with 4 attribute credits
       carries 0.67 to 0.8 returns per cycle, while 25% to 30% of first
       references need 0.8 to 0.92 writes per cycle.
     - medium
     - ATTR_BUFFER_DEPTH is 8, from the counted loop of 4 cycles and room for
       returns that wait for a busy bank. The write rate itself is limited by
       row 21.
     - test=workload (no credit stall inside the stated bounds),
       test=hazards (the credit loop)
     - Passed: test=workload has no credit stall since the return-path
       change (row 21), and test=hazards.
   * - R8
     - Hits and wakes share a bank's single return output, and a wake and a
       hit from another bank can meet at one port.
     - medium
     - A wake takes the bank output only in a cycle whose cycle 5 holds no
       hit, from a wake queue of 4. The top has a return queue per bank and
       a second output entry per port.
     - test=workload with parks, test=random with wakes and hits aimed at
       one port, test=hazards
     - Passed: test=random (seeds 1 and 2), test=hazards and test=workload.
   * - R9
     - Closes can arrive every cycle with no ready, but each close and retire
       needs a read-modify-write of the single-port tile table, so a run of
       closes loses some and in-order retire stops for good.
     - medium
     - Closed bits are flip-flops, and the SRAM record is written once per
       retire. A tile slot's generation is not stored, because it follows
       from the retire pointer.
     - test=hazards with closes on consecutive cycles and a retire cascade of
       65 tiles
     - Passed: test=hazards.
   * - R10
     - Identical R0 banks put a single attribute copy along the upper channel
       (about 638 wires against 770 tracks), and grouped port pins put about
       1,396 wires across a 16 um west strip with 1,027 vertical tracks.
     - medium
     - Two attribute copies, one per bank column, with the attribute pins in
       the western 60% of the bank's north edge. Return bits are interleaved
       along the west edge, and the west strip is 35.7 um wide.
     - first global route of the top, T1 (runs/groute_vas_top.rst), and the
       detailed route of the final tops, T32 and R10 (runs/route_vas_top.rst)
     - Passed: the detailed routes of T32 and R10 end with no router marker
       in their first call and their GDS is merged, and sign-off's routing
       check passes on both (runs/signoff.rst).  T19 to T25 had stopped or
       closed by chance at the middle channel's mouth until the top's
       placement followed its routes (T26). T1 had ended its global route with an overflow
       of 4 tracks on 4 gcell edges, in the strip below the middle channel.
   * - R11
     - The return queues that registered ready needs were missing from the
       top's cell and area budgets.
     - medium
     - Queue depths come from the counted loops and are in the top's budgets
       (Laitila-VAS plan, Area).
     - first synthesis count (runs/synthesis.rst), placement of the west
       strip (runs/place_vas_top.rst)
     - Run: the return queues hold 9,628 flip-flops of the top's 15,322, and
       the west strip is sized from the synthesized logic at 60% density.
   * - R12
     - At 192 slots a 29-bit key split into bank, set and a 21-bit tag cannot
       tell every key apart, so a hit can return another vertex.
     - medium
     - A 28-bit key. The bank comes from the mixed key, set = rest mod SETS
       and tag = rest div SETS, which is exact for 48 to 64 sets.
     - reference model self-test for 48 to 64 sets, test=hazards with keys
       that differ only above the set bits
     - Passed: the self-test, and every run of tb/run.sh at SLOTS 192 but
       the listed misses of row 34.
   * - 13
     - The next attribute return for a bank overwrites its wake register
       while woken quads of the previous return still read it, and those
       quads return the wrong attributes.
     - high
     - vas_park sends a bank its next attribute write only after attr_done,
       which follows the last woken quad out of the bank (Partition
       interfaces, Attribute writes).
     - Murphi protocol model, test=parks with long lists, test=hazards with
       hits streaming into the bank
     - Passed: Murphi, test=parks and test=hazards.
   * - 14
     - A pending entry freed at its attribute write is taken by a new miss
       while vas_park still walks the old list, so the new parks join the old
       list.
     - high
     - The entry stays in a draining state, reserved, until its last woken
       quad has left the bank.
     - Murphi pipeline model, test=hazards
     - Passed: Murphi and test=hazards.
   * - 15
     - A stray attribute return that gives no credit back leaves the shader
       cores one credit short for good, and eight strays stop the link.
     - medium
     - The credit is granted again. This departs from the first plan and from
       the fix of R6, which gave a stray return no credit, because the cores
       spend a credit on every return and nothing else gives it back.
     - test=hazards with stray returns, test=random with eight or more
       strays, test=regs for STRAYS
     - Passed: test=hazards, test=random (seeds 1 and 2) and test=regs.
   * - 16
     - A tile close sent just after reset reaches the coordinator while it is
       still in reset and is lost, so in-order retire stops for good.
     - high
     - The tile scheduler restarts with no credits, and the block grants 128
       tile credits, one per cycle, after its reset ends.
     - test=gpu_reset with a close in the first cycle after the first credit
     - Passed: test=gpu_reset.
   * - 17
     - The same hazard for attribute returns. A return sent on credits held
       over the reset reaches vas_park while it is still in reset, and the
       quads that wait for it are never returned.
     - high
     - The shader cores restart with no credits, and the block grants 8
       attribute credits after its reset ends.
     - test=gpu_reset with a return in the first cycle after the first credit
     - Passed: test=gpu_reset.
   * - 18
     - A reference whose tile retires while it is still in the pipeline
       restamps its slot with a retired sequence and clears the flag. No later
       broadcast matches, so the slot can never be freed.
     - medium
     - A restamp sets the retired flag when its own sequence is already
       retired, that is, within the 128 sequences before the retire pointer.
     - test=hazards (retire during the pipeline, then the way must be taken
       again), Murphi pipeline model
     - Passed: test=hazards and Murphi.
   * - 19
     - With the park store full, park queues blocked ahead of a list close
       wait for free records, which only the walk behind that close can free.
       The block deadlocks.
     - high
     - Record credits, 112 per bank, are reserved at cycle 2, so a park never
       waits for a free record.
     - test=full with a bank's record share in use and a close behind,
       test=parks, Murphi protocol model
     - Passed: test=full, test=parks and Murphi.
   * - 20
     - With first-in first-out return queues, a bank whose oldest return
       waits for a busy port holds back its returns for idle ports. A 4 x 4
       input-queued switch saturates near 66% per port under uniform traffic
       (Karol, Hluchyj and Morgan, Input Versus Output Queueing on a
       Space-Division Packet Switch, IEEE Transactions on Communications,
       1987), below the return load of a steady window.
     - high
     - Ports and banks are paired a cycle ahead in two request and offer
       rounds from registered state, and each bank queue offers its oldest
       return for each port, so a return passes a queue that holds none for
       its port (Laitila-VAS plan, Return crossbar).
     - test=workload, test=random with fe_ret ready backpressure
     - Passed: test=random (seeds 1 and 2) and test=workload. Every run
       checks that a return held at the top is passed over for at most 33
       cycles in which its port has room (Laitila-VAS interface, Attribute
       returns), and test=parks aims at it with hot keys of random banks and
       with port 1 holding returns in three banks.
   * - 21
     - A bank takes its next attribute write only after the last woken quad
       of the previous one has left, at best 10 + k cycles for a list of k
       quads. Four banks then write at most about 0.36 per cycle, below the
       0.8 writes per cycle of R7.
     - high
     - Fixed by the return-path change: two wake registers per bank, an
       8-entry hit buffer that lends the bank's output to woken quads, return
       places that count the top's queue and the hit buffer, and the top's
       two-round pairing (Laitila-VAS plan, Queues and credits; the first
       trial of two registers alone fell to 83.82%, runs/wake_registers.rst).
     - test=workload at the bound, test=parks above it
     - Passed: test=workload at 99.93% (seed 1), and test=parks.
   * - 22
     - Counted from the queues in Partition interfaces, the top holds about
       14,950 flip-flops and 38,300 cells, above its ceiling of 28,000 cells.
     - high
     - Neither option was taken (return queues moved into the banks, or
       request queues of two entries per port and bank). The synthesized top
       stays within the 42,000 cells (1.5 times 28,000) that the
       specification allows its netlist.
     - synthesis count (runs/synthesis.rst, runs/slots.rst)
     - Run: 39,895 cells and 15,262 flip-flops after the return-path change,
       95% of the 42,000, so the top's logic has almost no room to grow.
   * - 23
     - A park write and a wake read that fall on the same park SRAM in one
       cycle cannot both go, so the store gives less than one park and one
       wake per cycle.
     - medium
     - Each new empty record is taken from the SRAM other than that of the
       record it follows, and the store pairs a read with a write on the
       other SRAM (Laitila-VAS plan, Park store).
     - test=parks at the bound
     - Passed: test=parks.
   * - 24
     - Every reference holds a launch credit through cycles 2 to 4, which
       leaves one of the four for a launch in flight, so two misses of one
       bank within three cycles stall it.
     - medium
     - Fixed: LAUNCH_QUEUE_DEPTH = 8 (vas_pkg), from the counted loop of 6
       cycles and one channel register on each path.
     - test=workload with misses in the window, test=full with the launch
       queues full
     - Passed: test=full, and test=workload with no credit stall in its
       windows.
   * - 25
     - When a bank's queue has room for fewer references than are offered,
       strict port order lets port 0 take every free entry and starves the
       other ports while it keeps sending to that bank.
     - low
     - Fixed: a round-robin pointer per bank chooses which ports enter, and
       those enter in port order (Laitila-VAS interface, Replay references).
     - test=random with one hot bank
     - Passed: test=random (seeds 1 and 2).
   * - 26
     - A reference that parks on an in-flight vertex leaves the slot stamped
       with the older tile that missed. After that tile retires, a miss on
       another vertex evicts the slot while the parking tile is still open.
     - medium
     - A reference that reaches cycle 4 restamps the slot that it hits,
       allocates or parks on (Partition interfaces, Retire).
     - Murphi protocol model, tests/cases/model_park_restamp.txt,
       test=hazards (park restamps its slot)
     - Passed: Murphi, with the counterexample found again without the rule,
       and test=hazards.
   * - 27
     - References of different tiles reach a bank in any order. A late hit
       of an older tile restamps the slot with its own sequence, and its
       retire then frees the slot while a newer tile that referenced it is
       still open.
     - medium
     - A hit or a park writes the stamp only when its sequence is open and
       the flag is set or the stamp is not newer, and then clears the flag.
       An allocation always writes it (Partition interfaces, Retire).
     - Murphi protocol model, tests/cases/model_newest_stamp.txt,
       test=hazards (late hit of an older tile)
     - Passed: Murphi, with the counterexample found again without the rule,
       and test=hazards.
   * - 28
     - A retire's tile credit returns and the slot is issued again before
       the bank has taken the retire. The new tile's sequence counts as
       retired at the bank, so its slot can be evicted while the tile is
       open.
     - medium
     - ts_tile_credit leaves no earlier than the cycle in which every bank's
       retire pointer has taken the retire. vas_top counts the credit from
       its broadcast register (Partition interfaces, Retire).
     - Murphi protocol model, tests/cases/model_tile_credit.txt, test=reissue
     - Passed: Murphi, with the counterexample found again without the rule,
       and test=reissue. Each bank's A is referenced by the tile issued
       again, in the first cycle that the credit allows, and B does not
       evict it.
   * - 29
     - A stray return waits in the attribute buffer while a new miss takes
       its entry. It is then delivered as that miss's attributes, and the
       six-bit sc_tag cannot tell the two apart.
     - medium
     - Whether a return is a stray is decided when vas_park delivers it to its
       bank. The shader cores must never send a return for a launch that they
       do not hold (Laitila-VAS interface, Attribute return).
     - Murphi protocol model, tests/cases/model_stray_race.txt,
       test=hazards (strays, then new misses in the same banks), test=random
       (stray phases)
     - Passed: Murphi, with the counterexample found again without the rule,
       test=hazards and test=random (seeds 1 and 2).
   * - 30
     - A reference held in its bank while 128 or more tiles retire carries a
       sequence that counts as open again. Its slot cannot be allocated until
       that sequence value retires once more.
     - low
     - Accepted as a limit. The slot can be allocated at most 256 retires
       later, and data, ownership and progress are not affected (Partition
       interfaces, Retire).
     - Murphi protocol model, tests/cases/model_sequence_alias.txt,
       test=hazards (reference held while 130 tiles retire)
     - Passed: Murphi, with the counterexample found again without the
       limit, and test=hazards, which checks that the reference returns once
       with its own vertex.
   * - 31
     - A reference right behind an attribute write's bubble reads the new tag
       and hits, while the last allocation still names its vertex's entry,
       so it also parks on a list that is already closed.
     - high
     - The corrected match of entry e is (the cycle-3 match of e, or the last
       allocation is e with the reference's key) and e is active, and a hit
       needs the slot shaded (Partition interfaces, Bank state).
     - Murphi pipeline model, tests/cases/model_behind_bubble.txt,
       model_back_to_back.txt and model_way_hit_evicted.txt, test=hazards
       (a reference swept over its vertex's attribute write, back-to-back
       references, eviction against a hit)
     - Passed: Murphi, with each of the three corrections shown to be needed,
       and test=hazards.
   * - 32
     - A hit restamps its slot in the cycle in which its own tile's retire
       reaches the bank. It tests against the old pointer and clears the
       flag, and the broadcast skips the slot being written, so the slot is
       not freed until the sequence retires again.
     - medium
     - When a retire reaches the bank in the cycle in which cycle 4 writes a
       stamp, cycle 4 tests the sequence against the pointer after that
       retire, and the broadcast compares against the stamp after the write
       (Partition interfaces, Retire).
     - Murphi pipeline model, tests/cases/model_retire_same_cycle.txt,
       test=hazards (retire against a restamp, swept over eight cycles)
     - Passed: Murphi, with the counterexample found again without the rule,
       and test=hazards.
   * - 33
     - A woken quad leaves only in a cycle without a hit at the bank output,
       so a steady stream of hits keeps it waiting without end.
     - high
     - Once the oldest wake has lost the output to hits in WAKE_WAIT_LIMIT
       (8) cycles, the bank admits no reference into cycle 2 until it has
       left, and a waiting wake takes a free return credit first (Partition
       interfaces, Wakes). The cost is stated in Laitila-VAS interface,
       Throughput.
     - Murphi pipeline model (full-rate size), tests/cases/model_wake_starvation.txt,
       test=hazards (wakes against a stream of hits), test=parks
     - Passed: Murphi, with the counterexample found again without the rule,
       test=hazards and test=parks.
   * - 34
     - The bank-use goal is not met at every mix inside the write bound, for
       either way of feeding the ports after a hold, or at every shading
       time: with seed 1, at one miss in 13 references bank use is 99.60% and
       at one in 12 97.00%, and at the workload's own mix and shading it is
       99.85% at seed 36 with the ports fed in cycle order.
     - high
     - The specification states bounds taken from seeds 1 to 48 in both
       feed orders and from the shading times measured, and how bank use is
       counted (Laitila-VAS interface, Throughput; Laitila-VAS plan,
       Throughput). The design is not changed for it.
     - test=workload with +miss_period from 16 to 12, +feed=port and
       +feed=cycle and 17 shading cases, seeds 1 to 48
       (scripts/bank_use_sweep.py); the runs at one miss in 12 (seed 1), with
       120 cycles of shading (seed 1) and in cycle order (seed 36) are in
       tb/run.sh, which CI runs (step sim)
     - Open: three listed misses (signoff/pending), at commit dd7d8ce:
       97.00% at one miss in 12 (bound 93.6% over seeds 1 to 48 in both
       orders), 99.63% with 120 cycles of shading (bound 99.1%) and 99.85%
       in cycle order at the workload's mix (bound 99.7%). At 12, parks
       (each miss's own quad included) come to 0.90 per cycle against 0.71
       at the workload's mix, close to the park store's one write per cycle
       (Laitila-VAS interface, Throughput). The banks' park queues fill, and
       each bank waits for a park credit in 53 to 92 of the 4,498 window
       cycles. Ports held by a full request queue then leave the other banks
       idle for 31 to 52 cycles. No bank waits for return places, pending
       entries, launch credits or records, and no wake is held for hits
       (counted at commit 1965af5 on the banks' admission in a copy of the
       bench with monitors added, not committed).
   * - 35
     - The pairing logic at the top took the bank's return pins in the same
       cycle, so the route from banks 1 and 3 across the central channel and
       three pairing rounds had to fit one clock (+2.6 ps before any
       route).
     - high
     - Each return lands in a top register that counts as one of the queue's
       eight places, and the pairing sees registered state only. A hit takes
       7 cycles, against the limit of 8.
     - top synthesis estimate, top layout timing (runs/route_vas_top.rst)
     - Passed: the return pins reach a register through one gate at most,
       and the final top meets setup by 28.1 ps at SS in its sign-off run
       (T32, runs/signoff.rst).
   * - 36
     - The change put the top at 41,773 synthesized cells, 227 below its
       ceiling of 42,000, with no room for a timing fix.
     - high
     - Landing registers in place of one queue entry each, and two pairing
       rounds in place of three, which the workload never needed.
     - synthesis count
     - Passed: 39,895 cells.
   * - 37
     - The bank grows by about 4,500 cells with the hit buffer and the second
       wake register, so its outline no longer gives 52% utilization.
     - high
     - The outline is derived again from the netlist by the floorplan script,
       with each partition's measured growth through the clock tree and
       repair.
     - the project's utilization check (make measure-utilization), sign-off
       of B7 and P8, of B8 and P9, and of B8 and P10
     - Passed: vas_bank 51.4% and vas_park 55.4% on B8 and P10, the layouts
       under T32 and R10, within the check's band of 2 points
       (runs/table.rst).
   * - 38
     - The Murphi models still described one wake register and no hit
       buffer.
     - high
     - Both models extended (model/README.rst), with a counterexample for
       each new rule.
     - make model
     - Passed: eight checks, 22 counterexamples.
   * - 39
     - The return credit loop was counted one cycle short, and the depth
       derivation and its text disagreed.
     - medium
     - The loop is counted again with the landing register, at 6 cycles
       (Laitila-VAS plan, Queues and credits).
     - reading of the plan; no bench assertion measures the loop length
     - Stated. Not measured by a test.
   * - 40
     - vas_park walks one list of a bank at a time with a cycle between two
       lists, so two writes of 12 quads need 26 cycles, not the 22 of the
       stated bound.
     - medium
     - The bound also counts the walk, one write per k + 1 cycles for lists of
       k quads (Laitila-VAS plan, Queues and credits).
     - test=parks with long lists
     - Stated. test=parks passed.
   * - 41
     - The interface gave no throughput figure that a workload could be held
       to, only a rule that the design enforces itself.
     - medium
     - Laitila-VAS interface, Throughput, gives bounds on the share, by miss
       rate and shading time, from seeds 1 to 48 in both feed orders.
     - test=workload, and the sweep of row 34
     - Stated. The bounds do not reach the goal (row 34).
   * - 42
     - A port whose return ready stays low fills its banks' return queues and
       hit buffers and then stops those banks' returns to every port and
       their references, so a front end that waits for one port before
       releasing another deadlocks.
     - medium
     - None in the design, because the ports share each bank's return path.
       Laitila-VAS interface, Throughput, requires the front end to take each
       port's returns independently.
     - test=random with fe_ret ready backpressure
     - Stated. No run holds one port low for long.
   * - 43
     - A write is decided stray or genuine only when it reaches the head of
       the bank's write queue, so the second of two back-to-back strays can
       take the place of a miss allocated between them, and its data goes to
       the new vertex.
     - high
     - The bank decides as the write arrives and keeps the decision while it
       waits (Partition interfaces, Attribute writes).
     - Murphi pipeline model, tests/cases/model_stray_queued.txt,
       test=hazards (two sequences swept over eight offsets)
     - Passed: the test failed on the RTL before the fix and passes
       with it.
   * - 44
     - When the top's credits are the limit, each freed credit goes to a
       waiting woken quad, so a buffered hit can wait without end.
     - high
     - After HIT_WAIT_LIMIT (8) losses with a credit free, the oldest buffered
       hit takes the next credit (Partition interfaces, Bank returns).
     - Murphi pipeline model, tests/cases/model_hit_starvation.txt,
       test=hazards (four rounds)
     - Passed: the hit came back behind 60 later references before the fix,
       and behind 8 with it.
   * - 45
     - With two registers, a duplicate return for an entry whose first write
       has not yet passed cycle 4 could be taken as a second write, and a
       stray dropped in the cycle in which a walk ends would free two
       registers for one attr_done pulse.
     - medium
     - A write of an entry that already has a genuine write waiting or in
       its bubble is a stray, and a stray is dropped only in a cycle in which
       no walk ends (Partition interfaces, Attribute writes).
     - Murphi models, tests/cases/model_stray_written.txt and
       model_stray_walk_end.txt, test=hazards
     - Passed: the RTL already kept both rules; the specification now
       states them.
