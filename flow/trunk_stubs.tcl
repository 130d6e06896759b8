# ---------------------------------------------------------------
# trunk_stubs.tcl: trunk pin stubs at the rule's width
# ---------------------------------------------------------------

namespace eval trunk_stubs {
    variable widened 0
    variable blocked 0
    variable bridged 0
    variable layer_name Metal2
    variable layer NULL
}

# The wire as a list of decoder records
# The decoder gives Tcl neither patch offsets nor point extensions, so
# they are read from the raw wire: an extension is the operand after its
# point, and a patch follows the point or via before it.
proc trunk_stubs::decode {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set records {}
    set cursor 0
    while {1} {
        set op [$decoder next]
        if {$op in {4 5 6 7}} { set cursor [expr {[$decoder getJunctionId] + 1}] }
        if {$op == 8} {
            while {([$wire getOpcode $cursor] & 0x1f) != 14} { incr cursor }
            lappend records [list rect {*}[lmap offset {0 1 2 3} {$wire getData [expr {$cursor + $offset}]}]]
            incr cursor 4
            continue
        }
        switch -- $op {
            0 { lappend records [list path [$decoder getLayer] [$decoder getWireType]] }
            1 { lappend records [list junction [$decoder getJunctionValue] [$decoder getWireType]] }
            4 { lappend records [list point [$decoder getJunctionId] {*}[$decoder getPoint]] }
            5 {
                set id [$decoder getJunctionId]
                lappend records [list point_ext $id {*}[$decoder getPoint] [$wire getData [expr {$id + 1}]]]
            }
            6 { lappend records [list via [$decoder getJunctionId] [$decoder getVia]] }
            7 { lappend records [list tech_via [$decoder getJunctionId] [$decoder getTechVia]] }
            9 { lappend records [list iterm [$decoder getITerm]] }
            10 { lappend records [list bterm [$decoder getBTerm]] }
            11 { lappend records [list rule [$decoder getRule]] }
            12 { break }
            default { error "trunk_stubs: wire opcode $op is not handled" }
        }
    }
    return $records
}

# Records grouped into paths: each a start record, its rule or "", and
# the records that follow it
proc trunk_stubs::paths {records} {
    set paths {}
    set current {}
    foreach record $records {
        set kind [lindex $record 0]
        if {$kind eq "path" || $kind eq "junction"} {
            if {[llength $current]} { lappend paths $current }
            set current [list $record "" {}]
        } elseif {$kind eq "rule"} {
            lset current 1 [lindex $record 1]
        } else {
            set body [lindex $current 2]
            lappend body $record
            lset current 2 $body
        }
    }
    if {[llength $current]} { lappend paths $current }
    return $paths
}

proc trunk_stubs::encode {net paths} {
    set wire [$net getWire]
    odb::dbWire_destroy $wire
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set ids [dict create]
    foreach path $paths {
        lassign $path start rule body
        lassign $start kind first type
        if {$kind eq "path"} {
            if {$rule ne ""} { $encoder newPath $first $type $rule } else { $encoder newPath $first $type }
        } else {
            set id [dict get $ids $first]
            if {$rule ne ""} { $encoder newPath $id $type $rule } else { $encoder newPath $id $type }
        }
        foreach record $body {
            set kind [lindex $record 0]
            switch -- $kind {
                point     { lassign $record - old x y; dict set ids $old [$encoder addPoint $x $y] }
                point_ext { lassign $record - old x y ext; dict set ids $old [$encoder addPoint $x $y $ext] }
                via       { lassign $record - old via; dict set ids $old [$encoder addVia $via] }
                tech_via  { lassign $record - old via; dict set ids $old [$encoder addTechVia $via] }
                rect - bridge { $encoder addRect {*}[lrange $record 1 4] }
                iterm     { $encoder addITerm [lindex $record 1] }
                bterm     { $encoder addBTerm [lindex $record 1] }
            }
        }
    }
    $encoder end
}

# A tapered path that draws a wire (two points or more) on a routing layer
proc trunk_stubs::is_stub {path} {
    lassign $path start rule body
    if {$rule ne ""} { return 0 }
    set points [lsearch -all -inline -regexp $body {^point}]
    return [expr {[llength $points] >= 2}]
}

# ---------------------------------------------------------------
# Neighbours
# ---------------------------------------------------------------

