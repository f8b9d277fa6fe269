Clock trunk layer rule, run 4: the flow routes the trunks itself
===============================================================

Runs 1 to 3 showed that the detailed router joins a trunk pin to its net with
M2 to M4 jogs that no setting of the router prevents, even with every other
signal net removed (384 segments). Run 4 takes that job from the router. The
route stage now builds each trunk from straight via stacks at its pins and an
M5 and M6 route between the stack tops, and gives the result to the detailed
router as fixed wiring (a66e4d9, with fixes in 293618e, 25f87a2 and 49e8d34). The steps are described
in the specification's manufacturability rules. a66e4d9 also put the steps in
the top's route stage. The trial below showed that the top's trunks cannot be
routed that way yet, so the top's route stage is back as it was, and the
pieces that the top needs stay in the trunk script for the next attempt.

Partition, trial 2
------------------

Trial 2 ran the route, final, eco and views stages of the partition in a
scratch clone whose build folder was a copy of clean run 2's. The synthesis,
floorplan, placement and clock-tree stages were kept, since their inputs are
unchanged since 67bb8db. The route stage ran at 8 threads.

The stage's own lines::

  [INFO FLW-0926] clock_stack_room: 51 tree cells moved clear of the straps, 0 left
  [INFO FLW-0947] global route: func setup at slow wns 18.1 tns 0.0 ps, hold wns at fast 13.4, at slow 33.7 ps
  clock_trunks: 447 clock nets, 136 trunks on M5-M6
  clock_trunks: 552 pin stacks, 0 pins without a stack
  clock_trunks: trunks routed alone in 190 s
  clock_trunks: 136 trunk nets written as fixed wiring to .../5_1_grt.odb, 4552 wires marked for the global route
  [INFO FLW-0928] clock_trunk_guides: 136 trunks kept, 4552 trunk wires taken out as obstructions

The trunks alone were routed with 0 router violations in four passes (99,
12, 11 and 0). The detailed route of the whole partition then went from
8,079 violations after its first pass to 0 after its seventh (952, 578, 17,
7, 7, 0), in 2,243 s against 1,442 s in clean run 2.

``make rules-count`` on the eco variant's final database::

  clock_trunk_layers 0
  cell_padding 0
  m7_track_reserve 0

=======================================  ================  ================
figure                                   clean run 2       trial 2
=======================================  ================  ================
clock trunk segments (rule count)        421               0
detailed route violations at the end     0                 0
detailed route time, 8 threads           1,442 s           2,243 s
func setup at SS before the ECO          -20.5 ps, 14      -15.5 ps, 2 ends
func setup at SS after the ECO           +11.3 ps          +10.0 ps
func hold at FF after the ECO            +9.9 ps           +8.4 ps
=======================================  ================  ================

The first trial 2 route stage ordered every wire of the block after the
detailed route. Its sign-off run found 4 wire ends missing from the GDS and
about 9,000 minimum-area and corner-spacing markers on signal nets, because
ordering merges the router's own wires into paths with mixed end extensions
and drops their patches. The ordering now holds every other wire aside
(293618e), and the stage was run again from the detailed route on the same
global route database. The detailed route gave the same database (its
digest 64a94b6b both times), and the ECO the same figures.

Sign-off of that run (``signoff run signoff/brc_way.toml``) passed every
group but one: DRC, LVS, timing, IR drop, power, the bench, mutants and
coverage all pass, with setup +10.0 ps and hold +10.1 ps. Routing failed
on 4 corner-spacing markers, all on trunk nets::

  FAIL  routing      5 of 7 items passed
        fail rules/Corner_Spacing/M5: 1 ... clknet_0_c6_mask_clk at 147.972 34.572 um
        fail rules/Corner_Spacing/M6: 3 ... clknet_2_3_0_c4_key_clk at 82.020 60.400 um,
             clknet_3_1__leaf_c5_data_clk at 61.716 41.264 um, ... at 61.716 41.328 um
  SIGNOFF FAIL brc_way (not signed off)

The M5 marker lies between the landings of two stacks of one net, 24 nm
apart in x and 12 nm in y, since stacks of one net were not kept apart.
25f87a2 keeps them apart. The three M6 markers are 2 nm corner gaps between
trunk wires on neighbouring tracks. The trunk script had written the trunk
route's patches as wrong-way wires, which the detailed router reads back
narrower than the patch, so they are written as rectangles now (49e8d34).
That this was the cause is not shown yet; trial 3 below checks it.

Partition, trial 3
------------------

Trial 3 ran the partition's route stage again at 49e8d34 in the same clone,
from the same clock-tree database::

  clock_trunks: 552 pin stacks, 0 pins without a stack
  clock_trunks: trunks routed alone in 143 s
  clock_trunks: 136 trunk nets written as fixed wiring to .../5_1_grt.odb, 4523 wires marked for the global route

The trunks alone were routed with 0 violations. The detailed route went
from 8,004 violations to 0 in seven passes (901, 536, 9, 2, 2, 0) in
1,743 s. Before the ECO func setup at SS was -11.9 ps on 2 endpoints, and
after it +11.6 ps, with hold at FF +10.5 ps in the flow's report.
``make rules-count`` on the final database gives 0, 0 and 0, the scan shift
passes every chain (8 chains, 3,029 stages) and ``make check-targets-way``
passes.

