# Flat timing of stsv_top with its four partitions in one mode at one corner, and the clock tree across both levels

proc need {path what} {
  if {![file isfile $path]} {
    puts "FLAT FAIL missing $what: $path"
    exit 1
  }
  return $path
}

proc need_file {variable} {
  if {![info exists ::env($variable)]} {
    puts "FLAT FAIL $variable is not set"
    exit 1
  }
  return [need $::env($variable) $variable]
}

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set kit_libs $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist
switch $corner {
  slow {
    set cell_lib $kit_libs/sg13g2_stdcell_slow_1p08V_125C.lib
    set sram_lib ${sram_libs}_slow_1p08V_125C.lib
  }
  fast {
    set cell_lib $kit_libs/sg13g2_stdcell_fast_1p32V_m40C.lib
    set sram_lib ${sram_libs}_fast_1p32V_m55C.lib
  }
  default {
    puts "FLAT FAIL corner $corner is neither slow nor fast"
    exit 1
  }
}

# Netlists and parasitics. PARASITICS=none is for placed databases only, where wires
# have no delay and the figures are estimates.
read_liberty [need $cell_lib "cell library"]
read_liberty [need $sram_lib "SRAM library"]
read_verilog [need_file PARTITION_NETLIST]
read_verilog [need_file TOP_NETLIST]
link_design stsv_top

set partitions {u_corr0 u_corr1 u_corr2 u_corr3}
set with_parasitics [expr {!([info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "none")}]
if {$with_parasitics} {
  read_spef [need_file TOP_SPEF]
  set partition_spef [need_file PARTITION_SPEF]
  foreach partition $partitions {
    read_spef -path $partition $partition_spef
  }
} else {
  puts "note: no parasitics read, wire delays are zero"
}

# Port budgets count from the mean clock arrival at the top's own registers, as in
# the top's sign-off, where the partitions are macros. Sign-off's SDC helper would take
# the mean over every register of the flat netlist, most of them inside the partitions,
# which put the core_clk reference 0.2 ns early at the slow corner in run r21.
rename source ::flat_source
proc source {args} {
  set result [uplevel 1 [list ::flat_source {*}$args]]
  if {[file tail [lindex $args end]] eq "sdc.tcl" && [info commands ::clock_arrival::latencies] ne ""} {
    catch {rename ::clock_arrival::every_latency ""}
    rename ::clock_arrival::latencies ::clock_arrival::every_latency
    proc ::clock_arrival::latencies {{skip {}}} {
      set found {}
      dict for {clock pins} [::clock_arrival::every_latency $skip] {
        dict for {pin corners} $pins {
          if {![string match u_corr* [sta::get_full_name $pin]]} {
            dict set found $clock $pin $corners
          }
        }
      }
      return $found
    }
    puts "note: port budgets count from the top's own registers"
  }
  return $result
}

set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
if {$mode ni {func shift}} {
  puts "FLAT FAIL mode $mode is neither func nor shift"
  exit 1
}
set ::clock_tree_built 1
read_sdc [need_file SDC]
set_propagated_clock [all_clocks]

# The partition's reset (functional mode only) and beat FIFO exceptions, as its own
# constraints set them, for each copy. The flat design reads only the top's constraints,
# whose exceptions to the partition's reset pins name hierarchical pins that are no
# endpoint here.
foreach partition $partitions {
  set reset_pins [get_pins "$partition/core_rst_n $partition/smp_rst_n"]
  if {[llength $reset_pins] != 2} {
    puts "FLAT FAIL no reset pins on $partition"
    exit 1
  }
  if {$mode eq "func"} {
    set_max_delay -ignore_clock_latency 7.14 -through $reset_pins
    set_false_path -hold -through $reset_pins
  }

  set sample_launch [get_cells "$partition/u_fifo.write_gray* $partition/u_fifo.lost_gray* $partition/u_fifo.loss_pending*"]
  set core_capture [get_cells "$partition/u_fifo.g_write_pointer_sync*first_stage* $partition/u_fifo.g_lost_sync*first_stage* $partition/u_fifo.u_loss_sync.first_stage*"]
  set core_launch [get_cells "$partition/u_fifo.read_gray*"]
  set sample_capture [get_cells "$partition/u_fifo.g_read_pointer_sync*first_stage*"]
  set fifo_words [get_cells "$partition/u_fifo.entry*"]
  set read_words [get_cells "$partition/u_fifo.beat*"]
  foreach {from to} [list $sample_launch $core_capture $core_launch $sample_capture $fifo_words $read_words] {
    if {![llength $from] || ![llength $to]} {
      puts "FLAT FAIL a beat FIFO exception of $partition matches no cell"
      exit 1
    }
    set_max_delay -ignore_clock_latency 7.14 -from $from -to $to
    set_false_path -hold -from $from -to $to
  }
}

# Worst paths, setup and hold at either corner
set failures {}
foreach {kind delay} {setup max hold min} {
  set slack [worst_slack -$delay]
  report_checks -path_delay $delay -group_path_count 3 -format end
  report_checks -path_delay $delay -format full_clock_expanded -fields {cap slew} -digits 3
  puts [format "FIGURE flat_%s_%s_%s_wns_ns %.3f" $kind $mode $corner $slack]
  if {$slack < 0} {
    lappend failures "$kind slack $slack ns"
  }
}
report_tns

# Latency of a register's clock pin. A falling-edge flop is a rising-edge one behind an
# inverter, so its pin rises after the clock falls and we take half a period off.
proc latency {pin period} {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {$rise in {INF -INF ""}} {
    return {}
  }
  if {$fall ni {INF -INF ""} && $rise > $fall} {
    set rise [expr {$rise - $period / 2}]
  }
  return $rise
}

proc spread {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  set deviation 0
  foreach value $values {
    set deviation [expr {max($deviation, abs($value - $mean))}]
  }
  return [list $mean $deviation]
}

# Insertion delay and skew over the registers of both levels, clock by clock
set insertion_limit 5.1
set partition_limit 2.7
set skew_limit 0.7
set arrival_of {}
set clock_of {}
set worst_insertion 0
set worst_skew 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set arrivals {}
  foreach pin [all_registers -clock $name -clock_pins] {
    set value [latency $pin $period]
    if {$value ne {}} {
      lappend arrivals $value
      dict set arrival_of [get_full_name $pin] $value
      dict set clock_of [get_full_name $pin] $name
    }
  }
  if {![llength $arrivals]} {
    continue
  }
  set latest [tcl::mathfunc::max {*}$arrivals]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set skew [expr {$latest - $earliest}]
  puts [format "clock %-8s registers %6d  insertion %.3f to %.3f ns  skew %.3f ns" $name [llength $arrivals] \
    $earliest $latest $skew]
  set worst_insertion [expr {max($worst_insertion, $latest)}]
  set worst_skew [expr {max($worst_skew, $skew)}]
}
puts [format "FIGURE flat_insertion_ns %.3f" $worst_insertion]
puts [format "FIGURE flat_skew_ns %.3f" $worst_skew]
if {$worst_insertion > $insertion_limit} {
  lappend failures "insertion $worst_insertion ns from a block pin"
}
if {$worst_skew > $skew_limit} {
  lappend failures "skew $worst_skew ns"
}
if {![dict size $arrival_of]} {
  lappend failures "no register clock pin has an arrival"
}

