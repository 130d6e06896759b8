# ---------------------------------------------------------------
# check_insertion.tcl: pix_clk insertion and macro lead, slow corner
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

set failed 0
if {$plain > $limit} {
    puts [format "FAIL insertion: %s insertion delay %.3f ns over %.3f ns" $clock_name $plain $limit]
    set failed 1
}
if {$lead < $lead_limit} {
    puts [format "FAIL insertion: macro clock lead %.3f ns under %.3f ns" $lead $lead_limit]
    set failed 1
}
if {$failed} { exit 1 }
puts [format "PASS insertion: %s insertion delay %.3f ns at most, limit %.3f ns; macro lead %.3f ns, at least %.3f ns" \
    $clock_name $plain $limit $lead $lead_limit]
