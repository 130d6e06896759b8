# ---------------------------------------------------------------
# report_buffer_need.tcl: placement buffers against fanout and slew
# ---------------------------------------------------------------

set prefix       place
set classes      {1-8 8 9-16 16 17-64 64 65-512 512 >512 inf}
set units        {u_intake u_filter u_tracker u_grower.u_alias u_grower.u_merge u_grower u_packer u_ring u_bist top unassigned}
set tool_names   {^_[0-9]+_$ ^net[0-9]+$ ^(place|fanout|wire|load_slew|max_cap|max_length|rebuffer|hold|split|input|output|clkbuf|clknet)[_0-9]}

proc fail {text} {
    puts "FAIL buffer_need: $text"
    exit 1
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set odb    [setting BUFFER_NEED_ODB build/flow/6_final.odb]
set sdc    [setting BUFFER_NEED_SDC [file rootname $odb].sdc]
set out    [setting BUFFER_NEED_OUT build/own/buffer_need]
set remove [setting BUFFER_NEED_REMOVE]

if {$remove ne "" && $remove ne "single" && [lsearch -exact [dict keys $classes] $remove] < 0} {
    fail "unknown class '$remove' (BUFFER_NEED_REMOVE): one of [dict keys $classes] single"
}

# ---------------------------------------------------------------
# Design at the slow corner
# ---------------------------------------------------------------

if {![file readable $odb]} { fail "missing database '$odb' (BUFFER_NEED_ODB)" }
set std_lib [setting STD_LIB_SLOW]
set libraries [concat $std_lib [setting MACRO_LIBS_SLOW]]
if {[llength $libraries] < 2} { fail "no slow Liberty (STD_LIB_SLOW, MACRO_LIBS_SLOW)" }
foreach library $libraries {
    if {![file readable $library]} { fail "missing Liberty $library" }
    read_liberty $library
}

# The fanout limit is the Liberty default, since the SDC sets none
set liberty_text [read [open $std_lib]]
if {![regexp {default_max_fanout\s*:\s*([0-9.]+)} $liberty_text -> fanout_limit]} {
    fail "no default_max_fanout in $std_lib"
}
set fanout_limit [expr {int($fanout_limit)}]
unset liberty_text

if {[catch {read_db $odb} message]} { fail "cannot read $odb: $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "no block in $odb" }
set scale [$block getDbUnitsPerMicron]
file mkdir $out

# ---------------------------------------------------------------
# Cells and pins
# ---------------------------------------------------------------

set buffer_masters [dict create]
proc is_buffer {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $::buffer_masters $name]} {
        set cell [sta::find_liberty_cell $name]
        dict set ::buffer_masters $name [expr {$cell ne "NULL" && $cell ne "" && [$cell is_buffer]}]
    }
    return [dict get $::buffer_masters $name]
}

# Antenna diodes come after placement, and the sign-off fanout check
# leaves them out, so every count here does too.
proc is_diode {inst} {
    return [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}]
}

proc kind_of {inst} {
    if {[string match $::prefix* [$inst getName]] && [is_buffer $inst]} { return "place buffer" }
    if {[is_buffer $inst]} { return "[name_prefix [$inst getName]] buffer" }
    set master [$inst getMaster]
    if {[$master isBlock]} { return macro }
    set name [$master getName]
    if {[regexp {^sg13g2_s?df} $name]} { return register }
    if {[regexp {^sg13g2_s?lgcp} $name]} { return "clock gate" }
    return logic
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    return ""
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} { lappend loads $iterm }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend loads $bterm }
    }
    return $loads
}

proc is_iterm {term} {
    return [string match *dbITerm $term]
}

