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
	@echo "engine-abstract           ste_engine: abstract LEF and Liberty per corner from the routed database"
	@echo "engine-clock-tree         ste_engine: clock tree and post-tree repair"
	@echo "engine-route-global       ste_engine: global route, repair and antennas"
	@echo "engine-route-detail       ste_engine: detailed route"
	@echo "engine-final              ste_engine: metal fill, extraction and GDS"
	@echo "top-synthesis             lombok_ste: synthesis, engines as black boxes"
	@echo "top-floorplan             lombok_ste: floorplan on the engine's abstract"
	@echo "top-place-global          lombok_ste: global placement"
	@echo "top-place-detail          lombok_ste: resizing and detailed placement"
	@echo "top-clock-tree            lombok_ste: clock trees, the link's early branch, post-tree repair"
	@echo "top-route-global          lombok_ste: engine pin diodes, global route, repair and antennas"
	@echo "top-route-detail          lombok_ste: detailed route"
	@echo "top-route-repair          lombok_ste: repairs on the routed parasitics, incremental route, filler"
	@echo "top-final                 lombok_ste: metal fill, extraction and GDS"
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
.PHONY: engine-route-global engine-route-detail engine-final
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

engine-route-global: platform
	$(STAGE) ste_engine global_route

engine-route-detail: platform
	$(STAGE) ste_engine detail_route

engine-final: platform
	$(STAGE) ste_engine final

# top
.PHONY: top-synthesis top-floorplan top-place-global top-place-detail top-clock-tree top-route-global top-route-detail top-route-repair top-final
top-synthesis: platform
	$(STAGE) lombok_ste synthesis

top-floorplan: platform engine-abstract
	$(STAGE) lombok_ste floorplan

top-place-global: platform engine-abstract
	$(STAGE) lombok_ste place_global

top-place-detail: platform engine-abstract
	$(STAGE) lombok_ste place_detail

top-clock-tree: platform engine-abstract
	$(STAGE) lombok_ste clock_tree

top-route-global: platform engine-abstract
	$(STAGE) lombok_ste global_route

top-route-detail: platform engine-abstract
	$(STAGE) lombok_ste detail_route

top-route-repair: platform engine-abstract
	$(STAGE) lombok_ste route_repair

top-final: platform engine-abstract
	$(STAGE) lombok_ste final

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

# sign-off judges the twelve runs of design.json; the bench's run sum_path, which counts for coverage and mutants as an
# extra bench, is judged by its probe
ci: test fourstate fourstate-failure probe-sum-path

# layout pictures from each level's latest database
PICTURE_STAGES := 6_final 5_route 4_cts 3_place 3_3_place_gp

.PHONY: pictures pictures-engine pictures-top
pictures: pictures-engine pictures-top

pictures-engine:
	$(call draw-level,ste_engine)

pictures-top:
	$(call draw-level,lombok_ste)

define draw-level
	database=""; \
	for stage in $(PICTURE_STAGES); do \
	  if [ -f $(RESULTS)/$1/base/$$stage.odb ]; then database=$(RESULTS)/$1/base/$$stage.odb; break; fi; \
	done; \
	if [ -z "$$database" ]; then echo "error: $1 has no placed database in $(RESULTS)/$1/base"; exit 1; fi; \
	openroad -python -no_init -exit scripts/layout_picture.py $$database build/pictures/$1.png
endef

# hand-off views from the routed databases
VIEWS := build/views
VIEW_CORNERS := slow typ fast
VIEW_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
SRAM_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
CELL_LIB_slow := $(PLATFORM_COPY)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LIB_typ := $(PLATFORM_COPY)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_LIB_fast := $(PLATFORM_COPY)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
MACRO_CORNER_slow := slow_1p08V_125C
MACRO_CORNER_typ := typ_1p20V_25C
MACRO_CORNER_fast := fast_1p32V_m55C
view-libs-ste_engine = $(CELL_LIB_$1) $(SRAM_LIBS)/RM_IHPSG13_1P_512x32_c2_bm_bist_$(MACRO_CORNER_$1).lib
view-libs-lombok_ste = $(CELL_LIB_$1) $(SRAM_LIBS)/RM_IHPSG13_1P_256x32_c2_bm_bist_$(MACRO_CORNER_$1).lib \
  $(VIEWS)/ste_engine/ste_engine_$1.lib

.PHONY: views views-engine views-top
views: views-engine views-top

views-engine: platform
	$(call write-views,ste_engine)

views-top: platform views-engine
	$(call write-views,lombok_ste)

