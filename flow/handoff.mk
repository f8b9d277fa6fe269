# HAND-OFF CONSTRAINTS, LAYOUT AND READ-BACK
# The sign-off SDCs count the port budgets from the layout's mean clock
# arrival through the sign-off helper, which integration does not have, so the
# hand-off SDCs carry those references as numbers. Each is held to its sign-off
# SDC at every endpoint within HANDOFF_TOLERANCE_PS.
HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HANDOFF_SCRIPTS = $(HANDOFF_ROOT)/flow/handoff
HANDOFF_WORK ?= $(HANDOFF_ROOT)/build/handoff_check
HANDOFF_SIGNOFF ?= $(HANDOFF_ROOT)/build/signoff/brc_top-$(BRC_CLK_PERIOD_PS)
HANDOFF_AFTER ?= way-views top-views
HANDOFF_TOLERANCE_PS = 0.5
HANDOFF_MODES = func shift
HANDOFF_CORNERS = slow fast
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3

# LIBRARIES
# All three Vt flavours of the kit at the corner, the SRAM and, at the top, the
# partition's hand-off view.
HANDOFF_PLATFORM = $(FLOW_HOME)/platforms/asap7
HANDOFF_NLDM = $(HANDOFF_PLATFORM)/lib/NLDM
HANDOFF_CELL_FILES = $(HANDOFF_NLDM)/asap7sc7p5t_AO_VT_CORNER_nldm_211120.lib.gz \
                     $(HANDOFF_NLDM)/asap7sc7p5t_INVBUF_VT_CORNER_nldm_220122.lib.gz \
                     $(HANDOFF_NLDM)/asap7sc7p5t_OA_VT_CORNER_nldm_211120.lib.gz \
                     $(HANDOFF_WORK)/liberty/asap7sc7p5t_SEQ_VT_CORNER_nldm_220123.lib \
                     $(HANDOFF_NLDM)/asap7sc7p5t_SIMPLE_VT_CORNER_nldm_211120.lib.gz
handoff_cells = $(foreach vt,RVT LVT SLVT,$(subst CORNER,$(1),$(subst VT_,$(vt)_,$(HANDOFF_CELL_FILES)))) \
                $(HANDOFF_NLDM)/fakeram_256x128.lib
HANDOFF_CELLS_slow = $(call handoff_cells,SS)
HANDOFF_CELLS_fast = $(call handoff_cells,FF)
HANDOFF_SIGNOFF_CORNER_slow = SS
HANDOFF_SIGNOFF_CORNER_fast = FF
handoff_libs = $(HANDOFF_CELLS_$(2)) $(if $(filter brc_top,$(1)),$(WAY_HANDOFF)/brc_way_$(2).lib)

# The kit's clock gates carry a when condition on their CLK to GCLK fall arc.
# With scan_en held at 1 in shift, OpenSTA then takes GCLK as a constant and
# leaves every gated register without a clock, so the sessions read the
# sequential libraries without that condition, as sign-off timing does. One
# line goes in each clock gate cell.
$(HANDOFF_WORK)/liberty/%.lib: $(HANDOFF_NLDM)/%.lib
	@mkdir -p $(@D)
	@awk '/when : "\(ENA\) \+ \(!ENA \* SE\)";/ && previous ~ /timing_type : combinational_fall;/ {next} \
	  {previous = $$0; print}' $< >$@.partial
	@test $$(( $$(wc -l <$<) - $$(wc -l <$@.partial) )) -eq $$(grep -c '^ *cell (ICG' $<) || \
	  { echo "$<: the clock gate arcs are not as expected"; rm -f $@.partial; exit 1; }
	@mv $@.partial $@

# LEVELS
HANDOFF_RESULTS_brc_way = $(WAY_ECO_RESULTS)
HANDOFF_RESULTS_brc_top = $(TOP_ECO_RESULTS)
HANDOFF_VIEWS_brc_way = $(WAY_HANDOFF)
HANDOFF_VIEWS_brc_top = $(TOP_HANDOFF)
HANDOFF_STAMP_brc_way = $(WAY_STAMPS)/views
HANDOFF_STAMP_brc_top = $(TOP_STAMPS)/views

# The func SDC keeps the name that the views stage gave it.
handoff_sdc = $(HANDOFF_VIEWS_$(1))/$(1)$(if $(filter func,$(2)),,_$(2)).sdc

