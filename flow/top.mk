# BRC_TOP FLOW
# Each stage runs only when the content of its inputs has changed. Otherwise
# its outputs are touched in order, so that the flow's own make takes them as
# current after a fresh checkout.

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(TOP_ROOT)/flow/brc_top/rtl.mk

FLOW_HOME ?= /opt/orfs/flow
PYTHON3 ?= python3
NUM_CORES ?= 8

TOP_WORK = $(TOP_ROOT)/build/brc_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/brc_top/base
TOP_STAMPS = $(TOP_WORK)/stamps
TOP_STAMP = cd $(TOP_ROOT) && scripts/stage_stamp.sh

# DFFHQx4 has no scan twin, so flops map to DFFHQN and become SDFH after the
# floorplan. The platform sets this list itself, so it is given on the command line.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
TOP_SYNTH_DONT_USE = $(TOP_DONT_USE) *_ASAP7_75t_SL

# PARTITION VIEWS
# The way's LEF and its slow and fast Liberty are written from its placed
# database, one corner a session, because with both corners loaded the fast
# view takes the slow clock-to-output. The copy of its SDC leaves out the port
# drivers (write_timing_model would add the clock driver to every arc), the
# derates and the uncertainty, which the top applies itself. The placed
# partition has no clock tree yet, so its views are timed with an ideal clock
# (flow/brc_top/ideal_clock_lib.py).
WAY_PLACED = build/brc_way/results/asap7/brc_way/base
WAY_ABSTRACT = build/brc_top/way_abstract
WAY_ABSTRACT_WORK = $(TOP_ROOT)/$(WAY_ABSTRACT)/work
WAY_ABSTRACT_RESULTS = $(WAY_ABSTRACT_WORK)/results/asap7/brc_way/base
WAY_ABSTRACT_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_ROOT)/flow/brc_way/config.mk \
                    WORK_HOME=$(WAY_ABSTRACT_WORK) NUM_CORES=$(NUM_CORES) ABSTRACT_SOURCE=3_place
TOP_ABSTRACT_INPUTS = $(WAY_PLACED)/3_place.odb $(WAY_PLACED)/3_place.sdc flow/top.mk \
                      flow/brc_top/ideal_clock_lib.py
TOP_ABSTRACT_OUTPUTS = $(addprefix $(TOP_ROOT)/$(WAY_ABSTRACT)/,brc_way.lef brc_way_slow.lib brc_way_fast.lib)

# Once the partition is routed, its hand-off views (make way-views) take the
# place of the placed abstract, with the clock tree inside them.
WAY_HANDOFF_VIEWS = $(addprefix $(TOP_ROOT)/build/brc_way/handoff/,brc_way.lef brc_way_slow.lib \
                      brc_way_typical.lib brc_way_fast.lib)
ifeq ($(words $(wildcard $(WAY_HANDOFF_VIEWS))),4)
TOP_WAY_VIEWS = $(WAY_HANDOFF_VIEWS)
TOP_WAY_VIEWS_DIR = $(TOP_ROOT)/build/brc_way/handoff
TOP_NEEDS_ABSTRACT =
else
TOP_WAY_VIEWS = $(TOP_ABSTRACT_OUTPUTS)
TOP_WAY_VIEWS_DIR = $(TOP_ROOT)/$(WAY_ABSTRACT)
TOP_NEEDS_ABSTRACT = $(if $(wildcard $(TOP_ROOT)/$(WAY_PLACED)/3_place.odb),top-abstract)
endif

TOP_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_ROOT)/flow/brc_top/config.mk \
           WORK_HOME=$(TOP_WORK) NUM_CORES=$(NUM_CORES) WAY_ABSTRACT_DIR=$(TOP_WAY_VIEWS_DIR)

# RULES
# The manufacturability rules of this level come from scripts/rules. TOP_RULES_DIR
# can point a trial run at another copy of the generated files.
TOP_RULES_DIR ?= $(TOP_ROOT)/build/rules/brc_top
TOP_RULE_FILES = $(TOP_RULES_DIR)/padding.tcl $(TOP_RULES_DIR)/m7_reserve.tcl

