# Settings common to the partition and the top, by stage of the flow
project := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export PLATFORM = ihp-sg13g2
export FLOW_VARIANT ?= base
export FLOW_LIBRARY = $(project)/flow/lib
design_files = $(if $(1),$(shell $(PYTHON_EXE) -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["files"]))' $(1) $(project)))

# Memories, with their views at every corner (the fast SRAM view is at -55 C)
export SRAM_MASTER = RM_IHPSG13_1P_256x32_c2_bm_bist
sram_views = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(sram_views)/lef/$(SRAM_MASTER).lef
export ADDITIONAL_GDS = $(sram_views)/gds/$(SRAM_MASTER).gds
export ADDITIONAL_LIBS = $(sram_views)/lib/$(SRAM_MASTER)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS = $(sram_views)/lib/$(SRAM_MASTER)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(sram_views)/lib/$(SRAM_MASTER)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(sram_views)/lib/$(SRAM_MASTER)_fast_1p32V_m55C.lib
export CORNERS = slow fast

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_REPEATABLE_BUILD = 1
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export SCAN_CONTROLS_FREE = 1

# Floorplan sizes in um, on the site (0.48) and row (3.78) grid. The top's strip is
# counted in whole rows above the partitions, and partitions 0 and 3 touch its core edges.
# The strip holds the top's cells at 52 % beside its two banks: 364,000 um2 of cells at
# the first synthesis give (364,000 / 0.52 + 99,000) / 3,339 = 239 um.
calc = $(shell awk 'BEGIN { printf "%.2f", ($(1) + 0) }')
export PARTITION_CORE_WIDTH = 815.04
export PARTITION_CORE_HEIGHT = 1209.6
export PARTITION_MARGIN_X = 0.48
export PARTITION_MARGIN_Y = 3.78
export PARTITION_WIDTH := $(call calc,$(PARTITION_CORE_WIDTH) + 2 * $(PARTITION_MARGIN_X))
export PARTITION_HEIGHT := $(call calc,$(PARTITION_CORE_HEIGHT) + 2 * $(PARTITION_MARGIN_Y))
export SRAM_CHANNEL = 80
export SRAM_CHANNEL_DENSITY = 35
export MACRO_KEEPOUT = 2.88
export MACRO_WELL_CLEARANCE = 2.5
export TOP_SIDE_GAP = 7.68
export TOP_SOUTH_GAP = 10.08
export TOP_CHANNEL = 24.96
export TOP_STRIP = 240
export TOP_MARGIN_X = $(TOP_SIDE_GAP)
export TOP_MARGIN_Y = 3.78
export TOP_WIDTH := $(call calc,2 * $(TOP_SIDE_GAP) + 4 * $(PARTITION_WIDTH) + 3 * $(TOP_CHANNEL))
top_rows := $(shell awk 'BEGIN { rows = ($(TOP_SOUTH_GAP) + $(PARTITION_HEIGHT) + $(TOP_STRIP) - $(TOP_MARGIN_Y)) / 3.78; print (rows == int(rows)) ? rows : int(rows) + 1 }')
export TOP_HEIGHT := $(call calc,2 * $(TOP_MARGIN_Y) + $(top_rows) * 3.78)

# Floorplan and scan
export MAKE_TRACKS = $(FLOW_LIBRARY)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_LIBRARY)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export PRE_MACRO_PLACE_TCL = $(FLOW_LIBRARY)/scan.tcl
export TAPCELL_TCL = $(FLOW_LIBRARY)/rows.tcl

# Placement (timing-driven placement breaks on IHP once scan flops are in)
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_LIBRARY)/connect.tcl
export POST_RESIZE_TCL = $(FLOW_LIBRARY)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_LIBRARY)/connect.tcl

# Clock tree (the kit's fanout limit of 8 binds the tree too)
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_LIBRARY)/post_cts.tcl
export LEVEL_SDC = $(SDC_FILE)
# Sign-off times the slow corner with 12 % more wire capacitance than the flow and the
# fast corner with 12 % less, which cost the first routed partition 0.11 ns of setup,
# 0.05 ns of hold and the slew at one SRAM pin. The margins below cover that.
export SETUP_SLACK_MARGIN = 0.1
export HOLD_SLACK_MARGIN = 0.07
export SLEW_MARGIN = 20

# Routing and finishing (the kit's decap cells break M1.b)
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# Stage files that ORFS doesn't track
stage_results = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NAME)/$(FLOW_VARIANT)
$(stage_results)/2_1_floorplan.odb: $(DESIGN_CONFIG) $(project)/flow/common.mk $(MAKE_TRACKS) $(FASTROUTE_TCL)
$(stage_results)/2_2_floorplan_macro.odb: $(PRE_MACRO_PLACE_TCL) $(FLOW_LIBRARY)/pins.tcl
$(stage_results)/3_3_place_gp.odb: $(FLOW_LIBRARY)/scan_chains.tcl
$(stage_results)/3_4_place_resized.odb: $(POST_RESIZE_TCL)
$(stage_results)/3_5_place_dp.odb: $(POST_DETAIL_PLACE_TCL)
