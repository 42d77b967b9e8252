include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = lombok_ste
export DESIGN_NICKNAME = lombok_ste
LEVEL_BUILD = $(WORK_HOME)/lombok_ste

# prior table from the kit by path, engines from their early abstract
TABLE_MACRO = RM_IHPSG13_1P_256x32_c2_bm_bist
ENGINE_VIEWS = $(WORK_HOME)/results/ihp-sg13g2/ste_engine/base
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(TABLE_MACRO).lef $(ENGINE_VIEWS)/ste_engine.lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(TABLE_MACRO).gds $(ENGINE_VIEWS)/6_final.gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(TABLE_MACRO)_slow_1p08V_125C.lib $(ENGINE_VIEWS)/ste_engine_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(TABLE_MACRO)_fast_1p32V_m55C.lib $(ENGINE_VIEWS)/ste_engine_fast.lib
# the engine's RTL is read as a black box, but its store macro must still be known to the front end
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(TABLE_MACRO)_typ_1p20V_25C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)

# synthesis
DESIGN_JSON = $(PROJECT_ROOT)/design.json
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
export SYNTH_BLACKBOXES = ste_engine
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/lombok_ste/synthesis.tcl
export SDC_FILE = $(PROJECT_ROOT)/constraints/lombok_ste_func.sdc

# floorplan
-include $(LEVEL_BUILD)/outline.mk
export STE_FLOORPLAN_GENERATOR = $(PROJECT_ROOT)/scripts/floorplan.py
export STE_FLOORPLAN_TCL = $(LEVEL_BUILD)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/floorplan.tcl
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/lombok_ste/pdn.tcl
# no_mix gives every clock up to this many chains, and hclk's few flops fill one
export STE_SCAN_CHAINS = 3
export STE_SCAN_PORTS = clk:16 clk:17 clk:18 hclk:19
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# wire estimates: top route 3 extracted its long nets on Metal5 at 0.185 fF/um, where the platform estimates
# 0.086, so a layer's capacitance is raised to the routed fit at sign-off's max RC where it fell short
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/lombok_ste/parasitics.tcl

# placement
export PLACE_DENSITY = 0.60
export PRE_RESIZE_TCL = $(PROJECT_ROOT)/flow/lombok_ste/channels.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/lombok_ste/channels.tcl
# cells moved out of a channel pile up at its mouth, so legalization may move them further than the default
export DETAIL_PLACEMENT_ARGS = -max_displacement {1000 600}

# clock tree, with the link's port flip-flops on a branch of their own
export STE_SDC_FILE = $(SDC_FILE)
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/lombok_ste/legalize.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/lombok_ste/post_cts.tcl
# a cloned clock gate's output net loses its parasitics in the views' SPEF, whose reader takes the clone's
# name (clone_1_u_link_ingress/g_port[1]...) for a hierarchical path
export SKIP_GATE_CLONING = 1
# sign-off times slow with max RC and fast with min RC, 12% either side of the flow's nominal extraction
export SETUP_SLACK_MARGIN = 0.35
export HOLD_SLACK_MARGIN = 0.1
# top place 4 left long nets from weak drivers at 2.5 ns of slew and 380 fF under sign-off's max RC
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# routing, and repairs on the routed parasitics before the filler cells
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/lombok_ste/antennas.tcl
export PRE_FILLCELL_TCL = $(PROJECT_ROOT)/flow/lombok_ste/eco.tcl
