# Antenna cells at the partitions' edges, before global routing and again after each ECO
# The partition's abstract carries no antenna values, so check_antennas can't see the
# partition's own metal on a net that crosses its edge. Inside the partition a pin's wire
# can reach its driver or its gate only over Metal4 or Metal5, so while the lower metals
# are etched that wire and the top's wire on the pin float together. Run r17 had four
# such nets at partition outputs and run r18, with a diode beside each gate instead, five
# at inputs and outputs, with antenna ratios of 248 to 478 (make antenna-strict). So every
# north pin gets a diode just outside it, close enough for the router to join it on Metal1
# or Metal2.
# South pins are sample inputs whose port buffers sit just below the partitions in a single
# row, and get one only on a net of 50 um or more.
# The script adds only what is missing, so the ECO runs it again after its repairs, whose
# hold buffers can take a pin's net away from its diode.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set ::antenna_cells 0

proc ::net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [expr {[[[$iterm getInst] getMaster] isBlock] ? [$iterm getBBox] : [[$iterm getInst] getBBox]}]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
}

proc ::net_diodes {net} {
  set diodes {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
      lappend diodes [$iterm getInst]
    }
  }
  return $diodes
}

# A diode of the net within 10 um of the point counts as the pin's own
proc ::has_diode_near {net x y} {
  foreach diode [::net_diodes $net] {
    lassign [$diode getLocation] dx dy
    if {abs($dx - $x) + abs($dy - $y) < 10000} {
      return 1
    }
  }
  return 0
}

# Diodes are put on legal sites in the rows next to the pin and set FIRM, so that
# legalizing moves the standard cells around them and not the diodes away from the pin
proc ::slot_free {row x width} {
  foreach span [dict get $::antenna_slots $row] {
    lassign $span from to
    if {$x < $to && $x + $width > $from} {
      return 0
    }
  }
  return 1
}

proc ::add_diode {net x rows} {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set width [$diode getWidth]
  foreach row $rows {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set base [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
    foreach step {0 1 -1 2 -2 3 -3 4 -4} {
      set left [expr {$base + $step * $site}]
      if {$left < [$box xMin] || $left + $width > [$box xMax] || ![::slot_free $row $left $width]} {
        continue
      }
      while {[$block findInst "partition_antenna_$::antenna_cells"] ne "NULL"} {
        incr ::antenna_cells
      }
      set cell [odb::dbInst_create $block $diode "partition_antenna_$::antenna_cells"]
      [$cell findITerm A] connect $net
      $cell setOrient [$row getOrient]
      $cell setLocation $left [$box yMin]
      $cell setPlacementStatus FIRM
      dict lappend ::antenna_slots $row [list $left [expr {$left + $width}]]
      incr ::antenna_cells
      incr ::antenna_added
      return $cell
    }
  }
  error "antennas: no free site for a diode of [$net getName] near x [expr {$x / 1000.0}] um"
}

# Rows that start above the edge, nearest first, or end below it
proc ::rows_beside {x edge_y above} {
  set found {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x >= [$box xMax]} {
      continue
    }
    if {$above && [$box yMin] >= $edge_y} {
      lappend found [list [expr {[$box yMin] - $edge_y}] $row]
    } elseif {!$above && [$box yMax] <= $edge_y} {
      lappend found [list [expr {$edge_y - [$box yMax]}] $row]
    }
  }
  return [lmap entry [lrange [lsort -integer -index 0 $found] 0 3] { lindex $entry 1 }]
}

# Sites taken by diodes from earlier runs of this script
set ::antenna_slots [dict create]
foreach row [$block getRows] {
  dict set ::antenna_slots $row {}
}
foreach cell [$block getInsts] {
  if {[$cell getMaster] ne $diode_master || [$cell getPlacementStatus] ne "FIRM"} {
    continue
  }
  set box [$cell getBBox]
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == [$box yMin] && [[$row getBBox] xMin] <= [$box xMin] && [[$row getBBox] xMax] >= [$box xMax]} {
      dict lappend ::antenna_slots $row [list [$box xMin] [$box xMax]]
    }
  }
}

set ::antenna_added 0
foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "stsv_corr"} {
    continue
  }
  set edge [$partition getBBox]
  foreach pin [$partition getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$pin getSigType] in {POWER GROUND} || !([$pin isInputSignal] || [$pin isOutputSignal])} {
      continue
    }
    set box [$pin getBBox]
    if {[$box yMin] > ([$edge yMin] + [$edge yMax]) / 2} {
      set rows [::rows_beside [$box xMin] [$edge yMax] 1]
    } elseif {[$pin isInputSignal] && [::net_span $net] >= 50} {
      set rows [::rows_beside [$box xMin] [$edge yMin] 0]
    } else {
      continue
    }
    if {![llength $rows]} {
      error "antennas: no row beside [$partition getName]/[[$pin getMTerm] getName]"
    }
    if {![::has_diode_near $net [$box xMin] [[[lindex $rows 0] getBBox] yMin]]} {
      ::add_diode $net [$box xMin] $rows
    }
  }
}
utl::info FLW 905 "Placed $::antenna_added antenna cells at the partitions' pins."
