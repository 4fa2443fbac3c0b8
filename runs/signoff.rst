Sign-off runs
=============

The final layouts are B8 (vas_bank), P10 (vas_park), T33 (the base top) and
R12 (the reduced top), on the RTL of commit 7b69829, which changed the
register port.  All four come from one ``make signoff`` on a clean clone of
commit 86c2d63, with build/ empty and the lock folder beside the clone, and
all four give SIGNOFF PASS.  Their DEFs are those of the run at 86b0f72
below, byte for byte; the commits since change the testbench (the workload
run's shading time and feed order), its listed runs and documents, not the
design or the flow.  What is still open is listed in ``signoff/pending``
(the bench's three listed misses of bank use: one miss in 12, 120 cycles of
shading, and the ports fed in cycle order) and in the README.  The sections
after this one record the earlier runs, release 1.0 among them.

``make signoff`` at 86c2d63
---------------------------

The run's steps (``build/signoff/summary.txt``), 145 minutes in all::

   synth                  24 s  pass
   layout-vas_park        85 s  pass
   layout-vas_bank        85 s  pass
   layout-vas_top        642 s  pass
   signoff-vas_park     1101 s  pass
   scan-shift             98 s  pass
   signoff-vas_bank     1418 s  pass
   reset-check            28 s  pass
   measure              1132 s  pass
   layout-vas_top-reduced   3598 s  pass
   signoff-vas_top      3616 s  pass
   signoff-vas_top-reduced   3287 s  pass

   SIGNOFF PASS vas_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS vas_park: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS vas_top-reduced: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS vas_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The DEFs' sha256 are f8f0cdb8... (B8), a2851e65... (P10), 9537bbee...
(T33) and aab60b37... (R12), as at 86b0f72, and the figures that the runs
wrote to ``runs/signoff.csv`` left the file unchanged (setup +26.1 ps on
T33 and +25.7 ps on R12 at SS, hold +13.0 and +8.4 ps at FF).  The bench's
figures are bank_cycle_use_pct 99.93 and hit_latency_cycles 7, from the
workload run in port order at seed 1; the mutant scores are unchanged
(vas_top 27 of 30 and 20 of 20, vas_bank 29 of 30 and 20 of 20, vas_park
30 of 30 and 18 of 20).

CI on a clean clone of commit fb4c624 (``.ci/run`` with an empty HOME)
passed 16 of 16 steps in 1,468 s.  Its sim step ran the three listed misses
of ``tb/run.sh`` as misses (97.00% at one miss in 12, 99.63% with 120 cycles
of shading, 99.85% with the ports fed in cycle order at seed 36).

``make signoff`` at f456f02
---------------------------

The run's steps (``build/signoff/summary.txt``), on a machine on which each
step took 1.3 to 2.3 times as long as at 86b0f72::

   synth                  20 s  pass
   layout-vas_park        89 s  pass
   layout-vas_bank        94 s  pass
   layout-vas_top        689 s  pass
   signoff-vas_park     1364 s  pass
   scan-shift             83 s  pass
   signoff-vas_bank     1566 s  pass
   reset-check            26 s  pass
   measure              1237 s  pass
   layout-vas_top-reduced   3957 s  pass
   signoff-vas_top      4362 s  pass
   signoff-vas_top-reduced   3644 s  pass

   SIGNOFF PASS vas_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS vas_park: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS vas_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS vas_top-reduced: 30 passed; not applicable: antenna, rebuilt, faults, record

The DEFs' sha256 are f8f0cdb8... (B8), a2851e65... (P10), 9537bbee...
(T33) and aab60b37... (R12), as at 86b0f72, and the figures that the runs
wrote to ``runs/signoff.csv`` left the file unchanged (setup +26.1 ps on
T33 and +25.7 ps on R12 at SS, hold +13.0 and +8.4 ps at FF).  The bench's figures
are bank_cycle_use_pct 99.93 and hit_latency_cycles 7, from the workload run
at its 2 to 10 cycles of shading; the mutant scores are unchanged (vas_top
27 of 30 and 20 of 20).

CI on a clean clone of commit f456f02 (``.ci/run`` with an empty HOME)
passed 16 of 16 steps in 2,034 s, and on commit efc41d6, which added the
sign-off record above, in 1,924 s.  Its sim step (2,033 s) is almost all the
build of the testbench, and it ran both listed misses of ``tb/run.sh`` as
misses (97.00% at one miss in 12, 99.63% with 120 cycles of shading).

``make signoff`` at 86b0f72
---------------------------

The run's steps (``build/signoff/summary.txt``)::

   synth                  12 s  pass
   layout-vas_park        45 s  pass
   layout-vas_bank        45 s  pass
   layout-vas_top        515 s  pass
   signoff-vas_park      941 s  pass
   scan-shift             59 s  pass
   reset-check            16 s  pass
   signoff-vas_bank     1146 s  pass
   measure               822 s  pass
   layout-vas_top-reduced   2269 s  pass
   signoff-vas_top      1938 s  pass
   signoff-vas_top-reduced   1904 s  pass

   SIGNOFF PASS vas_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS vas_park: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS vas_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS vas_top-reduced: 30 passed; not applicable: antenna, rebuilt, faults, record

The DEFs are B8's, P10's and T33's of the run at 4437a79 (sha256
f8f0cdb8..., a2851e65... and 9537bbee...) and R12's of the work build
(aab60b37...).  The reduced top's layout step took 2,269 s, most of it R11's
ECO, whose full route of the signal nets it repeats.  R12's electrical
check, the one that failed on R11::

   PASS  electrical   13 of 13 items passed, 467 s
         slew/func/SS: 0 pins over; worst load_slew20525/A 0.317 ns (at most 0.32)
         slew/func/TT: 0 pins over; worst u_bank2/attr_data[41] 0.2881 ns (at most 0.306)
         slew/func/FF: 0 pins over; worst u_bank2/attr_data[41] 0.2849 ns (at most 0.3059)

