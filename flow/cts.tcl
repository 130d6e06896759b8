# ---------------------------------------------------------------
# cts.tcl: pixel clock trunk, clock trees and repair
# ---------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/report.tcl

load_corner_design $::env(STAGE_INPUT)
set_cell_limits
read_sdc $::env(FUNC_SDC)
set block [ord::get_db_block]
set db    [ord::get_db]

# ---------------------------------------------------------------
# Sinks of the pixel clock
# ---------------------------------------------------------------

proc centre {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# A clock gate counts for the registers behind it
proc sink_weight {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        return 1
    }
    return [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
}

set pix_net [[$block findBTerm pix_clk] getNet]
set macro_pins    {}
set register_pins {}
foreach iterm [$pix_net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_pins $iterm
    } else {
        lappend register_pins $iterm
    }
}
foreach iterm [concat $macro_pins $register_pins] {
    $iterm disconnect
}

# ---------------------------------------------------------------
# Trunk
# ---------------------------------------------------------------

# The trunk is a balanced tree of strong buffers along the logic band:
# the root at the pin, one buffer at the band's centre, two halves, four
# quarters, and two register taps in each quarter, each tap at the centre
# of an eighth of the registers counted from left to right. The macros
# have a trunk of their own from the root, one buffer for each arm of
# the L (line buffers and zone, label banks, region table and FIFO), so
# that their pins are reached ahead of every register tree.
set trunk_cell     sg13g2_buf_16
set tap_cell       sg13g2_buf_8
set register_taps  8

# Each register tap can lead through extra buffers, which set how far
# the registers lag the macros.
set register_tap_depth [expr {[info exists ::env(CTS_REGISTER_TAP_DEPTH)] ? $::env(CTS_REGISTER_TAP_DEPTH) : 1}]

proc clock_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    return $net
}

proc add_buffer {name master location input output} {
    lassign $location x y
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {[dbu $x] - $width / 2}] [dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    return $inst
}

proc midpoint {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [list [expr {($ax + $bx) / 2}] [expr {($ay + $by) / 2}]]
}

# Register sinks in slices of equal weight from left to right
set keyed {}
set total_weight 0
foreach iterm $register_pins {
    lassign [centre [$iterm getInst]] x y
    set weight [sink_weight $iterm]
    lappend keyed [list $x $y $weight $iterm]
    incr total_weight $weight
}
set slices {}
set slice {}
set weight_sum 0
set slice_index 0
foreach entry [lsort -real -index 0 $keyed] {
    lappend slice $entry
    incr weight_sum [lindex $entry 2]
    if {$slice_index < $register_taps - 1 &&
        $weight_sum >= double($slice_index + 1) * $total_weight / $register_taps} {
        lappend slices $slice
        set slice {}
        incr slice_index
    }
}
lappend slices $slice

proc slice_centre {slice} {
    set sx 0.0
    set sy 0.0
    foreach entry $slice {
        set sx [expr {$sx + [lindex $entry 0]}]
        set sy [expr {$sy + [lindex $entry 1]}]
    }
    return [list [expr {$sx / [llength $slice]}] [expr {$sy / [llength $slice]}]]
}

set tap_places [lmap slice $slices {slice_centre $slice}]
set quarter_places {}
for {set i 0} {$i < 4} {incr i} {
    lappend quarter_places [midpoint [lindex $tap_places [expr {2 * $i}]] [lindex $tap_places [expr {2 * $i + 1}]]]
}
set half_places [list [midpoint {*}[lrange $quarter_places 0 1]] [midpoint {*}[lrange $quarter_places 2 3]]]
set centre_place [midpoint {*}$half_places]

# Root just inside the core beside the pin
set pin_box  [[lindex [[$block findBTerm pix_clk] getBPins] 0] getBBox]
set root_place [list [expr {[um [$pin_box xMin]] - 25.0}] [expr {[um [$pin_box yMin]] - 10.0}]]

set centre_in [clock_net clock_trunk_root]
add_buffer clock_trunk_root_buf $trunk_cell $root_place $pix_net $centre_in
set centre_out [clock_net clock_trunk_centre]
add_buffer clock_trunk_centre_buf $trunk_cell $centre_place $centre_in $centre_out

set macro_arms {
    {u_lb_ram0 u_lb_ram1 u_lb_ram2 u_lb_ram3 u_zone_ram}
    {u_label_ram0 u_label_ram1 u_label_ram2 u_label_ram3}
    {u_region_ram0 u_region_ram1 u_fifo_ram}
}
set macro_arm_nets {}
for {set arm 0} {$arm < [llength $macro_arms]} {incr arm} {
    lappend macro_arm_nets [clock_net clock_macro_arm$arm]
}

