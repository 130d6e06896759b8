# ---------------------------------------------------------------
# final.tcl: final database, views and extracted timing
# ---------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/report.tcl

load_corner_design $::env(STAGE_INPUT)
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Widened trunk stubs that the last detailed route marked
source $::env(FLOW_DIR)/trunk_stubs.tcl
trunk_stubs::narrow_at_markers $reports/[file rootname [file tail $::env(STAGE_INPUT)]]_drc.rpt

# Tapered stubs drawn at the rule's width beside their centre line. A
# pass can free a stub beside one widened in the same pass, so the passes
# go on while they widen any.
source $::env(FLOW_DIR)/trunk_sides.tcl
for {set pass 1} {$pass <= 4} {incr pass} {
    if {![trunk_sides::widen_all]} break
}

# ---------------------------------------------------------------
# TopMetal2 fingers
# ---------------------------------------------------------------

source $::env(FLOW_DIR)/top_grid.tcl
set fingers [top_grid::add_top_fingers]
puts "flow: TopMetal2 fingers $fingers"

# ---------------------------------------------------------------
# Checks on the routed database
# ---------------------------------------------------------------

global_connect
check_placement -verbose
check_antennas -report_file $reports/6_final_antenna.rpt

# Nets that share an instance's name are renamed (flow/net_names.tcl)
source $::env(FLOW_DIR)/net_names.tcl
set renamed [rename_nets_apart $block]
puts "flow: $renamed nets renamed apart from instances"

# ---------------------------------------------------------------
# Views
# ---------------------------------------------------------------

# The database and the DEF are written ahead of extraction, which drops
# the router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $build/6_final.v
write_sdc $build/6_final.sdc

# ---------------------------------------------------------------
# Extracted timing at both corners
# ---------------------------------------------------------------

source $::env(FLOW_DIR)/rcx.tcl
write_corner_spefs $build/6_final
read_corner_spefs $build/6_final

# Delays for gate-level simulation of the final netlist: without them
# its flip-flops race their own clock buffers
write_sdf -corner slow -include_typ $build/6_final.sdf

write_corner_report 6_final
report_clock_skew -setup > $reports/6_final_skew.rpt
report_clock_skew -hold >> $reports/6_final_skew.rpt
