include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# ECO VARIANT
# The ECO reads the base variant's routed database and writes the route
# result of its own variant, where the stock final stage runs as it is.
export FLOW_VARIANT = eco
export ECO_SOURCE = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
export ECO_FUNC_SDC = $(TOP_ROOT)/constraints/brc_top.func.sdc

# SETUP REPAIR
# Vt swaps alone keep every wire, as in the partition.
export ECO_SETUP_SEQUENCE = vt_swap
export ECO_SETUP_MARGIN = 10

# HOLD ON THE EXTRACTED WIRES
# After the setup swaps, hold is read on the extracted wires with the flow
# SDC, which times both modes' paths, and each path under 8 ps at FF gets
# slower Vt cells on its data side (flow/common/eco_hold.tcl). The RVT cells
# join the cells of this variant for that step only.
export ECO_HOLD_SDC = $(TOP_ROOT)/constraints/brc_top.flow.sdc
export ECO_HOLD_MARGIN = 8
export ASAP7_USE_VT = LVT SLVT RVT
export ECO_SLOWER_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
