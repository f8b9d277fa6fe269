Clean run 3
===========

`make signoff` on a fresh clone of main at 211c9cd, with build/ linked to an
empty folder, at the pinned thread counts (partition 8, top 12). It started
at 20:18 UTC and ended at 23:00 UTC. The partition was built from RTL to
GDS with the new route stage (runs/brc_way_clock_rule_5.rst) and gives
SIGNOFF PASS with all three rule counts at 0. The top's build stopped in its
route stage, in the trunk ordering step, so the top has no result from this
run, and every top check failed for want of its database. The design is
therefore not signed off.

The run's last line::

  7 passed, 7 failed: top_build top_signoff top_rules top_scan top_targets top_scan_exceptions flat_timing

==============================  ==========  ==========================================
step                            time        result
==============================  ==========  ==========================================
partition build (way_build)     2,716 s     views written
partition sign-off              1,425 s     SIGNOFF PASS
rule counts, partition          6 s         clock trunk 0, padding 0, M7 0: pass
scan shift, partition           69 s        8 of 8 chains: pass
targets, partition              1 s         pass
scan exceptions, partition      6 s         pass
top build (top_build)           6,695 s     stopped in the trunk ordering step
top sign-off                    352 s       SIGNOFF FAIL: size, design, bench, coverage
                                            and mutants pass, the rest has no database
top rules, scan, targets,       0 to 1 s    fail: no top database
scan exceptions, flat timing
four-state run                  4 s         pass
==============================  ==========  ==========================================

Partition
---------

::

  SIGNOFF PASS brc_way: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its route stage, as in trial 4: 552 stacks, 0 pins without a stack, 94
router patches written and kept through ordering, and a detailed route from
8,067 violations to 0. Sign-off's routing group finds 0 violations, 0
shorts and 0 opens on 27,602 signal nets.

==================================  ==================  ==================
figure                              clean run 2         clean run 3
==================================  ==================  ==================
setup func / shift, SS              +11.3 / +3,220 ps   +10.3 / +3,231.6 ps
setup func / shift, FF              +187.4 / +3,538 ps  +190.3 / +3,549.1 ps
hold func / shift, SS               +30.7 / +30.7 ps    +29.3 / +29.3 ps
hold func / shift, FF               +9.9 / +9.9 ps      +9.8 / +9.8 ps
port-register skew, SS              41.1 ps             37.2 ps (47.6)
register skew, SS                   59.5 ps             56.8 ps
insertion delay, SS (mean)          302.1 ps            304.4 ps
clock slew, TT                      40.7 ps             35.4 ps (60)
IR drop VDD / VSS                   0.45 / 0.50%        0.45 / 0.49%
power, TT                           42.2 mW             42.2 mW
wire length                         210,844 um          209,868 um
DRC, LVS, routing                   pass                pass
router violations                   0                   0
cells / utilisation                 26,655 / 56.1%      26,655 / 56.1%
mutants, control mutants            29/30, 19/20        29/30, 19/20
coverage lines / branches           100 / 92.3%         100 / 92.3%
clock trunk, padding, M7 counts     421, 0, 0           0, 0, 0
==================================  ==================  ==================

The partition's figures equal trial 4's (brc_way_eco_8), which ran the same
flow from clean run 2's clock-tree database.

Top: where the build stopped
----------------------------

The top was built from synthesis on the new partition views. Its first
global route had no overflow (1,054,398 um, 13.66% usage), so the risk of
design review F11 did not arise on these views. The legalisation hook moved
263 tree cells clear of the straps, and the trunk step planned every stack
and routed the trunks alone without a violation, so no net was left to the
router::

  clock_trunks: 1125 clock nets, 305 trunks on M6-M7
  clock_trunks: 1461 pin stacks, 0 pins without a stack
  clock_trunks: trunks routed alone in 461 s
  clock_trunks: 307 router patches in the trunk route
  clock_trunks: 305 trunk nets written as fixed wiring to .../5_1_grt.odb, 14940 wires marked for the global route

