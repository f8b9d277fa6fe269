Clean build and sign-off, run 1
===============================

`make signoff` from a fresh clone of main, with build/ linked to an empty
folder, at the pinned thread counts (partition 8, top 12). It is the
project's first whole run of `make signoff`. It is not one clean run from an
empty folder, because it was restarted four times on flow faults that it
found, and the partition's eco and views stages were run again inside it.
Each restart and what it kept is listed below.

Attempts
--------

==========  ==========  =====================================================
start       commit      outcome
==========  ==========  =====================================================
21:32       02669c9     363271e pulled before the partition's eco stage, for
                        the eco hold step, which would have stopped on escaped
                        names; the top's tree stage then stopped in hold
                        repair with EST-0104 after the clock slew step (fixed
                        in d0739ac)
23:01       d0739ac     stopped by hand: the pull also brought new stage
                        inputs that would rebuild the partition's final and
                        eco stages (held back in bb138d8)
23:05       6ea6557     started with `--record`, without which the record
                        item holds a new run to the last recorded figures;
                        the top's global route stage stopped with EST-0104 in
                        the clock slew step on the global routes (fixed in
                        1e287c1)
23:27       1e287c1     this run; its top eco stage stopped on a hold buffer
                        that the setup repair swapped to a BUFx4 (FLW-0963,
                        fixed in 305c0a0), and the eco and views stages and the
                        sign-off were run again by hand on branch `run1`
==========  ==========  =====================================================

Stages whose inputs had not changed were kept from the attempt before: the
whole partition, and the top's synthesis, floorplan and placement.

Partition
---------

The partition's build finished in 3,727 s. Its eco step swapped 37 cells to
RVT for hold (FF hold +3.8 to +10.0 ps, setup +11.3 ps unchanged), exactly
as in the trial on brc_way_eco_2. Its sign-off, brc_way_signoff_5, failed on
routing, DRC and LVS::

  fail rules/Corner_Spacing/M3: 2333 in .../routing/violations.txt
  fail rule/V1.M2.EN.2: 13291 of 'enclosure of V1 by M2 on one side : 5nm'
  fail gds/wires: 6 wires, vias or pins of the database are missing from the GDS

The eco hold step had written its own session's database, in which
extraction had rewritten the encoding of every wire (a net that the router
left with 119 wire entries had 21). Commit c644afb makes the swaps on a fresh
copy of the routed database. The run's checkout was moved to branch `run1`
(1e287c1 with that commit, 5db9035), and the partition's eco and views stages
ran again at 4 threads, with the same 37 swaps and figures, before the top's
final stage merged the partition's GDS. The partition was then signed off
again alone as brc_way_signoff_6.

Top
---

The top's stages after placement ran at 12 threads: the tree stage added 6
clock repeaters and sized 5 drivers (no net over 75 ps at SS after it), hold
repair on the global routes ended with setup at -9.3 ps and hold at +12.0 ps
on the estimate, and the detailed router finished with 0 violations and 0
antenna violations. Routed, setup read +9.4 ps at SS and hold -7.8 ps at FF
(8 endpoints). The eco stage swapped one cell for setup (+15.7 ps) and 86
cells to RVT for hold (+5.0 ps at FF)::

  [INFO FLW-0970] extracted: hold at fast wns -7.8 ps, at slow 13.6 ps (scan_en free), func setup at slow wns 15.7 ps
  [INFO FLW-0972] hold round 1: 67 paths under 8 ps, 67 cells swapped to a slower Vt
  [INFO FLW-0970] after Vt swaps: hold at fast wns 5.0 ps, at slow 28.1 ps (scan_en free), func setup at slow wns 15.7 ps

``signoff run signoff/brc_top.toml --record -j 11`` on that database
(brc_top_signoff_5) took 2,503 s, most of it DRC::

  SIGNOFF FAIL brc_top (not signed off): 26 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record
          fail pending/*: nothing fails under the pending row brc_top:slack: remove the row

The slack, clocks and electrical items fail only on the pending rows that
brc_top_signoff_4's misses had opened. Those rows are removed. The run was
not repeated without them.

=========================  ==================  ==================
figure                     brc_top_signoff_4   brc_top_signoff_5
=========================  ==================  ==================
setup func, SS             +27.6 ps            +15.4 ps
hold func, FF              -0.8 ps             +5.0 ps
hold shift, FF             -11.5 ps            +5.0 ps
port-register skew         48.3 ps             22.5 ps
clock slew, TT             74.8 ps             55.3 ps
data slew                  393 ps on 2 pins    pass
register skew, SS          231.7 ps            219.2 ps
IR drop VDD / VSS          1.30 / 1.28%        1.30 / 1.32%
power, TT                  359.2 mW            359.7 mW
cells (report)             43,524              45,016
DRC, LVS, routing          pass                pass
mutants, coverage          30/30, 20/20,       30/30, 20/20,
                           98.4 / 95.9%        98.4 / 95.9%
=========================  ==================  ==================

The partition's sign-off alone, brc_way_signoff_6 on 5db9035, gives
SIGNOFF PASS (hold +9.9 ps at FF, port skew 41.1 ps, IR 0.50%).

Register skew at the top
------------------------

The top's own registers arrive between 600.7 and 819.9 ps at SS (mean
686.7 ps, 219.2 ps of skew). The skew is not a target of its own. The port
registers sit within the port-register limit of the mean, and the late end
is the collect registers behind their eight gates, which the balance step
leaves between 6 and 77 ps after the mean because it only delays early gates.
A late collect register helps the ways' response paths into it (setup across
the boundary +71.1 ps at SS in flat timing) and costs hold on them (+3.1 ps at
FF, the worst hold of the flat run). At the top, the hold buffers number
7,390 (HB1xp67 to HB4xp67). In brc_top_signoff_4, which had the same tree
structure, the clock tree and its gates took 9.7 mW and the hold buffers
0.7 mW of the top's own 21.8 mW at TT (the instance power listing of that
run). Pulling the collect gates earlier would shorten the spread and the
hold buffers, and is not done.

Project checks
--------------

==========================  ===================================================
check                       result
==========================  ===================================================
rule counts, partition      clock trunk 421, padding 0, M7 reserve 0 (trunk
                            fails)
rule counts, top            clock trunk 1,366, padding 0, M7 reserve 0 (trunk
                            fails)
scan shift, partition       8 chains, 3,029 stages, every timing window held
scan shift, top             9 chains, 30,979 stages, every timing window held
four-state run              pass, 1,834 cycles
targets, partition          SLVT 0.44%, utilisation, floorplan: pass
flat timing                 pass: setup +11.3 ps at SS, hold +3.1 ps at FF
                            (func and shift), boundary setup +71.1 ps
==========================  ===================================================

The first flat timing run passed with the RVT cells of the eco swaps linked
as black boxes (86 at the top, 37 in each partition), which the script did
not see. It now reads the RVT views and fails on any cell without one; with
the old library list it fails on 382 cells. The figures above are from the
corrected run, and equal those of the first.

What was not run
----------------

- The handoff read-back (`make handoff`) on this run's databases.
- A whole CI run on a clean clone.
- The partition's trunk-route change of runs/brc_way_clock_rule_2.rst, and the
  flow's clock gate Liberty for its own shift report, both committed after
  the run's commit.
