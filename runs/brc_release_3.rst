Release run 3 (release 1.1)
===========================

`make signoff` on a fresh clone of main at
1a2411323c0cdf71e5a1342a48c52ba16f297f08 (1a24113), with build/ linked to
an empty folder, at the pinned thread counts (partition 8, top 12). It
started at 14:12 UTC; its first invocation ended at 19:30 UTC and its
second, on the same build folder, at 20:53 UTC. Release 1.1 is this commit
and this run's databases. The two invocations' steps::

  PASS way_build (3762 s)
  PASS top_build (13964 s)
  PASS way_signoff (1686 s)
  PASS way_rules (8 s)
  PASS way_scan (89 s)
  PASS way_targets (1 s)
  PASS way_scan_exceptions (7 s)
  FAIL top_signoff (687 s)
  PASS top_rules (25 s)
  PASS top_scan (501 s)
  FAIL top_targets (2 s)
  PASS top_scan_exceptions (18 s)
  PASS flat_timing (141 s)
  PASS fourstate (4 s)
  12 passed, 2 failed: top_signoff top_targets

and, from the second `make signoff` on the same folder (section "The top's
sign-off step")::

  PASS way_build (0 s)
  PASS top_build (0 s)
  PASS way_signoff (1671 s)
  PASS way_rules (8 s)
  PASS way_scan (78 s)
  PASS way_targets (2 s)
  PASS way_scan_exceptions (6 s)
  PASS top_signoff (2545 s)
  PASS top_rules (18 s)
  PASS top_scan (463 s)
  PASS top_targets (3 s)
  PASS top_scan_exceptions (18 s)
  PASS flat_timing (153 s)
  PASS fourstate (5 s)
  14 passed, 0 failed
  SIGNOFF PASS brc_way: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS brc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

1a24113 is clean run 4's flow (b7b5bb4) with one more step in the top's
route stage, the second hold round after the stack-room legalisation
(flow/brc_top/route_hold.tcl, 19197c1); the other commits between them
change documents and records only. The partition's build repeats clean run
4's (wire length 209,868 um, 26,655 cells and every sign-off figure the
same), since no partition input changed.

For the first 17 minutes CI ran beside the partition build on 7 pinned cores
(runs/ci_clean_clone_1.rst), so the partition build took 3,762 s against
2,954 s in clean run 4. The partition's `signoff run --release` (3 jobs)
then ran beside the top's build from 15:48 to 16:16 UTC. Run times in this
record are therefore not comparable one for one with clean run 4's.

Partition (brc_way_eco_11, brc_way_signoff_16)
-----------------------------------------------

::

  PASS way_build (3762 s)
  PASS way_signoff (1686 s)
  PASS way_rules (8 s)
  PASS way_scan (89 s)
  PASS way_targets (1 s)
  PASS way_scan_exceptions (7 s)
  SIGNOFF PASS brc_way: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every sign-off figure equals clean run 4's (brc_way_signoff_15), apart from
the bench time (43.5 s, against 47.9 s).

Top (brc_top_route_11, brc_top_signoff_12)
------------------------------------------

Built from synthesis on this run's partition views, at 12 threads: synthesis
53 s, floorplan 177 s, placement 609 s, tree 269 s, route stage 11,181 s,
final 660 s, eco 902 s, views about 110 s (times between the stage stamps). Its first global route has no
overflow. The global route stage's first steps read as in clean run 4 (10
clock drivers sized up on the global routes, 5,261 hold endpoints); the first
hold repair added 278 hold buffers to +35.0 ps at FF and took 5,410 s here
against 4,928 s, beside the partition's sign-off runs.

After the stack-room legalisation (264 tree cells moved), hold at FF read
+14.2 ps on the global routes, as in clean run 4. The second hold round then
found 134 endpoints and added 28 hold buffers in 148 s, to +35.0 ps. After
the incremental global route that follows, the stage ended with hold at FF
+27.2 ps and setup at SS -1.1 ps (TNS -1.8 ps) on the global-route estimate.
The detailed route ended with 0 violations.

