# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/route_post.tcl

# The flow's own repair after global routing would time scan_en against the
# core clock's period at the clock gates' SE pins. The post-route hook repairs
# instead, with scan_en held for setup as in the func mode.
export SKIP_INCREMENTAL_REPAIR = 1

# Hold is repaired to 35 ps on the global routes. brc_top_route_1 lost 27 ps
# of hold at SS from the global routes (+16.7 ps) to extraction (-11.2 ps),
# most of it on paths between the gated branches, which are balanced now.
# With the trunk route stage the routed tree is faster than the global
# routes' estimate: hold at FF went from +12.0 to -7.8 ps in clean run 2
# (20 ps) and from +6.8 to -28.3 ps in brc_top_route_8 (35 ps), so the
# margin is the larger of the two measured losses.
export TOP_GRT_HOLD_MARGIN = 35

# The clock pins of the leaves that the balance step changed keep 20 ps more
# hold uncertainty during that repair, the flow SDC's 8 ps being replaced.
export TOP_HOLD_UNCERTAINTY = 8
export TOP_BALANCE_HOLD_PS = 20

# Slew and capacitance are repaired inside their limits on the global
# routes. In the partition extraction read 10% above the estimate; at the top
# a margin of 20% left 11 pins over 320 ps at SS on long spine wires
# (brc_top_signoff_2), so slew keeps 35%.
export TOP_SLEW_MARGIN = 35
export TOP_CAP_MARGIN = 20
export TOP_MAX_WIRE_UM = 120

# CLOCK TRUNKS
# Between the global and the detailed route, the trunks are routed on M6 and
# M7 from straight via stacks at their pins, and kept as fixed wiring. The
# legalisation after the repair keeps room for the stacks beside the M5 and
# M6 straps.
export CLOCK_STACK_ROOM_TCL = $(TOP_ROOT)/flow/common/clock_stack_room.tcl
export CLOCK_STACK_STRAP_LAYERS = M5 M6
export CLOCK_TRUNK_LAYERS = M6-M7
export CLOCK_TRUNK_PORTS = clk pclk
# A pin that gets no legal stack, or a net that the trunk route alone leaves
# in violation, goes to the detailed router with its net, as a signal net. The
# step prints each such net, and the clock trunk rule counts its segments.
export CLOCK_TRUNK_PARTIAL = 1
export CLOCK_TRUNK_DROP_VIOLATING = 1
# The stacks of the root nets keep their non-default rule's spacing where
# they can (flow/common/clock_trunks.py).
export CLOCK_TRUNK_RULE_SPACING = 1

# FILL
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L \
                    DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L \
                    DECAPx10_ASAP7_75t_L