# handoff_timing FOLDER, CORNER, SDC, STEM, LIBRARIES, DESIGN VARIABLES, TOOL
# One timing session in $(HANDOFF_WORK)/FOLDER, logged to STEM.log.
define handoff_timing
	@mkdir -p $(HANDOFF_WORK)/$(1)
	@cd $(HANDOFF_WORK)/$(1) && \
	  HANDOFF_LIBS='$(5)' HANDOFF_CORNER=$(2) HANDOFF_SDC=$(3) HANDOFF_ROOT=$(HANDOFF_ROOT) \
	  HANDOFF_FIGURES=$(4).figures $(6) \
	  $(7) -no_splash -threads 1 -exit $(HANDOFF_SCRIPTS)/timing.tcl >$(4).log 2>&1 || \
	  { tail -n 5 $(4).log; echo "$(1) $(2): timing session failed, see $(HANDOFF_WORK)/$(1)/$(4).log"; \
	    rm -f $(4).figures $(4).reference; exit 1; }
endef

# handoff_compare LABEL, EXPECTED, ACTUAL, TARGET
define handoff_compare
	@tclsh $(HANDOFF_SCRIPTS)/compare.tcl "$(1)" $(HANDOFF_TOLERANCE_PS) $(2) $(3) >$(4).partial || \
	  { cat $(4).partial; rm -f $(4).partial; exit 1; }
	@mv $(4).partial $(4)
	@cat $(4)
endef

# SESSIONS OF ONE LEVEL, MODE AND CORNER
# With the sign-off SDC, the session also notes each budget and its clock
# reference. The standalone SDC is timed on the same database and SPEF.
define handoff_session
$(HANDOFF_WORK)/$(1)/$(2)_$(3)_signoff.reference $(HANDOFF_WORK)/$(1)/$(2)_$(3)_signoff.figures &: \
    $(HANDOFF_RESULTS_$(1))/6_final.odb $(HANDOFF_RESULTS_$(1))/6_final.spef \
    $(HANDOFF_ROOT)/constraints/$(1).$(2).sdc $(HANDOFF_SCRIPTS)/timing.tcl $(call handoff_libs,$(1),$(3)) \
    | $(HANDOFF_AFTER)
	$(call handoff_timing,$(1),$(3),$(HANDOFF_ROOT)/constraints/$(1).$(2).sdc,$(2)_$(3)_signoff,\
	  $(call handoff_libs,$(1),$(3)),HANDOFF_ODB=$(HANDOFF_RESULTS_$(1))/6_final.odb HANDOFF_SPEF=$(HANDOFF_RESULTS_$(1))/6_final.spef \
	  HANDOFF_REFERENCE=$(2)_$(3)_signoff.reference,openroad -no_init)

$(HANDOFF_WORK)/$(1)/$(2)_$(3)_standalone.figures: $(call handoff_sdc,$(1),$(2)) \
    $(HANDOFF_RESULTS_$(1))/6_final.odb $(HANDOFF_RESULTS_$(1))/6_final.spef \
    $(HANDOFF_SCRIPTS)/timing.tcl $(call handoff_libs,$(1),$(3))
	@! grep -n -E '/opt/signoff|at_mean_arrival|mean_clock_arrival' $$< || \
	  { echo "$$<: not a standalone SDC"; exit 1; }
	$(call handoff_timing,$(1),$(3),$$<,$(2)_$(3)_standalone,\
	  $(call handoff_libs,$(1),$(3)),HANDOFF_ODB=$(HANDOFF_RESULTS_$(1))/6_final.odb HANDOFF_SPEF=$(HANDOFF_RESULTS_$(1))/6_final.spef,openroad -no_init)

$(HANDOFF_WORK)/$(1)/$(2)_$(3).compared: $(HANDOFF_WORK)/$(1)/$(2)_$(3)_signoff.figures \
    $(HANDOFF_WORK)/$(1)/$(2)_$(3)_standalone.figures $(HANDOFF_SCRIPTS)/compare.tcl
	$(call handoff_compare,$(1) $(2) $(3) (sign-off SDC / hand-off SDC),$$(word 1,$$^),$$(word 2,$$^),$$@)
endef

# STANDALONE SDC OF ONE LEVEL AND MODE
# It also follows the views stage's stamp, because that stage writes a copy of
# the sign-off SDC under the same name.
define handoff_mode
$(call handoff_sdc,$(1),$(2)): $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(1)/$(2)_$(corner)_signoff.reference) \
    $(HANDOFF_ROOT)/constraints/$(1).$(2).sdc $(HANDOFF_SCRIPTS)/write_sdc.tcl $(wildcard $(HANDOFF_STAMP_$(1)))
	cd $(HANDOFF_ROOT) && tclsh flow/handoff/write_sdc.tcl constraints/$(1).$(2).sdc $$@ $(1) \
	  $(foreach corner,$(HANDOFF_CORNERS),$(corner) $(HANDOFF_WORK)/$(1)/$(2)_$(corner)_signoff.reference)
endef

