# ---------------------------------------------------------------
# extract.tcl: parasitics of a routed database, in a session of its own
# ---------------------------------------------------------------
#
# Extraction edits the loaded database's wires (it drops the router's
# patches, and an ECO's detailed route then stopped on non-orthogonal
# wires, DRT-1010), so it runs apart and writes only the SPEF files:
# SPEF_BASE.spef, SPEF_BASE_slow.spef and SPEF_BASE_fast.spef.

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/rcx.tcl

read_db $::env(STAGE_INPUT)
write_corner_spefs $::env(SPEF_BASE)