# scan_en is left free, as in the flow, so that the timing models keep the scan ports' arcs
define write-views
	for file in 6_final.odb 6_final.gds 6_final.v; do \
	  test -f $(RESULTS)/$1/base/$$file || { echo "error: $1 has no $(RESULTS)/$1/base/$$file"; exit 1; }; \
	done
	rm -rf $(VIEWS)/$1
	mkdir -p $(VIEWS)/$1/constraints $(VIEWS)/$1/logs
	cp $(RESULTS)/$1/base/6_final.gds $(VIEWS)/$1/$1.gds
	NETLIST_DB=$(RESULTS)/$1/base/6_final.odb NETLIST_OUT=$(VIEWS)/$1/$1.v \
	  openroad -no_init -no_splash -exit scripts/write_netlist.tcl > $(VIEWS)/$1/logs/netlist.log 2>&1 \
	  || { tail -20 $(VIEWS)/$1/logs/netlist.log; echo "error: $1 netlist failed"; exit 1; }
	cp constraints/$1.sdc constraints/$1_func.sdc constraints/$1_shift.sdc $(VIEWS)/$1/constraints/
	$(foreach corner,$(VIEW_CORNERS),\
	  VIEW_LEVEL=$1 VIEW_CORNER=$(corner) VIEW_DB=$(RESULTS)/$1/base/6_final.odb VIEW_OUT=$(VIEWS)/$1 \
	  VIEW_LIBS="$(call view-libs-$1,$(corner))" VIEW_SDC=constraints/$1_func.sdc VIEW_RULES=$(VIEW_RULES) \
	  VIEW_TECH_LEF=$(PLATFORM_COPY)/lef/sg13g2_tech.lef STE_SCAN_EN_FREE=1 \
	  openroad -no_init -no_splash -threads 2 -exit scripts/write_views.tcl > $(VIEWS)/$1/logs/$(corner).log 2>&1 \
	  || { tail -20 $(VIEWS)/$1/logs/$(corner).log; echo "error: $1 $(corner) views failed"; exit 1; };)
	@echo "$1 views in $(VIEWS)/$1"
endef

.PHONY: check-views check-views-engine check-views-top check-views-failure
check-views: check-views-engine check-views-top

check-views-engine:
	$(PYTHON_EXE) scripts/check_views.py ste_engine $(VIEWS)/ste_engine

check-views-top:
	$(PYTHON_EXE) scripts/check_views.py lombok_ste $(VIEWS)/lombok_ste

# each damaged copy must be rejected with its own complaint
DAMAGE_LEVEL ?= ste_engine
check-views-failure:
	test -d $(VIEWS)/$(DAMAGE_LEVEL) || { echo "error: no views of $(DAMAGE_LEVEL) in $(VIEWS); run make views first"; exit 1; }
	while read -r kind expected; do \
	  copy=build/h5/views_damaged/$$kind; \
	  $(PYTHON) tests/cases/views_bad/damage.py $(VIEWS)/$(DAMAGE_LEVEL) $$copy $(DAMAGE_LEVEL) $$kind; \
	  if $(PYTHON_EXE) scripts/check_views.py $(DAMAGE_LEVEL) $$copy > $$copy.log 2>&1; then \
	    echo "FAIL: check_views.py accepted views with a damaged $$kind"; exit 1; fi; \
	  grep -qF "FAIL $(DAMAGE_LEVEL)$$expected" $$copy.log || \
	    { echo "FAIL: check_views.py rejected the damaged $$kind without '$(DAMAGE_LEVEL)$$expected'"; cat $$copy.log; exit 1; }; \
	  echo "check_views.py rejects a damaged $$kind: $$(grep -m1 '^FAIL' $$copy.log)"; \
	done < tests/cases/views_bad/expected.txt

# flat timing across the hierarchy, one session for each mode and corner, on each level's parasitics of that corner
# from its sign-off run in FLAT_SIGNOFF (max RC at slow, min RC at fast), so both levels' sign-off comes first
FLAT_TIMING_OUT ?= build/flat_timing
FLAT_SIGNOFF ?= build/signoff
FLAT_SESSIONS := func_slow func_fast shift_slow shift_fast
FLAT_TIMING := sta -no_init -no_splash -threads 2 -exit scripts/flat_timing.tcl

FLAT_NETLISTS := $(FLAT_TIMING_OUT)/netlists
FLAT_INPUTS := STE_FLAT_TOP=$(FLAT_NETLISTS)/lombok_ste.v STE_FLAT_ENGINE=$(FLAT_NETLISTS)/ste_engine.v STE_FLAT_SIGNOFF=$(FLAT_SIGNOFF)

