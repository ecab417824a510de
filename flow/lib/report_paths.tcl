# Worst slack of the paths that the floorplan is built around
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

set groups {
  stsv_corr {
    "all paths"            {}
    "SRAM read"            {-through {u_bank.g_bank*u_sram.u_macro/A_DOUT*}}
    "SRAM inputs"          {-to {u_bank.g_bank*u_sram.u_macro/A_ADDR* u_bank.g_bank*u_sram.u_macro/A_DIN* u_bank.g_bank*u_sram.u_macro/A_?EN}}
    "polarity inputs"      {-from {pol_valid pol_first pol_frame* pol_data*}}
    "polarity to taps"     {-from {u_pol_buf.history_sign*} -to {u_taps.*}}
    "tap sample fanout"    {-from {u_align.aligned*} -to {u_taps.*}}
    "read data out"        {-to {rd_data* rd_valid}}
    "samples in"           {-from {smp_valid smp_sof smp_beat*}}
  }
  stsv_top {
    "all paths"            {}
    "SRAM read"            {-through {u_cir_acc.u_bank*.u_macro/A_DOUT*}}
    "SRAM inputs"          {-to {u_cir_acc.u_bank*.u_macro/A_ADDR* u_cir_acc.u_bank*.u_macro/A_DIN* u_cir_acc.u_bank*.u_macro/A_?EN}}
    "polarity broadcast"   {-to {u_corr*/pol_*}}
    "polarity pins"        {-from {pol_valid pol_first pol_frame* pol_data*}}
    "partition read data"  {-from {u_corr*/rd_data* u_corr*/rd_valid}}
    "verifiers"            {-to {u_verify*}}
    "ranging outputs"      {-to {rng*}}
  }
}

proc objects {patterns} {
  set found {}
  foreach pattern $patterns {
    if {[string first / $pattern] >= 0} {
      lappend found {*}[get_pins -quiet $pattern]
    } elseif {[llength [get_ports -quiet $pattern]]} {
      lappend found {*}[get_ports -quiet $pattern]
    } else {
      lappend found {*}[get_cells -quiet $pattern]
    }
  }
  if {![llength $found]} {
    error "nothing matches $patterns"
  }
  return $found
}

proc worst {delay corner selection} {
  set arguments {}
  foreach {option patterns} $selection {
    lappend arguments $option [objects $patterns]
  }
  set ends [find_timing_paths {*}$arguments -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return [list "-" "no path"]
  }
  set worst [lindex $ends 0]
  return [list [format %.3f [get_property $worst slack]] [get_full_name [get_property $worst endpoint]]]
}

set design [current_design]
puts [format "%-22s %9s %9s  %s" group setup hold "worst setup endpoint"]
dict for {group selection} [dict get $groups $design] {
  lassign [worst max slow $selection] setup endpoint
  lassign [worst min fast $selection] hold
  puts [format "%-22s %9s %9s  %s" $group $setup $hold $endpoint]
}
report_tns
