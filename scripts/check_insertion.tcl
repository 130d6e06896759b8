# ---------------------------------------------------------------
# check_insertion.tcl: pix_clk insertion, macro lead and gate skew, slow corner
# ---------------------------------------------------------------
#
# usage: INSERTION_ODB=DATABASE.odb [INSERTION_SPEF=FILE.spef] [INSERTION_LIMIT=3.0]
#        [INSERTION_LEAD=1.1]
#        openroad -no_init -exit scripts/check_insertion.tcl
#
# STD_LIB_SLOW and MACRO_LIBS_SLOW name the slow Liberty, as the flow
# gives them.

set clock_name pix_clk
set worst_shown 5

proc fail {text} {
    puts "FAIL insertion: $text"
    exit 1
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set limit      [setting INSERTION_LIMIT 3.0]
set lead_limit [setting INSERTION_LEAD 1.1]
set odb   [setting INSERTION_ODB]
set spef  [setting INSERTION_SPEF]
set sdc   constraints/func.sdc

# ---------------------------------------------------------------
# Design at the slow corner
# ---------------------------------------------------------------

if {$odb eq "" || ![file exists $odb]} { fail "missing database '$odb' (INSERTION_ODB)" }
if {![file exists $sdc]} { fail "missing constraints $sdc" }
set libraries [concat [setting STD_LIB_SLOW] [setting MACRO_LIBS_SLOW]]
if {[llength $libraries] < 2} { fail "no slow Liberty (STD_LIB_SLOW, MACRO_LIBS_SLOW)" }
foreach library $libraries {
    if {![file exists $library]} { fail "missing Liberty $library" }
    read_liberty $library
}
read_db $odb
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal [setting SIGNAL_LAYERS Metal2-Metal5] -clock [setting CLOCK_LAYERS Metal2-Metal5]

if {$spef ne "" && [file exists $spef]} {
    read_spef $spef
    puts "insertion: parasitics from $spef"
} else {
    estimate_parasitics -placement
    puts "insertion: note: no SPEF ('$spef'), so wire parasitics are estimated from placement"
}

# Port delays in the SDC count from the built tree
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} { fail "cannot read $sdc: $message" }
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------
# Arrivals at register and macro clock pins
# ---------------------------------------------------------------

# The latest arrival of either edge after its clock edge. Clock gates pass the clock on and are left out; a macro
# counts each of its clock pins.
proc insertion {pin} {
    set latest ""
    foreach edge {rise fall} {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge max]
        if {$path eq "NULL"} continue
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} continue
        if {$clock ne $::clock_name} continue
        set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set time [expr {([$path arrival] - [[sta::find_clock $clock] time $source_edge]) * 1e9}]
        if {$latest eq "" || $time > $latest} { set latest $time }
    }
    return $latest
}

