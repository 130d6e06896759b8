# ---------------------------------------------------------------
# trunk_sides.tcl: tapered trunk stubs widened where they have room
# ---------------------------------------------------------------

# A stub of 0.2 um widened about its own centre line comes 0.18 um from a
# wire on either neighbouring track (0.48 um pitch), under the 0.24 um that
# Metal2 needs beside a wire of 0.39 um and more, and its ends reach 0.1 um
# further than the tapered stub did. Two other shapes keep the whole
# tapered stub and its vias covered. With the tapered stub's own end
# extensions, the wide wire ends where the stub ended. Moved sideways by up
# to half the added width, it needs room on one side only; the path then
# keeps its end points, joined to the moved centre line by two short jogs
# whose outer extensions end flush with the wide wire. Every shape stays
# at the rule's width and the wire's topology is unchanged.

namespace eval trunk_sides {
    variable widened 0
    variable left 0
    variable step 5
}

# Spacing that Metal2 asks between a wire of 0.39 um or more and another
# shape, by their parallel run
proc trunk_sides::spacing_clear {id box scale} {
    lassign $box x0 y0 x1 y1
    set wide [expr {round(0.24 * $scale)}]
    set narrow [expr {round(0.21 * $scale)}]
    set run [expr {round(1.0 * $scale)}]
    set apart {}
    set others [trunk_stubs::neighbours $id $x0 $y0 $x1 $y1 $wide apart]
    if {[lsearch -exact $others -1] >= 0} { return [list 0 {}] }
    foreach other $others {
        if {[trunk_sides::too_close $other $box $wide $narrow $run]} { return [list 0 {}] }
    }
    set bridges {}
    foreach shape $apart {
        set gap [trunk_stubs::bridge $box $shape]
        if {![llength $gap]} {
            if {[trunk_sides::corner_covered $id $box $shape]} continue
            set patch [trunk_sides::corner_patch $box $shape]
            if {![trunk_sides::patch_clear $id $patch $scale]} { return [list 0 {}] }
            lappend bridges $patch
            continue
        }
        lappend bridges $gap
    }
    return [list 1 $bridges]
}

# A shape of the net's own that faces the wide wire only across a corner,
# with no shape of the net between them, is joined to it by a patch that
# reaches half the rule's width into each of the two corners: the wire,
# the patch and the shape then draw one outline whose edges meet only at
# right angles. Run r14's fourth final database kept a stub tapered whose
# wide box came 0.08 um across and 0.02 um up from a wide wire of its own
# net that another layer joins to it.
proc trunk_sides::corner_patch {box shape} {
    lassign $box x0 y0 x1 y1
    lassign $shape a0 b0 a1 b1
    set depth 200
    if {$a0 >= $x1} {
        set p0 [expr {$x1 - $depth}]; set p1 [expr {$a0 + $depth}]
    } else {
        set p0 [expr {$a1 - $depth}]; set p1 [expr {$x0 + $depth}]
    }
    if {$b0 >= $y1} {
        set q0 [expr {$y1 - $depth}]; set q1 [expr {$b0 + $depth}]
    } else {
        set q0 [expr {$b1 - $depth}]; set q1 [expr {$y0 + $depth}]
    }
    return [list $p0 $q0 $p1 $q1]
}

# Whether such a patch keeps the spacing table to every other net and to
# the macros, and comes near no shape of its own net that it does not
# touch
proc trunk_sides::patch_clear {id patch scale} {
    lassign $patch x0 y0 x1 y1
    set wide [expr {round(0.24 * $scale)}]
    set narrow [expr {round(0.21 * $scale)}]
    set run [expr {round(1.0 * $scale)}]
    set apart {}
    set others [trunk_stubs::neighbours $id $x0 $y0 $x1 $y1 $wide apart]
    if {[llength $apart] || [lsearch -exact $others -1] >= 0} { return 0 }
    foreach other $others {
        if {[trunk_sides::too_close $other $patch $wide $narrow $run]} { return 0 }
    }
    return 1
}

