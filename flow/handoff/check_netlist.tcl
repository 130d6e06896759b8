# ---------------------------------------------------------------
# check_netlist.tcl: handed-off netlists against the final database
# ---------------------------------------------------------------

source $::env(HANDOFF_DIR)/common.tcl

set tag netlist
set plain  $handoff/$top.v
set supply [expr {[info exists ::env(HANDOFF_SUPPLY_NETLIST)] ? $::env(HANDOFF_SUPPLY_NETLIST) : "$handoff/${top}_supply.v"}]
foreach file [list $plain $supply $final.v $checks/netlist_removed.txt] {
    if {![file exists $file]} {
        fail $tag "missing $file"
        finish $tag ""
    }
}

# The plain netlist is the one that the flow's own checks simulate
if {[catch {exec cmp -s $plain $final.v}]} {
    fail $tag "[file tail $plain] differs from $final.v"
}

read_db $final.odb
set block [ord::get_db_block]
set handle [open $checks/netlist_removed.txt]
set removed [read $handle]
close $handle

# Supply pins of every master, by signal type
set supply_pins {}
set supply_nets [lmap bterm [supply_bterms $block] {$bterm getName}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $removed || [dict exists $supply_pins [$master getName]]} continue
    dict set supply_pins [$master getName] [lmap mterm [$master getMTerms] {
        expr {[$mterm getSigType] in {POWER GROUND} ? [$mterm getName] : [continue]}
    }]
}

# Every instance of the supply netlist ties each supply pin of its
# master to one of the block's supply ports
set handle [open $supply]
set text [read $handle]
close $handle

if {![regexp {module\s+(\S+)\s*\(([^;]*)\);} $text -> module ports] || $module ne $top} {
    fail $tag "[file tail $supply] has no module $top"
}
foreach net $supply_nets {
    if {![regexp "\\m$net\\M" $ports] || ![regexp "\\n\\s*inout\\s+$net\\s*;" $text]} {
        fail $tag "[file tail $supply] lacks the inout port $net"
    }
}

set instances 0
set unconnected 0
foreach statement [split $text ";"] {
    if {![regexp {^\s*(\S+)\s+(\\\S+ |\S+)\s*\((.*)\)\s*$} $statement -> cell name body]} continue
    if {![dict exists $supply_pins $cell]} continue
    incr instances
    foreach pin [dict get $supply_pins $cell] {
        if {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $pin]} {
            set pattern "\\.$pin\\(\\s*(\\S+?)\\)"
        } else {
            set pattern "\\.\\\\[string map {! \\!} $pin] \\(\\s*(\\S+?)\\)"
        }
        set net ""
        if {![regexp $pattern $body -> net] || $net ni $supply_nets} {
            if {[incr unconnected] <= 5} { fail $tag "[string trim $name] ($cell) has its $pin on '$net'" }
        }
    }
}
if {$unconnected > 5} {
    fail $tag "[expr {$unconnected - 5}] more supply pins are not on a supply port"
}

set expected 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $removed} { incr expected }
}
if {$instances != $expected} {
    fail $tag "[file tail $supply] holds $instances instances, the database $expected without the cells left out"
}

finish $tag "[file tail $plain] equals the flow's final netlist; [file tail $supply] ties the supply pins of all $instances instances to [join $supply_nets {, }]"
