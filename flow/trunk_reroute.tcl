# ---------------------------------------------------------------
# trunk_reroute.tcl: trunk nets with tapered stubs routed again,
# with the antennas and stubs that their route leaves
# ---------------------------------------------------------------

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
set tag [file rootname [file tail $::env(STAGE_OUTPUT)]]

# ---------------------------------------------------------------
# Stub shapes of the ECO's database
# ---------------------------------------------------------------

# The same shapes as the final stage draws, so that the stubs left
# tapered here are the ones that the final database would keep
trunk_stubs::narrow_at_markers $reports/5_5_eco_drc.rpt
for {set pass 1} {$pass <= 4} {incr pass} {
    if {![trunk_sides::widen_all]} break
}

# Tapered Metal2 stubs of ruled nets: {net x0 y0 x1 y1}
proc tapered_stubs {} {
    set layer [[ord::get_db_tech] findLayer Metal2]
    set stubs {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
        foreach path [trunk_stubs::paths [trunk_stubs::decode [$net getWire]]] {
            if {![trunk_stubs::is_stub $path] || [lindex $path 0 0] ne "path" || [lindex $path 0 1] ne $layer} continue
            set points [lsearch -all -inline -regexp [lindex $path 2] {^point}]
            lassign [lindex $points 0] - - ax ay
            lassign [lindex $points end] - - bx by
            lappend stubs [list [$net getName] [expr {min($ax, $bx)}] [expr {min($ay, $by)}] \
                [expr {max($ax, $bx)}] [expr {max($ay, $by)}]]
        }
    }
    return $stubs
}

set stubs [tapered_stubs]
puts "flow: [llength $stubs] tapered trunk stubs before the route"
foreach stub $stubs {
    lassign $stub name x0 y0 x1 y1
    puts [format "flow: tapered %s (%.3f %.3f) to (%.3f %.3f)" $name [um $x0] [um $y0] [um $x1] [um $y1]]
}

# Pins that break an antenna rule in a report of check_antennas: {net
# instance pin}
proc antenna_pins {file} {
    set found {}
    set net ""
    set pin ""
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        if {[regexp {^Net:\s+(\S+)} $line -> net]} {
            set pin ""
        } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
        } elseif {[string match *VIOLATED* $line]} {
            if {$net eq "" || $pin eq ""} { error "flow: antenna report $file: violation outside a pin" }
            set entry [list $net {*}[split_pin $pin]]
            if {[lsearch -exact $found $entry] < 0} { lappend found $entry }
        }
    }
    close $handle
    return $found
}

proc split_pin {name} {
    set cut [string last / $name]
    return [list [string range $name 0 [expr {$cut - 1}]] [string range $name [expr {$cut + 1}] end]]
}

proc find_net {name} {
    set block [ord::get_db_block]
    set found [$block findNet $name]
    if {$found eq "NULL"} {
        set found [$block findNet [string map {[ {\[} ] {\]}} $name]]
    }
    if {$found eq "NULL"} { error "flow: the antenna report names no net $name" }
    return $found
}

# Nets that the ECO's route left over an antenna rule (the ECO leaves its
# antennas to this stage) are routed again in the first round, with a
# new global route. Their later repair, if the first round leaves them
# over the rule, then works on guides of this session's global route: in
# run r15 the repair of the ECO's antenna nets, whose guides came from the
# ECO's session, gave them guides that missed their pins (DRT-0215), and
# the router stopped on them (DRT-0218, guide not connected to design).
check_antennas -report_file $reports/${tag}_antenna_0.rpt
set eco_antenna_nets [dict create]
foreach entry [antenna_pins $reports/${tag}_antenna_0.rpt] {
    set net [find_net [lindex $entry 0]]
    dict set eco_antenna_nets [$net getName] $net
}
puts "flow: [dict size $eco_antenna_nets] nets over an antenna rule in the ECO's route"

# ---------------------------------------------------------------
# Nets routed again
# ---------------------------------------------------------------

# Every trunk net that keeps a tapered stub loses its wire and is routed
# again with its rule, among the held wires of all other nets
set rerouted [dict create]
foreach stub $stubs {
    set name [lindex $stub 0]
    dict set rerouted $name [$block findNet $name]
}