# TOP READ-BACK
# The top's hand-off netlist and SPEF with the partition's hand-off Liberty
# and the standalone SDC, in sta, against the top's sign-off run. That run
# must have timed the current database.
define handoff_readback
$(HANDOFF_WORK)/readback/$(1)_$(2).figures: $(TOP_HANDOFF)/brc_top.v $(TOP_HANDOFF)/brc_top_$(2).spef \
    $(call handoff_sdc,brc_top,$(1)) $(HANDOFF_SCRIPTS)/timing.tcl $(call handoff_libs,brc_top,$(2)) \
    | $(HANDOFF_AFTER)
	$(call handoff_timing,readback,$(2),$(call handoff_sdc,brc_top,$(1)),$(1)_$(2),\
	  $(call handoff_libs,brc_top,$(2)),HANDOFF_NETLIST=$(TOP_HANDOFF)/brc_top.v \
	  HANDOFF_DESIGN=brc_top HANDOFF_SPEF=$(TOP_HANDOFF)/brc_top_$(2).spef,sta -no_init)

$(HANDOFF_WORK)/readback/$(1)_$(2).compared: $(HANDOFF_WORK)/readback/$(1)_$(2).figures \
    $(HANDOFF_SIGNOFF)/timing/$(1)/$(HANDOFF_SIGNOFF_CORNER_$(2))/sta.tsv $(HANDOFF_SCRIPTS)/compare.tcl
	@recorded=$$$$(grep -o '"[^"]*brc_top/eco/6_final.odb": *"[0-9a-f]*"' $(HANDOFF_SIGNOFF)/report.json | grep -o '[0-9a-f]\{64\}'); \
	  current=$$$$(sha256sum <$(TOP_ECO_RESULTS)/6_final.odb | cut -d' ' -f1); \
	  test -n "$$$$recorded" && test "$$$$recorded" = "$$$$current" || \
	  { echo "$(HANDOFF_SIGNOFF) did not time the current brc_top database"; exit 1; }
	$(call handoff_compare,brc_top $(1) $(2) (sign-off run / read-back),$$(word 2,$$^),$$(word 1,$$^),$$@)
endef

$(foreach level,brc_way brc_top,$(foreach mode,$(HANDOFF_MODES),\
  $(eval $(call handoff_mode,$(level),$(mode))) \
  $(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_session,$(level),$(mode),$(corner))))))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_readback,$(mode),$(corner)))))

# PARTITION LAYOUT
# The kit has no SRAM layout, so each SRAM stands in the GDS as a placed
# reference to an empty cell. The top's GDS comes from the views stage.
$(WAY_HANDOFF)/brc_way.gds: $(WAY_ECO_RESULTS)/6_final.gds | $(HANDOFF_AFTER)
	cp $< $@.partial
	mv $@.partial $@

# VIEWS READ BACK
HANDOFF_VIEW_FILES = $(WAY_HANDOFF)/brc_way.gds $(TOP_HANDOFF)/brc_top.gds \
                     $(foreach level,brc_way brc_top,$(HANDOFF_VIEWS_$(level))/$(level).lef $(HANDOFF_VIEWS_$(level))/$(level).v \
                       $(foreach corner,slow typical fast,$(HANDOFF_VIEWS_$(level))/$(level)_$(corner).lib))

