Release run 2
=============

Release run 1 (runs/brc_release_1.rst) gave the top no routed database, so
release 1.0 is made from the best routed databases, those of clean run 1
(runs/brc_clean_run_1.rst): brc_way_eco_3 and brc_top_route_4. Branch
`release-1.0` starts at the head of that run's branch `run1` (7c49d97, which
is 1e287c1 with the eco fixes 5db9035 and 305c0a0 and the flat timing fixes)
and adds only files that no flow stage reads:

- the bench's collision cases and case C6 (from 32b9d12 and c72bef6),
- the hand-off's rule counters and `make trunk-segments` (from 7af1593 and
  0582262),
- the interface note's ageing statements (from 55c6d21),
- signoff/pending with the clock trunk row alone, and runs/signoff.csv with
  the figures that brc_way_signoff_6 and brc_top_signoff_5 recorded.

Its head, b9ce6d7, is tagged `v1.0`. We ran `make signoff` there (06:00 UTC)
on the build folder of clean run 1, at the pinned thread counts. Every stage
was kept by its stamps except the partition's eco stage, whose inputs had
changed by 305c0a0 (the eco setup step now leaves hold buffers alone) after
it had been run at 5db9035. It ran again in 326 s with the same 37 swaps, and
its database is byte for byte the one that brc_way_signoff_6 hashed (sha256
b614f889 of 6_final.odb), so the views and every top stage were kept too.
This run is therefore a sign-off of clean run 1's databases from the release
commit, and not a build from an empty folder.

Sign-off
--------

Both levels give SIGNOFF PASS, the top for the first time::

  SIGNOFF PASS brc_way: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS brc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partition took 1,434 s at 3 jobs beside nothing else, the top 2,108 s at
11 jobs, of which DRC 2,100 s. The figures equal those of brc_way_signoff_6
and brc_top_signoff_5 on the same databases, except those of the bench, which
gained the collision cases.

===============================  ==================  ==================
figure                           brc_way_signoff_9   brc_top_signoff_8
===============================  ==================  ==================
setup func / shift, SS           +11.3 / +3,220 ps   +15.4 / +4,131 ps
setup func / shift, FF           +187.4 / +3,538 ps  +226.7 / +4,457 ps
hold func / shift, SS            +30.7 / +30.7 ps    +28.1 / +28.1 ps
hold func / shift, FF            +9.9 / +9.9 ps      +5.0 / +5.0 ps
TNS, setup and hold              0                   0
port-register skew, SS           41.1 ps             22.5 ps (47.6)
register skew, SS                59.5 ps             219.2 ps
insertion delay, SS (mean)       302.1 ps            686.7 ps
clock slew, TT                   40.7 ps             55.3 ps (60)
IR drop VDD / VSS                0.45 / 0.50%        1.30 / 1.32%
power, TT                        42.2 mW             359.7 mW
DRC, LVS, routing, antenna       pass                pass
router violations                0                   0
cells                            26,655              45,016
utilisation                      56.1%               71.0%
mutants, control mutants         29/30, 19/20        30/30, 20/20
coverage lines / branches        100 / 92.3%         99.1 / 96.9%
bench time                       43.9 s              38.8 s
===============================  ==================  ==================

Two notes of the runs stand as written. The partition's equivalence check
rests on 20,000 random cycles for 87 of its 9,992 compare points (SRAM
address inputs), so it is not a full proof there. Sign-off lists the top's two
func false paths into scan data (constraints/brc_top.func.sdc, scan data pins
and partition scan inputs) as needing the project's own proof. Their written
reasons cite the equivalence check with scan_en at 0, and the shift SDC times
those paths.

Project checks
--------------

`make signoff` ended with "10 passed, 2 failed: way_rules top_rules".

==========================  ===================================================
check                       result
==========================  ===================================================
rule counts, partition      clock trunk 421 (44 pin links, 354 pin access jogs,
                            23 runs), padding 0, M7 reserve 0: fails
rule counts, top            clock trunk 1,366 (89, 1,178 and 99), padding 0,
                            M7 reserve 0 on 2,813 reserved tracks: fails
scan shift, partition       8 chains, 3,029 stages, every timing window held
scan shift, top             9 chains, 30,979 stages, 4,381 shift cycles, every
                            timing window held
four-state run              pass, 1,834 cycles, no unknown control output
targets, partition          SLVT 0.44%, utilisation 56.1% (limit 58%)
targets, top                SLVT 0.48%, IR-drop sum VDD 1.75%, VSS 1.82%
                            (limit 3%)
flat timing                 pass: setup +11.3 ps at SS, hold +3.1 ps at FF in
                            func and shift; across the boundary setup +71.1 ps
                            at SS and hold +3.1 ps at FF; port budgets counted
                            from the sign-off reference (421.4 ps at FF)
==========================  ===================================================

The segment kinds come from `make trunk-segments` on the same reports. The
first lines of each level's rule report, as the hand-off carries it
(build/brc_way/handoff/rules/violations.txt and the same for brc_top)::

  brc_way: clock_trunk_layers sram_clknet_pairs wire on M4 at (86.001 122.496 86.040 122.520)
  brc_way: clock_trunk_layers sram_clknet_pairs wire on M3 at (86.004 122.256 86.022 122.517)
  brc_way: clock_trunk_layers u_state.g_group\[17\].group_clk wire on M2 at (56.667 20.160 57.474 20.178)
  brc_top: clock_trunk_layers u_merge/g_collect\[4\].collect_clk wire on M2 at (273.171 135.180 273.978 135.198)
  brc_top: clock_trunk_layers clknet_0_u_merge\/g_collect\[4\].collect_clk wire on M4 at (276.624 133.728 277.005 133.752)
  brc_top: clock_trunk_layers clknet_0_u_merge\/g_collect\[4\].collect_clk wire on M5 at (276.624 133.700 276.648 133.752)

The partition's third line is the link of the first record on the rule: an
ICG output joined to a BUFx8 input one row below by a 0.8 um M2 wire.

What failed or went unchecked
-----------------------------

- The clock trunk layer rule at both levels, the one target that keeps the
  design from being signed off. Its attempts and limits are in the README's
  open items.
- The run is a sign-off of databases that clean run 1 built, not a build from
  an empty folder at the release commit. A build from an empty folder at
  b9ce6d7 would have to repeat clean run 1's stages exactly, which the stamps
  imply but this run did not show.
- `signoff run --release` was not run.