On the extracted wires hold at FF read -6.2 ps on 1 endpoint in each mode
before the eco, and setup at SS +16.4 ps. The eco's hold step swapped 7
cells to a slower Vt in three rounds (5, 1, 1) and left +9.1 ps at FF with
setup unchanged.

Top sign-off
------------

The figures of brc_top_signoff_12 (the second invocation, `--record`) and of
the `--release` run on the same database. The two reports differ only in the bench time (48.0 s and 44.6 s), the release flag and the record item. The partition was signed off again in the second invocation too, with the same figures apart from the bench time (44.7 s, against 43.5 s in the first).

==================================  ========================  ============================
figure                              clean run 4               release run 3
==================================  ========================  ============================
setup func / shift, SS              +15.5 / +4,184.6 ps       +16.4 / +4,175.8 ps
setup func / shift, FF              +222.1 / +4,503.7 ps      +224.7 / +4,503.3 ps
hold func / shift, SS               +31.8 / +31.8 ps          +29.5 / +29.5 ps
hold func / shift, FF               +8.3 / +8.1 ps            +10.1 / +9.1 ps
TNS, every mode and corner          0                         0
port-register skew (largest)        25.1 ps                   24.2 ps (47.6)
register skew, SS                   177.3 ps                  173.4 ps
insertion delay, SS / TT / FF       685.6 ps at SS            685.6 / 516.3 / 419.3 ps
clock slew, TT                      51.9 ps                   51.8 ps (60)
IR drop VDD / VSS                   1.30 / 1.32%              1.30 / 1.32% (2%)
power, TT                           359.5 mW                  359.5 mW (top's own 22.3)
cells, utilisation                  47,452, 71.1%             47,588, 71.1%
wire length                         990,177 um                990,392 um
DRC, LVS, routing                   pass, 0 violations        pass, 0 violations
                                                              on 48,132 nets
mutants                             30 of 30, 20 of 20        30 of 30, 20 of 20
coverage lines / branches           99.1 / 96.9%              99.1 / 96.9%
==================================  ========================  ============================

The worst clock slew is on the lock-up latch g_lockup[7].g_chain[0] (51.8 ps
at TT). The port-register offset is worst at u_miss/u_resolver/response_fbm
(24.2 ps at FF, 23.7 ps at SS).

The top's sign-off step
-----------------------

The first invocation's top sign-off (`signoff run signoff/brc_top.toml
--record -j 11`, 19:07 UTC) stopped after 687 s without a verdict: the
kernel's out-of-memory killer ended its main process (13.7 GB resident) at
19:18 UTC. Beside it ran a `signoff run --release` of the same top database
(4 jobs, started by hand at 19:07 to save time) and the hand-off's view,
SDC and rule targets (`make -j 2`); with the two sign-off runs and their
tools, the 47 GB of the machine ran out. Every item that had finished by
then passed (slack, corners, crossings, coverage, macros, rtl, power,
gatesim and the rest of the 17 checks that the log lists as passed). The top's targets check
then failed only for want of the sign-off report (SLVT share 0.46% and the
IR budget passed). The other steps, flat timing included, passed.

`make signoff` was then started again at 19:30 UTC on the same clone and
folder. Every stage of both levels was kept by its content stamps
("inputs unchanged, stage kept"), so no database changed, and the script
ran all its sign-off runs and checks again. The `--release` run of the top
was restarted at 19:31 UTC with 12 jobs and an out-of-memory score of
1000, so that the kernel would end it, not the make signoff run, if memory
ran out again.


Second hold round: kept
-----------------------

Clean run 4 (b7b5bb4) is the flow without the second hold round, and this
run (1a24113) the flow with it. Both were built from empty folders on the
same inputs otherwise.

============================================  ==================  ==================
figure                                        clean run 4         release run 3
============================================  ==================  ==================
hold at FF, end of the first hold repair      +35.0 ps            +35.0 ps
hold at FF after the legalisation             +14.2 ps            +14.2 ps
second round                                  not run             134 endpoints,
                                                                  28 buffers, 148 s
hold at FF, end of the route stage            +14.2 ps            +27.2 ps
setup at SS, end of the route stage           +3.7 ps             -1.1 ps
hold at FF, extracted, before the eco         -6.1 ps, 4 endpts   -6.2 ps, 1 endpt
eco Vt swaps                                  31                  7
hold at FF after the eco (flow)               +8.1 ps             +9.1 ps
sign-off hold at FF, func / shift             +8.3 / +8.1 ps      +10.1 / +9.1 ps
sign-off setup at SS, func                    +15.5 ps            +16.4 ps
route stage time                              10,134 s            11,181 s
============================================  ==================  ==================

The round gains 13 ps of hold on the global routes, but almost none of it
reaches the extracted wires: the worst endpoint before the eco is as bad as
without it, and the gain there is in the count (1 endpoint under 0 against
4) and in the eco, which swaps 7 cells instead of 31. Sign-off hold at FF
comes out +1.8 ps better in func and +1.0 ps in shift (+10.1 and +9.1 ps against +8.3 and +8.1 ps). It costs 148 s of the route stage (the rest of the
stage's extra 1,047 s is the first hold repair's, which ran beside the
partition's sign-off) and 4.8 ps of setup on the global-route estimate,
which extraction does not show (+16.4 ps against +15.5 ps). So the round
costs less than it gains and stays in the flow. What sets the extracted hold
is the loss from the global routes to extraction (27.2 to -6.2 ps here, 33.4
ps), which this round does not touch; the 35 ps margin stays, as the release
keeps the flow as it is.

Release bars
------------

`signoff run --release` on this run's databases, each to its own --out::

  signoff run signoff/brc_way.toml --release -j 3 --out build/signoff/brc_way_release
  SIGNOFF PASS brc_way: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

  signoff run signoff/brc_top.toml --release -j 12 --out build/signoff/brc_top_release
  SIGNOFF PASS brc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The partition's ran from 15:48 to 16:16 UTC beside the top's build, the
top's from 19:31 to 20:11 UTC beside the second invocation's partition
checks. Their figures equal those of brc_way_signoff_16 and
brc_top_signoff_12. The record item passed in both: every figure was in
runs/signoff.csv and within its tolerance. The lock item is N/A in the clone,
which has no locked limits folder beside it; `signoff lock` in the working
repository gave LOCK PASS.

Project checks
--------------

From the first invocation, and again in the second (the same counts and figures):

- rule counts, `make rules-count`: clock trunk 0, padding 0, M7 0 at both
  levels (brc_top: 207,200 M7 shapes against 2,813 reserved tracks;
  8,929 padded instances at the top, 5,765 in the partition);
- scan shift: the partition's 8 chains (3,029 stages, 891 shift cycles) and
  the top's 9 chains (30,979 stages; chains 0 to 4 of 3,869, 5 to 7 of
  3,860, chain 8 of 54), with every multicycle window held;
- targets: SLVT 0.36% in the partition and 0.46% at the top (221 of 47,588
  cells), utilisation 56.1% in the partition, IR-drop sums VDD 1.75% and
  VSS 1.81% of 3% (second invocation; the first had no top report);
- scan exceptions: 4 passed in the partition; the top's passed;
- flat timing: setup +10.3 ps at SS, hold +10.1 ps (func) and +9.1 ps
  (shift) at FF; budgets count from the same references as the top's
  sign-off (685.5 ps at SS, 419.4 ps at FF);
- four-state run: pass.

Hand-off
--------

`make handoff` on these databases: runs/handoff_readback_3.rst.

What failed or was not checked
------------------------------

- The first invocation's top sign-off step was killed (above), and its
  targets step failed for want of that run's report. Both passed in the
  second invocation, which rebuilt nothing.
- The run's times are not clean measurements: CI, the partition's release
  run and the top's release run and hand-off shared the machine with it.
- The flow's own hold margin (35 ps on the global routes) and the loss of
  33.4 ps from the global routes to extraction were left as they are.
- The notes that sign-off prints stand as in clean run 4: the partition's
  equivalence rests on random cycles for 87 of 9,992 compare points, the
  top's two func false paths into scan data rest on the project's own proof
  (`make check-scan-exceptions-top`), paths through the SRAM and the
  partitions' views are estimates, and the bench's run time is over the
  40 s above which sign-off calls gatesim and mutants slow.

