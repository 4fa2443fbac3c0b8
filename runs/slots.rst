Choice of SLOTS
===============

The bank's sizing parameter SLOTS (vertex slots per bank, 192 to 256
accepted) was to be set nearest the bank's estimate of 20,000 cells.  The
synthesis counts, at SS with the committed constraints:

========= ======= ========== ========= ================= =====================
SLOTS     Cells   Flip-flops Cell area Estimated slack   Equivalence (bank)
========= ======= ========== ========= ================= =====================
256       29,496  7,059      4,279 um2 met               EQUIVALENT in about
                                                         1.5 minutes
192       24,186  5,779      3,503 um2 +110 ps ideal,    INCONCLUSIVE (exit 2)
                                       met by estimate   after an hour
========= ======= ========== ========= ================= =====================

At 192 the bank has 48 sets, so set and tag need a division of the 26-bit
rest of the mixed key by 48.  The first trial missed the clock by 40.9 ps on
the path from the input skid through the divider to the tag SRAM address.
The bank was then changed to form set and tag for the input and skid entries
apart and select after, with the divide by 3 built as a prefix tree of bit
residues, and to keep each pending entry's tag, so the bubble writes a stored
tag.  That version met the clock, passed the bank's own tests and every
top-level run but the known workload miss, and placed at +100 ps.

Its equivalence proof did not conclude.  The synthesized bank netlist ran
for an hour and ended INCONCLUSIVE, with no relation found between the
registers; a second attempt with the reset named (rst_n held low for three
cycles) was still searching after 13 minutes.  The same RTL at SLOTS 256,
where the division is a shift, proved equivalent in about a minute and a
half.  CI must prove the placed bank netlist equal to the RTL, and a proof
that does not conclude fails, so SLOTS stays at 256.  The bank is then 52%
over its estimate of 20,000 cells, and the plan's size is corrected instead
(Laitila-VAS plan, Levels and Area).  The RTL stays correct for every SLOTS
from 192 to 256; the reference model checks the tag's exactness over 48 to 64
sets.

The figures at 192 come from the synthesis and placement runs of this
session at commit 53de57b; the layout records were then rerun at 256.

The cause of the inconclusive proof was found later.  At 48 sets the set
registers can hold 48 to 63, which index past the slot table, so the proof
needed an invariant on the set that it could not find.  Commit b341c0c pads
the slot table's read copies to every set index with zeros, and with it the
bank proves equivalent at 192.

SLOTS is now 192
----------------

With the proof settled, SLOTS was set to 192 and the bench vectors were
regenerated from the reference model.  Synthesis of every level (stamps
``93a3850fd2c3`` vas_bank, ``3aa08242490a`` vas_park, ``439a2d4d9718``
vas_top) and the bank's equivalence proof then gave:

========= ======= ========== ========= ================= =====================
Level     Cells   Flip-flops Cell area Estimated slack   Equivalence
========= ======= ========== ========= ================= =====================
vas_bank  24,178  5,779      3,491 um2 +66.1 ps ideal,   EQUIVALENT (exit 0)
                                       met by estimate
vas_park  20,216  7,799      3,541 um2 +22.2 ps ideal    not run
vas_top   40,123  15,322     7,342 um2 -5.3 ps ideal,    not run
                                       met by estimate
========= ======= ========== ========= ================= =====================

vas_park and vas_top do not read SLOTS and are unchanged.  The bank is 21%
over its estimate of 20,000 cells at the least SLOTS that the requirement
accepts, so its planned size is corrected to this count (Laitila-VAS plan,
Planned size).  Every bench run but the known workload miss passes at 192,
with the same figures as at 256 (bank_cycle_use_pct 98.60,
hit_latency_cycles 6).  The layout records give the placed figures at 192.
