# Last ECO session on the routed top: supplies of the sample reset chains, the AXI tree's
# root fanout and the bank clock chains, then detailed routing of what changed. Run by
# scripts/top_eco.sh.
#   ECO_IN, ECO_OUT  databases under RESULTS_DIR
#   ECO_SPEF_SLOW, ECO_SPEF_FAST
#                    extractions of ECO_IN, under RESULTS_DIR
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN) 5_1_grt.sdc
set block [ord::get_db_block]

# Bank clock arrivals on the extraction
read_spef -corner slow $::env(RESULTS_DIR)/$::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(RESULTS_DIR)/$::env(ECO_SPEF_FAST)
set_propagated_clock [all_clocks]
set top_latest 0
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {![regexp {/(A_CLK|core_clk|smp_clk)$} [get_full_name $pin]]} {
    set top_latest [expr {max($top_latest, [get_property $pin arrival_max_rise])}]
  }
}

# The clock tree step delays each bank's clock pin with a chain of buf_2 until the pin
# reaches the partitions' registers on placement estimates. Routed, bank 0's pin arrived
# 0.19 ns after the top's latest register and set the flat skew over both levels (0.814 ns
# against 0.7, run r25). Stages next to the pin are taken out until the pin arrives no
# later than the top's latest register. That moves no other clock pin, and the banks'
# inputs had about 5 ns of setup slack.
set bank_trims {}
foreach pin [get_pins */A_CLK] {
  set name [get_full_name $pin]
  set chain {}
  set iterm [$block findITerm $name]
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match "*_A_CLK_delay_*" [[$driver getInst] getName]]} {
      break
    }
    lappend chain [$driver getInst]
    set iterm [[lindex $chain end] findITerm A]
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![llength $chain]} {
    error "eco_finish: $name has no delay chain"
  }
  set chain_start [get_property [get_pins "[[lindex $chain end] getName]/A"] arrival_max_rise]
  set stage [expr {($arrival - $chain_start) / [llength $chain]}]
  set excess [expr {$arrival - $top_latest}]
  set count [expr {$excess > 0 ? min([llength $chain] - 1, int(ceil($excess / $stage))) : 0}]
  utl::info FLW 922 [format "%s at %.3f ns, top registers up to %.3f ns, %d of %d stages of %.3f ns out" \
    $name $arrival $top_latest $count [llength $chain] $stage]
  dict set bank_trims $name [lrange $chain 0 [expr {$count - 1}]]
}

# Sample reset chains
# The clock tree step marks them dont-touch before its global_connect, which then leaves
# their supply pins on no net (run r25: 192 pins, sign-off's grid and IR checks failed).
set chain_cells [get_cells rx*_rst_delay_*]
unset_dont_touch $chain_cells
global_connect
set_dont_touch $chain_cells
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  error "eco_finish: $open_supplies supply pins on no net"
}
utl::info FLW 920 "sample reset chains: [llength $chain_cells] cells on the supplies"

# Global routes for every net, kept by the routed nets, as in the other sessions
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -allow_congestion
global_route -start_incremental

# AXI tree root
# The tree builder hung all 16 buffers of the AXI tree's fourth level on its root,
# twice the fanout limit of 8 (run r25). A second buffer of the same kind beside the root,
# on the root's input, takes the half that lies west of it, so both halves keep one stage.
set root [$block findInst clkbuf_0_axi_aclk]
if {$root eq "NULL"} {
  error "eco_finish: no clkbuf_0_axi_aclk"
}
set root_out [[$root findITerm X] getNet]
set sinks {}
foreach iterm [$root_out getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}
if {[llength $sinks] > 8} {
  set root_x [lindex [$root getLocation] 0]
  set west {}
  foreach iterm [lsort -command {apply {{a b} {
      expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}}}} $sinks] {
    if {[llength $west] < [llength $sinks] / 2} {
      lappend west $iterm
    }
  }
  set twin [odb::dbInst_create $block [$root getMaster] clkbuf_0_axi_aclk_west]
  set twin_net [odb::dbNet_create $block clknet_0_axi_aclk_west]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect [[$root findITerm A] getNet]
  [$twin findITerm X] connect $twin_net
  foreach iterm $west {
    $iterm disconnect
    $iterm connect $twin_net
  }
  $twin setLocation [expr {$root_x - [[$root getMaster] getWidth]}] [lindex [$root getLocation] 1]
  $twin setPlacementStatus PLACED
  global_connect
  utl::info FLW 921 "AXI tree root: [llength $west] of [llength $sinks] buffers moved to [$twin getName]"
}

# Bank clock chains, each stage next to the pin at a time: the pin moves to the stage's
# input net, which then loses its wires and is routed again
dict for {name stages} $bank_trims {
  set pin_iterm [$block findITerm $name]
  foreach inst $stages {
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm X] getNet]
    $pin_iterm disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    $pin_iterm connect $input_net
    if {[$input_net getWire] ne "NULL"} {
      odb::dbWire_destroy [$input_net getWire]
    }
  }
}

# Only the new cell is legalized: every other cell is locked where it is
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ne "clkbuf_0_axi_aclk_west"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_finish.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_finish_drc.rpt -droute_end_iter 64 -verbose 1
if { [check_antennas] } {
  repair_antennas -allow_congestion
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_finish_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_finish_antennas.log
if { ![design_is_routed] } {
  error "eco_finish: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT)
