CI time on a clean clone
========================

`.ci/run` was run on a fresh clone of main at 26e6510 with HOME set to an
empty folder and the installed tools on PATH, pinned to 7 of the 15 cores
(`taskset -c 8-14`), while the release run's partition flow used the rest at
8 threads. It passed in 888 s, against the 20-minute aim. The CI service's own
run of the same commit took 523 s.

========================  ========  =========================================
step                      time, s   lane
========================  ========  =========================================
model tests               18        unit tests
rule tests                551       unit tests
floorplan check tests     243       unit tests
partition function        807       `signoff run --only lock,design,bench,
                                    mutants,coverage`, `-j 4`
top function              888       the same at the top, `-j 6`
partition placement       525       flow lane
partition floorplan       3         flow lane
check
partition early sign-off  50        flow lane
top synthesis             130       flow lane
top early sign-off        78        flow lane
whole run                 888       the three lanes side by side
========================  ========  =========================================

The top's function checks set the time, most of it its mutants. A first try
with a cleared environment (`env -i`) failed in the rule tests, because the
flow then has no FLOW_HOME. The CI machine sets it, so only HOME was emptied
for the measured run.

Release and main
----------------

The same command ran twice more on fresh clones with an empty HOME, with the
machine otherwise idle and no pinning: on main at 2d8ff35 it passed in 498 s,
and on the release tag `v1.0` (b9ce6d7) in 484 s. In both the top's function
checks set the time (498 and 484 s), then the partition's (437 and 422 s).

Clean run 2
-----------

On main at 6fdad01 the command passed in 819 s on a fresh clone with an
empty HOME, pinned to 7 cores (`taskset -c 8-14`) while the top's
`signoff run --release` used 8 jobs on the machine. The top's function
checks set the time (819 s), then the partition's (720 s) and the rule
tests (553 s).

Release 1.1
-----------

On 1a2411323c0cdf71e5a1342a48c52ba16f297f08, release 1.1's commit, the
command passed in 994 s on a fresh clone with HOME set to an empty folder,
pinned to 7 cores (`taskset -c 8-14`) while the release run's partition
build used 8 threads on the machine (14:13 to 14:30 UTC)::

  PASS model_tests (9 s)
  PASS rules_tests (637 s)
  PASS floorplan_check_tests (280 s)
  PASS way_function (941 s)
  PASS top_function (993 s)
  PASS way_place (668 s)
  PASS way_floorplan_check (4 s)
  PASS way_early (69 s)
  PASS top_synth (151 s)
  PASS top_early (60 s)
  10 passed, 0 failed

The top's function checks set the time again. The figure is below the
20-minute aim only with 7 cores to itself; on the idle machine the same
command took 582 s at 5f5e280.

After the release records landed, the command passed in 559 s on a fresh
clone of main at d3d1697 (documents and records only after 1a24113) with an
empty HOME, on the otherwise idle machine; the top's function checks set
the time (559 s), then the partition's (485 s).

With the 832 ps grade on main, the command passed on fresh clones with an
empty HOME at c97bb5d in 693 s and at 8af5e6a (the merge in cycle 8 and the
period variants) in 534 s, both at nice 10 beside trial flow runs of 8 and
12 threads. The sign-off runs in it are the brc_way-832 and brc_top-832
variants.

With main back at 952 ps and the link tests in it, the command passed on a
fresh clone with an empty HOME at 154602d in 1,029 s (11 passed), at nice 5
beside clean run 5's partition sign-off (3 jobs) and top route stage (12
threads), and for its last minutes clean run 6's top floorplan. The rule
tests took 598 s there and the function checks 938 and 978 s. The link
tests took 104 s, and the top's mutants and control mutants read 100%.

At 34d3a16 (the tree stage's hold margin, the slew step's repeaters and the
records of clean run 5) the command passed in 683 s on a fresh clone with an
empty HOME, at nice 5 beside one top route stage of 12 threads (11 passed;
the top's function checks set the time, 639 s).

At 3bc5c6c (the top route stage's hold repair on SPEF read back) the
command passed in 1,442 s on a fresh clone with an empty HOME (11 passed).
It was pinned to 4 of the 15 cores (`taskset -c 11-14`) at nice 19, beside
clean run 7's partition build at 8 threads and two scratch OpenROAD runs.
That is over the 20-minute aim. With 4 cores it does not measure the aim,
and no unpinned run was made at this commit.