# A marker of the ECO's report that touches a net without a rule is no
# stub's alone, and the narrowing above may leave it: both of its nets
# are routed again as well, a ruled one with its rule, among the held
# wires. Run r14 carried two such markers (a hold buffer's net across
# copy_clk's wire, lb_rdata[37] beside a ruled leaf net) through this
# stage and the timing stage to sign-off, where routing, DRC and LVS
# failed on them; routing the signal nets alone again left both.
foreach marker [trunk_stubs::read_markers $reports/5_5_eco_drc.rpt] {
    set nets {}
    set unruled 0
    foreach name [lindex $marker 1] {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "flow: the ECO's marker names no net $name" }
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        if {[$net getNonDefaultRule] eq "NULL"} { set unruled 1 }
        lappend nets $name $net
    }
    if {$unruled} {
        foreach {name net} $nets { dict set rerouted $name $net }
    }
}
set rerouted [dict merge $rerouted $eco_antenna_nets]
# With no net to route, the stage leaves no marker for the final stage
if {![dict size $rerouted]} {
    close [open $reports/${tag}_drc.rpt w]
    write_db $::env(STAGE_OUTPUT)
    exit
}

foreach {layer adjustment} $::env(GRT_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Each net routed again must reach every one of its pins
proc reaches_pins {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    set boxes {}
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
            set shape [odb::dbWirePathShape_shape_get $piece]
            lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    foreach iterm [$net getITerms] {
        set pin [$iterm getBBox]
        set found 0
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x0 <= [$pin xMax] && [$pin xMin] <= $x1 && $y0 <= [$pin yMax] && [$pin yMin] <= $y1} {
                set found 1
                break
            }
        }
        if {!$found} { return 0 }
    }
    return 1
}

# The given nets (a dict of name and net) lose their wires and are routed
# again, each ruled one with its rule, while every other routed net is
# held as it stands, so that global routing takes up only these nets,
# around the held wires. Incremental global routing, which reroutes only
# nets on moved cells, gave these nets no guide at all (GRT-0009,
# rerouting 0 nets). The rules come off for global routing, as in the
# global-route stage.
proc route_again {nets round {global_route 1}} {
    set block [ord::get_db_block]
    dict for {name net} $nets {
        set rule [$net getNonDefaultRule]
        puts "flow: round $round routes again $name (rule [expr {$rule eq "NULL" ? "none" : [$rule getName]}])"
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set kept {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $nets [$net getName]]} continue
        lappend kept [$net getName]
    }
    set held [hold_wires $kept]
    if {$global_route} {
        set ruled {}
        dict for {name net} $nets {
            set rule [$net getNonDefaultRule]
            if {$rule ne "NULL"} {
                lappend ruled $net $rule
                $net setNonDefaultRule NULL
            }
        }
        global_route -allow_congestion -congestion_report_file $::reports/${::tag}_congestion_$round.rpt
        foreach {net rule} $ruled {
            $net setNonDefaultRule $rule
        }
    }
    dict for {name net} $nets {
        if {![llength [$net getGuides]]} {
            error "flow: global routing gave $name no guide"
        }
    }
    route_all $::tag
    release_wires $held
    dict for {name net} $nets {
        if {![reaches_pins $net]} {
            error "flow: the detailed route left $name open"
        }
    }
    set markers [llength [trunk_stubs::read_markers $::reports/${::tag}_drc.rpt]]
    if {$markers} {
        error "flow: the detailed route of round $round left $markers markers, see $::reports/${::tag}_drc.rpt"
    }
}

# ---------------------------------------------------------------
# Antennas of the nets routed again
# ---------------------------------------------------------------

# The route stage's antenna repair on the routed wires, with the fill
# taken out: diodes beside the gates and, where a diode is not enough,
# a jump to the layer above in the net's guides (jumpers). The nets are
# returned, to be routed again along their new guides; a new global
# route would drop the jumpers. Run r14 kept a ratio of 306 (limit 200)
# on Metal2 at a leaf buffer of a ruled net that this stage had routed
# again, and failed the sign-off antenna check. A diode beside that gate
# alone, with the net routed again from a new global route, left 304:
# the diode joined the net above Metal2, and the rule's double width
# doubles the Metal2 area that a gate sees.
proc repair_antenna_nets {pins} {
    set nets [dict create]
    foreach entry $pins {
        set net [find_net [lindex $entry 0]]
        dict set nets [$net getName] $net
    }
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10 -allow_congestion
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    check_placement -verbose
    global_connect
    return $nets
}

