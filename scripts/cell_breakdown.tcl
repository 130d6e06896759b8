# ---------------------------------------------------------------
# cell_breakdown.tcl: placed cells by kind, name prefix and unit
# ---------------------------------------------------------------

# Name prefixes of the cells that the flow adds: prefix, class, step.
# The longest matching prefix wins, and a cell that matches none and
# is not synthesized logic fails the script.
set flow_prefixes {
    place                    placement  "global placement, timing-driven"
    fanout                   repair     "repair_design, fanout"
    wire                     repair     "repair_design, long wires"
    load_slew                repair     "repair_design, slew and load"
    max_cap                  repair     "repair_design, capacitance"
    max_length               repair     "repair_design, wire length"
    long_net_buf_            repair     "long-net buffers"
    rebuffer                 setup      "repair_timing, setup"
    hold                     hold       "repair_timing, hold"
    input                    port       "buffer_ports, inputs"
    output                   port       "buffer_ports, outputs"
    clock_trunk_             clock      "clock trunk"
    clock_register_tap       clock      "register taps"
    clock_macro_arm          clock      "macro arms"
    clock_macro_tap          clock      "macro taps"
    clock_split              clock      "tap fanout splits"
    clock_sink_buf_          clock      "far clock sinks, ECO"
    clkbuf_leaf_             clock      "clock tree, leaf buffers"
    clkbuf_regs_             clock      "clock tree, register sink split"
    clkbuf_                  clock      "clock tree, buffers"
    clkload                  clock      "clock tree, dummy loads"
    delaybuf_                clock      "clock tree, delay buffers"
    pix_rst_n_release_delay  reset      "reset release delay, ECO"
    reset_tree               reset      "reset buffer tree"
    scan_out_gate_           scan       "scan-out gates, ECO"
    ANTENNA_                 antenna    "repair_antennas"
    macro_diode_             antenna    "diodes at macro pins and loads"
    tie_shared               tie        "shared tie cells"
}

# repair_tie_fanout names each tie cell after its load (LOAD_N), or
# after the block when it ties a port, so a tie cell matches on what it
# drives rather than on a prefix.
set tie_rule "LOAD_N"

set flow_classes {placement repair setup hold port clock reset scan antenna tie}

# Kinds by master family, first match wins
set kinds {
    flip-flop       {^sg13g2_s?df}
    latch           {^sg13g2_dl[hl]}
    "clock gate"    {^sg13g2_s?lgcp}
    buffer          {^sg13g2_buf}
    "delay cell"    {^sg13g2_dlygate}
    inverter        {^sg13g2_inv}
    "tie cell"      {^sg13g2_tie(hi|lo)$}
    "antenna diode" {^sg13g2_antennanp$}
    macro           {}
    "other logic"   {}
}

# Units in report order; top holds every other hierarchical name
set units {u_intake u_filter u_tracker u_grower.u_alias u_grower.u_merge u_grower u_packer u_ring u_bist top}

proc fail {text} {
    puts "FAIL cells: $text"
    exit 1
}

# ---------------------------------------------------------------
# Database
# ---------------------------------------------------------------

if {![info exists ::env(CELLS_ODB)] || $::env(CELLS_ODB) eq ""} { fail "missing database (CELLS_ODB not set)" }
set odb_path $::env(CELLS_ODB)
set report_path [expr {[info exists ::env(CELLS_REPORT)] && $::env(CELLS_REPORT) ne "" ? $::env(CELLS_REPORT) : "build/own/cells/cells.txt"}]
file delete -force $report_path
if {![file readable $odb_path]} { fail "missing database $odb_path" }
if {[catch {read_db $odb_path} message]} { fail "cannot read $odb_path: $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "no block in $odb_path" }
set dbu_per_um2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]

# ---------------------------------------------------------------
# Classes
# ---------------------------------------------------------------

set prefix_rows {}
foreach {prefix class step} $flow_prefixes {
    lappend prefix_rows [list $prefix $class $step]
}
set by_length [lsort -decreasing -command {apply {{a b} {
    expr {[string length [lindex $a 0]] - [string length [lindex $b 0]]}
}}} $prefix_rows]

proc kind_of {master} {
    if {[$master getType] eq "BLOCK"} { return macro }
    set name [$master getName]
    foreach {kind pattern} $::kinds {
        if {$pattern ne "" && [regexp $pattern $name]} { return $kind }
    }
    return "other logic"
}

proc family_of {name} {
    regsub {_[0-9]+$} $name "" family
    return $family
}

proc is_synthesized {name} {
    return [expr {[regexp {^_[0-9]+_$} $name] || [regexp {^u_[A-Za-z0-9_]*\.} $name] || [string first {$_} $name] >= 0}]
}

