# ---------------------------------------------------------------
# power_levers.tcl: clock network walk for the power report
# ---------------------------------------------------------------

set clock_ports {pix_clk ring_clk}

proc fail {text} {
    puts "FAIL power_levers: $text"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# ---------------------------------------------------------------
# Design
# ---------------------------------------------------------------

set odb [setting POWER_ODB build/flow/6_final.odb]
set out [setting POWER_OUT build/own/power_levers]
if {![file exists $odb]} {
    fail "missing database $odb"
}
set spef [setting POWER_SPEF build/signoff/hurghada_wid/parasitics/typ_1p20V_25C.spef]
if {![file exists $spef]} {
    fail "missing parasitics $spef"
}
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_db $odb
set block [ord::get_db_block]

# What a clock net reaches through one input pin. Logic and loads
# end the walk, and a register's data pin counts as logic.
set roles [dict create]
proc sink_role {inst pin} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return macro
    }
    set key [$master getName]/$pin
    if {[dict exists $::roles $key]} {
        return [dict get $::roles $key]
    }
    set cell [sta::find_liberty_cell [$master getName]]
    if {$cell eq "" || $cell eq "NULL"} {
        fail "no Liberty for [$master getName]"
    }
    set port [get_lib_pins [$master getName]/$pin]
    if {[get_property $port is_register_clock]} {
        set role register
    } elseif {[get_property $port is_clock]} {
        set role gate
    } elseif {[$cell is_buffer]} {
        set role buffer
    } elseif {[$cell is_inverter]} {
        set role inverter
    } else {
        set role load
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "OUTPUT"} { set role logic }
        }
    }
    dict set ::roles $key $role
    return $role
}

# ---------------------------------------------------------------
# Walk
# ---------------------------------------------------------------

file mkdir $out
set walk [open $out/clock_walk.tsv w]
puts $walk "clock\tinstance\tcell\tpin\tgate\tdepth\trole"
set reached [dict create]
set drivers [dict create]

foreach clock $clock_ports {
    set bterm [$block findBTerm $clock]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "no net on clock port $clock"
    }
    set queue [list [list [$bterm getNet] - 0]]
    set walked [dict create]
    set count 0
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net gate depth
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set role [sink_role $inst $pin]
            puts $walk [join [list $clock [$inst getName] [[$inst getMaster] getName] $pin $gate $depth $role] \t]
            dict set reached [$inst getName] 1
            incr count
            if {$role ni {buffer inverter gate} || [dict exists $walked $inst]} continue
            dict set walked $inst 1
            dict set drivers $inst 1
            set below [expr {$role eq "gate" ? [$inst getName] : $gate}]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] $below [expr {$depth + 1}]]
                }
            }
        }
    }
    puts "power_levers: $clock reaches $count cell pins"
}

# Macros off every clock still belong in the macro table
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![dict exists $reached [$inst getName]]} {
        puts $walk [join [list - [$inst getName] [[$inst getMaster] getName] - - - macro] \t]
    }
}
close $walk
puts "power_levers: walk in $out/clock_walk.tsv"

# ---------------------------------------------------------------
# Clock nets
# ---------------------------------------------------------------

# The sign-off SPEF carries no pin capacitance (PIN_CAP NONE), so the
# timer adds Liberty pin capacitance to the extracted wire.
read_spef $spef
set scene [sta::cmd_scene]
set nets [open $out/clock_nets.tsv w]
puts $nets "instance\tnet\tloads\tclock_cells\tclock_pins\tpin_ff\twire_ff"
foreach inst [dict keys $drivers] {
    set output NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output [$iterm getNet] }
    }
    if {$output eq "NULL"} {
        puts $nets [join [list [$inst getName] - 0 0 0 0 0] \t]
        continue
    }
    set loads 0
    set clock_cells 0
    set clock_pins 0
    foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set role [sink_role [$iterm getInst] [[$iterm getMTerm] getName]]
        if {$role in {buffer inverter gate}} { incr clock_cells }
        if {$role in {register macro}} { incr clock_pins }
    }
    set net [get_nets -quiet [$output getName]]
    if {[llength $net] != 1} {
        fail "clock net [$output getName] is not found by the timer"
    }
    set wire [expr {[$net wire_capacitance $scene max] * 1e15}]
    if {$loads && $wire <= 0} {
        fail "clock net [$output getName] has no wire capacitance in $spef"
    }
    puts $nets [join [list [$inst getName] [$output getName] $loads $clock_cells $clock_pins \
        [format %.3f [expr {[$net pin_capacitance $scene max] * 1e15}]] [format %.3f $wire]] \t]
}
close $nets
puts "power_levers: [dict size $drivers] clock drivers in $out/clock_nets.tsv"

