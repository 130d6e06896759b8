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
