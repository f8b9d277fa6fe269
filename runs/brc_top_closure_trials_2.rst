Closure trials on clean run 7's top databases
=============================================

Clean run 7's top failed sign-off on data slew (3 pins) and clock slew
(1 pin), and left 6 segments against the clock trunk rule
(runs/brc_clean_run_7.rst). Before clean run 8 we tried a mend for each
cause on copies of that run's databases, in scratch folders outside the
build. Nothing here changed a committed database. The trials decided commits
f6021f7 and bded159. The clock slew mend (ededb3a) was tried at the global
route in brc_top_route_20 and is not repeated here.

Scan outputs around u_way6 (brc_top_place_7)
--------------------------------------------

The chains from u_way7's ``scan_out`` pins (x = 625 um, on its spine side)
to the ``scan_out`` ports (x = 361 um, south edge) are laid out by the
timing-driven global placement, whose repeaters follow the straight line
between the two. It crosses u_way6, where the core has no rows, so the
repeaters of chains 6 and 7 were legalised into the channel east of u_way6
and the route then ran 196 um along the south edge.

``flow/brc_top/scan_turns.tcl`` now removes those repeaters after global
placement and puts a FIRM BUFx4 for each chain in the first two spine rows
above the centre channel. We applied it to clean run 7's
``3_3_place_gp.odb`` and ran the stock resize and detailed placement steps.
Every chain then runs along the spine and down the channel::

  chain 6
    net scan_out6_to_turn -> wire17984 BUFx12 (540.2, 131.4)
    net net17983 -> wire17983 BUFx12 (453.0, 133.0)
    net net17982 -> scan_out6_turn BUFx4 (359.0, 133.0)
    net net1006 -> output1007 BUFx2 (361.1, 1.5)

Two first attempts failed, and the step keeps their lessons:

- A don't-touch turn buffer stopped repair_design with RSZ-3006 (no buffer
  can be put before a don't-touch load), so the buffer is only FIRM.
- A turn put behind the placement's repeaters made a detour back east, and
  the detailed placement's repair then read ``scan_out[7]`` at -107.6 ps.

The 132 um from each turn to its port buffer is left to the route stage's
repair_design, whose long-wire limit is 120 um. That was not run here.

Slew on the extracted wires (brc_top_eco_1)
-------------------------------------------

The eco stage now swaps the driver of each pin over its slew limit to its
SLVT flavour where that keeps the cell's size and pins
(``flow/common/eco_timing.tcl``). On clean run 7's routed top::

  [INFO FLW-0960] after repair: slew and capacitance violations 3, 0
  [INFO FLW-0997] slew at wire25010/A: wire25011 BUFx16f_ASAP7_75t_L -> BUFx16f_ASAP7_75t_SL
  [INFO FLW-0997] slew at wire25012/A: wire25013 BUFx16f_ASAP7_75t_L -> BUFx16f_ASAP7_75t_SL
  [INFO FLW-0997] slew at g_lockup[6].g_chain[1].u_lockup/u_cell/Q: g_lockup[6].g_chain[1].u_lockup/u_cell DLLx1_ASAP7_75t_L -> DLLx1_ASAP7_75t_SL
  [INFO FLW-0960] after slew swaps (3): slew and capacitance violations 2, 0

Setup (+28.3 ps at SS) and hold (+1.9 ps at FF, before the hold swaps) did
not change. The lock-up latch's output is mended; the two long wires are
not, since a faster driver cannot bring 196 um under the limit. The turn
above removes them. The latch read 230 ps on the global routes and 324 ps
after extraction, so the repair margin of 35% did not cover this net. Other
lock-up outputs of that row read 220 to 227 ps on the global routes.

Clock trunks (brc_top_route_21 and 22)
--------------------------------------

We ran the trunk step alone on the global route database of
brc_top_route_20, which holds clean run 7's placement, at 6 threads.

==========================  =====================  ======================
figure                      stock (route_21)       mended (route_22)
==========================  =====================  ======================
tree cells without room     2                      0
pins without a stack        1                      0
trunk-route violations      2 on 3 nets            0
trunk nets kept as wiring   329 of 333             333 of 333
time of the trunk route     830 s                  680 s
==========================  =====================  ======================

The stock result repeats clean run 7's: ``clock_balance_cts_7118369/Y`` gets
no stack, and the trunk route alone leaves one M6 spacing violation between
``clknet_1_0_2_clk_regs`` and ``clknet_1_1_2_clk_regs``, whose BUFx12
drivers sit in two rows at the same x, and one M7 spacing violation between
``u_merge/g_collect[7].collect_clk`` and the M7 track reserve. All three
nets carry the tree builder's non-default rule, with 64 nm spacing on M6
and M7, which the stack planner did not keep. The mend has two parts:

- The stack planner keeps a non-default rule's spacing around the stacks
  of its nets and plans them first, falling back to the default spacing
  where no stack keeps it. Ports keep the default, since with the rule the
  ``clk`` port found no stack beside ``pclk``'s.
- The room step tries up to 36 sites and 6 rows for a tree cell that finds
  no place clear of the straps within 12 sites and 3 rows.

The trial is on one placement only. Clean run 8's placement differs (the
turn buffers above), so its trunk route can still leave a violation, which
then goes to the detailed router and is counted by the rule.
