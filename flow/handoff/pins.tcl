# ---------------------------------------------------------------
# pins.tcl: pin order table of the final layout
# ---------------------------------------------------------------

source $::env(HANDOFF_DIR)/common.tcl
source $::env(HANDOFF_DIR)/outline.tcl

read_db $final.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
lassign [die_box $block] die_x die_y die_x1 die_y1

# Interface of a port by its name; the first pattern that matches wins
set interfaces {
    pix_t*  "pixel stream"
    pix_*   "pixel clock and reset"
    rec_t*  "record stream"
    ring_*  "configuration ring"
    scan_*  "scan"
    test_*  "scan"
}

proc interface_of {bterm} {
    if {[$bterm getSigType] in {POWER GROUND}} { return "supply" }
    foreach {pattern name} $::interfaces {
        if {[string match $pattern [$bterm getName]]} { return $name }
    }
    return ""
}

# Edges of the outline that a pin box touches: the die's four sides,
# then the sides of the notch
proc sides_of {box} {
    lassign $box x0 y0 x1 y1
    set sides {}
    if {$x0 == $::die_x}  { lappend sides left }
    if {$x1 == $::die_x1} { lappend sides right }
    if {$y0 == $::die_y}  { lappend sides bottom }
    if {$y1 == $::die_y1} { lappend sides top }
    foreach keepout [keepout_boxes [ord::get_db_block]] {
        lassign $keepout k_x0 k_y0 k_x1 k_y1
        set along_y [expr {$y1 > $k_y0 && $y0 < $k_y1}]
        set along_x [expr {$x1 > $k_x0 && $x0 < $k_x1}]
        if {$along_y && $x1 == $k_x0} { lappend sides "notch left" }
        if {$along_y && $x0 == $k_x1} { lappend sides "notch right" }
        if {$along_x && $y0 == $k_y1} { lappend sides "notch top" }
        if {$along_x && $y1 == $k_y0} { lappend sides "notch bottom" }
    }
    return $sides
}

set side_order {left top right bottom {notch left} {notch top} {notch right} {notch bottom}}
set rows {}
foreach bterm [$block getBTerms] {
    set interface [interface_of $bterm]
    if {$interface eq ""} {
        error "pins: no interface for port [$bterm getName]"
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            set sides [sides_of $rect]
            if {![llength $sides]} {
                error "pins: port [$bterm getName] has a shape off the outline's edges"
            }
            lassign $rect x0 y0 x1 y1
            set x [expr {($x0 + $x1) / 2.0 - $die_x}]
            set y [expr {($y0 + $y1) / 2.0 - $die_y}]
            set rank [lsearch $side_order [lindex $sides 0]]
            set along [expr {[lindex $sides 0] in {top bottom {notch top} {notch bottom}} ? $x : $y}]
            lappend rows [list $rank $along [$bterm getName] [string tolower [$bterm getIoType]] $interface \
                [join $sides " and "] [[$box getTechLayer] getName] \
                [format %.3f [expr {$x / $dbu}]] [format %.3f [expr {$y / $dbu}]] \
                [format %.3f [expr {($x1 - $x0) / double($dbu)}]] [format %.3f [expr {($y1 - $y0) / double($dbu)}]]]
        }
    }
}

# Ports along each edge in order, with the pin centre measured from
# the die's lower-left corner
set table $handoff/${top}_pins.csv
set handle [open $table w]
puts $handle "port,direction,interface,side,layer,x_um,y_um,width_um,height_um"
foreach row [lsort -index 0 -integer [lsort -index 1 -real $rows]] {
    puts $handle [join [lrange $row 2 end] ","]
}
close $handle
puts "pins: wrote $table, [llength $rows] pin shapes of [llength [$block getBTerms]] ports"
