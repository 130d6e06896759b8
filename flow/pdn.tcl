# ---------------------------------------------------------------
# pdn.tcl: power grid of rails, straps and macro stacks
# ---------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl

load_design $build/2_floorplan.odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ---------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Straps stop at the notch, which the floorplan obstructed on every
# metal; their places follow from the core and the rows.
set core_w     [um [[$block getCoreArea] dx]]
set row_height 3.78

# ---------------------------------------------------------------
# Standard-cell grid
# ---------------------------------------------------------------

# Metal1 rails reach TopMetal1 through via stacks; TopMetal1 carries no
# signals, so its straps are close enough that every macro channel holds
# a pair. Offsets give the centre of a pair's first strap, which is VSS.
set tm1_width  2.2
set tm1_pitch  30.24
set tm1_offset 5.0

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset $tm1_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 straps lie between two rails, never over one, so the rails'
# via stacks pass beside them.
set m5_width  1.6
set m5_pitch  [expr {24 * $row_height}]
set m5_offset [expr {$row_height + $row_height / 2}]
set m5_gap    [expr {11 * $row_height - $m5_width}]

# TopMetal2 pairs at a sixth, half and five sixths of the width. Each
# strap stands in the gap between two TopMetal1 straps, where its via
# stacks down to Metal5 keep clear of them, so it is 7.2 um wide; the
# pair keeps 7.92 um apart, over the kit's 5 um for straps wider than
# 5 um. The third pair stands over the notch and stops at its top.
set tm2_width   7.2
set tm2_gap     [expr {$tm1_pitch / 2 - $tm2_width}]
set tm2_pitch   [expr {round($core_w / 3 / $tm1_pitch) * $tm1_pitch}]
set first_pair  [expr {round(($core_w / 6 - $tm1_offset) / $tm1_pitch)}]
set tm2_offset  [expr {$tm1_offset + $first_pair * $tm1_pitch + $tm1_pitch / 4}]

# Metal5 and TopMetal2 form a second grid: pdngen's channel repair takes
# a rail beside a Metal5 strap of the same grid as unconnected, and it
# joins TopMetal2 to the parallel TopMetal1 straps only through Metal5
# crossings. pdngen also draws straps along a layer's routing direction
# only, so TopMetal2 is turned vertical for the grid and turned back.
define_pdn_grid -name upper -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid upper -layer Metal5 -width $m5_width -pitch $m5_pitch -offset $m5_offset -spacing $m5_gap

set tm2 [$tech findLayer TopMetal2]
set tm2_direction [$tm2 getDirection]
$tm2 setDirection VERTICAL
add_pdn_stripe -grid upper -layer TopMetal2 -width $tm2_width -spacing $tm2_gap \
    -pitch $tm2_pitch -offset $tm2_offset -extend_to_boundary
add_pdn_connect -grid upper -layers {Metal5 TopMetal1}
add_pdn_connect -grid upper -layers {Metal5 TopMetal2}

# ---------------------------------------------------------------
# Macros
# ---------------------------------------------------------------

# The turned macros' Metal4 supply pins run horizontally under the
# TopMetal1 straps, which reach them through via stacks. Full via arrays
# left Metal5 pads 2.6 um tall on almost every pin and blocked the
# signals that cross the macros, so each stack is one row: two Via4
# cuts, which Metal4's minimum-cut rule asks for, and one TopVia1 cut.
define_pdn_grid -name macros -macro -cells $::env(MACROS) -halo 2.0 -grid_over_boundary
add_pdn_connect -grid macros -layers {Metal4 TopMetal1} -max_rows 1 -max_columns 2

pdngen
$tm2 setDirection $tm2_direction

global_connect
write_db $build/3_pdn.odb