$(HANDOFF_WORK)/readback/views.txt: $(HANDOFF_VIEW_FILES) $(addprefix $(HANDOFF_SCRIPTS)/,readback_lef.tcl readback_netlist.tcl readback_gds.py) \
    $(call handoff_libs,brc_top,slow) \
    | $(HANDOFF_AFTER)
	@mkdir -p $(HANDOFF_WORK)/readback
	@cmp -s $(TOP_ECO_RESULTS)/6_final.gds $(TOP_HANDOFF)/brc_top.gds || \
	  { echo "$(TOP_HANDOFF)/brc_top.gds is not the final layout"; exit 1; }
	@cd $(HANDOFF_WORK)/readback && \
	  HANDOFF_TECH_LEF=$(HANDOFF_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	  HANDOFF_LEFS='$(WAY_HANDOFF)/brc_way.lef $(TOP_HANDOFF)/brc_top.lef' \
	  openroad -no_init -no_splash -exit $(HANDOFF_SCRIPTS)/readback_lef.tcl >lef.log 2>&1 || { tail -n 5 lef.log; exit 1; }
	@cd $(HANDOFF_WORK)/readback && \
	  HANDOFF_LIBS='$(HANDOFF_CELLS_slow)' HANDOFF_VIEW_LIBS='$(foreach corner,slow typical fast,$(WAY_HANDOFF)/brc_way_$(corner).lib)' \
	  HANDOFF_NETLIST=$(WAY_HANDOFF)/brc_way.v HANDOFF_DESIGN=brc_way HANDOFF_MACROS=fakeram_256x128 \
	  sta -no_init -no_splash -exit $(HANDOFF_SCRIPTS)/readback_netlist.tcl >brc_way_netlist.log 2>&1 || \
	  { tail -n 5 brc_way_netlist.log; exit 1; }
	@cd $(HANDOFF_WORK)/readback && \
	  HANDOFF_LIBS='$(call handoff_libs,brc_top,slow)' \
	  HANDOFF_VIEW_LIBS='$(foreach corner,slow typical fast,$(TOP_HANDOFF)/brc_top_$(corner).lib)' \
	  HANDOFF_NETLIST=$(TOP_HANDOFF)/brc_top.v HANDOFF_DESIGN=brc_top HANDOFF_MACROS='fakeram_256x128 brc_way' \
	  sta -no_init -no_splash -exit $(HANDOFF_SCRIPTS)/readback_netlist.tcl >brc_top_netlist.log 2>&1 || \
	  { tail -n 5 brc_top_netlist.log; exit 1; }
	@cd $(HANDOFF_WORK)/readback && \
	  $(PYTHON_EXE) $(HANDOFF_SCRIPTS)/readback_gds.py brc_way $(WAY_HANDOFF)/brc_way.gds fakeram_256x128 >gds.log 2>&1 && \
	  $(PYTHON_EXE) $(HANDOFF_SCRIPTS)/readback_gds.py brc_top $(TOP_HANDOFF)/brc_top.gds fakeram_256x128 >>gds.log 2>&1 || \
	  { tail -n 5 gds.log; exit 1; }
	@cd $(HANDOFF_WORK)/readback && \
	  grep -h -E '^(LEF|Liberty|Verilog|GDS) ' lef.log brc_way_netlist.log brc_top_netlist.log gds.log >$@.partial
	@test $$(grep -c . $@.partial) -eq 14 || { cat $@.partial; echo "expected 14 read-back lines"; exit 1; }
	@mv $@.partial $@
	@cat $@

# RULE COUNTERS AND REPORTS
# The counters, their generator and the level's rule files go with its views,
# and the counts are taken again on the level's final database. A count above
# zero does not stop the hand-off, since signoff/pending lists it, but a rule
# that did not evaluate does.
HANDOFF_RULE_SCRIPTS = $(addprefix $(HANDOFF_ROOT)/scripts/rules/,count_rules.py generate_rules.py rules_common.py)
HANDOFF_RULE_FILES_brc_way = clock_layers.tcl padding.tcl padded_masters.txt
HANDOFF_RULE_FILES_brc_top = $(HANDOFF_RULE_FILES_brc_way) m7_reserve.tcl

define handoff_rules
$(HANDOFF_VIEWS_$(1))/rules/counts.txt: $(HANDOFF_RESULTS_$(1))/6_final.odb $(HANDOFF_RULE_SCRIPTS) \
    $(addprefix $(HANDOFF_ROOT)/build/rules/$(1)/,$(HANDOFF_RULE_FILES_$(1))) | $(HANDOFF_AFTER)
	@mkdir -p $$(@D)
	@rm -f $$@
	cp $(HANDOFF_RULE_SCRIPTS) $(addprefix $(HANDOFF_ROOT)/build/rules/$(1)/,$(HANDOFF_RULE_FILES_$(1))) $$(@D)/
	-openroad -python -no_init -no_splash -threads 1 -exit $(HANDOFF_ROOT)/scripts/rules/count_rules.py \
	  --level $(1) --odb $$< --out $$(@D) >$$(@D)/count.log 2>&1
	@test -f $$@ && test $$$$(grep -c -E '^(clock_trunk_layers|cell_padding|m7_track_reserve) [0-9]+$$$$' $$@) -eq 3 || \
	  { tail -n 5 $$(@D)/count.log; rm -f $$@; echo "$(1): a rule count did not evaluate"; exit 1; }
	@cat $$@
endef

$(foreach level,brc_way brc_top,$(eval $(call handoff_rules,$(level))))

# TARGETS
HANDOFF_SDCS = $(foreach level,brc_way brc_top,$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,$(level),$(mode))))
HANDOFF_COMPARED = $(foreach level,brc_way brc_top,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
                     $(HANDOFF_WORK)/$(level)/$(mode)_$(corner).compared))) \
                   $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/readback/$(mode)_$(corner).compared))

.PHONY: handoff-sdc handoff-gds handoff-rules handoff-check

handoff-sdc: $(HANDOFF_SDCS)

handoff-gds: $(WAY_HANDOFF)/brc_way.gds

handoff-rules: $(foreach level,brc_way brc_top,$(HANDOFF_VIEWS_$(level))/rules/counts.txt)

handoff-check: $(HANDOFF_COMPARED) $(HANDOFF_WORK)/readback/views.txt
	@cat $^ >$(HANDOFF_WORK)/summary.txt
	@echo "hand-off checks passed: $(HANDOFF_WORK)/summary.txt"
