# Correlator partition, hardened once and placed four times at the top
export DESIGN_NAME = stsv_corr
include $(dir $(DESIGN_CONFIG))../common.mk

export VERILOG_FILES := $(call design_files,$(project)/designs/stsv_corr.json)
export SDC_FILE = $(project)/constraints/stsv_corr.func.sdc

# Floorplan
export DIE_AREA = 0 0 $(PARTITION_WIDTH) $(PARTITION_HEIGHT)
export CORE_AREA = $(PARTITION_MARGIN_X) $(PARTITION_MARGIN_Y) $(call calc,$(PARTITION_WIDTH) - $(PARTITION_MARGIN_X)) $(call calc,$(PARTITION_HEIGHT) - $(PARTITION_MARGIN_Y))
export MAX_ROUTING_LAYER = Metal5
export MACRO_PLACEMENT_TCL = $(project)/flow/stsv_corr/floorplan.tcl
export PDN_TCL = $(project)/flow/stsv_corr/pdn.tcl

# Scan: four core chains and the sample chain
export SCAN_CHAINS = core_clk {0 1 2 3} smp_clk 4

# Placement
export PLACE_DENSITY = 0.68
export POST_GLOBAL_PLACE_TCL = $(project)/flow/stsv_corr/global_place.tcl

# Clock tree
export POST_CTS_TCL = $(project)/flow/stsv_corr/post_cts.tcl

# Stage files that ORFS doesn't track
$(stage_results)/3_3_place_gp.odb: $(POST_GLOBAL_PLACE_TCL) $(FLOW_LIBRARY)/sram_registers.tcl
$(stage_results)/4_1_cts.odb: $(POST_CTS_TCL) $(FLOW_LIBRARY)/clock_leaves.tcl $(FLOW_LIBRARY)/post_cts.tcl
