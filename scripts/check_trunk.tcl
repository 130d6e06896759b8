# ---------------------------------------------------------------
# check_trunk.tcl: pix_clk trunk width and average current
# ---------------------------------------------------------------
#
# usage: TRUNK_ODB=DATABASE.odb openroad -no_init -exit scripts/check_trunk.tcl
#
# The trunk runs from the pix_clk pin to the level above the leaf
# drivers. A leaf driver is a buffer or clock gate that drives register
# or macro clock pins, and the net that feeds it is the trunk's last
# level; a net that only drives clock pins is a leaf net. Every trunk
# net must carry the clock_trunk rule, be drawn at least twice the
# minimum width, and keep C x V x f under 50% of the LEF DC limit.

set volts       1.32
set frequency   116.48e6
set share       0.5
set clock_port  pix_clk
set rule_name   clock_trunk
set shown       10

proc fail {text} {
    puts "FAIL trunk: $text"
    exit 1
}

# ---------------------------------------------------------------
# Design
# ---------------------------------------------------------------

if {![info exists ::env(TRUNK_ODB)] || ![file exists $::env(TRUNK_ODB)]} {
    fail "missing database (TRUNK_ODB)"
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_db $::env(TRUNK_ODB)
source $platform/setRC.tcl
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set scale [$block getDbUnitsPerMicron]

# DCCURRENTDENSITY AVERAGE in mA/um, read from the technology LEF
set limits [dict create]
set lef [open $platform/lef/sg13g2_tech.lef]
set layer ""
while {[gets $lef line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} { set layer $name }
    if {$layer ne "" && [regexp {DCCURRENTDENSITY\s+AVERAGE\s+([0-9.]+)} $line -> value]} {
        dict set limits $layer $value
    }
}
close $lef

# clock routing layers, for nets not routed yet
set clock_layers [expr {[info exists ::env(CLOCK_LAYERS)] ? $::env(CLOCK_LAYERS) : "Metal2-Metal5"}]
lassign [split $clock_layers -] lowest highest
set clock_layers {}
for {set level [[$tech findLayer $lowest] getRoutingLevel]} {$level <= [[$tech findLayer $highest] getRoutingLevel]} {incr level} {
    lappend clock_layers [$tech findRoutingLayer $level]
}

# ---------------------------------------------------------------
# Tree
# ---------------------------------------------------------------

set port [$block findBTerm $clock_port]
if {$port eq "NULL" || [$port getNet] eq "NULL"} { fail "no $clock_port port net" }

source [file join [file dirname [info script]] clock_passed_net.tcl]

# breadth first from the port; gated marks the nets behind a clock gate
set trunk {}
set gated_nets {}
set leaf_nets 0
set mixed 0
set seen [dict create]
set front [list [list [$port getNet] 0]]
while {[llength $front]} {
    set next {}
    foreach entry $front {
        lassign $entry net gated
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set below {}
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set output [passed_net $iterm]
            set master [[$iterm getInst] getMaster]
            if {$output ne "NULL"} {
                lappend below [list $output [expr {$gated || [string match *lgcp* [$master getName]]}]]
            } elseif {![regexp {^sg13g2_(buf|inv)} [$master getName]]} {
                incr sinks
            }
        }
        if {[llength $below]} {
            lappend trunk $net
            if {$gated} { dict set gated_nets [$net getName] 1 }
            if {$sinks} { incr mixed }
            lappend next {*}$below
        } else {
            incr leaf_nets
        }
    }
    set front $next
}
if {![llength $trunk]} { fail "no trunk net found below $clock_port" }
puts "trunk: [llength $trunk] trunk nets below $clock_port ([dict size $gated_nets] behind clock gates,\
    $mixed also reaching clock pins), $leaf_nets leaf nets"

# ---------------------------------------------------------------
# Rule and width
# ---------------------------------------------------------------

# Routed nets are judged by their wires, others by their rule (or the
# default width without one). Each net yields its narrowest wire.
proc narrowest_wire {net} {
    set found {}
    set paths [odb::dbWirePathItr]
    $paths begin [$net getWire]
    set path  [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
            set shape [odb::dbWirePathShape_shape_get $piece]
            if {[$shape isVia]} continue
            set width [expr {min([$shape getDX], [$shape getDY]) / double($::scale)}]
            if {![llength $found] || $width < [lindex $found 1]} { set found [list [$shape getTechLayer] $width] }
        }
    }
    return $found
}