proc term_name {term} {
    if {[is_iterm $term]} {
        return "[[$term getInst] getName]/[[$term getMTerm] getName]"
    }
    return [$term getName]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc term_xy {term} {
    if {[is_iterm $term]} {
        lassign [$term getAvgXY] found x y
        if {$found} { return [list $x $y] }
        set box [[$term getInst] getBBox]
    } else {
        set box [$term getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance_um {a b} {
    lassign [term_xy $a] ax ay
    lassign [term_xy $b] bx by
    return [expr {double(abs($ax - $bx) + abs($ay - $by)) / $::scale}]
}

proc unit_of_name {name} {
    foreach pattern $::tool_names {
        if {[regexp $pattern $name]} { return "" }
    }
    if {![regexp {^(u_[A-Za-z0-9_]*)\.(u_[A-Za-z0-9_]*)?} $name -> unit sub]} { return top }
    if {$sub ne "" && "$unit.$sub" in $::units} { return $unit.$sub }
    if {$unit in $::units} { return $unit }
    return top
}

proc class_of {sinks} {
    foreach {name upper} $::classes {
        if {$upper eq "inf" || $sinks <= $upper} { return $name }
    }
}

proc fanout_bound {sinks} {
    set limit $::fanout_limit
    if {$sinks <= $limit} { return 0 }
    return [expr {($sinks - $limit + ($limit - 2)) / ($limit - 1)}]
}

proc buffer_counts {} {
    set place 0
    set other 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_buffer $inst]} continue
        if {[string match $::prefix* [$inst getName]]} { incr place } else { incr other }
    }
    return [list $place $other]
}

proc name_prefix {name} {
    if {[regexp {^([A-Za-z_]+?)_?[0-9]+$} $name -> head]} { return $head }
    return other
}

# A root takes the unit of its driver's name, else of its net's name,
# else the one named most often among the cells around its driver and
# sinks and the nets between them, widened one net at a time up to
# four times. Nets of over 40 pins are passed over there.
set neighbour_pins  40
set neighbour_steps 4

proc root_unit {driver net sinks} {
    set unit [unit_of_name [lindex [split $driver /] 0]]
    if {$unit ne ""} { return $unit }
    set unit [unit_of_name [$net getName]]
    if {$unit ne ""} { return $unit }

    set term [root_driver_pin $driver]
    set frontier {}
    set votes [dict create]
    if {[is_iterm $term]} { lappend frontier [$term getInst] }
    foreach sink $sinks {
        if {[is_iterm $sink]} { lappend frontier [$sink getInst] } else { dict incr votes top }
    }
    set seen [dict create]
    foreach inst $frontier { dict set seen $inst 1 }
    for {set step 0} {$step < $::neighbour_steps && [dict size $votes] == 0} {incr step} {
        set next {}
        foreach inst $frontier {
            set unit [unit_of_name [$inst getName]]
            if {$unit ne ""} { dict incr votes $unit }
            foreach iterm [$inst getITerms] {
                set near [$iterm getNet]
                if {$near eq "NULL" || [$near getSigType] ne "SIGNAL"} continue
                set pins [$near getITerms]
                if {[llength $pins] > $::neighbour_pins} continue
                set unit [unit_of_name [$near getName]]
                if {$unit ne ""} { dict incr votes $unit }
                foreach pin $pins {
                    set other [$pin getInst]
                    if {![dict exists $seen $other]} {
                        dict set seen $other 1
                        lappend next $other
                    }
                }
            }
        }
        set frontier $next
    }
    if {[dict size $votes] == 0} { return unassigned }
    return [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
}

proc root_driver_pin {driver} {
    if {[string first / $driver] >= 0} {
        set split [string last / $driver]
        set inst [[ord::get_db_block] findInst [string range $driver 0 [expr {$split - 1}]]]
        return [$inst findITerm [string range $driver [expr {$split + 1}] end]]
    }
    return [[ord::get_db_block] findBTerm $driver]
}

# ---------------------------------------------------------------
# Root nets
# ---------------------------------------------------------------

# A root net is driven by the first cell or port found walking back
# from a placement buffer through buffers of any kind.
set place_buffers {}
foreach inst [$block getInsts] {
    if {[string match $prefix* [$inst getName]]} {
        if {![is_buffer $inst]} { fail "[$inst getName] is no buffer ([[$inst getMaster] getName])" }
        lappend place_buffers $inst
    }
}
if {[llength $place_buffers] == 0} { fail "no $prefix* buffers in $odb" }

set roots [dict create]
foreach inst $place_buffers {
    set net [input_net $inst]
    set steps 0
    while {1} {
        if {$net eq "NULL"} { fail "[$inst getName] has an unconnected input" }
        set driver [driver_of $net]
        if {$driver eq ""} { fail "net [$net getName] above [$inst getName] has no driver" }
        if {![is_iterm $driver] || ![is_buffer [$driver getInst]]} break
        set net [input_net [$driver getInst]]
        if {[incr steps] > 1000} { fail "buffer loop above [$inst getName]" }
    }
    dict set roots [$net getName] [term_name $driver]
}

# Each root's tree through every buffer, down to its sinks
set tree_rows {}
set found_place 0
set buffer_root [dict create]
foreach root [dict keys $roots] {
    set root_net [$block findNet $root]
    set queue [list [list $root_net 0]]
    set sinks {}
    set place_names {}
    set other [dict create]
    set depth 0
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net level
        set depth [expr {max($depth, $level)}]
        foreach load [loads_of $net] {
            if {[is_iterm $load] && [is_buffer [$load getInst]]} {
                set buffer [$load getInst]
                set name [$buffer getName]
                if {[string match $prefix* $name]} {
                    lappend place_names $name
                    dict set buffer_root $name $root
                } else {
                    dict incr other [name_prefix $name]
                }
                set next [output_net $buffer]
                if {$next ne "NULL"} { lappend queue [list $next [expr {$level + 1}]] }
            } else {
                lappend sinks $load
            }
        }
    }
    incr found_place [llength $place_names]

    set unit [root_unit [dict get $roots $root] $root_net $sinks]
    set count [llength $sinks]
    lappend tree_rows [dict create root $root driver [dict get $roots $root] unit $unit \
        sinks $count class [class_of $count] place $place_names other $other \
        bound [fanout_bound $count] depth $depth]
}

if {$found_place == 0} { fail "the root walk found no $prefix* buffers below [dict size $roots] root nets" }
if {$found_place != [llength $place_buffers]} {
    fail "the root walk found $found_place of [llength $place_buffers] $prefix* buffers"
}

# ---------------------------------------------------------------
# Tables
# ---------------------------------------------------------------

proc row_format {widths} {
    set format ""
    foreach width $widths {
        append format [expr {$width < 0 ? "%-[expr {-$width}]s" : "  %[set width]s"}]
    }
    return $format
}

set report [open $out/structure.txt w]
proc say {{text ""}} {
    puts $::report $text
    puts $text
}

say "buffer_need: $odb"
say "buffer_need: [llength $place_buffers] $prefix* buffers below [dict size $roots] root nets, fanout limit $fanout_limit"
say ""

# Per class and per unit: roots, sinks, buffers and the fanout bound
proc tally_rows {key names} {
    set table [dict create]
    foreach name $names { dict set table $name {0 0 0 0 0 0} }
    foreach row $::tree_rows {
        set name [dict get $row $key]
        lassign [dict get $table $name] roots sinks place other bound excess
        set others 0
        dict for {head count} [dict get $row other] { incr others $count }
        set placed [llength [dict get $row place]]
        dict set table $name [list [incr roots] [incr sinks [dict get $row sinks]] [incr place $placed] \
            [incr other $others] [incr bound [dict get $row bound]] [incr excess [expr {$placed - [dict get $row bound]}]]]
    }
    return $table
}

set format [row_format {-18 7 9 9 9 11 13}]
foreach {key title names} [list class "Root fanout class" [dict keys $classes] unit "Unit" $units] {
    say [format $format $title roots sinks $prefix* other "bound ($fanout_limit)" "$prefix*-bound"]
    set totals {0 0 0 0 0 0}
    dict for {name figures} [tally_rows $key $names] {
        if {[lindex $figures 0] == 0} continue
        say [format $format $name {*}$figures]
        set totals [lmap total $totals figure $figures {expr {$total + $figure}}]
    }
    say [format $format total {*}$totals]
    say ""
}

# Loads on each placement buffer
set load_bins [dict create]
foreach inst $place_buffers {
    set count [llength [loads_of [output_net $inst]]]
    dict incr load_bins [expr {$count == 1 ? "1" : $count <= 4 ? "2-4" : $count <= $fanout_limit ? "5-$fanout_limit" : "over $fanout_limit"}]
}
say "Loads per $prefix* buffer: [join [lmap bin [list 1 2-4 5-$fanout_limit "over $fanout_limit"] {
    expr {[dict exists $load_bins $bin] ? "$bin: [dict get $load_bins $bin]" : "$bin: 0"}
}] {, }]"
say ""

