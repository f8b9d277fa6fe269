SHELL := /bin/bash
PYTHON ?= python3

.PHONY: all test ci model test-model bench lint signoff-check signoff-early signoff-variant \
        way-place top-place signoff handoff clean

all: test

include flow/period.mk

# FRONT END
test-model:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py'

model:
	bash model/murphi/run.sh

bench:
	signoff run signoff/brc_top.toml --only design,bench --out build/signoff/bench

# SIGN-OFF CHECKS THAT CI RUNS
# Each level writes its own folder, apart from that of a whole sign-off run.
signoff-check:
	signoff run signoff/brc_way.toml --only lock,design,bench,mutants,coverage --out build/signoff/check_way_function
	signoff run signoff/brc_top.toml --only lock,design,bench,mutants,coverage --out build/signoff/check_top_function

# CI ENTRY
test ci:
	bash scripts/ci.sh

# FULL BUILD AND SIGN-OFF
# Both levels to GDS, the sign-off command and the project's own checks. It
# takes hours and runs outside CI.
signoff:
	bash scripts/signoff_all.sh

# The same databases judged at another core period, in a folder of its own:
# make signoff-variant SIGNOFF_PERIOD=832 gives the 1.2 GHz grade. The two top
# sign-offs of this machine's memory never run together, so the levels run in
# turn.
SIGNOFF_PERIOD ?= 832
signoff-variant:
	signoff run signoff/brc_way.toml -D period=$(SIGNOFF_PERIOD) --record -j 3
	signoff run signoff/brc_top.toml -D period=$(SIGNOFF_PERIOD) --record -j 11

# Hand-off views of both levels: build/brc_way/handoff and build/brc_top/handoff,
# then their standalone SDCs, the partition's GDS, the rule counters with their
# reports and the read-back checks
# (flow/handoff.mk).
handoff: way-views top-views handoff-sdc handoff-gds handoff-rules handoff-check

-include flow/way.mk
-include flow/top.mk
-include flow/handoff.mk
-include flow/brc_top/images.mk
-include scripts/rules.mk
-include scripts/checks.mk
-include scripts/scan.mk
-include scripts/flat/flat.mk
-include flow/census.mk
