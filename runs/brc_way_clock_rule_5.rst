Clock trunk layer rule, run 5: the trunk route's patches, and the top
=====================================================================

Run 4 (runs/brc_way_clock_rule_4.rst) brought the partition's clock trunk
count to 0 with a route stage that routes the trunks itself, but its
sign-off failed on routing with 6 markers on trunk nets: 3 corner-spacing
markers with 2 nm corner gaps on M6, whose cause was not found, and 3
end-of-line keep-out markers on M4. Run 5 finds and fixes both (211c9cd),
and puts the trunk steps into the top's route stage again.

The cause of the M6 markers
---------------------------

Sign-off's routing check reads the design back from DEF and runs the
detailed router's checker on it. The same checker, run on trial 3's final
database in a box around one marker, gives the markers (``drt::check_drc``,
box 55 to 70 um by 35 to 48 um)::

  violation type: Corner Spacing
    srcs: net:clknet_3_1__leaf_c5_data_clk
    bbox = (61.7150, 41.2480) - (61.7170, 41.2800) on Layer M6

and gives none on the trunks' own route database (5_1_trunks_alone.odb).
The shapes of that net near the marker are the same in both databases: two
VIA56 at (61.692, 41.232) and (61.740, 41.296), on neighbouring M5 and M6
tracks, whose M6 enclosures end at x = 61.715 and start at x = 61.717. The
difference is in the trunk route's DEF::

  NEW M6 ( 61740 41296 ) RECT ( -26 -16 -23 16 )

The router had patched the 2 nm gap with a 3 nm rectangle, which turns the
corner-to-corner case into a parallel run at the layer's spacing. The trunk
route holds 94 such patches. The trunk step read the route's shapes with
the path iterator, which skips patches, so none was copied into the design;
and the ordering after the detailed route drops patches as well (all 94
were gone when the step was run on the trunk route's database alone). With
the 94 patches written back into trial 3's final database, the checker's
M6 corner-spacing markers at both places (61.716, 41.264 and 41.328;
82.020, 60.400 and 60.464) are gone.

Run on the database itself rather than on its DEF read-back, the checker
also reports same-net markers on trunk nets (rect-only, minimum area, and
shorts between trunk and signal nets on M5 near 81 um, 59.3 um) that
sign-off's DEF read-back of the same database does not report, with or
without the patches. They were not studied further; sign-off's check is the
one that counts.

The fix (211c9cd): the trunk step decodes each patch from the wire's own
records (a RECT opcode with its four offsets; the decoder's ``getRect``
takes output arguments that the Python binding cannot pass), writes it as
the router writes it, and includes patches on both sides of its
shape-by-shape check. The ordering step reads the patches of every fixed
trunk net before ordering and writes them back after it, and fails if a net
keeps only some of them. ``make test-clock-trunks`` now also checks that the
ordered trunk nets hold as many patches as the fixed wiring; with the
write-back taken out of a copy of the ordering step, that check misses
(``MISS good: ordering keeps every patch``, 94 patches before and 0 after).

The M4 markers were an end-of-line keep-out between two stacks of one net.
The kit's LEF gives M4 to M7 ``EOLKEEPOUT ... EXTENSION 0.048 ...``, and the
stack planner kept 0.040 um. The planner's margin on M4 to M7 is now
0.048 um. The partition still gets all 552 stacks, and the top all 1,497.

Partition, trial 4
------------------

Trial 4 ran main's partition flow at 211c9cd (the route stage and all after
it) in the scratch clone of runs 2 and 3, from clean run 2's clock-tree
database, whose inputs are unchanged, at 8 threads::

  clock_trunks: 552 pin stacks, 0 pins without a stack
  clock_trunks: trunks routed alone in 154 s
  clock_trunks: 94 router patches in the trunk route
  clock_trunks: 136 trunk nets written as fixed wiring to .../5_1_grt.odb, 4612 wires marked for the global route
  clock_trunk_order: 94 router patches on the trunk nets
  clock_trunk_order: 136 trunk wires ordered from their pins

