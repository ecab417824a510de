# Layer capacities of the top, then the antenna cells at the partitions
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] antennas.tcl]
global_connect
detailed_placement
check_placement
