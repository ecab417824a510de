# Pin placement procedures for both levels

# Non-supply ports matching the patterns, in pattern order and then bus order
proc ports_matching {patterns} {
  set block [ord::get_db_block]
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    if {![llength $found]} {
      error "no port matches $pattern"
    }
    foreach name [lsort -dictionary $found] {
      if {$name ni $names} {
        lappend names $name
      }
    }
  }
  return $names
}

# Edge of the die for a north or south pin
proc edge_y {side} {
  set die [[ord::get_db_block] getDieArea]
  switch $side {
    north { return [ord::dbu_to_microns [$die yMax]] }
    south { return [ord::dbu_to_microns [$die yMin]] }
  }
  error "pins go north or south, not $side"
}

# Snap x (um) to the nearest vertical track of the layer
proc on_track {layer x} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set pitch [ord::dbu_to_microns [lindex [$grid getGridPatternX 0] 2]]
  set origin [ord::dbu_to_microns [lindex [$grid getGridPatternX 0] 0]]
  return [expr {$origin + round(($x - $origin) / $pitch) * $pitch}]
}

# Spread ports evenly over [from, to] along an edge, one pin a track at least
proc place_pin_row {side ports from to {layer Metal2}} {
  set count [llength $ports]
  set pitch [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getPitch]]
  set step [expr {floor(($to - $from) / $count / $pitch) * $pitch}]
  if {$step < $pitch} {
    error "$count pins don't fit between $from and $to um on $layer"
  }
  set x [expr {$from + (($to - $from) - ($count - 1) * $step) / 2.0}]
  set y [edge_y $side]
  foreach port $ports {
    place_pin -pin_name $port -layer $layer -location [list [on_track $layer $x] $y] \
      -pin_size {0.2 1.0} -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}
