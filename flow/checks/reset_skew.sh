#!/usr/bin/env bash
set -euo pipefail

# The bench's run reset_bridge with the hresetn skew at the AHB slave, which
# reaches inside the design and so stays out of the sign-off bench. It fails
# wherever the slave's reset comes straight from the pin.
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_dir=$(realpath "${RESET_SKEW_RTL:-$root/rtl}")
out_dir=$root/build/checks/reset_skew
die() {
  echo "RESET SKEW FAIL $*" >&2
  exit 1
}
command -v verilator > /dev/null || die "verilator not found"
[ -d "$rtl_dir" ] || die "no RTL folder $rtl_dir"
mkdir -p "$out_dir"

# MODELS
models=$out_dir/models.sv
: > "$models"
for view in fakeregfile_128x64 fakeram_256x64 fakeram7_64x256 droop_thermal_sensor_model; do
  echo "\`include \"$root/views/$view.v\"" >> "$models"
done
echo "\`include \"$root/tb/fourstate/ICGx1_ASAP7_75t_L.v\"" >> "$models"

# BUILD
cd "$root"
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
  -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -DPFU_RESET_SKEW --Mdir "$out_dir/obj" --cc --main --exe --prefix Vbench \
  --top-module pfu_tb -o bench --x-initial unique --x-assign unique -I"$root/model" -I"$root/tb" -I"$rtl_dir" \
  "$models" "$rtl_dir"/*.v model/pfu_ref.sv tb/*.sv > "$out_dir/build.log" 2>&1 || { tail -20 "$out_dir/build.log"; die "build"; }
make -s -C "$out_dir/obj" -f Vbench.mk -j "${THREADS:-4}" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= >> "$out_dir/build.log" 2>&1 \
  || { tail -20 "$out_dir/build.log"; die "compile"; }

# RUN
log=$out_dir/reset_bridge.log
status=0
timeout 600 "$out_dir/obj/bench" +verilator+seed+1 +test=reset_bridge +period_ns=1 > "$log" 2>&1 || status=$?
result=$(grep -m1 -E 'BENCH (PASS|FAIL)|%Error' "$log" || true)
[ -n "$result" ] || die "no verdict in $log (exit $status)"
echo "$result"
[ $status -eq 0 ] && [[ $result == "BENCH PASS"* ]] || die "reset_bridge with the skew, exit $status"
grep -m1 "edges skewed" "$log"
echo "RESET SKEW PASS"
