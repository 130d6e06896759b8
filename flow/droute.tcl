# ---------------------------------------------------------------
# droute.tcl: detailed route on Metal1 to Metal5
# ---------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/corners.tcl

load_corner_design $::env(STAGE_INPUT)
set tag [file rootname [file tail $::env(STAGE_OUTPUT)]]

# Global routing must have ended within the accepted overflow
set congestion $reports/[file rootname [file tail $::env(STAGE_INPUT)]]_congestion.rpt
set overflow 0
if {[file exists $congestion]} {
    set handle [open $congestion]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {overflow:([0-9]+)} $line -> count]} {
            incr overflow $count
        }
    }
    close $handle
}
puts "flow: global route overflow $overflow, accepted $::env(GRT_OVERFLOW_ACCEPTED)"
if {$overflow > $::env(GRT_OVERFLOW_ACCEPTED)} {
    error "flow: global route left overflow $overflow, see $congestion"
}

# Signals stay on Metal2 to Metal5 (set_routing_layers), below the
# grid's TopMetal layers; cell pins are reached on Metal1
set_thread_count $::env(FLOW_ROUTE_THREADS)
detailed_route \
    -output_drc $reports/${tag}_drc.rpt \
    -droute_end_iter $::env(DRT_END_ITERATION) \
    -verbose 1

write_db $::env(STAGE_OUTPUT)
