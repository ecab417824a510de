# Kit-update ECO on a closed database, one mode per session. Run by scripts/kit_eco.sh
# through the flow's `run` target, with the updated platform as PLATFORM_DIR.
#   ECO_IN, ECO_OUT  databases under RESULTS_DIR
#   ECO_SDC          the mode's SDC, under RESULTS_DIR
#   ECO_MODE         func: slew, capacitance, setup and hold; shift: hold only;
#                    last: setup and hold
#   ECO_HOLD_MARGIN  optional hold margin in place of the flow's
#   ECO_SWAP         1 to replace the banned cells first (the first session)
#   ECO_ROUTE        1 to route what changed, repair antennas and put the fillers back
#   ECO_SPEF_SLOW, ECO_SPEF_FAST
#                    optional extractions of ECO_IN (flow/eco/extract.tcl), under RESULTS_DIR
#   ECO_POST_REPAIR_TCL
#                    optional script sourced after the repairs (the top's diodes)
#   ECO_MAX_TRANSITION
#                    optional slew limit in ns for this session's repairs
#   ECO_REROUTE_WINDOW
#                    optional box (x1 y1 x2 y2, um) whose nets are all routed again
#   ECO_MACRO_PIN_BUFFER
#                    optional buffer cell put beside the macro pins that read over their
#                    slew limit on the extraction
#   ECO_UNROUTE_ALL  1 to leave every signal net unrouted for flow/eco/route.tcl instead
#   ECO_REROUTE_SLEW 1 to route again the nets over their slew limit on the extraction,
#                    once that extraction reads no setup miss
#   KIT_BANNED_CELLS the cells that the kit update bans
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design $::env(ECO_IN) $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

proc eco_figure { name value } {
  puts "FIGURE eco_${name} $value"
}

proc eco_report { tag } {
  puts "ECO $::env(ECO_MODE) $tag"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -violators -digits 3
  eco_figure "$::env(ECO_MODE)_${tag}_setup_ns" [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]]
  eco_figure "$::env(ECO_MODE)_${tag}_hold_ns" [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]]
}

# Fillers
remove_fillers

# Start state, to find what the ECO moves and which nets it touches
array set start_cell {}
array set start_pins {}
foreach inst [$block getInsts] {
  set start_cell([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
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
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    set start_pins([$net getName]) [net_pins $net]
  }
}

if { [info exists ::env(ECO_SWAP)] && $::env(ECO_SWAP) == 1 } {
  set banned_cells {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { $master in $::env(KIT_BANNED_CELLS) } {
      dict lappend banned_cells $master [$inst getName]
    }
  }

  # Delay cells go, and hold is repaired below with the allowed buffers. remove_buffers
  # strips every buffer of the design when it is given no instance.
  set delays {}
  foreach master {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} {
    if { [dict exists $banned_cells $master] } {
      lappend delays {*}[dict get $banned_cells $master]
    }
    eco_figure "removed_${master}" [expr {[dict exists $banned_cells $master] ? [llength [dict get $banned_cells $master]] : 0}]
  }
  if { [llength $delays] > 0 } {
    remove_buffers {*}[get_cells $delays]
  }

  # Same function, next size up or down
  set equivalents {
    sg13g2_buf_1 sg13g2_buf_2
    sg13g2_inv_1 sg13g2_inv_2
    sg13g2_a21oi_2 sg13g2_a21oi_1
  }
  dict for {banned allowed} $equivalents {
    set names [expr {[dict exists $banned_cells $banned] ? [dict get $banned_cells $banned] : {}}]
    foreach name $names {
      replace_cell [get_cells $name] $allowed
    }
    eco_figure "swapped_${banned}" [llength $names]
  }

  # The kit has no other a221oi, so each becomes an a22oi that feeds a nor2b with C1.
  # The a22oi keeps the instance name and place.
  set and_or_master [[ord::get_db] findMaster sg13g2_a22oi_1]
  set nor_master [[ord::get_db] findMaster sg13g2_nor2b_1]
  set names [expr {[dict exists $banned_cells sg13g2_a221oi_1] ? [dict get $banned_cells sg13g2_a221oi_1] : {}}]
  foreach name $names {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set nets {}
    foreach pin {A1 A2 B1 B2 C1 Y} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set and_or [odb::dbInst_create $block $and_or_master $name]
    foreach pin {A1 A2 B1 B2} {
      [$and_or findITerm $pin] connect [dict get $nets $pin]
    }
    set middle [odb::dbNet_create $block "${name}_and_or"]
    [$and_or findITerm Y] connect $middle
    set nor [odb::dbInst_create $block $nor_master "${name}_nor"]
    [$nor findITerm B_N] connect $middle
    [$nor findITerm A] connect [dict get $nets C1]
    [$nor findITerm Y] connect [dict get $nets Y]
    $and_or setOrient $orient
    $and_or setLocation $x $y
    $and_or setPlacementStatus PLACED
    $nor setOrient $orient
    $nor setLocation [expr {$x + [$and_or_master getWidth]}] $y
    $nor setPlacementStatus PLACED
  }
  eco_figure swapped_sg13g2_a221oi_1 [llength $names]

  set left 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] in $::env(KIT_BANNED_CELLS) } {
      puts "ECO: banned cell left [$inst getName] [[$inst getMaster] getName]"
      incr left
    }
  }
  if { $left > 0 } {
    error "ECO: $left banned cells are left"
  }
}

