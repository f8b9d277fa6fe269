export DESIGN_NAME = brc_way
export DESIGN_NICKNAME = brc_way
export PLATFORM = asap7

WAY_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
WAY_FLOW := $(WAY_ROOT)/flow/brc_way

# SRAM MACRO
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# CORNERS
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The typical corner is not repaired in the flow. Only the hand-off view
# reads it, for the top's sign-off at TT.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ASAP7_USE_VT = LVT SLVT

# OUTLINE
# Width: three SRAM pairs of 16.72 + 20 + 16.72 um with 4 um of halo between
# pairs, 168.32 um, rounded up to 3118 sites (168.372 um). Height: the first
# synthesis gave 2837 um2 of cells, and with the six SRAMs (8427 um2) at 53%
# the core needs 21253 um2, which is 468 rows (126.36 um). The core is inset by
# four rows (1.08 um) on every side.
export DIE_AREA = 0 0 170.532 128.52
export CORE_AREA = 1.08 1.08 169.452 127.44

# ROUTING LAYERS
# A partition routes on M1 to M6, the top on M7.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# SYNTHESIS
include $(WAY_FLOW)/rtl.mk
export VERILOG_FILES = $(addprefix $(WAY_ROOT)/,$(WAY_RTL))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(WAY_ROOT)/constraints/brc_way.flow.sdc
# The SDC takes the core period from the environment, so ABC is given it here.
export ABC_CLOCK_PERIOD_IN_PS = $(BRC_CLK_PERIOD_PS)

# The stock full-adder map and ABC's own pre-mapping give slow ripple chains.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

include $(WAY_FLOW)/floorplan.mk
include $(WAY_FLOW)/place.mk
include $(WAY_FLOW)/cts.mk
include $(WAY_FLOW)/route.mk
include $(WAY_FLOW)/final.mk