proc tie_load_match {inst} {
    set name [$inst getName]
    set load_name ""
    regexp {^(.*)_[0-9]+$} $name -> load_name
    set block_name [$::block getName]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
        foreach load [$net getITerms] {
            if {[[$load getInst] getName] eq $load_name} { return 1 }
        }
        if {[llength [$net getBTerms]] && $block_name in [list $name $load_name]} { return 1 }
    }
    return 0
}

proc prefix_of {inst kind} {
    set name [$inst getName]
    foreach row $::by_length {
        if {[string first [lindex $row 0] $name] == 0} { return [lindex $row 0] }
    }
    if {$kind eq "tie cell" && [tie_load_match $inst]} { return $::tie_rule }
    if {[is_synthesized $name]} { return logic }
    return ""
}

proc unit_of_name {name} {
    if {![regexp {^(u_[A-Za-z0-9_]*)\.(u_[A-Za-z0-9_]*\.)?} $name -> unit sub]} { return "" }
    set nested $unit.[string trimright $sub .]
    if {$sub ne "" && $nested in $::units} { return $nested }
    if {$unit in $::units} { return $unit }
    return top
}

# ---------------------------------------------------------------
# Instances
# ---------------------------------------------------------------

# Counts and areas go into arrays of {cells area} by key
proc tally {table key area} {
    upvar 1 $table counts
    if {![info exists counts($key)]} { set counts($key) [list 0 0.0] }
    lassign $counts($key) cells sum
    set counts($key) [list [incr cells] [expr {$sum + $area}]]
}

proc cells_of {table key} {
    upvar 1 $table counts
    return [expr {[info exists counts($key)] ? [lindex $counts($key) 0] : 0}]
}
proc area_of {table key} {
    upvar 1 $table counts
    return [expr {[info exists counts($key)] ? [lindex $counts($key) 1] : 0.0}]
}

set count 0
set unknown {}
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu_per_um2}]
    if {[$master getType] eq "CORE_SPACER" || [regexp {^sg13g2_(fill|decap)_} $master_name]} {
        tally by_fill $master_name $area
        continue
    }
    if {[$inst getPlacementStatus] ni {PLACED FIXED FIRM LOCKED COVER}} {
        incr unplaced
        continue
    }
    set kind [kind_of $master]
    set prefix [prefix_of $inst $kind]
    if {$prefix eq ""} {
        lappend unknown [$inst getName]
        continue
    }
    set index $count
    incr count
    set index_of([$inst getId]) $index
    set cell_inst($index)   $inst
    set cell_master($index) $master_name
    set cell_kind($index)   $kind
    set cell_prefix($index) $prefix
    set cell_area($index)   $area
}

if {[llength $unknown]} {
    foreach name [lrange $unknown 0 9] { puts "cells: unknown prefix: $name" }
    fail "unknown prefix for [llength $unknown] instances, first: [lindex $unknown 0]"
}
if {$count == 0} { fail "no placed cells in $odb_path" }

set class_of_prefix [dict create logic logic $tie_rule tie]
foreach row $prefix_rows { dict set class_of_prefix [lindex $row 0] [lindex $row 1] }
for {set i 0} {$i < $count} {incr i} {
    set cell_class($i) [dict get $class_of_prefix $cell_prefix($i)]
}

# ---------------------------------------------------------------
# Units by connectivity
# ---------------------------------------------------------------

# Seeds: the cell's own hierarchical name (logic and ties), else the
# first driven net with one
for {set i 0} {$i < $count} {incr i} {
    set unit ""
    if {$cell_class($i) in {logic tie}} { set unit [unit_of_name [$cell_inst($i) getName]] }
    if {$unit eq ""} {
        foreach iterm [$cell_inst($i) getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
            set unit [unit_of_name [$net getName]]
            if {$unit ne ""} break
        }
    }
    set cell_unit($i) $unit
    set cell_seeded($i) [expr {$unit ne ""}]
}

# Neighbours on signal and clock nets of few pins
set neighbour_pins 40
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set iterms [$net getITerms]
    if {[llength $iterms] + [llength [$net getBTerms]] > $neighbour_pins} continue
    set members {}
    foreach iterm $iterms {
        set id [[$iterm getInst] getId]
        if {[info exists index_of($id)]} { lappend members $index_of($id) }
    }
    set members [lsort -unique -integer $members]
    if {[llength $members] < 2} continue
    foreach i $members {
        if {$cell_unit($i) ne ""} continue
        foreach j $members {
            if {$j != $i} { lappend neighbours($i) $j }
        }
    }
}

