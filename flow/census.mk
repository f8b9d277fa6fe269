# PATH CENSUS
# Worst setup paths at SS per pipeline cycle of one database, with ideal
# clocks before the tree (make census-way CENSUS_STAGE=3_place). After the
# tree, CENSUS_PROPAGATED=1 times the built clocks, and CENSUS_GLOBAL_ROUTE=1
# routes the database globally first, or CENSUS_SPEF names the extracted
# parasitics of a routed one. Tables land in build/census.
CENSUS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CENSUS_STAGE ?= 3_place
CENSUS_VARIANT ?= base
CENSUS_PATHS ?= 5
CENSUS_DIR = $(CENSUS_ROOT)/build/census
CENSUS_NAME = $(CENSUS_STAGE)$(if $(CENSUS_GLOBAL_ROUTE),_grt)
CENSUS_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile NUM_CORES=2 run RUN_SCRIPT=$(CENSUS_ROOT)/flow/common/census.tcl \
              CENSUS_PATHS=$(CENSUS_PATHS) $(if $(CENSUS_PROPAGATED),CENSUS_PROPAGATED=1) \
              $(if $(CENSUS_GLOBAL_ROUTE),CENSUS_GLOBAL_ROUTE=1) $(if $(CENSUS_SPEF),CENSUS_SPEF=$(CENSUS_SPEF))

.PHONY: census-way census-top

census-way:
	@mkdir -p $(CENSUS_DIR)
	$(CENSUS_FLOW) DESIGN_CONFIG=$(CENSUS_ROOT)/flow/brc_way/config.mk WORK_HOME=$(CENSUS_ROOT)/build/brc_way \
	  RUN_LOG_NAME_STEM=census_$(CENSUS_NAME) CENSUS_LEVEL=brc_way \
	  CENSUS_ODB=$(CENSUS_ROOT)/build/brc_way/results/asap7/brc_way/$(CENSUS_VARIANT)/$(CENSUS_STAGE).odb \
	  CENSUS_SDC=$(CENSUS_ROOT)/constraints/brc_way.func.sdc CENSUS_OUT=$(CENSUS_DIR)/brc_way_$(CENSUS_NAME)
	$(PYTHON) $(CENSUS_ROOT)/scripts/census_table.py $(CENSUS_DIR)/brc_way_$(CENSUS_NAME).tsv

census-top:
	@mkdir -p $(CENSUS_DIR)
	$(CENSUS_FLOW) DESIGN_CONFIG=$(CENSUS_ROOT)/flow/brc_top/config.mk WORK_HOME=$(CENSUS_ROOT)/build/brc_top \
	  WAY_ABSTRACT_DIR=$(TOP_WAY_VIEWS_DIR) RUN_LOG_NAME_STEM=census_$(CENSUS_NAME) CENSUS_LEVEL=brc_top \
	  CENSUS_ODB=$(CENSUS_ROOT)/build/brc_top/results/asap7/brc_top/$(CENSUS_VARIANT)/$(CENSUS_STAGE).odb \
	  CENSUS_SDC=$(CENSUS_ROOT)/constraints/brc_top.func.sdc CENSUS_OUT=$(CENSUS_DIR)/brc_top_$(CENSUS_NAME)
	$(PYTHON) $(CENSUS_ROOT)/scripts/census_table.py $(CENSUS_DIR)/brc_top_$(CENSUS_NAME).tsv
