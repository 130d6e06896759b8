# ---------------------------------------------------------------
# timing_model.tcl: Liberty model of the block at one corner
# ---------------------------------------------------------------

source $::env(HANDOFF_DIR)/common.tcl

# One corner alone in each openroad run: with both loaded, the fast
# model takes the slow corner's clock-to-output delays.
set corner $::env(HANDOFF_CORNER)
load_final [list $corner]
set block [ord::get_db_block]

# ---------------------------------------------------------------
# Constraints of the model
# ---------------------------------------------------------------

# The functional mode as handed off, but with no driving cell on the
# clock ports: the model would count that cell's delay into every arc,
# and the chip drives the clock pin itself.
set handle [open $handoff/sdc/func.sdc]
set lines {}
set restricted 0
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
        if {![regsub {\[all_inputs\]} $line {[all_inputs -no_clocks]} line]} {
            error "timing_model: cannot keep the clock ports out of: $line"
        }
        incr restricted
    }
    lappend lines $line
}
close $handle
set model_sdc $checks/func_model_$corner.sdc
set handle [open $model_sdc w]
puts $handle [join $lines "\n"]
close $handle
if {!$restricted} {
    error "timing_model: the functional SDC sets no driving cell to restrict"
}
read_sdc $model_sdc

foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
        if {[get_property $port slew_max_rise] != 0 || [get_property $port slew_max_fall] != 0} {
            error "timing_model: clock port [get_full_name $port] still has an input slew"
        }
    }
}

# ---------------------------------------------------------------
# Budget clock of each port
# ---------------------------------------------------------------

# The clock of each port's constrained paths, which the model's arcs
# must refer to: the clock of its budget and, for an input, the clock
# of each register that its constrained paths reach. An asynchronous
# reset that releases through synchronizers on both clocks has arcs on
# both.
proc clock_sources {clock_object} {
    return [lmap source [get_property $clock_object sources] {get_full_name $source}]
}
set budgets $checks/budgets_$corner.txt
set handle [open $budgets w]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set direction [get_property $port direction]
    if {$direction eq "input"} {
        # The worst path to each endpoint: the bound on a reset's paths
        # puts both clocks' synchronizers in one path group
        set paths [find_timing_paths -from $port -path_delay max -group_path_count 1000 -endpoint_path_count 1]
        set property startpoint_clock
    } else {
        set paths [find_timing_paths -to $port -path_delay max]
        set property endpoint_clock
    }
    set clock ""
    if {[llength $paths]} {
        set clock_object [get_property [lindex $paths 0] $property]
        if {$clock_object ne "" && $clock_object ne "NULL"} {
            set clock [get_name $clock_object]
            set sources [clock_sources $clock_object]
            set captured {}
            if {$direction eq "input"} {
                foreach path $paths {
                    set capture [get_property $path endpoint_clock]
                    if {$capture ne "" && $capture ne "NULL"} {
                        lappend captured {*}[clock_sources $capture]
                    }
                }
            }
            puts $handle [list [get_full_name $port] $direction $clock $sources [lsort -unique $captured]]
            continue
        }
    }
    puts $handle [list [get_full_name $port] $direction "" "" ""]
}
close $handle

# ---------------------------------------------------------------
# Model
# ---------------------------------------------------------------

set library ${top}_$corner
set raw $checks/${library}_written.lib
write_timing_model -library_name $library -cell_name $top $raw

set handle [open $raw]
set text [read $handle]
close $handle

# Supply ports come out as inputs without load. They become pg_pins at
# the library's nominal voltage, so that the chip reads them as supplies.
if {![regexp {nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> volts]} {
    error "timing_model: $raw gives no nominal voltage"
}
set voltage_maps ""
foreach bterm [supply_bterms $block] {
    set name [$bterm getName]
    set level [expr {[$bterm getSigType] eq "POWER" ? $volts : 0.0}]
    set type  [expr {[$bterm getSigType] eq "POWER" ? "primary_power" : "primary_ground"}]
    append voltage_maps "  voltage_map ($name, $level);\n"
    set pattern "\n(\\s*)pin\\(\"$name\"\\) \\{\\s*direction : \\w+;\\s*capacitance : \[0-9.\]+;\\s*\\}"
    set replacement "\n\\1pg_pin(\"$name\") {\n\\1  pg_type : $type;\n\\1  voltage_name : \"$name\";\n\\1}"
    if {![regsub $pattern $text $replacement text]} {
        error "timing_model: $raw has no plain pin $name to make a supply"
    }
}
regsub {(\n\s*nom_voltage\s*:[^\n]*\n)} $text "\\1$voltage_maps" text

set lib $handoff/$library.lib
set handle [open $lib w]
puts $handle "/* ---------------------------------------------------------------"
puts $handle " * $library.lib: timing model of the block, $corner corner"
puts $handle " * Generated by flow/handoff/timing_model.tcl from the final database"
puts $handle " * --------------------------------------------------------------- */"
puts $handle ""
puts -nonewline $handle $text
close $handle

puts "timing_model: wrote $lib"