The detailed route went from 8,067 violations to 0 in five passes (974,
534, 12, 0); the route stage took 1,956 s beside two other runs. ``make
rules-count`` on the final database gives 0, 0 and 0. Sign-off's routing
group (``signoff run signoff/brc_way.toml --only routing,drc``) found no
marker: its only failures were the two pending rows of trial 3, which
signoff then asks to remove (``nothing fails under the pending row``), and
which 211c9cd had already removed from main.

Top, on clean run 2's database
------------------------------

The top's route stage runs the trunk steps again at 211c9cd. Its trunk step
leaves to the detailed router each net with a pin that gets no legal stack
(``CLOCK_TRUNK_PARTIAL``) and each net that the trunk route alone leaves in
violation (``CLOCK_TRUNK_DROP_VIOLATING``), and prints them. Leaving a net's
wires out cannot break another trunk's spacing, so the trunks that stay are
clean. Every violation must name a trunk net, or the step fails. The step was
first run outside the flow on the global route database of run 4's top trial
(clean run 2's, after the legalisation hook), at 6 threads::

  clock_trunks: 1145 clock nets, 323 trunks on M6-M7
  clock_trunks: 1497 pin stacks, 0 pins without a stack
  clock_trunks: trunks routed alone in 881 s
  clock_trunks: the trunk route alone leaves 2 violations on 3 nets, which go to the detailed router:
    clknet_0_u_ingress\/data_clk clock_balance_net_cts_8018719 clock_balance_net_cts_8118720
  clock_trunks: 312 router patches in the trunk route
  clock_trunks: 320 trunk nets written as fixed wiring to top_grt5.odb, 15728 wires marked for the global route

The two violations are those of run 4. One is a 1 nm end gap on one M6 track
between the landings of two balance nets. The other lies between the M7
wire at the landing of ``clkbuf_1_1__f_u_ingress/data_clk/A``, whose pin at
(37.656, 197.667) um sits under a reserved M7 track (37.632 to 37.664 um),
and that track's obstruction. The global route with the trunk wires as
obstructions then had no overflow (1,048,420 um, 13.64% usage). A detailed
route of that database at 5 threads, beside two other runs, reached 12,621
violations after its first pass (clean run 2's top: 11,158) and was then
stopped, to give the clean run its cores; it decided nothing.

The top's count with this stage comes from clean run 3
(runs/brc_clean_run_3.rst). The three left-out nets keep the router's own
pin access, so their segments still count.

The cause of the two violations
-------------------------------

All three left-out nets carry a non-default rule from the tree builder
(CTS_NDR_12 and CTS_NDR_1), with 0.064 um spacing on M6 and M7 against the
layers' 0.032 um; 63 of the top's 1,145 clock nets have one. The stack
planner kept its own margin (0.048 um) around their stacks, and let their
landings reach up next to a reserved M7 track, where the router cannot keep
the rule's spacing from the obstruction. Two trials outside the flow on the
same database, with the planner's script copied and changed in a scratch
folder, tested this:

- Landings of every net allowed to reach up only 0.080 um or more from a
  reserved track's obstruction (the middle one of each three free tracks):
  54 pins got no stack. The trial was stopped after planning.
- Only for nets with a non-default rule, on the trunk layers: the rule's
  spacing around their stacks, and 0.080 um from a reserved track for their
  landings' vias. 1,488 stacks were planned and 9 pins got none (among them
  the clk and pclk ports and four tree buffers beside straps), and the trunks
  alone were routed with 0 violations in 578 s. The 9 nets would go to the
  detailed router.

So the violations come from the rule's spacing, which the planner did not
know. The change was not put into the flow, since on this database it
leaves more nets to the router (9) than the flow's step does (3).

Next steps at the top
---------------------

- Plan stacks of nets with a non-default rule with that rule's spacing on
  the trunk layers, as in the second trial, and find room for the pins that
  then get no stack: move those tree cells in the legalisation hook, or let
  their landings run further along M6 to a track clear of the reserve.
