# ---------------------------------------------------------------
# setup.tcl: libraries, corner and common procedures
# ---------------------------------------------------------------

set_thread_count $::env(FLOW_THREADS)

set build   $::env(FLOW_BUILD)
set reports $::env(FLOW_REPORTS)
set top     $::env(DESIGN_TOP)

# ---------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------

# Timing at the slow corner only until the clock tree is built
proc read_timing_libraries {} {
    read_liberty $::env(STD_LIB_SLOW)
    foreach lib $::env(MACRO_LIBS_SLOW) {
        read_liberty $lib
    }
}

proc read_libraries {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(STD_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
    read_timing_libraries
}

# The database carries its own copy of the LEFs
proc load_design {odb} {
    read_timing_libraries
    read_db $odb
    set_parasitic_layers
}

# The platform's figures for the top layers, then the thin layers and
# their cuts as fitted to a slow-corner extraction. The platform's own
# Metal5 capacitance is less than half the extracted one and its via
# resistance a tenth, so long nets looked 1.5 to 3 times lighter at
# global route than once routed.
proc set_parasitic_layers {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    source $::env(FLOW_DIR)/layer_rc.tcl
    if {[llength [sta::scenes]] > 1} {
        layer_rc_slow -corner slow
        layer_rc_fast -corner fast
    } else {
        layer_rc_slow
    }
    set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
}

proc set_cell_limits {} {
    set_dont_use $::env(DONT_USE_CELLS)
}

# ---------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------

# The macros' clock pins will hang on an earlier tap of the tree, at
# least 1.1 ns ahead of the registers at the slow corner. Until the tree
# is built the clocks are ideal, so that tap is modelled here as a
# negative latency on the macro clock pins, outside the sign-off SDC.
set macro_clock_lead_ns 1.1

proc macro_clock_pins {} {
    set pins {}
    foreach inst [block_insts] {
        foreach name {A_CLK A_BIST_CLK} {
            lappend pins [get_pins [sta_pattern [$inst getName]]/$name]
        }
    }
    return $pins
}

proc load_constraints {} {
    read_sdc $::env(FUNC_SDC)
    if {!([info exists ::clock_tree_built] && $::clock_tree_built)} {
        set_clock_latency [expr {-$::macro_clock_lead_ns}] [macro_clock_pins]
    }
}

# An instance name as an STA pattern: brackets of generate blocks escaped
proc sta_pattern {name} {
    return [string map {[ {\[} ] {\]}} $name]
}

# ---------------------------------------------------------------
# Macros
# ---------------------------------------------------------------

proc block_insts {} {
    return [lsearch -all -inline -not [lmap inst [[ord::get_db_block] getInsts] {
        expr {[[$inst getMaster] isBlock] ? $inst : ""}
    }] ""]
}

# The macro whose instance name holds the wrapper name, e.g. u_lb_ram0
proc find_macro {wrapper} {
    set found {}
    foreach inst [block_insts] {
        if {[string match "*${wrapper}\[./\]*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "flow: [llength $found] macros match $wrapper"
    }
    return [lindex $found 0]
}

proc um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
    return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
