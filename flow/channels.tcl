# ---------------------------------------------------------------
# channels.tcl: fences for the macro channels' registers
# ---------------------------------------------------------------

# Each macro's read register, BIST collar and tie cells are fenced into
# the channel in front of its pins, and everything else is kept out. In
# the line-buffer channels the word registers, the pair registers and
# the intake's write word stay beside the macros as well, so that only
# 16-bit pixel pairs cross the channel mouth.
#
# The global placer diverged with the channels as regions, so the
# channels' cells are placed here beside the pins they serve and held
# while the rest is placed; left to the placer, the read multiplexers
# strayed into the logic band and repair buffered the macro outputs. The fences then
# bind the legalizer, and are removed after it.

set channel_single 50.4
set row_height 3.78

proc is_flop {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] && ![string match sg13g2_slgcp* [$master getName]]}]
}

proc is_logic {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && ![$master isSequential] && ![string match sg13g2_tie* [$master getName]]}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# driver instance of an input pin's net, or NULL
proc driver_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "NULL" }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { return [$other getInst] }
    }
    return "NULL"
}

# flip-flops whose Q net name matches a pattern; the database escapes
# the brackets of bus names, and the pattern is matched without them
proc flops_by_q {block pattern} {
    set found {}
    foreach net [$block getNets] {
        if {![string match $pattern [string map {\\ {}} [$net getName]]]} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [is_flop [$iterm getInst]]} {
                lappend found [$iterm getInst]
            }
        }
    }
    return $found
}

# logic cells in the fan-in of the given flip-flops' data pins
proc fanin_logic {flops depth} {
    set cone [dict create]
    set frontier {}
    foreach flop $flops {
        foreach iterm [$flop getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend frontier [driver_of $iterm]
            }
        }
    }
    for {set level 0} {$level < $depth && [llength $frontier]} {incr level} {
        set next {}
        foreach inst $frontier {
            if {$inst eq "NULL" || ![is_logic $inst] || [dict exists $cone [$inst getName]]} continue
            dict set cone [$inst getName] $inst
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend next [driver_of $iterm]
                }
            }
        }
        set frontier $next
    }
    return [dict values $cone]
}

# ---------------------------------------------------------------
# Members of each macro's fence
# ---------------------------------------------------------------

set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

# Read registers: the flip-flops behind each macro's data outputs,
# through the test-mode multiplexer
set members [dict create]
foreach macro $macros {
    set name [$macro getName]
    dict set members $name {}
    set frontier {}
    foreach iterm [$macro getITerms] {
        if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend frontier [$iterm getNet]
        }
    }
    for {set level 0} {$level < 3 && [llength $frontier]} {incr level} {
        set next {}
        foreach net $frontier {
            foreach load [$net getITerms] {
                set inst [$load getInst]
                if {![$load isInputSignal] || [[$inst getMaster] isBlock]} continue
                if {[is_flop $inst]} {
                    dict lappend members $name $inst
                } elseif {[is_logic $inst] && [output_net $inst] ne "NULL"} {
                    lappend next [output_net $inst]
                }
            }
        }
        set frontier $next
    }
}

# Line buffers also keep their word and pair registers, and the first
# one the intake's write word
for {set k 0} {$k < 4} {incr k} {
    set name [[find_macro u_lb_ram$k] getName]
    dict lappend members $name {*}[flops_by_q $block "u_intake.g_word\\\[$k\\\].held*"]
    dict lappend members $name {*}[flops_by_q $block "u_intake.g_word\\\[$k\\\].pair_q*"]
}
dict lappend members [[find_macro u_lb_ram0] getName] {*}[flops_by_q $block "u_intake.assembly*"]

