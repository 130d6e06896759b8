# ---------------------------------------------------------------
# eco.tcl: timing repair and edits on the routed database
# ---------------------------------------------------------------
#
# Slack is judged with parasitics extracted from the routed wires at
# both corners. The edits of eco_edits.tcl go in first, then the resizer
# repairs slew, load, setup and hold; cells that were not touched stay
# where they are, the nets whose pins changed or moved lose their wires
# and are routed again, and the antenna rounds of the route stage follow.
# It is one session with one detailed route: a second ECO session on an
# ECO's output broke 210 clock nets in the router's fourth pass and
# crashed (run r06; run r05 stopped the same way, DRT-0206).

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/routing.tcl

load_corner_design $::env(STAGE_INPUT)
set_cell_limits
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set tag [file rootname [file tail $::env(STAGE_OUTPUT)]]

# Repair reads the parasitics extracted from the routed wires
# (flow/extract.tcl, in a session of its own, at each corner's RC) and
# no estimate. With an estimate loaded as well, the resizer judged every
# net by the estimate, which draws a net straight over the label and
# region macros where the router goes round them: on run r08 it reported
# +0.034 ns and 6 slew misses where the extraction read -0.503 ns and 73
# pins over the limit. So the resizer only resizes here, which leaves
# each net's extracted wire standing, and the nets that need new buffers
# are cut along their routed wire by flow/long_nets.tcl. Hold buffers are
# new nets, judged without wire; they stand beside their loads.
source $::env(FLOW_DIR)/rcx.tcl
read_corner_spefs $::env(SPEF_BASE)
write_corner_report ${tag}_input

proc worst_slacks {} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
    return [list $setup $hold]
}
lassign [worst_slacks] setup hold
puts [format "flow: routed slack setup %.3f ns, hold %.3f ns" $setup $hold]

# ---------------------------------------------------------------
# Repair
# ---------------------------------------------------------------

# Placement before the edits: location, orientation and cell of each
# instance
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] \
        [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# The net on each pin, since a pin swap of the resizer changes only the
# nets and left the routed wires on the old pins (run r12, nine cells)
proc pin_nets {} {
    set nets [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                dict set nets "[$inst getName]/[[$iterm getMTerm] getName]" [$net getName]
            }
        }
    }
    return $nets
}
set nets_before [pin_nets]

# The trunk's pin stubs, which the route stage's router tapered to the
# minimum width, are drawn at the rule's width first, while the nets still
# carry their rules. Signal nets in a widened stub's way lose their wires
# and are routed again with the rest.
source $::env(FLOW_DIR)/trunk_stubs.tcl
trunk_stubs::widen_all stub_neighbours

# The trunk's non-default rules come off for the whole session and go
# back on before the database is written. With them on, the router
# ripped up trunk nets that it had not been asked to touch, around their
# minimum-width pin stubs, and left 414 of them open with 829 minimum-area
# markers (run r06). The trunk keeps the wide wires of the route stage.
set ruled_nets {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        lappend ruled_nets [$net getName] [$rule getName]
        $net setNonDefaultRule NULL
    }
}
puts "flow: non-default rules off [expr {[llength $ruled_nets] / 2}] nets"

proc restore_rules {} {
    set block [ord::get_db_block]
    set restored 0
    foreach {name rule_name} $::ruled_nets {
        set net  [$block findNet $name]
        set rule [$block findNonDefaultRule $rule_name]
        if {$net eq "NULL" || $rule eq "NULL"} {
            error "flow: cannot restore rule $rule_name on net $name"
        }
        $net setNonDefaultRule $rule
        incr restored
    }
    puts "flow: non-default rules restored on $restored nets"
}

source $::env(FLOW_DIR)/held_wires.tcl

# Every detailed route of the session holds the kept trunk nets, the
# antenna rounds of routing.tcl included, so route_all is wrapped here.
# The hold ends between the routes, where the placement check would fail
# on the held wires over the cells. A kept net that gains a pin, such as a
# diode, is routed again.
rename route_all route_all_nets
proc route_all {tag} {
    set block [ord::get_db_block]
    set names {}
    dict for {name pins} $::kept_nets {
        if {[llength [[$block findNet $name] getITerms]] == $pins} {
            lappend names $name
        }
    }
    set held [hold_wires $names]
    route_all_nets $tag
    release_wires $held
}

