# CLOCK TREE
export PRE_CTS_TCL = $(TOP_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(TOP_FLOW)/cts_post.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export TOP_CLOCK_LAYERS_TCL = $(TOP_RULES_DIR)/clock_layers.tcl

# Timing is repaired in the post-CTS hook, once the SDC has been read again
# with the tree in place, so that port budgets count from the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_FLOW_SDC = $(TOP_ROOT)/constraints/brc_top.flow.sdc

# TIMING REPAIR
# Setup is repaired to 20 ps over zero, because the way lost 15 ps from the
# tree to extraction. Hold keeps 15 ps after the tree, and the larger margin
# is kept for the global routes (TOP_GRT_HOLD_MARGIN), where the route stage
# repairs it on their parasitics (flow/brc_top/grt_hold.tcl).
export HOLD_SLACK_MARGIN = 15
export TOP_SETUP_SLACK_MARGIN = 20

# CLOCK SLEW
# Clock pins may see 60 ps at TT, about 90 ps at SS. The estimate read about
# 10% under extraction in the partition, so the flow repairs to 75 ps at SS.
export TOP_CLOCK_SLEW_PS = 75
# A net that drives registers keeps the TT limit itself at SS, since its
# slew is mostly its wire's (flow/brc_top/clock_slew.tcl): the u_issue write
# gate's leaf read 75.2 ps at SS routed and 71.7 ps at TT in
# brc_top_signoff_10. At the tree, such a net that the largest driver cannot
# bring under it gets repeaters.
export TOP_CLOCK_LEAF_SLEW_PS = 60
