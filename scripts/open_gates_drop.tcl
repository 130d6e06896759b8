# ---------------------------------------------------------------
# open_gates_drop.tcl: static drop and grid currents of one power map
# ---------------------------------------------------------------
#
# usage: DROP_ODB=... DROP_POWER=... DROP_OUT=... DROP_NET=VDD|VSS
#        openroad -exit scripts/open_gates_drop.tcl
#
# A model of the project's own for the drop at a draw that the sign-off
# run does not judge, such as every clock gate open (review item 24). It
# is run twice on the same database, once with the sign-off run's
# instance powers and once with the power map of that draw from
# scripts/power_levers.py. Run with the sign-off powers, it is seen to give
# the sign-off run's drop before its other figure is used.
#
# DROP_POWER is a table of instance and watts with a header line. Every
# instance of the table must be in the database. The layers keep the
# technology LEF's resistances. The chip feeds each rail only where its
# TopMetal2 straps cross the die edge (integration notes, section 4): every
# pin shape becomes a plain supply wire, and a square as wide as the strap
# at each edge pin becomes the one pin that feeds the solver. The voltage and current files go to
# DROP_OUT as NET.voltage.csv and NET.current.csv, the form that
# scripts/check_em.py reads.

foreach name {DROP_ODB DROP_POWER DROP_OUT DROP_NET} {
    if {![info exists ::env($name)]} {
        puts "FAIL open_gates_drop: $name is not set"
        exit 1
    }
}
set net_name $::env(DROP_NET)
set out $::env(DROP_OUT)
file mkdir $out
set edge_pin_um 10.0
set supply_v 1.2

proc fail {text} {
    puts "FAIL open_gates_drop: $text"
    exit 1
}

if {![file exists $::env(DROP_ODB)]} { fail "missing $::env(DROP_ODB)" }
read_db $::env(DROP_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------
# Instance powers
# ---------------------------------------------------------------

set by_name [dict create]
foreach inst [$block getInsts] {
    dict set by_name [string map {\\ {}} [$inst getName]] $inst
}
if {![file exists $::env(DROP_POWER)]} { fail "missing $::env(DROP_POWER)" }
set handle [open $::env(DROP_POWER)]
gets $handle header
if {$header ne "instance\ttotal_w"} { fail "$::env(DROP_POWER) starts with '$header'" }
set total 0.0
set count 0
set number 1
while {[gets $handle line] >= 0} {
    incr number
    set fields [split $line "\t"]
    if {[llength $fields] != 2 || ![string is double -strict [lindex $fields 1]]} {
        fail "$::env(DROP_POWER) line $number cannot be read: [string range $line 0 80]"
    }
    lassign $fields name watts
    if {![dict exists $by_name $name]} { fail "$::env(DROP_POWER) line $number names no instance: $name" }
    psm::set_inst_power [dict get $by_name $name] [sta::cmd_scene] $watts
    set total [expr {$total + $watts}]
    incr count
}
close $handle
if {$count == 0} { fail "$::env(DROP_POWER) holds no instance" }
puts [format "open_gates_drop: %d instances, %.3f mW" $count [expr {$total * 1e3}]]

# ---------------------------------------------------------------
# Supplies and sources
# ---------------------------------------------------------------

set net [$block findNet $net_name]
if {$net eq "NULL"} { fail "no net $net_name" }
foreach other [$block getNets] {
    if {[$other getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$other getName] -voltage $supply_v }
    if {[$other getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
}
set wire [odb::dbSWire_create $net ROUTED]
set die [$block getDieArea]
set edges {}
set ports [$net getBTerms]
foreach port $ports {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
            odb::dbSBox_create $wire $layer $x0 $y0 $x1 $y1 STRIPE
            # An edge pin becomes a square as wide as its strap, at the edge
            if {$y1 - $y0 <= $edge_pin_um * $units} {
                set side [expr {$x1 - $x0}]
                if {$y0 == [$die yMin]} {
                    lappend edges [list $layer $x0 $y0 $x1 [expr {$y0 + $side}]]
                } elseif {$y1 == [$die yMax]} {
                    lappend edges [list $layer $x0 [expr {$y1 - $side}] $x1 $y1]
                } else {
                    fail "$net_name pin box $x0 $y0 $x1 $y1 is short but at no die edge"
                }
            }
        }
        odb::dbBPin_destroy $pin
    }
}
set sources [llength $edges]
if {$sources && [llength $ports]} {
    set pin [odb::dbBPin_create [lindex $ports 0]]
    foreach shape $edges { odb::dbBox_create $pin {*}$shape }
    $pin setPlacementStatus FIRM
}
if {$sources == 0} { fail "$net_name has no pin at the die edge to feed it" }
puts "open_gates_drop: $net_name fed at $sources edge pins"

# ---------------------------------------------------------------
# Solve
# ---------------------------------------------------------------

set voltages $out/$net_name.voltage.csv
set currents $out/$net_name.current.csv
file delete -force $voltages $currents
analyze_power_grid -net $net_name -voltage_file $voltages -enable_em -em_outfile $currents
if {![file exists $voltages] || ![file exists $currents]} { fail "the solver wrote no voltage or current file" }

# Worst drop from the voltage file: the lowest node of VDD, the highest of VSS
set handle [open $voltages]
gets $handle
set worst ""
set nodes 0
while {[gets $handle line] >= 0} {
    set fields [split $line ","]
    set volts [string trim [lindex $fields end]]
    if {![string is double -strict $volts]} { fail "$voltages has a line without a voltage: $line" }
    set drop [expr {[$net getSigType] eq "POWER" ? $supply_v - $volts : $volts}]
    if {$worst eq "" || $drop > $worst} { set worst $drop }
    incr nodes
}
close $handle
if {$nodes == 0} { fail "$voltages holds no node" }
puts [format "open_gates_drop: %s worst drop %.3f mV (%.4f%%) over %d nodes at %.3f mW" \
    $net_name [expr {$worst * 1e3}] [expr {100 * $worst / $supply_v}] $nodes [expr {$total * 1e3}]]
