#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
bench_dir=$root/flow/checks/scan
out_dir=$root/build/checks/scan
threads=${THREADS:-4}
levels=(pfu_slice pfu_log pfu_top)
declare -A netlist_of=()
declare -A netlist_note=()

usage() {
  echo "usage: $0 [--netlist LEVEL=FILE]... [--levels 'LEVEL ...'] [--out DIR]" >&2
  exit 2
}

while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist_of[${2%%=*}]=$(realpath -s "${2#*=}"); shift 2 ;;
    --levels) read -r -a levels <<< "${2:?}"; shift 2 ;;
    --out) out_dir=${2:?}; shift 2 ;;
    *) usage ;;
  esac
done
[ "$threads" -gt 4 ] && threads=4

mkdir -p "$out_dir"
out_dir=$(cd "$out_dir" && pwd)
cd "$root"
summary=$out_dir/summary.txt
failed=0

abort() {
  printf 'SCAN SHIFT FAIL\n%s\n' "$1" | tee "$summary" >&2
  exit 1
}

# TOOLS
for tool in yosys verilator openroad python3; do
  command -v $tool > /dev/null || abort "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || abort "FLOW_HOME not set"
platform=$FLOW_HOME/platforms/asap7
lib_dir=$platform/lib/NLDM
cell_libs=()
for flavour in LVT SLVT; do
  for group in AO INVBUF OA SIMPLE; do
    cell_libs+=("$lib_dir"/asap7sc7p5t_${group}_${flavour}_TT_nldm_2*.lib.gz)
  done
  cell_libs+=("$lib_dir"/asap7sc7p5t_SEQ_${flavour}_TT_nldm_220123.lib)
done
for file in "${cell_libs[@]}"; do
  [ -f "$file" ] || abort "missing $file"