$(TOP_ROOT)/build/rules/brc_top/padding.tcl $(TOP_ROOT)/build/rules/brc_top/m7_reserve.tcl &:
	$(MAKE) -f $(TOP_ROOT)/scripts/rules.mk rules-gen LEVEL=brc_top

# STAGE INPUTS
TOP_SYNTH_INPUTS = $(TOP_RTL) constraints/brc_top.flow.sdc flow/top.mk \
                   flow/brc_top/config.mk flow/brc_top/rtl.mk flow/brc_top/blackbox_way.tcl \
                   $(patsubst $(TOP_ROOT)/%,%,$(wildcard $(TOP_WAY_VIEWS)))
TOP_FLOORPLAN_INPUTS = build/brc_top/stamps/synth \
                       $(addprefix flow/brc_top/,floorplan_pre.tcl geometry.tcl pins.tcl macros.tcl regions.tcl tapcell_post.tcl pdn.tcl pdn_stacks.tcl) \
                       $(patsubst $(TOP_ROOT)/%,%,$(wildcard $(TOP_ROOT)/flow/common/scan_swap.tcl $(TOP_ROOT)/flow/brc_top/scan_swap.tcl)) \
                       $(TOP_RULE_FILES)
TOP_PLACE_INPUTS = build/brc_top/stamps/floorplan \
                   $(addprefix flow/brc_top/,padding.tcl detail_place_pre.tcl scan_stitch.tcl scan_turns.tcl geometry.tcl place_report.tcl) \
                   flow/common/vt_plan.tcl
TOP_GRT_INPUTS = build/brc_top/stamps/place flow/brc_top/spine_route.tcl
TOP_CTS_INPUTS = build/brc_top/stamps/place constraints/brc_top.flow.sdc \
                 $(addprefix flow/brc_top/,cts.mk cts_pre.tcl cts_post.tcl cts_balance.tcl clock_slew.tcl clock_report.tcl)
TOP_ROUTE_INPUTS = build/brc_top/stamps/cts $(addprefix flow/brc_top/,route.mk route_pre.tcl route_post.tcl route_hold.tcl grt_hold.tcl cts_balance.tcl \
                   clock_slew.tcl clock_report.tcl) flow/common/clock_stack_room.tcl flow/common/clock_trunks.py \
                   flow/common/clock_trunk_guides.tcl flow/common/clock_trunk_order.py
TOP_ECO_INPUTS = build/brc_top/stamps/final flow/brc_top/eco.mk flow/common/eco_timing.tcl flow/common/eco_hold.tcl \
                 flow/common/clock_gate_liberty.tcl \
                 $(addprefix flow/brc_top/,final.mk final_timing.tcl) \
                 constraints/brc_top.flow.sdc constraints/brc_top.func.sdc constraints/brc_top.shift.sdc
TOP_VIEWS_INPUTS = build/brc_top/stamps/eco flow/common/views_liberty.tcl flow/brc_top/views_abstract.tcl
TOP_FINAL_INPUTS = build/brc_top/stamps/route $(addprefix flow/brc_top/,final.mk final_timing.tcl) \
                   flow/common/clock_gate_liberty.tcl \
                   constraints/brc_top.func.sdc constraints/brc_top.shift.sdc

# STAGE OUTPUTS
# Without the partition's views synthesis stops at the netlist, because the
# database needs the way's LEF.
ifneq ($(words $(wildcard $(TOP_WAY_VIEWS))),0)
TOP_SYNTH_TARGETS = clean_synth synth
TOP_SYNTH_OUTPUTS = $(addprefix $(TOP_RESULTS)/,1_1_yosys_canonicalize.rtlil \
                      1_2_yosys.v 1_2_yosys.sdc 1_synth.odb 1_synth.sdc)
else
TOP_SYNTH_TARGETS = clean_synth $(TOP_RESULTS)/1_2_yosys.v
TOP_SYNTH_OUTPUTS = $(addprefix $(TOP_RESULTS)/,1_1_yosys_canonicalize.rtlil 1_2_yosys.v 1_2_yosys.sdc)
endif
TOP_FLOORPLAN_OUTPUTS = $(addprefix $(TOP_RESULTS)/,2_1_floorplan.odb 2_1_floorplan.sdc \
                          2_2_floorplan_macro.odb 2_3_floorplan_tapcell.odb 2_4_floorplan_pdn.odb \
                          2_floorplan.odb 2_floorplan.sdc)
