# Tie cells of register pins, each shared by up to eight of them (the kit's fanout limit)
# in the order of their instance names, so that the bits of one register share a tie. The
# flow's default gives every load a tie of its own, and the top has about 3,000 of them.
set block [ord::get_db_block]
set tie_fanout 8

foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  lassign $tie cell port
  set master [[ord::get_db] findMaster $cell]
  set count 0
  foreach inst [$block getInsts] {
    if { [$inst getMaster] != $master } {
      continue
    }
    set net [[$inst findITerm $port] getNet]
    if { $net == "NULL" } {
      continue
    }
    # Every other load keeps a tie of its own, as in the flow: a macro pin's tie is placed
    # at the pin later (sram_registers.tcl), and the flow's buffer removal would join the
    # outputs of buffers that shared a tie into one net, a constant output port with the
    # end of a scan chain among them.
    set loads {}
    set single {}
    foreach iterm [$net getITerms] {
      if { [$iterm getInst] == $inst } {
        continue
      } elseif { [[[$iterm getInst] getMaster] isSequential] && ![[[$iterm getInst] getMaster] isBlock] } {
        lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm]
      } else {
        lappend single $iterm
      }
    }
    set loads [lsort -dictionary -index 0 $loads]

    # The first group stays on the tie that synthesis made
    if { $loads == {} } {
      set single [lrange $single 1 end]
    }
    set groups [lmap iterm $single { list $iterm }]
    for { set first $tie_fanout } { $first < [llength $loads] } { incr first $tie_fanout } {
      lappend groups [lmap load [lrange $loads $first [expr { $first + $tie_fanout - 1 }]] { lindex $load 1 }]
    }
    foreach group $groups {
      set name "[string range $cell 7 end]_$count"
      set shared [odb::dbInst_create $block $master $name]
      set shared_net [odb::dbNet_create $block "${name}_net"]
      [$shared findITerm $port] connect $shared_net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $shared_net
      }
      incr count
    }
  }
  puts "ties: $count more $cell cells, shared by at most $tie_fanout register pins"
}