Sign-off failed again on routing alone, now with 6 markers, all on trunk
nets::

  FAIL  routing      5 of 7 items passed
        fail rules/Corner_Spacing/M6: 3 ... clknet_2_3_0_c4_key_clk at 82.020 60.400 um,
             clknet_3_1__leaf_c5_data_clk at 61.716 41.264 um, ... at 61.716 41.328 um
        fail rules/Lef58EolKeepOut/M4: 3 ... clknet_3_1__leaf_c5_data_clk at 66.620 41.088 um,
             ... at 66.620 41.100 um, ... at 66.620 41.112 um

The M5 marker between two landings of one net is gone. The three M6
markers are at exactly the places of trial 2, so the patches were not their
cause. They lie in the trunk route itself, which the router reported clean
when it routed the trunks alone; why sign-off's check, which reads the
wires back from DEF, sees a 2 nm corner gap there was not found. The M4
markers are new: one stack's M4 step ends beside another stack of the same
net, and the planner keeps 0.040 um on M4 where the kit's end-of-line
keep-out extends 0.048 um. Both stand in signoff/pending with these figures,
and with those rows the routing group of trial 3's database reads open
(``signoff run --only routing``), so its full sign-off would be SIGNOFF OPEN.
Every other group passes (28 of 29 run): DRC, LVS, timing with setup
+11.6 ps at SS and hold +10.0 ps at FF, IR drop 0.48%, register skew
58.1 ps, port-register skew 38.3 ps, clock slew 34.2 ps, the bench, gate
simulation, mutants and coverage.

=======================================  ================  ================
figure                                   clean run 2       trial 3
=======================================  ================  ================
clock trunk segments (rule count)        421               0
routing markers in sign-off              0                 6 (trunk nets)
setup at SS / hold at FF, sign-off       +11.3 / +9.9 ps   +11.6 / +10.0 ps
register skew / port-register skew, SS   59.5 / 41.1 ps    58.1 / 38.3 ps
IR drop, VDD                             0.45%             0.48%
wire length                              210,844 um        209,735 um
=======================================  ================  ================

Top, trial on clean run 2's database
------------------------------------

The top's steps were tried on a copy of clean run 2's top global route
database, outside the flow: the legalisation hook and a global route, then
the trunk step. The top's trunks land on M6, and one M7 track in four is
reserved, so each landing there runs along M6 to a free M7 track. Port
stacks are planned first and kept 0.15 um from the die edge.

::

  [INFO FLW-0926] clock_stack_room: 250 tree cells moved clear of the straps, 0 left
  clock_trunks: 1145 clock nets, 323 trunks on M6-M7
  clock_trunks: 1497 pin stacks, 0 pins without a stack

The trunks alone were then routed on M6 and M7 in 995 s at 6 threads. The
router's violations fell from 382 after the first pass to 2 and stayed
there until the pass limit of 20 (26, 12, 7, 7, 2, ... 5, 5, 2, 2), so the
step stopped with::

  clock_trunks: the trunk route alone leaves 2 violations, listed in top_scratch6.odb.drc.rpt

  violation type: Metal Spacing
    srcs: net:clock_balance_net_cts_8118720 net:clock_balance_net_cts_8018719
    bbox = (499.8870, 169.6320) - (499.8880, 169.6640) on Layer M6
  violation type: Metal Spacing
    srcs: obstruction:  net:clknet_0_u_ingress\/data_clk
    bbox = (37.6000, 197.4930) - (37.6320, 197.6750) on Layer M7

Both lie where three landings share one M6 track between two reserved M7
tracks (the landings of clock_balance_cts_7818719/Y, clock_balance_cts_8118722/A
and /Y; and of clkbuf_1_1__f_u_ingress/data_clk/A and /Y and clkload394/A),
and the router reaches one of them only past the next. A full pass count
(64) left the same 2 after 44 passes, when it was stopped. Keeping
0.1 um between landings left 23 pins without a stack, and 0.05 um left 2
(the clk port and one balance buffer). 0.05 um between landings of
different nets only, with six M6 tracks to choose from instead of four, left
the same 2 pins. That buffer (clock_balance_cts_6418705) sits among five
balance buffers whose stacks take every track near it. None of these went
into the flow, and the top cannot pass the route stage this way yet. The
next steps are to spread such clusters of tree cells in the legalisation
hook, and to re-plan the stacks that the router's report names and route
the trunks again.

What was learned on the way
---------------------------

- Holding a net's wires as fixed needs its first path written as fixed.
  Ordering the wires writes them as routed, and ordered fixed wires with
  zero-length records broke the detailed router's connectivity check
  (DRT-0206). The trunks therefore go in unordered and are ordered after the
  detailed route.
- Tree cells under a strap leave a pin no free track within the rule's
  0.192 um. The legaliser could push a tree cell that was clear under a strap
  again, so all tree cells are held during the legalisation.
- The global route with the trunk wires as obstructions shows almost no
  change in the layers' resources (M5 414,318 against 414,317 without, M6
  353,388 against 353,390), so its obstructions are mostly not seen by the
  global router. The step is kept, since trial 2's detailed route ran after
  it, but it is not shown to help.

Not checked
-----------

- The stack shapes were checked by the detailed router and by sign-off's DRC,
  not by a separate check of the project's.
- The top was not built with the new route stage. Its partition views change
  with the partition (the abstract's obstruction now ends at 127.667 um
  instead of 127.994 um), so the top's next build starts from synthesis.
