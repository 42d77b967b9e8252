SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help

PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export PYTHONDONTWRITEBYTECODE := 1

STAGE := $(PYTHON) scripts/flow_stage.py
RESULTS := build/flow/results/ihp-sg13g2
ENGINE_RESULTS := $(RESULTS)/ste_engine/base
TOP_RESULTS := $(RESULTS)/lombok_ste/base
PLATFORM_COPY := build/platform/ihp-sg13g2

.PHONY: help
help:
	@echo "platform                  kit platform copy without the withdrawn 512x64 SRAM"
	@echo "engine-synthesis          ste_engine: synthesis"
	@echo "engine-floorplan          ste_engine: floorplan, macros, pins, grid, scan flops"
	@echo "engine-place-global       ste_engine: global placement"
	@echo "engine-place-detail       ste_engine: resizing and detailed placement"
	@echo "engine-abstract           ste_engine: early abstract (LEF, Liberty per corner) from its placement"
	@echo "engine-clock-tree         ste_engine: clock tree and post-tree repair"
	@echo "top-synthesis             lombok_ste: synthesis, engines as black boxes"
	@echo "top-floorplan             lombok_ste: floorplan on the engine's abstract"
	@echo "top-place-global          lombok_ste: global placement"
	@echo "top-place-detail          lombok_ste: resizing and detailed placement"
	@echo "early                     signoff --early on both levels' placed databases"
	@echo "early-top-synthesis       signoff --early on the top's synthesized netlist"
	@echo "ci-flow                   engine through global placement, failing on flow errors"
	@echo "check-floorplan           floorplan targets on both levels after global placement"
	@echo "check-floorplan-detail    the same after detailed placement, keep-outs and channels on the cells too"
	@echo "check-floorplan-failure   shows that check_floorplan.py rejects a bad floorplan"
	@echo "signoff-validate          reads the sign-off configurations"
	@echo "ci                        what CI runs"

# platform
.PHONY: platform
platform: $(PLATFORM_COPY).done

$(PLATFORM_COPY).done: scripts/make_platform.py
	$(PYTHON) scripts/make_platform.py --out $(PLATFORM_COPY)
	touch $@

# engine
.PHONY: engine-synthesis engine-floorplan engine-place-global engine-place-detail engine-abstract engine-clock-tree
engine-synthesis: platform
	$(STAGE) ste_engine synthesis

engine-floorplan: platform
	$(STAGE) ste_engine floorplan

engine-place-global: platform
	$(STAGE) ste_engine place_global

engine-place-detail: platform
	$(STAGE) ste_engine place_detail

engine-abstract: platform
	$(STAGE) ste_engine abstract

engine-clock-tree: platform
	$(STAGE) ste_engine clock_tree

# top
.PHONY: top-synthesis top-floorplan top-place-global top-place-detail
top-synthesis: platform
	$(STAGE) lombok_ste synthesis

top-floorplan: platform engine-abstract
	$(STAGE) lombok_ste floorplan

top-place-global: platform engine-abstract
	$(STAGE) lombok_ste place_global

top-place-detail: platform engine-abstract
	$(STAGE) lombok_ste place_detail

# checks
.PHONY: early early-engine early-top early-top-synthesis
early: early-engine early-top

early-engine: engine-place-global
	signoff run signoff/ste_engine.toml --early $(ENGINE_RESULTS)/3_3_place_gp.odb -j 4 --out build/signoff/ste_engine.early

early-top: top-place-global
	signoff run signoff/lombok_ste.toml --early $(TOP_RESULTS)/3_3_place_gp.odb -j 4 --out build/signoff/lombok_ste.early

early-top-synthesis: top-synthesis
	signoff run signoff/lombok_ste.toml --early $(TOP_RESULTS)/1_2_yosys.v -j 4 --out build/signoff/lombok_ste.early

.PHONY: ci-flow
ci-flow: engine-place-global
	$(PYTHON) scripts/check_flow.py ste_engine

.PHONY: check-floorplan check-floorplan-engine check-floorplan-top check-floorplan-failure
.PHONY: check-floorplan-detail check-floorplan-engine-detail check-floorplan-top-detail
check-floorplan: check-floorplan-engine check-floorplan-top

check-floorplan-detail: check-floorplan-engine-detail check-floorplan-top-detail

check-floorplan-engine-detail: engine-place-detail
	openroad -python -no_init -exit scripts/check_floorplan.py ste_engine $(ENGINE_RESULTS)/3_place.odb --legal

check-floorplan-top-detail: top-place-detail
	openroad -python -no_init -exit scripts/check_floorplan.py lombok_ste $(TOP_RESULTS)/3_place.odb --legal

check-floorplan-engine: engine-place-global
	openroad -python -no_init -exit scripts/check_floorplan.py ste_engine $(ENGINE_RESULTS)/3_3_place_gp.odb

check-floorplan-top: top-place-global
	openroad -python -no_init -exit scripts/check_floorplan.py lombok_ste $(TOP_RESULTS)/3_3_place_gp.odb

check-floorplan-failure: engine-place-global
	mkdir -p build/flow/floorplan_bad
	FLOORPLAN_IN=$(ENGINE_RESULTS)/3_3_place_gp.odb FLOORPLAN_OUT=build/flow/floorplan_bad/3_3_place_gp.odb \
	  openroad -no_init -exit tests/cases/floorplan_bad/edit.tcl > build/flow/floorplan_bad/edit.log 2>&1
	if openroad -python -no_init -exit scripts/check_floorplan.py ste_engine build/flow/floorplan_bad/3_3_place_gp.odb \
	    --config tests/cases/floorplan_bad/config.mk > build/flow/floorplan_bad/check.log 2>&1; then \
	  echo "FAIL: check_floorplan.py accepted tests/cases/floorplan_bad"; exit 1; fi
	while read -r expected; do \
	  grep -qF "FAIL ste_engine: $$expected" build/flow/floorplan_bad/check.log || \
	    { echo "FAIL: check_floorplan.py missed '$$expected'"; exit 1; }; \
	done < tests/cases/floorplan_bad/expected.txt
	@echo "check_floorplan.py rejects tests/cases/floorplan_bad: $$(wc -l < tests/cases/floorplan_bad/expected.txt) faults found"

.PHONY: signoff-validate
signoff-validate:
	signoff validate signoff/ste_engine.toml
	signoff validate signoff/lombok_ste.toml

.PHONY: ci
ci: signoff-validate ci-flow early-engine early-top-synthesis check-floorplan-engine check-floorplan-failure

# function: bench, coverage and mutants at the top, the engine where it stands
.PHONY: test test-top test-engine fourstate fourstate-failure
test: test-top test-engine

test-top:
	signoff run signoff/lombok_ste.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/lombok_ste.test

test-engine:
	signoff run signoff/ste_engine.toml --only lock,design,bench -j 4 --out build/signoff/ste_engine.test

fourstate:
	scripts/fourstate.sh

# the same simulation without a reset must report unknown control outputs
fourstate-failure:
	if scripts/fourstate.sh +skip_reset > build/fourstate/failure.log 2>&1; then \
	  echo "FAIL: the four-state check passed without a reset"; exit 1; fi
	grep -q "^FOURSTATE FAIL" build/fourstate/failure.log
	@echo "the four-state check fails without a reset, as it must"

ci: test fourstate fourstate-failure
