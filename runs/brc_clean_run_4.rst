Clean run 4
===========

`make signoff` on a fresh clone of main at b7b5bb4, with build/ linked to an
empty folder, at the pinned thread counts (partition 8, top 12). It started
at 02:19 UTC and ended at 07:29 UTC. Both levels give SIGNOFF PASS and
every step passes, so the design is signed off at b7b5bb4. The run's
steps and last line::

  PASS way_build (2954 s)
  PASS top_build (12664 s)
  PASS way_signoff (1575 s)
  PASS way_rules (6 s)
  PASS way_scan (78 s)
  PASS way_targets (2 s)
  PASS way_scan_exceptions (6 s)
  PASS top_signoff (2319 s)
  PASS top_rules (19 s)
  PASS top_scan (441 s)
  PASS top_targets (3 s)
  PASS top_scan_exceptions (18 s)
  PASS flat_timing (155 s)
  PASS fourstate (5 s)
  14 passed, 0 failed A first start at 3fa7ecc (02:03 UTC) was stopped after its
partition build failed in the detailed route (DRT-1231, below); b7b5bb4
fixes that and changes nothing else in the flow.

What changed since clean run 3
------------------------------

All four changes are at the top, except the access point rule, which both
levels' trunk steps use.

- **Clock slew of register leaves (3fa7ecc).** In brc_top_signoff_10 the
  u_issue write gate's leaf (``clknet_3_1__leaf_u_issue/write_clk``,
  BUFx16f, 8 registers over 100 um) read 71.7 ps at TT against 60 ps. On
  clean run 3's extracted wires the same leaf read 75.2 ps at SS: its slew is
  its wire's, and barely changes with the corner, so the flow's 75 ps at SS
  (which assumes the drivers' 1.5 ratio between SS and TT) let it through.
  On those wires 5 clock nets read over 75 ps at SS, but only this leaf
  failed at TT; the other four drive tree buffers and follow their drivers'
  tables. A net that drives registers is now held to
  TOP_CLOCK_LEAF_SLEW_PS = 60 ps at SS. After the tree the leaf got two
  repeaters and read 26.5 ps on the placement estimate (a scratch run of the
  tree stage on clean run 3's placement); the tree stage's step reported 9
  drivers sized up and 7 repeaters, against 8 and 5 in clean run 3.
- **Clock slew step on the global routes ahead of hold repair (3fa7ecc).**
  In brc_top_route_8 the step came after hold repair and sized up 6
  drivers; hold at FF fell from +20.0 ps at the end of the repair to +6.8 ps
  at the end of the stage. It now runs first, inside an incremental global
  route. A ``replace_cell`` leaves the resized nets' parasitics marked
  invalid, which the estimate from the global routes does not clear, and the
  next ``repair_design`` then stopped with EST-0104. This was reproduced in
  a session of its own on the tree database (two drivers resized,
  incremental global route, ``estimate_parasitics -global_routing``,
  ``repair_design``: EST-0104); with ``estimate_parasitics -placement``
  before the one from the global routes, ``repair_design`` ran.
- **Hold margin on the global routes 20 to 35 ps (3fa7ecc).** The measured
  loss from the global routes to extraction was 20 ps in clean run 2 and
  35 ps in brc_top_route_8.
- **Access points on the pin's edge (b7b5bb4).** The first start's
  partition build stopped in the detailed route with
  ``[ERROR DRT-1231] Pin clkbuf_2_0_0_c5_data_clk/Y does not have access
  point``. That BUFx12's router access point lies on the top edge of the
  pin's lower M1 strip, 0.018 um tall, so VIA12's 0.022 um M1 enclosure
  reaches past the pin; de08a66 had rejected such points, and the stack went
  to the pin's vertical strip at (55.863, 41.157) um instead of (55.233,
  41.085) um as in clean run 3. A stored access point now counts where the
  point lies on the pin, edges included. The stale points that de08a66 was
  written for lie 0.1 um off the pin and are still rejected.

Partition
---------

The partition's build repeats clean run 3's exactly: the same wire length
(209,868 um), cells and figures, since its inputs differ only in the access
point rule, which now gives clean run 3's stacks again.

::

  PASS way_build (2954 s)
  PASS way_signoff (1575 s)
  PASS way_rules (6 s)
  PASS way_scan (78 s)
  PASS way_targets (2 s)
  PASS way_scan_exceptions (6 s)
  SIGNOFF PASS brc_way: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

==================================  ==================
figure                              clean run 4
==================================  ==================
setup func / shift, SS              +10.3 / +3,231.6 ps
setup func / shift, FF              +190.3 / +3,549.1 ps
hold func / shift, SS               +29.3 / +29.3 ps
hold func / shift, FF               +9.8 / +9.8 ps
port-register skew, SS              37.2 ps (47.6)
register skew, SS                   56.8 ps
insertion delay, SS (mean)          304.4 ps
clock slew, TT                      35.4 ps (60)
IR drop VDD / VSS                   0.45 / 0.49% (1%)
power, TT                           42.2 mW
cells, utilisation                  26,655, 56.1%
wire length                         209,868 um
DRC, LVS, routing                   pass, 0 router violations
rule counts                         clock trunk 0, padding 0, M7 0
mutants                             29 of 30, 19 of 20
==================================  ==================

Top
---

Built from synthesis on the partition's views of this run, at 12 threads:
synthesis 46 s, floorplan 155 s, placement 425 s, tree 278 s, route stage
10,134 s, final 644 s, eco 887 s, views 93 s (12,664 s in all). Its first
global route has no overflow (1,054,451 um).

The clock tree stage: 9 drivers sized up and 7 repeaters added, 0 nets left
over; hold repair to +14.6 ps at FF (3,486 hold cells). The route stage:

- the clock slew step on the global routes, now ahead of timing repair: 10
  drivers sized up, 4 nets left over (76.2 and 77.3 ps at SS against 75 on
  two tree nets; 61.1 and 63.4 ps against 60 on two register leaves);
- hold repair to 35 ps found 5,261 endpoints and reached +35.0 ps at FF,
  but took 4,928 s (clean run 3, at 20 ps: 2,205 endpoints, 1,570 s);
- after the stack-room legalisation (264 tree cells moved) and the global
  route that follows, hold at FF read +14.2 ps and setup at SS +3.7 ps;
- trunk step: 1,464 stacks, 0 pins without a stack, 306 trunks routed alone
  with 0 violations, 331 patches; detailed route 11,450 to 0 violations;
  ordering kept the 331 patches.

Hold at FF on the extracted wires was -6.1 ps on 4 endpoints before the eco
(clean run 3's top: -28.3 ps on 14), so the loss from the end of the global
route stage to extraction was 20.3 ps (clean run 3: 35.1 ps). The eco's
hold step swapped 31 cells to a slower Vt in three rounds and left +8.1 ps
at FF with setup unchanged at +15.5 ps at SS. The flow's own final timing
then reads: setup +15.5 ps at SS, hold +8.3 ps (func) and +8.1 ps (shift) at
FF, register arrivals 611.3 to 788.6 ps at SS (skew 177.3 ps), partition
clock pins 325.0 to 363.7 ps, 47,195 cells, 6,776.7 um2, SLVT 0.5%,
utilisation 70.9%.

A scratch run (brc_top_route_9)
-------------------------------

While the clean run built the partition, the top's stages from the tree
on were run at 3fa7ecc in a scratch clone on a copy of clean run 3's
folder (floorplan and placement were redone there, at 8 threads, and came
out as in clean run 4: the same global route wire length and the same
figures at every step up to the detailed route), with 4 threads in the
route stage. It gave the same figures as clean run 4 through the global
route stage, 1,464 stacks with 317 patches (the access point rule of
3fa7ecc), a detailed route with 0 violations, hold at FF -6.5 ps before the
eco and +8.3 ps after 27 Vt swaps. On its final database, with the kit's TT
Liberty and the flow's extracted wires in a session of its own, the worst
register clock pin read 53.0 ps at TT (two lock-up latches on
clknet_leaf_292_clk_regs); the same session on clean run 3's final database
reads the u_issue write leaf at 71.7 ps, sign-off's figure in
brc_top_signoff_10.

On that run's global route database a second hold round after the
legalisation was tried in a session of its own (flow/brc_top/route_hold.tcl,
committed in 19197c1, after clean run 4 had started): 134 endpoints, 89 s,
hold at FF from +11.7 to +27.5 ps on the global routes, setup at SS -2.8 ps
before and after. It is not part of clean run 4.

Top sign-off
------------

::

  PASS top_signoff (2319 s)
  SIGNOFF PASS brc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

==================================  ==================  ==================
figure                              rerun at de08a66    clean run 4
==================================  ==================  ==================
setup func / shift, SS              +16.7 / +4,195.8 ps +15.5 / +4,184.6 ps
setup func / shift, FF              +222.8 / +4,508.4   +222.1 / +4,503.7 ps
hold func / shift, SS               +31.7 / +31.7 ps    +31.8 / +31.8 ps
hold func / shift, FF               -12.6 / -12.6 ps    +8.3 / +8.1 ps
port-register skew (largest)        24.3 ps             25.1 ps (47.6)
register skew, SS                   172.3 ps            177.3 ps
insertion delay, SS (mean)          682.2 ps            685.6 ps
clock slew, TT                      71.7 ps             51.9 ps (60)
IR drop VDD / VSS                   1.32 / 1.33%        1.30 / 1.32% (2%)
power, TT                           359.4 mW            359.5 mW
cells, utilisation                  44,615, 70.9%       47,452, 71.1%
wire length                         987,590 um          990,177 um
DRC, LVS, routing                   pass                pass, 0 violations
                                                        on 47,996 nets
mutants                             30 of 30, 20 of 20  30 of 30, 20 of 20
==================================  ==================  ==================

The worst clock slew is now on two lock-up latches of clknet_leaf_292_clk_regs
(51.9 ps), no longer on the u_issue write leaf. The targets check, run by
hand once the sign-off's report existed: SLVT 0.47%, IR-drop sums 1.75% on
VDD and 1.81% on VSS of 3% (pass).

The top's checks
----------------

The top's rule counts, scan shift, scan exceptions, four-state run and flat
timing were also run by hand beside the top's sign-off, on the same
databases, so that their results came before it ended. `make signoff` ran
them again after the sign-off, and all passed there too (above).

::

  PASS top_rules (24 s)            clock trunk 0, padding 0, M7 0
  PASS top_scan_exceptions (17 s)
  PASS fourstate (6 s)
  PASS top_scan (482 s)            9 of 9 chains
  PASS flat_timing (138 s)         setup +10.3 ps at SS, hold +8.1 ps at FF,
                                   budgets from the sign-off's references

The targets check needs the sign-off's report, and the flat timing its
timing records: run before those existed, both failed for want of them
(``FAIL IR drop sum: no .../brc_top/report.json``, ``FLAT_TOP_RECORD ...
sta.tsv is missing``); flat timing passed when run again once the timing
records were written.
