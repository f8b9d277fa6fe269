# BRC_WAY PARTITION FLOW
WAY_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(WAY_ROOT)/flow/brc_way/rtl.mk

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8

WAY_WORK = $(WAY_ROOT)/build/brc_way
WAY_RESULTS = $(WAY_WORK)/results/asap7/brc_way/base
WAY_STAMPS = $(WAY_WORK)/stamps
WAY_STAMP = cd $(WAY_ROOT) && scripts/stage_stamp.sh

include $(WAY_ROOT)/flow/brc_way/dont_use.mk
WAY_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(WAY_ROOT)/flow/brc_way/config.mk \
           WORK_HOME=$(WAY_WORK) NUM_CORES=$(NUM_CORES)


# STAGE INPUTS
WAY_SYNTH_INPUTS = $(WAY_RTL) constraints/brc_way.flow.sdc flow/brc_way/dont_use.mk \
                   flow/brc_way/config.mk flow/brc_way/rtl.mk
WAY_FLOORPLAN_INPUTS = build/brc_way/stamps/synth \
                       $(addprefix flow/brc_way/,floorplan.mk floorplan_pre.tcl geometry.tcl pins.tcl \
                         macros.tcl pdn.tcl) \
                       $(patsubst $(WAY_ROOT)/%,%,$(wildcard $(WAY_ROOT)/flow/common/scan_swap.tcl))
WAY_PLACE_INPUTS = build/brc_way/stamps/floorplan \
                   $(addprefix flow/brc_way/,place.mk padding.tcl place_post.tcl cts.mk) \
                   flow/common/vt_plan.tcl $(addprefix scripts/rules/,generate_rules.py rules_common.py) \
                   $(patsubst $(WAY_ROOT)/%,%,$(wildcard $(WAY_ROOT)/flow/common/scan_stitch.tcl))
WAY_CTS_INPUTS = build/brc_way/stamps/place \
                 $(addprefix flow/brc_way/,cts.mk cts_pre.tcl cts_post.tcl cts_sram_clock.tcl geometry.tcl) \
                 constraints/brc_way.flow.sdc
WAY_ROUTE_INPUTS = build/brc_way/stamps/cts \
                   $(addprefix flow/brc_way/,route.mk route_pre.tcl route_post.tcl) \
                   flow/common/clock_stack_room.tcl flow/common/clock_trunks.py \
                   flow/common/clock_trunk_guides.tcl flow/common/clock_trunk_order.py
WAY_FINAL_INPUTS = build/brc_way/stamps/route \
                   $(addprefix flow/brc_way/,final.mk final_timing.tcl) flow/common/clock_gate_liberty.tcl \
                   constraints/brc_way.func.sdc constraints/brc_way.shift.sdc
WAY_VIEWS_INPUTS = build/brc_way/stamps/eco \
                   $(addprefix flow/brc_way/,views_liberty.tcl views_abstract.tcl)

# STAGE OUTPUTS
WAY_SYNTH_OUTPUTS = $(addprefix $(WAY_RESULTS)/,clock_period.txt 1_1_yosys_canonicalize.rtlil \
                      1_2_yosys.v 1_2_yosys.sdc 1_synth.odb 1_synth.sdc)
WAY_FLOORPLAN_OUTPUTS = $(addprefix $(WAY_RESULTS)/,2_1_floorplan.odb 2_1_floorplan.sdc \
                          2_2_floorplan_macro.odb 2_3_floorplan_tapcell.odb 2_4_floorplan_pdn.odb \
                          2_floorplan.odb 2_floorplan.sdc)
WAY_PLACE_OUTPUTS = $(addprefix $(WAY_RESULTS)/,3_1_place_gp_skip_io.odb 3_2_place_iop.odb \
                      3_3_place_gp.odb 3_4_place_resized.odb 3_5_place_dp.odb 3_place.odb 3_place.sdc)
WAY_CTS_OUTPUTS = $(addprefix $(WAY_RESULTS)/,4_1_cts.odb 4_cts.odb 4_cts.sdc)
WAY_ROUTE_OUTPUTS = $(addprefix $(WAY_RESULTS)/,5_1_grt.odb 5_1_grt.sdc 5_1_trunks_alone.odb 5_2_route.odb \
                      5_3_fillcell.odb 5_route.odb 5_route.sdc)
