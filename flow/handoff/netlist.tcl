# ---------------------------------------------------------------
# netlist.tcl: final netlists, plain and with supply pins
# ---------------------------------------------------------------

source $::env(HANDOFF_DIR)/common.tcl

read_db $final.odb
set block [ord::get_db_block]

# Cells whose subcircuit in the kit's CDL holds no device (the fill
# cells) carry only rails; both netlists leave them out, as the flow's
# final netlist does, and LVS extracts nothing from them.
proc deviceless_cells {cdl} {
    set handle [open $cdl]
    set empty {}
    set cell ""
    foreach line [split [read $handle] "\n"] {
        if {[regexp -nocase {^\s*\.subckt\s+(\S+)} $line -> name]} {
            set cell $name
            set devices 0
        } elseif {[regexp -nocase {^\s*\.ends} $line]} {
            if {$cell ne "" && !$devices} { lappend empty $cell }
            set cell ""
        } elseif {$cell ne "" && [regexp {^\s*[A-Za-z]} $line] && ![regexp {^\s*\+} $line]} {
            set devices 1
        }
    }
    close $handle
    return $empty
}

set empty [deviceless_cells $::env(STD_CDL)]
set removed {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $empty} { dict set removed $master 1 }
}
set removed [dict keys $removed]
puts "netlist: left out [join [lsort $removed] {, }]"

write_verilog -remove_cells $removed $handoff/$top.v
write_verilog -include_pwr_gnd -remove_cells $removed $handoff/${top}_supply.v

set handle [open $checks/netlist_removed.txt w]
puts $handle $removed
close $handle
puts "netlist: wrote $handoff/$top.v and $handoff/${top}_supply.v"
