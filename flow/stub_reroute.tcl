# ---------------------------------------------------------------
# stub_reroute.tcl: trunk nets that the timing stage leaves with a
# tapered stub, and the nets in the way of each stub, routed again
# ---------------------------------------------------------------

# A scripted ECO on the routed database of the timing stage. The reroute
# stage routes the tapered trunk nets of the ECO's database again, but
# its own route can leave new stubs: in run r15 it left six tapered
# Metal2 stubs on three trunk nets, blocked by a signal net, by another
# trunk net and by a VSS via landing, and the trunk script failed on
# them. This stage takes those nets up once more. Before their wires are
# removed, a Metal2 keep-out goes over each supply shape beside a stub
# (as in the reroute stage), and every net whose wires come within the
# wide-wire spacing of a stub drawn at the rule's width is routed again
# with them, from a new global route among the held wires of every
# other net. The stage reports the stubs that it leaves, and the trunk
# script judges them.
#
# Every net that connects two pins or more and has no wire is routed in
# the same round, and the stage fails if any net is left without a wire
# or open. In run r15 the timing stage's antenna round (six diodes for
# one net) left 14 signal nets of the grower's alias file without a wire
# and without an error: its own check covers only the nets that it
# routed, and the sign-off parasitics check found them.

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/routing.tcl
source $::env(FLOW_DIR)/held_wires.tcl
source $::env(FLOW_DIR)/trunk_stubs.tcl
source $::env(FLOW_DIR)/trunk_sides.tcl

load_corner_design $::env(STAGE_INPUT)
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set tag [file rootname [file tail $::env(STAGE_OUTPUT)]]
# Two sessions: "route" routes the tapered trunk nets, the nets in their
# way and the nets without a wire; "mirror", in a new process, mirrors the
# cells under the stubs that the first left and routes their nets. A
# second global route in one session gave a net of the mirrored cells
# guides that reached none of its pins (DRT-0218) in run r15.
set stub_pass $::env(STUB_PASS)
if {$stub_pass ni {route mirror}} { error "flow: STUB_PASS is $stub_pass, not route or mirror" }
set input_tag [file rootname [file tail $::env(STAGE_INPUT)]]

# The reroute stage's procedures (tapered_stubs, route_again,
# reaches_pins, supply_blockers, antenna_pins, repair_antenna_nets and
# their helpers), read from its script without running its body
set handle [open $::env(FLOW_DIR)/trunk_reroute.tcl]
set command ""
set procedures 0
foreach line [split [read $handle] "\n"] {
    append command $line "\n"
    if {![info complete $command]} continue
    if {[regexp {^\s*proc\s} $command]} {
        uplevel #0 $command
        incr procedures
    }
    set command ""
}
close $handle
foreach name {tapered_stubs route_again reaches_pins supply_blockers antenna_pins repair_antenna_nets} {
    if {[info procs $name] eq ""} { error "flow: trunk_reroute.tcl defines no procedure $name" }
}

# ---------------------------------------------------------------
# Stubs of the input, with the final stage's shapes
# ---------------------------------------------------------------

trunk_stubs::narrow_at_markers $reports/${input_tag}_drc.rpt
trunk_stubs::widen_all
for {set pass 1} {$pass <= 4} {incr pass} {
    if {![trunk_sides::widen_all]} break
}

# Nets that join two pins or more and have no wire
proc unrouted_nets {} {
    set found [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        dict set found [$net getName] $net
    }
    return $found
}
set unrouted [unrouted_nets]
puts "flow: [dict size $unrouted] nets without a wire in the input"
dict for {name net} $unrouted {
    puts "flow: no wire on $name"
}

proc report_stubs {when} {
    set stubs [tapered_stubs]
    puts "flow: [llength $stubs] tapered trunk stubs $when"
    foreach stub $stubs {
        lassign $stub name x0 y0 x1 y1
        puts [format "flow: tapered %s (%.3f %.3f) to (%.3f %.3f)" $name [um $x0] [um $y0] [um $x1] [um $y1]]
    }
    return $stubs
}
set stubs [report_stubs "before the route"]
if {![llength $stubs] && ![dict size $unrouted]} {
    close [open $reports/${tag}_drc.rpt w]
    write_db $::env(STAGE_OUTPUT)
    exit
}

# ---------------------------------------------------------------
# Nets routed again and keep-outs
# ---------------------------------------------------------------

