# Registers on a trunk of the tree get a leaf buffer of their own. The tree builder
# leaves a few registers on a net whose other loads are tree buffers (23 in the routed
# partition of f765221). Such a register is clocked one buffer early and its pin sees the
# trunk's slew: there, u_bank.g_bank[0].u_sram.macro_data_in[5] read 164.7 ps at the
# typical corner, over sign-off's 150 ps, at the far end of a 150 um trunk with four leaf
# buffers, and u_taps.product[233], clocked 0.08 ns early, ended the worst setup path.
# A buffer at the register's clock pin gives it about a leaf's latency and a short net.
proc ::buffer_trunk_registers { buffer_cell } {
  set block [ord::get_db_block]
  set per_micron [$block getDbUnitsPerMicron]
  set count 0
  foreach net [$block getNets] {
    set driver ""
    set trunk 0
    set registers {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [$iterm isOutputSignal] } {
        set driver [$inst getName]
      } elseif { [regexp {^clkbuf_} [$inst getName]] } {
        set trunk 1
      } elseif { [regexp {^sg13g2_s?dfr} $master] && [[$iterm getMTerm] getName] eq "CLK" } {
        lappend registers $iterm
      }
    }
    if { !$trunk || ![regexp {^clkbuf_} $driver] || [regexp {^clkbuf_leaf_} $driver] } {
      continue
    }
    foreach iterm $registers {
      set inst [$iterm getInst]
      lassign [$inst getLocation] x y
      set pin [get_pins "[$inst getName]/CLK"]
      insert_buffer -buffer_cell $buffer_cell -load_pins $pin \
        -location [list [expr {double($x) / $per_micron}] [expr {double($y) / $per_micron}]] \
        -buffer_name clkbuf_trunk_leaf_$count -net_name clknet_trunk_leaf_$count
      incr count
    }
  }
  utl::info FLW 907 "$count registers on tree trunks given a leaf buffer ($buffer_cell)"
  return $count
}