# Each round, every cell without a unit takes the one held by most of
# its distinct neighbours; ties go to the unit listed first.
set rank [dict create]
foreach unit $units { dict set rank $unit [dict size $rank] }
set pending {}
for {set i 0} {$i < $count} {incr i} {
    if {$cell_unit($i) ne ""} continue
    if {[info exists neighbours($i)]} {
        set neighbours($i) [lsort -unique -integer $neighbours($i)]
        lappend pending $i
    }
}
set rounds 0
while {1} {
    set changes {}
    set waiting {}
    foreach i $pending {
        set votes [dict create]
        foreach j $neighbours($i) {
            if {$cell_unit($j) ne ""} { dict incr votes $cell_unit($j) }
        }
        if {![dict size $votes]} {
            lappend waiting $i
            continue
        }
        set best ""
        dict for {unit votes_for} $votes {
            if {$best eq "" || $votes_for > [dict get $votes $best] ||
                ($votes_for == [dict get $votes $best] && [dict get $rank $unit] < [dict get $rank $best])} {
                set best $unit
            }
        }
        lappend changes $i $best
    }
    if {![llength $changes]} break
    foreach {i unit} $changes { set cell_unit($i) $unit }
    set pending $waiting
    incr rounds
}

# ---------------------------------------------------------------
# Tallies
# ---------------------------------------------------------------

set total_area 0.0
set macro_count 0
set macro_area 0.0
for {set i 0} {$i < $count} {incr i} {
    set area $cell_area($i)
    set kind $cell_kind($i)
    set family [family_of $cell_master($i)]
    set unit [expr {$cell_unit($i) eq "" ? "unassigned" : $cell_unit($i)}]
    tally by_kind   $kind $area
    tally by_family [list $kind $family] $area
    tally by_master [list $cell_master($i) $kind] $area
    if {$kind eq "macro"} {
        incr macro_count
        set macro_area [expr {$macro_area + $area}]
        tally by_unit_macro $unit $area
        continue
    }
    set total_area [expr {$total_area + $area}]
    tally by_prefix $cell_prefix($i) $area
    tally by_class  $cell_class($i) $area
    tally by_unit   $unit $area
    tally unit_class [list $unit $cell_class($i)] 0.0
    if {$cell_class($i) eq "logic"} {
        tally unit_logic $unit $area
        tally unit_logic_kind [list $unit $kind] 0.0
        if {$cell_seeded($i)} { tally unit_seeded_logic $unit 0.0 }
    }

    # tie cells by the pins they hold
    if {$kind eq "tie cell"} {
        set pins {}
        foreach iterm [$cell_inst($i) getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
            foreach load [$net getITerms] {
                set load_kind [kind_of [[$load getInst] getMaster]]
                if {$load eq $iterm || $load_kind eq "antenna diode"} continue
                regsub {\[[0-9]+\]$} [[$load getMTerm] getName] "" pin
                lappend pins "$load_kind $pin"
            }
            if {[llength [$net getBTerms]]} { lappend pins "port" }
        }
        set key [expr {[llength $pins] ? [join [lsort -unique $pins] ", "] : "nothing"}]
        tally tie_cells $key [llength $pins]
    }
}
set placed [expr {$count - $macro_count}]

# sums must agree before anything is written
foreach table {by_kind by_prefix by_class by_unit} {
    set sum 0
    foreach key [array names $table] { incr sum [lindex [set ${table}($key)] 0] }
    if {$table eq "by_kind"} { incr sum -$macro_count }
    if {$sum != $placed} { fail "$table sums to $sum cells, not $placed" }
}

# ---------------------------------------------------------------
# Report
# ---------------------------------------------------------------

# $rows is a list of rows, the first one the heading; the first column
# is aligned left and the rest right
proc table {title rows} {
    set widths {}
    foreach row $rows {
        for {set c 0} {$c < [llength $row]} {incr c} {
            set width [string length [lindex $row $c]]
            if {$c >= [llength $widths]} { lappend widths $width } elseif {$width > [lindex $widths $c]} { lset widths $c $width }
        }
    }
    set lines [list $title ""]
    set first 1
    foreach row $rows {
        set line ""
        for {set c 0} {$c < [llength $row]} {incr c} {
            set width [lindex $widths $c]
            if {$c == 0} {
                append line [format "%-*s" $width [lindex $row $c]]
            } else {
                append line [format "  %*s" $width [lindex $row $c]]
            }
        }
        lappend lines [string trimright $line]
        if {$first} {
            set rule ""
            foreach width $widths { append rule [string repeat - $width] "  " }
            lappend lines [string trimright $rule]
            set first 0
        }
    }
    lappend lines ""
    return [join $lines \n]
}

proc um2 {value} { return [format %.1f $value] }

# the unit table's two area columns
proc format_areas {row} {
    lset row 4 [um2 [lindex $row 4]]
    lset row end-1 [um2 [lindex $row end-1]]
    return $row
}