# the flow's final netlists leave out the antenna diodes that the SPEFs route through, so both levels are
# written again from their databases with the diodes
.PHONY: flat-timing flat-timing-failure flat-netlists
flat-netlists:
	mkdir -p $(FLAT_NETLISTS)
	for level in ste_engine lombok_ste; do \
	  NETLIST_DB=$(RESULTS)/$$level/base/6_final.odb NETLIST_OUT=$(FLAT_NETLISTS)/$$level.v \
	    openroad -no_init -no_splash -exit scripts/write_netlist.tcl > $(FLAT_NETLISTS)/$$level.log 2>&1 \
	    || { tail -20 $(FLAT_NETLISTS)/$$level.log; exit 1; }; \
	  grep "^netlist" $(FLAT_NETLISTS)/$$level.log; \
	done

flat-timing: flat-netlists
	mkdir -p $(FLAT_TIMING_OUT)
	status=0; \
	for session in $(FLAT_SESSIONS); do \
	  STE_FLAT_MODE=$${session%_*} STE_FLAT_CORNER=$${session#*_} STE_FLAT_REPORTS=$(FLAT_TIMING_OUT) $(FLAT_INPUTS) \
	    $(FLAT_TIMING) > $(FLAT_TIMING_OUT)/$$session.log 2>&1 || status=1; \
	  grep "^FLAT TIMING" $(FLAT_TIMING_OUT)/$$session.log || { echo "FLAT TIMING FAIL $$session: no verdict"; status=1; }; \
	done; \
	exit $$status

# a setup uncertainty of half the period must fail at the slow corner, and the flow's own netlists, which lack
# the diodes, must fail the annotation at the fast corner
flat-timing-failure: flat-netlists
	mkdir -p $(FLAT_TIMING_OUT)/failure $(FLAT_TIMING_OUT)/failure_diodes
	if STE_FLAT_SDC=tests/cases/flat_timing_bad/lombok_ste_func.sdc STE_FLAT_REPORTS=$(FLAT_TIMING_OUT)/failure \
	    $(FLAT_INPUTS) $(FLAT_TIMING) > $(FLAT_TIMING_OUT)/failure/func_slow.log 2>&1; then \
	  echo "FAIL: flat_timing.tcl accepted tests/cases/flat_timing_bad"; exit 1; fi
	grep -q "^FLAT TIMING FAIL func slow: setup -" $(FLAT_TIMING_OUT)/failure/func_slow.log || \
	  { echo "FAIL: flat_timing.tcl did not report the setup miss"; cat $(FLAT_TIMING_OUT)/failure/func_slow.log; exit 1; }
	@echo "flat_timing.tcl rejects tests/cases/flat_timing_bad: $$(grep '^FLAT TIMING' $(FLAT_TIMING_OUT)/failure/func_slow.log)"
	if STE_FLAT_CORNER=fast STE_FLAT_SIGNOFF=$(FLAT_SIGNOFF) STE_FLAT_REPORTS=$(FLAT_TIMING_OUT)/failure_diodes \
	    $(FLAT_TIMING) > $(FLAT_TIMING_OUT)/failure_diodes/func_fast.log 2>&1; then \
	  echo "FAIL: flat_timing.tcl accepted the netlists without antenna diodes"; exit 1; fi
	grep -Eq "^FLAT TIMING FAIL func fast: .* [1-9][0-9]* across engine pins partly without" \
	    $(FLAT_TIMING_OUT)/failure_diodes/func_fast.log || \
	  { echo "FAIL: flat_timing.tcl did not report the missing parasitics"; cat $(FLAT_TIMING_OUT)/failure_diodes/func_fast.log; exit 1; }
	@echo "flat_timing.tcl rejects the netlists without diodes: $$(grep '^FLAT TIMING' $(FLAT_TIMING_OUT)/failure_diodes/func_fast.log)"

# targets that the sign-off command does not measure, on both levels' routed databases
CHECK_TARGETS_OUT ?= build/check_targets
TARGETS_STAGE ?= 6_final
CHECK_TARGETS := openroad -python -no_init -no_splash -exit scripts/check_targets.py --stage $(TARGETS_STAGE)

.PHONY: check-targets check-targets-failure check-targets-failure-engine check-targets-failure-top
check-targets:
	$(CHECK_TARGETS) --out $(CHECK_TARGETS_OUT)

check-targets-failure: check-targets-failure-engine check-targets-failure-top

# a widened engine outline and a tighter share of the drop
check-targets-failure-engine:
	mkdir -p $(CHECK_TARGETS_OUT)/failure
	TARGETS_IN=$(ENGINE_RESULTS)/2_floorplan.odb TARGETS_OUT=$(CHECK_TARGETS_OUT)/failure/2_floorplan.odb \
	  openroad -no_init -no_splash -exit tests/cases/targets_bad/outline.tcl > $(CHECK_TARGETS_OUT)/failure/outline.log 2>&1
	if $(CHECK_TARGETS) --only utilization,ir --engine-floorplan $(CHECK_TARGETS_OUT)/failure/2_floorplan.odb \
	    --engine-limits tests/cases/targets_bad/ste_engine.limits.toml --out $(CHECK_TARGETS_OUT)/failure \
	    > $(CHECK_TARGETS_OUT)/failure/engine.log 2>&1; then \
	  echo "FAIL: check_targets.py accepted tests/cases/targets_bad"; exit 1; fi
	$(call expect-targets,expected_engine.txt,engine.log)

# eastern engines moved apart and a link budget that leaves 0.695 ns inside
check-targets-failure-top:
	mkdir -p $(CHECK_TARGETS_OUT)/failure/top
	TARGETS_IN=$(TOP_RESULTS)/$(TARGETS_STAGE).odb TARGETS_OUT=$(CHECK_TARGETS_OUT)/failure/top/$(TARGETS_STAGE).odb \
	  openroad -no_init -no_splash -exit tests/cases/targets_bad/channels.tcl > $(CHECK_TARGETS_OUT)/failure/channels.log 2>&1
	if $(CHECK_TARGETS) --only channels --top $(CHECK_TARGETS_OUT)/failure/top --out $(CHECK_TARGETS_OUT)/failure \
	    > $(CHECK_TARGETS_OUT)/failure/top.log 2>&1; then \
	  echo "FAIL: check_targets.py accepted the moved engines"; exit 1; fi
	if $(CHECK_TARGETS) --only link --top-limits tests/cases/targets_bad/lombok_ste.limits.toml \
	    --out $(CHECK_TARGETS_OUT)/failure >> $(CHECK_TARGETS_OUT)/failure/top.log 2>&1; then \
	  echo "FAIL: check_targets.py accepted the tighter link budget"; exit 1; fi
	$(call expect-targets,expected_top.txt,top.log)

define expect-targets
	while read -r expected; do \
	  grep -q "^TARGET $$expected" $(CHECK_TARGETS_OUT)/failure/$2 || \
	    { echo "FAIL: check_targets.py missed '$$expected'"; cat $(CHECK_TARGETS_OUT)/failure/$2; exit 1; }; \
	done < tests/cases/targets_bad/$1
	@echo "check_targets.py rejects tests/cases/targets_bad:"
	@grep "^TARGET FAIL" $(CHECK_TARGETS_OUT)/failure/$2
endef

# scan shift through every chain of each level's final netlist, the engine's netlist inside the top
SCAN_SHIFT_OUT ?= build/scan_shift
ENGINE_NETLIST ?= $(ENGINE_RESULTS)/6_final.v
TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v

.PHONY: scan-shift-engine scan-shift-top scan-shift-failure
scan-shift-engine:
	$(PYTHON) scripts/scan_shift.py ste_engine $(ENGINE_NETLIST) --out $(SCAN_SHIFT_OUT)/ste_engine

scan-shift-top:
	$(PYTHON) scripts/scan_shift.py lombok_ste $(TOP_NETLIST) $(ENGINE_NETLIST) --out $(SCAN_SHIFT_OUT)/lombok_ste

# one broken link, one cell out of scan mode, one foreign clock and two crossed outputs
scan-shift-failure:
	mkdir -p $(SCAN_SHIFT_OUT)/scan_bad
	$(PYTHON) tests/cases/scan_bad/edit.py $(ENGINE_NETLIST) $(SCAN_SHIFT_OUT)/scan_bad/ste_engine.v \
	  > $(SCAN_SHIFT_OUT)/scan_bad/edit.log 2>&1 || { cat $(SCAN_SHIFT_OUT)/scan_bad/edit.log; exit 1; }
	if $(PYTHON) scripts/scan_shift.py ste_engine $(SCAN_SHIFT_OUT)/scan_bad/ste_engine.v \
	    --out $(SCAN_SHIFT_OUT)/scan_bad > $(SCAN_SHIFT_OUT)/scan_bad/check.log 2>&1; then \
	  echo "FAIL: scan_shift.py accepted tests/cases/scan_bad"; exit 1; fi
	while read -r expected; do \
	  grep -qE "$$expected" $(SCAN_SHIFT_OUT)/scan_bad/check.log || \
	    { echo "FAIL: scan_shift.py missed '$$expected'"; cat $(SCAN_SHIFT_OUT)/scan_bad/check.log; exit 1; }; \
	done < tests/cases/scan_bad/expected.txt
	@echo "scan_shift.py rejects tests/cases/scan_bad:"
	@grep "^FAIL" $(SCAN_SHIFT_OUT)/scan_bad/check.log

# every level from a clean checkout to GDS, the sign-off command at each level and the project's own checks
.PHONY: signoff
signoff:
	scripts/signoff_all.sh

# the sum path run reaches the cases that the review asks for, watched at the engines' ports in Icarus
.PHONY: probe-sum-path probe-sum-path-failure
probe-sum-path:
	scripts/probe_sum_path.sh

probe-sum-path-failure:
	scripts/probe_sum_path.sh --failure

# the routed repair's antenna check must stop the stage on a routed case with a net over the rule when no
# repair round runs, and pass once the rounds have put in their diode
ANTENNA_OUT ?= build/antenna_case
ANTENNA_CHECK := STE_CASE_DB=$(ANTENNA_OUT)/antenna_case.odb OR_SEED=1 \
  openroad -no_init -no_splash -threads 4 -exit tests/cases/antenna_bad/check.tcl

.PHONY: antenna-check-failure
antenna-check-failure: platform
	mkdir -p $(ANTENNA_OUT)/failure $(ANTENNA_OUT)/repaired
	STE_CASE_PLATFORM=$(PLATFORM_COPY) STE_CASE_DB=$(ANTENNA_OUT)/antenna_case.odb \
	  openroad -no_init -no_splash -threads 4 -exit tests/cases/antenna_bad/make_case.tcl \
	  > $(ANTENNA_OUT)/make_case.log 2>&1 || { tail -20 $(ANTENNA_OUT)/make_case.log; exit 1; }
	if STE_ANTENNA_ROUNDS=0 REPORTS_DIR=$(ANTENNA_OUT)/failure $(ANTENNA_CHECK) > $(ANTENNA_OUT)/failure/check.log 2>&1; then \
	  echo "FAIL: the routed repair's antenna check accepted tests/cases/antenna_bad"; exit 1; fi
	grep -q "nets break the antenna rule after the last detailed route" $(ANTENNA_OUT)/failure/check.log || \
	  { echo "FAIL: the routed repair's antenna check did not report the violation"; tail -20 $(ANTENNA_OUT)/failure/check.log; exit 1; }
	@echo "the routed repair stops on tests/cases/antenna_bad: $$(grep -o 'eco: .*' $(ANTENNA_OUT)/failure/check.log)"
	REPORTS_DIR=$(ANTENNA_OUT)/repaired $(ANTENNA_CHECK) > $(ANTENNA_OUT)/repaired/check.log 2>&1 || \
	  { echo "FAIL: the antenna rounds left tests/cases/antenna_bad over the rule"; tail -20 $(ANTENNA_OUT)/repaired/check.log; exit 1; }
	@echo "after its repair rounds: $$(grep -o 'eco: .*' $(ANTENNA_OUT)/repaired/check.log)"

# every run of both benches reaches each reference-energy extreme, watched at the engines' ports in
# Icarus; the centers run alone takes over an hour there
.PHONY: probe-energy probe-energy-failure
probe-energy:
	scripts/probe_energy.sh --all

probe-energy-failure:
	scripts/probe_energy.sh --failure

# the cadence model against one engine's pass timing in the RTL, in Icarus at 3 and 4 lanes
CADENCE_OUT ?= build/cadence_compare

.PHONY: cadence-compare cadence-compare-failure
cadence-compare:
	$(PYTHON) scripts/compare_cadence.py --out $(CADENCE_OUT)

# the model with the former count, three cycles after a pass's end at every lane count, must disagree
cadence-compare-failure:
	mkdir -p $(CADENCE_OUT)/old_count
	if $(PYTHON) scripts/compare_cadence.py $$(cat tests/cases/cadence_old_count/options.txt) \
	    --out $(CADENCE_OUT)/old_count > $(CADENCE_OUT)/old_count/compare.log 2>&1; then \
	  echo "FAIL: compare_cadence.py accepted tests/cases/cadence_old_count"; exit 1; fi
	while read -r expected; do \
	  grep -qE "$$expected" $(CADENCE_OUT)/old_count/compare.log || \
	    { echo "FAIL: compare_cadence.py missed '$$expected'"; cat $(CADENCE_OUT)/old_count/compare.log; exit 1; }; \
	done < tests/cases/cadence_old_count/expected.txt
	@echo "compare_cadence.py rejects tests/cases/cadence_old_count:"
	@grep "^CADENCE FAIL" $(CADENCE_OUT)/old_count/compare.log