The levels' figures, from each run's report:

================================ ============== ============== ============== ==============
Figure                           vas_bank (B8)  vas_park (P10) base (T33)     reduced (R12)
================================ ============== ============== ============== ==============
setup at SS, func                +23.3 ps       +37.2 ps       +26.1 ps       +25.7 ps
hold at FF (SS), func            +5.8 (+16.1)   +11.2 (+33.9)  +13.0 (+36.1)  +8.4 (+34.7)
static drop, VDD / VSS           0.41 / 0.48%   0.31 / 0.31%   1.51 / 2.06%   1.59 / 1.94%
power at TT, test=workload       34.9 mW        17.3 mW        190.3 mW       189.4 mW
mutants, all / control           96.7 / 100%    100 / 90%      90 / 100%      90 / 100%
coverage, lines / branches       100 / 100%     100 / 100%     99.66 / 99.30% 99.66 / 99.30%
================================ ============== ============== ============== ==============

Drop, power and paths through an SRAM rest on the SRAMs' typical view, so
they are estimates.  The mutant scores count the extra bench at commit
eeabb25 (test=ways, strays and record_read made stronger): vas_bank 5 and
19 and vas_top 7, which had survived the run at 4437a79, are caught, and
the survivors are vas_bank 0, vas_top 6, 29 and 30 (all), and vas_park 90
and 109 (control).  ``make measure`` on T33 passes every item with the
figures of the run at 4437a79, and ``make scan-shift`` (28 chains) and
``make reset-check`` pass.  ``make measure`` on R12 passes its 49 items
(flat setup +32.9 ps at SS, flat hold +9.0 ps at FF;
``route_vas_top_reduced.rst``).  ``make compare-views`` fails on both tops
on setup through a few partition pins (``route_vas_top.rst`` and
``route_vas_top_reduced.rst``).

CI on a clean clone of commit b9d9290 (``.ci/run`` with an empty HOME)
passed 16 of 16 steps in 576 s, the new lint step among them (6 s), with
the mutants steps' scores as above.  At that commit the slew stage, rebuilt
in the work build, gave R12's and T33's DEFs again (aab60b37... and
9537bbee...).

``make signoff`` at 4437a79, and R11 at 130b37f
-----------------------------------------------

The run's steps (``build/signoff/*.log``; the summary's last lines were
lost when the reduced top's stopped layout was ended by hand)::

   synth                  12 s  pass
   layout-vas_park        45 s  pass
   layout-vas_bank        46 s  pass
   layout-vas_top        325 s  pass
   signoff-vas_park      663 s  pass
   scan-shift             36 s  pass
   reset-check            13 s  pass
   signoff-vas_bank      806 s  pass
   measure               634 s  pass
   signoff-vas_top      3365 s  pass
   layout-vas_top-reduced   stopped in its ECO (15 markers after three calls)

   SIGNOFF PASS vas_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS vas_park: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS vas_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Synthesis and the partitions' layouts took seconds because the tools
reuse results for inputs that they have seen.  The partitions' DEFs are
B8's and P10's byte for byte.  At 130b37f in the same build::

   make layout-vas_top-final TOP_REVISION=reduced     about 1,320 s  pass
   make signoff-vas_top-reduced                       about 1,800 s  FAIL

   SIGNOFF FAIL vas_top-reduced (not signed off): 29 passed; failed: electrical; not applicable: antenna, rebuilt, faults, record
   FAIL  electrical   11 of 13 items passed, 451 s
         fail slew/func/SS: 4 pins over; worst _43466_/A 0.3614 ns (at most 0.32), load_slew20511/A 0.3354 ns (at most 0.32)
         fail slew/shift/SS: 4 pins over; worst _43466_/A 0.3614 ns (at most 0.32), load_slew20511/A 0.3354 ns (at most 0.32)