set half_nets {}
foreach side {0 1} {
    set net [clock_net clock_trunk_half$side]
    add_buffer clock_trunk_half${side}_buf $trunk_cell [lindex $half_places $side] $centre_out $net
    lappend half_nets $net
}
set quarter_nets {}
for {set i 0} {$i < 4} {incr i} {
    set net [clock_net clock_trunk_quarter$i]
    add_buffer clock_trunk_quarter${i}_buf $trunk_cell [lindex $quarter_places $i] [lindex $half_nets [expr {$i / 2}]] $net
    lappend quarter_nets $net
}

# Register taps and their sinks
set tree_nets {}
set tap 0
foreach slice $slices place $tap_places {
    set input [lindex $quarter_nets [expr {$tap / 2}]]
    for {set level 0} {$level < $register_tap_depth} {incr level} {
        set net [clock_net clock_register_tap${tap}_$level]
        add_buffer clock_register_tap${tap}_${level}_buf $tap_cell $place $input $net
        set input $net
    }
    foreach entry $slice {
        [lindex $entry 3] connect $input
    }
    lappend tree_nets [$input getName]
    incr tap
}

# ---------------------------------------------------------------
# Macro taps
# ---------------------------------------------------------------

# One tap for each pair of facing macros, or a single macro, in the
# channel at its clock pins, fed from the macro trunk of its arm. A
# single macro's tap stands off its pin edge so that it can be placed.
# Each arm buffer stands a third of the way from its taps' mean to the
# root.
set macro_groups {
    {u_lb_ram0 u_lb_ram1} {u_lb_ram2 u_lb_ram3} {u_zone_ram}
    {u_label_ram0 u_label_ram1} {u_label_ram2 u_label_ram3}
    {u_region_ram0 u_region_ram1} {u_fifo_ram}
}
set macro_standoff 12.0
set macro_taps {}
set group_index 0
foreach group $macro_groups {
    set pins {}
    foreach wrapper $group {
        set inst [find_macro $wrapper]
        foreach iterm $macro_pins {
            if {[$iterm getInst] eq $inst} {
                lappend pins $iterm
            }
        }
    }
    set sx 0.0
    set sy 0.0
    foreach iterm $pins {
        set box [$iterm getBBox]
        set sx [expr {$sx + [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
        set sy [expr {$sy + [um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    }
    set x [expr {$sx / [llength $pins]}]
    set y [expr {$sy / [llength $pins]}]
    if {[llength $group] == 1} {
        set box [[find_macro [lindex $group 0]] getBBox]
        set x [expr {abs($x - [um [$box xMax]]) < abs($x - [um [$box xMin]]) ? $x + $macro_standoff : $x - $macro_standoff}]
    }
    set arm 0
    while {[lindex $group 0] ni [lindex $macro_arms $arm]} {
        incr arm
    }
    set net [clock_net clock_macro_tap$group_index]
    add_buffer clock_macro_tap${group_index}_buf $tap_cell [list $x $y] [lindex $macro_arm_nets $arm] $net
    foreach iterm $pins {
        $iterm connect $net
    }
    dict lappend macro_taps $arm [list $x $y]
    incr group_index
}

dict for {arm places} $macro_taps {
    set sx 0.0
    set sy 0.0
    foreach place $places {
        set sx [expr {$sx + [lindex $place 0]}]
        set sy [expr {$sy + [lindex $place 1]}]
    }
    set mean_x [expr {$sx / [llength $places]}]
    set mean_y [expr {$sy / [llength $places]}]
    lassign $root_place root_x root_y
    set place [list [expr {$mean_x + ($root_x - $mean_x) / 3}] [expr {$mean_y + ($root_y - $mean_y) / 3}]]
    add_buffer clock_macro_arm${arm}_buf $trunk_cell $place $centre_in [lindex $macro_arm_nets $arm]
}

# ---------------------------------------------------------------
# Trees below the taps
# ---------------------------------------------------------------

# The tree builder works only on the nets listed: the register taps, the
# ring clock and every gated clock. Left out, a gated net would keep its
# gate's weak drive; the trunk and the macro taps stay as placed.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
lappend tree_nets [[[$block findBTerm ring_clk] getNet] getName]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The kit's fanout limit of 8 binds clock nets too, so leaf clusters hold
# eight sinks at most. Gated groups spread over the die (grower work
# flags, status snapshot) got up to eight buffer levels below their gate
# at 100 um between buffers, and 3.41 ns of insertion; at 300 um the
# latest register is at 2.90 ns.
clock_tree_synthesis -clk_nets [join $tree_nets " "] \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
    -root_buf sg13g2_buf_8 \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 \
    -distance_between_buffers 300 \
    -apply_ndr none

# ---------------------------------------------------------------
# Fanout limit
# ---------------------------------------------------------------

# The tree builder left a few root nets of gated clocks with sixteen
# sinks. Each such net's sinks are split by position into groups of
# eight at most, each behind a buffer of its own, so that every sink of
# the net keeps the same depth.
set clock_fanout_limit 8

proc clock_loads {net} {
    return [lsearch -all -inline -not [lmap iterm [$net getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : ""}
    }] ""]
}

proc clock_tree_nets {net} {
    set found [list $net]
    foreach iterm [clock_loads $net] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [$inst findITerm SCD] ne "NULL"} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend found {*}[clock_tree_nets [$output getNet]]
            }
        }
    }
    return $found
}

set split_index 0
foreach root {pix_clk ring_clk} {
    foreach net [clock_tree_nets [[$block findBTerm $root] getNet]] {
        set loads [clock_loads $net]
        if {[llength $loads] <= $clock_fanout_limit} continue
        set keyed [lmap iterm $loads {concat [centre [$iterm getInst]] [list $iterm]}]
        set sorted [lsort -real -index 0 $keyed]
        set groups [expr {int(ceil(double([llength $sorted]) / $clock_fanout_limit))}]
        set size [expr {int(ceil(double([llength $sorted]) / $groups))}]
        for {set first 0} {$first < [llength $sorted]} {incr first $size} {
            set group [lrange $sorted $first [expr {$first + $size - 1}]]
            set output [clock_net clock_split$split_index]
            foreach entry $group {
                set iterm [lindex $entry 2]
                $iterm disconnect
                $iterm connect $output
            }
            add_buffer clock_split${split_index}_buf $tap_cell [slice_centre $group] $net $output
            incr split_index
        }
    }
}

# ---------------------------------------------------------------
# Clock buffer sizes
# ---------------------------------------------------------------

# The tree builder drives every level with sg13g2_buf_8, which drew 95%
# of the clock network's power at run r13. Every buffer below the taps
# starts at sg13g2_buf_2 and goes up a size while the slew at one of its
# loads passes its limit at the slow corner: leaf_slew on register and
# macro clock pins, which leaves room under 0.18 ns for the routed
# wires, and upper_slew above them, which keeps the insertion delay near
# that of the tree as built. The buffers below clock gates are sized
# alike.
set buffer_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set leaf_slew    0.15
set upper_slew   0.12

proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return "NULL"
}

