# ---------------------------------------------------------------
# report_trunk_pins.tcl: trunk pins above supply via stacks
# ---------------------------------------------------------------
#
# usage: TRUNK_ODB=DATABASE.odb openroad -no_init -exit scripts/report_trunk_pins.tcl
#
# For each pin of a pix_clk trunk net (the trunk script's tree walk), the
# horizontal distance from the pin to the nearest Metal2 shape of a supply
# via stack on either rail of the cell's row, and whether the net keeps a
# Metal2 wire under twice the minimum width.

set clock_port pix_clk
set near       0.44

proc fail {text} {
    puts "FAIL trunk_pins: $text"
    exit 1
}

if {![info exists ::env(TRUNK_ODB)] || ![file exists $::env(TRUNK_ODB)]} {
    fail "missing database (TRUNK_ODB)"
}
read_db $::env(TRUNK_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set scale [$block getDbUnitsPerMicron]
set metal2 [$tech findLayer Metal2]

# ---------------------------------------------------------------
# Tree
# ---------------------------------------------------------------

source [file join [file dirname [info script]] clock_passed_net.tcl]

set port [$block findBTerm $clock_port]
if {$port eq "NULL" || [$port getNet] eq "NULL"} { fail "no $clock_port port net" }
set trunk {}
set seen [dict create]
set front [list [$port getNet]]
while {[llength $front]} {
    set next {}
    foreach net $front {
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set below {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set output [passed_net $iterm]
            if {$output ne "NULL"} { lappend below $output }
        }
        if {[llength $below]} {
            lappend trunk $net
            lappend next {*}$below
        }
    }
    set front $next
}
if {![llength $trunk]} { fail "no trunk net found below $clock_port" }

# ---------------------------------------------------------------
# Supply via stacks on Metal2
# ---------------------------------------------------------------

# Binned by rail: the y of the rail each shape straddles
set stacks [dict create]
set shapes 0
foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set parts {}
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                lassign [$box getViaXY] x y
                foreach part [$via getBoxes] {
                    if {[$part getTechLayer] ne $metal2} continue
                    lappend parts [list [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
                        [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
                }
            } elseif {[$box getTechLayer] eq $metal2} {
                lappend parts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            foreach part $parts {
                lassign $part x0 y0 x1 y1
                dict lappend stacks [expr {($y0 + $y1) / 2}] [list $x0 $x1 [$net getName]]
                incr shapes
            }
        }
    }
}
if {!$shapes} { fail "no supply shape on Metal2" }

proc rail_shapes {y} {
    set found {}
    dict for {rail list} $::stacks {
        if {abs($rail - $y) <= 300} { lappend found {*}$list }
    }
    return $found
}

# ---------------------------------------------------------------
# Pins
# ---------------------------------------------------------------

proc narrow_metal2 {net} {
    if {[$net getWire] eq "NULL"} { return 0 }
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
            set shape [odb::dbWirePathShape_shape_get $piece]
            if {[$shape isVia] || [$shape getTechLayer] ne $::metal2} continue
            if {min([$shape getDX], [$shape getDY]) < 2 * [$::metal2 getWidth]} { return 1 }
        }
    }
    return 0
}

set rail_cache [dict create]
set pins 0
set over 0
set close 0
set close_nets [dict create]
set narrow_nets [dict create]
foreach net $trunk {
    set narrow [narrow_metal2 $net]
    if {$narrow} { dict set narrow_nets [$net getName] 1 }
    foreach iterm [$net getITerms] {
        incr pins
        set inst [$iterm getInst]
        set cell [$inst getBBox]
        set pin [$iterm getBBox]
        set best ""
        foreach y [list [$cell yMin] [$cell yMax]] {
            if {![dict exists $rail_cache $y]} { dict set rail_cache $y [rail_shapes $y] }
            foreach shape [dict get $rail_cache $y] {
                lassign $shape x0 x1 name
                set gap [expr {max(0, max($x0 - [$pin xMax], [$pin xMin] - $x1))}]
                if {$best eq "" || $gap < $best} { set best $gap }
            }
        }
        if {$best eq "" || $best > round($near * $scale)} continue
        if {$best == 0} { incr over }
        incr close
        dict set close_nets [$net getName] $narrow
        puts [format "trunk_pins: %-48s %-44s %-4s %6.3f um%s" [$net getName] [$inst getName] \
            [[$iterm getMTerm] getName] [expr {double($best) / $scale}] [expr {$narrow ? "  narrow" : ""}]]
    }
}
set close_narrow 0
dict for {name narrow} $close_nets { incr close_narrow $narrow }
puts "trunk_pins: [llength $trunk] trunk nets, $pins pins"
puts "trunk_pins: $close pins within $near um of a supply via stack on a rail of their row, $over of them over one"
puts "trunk_pins: [dict size $close_nets] nets hold such a pin, $close_narrow of them with a Metal2 wire under twice the minimum width"
puts "trunk_pins: [dict size $narrow_nets] trunk nets with a Metal2 wire under twice the minimum width"