# A shape of the net's own that faces the wide wire only across a corner
# needs no filler where one other shape of the net already covers the
# whole gap between the two corners: the three then draw one outline, in
# which the two facing edges do not run side by side, so no notch. Run
# r14 kept a stub into a diode's pin tapered beside its own net's jog,
# whose corner met the wide wire's across 0.14 um on a straight edge of
# the wire that joins them, and the trunk check failed on it.
proc trunk_sides::corner_covered {id box shape} {
    lassign $box x0 y0 x1 y1
    lassign $shape a0 b0 a1 b1
    if {$a1 <= $x0} {
        set g0 $a1; set g1 $x0
    } elseif {$x1 <= $a0} {
        set g0 $x1; set g1 $a0
    } else {
        return 0
    }
    if {$b1 <= $y0} {
        set h0 $b1; set h1 $y0
    } elseif {$y1 <= $b0} {
        set h0 $y1; set h1 $b0
    } else {
        return 0
    }
    set bin_size $::trunk_stubs::bin_size
    set key "[expr {$g0 / $bin_size}],[expr {$h0 / $bin_size}]"
    if {![dict exists $::trunk_stubs::bins $key]} { return 0 }
    foreach entry [dict get $::trunk_stubs::bins $key] {
        lassign $entry other o0 p0 o1 p1
        if {$other == $id && $o0 <= $g0 && $g1 <= $o1 && $p0 <= $h0 && $h1 <= $p1} { return 1 }
    }
    return 0
}

# Whether a shape of another net breaks the spacing table: 0.24 um where
# the two run side by side for 1 um or more, 0.21 um elsewhere
proc trunk_sides::too_close {other box wide narrow run} {
    lassign $box x0 y0 x1 y1
    set bin_size $::trunk_stubs::bin_size
    for {set bx [expr {($x0 - $wide) / $bin_size}]} {$bx <= ($x1 + $wide) / $bin_size} {incr bx} {
        for {set by [expr {($y0 - $wide) / $bin_size}]} {$by <= ($y1 + $wide) / $bin_size} {incr by} {
            if {![dict exists $::trunk_stubs::bins $bx,$by]} continue
            foreach entry [dict get $::trunk_stubs::bins $bx,$by] {
                lassign $entry id o0 p0 o1 p1
                if {$id != $other} continue
                set gap_x [expr {max($o0 - $x1, $x0 - $o1)}]
                set gap_y [expr {max($p0 - $y1, $y0 - $p1)}]
                set gap [expr {max($gap_x, $gap_y)}]
                if {$gap_x > 0 && $gap_y > 0} {
                    set gap [expr {sqrt($gap_x * $gap_x + $gap_y * $gap_y)}]
                }
                set parallel [expr {$gap_x > $gap_y ? min($p1, $y1) - max($p0, $y0) : min($o1, $x1) - max($o0, $x0)}]
                set limit [expr {$parallel >= $run ? $wide : $narrow}]
                if {$gap < $limit} { return 1 }
            }
        }
    }
    return 0
}

# The stub's records at the rule's width: its own end extensions where
# shift is zero, else its centre line moved by shift across its direction
proc trunk_sides::moved_body {path width shift ends} {
    set half [expr {$width / 2}]
    set points [lsearch -all -inline -regexp [lindex $path 2] {^point}]
    lassign [lindex $points 0] - first_id ax ay
    lassign [lindex $points end] - last_id bx by
    lassign $ends first_end last_end
    if {$shift == 0} {
        return [list [list point_ext $first_id $ax $ay $first_end] [list point_ext $last_id $bx $by $last_end]]
    }
    set inner [expr {$half - abs($shift)}]
    if {$ax == $bx} {
        set corners [list [list point - [expr {$ax + $shift}] $ay] [list point - [expr {$bx + $shift}] $by]]
    } else {
        set corners [list [list point - $ax [expr {$ay + $shift}]] [list point - $bx [expr {$by + $shift}]]]
    }
    return [list [list point_ext $first_id $ax $ay $inner] {*}$corners [list point_ext $last_id $bx $by $inner]]
}

