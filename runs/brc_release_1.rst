Release run 1
=============

`make signoff` on a fresh clone of main, with build/ linked to an empty
folder, at the pinned thread counts (partition 8, top 12). It was meant to
give the figures of release 1.0. The partition signed off, and the top
stopped twice before it had a routed database, so release 1.0 was made from
the clean run 1 databases instead (runs/brc_release_2.rst).

Attempts
--------

==========  ==========  =====================================================
start       commit      outcome
==========  ==========  =====================================================
03:20       26e6510     the partition built to its views in 2,574 s
                        (brc_way_eco_4) and signed off (brc_way_signoff_7,
                        SIGNOFF PASS, 1,732 s). The top's tree stage stopped
                        after 2.6 minutes with EST-0104 in the clock slew
                        step, and every later top step, brc_top_signoff_6
                        included, failed on the missing database
05:07       c72bef6     the fix of the clock slew step and bench case C6
                        came in; the partition's stages and the top's
                        synthesis, floorplan and placement were kept, since
                        their inputs were unchanged. The partition signed off
                        again (brc_way_signoff_8, SIGNOFF PASS, 1,862 s). The
                        top's tree stage passed, and its global route stage
                        (brc_top_route_5) stopped after 13 minutes with 35
                        overflowing edges (GRT-0116); brc_top_signoff_7
                        failed on the missing database
==========  ==========  =====================================================

The stage stamps compare the content of each stage's inputs, so the kept
stages are those that the second commit would have built. The partition's
sign-off and checks ran again in the second attempt, on the kept database.

Cause of the stop
-----------------

The stack trace of a rerun of the tree stage with the step wrapped in a catch::

  [ERROR EST-0104] inconsistent parasitics state
      while executing
  "rsz::insert_buffer_before_load_cmd $pin $buffer_cell $x $y $has_loc ..."
      (procedure "insert_buffer" line 56)
      invoked from within
  "add_repeaters $net $limit_ps $stage"

The clock slew step first sizes a wire-bound net's driver up with
replace_cell and then, if the net is still over the limit, adds repeaters with
insert_buffer. The resizer refuses insert_buffer on a parasitic estimate that
predates a replace_cell. In clean run 1 the same step sized 5 drivers and
added 6 repeaters without this stop. That run's partition views came from
before the trunk routing change, so its tree differed, and we did not find
which net made the difference. The step now estimates the parasitics again
before it adds repeaters (c72bef6). The stage then passed::

  [INFO FLW-0987] after the tree: 3 clock drivers sized up and 1 repeaters added for 75 ps of slew at SS, 0 nets left over

Partition
---------

Both attempts signed off the same partition database (brc_way_eco_4, sha256
7181fcab of its 6_final.odb), which has the trunk routing of
runs/brc_way_clock_rule_2.rst. Its eco step swapped 37 cells to RVT::

  [INFO FLW-0970] after Vt swaps: hold at fast wns 10.2 ps, at slow 31.1 ps (scan_en free), func setup at slow wns 10.2 ps
  SIGNOFF PASS brc_way: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==============================  ==================  ==================
figure                          brc_way_signoff_6   brc_way_signoff_8
==============================  ==================  ==================
commit                          5db9035             c72bef6
setup func / shift, SS          +11.3 / +3,220 ps   +10.2 / +3,224 ps
hold func / shift, FF           +9.9 / +9.9 ps      +10.5 / +10.5 ps
port-register skew, SS          41.1 ps             40.9 ps
clock slew, TT                  40.7 ps             40.5 ps
register skew, SS               59.5 ps             57.8 ps
IR drop VDD / VSS               0.45 / 0.50%        0.45 / 0.49%
power                           42.2 mW             42.2 mW
mutants, control mutants        29/30, 19/20        29/30, 19/20
coverage lines / branches       100 / 92.3%         100 / 92.3%
clock trunk rule                421                 382
==============================  ==================  ==================

Scan shift passed all 8 chains (3,029 stages), and SLVT share (0.41%) and
utilisation (56.1%) passed. The trunk rule count failed at 382 (43 pin links,
330 pin access jogs, 9 runs, from `make trunk-segments`).

Top global route
----------------

The stage's first global route ended with overflow after its 30 extra
iterations::

  M4             2294655        496101           21.62%             1 /  0 /  1
  M6             1436588        164446           11.45%             2 /  0 / 27
  M7             1180368          8492            0.72%             0 /  2 /  7
  Total         12504869       1728381           13.82%             3 /  2 / 35
  [ERROR GRT-0116] Global routing finished with congestion.

From iteration 20 on, the congestion report names one routing cell, with no
capacity and a usage of 1. It alternates between the cell at x 172.71 um of
`rsp_mask[255]` and the cell at x 365.94 um of `net12992`, which joins
`u_way6/req_key[1]` (x 366.77 um) to a buffer west of that partition. Both
cells lie in the row y 129.96 to 130.53 um, inside the south partitions,
whose obstruction reaches their pin edge at y 130.536 um. The pins nearest
a partition's corners are then reached from inside the obstruction. In
clean run 1, on the same floorplan and abstract, the global route had no
overflow. Its tree had 1,140 clock nets, against 1,172 here. The partition's views had
changed, and the balance step moved 30 registers and put 2 buffers ahead of
gates, against 26 and 4 in clean run 1. We did
not find why the router took those cells in this run only. We ran the stage's first global route once more on a copy of the tree
database with the routing grid's origin moved to y = 0.462 um
(`-grid_origin {0 462}`), which would have put the pins' routing cells
mostly outside both rows of partitions. The router reported the new origin
(GRT-0023), and its cells, overflow and report were exactly those of the run,
so the option did not move the cells. A fix would move the partitions'
outermost pins away from their corners, or the south row by a few nanometres
so that its pin edge falls on a routing cell boundary. Either needs a new
floorplan run of both levels. The partition's trunk routing, the one change
of the partition's views, was withdrawn from the flow instead (8670079).

What was not run
----------------

- The top's detailed routing, eco, views and sign-off, and with them the
  top's rule counts, scan shift, targets and flat timing, which failed for
  want of a database.
- `make handoff` on this run.

Main after the withdrawal
-------------------------

To see whether main's flow, with the trunk routing withdrawn, builds release
1.0 again, we ran it at ec6e5f9 on a copy of the partition's synthesis to
route stages from clean run 1, with the top's folder rebuilt from synthesis
(`make way-views NUM_CORES=8`, then `make top-route NUM_CORES=12`). It was
stopped after the top's first global route, because the session's time was
short.

==============================  =========================================
result                          against clean run 1
==============================  =========================================
partition final, eco, views     ran again (152, 264, 45 s); eco database
                                identical (sha256 b614f889)
top synthesis netlist           identical (1_2_yosys.v)
top floorplan, placement        identical (2_floorplan.odb, 3_place.odb)
top tree stage                  identical database (4_cts.odb), with 5
                                drivers sized and 6 repeaters added
top first global route          no overflow, 1,053,759 um, as in clean run 1
==============================  =========================================

The clock slew fix of c72bef6 changed nothing on this tree. The partition's
stages from synthesis to route were not rebuilt, and the top was not routed
in detail or signed off.