# Shapes of every net on one layer, binned on a 5 um grid: wires, the
# layer's part of each via, supply wires, and the outline of each macro,
# whose pins and obstructions are not drawn out here
proc trunk_stubs::index_layer {layer} {
    variable bins
    variable bin_size
    set bin_size 5000
    set bins [dict create]
    set block [ord::get_db_block]
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    foreach net [$block getNets] {
        set id [$net getId]
        if {[$net isSpecial]} {
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {[$box isVia]} {
                        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                        lassign [$box getViaXY] x y
                        foreach part [$via getBoxes] {
                            if {[$part getTechLayer] ne $layer} continue
                            trunk_stubs::add $id [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
                                [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]
                        }
                    } elseif {[$box getTechLayer] eq $layer} {
                        trunk_stubs::add $id [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                    }
                }
            }
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $piece]} {
                set shape [odb::dbWirePathShape_shape_get $piece]
                if {[$shape isVia]} {
                    set point [odb::dbWirePathShape_point_get $piece]
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} { set via [$shape getVia] }
                    foreach part [$via getBoxes] {
                        if {[$part getTechLayer] ne $layer} continue
                        trunk_stubs::add $id [expr {[$point getX] + [$part xMin]}] [expr {[$point getY] + [$part yMin]}] \
                            [expr {[$point getX] + [$part xMax]}] [expr {[$point getY] + [$part yMax]}]
                    }
                } elseif {[$shape getTechLayer] eq $layer} {
                    trunk_stubs::add $id [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                }
            }
        }
        trunk_stubs::index_patches $id $wire $layer
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        trunk_stubs::add -1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

# The router's minimum-area patches, which the path iterator leaves out:
# each is drawn around the point or via before it
proc trunk_stubs::index_patches {id wire layer} {
    set path_layer ""
    set via_layers {}
    set x 0
    set y 0
    foreach record [trunk_stubs::decode $wire] {
        switch -- [lindex $record 0] {
            path              { set path_layer [lindex $record 1]; set via_layers {} }
            junction          { set via_layers {} }
            point - point_ext { lassign $record - - x y; set via_layers {} }
            via - tech_via    { set via_layers [lmap part [[lindex $record 2] getBoxes] { $part getTechLayer }] }
            rect {
                if {$path_layer ne $layer && [lsearch -exact $via_layers $layer] < 0} continue
                lassign $record - x0 y0 x1 y1
                trunk_stubs::add $id [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] patch
            }
        }
    }
}

proc trunk_stubs::add {id x0 y0 x1 y1 {kind wire}} {
    variable bins
    variable bin_size
    for {set bx [expr {$x0 / $bin_size}]} {$bx <= $x1 / $bin_size} {incr bx} {
        for {set by [expr {$y0 / $bin_size}]} {$by <= $y1 / $bin_size} {incr by} {
            dict lappend bins $bx,$by [list $id $x0 $y0 $x1 $y1 $kind]
        }
    }
}

# Other nets whose shapes come closer than the spacing to a box: net ids,
# -1 for a macro. Shapes of the box's own net that come as close without
# touching it go to apart_var.
proc trunk_stubs::neighbours {id x0 y0 x1 y1 spacing {apart_var ""}} {
    variable bins
    variable bin_size
    if {$apart_var ne ""} { upvar 1 $apart_var apart }
    set apart {}
    set found {}
    set a0 [expr {$x0 - $spacing}]
    set b0 [expr {$y0 - $spacing}]
    set a1 [expr {$x1 + $spacing}]
    set b1 [expr {$y1 + $spacing}]
    for {set bx [expr {$a0 / $bin_size}]} {$bx <= $a1 / $bin_size} {incr bx} {
        for {set by [expr {$b0 / $bin_size}]} {$by <= $b1 / $bin_size} {incr by} {
            if {![dict exists $bins $bx,$by]} continue
            foreach entry [dict get $bins $bx,$by] {
                lassign $entry other o0 p0 o1 p1 kind
                # a shape of the same net that touches the box joins it
                # (a patch that does is dropped with the widening); one
                # that stands apart would leave a notch
                if {$other == $id && $o0 <= $x1 && $x0 <= $o1 && $p0 <= $y1 && $y0 <= $p1} continue
                if {!($o0 < $a1 && $a0 < $o1 && $p0 < $b1 && $b0 < $p1)} continue
                if {$other == $id} {
                    lappend apart [list $o0 $p0 $o1 $p1]
                } elseif {[lsearch -exact $found $other] < 0} {
                    lappend found $other
                }
            }
        }
    }
    return $found
}

# The gap between a box and a shape of its own net beside it, as a
# filling rectangle; empty where they face each other only at a corner
proc trunk_stubs::bridge {box shape} {
    lassign $box x0 y0 x1 y1
    lassign $shape a0 b0 a1 b1
    set low_y  [expr {max($y0, $b0)}]
    set high_y [expr {min($y1, $b1)}]
    set low_x  [expr {max($x0, $a0)}]
    set high_x [expr {min($x1, $a1)}]
    if {$low_y < $high_y} {
        return [expr {$a1 < $x0 ? [list $a1 $low_y $x0 $high_y] : [list $x1 $low_y $a0 $high_y]}]
    }
    if {$low_x < $high_x} {
        return [expr {$b1 < $y0 ? [list $low_x $b1 $high_x $y0] : [list $low_x $y1 $high_x $b0]}]
    }
    return {}
}

