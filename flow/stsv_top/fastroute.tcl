# Global routing layers of the top
# The strip's long nets run east-west, and Metal3 and Metal5 are its only horizontal
# layers. Under the top banks the band below each bank carries the verifier beside it
# and all the traffic past the bank. With the partition's reserves (half of Metal3)
# global routing overflowed there by 1 to 4 tracks a cell, and with 0.3 on Metal3 it
# still did, so the top holds back less on every layer. With 0.15 on Metal3 and 0.1
# above, run r12 kept 34 tracks of overflow, one a cell, in the band under bank 1 at the
# columns of the TopMetal1 stripe pairs, whose via stacks to the cell rails take about
# two of every nine horizontal tracks. Metal3 and Metal5 keep 0.1 and 0.05 there.
# The mended RTL's top overflowed there again by one track in 14 cells at the west end of
# bank 1's band, at 28 to 31 tracks a cell, after 30 rounds of rerouting (run r38); Metal3
# at 0.05 routed the same placement with no overflow after 10.
source $::env(FLOW_LIBRARY)/fastroute.tcl
set_global_routing_layer_adjustment Metal3 0.05
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.05
set_global_routing_layer_adjustment TopMetal1 0.1