TOP_PLACE_OUTPUTS = $(addprefix $(TOP_RESULTS)/,3_1_place_gp_skip_io.odb 3_2_place_iop.odb \
                      3_3_place_gp.odb 3_4_place_resized.odb 3_5_place_dp.odb 3_place.odb 3_place.sdc)
TOP_GRT_OUTPUTS = $(TOP_RESULTS)/3_grt_spine.odb $(TOP_WORK)/reports/asap7/brc_top/base/3_grt_spine.rpt
TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/brc_top/eco
TOP_ECO_REPORTS = $(TOP_WORK)/reports/asap7/brc_top/eco
TOP_ECO_OUTPUTS = $(addprefix $(TOP_ECO_RESULTS)/,5_route.odb 5_route.sdc 6_1_fill.odb 6_1_fill.sdc \
                    6_final.sdc 6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.gds) \
                  $(addprefix $(TOP_ECO_REPORTS)/,5_4_eco.rpt 5_5_eco_hold.rpt 6_signoff_func.rpt 6_signoff_shift.rpt)
TOP_HANDOFF = $(TOP_WORK)/handoff
TOP_VIEWS_OUTPUTS = $(addprefix $(TOP_HANDOFF)/,brc_top.lef brc_top_slow.lib brc_top_typical.lib brc_top_fast.lib \
                      brc_top.v brc_top_slow.spef brc_top_fast.spef brc_top.sdc brc_top.gds)
TOP_CTS_OUTPUTS = $(addprefix $(TOP_RESULTS)/,4_1_cts.odb 4_cts.odb 4_cts.sdc)
TOP_ROUTE_OUTPUTS = $(addprefix $(TOP_RESULTS)/,5_1_grt.odb 5_1_grt.sdc 5_1_trunks_alone.odb 5_2_route.odb \
                      5_3_fillcell.odb 5_route.odb 5_route.sdc)
TOP_FINAL_OUTPUTS = $(addprefix $(TOP_RESULTS)/,6_1_fill.odb 6_1_fill.sdc 6_final.sdc 6_final.odb \
                      6_final.def 6_final.v 6_final.spef 6_final.gds) \
                    $(addprefix $(TOP_WORK)/reports/asap7/brc_top/base/,6_signoff_func.rpt 6_signoff_shift.rpt)

# top_stage NAME, inputs, outputs, flow targets, dont-use cells, further flow variables
define top_stage
	@if $(TOP_STAMP) check $(TOP_STAMPS)/$(1) $(3) -- $(2); then \
	  echo "brc_top $(1): inputs unchanged, stage kept"; \
	else \
	  start=$$(date +%s); \
	  $(foreach target,$(4),$(TOP_ORFS) DONT_USE_CELLS='$(5)' TOP_RULES_DIR=$(TOP_RULES_DIR) $(6) $(subst +, ,$(target)) &&) \
	  $(TOP_STAMP) save $(TOP_STAMPS)/$(1) -- $(2) && \
	  echo "brc_top $(1): $$(( $$(date +%s) - start )) s"; \
	fi
endef

.PHONY: top-abstract top-synth top-synth-stage top-synth-netlist top-floorplan top-place top-place-odb \
        top-grt top-place-image top-cts top-route top-final top-eco top-views

