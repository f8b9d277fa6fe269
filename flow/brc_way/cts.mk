# CLOCK TREE
export PRE_CTS_TCL = $(WAY_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(WAY_FLOW)/cts_post.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L

# Timing is repaired in the post-CTS hook, once the SDC has been read again
# with the tree in place, so that port budgets count from the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export WAY_FLOW_SDC = $(WAY_ROOT)/constraints/brc_way.flow.sdc

# TIMING REPAIR
# Flat timing across both levels reads hold 4 to 6 ps worse than the block
# alone, so repair aims 15 ps above zero to keep at least 5 ps at sign-off.
export HOLD_SLACK_MARGIN = 15

# Setup is repaired to 25 ps over zero after the tree and again on the
# global routes, because the address path lost 7 ps from the tree to global
# routing and 8 ps more from global routing to extraction. The hooks pass it
# themselves, since the floorplan's repair would read the flow's variable.
export WAY_SETUP_SLACK_MARGIN = 25

# SRAM CLOCKS
# Wanted advance of the SRAM clock over the mean register arrival at FF, in
# ps; a negative advance clocks the SRAMs late. At 952 ps a target of 15 gave
# 21 to 29 ps at FF and 46 to 54 ps at SS, with 34 ps of SRAM input hold
# left at FF. At 832 ps the cycle 4 address path binds and the read path
# keeps over 200 ps, so the SRAMs are clocked late. A target of -18 gave -8
# to -1 ps at FF and -4 to +4 ps at SS on the tree (brc_way_route_6), the
# latest that the trunk taps reach. WAY_SRAM_CLOCK_EXTRA puts more buffers in
# series in the branch.
export WAY_SRAM_CLOCK_ADVANCE = -18
export WAY_SRAM_CLOCK_EXTRA = 0

# The stages before the tree give the SRAM clock pins the lateness at SS that
# the tree builds, so that placement and the Vt plan time the address and
# read paths as they will be. brc_way_route_6 modeled 20 ps, which the tree
# did not build: its placement read +51.7 ps with the model and +31.7 ps
# without it. The tree builds about 0 ps.
export WAY_SRAM_CLOCK_PLACED_LATENCY = 0

# CLOCK RULE
export WAY_CLOCK_LAYERS_TCL = $(WAY_ROOT)/build/rules/brc_way/clock_layers.tcl
