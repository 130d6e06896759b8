#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_bist_fault.sh: BIST on the design with one faulty macro
# ---------------------------------------------------------------------------
#
# usage: run_bist_fault.sh [-n netlist.v] [-s netlist.sdf] [-r rtl_dir]
#                          [-m macro] [-b bit] [-v value] [-a address]
#                          [-o build_dir]
#
# Without -n the RTL is simulated with Verilator. With -n the netlist is
# simulated with Icarus, which models the cell library's primitives. A netlist
# with a clock tree needs its delays (-s), because in a zero-delay simulation
# its flip-flops race their own clock buffers. Every macro is replaced by the
# behavioural model in this folder, and the named one has a stuck-at bit
# (address -1 makes the whole column stuck). The run fails unless BIST reports
# that macro's fail bit and no other, with the groups in order.

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

netlist=""
sdf=""
rtl_dir="$root/rtl"
macro="u_label_ram2"
bit=13
value=1
address=77
build_dir="$root/build/bist_fault"

while getopts "n:s:r:m:b:v:a:o:" option; do
    case $option in
        n) netlist=$(realpath "$OPTARG") ;;
        s) sdf=$(realpath "$OPTARG") ;;
        r) rtl_dir=$(realpath "$OPTARG") ;;
        m) macro=$OPTARG ;;
        b) bit=$OPTARG ;;
        v) value=$OPTARG ;;
        a) address=$OPTARG ;;
        o) build_dir=$OPTARG ;;
        *) echo "usage: $0 [-n netlist] [-s sdf] [-r rtl_dir] [-m macro] [-b bit] [-v value] [-a address] [-o build_dir]"; exit 2 ;;
    esac
done

# design sources; the RTL's clock gates are library cells too
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
if [ -n "$netlist" ]; then
    design=("$netlist" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v")
    label="netlist $netlist"
else
    design=("$rtl_dir"/*.sv "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v")
    label="RTL in $rtl_dir"
fi
for file in "${design[@]}"; do
    [ -f "$file" ] || { echo "FAIL: missing $file"; exit 1; }
done

models=("$here/bist_monitor_pkg.sv" "$here/bist_sram_model.sv" "$here"/RM_IHPSG13_1P_*.sv)

mkdir -p "$build_dir"
cd "$build_dir"
echo "BIST fault run: $label, $macro bit $bit stuck at $value, address $address"

status=0
plusargs=(+fault_macro="$macro" +fault_bit="$bit" +fault_value="$value" +fault_address="$address")
if [ -n "$netlist" ]; then
    timing=()
    if [ -n "$sdf" ]; then
        [ -f "$sdf" ] || { echo "FAIL: missing $sdf"; exit 1; }
        timing=(-gspecify -ginterconnect)
        # OpenSTA writes the header's voltage and temperature without a
        # typical value, which Icarus refuses; the copy repeats the first
        sed -E '1,20s/\(([A-Z]+) ([0-9.]+)::([0-9.]+)\)/(\1 \2:\2:\3)/' "$sdf" > netlist.sdf
        plusargs+=(+sdf="$PWD/netlist.sdf")
    fi
    iverilog -g2012 "${timing[@]}" -s tb_bist_fault -o tb_bist_fault.vvp \
        "${models[@]}" "${design[@]}" "$here/tb_bist_fault.sv" > build.log 2>&1 \
        || { grep -v "sorry: ifnone" build.log | head -20; echo "FAIL: build (see $build_dir/build.log)"; exit 1; }
    vvp -n tb_bist_fault.vvp "${plusargs[@]}" > run.log 2>&1 || status=$?
else
    verilator --binary --timing --build-jobs 4 \
        -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
        --top-module tb_bist_fault -o tb_bist_fault \
        "${models[@]}" "${design[@]}" "$here/tb_bist_fault.sv" > build.log 2>&1 \
        || { grep -m 20 -i "error" build.log; echo "FAIL: build (see $build_dir/build.log)"; exit 1; }
    ./obj_dir/tb_bist_fault "${plusargs[@]}" > run.log 2>&1 || status=$?
fi
grep -E "^(ok|not ok|fault:|BIST accesses)" run.log || true

if [ -n "$sdf" ] && grep -q "SDF ERROR" run.log; then
    echo "FAIL: delays not fully annotated (see $build_dir/run.log)"
    exit 1
fi
if [ $status -ne 0 ] || ! grep -q "BIST FAULT TEST PASS" run.log; then
    echo "FAIL: BIST fault test (see $build_dir/run.log)"
    exit 1
fi
echo "PASS: BIST fault test"
