# Routing of a kit ECO session, sourced by eco.tcl and route.tcl

# Global routes of the nets without wires, beside the stored guides of the others
global_route -congestion_iterations $congestion_iterations -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$::env(ECO_MODE).rpt

if { [info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) == 1 } {
  # Routed nets are kept, the unwired and new ones are routed
  set drc_report $::env(REPORTS_DIR)/5_eco_drc.rpt
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1

  # Rerouted long nets can break the antenna rule again, so up to three rounds. The top's
  # global routes keep a few cells of overflow, and without -allow_congestion the guides
  # of the antenna repair's reroute stopped detailed routing there (DRT-0352).
  set round 1
  if { [repair_antennas -allow_congestion] } {
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  }
  while { [check_antennas] && $round < 3 } {
    repair_antennas -allow_congestion
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
    incr round
  }
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
  if { ![design_is_routed] } {
    error "ECO: the design has unrouted nets"
  }

  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
}
