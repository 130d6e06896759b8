# ---------------------------------------------------------------
# droute.tcl: detailed route on Metal1 to Metal5
# ---------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/corners.tcl

load_corner_design $::env(STAGE_INPUT)
set tag [file rootname [file tail $::env(STAGE_OUTPUT)]]

# Global routing must have ended within the accepted overflow. Overflow
# in gcells over the macros is counted apart: there the router gives
# Metal5 no capacity beside the grid's via stacks, while the detailed
# router sees the free tracks (run r05: 594 of 602 overflow over macros).
set macro_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
}
proc over_macro {x y boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}
# The full global route writes the report; the incremental routes of
# the repairs after it write none (they log GRT-0115 where congestion
# is left). A missing report is an error, not zero overflow.
set congestion $reports/[file rootname [file tail $::env(STAGE_INPUT)]]_congestion_first.rpt
set overflow_logic 0
set overflow_macro 0
if {![file exists $congestion]} {
    error "flow: no global-route congestion report $congestion"
}
set handle [open $congestion]
set count ""
foreach line [split [read $handle] "\n"] {
    if {[regexp {overflow:([0-9]+)} $line -> count]} continue
    if {[string match "*overflow:*" $line]} {
        error "flow: unread congestion line: $line"
    }
    if {$count ne "" && [regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x0 y0 x1 y1]} {
        if {[over_macro [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $macro_boxes]} {
            incr overflow_macro $count
        } else {
            incr overflow_logic $count
        }
        set count ""
    } elseif {$count ne "" && [string match "*bbox*" $line]} {
        error "flow: unread congestion line: $line"
    }
}
close $handle
if {$count ne ""} {
    error "flow: congestion entry without a box in $congestion"
}
puts "flow: global route overflow $overflow_logic outside the macros (accepted $::env(GRT_OVERFLOW_ACCEPTED)),\
 $overflow_macro over them (accepted $::env(GRT_MACRO_OVERFLOW_ACCEPTED))"
if {$overflow_logic > $::env(GRT_OVERFLOW_ACCEPTED) || $overflow_macro > $::env(GRT_MACRO_OVERFLOW_ACCEPTED)} {
    error "flow: global route left too much overflow, see $congestion"
}

source $::env(FLOW_DIR)/routing.tcl

# The trunk nets carry their non-default rule again (the global-route
# stage takes it off for global routing only), and the detailed router
# draws them at twice the width.

route_all $tag
repair_routed_antennas $tag

write_db $::env(STAGE_OUTPUT)
