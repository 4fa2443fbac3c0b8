Sign-off runs
=============

Each level has one whole run of ``signoff run signoff/LEVEL.toml --record``
on its final layout, the partitions first, so that the top's levels check
finds their reports beside its own.  The layouts are those of
``route_vas_bank.rst`` (B6), ``route_vas_park.rst`` (P7) and
``route_vas_top.rst`` (T10), on the bank with the stray and buffered-hit
fixes.  ``runs/signoff.csv`` holds the figures that each run recorded.
What fails is listed in ``signoff/pending``.

vas_bank
--------

::

   SIGNOFF FAIL vas_bank (not signed off): 25 passed; failed: ir, record;
   not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   figures: setup_slack_ns=0.019918 hold_slack_ns=0.010575 power_mw=34.628

The record check failed on the pending row that had waited for the first
recorded run, which this run wrote, and the row is gone.  The drop of 1.48%
at the first tag SRAM is listed.

=========== ======= ============
Check       Result  Items passed
=========== ======= ============
lock        N/A     --
design      PASS    14 of 14
bench       PASS    13 of 13
coverage    PASS    3 of 3
mutants     PASS    2 of 2
gatesim     PASS    20 of 20
size        PASS    2 of 2
equiv       PASS    6 of 6
rtl         PASS    6 of 6
structure   PASS    6 of 6
crossings   PASS    2 of 2
frozen      N/A     --
placement   PASS    4 of 4
macros      PASS    11 of 11
grid        PASS    7 of 7
routing     PASS    6 of 6
antenna     N/A     --
power       PASS    3 of 3
ir          FAIL    0 of 2
drc         PASS    3 of 3
lvs         PASS    7 of 7
corners     PASS    11 of 11
parasitics  PASS    3 of 3
slack       PASS    36 of 36
clocks      PASS    10 of 10
electrical  PASS    13 of 13
sdc         PASS    20 of 20
constrained PASS    19 of 19
exceptions  PASS    3 of 3
rebuilt     N/A     --
levels      N/A     --
goals       N/A     --
faults      N/A     --
record      FAIL    0 of 1
=========== ======= ============

vas_park
--------

::

   SIGNOFF FAIL vas_park (not signed off): 25 passed; failed: mutants, record;
   not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   figures: setup_slack_ns=0.037516 hold_slack_ns=0.008237 power_mw=17.182

Both failures are rows of ``signoff/pending`` that the run read as it started
and that no longer held (``vas_park:mutants`` and ``vas_park:record:run``).
Both rows are gone, and every check passed on the design itself.

A second whole run on the same layout, with those rows gone, passed::

   SIGNOFF PASS vas_park: 27 passed; not applicable: lock, frozen, antenna,
   rebuilt, levels, goals, faults

It ran from a copy of the project without the lock folder beside it, so the
lock check had nothing to compare there; CI compares it on every landing.

=========== ======= ============
Check       Result  Items passed
=========== ======= ============
lock        N/A     --
design      PASS    14 of 14
bench       PASS    13 of 13
coverage    PASS    3 of 3
mutants     FAIL    2 of 3
gatesim     PASS    20 of 20
size        PASS    2 of 2
equiv       PASS    6 of 6
rtl         PASS    6 of 6
structure   PASS    7 of 7
crossings   PASS    2 of 2
frozen      N/A     --
placement   PASS    4 of 4
macros      PASS    7 of 7
grid        PASS    7 of 7
routing     PASS    6 of 6
antenna     N/A     --
power       PASS    3 of 3
ir          PASS    2 of 2
drc         PASS    3 of 3
lvs         PASS    7 of 7
corners     PASS    11 of 11
parasitics  PASS    3 of 3
slack       PASS    36 of 36
clocks      PASS    10 of 10
electrical  PASS    13 of 13
sdc         PASS    20 of 20
constrained PASS    19 of 19
exceptions  PASS    3 of 3
rebuilt     N/A     --
levels      N/A     --
goals       N/A     --
faults      N/A     --
record      FAIL    0 of 1
=========== ======= ============

vas_top
-------

The whole run of the top was not made: the partitions' runs took 51 and 43
minutes on the shared machine, one at a time, and left no room for it.  On
T10 ran ``--only slack,electrical,levels``::

   SIGNOFF PARTIAL vas_top-base (not signed off): 0 passed; open: slack,
   electrical, levels
   figures: period_ns=1.176 setup_slack_ns=0.076197 hold_slack_ns=-0.036517

============ ======= ============
Check        Result  Items passed
============ ======= ============
slack        OPEN    36 of 42
electrical   OPEN    8 of 13
levels       OPEN    0 of 2
============ ======= ============

Hold misses by up to 36.5 ps on ``sc_launch_ready`` into vas_park, 15
partition pins are over the slew limit at SS (worst 0.360 ns against 0.317
ns), and ``gpu_rst_n`` has no port buffer.  The levels check fails because
both partitions' runs ended in FAIL.
