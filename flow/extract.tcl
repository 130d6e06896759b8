# ---------------------------------------------------------------
# extract.tcl: parasitics of a routed database, in a session of its own
# ---------------------------------------------------------------
#
# Extraction edits the loaded database's wires (it drops the router's
# patches, and an ECO's detailed route then stopped on non-orthogonal
# wires, DRT-1010), so it runs apart and writes only the SPEF.

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/corners.tcl

load_corner_design $::env(STAGE_INPUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF_OUTPUT)
