# ---------------------------------------------------------------
# eco_edits.tcl: test-port and clock-sink edits of the ECO
# ---------------------------------------------------------------
#
# Sourced by eco.tcl, which legalizes the new cells and routes their
# nets with the rest of its changes. Each edit answers a finding of a
# run:
#
# - Each chain ended on its last flip-flop's output, so scan_out followed
#   registers that have no reset and was unknown after reset in
#   functional mode (run r05). An AND gate with test_mode now drives each
#   port's output buffer, so the ports are low in functional mode and
#   follow their chains in shift and capture.
# - In shift and capture, pix_rst_n reaches the registers straight from
#   the pin, and the reset synchronizer's two stages sit next to its
#   input buffer. Their removal check failed by 29 ps at the fast corner
#   (run r05). A delay cell now drives their reset pins, and those of the
#   second synchronizer of pix_rst_n, on ring_clk (run r15).
# - A register placed far from its leaf buffer sees the leaf's whole wire
#   (run r05: 162 ps at the typical corner, against 150 ps, on a register
#   380 um from its buffer). Each register clock pin whose slew passes
#   0.18 ns at the slow corner first has its leaf driver go up a size
#   (sg13g2_buf_2, buf_4, buf_8), while the driver is one of the tree's
#   sized buffers, and only a pin still over the limit gets a buffer of
#   its own halfway along. The buffer drives one clock pin, so it is the
#   tree's smallest size. In run r14 the five far pins of one leaf
#   (0.185 ns) each got a buffer; the leaf net then drove only buffers,
#   so it was a trunk net without the trunk's rule, and the trunk check
#   failed on it. A leaf net that still gets such a buffer drives a
#   buffer and takes the trunk's rule (eco.tcl restores it).

namespace eval eco_edits {
    variable scan_gate_cell   sg13g2_and2_1
    variable reset_delay_cell sg13g2_dlygate4sd3_1
    variable sink_buffer_cell sg13g2_buf_2
    variable leaf_sizes       {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
    variable upsized          0
    variable branched_nets    {}
    variable chains           8
    variable added            0
}

proc eco_edits::master {name} {
    set found [[ord::get_db] findMaster $name]
    if {$found eq "NULL"} { error "flow: no cell $name" }
    return $found
}

proc eco_edits::driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "flow: net [$net getName] has no driving cell"
}

# A new cell starts at the given place and is legalized later
proc eco_edits::add_cell {name cell x y} {
    variable added
    set inst [odb::dbInst_create [ord::get_db_block] [master $cell] $name]
    if {$inst eq "NULL"} { error "flow: cannot create $name" }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr added
    return $inst
}

proc eco_edits::beside {inst} {
    return [$inst getLocation]
}

# ---------------------------------------------------------------
# Far clock sinks, measured before any edit
# ---------------------------------------------------------------

proc eco_edits::far_clock_sinks {limit_ns} {
    set sinks {}
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew > $limit_ns} {
            lappend sinks [list [get_full_name $pin] $slew]
        }
    }
    puts "flow: [llength $sinks] register clock pins over $limit_ns ns of slew"
    return $sinks
}

# The timing graph prints bracketed register names unescaped, the
# database keeps them escaped (run r14: entry_values[506])
proc eco_edits::sink_iterm {name} {
    set block [ord::get_db_block]
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
        set iterm [$block findITerm [string map {[ {\[} ] {\]}} $name]]
    }
    if {$iterm eq "NULL"} { error "flow: no pin $name" }
    return $iterm
}

# The leaf drivers of far sinks go up a size, pass by pass, while they
# are sized tree buffers below the released taps; the pins still over
# the limit are returned
proc eco_edits::upsize_far_drivers {sinks limit_ns} {
    variable leaf_sizes
    variable upsized
    for {set pass 1} {$pass < [llength $leaf_sizes] && [llength $sinks]} {incr pass} {
        set drivers [dict create]
        foreach entry $sinks {
            set inst [[driver_of [[sink_iterm [lindex $entry 0]] getNet]] getInst]
            dict set drivers [$inst getName] $inst
        }
        set raised 0
        dict for {name inst} $drivers {
            set size [lsearch -exact $leaf_sizes [[$inst getMaster] getName]]
            if {$size < 0 || $size == [llength $leaf_sizes] - 1
                || [regexp {^clock_(trunk|register_tap|macro)} $name]} continue
            set next [lindex $leaf_sizes [expr {$size + 1}]]
            puts "flow: leaf driver $name up from [[$inst getMaster] getName] to $next"
            $inst swapMaster [master $next]
            incr raised
            incr upsized
        }
        if {!$raised} break
        set sinks [far_clock_sinks $limit_ns]
    }
    return $sinks
}

