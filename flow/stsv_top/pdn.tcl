# Top power grid

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TopMetal1 stripe pairs at a twelfth of the partition pitch, phased so that one
# pair runs down the middle of every channel and feeds the rows there
set block [ord::get_db_block]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "stsv_corr"} {
    lappend partitions [ord::dbu_to_microns [[$inst getBBox] xMin]]
  }
}
set partitions [lsort -real $partitions]
set partition_pitch [expr {[lindex $partitions 1] - [lindex $partitions 0]}]
set stripe_pitch [expr {$partition_pitch / 12.0}]
set stripe_width 2.2
set stripe_spacing 4.0
set channel_middle [expr {[lindex $partitions 1] - $::env(TOP_CHANNEL) / 2.0}]
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set pair_start [expr {$channel_middle - $core_left - $stripe_width - $stripe_spacing / 2.0}]
set stripe_offset [expr {fmod($pair_start, $stripe_pitch)}]

# Cell rails, TopMetal1 stripes, and the TopMetal2 stripes that are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $stripe_width -spacing $stripe_spacing \
  -pitch $stripe_pitch -offset $stripe_offset
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partitions, joined from TopMetal2 to their TopMetal1 supply pins
define_pdn_grid -name partitions -macro -cells stsv_corr -voltage_domains CORE
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# SRAM straps
# As in the partition, Metal5 straps cross the banks' upright Metal4 supply pins.
define_pdn_grid -name sram -macro -cells $::env(SRAM_MASTER) -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
