# Partition views at one corner, written in a session of its own
set corner $::env(CORNER)
# The kit-update ECO names its updated copy of the platform in PLATFORM_DIR
if {[info exists ::env(PLATFORM_DIR)]} {
  set kit $::env(PLATFORM_DIR)
} else {
  set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
}
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Liberty of the corner (the SRAMs' fast view is characterised at -55 C)
set corner_names {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ  {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_names $corner] cell_corner sram_corner
read_liberty $kit/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $sram_views/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$sram_corner.lib

# PARTITION_VIEWS leaves the port drivers out of the SDC
read_db $::env(ODB)
set ::env(PARTITION_VIEWS) 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $kit/setRC.tcl

# A routed partition is timed with its own tree and extracted wires. CI writes views
# from the placed database, where a tree built in this session alone, and not saved,
# stands in for the partition's own.
if {[[ord::get_db_block] findNet clknet_0_core_clk] ne "NULL"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
} else {
  repair_clock_inverters
  clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -distance_between_buffers 100 -repair_clock_nets
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# The top adds its own clock source latency
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name stsv_corr_$corner $::env(OUT)/stsv_corr_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(OUT)/stsv_corr.lef
