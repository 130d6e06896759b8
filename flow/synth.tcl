# ---------------------------------------------------------------
# synth.tcl: Yosys synthesis to the IHP SG13G2 cells
# ---------------------------------------------------------------

yosys -import

set top       $::env(DESIGN_TOP)
set std_lib   $::env(STD_LIB_SLOW)
set out_dir   $::env(FLOW_BUILD)
set report    $::env(FLOW_REPORTS)/synth_stat.txt
set period_ps [expr {round($::env(PIX_PERIOD_NS) * 1000)}]

# ---------------------------------------------------------------
# Read
# ---------------------------------------------------------------

# Cells and macros come from Liberty as black boxes
read_liberty -lib -overwrite $std_lib
foreach lib $::env(MACRO_LIBS_SLOW) {
    read_liberty -lib -overwrite $lib
}

set slang_args [list -D SYNTHESIS --keep-hierarchy --ignore-assertions -j $::env(FLOW_THREADS) --top $top]
foreach dir $::env(RTL_INCS) {
    lappend slang_args -I $dir
}
foreach define $::env(RTL_DEFINES) {
    lappend slang_args -D $define
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# ---------------------------------------------------------------
# Generic synthesis
# ---------------------------------------------------------------

# Units stay whole modules until mapping, so that their cells can be
# counted; everything below a unit is flattened into it.
foreach unit $::env(DESIGN_UNITS) {
    select -none
    if {[llength [tee -q -s result.string select -list $top/$unit]]} {
        setattr -mod -set keep_hierarchy 1 $top/$unit %M
    }
}
select -clear

# The synth script spelled out with -keepdc, so that registers that are equal
# only after reset or a first load stay apart and repeated sign bits stay, as
# the RTL comparison starts from any state; FSM recoding is left out too
hierarchy -check -top $top
yosys proc
flatten
opt_expr -keepdc
opt_clean
opt -nodffe -nosdff -keepdc
opt -keepdc
wreduce -keepdc
peepopt
opt_clean
alumacc
share
opt -keepdc
memory -nomap -nowiden
opt_clean
opt -fast -full -keepdc
memory_map
opt -full -keepdc
techmap
opt -fast -keepdc
abc
opt -fast -keepdc
check
opt -purge -keepdc

# Registers with a constant input are still removed
opt_dff
opt_clean -purge

# ---------------------------------------------------------------
# Mapping
# ---------------------------------------------------------------

set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
    lappend dont_use -dont_use $cell
}

# Flip-flops take the names of their registers, so that they keep them
# through mapping, also where a set is mapped to an inverted reset
splitnets
yosys rename -wire t:*DFF*
dfflibmap -liberty $std_lib {*}$dont_use
opt -keepdc

set constr /tmp/hurghada_wid_abc.[pid].constr
set handle [open $constr w]
puts $handle "set_driving_cell $::env(ABC_DRIVER)"
puts $handle "set_load $::env(ABC_LOAD_FF)"
close $handle

setundef -zero
abc -script $::env(ABC_SCRIPT) -liberty $std_lib {*}$dont_use -constr $constr -D $period_ps
file delete $constr

splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# ---------------------------------------------------------------
# Reports and netlist
# ---------------------------------------------------------------

set stat_libs [list -liberty $std_lib]
foreach lib $::env(MACRO_LIBS_SLOW) {
    lappend stat_libs -liberty $lib
}
tee -q -o $report stat {*}$stat_libs

# Cells of each unit, macros and ties aside; ABC's buffers are counted
# apart, since the floorplan removes them
tee -q -o $out_dir/synth_stat.json stat -json {*}$stat_libs
package require json
set handle [open $out_dir/synth_stat.json]
set modules [dict get [json::json2dict [read $handle]] modules]
close $handle
set handle [open $::env(FLOW_REPORTS)/synth_units.txt w]
puts $handle [format "%-12s %8s %8s %8s %8s" unit cells flops buffers macros]
foreach unit $::env(DESIGN_UNITS) {
    set module [lindex [tee -q -s result.string select -list-mod $top/$unit %M] 0]
    if {$module eq "" || ![dict exists $modules "\\$module"]} continue
    set stats [dict get $modules "\\$module"]
    set cells   0
    set flops   0
    set buffers 0
    set macros  0
    dict for {type count} [dict get $stats num_cells_by_type] {
        switch -glob $type {
            RM_IHPSG13*  { incr macros $count }
            sg13g2_tie*  {}
            sg13g2_df*   { incr flops $count; incr cells $count }
            sg13g2_buf*  { incr buffers $count }
            default      { incr cells $count }
        }
    }
    puts $handle [format "%-12s %8d %8d %8d %8d" $unit $cells $flops $buffers $macros]
}
close $handle

setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
check -assert -mapped
tee -q -a $report stat -liberty $std_lib

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
