# Kit-update ECO: routes a database whose signal nets have no wires (eco.tcl with
# ECO_UNROUTE_ALL), from a global route of its own. ECO_IN, ECO_OUT and ECO_SDC as in eco.tcl.
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design $::env(ECO_IN) $::env(ECO_SDC)
set block [ord::get_db_block]
source $::env(FASTROUTE_TCL)

# From scratch the top's strip routed with no overflow after the extra rounds (run r40)
set congestion_iterations 100
source $::env(ECO_DIR)/routing.tcl
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT)
