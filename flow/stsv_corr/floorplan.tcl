# Partition floorplan: the SRAM stack and the pins
source $::env(FLOW_LIBRARY)/pins.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]

# SRAM stack at the north-west corner
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 2} {
  error "expected two $::env(SRAM_MASTER) instances, found [llength $srams]"
}
set sram_master [[$block findInst [lindex $srams 0]] getMaster]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]

# The pin rows face each other across the channel. The channel holds whole rows
# centred between the macros, because a followpin rail straddles its row edge and
# must keep Metal1 spacing from the macro's obstruction.
set channel $::env(SRAM_CHANNEL)
set channel_rows [expr {int(floor(($channel - 0.8) / $row_height))}]
set clearance [expr {($channel - $channel_rows * $row_height) / 2.0}]
set stack_height [expr {2 * $sram_height + $channel}]
set first_row [expr {int(floor(($core_top - $core_bottom - $sram_height - $channel + $clearance) / $row_height))}]
set lower_top [expr {$core_bottom + $first_row * $row_height - $clearance}]
set lower_bottom [expr {$lower_top - $sram_height}]
set upper_bottom [expr {$lower_top + $channel}]

place_macro -macro_name [lindex $srams 0] -location [list $core_left $upper_bottom] -orientation R0 -exact
place_macro -macro_name [lindex $srams 1] -location [list $core_left $lower_bottom] -orientation MX -exact
foreach name $srams {
  [$block findInst $name] setPlacementStatus FIRM
}

# The channel is kept for the wrapper registers, and for the hold buffers at the SRAM pins
# that multiply after the kit update, so global placement may fill it only partly. The
# legalizer takes any blockage as hard, so the partition removes it after global placement.
create_blockage -region [list $core_left $lower_top [expr {$core_left + $sram_width}] $upper_bottom] \
  -max_density $::env(SRAM_CHANNEL_DENSITY)
utl::info FLW 902 [format "SRAM stack %.2f um tall, channel %.2f um with %d rows, top %.2f um below the core edge" \
  $stack_height $channel $channel_rows [expr {$core_top - $upper_bottom - $sram_height}]]

# Pins
# Samples enter at the south edge under the beat FIFO. Everything else leaves north,
# east of the SRAM stack, towards the top's strip.
set stack_east [expr {$core_left + $sram_width + $::env(MACRO_KEEPOUT)}]
set beat_ports [ports_matching {smp_beat*}]
set half [expr {[llength $beat_ports] / 2}]
set south_ports [concat [lrange $beat_ports 0 [expr {$half - 1}]] \
  [ports_matching {smp_valid smp_sof smp_clk smp_rst_n}] [lrange $beat_ports $half end]]
set middle [expr {($core_left + $core_right) / 2.0}]
place_pin_row south $south_ports [expr {$middle - 240}] [expr {$middle + 240}]

set north_ports [ports_matching {pre_* pol_* cfg_* core_rst_n core_clk scan_en test_mode scan_in* scan_out* rd_* seg_* stat_*}]
place_pin_row north $north_ports [expr {$stack_east + 10}] [expr {$core_right - 10}]