# Largest roots
set format [row_format {-40 -18 7 8 7 6}]
say [format $format "Largest root nets" unit sinks $prefix* bound depth]
foreach row [lrange [lsort -integer -decreasing -command {apply {{a b} {
    expr {[dict get $a sinks] - [dict get $b sinks]}
}}} $tree_rows] 0 9] {
    say [format $format [dict get $row root] [dict get $row unit] [dict get $row sinks] \
        [llength [dict get $row place]] [dict get $row bound] [dict get $row depth]]
}
say ""

set tsv [open $out/roots.tsv w]
puts $tsv "root\tdriver\tunit\tclass\tsinks\tplace\tother\tbound\tdepth"
foreach row $tree_rows {
    set others 0
    dict for {head count} [dict get $row other] { incr others $count }
    puts $tsv [join [list [dict get $row root] [dict get $row driver] [dict get $row unit] [dict get $row class] \
        [dict get $row sinks] [llength [dict get $row place]] $others [dict get $row bound] [dict get $row depth]] \t]
}
close $tsv

# ---------------------------------------------------------------
# Single-load placement buffers
# ---------------------------------------------------------------

set singles {}
foreach inst $place_buffers {
    set loads [loads_of [output_net $inst]]
    if {[llength $loads] == 1} { lappend singles $inst }
}
set single_names [lmap inst $singles {$inst getName}]
set is_single [dict create]
foreach name $single_names { dict set is_single $name 1 }
set root_class [dict create]
foreach row $tree_rows { dict set root_class [dict get $row root] [dict get $row class] }

