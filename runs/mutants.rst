Mutant proofs
=============

Six mutants left the testbench passing in the sign-off runs and were argued
to be equivalent to the design (sign-off record, section "Mutation
survivors").  Each is now a patch of the frozen RTL in ``tests/cases/mutants``,
and ``make mutant-proofs`` checks all six against the design.  The figures
below come from one run of that target at commit def2599 on the RTL of main
at 6b7c20d, on 2 threads, which took 2 min 48 s of wall time.

Methods
-------

Where the state of the two designs maps closely enough, the equivalence
checker compares the design's reference with the mutant's netlist from a
common reset (``rst_n`` held for two cycles, free registers), after it has
proved that netlist to act as the mutant's RTL.  A mutant whose effect is
masked only outside its module is checked in a harness that adds the
neighbour doing the masking, and a harness models a neighbour's credit rule
where the mutant needs one.  Where the checker finds no answer, SymbiYosys
takes over: k-induction on an invariant of the design that makes the
mutated net carry its original value, or a bounded check, which is stated as
bounded.

======================= ============================ ============================= ================== ======== ====================
Mutant                  Change                       Method and top                Status             Run time Result
======================= ============================ ============================= ================== ======== ====================
vas_park 90             bank_wake_port loaded in     equivalence from reset,       proof              17 s     equivalent
                        every cycle                  walk and the banks' wake
                                                     queues (``wake_path``)
vas_park 109            bank_wake_last loaded in     as vas_park 90                proof              20 s     equivalent
                        every cycle
vas_top 6               bit 3 of the next owed count k-induction, return crossbar  proof (8 steps)    13 s     equivalent
                        stuck at 0                   with the banks' send pools
                                                     (``ret_owed``)
vas_top 29              the walk arbiter's ``above`` equivalence from reset,       counterexample     4 s      not equivalent
                        not reset                    ``vas_park_walk``
vas_bank 0              a returned credit spent a    equivalence from reset,       counterexample     66 s     not equivalent
                        cycle later                  vas_bank with credit rules
                                                     (``bank_path``)
vas_top 30              the odd park store SRAM's    bounded check, park records'  bounded, 16 steps  46 s     undecided
                        write enable stuck at 1      path (``park_stray``)         (8 cycles)
======================= ============================ ============================= ================== ======== ====================

Both equivalence proofs ended with a certificate that the checker's own proof
checker accepted, and the first step (the mutant's netlist against its RTL)
passed for all four mutants.  A control run of ``bank_path`` with an empty
patch proved the design equal to its own netlist in 27 s, so the difference
found for vas_bank 0 comes from the mutant and not from unset registers.

Equivalent mutants
------------------

vas_park 90 and 109 change ``bank_wake_port`` and ``bank_wake_last`` of the
walk outside the cycles of ``bank_wake_valid``, and the walk's own ports
differ.  The bank's wake queue samples the pins in every cycle and writes the
sample one cycle after ``wake_valid``, and the bank pops and reads the head
only while it is valid, so ``wake_path`` compares the walk's other outputs and
each queue's head fields while the head is valid.  Both mutants are
equivalent there.

vas_top 6 depends on the banks.  ``ret_owed`` wires the four return queues,
the return match and the four return ports as ``vas_top`` does, and reduces
each bank to its send pool: a bank may send any return in any cycle that the
pool allows, and ``ret_credit`` comes back through the bank's pin register.
The induction proves that bit 3 of every queue's next owed count is 0 after
reset, so the mutant takes the design's value in every cycle.  It needs the
credit balance (free places at the bank, credits and returns on their way,
owed credits, the landing register and the held entries add up to 8) and the
queues' bookkeeping (one match per bank, matched ports held, each port's
oldest entry valid and of that port, age order antisymmetric) as lemmas.  The
equivalence checker, given the same crossbar, used its 600 s without an
answer (``make mutant-eq-top6``).

Mutants that are not equivalent
-------------------------------

vas_top 29 leaves the walk arbiter's ``above`` at its power-up value.  The
checker's trace ends in the first cycle after reset, with closes from banks
0, 1 and 3 arriving together, where ``read_record`` differs.  A side
simulation of the walk showed the same with two banks:

========================== ================== =======================
Cycle after reset release  Design             Mutant (``above`` 1110)
========================== ================== =======================
0 (closes of banks 0, 1)   reads record 100   reads record 200
                           (bank 0's head)    (bank 1's head)
2                          wake to bank 0     wake to bank 1
========================== ================== =======================

vas_bank 0 drops ``ret_credit_q`` from ``send_ok``.  In ``bank_path`` the top
returns a credit only for a return sent two cycles or more before, and vas_park
wakes a quad only against a wake credit.  The checker's first difference is
at ``ret_port``, in frame 35 of its trace.  A side simulation of
``bank_path`` with wakes offered in every cycle and one return credit showed
the cause.  Eight wakes empty the send pool 14 cycles after reset release,
and ``ret_credit`` then rises for one cycle (cycle n):

============ ========================== ==========================
Cycle        Design                     Mutant
============ ========================== ==========================
n + 1        ``ret_credit_q`` high,     ``ret_credit_q`` high,
             ``send_ok`` high, wake     ``send_ok`` low
n + 2        ``ret_valid`` high         ``send_count`` 1, wake
n + 3                                   ``ret_valid`` high
============ ========================== ==========================

With a full return queue at the top, the next return therefore reaches the
front end a cycle late.

Both need a test that the testbench lacks.  vas_bank 0 needs a check of the
return credit's turnaround: with the top's return queue full and a port
draining, a return waiting in the bank must leave in the cycle that its
credit is presented.  vas_top 29 needs a check that the first walk after
reset starts at the lowest bank with a close, which the specification does
not state, so it has to fix that order first.

Open items
----------

vas_top 30 stays undecided.  ``park_stray`` marks an odd record when the
walk reads it (the mutant overwrites it then) and clears the mark when a
park writes it, and asserts that the walk never reads a marked record.  It runs on the
design alone, since the mutant's stores differ from the design's only in
marked records.  The
bound of 16 steps reaches odd reads (one at step 9 when every odd read is
asserted away) but no second read of any record (no failure within 16 steps
when that is asserted away), so it cannot show the mutant's effect either
way.  Deeper bounds stalled at step 17: a miter of two copies of the path
spent 15 minutes there, and this check with the second-read assertion reached
step 18 after 7 minutes and stalled there.  A
proof needs invariants on the free bitmaps and the lists.

Other limits of these results:

* The patches of vas_top 6, vas_park 90 and vas_park 109 mutate every
  instance, since a patch changes the module, while the sign-off mutants
  touch one queue or name no bank.
* The mutant of vas_top 29 is a reading of the sign-off entry (the walk's
  arbiter gets ``rst_n`` tied high), and the two counterexamples were seen
  at the partition's block (walk, bank), not at ``vas_top``'s ports.
* The harnesses' credit rules and masks are readings of ``vas_bank``,
  ``vas_park`` and ``vas_top``, and hold only while those modules keep them.
* The side simulations that gave the key cycles are not in the repository.
