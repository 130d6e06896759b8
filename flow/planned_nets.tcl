# ---------------------------------------------------------------
# planned_nets.tcl: shared tie cells and the reset tree
# ---------------------------------------------------------------

namespace eval planned_nets {
    variable library {}
    variable pin_caps
    variable buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
}

# ---------------------------------------------------------------
# Liberty figures
# ---------------------------------------------------------------

proc planned_nets::library_text {} {
    variable library
    if {$library eq ""} {
        set handle [open $::env(STD_LIB_SLOW)]
        set library [read $handle]
        close $handle
    }
    return $library
}

proc planned_nets::library_default {name} {
    if {![regexp "\n *default_$name *: *(\[0-9.eE+-\]+) *;" [library_text] -> value]} {
        error "flow: the slow Liberty gives no default_$name"
    }
    return $value
}

# The text of one cell group, up to its closing brace
proc planned_nets::cell_text {cell} {
    set text [library_text]
    set start [string first "cell ($cell) \{" $text]
    if {$start < 0} { error "flow: the slow Liberty has no cell $cell" }
    set depth 0
    set length [string length $text]
    for {set i [string first "\{" $text $start]} {$i < $length} {incr i} {
        switch -- [string index $text $i] {
            "\{" { incr depth }
            "\}" { if {[incr depth -1] == 0} break }
        }
    }
    return [string range $text $start $i]
}

# Bus bits are looked up by name among the cell's pins, since a pattern
# reads their brackets as a character class
proc planned_nets::pin_capacitance {cell pin} {
    variable pin_caps
    if {![info exists pin_caps($cell)]} {
        set cells [get_lib_cells -quiet */$cell]
        if {![llength $cells]} { error "flow: no Liberty cell $cell" }
        set pin_caps($cell) [dict create]
        foreach port [get_lib_pins -of_objects [lindex $cells 0]] {
            dict set pin_caps($cell) [get_name $port] [get_property $port capacitance]
        }
    }
    if {![dict exists $pin_caps($cell) $pin]} { error "flow: no Liberty pin $cell/$pin" }
    return [dict get $pin_caps($cell) $pin]
}

proc planned_nets::output_limit {cell} {
    if {![regexp {pin \(X\) *\{[^\}]*?max_capacitance *: *([0-9.eE+-]+)} [cell_text $cell] -> value]} {
        error "flow: no max_capacitance for $cell/X in the slow Liberty"
    }
    return $value
}

# Load (pF) at which a buffer's rising output reaches the given
# transition, from its table's third input-slew row (0.174 ns)
proc planned_nets::load_at_transition {cell transition} {
    set text [cell_text $cell]
    if {![regexp {rise_transition \([^)]*\) *\{\s*index_1 \("([^"]*)"\);\s*index_2 \("([^"]*)"\);\s*values \(([^;]*)\);} \
            $text -> slews loads values]} {
        error "flow: no rise_transition table for $cell"
    }
    set loads [split [string map {" " ""} $loads] ,]
    set rows [regexp -all -inline {"[^"]*"} $values]
    set row [split [string map {"\"" "" " " ""} [lindex $rows 2]] ,]
    for {set i 1} {$i < [llength $loads]} {incr i} {
        set t0 [lindex $row [expr {$i - 1}]]
        set t1 [lindex $row $i]
        if {$t1 >= $transition} {
            set c0 [lindex $loads [expr {$i - 1}]]
            set c1 [lindex $loads $i]
            return [expr {$c0 + ($c1 - $c0) * ($transition - $t0) / ($t1 - $t0)}]
        }
    }
    return [lindex $loads end]
}

# ---------------------------------------------------------------
# Clustering
# ---------------------------------------------------------------

proc planned_nets::bounds {points} {
    set x0 [lindex $points 0 0]
    set y0 [lindex $points 0 1]
    set x1 $x0
    set y1 $y0
    foreach point $points {
        lassign $point x y
        set x0 [expr {min($x0, $x)}]
        set x1 [expr {max($x1, $x)}]
        set y0 [expr {min($y0, $y)}]
        set y1 [expr {max($y1, $y)}]
    }
    return [list $x0 $y0 $x1 $y1]
}

proc planned_nets::span {points} {
    lassign [bounds $points] x0 y0 x1 y1
    return [expr {($x1 - $x0) + ($y1 - $y0)}]
}

proc planned_nets::centre {points} {
    set sx 0.0
    set sy 0.0
    foreach point $points {
        set sx [expr {$sx + [lindex $point 0]}]
        set sy [expr {$sy + [lindex $point 1]}]
    }
    set n [llength $points]
    return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

# Groups of at most size points whose box measures at most span (um,
# half perimeter), by bisection across the longer side. Each cut keeps
# whole groups on one side, so a dense area needs exactly n/size groups.
proc planned_nets::cluster {points size limit} {
    set n [llength $points]
    if {$n == 0} { return {} }
    if {$n <= $size && [span $points] <= $limit} { return [list $points] }
    if {$n == 1} { return [list $points] }
    lassign [bounds $points] x0 y0 x1 y1
    set axis [expr {($x1 - $x0) >= ($y1 - $y0) ? 0 : 1}]
    set sorted [lsort -real -index $axis $points]
    set groups [expr {($n + $size - 1) / $size}]
    set left [expr {$groups > 1 ? $size * (($groups + 1) / 2) : $n / 2}]
    if {$left >= $n} { set left [expr {$n / 2}] }
    return [concat [cluster [lrange $sorted 0 [expr {$left - 1}]] $size $limit] \
                   [cluster [lrange $sorted $left end] $size $limit]]
}

# Estimated signal wire, pF per um (the estimator keeps F per m)
proc planned_nets::wire_capacitance {} {
    return [expr {[est::wire_signal_capacitance [sta::cmd_scene]] * 1e6}]
}

proc planned_nets::pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [um $x] [um $y]]
}