proc is_released_buffer {inst} {
    return [regexp {^clock_(trunk|register_tap|macro)} [$inst getName]]
}

# The tree builder's dummy loads (clkload*) drive nothing and count as sinks
proc drives_sinks_only {net} {
    foreach iterm [clock_loads $net] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [$inst findITerm SCD] ne "NULL"} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"
                && [llength [clock_loads [$output getNet]]] > 0} {
                return 0
            }
        }
    }
    return 1
}

proc worst_load_slew {net} {
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
        if {[get_property $pin direction] ne "input"} continue
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

set sized_buffers {}
foreach root {pix_clk ring_clk} {
    foreach net [clock_tree_nets [[$block findBTerm $root] getNet]] {
        set driver [clock_driver $net]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] in $buffer_sizes && ![is_released_buffer $inst]} {
            lappend sized_buffers $inst
            $inst swapMaster [$db findMaster [lindex $buffer_sizes 0]]
        }
    }
}

for {set pass 1} {$pass <= 8} {incr pass} {
    estimate_parasitics -placement
    set raised 0
    foreach inst $sized_buffers {
        set net [[$inst findITerm X] getNet]
        set limit [expr {[drives_sinks_only $net] ? $leaf_slew : $upper_slew}]
        set size [lsearch $buffer_sizes [[$inst getMaster] getName]]
        if {$size < [llength $buffer_sizes] - 1 && [worst_load_slew $net] > $limit} {
            $inst swapMaster [$db findMaster [lindex $buffer_sizes [expr {$size + 1}]]]
            incr raised
        }
    }
    puts "flow: clock sizing pass $pass, $raised buffers raised"
    if {$raised == 0} break
}
set size_counts [dict create]
foreach inst $sized_buffers {
    dict incr size_counts [[$inst getMaster] getName]
}
puts "flow: clock buffer sizes $size_counts"

# ---------------------------------------------------------------
# Trunk width
# ---------------------------------------------------------------

# Every clock net above the leaf drivers, from the pin down, is drawn at
# twice the minimum width and spacing. With the width alone the detailed
# router kept the layer's minimum spacing beside the wide wires, which
# the technology LEF's width-dependent spacing forbids: 1,697 spacing
# and minimum-area markers at sign-off, all on these nets (run r05).
# Global routing runs without the rule (flow/groute.tcl). A net is above
# the leaf drivers when it feeds a buffer, an inverter or a clock gate,
# including the nets behind clock gates.
create_ndr -name clock_trunk -width *2 -spacing *2

proc is_leaf_load {iterm} {
    set inst [$iterm getInst]
    return [expr {[[$inst getMaster] isBlock] || [$inst findITerm SCD] ne "NULL"}]
}

