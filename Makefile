# Matariki-CGP block build
#
# make ci        the landing checks (function sign-off with coverage, flow to global placement,
#                equivalence, early sign-off, floorplan check)
# make signoff   both revisions from a clean checkout to GDS, the base and then the ECO from it,
#                and the full sign-off and own checks of each

SHELL := /bin/bash
ROOT := $(CURDIR)
BUILD := $(ROOT)/build
THREADS ?= 8
SIGNOFF_THREADS ?= 6

export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

-include tools/tools.mk
include tools/proofs.mk
-include flow/flow.mk
-include tests/bench.mk
-include tests/digest.mk
-include tests/checks.mk
-include tests/power.mk
-include eco/eco.mk
-include eco/cases.mk
-include eco/layout.mk
-include flow/masks.mk

.PHONY: ci signoff-function eco-signoff-function signoff signoff-early clean

signoff-function:
	signoff run signoff/cgp.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff-function

# the 1 GHz grade's, on design.json with clk_core at 1.0 ns
GRADE_1G_DESIGN = build/cgp_1g/design.json
.PHONY: grade-1g-design signoff-function-1g
grade-1g-design: $(GRADE_1G_DESIGN)
$(GRADE_1G_DESIGN): design.json scripts/design_grade.py
	mkdir -p $(dir $@)
	python3 scripts/design_grade.py design.json 1.0 constraints/cgp_func_1g.sdc $@

signoff-function-1g: $(GRADE_1G_DESIGN)
	signoff run signoff/cgp_1g.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff-function-1g

# the ECO revision's 1 GHz grade, on its own design.json with clk_core at 1.0 ns
ECO_GRADE_1G_DESIGN = build/eco_1g/design.json
.PHONY: eco-grade-1g-design
eco-grade-1g-design: eco-sources
	mkdir -p $(dir $(ECO_GRADE_1G_DESIGN))
	python3 scripts/design_grade.py build/eco/design.json 1.0 constraints/cgp_func_1g.sdc $(ECO_GRADE_1G_DESIGN)

# the ECO revision's, on its patched copy
eco-signoff-function: eco-sources
	signoff run signoff/cgp_eco.toml --only lock,design,bench,mutants -j $(THREADS) --out $(BUILD)/signoff-eco-function

ci:
	scripts/ci_steps.sh

signoff:
	THREADS=$(SIGNOFF_THREADS) scripts/signoff_steps.sh

clean:
	rm -rf $(BUILD)/*