proc planned_nets::add_inst {cell name x y} {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} { error "flow: no cell $cell" }
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    if {$inst eq "NULL"} { error "flow: cannot create $name" }
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    return $inst
}

# ---------------------------------------------------------------
# Shared tie cells
# ---------------------------------------------------------------

# The tie cell has no timing arcs, so only the Liberty's fanout and
# capacitance limits bind its net. Each net takes at most the fanout
# limit of pins and spans at most span_um, so that it stays within a few
# routing cells of its pins. The net's estimated load at that size is
# checked against the capacitance limit.
proc planned_nets::share_ties {cell port tag span_um report} {
    set block [ord::get_db_block]
    set fanout [expr {int([library_default max_fanout])}]
    set cap_limit [library_default max_capacitance]
    set wire_cap [wire_capacitance]

    # Loads of every tie cell of this kind; a tie that drives a port stays
    set points {}
    set old {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $cell} continue
        set net [[$inst findITerm $port] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        lassign [$inst getLocation] tie_x tie_y
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin_cap [pin_capacitance [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]
            lappend points [concat [pin_point $iterm] [list $iterm [um $tie_x] [um $tie_y] $pin_cap]]
        }
        lappend old $inst $net
    }
    if {![llength $points]} { error "flow: no $cell loads to share" }

    foreach {inst net} $old {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }

    # A group's tie takes the place of the old tie nearest its centre
    set index 0
    set worst_span 0.0
    set worst_cap 0.0
    set widest 0
    foreach group [cluster $points $fanout $span_um] {
        lassign [centre $group] cx cy
        set best [lindex $group 0]
        foreach point $group {
            if {abs([lindex $point 3] - $cx) + abs([lindex $point 4] - $cy) <
                abs([lindex $best 3] - $cx) + abs([lindex $best 4] - $cy)} {
                set best $point
            }
        }
        set name "tie_shared_${tag}_$index"
        set tie [add_inst $cell $name [lindex $best 3] [lindex $best 4]]
        set net [odb::dbNet_create $block $name]
        [$tie findITerm $port] connect $net
        set load 0.0
        foreach point $group {
            set iterm [lindex $point 2]
            $iterm disconnect
            $iterm connect $net
            set load [expr {$load + [lindex $point 5]}]
        }
        set net_span [span [concat $group [list [lrange $best 3 4]]]]
        set load [expr {$load + $net_span * $wire_cap}]
        set worst_span [expr {max($worst_span, $net_span)}]
        set worst_cap [expr {max($worst_cap, $load)}]
        set widest [expr {max($widest, [llength $group])}]
        incr index
    }
    if {$worst_cap > $cap_limit} {
        error [format "flow: a shared %s net loads %.3f pF, over the %.3f pF limit" $cell $worst_cap $cap_limit]
    }
    puts $report [format "%-14s %5d pins  %4d ties (%d before)  at most %d pins, %.1f um, %.4f pF (limits %d, %.0f um, %.3f pF)" \
        $cell [llength $points] $index [expr {[llength $old] / 2}] $widest $worst_span $worst_cap \
        $fanout $span_um $cap_limit]
    return $index
}

