# ---------------------------------------------------------------
# long_nets.tcl: slew and load repair on the extracted wires
# ---------------------------------------------------------------
#
# Sourced by eco.tcl on the routed database, with the extracted
# parasitics loaded and no estimate. The resizer's repair_design judges
# every net by its own estimate, which draws a net between the label or
# region macros straight over them; the router takes it around the
# macros' lower edge instead. On run r08 the estimate gave 0.146 pF to a
# net that extracted at 0.361 pF (2.06 mm of wire), and repair_design
# found 6 slew misses where the extraction had 73 pins over the limit.
#
# Here each miss is read from the timing graph with the extracted loads:
# slew against a target under Liberty's default limit (2.507 ns) and, on
# SRAM inputs, under the typical view's 0.476 ns; load against each pin's
# own limit. For each net with a miss:
# - a net with more than cap_target of wire is cut into parts along its
#   routed wire, with a buffer at each cut, so that no part carries more
#   than part_target;
# - a lighter net gets a stronger driver of the same function, tried size
#   by size on the extracted load until its pins meet the target; where
#   none does, the driver keeps its cell and the net is cut with no part
#   over half of its wire.
# The margins cover the new wires that the cuts and moved cells bring.

namespace eval long_nets {
    variable slew_target       2.10
    variable macro_slew_target 0.45
    variable cap_target        0.220
    variable part_target       0.150
    variable buffer_cell       sg13g2_buf_4
    variable macro_buffer_cell sg13g2_buf_8
    variable max_cuts          6
    variable split             0
    variable cuts              0
    variable sized             0
    variable unmet             {}
}

# Violations of the design-wide limits set for the search, as a dict of
# pin name to {kind limit value}; a line that names a violation and does
# not parse stops the run
proc long_nets::violators {file} {
    report_check_types -max_slew -max_capacitance -violators -digits 4 > $file
    set found [dict create]
    set kind ""
    set handle [open $file r]
    while {[gets $handle line] >= 0} {
        if {[string match "max slew*" $line]} { set kind slew; continue }
        if {[string match "max capacitance*" $line]} { set kind cap; continue }
        if {![string match "*VIOLATED*" $line]} continue
        if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} \
                $line -> pin limit value slack] || $kind eq ""} {
            close $handle
            error "flow: unparsed check line: $line"
        }
        if {![dict exists $found $pin]} {
            dict set found $pin [list $kind $limit $value]
        }
    }
    close $handle
    return $found
}

proc long_nets::driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc long_nets::pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Database names keep a bus bit's brackets escaped (u_grower.half_word\[7\]),
# which is also how the timing commands match them; reports print them
# bare.
proc long_nets::sta_cell {inst} {
    set cell [get_cells [$inst getName]]
    if {[llength $cell] != 1} { error "flow: no single cell for [$inst getName]" }
    return $cell
}

# The timing graph's pin of an instance pin, by its library pin's name
# (a bus bit such as A_DIN[16] is no pattern)
proc long_nets::sta_pin {iterm} {
    set name [[$iterm getMTerm] getName]
    foreach pin [get_pins -of_objects [sta_cell [$iterm getInst]]] {
        if {[get_property $pin lib_pin_name] eq $name} { return $pin }
    }
    error "flow: no timing pin for [pin_name $iterm]"
}

# An instance pin from a name in a report, split at its last slash
proc long_nets::find_iterm {name} {
    set slash [string last / $name]
    set inst_name [string range $name 0 [expr {$slash - 1}]]
    set block [ord::get_db_block]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ {\[} ] {\]}} $inst_name]]
    }
    if {$inst eq "NULL"} { error "flow: no instance for pin $name" }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} { error "flow: no pin $name" }
    return $iterm
}

# The timing graph's net of a database net, through its driver's pin
proc long_nets::sta_net {net} {
    return [get_nets -of_objects [sta_pin [driver $net]]]
}

