# ECO on the routed top, one mode per session: resize and buffer against the mode's SDC,
# then route what changed. Run by scripts/top_eco.sh through the flow's `run` target.
#   ECO_IN, ECO_OUT  databases under RESULTS_DIR
#   ECO_MODE         func: slew, capacitance, setup and hold; shift: hold and removal only;
#                    last: setup and hold, with ECO_HOLD_MARGIN (the last two sessions)
#   ECO_SDC          the mode's SDC, under RESULTS_DIR
#   ECO_ROUTE        1 to run detailed routing on what changed (the last session)
#   ECO_SPEF_SLOW, ECO_SPEF_FAST
#                    optional: extractions of ECO_IN (flow/stsv_top/eco_extract.tcl),
#                    under RESULTS_DIR, read over the estimate of each corner
#   ECO_MAX_TRANSITION
#                    optional slew limit in ns for the functional session's repair_design,
#                    not written out
#
# Nets that the ECO changes, and every net when no extraction is given, are timed on
# their global routes with the fitted layer values (flow/stsv_top/layer_rc.tcl). In run
# r15 that estimate read the worst setup path 0.3 ns better than sign-off, so the
# functional session reads the routed top's extraction for the nets it leaves alone.
# The flow's layer values are the slow corner's and serve the fast corner too, so the
# estimate also reads hold at the fast corner too well: in run r16 one path read +0.02 ns
# on its global routes and -0.012 ns at sign-off, and -0.01 ns on the extraction here.
# Hence the last session, on the extraction of the routed result of the other two.
set eco_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
# The shift SDC sets its port budgets against the mean clock arrival of the layout, which
# it measures on propagated clocks, so it is read again once parasitics are estimated.
set ::clock_tree_built 1
load_design $::env(ECO_IN) $::env(ECO_SDC)
set_propagated_clock [all_clocks]

proc eco_report { tag } {
  puts "ECO $tag"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -violators -digits 3
}

# Global routes for every net, kept by the routed nets, so that parasitics can be estimated
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing
set extracted 0
foreach corner {slow fast} {
  set key ECO_SPEF_[string toupper $corner]
  if { [info exists ::env($key)] && $::env($key) != "" } {
    read_spef -corner $corner $::env(RESULTS_DIR)/$::env($key)
    puts "ECO read $::env($key) for the $corner corner"
    incr extracted
  }
}
if { $::env(ECO_MODE) == "shift" } {
  read_sdc $::env(RESULTS_DIR)/$::env(ECO_SDC)
  set_propagated_clock [all_clocks]
}
eco_report "$::env(ECO_MODE) before"

# No register is upsized, so that the clock tree's leaves keep about the loads they were
# built for: run r23's last top session upsized u_axi.cmd_addr[8], whose clock pin then
# read 158.85 ps of slew at the typical corner, over sign-off's 150 ps. The registers
# themselves stay open to the repair, since hold buffers go in at their pins.
set_dont_use {sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_2}

# Capacitance on the extraction. In run r29 the last sessions read u_verify1.sum_data[3] at
# 307 fF (300 allowed), which the functional session had put under the limit on its
# estimate. repair_design is not used here: in run r30 it stopped at RSZ-0074 on a net whose
# stored guides miss the diode that the antenna repair added, so each driver over its limit
# gets a buffer of its own at its output instead.
proc buffer_capacitance_violators {} {
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators -digits 4
  set report [sta::redirect_string_end]
  set block [ord::get_db_block]
  set per_micron [$block getDbUnitsPerMicron]
  set buffered 0
  foreach line [split $report "\n"] {
    if { ![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} [string trim $line] -> cell pin] } {
      continue
    }
    set inst [$block findInst [string map {[ \\[ ] \\]} $cell]]
    if { $inst == "NULL" } {
      error "ECO: no instance for capacitance violator $cell/$pin"
    }
    # The resizer legalizes the buffer with the detailed placer, which needs its grid
    if { $buffered == 0 } {
      detailed_placement
    }
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_8 -net [[sta::find_pin $cell/$pin] net] \
      -location [list [expr {double($x) / $per_micron}] [expr {double($y) / $per_micron}]] \
      -buffer_name eco_capacitance_[file rootname $::env(ECO_OUT)]_$buffered
    puts "ECO: buffered $cell/$pin"
    incr buffered
  }
  puts "ECO: $buffered capacitance violators buffered"
}

# The resizer's own setup moves, or fewer when top_eco.sh runs a session again after a crash
set sequence {}
if { [info exists ::env(ECO_SEQUENCE)] && $::env(ECO_SEQUENCE) != "" } {
  set sequence [list -sequence $::env(ECO_SEQUENCE)]
}

global_route -start_incremental
if { $::env(ECO_MODE) == "func" } {
  # Run r14 at sign-off: 6 pins up to 12 fF over the capacitance limit that the estimate
  # put under it, hence a capacitance margin. Its worst setup path ran through a 1x NAND
  # driving 165 fF over about 700 um of Metal5, which the resizer had left alone on the
  # estimate. This session reads the extraction since run r15, so the repair sees such
  # wires by their delay. A wire length limit of 500 um had buffered 768 nets here (1,244
  # buffers, 26,000 um2) whatever their slack.
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin 10 -verbose
  if { [info exists ::env(ECO_MAX_TRANSITION)] && $::env(ECO_MAX_TRANSITION) != "" } {
    set_max_transition $::env(ECO_MAX_TRANSITION) [current_design]
    repair_design -slew_margin 0 -cap_margin 10 -verbose
    eco_report "$::env(ECO_MODE) slew limited"
  }
  repair_timing -setup -hold {*}$sequence -setup_margin $::env(SETUP_SLACK_MARGIN) \
    -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 -verbose
} elseif { $::env(ECO_MODE) == "shift" } {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -allow_setup_violations -verbose
} elseif { $::env(ECO_MODE) == "last" } {
  # Run r18 read -0.196 ns of setup here, on paths that the functional session had met on
  # its estimate, so setup is repaired too. The resizer's buffer removal crashed in this
  # session of run r23 (signal 11 in stitchTrees, on nets whose routes the earlier
  # sessions had changed), so it is left out here.
  buffer_capacitance_violators
  repair_timing -setup -hold {*}$sequence -setup_margin $::env(SETUP_SLACK_MARGIN) \
    -hold_margin $::env(ECO_HOLD_MARGIN) -repair_tns 100 -skip_buffer_removal -verbose
} else {
  error "ECO: unknown mode $::env(ECO_MODE)"
}
# Hold buffers on the partitions' outputs need their diodes too
source [file join $eco_dir antennas.tcl]
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$::env(ECO_MODE).rpt
# With an extraction read, the nets left alone keep it and the changed ones their estimate
if { $extracted == 0 } {
  estimate_parasitics -global_routing
}
eco_report "$::env(ECO_MODE) after"
check_placement -verbose

if { [info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) == 1 } {
  # Routed nets are kept; new and changed nets are routed and the violations repaired
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
  # Rerouted long nets can break the antenna rule again: run r15 stopped after one round
  # of repair with one net over the ratio, so up to three rounds are run
  set round 1
  if { [repair_antennas] } {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
  }
  while { [check_antennas] && $round < 3 } {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
    incr round
  }
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
  if { ![design_is_routed] } {
    error "ECO: the design has unrouted nets"
  }
}
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT)
