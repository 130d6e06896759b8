# ---------------------------------------------------------------
# net_names.tcl: nets renamed apart from instances
# ---------------------------------------------------------------
#
# Sourced by final.tcl and by the power estimate's copy of a routed
# database (flow/estimate_copy.tcl). A net that shares an instance's name
# is renamed, since Verilog readers reject the two in one module: the
# placement stage named the shared tie and reset-tree nets after their
# cells (run r12).

proc rename_nets_apart {block} {
    set names [dict create]
    foreach inst [$block getInsts] {
        dict set names [$inst getName] 1
    }
    set renamed 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {![dict exists $names $name]} continue
        set new "${name}_net"
        if {[$block findNet $new] ne "NULL" || [dict exists $names $new]} {
            error "flow: cannot rename net $name, $new is taken"
        }
        $net rename $new
        incr renamed
    }
    return $renamed
}
