# Partition views at one corner, written in a session of its own
set corner $::env(CORNER)
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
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

read_db $::env(ODB)
read_sdc $::env(SDC)
source $kit/setRC.tcl

# The placed partition has no clock tree yet, and the model would time every clock net
# unbuffered (4 pF on core_clk). A tree built in this session alone, and not saved,
# gives the top a realistic insertion delay until the partition has its own.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -distance_between_buffers 100 -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The top adds its own drivers and clock source latency
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name stsv_corr_$corner $::env(OUT)/stsv_corr_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(OUT)/stsv_corr.lef
