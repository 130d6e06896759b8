# ---------------------------------------------------------------
# diodes.tcl: diodes at the SRAMs' pins and their loads
# ---------------------------------------------------------------

# The SRAMs' own wire and gates are not in check_antennas' model, and
# the kit's deck counts a driver that only a higher metal joins, so nets
# into and out of a macro broke the rule in the GDS alone (up to 241 on
# Metal4 for a limit of 200, run r15). Each macro input gets a diode
# beside its pin, and each gate that a macro drives one beside the gate,
# where the router joins them on the low metal.
set ::macro_diode_master "sg13g2_antennanp"
set ::macro_diode_reach  150.0

proc macro_diode_targets {} {
    set targets {}
    foreach inst [block_insts] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
            if {[$iterm isInputSignal]} {
                lappend targets $iterm
            } elseif {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    set type [[[$load getInst] getMaster] getType]
                    if {[$load isInputSignal] && $type ni {BLOCK CORE_ANTENNACELL}} {
                        lappend targets $load
                    }
                }
            }
        }
    }
    return $targets
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Targets served so far, by pin and net, so that the step can run again
# after repair has put buffers between the macros and their diodes
set ::macro_diode_served [dict create]

proc target_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc target_key {iterm} {
    return "[target_name $iterm] [[$iterm getNet] getName]"
}

# New diodes sit just outside the macro edge that holds the pin, or on a
# gate's origin; the caller legalizes them
proc place_macro_diodes {} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $::macro_diode_master]
    set height [$master getHeight]
    set width  [$master getWidth]
    set gap    [dbu 6.0]

    set index 0
    foreach inst [$block getInsts] {
        if {[string match "macro_diode_*" [$inst getName]]} { incr index }
    }

    set added 0
    foreach iterm [macro_diode_targets] {
        if {[dict exists $::macro_diode_served [target_key $iterm]]} continue
        dict set ::macro_diode_served [target_key $iterm] 1
        lassign [pin_centre $iterm] x y
        set owner [$iterm getInst]
        set x [expr {$x - $width / 2}]
        if {[[$owner getMaster] isBlock]} {
            set box [$owner getBBox]
            set sides [list \
                [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $gap - $height}]] \
                [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $gap}]] \
                [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $gap - $width}] $y] \
                [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $gap}] $y]]
            set nearest [lindex [lsort -integer -stride 2 -index 0 $sides] 1]
            lassign $nearest x y
        }

        set diode [odb::dbInst_create $block $master "macro_diode_$index"]
        incr index
        [$diode findITerm A] connect [$iterm getNet]
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        incr added
    }
    puts "flow: $added diodes added at macro pins and loads, $index in all"
    return $added
}

# Distance from each target to the nearest diode on its net, after
# legalization; a target without one within reach fails the stage.
# Diodes left on a net that a buffer has since split stay where they are.
proc check_macro_diodes {} {
    set reach [dbu $::macro_diode_reach]
    set far {}
    set distances {}
    set count 0
    foreach iterm [macro_diode_targets] {
        incr count
        lassign [pin_centre $iterm] x y
        set nearest -1
        foreach other [[$iterm getNet] getITerms] {
            set inst [$other getInst]
            if {![string match "macro_diode_*" [$inst getName]]} continue
            lassign [$inst getLocation] dx dy
            set distance [expr {abs($dx - $x) + abs($dy - $y)}]
            if {$nearest < 0 || $distance < $nearest} { set nearest $distance }
        }
        if {$nearest < 0 || $nearest > $reach} {
            lappend far [target_name $iterm]
        } else {
            lappend distances [um $nearest]
        }
    }
    set distances [lsort -real $distances]
    set over 0
    foreach distance $distances {
        if {$distance > 30.0} { incr over }
    }
    puts [format "flow: %d macro pins and loads, median diode %.1f um away, farthest %.1f um, %d over 30 um" \
        $count [lindex $distances [expr {[llength $distances] / 2}]] [lindex $distances end] $over]
    if {[llength $far] > 0} {
        error "flow: [llength $far] macro pins and loads without a diode within $::macro_diode_reach um, first [lindex $far 0]"
    }
}