WAY_FINAL_OUTPUTS = $(addprefix $(WAY_RESULTS)/,6_1_fill.odb 6_1_fill.sdc 6_final.sdc 6_final.odb \
                      6_final.def 6_final.v 6_final.spef 6_final.gds) \
                    $(addprefix $(WAY_WORK)/reports/asap7/brc_way/base/,6_signoff_func.rpt 6_signoff_shift.rpt)
WAY_HANDOFF = $(WAY_WORK)/handoff
WAY_VIEWS_OUTPUTS = $(addprefix $(WAY_HANDOFF)/,brc_way.lef brc_way_slow.lib brc_way_typical.lib brc_way_fast.lib brc_way.v \
                      brc_way_slow.spef brc_way_fast.spef brc_way.sdc)

# A script run as a flow target: script relative to flow/brc_way, log name
WAY_RUN = run+RUN_SCRIPT=$(WAY_ROOT)/flow/brc_way/$(1)+RUN_LOG_NAME_STEM=$(2)

# STAGES
# A stage runs only when the content of its inputs has changed. Otherwise its
# outputs are touched in order, so that the flow's own make takes them as
# current after a fresh checkout, whose files all carry new dates.
# way_stage NAME, inputs, outputs, flow targets, dont-use cells
# A flow target may carry its own variables after it, joined by '+'.
define way_stage
	@if $(WAY_STAMP) check $(WAY_STAMPS)/$(1) $(3) -- $(2); then \
	  echo "brc_way $(1): inputs unchanged, stage kept"; \
	else \
	  start=$$(date +%s); \
	  $(foreach target,$(4),$(WAY_ORFS) DONT_USE_CELLS='$(5)' $(subst +, ,$(target)) &&) \
	  $(WAY_STAMP) save $(WAY_STAMPS)/$(1) && \
	  echo "brc_way $(1): $$(( $$(date +%s) - start )) s"; \
	fi
endef

.PHONY: way-synth way-floorplan way-rules way-place way-place-odb way-place-image \
        way-cts way-route way-final way-eco way-views way-route-image

way-synth:
	$(call way_stage,synth,$(WAY_SYNTH_INPUTS),$(WAY_SYNTH_OUTPUTS),clean_synth synth,$(WAY_SYNTH_DONT_USE))

way-floorplan: way-synth
	$(call way_stage,floorplan,$(WAY_FLOORPLAN_INPUTS),$(WAY_FLOORPLAN_OUTPUTS),do-floorplan,$(WAY_DONT_USE))

# The padding rule comes from the project's rule generator, which the stage
# stamp follows by its scripts rather than by its output.
way-rules:
	@test -f $(WAY_ROOT)/build/rules/brc_way/padding.tcl || \
	  (cd $(WAY_ROOT) && PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	   openroad -python -exit scripts/rules/generate_rules.py --level brc_way --out build/rules/brc_way)

way-place: way-floorplan way-rules
	$(call way_stage,place,$(WAY_PLACE_INPUTS),$(WAY_PLACE_OUTPUTS),do-place,$(WAY_DONT_USE))

way-place-odb:
	@echo build/brc_way/results/asap7/brc_way/base/3_place.odb

# save_image needs a display even without the GUI. The picture is cut to 16
# colours to stay small in the repository.
way-place-image: way-place
	cd $(WAY_ROOT) && xvfb-run -a openroad -exit flow/brc_way/place_image.tcl
	convert $(WAY_WORK)/place.png -colors 16 PNG8:$(WAY_ROOT)/runs/brc_way_place.png

way-cts: way-place
	$(call way_stage,cts,$(WAY_CTS_INPUTS),$(WAY_CTS_OUTPUTS),do-cts,$(WAY_DONT_USE))

# The clock trunks are routed and fixed in the global route database before
# the detailed route.
WAY_ROUTE_TARGETS = do-5_1_grt $(call WAY_RUN,../common/clock_trunks.py,5_1_trunks) \
                    $(call WAY_RUN,../common/clock_trunk_guides.tcl,5_1_trunk_guides) \
                    do-5_2_route $(call WAY_RUN,../common/clock_trunk_order.py,5_2_trunk_order) \
                    do-5_3_fillcell do-5_route do-5_route.sdc

