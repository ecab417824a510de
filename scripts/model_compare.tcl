# Clock to output of the top's timing model against the routed top at one corner

set corner $::env(CORNER)
set views $::env(VIEWS)
set arrivals_file $::env(ARRIVALS)
set tolerance [expr {$::env(TOLERANCE_PS) / 1000.0}]

# Setup at the slow corner reads the latest arrival, hold at the fast corner the earliest
set side [dict get {slow max typ max fast min} $corner]
set core_ports {rng0_valid rng1_valid rng2_valid rng3_valid rng0_verdict rng1_verdict rng2_verdict rng3_verdict pol_ready}
set axi_ports {s_axi_rvalid s_axi_arready s_axi_bvalid}
set ports [concat $core_ports $axi_ports]

proc arrival {port side} {
  set path_end [lindex [find_timing_paths -to [get_ports $port] -path_delay $side] 0]
  if {$path_end eq ""} {
    error "model_compare: no path to $port"
  }
  return [get_property [lindex [get_property $path_end points] end] arrival]
}

# Layout side, in OpenROAD: arrivals to ARRIVALS
if {$::env(SIDE) eq "layout"} {
  set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
  set corner_names {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ  {typ_1p20V_25C typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
  }
  lassign [dict get $corner_names $corner] cell_corner sram_corner
  read_liberty $kit/lib/sg13g2_stdcell_$cell_corner.lib
  read_liberty $sram_views/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$sram_corner.lib
  read_liberty $views/stsv_corr_$corner.lib

  # The same database, wires and constraints as the model's own session
  read_db $::env(ODB)
  read_spef $views/stsv_top_$corner.spef
  set ::env(PARTITION_VIEWS) 1
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
  # The model's arcs carry no OCV, since the chip applies its own derate to them as to
  # any cell, so both sides are compared without it
  unset_timing_derate

  set target [open $arrivals_file w]
  foreach port $ports {
    puts $target "$port [arrival $port $side]"
  }
  close $target
  puts "model_compare: layout arrivals written to $arrivals_file"
  exit 0
}

# Model side, in OpenSTA: a wrapper with the compared ports, each clock ideal at its pin
set source [open $arrivals_file]
set layout [dict create {*}[read $source]]
close $source
set wrapper [file rootname $arrivals_file]_wrapper.v
set target [open $wrapper w]
puts $target "module model_wrapper (core_clk, axi_aclk, [join $ports {, }]);"
puts $target "  input core_clk, axi_aclk;"
puts $target "  output [join $ports {, }];"
set connections {.core_clk(core_clk), .axi_aclk(axi_aclk)}
foreach port $ports {
  append connections ", .$port\($port\)"
}
puts $target "  stsv_top u_top ($connections);"
puts $target "endmodule"
close $target

read_liberty $views/stsv_top_$corner.lib
read_verilog $wrapper
link_design model_wrapper
create_clock -name core_clk -period 7.14 [get_ports core_clk]
create_clock -name axi_aclk -period 14.28 [get_ports axi_aclk]
# The model's clock-to-output includes the top's own tree only with propagated clocks
set_propagated_clock [all_clocks]
set_load 0.010 [get_ports $ports]
set_output_delay 0 -clock core_clk [get_ports $core_ports]
set_output_delay 0 -clock axi_aclk [get_ports $axi_ports]

set worst 0.0
puts [format "%-14s %10s %10s %10s" port layout model "model-layout"]
foreach port $ports {
  if {![dict exists $layout $port]} {
    error "model_compare: $port has no layout arrival in $arrivals_file"
  }
  set own [dict get $layout $port]
  set model [arrival $port $side]
  set difference [expr {$model - $own}]
  set worst [expr {max($worst, abs($difference))}]
  puts [format "%-14s %10.4f %10.4f %+10.4f" $port $own $model $difference]
}
puts [format "FIGURE model_difference_%s_ns %.4f" $corner $worst]
if {$worst > $tolerance} {
  puts [format "model_compare: FAIL, the %s model is %.1f ps off the layout (tolerance %s ps)" \
    $corner [expr {$worst * 1000}] $::env(TOLERANCE_PS)]
  exit 1
}
puts "model_compare: PASS at the $corner corner"
