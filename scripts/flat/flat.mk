FLAT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

.PHONY: flat-timing test-flat-timing

# Both levels' sign-off runs must have written their layout and parasitics,
# and the top's run its timing record for each mode and corner.
flat-timing:
	bash $(FLAT_ROOT)/scripts/flat/run.sh

test-flat-timing:
	bash $(FLAT_ROOT)/tests/flat/run_tests.sh
