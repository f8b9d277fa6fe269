include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# ECO VARIANT
# The ECO reads the routed database of the base variant and writes the route
# result of its own variant, so that the stock final stage runs there as it is.
export FLOW_VARIANT = eco
export ECO_SOURCE = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base

# SETUP REPAIR
# Detailed routing on the routed database routes every net again from its
# guide on top of the old wires (394,698 violations halfway through the first
# pass), so the ECO keeps all wires. Repair may therefore only swap a cell
# for another Vt flavour, whose pins are identical.
export ECO_SETUP_SEQUENCE = vt_swap
export ECO_SETUP_MARGIN = 10
export ECO_FUNC_SDC = $(WAY_ROOT)/constraints/brc_way.func.sdc

# HOLD ON THE EXTRACTED WIRES
# Flat timing reads hold inside a partition 4 to 6 ps worse than the
# partition alone, so every path under 10 ps at FF on the extracted wires
# gets slower Vt cells on its data side (flow/common/eco_hold.tcl), with the
# flow SDC, which times the shift paths as well. The RVT cells join the cells
# of this variant for that step only.
export ECO_HOLD_SDC = $(WAY_ROOT)/constraints/brc_way.flow.sdc
export ECO_HOLD_MARGIN = 10
export ASAP7_USE_VT = LVT SLVT RVT
export ECO_SLOWER_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
