# Figures of a routed database before or after the kit-update ECO
#   ECO_IN, ECO_SDC  database and SDC under RESULTS_DIR
#   ECO_SPEF_SLOW, ECO_SPEF_FAST
#                    its extraction at each corner (flow/eco/extract.tcl), under RESULTS_DIR
#   ECO_TAG          before or after, the prefix of each figure
#   ECO_START        optional: the closed database, to count what the ECO changed
#   KIT_BANNED_CELLS the cells that the kit update bans
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design $::env(ECO_IN) $::env(ECO_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_SPEF_[string toupper $corner])
}
set block [ord::get_db_block]
set tag $::env(ECO_TAG)

proc figure { name value } {
  puts "FIGURE eco_$::env(ECO_TAG)_$name $value"
}

proc cell_area { insts } {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
  return $area
}

proc box_um { box } {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / 1000.0} }]
}

# Standard cells whose lower left corner lies in the box, fillers aside
proc cells_in { block left bottom right top } {
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master isFiller] } {
      continue
    }
    lassign [$inst getLocation] x y
    set x [expr {$x / 1000.0}]
    set y [expr {$y / 1000.0}]
    if { $x >= $left && $x < $right && $y >= $bottom && $y < $top } {
      lappend found $inst
    }
  }
  return $found
}

# Timing at both corners on the extraction
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
report_checks -path_delay max -format full_clock_expanded -digits 3
report_checks -path_delay min -format full_clock_expanded -digits 3
figure setup_ns [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]]
figure hold_ns [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]]
figure setup_tns_ns [format %.3f [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
figure slew_violations [sta::max_slew_violation_count]
figure capacitance_violations [sta::max_capacitance_violation_count]
figure fanout_violations [sta::max_fanout_violation_count]

# Banned cells
set banned 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] in $::env(KIT_BANNED_CELLS) } {
    incr banned
  }
}
figure banned_cells $banned

# SRAM channel of the partition, between the pin rows of its two SRAMs, and the band
# under each top bank, between the bank and the partition below it
set srams {}
set partitions {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    RM_IHPSG13_1P_256x32_c2_bm_bist { lappend srams $inst }
    stsv_corr { lappend partitions $inst }
  }
}
if { [llength $partitions] == 0 } {
  set srams [lsort -command { apply {{a b} { expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]} }} } $srams]
  lassign [box_um [[lindex $srams 0] getBBox]] left bottom right top
  lassign [box_um [[lindex $srams 1] getBBox]] - - - lower_top
  set area [expr {($right - $left) * ($bottom - $lower_top)}]
  set channel [cells_in $block $left $lower_top $right $bottom]
  figure sram_channel_utilization_pct [format %.1f [expr {100 * [cell_area $channel] / $area}]]
  set hold [llength [lsearch -all -glob [lmap inst $channel { $inst getName }] hold*]]
  figure sram_channel_hold_buffers $hold
} else {
  foreach bank $srams {
    lassign [box_um [$bank getBBox]] left bottom right top
    set under 0.0
    foreach partition $partitions {
      lassign [box_um [$partition getBBox]] p_left - p_right p_top
      if { $p_left < $right && $p_right > $left && $p_top > $under } {
        set under $p_top
      }
    }
    set area [expr {($right - $left) * ($bottom - $under)}]
    set band [cells_in $block $left $under $right $bottom]
    set name [string map {. _} [regsub -all {\\} [$bank getName] ""]]
    figure "band_utilization_pct_$name" [format %.1f [expr {100 * [cell_area $band] / $area}]]
  }
}

# What the ECO changed, against the closed database
if { [info exists ::env(ECO_START)] && $::env(ECO_START) != "" } {
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $::env(ECO_START)
  set start_block [[$start_db getChip] getBlock]

  array set start_cell {}
  set swapped [dict create]
  foreach inst [$start_block getInsts] {
    set master [[$inst getMaster] getName]
    if { [[$inst getMaster] isFiller] } {
      continue
    }
    set start_cell([$inst getName]) [list $master {*}[$inst getLocation] [$inst getOrient]]
    if { $master in $::env(KIT_BANNED_CELLS) } {
      dict incr swapped $master
    }
  }
  foreach master $::env(KIT_BANNED_CELLS) {
    figure "replaced_$master" [expr {[dict exists $swapped $master] ? [dict get $swapped $master] : 0}]
  }

  set added 0
  set resized 0
  set moved 0
  set moved_unresized 0
  set hold_added 0
  array set now_cell {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isFiller] } {
      continue
    }
    set name [$inst getName]
    set now_cell($name) 1
    if { ![info exists start_cell($name)] } {
      incr added
      if { [string match hold* $name] } {
        incr hold_added
      }
      continue
    }
    set start $start_cell($name)
    set same_master [expr {[lindex $start 0] == [[$inst getMaster] getName]}]
    if { !$same_master } {
      incr resized
    }
    if { [lrange $start 1 end] != [list {*}[$inst getLocation] [$inst getOrient]] } {
      incr moved
      if { $same_master } {
        incr moved_unresized
      }
    }
  }
  set removed 0
  foreach name [array names start_cell] {
    if { ![info exists now_cell($name)] } {
      incr removed
    }
  }
  figure cells_added $added
  figure cells_removed $removed
  figure cells_resized $resized
  figure cells_moved $moved
  figure cells_moved_unresized $moved_unresized
  figure hold_buffers_added $hold_added

  # A net counts as rerouted when it is new or its wire differs in length or shape count
  array set start_wire {}
  foreach net [$start_block getNets] {
    set wire [$net getWire]
    if { ![$net isSpecial] && $wire != "NULL" } {
      set start_wire([$net getName]) [list [$wire length] [$wire count]]
    }
  }
  set rerouted 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { [$net isSpecial] || $wire == "NULL" } {
      continue
    }
    set name [$net getName]
    if { ![info exists start_wire($name)] || $start_wire($name) != [list [$wire length] [$wire count]] } {
      incr rerouted
    }
  }
  figure nets_rerouted $rerouted
}
