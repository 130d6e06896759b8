# ---------------------------------------------------------------
# eco_test.tcl: test ports and far clock sinks
# ---------------------------------------------------------------
#
# Three edits on the routed database, each from a finding of a run:
#
# - Each chain ended on its last flip-flop's output, so scan_out followed
#   registers that have no reset and was unknown after reset in
#   functional mode. An AND gate with test_mode now drives each port's
#   output buffer, so the ports are low in functional mode and follow
#   their chains in shift and capture.
# - In shift and capture, pix_rst_n reaches the registers straight from
#   the pin, and the reset synchronizer's two stages sit next to its
#   input buffer. Their removal check failed by 29 ps at the fast
#   corner. A delay cell now drives their reset pins.
# - A register placed far from its leaf buffer sees the leaf's whole wire
#   (run r05: 162 ps at the typical corner, against 150 ps, on a register
#   380 um from its buffer). Each clock pin whose slew passes 0.18 ns at
#   the slow corner gets a buffer of its own halfway along.
#
# The new cells are legalized with every other cell locked, and their
# nets are routed again, as in eco.tcl.

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/routing.tcl

load_corner_design $::env(STAGE_INPUT)
set_cell_limits
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set tag [file rootname [file tail $::env(STAGE_OUTPUT)]]

set scan_gate_cell   sg13g2_and2_1
set reset_delay_cell sg13g2_dlygate4sd3_1
set sink_buffer_cell sg13g2_buf_8
set chains           8
set sink_slew_ns     0.18

proc master {name} {
    set found [[ord::get_db] findMaster $name]
    if {$found eq "NULL"} { error "flow: no cell $name" }
    return $found
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "flow: net [$net getName] has no driving cell"
}

# A new cell starts on its neighbour's place and is legalized later
proc add_cell {name cell beside} {
    set inst [odb::dbInst_create [ord::get_db_block] [master $cell] $name]
    if {$inst eq "NULL"} { error "flow: cannot create $name" }
    lassign [$beside getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr ::added
    return $inst
}
set added 0

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
set touched [dict create]
proc touch {net} {
    dict set ::touched [$net getName] $net
}

# Clock pin slews from the extracted parasitics, before any edit
source $::env(FLOW_DIR)/rcx.tcl
read_corner_spefs $::env(SPEF_BASE)
set far_sinks {}
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $sink_slew_ns} {
        lappend far_sinks [list [get_full_name $pin] $slew]
    }
}
puts "flow: [llength $far_sinks] clock pins over $sink_slew_ns ns at the slow corner"

remove_fillers
global_route -start_incremental

# ---------------------------------------------------------------
# Scan-out gating
# ---------------------------------------------------------------

set test_mode [[$block findBTerm test_mode] getNet]
touch $test_mode
for {set chain 0} {$chain < $chains} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL"} { error "flow: no port scan_out\[$chain\]" }
    set buffer [[driver_of [$port getNet]] getInst]
    set input [$buffer findITerm A]
    set chain_end [$input getNet]
    if {$chain_end eq "NULL" || [$buffer findITerm B] ne "NULL"} {
        error "flow: scan_out\[$chain\] is not driven by a buffer"
    }

    set gate [add_cell scan_out_gate_$chain $scan_gate_cell $buffer]
    set gated [odb::dbNet_create $block scan_out_gated_$chain]
    $input disconnect
    $input connect $gated
    [$gate findITerm A] connect $chain_end
    [$gate findITerm B] connect $test_mode
    [$gate findITerm X] connect $gated
    touch $chain_end
    touch $gated
}

# ---------------------------------------------------------------
# Reset release delay
# ---------------------------------------------------------------

# The synchronizer's stages are the flip-flops whose reset pins hang on
# the pin's input buffer itself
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
if {[llength $stages] != 2} {
    error "flow: pix_rst_n's buffer drives [llength $stages] reset pins, not the synchronizer's two"
}
set delay [add_cell pix_rst_n_release_delay $reset_delay_cell [[lindex $stages 0] getInst]]
set delayed [odb::dbNet_create $block pix_rst_n_delayed]
[$delay findITerm A] connect $reset_net
[$delay findITerm X] connect $delayed
foreach iterm $stages {
    $iterm disconnect
    $iterm connect $delayed
}
touch $reset_net
touch $delayed

# ---------------------------------------------------------------
# Far clock sinks
# ---------------------------------------------------------------

set sink 0
foreach entry $far_sinks {
    lassign $entry name slew
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} { error "flow: no pin $name" }
    set leaf [$iterm getNet]
    set driver [driver_of $leaf]
    lassign [$driver getAvgXY] found driver_x driver_y
    lassign [$iterm getAvgXY] found sink_x sink_y

    set buffer [odb::dbInst_create $block [master $sink_buffer_cell] clock_sink_buf_$sink]
    $buffer setLocation [expr {($driver_x + $sink_x) / 2}] [expr {($driver_y + $sink_y) / 2}]
    $buffer setPlacementStatus PLACED
    incr added
    set branch [odb::dbNet_create $block clock_sink_net_$sink]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $leaf
    $iterm disconnect
    $iterm connect $branch
    [$buffer findITerm X] connect $branch
    touch $leaf
    touch $branch
    puts [format "flow: %s %.3f ns, buffered from %s" $name $slew [[$driver getInst] getName]]
    incr sink
}

# ---------------------------------------------------------------
# Legal placement and routing
# ---------------------------------------------------------------

global_connect
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "flow: ECO adds $added cells, routes [dict size $touched] nets again"

global_route -end_incremental -allow_congestion \
    -congestion_report_file $reports/${tag}_congestion.rpt
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

route_all $tag
repair_routed_antennas $tag

write_db $::env(STAGE_OUTPUT)