proc eco_edits::buffer_far_sinks {sinks} {
    variable sink_buffer_cell
    variable branched_nets
    set block [ord::get_db_block]
    set index 0
    foreach entry $sinks {
        lassign $entry name slew
        set iterm [sink_iterm $name]
        set leaf [$iterm getNet]
        if {[lsearch -exact $branched_nets [$leaf getName]] < 0} {
            lappend branched_nets [$leaf getName]
        }
        set driver [driver_of $leaf]
        lassign [$driver getAvgXY] found driver_x driver_y
        lassign [$iterm getAvgXY] found sink_x sink_y

        set buffer [add_cell clock_sink_buf_$index $sink_buffer_cell \
            [expr {($driver_x + $sink_x) / 2}] [expr {($driver_y + $sink_y) / 2}]]
        set branch [odb::dbNet_create $block clock_sink_net_$index]
        $branch setSigType CLOCK
        [$buffer findITerm A] connect $leaf
        $iterm disconnect
        $iterm connect $branch
        [$buffer findITerm X] connect $branch
        puts [format "flow: %s %.3f ns, buffered from %s" $name $slew [[$driver getInst] getName]]
        incr index
    }
}

# ---------------------------------------------------------------
# Scan-out gating
# ---------------------------------------------------------------

proc eco_edits::gate_scan_out {} {
    variable scan_gate_cell
    variable chains
    set block [ord::get_db_block]
    set test_mode [[$block findBTerm test_mode] getNet]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set port [$block findBTerm "scan_out\[$chain\]"]
        if {$port eq "NULL"} { error "flow: no port scan_out\[$chain\]" }
        set buffer [[driver_of [$port getNet]] getInst]
        set input [$buffer findITerm A]
        set chain_end [$input getNet]
        if {$chain_end eq "NULL" || [$buffer findITerm B] ne "NULL"} {
            error "flow: scan_out\[$chain\] is not driven by a buffer"
        }

        set gate [add_cell scan_out_gate_$chain $scan_gate_cell {*}[beside $buffer]]
        set gated [odb::dbNet_create $block scan_out_gated_$chain]
        $input disconnect
        $input connect $gated
        [$gate findITerm A] connect $chain_end
        [$gate findITerm B] connect $test_mode
        [$gate findITerm X] connect $gated
    }
}

# ---------------------------------------------------------------
# Reset release delay
# ---------------------------------------------------------------

# The synchronizers' stages are the flip-flops whose reset pins hang on
# the pin's input buffer itself, two on each clock
proc eco_edits::delay_reset_release {} {
    variable reset_delay_cell
    set block [ord::get_db_block]
    set reset_pin [[$block findBTerm pix_rst_n] getNet]
    set reset_loads [lmap iterm [$reset_pin getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $reset_loads] != 1} {
        error "flow: pix_rst_n drives [llength $reset_loads] cells, not its input buffer alone"
    }
    set reset_buffer [[lindex $reset_loads 0] getInst]
    set reset_net [[$reset_buffer findITerm X] getNet]
    set stages {}
    foreach iterm [$reset_net getITerms] {
        if {[[$iterm getMTerm] getName] eq "RESET_B"} { lappend stages $iterm }
    }
    set names [lsort [lmap iterm $stages { [$iterm getInst] getName }]]
    if {[llength $stages] != 4 || [llength [lsearch -all -regexp $names {^u_pix_rst_(ring_)?sync\.stage[12]}]] != 4} {
        error "flow: pix_rst_n's buffer drives the reset pins of $names, not the two synchronizers' four stages"
    }
    set delay [add_cell pix_rst_n_release_delay $reset_delay_cell {*}[beside [[lindex $stages 0] getInst]]]
    set delayed [odb::dbNet_create $block pix_rst_n_delayed]
    [$delay findITerm A] connect $reset_net
    [$delay findITerm X] connect $delayed
    foreach iterm $stages {
        $iterm disconnect
        $iterm connect $delayed
    }
}