# The box of that wire
proc trunk_sides::moved_box {path width shift ends} {
    set half [expr {$width / 2}]
    set points [lsearch -all -inline -regexp [lindex $path 2] {^point}]
    lassign [lindex $points 0] - - ax ay
    lassign [lindex $points end] - - bx by
    lassign $ends first_end last_end
    if {$ax == $bx} {
        set low  [expr {$ay < $by ? $ay - $first_end : $by - $last_end}]
        set high [expr {$ay < $by ? $by + $last_end : $ay + $first_end}]
        return [list [expr {$ax + $shift - $half}] $low [expr {$ax + $shift + $half}] $high]
    }
    set low  [expr {$ax < $bx ? $ax - $first_end : $bx - $last_end}]
    set high [expr {$ax < $bx ? $bx + $last_end : $ax + $first_end}]
    return [list $low [expr {$ay + $shift - $half}] $high [expr {$ay + $shift + $half}]]
}

# Shapes to try, simplest first: {shift {first_end last_end}}. End
# extensions other than half the rule's width come only unshifted, and
# only where the wire stays as long as it is wide.
proc trunk_sides::candidates {path width tapered step} {
    set half [expr {$width / 2}]
    set own [expr {$tapered / 2}]
    set points [lsearch -all -inline -regexp [lindex $path 2] {^point}]
    lassign [lindex $points 0] - - ax ay
    lassign [lindex $points end] - - bx by
    set length [expr {abs($bx - $ax) + abs($by - $ay)}]
    set shapes {}
    foreach ends [list [list $half $half] [list $own $half] [list $half $own] [list $own $own]] {
        if {$length + [lindex $ends 0] + [lindex $ends 1] >= $width} { lappend shapes [list 0 $ends] }
    }
    set most [expr {$half - $own}]
    for {set offset $step} {$offset <= $most} {incr offset $step} {
        lappend shapes [list $offset [list $half $half]] [list [expr {-$offset}] [list $half $half]]
    }
    return $shapes
}

# Every tapered Metal2 stub of a ruled net that runs straight between two
# plain points is drawn at the rule's width, in the first shape that
# keeps the spacing table to every other net and to the macros
proc trunk_sides::widen_all {} {
    variable widened
    variable left
    variable step
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set scale [$tech getDbUnitsPerMicron]
    set trunk_stubs::layer [$tech findLayer Metal2]
    trunk_stubs::index_layer $trunk_stubs::layer
    set widened 0
    set left 0
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL" || [$net getWire] eq "NULL"} continue
        set layer_rule [$rule getLayerRule $trunk_stubs::layer]
        if {$layer_rule eq "NULL"} continue
        set width [$layer_rule getWidth]
        set paths {}
        set boxes {}
        foreach path [trunk_stubs::paths [trunk_stubs::decode [$net getWire]]] {
            if {![trunk_stubs::is_stub $path] || [lindex $path 0 0] ne "path"
                || [lindex $path 0 1] ne $trunk_stubs::layer} {
                lappend paths $path
                continue
            }
            set points [lsearch -all -inline -regexp [lindex $path 2] {^point}]
            lassign [lindex $points 0] kind - ax ay
            lassign [lindex $points end] - - bx by
            if {[llength $points] != 2 || [lsearch -regexp [lindex $path 2] {^point_ext}] >= 0
                || ($ax != $bx && $ay != $by)} {
                incr left
                lappend paths $path
                continue
            }
            set found 0
            foreach candidate [trunk_sides::candidates $path $width [$trunk_stubs::layer getWidth] $step] {
                lassign $candidate shift ends
                set box [trunk_sides::moved_box $path $width $shift $ends]
                lassign [trunk_sides::spacing_clear [$net getId] $box $scale] clear bridges
                if {$clear} {
                    set found 1
                    break
                }
            }
            if {!$found} {
                incr left
                lappend paths $path
                continue
            }
            set body [trunk_sides::moved_body $path $width $shift $ends]
            foreach gap $bridges {
                lassign $gap g0 h0 g1 h1
                lappend body [list bridge [expr {$g0 - $bx}] [expr {$h0 - $by}] [expr {$g1 - $bx}] [expr {$h1 - $by}]]
                trunk_stubs::add [$net getId] {*}$gap
            }
            trunk_stubs::add [$net getId] {*}$box
            lappend boxes $box
            lappend paths [list [lindex $path 0] $layer_rule $body]
            incr widened
        }
        if {[llength $boxes]} {
            trunk_stubs::encode $net [trunk_stubs::drop_patches $paths $boxes [$trunk_stubs::layer getName]]
        }
    }
    puts "flow: $widened tapered Metal2 stubs of ruled nets drawn at the rule's width, $left left tapered"
    return $widened
}
