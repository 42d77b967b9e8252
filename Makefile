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
	@echo "check-floorplan           floorplan targets on both placed levels"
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
check-floorplan: check-floorplan-engine check-floorplan-top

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
