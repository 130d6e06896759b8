# ---------------------------------------------------------------
# eco_test.tcl: scan-out gating and reset release delay
# ---------------------------------------------------------------
#
# Two edits on the routed database for the test ports, each from a
# finding of run r05:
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
set chains           8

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
puts "flow: test-port ECO adds $added cells, routes [dict size $touched] nets again"

global_route -end_incremental -allow_congestion \
    -congestion_report_file $reports/${tag}_congestion.rpt
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

route_all $tag
repair_routed_antennas $tag

write_db $::env(STAGE_OUTPUT)