sta::worst_slack_cmd max
set pins {}
foreach pin [all_registers -clock $clock_name -clock_pins] {
    set inst [$pin instance]
    if {[string match *lgcp* [[$inst cell] name]]} continue
    if {![[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
        lappend pins [list $pin register]
        continue
    }
    foreach macro_pin [get_pins -of_objects $inst] {
        if {[sta::is_clock $macro_pin]} { lappend pins [list $macro_pin macro] }
    }
}

set arrivals {}
foreach entry $pins {
    lassign $entry pin kind
    set time [insertion $pin]
    if {$time eq ""} { fail "[get_full_name $pin] has no arrival of $clock_name" }
    lappend arrivals [list $time [get_full_name $pin] $kind]
}
if {![llength $arrivals]} { fail "no register or macro clock pin of $clock_name has an arrival" }

set times [lmap entry $arrivals {lindex $entry 0}]
set max  [tcl::mathfunc::max {*}$times]
set min  [tcl::mathfunc::min {*}$times]
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set macros [llength [lsearch -all -index 2 $arrivals macro]]

puts [format "insertion: %s, %d clock pins (%d on macros), slow corner" $clock_name [llength $arrivals] $macros]
puts [format "insertion: %-6s %7.3f ns" max $max]
puts [format "insertion: %-6s %7.3f ns" mean $mean]
puts [format "insertion: %-6s %7.3f ns" min $min]
foreach entry [lrange [lsort -real -decreasing -index 0 $arrivals] 0 [expr {$worst_shown - 1}]] {
    lassign $entry time name kind
    puts [format "insertion: %7.3f ns  %-8s %s" $time $kind $name]
}

# The limit is judged on the slow corner's own delays. The SDC's 5%
# late derate is a margin of the timing checks, which apply it to the
# clock paths as well, so the derated figure is shown beside it.
unset_timing_derate
sta::worst_slack_cmd max
set plain_arrivals [lmap entry $pins {list [insertion [lindex $entry 0]] [lindex $entry 1]}]
set plain [tcl::mathfunc::max {*}[lmap entry $plain_arrivals {lindex $entry 0}]]
puts [format "insertion: %-6s %7.3f ns without the SDC's timing derates" max $plain]
puts [format "insertion: note: %.3f ns at most with the 5%% late derate" $max]

# Macro clock lead: the latest macro clock pin against the registers'
# mean arrival, on the same plain delays
set register_times [lmap entry $plain_arrivals {expr {[lindex $entry 1] eq "register" ? [lindex $entry 0] : [continue]}}]
set macro_times    [lmap entry $plain_arrivals {expr {[lindex $entry 1] eq "macro" ? [lindex $entry 0] : [continue]}}]
if {![llength $register_times] || ![llength $macro_times]} {
    fail "no register or no macro clock pin to judge the macro clock lead"
}
set register_mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
set macro_latest  [tcl::mathfunc::max {*}$macro_times]
set lead [expr {$register_mean - $macro_latest}]
puts [format "insertion: macro lead %.3f ns (register mean %.3f ns, latest macro pin %.3f ns), at least %.3f ns" \
    $lead $register_mean $macro_latest $lead_limit]

# ---------------------------------------------------------------
# Arrival by register tap and clock gate
# ---------------------------------------------------------------

set gate_cell sg13g2_slgcp_1
set report_failures {}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Where a clock net comes from, as {kind name gate}: kind is tap, trunk,
# port or stop, name the register tap or trunk buffer, the port or the
# cell that ends the walk, and gate the nearest clock gate on the way
set sources [dict create]
proc clock_source {net} {
    if {$net eq "NULL"} { return {stop unconnected ""} }
    if {[dict exists $::sources $net]} { return [dict get $::sources $net] }
    set source [list stop [$net getName] ""]
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { set source [list port [$bterm getName] ""] }
        }
    } else {
        set inst [$driver getInst]
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        set cell [sta::find_liberty_cell $master]
        if {[regexp {^clock_register_tap[0-9]+_[0-9]+_buf$} $name]} {
            set source [list tap $name ""]
        } elseif {[regexp {^clock_(trunk|macro)_} $name]} {
            set source [list trunk $name ""]
        } elseif {$master eq $::gate_cell} {
            set source [clock_source [[$inst findITerm CLK] getNet]]
            lset source 2 $name
        } elseif {$cell ne "" && $cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
            set source [list stop $name ""]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { set source [clock_source [$iterm getNet]] }
            }
        } else {
            set source [list stop $name ""]
        }
    }
    dict set ::sources $net $source
    return $source
}

