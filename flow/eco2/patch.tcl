# Functional ECO on the partition's routed kit-update database. Run by scripts/eco2.sh
# through the flow's `run` target, with the updated platform as PLATFORM_DIR.
#   ECO_IN, ECO_OUT  databases under RESULTS_DIR
#   ECO_SDC          the SDC under RESULTS_DIR
#   ECO_PATCH        Tcl patch from scripts/functional_patch.py
#   KIT_BANNED_CELLS the cells that the kit update bans
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design $::env(ECO_IN) $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

proc eco_figure { name value } {
  puts "FIGURE eco2_$name $value"
}

proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Start state, to find the nets that change
array set start_pins {}
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    set start_pins([$net getName]) [net_pins $net]
  }
}

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# The patch's procedures. A database net is found by its name, with the brackets of a bus
# bit escaped where the name holds them as text.
proc find_net { name } {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [$::block findNet $candidate]
    if { $net != "NULL" } {
      return $net
    }
  }
  error "ECO2: no net $name in the database"
}

proc patch_net { reference } {
  lassign $reference kind name
  switch $kind {
    db { return [find_net $name] }
    new {
      if { ![info exists ::new_nets($name)] } {
        set ::new_nets($name) [odb::dbNet_create $::block $name]
      }
      return $::new_nets($name)
    }
    default { error "ECO2: unknown net kind $kind" }
  }
}

set new_cells {}
proc eco_cell { name master_name connections out_pin out_net } {
  if { $master_name in $::env(KIT_BANNED_CELLS) } {
    error "ECO2: the patch asks for $master_name, which the kit update bans"
  }
  set master [$::db findMaster $master_name]
  if { $master == "NULL" } {
    error "ECO2: no master $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  foreach {pin reference} $connections {
    [$inst findITerm $pin] connect [patch_net $reference]
  }
  [$inst findITerm $out_pin] connect [patch_net [list new $out_net]]
  lappend ::new_cells $inst
}

# The kit has no other a221oi, so one becomes an a22oi that feeds a nor2b with C1, as in
# the kit-update ECO
proc eco_split_cell { name master_name connections out_pin out_net } {
  if { $master_name != "sg13g2_a221oi_1" || $out_pin != "Y" } {
    error "ECO2: no split for $master_name"
  }
  set pins [dict create {*}$connections]
  set middle "${out_net}_and_or"
  eco_cell ${name}_and_or sg13g2_a22oi_1 [dict remove $pins C1] Y $middle
  eco_cell ${name}_nor sg13g2_nor2b_1 [list A [dict get $pins C1] B_N [list new $middle]] Y $out_net
}

set moved_pins {}
proc eco_connect { register pin reference } {
  set inst [$::block findInst $register]
  if { $inst == "NULL" } {
    error "ECO2: no register $register in the database"
  }
  set iterm [$inst findITerm $pin]
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect [patch_net $reference]
  lappend ::moved_pins [list $inst $pin $old_net]
  puts "ECO2 $register/$pin from [$old_net getName] to [[$iterm getNet] getName]"
}

source $::env(ECO_PATCH)

# Sweep what the change leaves dead: a cell whose outputs drive nothing, then its inputs'
# drivers in turn. Registers, macros and physical cells stay.
proc is_dead { inst } {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isFiller] || [$master getType] != "CORE" || [$inst isDoNotTouch] } {
    return 0
  }
  if { [regexp {^sg13g2_(s?df|dl|s?lgcp)} [$master getName]] } {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} || ![$iterm isOutputSignal] } {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if { $net != "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0) } {
      return 0
    }
  }
  return [expr {$outputs > 0}]
}

set swept {}
set queue {}
foreach moved $moved_pins {
  lappend queue [lindex $moved 2]
}
while { [llength $queue] > 0 } {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if { [$net isSpecial] } {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isOutputSignal] || ![is_dead $inst] } {
      continue
    }
    set inputs {}
    foreach pin [$inst getITerms] {
      if { [$pin isInputSignal] && [$pin getNet] != "NULL" && ![[$pin getNet] isSpecial] } {
        lappend inputs [$pin getNet]
      }
    }
    lappend swept "[$inst getName] [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
    lappend queue {*}$inputs
    break
  }
}
foreach cell $swept {
  puts "ECO2 swept $cell"
}
eco_figure cells_swept [llength $swept]
foreach net [$block getNets] {
  if { ![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    puts "ECO2 net [$net getName] removed"
    odb::dbNet_destroy $net
  }
}

# Placement. The fillers go first, as in the kit-update ECO, and come back after routing.
# Each new cell starts at the middle of the cells that it connects to, and the legalizer
# puts it in the nearest free sites while every other cell is locked.
remove_fillers
foreach inst $new_cells {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net isSpecial] } {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if { $other_inst != $inst && [$other_inst getPlacementStatus] in {PLACED FIRM LOCKED} } {
        lassign [$other_inst getLocation] other_x other_y
        incr x $other_x
        incr y $other_y
        incr count
      }
    }
  }
  if { $count == 0 } {
    error "ECO2: new cell [$inst getName] connects to no placed cell"
  }
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  $inst setPlacementStatus PLACED
}

set locked {}
foreach inst [$block getInsts] {
  if { $inst ni $new_cells && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts "ECO2 placed [$inst getName] [[$inst getMaster] getName] at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
}
check_placement -verbose
global_connect
eco_figure cells_added [llength $new_cells]

# Routing of the nets whose pins changed, beside the stored routes of every other net
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -allow_congestion
set touched {}
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  if { [info exists start_pins($name)] && [net_pins $net] == $start_pins($name) } {
    continue
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  $net clearGuides
  lappend touched $name
}
foreach name $touched {
  puts "ECO2 route $name"
}
eco_figure nets_to_route [llength $touched]
global_route -congestion_iterations 30 -allow_congestion

# The router's own checker reads 52 Metal1 and 4 Metal2 spacing errors in this database
# before any change, at the tapered pin wires of clock nets, and on every run it reroutes
# those pins, 24 nets in all (a run of this script with an empty patch changed the same 24).
# scripts/eco2_restore.py, run after this session, puts their stored wires back.
set drc_report $::env(REPORTS_DIR)/5_eco2_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
set round 0
while { [check_antennas] && $round < 3 } {
  repair_antennas -allow_congestion
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  incr round
}
check_antennas -report_file $::env(REPORTS_DIR)/eco2_antennas.log
if { ![design_is_routed] } {
  error "ECO2: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT)
