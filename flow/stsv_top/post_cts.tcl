# Tree balancing at the top, then the level's repair
# The tree builder balances each clock port on its own and puts the banks on the macro
# tree with the partitions, whose views carry their inner insertion delay. So the AXI
# registers and the bank clock pins arrive well before the core registers. We delay
# each with a buffer chain at its root until it reaches the core registers' mean.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc ::mean_latency {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Buffers ahead of the pins, one at a time on the net that feeds them
proc ::delay_to {label pins target loads} {
  set prefix "[regsub -all {[^A-Za-z0-9]+} $label _]_delay"
  set added 0
  set latency [::mean_latency $pins]
  while {$latency < $target - 0.06 && $added < 40} {
    if {$loads} {
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pins \
        -buffer_name ${prefix}_$added -net_name ${prefix}_net_$added
    } else {
      set net [get_nets [[[[ord::get_db_block] findBTerm $label] getNet] getName]]
      insert_buffer -buffer_cell sg13g2_buf_2 -net $net -buffer_name ${prefix}_$added -net_name ${prefix}_net_$added
    }
    incr added
    estimate_parasitics -placement
    set latency [::mean_latency $pins]
  }
  utl::info FLW 906 [format "%s: %d buffers, mean latency %.3f ns against %.3f" $label $added $latency $target]
}

set core_pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {![regexp {/(A_CLK|core_clk|smp_clk)$} [get_full_name $pin]]} {
    lappend core_pins $pin
  }
}
set target [::mean_latency $core_pins]

# AXI tree, delayed at its port
::delay_to axi_aclk [all_registers -clock axi_aclk -clock_pins] $target 0

# Bank clock pins, each delayed at the pin
foreach pin [get_pins */A_CLK] {
  ::delay_to [get_full_name $pin] [list $pin] $target 1
}

source $::env(FLOW_LIBRARY)/post_cts.tcl
