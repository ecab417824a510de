# Channel density limit off again before legalization, the SRAM read registers to their
# pins, then the scan chains
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

source $::env(FLOW_LIBRARY)/sram_registers.tcl
source $::env(FLOW_LIBRARY)/scan_chains.tcl
global_connect