# BIST collars: each compare and fail flip-flop goes with the macro whose
# read register feeds most of its fan-in; the shared strobes get no owner
set owner [dict create]
dict for {name flops} $members {
    foreach flop $flops { dict set owner [$flop getName] $name }
}
foreach flop [flops_by_q $block "u_bist.*u_collar*"] {
    set votes [dict create]
    foreach cell [fanin_logic [list $flop] 12] {
        foreach iterm [$cell getITerms] {
            if {![$iterm isInputSignal]} continue
            set driver [driver_of $iterm]
            if {$driver ne "NULL" && [dict exists $owner [$driver getName]]} {
                dict incr votes [dict get $owner [$driver getName]]
            }
        }
    }
    if {[dict size $votes] == 0} continue
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    dict lappend members $best $flop
}

# Logic in the members' fan-in whose every load is a member, and the
# clock gates and tie cells that serve only members or the macro
set fenced [dict create]
dict for {name flops} $members {
    foreach flop $flops { dict set fenced [$flop getName] $name }
}
dict for {name flops} $members {
    set cone [fanin_logic $flops 6]
    foreach cell $cone { dict set fenced [$cell getName] $name }
    set changed 1
    while {$changed} {
        set changed 0
        foreach cell $cone {
            if {[dict get $fenced [$cell getName]] ne $name} continue
            set net [output_net $cell]
            if {$net eq "NULL"} continue
            foreach load [$net getITerms] {
                set inst [$load getInst]
                if {$inst eq $cell || ![$load isInputSignal]} continue
                if {![dict exists $fenced [$inst getName]] || [dict get $fenced [$inst getName]] ne $name} {
                    dict set fenced [$cell getName] ""
                    set changed 1
                    break
                }
            }
        }
    }
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_tie* $master] && ![string match sg13g2_slgcp* $master]} continue
    set net [output_net $inst]
    if {$net eq "NULL"} continue
    set home ""
    foreach load [$net getITerms] {
        set other [$load getInst]
        if {$other eq $inst} continue
        set here ""
        if {[[$other getMaster] isBlock]} {
            set here [$other getName]
        } elseif {[dict exists $fenced [$other getName]]} {
            set here [dict get $fenced [$other getName]]
        }
        if {$here eq "" || ($home ne "" && $here ne $home)} {
            set home ""
            break
        }
        set home $here
    }
    if {$home ne ""} { dict set fenced [$inst getName] $home }
}

# ---------------------------------------------------------------
# Channel boxes
# ---------------------------------------------------------------

# A macro's pins face left when it is turned R270. Facing macros share
# the channel between their pin edges; a macro that faces no other gets
# a strip of its own in front of its pins.
set regions [dict create]
foreach macro $macros {
    set box   [$macro getBBox]
    set left  [expr {[$macro getOrient] eq "R270"}]
    set edge  [expr {$left ? [$box xMin] : [$box xMax]}]
    set x0 ""
    set x1 ""
    foreach other $macros {
        if {$other eq $macro} continue
        set other_box  [$other getBBox]
        set other_left [expr {[$other getOrient] eq "R270"}]
        if {$other_left == $left} continue
        if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
        if {$left && [$other_box xMax] <= $edge && $edge - [$other_box xMax] < [dbu 200]} {
            set x0 [$other_box xMax]
            set x1 $edge
        } elseif {!$left && [$other_box xMin] >= $edge && [$other_box xMin] - $edge < [dbu 200]} {
            set x0 $edge
            set x1 [$other_box xMin]
        }
    }
    if {$x0 eq ""} {
        set x0 [expr {$left ? $edge - [dbu $channel_single] : $edge}]
        set x1 [expr {$left ? $edge : $edge + [dbu $channel_single]}]
    }
    set key "$x0 $x1"
    set y0 [$box yMin]
    set y1 [$box yMax]
    if {[dict exists $regions $key]} {
        lassign [dict get $regions $key] - old_y0 old_y1 names
        set y0 [expr {min($y0, $old_y0)}]
        set y1 [expr {max($y1, $old_y1)}]
    } else {
        set names {}
    }
    lappend names [$macro getName]
    dict set regions $key [list $key $y0 $y1 $names]
}