set by_driver [dict create]
set by_sink [dict create]
set by_input [dict create]
set by_class [dict create]
set lengths {}
set in_lengths {}
set out_lengths {}
set chained 0
set longest_chain 0
set tsv [open $out/single_load.tsv w]
puts $tsv "buffer\tcell\tdriver\tdriver_kind\tinput_loads\tsink\tsink_kind\tin_um\tout_um\troot\tclass"
foreach inst $singles {
    set name [$inst getName]
    set in_net [input_net $inst]
    set driver [driver_of $in_net]
    set input_iterm ""
    foreach iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set input_iterm $iterm } }
    set sink [lindex [loads_of [output_net $inst]] 0]
    set driver_kind [expr {[is_iterm $driver] ? [kind_of [$driver getInst]] : "port"}]
    set sink_kind [expr {[is_iterm $sink] ? [kind_of [$sink getInst]] : "port"}]
    if {$sink_kind eq "register"} { append sink_kind " [[$sink getMTerm] getName]" }
    set fanin [llength [loads_of $in_net]]
    set in_um [distance_um $driver $input_iterm]
    foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set out_iterm $iterm } }
    set out_um [distance_um $out_iterm $sink]
    set root [dict get $buffer_root $name]
    set class [dict get $root_class $root]

    dict incr by_driver $driver_kind
    dict incr by_sink $sink_kind
    dict incr by_input [expr {$fanin == 1 ? "alone on its input net" : $fanin <= $fanout_limit ? "one of 2-$fanout_limit loads" : "one of over $fanout_limit loads"}]
    dict incr by_class $class
    lappend lengths [expr {$in_um + $out_um}]
    lappend in_lengths $in_um
    lappend out_lengths $out_um

    # A chain is a run of single-load placement buffers, each driving the next
    if {$driver_kind eq "place buffer" && [dict exists $is_single [[$driver getInst] getName]]} {
        incr chained
    }
    if {$sink_kind ne "place buffer" || ![dict exists $is_single [[$sink getInst] getName]]} {
        set length 1
        set up $inst
        while {1} {
            set above [driver_of [input_net $up]]
            if {![is_iterm $above] || ![dict exists $is_single [[$above getInst] getName]]} break
            set up [$above getInst]
            incr length
        }
        set longest_chain [expr {max($longest_chain, $length)}]
    }
    puts $tsv [join [list $name [[$inst getMaster] getName] [term_name $driver] $driver_kind $fanin \
        [term_name $sink] $sink_kind [format %.1f $in_um] [format %.1f $out_um] $root $class] \t]
}
close $tsv

