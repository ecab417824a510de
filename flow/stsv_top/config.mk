# Top level: four partitions, the top's own logic and banks
export DESIGN_NAME = stsv_top
include $(dir $(DESIGN_CONFIG))../common.mk

export VERILOG_FILES := $(call design_files,$(project)/designs/stsv_top.json)
export SYNTH_BLACKBOXES = stsv_corr
export SYNTH_CANONICALIZE_TCL = $(project)/flow/stsv_top/blackbox.tcl
export SDC_FILE = $(project)/constraints/stsv_top.func.sdc

# Partition views from its placed database, each corner written on its own. Synthesis
# reads no partition view, so that the top's netlist doesn't wait for the partition.
partition_views = $(project)/build/stsv_corr/results/$(PLATFORM)/stsv_corr/$(FLOW_VARIANT)
export ADDITIONAL_LEFS += $(partition_views)/stsv_corr.lef
export ADDITIONAL_SLOW_LIBS += $(partition_views)/stsv_corr_slow.lib
export ADDITIONAL_FAST_LIBS += $(partition_views)/stsv_corr_fast.lib
export ADDITIONAL_GDS += $(partition_views)/6_final.gds

# Floorplan
export DIE_AREA = 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)
export CORE_AREA = $(TOP_MARGIN_X) $(TOP_MARGIN_Y) $(call calc,$(TOP_WIDTH) - $(TOP_MARGIN_X)) $(call calc,$(TOP_HEIGHT) - $(TOP_MARGIN_Y))
export MAX_ROUTING_LAYER = TopMetal1
export MACRO_PLACEMENT_TCL = $(project)/flow/stsv_top/floorplan.tcl
export PDN_TCL = $(project)/flow/stsv_top/pdn.tcl

# Every register without a reset ties its reset pin high. One tie cell for each such pin,
# the flow's default, was 22,150 um2 of the top's cells at the floorplan (run r29).
export SKIP_REPAIR_TIE_FANOUT = 1
export FOOTPRINT_TCL = $(project)/flow/stsv_top/ties.tcl

# Scan: two core chains and the AXI chain. The partitions' chains pass straight through.
export SCAN_CHAINS = core_clk {20 21} axi_aclk 22

# Placement
export PLACE_DENSITY = 0.62
export BANK_BAND_DENSITY = 40
export POST_GLOBAL_PLACE_TCL = $(project)/flow/stsv_top/global_place.tcl
# The banks' launch registers go to their pins like the read registers. Left to placement,
# bank 0's data registers stood 900 um east of its pins, and only the ECO stage's buffers
# for wire length held its hold time (run r29).
export SRAM_LAUNCH_AT_PINS = 1

# Clock tree. The allowance is what the partitions' registers arrive later than the
# placement estimate after the tree and their slow view say. It was 0.22 ns while the
# views missed the wire behind the clock port (run r10). The views now carry it and the
# tree's slew, and for r21's tree they put the registers at 3.07 ns, where flat timing
# reads their mean at 3.062 ns, so nothing is left to allow for.
export POST_CTS_TCL = $(project)/flow/stsv_top/post_cts.tcl
export PARTITION_PIN_ALLOWANCE = 0

# Wire parasitics. The kit's per-layer values gave Metal5 a third of the capacitance that
# sign-off extracts on the top, where long nets run on Metal5 beside the partitions: run
# r13 met setup by 0.07 ns at global route and missed it by 0.76 ns at sign-off, with 46
# pins over their capacitance limit. The values below are fitted to r13's sign-off
# extraction at the slow corner by scripts/fit_layer_rc.py. They serve from global route
# on. Placement and the clock tree keep the kit's values, under which the partition pin
# allowance above was measured (run r10) and the tree of runs r13 to r15 was built.
fitted_rc := $(project)/flow/stsv_top/layer_rc.tcl
do-5_1_grt do-5_2_route do-5_3_fillcell do-6_1_fill do-6_report run: export LAYER_PARASITICS_FILE = $(fitted_rc)
# The fitted capacitance is the slow corner's, 1.12 times nominal, while sign-off times
# hold at 0.88 times nominal: the margin for hold is wider here than in the partition.
export HOLD_SLACK_MARGIN = 0.1

# Routing
export FASTROUTE_TCL = $(project)/flow/stsv_top/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(project)/flow/stsv_top/global_route.tcl

# Stage files that ORFS doesn't track
$(stage_results)/1_1_yosys_canonicalize.rtlil: $(SYNTH_CANONICALIZE_TCL)
$(stage_results)/2_1_floorplan.odb: $(FOOTPRINT_TCL)
$(stage_results)/3_3_place_gp.odb: $(POST_GLOBAL_PLACE_TCL) $(FLOW_LIBRARY)/sram_registers.tcl
$(stage_results)/4_1_cts.odb: $(POST_CTS_TCL) $(FLOW_LIBRARY)/post_cts.tcl
$(stage_results)/5_1_grt.odb: $(PRE_GLOBAL_ROUTE_TCL) $(project)/flow/stsv_top/antennas.tcl $(fitted_rc)
