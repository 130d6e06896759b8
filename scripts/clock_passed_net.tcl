# ---------------------------------------------------------------
# clock_passed_net.tcl: the clock net behind a tree cell
# ---------------------------------------------------------------

# The net behind a load that passes the clock on: a buffer, an inverter or
# a clock gate entered at CLK. The tree builder's dummy loads drive
# nothing and count for nothing.
proc passed_net {iterm} {
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $name]} {
        set output ""
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal]} { set output $term }
        }
    } elseif {[string match *lgcp* $name] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [$inst findITerm GCLK]
    } else {
        return NULL
    }
    if {$output eq "" || [$output getNet] eq "NULL"} { return NULL }
    return [$output getNet]
}