proc spread {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    return [format "median %.1f, 90%% %.1f, most %.1f" \
        [lindex $sorted [expr {$count / 2}]] [lindex $sorted [expr {$count * 9 / 10}]] [lindex $sorted end]]
}
proc share {count total} { return [format "%d (%.0f%%)" $count [expr {100.0 * $count / max($total, 1)}]] }
set total [llength $singles]
say "Single-load $prefix* buffers: $total"
if {$total} {
    say "  driver to buffer, um:         [spread $in_lengths]"
    say "  buffer to sink, um:           [spread $out_lengths]"
    say "  driver to sink through it, um: [spread $lengths]"
    say "  driven by a single-load $prefix* buffer: $chained, longest chain $longest_chain"
    foreach {title table} [list "driven by" $by_driver "input net" $by_input "sink" $by_sink "root class" $by_class] {
        foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $table] {
            say [format "  %-12s %-28s %s" $title $name [share $count $total]]
        }
    }
}
say ""
close $report

if {$remove eq ""} { exit 0 }

# ---------------------------------------------------------------
# Electrical need of one class
# ---------------------------------------------------------------

if {$remove eq "single"} {
    set removed_names $single_names
} else {
    set removed_names {}
    foreach row $tree_rows {
        if {[dict get $row class] eq $remove} { lappend removed_names {*}[dict get $row place] }
    }
}
set affected_roots {}
foreach row $tree_rows {
    if {$remove eq "single"} {
        foreach name [dict get $row place] {
            if {[dict exists $is_single $name]} { lappend affected_roots $row; break }
        }
    } elseif {[dict get $row class] eq $remove} {
        lappend affected_roots $row
    }
}

if {[llength $removed_names] == 0} { fail "class $remove holds no $prefix* buffers" }
foreach name $removed_names {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![is_buffer $inst]} { fail "$name is no buffer in $odb" }
}

if {![file readable $sdc]} { fail "missing constraints '$sdc' (BUFFER_NEED_SDC)" }
if {[catch {read_sdc $sdc} message]} { fail "cannot read $sdc: $message" }
sta::set_recovery_removal_checks_enabled 1
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
source flow/layer_rc.tcl
layer_rc_slow
set_routing_layers -signal [setting SIGNAL_LAYERS Metal2-Metal5] -clock [setting CLOCK_LAYERS Metal2-Metal5]

if {[setting DONT_USE_CELLS] ne ""} { set_dont_use [setting DONT_USE_CELLS] }

set diodes 0
foreach inst [$block getInsts] {
    if {[is_diode $inst]} { odb::dbInst_destroy $inst; incr diodes }
}

