# ---------------------------------------------------------------
# rcx.tcl: extraction at the corners' RC
# ---------------------------------------------------------------
#
# The kit's OpenRCX rules and its technology LEF's cut resistances give
# the nominal parasitics. The rules are nominal only, so the slow corner
# takes the capacitance times 1.12 and the fast corner times 0.88, the
# maximum and minimum RC that the sign-off corners use.
#
# Extraction edits the loaded database's wires (it drops the router's
# patches), so write the database before it, or extract in a session
# of its own.

set ::rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set ::rcx_kit_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
set ::rcx_cap_scale {slow 1.12 fast 0.88}

# Cut resistances, in ohms, from the kit's technology LEF
proc kit_cut_resistances {} {
    set handle [open $::rcx_kit_lef]
    set cuts {}
    set layer ""
    set type ""
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set type ""
        } elseif {[regexp {^\s*TYPE\s+(\S+)\s*;} $line -> kind]} {
            set type $kind
        } elseif {$type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
            dict set cuts $layer $ohms
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
            set layer ""
            set type ""
        }
    }
    close $handle
    if {[dict size $cuts] < 7} {
        error "rcx: only [dict size $cuts] cut resistances in $::rcx_kit_lef"
    }
    return $cuts
}

# Writes BASE.spef (nominal), BASE_slow.spef and BASE_fast.spef
proc write_corner_spefs {base} {
    set tech [ord::get_db_tech]
    dict for {layer ohms} [kit_cut_resistances] {
        set tech_layer [$tech findLayer $layer]
        if {$tech_layer ne "NULL"} {
            $tech_layer setResistance $ohms
        }
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::rcx_rules
    write_spef $base.spef
    # adjust_rc scales the extracted values, not the last adjustment
    dict for {corner scale} $::rcx_cap_scale {
        adjust_rc -cc_factor $scale -gndc_factor $scale
        write_spef ${base}_$corner.spef
    }
}

proc read_corner_spefs {base} {
    foreach corner [dict keys $::rcx_cap_scale] {
        read_spef -corner $corner ${base}_$corner.spef
    }
}