The detailed route went from 11,183 violations to 0 in five passes (1,023,
604, 12, 0), against clean run 2's 11,158 to 0 in seven. The ordering step
then failed::

  clock_trunk_order: 307 router patches on the trunk nets
  clock_trunk_order: pins not reached by the wire of clknet_5_21_0_clk_regs: ['clkbuf_5_21_0_clk_regs/Y']
  clock_trunk_order: pins not reached by the wire of clknet_5_22_0_clk_regs: ['clkbuf_5_22_0_clk_regs/Y']
  clock_trunk_order: pins not reached by the wire of clknet_leaf_4_clk: ['clkbuf_leaf_4_clk/Y']
  clock_trunk_order: 3 trunk nets leave pins unconnected

Cause: each of the three is a BUFx16f, which the clock slew repair on the
global routes had resized from BUFx12f. The access point stored for its Y
pin was still the BUFx12f's: for clkbuf_5_21_0_clk_regs at (648.909,
173.925) um, where the new Y pin's M1 bar starts at 649.012 um. The stack
planner took the stored access point as the first choice, so the stack's
VIA12 stood 0.1 um beside the pin, and the wire never reached it. The
detailed router's own access point for that pin, computed afresh, is on the
new pin (649.053 um). The partition has no such case: its ordering step
reached every pin.

The fix (de08a66): an access point counts only where VIA12's M1 enclosure
lies inside one of the pin's M1 shapes. With it, a stack that misses its
pin cannot be planned.

Top: the route stage again at de08a66
-------------------------------------