set layer [$tech findLayer Metal2]
set scale [$tech getDbUnitsPerMicron]
set spacing [expr {round(0.24 * $scale)}]
set reach [expr {round(0.14 * $scale)}]
set trunk_stubs::layer $layer
trunk_stubs::index_layer $layer

set rerouted $unrouted
set keepouts {}
if {$stub_pass eq "route"} {
    foreach stub $stubs {
        set net [$block findNet [lindex $stub 0]]
        dict set rerouted [$net getName] $net
        set width [[[$net getNonDefaultRule] getLayerRule $layer] getWidth]
        foreach path [trunk_stubs::paths [trunk_stubs::decode [$net getWire]]] {
            if {![trunk_stubs::is_stub $path] || [lindex $path 0 0] ne "path" || [lindex $path 0 1] ne $layer} continue
            # every other net within the wide-wire spacing: signal and trunk
            # nets are routed again, supplies get a keep-out
            set box [trunk_stubs::wide_box $path $width]
            foreach other [trunk_stubs::neighbours [$net getId] {*}$box $spacing] {
                if {$other < 0} continue
                set other_net [odb::dbNet_getNet $block $other]
                if {[$other_net isSpecial]} continue
                dict set rerouted [$other_net getName] $other_net
            }
            foreach shape [supply_blockers $net $path $width] {
                lassign $shape o0 p0 o1 p1
                set keepout [list [expr {$o0 - $reach}] [expr {$p0 - $reach}] [expr {$o1 + $reach}] [expr {$p1 + $reach}]]
                lassign $keepout b0 c0 b1 c1
                set covers_pin 0
                foreach iterm [$net getITerms] {
                    set pin [$iterm getBBox]
                    if {[$pin xMin] < $b1 && $b0 < [$pin xMax] && [$pin yMin] < $c1 && $c0 < [$pin yMax]} { set covers_pin 1 }
                }
                if {$covers_pin || [lsearch -exact $keepouts $keepout] >= 0} continue
                lappend keepouts $keepout
                puts [format "flow: Metal2 keep-out (%.3f %.3f) to (%.3f %.3f) beside a stub of %s" \
                    [um $b0] [um $c0] [um $b1] [um $c1] [$net getName]]
            }
        }
    }
}
set keepout_net NULL
if {[llength $keepouts]} {
    set keepout_net [odb::dbNet_create $block stub_keepout]
    $keepout_net setSpecial
    set swire [odb::dbSWire_create $keepout_net ROUTED]
    foreach keepout $keepouts {
        odb::dbSBox_create $swire $layer {*}$keepout STRIPE
    }
}

foreach {layer_name adjustment} $::env(GRT_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer_name $adjustment
}

# ---------------------------------------------------------------
# Rounds
# ---------------------------------------------------------------

# A pass routes its nets again from a new global route; a round after
# it routes the nets of an antenna repair along their new guides. The
# stubs are then drawn at the rule's width where they have room.
set routed_all [dict create]
set round 0
proc route_pass {nets} {
    global routed_all round keepout_net reports tag
    set pending $nets
    set global_route 1
    set last [expr {$round + 3}]
    while {$round < $last && [dict size $pending]} {
        incr round
        set routed_all [dict merge $routed_all $pending]
        route_again $pending $round $global_route
        set pending [dict create]
        if {$keepout_net ne "NULL"} {
            odb::dbNet_destroy $keepout_net
            set keepout_net NULL
        }
        trunk_stubs::widen_all
        for {set pass 1} {$pass <= 4} {incr pass} {
            if {![trunk_sides::widen_all]} break
        }
        check_antennas -report_file $reports/${tag}_antenna_$round.rpt
        set pins [antenna_pins $reports/${tag}_antenna_$round.rpt]
        if {[llength $pins]} {
            puts "flow: round $round left [llength $pins] antenna pins"
            set pending [repair_antenna_nets $pins]
            set global_route 0
        }
    }
    if {[dict size $pending]} {
        error "flow: [dict size $pending] nets still to route after round $round"
    }
}
if {$stub_pass eq "route"} {
    route_pass $rerouted
}

# ---------------------------------------------------------------
# Cells at the stubs that stay tapered, mirrored
# ---------------------------------------------------------------