proc live_output {inst} {
    foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"
            && [llength [[$output getNet] getITerms]] > 1} {
            return [$output getNet]
        }
    }
    return "NULL"
}

proc clock_nets_from {net} {
    set found [list $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [is_leaf_load $iterm]} continue
        set output [live_output [$iterm getInst]]
        if {$output ne "NULL"} {
            lappend found {*}[clock_nets_from $output]
        }
    }
    return $found
}

set wide_nets 0
foreach root {pix_clk ring_clk} {
    foreach net [clock_nets_from [[$block findBTerm $root] getNet]] {
        set drives_driver 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![is_leaf_load $iterm]
                && [live_output [$iterm getInst]] ne "NULL"} {
                set drives_driver 1
                break
            }
        }
        if {$drives_driver} {
            assign_ndr -ndr clock_trunk -net [$net getName]
            incr wide_nets
        }
    }
}

# ---------------------------------------------------------------
# Legal placement and clock figures
# ---------------------------------------------------------------

# The resizer's long-wire repair (repair_clock_nets) is not run. The tree
# builder spaces its buffers 300 um apart, so the only clock nets over
# the resizer's 1,700 um long-wire length are the trunk's, which is built
# above as released. In run r14 the repair split clock_trunk_root, the
# root buffer's net to the centre and the macro arms, with an added
# sg13g2_buf_16, and the trunk differed from release 1.3's; at run r13
# it found no long wire. It offers no way to leave nets out: with the
# trunk nets set dont_touch it stops (RSZ-3006). The trunk's slew is
# judged at sign-off.
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement

# Mean clock arrival at the slow corner, in ns, of register and macro
# clock pins, from the same measure that the port budgets use
proc arrivals {macros} {
    sta::worst_slack_cmd max
    set times {}
    foreach pin [sta::all_registers -clock_pins] {
        set cell [[$pin instance] cell]
        if {[string match RM_IHPSG13* [$cell name]] != $macros} continue
        if {[$cell name] eq "sg13g2_slgcp_1"} continue
        set vertex [lindex [$pin vertices] 0]
        set found [::clock_arrival::at_vertex $vertex rise]
        if {[dict exists $found pix_clk slow]} {
            lappend times [expr {[dict get $found pix_clk slow] * 1e9}]
        }
    }
    return $times
}

proc clock_figures {} {
    set registers [arrivals 0]
    set macros    [arrivals 1]
    set reg_min  [tcl::mathfunc::min {*}$registers]
    set reg_max  [tcl::mathfunc::max {*}$registers]
    set reg_mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    set mac_min  [tcl::mathfunc::min {*}$macros]
    set mac_max  [tcl::mathfunc::max {*}$macros]
    return [list \
        [format "%-26s %.3f ns" "insertion max (slow)" $reg_max] \
        [format "%-26s %.3f ns" "insertion mean (slow)" $reg_mean] \
        [format "%-26s %.3f ns" "insertion min (slow)" $reg_min] \
        [format "%-26s %.3f ns" "register spread (slow)" [expr {$reg_max - $reg_min}]] \
        [format "%-26s %.3f to %.3f ns" "macro clock (slow)" $mac_min $mac_max] \
        [format "%-26s %.3f ns" "macro lead, mean (slow)" [expr {$reg_mean - $mac_max}]] \
        [format "%-26s %.3f ns" "macro lead, min (slow)" [expr {$reg_min - $mac_max}]]]
}

set figures_before [clock_figures]
puts [join $figures_before \n]

# ---------------------------------------------------------------
# Constraints from the built tree and repair
# ---------------------------------------------------------------

# Port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# scan_en is left free while repairing, so that the shift paths between
# neighbouring flip-flops of a chain get their hold repair too.
set scan_enable [get_ports scan_en]
unset_case_analysis $scan_enable
repair_timing -setup -setup_margin 0.10 -repair_tns 100
repair_timing -hold -hold_margin 0.08 -setup_margin 0.0
set_case_analysis 0 $scan_enable

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

write_db $::env(STAGE_OUTPUT)

# ---------------------------------------------------------------
# Reports
# ---------------------------------------------------------------

set extra [clock_figures]
lappend extra [format "%-26s %d" "trunk nets (wide)" $wide_nets]
lappend extra [format "%-26s %d" "register tap depth" $register_tap_depth]
lappend extra [format "%-26s %d" "fanout split buffers" $split_index]
write_corner_report [file rootname [file tail $::env(STAGE_OUTPUT)]] $extra
report_clock_skew -setup > $reports/[file rootname [file tail $::env(STAGE_OUTPUT)]]_skew.rpt
report_clock_skew -hold >> $reports/[file rootname [file tail $::env(STAGE_OUTPUT)]]_skew.rpt
