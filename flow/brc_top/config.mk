export DESIGN_NAME = brc_top
export DESIGN_NICKNAME = brc_top
export PLATFORM = asap7

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW := $(TOP_ROOT)/flow/brc_top

# PARTITION VIEWS
# The way is a hardened block, timed by the Liberty views of its placed
# database, one per corner. Until they exist, synthesis reads the way's RTL
# for its ports and keeps it as a black box, which gives the early cell count.
export WAY_ABSTRACT_DIR ?= $(TOP_ROOT)/build/brc_top/way_abstract
WAY_LEF = $(WAY_ABSTRACT_DIR)/brc_way.lef
WAY_SLOW_LIB = $(WAY_ABSTRACT_DIR)/brc_way_slow.lib
WAY_FAST_LIB = $(WAY_ABSTRACT_DIR)/brc_way_fast.lib
WAY_TYPICAL_LIB = $(WAY_ABSTRACT_DIR)/brc_way_typical.lib
WAY_VIEWS = $(wildcard $(WAY_LEF) $(WAY_SLOW_LIB) $(WAY_FAST_LIB))

# SYNTHESIS
include $(TOP_FLOW)/rtl.mk
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(TOP_ROOT)/constraints/brc_top.flow.sdc
# The SDC takes the core period from the environment, so ABC is given it here.
export ABC_CLOCK_PERIOD_IN_PS = $(BRC_CLK_PERIOD_PS)

ifeq ($(words $(WAY_VIEWS)),3)
export VERILOG_FILES = $(addprefix $(TOP_ROOT)/,$(filter-out rtl/brc_way.sv,$(TOP_RTL)))
export ADDITIONAL_LEFS = $(WAY_LEF)
export ADDITIONAL_LIBS = $(WAY_SLOW_LIB)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(WAY_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(WAY_FAST_LIB)
else
# The way's RTL needs its SRAM as a known cell, so the SRAM's Liberty is read as well.
WAY_INSIDE = $(filter-out $(TOP_ROOT)/rtl/brc_way.sv $(TOP_ROOT)/rtl/brc_way_ecc_pkg.sv, \
               $(sort $(wildcard $(TOP_ROOT)/rtl/brc_way*.sv $(TOP_ROOT)/rtl/brc_secded_*.sv))) \
             $(TOP_ROOT)/rtl/brc_sram.sv
export VERILOG_FILES = $(addprefix $(TOP_ROOT)/,$(TOP_RTL)) $(WAY_INSIDE)
export SYNTH_BLACKBOXES = brc_way
export SYNTH_CANONICALIZE_TCL = $(TOP_FLOW)/blackbox_way.tcl
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
endif

export CORNER = WC
export CORNERS = slow fast

# The typical corner is not repaired in the flow. Only the hand-off view
# reads it.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(WAY_TYPICAL_LIB)
export ASAP7_USE_VT = LVT SLVT

# The stock full-adder map and ABC's own pre-mapping give slow ripple chains.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# Every cell keeps its module's name, so that flow/brc_top/regions.tcl can
# hold the west, centre and east groups of the spine in their places.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# FLOORPLAN
# The die follows from the partition: four partitions of 170.532 um and three
# 10 um channels make 712.128 um, and about 3.9 um at the west and east edges
# give 720 um. The die is 2:1, 360 um high, and the spine takes what the two
# rows leave. flow/brc_top/geometry.tcl reads the partition's real size and
# places the rows from it. The rule generator reads DIE_AREA from this line.
export DIE_AREA = 0 0 720 360
export CORE_AREA = 1.08 1.08 718.92 358.92

export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan_pre.tcl
export FOOTPRINT_TCL = $(TOP_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW)/regions.tcl
export POST_TAPCELL_TCL = $(TOP_FLOW)/tapcell_post.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/pdn_stacks.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

TOP_SCAN_SWAP = $(wildcard $(TOP_ROOT)/flow/brc_top/scan_swap.tcl)
ifneq ($(TOP_SCAN_SWAP),)
export POST_FLOORPLAN_TCL = $(TOP_SCAN_SWAP)
endif

# ROUTING LAYERS
# M8 and M9 carry power only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
# Rule padding lives in the dpl session, so it is set again before each legalisation.
export TOP_RULES_DIR = $(TOP_ROOT)/build/rules/brc_top
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW)/padding.tcl
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW)/detail_place_pre.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/place_report.tcl

export PLACE_DENSITY = 0.40

# VT PLAN
# At 832 ps the miss queue's merge compare and the link's valid output miss
# in LVT at placement. Cells on paths under the margin take SLVT after
# detailed placement (flow/common/vt_plan.tcl). The margin is the routing
# gate's +15 ps with 15 ps for the tree.
export VT_PLAN_MARGIN = 30
export VT_PLAN_FUNC_PORTS = scan_en test_mode
export VT_PLAN_LIMIT = 20

include $(TOP_FLOW)/cts.mk
include $(TOP_FLOW)/route.mk
include $(TOP_FLOW)/final.mk