R11 therefore fails sign-off on the slew of four pins at SS (TT and FF pass),
and the two items stand in ``signoff/pending``, so that the run reads
SIGNOFF OPEN.  Its ECO routed every signal net again to clear the markers
that its first route left (``route_vas_top_reduced.rst``), and no repair of
slew follows that route, so nets that the new route made longer keep the
drivers sized for the old one.  A third attempt (commit 8cbebde) repaired
slew once more after the full route and routed the changed nets again: that
incremental route left markers at the same mouth, the second full route of
the signal nets left 14, 13 and then 3 markers after three calls, and the
stage stopped, so commit 48f4a1d returned to 130b37f's script, which
rebuilds R11 as signed off.  Every other check of R11 passes, frozen and
levels among them.

The levels' figures, from each run's report:

================================ ============== ============== ============== ==============
Figure                           vas_bank (B8)  vas_park (P10) base (T33)     reduced (R11)
================================ ============== ============== ============== ==============
setup at SS, func                +23.3 ps       +37.2 ps       +26.1 ps       +27.1 ps
hold at FF (SS), func            +5.8 (+16.1)   +11.2 (+33.9)  +13.0 (+36.1)  +8.3 (+34.7)
static drop, VDD / VSS           0.41 / 0.48%   0.31 / 0.31%   1.51 / 2.06%   1.59 / 1.94%
worst slew, partition pins (TT)  n/a            n/a            0.2893 of      0.2849 of
                                                               0.3063 ns      0.3059 at FF
power at TT, test=workload       34.9 mW        17.3 mW        190.3 mW       189.4 mW
mutants, all / control           90 / 100%      100 / 90%      86.7 / 100%    86.7 / 100%
coverage, lines / branches       100 / 100%     100 / 100%     99.66 / 99.30% 99.66 / 99.30%
================================ ============== ============== ============== ==============

Drop, power and paths through an SRAM rest on the SRAMs' typical view, so
they are estimates.  The top's worst slew at SS is ``load_slew21801/A``,
0.3182 ns against 0.32, inside the top.  ``make measure`` on T33 passes
every item: flat setup +29.4 ps at SS, flat hold +28.6 ps at SS and
+11.2 ps at FF in the func mode, +11.8 ps at FF in the shift mode,
insertion 499.2 ps and skew 58.5 ps at SS, SLVT 3.2%.  ``make scan-shift``
(28 chains) and ``make reset-check`` pass.

The coverage of the top misses four lines of vas_top_regs, the request that
falls while a tile read waits or before it is issued, which the bench's
twelve runs do not reach; test=reg_reset, in the extra bench, does not
count for coverage.

Mutants with the extra bench
----------------------------

The sign-off configurations of all three levels take test=ways, strays,
credits, reissue, record_read and reg_reset as an extra bench, which counts
for the mutants as well as the bench.  CI on a clean clone of commit 7589b96
passed, 15 of 15 steps in 505 s with an empty HOME, and its mutants steps
gave:

========= ================ ================ ===================================
Level     all              control          survivors
========= ================ ================ ===================================
vas_bank  27 of 30 (90%)   20 of 20 (100%)  0, 5 and 19; 100 is caught
vas_park  30 of 30 (100%)  18 of 20 (90%)   90 and 109 (proved equivalent)
vas_top   26 of 30 (86.7%) 20 of 20 (100%)  6 (proved equivalent), 7, 29, 30
========= ================ ================ ===================================

Control mutants by the design's own bench alone were 95% at vas_bank, so the
extra bench catches mutant 100 (a wake sent without a return credit, by
test=credits).  Mutants 5 (the bank hash's residue compare) and 19 (a tag
write on a stray return) survive: test=ways and test=strays had been seen to
fail on copies of the RTL mutated by hand, and those copies were not the
mutants that the check draws.  vas_top 7 is new with 7b69829: the register
that marks a record read as waited, inverted.  Commit eeabb25 made three
tests stronger, each seen to fail on the mutated netlist with its mutant
and to pass without it: test=ways with keys from the whole key space and
their one-bit tag neighbours (5: wrong attributes returned), test=strays
with a stray to a freed entry in each way (19: wrong attributes), and
test=record_read with one retire at a sweep of cycles around a read of its
own record (7: the credit an edge late).  CI on a clean clone of eeabb25
passed, 15 of 15 steps in 515 s, and its mutants steps gave vas_bank 29 of
30 (96.7%; 0 survives) and 20 of 20, vas_park 30 of 30 and 18 of 20 (90
and 109), and vas_top 27 of 30 (90%; 6, 29 and 30) and 20 of 20.  The
sign-off runs above ran the bench of 4437a79 and 130b37f, before these
tests.

