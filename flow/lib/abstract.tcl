# Timing and abstract views of a level at one corner, written in a session of its own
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

# The top is timed with the partition's own views at this corner
if {[info exists ::env(MACRO_LIBS)]} {
  foreach library $::env(MACRO_LIBS) {
    read_liberty $library
  }
}

# PARTITION_VIEWS leaves the port drivers out of the SDC
read_db $::env(ODB)
set design [[ord::get_db_block] getName]
set ::env(PARTITION_VIEWS) 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $kit/setRC.tcl

# A routed partition is timed with its own tree and the wires that the flow extracted
# at the end (6_final.spef), with their capacitance scaled as sign-off scales it at this
# corner. OpenRCX run again in this session left the port nets without wires, so the
# views missed the 0.1 pF between the clock port and the tree's root (run r21: the top
# met setup with these views and missed it by 0.205 ns flat). CI writes views from the
# placed database, where a tree built in this session alone, and not saved, stands in
# for the partition's own.
set flow_spef [file join [file dirname $::env(ODB)] 6_final.spef]
if {[[ord::get_db_block] findNet clknet_0_core_clk] ne "NULL"} {
  if {![file exists $flow_spef]} {
    error "abstract: no extraction of the routed $design at $flow_spef"
  }
  set capacitance_scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
  set source [open $flow_spef]
  set spef [read $source]
  close $source
  if {![regsub -line {^\*C_UNIT 1 PF$} $spef "*C_UNIT $capacitance_scale PF" spef]} {
    error "abstract: $flow_spef has no line '*C_UNIT 1 PF'"
  }
  set corner_spef $::env(OUT)/${design}_$corner.spef
  set target [open $corner_spef w]
  puts -nonewline $target $spef
  close $target
  read_spef $corner_spef

  # The arcs of the view take no input slew, so the clock edge at core_clk is the one
  # that the top's tree drives into the partitions: the worst of run r21, read flat.
  # The top's own ports stay ideal, since the chip's drivers are not known here.
  if {$design eq "stsv_corr"} {
    set_input_transition [dict get {slow 0.24 typ 0.12 fast 0.04} $corner] [get_ports core_clk]
  }
} else {
  repair_clock_inverters
  clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -distance_between_buffers 100 -repair_clock_nets
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# The level above adds its own clock source latency
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${design}_$corner $::env(OUT)/${design}_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(OUT)/$design.lef
