SCAN_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SCAN_OUT     ?= $(SCAN_ROOT)/build/scan
SCAN_THREADS ?= 2
SCAN_SHIFT   := python3 $(SCAN_ROOT)/scripts/scan_shift.py --threads $(SCAN_THREADS)

SCAN_WAY_RESULTS := $(SCAN_ROOT)/build/brc_way/results/asap7/brc_way/base
SCAN_WAY_FINAL   := $(SCAN_ROOT)/build/brc_way/results/asap7/brc_way/eco
SCAN_TOP_RESULTS := $(SCAN_ROOT)/build/brc_top/results/asap7/brc_top/base

# NETLISTS
# Both levels default to the final netlist, the partition's from its timing
# ECO. The chain lists stay in the base results. SCAN_WAY_ODB takes the way from a
# database instead, such as its 3_place.odb before routing.
SCAN_WAY_NETLIST ?= $(SCAN_WAY_FINAL)/6_final.v
SCAN_WAY_CHAINS  ?= $(SCAN_WAY_RESULTS)/scan_chains.txt
SCAN_TOP_NETLIST ?= $(SCAN_ROOT)/build/brc_top/results/asap7/brc_top/eco/6_final.v
SCAN_TOP_CHAINS  ?= $(SCAN_TOP_RESULTS)/scan_chains.txt
SCAN_WAY_SOURCE   = $(if $(SCAN_WAY_ODB),--odb $(SCAN_WAY_ODB),--netlist $(SCAN_WAY_NETLIST))

.PHONY: scan-shift-way scan-shift-top test-scan

# SHIFT SIMULATION
scan-shift-way:
	$(SCAN_SHIFT) --level brc_way $(SCAN_WAY_SOURCE) --chains $(SCAN_WAY_CHAINS) --out $(SCAN_OUT)/brc_way

scan-shift-top:
	$(SCAN_SHIFT) --level brc_top --netlist $(SCAN_TOP_NETLIST) --chains $(SCAN_TOP_CHAINS) \
	  --partition-netlist $(SCAN_WAY_NETLIST) --partition-chains $(SCAN_WAY_CHAINS) --out $(SCAN_OUT)/brc_top

# BROKEN-CHAIN AND TESTER-TIMING TESTS
# They run on the way's final netlist once it exists, and on its placed
# database before that. The APB chain's faults need the top's netlist.
SCAN_TEST_SOURCE = $(or $(SCAN_WAY_ODB),$(wildcard $(SCAN_WAY_NETLIST)),$(SCAN_WAY_RESULTS)/3_place.odb)

test-scan:
	bash $(SCAN_ROOT)/tests/scan/run_tests.sh $(SCAN_OUT)/test $(SCAN_TEST_SOURCE) $(SCAN_WAY_CHAINS) $(SCAN_THREADS) \
	  $(SCAN_TOP_NETLIST) $(SCAN_TOP_CHAINS)