way-route: way-cts
	$(call way_stage,route,$(WAY_ROUTE_INPUTS),$(WAY_ROUTE_OUTPUTS),$(WAY_ROUTE_TARGETS),$(WAY_DONT_USE))

# Sign-off timing reads each mode's SDC in a session of its own.
WAY_FINAL_TARGETS = do-finish do-gds \
                    $(call WAY_RUN,final_timing.tcl,6_signoff_func)+WAY_MODE=func \
                    $(call WAY_RUN,final_timing.tcl,6_signoff_shift)+WAY_MODE=shift

way-final: way-route
	$(call way_stage,final,$(WAY_FINAL_INPUTS),$(WAY_FINAL_OUTPUTS),$(WAY_FINAL_TARGETS),$(WAY_DONT_USE))

# TIMING ECO
# The eco variant is repaired from the base variant's routed database, by
# Vt swaps for setup and then for hold, and then finished and timed as the
# base is. Its database is the partition's final one.
WAY_ECO_RESULTS = $(WAY_WORK)/results/asap7/brc_way/eco
WAY_ECO_REPORTS = $(WAY_WORK)/reports/asap7/brc_way/eco
WAY_ECO_INPUTS = build/brc_way/stamps/route \
                 $(addprefix flow/brc_way/,eco.mk final.mk final_timing.tcl) flow/common/eco_timing.tcl \
                 flow/common/eco_hold.tcl flow/common/clock_gate_liberty.tcl constraints/brc_way.flow.sdc \
                 constraints/brc_way.func.sdc \
                 constraints/brc_way.shift.sdc
WAY_ECO_OUTPUTS = $(addprefix $(WAY_ECO_RESULTS)/,5_route.odb 5_route.sdc 6_1_fill.odb 6_1_fill.sdc \
                    6_final.sdc 6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.gds) \
                  $(addprefix $(WAY_ECO_REPORTS)/,5_4_eco.rpt 5_5_eco_hold.rpt 6_signoff_func.rpt 6_signoff_shift.rpt)
WAY_ECO_CONFIG = +DESIGN_CONFIG=$(WAY_ROOT)/flow/brc_way/eco.mk
WAY_ECO_TARGETS = $(call WAY_RUN,../common/eco_timing.tcl,5_4_eco)$(WAY_ECO_CONFIG) \
                  $(call WAY_RUN,../common/eco_hold.tcl,5_5_eco_hold)$(WAY_ECO_CONFIG) \
                  do-finish$(WAY_ECO_CONFIG) do-gds$(WAY_ECO_CONFIG) \
                  $(call WAY_RUN,final_timing.tcl,6_signoff_func)+WAY_MODE=func$(WAY_ECO_CONFIG) \
                  $(call WAY_RUN,final_timing.tcl,6_signoff_shift)+WAY_MODE=shift$(WAY_ECO_CONFIG)

way-eco: way-final
	$(call way_stage,eco,$(WAY_ECO_INPUTS),$(WAY_ECO_OUTPUTS),$(WAY_ECO_TARGETS),$(WAY_DONT_USE))

# Each Liberty view is written in a session with its corner alone.
# The views come from the eco variant.
WAY_VIEWS_TARGETS = $(call WAY_RUN,views_liberty.tcl,7_views_slow)+WAY_VIEW_CORNER=slow$(WAY_ECO_CONFIG) \
                    $(call WAY_RUN,views_liberty.tcl,7_views_typical)+WAY_VIEW_CORNER=typical$(WAY_ECO_CONFIG) \
                    $(call WAY_RUN,views_liberty.tcl,7_views_fast)+WAY_VIEW_CORNER=fast$(WAY_ECO_CONFIG) \
                    $(call WAY_RUN,views_abstract.tcl,7_views_abstract)$(WAY_ECO_CONFIG)

way-views: way-eco
	$(call way_stage,views,$(WAY_VIEWS_INPUTS),$(WAY_VIEWS_OUTPUTS),$(WAY_VIEWS_TARGETS),$(WAY_DONT_USE))

way-route-image: way-final
	cd $(WAY_ROOT) && xvfb-run -a openroad -exit flow/brc_way/route_image.tcl
	convert $(WAY_WORK)/route.png -colors 16 PNG8:$(WAY_ROOT)/runs/brc_way_route.png
