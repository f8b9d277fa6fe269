REPO_DIR   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD_DIR  ?= $(REPO_DIR)/build
RULES_DIR  := $(BUILD_DIR)/rules
LEVEL      ?= brc_way
THREADS    ?= 4
OPENROAD   ?= openroad
# The flow's place on this machine, as in flow/top.mk and flow/way.mk, so that
# the test cases run from a bare environment too.
FLOW_HOME  ?= /opt/orfs/flow
export FLOW_HOME
RUN_PYTHON := $(OPENROAD) -python -no_init -no_splash -threads $(THREADS) -exit

# Test cases run through the stock flow. DFFHQx4 has no scan twin, and the
# platform overwrites DONT_USE_CELLS from a design config, so it is passed here.
CASE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
TEST_DIR      := $(RULES_DIR)/test
ORFS_CASE      = $(MAKE) -f $(FLOW_HOME)/Makefile FLOW_VARIANT=base NUM_CORES=$(THREADS) \
                 REPO_DIR=$(REPO_DIR) DONT_USE_CELLS='$(CASE_DONT_USE)'

.PHONY: rules-gen rules-count trunk-segments floorplan-check test-rules test-floorplan

# RULE FILES
rules-gen:
	$(RUN_PYTHON) $(REPO_DIR)/scripts/rules/generate_rules.py --level $(LEVEL) \
	  --out $(RULES_DIR)/$(LEVEL) $(if $(ODB),--odb $(ODB)) $(if $(DIE),--die "$(DIE)") \
	  --config $(REPO_DIR)/flow/$(LEVEL)/config.mk

# RULE COUNTS
rules-count:
	$(RUN_PYTHON) $(REPO_DIR)/scripts/rules/count_rules.py --level $(LEVEL) \
	  --odb $(or $(ODB),$(firstword $(wildcard $(BUILD_DIR)/$(LEVEL)/*/6_final.odb \
	  $(BUILD_DIR)/$(LEVEL)/results/asap7/$(LEVEL)/*/6_final.odb)),missing.odb) \
	  --out $(RULES_DIR)/$(LEVEL)

# TRUNK SEGMENTS BY KIND
# Sorts the clock trunk segments of the last count, on the database that it
# counted, into pin links, pin access jogs and runs.
trunk-segments:
	cd $(REPO_DIR) && $(RUN_PYTHON) $(REPO_DIR)/scripts/rules/sort_trunk_segments.py \
	  --violations $(RULES_DIR)/$(LEVEL)/violations.txt

# FLOORPLAN AND SCAN TARGETS
PLACED_ODB = $(or $(ODB),$(firstword $(wildcard $(BUILD_DIR)/$(LEVEL)/*/3_place.odb \
             $(BUILD_DIR)/$(LEVEL)/results/asap7/$(LEVEL)/*/3_place.odb)),missing.odb)
CHAINS    ?= $(firstword $(wildcard $(BUILD_DIR)/$(LEVEL)/scan_chains.txt \
             $(BUILD_DIR)/$(LEVEL)/results/asap7/$(LEVEL)/*/scan_chains.txt))

floorplan-check:
	$(RUN_PYTHON) $(REPO_DIR)/scripts/check_floorplan.py --level $(LEVEL) --odb $(PLACED_ODB) \
	  $(if $(CHAINS),--chains $(CHAINS))

# RULE TESTS
# The scan case is routed once with each level's layer plan. Its die is
# fixed in its config, so the top's M7 reserve is generated for that die.
CASE_DIE := 0 0 30 30

$(TEST_DIR)/%/padding.tcl: $(REPO_DIR)/scripts/rules/generate_rules.py $(REPO_DIR)/scripts/rules/rules_common.py
	$(RUN_PYTHON) $(REPO_DIR)/scripts/rules/generate_rules.py --level $* --out $(TEST_DIR)/$* --die "$(CASE_DIE)"

$(TEST_DIR)/case_%/results/asap7/scan_case/base/5_route.odb: $(TEST_DIR)/brc_%/padding.tcl
	$(ORFS_CASE) DESIGN_CONFIG=$(REPO_DIR)/tests/cases/scan_case/config.mk WORK_HOME=$(TEST_DIR)/case_$* \
	  RULES_DIR=$(TEST_DIR)/brc_$* CASE_LEVEL=brc_$* route

test-rules: $(TEST_DIR)/case_way/results/asap7/scan_case/base/5_route.odb \
            $(TEST_DIR)/case_top/results/asap7/scan_case/base/5_route.odb
	bash $(REPO_DIR)/tests/rules/run_tests.sh $(TEST_DIR) "$(RUN_PYTHON)"

# FLOORPLAN TESTS
$(TEST_DIR)/way_case/results/asap7/way_case/base/3_place.odb: $(TEST_DIR)/brc_way/padding.tcl
	$(ORFS_CASE) DESIGN_CONFIG=$(REPO_DIR)/tests/cases/way_case/config.mk WORK_HOME=$(TEST_DIR)/way_case \
	  RULES_DIR=$(TEST_DIR)/brc_way place

test-floorplan: $(TEST_DIR)/way_case/results/asap7/way_case/base/3_place.odb
	bash $(REPO_DIR)/tests/floorplan/run_tests.sh $(TEST_DIR) "$(RUN_PYTHON)"