top-abstract:
	@test -f $(TOP_ROOT)/$(WAY_PLACED)/3_place.odb || \
	  { echo "brc_top abstract: $(WAY_PLACED)/3_place.odb is missing: place the partition first"; exit 1; }
	@if $(TOP_STAMP) check $(TOP_STAMPS)/abstract $(TOP_ABSTRACT_OUTPUTS) -- $(TOP_ABSTRACT_INPUTS); then \
	  echo "brc_top abstract: inputs unchanged, views kept"; \
	else \
	  mkdir -p $(WAY_ABSTRACT_RESULTS) && \
	  cp $(TOP_ROOT)/$(WAY_PLACED)/3_place.odb $(WAY_ABSTRACT_RESULTS)/3_place.odb && \
	  grep -v -E '^(set_driving_cell|set_timing_derate|set_clock_uncertainty) ' \
	    $(TOP_ROOT)/$(WAY_PLACED)/3_place.sdc >$(WAY_ABSTRACT_RESULTS)/3_place.sdc && \
	  for corner in slow fast; do \
	    $(WAY_ABSTRACT_ORFS) CORNERS=$$corner do-generate_abstract && \
	    $(PYTHON3) $(TOP_ROOT)/flow/brc_top/ideal_clock_lib.py $(WAY_ABSTRACT_RESULTS)/brc_way_$$corner.lib \
	      $(TOP_ROOT)/$(WAY_ABSTRACT)/brc_way_$$corner.lib $$corner || exit 1; \
	  done && \
	  cp $(WAY_ABSTRACT_RESULTS)/brc_way.lef $(TOP_ROOT)/$(WAY_ABSTRACT)/ && \
	  $(TOP_STAMP) save $(TOP_STAMPS)/abstract -- $(TOP_ABSTRACT_INPUTS); \
	fi

# Synthesis reads the partition's views when they exist, and the way's RTL as
# a black box before that, which CI uses for the early sign-off run.
# The stage itself runs in a second make, which sees the views that
# top-abstract may just have written.
top-synth: $(TOP_NEEDS_ABSTRACT)
	@$(MAKE) --no-print-directory -f $(TOP_ROOT)/flow/top.mk top-synth-stage NUM_CORES=$(NUM_CORES)

top-synth-stage:
	$(call top_stage,synth,$(TOP_SYNTH_INPUTS),$(TOP_SYNTH_OUTPUTS),$(TOP_SYNTH_TARGETS),$(TOP_SYNTH_DONT_USE))
	@grep -E "^ +[0-9]+ +[0-9.E+]+ brc_top$$|Chip area for top module" \
	  $(TOP_WORK)/reports/asap7/brc_top/base/synth_stat.txt

top-synth-netlist:
	@echo build/brc_top/results/asap7/brc_top/base/1_2_yosys.v

top-floorplan: top-synth $(TOP_RULE_FILES)
	@test -f $(TOP_WAY_VIEWS_DIR)/brc_way.lef || \
	  { echo "brc_top floorplan: no partition views in $(TOP_WAY_VIEWS_DIR)"; exit 1; }
	$(call top_stage,floorplan,$(TOP_FLOORPLAN_INPUTS),$(TOP_FLOORPLAN_OUTPUTS),do-floorplan,$(TOP_DONT_USE))

top-place: top-floorplan
	$(call top_stage,place,$(TOP_PLACE_INPUTS),$(TOP_PLACE_OUTPUTS),do-place,$(TOP_DONT_USE))

top-place-odb:
	@echo build/brc_top/results/asap7/brc_top/base/3_place.odb

# Global route of the placed top, before the clock tree, to size the spine.
top-grt: top-place
	$(call top_stage,grt,$(TOP_GRT_INPUTS),$(TOP_GRT_OUTPUTS),run,$(TOP_DONT_USE),RUN_SCRIPT=$(TOP_ROOT)/flow/brc_top/spine_route.tcl RUN_LOG_NAME_STEM=3_grt_spine)

top-place-image: top-place
	cd $(TOP_ROOT) && openroad -no_init -exit flow/brc_top/place_image.tcl
	cd $(TOP_ROOT) && QT_QPA_PLATFORM=offscreen $(PYTHON3) flow/brc_top/place_image.py \
	  build/brc_top/image/outlines.txt runs/brc_top_place.png

# CLOCK TREE, ROUTING AND FINAL
# These stages need the routed partition's views, with its clock tree.
top-cts: top-place
	@test "$(TOP_WAY_VIEWS_DIR)" = "$(TOP_ROOT)/build/brc_way/handoff" || \
	  { echo "brc_top cts: the routed partition's views are missing: make way-views first"; exit 1; }
	$(call top_stage,cts,$(TOP_CTS_INPUTS),$(TOP_CTS_OUTPUTS),do-cts,$(TOP_DONT_USE))

