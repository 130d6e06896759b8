# ---------------------------------------------------------------
# mode_sdc.tcl: one mode's constraints, resolved for integration
# ---------------------------------------------------------------

source $::env(HANDOFF_DIR)/common.tcl

set mode       $::env(HANDOFF_MODE)
set source_sdc $::env(HANDOFF_SDC_SOURCE)
set corners    {slow fast}

load_final $corners
set ::clock_tree_built 1
read_sdc $source_sdc

# The constraints as the timer holds them, which the check compares
# with those of the written file
write_sdc -no_timestamp $checks/${mode}_source.sdc

# ---------------------------------------------------------------
# Reference registers
# ---------------------------------------------------------------

# The sign-off tool's SDC procedures, which the SDC sources, pick for
# each clock the register nearest its mean arrival at both corners.
# Their calls become that register's clock pin, and the source line goes.
set handle [open $source_sdc]
set text [read $handle]
close $handle

set references {}
foreach {call clock} [regexp -all -inline {\[at_mean_arrival\s+(\S+)\]} $text] {
    lassign [at_mean_arrival $clock] -> name -> pin
    if {$pin eq ""} {
        error "handoff: $clock has no reference register, so its tree is not built"
    }
    set pin_name [string map {[ {\[} ] {\]}} [get_full_name $pin]]
    set text [string map [list $call "\[list -clock $name -reference_pin \[get_pins {$pin_name}\]\]"] $text]
    dict set references $name [get_full_name $pin]
}

set lines {}
set procedures_dropped 0
foreach line [split $text "\n"] {
    if {[regexp {^\s*source\s+(\S+)} $line -> sourced]} {
        set file [open $sourced]
        set procedures [regexp {proc\s+at_mean_arrival\s} [read $file]]
        close $file
        if {!$procedures} {
            error "handoff: $source_sdc sources $sourced, which cannot be resolved here"
        }
        if {!$procedures_dropped} {
            lappend lines "# The block's clock tree is built, so its clocks are propagated. Each"
            lappend lines "# clock's reference is the register nearest its mean arrival at both"
            lappend lines "# sign-off corners of the final layout."
            lappend lines "set_propagated_clock \[all_clocks\]"
        }
        set procedures_dropped 1
        continue
    }
    lappend lines $line
}
set text [join $lines "\n"]
foreach line $lines {
    if {![regexp {^\s*#} $line] && [regexp {at_mean_arrival|mean_clock_arrival|^\s*source\s} $line]} {
        error "handoff: $source_sdc still needs the sign-off procedures: $line"
    }
}

# The source's own banner gives way to the written file's
set banner ""
if {[regexp {^(# -+\n)(# [^\n]*\n)(# -+\n)(.*)$} $text -> - title - body]} {
    set banner $title
    set text $body
}

# ---------------------------------------------------------------
# Clock insertion delay
# ---------------------------------------------------------------

# Rising-edge arrivals from the clock port, late side, at each corner,
# without the derates. A cell that passes the clock on (a clock gate)
# is no sink; a macro's clock pins count apart.
unset_timing_derate
sta::worst_slack_cmd max

proc rising_arrivals {pin} {
    set found {}
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} continue
        set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
        dict set found $clock $corner $time
    }
    $paths finish
    return $found
}

proc passes_clock {inst} {
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin direction] eq "output" && [sta::is_clock $pin]} { return 1 }
    }
    return 0
}

set latencies {}
foreach pin [all_registers -clock_pins] {
    set inst [$pin instance]
    if {[passes_clock $inst]} continue
    set kind [expr {[[[sta::sta_to_db_inst $inst] getMaster] isBlock] ? "macro" : "register"}]
    dict for {clock corner_times} [rising_arrivals $pin] {
        dict for {corner time} $corner_times {
            dict lappend latencies [list $clock $corner $kind] $time
        }
    }
}

set table {}
lappend table [format "#   %-10s %-7s %9s %8s %8s %8s   %s" clock corner registers min mean max "macro clock pins"]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    foreach corner $corners {
        set key [list $clock $corner register]
        if {![dict exists $latencies $key]} {
            error "handoff: $clock reaches no register at the $corner corner"
        }
        set times [dict get $latencies $key]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set macro_key [list $clock $corner macro]
        set macros "none"
        if {[dict exists $latencies $macro_key]} {
            set macro_times [dict get $latencies $macro_key]
            set macros [format "%.3f to %.3f" [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times]]
        }
        lappend table [format "#   %-10s %-7s %9d %8.3f %8.3f %8.3f   %s" $clock $corner [llength $times] \
            [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times] $macros]
        puts [format "mode_sdc: %s %s %s mean insertion %.3f ns over %d registers" $mode $clock $corner $mean [llength $times]]
    }
}

# ---------------------------------------------------------------
# Constraints for integration
# ---------------------------------------------------------------

file mkdir $handoff/sdc
set written $handoff/sdc/$mode.sdc
set handle [open $written w]
puts $handle "# ---------------------------------------------------------------"
puts -nonewline $handle $banner
puts $handle "# Generated by flow/handoff/mode_sdc.tcl from $source_sdc"
puts $handle "# ---------------------------------------------------------------"
puts $handle ""
puts $handle "# ---------------------------------------------------------------"
puts $handle "# Clock insertion delay"
puts $handle "# ---------------------------------------------------------------"
puts $handle ""
puts $handle "# Measured on the final layout with its extracted parasitics and these"
puts $handle "# constraints, the clock port's driving cell included and the derates left"
puts $handle "# out, in ns: the rising edge from the clock port to every register clock"
puts $handle "# pin, and to the SRAM macros' clock pins apart. The chip's clock tree"
puts $handle "# balances its own registers against the block by taking the mean as the"
puts $handle "# insertion delay behind the block's clock pin, at each corner."
puts $handle "#"
foreach line $table {
    puts $handle $line
}
puts $handle ""
puts -nonewline $handle [string trimleft $text "\n"]
close $handle

dict for {clock pin} $references {
    puts "mode_sdc: $mode $clock reference $pin"
}
puts "mode_sdc: wrote $written"
