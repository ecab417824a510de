# SRAM read registers at their macro pins
# A_DOUT may drive at most 64 fF, and with the register wherever wire length put it, one
# pin of a top bank drove 264 um of wire (run r21). We move each read register next to its
# pin before legalization, so that the long wire hangs on the register's output instead.
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set keepout [ord::microns_to_dbu $::env(MACRO_KEEPOUT)]
set moved 0

foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ne $::env(SRAM_MASTER)} {
    continue
  }
  set macro_box [$macro getBBox]
  foreach pin [$macro getITerms] {
    if {![string match "A_DOUT*" [[$pin getMTerm] getName]]} {
      continue
    }
    set net [$pin getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads {}
    foreach load [$net getITerms] {
      if {$load ne $pin && [$load isInputSignal]} {
        lappend loads $load
      }
    }
    # Only a pin that drives one register directly is ours to move
    if {[llength $loads] != 1} {
      utl::warn FLW 910 "[$macro getName]/[[$pin getMTerm] getName] drives [llength $loads] pins, left in place"
      continue
    }
    set register [[lindex $loads 0] getInst]
    if {![[$register getMaster] isSequential]} {
      utl::warn FLW 911 "[$macro getName]/[[$pin getMTerm] getName] drives [$register getName], not a register"
      continue
    }

    # Under the pin, on the side of the macro edge that holds it
    set pin_box [$pin getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$register getMaster] getWidth] / 2}]
    if {[$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax]} {
      set y [expr {[$macro_box yMin] - $keepout - $row_height}]
    } else {
      set y [expr {[$macro_box yMax] + $keepout}]
    }
    $register setLocation $x $y
    $register setPlacementStatus PLACED
    incr moved
  }
}
utl::info FLW 912 "$moved SRAM read registers moved to their pins"