# The box that a tapered path takes at the rule's width: its points, an
# extension of half the width where none is given
proc trunk_stubs::wide_box {path width} {
    set half [expr {$width / 2}]
    set xs {}
    set ys {}
    foreach record [lindex $path 2] {
        lassign $record kind - x y ext
        if {$kind eq "point"} { set ext $half } elseif {$kind ne "point_ext"} continue
        lappend xs [expr {$x - $ext}] [expr {$x + $ext}]
        lappend ys [expr {$y - $ext}] [expr {$y + $ext}]
    }
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    if {$x1 - $x0 < $width} {
        set centre [expr {($x0 + $x1) / 2}]
        set x0 [expr {$centre - $half}]
        set x1 [expr {$centre + $half}]
    }
    if {$y1 - $y0 < $width} {
        set centre [expr {($y0 + $y1) / 2}]
        set y0 [expr {$centre - $half}]
        set y1 [expr {$centre + $half}]
    }
    return [list $x0 $y0 $x1 $y1]
}

# ---------------------------------------------------------------
# Widening
# ---------------------------------------------------------------

# The detailed router tapers a ruled net to the minimum width where it
# meets a pin, so every trunk net kept stubs of 0.2 um on Metal2 up to
# 5.5 um long (2,433 of them in run r06). A stub is drawn at the rule's
# width where it keeps the wide-wire spacing to every other net, or where
# the nets in its way can be routed again; stubs already widened count as
# shapes of their nets.
proc trunk_stubs::widen {net spacing {clear_var ""}} {
    variable widened
    variable blocked
    variable bridged
    if {$clear_var ne ""} { upvar 1 $clear_var clear }
    set rule [$net getNonDefaultRule]
    set paths {}
    set boxes {}
    set changed 0
    foreach path [trunk_stubs::paths [trunk_stubs::decode [$net getWire]]] {
        if {[trunk_stubs::is_stub $path] && [lindex $path 0 0] eq "path"} {
            set layer [lindex $path 0 1]
            set layer_rule [$rule getLayerRule $layer]
            if {$layer_rule ne "NULL" && $layer eq $::trunk_stubs::layer} {
                set box [trunk_stubs::wide_box $path [$layer_rule getWidth]]
                set others [trunk_stubs::neighbours [$net getId] {*}$box $spacing apart]
                set bridges {}
                foreach shape $apart {
                    set gap [trunk_stubs::bridge $box $shape]
                    if {![llength $gap]} { lappend others -1; break }
                    lappend bridges $gap
                }
                set movable [expr {[llength $others] && $clear_var ne ""}]
                foreach other $others {
                    if {$other < 0} { set movable 0; break }
                    set other_net [odb::dbNet_getNet [ord::get_db_block] $other]
                    if {[$other_net isSpecial] || [$other_net getNonDefaultRule] ne "NULL"} { set movable 0; break }
                }
                if {![llength $others] || $movable} {
                    lset path 1 $layer_rule
                    # the fillers go right after the path's last point,
                    # whose offsets they take
                    set body [lindex $path 2]
                    set last [lindex [lsearch -all -regexp $body {^point}] end]
                    lassign [lrange [lindex $body $last] 2 3] x y
                    set fillers {}
                    foreach gap $bridges {
                        lassign $gap g0 h0 g1 h1
                        lappend fillers [list bridge [expr {$g0 - $x}] [expr {$h0 - $y}] [expr {$g1 - $x}] [expr {$h1 - $y}]]
                        trunk_stubs::add [$net getId] {*}$gap
                    }
                    lset path 2 [linsert $body [expr {$last + 1}] {*}$fillers]
                    incr changed
                    incr bridged [llength $bridges]
                    lappend boxes $box
                    trunk_stubs::add [$net getId] {*}$box
                    foreach other $others { dict set clear $other 1 }
                } else {
                    incr blocked
                }
            }
        }
        lappend paths $path
    }
    if {$changed} {
        trunk_stubs::encode $net [trunk_stubs::drop_patches $paths $boxes [$::trunk_stubs::layer getName]]
        incr widened $changed
    }
    return $changed
}

