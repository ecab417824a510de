# Extraction of a routed database at one corner, with the updated kit's rules
#   ECO_IN, ECO_SDC  database and SDC under RESULTS_DIR
#   ECO_CORNER       slow or fast
#   ECO_SPEF         the SPEF to write, under RESULTS_DIR
#
# Sign-off extracts about 11 % above nominal at the slow corner and 11 % below at the fast
# one, so the nominal extraction is scaled by 1.11 or 0.89, as for the top's closure ECO.
# Nothing is written to the database, since extract_parasitics drops the router's patches.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN) $::env(ECO_SDC)

set factors {slow 1.11 fast 0.89}
if { ![dict exists $factors $::env(ECO_CORNER)] } {
  error "extract: no factor for corner $::env(ECO_CORNER)"
}
set factor [dict get $factors $::env(ECO_CORNER)]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
write_spef $::env(RESULTS_DIR)/$::env(ECO_SPEF)
file delete $::env(DESIGN_NAME).totCap
puts "extract: $::env(ECO_SPEF) written at $factor times nominal with $::env(RCX_RULES)"