# ---------------------------------------------------------------
# Placement beside the pins
# ---------------------------------------------------------------

# Each fenced cell goes to the mean of the macro pins on its nets, or
# failing that of the fenced cells it connects to, in the channel it
# belongs to. Nets of more than 16 pins (clocks, test mode, scan enable)
# say nothing of place. Rows are filled from the side its pins are on.
proc channel_of {home} {
    dict for {key entry} $::regions {
        if {[lsearch -exact [lindex $entry 3] $home] >= 0} { return $key }
    }
    return ""
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set targets [dict create]
foreach pass {pins cells cells cells} {
    dict for {inst_name home} $fenced {
        if {$home eq "" || [dict exists $targets $inst_name]} continue
        set inst [$block findInst $inst_name]
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            if {[llength [$net getITerms]] > 16} continue
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {$cell eq $inst} continue
                if {$pass eq "pins" && [[$cell getMaster] isBlock]} {
                    lassign [pin_centre $other] x y
                    lappend xs $x
                    lappend ys $y
                } elseif {$pass eq "cells" && [dict exists $targets [$cell getName]]} {
                    lassign [dict get $targets [$cell getName]] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {[llength $ys] == 0} continue
        set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
        set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
        dict set targets $inst_name [list $x $y]
    }
}

# The pair registers feed the column sums in the logic band, so they
# stand at the channel mouth and only their 16 outputs run down from it
foreach flop [flops_by_q $block "u_intake.g_word\\\[*\\\].pair_q*"] {
    set name [$flop getName]
    if {![dict exists $targets $name]} continue
    set key [channel_of [dict get $fenced $name]]
    lassign [dict get $targets $name] x y
    dict set targets $name [list $x [lindex [dict get $regions $key] 1]]
}

# Free width of each channel row, as the next free x from each side
set site [dbu 0.48]
set rows_by_channel [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict for {key entry} $regions {
        lassign $key x0 x1
        lassign $entry - y0 y1
        if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMin] < $y0 || [$box yMax] > $y1} continue
        set origin [$box xMin]
        set left  [expr {max($origin, $origin + (($x0 - $origin + $site - 1) / $site) * $site)}]
        set right [expr {min([$box xMax], $origin + (($x1 - $origin) / $site) * $site)}]
        if {$right - $left < 10 * $site} continue
        dict lappend rows_by_channel $key [list [$box yMin] $left $right [$row getOrient]]
    }
}
set free [dict create]
dict for {key rows} $rows_by_channel {
    foreach row $rows {
        lassign $row y xmin xmax
        dict set free "$key $y" [list $xmin $xmax]
    }
}

set placed 0
set order {}
dict for {inst_name target} $targets {
    lappend order [list $inst_name {*}$target]
}
foreach entry [lsort -real -index 2 $order] {
    lassign $entry inst_name tx ty
    set inst  [$block findInst $inst_name]
    set key   [channel_of [dict get $fenced $inst_name]]
    if {$key eq "" || ![dict exists $rows_by_channel $key]} continue
    lassign $key x0 x1
    set width [[$inst getMaster] getWidth]
    set from_left [expr {$tx < ($x0 + $x1) / 2}]
    set rows [lsort -integer -index 0 [dict get $rows_by_channel $key]]
    set rows [lsort -command [list apply {{ty a b} {
        expr {abs([lindex $a 0] - $ty) < abs([lindex $b 0] - $ty) ? -1 : 1}
    }} $ty] $rows]
    foreach row $rows {
        set y [lindex $row 0]
        lassign [dict get $free "$key $y"] left right
        if {$right - $left < $width} continue
        if {$from_left} {
            set x $left
            dict set free "$key $y" [list [expr {$left + $width}] $right]
        } else {
            set x [expr {$right - $width}]
            set x [expr {$x - ($x - [lindex $row 1]) % $site}]
            dict set free "$key $y" [list $left $x]
        }
        $inst setOrient [lindex $row 3]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr placed
        break
    }
}
set unplaced 0
dict for {inst_name home} $fenced {
    if {$home ne "" && ![dict exists $targets $inst_name]} {
        incr unplaced
    }
}
puts "channels: $placed cells placed beside their pins, $unplaced without a target"

