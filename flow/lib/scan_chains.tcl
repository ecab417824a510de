# Scan chains stitched by location, one clock domain per chain (SCAN_CHAINS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock port and edge of a flop, traced back through clock gates, buffers and inverters
proc ::scan_clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inverted 0
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} {
      return {}
    }
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [list [[lindex $bterms 0] getName] $inverted]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return {}
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[$cell findITerm GCLK] ne "NULL"} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
      set net [[$cell findITerm A] getNet]
    } elseif {[string match sg13g2_buf_* $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      error "clock of [$inst getName] passes through $master"
    }
  }
  error "clock of [$inst getName] is more than 16 cells deep"
}

proc ::scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Units in walking order: along the long axis in bins, alternating across the short one
proc ::scan_walk {units axis descending bin} {
  set keyed {}
  foreach unit $units {
    lassign [lindex $unit 0] x y
    if {$axis eq "y"} {
      lappend keyed [list [expr {int($y / $bin)}] $x $unit]
    } else {
      lappend keyed [list [expr {int($x / $bin)}] $y $unit]
    }
  }
  set order [expr {$descending ? "-decreasing" : "-increasing"}]
  set walked {}
  set forward 1
  set current {}
  set previous_bin ""
  foreach entry [lsort -integer -index 0 $order $keyed] {
    set bin_index [lindex $entry 0]
    if {$bin_index ne $previous_bin && $previous_bin ne ""} {
      lappend walked {*}[lsort -integer -index 1 [expr {$forward ? "-increasing" : "-decreasing"}] $current]
      set forward [expr {!$forward}]
      set current {}
    }
    lappend current $entry
    set previous_bin $bin_index
  }
  lappend walked {*}[lsort -integer -index 1 [expr {$forward ? "-increasing" : "-decreasing"}] $current]
  set result {}
  foreach entry $walked {
    lappend result [lindex $entry 2]
  }
  return $result
}

# Buffer between a port's net and the chain, placed at the port
proc ::scan_port_buffer {name input_net output_net bterm} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm X] connect $output_net
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$box yMin]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Scan flops by domain, each synchronizer's first stage joined to its second stage so
# that the chain never leaves a first stage for another flop
set domains {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set clock [::scan_clock_of $inst]
  if {![llength $clock]} {
    error "no clock port found for scan flop [$inst getName]"
  }
  dict lappend domains [lindex $clock 0] [list $inst [lindex $clock 1]]
}
set followers {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || ![string match *first_stage* [$inst getName]]} {
    continue
  }
  set second {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
      lappend second [$iterm getInst]
    }
  }
  if {[llength $second] != 1} {
    error "synchronizer stage [$inst getName] feeds [llength $second] flops"
  }
  dict set followers [$inst getName] [lindex $second 0]
}
set followed {}
dict for {first second} $followers {
  dict set followed [$second getName] 1
}

set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# chain NUMBER SCAN_IN SCAN_OUT CLOCK FLOPS, then the flops from scan_in to scan_out"
puts $chain_file "# Names are the netlist's, without Verilog escapes."
set total 0
dict for {clock chains} $::env(SCAN_CHAINS) {
  if {![dict exists $domains $clock]} {
    error "no scan flop is clocked by $clock"
  }

  # Units: a flop, or a synchronizer's stages in order, located at the first flop.
  # Falling-edge flops shift first, because a rising-edge flop ahead of one would
  # pass each bit through both in the same cycle.
  set rising {}
  set falling {}
  foreach entry [dict get $domains $clock] {
    lassign $entry inst inverted
    if {[dict exists $followed [$inst getName]]} {
      continue
    }
    set members [list $inst]
    while {[dict exists $followers [[lindex $members end] getName]]} {
      lappend members [dict get $followers [[lindex $members end] getName]]
    }
    set unit [list [::scan_centre $inst] $members]
    if {$inverted} {
      lappend falling $unit
    } else {
      lappend rising $unit
    }
  }

  # One stripe per chain along the domain's long side. Each stripe is walked away from
  # the pins along one half and back along the other, so a chain starts and ends near
  # its ports.
  set xs {}
  set ys {}
  foreach unit [concat $rising $falling] {
    lappend xs [lindex $unit 0 0]
    lappend ys [lindex $unit 0 1]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set along [expr {$height > $width ? "y" : "x"}]
  set across [expr {$along eq "y" ? 0 : 1}]
  set bin [expr {10 * $dbu}]
  set count [llength $chains]
  set sorted_rising [lsort -integer -index [list 0 $across] $rising]
  set per_chain [expr {int(ceil(double([llength $rising]) / $count))}]

  set position 0
  foreach chain $chains {
    set stripe [lrange $sorted_rising [expr {$position * $per_chain}] [expr {($position + 1) * $per_chain - 1}]]
    if {$position == 0} {
      set stripe [concat $falling $stripe]
      set falling_units [llength $falling]
    } else {
      set falling_units 0
    }

    set head [::scan_walk [lrange $stripe 0 [expr {$falling_units - 1}]] $along 1 $bin]
    set rest [lrange $stripe $falling_units end]
    set middle [expr {[llength $rest] / 2}]
    set out [::scan_walk [lrange $rest 0 [expr {$middle - 1}]] $along 1 $bin]
    set back [::scan_walk [lrange $rest $middle end] $along 0 $bin]

    set flops {}
    foreach unit [concat $head $out $back] {
      lappend flops {*}[lindex $unit 1]
    }

    # Stitch from scan_in through each Q into the next SCD
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
      error "no scan_in\[$chain\] or scan_out\[$chain\] port"
    }
    set in_net [$in_port getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $in_port connect $in_net
    }
    set head_net [odb::dbNet_create $block "scan_chain${chain}_head"]
    ::scan_port_buffer "scan_in_buffer$chain" $in_net $head_net $in_port
    set previous $head_net
    foreach flop $flops {
      set data [$flop findITerm SCD]
      $data disconnect
      $data connect $previous
      set previous [[$flop findITerm Q] getNet]
    }

    # The RTL ties scan_out low. The tie gives way to a buffer from the last flop.
    set out_net [$out_port getNet]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie [$iterm getInst]
        $iterm disconnect
        set used 0
        foreach other [$tie getITerms] {
          if {[$other getNet] ne "NULL" && [$other getSigType] ni {POWER GROUND}} {
            set used 1
          }
        }
        if {!$used} {
          odb::dbInst_destroy $tie
        }
      }
    }
    ::scan_port_buffer "scan_out_buffer$chain" $previous $out_net $out_port

    puts $chain_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] $clock [llength $flops]"
    foreach flop $flops {
      puts $chain_file [string map {\\ {}} [$flop getName]]
    }
    utl::info FLW 904 "Chain $chain on $clock: [llength $flops] flops, [llength $head] on the falling edge first."
    incr total [llength $flops]
    incr position
  }
}
close $chain_file

# Every scan flop is on exactly one chain
set scan_flops 0
dict for {clock entries} $domains {
  if {![dict exists $::env(SCAN_CHAINS) $clock]} {
    error "scan flops on $clock have no chain"
  }
  incr scan_flops [llength $entries]
}
if {$scan_flops != $total} {
  error "$scan_flops scan flops, but $total stitched"
}