# Slew, load and fanout on the nets below the affected roots, walked
# again from each root driver because removal merges the nets
proc check_roots {rows} {
    set slew_over 0
    set cap_over 0
    set fanout_over 0
    set worst_slew 0.0
    set worst_slew_pin ""
    set worst_cap 0.0
    set worst_fanout 0
    set worst_slack 1e30
    set buffers 0
    foreach row $rows {
        set term [root_driver_pin [dict get $row driver]]
        set pin [expr {[is_iterm $term] ? [get_pins [term_name $term]] : [get_ports [$term getName]]}]
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst_slack} { set worst_slack $slack }
        set queue [list [$term getNet]]
        while {[llength $queue]} {
            set queue [lassign $queue net]
            sta::redirect_string_begin
            report_check_types -max_slew -max_capacitance -net [get_nets [$net getName]]
            set text [sta::redirect_string_end]
            set check ""
            foreach line [split $text \n] {
                if {[regexp {^max (slew|capacitance)} $line -> check]} continue
                if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \((MET|VIOLATED)\)} $line -> pin_name limit value verdict]} {
                    set ratio [expr {$limit > 0 ? $value / $limit : 0}]
                    if {$check eq "slew"} {
                        if {$ratio > $worst_slew} { set worst_slew_pin $pin_name }
                        set worst_slew [expr {max($worst_slew, $ratio)}]
                        if {$verdict eq "VIOLATED"} { incr slew_over }
                    } else {
                        set worst_cap [expr {max($worst_cap, $ratio)}]
                        if {$verdict eq "VIOLATED"} { incr cap_over }
                    }
                }
            }
            set loads [loads_of $net]
            set worst_fanout [expr {max($worst_fanout, [llength $loads])}]
            if {[llength $loads] > $::fanout_limit} { incr fanout_over }
            foreach load $loads {
                if {[is_iterm $load] && [is_buffer [$load getInst]]} {
                    incr buffers
                    lappend queue [output_net [$load getInst]]
                }
            }
        }
    }
    return [dict create slew $slew_over cap $cap_over fanout $fanout_over worst_slew $worst_slew \
        worst_cap $worst_cap worst_fanout $worst_fanout slack $worst_slack buffers $buffers worst_slew_pin $worst_slew_pin \
        wns [sta::worst_slack -max] slew_all [sta::max_slew_violation_count] cap_all [sta::max_capacitance_violation_count]]
}

set checks {}
estimate_parasitics -placement
lappend checks kept [check_roots $affected_roots]

# remove_buffers passes its arguments to get_cells as they stand, so the
# names go in expanded and are matched the same way first. A match that
# comes back empty would strip every buffer, the clock tree included.
if {[llength [get_cells $removed_names]] != [llength $removed_names]} {
    fail "the timer finds [llength [get_cells $removed_names]] of the [llength $removed_names] buffers of class $remove"
}
lassign [buffer_counts] place_before other_before
remove_buffers {*}$removed_names
lassign [buffer_counts] place_after other_after
set removed [expr {$place_before - $place_after}]
if {$other_after != $other_before} {
    fail "remove_buffers took [expr {$other_before - $other_after}] buffers outside class $remove"
}
if {$removed == 0} { fail "remove_buffers took none of the [llength $removed_names] buffers of class $remove" }
estimate_parasitics -placement
lappend checks removed [check_roots $affected_roots]

# What repair_design and then repair_timing rebuild on the estimate
# shows how many buffers the limits and setup ask for.
set cells [llength [get_cells *]]
repair_design -match_cell_footprint
set repaired [expr {[llength [get_cells *]] - $cells}]
estimate_parasitics -placement
lappend checks repaired [check_roots $affected_roots]

set cells [llength [get_cells *]]
repair_timing -setup -setup_margin 0.05
set timed [expr {[llength [get_cells *]] - $cells}]
estimate_parasitics -placement
lappend checks timing [check_roots $affected_roots]

set report [open $out/electrical_[string map {> over} $remove].txt w]
say "buffer_need: class $remove, [llength $affected_roots] root nets, $removed of [llength $removed_names] $prefix* buffers removed, $diodes antenna diodes left out"
say "buffer_need: repair_design on the estimate then added $repaired cells, repair_timing $timed"
set format [row_format {-10 8 9 9 8 10 9 8 11 11 9}]
say [format $format state buffers "slew>lim" "cap>lim" "fo>$fanout_limit" "slew/lim" "cap/lim" "max fo" "root slack" "WNS" "slew,cap"]
foreach {state figures} $checks {
    dict with figures {
        say [format $format $state $buffers $slew $cap $fanout [format %.2f $worst_slew] [format %.2f $worst_cap] \
            $worst_fanout [format %.3f $slack] [format %.3f $wns] "$slew_all,$cap_all"]
    }
}
foreach {state figures} $checks {
    say "buffer_need: $state, worst slew at [dict get $figures worst_slew_pin]"
}
close $report
