PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export PLATFORM = ihp-sg13g2
export PLATFORM_DIR = $(PROJECT_ROOT)/build/platform/ihp-sg13g2
export WORK_HOME = $(PROJECT_ROOT)/build/flow
export FLOW_VARIANT = base
# results repeat exactly only at a fixed thread count
export NUM_CORES = 8
export OR_SEED = 1937
export OPENROAD_EXE := $(shell command -v openroad)
export OPENSTA_EXE := $(shell command -v sta)
export YOSYS_EXE := $(shell command -v yosys)

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export CORNERS = slow fast

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export STE_SCAN_EN_FREE = 1
export STE_CONSTRAINTS = $(sort $(wildcard $(PROJECT_ROOT)/constraints/$(DESIGN_NAME)*.sdc))

# floorplan
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(PROJECT_ROOT)/flow/make_tracks.tcl
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/fastroute.tcl
export STE_SCAN_TCL = $(PROJECT_ROOT)/flow/scan.tcl

# placement
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/global_place.tcl
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1

# clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/post_cts.tcl
export STE_CLOCK_FANOUT_TCL = $(PROJECT_ROOT)/flow/clock_fanout.tcl
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0

# routing and finishing: fill without decap cells, no metrics reports between stages
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export SKIP_REPORT_METRICS = 1
