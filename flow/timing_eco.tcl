# ---------------------------------------------------------------
# timing_eco.tcl: last setup misses resized on the routed database
# ---------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/routing.tcl
source $::env(FLOW_DIR)/held_wires.tcl
source $::env(FLOW_DIR)/trunk_stubs.tcl
source $::env(FLOW_DIR)/rcx.tcl

load_corner_design $::env(STAGE_INPUT)
set_cell_limits
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set tag [file rootname [file tail $::env(STAGE_OUTPUT)]]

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
# Resizing
# ---------------------------------------------------------------

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] \
        [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# Gates are resized only, on the extracted wires, and keep their pins:
# a pin swap leaves the routed wires on the old pins. Incremental global
# routing follows the resized cells, as in the ECO; without it the
# resizer's first swap crashed in the router's callback.
# Only buffers and inverters change size here. Resized gates
# (sg13g2_nor4_2, then sg13g2_nor2_2) left the router 6 and then 2
# markers at their pins among the routed wires, with 12 passes or 40
# (run r12).
foreach cell [get_lib_cells *] {
    set name [get_name $cell]
    if {![string match sg13g2_buf_* $name] && ![string match sg13g2_inv_* $name]} {
        set_dont_use $cell
    }
}
# Cells of the keep list, written by an earlier session of this stage on
# the same input, keep their size
set keep {}
set free_nets {}
set keep_cells [dict create]
if {[file exists $::env(TIMING_KEEP)]} {
    set handle [open $::env(TIMING_KEEP)]
    set listed [lsort -unique [split [string trim [read $handle]] "\n"]]
    close $handle
    foreach line $listed {
        if {[regexp {^net (.+)$} $line -> name]} {
            lappend free_nets $name
        } else {
            lappend keep $line
        }
    }
    foreach name $keep {
        set cell [get_cells -quiet $name]
        if {[llength $cell] != 1} { error "flow: keep list names no single cell $name" }
        set_dont_touch $cell
        dict set keep_cells $name 1
    }
    puts "flow: [llength $keep] cells kept at their size: [join $keep]"
}
remove_fillers
global_route -start_incremental

# A driver over its load or slew limit on the extracted wires, as the
# flow's own check reports it, takes its cell's next drive strength
# (_1 to _2) where the library has one. The ECO meets those limits
# before its route, but its route and the reroute stage's can lengthen a
# net: run r14's fifth final database left u_grower.region_rdata[95]'s
# output at 0.30 pF (the reroute stage's report), and sign-off, with its
# wire capacitance at 1.12 times the nominal, read 301.9 fF against the
# sg13g2_sdfrbpq_1's 300 fF; the sg13g2_sdfrbpq_2 allows 600 fF.
source $::env(FLOW_DIR)/long_nets.tcl
set limit_misses [long_nets::violators $reports/${tag}_limits.rpt]
set stronger 0
dict for {pin record} $limit_misses {
    set iterm [long_nets::find_iterm $pin]
    if {![$iterm isOutputSignal]} {
        set iterm [long_nets::driver [$iterm getNet]]
        if {$iterm eq "NULL"} continue
    }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {![regsub {_1$} $name _2 bigger]} continue
    set master [[ord::get_db] findMaster $bigger]
    if {$master eq "NULL" || [dict exists $keep_cells [$inst getName]]} continue
    puts "flow: $pin [lindex $record 0] [lindex $record 2] over [lindex $record 1]: [$inst getName] $name to $bigger"
    $inst swapMaster $master
    incr stronger
}
puts "flow: [dict size $limit_misses] pins over their limits, $stronger drivers one size up"

repair_timing -setup -setup_margin 0.1 -repair_tns 100 \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
lassign [worst_slacks] setup hold
puts [format "flow: resized slack setup %.3f ns, hold %.3f ns (extracted wires)" $setup $hold]

# Cells that kept their master are locked while the resized ones are
# legalized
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

# ---------------------------------------------------------------
# Nets routed again
# ---------------------------------------------------------------

set touched [dict create]
set changed 0
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        error "flow: $name is new, but this stage only resizes"
    }
    set now [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    if {[dict get $before $name] eq $now} continue
    incr changed
    lappend resized $inst
    puts "flow: resized $name [lindex [dict get $before $name] 3] to [lindex $now 3]"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$net getNonDefaultRule] ne "NULL"} {
            error "flow: [$inst getName] moved on the ruled net [$net getName]"
        }
        dict set touched [$net getName] $net
    }
}
# The nets whose Metal1 or Metal2 wires or vias cross a resized cell lose
# their wires too, so that the router can take them round the new pins.
# On run r13, with those nets kept, three resized buffers' output nets met
# a passing net's Metal2 at the new pin in a short that 11 passes left.
proc lower_shapes_cross {wire boxes} {
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set item  [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $item]} {
            set shape [$item cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set layer [[$via getBottomLayer] getName]
            } else {
                set layer [[$shape getTechLayer] getName]
            }
            if {$layer ne "Metal1" && $layer ne "Metal2"} continue
            set x0 [$shape xMin]
            set y0 [$shape yMin]
            set x1 [$shape xMax]
            set y1 [$shape yMax]
            foreach box $boxes {
                lassign $box bx0 by0 bx1 by1
                if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} { return 1 }
            }
        }
    }
    return 0
}
set boxes {}
foreach inst $resized {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set crossing 0
if {[llength $boxes]} {
    foreach net [$block getNets] {
        if {[dict exists $touched [$net getName]] || [$net isSpecial] || [$net getNonDefaultRule] ne "NULL"} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        if {[lower_shapes_cross $wire $boxes]} {
            dict set touched [$net getName] $net
            incr crossing
        }
    }
}
# Nets of the keep list's "net" lines, written by an earlier session of
# this stage, lose their wires too (see the markers below)
foreach name $free_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getNonDefaultRule] ne "NULL"} {
        error "flow: keep list names no free net $name"
    }
    dict set touched $name $net
}
puts "flow: resized $changed cells, routes [dict size $touched] nets again, $crossing of them crossing the resized cells, [llength $free_nets] of them beside held trunk wires"
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -allow_congestion
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
if {![dict size $touched]} {
    close [open $reports/${tag}_drc.rpt w]
    write_db $::env(STAGE_OUTPUT)
    write_corner_spefs $build/$tag
    read_corner_spefs $build/$tag
    write_corner_report $tag
    exit
}
# Only the trunk's ruled nets are held, and the whole design is routed
# globally around them, as in the trunk reroute stage: the incremental
# route gave some of the resized cells' nets no guide (GRT-0009). Other
# nets stay free for the router to move. With every net held, a resized
# cell's new pins met held wires in 6 markers, and 3 were left with the
# neighbours' nets routed again as well (run r12).
set kept {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getNonDefaultRule] eq "NULL"} continue
    lappend kept [$net getName]
}
proc route_globally {touched} {
    global_route -allow_congestion -congestion_report_file $::reports/${::tag}_congestion.rpt
    dict for {name net} $touched {
        if {![llength [$net getGuides]]} {
            error "flow: global routing gave $name no guide"
        }
    }
}
set held [hold_wires $kept]
foreach {layer adjustment} $::env(GRT_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}
route_globally $touched
route_all $tag
release_wires $held
dict for {name net} $touched {
    if {[$net getWire] eq "NULL"} {
        error "flow: the detailed route left $name without a wire"
    }
}
# Markers beside a resized cell name that cell in the keep list, and the
# flow runs the stage once more in a new session, with the listed cells
# kept at their size. On run r13 the route left 2 shorts on Metal2 beside
# place29378, resized to sg13g2_buf_2, for 11 passes; routing both nets
# of the markers again from scratch, and then with place29378 back at its
# old cell and place, left the same 2 in the same session, where the
# written database held no Metal2 of either net at the marker.
set markers [trunk_stubs::read_markers $reports/${tag}_drc.rpt]
if {[llength $markers]} {
    set reach [expr {2 * [$block getDbUnitsPerMicron]}]
    set beside {}
    foreach inst $resized {
        set box [$inst getBBox]
        foreach marker $markers {
            lassign $marker layer names x0 y0 x1 y1
            if {[$box xMin] - $reach <= $x1 && [$box xMax] + $reach >= $x0 &&
                [$box yMin] - $reach <= $y1 && [$box yMax] + $reach >= $y0} {
                lappend beside [$inst getName]
                break
            }
        }
    }
    if {[llength $beside]} {
        set handle [open $::env(TIMING_KEEP) a]
        foreach name $beside { puts $handle $name }
        close $handle
        puts "flow: markers beside the resized cells [join $beside], listed in $::env(TIMING_KEEP)"
    }
    # A marker between a held trunk wire and a free net that this session
    # did not route again is the reroute stage's: its widened trunk wires
    # are checked against the other nets only here, where those nets are
    # no longer held. Its free nets are listed, and the next session
    # routes them again around the held trunk wires. Run r15's reroute
    # stage moved a 0.4 um wire of clknet_0_u_grower.u_alias.g_entry[129]
    # .gated_clk to 0.21 um from a via of the polarity_q net beside it
    # (0.24 um needed), and this stage's route of 8 other nets left that
    # marker.
    set free {}
    foreach marker $markers {
        set names [lindex $marker 1]
        set held_trunk 0
        foreach name $names {
            set net [$block findNet $name]
            if {$net eq "NULL"} { error "flow: the route's marker names no net $name" }
            if {[$net getNonDefaultRule] ne "NULL"} { set held_trunk 1 }
        }
        if {!$held_trunk} continue
        foreach name $names {
            set net [$block findNet $name]
            if {[$net isSpecial] || [$net getNonDefaultRule] ne "NULL"} continue
            if {[dict exists $touched [$net getName]]} continue
            if {[lsearch -exact $free [$net getName]] < 0} { lappend free [$net getName] }
        }
    }
    if {[llength $free]} {
        set handle [open $::env(TIMING_KEEP) a]
        foreach name $free { puts $handle "net $name" }
        close $handle
        puts "flow: markers between held trunk wires and the free nets [join $free], listed in $::env(TIMING_KEEP)"
    }
    write_db $build/${tag}_failed.odb
    error "flow: the detailed route left [llength $markers] markers, see $reports/${tag}_drc.rpt and ${tag}_failed.odb"
}
# One antenna round, as in the route stage (routing.tcl): diodes beside
# the gates, then the router again among the held trunk wires, on guides
# of this session's global route. Run r15's resized place33061
# (sg13g2_buf_2 to sg13g2_buf_4) had its output net routed again to a
# cumulative Metal4 ratio of 212 at place33039/A (limit 200).
if {[check_antennas -report_file $reports/${tag}_antenna_1.rpt] > 0} {
    puts "flow: antenna repair round"
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10 -allow_congestion
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    check_placement -verbose
    global_connect
    set held [hold_wires $kept]
    route_all $tag
    release_wires $held
    set markers [trunk_stubs::read_markers $reports/${tag}_drc.rpt]
    if {[llength $markers]} {
        write_db $build/${tag}_failed.odb
        error "flow: the antenna round's route left [llength $markers] markers, see $reports/${tag}_drc.rpt and ${tag}_failed.odb"
    }
}
if {[check_antennas -report_file $reports/${tag}_antenna.rpt] > 0} {
    error "flow: antenna violations after the route, see $reports/${tag}_antenna.rpt"
}
write_db $::env(STAGE_OUTPUT)

# ---------------------------------------------------------------
# Extracted timing
# ---------------------------------------------------------------

write_corner_spefs $build/$tag
read_corner_spefs $build/$tag
write_corner_report $tag
lassign [worst_slacks] setup hold
puts [format "flow: extracted slack setup %.3f ns, hold %.3f ns" $setup $hold]