proc narrowest_rule {net} {
    set rule [$net getNonDefaultRule]
    set found {}
    foreach layer $::clock_layers {
        set width [expr {[$layer getWidth] / double($::scale)}]
        if {$rule ne "NULL" && [$rule getLayerRule $layer] ne "NULL"} {
            set width [expr {[[$rule getLayerRule $layer] getWidth] / double($::scale)}]
        }
        if {![llength $found] || $width < [lindex $found 1]} { set found [list $layer $width] }
    }
    return $found
}

if {[catch {estimate_parasitics -placement} message]} { fail "no parasitics: $message" }
set missing {}
set narrow {}
set over {}
set uses {}
set routed 0
foreach net $trunk {
    set name [$net getName]
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne $rule_name} { lappend missing $name }

    if {[$net getWire] ne "NULL"} {
        incr routed
        set source wire
        lassign [narrowest_wire $net] layer width
    } else {
        set source rule
        lassign [narrowest_rule $net] layer width
    }
    if {$width eq ""} { fail "$name has a wire without a routing shape" }
    set minimum [expr {[$layer getMinWidth] / double($scale)}]
    if {$width < 2 * $minimum - 1e-6} {
        lappend narrow [format "%s (%s %s %.3f um, minimum %.3f um)" $name $source [$layer getName] $width $minimum]
    }

    set capacitance [[sta::find_net $name] capacitance [sta::cmd_scene] max]
    set current [expr {$capacitance * $volts * $frequency}]
    set limit [expr {$share * [dict get $limits [$layer getName]] * 1e-3 * $width}]
    lappend uses [list [expr {$current / $limit}] $name $capacitance $current $limit $width]
    if {$current > $limit} { lappend over $name }
}

# ---------------------------------------------------------------
# Report
# ---------------------------------------------------------------

set unrouted [expr {[llength $trunk] - $routed}]
if {$routed} { puts "trunk: note: widths of $routed routed nets read from their wires" }
if {$unrouted} { puts "trunk: note: widths of $unrouted unrouted nets read from their non-default rule" }

puts [format "trunk: %-44s %9s %8s %9s %7s" "net, highest use first" "cap (fF)" "I (mA)" "w (um)" use]
foreach entry [lrange [lsort -real -decreasing -index 0 $uses] 0 [expr {$shown - 1}]] {
    lassign $entry use name capacitance current limit width
    puts [format "trunk: %-44s %9.1f %8.4f %9.3f %6.1f%%" $name [expr {$capacitance * 1e15}] \
        [expr {$current * 1e3}] $width [expr {100 * $use}]]
}
foreach {list text} [list $missing "without the $rule_name rule" $narrow "under twice minimum width" \
                          $over "over [expr {round(100 * $share)}]% of the LEF limit"] {
    foreach item [lrange $list 0 [expr {$shown - 1}]] {
        puts "trunk: $text: $item"
    }
}

set failed 0
if {[llength $missing]} {
    set behind_gates [llength [lmap name $missing { expr {[dict exists $gated_nets $name] ? $name : [continue]} }]]
    puts "FAIL trunk: [llength $missing] of [llength $trunk] trunk nets without the $rule_name rule,\
        $behind_gates of them behind clock gates"
    set failed 1
}
if {[llength $narrow]} {
    puts "FAIL trunk: [llength $narrow] trunk nets drawn under twice minimum width"
    set failed 1
}
if {[llength $over]} {
    puts "FAIL trunk: [llength $over] trunk nets over [expr {round(100 * $share)}]% of the LEF current limit"
    set failed 1
}
if {$failed} { exit 1 }
set worst [lindex [lsort -real -decreasing -index 0 $uses] 0 0]
puts [format "PASS trunk: %d nets with the %s rule, at twice minimum width, worst %.1f%% of the current limit" \
    [llength $trunk] $rule_name [expr {100 * $worst}]]