``make signoff`` at 136f373
---------------------------

The summary of the run (``build/signoff/summary.txt``) reads::

   synth                  21 s  pass
   layout-vas_park        79 s  pass
   layout-vas_bank        82 s  pass
   layout-vas_top-reduced    841 s  pass
   layout-vas_top        991 s  pass
   signoff-vas_park     1005 s  pass
   reset-check            22 s  pass
   scan-shift             60 s  pass
   signoff-vas_bank     1240 s  pass
   measure               605 s  pass
   signoff-vas_top      3500 s  pass
   signoff-vas_top-reduced   3082 s  pass
   SIGNOFF PASS vas_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS vas_park: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS vas_top-reduced: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS vas_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The run took 2 hours 14 minutes (18:01 to 20:15 on 15 cores).  The partitions' layouts are B8, byte for byte the
bank of the earlier runs, and P10 (``route_vas_park.rst``); the tops are T32
and R10 (``route_vas_top.rst``), each routed clean in its first detailed
call.  The scratch build of commit 600c59f had made the same layouts.

vas_bank (B8) and vas_park (P10)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

   SIGNOFF PASS vas_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   figures: setup_slack_ns=0.023272 hold_slack_ns=0.005829 power_mw=34.929
   drop/VDD 0.41186 % (at most 0.8), drop/VSS 0.48414 % (at most 0.8), utilisation_pct=51.40
   SIGNOFF PASS vas_park: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   figures: setup_slack_ns=0.037235 hold_slack_ns=0.01118 power_mw=17.267
   drop/VDD 0.31486 % (at most 0.8), drop/VSS 0.306 % (at most 0.8), utilisation_pct=55.44

vas_top, base (T32)
~~~~~~~~~~~~~~~~~~~

::

   PASS  electrical   13 of 13 items passed
         slew/func/SS: 0 pins over; worst u_bank3/attr_data[151] 0.2958 ns (at most 0.3064)
         slew/func/TT: 0 pins over; worst u_bank3/attr_data[151] 0.2894 ns (at most 0.3063)
         slew/func/FF: 0 pins over; worst u_bank3/attr_data[151] 0.2863 ns (at most 0.3061)
   PASS  slack        42 of 42 items passed
   PASS  ir           drop/VDD 1.5489 % (at most 2.2), drop/VSS 2.0599 % (at most 2.2)
   PASS  drc          3 of 3 items passed, 3489 s
   PASS  goals        3 of 3 items passed
   figures: setup_slack_ns=0.028063 hold_slack_ns=0.012208 power_mw=189.71
   utilisation_pct=69.24 clock_skew_ns=0.0556 die_area_um2=1.3292e+05
   SIGNOFF PASS vas_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

All 29 checks pass: lock, size, structure, bench, design, equiv,
coverage, crossings, rtl, gatesim, grid, mutants, placement, electrical,
parasitics, corners, slack, lvs, exceptions, clocks, constrained, sdc,
macros, power, ir, routing, drc, levels and goals.
Setup is +28.1 ps at SS (+166.8 ps at TT, +241.7 ps at FF) and hold
+34.9 ps at SS, +20.7 ps at TT and +12.2 ps at FF, the same in both modes;
the ECO's own extraction had read +27.9 ps and +12.2 ps.  The drop rests on
the SRAMs' configured power, so it is an estimate.  Against T31 in the
clean run of 0f222a6 (one pin over at SS, 0.3122 ns against 0.3068), every
partition pin is now under its slew limit, the worst at 0.965 of it.
Coverage is 99.8% of lines and 99.5% of branches, and mutants 27 of 30
caught with 20 of 20 controls.

vas_top, reduced (R10)
~~~~~~~~~~~~~~~~~~~~~~

::

   PASS  frozen       ports, pins, pin order: 0 changes; 0 frozen.except names that match no change
   PASS  electrical   13 of 13 items passed
         slew/func/SS: 0 pins over; worst u_bank2/attr_data[41] 0.2918 ns (at most 0.3061)
         slew/func/TT: 0 pins over; worst u_bank2/attr_data[41] 0.2857 ns (at most 0.306)
         slew/func/FF: 0 pins over; worst u_bank2/attr_data[41] 0.2825 ns (at most 0.3059)
   PASS  slack        42 of 42 items passed
   PASS  ir           drop/VDD 1.5969 % (at most 2.2), drop/VSS 1.9371 % (at most 2.2)
   figures: setup_slack_ns=0.012374 hold_slack_ns=0.013275 power_mw=189.18
   utilisation_pct=76.80 clock_skew_ns=0.0434 die_area_um2=1.1961e+05
   SIGNOFF PASS vas_top-reduced: 30 passed; not applicable: antenna, rebuilt, faults, record

