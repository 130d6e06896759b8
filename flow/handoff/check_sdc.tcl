# ---------------------------------------------------------------
# check_sdc.tcl: a mode's written constraints read alone
# ---------------------------------------------------------------

source $::env(HANDOFF_DIR)/common.tcl

set mode $::env(HANDOFF_MODE)
set sdc  [expr {[info exists ::env(HANDOFF_SDC)] ? $::env(HANDOFF_SDC) : "$handoff/sdc/$mode.sdc"}]
set tag  sdc_$mode

foreach file [list $sdc $checks/${mode}_source.sdc] {
    if {![file exists $file]} {
        fail $tag "missing $file"
        finish $tag ""
    }
}

# The file stands alone: it sources nothing and calls no procedure of
# the sign-off tool, which this run never loads
set handle [open $sdc]
set text [read $handle]
close $handle
set number 0
foreach line [split $text "\n"] {
    incr number
    if {[regexp {^\s*#} $line]} continue
    if {[regexp {(^|[\s\[;])(source|at_mean_arrival|mean_clock_arrival)\s} $line]} {
        fail $tag "line $number needs another file: [string trim $line]"
    }
}

define_corners slow fast
foreach corner {slow fast} {
    foreach lib [corner_libraries $corner] {
        read_liberty -corner $corner $lib
    }
}
read_db $final.odb

if {[catch {read_sdc $sdc} message]} {
    fail $tag "$sdc does not read alone: $message"
    finish $tag ""
}

# The timer's constraints from the written file equal those from the
# mode's own SDC on the final database
write_sdc -no_timestamp $checks/${mode}_written.sdc
proc constraint_lines {file} {
    set handle [open $file]
    set lines [lsearch -all -inline -not -regexp [split [read $handle] "\n"] {^\s*(#.*)?$}]
    close $handle
    return $lines
}
set expected [constraint_lines $checks/${mode}_source.sdc]
set found    [constraint_lines $checks/${mode}_written.sdc]
set shown 0
foreach line $expected {
    if {$line ni $found && [incr shown] <= 5} { fail $tag "lost: $line" }
}
foreach line $found {
    if {$line ni $expected && [incr shown] <= 10} { fail $tag "added: $line" }
}
if {[llength $expected] != [llength $found]} {
    fail $tag "[llength $found] constraint lines against [llength $expected] from the mode's SDC"
}

finish $tag "[file tail $sdc] reads alone and gives the mode's [llength $expected] constraint lines"
