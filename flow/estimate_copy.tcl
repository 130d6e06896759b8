# ---------------------------------------------------------------
# estimate_copy.tcl: a routed database readied for the power estimate
# ---------------------------------------------------------------
#
# ESTIMATE_ODB is copied to ESTIMATE_OUTPUT with its nets renamed apart
# from instances, as the final stage does, so that the sign-off power
# check can read its netlist. Nothing else changes.

source $::env(FLOW_DIR)/net_names.tcl
read_db $::env(ESTIMATE_ODB)
set renamed [rename_nets_apart [ord::get_db_block]]
puts "flow: $renamed nets renamed apart from instances"
write_db $::env(ESTIMATE_OUTPUT)
