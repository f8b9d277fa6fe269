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
# After the swaps, hold is read on the extracted wires and every endpoint
# under 8 ps at FF is listed (flow/common/eco_hold.tcl). In brc_top_signoff_3
# one leaf read 30 ps later after extraction than on its global routes and
# missed hold by 19.5 ps at FF.
export ECO_HOLD_MARGIN = 8