# Wire capacitance of a net at the slow corner, from the extraction
proc long_nets::wire_cap {net file} {
    set name [$net getName]
    report_net -corner slow -digits 5 [get_full_name [sta_net $net]] > $file
    set handle [open $file r]
    set text [read $handle]
    close $handle
    if {![regexp {Wire capacitance:\s+([0-9.]+)(-([0-9.]+))?} $text -> low - high]} {
        error "flow: no wire capacitance for net $name"
    }
    if {$high ne ""} { return $high }
    return $low
}

# ---------------------------------------------------------------
# The routed wire as a tree
# ---------------------------------------------------------------

# Nodes are points "x y" in database units; edges join consecutive
# points of a path, and a via joins two layers at one node. A path that
# branches part-way along another path's wire starts at a point inside
# that wire's segment, which is no end point of it: each segment is cut
# at every point of the wire that lies inside it, or the branch hangs
# apart from the driver. On run r12 net _070007_ branched so, its four
# loads lay on the part that the driver did not reach, and no cut was
# found for it (0.404 pF on 743 um).
proc long_nets::wire_graph {net} {
    set graph [dict create]
    set wire [$net getWire]
    if {$wire eq "NULL"} { return $graph }
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set item  [odb::dbWirePathShape]
    set segments {}
    set points [dict create]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        set point [$path cget -point]
        set previous [list [$point getX] [$point getY]]
        dict set points $previous 1
        while {[$paths getNextShape $item]} {
            set point [$item cget -point]
            set current [list [$point getX] [$point getY]]
            dict set points $current 1
            if {$current ne $previous} { lappend segments [list $previous $current] }
            set previous $current
        }
    }
    set points [dict keys $points]
    foreach point $points { dict set graph $point {} }
    foreach segment $segments {
        lassign $segment from to
        lassign $from x0 y0
        lassign $to x1 y1
        set inside {}
        foreach point $points {
            lassign $point x y
            if {$x0 == $x1 && $x == $x0 && $y > min($y0, $y1) && $y < max($y0, $y1)} {
                lappend inside [list [expr {abs($y - $y0)}] $point]
            } elseif {$y0 == $y1 && $y == $y0 && $x > min($x0, $x1) && $x < max($x0, $x1)} {
                lappend inside [list [expr {abs($x - $x0)}] $point]
            }
        }
        set previous $from
        foreach entry [lsort -integer -index 0 $inside] {
            set point [lindex $entry 1]
            add_edge graph $previous $point
            set previous $point
        }
        add_edge graph $previous $to
    }
    return $graph
}

# An edge, with a node every step along it, so that a cut can fall
# inside a long straight wire
proc long_nets::add_edge {graph_name from to} {
    upvar 1 $graph_name graph
    set step 20000
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set pieces [expr {max(1, $length / $step)}]
    set previous $from
    for {set piece 1} {$piece <= $pieces} {incr piece} {
        if {$piece == $pieces} {
            set point $to
        } else {
            set point [list [expr {$x0 + ($x1 - $x0) * $piece / $pieces}] \
                            [expr {$y0 + ($y1 - $y0) * $piece / $pieces}]]
        }
        set part [expr {abs([lindex $point 0] - [lindex $previous 0]) \
                      + abs([lindex $point 1] - [lindex $previous 1])}]
        dict lappend graph $previous [list $point $part]
        dict lappend graph $point [list $previous $part]
        set previous $point
    }
}