# ---------------------------------------------------------------
# Stubs beside the supplies
# ---------------------------------------------------------------

# Supply shapes on Metal2 (the grid's via landings over the row rails)
# within 0.34 um (the wide-wire spacing, 0.24 um, and the 0.1 um that
# trunk_sides.tcl may move a wide wire) of a tapered stub drawn at the
# rule's width: {x0 y0 x1 y1} in dbu
proc supply_blockers {net path width} {
    set block [ord::get_db_block]
    set scale [[ord::get_db_tech] getDbUnitsPerMicron]
    set reach [expr {round(0.34 * $scale)}]
    set half [expr {$width / 2}]
    set points [lsearch -all -inline -regexp [lindex $path 2] {^point}]
    lassign [lindex $points 0] - - ax ay
    lassign [lindex $points end] - - bx by
    set x0 [expr {min($ax, $bx) - $half - $reach}]
    set y0 [expr {min($ay, $by) - $half - $reach}]
    set x1 [expr {max($ax, $bx) + $half + $reach}]
    set y1 [expr {max($ay, $by) + $half + $reach}]
    set bin_size $::trunk_stubs::bin_size
    set found {}
    for {set gx [expr {$x0 / $bin_size}]} {$gx <= $x1 / $bin_size} {incr gx} {
        for {set gy [expr {$y0 / $bin_size}]} {$gy <= $y1 / $bin_size} {incr gy} {
            if {![dict exists $::trunk_stubs::bins $gx,$gy]} continue
            foreach entry [dict get $::trunk_stubs::bins $gx,$gy] {
                lassign $entry id o0 p0 o1 p1
                if {$id < 0 || !($o0 < $x1 && $x0 < $o1 && $p0 < $y1 && $y0 < $p1)} continue
                if {![[odb::dbNet_getNet $block $id] isSpecial]} continue
                set shape [list $o0 $p0 $o1 $p1]
                if {[lsearch -exact $found $shape] < 0} { lappend found $shape }
            }
        }
    }
    return $found
}

# Each ruled net that keeps a tapered Metal2 stub beside a supply shape
# is routed again, along its guides, with a keep-out over each such shape
# that reaches 0.14 um past it: the router keeps a tapered wire 0.21 um
# off the keep-out, so the stub can then be widened by 0.1 um a side and
# still keep the wide wire's 0.24 um from the supply. The keep-out is a
# special wire of a net of its own, which the router reads like the held
# wires; a blockage (dbObstruction) made in the session was not read, and
# the route drew the stub again through it. A keep-out that would cover
# a pin of the net is left out, and so is a net without guides, which
# only a net routed again in this session has. Run r14 kept a tapered stub of
# clknet_5_17 into a leaf buffer's input that ran 0.175 um below a VSS
# via landing on its row rail, and both of its routes drew it again
# there. Returns the nets.
set keepout_net NULL
proc block_supplies_at_stubs {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set layer [$tech findLayer Metal2]
    set scale [$tech getDbUnitsPerMicron]
    set reach [expr {round(0.14 * $scale)}]
    set trunk_stubs::layer $layer
    trunk_stubs::index_layer $layer
    set nets [dict create]
    set boxes {}
    foreach stub [tapered_stubs] {
        set net [$block findNet [lindex $stub 0]]
        if {![llength [$net getGuides]]} continue
        set width [[[$net getNonDefaultRule] getLayerRule $layer] getWidth]
        foreach path [trunk_stubs::paths [trunk_stubs::decode [$net getWire]]] {
            if {![trunk_stubs::is_stub $path] || [lindex $path 0 0] ne "path" || [lindex $path 0 1] ne $layer} continue
            foreach shape [supply_blockers $net $path $width] {
                lassign $shape o0 p0 o1 p1
                set box [list [expr {$o0 - $reach}] [expr {$p0 - $reach}] [expr {$o1 + $reach}] [expr {$p1 + $reach}]]
                if {[lsearch -exact $boxes $box] >= 0} continue
                lassign $box b0 c0 b1 c1
                set covers_pin 0
                foreach iterm [$net getITerms] {
                    set pin [$iterm getBBox]
                    if {[$pin xMin] < $b1 && $b0 < [$pin xMax] && [$pin yMin] < $c1 && $c0 < [$pin yMax]} {
                        set covers_pin 1
                    }
                }
                if {$covers_pin} continue
                lappend boxes $box
                puts [format "flow: Metal2 keep-out (%.3f %.3f) to (%.3f %.3f) beside a stub of %s" \
                    [um $b0] [um $c0] [um $b1] [um $c1] [$net getName]]
                dict set nets [$net getName] $net
            }
        }
    }
    if {[llength $boxes]} {
        set ::keepout_net [odb::dbNet_create $block reroute_keepout]
        $::keepout_net setSpecial
        set swire [odb::dbSWire_create $::keepout_net ROUTED]
        foreach box $boxes {
            odb::dbSBox_create $swire $layer {*}$box STRIPE
        }
    }
    return $nets
}

