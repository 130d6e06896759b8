# ---------------------------------------------------------------
# floorplan.tcl: outline, notch, macros and pins
# ---------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl

read_libraries
read_verilog $build/1_synth.v
link_design $top
set_cell_limits
set block [ord::get_db_block]

# ---------------------------------------------------------------
# Netlist clean-up and scan cells
# ---------------------------------------------------------------

# ABC's buffers only guess at wire loads; the resizer buffers again
# once cells are placed.
remove_buffers

# Flip-flops become scan flip-flops here, ahead of the grid: on this kit
# scan_replace crashes once the power grid exists. Chains are stitched
# after placement.
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace

# Every scan enable hangs on scan_en. Until the chains are stitched,
# each scan input takes its own flip-flop's output, so that no input
# floats and every pin stays timed.
set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
    set scan_en [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_en
}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    [$inst findITerm SCE] connect $scan_en
    set output [[$inst findITerm Q] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "[$inst getName]_q"]
        [$inst findITerm Q] connect $output
    }
    [$inst findITerm SCD] connect $output
}

# ---------------------------------------------------------------
# Outline
# ---------------------------------------------------------------

set site_width  0.48
set row_height  3.78
set target_util 0.53
set aspect      1.4
set notch_w     0.30
set notch_h     0.35
set margin_x    [expr {10 * $site_width}]
set margin_y    [expr {2 * $row_height}]

# Macro strips stand turned by 90 degrees, so the LEF height is the width
proc strip_width {inst} {
    return [um [[$inst getMaster] getHeight]]
}
proc strip_height {inst} {
    return [um [[$inst getMaster] getWidth]]
}

# A tie cell counts once for each pin it drives, since each pin gets its
# own tie cell once the macros are placed
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match sg13g2_tie* [$master getName]]} {
        set loads 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
            }
        }
        set cell_area [expr {$cell_area + max($loads, 1) * $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Die height from the target utilization, over the core less the part
# of the notch inside it
proc usable_area {height} {
    set width [expr {$::aspect * $height}]
    set core  [expr {($width - 2 * $::margin_x) * ($height - 2 * $::margin_y)}]
    set notch [expr {($::notch_w * $width - $::margin_x) * ($::notch_h * $height - $::margin_y)}]
    return [expr {$core - $notch}]
}
set needed [expr {($cell_area + $macro_area) / $target_util}]
set height 1000.0
for {set i 0} {$i < 50} {incr i} {
    set height [expr {$height * sqrt($needed / [usable_area $height])}]
}
set util_height $height

# Macro groups along the top edge, listed from the top-right corner as
# {wrapper pins-facing-left}: a pair faces across a shared channel.
# Every signal of a pair leaves through its channel on Metal2 and Metal4,
# since the macros block both vertical layers. At 50 um the line-buffer
# channels overflowed at global route, so they are twice that, which the
# spare width between zone and label banks still holds.
set channel     100.8
set back_gap    14.4
set port_gap    100.8
set fifo_gap    15.12
set top_row {
    {u_lb_ram0     1} {u_lb_ram1     0} {u_lb_ram2     1} {u_lb_ram3     0}
    {port_gap      -}
    {u_zone_ram    0}
    {u_label_ram0  1} {u_label_ram1  0} {u_label_ram2  1} {u_label_ram3  0}
    {u_region_ram0 1} {u_region_ram1 0}
}

# Widths of the row, rightmost first: each macro, then the gap to the
# next one, a channel after a macro whose pins face left
set fit_width [expr {2 * $margin_x}]
set previous ""
foreach entry $top_row {
    lassign $entry name faces_left
    if {$name eq "port_gap"} {
        set fit_width [expr {$fit_width + $port_gap}]
        set previous ""
        continue
    }
    set inst [find_macro $name]
    if {$previous ne ""} {
        set fit_width [expr {$fit_width + ($previous ? $channel : $back_gap)}]
    }
    set fit_width [expr {$fit_width + [strip_width $inst]}]
    set previous $faces_left
}

# Left column: region table, FIFO, then the record ports
set record_ports [llength [concat [get_ports rec_tdata*] [get_ports rec_tvalid] [get_ports rec_tready]]]
set port_pitch   1.68
set record_band  [expr {$record_ports * $port_pitch + 30.0}]
set fit_height [expr {2 * $margin_y + [strip_height [find_macro u_region_ram1]] + $fifo_gap \
                      + [strip_height [find_macro u_fifo_ram]] + $record_band}]

# The outline is fixed at the one that 53% starting utilization gave at
# RTL freeze (specification, section on the floorplan), so that a change
# of synthesis does not move the die. The heights that utilization and
# macro fit ask for are still worked out and reported, and the macros
# must fit.
set height [expr {max($util_height, $fit_height, $fit_width / $aspect)}]
set die_w  2725.44
set die_h  1950.48
set core_w [expr {$die_w - 2 * $margin_x}]
set core_h [expr {$die_h - 2 * $margin_y}]
if {$fit_height > $die_h || $fit_width > $die_w} {
    error [format "macros need %.2f x %.2f um, the fixed die is %.2f x %.2f um" $fit_width $fit_height $die_w $die_h]
}

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_w $die_h] \
    -core_area [list $margin_x $margin_y [expr {$die_w - $margin_x}] [expr {$die_h - $margin_y}]]

# Tracks on the cells' grid: 0.48 across, 0.42 along the rows
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$die_w - $margin_x}]
set core_y1 [expr {$die_h - $margin_y}]

