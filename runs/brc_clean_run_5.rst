Clean run 5 (main at 952 ps)
============================

`make signoff` on a fresh clone of main at 10a6b41, with build/ linked to an
empty folder, at the pinned thread counts (partition 8, top 12), at main's
default period of 952 ps. It carries main's RTL of a768fd0: the way merge's
cycle 8 select (4885671) and the link resolver's two mends. It started at
11:32 UTC. A first start at a768fd0 (11:20 UTC) stopped after 708 s in the
partition's global route stage, and 10a6b41 mends the step that stopped it
(below). The partition was built and signed off. The top was stopped at
15:36 UTC in its route stage's hold repair, which would have outlasted the
session, so clean run 5 signs off the partition only.

The partition
-------------

::

  PASS way_build (4457 s)
  PASS way_signoff (1745 s)
  PASS way_rules (6 s)
  PASS way_scan (73 s)
  PASS way_targets (1 s)
  PASS way_scan_exceptions (6 s)
  SIGNOFF PASS brc_way-952: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The partition build (brc_way_route_8, eco brc_way_eco_12) took 4,457 s,
against 2,954 s in clean run 4, because for its first 45 minutes a trial
copy of the same build ran beside it on 8 more threads. Its stage times were
synthesis 74 s, floorplan 49 s, placement 379 s, tree 141 s, route stage
3,238 s, final 182 s, eco 343 s and views 49 s.

- Placement: func setup at SS +79.6 ps with ideal clocks, so the Vt plan
  (margin 50 ps) swapped no cell. The flow SDC's line reads +35.9 ps, on
  `scan_en` into SE pins, which every mode holds at 0.
- Tree: the SRAM branch tapped delaynet_4_clk. The SRAMs were clocked 4.1 to
  12.1 ps after the registers' mean at SS and 3.5 to 11.0 ps after it at FF.
  SRAM input hold at FF was +3.2 ps before repair and +15.1 ps after it.
  Func setup at SS was +40.1 ps after repair and hold at FF +14.8 ps.
- Global routes: setup at SS +24.8 ps, hold at FF +12.7 ps. The stack room
  step moved 52 tree cells clear of the M5 straps and left none.
- Extracted, before the eco: setup +15.0 ps at SS, hold +4.3 ps at FF. The
  eco swapped 21 cells to a slower Vt in three rounds (16, 4, 1) and left
  hold at +10.1 ps with setup unchanged.

Sign-off (brc_way_signoff_21, `--record`, 3 jobs):

=================================  =================  =====================
figure                             release run 3      clean run 5
=================================  =================  =====================
setup func SS                      +10.3 ps           +15.0 ps
hold func / shift FF               +9.8 ps            +9.9 / +9.9 ps
port-register skew                 37.2 ps            17.8 ps (47.6)
register skew, SS                                     35.0 ps
clock slew, TT                     35.4 ps            34.8 ps (60)
IR drop                            0.45%              0.38% (1%)
power, TT                          42.2 mW            42.15 mW
leakage                                               0.81 mW
SLVT share                         0.36%              0.34% (89 cells)
cells, utilisation                 26,655, 56.1%      26,495, 56.1%
wire length                        209,868 um         210,868 um
DRC, LVS, routing                  pass, 0            pass, 0
mutants                            29 of 30, 19 of 20 29 of 30, 19 of 20
coverage lines / branches          100 / 92.3%        100 / 92.3%
=================================  =================  =====================

The binding path is the cycle 4 address into the SRAMs (address setup at SS
+15.0 ps), while the SRAM read keeps +352.8 ps. The SRAM clock, aimed 18 ps
late at FF, arrived 0.9 ps late to 2.8 ps early at FF and 4.2 to 7.8 ps early
at SS after routing, as routing moves it earlier than the tree's estimate.
The rule counts are 0, 0, 0; the scan shift simulation passes 8 chains of
3,029 stages, and the scan exception check passes 4 of 4.

The first start's stop
----------------------

At a768fd0 the global route stage stopped with DPL-0033: after the stack
room step, clkbuf_leaf_40_c5_data_clk stood outside every row. The step moves
a tree cell whose trunk pin lies under an M5 strap to a free place nearby,
and it accepted any place at a row origin inside the core, although rows are
cut around the SRAMs and their halos. 10a6b41 keeps the rows' extents and
takes a place only inside one of them. On that start's tree database the
stage then passed the step (52 cells moved, 0 left) with the figures above,
and clean run 5 repeated them exactly.

