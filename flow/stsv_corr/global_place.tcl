# Channel density limit off again before legalization
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

source $::env(FLOW_LIBRARY)/scan_chains.tcl
global_connect