# ---------------------------------------------------------------
# Fences for the legalizer
# ---------------------------------------------------------------

proc channel_fences {} {
    set block [ord::get_db_block]
    set index 0
    dict for {key entry} $::regions {
        lassign $entry - y0 y1 names
        lassign $key x0 x1
        # The fence is the rows inside the channel, so that its edges lie
        # on the row and site grid
        set rows [dict get $::rows_by_channel $key]
        set x0 [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 1}]]
        set x1 [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 2}]]
        set y0 [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 0}]]
        set y1 [expr {[tcl::mathfunc::max {*}[lmap row $rows {lindex $row 0}]] + [dbu $::row_height]}]
        set region [odb::dbRegion_create $block channel_$index]
        $region setRegionType EXCLUSIVE
        odb::dbBox_create $region $x0 $y0 $x1 $y1
        set group [odb::dbGroup_create $region channel_$index]
        set count 0
        set area 0.0
        dict for {inst_name home} $::fenced {
            if {[lsearch -exact $names $home] < 0} continue
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} continue
            $group addInst $inst
            incr count
            set master [$inst getMaster]
            set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
        # Cells that placement and repair left in the channel stay there,
        # since rows above the channel mouth lie out of the legalizer's reach
        set others 0
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
            lassign [$inst getLocation] x y
            if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} continue
            $group addInst $inst
            incr others
            set master [$inst getMaster]
            set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
        set box_area [expr {[um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
        puts [format "channels: %-10s %6.1f um of rows %5d cells and %5d others %5.1f%% full  %s" channel_$index \
            [um [expr {$x1 - $x0}]] $count $others [expr {100.0 * $area / $box_area}] [join $names " "]]
        incr index
    }
}

# The channels' own cells take their row's orientation when they are
# placed, since the legalizer leaves a FIRM cell as it stands, and they
# stay FIRM through legalization, which moves the repair buffers and
# shared tie cells that landed on them. Released before it, they were
# pushed along the channel, read registers by more than 100 um (run r14's
# first placement): the middle of the channel between u_lb_ram0 and
# u_lb_ram1 emptied, and its two ends held most of 562 overflow in global
# routing, against 32 in run r13.
proc release_channel_cells {} {
    set block [ord::get_db_block]
    set released 0
    dict for {inst_name home} $::fenced {
        set inst [$block findInst $inst_name]
        if {$inst ne "NULL" && [$inst getPlacementStatus] eq "FIRM"} {
            $inst setPlacementStatus PLACED
            incr released
        }
    }
    puts "channels: $released cells released after legalization"
}

# ---------------------------------------------------------------
# Blockages for the global placer
# ---------------------------------------------------------------

# The channels' own cells are placed and held by now. Hard blockages
# over the channels keep every other cell out of them during global
# placement: left free, the placer put logic that serves no macro pin
# deep in the channels (743 such cells in the label channel of run r06),
# whose wires then detoured around the macros and drove slews up to
# 3.6 ns. The blockages come off before repair and legalization, so that
# buffers on the channels' own nets can still stand beside their pins.
proc channel_blockages {} {
    set block [ord::get_db_block]
    set blockages {}
    dict for {key entry} $::regions {
        set rows [dict get $::rows_by_channel $key]
        set x0 [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 1}]]
        set x1 [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 2}]]
        set y0 [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 0}]]
        set y1 [expr {[tcl::mathfunc::max {*}[lmap row $rows {lindex $row 0}]] + [dbu $::row_height]}]
        lappend blockages [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    }
    puts "channels: [llength $blockages] channels blocked for global placement"
    return $blockages
}
