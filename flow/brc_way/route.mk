# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(WAY_FLOW)/route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(WAY_FLOW)/route_post.tcl

# The flow's own repair after global routing would time scan_en against the
# core clock's period at the clock gates' SE pins, which no repair can meet. The
# post-route hook repairs instead, with scan_en held for setup as in the
# func mode.
export SKIP_INCREMENTAL_REPAIR = 1

# Slew and capacitance are repaired 20% inside their limits on the global
# routes, because extraction put the scan_en branch to 85 SE pins at 353 ps
# against the 320 ps limit after a repair that estimated it below.
export WAY_SLEW_MARGIN = 20
export WAY_CAP_MARGIN = 20

# CLOCK TRUNKS
# Between the global and the detailed route, the trunks are routed on M5 and
# M6 from straight via stacks at their pins, and kept as fixed wiring. The
# legalisation after the repair keeps room for the stacks beside the M5
# straps.
export CLOCK_STACK_ROOM_TCL = $(WAY_ROOT)/flow/common/clock_stack_room.tcl
export CLOCK_STACK_STRAP_LAYERS = M5
export CLOCK_TRUNK_LAYERS = M5-M6
export CLOCK_TRUNK_PORTS = clk

# FILL
# Every row is filled with LVT filler and decap cells, and the taps stay.
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L \
                    DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L \
                    DECAPx10_ASAP7_75t_L
