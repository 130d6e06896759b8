# ---------------------------------------------------------------
# common.tcl: final database and parasitics at the sign-off corners
# ---------------------------------------------------------------

set top      $::env(DESIGN_TOP)
set final    $::env(FLOW_BUILD)/6_final
set handoff  $::env(HANDOFF_BUILD)
set checks   $::env(HANDOFF_BUILD)/checks

file mkdir $handoff $checks

proc corner_libraries {corner} {
    set key [string toupper $corner]
    return [concat $::env(STD_LIB_$key) $::env(MACRO_LIBS_$key)]
}

# Each corner is a scene of its own, named as the corner, with the
# flow's extracted parasitics of that corner
proc load_final {corners} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [corner_libraries $corner] {
            read_liberty -corner $corner $lib
        }
    }
    read_db $::final.odb
    foreach corner $corners {
        read_spef -corner $corner ${::final}_$corner.spef
    }
}

# Supply ports by their signal type
proc supply_bterms {block} {
    return [lmap bterm [$block getBTerms] {
        expr {[$bterm getSigType] in {POWER GROUND} ? $bterm : [continue]}
    }]
}

# Every failure is printed as it is found; the script ends with the
# count and a non-zero exit if there was any
set failures 0
proc fail {tag text} {
    puts "FAIL $tag: $text"
    incr ::failures
}

proc finish {tag summary} {
    if {$::failures} {
        puts "FAIL $tag: $::failures mismatches"
        exit 1
    }
    puts "$tag: $summary"
}