# Macro pins over their slew limit on the given extraction get a buffer of their own at the pins'
# centre, and the net's driver, where it is a buffer, is upsized to drive the rest of the
# wire. The resizer buffers on Steiner estimates, which run straight across a macro, so it
# does not see a net that was routed round one. In run r38 the partition's functional
# session left sg13g2_buf_2 hold buffers south of SRAM bank 1 as the drivers of seven
# nets to the A_DIN pins of both banks, which face each other in the channel between the
# banks. Those nets were routed round bank 1 and read up to 1.052 ns at the slow corner,
# against the SRAM's 0.595 ns, and repair_design did not change them.
if { [info exists ::env(ECO_MACRO_PIN_BUFFER)] && $::env(ECO_MACRO_PIN_BUFFER) != "" } {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_SPEF_[string toupper $corner])
  }
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 3
  set slew_report [sta::redirect_string_end]
  array set macro_loads {}
  foreach line [split $slew_report "\n"] {
    if { ![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name] } {
      continue
    }
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    if { [[[$iterm getInst] getMaster] getType] == "BLOCK" } {
      lappend macro_loads([[$iterm getNet] getName]) $pin_name
    }
  }

  set upsized 0
  foreach net_name [lsort [array names macro_loads]] {
    set pin_names [lsort -unique $macro_loads($net_name)]
    set x 0
    set y 0
    foreach pin_name $pin_names {
      set box [[sta::sta_to_db_pin [get_pins $pin_name]] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set x [expr {$x / [llength $pin_names] / 1000.0}]
    set y [expr {$y / [llength $pin_names] / 1000.0}]

    foreach iterm [[$block findNet $net_name] getITerms] {
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if { [$iterm isOutputSignal] && [string match sg13g2_buf_* $master] && $master != "sg13g2_buf_8" } {
        replace_cell [get_cells [$driver getName]] sg13g2_buf_8
        incr upsized
      }
    }

    # insert_buffer stops on a read extraction (EST-0104), so the buffer is made in odb. The
    # parasitics below are set up again afterwards, as after the swaps. The buffer and its
    # net need names of their own: a netlist that gives one name to both does not read.
    set net [$block findNet $net_name]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(ECO_MACRO_PIN_BUFFER)] "macro_pin_buffer_${net_name}"]
    set pin_net [odb::dbNet_create $block "macro_pin_${net_name}"]
    foreach pin_name $pin_names {
      set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
      $iterm disconnect
      $iterm connect $pin_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $pin_net
    $buffer setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
    $buffer setPlacementStatus PLACED
    puts "ECO buffer for [join $pin_names { }] at [format {%.2f %.2f} $x $y] um"
  }
  eco_figure "$::env(ECO_MODE)_macro_pin_buffers" [array size macro_loads]
  eco_figure "$::env(ECO_MODE)_macro_pin_drivers_upsized" $upsized
}

# Parasitics: the extraction where it is given, and the flow's layer values over Steiner
# trees for the rest and for every net that changes. On a routed database the global
# router keeps each routed net's stored guides, and estimates on them failed in the first
# partition runs: hold repair stopped at -0.43 ns on the SRAM address pins, and stale
# guides stopped the resizer (RSZ-0074). The router still runs here, since without it its
# callbacks crash the resizer's pin swaps (signal 11 in GlobalRouter::addDirtyNet).
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -placement
foreach corner {slow fast} {
  set key ECO_SPEF_[string toupper $corner]
  if { [info exists ::env($key)] && $::env($key) != "" } {
    read_spef -corner $corner $::env(RESULTS_DIR)/$::env($key)
    puts "ECO read $::env($key) for the $corner corner"
  }
}
# Nets whose pins the swaps changed are estimated again over their stale extraction
foreach net [$block getNets] {
  if { ![$net isSpecial] && (![info exists start_pins([$net getName])] || [net_pins $net] != $start_pins([$net getName])) } {
    est::estimate_parasitic_net [get_nets [$net getName]]
  }
}