# {count mean minimum maximum} of a list of times
proc statistics {times} {
    if {![llength $times]} { return {0 "" "" ""} }
    return [list [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

proc ns {value {sign ""}} {
    if {$value eq ""} { return - }
    return [format "%${sign}.3f" $value]
}

# Registers by tap and gate, on the plain delays
set ungated [dict create]
set gated   [dict create]
set untapped 0
set no_arrival {}
foreach entry $pins arrival $plain_arrivals {
    lassign $entry pin kind
    if {$kind ne "register"} continue
    set time [lindex $arrival 0]
    if {$time eq ""} {
        lappend no_arrival [get_full_name $pin]
        continue
    }
    lassign [clock_source [[sta::sta_to_db_pin $pin] getNet]] source_kind source gate
    if {$source_kind ni {tap trunk}} {
        incr untapped
    } elseif {$gate ne ""} {
        dict lappend gated $gate $time
    } else {
        dict lappend ungated $source $time
    }
}
if {[llength $no_arrival]} {
    lappend report_failures "registers with no arrival of $clock_name: [llength $no_arrival], first [lindex $no_arrival 0]"
}

# Gates and the taps they hang on. A gate on another clock's port
# belongs to that clock's tree and is left out.
set gate_rows {}
set gate_taps [dict create]
set other_clock_gates {}
set lost_gates {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $gate_cell} continue
    set gate [$inst getName]
    set clock_pin [sta::find_pin $gate/CLK]
    set name [expr {$clock_pin eq "NULL" ? $gate : [get_full_name [$clock_pin instance]]}]
    lassign [clock_source [[$inst findITerm CLK] getNet]] source_kind source
    if {$source_kind eq "port" && $source ne $clock_name} {
        lappend other_clock_gates "$name ($source)"
        continue
    }
    if {$source_kind ni {tap trunk}} {
        lappend lost_gates "$name (the walk up ends at $source_kind $source)"
        continue
    }
    dict incr gate_taps $source
    set clock_time [expr {$clock_pin eq "NULL" ? "" : [insertion $clock_pin]}]
    if {$clock_time eq ""} {
        lappend report_failures "clock gate $name has no arrival of $clock_name at CLK"
    }
    lassign [statistics [expr {[dict exists $gated $gate] ? [dict get $gated $gate] : {}}]] count mean minimum maximum
    set tap_mean [lindex [statistics [expr {[dict exists $ungated $source] ? [dict get $ungated $source] : {}}]] 1]
    set skew [expr {$mean eq "" || $tap_mean eq "" ? "" : $mean - $tap_mean}]
    lappend gate_rows [list $name $source $count $mean $minimum $maximum $clock_time $skew]
}
if {[llength $lost_gates]} {
    lappend report_failures "clock gates with no register tap or trunk above them: [llength $lost_gates], first [lindex $lost_gates 0]"
}

# ---------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------

set failed 0
if {$plain > $limit} {
    puts [format "FAIL insertion: %s insertion delay %.3f ns over %.3f ns" $clock_name $plain $limit]
    set failed 1
}
if {$lead < $lead_limit} {
    puts [format "FAIL insertion: macro clock lead %.3f ns under %.3f ns" $lead $lead_limit]
    set failed 1
}
foreach failure $report_failures {
    puts "FAIL insertion: $failure"
    set failed 1
}
if {!$failed} {
    puts [format "PASS insertion: %s insertion delay %.3f ns at most, limit %.3f ns; macro lead %.3f ns, at least %.3f ns" \
        $clock_name $plain $limit $lead $lead_limit]
}

# ---------------------------------------------------------------
# Report
# ---------------------------------------------------------------

# $rows starts with its heading; the first $left columns are aligned
# left and the rest right
proc table {title left rows} {
    set widths {}
    foreach row $rows {
        for {set c 0} {$c < [llength $row]} {incr c} {
            set width [string length [lindex $row $c]]
            if {$c >= [llength $widths]} { lappend widths $width } elseif {$width > [lindex $widths $c]} { lset widths $c $width }
        }
    }
    puts ""
    puts $title
    set rule ""
    foreach width $widths { append rule [string repeat - $width] "  " }
    set first 1
    foreach row $rows {
        set line ""
        for {set c 0} {$c < [llength $row]} {incr c} {
            set align [expr {$c < $left ? "-" : ""}]
            append line [format "%${align}*s  " [lindex $widths $c] [lindex $row $c]]
        }
        puts [string trimright $line]
        if {$first} {
            puts [string trimright $rule]
            set first 0
        }
    }
}

puts ""
puts "insertion: arrival of $clock_name by register tap and clock gate, in ns, slow corner without the SDC's timing derates"

set rows [list {tap registers gates mean minimum maximum}]
foreach tap [lsort -dictionary -unique [concat [dict keys $ungated] [dict keys $gate_taps]]] {
    lassign [statistics [expr {[dict exists $ungated $tap] ? [dict get $ungated $tap] : {}}]] count mean minimum maximum
    set gates [expr {[dict exists $gate_taps $tap] ? [dict get $gate_taps $tap] : 0}]
    lappend rows [list $tap $count $gates [ns $mean] [ns $minimum] [ns $maximum]]
}
table "Ungated registers by register tap" 1 $rows

# Gates without a skew figure go last
set rows [list {gate tap registers mean minimum maximum "clock pin" "skew to tap"}]
set sorted [concat [lsort -real -decreasing -index 7 [lsearch -all -inline -not -index 7 $gate_rows ""]] \
    [lsearch -all -inline -index 7 $gate_rows ""]]
foreach row $sorted {
    lassign $row name tap count mean minimum maximum clock_time skew
    lappend rows [list $name $tap $count [ns $mean] [ns $minimum] [ns $maximum] [ns $clock_time] [ns $skew +]]
}
table "Clock gates by skew to tap" 2 $rows
puts ""

if {$untapped} {
    puts "insertion: note: $untapped registers are below no register tap or trunk buffer"
}
if {[llength $other_clock_gates]} {
    puts "insertion: note: [llength $other_clock_gates] clock gates on other clocks are left out: [join $other_clock_gates {, }]"
}
set skewed [lsearch -all -inline -not -index 7 $gate_rows ""]
set late [llength [lmap row $gate_rows {expr {[lindex $row 5] ne "" && [lindex $row 5] > $limit ? 1 : [continue]}}]]
if {[llength $skewed]} {
    set largest  [lindex [lsort -real -decreasing -index 7 $skewed] 0]
    set smallest [lindex [lsort -real -increasing -index 7 $skewed] 0]
    puts [format "insertion: skew to tap largest %+.3f ns (%s), smallest %+.3f ns (%s); %d of %d clock gates have registers over the %.3f ns limit" \
        [lindex $largest 7] [lindex $largest 0] [lindex $smallest 7] [lindex $smallest 0] $late [llength $gate_rows] $limit]
} else {
    puts [format "insertion: no clock gate with a skew to tap; %d of %d clock gates have registers over the %.3f ns limit" \
        $late [llength $gate_rows] $limit]
}
if {[llength $skewed] < [llength $gate_rows]} {
    puts "insertion: note: [expr {[llength $gate_rows] - [llength $skewed]}] clock gates have no skew to tap, for want of registers of their own or ungated registers on their tap"
}
exit $failed
