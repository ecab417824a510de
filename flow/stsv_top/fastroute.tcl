# Global routing layers of the top
# The strip's long nets run east-west, and Metal3 and Metal5 are its only horizontal
# layers. Under the top banks the band below each bank carries the verifier beside it
# and all the traffic past the bank. With the partition's reserves (half of Metal3)
# global routing overflowed there by 1 to 4 tracks a cell, and with 0.3 on Metal3 it
# still did, so the top holds back less on every layer.
source $::env(FLOW_LIBRARY)/fastroute.tcl
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.1