# ---------------------------------------------------------------
# Buffer trees
# ---------------------------------------------------------------

# Buffer sizes by the load that each drives at the target transition,
# within the share of the Liberty's load limit that later repair allows
proc planned_nets::buffer_sizes {transition load_share} {
    variable buffers
    set sizes {}
    foreach cell $buffers {
        set load [expr {min([load_at_transition $cell $transition], $load_share * [output_limit $cell])}]
        lappend sizes [list $cell $load [pin_capacitance $cell A]]
    }
    return $sizes
}

proc planned_nets::smallest_for {sizes load} {
    foreach size $sizes {
        if {[lindex $size 1] >= $load} { return $size }
    }
    return [lindex $sizes end]
}

proc planned_nets::net_load {points wire_cap} {
    set load 0.0
    foreach point $points {
        set load [expr {$load + [lindex $point 3]}]
    }
    return [expr {$load + [span $points] * $wire_cap}]
}

# The reset tree, in levels from the sinks up: each level groups the
# pins below it by place, at most the fanout limit to a buffer, and puts
# the smallest buffer that meets the target transition at each group's
# centre. Above the leaves a group spans at most what the largest buffer
# drives at the target, and no more than the length at which the wire's
# own Elmore delay reaches a tenth of the target transition. One buffer
# of the largest size beside the source takes the top level.
proc planned_nets::build_reset_tree {net_name transition load_share report} {
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "flow: no net $net_name" }
    set fanout [expr {int([library_default max_fanout])}]
    set sizes [buffer_sizes $transition $load_share]
    set resistance [est::wire_signal_resistance [sta::cmd_scene]]
    set capacitance [est::wire_signal_capacitance [sta::cmd_scene]]
    set rc_span [expr {1e6 * sqrt(2.0 * 0.1 * $transition * 1e-9 / ($resistance * $capacitance))}]
    set wire_cap [wire_capacitance]
    set top_span [expr {min(0.5 * [lindex $sizes end 1] / $wire_cap, $rc_span)}]

    set driver ""
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            set pin_cap [pin_capacitance [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]
            lappend points [concat [pin_point $iterm] [list $iterm $pin_cap]]
        }
    }
    if {$driver eq "" || [llength [$net getBTerms]]} {
        error "flow: $net_name is not driven by a cell alone"
    }
    set sinks [llength $points]
    set source [pin_point $driver]
    lassign $source sx sy

    # Groups too far apart to share a buffer stay on the root
    set counts [dict create]
    set level 1
    set total 0
    while {[llength $points] > $fanout || [span [concat $points [list $source]]] > $top_span} {
        set limit [expr {$level == 1 ? 1e9 : $top_span}]
        set groups [cluster $points $fanout $limit]
        if {$level > 1 && [llength $groups] >= [llength $points]} {
            if {[llength $points] <= $fanout} break
            set groups [cluster $points $fanout 1e9]
        }
        set next {}
        set index 0
        foreach group $groups {
            lassign [centre $group] cx cy
            set chosen [smallest_for $sizes [net_load [concat $group [list [list $cx $cy {} 0.0]]] $wire_cap]]
            set name "reset_tree_${level}_$index"
            set buffer [add_inst [lindex $chosen 0] $name $cx $cy]
            set branch [odb::dbNet_create $block $name]
            [$buffer findITerm X] connect $branch
            foreach point $group {
                set iterm [lindex $point 2]
                $iterm disconnect
                $iterm connect $branch
            }
            set input [$buffer findITerm A]
            $input connect $net
            lappend next [list $cx $cy $input [lindex $chosen 2]]
            dict incr counts [lindex $chosen 0]
            incr index
        }
        puts $report [format "reset tree level %d: %4d buffers" $level $index]
        incr total $index
        set points $next
        incr level
    }

    set chosen [lindex $sizes end]
    set root [add_inst [lindex $chosen 0] reset_tree_root $sx $sy]
    set trunk [odb::dbNet_create $block reset_tree_root]
    [$root findITerm X] connect $trunk
    foreach point $points {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $trunk
    }
    [$root findITerm A] connect $net
    dict incr counts [lindex $chosen 0]
    incr total
    puts $report [format "reset tree: %d sinks, %d buffers in %d levels and a root, target %.2f ns, top span %.0f um (%s)" \
        $sinks $total [expr {$level - 1}] $transition $top_span \
        [join [lmap {cell count} $counts {string cat "$cell $count"}] ", "]]
    return $total
}
