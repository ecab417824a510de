# After the partition's tree: leaf buffers for registers that the tree builder left on a
# trunk (flow/lib/clock_leaves.tcl), then the level's repair
source $::env(FLOW_LIBRARY)/clock_leaves.tcl
::buffer_trunk_registers sg13g2_buf_4
source $::env(FLOW_LIBRARY)/post_cts.tcl
