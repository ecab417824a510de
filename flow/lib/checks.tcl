# Flow checks for CI on a placed database
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set failures {}

read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
set block [ord::get_db_block]

# Constraints, every name matched
sta::redirect_string_begin
if {[catch {read_sdc $::env(SDC)} message]} {
  lappend failures "SDC does not read: $message"
}
set sdc_log [sta::redirect_string_end]
foreach line [split $sdc_log \n] {
  if {[regexp {STA-\d+\] (.* not found\.)} $line -> what]} {
    lappend failures "SDC names something that is not there: $what"
  }
}
puts "[file tail $::env(SDC)]: [llength [all_clocks]] clocks"

# Every endpoint timed
if {![check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks]} {
  lappend failures "unconstrained endpoints or unclocked registers (listed above)"
}

# Macros placed, fixed, on the grid, inside the core and apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend failures "macro $name is turned [$inst getOrient]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
puts "[llength $macros] macros"

# Every supply pin on a supply net, and each supply net's grid reaching its pins
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a [$iterm getSigType] net"
    }
  }
}
puts "$supply_pins supply pins"
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
    lappend failures "grid of [$net getName]: $message"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "flow checks: [llength $failures] failures"
  exit 1
}
puts "flow checks: pass"
