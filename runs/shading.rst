Bank use against seeds, feed order and shading time
===================================================

The bank-use goal (``bank_cycle_use_pct`` at least 99.9, the lowest of three
windows of 1,500 cycles) was measured on the workload run over seeds 1 to
48, with the ports fed in both orders that Laitila-VAS plan (Throughput)
names, at one miss in 16 (the workload's mix) and 15 references of a
bank over 17 shading cases, and at one miss in 14, 13 and 12 with the
workload's 2 to 10 cycles of shading.  The RTL is that of commit 7b69829.
Commit c003cc1 gives the workload run ``+feed=cycle``; commit 6d65718 gave
it ``+shade_min`` and ``+shade_max``.

* Port order (the default): port p's i-th reference is for bank (p + i)
  mod 4, whatever the cycle.
* Cycle order (``+feed=cycle``): the reference that port p takes in cycle n
  is for bank (p + n) mod 4, so a held port leaves out the banks of the
  cycles it was held.

Runs
----

``bash tb/run.sh`` on a clean clone of commit 86c2d63 built the testbench
(``build/tb/obj/vas_tb``) and passed 18 of its 21 runs, with the three
listed misses below as misses.  From the repository's root, at commit
dd7d8ce (the same RTL and testbench), the sweep ran that binary 3,552 times
in 4 minutes with 10 jobs::

   python3 scripts/bank_use_sweep.py --binary build/tb/obj/vas_tb --seeds 48 --jobs 10

Each run is, for seed N, feed F, +miss_period M and shading from A to B
cycles::

   build/tb/obj/vas_tb +verilator+seed+1 +test=workload +seed=N +feed=F \
     +miss_period=M +shade_min=A +shade_max=B +period_ns=1.176

The table is the script's output, unedited.  "Below" counts the seeds, of
48, whose lowest window fails the goal's check in the bench (a printed 99.90
can be a reading just below 99.9).  The bound is the lowest reading of the
96 runs of the row, less 0.1 percentage point where they span less than one
point and 0.5 where they spread wider, rounded down to a tenth.

======= ================ ================== ===== =================== ===== =====
Mix     Shading (cycles) Port order, lowest Below Cycle order, lowest Below Bound
======= ================ ================== ===== =================== ===== =====
1 in 16 2 to 10, random  99.93 (seed 1)     0     99.85 (seed 36)     3     99.7
1 in 16 5, fixed         99.95 (seed 5)     0     99.78 (seed 2)      27    99.6
1 in 16 8, fixed         99.95 (seed 21)    0     99.43 (seed 45)     44    99.3
1 in 16 12, fixed        99.85 (seed 21)    1     99.50 (seed 46)     47    99.4
1 in 16 16, fixed        99.92 (seed 12)    0     99.38 (seed 10)     46    99.2
1 in 16 20, fixed        99.93 (seed 3)     0     100.00 (seed 1)     0     99.8
1 in 16 24, fixed        99.93 (seed 29)    0     99.57 (seed 10)     33    99.4
1 in 16 32, fixed        99.93 (seed 6)     0     99.43 (seed 37)     41    99.3
1 in 16 40, fixed        99.93 (seed 10)    0     99.60 (seed 6)      31    99.5
1 in 16 48, fixed        99.92 (seed 47)    0     99.35 (seed 40)     42    99.2
1 in 16 60, fixed        99.95 (seed 7)     0     99.48 (seed 31)     42    99.3
1 in 16 80, fixed        99.95 (seed 5)     0     99.38 (seed 29)     48    99.2
1 in 16 100, fixed       99.93 (seed 2)     0     99.45 (seed 16)     27    99.3
1 in 16 120, fixed       99.62 (seed 12)    46    99.27 (seed 8)      48    99.1
1 in 16 160, fixed       99.93 (seed 1)     0     99.33 (seed 32)     48    99.2
1 in 16 200, fixed       99.85 (seed 11)    5     98.65 (seed 3)      48    98.1
1 in 16 24 to 40, random 99.85 (seed 3)     4     99.68 (seed 45)     39    99.5
1 in 15 2 to 10, random  99.82 (seed 12)    2     99.85 (seed 45)     5     99.7
1 in 15 5, fixed         99.93 (seed 1)     0     99.73 (seed 9)      10    99.6
1 in 15 8, fixed         99.87 (seed 40)    5     99.70 (seed 37)     33    99.6
1 in 15 12, fixed        99.93 (seed 3)     0     99.33 (seed 27)     44    99.2
1 in 15 16, fixed        99.93 (seed 5)     0     99.37 (seed 48)     45    99.2
1 in 15 20, fixed        99.93 (seed 7)     0     99.58 (seed 29)     38    99.4
1 in 15 24, fixed        99.80 (seed 23)    6     99.73 (seed 8)      3     99.6
1 in 15 32, fixed        99.93 (seed 1)     0     99.37 (seed 14)     43    99.2
1 in 15 40, fixed        99.82 (seed 17)    5     99.67 (seed 13)     37    99.5
1 in 15 48, fixed        99.93 (seed 5)     0     99.32 (seed 33)     48    99.2
1 in 15 60, fixed        99.90 (seed 47)    1     99.45 (seed 37)     46    99.3
1 in 15 80, fixed        99.93 (seed 2)     0     99.45 (seed 37)     48    99.3
1 in 15 100, fixed       99.93 (seed 20)    0     99.13 (seed 20)     38    99.0
1 in 15 120, fixed       99.93 (seed 17)    0     99.43 (seed 1)      42    99.3
1 in 15 160, fixed       99.80 (seed 16)    48    99.47 (seed 3)      48    99.3
1 in 15 200, fixed       95.70 (seed 1)     48    96.05 (seed 2)      48    95.6
1 in 15 24 to 40, random 99.80 (seed 30)    7     99.75 (seed 21)     25    99.6
1 in 14 2 to 10, random  99.32 (seed 33)    24    99.77 (seed 43)     13    99.2
1 in 13 2 to 10, random  97.77 (seed 26)    48    98.38 (seed 24)     48    97.2
1 in 12 2 to 10, random  94.12 (seed 35)    48    95.55 (seed 6)      48    93.6
======= ================ ================== ===== =================== ===== =====

