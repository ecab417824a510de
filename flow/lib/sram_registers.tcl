# SRAM read registers and ties at their macro pins
# A_DOUT may drive at most 64 fF, and with the register wherever wire length put it, one
# pin of a top bank drove 264 um of wire (run r21). We move each read register next to its
# pin before legalization, so that the long wire hangs on the register's output instead.
# The tie cells of the constant inputs (bit mask, delay select, BIST) go to their pins
# too, since a tie's weak output left where placement put it gave A_BM[28] of a top bank
# 0.383 ns of slew at the fast corner, over the SRAM's 0.38 (run r23). With
# SRAM_LAUNCH_AT_PINS (the top) the registers that drive the address, data and enable pins
# go to their pins as well, where their hold cells are placed beside them.
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set keepout [ord::microns_to_dbu $::env(MACRO_KEEPOUT)]
set moved 0
set ties 0
set launched 0
set launch [expr {[info exists ::env(SRAM_LAUNCH_AT_PINS)] && $::env(SRAM_LAUNCH_AT_PINS)}]

foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ne $::env(SRAM_MASTER)} {
    continue
  }
  set macro_box [$macro getBBox]
  foreach pin [$macro getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL"} {
      continue
    }
    set others {}
    foreach other [$net getITerms] {
      if {$other ne $pin} {
        lappend others $other
      }
    }
    set pin_name [[$pin getMTerm] getName]

    if {[string match "A_DOUT*" $pin_name]} {
      # Only a pin that drives one register directly is ours to move
      if {[llength $others] != 1 || ![[lindex $others 0] isInputSignal]} {
        utl::warn FLW 910 "[$macro getName]/$pin_name drives [llength $others] pins, left in place"
        continue
      }
      set cell [[lindex $others 0] getInst]
      if {![[$cell getMaster] isSequential]} {
        utl::warn FLW 911 "[$macro getName]/$pin_name drives [$cell getName], not a register"
        continue
      }
    } elseif {[$pin isInputSignal] && [llength $others] == 1} {
      # A tie that drives this pin alone
      set cell [[lindex $others 0] getInst]
      if {![string match "sg13g2_tie*" [[$cell getMaster] getName]]} {
        continue
      }
      incr ties
    } elseif {$launch && [$pin isInputSignal]} {
      # A register that drives this pin and at most the next scan input
      set drivers [lmap other $others { expr {[$other isOutputSignal] ? $other : [continue]} }]
      set loads [lmap other $others {
        expr {[$other isInputSignal] && [[$other getMTerm] getName] ne "SCD" ? $other : [continue]}
      }]
      if {[llength $drivers] != 1 || $loads != {}} {
        continue
      }
      set cell [[lindex $drivers 0] getInst]
      if {![[$cell getMaster] isSequential]} {
        continue
      }
      incr launched
    } else {
      continue
    }

    # Under the pin, on the side of the macro edge that holds it
    set pin_box [$pin getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$cell getMaster] getWidth] / 2}]
    # Launch registers one row further out than the read registers
    set rows [expr {[[$cell getMaster] isSequential] && [$pin isInputSignal] ? 2 : 1}]
    if {[$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax]} {
      set y [expr {[$macro_box yMin] - $keepout - $rows * $row_height}]
    } else {
      set y [expr {[$macro_box yMax] + $keepout + ($rows - 1) * $row_height}]
    }
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    incr moved
  }
}
utl::info FLW 912 "[expr {$moved - $ties - $launched}] SRAM read registers, $launched launch registers and $ties ties moved to their pins"
