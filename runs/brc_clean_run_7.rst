Clean run 7 (main at 952 ps, both levels)
==========================================

`make signoff` of main at the pinned thread counts (partition 8, top 12)
and main's default period of 952 ps, on a fresh clone with build/ linked to
an empty folder. The RTL is that of a768fd0, which is main's RTL: the way
merge's cycle 8 select (4885671) and the link resolver's two mends.

The run had three invocations in the same folder:

1. At 3bc5c6c, from the empty folder, started at 16:59 UTC. It built and
   signed off the partition and built the top through its tree. The top's
   route stage then stopped with DPL-0033 (below).
2. At 8face6c, started at 18:39 UTC. The route stage passed its global
   route part. The detailed route then stopped with DRT-1231 (below).
3. At b67fd04, started at 19:40 UTC.

8face6c and b67fd04 change only flow/brc_top/route_post.tcl and a comment
in flow/brc_top/grt_hold.tcl, which are inputs of the top's route stage
alone. The stages whose inputs had not changed were kept by their content
stamps: the whole partition and the top's synthesis, floorplan, placement
and tree. The top was built again from its route stage on.

So the result is that of `make signoff` at b67fd04. Its kept stages were
built by the same command at 3bc5c6c, with inputs byte for byte the same,
and not a second time from an empty folder.

The hold repair on the global routes
------------------------------------

Clean run 5's top stopped in its route stage's hold repair. With the
estimate from the global routes, OpenROAD's repair routes the changed nets
again after every buffer, and mended about 40 endpoints a minute.

3bc5c6c adds flow/brc_top/grt_hold.tcl. It writes the global routes'
parasitics to SPEF, one file a corner, reads them back over the estimate
from placement, and repairs hold there. The nets that the repair changes
are timed on the placement estimate until they are routed in one pass
afterwards. Both hold rounds of the route stage use it.

Trial brc_top_route_17 (scratch script on clean run 6's tree database, 6
threads) ran the global route, the balance and slew steps and then this
repair, without the stage's repair_design. Figures at FF:

========================================  ==============  ===================
figure                                    global routes   read back from SPEF
========================================  ==============  ===================
worst hold before repair                  -9.7 ps         -10.2 ps
endpoints under 0 / 10 / 20 / 35 ps       50 / 555 /      50 / 573 /
                                          2,464 / 5,897   2,533 / 6,004
unannotated drivers                       681             681 (the same)
========================================  ==============  ===================