# The router's patches on the layer that touch a widened stub: the wide
# wire covers the area that they made up, and left beside it they would
# leave notches
proc trunk_stubs::drop_patches {paths boxes layer_name} {
    set kept {}
    foreach path $paths {
        lassign $path start rule body
        set path_layer [expr {[lindex $start 0] eq "path" ? [[lindex $start 1] getName] : ""}]
        set x 0
        set y 0
        set via_layers {}
        set new_body {}
        foreach record $body {
            switch -- [lindex $record 0] {
                point - point_ext { lassign $record - - x y; set via_layers {} }
                via - tech_via    { set via_layers [lmap part [[lindex $record 2] getBoxes] { [$part getTechLayer] getName }] }
                rect {
                    if {$path_layer eq $layer_name || [lsearch -exact $via_layers $layer_name] >= 0} {
                        lassign $record - d0 e0 d1 e1
                        set touching 0
                        foreach box $boxes {
                            lassign $box b0 c0 b1 c1
                            if {$x + $d0 <= $b1 && $b0 <= $x + $d1 && $y + $e0 <= $c1 && $c0 <= $y + $e1} {
                                set touching 1
                                break
                            }
                        }
                        if {$touching} continue
                    }
                }
            }
            lappend new_body $record
        }
        lappend kept [list $start $rule $new_body]
    }
    return $kept
}

# Each ruled net's tapered wires on Metal2, where every trunk stub lies,
# at the rule's width. A stub that would come closer than the wide-wire
# spacing to another net stays tapered, unless clear_var names a
# variable: then it is widened anyway and the other nets are listed in
# it (a dict of net ids), to be routed again around it.
proc trunk_stubs::widen_all {{clear_var ""}} {
    variable widened
    variable blocked
    variable bridged
    variable layer_name
    if {$clear_var ne ""} { upvar 1 $clear_var clear }
    set clear [dict create]
    set layer_name Metal2
    set tech [ord::get_db_tech]
    variable layer
    set layer [$tech findLayer $layer_name]
    set spacing [expr {round(0.24 * [$tech getDbUnitsPerMicron])}]
    trunk_stubs::index_layer $layer
    set widened 0
    set blocked 0
    set bridged 0
    set nets 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
        incr nets
        if {$clear_var ne ""} {
            trunk_stubs::widen $net $spacing clear
        } else {
            trunk_stubs::widen $net $spacing
        }
    }
    puts "flow: $widened tapered $layer_name wires of $nets ruled nets drawn at the rule's width\
        ($bridged gaps to their own net filled), $blocked left tapered, [dict size $clear] other nets to route again"
    return $widened
}

# ---------------------------------------------------------------
# Stubs back at the router's width
# ---------------------------------------------------------------

# Markers of the router's own report: {layer nets x0 y0 x1 y1} in dbu
proc trunk_stubs::read_markers {file} {
    set scale [[ord::get_db_block] getDbUnitsPerMicron]
    set markers {}
    set nets {}
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
            set nets {}
            foreach source [split $sources] {
                if {[regsub {^net:} $source {} name]} { lappend nets $name }
            }
        } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
            lappend markers [list $layer $nets {*}[lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $scale)} }]]
        } elseif {[string match "*bbox*" $line]} {
            error "trunk_stubs: unread marker line in $file: $line"
        }
    }
    close $handle
    return $markers
}

# A widened stub of a ruled net that a marker of the last detailed route
# touches goes back to the tapered width, with its fillers: the router's
# own tapered stub kept its spacing. Markers on other nets stay for
# sign-off to find.
proc trunk_stubs::narrow_at_markers {file} {
    variable layer_name
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set layer [$tech findLayer $layer_name]
    set spacing [expr {round(0.24 * [$tech getDbUnitsPerMicron])}]
    set narrowed 0
    set markers [trunk_stubs::read_markers $file]
    foreach marker $markers {
        lassign $marker marker_layer names m0 n0 m1 n1
        if {$marker_layer ne $layer_name} continue
        foreach name $names {
            set net [$block findNet $name]
            if {$net eq "NULL"} { set net [$block findNet [string map {[ \\[ ] \\]} $name]] }
            if {$net eq "NULL" || [$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
            set paths {}
            set changed 0
            foreach path [trunk_stubs::paths [trunk_stubs::decode [$net getWire]]] {
                lassign $path start rule body
                set points [lsearch -all -inline -regexp $body {^point}]
                if {[lindex $start 0] eq "path" && [lindex $start 1] eq $layer && $rule ne "" && [llength $points] == 2} {
                    lassign [trunk_stubs::wide_box $path [$rule getWidth]] x0 y0 x1 y1
                    set length [expr {max($x1 - $x0, $y1 - $y0)}]
                    if {$length <= 6000 && $m0 <= $x1 + $spacing && $x0 - $spacing <= $m1
                        && $n0 <= $y1 + $spacing && $y0 - $spacing <= $n1} {
                        lset path 1 ""
                        lset path 2 [lsearch -all -inline -not -regexp $body {^rect}]
                        incr changed
                    }
                }
                lappend paths $path
            }
            if {$changed} {
                trunk_stubs::encode $net $paths
                incr narrowed $changed
            }
        }
    }
    puts "flow: [llength $markers] router markers, $narrowed trunk stubs back at the tapered width"
    return $narrowed
}