The figures of port order at seeds 1 to 8 are those of the earlier sweep at
commit 6d65718, which measured port order only.

What the table shows:

* No row's bound reaches the goal.  Only at one miss in 16 with a fixed 20
  cycles of shading does every one of the 96 runs meet it (99.93% at the
  lowest); in cycle order that case reads 100.00% at every seed.
* At the workload's mix and shading, port order meets the goal at all 48
  seeds (99.93% at the lowest) and cycle order misses it at 3 (99.85% at
  seed 36).  At one miss in 15 with that shading port order misses at 2
  seeds (99.82% at seed 12) and cycle order at 5.
* Cycle order misses at most seeds with fixed shading times of 8 cycles or
  more, but for 20 cycles at one miss in 16 and 24 cycles at one in 15.
  Port order misses at most seeds only with 120 cycles at one miss in 16 and
  160 and 200 cycles at one in 15, and at up to 7 seeds at several other
  times.  At one miss in 14 port order reads lower than cycle order (99.32%
  against 99.77%).
* The figures are this bench's.  Other seeds, or a front end that keeps the
  same rules but feeds the ports in yet another way, can read lower, so a
  bound here is the lowest that was read, with a margin, and not a
  guarantee.

In the lowest window of the cycle-order run at seed 36, the bench counted
the port cycles held off by a full request queue as 116, 66, 117 and 62 at
banks 0 to 3, and in the run's two other windows 176, 0, 176, 0 and 4, 174,
3, 174: the holds fall on two banks at a time.  The port-order run at the
same seed counted 237, 29, 52 and 38 in its lowest window (99.97%).  The
count at the banks themselves was not made for these runs.

Where the cycles go (earlier sweep, port order)
-----------------------------------------------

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

The goal is not met for the workload as Laitila-VAS plan describes it, and
the design is not changed for it.  Laitila-VAS interface and plan
(Throughput), the README and ``signoff/pending`` give the bounds above.
Three runs of ``tb/run.sh``, which CI runs (step sim), are listed misses in
``signoff/pending``:

================================================ ====== ================
Run                                              Reads  Bound of its row
================================================ ====== ================
test=workload,seed=36,feed=cycle                 99.85% 99.7%
test=workload,seed=1,shade_min=120,shade_max=120 99.63% 99.1%
test=workload,seed=1,miss_period=12              97.00% 93.6%
================================================ ====== ================

The sign-off bench keeps the workload run in port order at seed 1, which
meets the goal (99.93%).
