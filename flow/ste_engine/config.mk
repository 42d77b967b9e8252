include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = ste_engine
export DESIGN_NICKNAME = ste_engine
LEVEL_BUILD = $(WORK_HOME)/ste_engine

# store macros, taken from the kit by path
STORE_MACRO = RM_IHPSG13_1P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(STORE_MACRO).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(STORE_MACRO).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(STORE_MACRO)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(STORE_MACRO)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(STORE_MACRO)_typ_1p20V_25C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)

# synthesis
DESIGN_JSON = $(PROJECT_ROOT)/designs/ste_engine.json
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
export SDC_FILE = $(PROJECT_ROOT)/constraints/ste_engine_func.sdc

# floorplan
-include $(LEVEL_BUILD)/outline.mk
export STE_FLOORPLAN_GENERATOR = $(PROJECT_ROOT)/scripts/floorplan.py
export STE_FLOORPLAN_TCL = $(LEVEL_BUILD)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/floorplan.tcl
# after the macro placer, which refuses fixed cells, and after scan_replace, which widens the flops
export POST_MACRO_PLACE_TCL = $(PROJECT_ROOT)/flow/ste_engine/capture.tcl
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/ste_engine/pdn.tcl
export STE_SCAN_CHAINS = 4
export STE_SCAN_PORTS = clk:0 clk:1 clk:2 clk:3
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# placement
export PLACE_DENSITY = 0.62
# the 4-lane engine met the global route's estimates and missed setup by 0.53 ns and capacitance at sign-off on
# long Metal5 nets, whose extracted capacitance is twice the platform's figure, so the estimates take the layers'
# fit to a routed engine at max RC
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/ste_engine/parasitics.tcl

# clock tree
export STE_SDC_FILE = $(SDC_FILE)
# sign-off reads max RC (nominal times 1.12) at slow and min RC at fast, which the flow's nominal extraction
# does not see: engine place 3 missed setup by 0.43 ns and hold by 0.02 ns at sign-off after meeting both here
# r13d met its margin of 0.35 ns at global route and missed by 0.24 ns at sign-off on the window's load select,
# whose fanout trees of sg13g2_buf_1 the repair had left alone, so the repair works on every path within 0.8 ns
export SETUP_SLACK_MARGIN = 0.8
# capacitance and slew are repaired with a fifth to spare (r13d: 325 fF on store read data against 300)
export CAP_MARGIN = 20
export SLEW_MARGIN = 20
# the 4-lane engine's store writes read 0.15 ns less hold at sign-off than the flow's 0.1 ns
export HOLD_SLACK_MARGIN = 0.2
# no rebuffer move in the tree and global-route repairs: in engine route r12e it strung 24 buffers in
# series on a lane's add while another endpoint stayed short of the margin, and the stage crashed
export SETUP_MOVE_SEQUENCE = unbuffer,sizeup,swap,split


# routed repair of the nets whose drivers break the slew or capacitance limits at max RC
export PRE_FILLCELL_TCL = $(PROJECT_ROOT)/flow/ste_engine/eco.tcl

# timing views and abstract, from the routed database
export STE_ABSTRACT_TCL = $(PROJECT_ROOT)/scripts/write_abstract.tcl
export STE_VIEW_SDC = $(SDC_FILE)
# the corner's extraction and the procedures that write_abstract.tcl shares with the hand-off views
export STE_VIEW_PROCS = $(PROJECT_ROOT)/scripts/corner_views.tcl