All 30 checks pass, the base's 29 and frozen, which holds the change order's
kept ports, pins and pin order.  Setup is +12.4 ps at SS (+157.1 ps at TT,
+235.3 ps at FF) and hold +34.7 ps at SS, +21.2 ps at TT and +13.3 ps at FF.
The drop on VSS, 2.51% on R6 at the tile table memory, is 1.94% with the
memory between a VDD and a VSS pad row (R7); both drops are estimates.
Coverage and mutants are the base's.

Other steps of the run and after it
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make measure`` on T32 passed all 49 items: flat setup +35.2 ps at SS,
flat hold +28.6 ps at SS and +11.2 ps at FF in the func mode and +11.8 ps at
FF in the shift mode, insertion 472.6 ps and skew 59.0 ps at SS, channels
11.70 um at most, SLVT 3.1%, and the partitions' port buffers (740 at
vas_park with BUFx24 on all 512 attribute copies, 369 at vas_bank).
``make scan-shift`` passed (28 chains, 1,792 bits) and ``make reset-check``
passed (973 checks of 12 control outputs).  After the run, in its build:
``make boundary-slew`` on both revisions (worst 0.965 of the limit on T32
and 0.953 on R10 at SS, none above 1.0 at any corner), ``make measure`` on
R10 (``MEASURE_LAYOUT_vas_top=build/vas_top/reduced/layout``: 50 items
pass; flat setup +19.7 ps at SS, flat hold +11.2 ps at FF in the func mode
and +11.8 ps in the shift mode, insertion 496.9 ps and skew 55.4 ps at SS,
kept pins and keep-out pass), ``make compare-pins``, ``make
compare-plans``, ``make compare-partitions`` and their damaged copies
(each passes, and each damaged copy fails on its one fault), ``make
handoff`` (all four units, 13 files each) and ``make pin-plan``.  ``make
-j2 compare-views MEASURE_PARASITICS=signoff`` on T32 fails 2 of its 20
items (``doc/handoff.rst``).  A first ``make measure`` on R10 in the same
folder as T32's read the base's top parasitics, which make judged newer
than R10's DEF (35,532 drivers without parasitics); commit b448fc3 gives
each top layout a folder of its own, and the figures above come from a
second run with ``MEASURE_DIR=build/checks/final_reduced``, that folder.

Release runs at 136f373
~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/<level>.toml --release`` on the layouts of this run,
in its build, each with an output folder of its own::

   SIGNOFF PASS vas_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS vas_park: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS vas_top-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS vas_top-reduced: 31 passed; not applicable: antenna, rebuilt, faults

The base top's release run adds the record check to the 29 of its
sign-off run, and took about an hour (20:22 to 21:25).  The reduced top's
release run (``-D variant=reduced``) was started after it, since two top
runs cannot share the machine's memory, and passed too (21:25 to 22:14).

CI on the release's records
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``.ci/run`` on a clean clone of commit 136f373 with an empty HOME passed
every step (``ci: 14 passed, 0 failed``, 1048 s), and again on 74b03d8, which
adds the records and the folder of the reduced top's ``make measure`` (729 s).

``make signoff`` at bcef956
---------------------------

This was the run of release 1.0 until the tag moved to 136f373.

