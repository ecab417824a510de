# Scan flop replacement, ahead of macro placement
# scan_replace rebuilds each flop under its own name, which empties the exceptions of
# the timer's copy of the SDC. That copy is already written with the floorplan, and
# later stages read the file again. It must also run before the power grid, which
# it doesn't survive on IHP.
scan_replace

# The chains are stitched later. Until then each flop takes scan_en and shifts its own
# output, so no scan pin floats and the flow already repairs hold on a register path.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net to join the scan flops to"
}
set replaced 0
foreach inst [$block getInsts] {
  set enable_pin [$inst findITerm SCE]
  set data_pin [$inst findITerm SCD]
  if {$enable_pin eq "NULL" || $data_pin eq "NULL" || [$data_pin getNet] ne "NULL"} {
    continue
  }
  set output_net [[$inst findITerm Q] getNet]
  if {$output_net eq "NULL"} {
    error "scan flop [$inst getName] drives nothing from Q"
  }
  $enable_pin connect $scan_enable
  $data_pin connect $output_net
  incr replaced
}
utl::info FLW 901 "Joined $replaced scan flops to scan_en."
