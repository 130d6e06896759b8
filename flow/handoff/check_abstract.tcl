# ---------------------------------------------------------------
# check_abstract.tcl: LEF abstract read back against the layout
# ---------------------------------------------------------------

source $::env(HANDOFF_DIR)/common.tcl
source $::env(HANDOFF_DIR)/outline.tcl

set lef [expr {[info exists ::env(HANDOFF_LEF)] ? $::env(HANDOFF_LEF) : "$handoff/$top.lef"}]
if {![file exists $lef]} {
    fail abstract "missing $lef"
    finish abstract ""
}

read_db $final.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
lassign [die_box $block] die_x die_y die_x1 die_y1

# Layout boxes counted from the die's lower-left corner, as in the LEF
proc shifted {box} {
    lassign $box x0 y0 x1 y1
    return [list [expr {$x0 - $::die_x}] [expr {$y0 - $::die_y}] [expr {$x1 - $::die_x}] [expr {$y1 - $::die_y}]]
}

proc box_of {object} {
    return [list [$object xMin] [$object yMin] [$object xMax] [$object yMax]]
}

set outline [lmap box [layout_outline $block] {shifted $box}]
set die     [shifted [die_box $block]]
set notch   [region::combine subtract [list $die] $outline]

# ---------------------------------------------------------------
# The abstract in a database of its own
# ---------------------------------------------------------------

set fresh [odb::dbDatabase_create]
odb::read_lef $fresh $::env(TECH_LEF)
set library [odb::read_lef $fresh $lef]
set master ""
if {$library ne "NULL"} {
    set master [$library findMaster $top]
}
if {$master eq "" || $master eq "NULL"} {
    fail abstract "$lef holds no macro $top"
    finish abstract ""
}
set scale [expr {double($dbu) / [[$fresh getTech] getDbUnitsPerMicron]}]

# Master boxes in the layout's units
proc master_box {box} {
    return [lmap value [box_of $box] {expr {round($value * $::scale)}}]
}

# ---------------------------------------------------------------
# Size and outline
# ---------------------------------------------------------------

set size [list 0 0 [expr {round([$master getWidth] * $scale)}] [expr {round([$master getHeight] * $scale)}]]
if {$size ne $die} {
    fail abstract "size [lrange $size 2 3] against the die [lrange $die 2 3]"
}

set overlap {}
set obstructions {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {[[$box getTechLayer] getType] eq "OVERLAP"} {
        lappend overlap [master_box $box]
    } else {
        dict lappend obstructions $layer [master_box $box]
    }
}
set lef_outline [region::combine union $overlap]
if {$lef_outline ne [region::combine union $outline]} {
    fail abstract "outline $lef_outline against the layout's $outline"
}

# ---------------------------------------------------------------
# Pins
# ---------------------------------------------------------------

set layout_pins {}
foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] {*}[shifted [box_of $box]]]
        }
    }
    dict set layout_pins [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] [lsort $shapes]]
}

set lef_pins {}
foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] {*}[master_box $box]]
        }
    }
    dict set lef_pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [lsort $shapes]]
}

foreach name [lsort -dictionary [dict keys $layout_pins]] {
    if {![dict exists $lef_pins $name]} {
        fail abstract "pin $name is missing"
        continue
    }
    lassign [dict get $layout_pins $name] io sig shapes
    lassign [dict get $lef_pins $name] lef_io lef_sig lef_shapes
    if {$lef_io ne $io || $lef_sig ne $sig} {
        fail abstract "pin $name is $lef_io $lef_sig, the layout's $io $sig"
    }
    if {$lef_shapes ne $shapes} {
        fail abstract "pin $name shapes {$lef_shapes}, the layout's {$shapes}"
    }
}
foreach name [dict keys $lef_pins] {
    if {![dict exists $layout_pins $name]} { fail abstract "pin $name is not in the layout" }
}

# Every pin shape lies inside the outline and touches its edge
set signal_pins 0
dict for {name entry} $lef_pins {
    foreach shape [lindex $entry 2] {
        set box [lrange $shape 1 4]
        if {[llength [region::combine subtract [list $box] $outline]]} {
            fail abstract "pin $name shape $shape lies outside the outline"
        } elseif {![llength [region::combine subtract [list [region::bloat $box 1]] $outline]]} {
            fail abstract "pin $name shape $shape does not reach the outline's edge"
        }
    }
    if {[lindex $entry 1] ni {POWER GROUND}} { incr signal_pins }
}

# ---------------------------------------------------------------
# Supply taps
# ---------------------------------------------------------------