set out {}
lappend out "Placed cells of $odb_path (block [$block getName])" ""

set fill_total 0
set fill_total_area 0.0
set rows {{master cells {area um2}}}
foreach master [lsort [array names by_fill]] {
    lassign $by_fill($master) cells area
    lappend rows [list $master $cells [um2 $area]]
    incr fill_total $cells
    set fill_total_area [expr {$fill_total_area + $area}]
}
lappend out [table "Totals" [list {group cells {area um2}} \
    [list "placed cells, macros and fill apart" $placed [um2 $total_area]] \
    [list "macros" $macro_count [um2 $macro_area]] \
    [list "fill cells, left out" $fill_total [um2 $fill_total_area]] \
    [list "not placed, left out" $unplaced ""]]]
lappend out [table "Fill cells left out" $rows]

set rows {{kind cells {area um2}}}
foreach {kind pattern} $kinds {
    lappend rows [list $kind [cells_of by_kind $kind] [um2 [area_of by_kind $kind]]]
}
lappend out [table "By kind" $rows]

set rows {{family kind cells {area um2}}}
foreach {kind pattern} $kinds {
    foreach key [lsort -index 1 [lsearch -all -inline -index 0 [array names by_family] $kind]] {
        lassign $key kind family
        lappend rows [list $family $kind [cells_of by_family $key] [um2 [area_of by_family $key]]]
    }
}
lappend out [table "By master family" $rows]

set rows {{master kind cells {area um2}}}
foreach key [lsort -index 0 [array names by_master]] {
    lassign $key master kind
    lappend rows [list $master $kind [cells_of by_master $key] [um2 [area_of by_master $key]]]
}
lappend out [table "By master" $rows]

set rows {{prefix class step cells {area um2}}}
foreach row $prefix_rows {
    lassign $row prefix class step
    lappend rows [list $prefix $class $step [cells_of by_prefix $prefix] [um2 [area_of by_prefix $prefix]]]
}
lappend rows [list $tie_rule tie "repair_tie_fanout, named after the load" [cells_of by_prefix $tie_rule] [um2 [area_of by_prefix $tie_rule]]]
lappend rows [list "_N_, u_*." logic "synthesized logic" [cells_of by_prefix logic] [um2 [area_of by_prefix logic]]]
lappend out [table "By name prefix (macros apart)" $rows]

set rows {{class cells {area um2}}}
foreach class [list logic {*}$flow_classes] {
    lappend rows [list $class [cells_of by_class $class] [um2 [area_of by_class $class]]]
}
lappend out [table "By class (macros apart)" $rows]

set heading [list unit logic flops gates {by name} {logic um2} {*}$flow_classes total {area um2} macros]
set rows [list $heading]
set sums [lrepeat [expr {[llength $heading] - 1}] 0]
foreach unit [list {*}$units unassigned] {
    set row [list [cells_of unit_logic $unit] \
        [cells_of unit_logic_kind [list $unit flip-flop]] [cells_of unit_logic_kind [list $unit "clock gate"]] \
        [cells_of unit_seeded_logic $unit] [area_of unit_logic $unit]]
    foreach class $flow_classes { lappend row [cells_of unit_class [list $unit $class]] }
    lappend row [cells_of by_unit $unit] [area_of by_unit $unit] [cells_of by_unit_macro $unit]
    set sums [lmap sum $sums value $row {expr {$sum + $value}}]
    lappend rows [list $unit {*}[format_areas $row]]
}
lappend rows [list total {*}[format_areas $sums]]
lappend out [table "By unit, through connectivity ($rounds rounds, nets of $neighbour_pins pins or fewer)" $rows]
lappend out "Logic holds the synthesized cells, flip-flops and clock gates included, which flops and gates" \
    "count again. By name counts the logic cells placed by their own or their driven net's name, and" \
    "the rest follow their neighbours." ""

set rows {{{pins held} cells pins}}
foreach key [lsort [array names tie_cells]] {
    lassign $tie_cells($key) cells pins
    lappend rows [list $key $cells [format %.0f $pins]]
}
lappend out [table "Tie cells by the pins they hold" $rows]

set unassigned [cells_of by_unit unassigned]
file mkdir [file dirname $report_path]
set handle [open $report_path w]
puts -nonewline $handle [join $out \n]
close $handle

puts [format "PASS cells: %d placed cells, %s um2, %d macros; %d fill cells left out; %d logic, %d added by the flow; %d without a unit; report %s" \
    $placed [um2 $total_area] $macro_count $fill_total [cells_of by_class logic] \
    [expr {$placed - [cells_of by_class logic]}] $unassigned $report_path]
