# ---------------------------------------------------------------
# place.tcl: global and detailed placement with repair
# ---------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl

load_design $build/3_pdn.odb
set_cell_limits
load_constraints

set output  $::env(PLACE_OUTPUT)
set tag     [file rootname [file tail $output]]

# ---------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------

source $::env(FLOW_DIR)/channels.tcl

# Cells take about a third of the free core, so a target density above
# that keeps each unit together without crowding the macro channels.
set density 0.60

# Routability-driven placement waits for the routing stage, which sets
# the layer adjustments that its congestion estimate needs.
set placement_args [list -density $density]
if {$::env(PLACE_TIMING_DRIVEN)} {
    lappend placement_args -timing_driven
}
set blockages [channel_blockages]
global_placement {*}$placement_args
foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
}

# ---------------------------------------------------------------
# Electrical repair and legal placement
# ---------------------------------------------------------------

estimate_parasitics -placement

# scan_en and test_mode are constant in the functional constraints, and
# the resizer leaves constant nets unbuffered. Both switch in test, so
# their trees are built with the case analysis lifted, then restored.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
repair_design -match_cell_footprint
set_case_analysis 0 $test_ports

# CI judges constraints, macros and supplies, not slack, so it leaves
# timing repair to the full flow.
if {$::env(PLACE_REPAIR_TIMING)} {
    repair_timing -setup -setup_margin 0.05
}

# A cell that lands beside a macro, outside the channels, may have to
# move past the macro's full height to reach a free row.
channel_fences
detailed_placement -max_displacement {500 900}
optimize_mirroring
check_placement -verbose

# Later stages place clock and repair buffers freely
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

global_connect
estimate_parasitics -placement

write_db $output

# ---------------------------------------------------------------
# Reports
# ---------------------------------------------------------------

source $::env(FLOW_DIR)/report.tcl
write_stage_report $tag
