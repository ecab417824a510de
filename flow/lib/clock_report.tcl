# Clock tree figures of one level at one corner: insertion delay, skew, port registers
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
report_worst_slack -max

# Latency of a clock pin from its clock's port, on the clock's rising edge. A falling-edge
# flop (an inverted clock pin) counts from the falling edge.
proc latency {pin period side} {
  set arrival [get_property $pin arrival_${side}_rise]
  if {$arrival eq "INF" || $arrival eq "-INF" || $arrival eq ""} {
    return {}
  }
  if {$arrival > $period / 2} {
    set arrival [expr {$arrival - $period / 2}]
  }
  return $arrival
}

proc spread {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set deviation 0
  foreach value $values {
    set deviation [expr {max($deviation, abs($value - $mean))}]
  }
  return [list $mean $deviation]
}

# Every register and SRAM clock pin of each clock
set all_late {}
set all_early {}
set clock_of {}
set clock_ports {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set sources [get_property $clock sources]
  if {![llength $sources] || [get_property [lindex $sources 0] direction] ne "input"} {
    continue
  }
  lappend clock_ports [get_full_name [lindex $sources 0]]
  set late {}
  set early {}
  foreach pin [all_registers -clock $name -clock_pins] {
    if {[regexp {/(A_CLK|core_clk|smp_clk)$} [get_full_name $pin]]} {
      continue
    }
    set max [latency $pin $period max]
    set min [latency $pin $period min]
    if {$max ne {}} {
      lappend late $max
      lappend early $min
      dict set clock_of [get_full_name $pin] $max
    }
  }
  if {![llength $late]} {
    continue
  }
  lappend all_late {*}$late
  lappend all_early {*}$early
  puts [format "clock %-10s registers %5d  insertion %.3f to %.3f ns, mean %.3f, skew %.3f ns" $name [llength $late] \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] [lindex [spread $late] 0] \
    [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}]]
}

# Clock pins of SRAMs and partitions, whose own insertion delay comes on top
foreach pin [get_pins -quiet {*/A_CLK */core_clk */smp_clk}] {
  set max [latency $pin [get_property [get_clocks core_clk] period] max]
  if {$max ne {}} {
    puts [format "macro clock pin %-45s %.3f ns" [get_full_name $pin] $max]
  }
}

# Registers on each port's paths, against their mean arrival. The netlist is walked
# through combinational cells to the first flop or macro on each side.
proc port_registers {bterm} {
  set registers {}
  set seen {}
  set nets [list [$bterm getNet]]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        lappend registers "[$inst getName]/CLK"
        continue
      }
      foreach other [$inst getITerms] {
        if {$input ? [$other isOutputSignal] : [$other isInputSignal]} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  return [string map {\\ {}} $registers]
}

set worst_port ""
set worst_deviation 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {$name in $clock_ports || [$bterm getSigType] in {POWER GROUND} || [regexp {rst|reset|scan_en|test_mode} $name]} {
    continue
  }
  set values {}
  foreach clock_pin [lsort -unique [port_registers $bterm]] {
    if {[dict exists $clock_of $clock_pin]} {
      lappend values [dict get $clock_of $clock_pin]
    }
  }
  if {[llength $values] < 2} {
    continue
  }
  lassign [spread $values] mean deviation
  if {$deviation > $worst_deviation} {
    set worst_deviation $deviation
    set worst_port $name
  }
  if {$deviation > 0.3} {
    puts [format "port %-20s registers %4d  mean %.3f ns, farthest %.3f ns from it" $name [llength $values] $mean $deviation]
  }
}
puts [format "port registers: worst %.3f ns from their mean at %s" $worst_deviation $worst_port]
puts [format "all registers: insertion %.3f to %.3f ns, skew %.3f ns" [tcl::mathfunc::min {*}$all_early] \
  [tcl::mathfunc::max {*}$all_late] [expr {[tcl::mathfunc::max {*}$all_late] - [tcl::mathfunc::min {*}$all_early]}]]
