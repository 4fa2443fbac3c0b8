Bank use against the shading time
=================================

The workload run's shader model returns each launch 2 to 10 cycles after it,
at random.  Neither Laitila-VAS plan nor Laitila-VAS interface sets a shading
time for the shader cores, so the bank-use goal (``bank_cycle_use_pct`` at
least 99.9, the lowest of three windows of 1,500 cycles) was measured again
with other shading times.  Commit 6d65718 gives the workload run
``+shade_min`` and ``+shade_max`` for the shader model's time; the RTL is that
of commit 7b69829.

Runs
----

After ``make sim`` (which builds ``build/tb/obj/vas_tb``), from the
repository's root, for seeds N of 1 to 8, +miss_period M of 16 (the
workload's mix) and 15, and each shading time from A to B cycles::

   build/tb/obj/vas_tb +verilator+seed+1 +test=workload +seed=N +miss_period=M \
     +shade_min=A +shade_max=B +period_ns=1.176

Lowest window of each run, seeds 1 to 8:

=============== ===== =============================================================
Shading         M     bank_cycle_use_pct, seeds 1 to 8
=============== ===== =============================================================
2 to 10, random 16    99.93 99.97 99.97 99.97 100.00 99.95 100.00 100.00
5               16    100.02 100.00 100.00 100.00 99.95 100.00 100.00 100.00
8               16    100.00 100.00 100.00 99.98 100.00 99.97 99.97 100.00
12              16    99.97 99.98 99.95 99.95 100.00 100.00 99.98 100.00
16              16    99.93 99.95 99.93 99.93 99.93 99.95 99.95 99.97
20              16    99.95 99.95 99.93 99.97 99.93 99.95 99.95 99.95
24              16    99.95 99.97 100.00 99.97 100.00 100.00 99.95 100.00
32              16    99.95 99.97 99.97 99.97 99.98 99.93 99.95 99.97
40              16    99.97 99.97 99.98 99.97 99.97 99.95 99.95 99.97
48              16    100.00 99.97 99.95 99.95 99.98 99.97 99.98 99.95
60              16    100.00 100.00 99.98 100.00 99.98 99.98 99.95 100.00
80              16    99.97 99.97 100.00 99.98 99.95 100.00 99.98 100.00
100             16    100.00 99.93 99.95 99.95 99.98 99.98 99.95 99.95
120             16    **99.63** 99.95 **99.65** **99.63** **99.63** **99.63** **99.63** **99.63**
160             16    99.93 99.98 99.97 99.95 99.95 99.98 99.97 99.98
200             16    99.93 99.97 99.92 99.92 99.92 99.92 99.93 99.93
24 to 40        16    99.93 99.97 **99.85** 99.97 99.95 100.00 99.98 100.02
2 to 10, random 15    100.00 99.97 100.00 99.95 99.95 99.97 100.00 99.93
5               15    99.93 99.95 99.95 99.95 99.93 99.97 99.93 99.97
8               15    99.95 99.93 99.95 99.97 99.95 99.93 99.93 99.93
12              15    99.95 99.97 99.93 99.95 99.95 99.95 99.95 99.93
16              15    99.95 99.95 99.95 99.95 99.93 99.95 99.98 100.00
20              15    99.95 99.95 99.95 99.95 99.95 99.97 99.93 99.97
24              15    99.95 99.93 99.92 99.97 99.95 100.00 99.98 99.95
32              15    99.93 99.97 99.97 99.98 99.95 100.00 99.95 99.98
40              15    99.93 99.93 99.93 99.93 99.97 99.97 **99.88** 100.00
48              15    99.98 99.97 99.98 100.00 99.93 99.97 99.93 99.95
60              15    99.95 99.93 100.00 99.95 99.98 99.93 99.95 99.95
80              15    99.95 99.93 99.93 99.97 99.93 99.95 99.95 99.93
100             15    99.95 99.95 99.95 99.95 99.95 99.95 99.95 99.95
120             15    99.95 99.95 99.97 99.95 99.95 99.97 99.97 99.98
160             15    **99.83** **99.88** **99.87** **99.82** **99.82** **99.88** **99.87** **99.88**
200             15    **95.70** **95.75** **95.77** **95.77** **95.78** **95.77** **95.73** **95.70**
24 to 40        15    99.93 99.97 99.93 99.97 99.93 99.90 99.95 99.97
=============== ===== =============================================================

Bold figures miss the goal.  A window can read above 100% because the count
is taken at the ports: references that the ports accept within a window and
that still wait in the request queues at its end count in it.

The goal holds at both mixes with shading of 2 to 10 cycles at random and
with fixed times of 5 to 32 cycles.  At the workload's mix it also holds at
40 to 100, 160 and 200 cycles, and misses at 120 cycles (99.63% at seven of
eight seeds) and, at one seed, with 24 to 40 cycles at random (99.85%).  At
one miss in 15 it misses at 40 cycles at one seed (99.88%), at 160 cycles at
every seed (99.82% to 99.88%) and at 200 cycles (95.70% to 95.78%).  Bank use
does not fall steadily with the shading time: it follows how the four banks'
attribute writes fall against each other, which the shading time sets.

Where the cycles go
-------------------

A copy of the bench with monitors added (not committed) counted, in the
lowest window of four of the runs that miss, each bank's references taken
from its request queue and its attribute writes.  A bank cycle is idle when
the bank takes neither.

=================== ========= ============== ============ ===================
Run (M, shading,    At the    At the banks   Idle bank    References the
seed)               ports                    cycles       queues passed on
                                                          beyond those the
                                                          ports accepted
=================== ========= ============== ============ ===================
16, 120, 1          99.63%    99.90%         6 (bank 3)   16
16, 24 to 40, 3     99.85%    99.97%         2 (bank 0)   6
15, 40, 7           99.88%    99.97%         2            3
15, 160, 4          99.82%    99.95%         3            6
=================== ========= ============== ============ ===================

In the run at 120 cycles the ports are held at one bank's full request
queue (bank 1, 374 port cycles in the window), while the other banks' queues
drain and bank 3 finds its queue empty in 6 cycles.  The ports step through
the banks in turn, so a port held at one bank offers nothing to the others.
The goal counts bank use at the ports, and at the ports the drained queues
count as lost as well as the idle cycles.  The goal is not changed: it is
the block's throughput that the requirement states.

At one miss in 15 with 200 cycles, each bank starts about 0.0625 misses a
cycle, and each holds its pending entry for the 200 cycles of shading and
about 15 more in the block, until the end of its wake.  That is about 13.4
misses in flight, more than the 13 that the pending entries allow at full
rate (Laitila-VAS interface, Throughput); the figure of about 15 cycles is
reckoned from the pipeline, not counted.  The monitor counted the cycles in
which a bank's pending pool was empty: 42 to 64 cycles of each bank in each
window at seed 1.  At one miss in 16 with 200 cycles (about 12.6 in flight)
it was empty in at most one cycle of a window, and in the runs at 120 and
160 cycles in none.

Result
------

The goal is met only for the shading times above, and the design is not
changed for it.  The workload run at 120 cycles, seed 1
(``test=workload,seed=1,shade_min=120,shade_max=120``), is in ``tb/run.sh``,
which CI runs (step sim), and is a listed miss in ``signoff/pending`` with
99.63%.  The sign-off bench keeps the workload run at 2 to 10 cycles, where
the goal holds (99.93% at seed 1).