# ---------------------------------------------------------------
# Rounds
# ---------------------------------------------------------------

# Each round routes its nets again and draws the trunk stubs at the
# rule's width (trunk_stubs.tcl, then trunk_sides.tcl), which adds metal
# to the gates' antenna ratios. Antennas left then are repaired, and
# their nets are the next round, along their new guides.
#
# Once, a net whose stub stays tapered beside a supply shape is routed
# again with a keep-out over that shape (see above). Any other stub that
# stays tapered is reported, not cleared: widened anyway,
# with the signal nets in its way routed again, run r14's tapered stub
# on clknet_4_8__leaf_clock_register_tap0_0_regs (a joint between two of
# its wide branches, between a leaf buffer's output via and that leaf's
# wire) left three spacing markers against that leaf net; and a second
# global route in this session, after the antenna repair, gave two such
# nets guides that the router found joined to none of their pins
# (DRT-0218).
set pending $rerouted
set routed_all [dict create]
set rounds 4
set global_route 1
set supply_round 0
for {set round 1} {$round <= $rounds && [dict size $pending]} {incr round} {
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
    } elseif {!$supply_round} {
        set supply_round 1
        set pending [block_supplies_at_stubs]
        set global_route 0
        puts "flow: round $round leaves [dict size $pending] nets with stubs beside the supplies"
    }
}
if {[dict size $pending]} {
    error "flow: [dict size $pending] nets still to route after $rounds rounds"
}

set stubs [tapered_stubs]
puts "flow: [llength $stubs] tapered trunk stubs after the route"
foreach stub $stubs {
    lassign $stub name x0 y0 x1 y1
    puts [format "flow: tapered %s (%.3f %.3f) to (%.3f %.3f)" $name [um $x0] [um $y0] [um $x1] [um $y1]]
}
if {[check_antennas -report_file $reports/${tag}_antenna.rpt] > 0} {
    error "flow: antenna violations after the route, see $reports/${tag}_antenna.rpt"
}
write_db $::env(STAGE_OUTPUT)
set rerouted $routed_all

# ---------------------------------------------------------------
# Extracted timing of the nets routed again
# ---------------------------------------------------------------

# Extraction drops the router's patches from the loaded database, so it
# follows the write.
source $::env(FLOW_DIR)/rcx.tcl
write_corner_spefs $build/$tag
read_corner_spefs $build/$tag
write_corner_report $tag

set handle [open $reports/${tag}_nets.rpt w]
puts $handle [format "%-52s %5s %10s %10s %10s" net pins "slew (ns)" "setup (ns)" "hold (ns)"]
dict for {name net} $rerouted {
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
dict for {name net} $rerouted {
    foreach corner {slow fast} {
        report_net -corner $corner -digits 4 $name >> $reports/${tag}_nets.rpt
    }
}
report_check_types -max_slew -max_capacitance -violators >> $reports/${tag}_nets.rpt
