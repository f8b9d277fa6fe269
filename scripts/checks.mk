CHECKS_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_DIR    ?= $(CHECKS_ROOT)/build/checks
CHECK_THREADS ?= 2
CHECK_PYTHON  ?= openroad -python -no_init -no_splash -threads $(CHECK_THREADS) -exit

.PHONY: fourstate test-fourstate test-link test-targets check-targets-way check-targets-top \
        check-scan-exceptions-way check-scan-exceptions-top test-scan-exceptions test-clock-trunks

# FOUR-STATE SIMULATION
fourstate:
	bash $(CHECKS_ROOT)/scripts/fourstate.sh --out $(CHECKS_DIR)/fourstate

test-fourstate:
	bash $(CHECKS_ROOT)/tests/fourstate/run_tests.sh $(CHECKS_DIR)/test_fourstate

# FORWARDING-TABLE LINK
# Directed top-level cases of the link on the RTL, and on copies with each
# of the resolver's flush and ready fixes undone, where they must fail
test-link:
	bash $(CHECKS_ROOT)/tests/link/run_tests.sh $(CHECKS_DIR)/test_link

# TARGETS THAT SIGNOFF DOES NOT MEASURE
# The databases default to the routed ones, and the IR-drop figures to the
# levels' signoff runs in their default folders.
WAY_TARGETS_ODB ?= $(CHECKS_ROOT)/build/brc_way/results/asap7/brc_way/eco/6_final.odb
TOP_TARGETS_ODB ?= $(CHECKS_ROOT)/build/brc_top/results/asap7/brc_top/eco/6_final.odb
WAY_SIGNOFF_RUN ?= $(CHECKS_ROOT)/build/signoff/brc_way-$(BRC_CLK_PERIOD_PS)
TOP_SIGNOFF_RUN ?= $(CHECKS_ROOT)/build/signoff/brc_top-$(BRC_CLK_PERIOD_PS)
# Partitions start at 53%. Placement, the tree and repair may add five points,
# as the floorplan check allows.
UTILISATION_LIMIT ?= 58

check-targets-way:
	$(CHECK_PYTHON) $(CHECKS_ROOT)/scripts/check_targets.py --odb $(WAY_TARGETS_ODB) \
	  --utilisation-limit $(UTILISATION_LIMIT)

check-targets-top:
	$(CHECK_PYTHON) $(CHECKS_ROOT)/scripts/check_targets.py --odb $(TOP_TARGETS_ODB) \
	  --ir-way $(WAY_SIGNOFF_RUN) --ir-top $(TOP_SIGNOFF_RUN)

# The placed partition is the good case. It is copied before any change.
TARGETS_CASE_ODB ?= $(CHECKS_ROOT)/build/brc_way/results/asap7/brc_way/base/3_place.odb

test-targets:
	bash $(CHECKS_ROOT)/tests/targets/run_tests.sh $(CHECKS_DIR)/test_targets "$(CHECK_PYTHON)" $(TARGETS_CASE_ODB)

# SCAN EXCEPTIONS OF THE FUNCTIONAL MODE
# The top's func SDC cuts the paths to every SI pin and to the partitions'
# scan_in pins. These targets show on the routed netlists that every SE pin is
# 0 under the func SDC's case values and that each scan_in reaches SI pins
# alone. The top is read together with the partition's netlist.
WAY_EXCEPTIONS_NETLIST ?= $(CHECKS_ROOT)/build/brc_way/results/asap7/brc_way/eco/6_final.v
TOP_EXCEPTIONS_NETLIST ?= $(CHECKS_ROOT)/build/brc_top/results/asap7/brc_top/eco/6_final.v
CHECK_EXCEPTIONS = python3 $(CHECKS_ROOT)/scripts/check_scan_exceptions.py

check-scan-exceptions-way:
	$(CHECK_EXCEPTIONS) --level brc_way --netlist $(WAY_EXCEPTIONS_NETLIST) --out $(CHECKS_DIR)/scan_exceptions/brc_way

check-scan-exceptions-top:
	$(CHECK_EXCEPTIONS) --level brc_top --netlist $(TOP_EXCEPTIONS_NETLIST) \
	  --partition-netlist $(WAY_EXCEPTIONS_NETLIST) --out $(CHECKS_DIR)/scan_exceptions/brc_top

test-scan-exceptions:
	bash $(CHECKS_ROOT)/tests/scan_exceptions/run_tests.sh $(CHECKS_DIR)/test_scan_exceptions \
	  $(WAY_EXCEPTIONS_NETLIST) $(TOP_EXCEPTIONS_NETLIST)

# CLOCK TRUNK ORDERING
# The route stage's ordering step, on the partition's global route database
# with its fixed trunks and on two faulty copies of it
TRUNK_ODB ?= $(CHECKS_ROOT)/build/brc_way/results/asap7/brc_way/base/5_1_grt.odb

test-clock-trunks:
	bash $(CHECKS_ROOT)/tests/clock_trunks/run_tests.sh $(CHECKS_DIR)/test_clock_trunks $(TRUNK_ODB)
