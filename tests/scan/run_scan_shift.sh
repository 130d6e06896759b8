#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_scan_shift.sh: scan shift simulation through every chain
# ---------------------------------------------------------------------------
#
# usage: run_scan_shift.sh NETLIST.v|DATABASE.odb [build_dir]
#
# A database is first written out as a netlist. The chains are traced in
# the netlist, then the netlist is simulated in Verilator in shift mode
# (test_mode and scan_en high) with cell models made from the Liberty.

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
threads=4
time_limit=1200

input=${1:-}
[ -n "$input" ] || { echo "usage: $0 NETLIST.v|DATABASE.odb [build_dir]"; echo "FAIL scan: no netlist given"; exit 1; }
input=$(realpath -m "$input")
build_dir=$(realpath -m "${2:-$root/build/own/scan}")
[ -f "$input" ] || { echo "FAIL scan: missing $input"; exit 1; }
for tool in openroad yosys verilator python3; do
    command -v $tool > /dev/null || { echo "FAIL scan: missing tool $tool"; exit 1; }
done
mkdir -p "$build_dir"
cd "$build_dir"
start=$(date +%s)

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

netlist=$input
if [[ $input == *.odb ]]; then
    netlist=$build_dir/$(basename "$input" .odb).v
    echo "scan: writing $netlist from $input"
    printf 'read_db %s\nwrite_verilog %s\n' "$input" "$netlist" > write_netlist.tcl
    TMPDIR=/tmp openroad -no_init -no_splash -threads $threads -exit write_netlist.tcl > write_netlist.log 2>&1 \
        || { tail -5 write_netlist.log; echo "FAIL scan: cannot write a netlist from $input"; exit 1; }
fi

# every flip-flop of the netlist, scan or not
flops=$(grep -cE '^[[:space:]]*sg13g2_s?df[a-z0-9_]*[[:space:]]+[^[:space:]]+[[:space:]]*\(' "$netlist" || true)
scan_flops=$(grep -cE '^[[:space:]]*sg13g2_sdf[a-z0-9_]*[[:space:]]+[^[:space:]]+[[:space:]]*\(' "$netlist" || true)
echo "scan: $netlist: $flops flip-flops, $scan_flops of them scan flip-flops"
[ "$flops" -gt 0 ] || { echo "FAIL scan: no flip-flop found in $netlist"; exit 1; }
if [ "$scan_flops" -ne "$flops" ]; then
    echo "FAIL scan: $(( flops - scan_flops )) flip-flops are not scan flip-flops"
    exit 1
fi

# ---------------------------------------------------------------------------
# Models
# ---------------------------------------------------------------------------

# Cells from the Liberty functions. Latches come out empty, so they are
# dropped and a netlist that uses one fails to build; the clock gate has
# a model of its own.
cell_lib="$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
sram_lib="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib"
sram_libs=()
for macro in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist \
             RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist; do
    sram_libs+=("$sram_lib/${macro}_slow_1p08V_125C.lib")
done
for file in "$cell_lib" "${sram_libs[@]}" "$here/sg13g2_slgcp_1.v" "$here/tb_scan_shift.sv"; do
    [ -f "$file" ] || { echo "FAIL scan: missing $file"; exit 1; }
done
yosys -q -l models.log -p "read_liberty -ignore_miss_func $cell_lib; delete sg13g2_dlh* sg13g2_dll* sg13g2_sighold;
                           write_verilog -noattr cells.v" > /dev/null 2>&1 \
    || { tail -5 models.log; echo "FAIL scan: cannot make cell models from $cell_lib"; exit 1; }

# The macros are stubs with their outputs low: the trace fails any chain
# that passes through one.
yosys -q -l srams.log -p "read_liberty -lib ${sram_libs[*]}; write_verilog -blackboxes -noattr srams_ports.v" \
    > /dev/null 2>&1 || { tail -5 srams.log; echo "FAIL scan: cannot make SRAM stubs"; exit 1; }
sed -E 's/^endmodule/  assign A_DOUT = '"'"'0;\nendmodule/' srams_ports.v > srams.v
models=(cells.v srams.v "$here/sg13g2_slgcp_1.v")

# ---------------------------------------------------------------------------
# Trace
# ---------------------------------------------------------------------------

python3 "$here/trace_chains.py" "$netlist" lengths.txt "${models[@]}" > trace.log 2>&1 || status=$?
cat trace.log
if [ "${status:-0}" -ne 0 ]; then
    grep -q "^FAIL scan" trace.log || echo "FAIL scan: chains traced in $netlist are broken, mixed or unbalanced"
    exit 1
fi

# ---------------------------------------------------------------------------
# Build and run
# ---------------------------------------------------------------------------

verilator --binary --timing -j $threads --top-module tb_scan_shift --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --x-assign fast --x-initial fast \
    -CFLAGS -O1 -Mdir obj "${models[@]}" "$netlist" "$here/tb_scan_shift.sv" > build.log 2>&1 \
    || { grep -m10 "%Error" build.log; echo "FAIL scan: build (see $build_dir/build.log)"; exit 1; }
echo "scan: built in $(( $(date +%s) - start )) s"

status=0
run_start=$(date +%s)
timeout $time_limit obj/Vtb_scan_shift +flops="$flops" +lengths=lengths.txt > run.log 2>&1 || status=$?
grep -E "^scan:|^SCAN" run.log | head -40 || true
echo "scan: simulation took $(( $(date +%s) - run_start )) s, $(( $(date +%s) - start )) s in all"

if [ $status -eq 124 ]; then
    echo "FAIL scan: simulation timed out after $time_limit s"
    exit 1
fi
if [ $status -ne 0 ] || ! grep -q "^SCAN PASS" run.log; then
    echo "FAIL scan: chains broken, unbalanced or mixed (exit $status, see $build_dir/run.log)"
    exit 1
fi
echo "PASS scan: 8 chains shifted in $netlist, lengths $(cut -d' ' -f2 lengths.txt | paste -sd' ')"