- The 681 drivers without parasitics are the same list in both: 660
  `clkload` cells (the tree's dummy loads, whose outputs are open) and 21
  `apb_pwdata` inputs that drive nothing.
- On the placement estimate alone, 176 endpoints read under 0 ps, so the
  read-back is much nearer the global routes than placement is.
- The repair placed 5,679 hold buffers in 147 s.
- After `detailed_placement` and one incremental global route of the
  changed nets, hold at FF read +33.7 ps on the global routes. 6 endpoints
  stayed under 35 ps, and none under 20 ps.
- A second scratch run of the proc itself, after a legalisation and a
  fresh global route of the same database, ended at +26.0 ps. It placed
  5,693 buffers and left no SPEF file behind.

The first invocation's route stage
----------------------------------

At 3bc5c6c the stage's first hold repair found 5,892 endpoints under 35 ps
and placed 5,562 buffers in 108 s. The stack-room legalisation then
stopped the stage with DPL-0033. A buffer that the balance step adds on
the global routes (`u_delay/g_stage[4].u_icg/clock_balance_grt_222858`)
overlapped a leaf buffer.

That legalisation holds every tree cell where it stands, so an overlap
between two tree cells stays. Before, the repair's own incremental global
routes had legalised the design before that step. 8face6c legalises all
cells after the repair, before the stack-room step. The rest of the
invocation ran on: the partition's checks passed, and the top's checks
failed for want of a database.

The partition
-------------

From the first invocation::

  PASS way_build (2843 s)
  PASS way_signoff (1321 s)
  PASS way_rules (6 s)
  PASS way_scan (66 s)
  PASS way_targets (1 s)
  PASS way_scan_exceptions (5 s)
  SIGNOFF PASS brc_way-952: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Stage times: synthesis 55 s, floorplan 44 s, placement 212 s, tree 103 s,
route stage 2,031 s, final 126 s, eco 230 s and views 42 s.

Every figure repeats clean run 5's exactly:
- placed +79.6 ps, with no Vt swap;
- +24.8 ps setup and +12.7 ps hold on the global routes;
- +15.0 ps and +4.3 ps extracted, and +10.1 ps hold after 21 eco swaps;
- sign-off setup +15.0 ps, hold +9.9 ps, 42.15 mW.

The partition's sign-off ran again beside the top's build in the second
and third invocations, with the same verdict and figures (1,323 s and
1,293 s). Its rule counts, scan shift and scan exception check passed each
time.

The top
-------

Stage times, first invocation: synthesis 36 s, floorplan 115 s, placement
357 s and tree 184 s.

The tree: 11 clock drivers sized up and 9 repeaters added for slew. The
hold repair placed 4,446 buffers in 32 s, for 4,460 endpoints under
15 ps. After repair, func setup at SS read +30.2 ps and hold at FF
+14.8 ps, as in clean run 5.

The route stage's global route part, second invocation:

- Global route: 160 s, no overflow.
- Clock slew step: 2 drivers sized up and 4 repeaters added, 0 nets left
  over.
- repair_design: 2,394 buffers in 1,723 nets, 411 cells resized.
- Setup repair: one endpoint, +24.2 ps.
- First hold round: 5,892 endpoints under 35 ps, 5,562 buffers, 104 s.
- Stack-room step: 286 tree cells moved clear of the straps. 2 were left
  without a clear place (`clock_balance_cts_6118359` and
  `clock_balance_cts_7118369`).
- Second hold round: 105 endpoints, 105 buffers, 7 s.
- End of the global route part: func setup at SS +23.3 ps, hold at FF
  +33.8 ps (also with `scan_en` free). It took 1,846 s.

The trunk step then read::

  clock_trunks: 1162 clock nets, 332 trunks on M6-M7
  clock_trunks: 1514 pin stacks, 1 pins without a stack
  clock_trunks: no stack for clock_balance_cts_7118369/Y: [...] 'no free track above'
  clock_trunks: the trunk route alone leaves 2 violations on 3 nets, which go to the detailed router: clknet_1_0_2_clk_regs clknet_1_1_2_clk_regs u_merge/g_collect\[7\].collect_clk
  clock_trunks: 328 trunk nets written as fixed wiring [...]

The detailed route stopped after 10 min 41 s, near the end of its first
pass (6,819 violations at 90%)::

  [ERROR DRT-1231] Pin clkload617/A does not have access point

clkload617 is a dummy load of the tree (CKINVDCx10) on the trunk net
`clknet_2_1_0_u_delay/g_stage[0].data_clk`. The tree builder placed it in
the row directly above its driver `clkbuf_2_1_0_u_delay/g_stage[0].data_clk`
at the same x (425.898 um), and it had not moved since the tree. Both pins
carry trunk stacks. Why the router found no access point there was not
traced further. b67fd04 moves every dummy load on a trunk net that touches
a cell of its net from the next row, overlapping it in x, along its row
before the legalisation. On this database that is 28 loads, clkload617
among them.

The route stage, third invocation (brc_top_route_19, 4,335 s in all):

- The global route part repeated the second invocation's figures up to the
  first hold round (5,892 endpoints, 5,562 buffers, 102 s).
- The dummy-load step then moved 29 loads, clkload617 among them. The
  stack-room step moved 287 tree cells and left the same 2.
- The second hold round placed 109 buffers for 108 endpoints in 7 s.
- End of the global route part: func setup at SS +23.3 ps, hold at FF
  +33.8 ps. It took 1,808 s.
- Trunk step: the same 1 pin without a stack, and the same 3 nets to the
  detailed router, with 328 trunk nets as fixed wiring.
- Detailed route: 31 min 59 s at 12 threads, ending with 0 violations and
  0 antenna violations. Wire length is 963,758 um and there are 436,187
  vias.

The final stage took 442 s. Its sign-off timing on the extracted wires,
before the eco, read:

=========================  =================  =================
mode                       setup, SS / FF     hold, SS / FF
=========================  =================  =================
func                       +28.3 / +233.7 ps  +12.2 / +1.9 ps
shift                      +4,217.1 /         +12.2 / +1.9 ps
                           +4,515.5 ps
=========================  =================  =================

So hold at FF lost 31.9 ps from the end of the global route part
(+33.8 ps) to extraction. Release run 3 lost 33.4 ps at the same point.

The eco stage (627 s) swapped no cell for setup. On the extracted wires
it read 4 paths under its 8 ps hold margin, and swapped 4 cells to a
slower Vt in one round. That left hold at FF at +9.0 ps and setup at SS at
+28.3 ps in the flow's reading. Its report also counted 3 slew violations
before and after, which the eco does not repair. The views stage took
75 s, and the top build 5,479 s in this invocation.

Top sign-off
------------

brc_top_signoff_13 (`--record`, 11 jobs, 2,082 s)::

  SIGNOFF FAIL brc_top-952 (not signed off): 26 passed; failed: clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

================================  ============================================
figure                            brc_top_signoff_13
================================  ============================================
setup func SS                     +32.5 ps (`ft_rsp_fbm[242]` to its link
                                  register)
hold func / shift FF              +9.0 / +9.0 ps
port-register skew, clk           27.0 ps at SS, 18.6 at TT, 14.0 at FF (47.6)
clock slew, TT                    61.365 ps at
                                  `g_lockup[1].g_chain[3].u_lockup/u_cell/CLK`,
                                  1 of 6,831 pins over 60 ps: fails
data slew, SS                     3 pins over 320 ps: `wire25010/A` 503.7,
                                  `wire25012/A` 383.7,
                                  `g_lockup[6].g_chain[1].u_lockup/u_cell/Q`
                                  323.9 ps: fails (2 pins at TT and FF)
IR drop                           1.30% VDD, 1.28% VSS (2%)
power, TT                         359.5 mW, with each way at 42.15 mW
cells                             25,637 (buffers and ties aside)
wire length                       963,758 um
DRC, LVS, routing                 pass
mutants, coverage, bench,         pass
gatesim, equiv, rtl
================================  ============================================

The data slew pins:

- `wire25011` (BUFx16f at 537.7, 22.7 um, in the gap between u_way6 and
  u_way7) drives net25009 to `wire25010` (BUFx16f at 361.7, 3.0 um, at
  the south edge), about 196 um of wire.
- `wire25013` does the same to `wire25012` (net25011).
- Both pairs are long-wire buffers from the route stage's repair_design.
  The repair works at 120 um. The legalisation after the hold repair moved
  cells up to 76.2 um, and the stack-room legalisation of the first
  invocation, without it, also moved cells 76.2 um. So these buffers were
  placed where no row is, and the legaliser took them far.

The chains were traced afterwards on the final database:

- `wire25010` feeds `wire17729` and `place16552`, and so
  `output1008`, which drives the port `scan_out[7]` at (361.5, 0.0) um on
  the south edge, in the gap between u_way5 and u_way6.
- The chain starts at u_way7's `scan_out` pin on its west side (x =
  545.5 um) and runs down the gap between u_way6 and u_way7.