# ---------------------------------------------------------------
# Notch
# ---------------------------------------------------------------

# The notch holds the sensor interface block, so it is kept whole: no
# rows, a hard placement blockage and an obstruction on every metal.
# The die stays a rectangle, as the block's abstract will be.
set notch_x   [expr {round($die_w * (1.0 - $notch_w) / $site_width) * $site_width}]
set notch_top [expr {round($die_h * $notch_h / $row_height) * $row_height}]
set notch_keepout 10.08

set cut_x [dbu [expr {$notch_x - $notch_keepout}]]
set cut_y [dbu [expr {$notch_top + $notch_keepout}]]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $cut_y || [$box xMax] <= $cut_x} continue
    set name    [$row getName]
    set origin  [$row getOrigin]
    set orient  [$row getOrient]
    set spacing [$row getSpacing]
    set site    [$row getSite]
    set sites   [expr {($cut_x - [lindex $origin 0]) / $spacing}]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $spacing
    }
}

odb::dbBlockage_create $block $cut_x 0 [dbu $die_w] $cut_y
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [dbu $notch_x] 0 [dbu $die_w] [dbu $notch_top]
}

# ---------------------------------------------------------------
# Macros
# ---------------------------------------------------------------

proc snap_down {value origin pitch} {
    return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

# Upright strip with its pins on the left (R270) or right (MYR90) edge.
# The mirrored turn puts a pair's bits at the same height on both pin
# edges, so a bus that joins the two (the line-buffer cascade, the
# region copies' write data) runs straight across the channel.
proc place_strip {inst x y faces_left} {
    $inst setOrient [expr {$faces_left ? "R270" : "MYR90"}]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
}

proc top_y {inst} {
    return [snap_down [expr {$::core_y1 - [strip_height $inst]}] $::core_y0 $::row_height]
}

# Line buffers, port gap and zone hang from the top-right corner; the
# label banks and region table from the top-left one. Spare width, if
# the utilization sets the die, falls between zone and label banks.
set split [lsearch -index 0 $top_row u_zone_ram]
set right_x $core_x1
set previous ""
foreach entry [lrange $top_row 0 $split] {
    lassign $entry name faces_left
    if {$name eq "port_gap"} {
        set port_gap_x1 $right_x
        set right_x [expr {$right_x - $port_gap}]
        set port_gap_x0 $right_x
        set previous ""
        continue
    }
    set inst [find_macro $name]
    if {$previous ne ""} {
        set right_x [expr {$right_x - ($previous ? $channel : $back_gap)}]
    }
    set x [snap_down [expr {$right_x - [strip_width $inst]}] $core_x0 $site_width]
    place_strip $inst $x [top_y $inst] $faces_left
    set right_x $x
    set previous $faces_left
}

set left_x $core_x0
set previous ""
foreach entry [lreverse [lrange $top_row [expr {$split + 1}] end]] {
    lassign $entry name faces_left
    set inst [find_macro $name]
    if {$previous ne ""} {
        set left_x [expr {$left_x + ($previous ? $back_gap : $channel)}]
    }
    set left_x [expr {$core_x0 + ceil(($left_x - $core_x0) / $site_width - 1e-6) * $site_width}]
    place_strip $inst $left_x [top_y $inst] $faces_left
    set left_x [expr {$left_x + [strip_width $inst]}]
    set previous $faces_left
}

# FIFO under the region table, pins toward the packer
set region [find_macro u_region_ram1]
set fifo   [find_macro u_fifo_ram]
set fifo_y [snap_down [expr {[um [[$region getBBox] yMin]] - $fifo_gap - [strip_height $fifo]}] $core_y0 $row_height]
place_strip $fifo $core_x0 $fifo_y 0

# Rows stop short of every macro, so no cell blocks a macro pin
set macro_halo 4.8
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 10

# ---------------------------------------------------------------
# Pins
# ---------------------------------------------------------------

proc place_port {name layer x y} {
    if {$layer eq "Metal2"} {
        set x [expr {round($x / 0.48) * 0.48}]
        set size {0.2 1.0}
    } else {
        set y [expr {round($y / 0.42) * 0.42}]
        set size {1.0 0.2}
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -placed_status
}

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched [lmap port [get_ports $pattern] {get_full_name $port}]
        lappend names {*}[lsort -dictionary $matched]
    }
    return $names
}

