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
#
# The timing-driven iterations keep their repairs, and the second one
# rebuilds every buffer tree for timing (the place buffers). The reset
# net gets a planned tree below instead, so repair leaves it alone here.
set placement_args [list -density $density]
if {$::env(PLACE_TIMING_DRIVEN)} {
    lappend placement_args -timing_driven
}
set reset_net [get_nets pix_rst_sync_n]
set_dont_touch $reset_net
set blockages [channel_blockages]
global_placement {*}$placement_args
foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
}
unset_dont_touch $reset_net

# ---------------------------------------------------------------
# Placement buffers on small nets
# ---------------------------------------------------------------

# A placement buffer tree whose root has no more sinks than the fanout
# limit mends only slew or delay. Where its root holds 1 ns of slack or
# more the tree goes, and repair below puts back what slew needs on the
# final spread. remove_buffers takes names; given objects, or matching
# none, it strips every buffer, so the count is checked.
set tree_slack_ns 1.0
estimate_parasitics -placement
set removed {}
foreach net [$block getNets] {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || [string match place* [[$driver getInst] getName]]} continue
    set buffers {}
    set sinks 0
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue branch]
        foreach iterm [$branch getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match place* [$inst getName]]} {
                lappend buffers [$inst getName]
                lappend queue [[$inst findITerm X] getNet]
            } else {
                incr sinks
            }
        }
        incr sinks [llength [$branch getBTerms]]
    }
    if {![llength $buffers] || $sinks > 8} continue
    set slack [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] slack_max]
    if {$slack ne "" && $slack < $tree_slack_ns} continue
    lappend removed {*}$buffers
}
set before [llength [$block getInsts]]
if {[llength $removed]} {
    remove_buffers {*}$removed
}
if {$before - [llength [$block getInsts]] != [llength $removed]} {
    error "flow: removing [llength $removed] placement buffers took [expr {$before - [llength [$block getInsts]]}] cells"
}
puts "flow: removed [llength $removed] placement buffers on small nets"

# ---------------------------------------------------------------
# Shared tie cells and the reset tree
# ---------------------------------------------------------------

# A tie net spans at most 100 um, so that it stays within a few routing
# cells. The reset tree aims at 0.35 ns transitions at the slow corner.
source $::env(FLOW_DIR)/planned_nets.tcl
set tie_span_um      100.0
set reset_transition 0.35
set reset_load_share 0.8
set planned [open $reports/${tag}_planned_nets.txt w]
planned_nets::share_ties sg13g2_tiehi L_HI hi $tie_span_um $planned
planned_nets::share_ties sg13g2_tielo L_LO lo $tie_span_um $planned
planned_nets::build_reset_tree pix_rst_sync_n $reset_transition $reset_load_share $planned
close $planned
puts [read [open $reports/${tag}_planned_nets.txt]]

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
release_channel_cells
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
