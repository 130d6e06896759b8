# ---------------------------------------------------------------
# outline.tcl: rectilinear regions and the block's outline
# ---------------------------------------------------------------

# A region is a list of boxes {x0 y0 x1 y1} in database units. Each
# operation returns it in one canonical form: horizontal slabs, each cut
# into its covered x intervals, with equal neighbouring slabs merged, so
# that two descriptions of one region compare equal as lists.

namespace eval region {}

proc region::merge_intervals {intervals} {
    set merged {}
    foreach interval [lsort -integer -index 0 $intervals] {
        lassign $interval lo hi
        if {$hi <= $lo} continue
        if {[llength $merged] && $lo <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max($hi, [lindex $merged end 1])}]
        } else {
            lappend merged [list $lo $hi]
        }
    }
    return $merged
}

proc region::subtract_intervals {a b} {
    set result {}
    foreach interval $a {
        lassign $interval lo hi
        foreach cut $b {
            lassign $cut cut_lo cut_hi
            if {$cut_hi <= $lo || $cut_lo >= $hi} continue
            if {$cut_lo > $lo} { lappend result [list $lo $cut_lo] }
            set lo [expr {max($lo, $cut_hi)}]
            if {$lo >= $hi} break
        }
        if {$lo < $hi} { lappend result [list $lo $hi] }
    }
    return $result
}

proc region::intersect_intervals {a b} {
    return [subtract_intervals $a [subtract_intervals $a $b]]
}

# x intervals of the boxes that span the slab from y0 to y1
proc region::slab_intervals {boxes y0 y1} {
    set intervals {}
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$by0 <= $y0 && $by1 >= $y1} { lappend intervals [list $bx0 $bx1] }
    }
    return [merge_intervals $intervals]
}

# op is union, subtract (a less b) or intersect
proc region::combine {op a {b {}}} {
    set ys {}
    foreach box [concat $a $b] {
        lappend ys [lindex $box 1] [lindex $box 3]
    }
    set ys [lsort -integer -unique $ys]
    set slabs {}
    foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
        set in_a [slab_intervals $a $y0 $y1]
        set in_b [slab_intervals $b $y0 $y1]
        switch $op {
            union     { set intervals [merge_intervals [concat $in_a $in_b]] }
            subtract  { set intervals [subtract_intervals $in_a $in_b] }
            intersect { set intervals [intersect_intervals $in_a $in_b] }
            default   { error "region: unknown operation $op" }
        }
        if {[llength $slabs] && [lindex $slabs end 1] == $y0 && [lindex $slabs end 2] eq $intervals} {
            lset slabs end 1 $y1
        } else {
            lappend slabs [list $y0 $y1 $intervals]
        }
    }
    set boxes {}
    foreach slab $slabs {
        lassign $slab y0 y1 intervals
        foreach interval $intervals {
            lappend boxes [list [lindex $interval 0] $y0 [lindex $interval 1] $y1]
        }
    }
    return $boxes
}

proc region::bloat {box amount} {
    lassign $box x0 y0 x1 y1
    return [list [expr {$x0 - $amount}] [expr {$y0 - $amount}] [expr {$x1 + $amount}] [expr {$y1 + $amount}]]
}

# ---------------------------------------------------------------
# Outline of the layout
# ---------------------------------------------------------------

# The notch is kept for the neighbouring block by an obstruction of the
# same box on every routing layer. The outline is the die less every
# such full-stack obstruction.
proc keepout_boxes {block} {
    set routing 0
    foreach layer [[[$block getDb] getTech] getLayers] {
        if {[$layer getType] eq "ROUTING"} { incr routing }
    }
    set layers {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        dict set layers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$layer getName] 1
    }
    set keepouts {}
    dict for {box names} $layers {
        if {[dict size $names] == $routing} { lappend keepouts $box }
    }
    return $keepouts
}

proc die_box {block} {
    set die [$block getDieArea]
    return [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
}

proc layout_outline {block} {
    return [region::combine subtract [list [die_box $block]] [keepout_boxes $block]]
}

# Microns of a database-unit figure, written exactly
proc micron_text {value dbu} {
    set digits [expr {int(ceil(log10($dbu)))}]
    set text [format "%.*f" $digits [expr {double($value) / $dbu}]]
    set text [regsub {0+$} $text ""]
    return [regsub {\.$} $text ""]
}