# Ring and scan ports on the top edge, spread over the port gap
set names [port_names {ring_clk ring_rst_n ring_sdi ring_shift ring_capture ring_update ring_sdo
                       scan_en test_mode scan_in* scan_out*}]
set step [expr {($port_gap_x1 - $port_gap_x0 - 20.0) / ([llength $names] - 1)}]
set x [expr {$port_gap_x0 + 10.0}]
foreach name $names {
    place_port $name Metal2 $x [expr {$die_h - 0.5}]
    set x [expr {$x + $step}]
}

# Record ports on the left edge, below the FIFO
set y [expr {$core_y0 + 15.0}]
foreach name [port_names {rec_tvalid rec_tready rec_tdata*}] {
    place_port $name Metal3 0.5 $y
    set y [expr {$y + $port_pitch}]
}

# Pixel clock at the notch's inner corner, the pixel controls below it
# on the notch's left edge and the pixel data along its top edge
set y [expr {$notch_top - 4.2}]
foreach name [port_names {pix_clk pix_rst_n pix_tvalid pix_tuser pix_tlast pix_tready}] {
    place_port $name Metal3 [expr {$notch_x - 0.5}] $y
    set y [expr {$y - 4.2}]
}
set x [expr {$notch_x + 4.8}]
foreach name [port_names {pix_tdata*}] {
    place_port $name Metal2 $x [expr {$notch_top + 0.5}]
    set x [expr {$x + 4.8}]
}

# ---------------------------------------------------------------
# Tie cells and output
# ---------------------------------------------------------------

# One tie cell per pin, beside it: the macros' mask pins alone would
# otherwise hang hundreds of loads on one net.
set_parasitic_layers
repair_tie_fanout sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO

set report [open $reports/floorplan.txt w]
puts $report [format "%-22s %10.2f x %.2f um" die $die_w $die_h]
puts $report [format "%-22s %10.2f x %.2f um" core $core_w $core_h]
puts $report [format "%-22s %10.2f x %.2f um" notch [expr {$die_w - $notch_x}] $notch_top]
puts $report [format "%-22s %10.0f um2" "cell area" $cell_area]
puts $report [format "%-22s %10.0f um2" "macro area" $macro_area]
puts $report [format "%-22s %10.2f um fixed (%.2f for utilization, %.2f for macro fit)" "die height" $die_h $util_height [expr {max($fit_height, $fit_width / $aspect)}]]
close $report

write_db $build/2_floorplan.odb