set taps 0
set tap_list [expr {[info exists ::env(HANDOFF_TAPS)] ? $::env(HANDOFF_TAPS) : {}}]
foreach {net layer x y} $tap_list {
    set point_x [expr {round($x * $dbu)}]
    set point_y [expr {round($y * $dbu)}]
    set found 0
    if {[dict exists $lef_pins $net]} {
        foreach shape [lindex [dict get $lef_pins $net] 2] {
            lassign $shape shape_layer x0 y0 x1 y1
            if {$shape_layer ne $layer || $point_x < $x0 || $point_x > $x1 || $point_y < $y0 || $point_y > $y1} continue
            if {$x0 == 0 || $y0 == 0 || $x1 == [lindex $die 2] || $y1 == [lindex $die 3]} { set found 1 }
        }
    }
    if {!$found} {
        fail abstract "no $net pin on $layer at the edge covers the tap at $x $y um"
    }
    incr taps
}
if {!$taps} {
    fail abstract "no supply tap given (HANDOFF_TAPS)"
}

# ---------------------------------------------------------------
# Obstructions
# ---------------------------------------------------------------

# Nothing of the abstract covers the notch, and each routing layer is
# obstructed over the outline but for the pins and the minimum-spacing
# ring around each signal pin
dict for {layer boxes} $obstructions {
    set inside [region::combine intersect $boxes $notch]
    if {[llength $inside]} {
        fail abstract "$layer obstruction covers the notch at [lindex $inside 0]"
    }
}
dict for {name entry} $lef_pins {
    foreach shape [lindex $entry 2] {
        if {[llength [region::combine intersect [list [lrange $shape 1 4]] $notch]]} {
            fail abstract "pin $name covers the notch"
        }
    }
}

set fresh_tech [$fresh getTech]
set covered_layers 0
foreach layer [$fresh_tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set name [$layer getName]
    set free [expr {[dict exists $obstructions $name] ? [dict get $obstructions $name] : {}}]
    dict for {pin entry} $lef_pins {
        set ring [expr {[lindex $entry 1] in {POWER GROUND} ? 0 : round([$layer getSpacing] * $scale)}]
        foreach shape [lindex $entry 2] {
            if {[lindex $shape 0] eq $name} { lappend free [region::bloat [lrange $shape 1 4] $ring] }
        }
    }
    set open [region::combine subtract $outline $free]
    if {[llength $open]} {
        fail abstract "$name is not obstructed over [llength $open] parts of the outline, first [lindex $open 0]"
    } else {
        incr covered_layers
    }
}

# ---------------------------------------------------------------
# Layout inside the outline
# ---------------------------------------------------------------

# Cells, supply shapes and every routed point, the latter widened by
# its layer's width so that a wire of twice the width still counts
set outside 0
proc outside_outline {box} {
    lassign $box x0 y0 x1 y1
    foreach part $::outline {
        lassign $part part_x0 part_y0 part_x1 part_y1
        if {$x0 >= $part_x0 && $y0 >= $part_y0 && $x1 <= $part_x1 && $y1 <= $part_y1} { return 0 }
    }
    return [llength [region::combine subtract [list $box] $::outline]]
}
foreach inst [$block getInsts] {
    if {[outside_outline [shifted [box_of [$inst getBBox]]]]} {
        incr outside
        if {$outside <= 5} { fail abstract "cell [$inst getName] lies outside the outline" }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[outside_outline [shifted [box_of $sbox]]]} {
                incr outside
                if {$outside <= 5} { fail abstract "[$net getName] supply shape [box_of $sbox] lies outside the outline" }
            }
        }
    }
}
set decoder [odb::new_dbWireDecoder]
set points 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode != $odb::dbWireDecoder_POINT && $opcode != $odb::dbWireDecoder_POINT_EXT} continue
        incr points
        lassign [$decoder getPoint] x y
        set width [[$decoder getLayer] getWidth]
        if {[outside_outline [shifted [list [expr {$x - $width}] [expr {$y - $width}] [expr {$x + $width}] [expr {$y + $width}]]]]} {
            incr outside
            if {$outside <= 5} { fail abstract "[$net getName] wire at $x $y lies outside the outline" }
        }
    }
}
odb::delete_dbWireDecoder $decoder

finish abstract [format "%s matches the layout: %d pins (%d signal), outline of %d boxes, %d supply taps, %d routing layers obstructed, %d cells and %d routed points inside" \
    [file tail $lef] [dict size $lef_pins] $signal_pins [llength $outline] $taps $covered_layers [llength [$block getInsts]] $points]