# ---------------------------------------------------------------
# Enable cones
# ---------------------------------------------------------------

# The logic in front of every enable flip-flop's D pin, written net by
# net for the report to test which net holds the register. Buffers are
# looked through, so copies of one enable share a name. Gates past
# cone_levels or past cone_leaves free inputs stay as inputs.
set cone_levels 4
set cone_leaves 12

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc source_net {net} {
    while {[set iterm [driver_of $net]] ne "NULL"} {
        set cell [sta::find_liberty_cell [[[$iterm getInst] getMaster] getName]]
        if {$cell eq "" || $cell eq "NULL" || ![$cell is_buffer]} break
        set input [[$iterm getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set net [$input getNet]
    }
    return $net
}

proc activity_name {net} {
    set iterm [driver_of $net]
    if {$iterm ne "NULL"} {
        return [[$iterm getInst] getName].[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    return -
}

# Output function and inputs of a one-output logic cell, or nothing
set logic_cells [dict create]
proc logic_of {master} {
    set name [$master getName]
    if {[dict exists $::logic_cells $name]} {
        return [dict get $::logic_cells $name]
    }
    set result {}
    set cell [sta::find_liberty_cell $name]
    if {![$master isBlock] && $cell ne "" && $cell ne "NULL"} {
        set inputs {}
        set outputs {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            switch [$mterm getIoType] {
                INPUT { lappend inputs [$mterm getName] }
                OUTPUT { lappend outputs [$mterm getName] }
            }
        }
        if {[llength $outputs] == 1} {
            set function [[$cell find_liberty_port [lindex $outputs 0]] function]
            set names [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]
            if {$function ne "" && [llength [lmap pin $names { if {$pin in $inputs} continue; set pin }]] == 0} {
                set result [list [lindex $outputs 0] $function $inputs]
            }
        }
    }
    dict set ::logic_cells $name $result
    return $result
}

set cones [open $out/enable_cones.tsv w]
puts $cones "register\tnet\tlevel\tkind\tactivity\tfunction\tinputs"
set enable_types {\$_(DFFE|SDFFE|SDFFCE|DFFSRE|ALDFFE)_}
set cone_count 0
foreach inst [$block getInsts] {
    if {![regexp $enable_types [$inst getName]]} continue
    if {[sink_role $inst CLK] ne "register"} continue
    set d [$inst findITerm D]
    set q [$inst findITerm Q]
    if {$d eq "NULL" || $q eq "NULL" || [$d getNet] eq "NULL" || [$q getNet] eq "NULL"} {
        fail "enable flip-flop [$inst getName] has no D or Q net"
    }
    set state [$q getNet]
    set queue [list [list [source_net [$d getNet]] 0]]
    set seen [dict create [lindex $queue 0 0] 1]
    set leaves 1
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net level
        set row [list [$inst getName] [$net getName] $level]
        set iterm [driver_of $net]
        set logic {}
        if {$net ne $state && $iterm ne "NULL" && $level < $cone_levels} {
            set logic [logic_of [[$iterm getInst] getMaster]]
        }
        set sources {}
        if {[llength $logic]} {
            lassign $logic pin function inputs
            set fresh {}
            foreach input $inputs {
                set input_net [[[$iterm getInst] findITerm $input] getNet]
                if {$input_net eq "NULL"} {
                    fail "[[$iterm getInst] getName]/$input in front of [$inst getName] is unconnected"
                }
                set source [source_net $input_net]
                lappend sources $input $source
                if {![dict exists $seen $source]} { lappend fresh $source }
            }
            if {$leaves - 1 + [llength [lsort -unique $fresh]] > $cone_leaves} {
                set logic {}
            }
        }
        if {$net eq $state} {
            lappend row state [activity_name $net] - -
        } elseif {![llength $logic]} {
            lappend row input [activity_name $net] - -
        } else {
            set names {}
            foreach {input source} $sources {
                lappend names $input=[$source getName]
                if {![dict exists $seen $source]} {
                    dict set seen $source 1
                    incr leaves
                    lappend queue [list $source [expr {$level + 1}]]
                }
            }
            incr leaves -1
            lappend row gate [activity_name $net] $function [join $names " "]
        }
        puts $cones [join $row \t]
    }
    incr cone_count
}
close $cones
puts "power_levers: D-side logic of $cone_count enable flip-flops in $out/enable_cones.tsv"
