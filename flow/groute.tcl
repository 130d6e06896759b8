# ---------------------------------------------------------------
# groute.tcl: global route, antennas and fill
# ---------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/diodes.tcl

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

# Global routing relaxes a non-default rule, in its own model, on a net
# that stays congested (GRT-0273), and then routes everything again: at
# these adjustments it did so on 20 trunk nets in turn, about a minute
# each, without ending (run r05). The rules come off for global routing
# and go back on before the database is written; the detailed router
# draws the trunk at twice the width inside the same guides.
set ruled_nets {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        lappend ruled_nets [$net getName] [$rule getName]
        $net setNonDefaultRule NULL
    }
}
puts "flow: non-default rules off [expr {[llength $ruled_nets] / 2}] nets for global routing"

# ---------------------------------------------------------------
# Macro diodes
# ---------------------------------------------------------------

place_macro_diodes
detailed_placement
check_placement -verbose
global_connect

# A congested result is kept, with its report, so that it can be judged;
# detailed routing refuses to start from more than the accepted overflow.
# Where the router writes no report, the stage writes an empty one, which
# the detailed-route guard reads as no overflow; without this stage's
# report the guard stops.
file delete $reports/${tag}_congestion_first.rpt
pin_access
global_route -congestion_iterations 10 -allow_congestion \
    -congestion_report_file $reports/${tag}_congestion_first.rpt \
    -verbose
if {![file exists $reports/${tag}_congestion_first.rpt]} {
    close [open $reports/${tag}_congestion_first.rpt w]
}

# ---------------------------------------------------------------
# Repair with global-route parasitics
# ---------------------------------------------------------------

# Setup reads worse at global route than after the tree, where the
# placer's estimate ignored detours; slew and load first, then setup
# and hold, each followed by legalization and an incremental route of
# the nets that moved. Congestion is allowed in the incremental routes
# as in the first one. They write no congestion report (they log
# GRT-0115 where congestion is left), so the overflow is judged from the
# first route's report.
proc incremental_legalize {} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -allow_congestion
}

# The estimate uses the layer figures fitted to a slow-corner extraction
# (flow/layer_rc.tcl). Routed nets still came out up to a third heavier
# than fitted (90th percentile), so setup keeps 0.15 ns. The slew margin
# of 25% also holds the SRAM inputs under the typical view's limit
# (0.476 ns, against 0.595 in the slow view that the flow times), which
# no SDC command can set on a macro pin. Gates may change footprint:
# held to their own, small gates in the macro channels were left driving
# detoured wires.
estimate_parasitics -global_routing
write_corner_report ${tag}_before_repair
repair_design -slew_margin 25 -cap_margin 20
incremental_legalize

# scan_en is left free for hold, as at the clock tree, so that the shift
# paths between neighbouring flip-flops of a chain are repaired too;
# with it held at 0 they went unrepaired and missed at sign-off's shift
# and capture modes (run r06).
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.15 -repair_tns 100
set scan_enable [get_ports scan_en]
unset_case_analysis $scan_enable
repair_timing -hold -hold_margin 0.05 -setup_margin 0.0
set_case_analysis 0 $scan_enable
incremental_legalize

# ---------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------

# Buffers from the repairs can stand between a macro and the gates
# that had its diodes
global_route -start_incremental
if {[place_macro_diodes] > 0} {
    detailed_placement
}
global_connect
global_route -end_incremental -allow_congestion
check_macro_diodes

# Repair reroutes each net that it touches; with overflow left over
# the macros the incremental router needs -allow_congestion.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10 -allow_congestion

# A net that antenna repair routes again can detour round a crowded
# patch: one such net went 800 um for 230 um and took setup to -1.26 ns
# (run r12, first global route). Setup is repaired once more on the new
# routes, and any net that this touches is checked for antennas again.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.1 -repair_tns 100
incremental_legalize
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10 -allow_congestion
check_antennas -report_file $reports/${tag}_antenna.rpt

# ---------------------------------------------------------------
# Non-default rules back on
# ---------------------------------------------------------------

set restored 0
foreach {name rule_name} $ruled_nets {
    set net  [$block findNet $name]
    set rule [$block findNonDefaultRule $rule_name]
    if {$net eq "NULL" || $rule eq "NULL"} {
        error "flow: cannot restore rule $rule_name on net $name"
    }
    $net setNonDefaultRule $rule
    incr restored
}
puts "flow: non-default rules restored on $restored nets"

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
