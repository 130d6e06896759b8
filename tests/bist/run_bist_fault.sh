#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_bist_fault.sh: BIST on the design with one faulty macro
# ---------------------------------------------------------------------------
#
# usage: run_bist_fault.sh [-n netlist.v] [-s netlist.sdf] [-r rtl_dir]
#                          [-m macro] [-b bit] [-v value] [-a address]
#                          [-x seed] [-o build_dir]
#
# Without -n the RTL is simulated, with -n the netlist, both in Verilator.
# The netlist's cells are modelled from the Liberty functions. -s is
# accepted and not used, because Verilator evaluates every clock edge
# without delays. Every macro is replaced by the behavioural model in this
# folder, and the named one has a stuck-at bit (address -1 makes the whole
# column stuck). The run fails unless BIST reports that macro's fail bit
# and no other, with the groups in order. Every register starts at a random
# value from the seed (-x, default 1).

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
threads=4
time_limit=3600

netlist=""
sdf=""
rtl_dir="$root/rtl"
macro="u_label_ram2"
bit=13
value=1
address=77
seed=1
build_dir="$root/build/bist_fault"

usage="usage: $0 [-n netlist] [-s sdf, not used] [-r rtl_dir] [-m macro] [-b bit] [-v value] [-a address] [-x seed] [-o build_dir]"
while getopts "n:s:r:m:b:v:a:x:o:" option; do
    case $option in
        n) netlist=$(realpath -m "$OPTARG") ;;
        s) sdf=$OPTARG ;;
        r) rtl_dir=$(realpath -m "$OPTARG") ;;
        m) macro=$OPTARG ;;
        b) bit=$OPTARG ;;
        v) value=$OPTARG ;;
        a) address=$OPTARG ;;
        x) seed=$OPTARG ;;
        o) build_dir=$(realpath -m "$OPTARG") ;;
        *) echo "$usage"; echo "FAIL: bad option"; exit 2 ;;
    esac
done

for tool in verilator yosys; do
    command -v $tool > /dev/null || { echo "FAIL: missing tool $tool"; exit 1; }
done

models=("$here/bist_monitor_pkg.sv" "$here/bist_sram_model.sv" "$here"/RM_IHPSG13_1P_*.sv)
clock_gate="$root/tests/scan/sg13g2_slgcp_1.v"
cell_lib="$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
kit_cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"

# ---------------------------------------------------------------------------
# Design sources
# ---------------------------------------------------------------------------

if [ -n "$netlist" ]; then
    label="netlist $netlist"
    inputs=("$netlist" "$cell_lib" "$clock_gate")
else
    label="RTL in $rtl_dir"
    inputs=("$rtl_dir"/*.sv "$kit_cells/sg13g2_stdcell.v" "$kit_cells/sg13g2_udp.v")
fi
for file in "${inputs[@]}" "${models[@]}" "$here/tb_bist_fault.sv"; do
    [ -f "$file" ] || { echo "FAIL: missing $file"; exit 1; }
done

mkdir -p "$build_dir"
cd "$build_dir"
start=$(date +%s)
echo "BIST fault run: $label, $macro bit $bit stuck at $value, address $address, seed $seed"

if [ -n "$netlist" ]; then
    [ -z "$sdf" ] || echo "BIST fault run: $sdf not used, the netlist is simulated without delays"

    # Cells are modelled from the Liberty functions, with every flip-flop
    # on a nonblocking edge, so that no flip-flop sees a value taken on the
    # same edge through a deeper branch of the clock tree. The kit's UDP
    # flip-flops update at once and race their clock buffers in Icarus.
    yosys -q -l cells.log -p "read_liberty -ignore_miss_func $cell_lib; delete sg13g2_dlh* sg13g2_dll* sg13g2_sighold;
                              write_verilog -noattr cells.v" > /dev/null 2>&1 \
        || { tail -5 cells.log; echo "FAIL: cannot make cell models from $cell_lib"; exit 1; }

    # every cell of the netlist needs a model that drives its outputs
    awk '/^module/ { sub(/\(.*/, "", $2); name = $2; outputs = 0; body = 0 }
         /^ *output/ { outputs = 1 }
         /assign|always/ { body = 1 }
         /^endmodule/ && (body || !outputs) { print name }' cells.v "$clock_gate" | sort -u > modelled.txt
    grep -oE '^[[:space:]]*sg13g2_[a-z0-9_]+' "$netlist" | tr -d ' \t' | sort -u > used.txt
    missing=$(comm -23 used.txt modelled.txt | paste -sd' ')
    if [ -n "$missing" ]; then
        echo "FAIL: no functional model for cells $missing"
        exit 1
    fi
    echo "BIST fault run: $(wc -l < used.txt) cell types, each with a model"
    design=(cells.v "$clock_gate" "$netlist")
else
    design=("${inputs[@]}")
fi

# ---------------------------------------------------------------------------
# Build and run
# ---------------------------------------------------------------------------

verilator --binary --timing --build-jobs $threads --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MULTIDRIVEN \
    --top-module tb_bist_fault -o tb_bist_fault \
    "${models[@]}" "${design[@]}" "$here/tb_bist_fault.sv" > build.log 2>&1 \
    || { grep -m 20 "%Error" build.log; echo "FAIL: build (see $build_dir/build.log)"; exit 1; }
echo "BIST fault run: built in $(( $(date +%s) - start )) s"

status=0
run_start=$(date +%s)
plusargs=(+fault_macro="$macro" +fault_bit="$bit" +fault_value="$value" +fault_address="$address"
          +verilator+rand+reset+2 +verilator+seed+"$seed")
timeout $time_limit ./obj_dir/tb_bist_fault "${plusargs[@]}" > run.log 2>&1 || status=$?
grep -E "^(ok|not ok|fault:|BIST accesses)" run.log || true
echo "BIST fault run: simulation took $(( $(date +%s) - run_start )) s"

if [ $status -eq 124 ]; then
    echo "FAIL: simulation timed out after $time_limit s"
    exit 1
fi
if [ $status -ne 0 ] || ! grep -q "^BIST FAULT TEST PASS" run.log; then
    echo "FAIL: BIST fault test (exit $status, see $build_dir/run.log)"
    exit 1
fi
echo "PASS: BIST fault test"
