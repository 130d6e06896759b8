# ---------------------------------------------------------------
# top_grid.tcl: TopMetal2 fingers across the TopMetal1 straps
# ---------------------------------------------------------------
#
# The grid of pdn.tcl joins its TopMetal2 straps to the TopMetal1 straps
# only through Metal5 crossings, and Metal5 stops at the macros. The
# TopMetal1 straps in the channels between the line-buffer macros were
# therefore fed along 800 um of their own length, and the static drop
# peaked there. This step draws horizontal TopMetal2 fingers: each
# leaves a strap of its net and runs to 5 um short of the next strap of
# the other net, the notch or the core's edge, and a TopVia2 array joins
# it to every TopMetal1 strap of its net that it crosses. Neither layer
# carries signals, so the routed wires are not touched.
#
# add_top_fingers returns a dictionary of counts for the stage report.

namespace eval top_grid {
    # Finger height, the pitch of a net's fingers, and the gap kept to
    # the other net's straps, to the notch and to the core's edge (um)
    variable height    6.0
    variable pitch     60.48
    variable clearance 5.0
    variable min_len   20.0
    # TopVia2: cut, cut spacing, enclosure by TopMetal1 and TopMetal2
    variable cut       0.9
    variable cut_space 1.06
    variable enclosure 0.5
}

proc top_grid::boxes {net layer_name} {
    set boxes {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} continue
            if {[[$sbox getTechLayer] getName] ne $layer_name} continue
            lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
    }
    return $boxes
}

# The via between a TopMetal1 strap of width w and a finger of height h,
# both in dbu: one column of cuts for each 1.96 um of the strap's width
# that the enclosure leaves, and as many rows as the finger holds.
proc top_grid::via {block tech w h} {
    variable cut
    variable cut_space
    variable enclosure
    set name "top_finger_via_${w}_${h}"
    set via [$block findVia $name]
    if {$via ne "NULL"} { return $via }
    set c   [ord::microns_to_dbu $cut]
    set s   [ord::microns_to_dbu $cut_space]
    set e   [ord::microns_to_dbu $enclosure]
    set cols [expr {max(1, ($w - 2 * $e + $s) / ($c + $s))}]
    set rows [expr {max(1, ($h - 2 * $e + $s) / ($c + $s))}]
    set via [odb::dbVia_create $block $name]
    set hw [expr {$w / 2}]
    set hh [expr {$h / 2}]
    odb::dbBox_create $via [$tech findLayer TopMetal1] [expr {-$hw}] [expr {-$hh}] $hw $hh
    odb::dbBox_create $via [$tech findLayer TopMetal2] [expr {-$hw}] [expr {-$hh}] $hw $hh
    set span_x [expr {$cols * $c + ($cols - 1) * $s}]
    set span_y [expr {$rows * $c + ($rows - 1) * $s}]
    set cut_layer [$tech findLayer TopVia2]
    for {set i 0} {$i < $cols} {incr i} {
        set x0 [expr {-$span_x / 2 + $i * ($c + $s)}]
        for {set j 0} {$j < $rows} {incr j} {
            set y0 [expr {-$span_y / 2 + $j * ($c + $s)}]
            odb::dbBox_create $via $cut_layer $x0 $y0 [expr {$x0 + $c}] [expr {$y0 + $c}]
        }
    }
    return $via
}

# Free spans of [lo, hi] once the blocked intervals are taken out
proc top_grid::spans {lo hi blocked} {
    set spans {}
    set start $lo
    foreach interval [lsort -integer -index 0 $blocked] {
        lassign $interval a b
        if {$b <= $start} continue
        if {$a >= $hi} break
        if {$a > $start} { lappend spans [list $start $a] }
        set start [expr {max($start, $b)}]
    }
    if {$start < $hi} { lappend spans [list $start $hi] }
    return $spans
}

proc top_grid::add_top_fingers {} {
    variable height
    variable pitch
    variable clearance
    variable min_len
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set tm2   [$tech findLayer TopMetal2]
    set core  [$block getCoreArea]
    set h     [ord::microns_to_dbu $height]
    set p     [ord::microns_to_dbu $pitch]
    set gap   [ord::microns_to_dbu $clearance]
    set shortest [ord::microns_to_dbu $min_len]

    set nets [dict create VDD [$block findNet VDD] VSS [$block findNet VSS]]
    set other {VDD VSS VSS VDD}
    dict for {name net} $nets {
        if {$net eq "NULL"} { error "top_grid: no net $name" }
        dict set straps $name [boxes $net TopMetal2]
        dict set tm1 $name [boxes $net TopMetal1]
        if {![llength [dict get $straps $name]] || ![llength [dict get $tm1 $name]]} {
            error "top_grid: $name has no TopMetal2 or no TopMetal1 strap"
        }
    }
    set obstructions {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq "TopMetal2"} {
            lappend obstructions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    # VDD fingers start half a pitch above the core's edge, VSS fingers
    # half a finger pitch above them
    set counts [dict create VDD 0 VSS 0 VDD_vias 0 VSS_vias 0]
    set y_first [expr {[$core yMin] + $p / 2}]
    dict for {name net} $nets {
        set offset [expr {$name eq "VDD" ? 0 : $p / 2}]
        set swire [lindex [$net getSWires] 0]
        for {set yc [expr {$y_first + $offset}]} {$yc + $h / 2 + $gap <= [$core yMax]} {incr yc $p} {
            set y0 [expr {$yc - $h / 2}]
            set y1 [expr {$y0 + $h}]
            set blocked {}
            foreach box [concat [dict get $straps [dict get $other $name]] $obstructions] {
                lassign $box bx0 by0 bx1 by1
                if {$by1 + $gap <= $y0 || $by0 - $gap >= $y1} continue
                lappend blocked [list [expr {$bx0 - $gap}] [expr {$bx1 + $gap}]]
            }
            foreach span [spans [expr {[$core xMin] + $gap}] [expr {[$core xMax] - $gap}] $blocked] {
                lassign $span x0 x1
                if {$x1 - $x0 < $shortest} continue
                odb::dbSBox_create $swire $tm2 $x0 $y0 $x1 $y1 STRIPE
                dict incr counts $name
                foreach box [dict get $tm1 $name] {
                    lassign $box bx0 by0 bx1 by1
                    if {$bx0 < $x0 || $bx1 > $x1 || $by0 > $y0 || $by1 < $y1} continue
                    set via [via $block $tech [expr {$bx1 - $bx0}] $h]
                    odb::dbSBox_create $swire $via [expr {($bx0 + $bx1) / 2}] $yc STRIPE
                    dict incr counts ${name}_vias
                }
            }
        }
    }
    return $counts
}
