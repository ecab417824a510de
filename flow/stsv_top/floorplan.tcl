# Top floorplan: partitions, top banks and pins
source $::env(FLOW_LIBRARY)/pins.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_top [ord::dbu_to_microns [$core yMax]]

proc instances_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# Partitions in a row over the south edge
set partitions [instances_of stsv_corr]
if {[llength $partitions] != 4} {
  error "expected four stsv_corr instances, found [llength $partitions]"
}
set partition_master [[$block findInst [lindex $partitions 0]] getMaster]
set partition_width [ord::dbu_to_microns [$partition_master getWidth]]
set partition_height [ord::dbu_to_microns [$partition_master getHeight]]
set partition_x {}
foreach name $partitions {
  set x [expr {$::env(TOP_SIDE_GAP) + [llength $partition_x] * ($partition_width + $::env(TOP_CHANNEL))}]
  place_macro -macro_name $name -location [list $x $::env(TOP_SOUTH_GAP)] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
  lappend partition_x $x
}
set strip_bottom [expr {$::env(TOP_SOUTH_GAP) + $partition_height}]

# The channels between partitions carry wires, so the top's cells are kept out of them
set core_bottom [ord::dbu_to_microns [$core yMin]]
foreach x [lrange $partition_x 0 end-1] {
  set channel_left [expr {$x + $partition_width}]
  create_blockage -region [list $channel_left $core_bottom [expr {$channel_left + $::env(TOP_CHANNEL)}] $strip_bottom]
}

# Top banks against the north edge, above the SRAM stacks of partitions 1 and 2,
# where those partitions have no pins. Their pins face south into the band above the partitions.
set banks [instances_of $::env(SRAM_MASTER)]
if {[llength $banks] != 2} {
  error "expected two $::env(SRAM_MASTER) instances at the top, found [llength $banks]"
}
set sram_master [[$block findInst [lindex $banks 0]] getMaster]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]
set bank_bottom [expr {$core_top - $sram_height}]
set bank_x {}
foreach name $banks partition {1 2} {
  set x [expr {[lindex $partition_x $partition] + $::env(PARTITION_MARGIN_X)}]
  place_macro -macro_name $name -location [list $x $bank_bottom] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
  lappend bank_x $x
}
# The band under each bank carries all the east-west traffic past it, so global
# placement may fill it only partly. The top removes these after global placement.
foreach x $bank_x {
  create_blockage -region [list $x $strip_bottom [expr {$x + $sram_width}] $bank_bottom] \
    -max_density $::env(BANK_BAND_DENSITY)
}
utl::info FLW 903 [format "band between partitions and top banks %.2f um, strip %.2f um" \
  [expr {$bank_bottom - $strip_bottom}] [expr {$core_top - $strip_bottom}]]

# Sample pins straight under the partition pins that they feed
foreach name $partitions index {0 1 2 3} {
  set inst [$block findInst $name]
  foreach port [ports_matching [list rx${index}_*]] {
    set pin [$inst findITerm [string map [list rx${index}_ smp_] $port]]
    set box [$pin getBBox]
    set x [expr {([ord::dbu_to_microns [$box xMin]] + [ord::dbu_to_microns [$box xMax]]) / 2.0}]
    place_pin -pin_name $port -layer Metal2 -location [list [on_track Metal2 $x] [edge_y south]] \
      -pin_size {0.2 1.0} -force_to_die_boundary
  }
}

# North pins
# Preamble, ranging and scan pins of partitions 0, 2 and 3 stand above their partition's
# pins, east of its SRAM stack. The scan pins were in the centre at first, and their
# nets to partitions 2 and 3 overflowed global routing along the north edge over the
# top bank. Partition 1's pins share the centre, between the banks, with the clock,
# polarity, AXI and test pins and the top's own chains.
proc chain_ports {chains} {
  set patterns {}
  foreach chain $chains {
    lappend patterns "scan_in\\\[$chain\\\]" "scan_out\\\[$chain\\\]"
  }
  return $patterns
}

set pin_gap 10.0
set stack_width [expr {$::env(PARTITION_MARGIN_X) + $sram_width + $::env(MACRO_KEEPOUT)}]
foreach index {0 2 3} {
  set from [expr {[lindex $partition_x $index] + $stack_width + $pin_gap}]
  set to [expr {[lindex $partition_x $index] + $partition_width - $pin_gap}]
  set chains {}
  for {set chain [expr {5 * $index}]} {$chain < 5 * $index + 5} {incr chain} {
    lappend chains $chain
  }
  place_pin_row north [ports_matching [concat [list pre${index}_* rng${index}_*] [chain_ports $chains]]] $from $to
}
set centre_from [expr {[lindex $bank_x 0] + $sram_width + $::env(MACRO_KEEPOUT) + $pin_gap}]
set centre_to [expr {[lindex $bank_x 1] - $::env(MACRO_KEEPOUT) - $pin_gap}]
set centre_ports [ports_matching [concat {pre1_* rng1_* core_clk core_rst_n axi_aclk axi_aresetn pol_* s_axi_* scan_en test_mode} \
  [chain_ports {5 6 7 8 9 20 21 22}]]]
place_pin_row north $centre_ports $centre_from $centre_to
