One or two wake registers per bank
==================================

The first top-level workload run missed the bank-use goal
(``bank_cycle_use_pct`` 98.60 against at least 99.9) and failed its credit
check: the shader model waited 1,718 cycles for an attribute credit in the
window.  A bank took its next attribute write only after every quad woken by
the previous one had left its single wake register, so a bank took at most one
write every 10 + k cycles, while woken quads waited for cycles with no hit on
the bank's output.  The attribute buffer then filled and the shader link
stalled.

Two wake registers per bank were tried as the fix, so that the bubble of one
write leaves the output free for a woken quad of the other.  The bank and
vas_park passed their own tests with it, and the top-level bench passed every
run but the workload, where bank use fell to 83.82%.  A counting probe in each
bank showed 550 to 610 of 4,498 window cycles lost for want of a return
credit, and 120 to 130 to the wake wait limit: with two writes in flight,
woken quads reach the return crossbar at times that collide with the other
banks' hits at the port outputs, and the top returned a credit 3.2 cycles
after a return on average, against 1.2 to 1.6 with one register.

Scratch builds of the same bench (workload run, seed 1):

===================================================== =================
Configuration                                          bank_cycle_use_pct
===================================================== =================
one wake register (committed)                          98.60
two wake registers, vas_park sending one write         98.60
two wake registers, two writes (trial)                 83.82
two writes, RET_QUEUE_DEPTH 12                         88.54
two writes, WAKE_WAIT_LIMIT 64                         83.72
two writes, RET_QUEUE_DEPTH 12 and WAKE_WAIT_LIMIT 64  99.23
===================================================== =================

The only setting that came near the goal needs 50% deeper return queues at
the top, about 4,600 more flip-flops, which the top's cell ceiling cannot
hold.  The design went back to one wake register.  The goal stays open with
98.60% as its best figure, limited by two things that both sit at a critical
load: the bank output, which carries one return per reference with only the
attribute writes' bubbles to spare, and the top's port outputs, which carry
one return per cycle each against one reference per cycle each.  A fix needs
either more return bandwidth than reference bandwidth at one of these points,
or a return crossbar that loses no cycle to stale matches; neither was tried.

With one wake register, the wake wait limit was also tried at both sides of
its value of 8, on the same bench run (scratch builds of commit ff99c4a):

================== ==================
WAKE_WAIT_LIMIT    bank_cycle_use_pct
================== ==================
2                  82.10
8 (committed)      98.60
32                 89.24
================== ==================

A short limit stops references too often, and a long one holds the wake
register longer, so the attribute buffer fills (3,570 cycles of credit stall
at 32).  The limit stays at 8.