The top so far
--------------

Built on this run's partition views: synthesis 55 s, floorplan 183 s,
placement 500 s, tree 223 s.

- Placement: the Vt plan (margin 30 ps) swapped 26 cells to SLVT. The
  flow's placed report gives a worst setup slack of 0.00 ps at SS with ideal
  clocks and lists register paths from +298.3 ps. Which path gives the 0.00
  was not read, and the census was not run.
- Tree: the balance step put 4 buffers ahead of gates, moved 30 registers
  and fed 14 leaves anew; register arrivals at SS 619.5 to 740.2 ps. After
  repair func setup at SS read +30.2 ps and hold at FF +14.8 ps, with 4,439
  hold buffers from a repair that took 39 s.
- Global routes: the clock slew step sized 3 drivers and left 2 register
  leaves over 60 ps at SS: clknet_leaf_26_clk_regs at 63.0 ps and the
  collect[1] gate's leaf clknet_3_1__leaf_u_merge/g_collect[1].collect_clk
  (BUFx16f) at 82.9 ps. In clean run 3 a leaf left at 93.8 ps here read
  71.7 ps at TT in sign-off, so this one is expected near 63 ps, over the
  60 ps limit. 90c4020 adds repeaters in that step (clean run 6).
- Hold repair on the global routes, to 35 ps, found 5,794 endpoints. This
  version of the repair mends one endpoint an iteration with one buffer,
  and each iteration routes its nets again. It started at about 13:58 UTC,
  and when the run was stopped 98 minutes later it had placed 3,084 buffers
  and stood at +22.9 ps at FF. After the tree, with placement parasitics,
  the same repair placed 4,439 buffers in 39 s.

Hold margin after the tree
--------------------------

The route stage's hold repair is slow only because it works on global
routes. A probe script (global_route on a tree database, then
find_timing_paths at FF with the flow SDC and `scan_en` free) counted the
endpoints that the route stage's repair would face:

==============================  ===================  ===================
tree stage hold margin          15 ps (clean run 5)  35 ps (trial)
==============================  ===================  ===================
hold buffers after the tree     4,439 (39 s)         9,414 (175 s)
setup at SS after the tree      +30.2 ps             +30.2 ps
hold at FF after the tree       +14.8 ps             +34.4 ps
worst hold at FF, global routes -8.8 ps              +1.5 ps
endpoints under 0 / 10 / 20 ps  14 / 59 / 2,263      0 / 2 / 33
endpoints under 35 ps           6,247                414
==============================  ===================  ===================

The trial ran the tree stage again with the margin at 35 ps on a copy of
clean run 5's build folder (brc_top_route_16), and d9d661a made that margin
the tree stage's setting. The route stage's repair then found 388
endpoints, as the probe foretold, but it mended them far more slowly than
clean run 5's: 10 endpoints in the first 17 minutes, first on lock-up latch
inputs at the partitions' scan joins. A backtrace of the running process
showed each hold buffer's parasitics update in an incremental global route
(GlobalRouter::updateDirtyRoutes) inside FastRoute's overflow check
(getOverflow2Dmaze), so the new buffers' nets met overflow there, although
the stage's first global route had none. The margin went back to 15 ps in
the next commit, and the trial was stopped. The old note in the tree
stage's settings, that 25 ps took the repair past its buffer limit, dates
from before the hold buffers were freed for it.

So neither margin gives a top route stage that fits a session: 15 ps
leaves about 5,800 endpoints at about 40 a minute, and 35 ps leaves 388 at
under one a minute. Why the incremental routes overflow in the second case,
and whether the repair on the global routes can be batched or made on
another estimate, is open.

Clean run 6
-----------

90c4020, the slew step with repeaters, started at 13:23 UTC on a copy of
clean run 5's build folder. The partition was kept by its stage stamps,
whose inputs are identical. The top was built again from its floorplan,
since the top's stamps name the rule files by their absolute path, and its
placement and tree repeated clean run 5's exactly (+30.2 ps and +14.8 ps
after the tree). On the global routes the slew step sized 2 drivers, added
4 repeaters and left no net over. Its hold repair on the global routes
found 5,799 endpoints and had mended 1,630 (+17.7 ps at FF) when it was
stopped with clean run 5. It is not a build from an empty folder.

What was not run
----------------

No top of main was routed, so the top's sign-off, its rule counts, scan
shift, scan exceptions, flat timing and the four-state run of `make
signoff` did not run in clean run 5. The census of the partition and of the
top was not run at 952 ps.