# ECO_REROUTE_SLEW=1: nets with a pin over its slew limit on the extraction are routed again.
# The resizer buffers on Steiner estimates and leaves a detoured net alone: in run r41 the
# top's route from scratch took one stat_aborts net three times round its span (0.59 pF,
# 2.69 ns at its load, against 0.21 pF for the 808 um net before it).
# They wait until the extraction reads no setup miss, since their new routes can take the
# tracks that a setup repair's nets need. In run r41 the second repair, made before that
# net was rerouted, routed net3937 of the sum engine's adder path (710 um) directly, at
# 0.12 pF. In run r42 that net and one more were rerouted in the first repair, across the
# same columns, and the next two repairs routed net3937 on detours of 0.26 pF, so setup
# on that path fell to -0.218 ns and -0.146 ns.
set slew_nets {}
if { [info exists ::env(ECO_REROUTE_SLEW)] && $::env(ECO_REROUTE_SLEW) == 1
     && [sta::worst_slack_cmd max] < 0 } {
  puts "ECO: setup misses on the extraction, so no net is routed again for its slew"
} elseif { [info exists ::env(ECO_REROUTE_SLEW)] && $::env(ECO_REROUTE_SLEW) == 1 } {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 3
  set slew_report [sta::redirect_string_end]
  foreach line [split $slew_report "\n"] {
    if { [regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name] } {
      lappend slew_nets [get_full_name [get_nets -of_objects [get_pins $pin_name]]]
    }
  }
  set slew_nets [lsort -unique $slew_nets]
}
if { $::env(ECO_MODE) == "shift" } {
  # The shift SDC measures the mean clock arrival on propagated clocks, so it is
  # read again once parasitics are there
  read_sdc $::env(RESULTS_DIR)/$::env(ECO_SDC)
  set_propagated_clock [all_clocks]
}
eco_report start

# No register is upsized, so that the clock tree's leaves keep about the loads they were
# built for: run r23's last top session upsized u_axi.cmd_addr[8], whose clock pin then
# read 158.85 ps of slew at the typical corner, over sign-off's 150 ps. The registers
# themselves stay open to the repair, since hold buffers go in at their pins.
set_dont_use {sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_2}

# Repair at the updated capacitance, with the flow's margins. The capacitance margin is the
# top's closure ECO value. ECO_MAX_WIRE_LENGTH, where set, buffers every longer net whatever
# its slack (the partition's ECO keeps the 500 um that it was signed off with).
set wire_limit {}
if { [info exists ::env(ECO_MAX_WIRE_LENGTH)] && $::env(ECO_MAX_WIRE_LENGTH) != "" } {
  set wire_limit [list -max_wire_length $::env(ECO_MAX_WIRE_LENGTH)]
}
set hold_margin $::env(HOLD_SLACK_MARGIN)
if { [info exists ::env(ECO_HOLD_MARGIN)] && $::env(ECO_HOLD_MARGIN) != "" } {
  set hold_margin $::env(ECO_HOLD_MARGIN)
}
if { $::env(ECO_MODE) == "func" } {
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin 10 {*}$wire_limit -verbose
}
# ECO_SKIP_BUFFERING is set when kit_eco.sh runs a session again after the resizer failed
# to rebuild a net's tree from its global routes (RSZ-0074)
set buffering {}
if { [info exists ::env(ECO_SKIP_BUFFERING)] && $::env(ECO_SKIP_BUFFERING) == 1 } {
  set buffering {-skip_buffering -skip_buffer_removal}
}
# ECO_MAX_TRANSITION tightens the slew limit for this session alone (the top's last
# sessions). The update bans a21oi_2, and its a21oi_1 replacements and other one-size
# drivers were left on long wires: 285 nets over 0.7 ns of slew, up to 1.96 ns, on the
# extraction of run r26's first last session. Sizing could not mend them and rebuffering
# stopped at RSZ-0074, so repair_design buffers them first. The limit is not written out.
if { [info exists ::env(ECO_MAX_TRANSITION)] && $::env(ECO_MAX_TRANSITION) != "" } {
  set_max_transition $::env(ECO_MAX_TRANSITION) [current_design]
  repair_design -slew_margin 0 -cap_margin 10 {*}$wire_limit -verbose
  eco_report slew_limited
}
if { $::env(ECO_MODE) in {func last} } {
  repair_timing -setup -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $hold_margin \
    -repair_tns 100 {*}$buffering -verbose
} elseif { $::env(ECO_MODE) == "shift" } {
  repair_timing -hold -hold_margin $hold_margin -allow_setup_violations -verbose
} else {
  error "ECO: unknown mode $::env(ECO_MODE)"
}
if { [info exists ::env(ECO_POST_REPAIR_TCL)] && $::env(ECO_POST_REPAIR_TCL) != "" } {
  source $::env(ECO_POST_REPAIR_TCL)
}

