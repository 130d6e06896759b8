# ---------------------------------------------------------------
# groute.tcl: global route, antennas and fill
# ---------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/report.tcl

load_corner_design $::env(STAGE_INPUT)
set_cell_limits
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set tag [file rootname [file tail $::env(STAGE_OUTPUT)]]

# ---------------------------------------------------------------
# Global route
# ---------------------------------------------------------------

# The floorplan laid the tracks on the cells' grid. Each layer keeps a
# share of its capacity back for the detailed router, most on Metal2,
# where the cell pins crowd.
foreach {layer adjustment} $::env(GRT_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# A congested result is kept, with its report, so that it can be judged;
# detailed routing refuses to start from it.
file delete $reports/${tag}_congestion.rpt
pin_access
global_route -congestion_iterations 10 -allow_congestion \
    -congestion_report_file $reports/${tag}_congestion.rpt \
    -verbose

# ---------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------

# Repair reroutes each net that it touches, and the incremental router
# stops on any overflow (GRT-0232), so it runs only on a clean result.
if {[file exists $reports/${tag}_congestion.rpt] && [file size $reports/${tag}_congestion.rpt] > 0} {
    puts "flow: global route left overflow, antenna repair skipped"
} else {
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
}
check_antennas -report_file $reports/${tag}_antenna.rpt

# ---------------------------------------------------------------
# Fill
# ---------------------------------------------------------------

# Plain fill only: the kit's decap cells break M1.b beside some cells.
# Fill has no signal pins, so it goes in ahead of detailed routing.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

write_db $::env(STAGE_OUTPUT)

# ---------------------------------------------------------------
# Reports
# ---------------------------------------------------------------

estimate_parasitics -global_routing
write_corner_report $tag