The summary of the run (``build/signoff/summary.txt``) reads::

   synth                  31 s  pass
   layout-vas_bank        80 s  pass
   layout-vas_park        85 s  pass
   layout-vas_top        376 s  pass
   layout-vas_top-reduced    429 s  pass
   scan-shift             80 s  pass
   reset-check            22 s  pass
   signoff-vas_park      966 s  pass
   measure               818 s  FAIL
   signoff-vas_bank     1378 s  pass
   signoff-vas_top      3997 s  pass
   signoff-vas_top-reduced   3421 s  FAIL
   SIGNOFF FAIL vas_top-reduced (not signed off): 28 passed; failed: ir, electrical; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS vas_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS vas_park: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN vas_top-base (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

A step passes when its make target ends with 0, so ``signoff-vas_top``
reads pass on SIGNOFF OPEN.  The partitions' layouts and figures are those of
B8 and P9 byte for byte (``route_vas_bank.rst``, ``route_vas_park.rst``).
The base top is T27 and the reduced top R6 (``route_vas_top.rst``,
``route_vas_top_reduced.rst``); each detailed route ended clean in its first
call.  ``measure`` failed on flat hold at FF, on the platform's extraction
(``route_vas_top.rst``), and ``make signoff`` ended with exit 1.  The whole
run took 2 hours 34 minutes.

vas_top, base (T27)
~~~~~~~~~~~~~~~~~~~

::

   OPEN  electrical   9 of 13 items passed, 2146 s
         fail slew/func/SS: 2 pins over; worst u_bank3/attr_data[152] 0.3218 ns (at most 0.3076), u_bank2/attr_data[41] 0.3188 ns (at most 0.3091)
         fail slew/func/TT: 1 pins over; worst u_bank3/attr_data[152] 0.309 ns (at most 0.3074)
         (the same in the shift mode; FF passes at 0.303 ns against 0.3072)
   PASS  slack        42 of 42 items passed
   PASS  ir           drop/VDD 1.6391 % (at most 2.2), drop/VSS 2.061 % (at most 2.2)
   PASS  drc          3 of 3 items passed, 3986 s
   PASS  goals        die_area_um2 1.3292e+05 (at most 1.33e+05)
   figures: setup_slack_ns=0.009036 hold_slack_ns=0.002854 power_mw=189.9
   ir_drop_pct=2.061 utilisation_pct=69.18 clock_skew_ns=0.0416

=========== ======= ============ =========== ======= ============
Check       Result  Items passed Check       Result  Items passed
=========== ======= ============ =========== ======= ============
lock        PASS    2 of 2       grid        PASS    7 of 7
design      PASS    14 of 14     routing     PASS    6 of 6
bench       PASS    16 of 16     power       PASS    4 of 4
coverage    PASS    3 of 3       ir          PASS    2 of 2
mutants     PASS    2 of 2       drc         PASS    3 of 3
gatesim     PASS    24 of 24     lvs         PASS    7 of 7
size        PASS    2 of 2       corners     PASS    11 of 11
equiv       PASS    6 of 6       parasitics  PASS    3 of 3
rtl         PASS    6 of 6       slack       PASS    42 of 42
structure   PASS    7 of 7       clocks      PASS    16 of 16
crossings   PASS    11 of 11     electrical  OPEN    9 of 13
placement   PASS    4 of 4       sdc         PASS    21 of 21
macros      PASS    15 of 15     constrained PASS    19 of 19
exceptions  PASS    3 of 3       levels      PASS    2 of 2
goals       PASS    3 of 3       frozen,     N/A     --
                                 antenna,
                                 rebuilt,
                                 faults,
                                 record
=========== ======= ============ =========== ======= ============

Setup is +9.0 ps at SS (+151.4 ps at TT, +227.4 ps at FF) and hold +31.5 ps
at SS, +13.9 ps at TT and +2.9 ps at FF, the same in both modes; the ECO's
own extraction had read +21.1 ps and +13.3 ps.  The drop rests on the SRAMs'
configured power, so it is an estimate.  Against T17, the two slew misses
are smaller (0.3218 ns against 0.3342 ns at SS) and FF passes, since
vas_park's output buffers stand at their pins, but the nets still run 170
um of unbuffered M7 beside their neighbours.

vas_top, reduced (R6)
~~~~~~~~~~~~~~~~~~~~~

::

   FAIL  electrical   13 of 14 items passed
         fail pending/slew/*: nothing fails under the pending row vas_top:electrical:slew/*: remove the row
   FAIL  ir           1 of 2 items passed
         pass drop/VDD: 1.6666 % (at most 2.2), 11.7 mV
         fail drop/VSS: 2.5136 % (at most 2.2), 17.6 mV at u_evict.u_tile_table.u_macro (241.91, 427.392)
   PASS  frozen       ports, pins, pin order: 0 changes
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   figures: setup_slack_ns=0.007023 hold_slack_ns=0.005566 power_mw=189.06
   utilisation_pct=76.75 clock_skew_ns=0.0487 die_area_um2=1.1961e+05

Every other check passes, as on T27.  No slew is over its limit on the
reduced top at any corner (the worst, ``u_bank3/attr_data[173]``, at 0.972
of its limit at SS, ``make boundary-slew``), so the row written for both
revisions matched nothing there; it names the base alone now.  The drop on
VSS is over at the tile table memory in the coordinator region, by the new
east edge: the reduced die keeps 360 feed points a rail, against the base's
420, and none east of it.  Setup is +7.0 ps at SS and hold +5.9 ps at SS,
+7.7 ps at TT and +5.6 ps at FF.

CI
~~

``.ci/run`` on a clean clone of commit 3521c0e with an empty HOME passed
every step (``ci: 14 passed, 0 failed``, 650 s), the plans step included.

Release runs
~~~~~~~~~~~~

``signoff run signoff/<level>.toml --release`` on the layouts of this run
gave SIGNOFF PASS for vas_bank and vas_park (28 passed each; not applicable:
frozen, antenna, rebuilt, levels, goals, faults).  It was not run on either
revision of the top: each top run takes about an hour and most of the
memory (a second top run beside the first was stopped by the system for
memory), and each revision has an item open or failing.

Earlier ``make signoff`` runs
-----------------------------

The run that made the records of B7 and P8 was the fifth start of ``make signoff`` in a
fresh clone this way.  The first four were stopped by hand when a change to
the flow or to the top's grid was committed.  The fifth rebuilt every level
from its checkout (commit a19f0e1), and its summary reads::

   layout-vas_bank       371 s  pass
   layout-vas_park       373 s  pass
   layout-vas_top       1126 s  FAIL
   signoff-vas_park     2332 s  pass
   signoff-vas_bank     2907 s  pass
   signoff-vas_top         -    not run
   measure                 -    not run
   scan-shift              -    not run
   reset-check             -    not run
   SIGNOFF PASS vas_bank: 27 passed; ...
   SIGNOFF PASS vas_park: 27 passed; ...

Its top layout was stopped by hand in its first detailed routing call, which
had left 3,475 markers in the west strip (T12, ``route_vas_top.rst``), so the
steps after it did not run, and ``make signoff`` has not yet ended with every
step passed.  The partitions' layouts and runs do not depend on the top's
grid, which with documents is all that changed after that commit (the builds for T13 gave the same routed DEF of each partition, byte for byte).

vas_bank
--------

::

   SIGNOFF PASS vas_bank: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record
   figures: setup_slack_ns=0.0187 hold_slack_ns=0.0071 power_mw=34.962
   ir_drop_pct=0.4841 utilisation_pct=51.36

The drop, 1.48% of VDD on B6, is 0.41% of VDD and 0.48% of VSS with the tag
memories' own straps, at the third tag memory.

=========== ======= ============
Check       Result  Items passed
=========== ======= ============
lock        PASS    2 of 2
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
record      N/A     --
=========== ======= ============

vas_park
--------

::

   SIGNOFF PASS vas_park: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record
   figures: setup_slack_ns=0.04554 hold_slack_ns=0.009202 power_mw=17.203
   ir_drop_pct=0.2746 utilisation_pct=54.62

=========== ======= ============
Check       Result  Items passed
=========== ======= ============
lock        PASS    2 of 2
design      PASS    14 of 14
bench       PASS    13 of 13
coverage    PASS    3 of 3
mutants     PASS    2 of 2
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
record      N/A     --
=========== ======= ============

vas_top
-------

The second whole run on T17 (``signoff run signoff/vas_top.toml --record``,
10 jobs, at commit 1680049 in the layout's clone with the partitions' runs
beside it) ended after 9,052 s.  It read the constants file of the top's
constraints for the first time::

   PASS  lock, size, structure, design, bench, coverage, equiv, rtl,
         placement, gatesim, grid, mutants, power, parasitics, slack,
         corners, lvs, macros, ir, exceptions, clocks, sdc, routing,
         levels, goals
   OPEN  electrical   7 of 13 items passed, 2787 s
         fail slew/func/SS: 2 pins over; worst u_bank3/attr_data[152] 0.3342 ns (at most 0.3059), u_bank3/attr_data[153] 0.3293 ns (at most 0.3111)
         (the same two pins at TT and FF, and in the shift mode)
   FAIL  crossings    11 of 12 items passed, 385 s
         fail static/u_park.sc_launch_data: u_park.sc_launch_data, sc_launch_data: matches no crossing that an earlier entry has not taken
   FAIL  constrained  19 of 20 items passed, 6552 s
         fail pending/endpoints/*: nothing fails under the pending row vas_top:constrained:endpoints/*: remove the row
   FAIL  drc          3 of 4 items passed, 9052 s
         fail pending/*: nothing fails under the pending row vas_top:drc: remove the row
         note: the deck ran on 270 of the die's 1350 windows; --seed draws others
         note: 169451 markers lie in 16 rules that stock blocks break too, and are not judged
   SIGNOFF FAIL vas_top-base (not signed off): 25 passed; failed: crossings, drc, constrained; open: electrical
   figures: ... setup_slack_ns=0.04379 hold_slack_ns=0.012782 timed_endpoints=68684 exceptions=12 excepted_endpoints=804

With the reserved launch bits held at zero, no endpoint is unconstrained,
and crossings no longer meets those outputs, so its static entry for them
matched nothing.  The entry and the pending rows for drc and constrained are
removed in the commits after the run.  On the same layout with the
configuration as it now stands, ``signoff run signoff/vas_top.toml --only
crossings`` passes (11 of 11 items) and ``--only constrained`` passes (19
of 19 items, 4,214 s).  drc was not run again, and no whole run was made on
that configuration.

Setup is +43.8 ps at SS, and hold +34.5 ps at SS, +22.0 ps at TT and
+12.8 ps at FF in both modes.  The drop is 1.82% of VDD and 2.05% of VSS
against 2.2%, both fed at the 420 points of the bumps' pads, and it is an
estimate because it rests on the SRAMs' configured power.  The first whole
run on T17, at the layout's own commit, gave the same figures for every
check that it ended, failed constrained on the 30 outputs
``sc_launch_data[63:34]`` as unconstrained endpoints, and was stopped by the
end of the session with its deck at 196 of the 270 windows.  A count of that
run's markers that took in the 0.6 um margin around each window had put
M4.W.5, GCUT.AUX.1 and M5.W.5 markers in ``signoff/pending``.  Those markers
lie outside the windows that hold them, and drc does not count them.

T15's whole run (the legal stacks on the old grid) was stopped in its drc,
after slack (42 of 42) and lvs had passed; its drop was 5.14% of VDD and
5.87% of VSS, and electrical failed on ``gpu_rst_n`` without a port buffer
and on a clock gate's enable pin (0.336 ns against 0.32), which the ECO now
mends.

T11's whole run, the first on the top, was stopped after about 100 minutes
with ir at 4.06% of VDD and 4.16% of VSS, and structure and crossings
failed on entries that the configuration now holds.

Mutation survivors
------------------

The mutants check passes at every level, but in the runs of this pass each
of the mutants below left the bench passing.  The lists are the same in the
partitions' runs at commit 1680049 and in the top's second whole run.  Six
were argued to be equivalent by reading the RTL against the specification.
The equivalence checker and bounded or inductive model checks (``make
mutant-proofs``, ``runs/mutants.rst``) then settled them as follows:

========== ================================================== ==========================================
Mutant     Change                                             Result
========== ================================================== ==========================================
vas_top 6  bit 3 of a return queue's owed count stuck at 0    equivalent, k-induction at depth 8
vas_park   the wake port loaded in every cycle                equivalent from reset
90
vas_park   the last flag loaded in every cycle                equivalent from reset
109
vas_top 29 vas_park's walk arbiter not reset                  not equivalent: the first walk after reset
                                                              can start at another bank
vas_bank 0 a returned credit spent one cycle later            not equivalent: a return leaves one cycle
                                                              after its credit
vas_top 30 the odd park store SRAM's write enable stuck at 1  undecided within 8 cycles
========== ================================================== ==========================================

vas_top 29 and vas_bank 0 change behaviour that the specification leaves
free (which bank is walked first after reset, and how soon a returned credit
is spent), so no test can fail them without a bound that the specification
does not give; they stay listed as survivors.  vas_top 30 survives because
the SRAM models return the old contents in a write cycle, and the design
never reads and writes an SRAM in one cycle (Laitila-VAS plan, Area).

After the runs, five directed tests were added to the testbench.  Each was
seen to fail on a copy of the RTL with the mutant made by hand, and the
whole bench passes on the RTL (15 runs, 13.2 s of CPU):

======= ================================================ ==========================
Test    Mutant killed                                     Failure on the mutant
======= ================================================ ==========================
ways    vas_bank 5, the hash's residue compare            a key launched twice
counts  vas_bank 106, vas_top 90, a slot's count loaded   a key launched once, not
        on the wrong wake                                 twice
strays  vas_bank 19, a tag write on a stray return        wrong attributes returned
records vas_park 14, 18 and 30, the even half's free      wrong attributes, one park
        record finder                                     short
credits vas_bank 100, a wake sent with no return credit   the run hangs (watchdog)
======= ================================================ ==========================

The mutants of vas_park 14, 18 and 30 were made from the file, line and
logic that the check names, so their exact form is a reading of it.
vas_top 27, as read from the mutated netlist that CI's mutants step wrote,
is bit 1 of the pointer value that port 1 takes after a first-round pair
with bank 3 (line 78 of ``rtl/vas_top_ret_match.sv``), so
that port 1 turns from bank 3 back to bank 2 and not on to bank 0.  The
specification now bounds the pairing (Laitila-VAS interface, Attribute
returns), every bench run checks that bound, and test=parks, a sign-off
run, fails on a copy of the RTL with this mutant: a return of bank 0 to port
1 was passed over for 61 cycles, against 33.  Sign-off takes
at most 12 bench runs, so its bench lists only counts and records of the
five, and ways, strays and credits run in ``make sim`` alone.  CI's mutants
steps at commit bc41c6e ran counts and records at every level and left
vas_bank 0, 5, 19 and 100, vas_park 90 and 109, and vas_top 6, 27, 29 and
30.  At commit 013e8f3, with the pairing check in every run, CI passed (13
steps, 1,070 s, empty HOME), and its mutants steps left vas_bank 0, 5, 19
and 100 (27 of 30 caught), vas_park 90 and 109 (30 of 30, 18 of 20 control)
and vas_top 6, 29 and 30 (27 of 30): vas_top 27 is caught.