# Insertion from each partition clock port. The port's arrival is the earliest at the
# cells that its net drives inside the partition.
set worst_partition 0
foreach partition $partitions {
  set index [string index $partition end]
  foreach {port clock_name} [list core_clk core_clk smp_clk rx${index}_clk] {
    set clock_net [get_nets -quiet $partition/$port]
    if {$clock_net eq ""} {
      lappend failures "no net $partition/$port"
      continue
    }
    set port_arrival {}
    foreach pin [get_pins -quiet -of_objects $clock_net] {
      if {[get_property $pin direction] ne "input" || ![string match $partition/* [get_full_name $pin]]} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ni {INF -INF ""}} {
        lappend port_arrival $arrival
      }
    }
    if {![llength $port_arrival]} {
      lappend failures "no arrival at $partition/$port"
      continue
    }
    set port_arrival [tcl::mathfunc::min {*}$port_arrival]
    set latest 0
    dict for {pin arrival} $arrival_of {
      if {[string match $partition/* $pin] && [dict get $clock_of $pin] eq $clock_name} {
        set latest [expr {max($latest, $arrival - $port_arrival)}]
      }
    }
    puts [format "partition %s %-8s port at %.3f ns, registers up to %.3f ns after it" $partition $port $port_arrival $latest]
    set worst_partition [expr {max($worst_partition, $latest)}]
  }
}
puts [format "FIGURE flat_partition_insertion_ns %.3f" $worst_partition]
if {$worst_partition > $partition_limit} {
  lappend failures "insertion $worst_partition ns from a partition clock port"
}

proc clock_pin_of {cell} {
  foreach pin_name {CLK A_CLK} {
    set pin [get_pins -quiet [get_full_name $cell]/$pin_name]
    if {$pin ne ""} {
      return [get_full_name $pin]
    }
  }
  return {}
}

# Registers on each port group's paths around their mean: 300 ps, or 500 ps with an SRAM
# among them. The groups are those of the top's port budgets.
set port_groups {
  polarity_in {pol_valid pol_first pol_frame* pol_data*}
  polarity_ready {pol_ready}
  preamble {pre*_*}
  ranging {rng*_*}
  axi {s_axi_*}
}
set worst_group ""
set worst_margin 1e9
set worst_deviation 0
dict for {group patterns} $port_groups {
  set clock_pins {}
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] eq "input"} {
      set ends [get_fanout -from $port -endpoints_only -only_cells -flat]
    } else {
      set ends [get_fanin -to $port -startpoints_only -only_cells -flat]
    }
    foreach cell $ends {
      set clock_pin [clock_pin_of $cell]
      if {$clock_pin ne {} && [dict exists $arrival_of $clock_pin]} {
        dict set clock_pins $clock_pin [dict get $arrival_of $clock_pin]
      }
    }
  }
  if {![dict size $clock_pins]} {
    lappend failures "no register with a clock arrival on the $group ports"
    continue
  }
  set with_macro [llength [lsearch -all -glob [dict keys $clock_pins] */A_CLK]]
  set window [expr {$with_macro ? 0.5 : 0.3}]
  lassign [spread [dict values $clock_pins]] mean deviation
  puts [format "ports %-15s registers %5d  mean %.3f ns, farthest %.3f ns from it, window %.1f ns" $group \
    [dict size $clock_pins] $mean $deviation $window]
  if {$deviation > $window} {
    lappend failures "$group port registers [format %.3f $deviation] ns from their mean"
  }
  if {$window - $deviation < $worst_margin} {
    set worst_margin [expr {$window - $deviation}]
    set worst_deviation $deviation
    set worst_group $group
  }
}
puts [format "FIGURE flat_port_spread_ns %.3f" $worst_deviation]

if {[llength $failures]} {
  foreach failure $failures {
    puts "FLAT FAIL $mode $corner: $failure"
  }
  exit 1
}
puts "FLAT PASS $mode $corner"
exit 0