done
memory_models=(views/fakeregfile_128x64.v views/fakeram_256x64.v views/fakeram7_64x256.v)
sensor_model=views/droop_thermal_sensor_model.v
synchronizer_rtl=(rtl/*.v)

# NETLISTS
# Every level is checked on its routed netlist, or on one given with
# --netlist. A level without either fails.
resolve_netlist() {
  local level=$1
  if [ -n "${netlist_of[$level]:-}" ]; then
    return
  fi
  if [ -f "build/$level/final.v" ]; then
    netlist_of[$level]=$root/build/$level/final.v
  fi
}

partition_levels=()
for level in "${levels[@]}"; do
  [ "$level" = pfu_top ] && partition_levels+=(pfu_slice pfu_log)
done
for level in "${levels[@]}" "${partition_levels[@]}"; do
  resolve_netlist "$level"
done

# CELL MODELS
# The kit's Verilog needs UDPs, so the cells are modelled from their Liberty
# functions. Liberty leaves the clock gates out; they get the bench's latch.
models=$out_dir/models
mkdir -p "$models"
{
  for file in "${cell_libs[@]}"; do
    echo "read_liberty -ignore_miss_func $file"
  done
  echo "write_verilog -noattr $models/cells.v"
} > "$models/cells.ys"
yosys -q -s "$models/cells.ys" > "$models/cells.log" 2>&1 || abort "cell models failed, see $models/cells.log"
lib_reads=$(for file in "${cell_libs[@]}"; do echo "read_liberty -lib $file"; done)

# A copy without the physical-only cells, which have no pins.
simulation_copy() {
  sed -E '/^[[:space:]]*[A-Za-z0-9_]+[[:space:]]+[^[:space:]]+[[:space:]]*\(\);[[:space:]]*$/d' "$1" > "$2"
}

clock_gate_wrappers() {
  local file=$1
  shift
  : > "$file"
  local master
  for master in $(grep -ohE '\bICGx[A-Za-z0-9]*_ASAP7_75t_(L|SL|R)\b' "$@" | sort -u); do
    printf 'module %s (GCLK, ENA, SE, CLK);\n  output GCLK;\n  input ENA;\n  input SE;\n  input CLK;\n\n  scan_clock_gate u_gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\n\nendmodule\n' \
      "$master" >> "$file"
  done
}

# LEVELS
# Each level leaves its block of the summary in its folder and one verdict
# line in levels.txt.
problem() {
  echo "$1" >> "$level_dir/problems.txt"
}

check_level() {
  local level=$1
  level_dir=$out_dir/$level
  local netlist=${netlist_of[$level]:-}
  rm -rf "$level_dir/trace" "$level_dir/sim" "$level_dir/problems.txt" "$level_dir/chains.txt"
  mkdir -p "$level_dir/trace" "$level_dir/sim"
  : > "$level_dir/problems.txt"

  trace_and_flush "$level" "$netlist"

  local verdict=PASS
  if [ -s "$level_dir/problems.txt" ]; then
    verdict=FAIL
    failed=1
  fi
  local flops=- chains=-
  if [ -f "$level_dir/trace/chains.json" ]; then
    read -r flops chains < <(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(d.get("flop_count", "-"), len(d["chains"]))' "$level_dir/trace/chains.json")
  fi
  printf '%-10s %-5s %6s flops %3s chains  %s\n' "$level" "$verdict" "$flops" "$chains" "${netlist:-none}" >> "$out_dir/levels.txt"
  {
    echo
    echo "${level^^} $verdict"
    echo "netlist: ${netlist:-none}${netlist_note[$level]:+ (${netlist_note[$level]})}"
    [ -f "$level_dir/chains.txt" ] && cat "$level_dir/chains.txt"
    if [ -f "$level_dir/trace/trace.txt" ] && grep -q 'error' "$level_dir/trace/trace.txt"; then
      echo "trace errors:"
      grep -B1 '^  error' "$level_dir/trace/trace.txt" | grep -v '^--' | head -40 | sed 's/^/  /'
      grep '^error' "$level_dir/trace/trace.txt" | head -40 | sed 's/^/  /'
    fi
    if [ -s "$level_dir/problems.txt" ]; then
      echo "failed:"
      sed 's/^/  /' "$level_dir/problems.txt"
    fi
  } > "$level_dir/report.txt"
}

trace_and_flush() {
  local level=$1
  local netlist=$2
  local dir=$level_dir
  if [ -z "$netlist" ] || [ ! -f "$netlist" ]; then
    problem "missing netlist ${netlist:-build/$level/final.v}"
    return
  fi

  # Netlists of the level, partitions first
  local netlists=()
  local partitions=()
  if [ "$level" = pfu_top ]; then
    local partition
    for partition in pfu_slice pfu_log; do
      if [ -z "${netlist_of[$partition]:-}" ] || [ ! -f "${netlist_of[$partition]}" ]; then
        problem "missing netlist of $partition for the flat run"
        return
      fi
      if [ ! -f "$out_dir/$partition/trace/chains.json" ] || [ "$(cat "$out_dir/$partition/trace/netlist")" != "${netlist_of[$partition]}" ]; then
        problem "$partition has not been traced on ${netlist_of[$partition]}"
        return
      fi
      netlists+=("${netlist_of[$partition]}")
      partitions+=(--partition "$partition=$out_dir/$partition/trace/chains.json")
    done
  fi
  netlists+=("$netlist")

  # Trace
  {
    echo "$lib_reads"
    echo "read_verilog -lib ${memory_models[*]} $sensor_model"
    [ ${#netlists[@]} -gt 1 ] && echo "read_verilog -lib ${netlists[*]:0:${#netlists[@]}-1}"
    echo "read_verilog $netlist"
    echo "hierarchy -top $level"
    echo "setattr -set keep 1 t:*"
    echo "opt_clean"
    echo "write_json $dir/trace/netlist.json"
  } > "$dir/trace/netlist.ys"
  if ! yosys -q -s "$dir/trace/netlist.ys" > "$dir/trace/yosys.log" 2>&1; then
    problem "netlist not readable: $(grep -m1 'ERROR' "$dir/trace/yosys.log" | sed 's|^.*/||')"
    return
  fi
  echo "$netlist" > "$dir/trace/netlist"
  local trace_status=0
  python3 "$bench_dir/trace_chains.py" --json "$dir/trace/netlist.json" --top "$level" "${partitions[@]}" \
    --rtl "${synchronizer_rtl[@]}" --out "$dir/trace" > "$dir/trace/trace.log" 2>&1 || trace_status=$?
  rm -f "$dir/trace/netlist.json"
  if [ ! -f "$dir/trace/trace.txt" ]; then
    problem "trace did not run, see $dir/trace/trace.log"
    return
  fi
  [ $trace_status -eq 0 ] || problem "chain trace found errors"
  [ -f "$dir/trace/chain_table.svh" ] || { problem "no chain to simulate"; return; }

  # Simulation sources
  local sources=()
  local file
  for file in "${netlists[@]}"; do
    local copy=$dir/sim/$(basename "$(dirname "$file")")_$(basename "$file")
    simulation_copy "$file" "$copy"
    sources+=("$copy")
  done
  clock_gate_wrappers "$dir/sim/clock_gates.v" "${netlists[@]}"
  [ "$level" = pfu_top ] && sources+=("$root/$sensor_model")

  # Build and run
  # Light C++ optimization halves the flat top's build time, and the flush
  # still runs in seconds.
  (
    cd "$dir/sim"
    verilator --binary --timing -j "$threads" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      -Wno-MULTIDRIVEN --x-assign unique --x-initial unique -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
      --top-module scan_shift_tb -I"$dir/trace" -Mdir obj \
      "$models/cells.v" "$bench_dir/clock_gate_model.sv" clock_gates.v \
      "${memory_models[@]/#/$root/}" "${sources[@]}" "$dir/trace/scan_harness.sv" "$bench_dir/scan_shift_tb.sv" \
      > build.log 2>&1
  )
  if [ ! -x "$dir/sim/obj/Vscan_shift_tb" ]; then
    problem "simulator build failed, see $dir/sim/build.log"
    return
  fi
  local run_status=0
  "$dir/sim/obj/Vscan_shift_tb" +verilator+rand+reset+2 +verilator+seed+1 > "$dir/sim/run.log" 2>&1 || run_status=$?
  local table_status=0
  python3 "$bench_dir/chain_results.py" --chains "$dir/trace/chains.json" --run "$dir/sim/run.log" \
    --out "$dir/chains.txt" || table_status=$?
  [ $table_status -ne 0 ] && [ ! -s "$dir/problems.txt" ] && problem "chain table shows a failure"
  if [ $run_status -ne 0 ]; then
    problem "simulator exit $run_status, see $dir/sim/run.log"
  elif ! grep -q '^SCAN RESULT PASS' "$dir/sim/run.log"; then
    problem "flush failed, see $dir/sim/run.log"
  fi
}

: > "$out_dir/levels.txt"
checked=()
for level in "${levels[@]}"; do
  if [ "$level" = pfu_top ]; then
    for partition in pfu_slice pfu_log; do
      [[ " ${checked[*]} " == *" $partition "* ]] || { check_level "$partition"; checked+=("$partition"); }
    done
  fi
  [[ " ${checked[*]} " == *" $level "* ]] || { check_level "$level"; checked+=("$level"); }
done

# SUMMARY
{
  if [ $failed -eq 0 ]; then
    echo "SCAN SHIFT PASS"
  else
    echo "SCAN SHIFT FAIL"
  fi
  cat "$out_dir/levels.txt"
  for level in "${checked[@]}"; do
    cat "$out_dir/$level/report.txt"
  done
} > "$summary"
rm -f "$out_dir/levels.txt"
cat "$summary"
exit $failed