# A stub that the route session draws again in the same place ends on the
# same pin access of the same cell. In run r15 two did: the output of
# clkbuf_4_10__f_clock_register_tap3_0_regs, beside the trunk net on its
# own input, and the input of clkbuf_leaf_25_u_grower.u_free.free_clk,
# beside a signal net. The cell under the end of each such stub is
# mirrored about its vertical axis, which keeps its footprint and its
# row and moves its pins, and every net on it, with the nets in the way
# of the stub, is routed again.
if {$stub_pass eq "mirror" && [llength $stubs]} {
    set flip {R0 MY MY R0 MX R180 R180 MX}
    set mirrored [dict create]
    set rerouted [dict create]
    trunk_stubs::index_layer $layer
    foreach stub $stubs {
        lassign $stub name x0 y0 x1 y1
        set net [$block findNet $name]
        dict set rerouted $name $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set box [$inst getBBox]
            set inside 0
            foreach {x y} [list $x0 $y0 $x1 $y1] {
                if {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} { set inside 1 }
            }
            if {!$inside || [dict exists $mirrored [$inst getName]]} continue
            set orient [$inst getOrient]
            if {![dict exists $flip $orient]} { error "flow: [$inst getName] stands in $orient, which has no mirror in its row" }
            dict set mirrored [$inst getName] $inst
            # the same footprint: the origin moves by what the turn moved
            # the outline
            set before [list [$box xMin] [$box yMin]]
            $inst setOrient [dict get $flip $orient]
            set after [$inst getBBox]
            lassign [$inst getLocation] lx ly
            $inst setLocation [expr {$lx + [lindex $before 0] - [$after xMin]}] [expr {$ly + [lindex $before 1] - [$after yMin]}]
            puts "flow: mirrored [$inst getName] from $orient to [dict get $flip $orient] at a stub of $name"
            foreach other [$inst getITerms] {
                set other_net [$other getNet]
                if {$other_net eq "NULL" || [$other_net isSpecial]} continue
                dict set rerouted [$other_net getName] $other_net
            }
        }
        set width [[[$net getNonDefaultRule] getLayerRule $layer] getWidth]
        foreach path [trunk_stubs::paths [trunk_stubs::decode [$net getWire]]] {
            if {![trunk_stubs::is_stub $path] || [lindex $path 0 0] ne "path" || [lindex $path 0 1] ne $layer} continue
            set box [trunk_stubs::wide_box $path $width]
            foreach other [trunk_stubs::neighbours [$net getId] {*}$box $spacing] {
                if {$other < 0} continue
                set other_net [odb::dbNet_getNet $block $other]
                if {[$other_net isSpecial]} continue
                dict set rerouted [$other_net getName] $other_net
            }
        }
    }
    # nets with Metal1 or Metal2 over a mirrored cell, whose pins move
    foreach layer_name {Metal1 Metal2} {
        trunk_stubs::index_layer [$tech findLayer $layer_name]
        dict for {inst_name inst} $mirrored {
            set box [$inst getBBox]
            foreach other [trunk_stubs::neighbours -2 [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0] {
                if {$other < 0} continue
                set other_net [odb::dbNet_getNet $block $other]
                if {[$other_net isSpecial]} continue
                dict set rerouted [$other_net getName] $other_net
            }
        }
    }
    set trunk_stubs::layer $layer
    if {[dict size $mirrored]} {
        check_placement -verbose
        global_connect
        route_pass $rerouted
    }
}

report_stubs "after the route"
set unrouted [unrouted_nets]
if {[dict size $unrouted]} {
    error "flow: [dict size $unrouted] nets without a wire after the route: [dict keys $unrouted]"
}
if {[check_antennas -report_file $reports/${tag}_antenna.rpt] > 0} {
    error "flow: antenna violations after the route, see $reports/${tag}_antenna.rpt"
}
write_db $::env(STAGE_OUTPUT)

# ---------------------------------------------------------------
# Extracted timing
# ---------------------------------------------------------------

if {$stub_pass eq "route"} exit

source $::env(FLOW_DIR)/rcx.tcl
write_corner_spefs $build/$tag
read_corner_spefs $build/$tag
write_corner_report $tag

set handle [open $reports/${tag}_nets.rpt w]
puts $handle [format "%-52s %5s %10s %10s %10s" net pins "slew (ns)" "setup (ns)" "hold (ns)"]
dict for {name net} $routed_all {
    set slew 0.0
    set setup 1e9
    set hold 1e9
    foreach pin [get_pins -of_objects [get_nets $name]] {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
        set setup [expr {min($setup, [get_property $pin slack_max])}]
        set hold [expr {min($hold, [get_property $pin slack_min])}]
    }
    puts $handle [format "%-52s %5d %10.4f %10.4f %10.4f" $name [llength [$net getITerms]] $slew $setup $hold]
}
close $handle