- `wire25012` is the same for `scan_out[6]`.

So the wire must pass u_way6 (x 365.0 to 535.5 um, from y = 2.0 um) along
the south edge. The long-wire buffers that repair_design put on that
stretch lay inside u_way6, and the legaliser moved them into the gaps.
The stretch is left with no repeater.

Trial brc_top_route_20 (scratch copy of main at bea1190 with the latch
mend of the clock slew step and a second repair_design after the
legalisation, on clean run 7's tree database, 12 threads) ran the route
stage's global route part only:

- The second repair_design found 8 slew violations and 21 long wires,
  and added 26 buffers.
- At the end of the stage, 4 new buffers (`wire30846` to `wire30849`,
  placed at x = 362.3 um in the same gap, each driven from the other gap)
  read 405 to 423 ps at SS on the global routes.
- So a second repair_design does not mend it.
- The core has no rows under the partitions: its rows start at
  y = 1.08 um and are cut around the partitions, which start at
  y = 2.0 um. So no repeater fits on that stretch.
- The pin plan puts every test pin on the south edge below the centre
  gap. By reasoning, the mend is a path through the centre channel, where
  repeaters fit, or those ports placed nearer their partitions. Neither
  was tried.
- Func setup at SS read +23.5 ps and hold at FF +34.1 ps.

The clock slew pin is the lock-up latch on `clknet_leaf_3_clk_regs`, whose BUFx12
sits about 96 um away at x = 334 um.

The project's checks in the same invocation:

::

  PASS top_build (5479 s)
  FAIL top_signoff (2082 s)
  FAIL top_rules (20 s)            clock_trunk_layers 6, cell_padding 0, m7_track_reserve 0
  PASS top_scan (385 s)            9 chains, 30,987 stages, timing held
  FAIL top_targets (3 s)           SLVT share 0.64% and IR budget pass; IR drop sum failed (below)
  PASS top_scan_exceptions (13 s)  13 passed
  PASS flat_timing (114 s)         setup +15.0 ps at SS, hold +9.0 ps at FF, func and shift
  PASS fourstate (4 s)
  11 passed, 3 failed: top_signoff top_rules top_targets

The IR drop sum failed in the project's own check. It refused the reports
because their names are those of the period variants (`brc_way-952`,
`brc_top-952`), not the plain level names. That is a fault of the check
since the variants came in. Its mend takes LEVEL-PERIOD names and requires
one period at both levels, with three new bad-input cases in
tests/targets. Run on this run's databases, the mended check read::

  PASS IR drop sum VDD: 0.38% (brc_way) + 1.30% (brc_top) = 1.68%, limit 3%
  PASS IR drop sum VSS: 0.37% (brc_way) + 1.28% (brc_top) = 1.65%, limit 3%

That was run by hand after the run, not inside `make signoff`.

The six clock-trunk rule segments:

- one M2 wire on `clock_balance_net_cts_7118367`, the net whose driver
  got no stack;
- four M3 to M5 wires on `clknet_1_0_2_clk_regs`;
- one M2 wire on `u_merge/g_collect[7].collect_clk`.

The last two are nets that the trunk route alone left in violation. Those
nets go to the detailed router with the router's own pin access.

What was not run
----------------

- No ECO for the three failures was written or run. The latch mend of
  the clock slew step (ededb3a) was tried on the global routes only
  (brc_top_route_20).
- The route stage was not run again with a mend.
- `make handoff` was not run on these databases.
- No `--release` run was made.
- The census was not run at 952 ps on these databases.
- The placed top report's 0.00 ps setup line (noted in clean run 5) was
  not read.
- Clean run 7 is not a build of b67fd04 from an empty folder (above).