# Legalize only what is new or resized: every other cell is locked in its place. New
# diodes come FIRM from the top's script, and are legalized too, since a site that it
# finds free of diodes can hold a locked cell.
set locked {}
set new_firm {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set status [$inst getPlacementStatus]
  if { [info exists start_cell($name)] && [lindex $start_cell($name) 0] == [[$inst getMaster] getName]
       && $status == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } elseif { ![info exists start_cell($name)] && $status == "FIRM" } {
    $inst setPlacementStatus PLACED
    lappend new_firm $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $new_firm {
  $inst setPlacementStatus FIRM
}
check_placement -verbose
global_connect

# Nets whose pins changed or moved lose their wires and are routed again
set changed_cells 0
set moved_cells 0
set added_cells 0
array set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if { ![info exists start_cell($name)] } {
    incr added_cells
    set changed($name) 1
  } elseif { $now != $start_cell($name) } {
    incr changed_cells
    if { [lrange $now 1 end] != [lrange $start_cell($name) 1 end] } {
      incr moved_cells
    }
    set changed($name) 1
  }
}
set touched_nets 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set touched [expr {![info exists start_pins([$net getName])] || [net_pins $net] != $start_pins([$net getName])}]
  if { !$touched } {
    foreach iterm [$net getITerms] {
      if { [info exists changed([[$iterm getInst] getName])] } {
        set touched 1
        break
      }
    }
  }
  if { !$touched } {
    continue
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  $net clearGuides
  est::estimate_parasitic_net [get_nets [$net getName]]
  incr touched_nets
}
# ECO_REROUTE_WINDOW (x1 y1 x2 y2 in um) also takes the wires off every net with a pin on
# a cell in that window, so that global routing plans that area's nets together again.
# In run r27 the nets that the top's last session rerouted through its crowded north
# centre, among wires that stayed, came out of extraction 1.22 times their estimate in
# sum and up to 5.3 times alone, where the earlier sessions' nets, routed in bulk, came
# out 1.05 times.
set window_nets 0
if { [info exists ::env(ECO_REROUTE_WINDOW)] && $::env(ECO_REROUTE_WINDOW) != "" } {
  lassign [lmap value $::env(ECO_REROUTE_WINDOW) { expr {round($value * 1000)} }] left bottom right top
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] != "SIGNAL" || [$net getWire] == "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      if { $x >= $left && $x <= $right && $y >= $bottom && $y <= $top } {
        odb::dbWire_destroy [$net getWire]
        $net clearGuides
        est::estimate_parasitic_net [get_nets [$net getName]]
        incr window_nets
        break
      }
    }
  }
}
eco_figure "$::env(ECO_MODE)_window_nets_to_route" $window_nets

proc unroute_net { name source } {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if { $net == "NULL" } {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if { $net == "NULL" } {
    error "ECO: net $name of $source is not in the design"
  }
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
  est::estimate_parasitic_net [get_nets [$net getName]]
}
# Nets that the previous session's detailed routing left with violations are routed again
# from global routing. In run r40 the top's shift session ended with one net whose global
# route ran over capacity through the edge of a partition, where detailed routing can't go.
set drc_nets 0
set previous_drc $::env(REPORTS_DIR)/5_eco_drc.rpt
if { [info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) == 1 && [file exists $previous_drc] } {
  set report [open $previous_drc]
  set names {}
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $report]] {
    lappend names $name
  }
  close $report
  foreach name [lsort -unique $names] {
    unroute_net $name $previous_drc
    incr drc_nets
  }
}
foreach name $slew_nets {
  unroute_net $name "the slew report"
}
eco_figure "$::env(ECO_MODE)_drc_nets_to_route" $drc_nets
eco_figure "$::env(ECO_MODE)_slew_nets_to_route" [llength $slew_nets]
eco_figure "$::env(ECO_MODE)_cells_added" $added_cells
eco_figure "$::env(ECO_MODE)_cells_changed" $changed_cells
eco_figure "$::env(ECO_MODE)_cells_moved" $moved_cells
eco_figure "$::env(ECO_MODE)_nets_to_route" $touched_nets
eco_report repaired

# ECO_UNROUTE_ALL leaves every signal net without wires or guides for route.tcl, which
# routes them in a session of its own. Global routing beside the stored routes of the
# others sent 41 nets of the top's last session through the partitions (run r40), and
# this session's router keeps the stored routes in memory even when their guides go.
if { [info exists ::env(ECO_UNROUTE_ALL)] && $::env(ECO_UNROUTE_ALL) == 1 } {
  set unrouted_nets 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] != "SIGNAL" } {
      continue
    }
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
    incr unrouted_nets
  }
  eco_figure "$::env(ECO_MODE)_nets_unrouted" $unrouted_nets
} else {
  set congestion_iterations 30
  source $::env(ECO_DIR)/routing.tcl
}
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT)
