# ---------------------------------------------------------------
# check_timing_model.tcl: Liberty models read back, both corners
# ---------------------------------------------------------------

source $::env(HANDOFF_DIR)/common.tcl

set tag timing_model
set corners {slow fast}
set delay_types {rising_edge falling_edge min_clock_tree_path max_clock_tree_path}

# ---------------------------------------------------------------
# Liberty text
# ---------------------------------------------------------------

# pin name -> {kind direction arcs}, each arc {related type values}
proc read_model {file} {
    set handle [open $file]
    set pins {}
    set depth 0
    set pin ""
    set pin_depth 0
    set arc ""
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*(pin|pg_pin)\("([^"]+)"\)\s*\{} $line -> kind name]} {
            set pin $name
            set pin_depth [expr {$depth + 1}]
            dict set pins $pin [list $kind "" {}]
        } elseif {$pin ne "" && [regexp {^\s*direction\s*:\s*(\w+)\s*;} $line -> direction]} {
            dict set pins $pin [lreplace [dict get $pins $pin] 1 1 $direction]
        } elseif {$pin ne "" && [regexp {^\s*timing\(\)\s*\{} $line]} {
            set arc [list "" "" {}]
            set arc_depth [expr {$depth + 1}]
        } elseif {$arc ne "" && [regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
            lset arc 0 $related
        } elseif {$arc ne "" && [regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
            lset arc 1 $type
        } elseif {$arc ne "" && [regexp {values\("([^"]+)"} $line -> values]} {
            lset arc 2 [concat [lindex $arc 2] [split [string map {" " ""} $values] ","]]
        }
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$arc ne "" && $depth < $arc_depth} {
            set entry [dict get $pins $pin]
            dict set pins $pin [lreplace $entry 2 2 [concat [lindex $entry 2] [list $arc]]]
            set arc ""
        }
        if {$pin ne "" && $depth < $pin_depth} {
            set pin ""
        }
    }
    close $handle
    return $pins
}

read_db $final.odb
set block [ord::get_db_block]

set models {}
foreach corner $corners {
    set lib [expr {[info exists ::env(HANDOFF_LIB_[string toupper $corner])] ? \
        $::env(HANDOFF_LIB_[string toupper $corner]) : "$handoff/${top}_$corner.lib"}]
    set budget_file $checks/budgets_$corner.txt
    foreach file [list $lib $budget_file] {
        if {![file exists $file]} {
            fail $tag "missing $file"
            finish $tag ""
        }
    }
    if {[catch {read_liberty $lib} message]} {
        fail $tag "$lib does not read: $message"
        continue
    }
    if {[llength [get_lib_cells -quiet */$top]] < 1} {
        fail $tag "$lib has no cell $top"
    }
    dict set models $corner [read_model $lib]
    set handle [open $budget_file]
    dict set budgets $corner [lsearch -all -inline -not [split [read $handle] "\n"] ""]
    close $handle
}
if {$failures} {
    finish $tag ""
}

# ---------------------------------------------------------------
# Ports and the clocks of their arcs
# ---------------------------------------------------------------

set arcs_seen 0
foreach corner $corners {
    set pins [dict get $models $corner]

    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![dict exists $pins $name]} {
            fail $tag "$corner model has no pin $name"
            continue
        }
        set kind [lindex [dict get $pins $name] 0]
        set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
        if {$supply && $kind ne "pg_pin"} { fail $tag "$corner model has the supply $name as a $kind" }
        if {!$supply && $kind ne "pin"} { fail $tag "$corner model has the port $name as a $kind" }
    }

    set clock_ports {}
    foreach budget [dict get $budgets $corner] {
        lassign $budget port direction clock sources captured
        lappend clock_ports {*}$sources
        if {![dict exists $pins $port]} {
            fail $tag "$corner model has no pin $port"
            continue
        }
        lassign [dict get $pins $port] kind model_direction arcs
        if {$model_direction ne $direction} {
            fail $tag "$corner model has $port as $model_direction, the netlist as $direction"
        }
        set wanted [expr {$direction eq "input" ? {^(setup|recovery)_} : {^(rising|falling)_edge$}}]
        set found 0
        foreach arc $arcs {
            lassign $arc related type
            incr arcs_seen
            if {$clock eq ""} {
                fail $tag "$corner model times $port ($type from $related), which has no constrained path"
            } elseif {$related ni $sources && $related ni $captured} {
                fail $tag "$corner model times $port from $related, its budget from $clock ($sources)[expr {[llength $captured] ? ", its paths captured on $captured" : ""}]"
            }
            if {[regexp $wanted $type]} { set found 1 }
        }
        if {$clock ne "" && !$found} {
            fail $tag "$corner model has no [expr {$direction eq "input" ? "setup" : "clock-to-output"}] arc for $port from $clock"
        }
    }

    foreach port [lsort -unique $clock_ports] {
        set types [lmap arc [lindex [dict get $pins $port] 2] {lindex $arc 1}]
        foreach type {min_clock_tree_path max_clock_tree_path} {
            if {$type ni $types} { fail $tag "$corner model has no $type on $port" }
        }
    }
}

# ---------------------------------------------------------------
# Corners
# ---------------------------------------------------------------

# Both models hold the same arcs, and each delay at the fast corner is
# below the slow one
set slow [dict get $models slow]
set fast [dict get $models fast]
set compared 0
dict for {name entry} $slow {
    if {![dict exists $fast $name]} continue
    set slow_arcs [lindex $entry 2]
    set fast_arcs [lindex [dict get $fast $name] 2]
    if {[lmap arc $slow_arcs {lrange $arc 0 1}] ne [lmap arc $fast_arcs {lrange $arc 0 1}]} {
        fail $tag "$name has arcs [lmap arc $slow_arcs {lrange $arc 0 1}] at slow, [lmap arc $fast_arcs {lrange $arc 0 1}] at fast"
        continue
    }
    foreach slow_arc $slow_arcs fast_arc $fast_arcs {
        lassign $slow_arc related type slow_values
        if {$type ni $delay_types} continue
        foreach slow_value $slow_values fast_value [lindex $fast_arc 2] {
            incr compared
            if {$fast_value eq "" || $slow_value eq "" || $fast_value >= $slow_value} {
                fail $tag "$name $type from $related: fast $fast_value not below slow $slow_value"
                break
            }
        }
    }
}

finish $tag [format "%d ports at both corners, %d arcs each on its port's budget or capture clock, %d delays faster at the fast corner" \
    [llength [$block getBTerms]] $arcs_seen $compared]