# A script run as a flow target: script relative to flow/brc_top, log name
TOP_RUN = run+RUN_SCRIPT=$(TOP_ROOT)/flow/brc_top/$(1)+RUN_LOG_NAME_STEM=$(2)

# The clock trunks are routed and fixed in the global route database before
# the detailed route.
TOP_ROUTE_TARGETS = do-5_1_grt $(call TOP_RUN,../common/clock_trunks.py,5_1_trunks) \
                    $(call TOP_RUN,../common/clock_trunk_guides.tcl,5_1_trunk_guides) \
                    do-5_2_route $(call TOP_RUN,../common/clock_trunk_order.py,5_2_trunk_order) \
                    do-5_3_fillcell do-5_route do-5_route.sdc

top-route: top-cts
	$(call top_stage,route,$(TOP_ROUTE_INPUTS),$(TOP_ROUTE_OUTPUTS),$(TOP_ROUTE_TARGETS),$(TOP_DONT_USE))

# Sign-off timing reads each mode's SDC in a session of its own.
TOP_FINAL_TARGETS = do-finish do-gds \
                    $(call TOP_RUN,final_timing.tcl,6_signoff_func)+TOP_MODE=func \
                    $(call TOP_RUN,final_timing.tcl,6_signoff_shift)+TOP_MODE=shift

top-final: top-route
	$(call top_stage,final,$(TOP_FINAL_INPUTS),$(TOP_FINAL_OUTPUTS),$(TOP_FINAL_TARGETS),$(TOP_DONT_USE))

# TIMING ECO
# As in the partition: Vt swaps for setup on the routed database, then
# slower Vt swaps on the hold paths left under the margin on the extracted
# wires (flow/common/eco_hold.tcl). The stock final stage runs in the eco variant,
# whose database is the top's final one.
TOP_ECO_CONFIG = +DESIGN_CONFIG=$(TOP_ROOT)/flow/brc_top/eco.mk
TOP_ECO_TARGETS = $(call TOP_RUN,../common/eco_timing.tcl,5_4_eco)$(TOP_ECO_CONFIG) \
                  $(call TOP_RUN,../common/eco_hold.tcl,5_5_eco_hold)$(TOP_ECO_CONFIG) \
                  do-finish$(TOP_ECO_CONFIG) do-gds$(TOP_ECO_CONFIG) \
                  $(call TOP_RUN,final_timing.tcl,6_signoff_func)+TOP_MODE=func$(TOP_ECO_CONFIG) \
                  $(call TOP_RUN,final_timing.tcl,6_signoff_shift)+TOP_MODE=shift$(TOP_ECO_CONFIG)

top-eco: top-final
	$(call top_stage,eco,$(TOP_ECO_INPUTS),$(TOP_ECO_OUTPUTS),$(TOP_ECO_TARGETS),$(TOP_DONT_USE))

# HAND-OFF VIEWS
# Each Liberty view is written in a session with its corner alone, from the
# eco variant.
TOP_VIEW_VARS = +VIEW_HANDOFF=$(TOP_HANDOFF)+VIEW_FLOW_SDC=$(TOP_ROOT)/constraints/brc_top.flow.sdc$(TOP_ECO_CONFIG)
TOP_VIEWS_TARGETS = $(call TOP_RUN,../common/views_liberty.tcl,7_views_slow)+VIEW_CORNER=slow$(TOP_VIEW_VARS) \
                    $(call TOP_RUN,../common/views_liberty.tcl,7_views_typical)+VIEW_CORNER=typical$(TOP_VIEW_VARS) \
                    $(call TOP_RUN,../common/views_liberty.tcl,7_views_fast)+VIEW_CORNER=fast$(TOP_VIEW_VARS) \
                    $(call TOP_RUN,views_abstract.tcl,7_views_abstract)$(TOP_VIEW_VARS)

top-views: top-eco
	$(call top_stage,views,$(TOP_VIEWS_INPUTS),$(TOP_VIEWS_OUTPUTS),$(TOP_VIEWS_TARGETS),$(TOP_DONT_USE))
