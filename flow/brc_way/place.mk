# PLACEMENT
export WAY_PADDING_TCL = $(WAY_ROOT)/build/rules/brc_way/padding.tcl
export PRE_GLOBAL_PLACE_TCL = $(WAY_FLOW)/padding.tcl

# VT PLAN
# At 832 ps the hash into the SRAM address, chip enables and index register
# (cycle 4) and the valid and age read (cycle 5) miss in LVT at placement.
# Cells on paths under the margin take SLVT after detailed placement
# (flow/common/vt_plan.tcl). The margin is the routing gate's +35 ps with
# 15 ps for the tree.
export VT_PLAN_MARGIN = 50
export VT_PLAN_FUNC_PORTS = scan_en
export VT_PLAN_LIMIT = 20
export PRE_DETAIL_PLACE_TCL = $(WAY_FLOW)/padding.tcl
export POST_DETAIL_PLACE_TCL = $(WAY_FLOW)/place_post.tcl
# Chains are stitched by location once the cells have one.
WAY_SCAN_STITCH = $(wildcard $(WAY_ROOT)/flow/common/scan_stitch.tcl)
ifneq ($(WAY_SCAN_STITCH),)
export POST_GLOBAL_PLACE_TCL = $(WAY_SCAN_STITCH)
endif

# Cells fill under a third of the free rows, so the target density keeps the
# pipeline together rather than spread over the whole outline.
export PLACE_DENSITY = 0.62
