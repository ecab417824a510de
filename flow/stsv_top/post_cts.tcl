# Tree balancing at the top, then the level's repair
# The tree builder balances each clock port on its own and puts the banks on the macro
# tree with the partitions. It places the partitions' clock pins by the shortest inner
# path that their view gives, so the partitions' registers arrive about 0.5 ns after the
# top's own (0.955 ns of flat skew in run r10). We delay the top's register tree, the AXI
# tree and each bank clock pin with buffer chains until they reach the partitions'
# registers.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc ::mean_latency {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Buffers ahead of the insertion pins, one at a time, until the measured pins reach the target
proc ::delay_to {label measured target insert_at} {
  set prefix "[regsub -all {[^A-Za-z0-9]+} $label _]_delay"
  set added 0
  set latency [::mean_latency $measured]
  while {$latency < $target - 0.06 && $added < 40} {
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $insert_at \
      -buffer_name ${prefix}_$added -net_name ${prefix}_net_$added
    incr added
    estimate_parasitics -placement
    set latency [::mean_latency $measured]
  }
  utl::info FLW 906 [format "%s: %d buffers, mean latency %.3f ns against %.3f" $label $added $latency $target]
}

# Clock inputs on a net that lead to no macro, which are the roots of the register tree
proc ::register_roots {net} {
  set roots {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [::reaches_macro $inst]} {
      continue
    }
    lappend roots [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
  }
  return $roots
}

# Only clock buffers, inverters and gates are followed, so the walk stays in the tree
proc ::reaches_macro {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  if {![regexp {^sg13g2_(buf|inv|slgcp|lgcp)} [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach sink [[$iterm getNet] getITerms] {
      if {![$sink isOutputSignal] && [::reaches_macro [$sink getInst]]} {
        return 1
      }
    }
  }
  return 0
}

# Inner insertion of the partition from its slow view. The view's max_clock_tree_path
# of core_clk equals the mean arrival at the partition's registers at nominal delays
# (1.296 ns in both for run r07), so it is scaled by the late derate.
proc ::view_latency {lib_file pin} {
  set text [read [open $lib_file]]
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "no pin $pin in $lib_file"
  }
  set text [string range $text $start end]
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> value]} {
    error "no max_clock_tree_path for $pin in $lib_file"
  }
  return $value
}

set partition_lib [lsearch -inline -glob $::env(ADDITIONAL_SLOW_LIBS) */stsv_corr_slow.lib]
set inner [expr {1.05 * [::view_latency $partition_lib core_clk]}]
set partition_pins [get_pins u_corr*/core_clk]
# Whatever the view and this estimate leave out (PARTITION_PIN_ALLOWANCE)
set target [expr {[::mean_latency $partition_pins] + $inner + $::env(PARTITION_PIN_ALLOWANCE)}]
utl::info FLW 907 [format "partition registers expected at %.3f ns (inner %.3f ns)" $target $inner]

set core_pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {![regexp {/(A_CLK|core_clk|smp_clk)$} [get_full_name $pin]]} {
    lappend core_pins $pin
  }
}
set core_net [[[ord::get_db_block] findBTerm core_clk] getNet]
::delay_to core_clk_registers $core_pins $target [::register_roots $core_net]

# AXI tree, delayed at its port
set axi_pins [all_registers -clock axi_aclk -clock_pins]
set axi_net [[[ord::get_db_block] findBTerm axi_aclk] getNet]
::delay_to axi_aclk $axi_pins $target [get_pins -of_objects [get_nets [$axi_net getName]] -filter "direction == input"]

# Bank clock pins, each delayed at the pin
foreach pin [get_pins */A_CLK] {
  ::delay_to [get_full_name $pin] [list $pin] $target [list $pin]
}

# Sample resets
# Test mode bypasses the partitions' reset synchronizers, so in shift each rxN_rst_n meets
# a removal check at core_clk registers inside its partition. The partition's view, written
# in the functional mode, has no check at smp_rst_n, so no repair here sees it. Flat timing
# missed it by 1.395 ns at the slow corner and 0.838 ns at the fast one (run r23), and a
# set_min_delay on the net was not acted on. A buf_2 stage with a short wire takes about
# 0.116 ns slow and 0.050 ns fast, so 24 stages give about 2.8 ns and 1.2 ns. They are
# kept from every later repair and ECO.
set reset_stages 24
foreach index {0 1 2 3} {
  set reset_pin [get_pins u_corr$index/smp_rst_n]
  for {set stage 0} {$stage < $reset_stages} {incr stage} {
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $reset_pin \
      -buffer_name rx${index}_rst_delay_$stage -net_name rx${index}_rst_delay_net_$stage
  }
  set_dont_touch [get_cells rx${index}_rst_delay_*]
}
utl::info FLW 908 "sample resets: $reset_stages buffers on each of the four nets"

source $::env(FLOW_LIBRARY)/post_cts.tcl
