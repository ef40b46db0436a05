FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
RTL_DIR ?= $(PROJECT_DIR)/rtl
PLATFORM_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
PLATFORM_LEFS := $(FLOW_HOME)/platforms/asap7/lef

# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = bulbul_atw
export DESIGN_NICKNAME = bulbul_atw
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
export SYNTH_HDL_FRONTEND = slang
# The stock metrics took about ten minutes a stage at this size. Each hook
# prints its own slack.
export SKIP_REPORT_METRICS = 1

# The flow reads the functional SDC through flow.sdc, because ORFS copies its SDC
# elsewhere before reading it. FLOW_SCAN_FREE leaves scan_en unset there, so that
# placement and repair also see the shift paths.
export PROJECT_DIR
export SDC_FILE = $(FLOW_DIR)/flow.sdc
export FLOW_SCAN_FREE = 1
export ABC_CLOCK_PERIOD_IN_PS = 943

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_LEFS)/fakeram_256x128.lef $(PLATFORM_LEFS)/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_LIBS)/fakeram_256x128.lib $(PLATFORM_LIBS)/fakeram_256x64.lib

# CORNERS
# The fakeram macros have only a typical view, so it stands in at both corners.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# SYNTHESIS
# LVT comes first, so flops, ties and clock buffers are LVT. SLVT is
# held to 35% of cells by the specification.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 0
# Each unit's registered reset copy stays a block of its own, because flat
# synthesis merges equal flops into one that would drive the whole core. The
# slang front end names every instance's module apart, so all are listed.
RESET_COPIES := $(shell seq 0 16)
# The window's pair-mask copies (atw_mask_copy) are equal registers too, one for
# each group of window rows in the interpolator and in the window.
MASK_COPIES := $(foreach lane,0 1,$(foreach g,1 2 3 4 5 6 7,\
	g_lane[$(lane)].u_interp.g_mask_copy[$(g)] g_lane[$(lane)].u_window.g_waiting_mask[$(g)]))
export SYNTH_KEEP_MODULES = $(foreach n,$(RESET_COPIES),atw_reset_copy$$bulbul_atw.g_reset_copy[$(n)].u_reset_copy) \
	$(foreach m,$(MASK_COPIES),atw_mask_copy$$bulbul_atw.$(m).u_mask_copy)

# FLOORPLAN
# CORE_UTILIZATION only seeds the stock step. floorplan.tcl sets the frozen outline.
export CORE_UTILIZATION = 54
export CORE_ASPECT_RATIO = 0.667
export CORE_MARGIN = 2.16
# Synthesis buffers go before placement, where repair works with real wires.
export REMOVE_ABC_BUFFERS = 1
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# PLACEMENT
# Global placement is timing-driven. Its first repair pass takes about 20 minutes
# at this size, and the placement it gives left 156 failing endpoints to the
# resize step, where the wirelength-driven one left 5,530 (with the window's
# pair-mask copies, runs/margin-1.rst).
export GPL_TIMING_DRIVEN = 1
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/repair_placed.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/supplies.tcl
# Hold is repaired to 10 ps. With 20 ps, 17,703 endpoints of run r7 were under
# the margin, nearly every short path between flops, and repair added 19,948
# buffers, an eighth of the instances, which the detailed router pays for in
# memory and time (runs/cts-3.rst).
export HOLD_SLACK_MARGIN = 10
# Setup is repaired to 20 ps after the tree and at global route, and hold repair
# keeps that much setup slack, so that its buffers stay off paths that routing will
# make critical. On the release layout 91% of the routed setup misses lay within
# 20 ps of failing on the fresh global route (runs/correlation-1.rst).
export SETUP_SLACK_MARGIN = 20
# Slew and capacitance are repaired at global route with 20% to spare, since the
# routed broadcast nets carried 12 to 30% more capacitance than their estimate.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# CLOCK TREE
# The tree is LVT, on BUFx12f, with the root gates and the macro clock pins set
# by our own hooks. Timing repair runs in cts_post.tcl once the SDC has been read
# again against the built tree, because the port delays count from its mean arrival.
# The clock gates below the root gates are clustered four to a buffer within
# 20 um, which took the clk spread from 217 to 157 ps on run r4 (runs/cts-1.rst).
# The tree builder's obstruction-aware mode moved the branch points off the window
# banks, so that leaf buffers stood up to 70 um from their flops in lane 1's fill
# buffer and the routed leaf nets missed the clock-slew bar (runs/cts-5.rst).
export CTS_ARGS = -sink_clustering_enable -buf_list BUFx12f_ASAP7_75t_L \
	-macro_clustering_size 4 -macro_clustering_max_diameter 20 -no_obstruction_aware
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Global and detailed routing have their settings apart, so that a change there
# reruns the flow from global routing only (scripts/flow_stage.sh).
include $(FLOW_DIR)/route.mk