proc long_nets::nearest {graph x y} {
    set best ""
    set best_distance -1
    foreach node [dict keys $graph] {
        set distance [expr {abs([lindex $node 0] - $x) + abs([lindex $node 1] - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $node
            set best_distance $distance
        }
    }
    return $best
}

# Shortest-path tree from the driver: parent and edge length of each node
proc long_nets::tree {graph root} {
    set distance [dict create $root 0]
    set parent [dict create $root ""]
    set edge [dict create $root 0]
    set open [list $root]
    set done [dict create]
    while {[llength $open]} {
        set best ""
        foreach node $open {
            if {$best eq "" || [dict get $distance $node] < [dict get $distance $best]} {
                set best $node
            }
        }
        set open [lsearch -all -inline -exact -not $open $best]
        dict set done $best 1
        foreach neighbour [dict get $graph $best] {
            lassign $neighbour node length
            if {[dict exists $done $node]} continue
            set through [expr {[dict get $distance $best] + $length}]
            if {![dict exists $distance $node] || $through < [dict get $distance $node]} {
                if {![dict exists $distance $node]} { lappend open $node }
                dict set distance $node $through
                dict set parent $node $best
                dict set edge $node $length
            }
        }
    }
    return [list $distance $parent $edge]
}

# Is node below (or at) top in the tree?
proc long_nets::under {parent node top} {
    while {$node ne ""} {
        if {$node eq $top} { return 1 }
        set node [dict get $parent $node]
    }
    return 0
}

proc long_nets::children {parent} {
    set children [dict create]
    dict for {node up} $parent {
        if {$up ne ""} { dict lappend children $up $node }
    }
    return $children
}

# The part of the tree from root down to the cut nodes (a cut node's
# edge belongs to the part above it), in preorder
proc long_nets::part_nodes {children root cut_nodes} {
    set order {}
    set stack [list $root]
    while {[llength $stack]} {
        set node [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        lappend order $node
        if {$node ne $root && $node in $cut_nodes} continue
        if {[dict exists $children $node]} {
            lappend stack {*}[dict get $children $node]
        }
    }
    return $order
}

# Cuts that leave no part longer than limit_dbu of wire: a list of nodes
proc long_nets::choose_cuts {parent edge root load_nodes limit_dbu} {
    variable max_cuts
    set children [children $parent]
    set loads_at [dict create]
    foreach node $load_nodes { dict incr loads_at $node }
    set cuts {}
    set parts [list $root]
    while {[llength $cuts] < $max_cuts} {
        set worst ""
        set worst_length 0
        foreach part $parts {
            set order [part_nodes $children $part $cuts]
            # wire below each node inside the part, and loads below it
            set below [dict create]
            set count [dict create]
            foreach node [lreverse $order] {
                set length 0
                set loads 0
                if {$node eq $part || $node ni $cuts} {
                    if {[dict exists $loads_at $node]} {
                        set loads [dict get $loads_at $node]
                    }
                    if {[dict exists $children $node]} {
                        foreach child [dict get $children $node] {
                            incr length [dict get $edge $child]
                            if {$child in $cuts} {
                                incr loads
                            } else {
                                incr length [dict get $below $child]
                                incr loads [dict get $count $child]
                            }
                        }
                    }
                }
                dict set below $node $length
                dict set count $node $loads
            }
            set length [dict get $below $part]
            if {$length > $worst_length} {
                set worst $part
                set worst_length $length
                set worst_order $order
                set worst_below $below
                set worst_count $count
            }
        }
        if {$worst_length <= $limit_dbu} break

        # the node that splits that part most evenly, outside the macros,
        # with a load below it
        set best ""
        set best_score -1
        foreach node $worst_order {
            if {$node eq $worst || $node in $cuts || [in_macro $node]} continue
            set lower [dict get $worst_below $node]
            set loads [dict get $worst_count $node]
            if {$loads == 0} continue
            set upper [expr {$worst_length - $lower}]
            set score [expr {max($lower, $upper)}]
            if {$best_score < 0 || $score < $best_score} {
                set best $node
                set best_score $score
            }
        }
        if {$best eq "" || $best_score >= $worst_length} break
        lappend cuts $best
        lappend parts $best
    }
    return $cuts
}

proc long_nets::in_macro {node} {
    variable macro_boxes
    if {![info exists macro_boxes]} {
        set macro_boxes {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            set box [$inst getBBox]
            lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    lassign $node x y
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}

proc long_nets::length_of {edge nodes} {
    set total 0
    foreach node $nodes { incr total [dict get $edge $node] }
    return $total
}

# ---------------------------------------------------------------
# Repairs
# ---------------------------------------------------------------

proc long_nets::split_net {net wire_cap part_target} {
    variable buffer_cell
    variable macro_buffer_cell
    variable split
    variable cuts
    variable unmet
    set name [$net getName]
    set driver [driver $net]
    set graph [wire_graph $net]
    if {[dict size $graph] == 0} {
        lappend unmet "$name: no routed wire"
        return
    }
    lassign [$driver getAvgXY] found x y
    set root [nearest $graph $x $y]
    lassign [tree $graph $root] distance parent edge
    set total [length_of $edge [dict keys $parent]]
    set apart [expr {[dict size $graph] - [dict size $parent]}]
    if {$apart > 0} {
        puts "flow: net $name: $apart wire nodes that the driver does not reach"
    }
    if {$total == 0} {
        lappend unmet "$name: wire of no length"
        return
    }
    set per_dbu [expr {$wire_cap / $total}]
    set limit_dbu [expr {int($part_target / $per_dbu)}]

    # pins on the nodes that the driver reaches
    set reached [dict filter $graph script {node links} {dict exists $parent $node}]
    set pin_nodes [dict create]
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver} continue
        lassign [$iterm getAvgXY] found x y
        dict set pin_nodes [pin_name $iterm] [nearest $reached $x $y]
    }
    set chosen [choose_cuts $parent $edge $root [dict values $pin_nodes] $limit_dbu]
    if {![llength $chosen]} {
        lappend unmet [format "%s: %.3f pF on %.0f um, no cut found" $name $wire_cap [expr {$total / 1000.0}]]
        return
    }

    # deepest cut first, so that a shallower buffer takes a deeper one's
    # input with the rest of its loads
    set ordered [lsort -command [list long_nets::deeper $distance] $chosen]
    set index 0
    foreach cut $ordered {
        set loads {}
        set macro_load 0
        dict for {pin node} $pin_nodes {
            if {[under $parent $node $cut]} {
                lappend loads $pin
                if {[[[[find_iterm $pin] getInst] getMaster] isBlock]} { set macro_load 1 }
            }
        }
        if {![llength $loads]} continue
        set cell [expr {$macro_load ? $macro_buffer_cell : $buffer_cell}]
        set buffer_name "long_net_buf_${split}_$index"
        set net_name "long_net_${split}_$index"
        lassign $cut cx cy
        set made [insert_buffer -buffer_cell $cell -net [sta_net $net] \
            -load_pins [lmap pin $loads {sta_pin [find_iterm $pin]}] \
            -location [list [expr {$cx / 1000.0}] [expr {$cy / 1000.0}]] \
            -buffer_name $buffer_name -net_name $net_name]
        # the command appends a number to the names that it is given
        set inst [[ord::get_db_block] findInst [get_full_name $made]]
        if {$inst eq "NULL"} { error "flow: buffer $buffer_name was not made" }
        set buffer_name [$inst getName]
        lassign [$inst getLocation] bx by
        puts [format "flow: %s %s at %.1f %.1f for a cut at %.1f %.1f, %d loads" $buffer_name $cell \
            [expr {$bx / 1000.0}] [expr {$by / 1000.0}] [expr {$cx / 1000.0}] [expr {$cy / 1000.0}] [llength $loads]]
        # the loads now hang on the buffer; its input stands at the cut
        foreach pin $loads { dict unset pin_nodes $pin }
        dict set pin_nodes "$buffer_name/A" $cut
        incr index
        incr cuts
    }
    puts [format "flow: net %s, %.3f pF on %.0f um, cut %d times" \
        $name $wire_cap [expr {$total / 1000.0}] $index]
    incr split
}

proc long_nets::deeper {distance a b} {
    set da [dict get $distance $a]
    set db [dict get $distance $b]
    if {$da > $db} { return -1 }
    if {$da < $db} { return 1 }
    return [string compare $a $b]
}

# Cells of the same function in rising drive, from a name such as
# sg13g2_nand2_1
proc long_nets::stronger {master} {
    if {![regexp {^(.*)_([0-9]+)$} $master -> base drive]} { return {} }
    set sizes {}
    foreach cell [get_lib_cells -quiet */${base}_*] {
        set name [get_name $cell]
        if {![regexp "^[string map {. \\.} $base]_(\[0-9\]+)\$" $name -> size]} continue
        if {$size <= $drive} continue
        set barred 0
        foreach pattern $::env(DONT_USE_CELLS) {
            if {[string match $pattern $name]} { set barred 1 }
        }
        if {!$barred} { lappend sizes [list $size $name] }
    }
    return [lmap entry [lsort -integer -index 0 -unique $sizes] {lindex $entry 1}]
}

proc long_nets::worst_slew_margin {net} {
    variable slew_target
    variable macro_slew_target
    set worst 1e9
    foreach iterm [$net getITerms] {
        set target [expr {[[[$iterm getInst] getMaster] isBlock] ? $macro_slew_target : $slew_target}]
        set slew [get_property [sta_pin $iterm] slew_max]
        set worst [expr {min($worst, $target - $slew)}]
    }
    return $worst
}

proc long_nets::size_driver {net} {
    variable sized
    variable unmet
    set driver [driver $net]
    set inst [$driver getInst]
    set original [[$inst getMaster] getName]
    set before [worst_slew_margin $net]
    foreach cell [stronger $original] {
        replace_cell [sta_cell $inst] [lindex [get_lib_cells */$cell] 0]
        set margin [worst_slew_margin $net]
        if {$margin >= 0} {
            puts [format "flow: %s %s -> %s, slew margin %.3f -> %.3f ns" \
                [$inst getName] $original $cell $before $margin]
            incr sized
            return 1
        }
    }
    # none meets the target: the original cell goes back, and the caller
    # cuts the net
    replace_cell [sta_cell $inst] [lindex [get_lib_cells */$original] 0]
    puts [format "flow: %s %s at its strongest leaves a slew margin of %.3f ns" \
        [$inst getName] $original [worst_slew_margin $net]]
    return 0
}

proc long_nets::repair {scratch} {
    variable slew_target
    variable macro_slew_target
    variable cap_target
    variable part_target
    variable unmet
    set block [ord::get_db_block]

    # Slew is searched against a design-wide target under Liberty's
    # default limit, which no cell pin of the library overrides; load
    # against each pin's own limit. The design's limits are set back to
    # Liberty's default afterwards: no SDC of the flow sets them.
    set found [violators $scratch.cap.rpt]
    set found [dict filter $found script {pin record} {expr {[lindex $record 0] eq "cap"}}]
    set_max_transition $slew_target [current_design]
    dict for {pin record} [violators $scratch.slew.rpt] {
        if {[lindex $record 0] eq "slew" && ![dict exists $found $pin]} {
            dict set found $pin $record
        }
    }
    set_max_transition 2.5074 [current_design]

    # SRAM inputs against their own target
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin [get_pins -of_objects [sta_cell $inst]] {
            if {[get_property $pin direction] ne "input"} continue
            set slew [get_property $pin slew_max]
            set name [get_full_name $pin]
            if {$slew > $macro_slew_target && ![dict exists $found $name]} {
                dict set found $name [list slew $macro_slew_target $slew]
            }
        }
    }

    # Nets to mend, each once
    set nets [dict create]
    dict for {pin record} $found {
        if {[string first / $pin] < 0} {
            lappend unmet "port $pin: [lindex $record 0] [lindex $record 2] (search target [lindex $record 1])"
            continue
        }
        set iterm [find_iterm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[$net getSigType] eq "CLOCK" || [$net isSpecial] || [$net getNonDefaultRule] ne "NULL"} {
            lappend unmet "[$net getName]: clock or trunk net, left to the tree"
            continue
        }
        if {[driver $net] eq "NULL"} {
            lappend unmet "[$net getName]: driven by a port"
            continue
        }
        dict set nets [$net getName] $net
    }
    puts "flow: [dict size $found] pins over the search targets on [dict size $nets] nets"

    dict for {name net} $nets {
        set cap [wire_cap $net $scratch.net]
        if {$cap > $cap_target} {
            split_net $net $cap $part_target
        } elseif {![size_driver $net]} {
            # a net that no size of its driver mends is cut in two at
            # least, so that a buffer takes half of its wire
            split_net $net $cap [expr {min($part_target, $cap / 2.0)}]
        }
    }
    variable split
    variable cuts
    variable sized
    puts "flow: $split nets cut with $cuts buffers, $sized drivers sized up"
    foreach line $unmet { puts "flow: left: $line" }
}