The top's route stage was then run again at de08a66 in the same clone, not
from an empty folder: from the top's global route database of this run,
with the 305 fixed trunk wires of 211c9cd taken out, through the trunk step,
the global route around the trunks, the detailed route and the ordering,
and then the top's final, eco and views stages and the top's checks as
`make signoff` runs them (the partition and its views were kept; the fix
cannot change the partition's stacks, since there every stored access point
was on its pin, or the partition's ordering would have failed). The stage's
lines::

  clock_trunks: 1125 clock nets, 305 trunks on M6-M7
  clock_trunks: 1461 pin stacks, 0 pins without a stack
  clock_trunks: trunks routed alone in 400 s
  clock_trunks: 315 router patches in the trunk route
  clock_trunks: 305 trunk nets written as fixed wiring to .../5_1_grt.odb, 14527 wires marked for the global route
  clock_trunk_order: 315 router patches on the trunk nets
  clock_trunk_order: 305 trunk wires ordered from their pins

The detailed route went from 11,432 violations to 0 in five passes (1,040,
516, 4, 0). The steps from the trunk step to the end of the route stage took
2,485 s, and the final, eco and views stages 1,260 s. ``make rules-count``
on the top's final database::

  clock_trunk_layers 0
  cell_padding 0
  m7_track_reserve 0

So both levels now meet all three manufacturability rules, on databases of
main's flow, though the top's is not from an empty folder.

Hold at the top
---------------

The routed clock is faster than the global route's estimate: the register
mean at SS is 682.2 ps routed against 718.6 ps at global route, and the
partitions' clock pins 325.0 to 363.6 ps against 375.7 to 410.9 ps. Hold at
FF was +6.8 ps on the global routes and -28.3 ps on 14 endpoints after
extraction. The eco's Vt swaps (96 cells) brought it to -12.6 ps on one
endpoint, in func and shift, where the path's cells are already at the
slowest Vt::

  u_delay/c9_key[153]$_DFF_P_/CLK   clock network delay 378.66 ps
  u_delay/_3331_ (INVx2_ASAP7_75t_R), u_miss/place15753 (BUFx2_ASAP7_75t_R)
  u_miss/return_key[153]$_DFF_P_/D  clock network delay 479.36 ps, slack -12.59 ps

The routed tree was faster than the estimate in clean run 2 as well, by a
little less: register mean 718.3 ps at global route against 686.7 ps
routed, partition clock pins 353.5 to 394.9 against 315.1 to 352.9 ps. There
hold at FF went from +12.0 ps on the global routes to -7.8 ps on 8 endpoints
after extraction (20 ps), here from +6.8 to -28.3 ps on 14 (35 ps). The
hold margin on the global routes was set from clean runs 1 and 2, with the
router's own trunks; the straight stacks, the fixed M6 and M7 trunks and
the 263 tree cells that the legalisation hook moved make the difference
larger. The margin has not been measured again for the new route stage.

Top sign-off and checks after the rerun
---------------------------------------

::

  SIGNOFF FAIL brc_top (not signed off): 26 passed; failed: slack, clocks; not applicable: lock, frozen, antenna, rebuilt, faults, record
    fail hold/func/FF: -0.012585 ns (at least 0), u_delay/c9_key[153]$_DFF_P_/QN to u_miss/return_key[153]$_DFF_P_/D; 1 of 9596 endpoints miss
    fail hold/shift/FF: -0.012585 ns, the same endpoint; 1 of 16458 endpoints miss
    fail slew/func/TT: 71.668 ps (at most 60), u_issue/req_target[5]$_DFF_P_/CLK; 7 of 6823 pins over
    fail slew/shift/TT: the same

The clock slew miss is on the u_issue write gate's leaf, which clean run 2
had brought to 55.3 ps. Here the clock slew step on the global routes
already left it over its 75 ps at SS (``clknet_3_1__leaf_u_issue/write_clk
(BUFx16f_ASAP7_75t_L) 93.8 ps``, one of 4 nets left over), before the
legalisation hook moved the tree cells. The top was rebuilt from synthesis
on the new partition views, so its placement and tree differ from clean run
2's, where the same step left that gate's other leaf at 81.5 ps at SS
(clknet_3_0__leaf_u_issue/write_clk) and the step after the tree added 6
repeaters; here the step after the tree added 5 and left no net over 75 ps
at SS then. Why the leaf ends at 71.7 ps at TT was not found.

==================================  ==================  ==================
figure                              clean run 2         rerun at de08a66
==================================  ==================  ==================
setup func / shift, SS              +15.4 / +4,131 ps   +16.7 / +4,195.8 ps
setup func / shift, FF              +226.7 / +4,457 ps  +222.8 / +4,508.4 ps
hold func / shift, SS               +28.1 / +28.1 ps    +31.7 / +31.7 ps
hold func / shift, FF               +5.0 / +5.0 ps      -12.6 / -12.6 ps
port-register skew (largest)        22.5 ps             24.3 ps (47.6)
register skew, SS                   219.2 ps            172.3 ps
insertion delay, SS (mean)          686.7 ps            682.2 ps
clock slew, TT                      55.3 ps             71.7 ps (60)
IR drop VDD / VSS                   1.30 / 1.32%        1.32 / 1.33%
power, TT                           359.7 mW            359.4 mW
wire length                         992,132 um          987,593 um
DRC, LVS, routing                   pass                pass
router violations                   0                   0
cells / utilisation                 45,016 / 71.0%      44,615 / 70.9%
mutants, control mutants            30/30, 20/20        30/30, 20/20
coverage lines / branches           99.1 / 96.9%        99.1 / 96.9%
clock trunk, padding, M7 counts     1,366, 0, 0         0, 0, 0
==================================  ==================  ==================

The top's checks: rule counts 0, 0 and 0 (pass); scan shift of 9 chains,
30,979 stages, with the windows held (pass); SLVT 0.50%, and IR drop sums
1.76% on VDD and 1.82% on VSS of 3% (pass); scan exceptions (pass); the
four-state run (pass). Flat timing fails on the same endpoint: setup
+10.3 ps at SS, hold +24.2 ps at SS and -12.6 ps at FF, in func and shift.

The pictures runs/brc_way_route.png and runs/brc_top_route.png are this
run's partition and the rerun's top, drawn by the scripts of
``make way-route-image`` and ``make top-route-image`` on their final
databases.

What this run leaves open
-------------------------

- The design is not signed off: the top fails hold at FF by 12.6 ps on one
  endpoint and clock slew at TT on one leaf, and neither level's result
  here comes from one clean run of one commit.
- Hold: measure the margin on the global routes again for the new route
  stage, or let the eco insert a delay cell where no Vt swap is left.
- Clock slew: split or repeat the u_issue write gate's leaf in the tree
  build, as issue class 3 asked.
- Then one clean `make signoff`.
