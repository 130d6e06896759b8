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

source $::env(FLOW_DIR)/routing.tcl

# Global routing relaxes the trunk's non-default rule on nets that stay
# congested (GRT-0273) only in its own model: the nets keep the rule in
# the database (1,018 nets before and after in run r04), and the
# detailed router draws them at twice the width.

route_all $tag
repair_routed_antennas $tag

write_db $::env(STAGE_OUTPUT)
