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
