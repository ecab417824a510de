# Antenna cells at the partitions' edges, ahead of global routing
# The partition's abstract carries no antenna values, so check_antennas can't see a
# long top wire into a partition input or out of a partition output. We put a diode
# beside every partition input and beside every gate that a partition output drives,
# on each net that spans 50 um or more. A shorter net carries at most about 10 um2 of
# Metal2, half the limit over the smallest input's gate area (about 0.1 um2). That
# leaves out the sample nets, whose port buffers sit just below the partitions in a
# single row with no room for diodes.
set block [ord::get_db_block]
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

proc ::add_diode {net x y} {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [$diode getWidth], $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$diode getHeight], $y))}]
  set cell [odb::dbInst_create $block $diode "partition_antenna_$::antenna_cells"]
  [$cell findITerm A] connect $net
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  incr ::antenna_cells
}

foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "stsv_corr"} {
    continue
  }
  set edge [$partition getBBox]
  foreach pin [$partition getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$pin getSigType] in {POWER GROUND} || [::net_span $net] < 50} {
      continue
    }
    if {[$pin isInputSignal]} {
      # Just outside the partition, above a north pin or below a south one
      set box [$pin getBBox]
      if {[$box yMin] > ([$edge yMin] + [$edge yMax]) / 2} {
        ::add_diode $net [$box xMin] [expr {[$edge yMax] + 1}]
      } else {
        ::add_diode $net [$box xMin] [expr {[$edge yMin] - 5000}]
      }
    } elseif {[$pin isOutputSignal]} {
      foreach sink [$net getITerms] {
        set gate [$sink getInst]
        if {$gate eq $partition || ![$sink isInputSignal] || [[$gate getMaster] isBlock]} {
          continue
        }
        lassign [$gate getLocation] x y
        ::add_diode $net $x $y
      }
    }
  }
}
utl::info FLW 905 "Placed $::antenna_cells antenna cells at the partitions' pins and the gates that they drive."

global_connect
detailed_placement
check_placement