# The edits and repairs follow the start of incremental global routing.
source $::env(FLOW_DIR)/eco_edits.tcl
source $::env(FLOW_DIR)/long_nets.tcl
set far_sinks [eco_edits::far_clock_sinks 0.18]
remove_fillers
global_route -start_incremental
eco_edits::gate_scan_out
eco_edits::delay_reset_release
set far_sinks [eco_edits::upsize_far_drivers $far_sinks 0.18]
eco_edits::buffer_far_sinks $far_sinks
foreach name $eco_edits::branched_nets {
    if {[lsearch -exact $ruled_nets $name] < 0} {
        lappend ruled_nets $name clock_trunk
    }
}
puts "flow: edits add $eco_edits::added cells, leaf drivers up a size $eco_edits::upsized,\
    leaf nets given the trunk rule [llength $eco_edits::branched_nets]"

# Slew and load first, on the extracted wires (flow/long_nets.tcl); then
# setup by resizing only, each change judged on the extracted load of its
# net. Gates may change footprint: held to their own, the repair left
# small gates in the channels between the macros driving up to 3.6 ns of
# slew (run r06), where no buffer would fit.
long_nets::repair $reports/${tag}_long_nets
repair_timing -setup -setup_margin 0.1 -repair_tns 100 \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal
# Hold is repaired to 0.095 ns, above release 1.3's +0.063 ns at the fast
# corner: with 0.03 ns, run r14 kept its routed 0.045 ns (scan-in pins in
# the grower's alias table and the intake's held words); with 0.075 ns the
# final stage read +0.061 ns and sign-off +0.052 ns (scan_in[4] to its
# chain's first register, whose input delay follows a register's clock
# arrival, and the grower's seen_q to seen_before_q copies). Setup keeps
# the margin of its own repair, so no hold delay takes a path under it.
set scan_enable [get_ports scan_en]
unset_case_analysis $scan_enable
repair_timing -hold -hold_margin 0.095 -setup_margin 0.1
set_case_analysis 0 $scan_enable
lassign [worst_slacks] setup hold
puts [format "flow: repaired slack setup %.3f ns, hold %.3f ns (extracted wires, new nets without wire)" $setup $hold]

# Cells that the resizer left alone are locked while the new and the
# resized ones are legalized.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {[[$inst getMaster] getName] ne [lindex [dict get $before $name] 3]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Every net on a new, resized or moved cell is routed again
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
set swapped 0
dict for {pin name} [pin_nets] {
    if {![dict exists $nets_before $pin] || [dict get $nets_before $pin] eq $name} continue
    incr swapped
    foreach net_name [list $name [dict get $nets_before $pin]] {
        set net [$block findNet $net_name]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched $net_name $net
        }
    }
}
puts "flow: $swapped pins of kept cells changed net"
dict for {id flag} $stub_neighbours {
    set net [odb::dbNet_getNet $block $id]
    dict set touched [$net getName] $net
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "flow: ECO changed $changed cells and widened trunk stubs, routes [dict size $touched] nets again"
if {[dict size $touched] == 0} {
    global_route -end_incremental -allow_congestion
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    restore_rules
    write_db $::env(STAGE_OUTPUT)
    exit
}

global_route -end_incremental -allow_congestion \
    -congestion_report_file $reports/${tag}_congestion.rpt
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

set kept_nets [dict create]
foreach {name rule_name} $ruled_nets {
    if {![dict exists $touched $name]} {
        dict set kept_nets $name [llength [[$block findNet $name] getITerms]]
    }
}

# The antennas are left to the reroute stage, which repairs them on its
# own route: the ECO's antenna round stopped the router in run r15
# (DRT-0053, updateGCWorker cannot find frNet) after a kept trunk net had
# gained a diode and was routed again beside the held ones.
route_all $tag
repair_routed_antennas $tag 0

# Stubs of the trunk nets that the router drew again
restore_rules
trunk_stubs::widen_all
write_db $::env(STAGE_OUTPUT)
