Clean run 8 (main at 952 ps, both levels)
==========================================

`make signoff` of main at a53d051, at the pinned thread counts (partition 8,
top 12) and main's default period of 952 ps. It ran once, on a fresh clone
with build/ linked to an empty folder, from 01:15 to 04:19 UTC on
2026-12-28. The RTL is that of a768fd0, which is main's RTL.

The run ended with ``14 passed, 0 failed``, SIGNOFF PASS at both levels
(brc_way_signoff_23, brc_top_signoff_14) and the clock trunk, padding and M7
rule counts at 0, 0, 0 at both levels.

An earlier attempt at bded159, also from an empty folder, stopped in the
top's global placement after the partition had been built::

  [ERROR EST-0104] inconsistent parasitics state
  Error: global_place.tcl, 78 EST-0104

The new scan turn step (flow/brc_top/scan_turns.tcl) had removed the
placement's repeaters with remove_buffers, which refuses to run once the
placement's parasitics are estimated. Its trial (brc_top_place_7) had
loaded the database without an estimate. a53d051 removes them in the
database instead, and the stock global placement step with both hooks was
run on clean run 7's database before the restart. That attempt was stopped
and its folder removed.

What changed since clean run 7
------------------------------

The causes of clean run 7's failures were tried on its databases first
(runs/brc_top_closure_trials_2.rst):

- f6021f7 and a53d051: the chains from u_way7's `scan_out` pins turn at a
  fixed buffer above the centre channel, so that they no longer pass u_way6
  along the south edge. The eco stage swaps the driver of a pin over its
  slew limit to SLVT.
- bded159: the stack planner keeps the root nets' non-default spacing, and
  the room step searches further for tree cells near the straps.
- ededb3a, from the last session: latch clock pins get the register
  leaves' 60 ps slew limit in the slew step.

The partition
-------------

::

  PASS way_build (2476 s)
  PASS way_signoff (1262 s)
  PASS way_rules (5 s)
  PASS way_scan (60 s)
  PASS way_targets (1 s)
  PASS way_scan_exceptions (5 s)
  SIGNOFF PASS brc_way-952: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Stage times: synthesis 46 s, floorplan 31 s, placement 147 s, tree 73 s,
route stage 1,823 s, final 110 s, eco 209 s and views 37 s. The eco's slew
step found no pin over its limit. Every sign-off figure equals clean runs 5
and 7: setup +15.0 ps, hold +9.9 ps, 42.15 mW.

The top
-------

Stage times: synthesis 34 s, floorplan 109 s, placement 329 s, tree 168 s,
route stage 4,146 s, final 533 s, eco 625 s and views 76 s (6,020 s in all).

- Placement: the turn step removed 3 repeaters from each of the eight
  chains and put its buffers at x = 358.0 to 359.5 um, y = 132.6 and
  132.8 um.
- Tree: 11 drivers sized up and 8 repeaters added for slew; 4,103 hold
  buffers; func setup +30.1 ps at SS, hold +14.9 ps at FF.
- Global route: no overflow, 1,030,734 um.
- Route stage, global route part: 6 clock drivers sized up and 5 repeaters
  for slew, 2,437 repair buffers, hold rounds of 5,938 and 80 buffers,
  26 dummy loads moved, 260 tree cells moved clear of the straps and 0
  left. At its end, func setup +16.1 ps at SS and hold +20.2 ps at FF.
- Trunk step: 1,497 pin stacks and 0 pins without a stack. The trunk route
  alone ended with 0 violations in 371 s, and all 324 trunk nets were kept
  as fixed wiring.
- Detailed route: 0 violations after 38 min 47 s, 0 antenna violations.
- Route-stage repair put one BUFx6f on each chain's channel wire, at
  y = 64.1 um.

The eco stage, on the flow's extraction::

  [INFO FLW-0960] before ECO: func setup at slow wns 32.4 tns 0.0 ps, 0 failing endpoints
  [INFO FLW-0960] before ECO: func hold at fast wns 7.0 ps, at slow 24.6 ps
  [INFO FLW-0960] before ECO: slew and capacitance violations 0, 0
  [INFO FLW-0972] hold round 1: 1 paths under 8 ps, 1 cells swapped to a slower Vt
  [INFO FLW-0970] after Vt swaps: hold at fast wns 9.4 ps, at slow 24.6 ps (scan_en free), func setup at slow wns 32.4 ps

Hold at FF fell from +20.2 ps at the end of the global route part to
+7.0 ps after extraction (clean run 7: +33.8 to +1.9 ps).

Sign-off and checks::

  PASS top_build (6020 s)
  PASS top_signoff (1925 s)
  PASS top_rules (18 s)
  PASS top_scan (355 s)
  PASS top_targets (2 s)
  PASS top_scan_exceptions (13 s)
  PASS flat_timing (102 s)
  PASS fourstate (4 s)
  14 passed, 0 failed
  SIGNOFF PASS brc_top-952: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

==============================  ====================  ====================
figure                          clean run 7           clean run 8
==============================  ====================  ====================
setup at SS / hold at FF        +32.5 / +9.0 ps       +33.0 / +9.4 ps
clock slew at TT                61.4 ps (fail)        47.1 ps
data slew at SS                 503.7 ps, 3 over      270 ps, 0 over
port-register skew at SS        27.0 ps               20.0 ps
IR drop VDD / VSS               1.30% / 1.28%         1.30% / 1.28%
power at TT                     359.5 mW              359.5 mW
clock trunk, padding, M7 rules  6, 0, 0               0, 0, 0
whole sign-off                  FAIL (26 passed)      PASS (28 passed)
==============================  ====================  ====================

- The worst data slew is now `g_lockup[1].g_chain[6].u_lockup/u_gate/B`
  at 270 ps at SS. The worst clock slew is at
  `u_issue/req_target[3]$_DFF_P_/CLK`.
- Scan shift: 9 chains, 30,987 stages, timing held.
- Flat timing: func setup +15.0 ps at SS, hold +9.4 ps at FF, shift hold
  +9.4 ps.
- Targets: SLVT 0.64% of the top's cells; IR drop sums 1.68% (VDD) and
  1.65% (VSS) of 3%.
- The scan exception check notes that the repair resized 38 of the 64
  lock-up latches to DLLx2 and 10 to DLLx3.

Not checked
-----------

`signoff run --release` and `make handoff` were not run on these
databases, so no release is cut from them. The lock item reads N/A in the
clone, which has no locked limits folder beside it.
