#!/bin/bash
# Idle power against the workload
set -u
cd "$(dirname "$0")/../.."

chip_netlist=${IDLE_CHIP_NETLIST:-build/flow/clarion_fec/results/ihp-sg13g2/clarion_fec/base/6_final.v}
channel_netlist=${IDLE_CHANNEL_NETLIST:-build/flow/fec_channel/results/ihp-sg13g2/fec_channel/eco/6_final.v}
chip_spef=${IDLE_CHIP_SPEF_DIR:-build/signoff/clarion_fec/parasitics}/typ_1p20V_25C.spef
channel_spef=${IDLE_CHANNEL_SPEF_DIR:-build/signoff/fec_channel/parasitics}/typ_1p20V_25C.spef
sdc=flow/sdc/clarion_fec_func.sdc
build=${IDLE_BUILD:-build/idle}
planted=${IDLE_BREAK:-0}

# Stop with a failure on anything that the check cannot run without
fail() {
  echo "idle_power: $1"
  echo "idle_power: FAIL"
  exit 1
}
for tool in verilator sta python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="tests/unit/kit_cells.sv tests/power/activity_pads.sv
$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v
$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v
$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v
$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for file in $chip_netlist $channel_netlist $chip_spef $channel_spef $sdc $models; do
  [ -f "$file" ] || fail "missing input $file"
done
design=${IDLE_DESIGN:-designs/clarion_fec.json}
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
  || fail "cannot read $design"
bench=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design") \
  || fail "cannot read the bench of $design"
for file in $rtl $bench; do
  [ -f "$file" ] || fail "missing RTL file $file"
done
echo "idle_power: chip netlist $chip_netlist"
echo "idle_power: partition netlist $channel_netlist"
echo "idle_power: parasitics $chip_spef and $channel_spef"

# Build the bench twice, once for the activity dump and once for the declared bit ranges
# A Verilator model writes one trace format, and the activity format drops the ranges.
mkdir -p "$build"
for model in activity ranges; do
  flags="--trace-saif"
  if [ $model = ranges ]; then
    flags="--trace-vcd -CFLAGS -DACTIVITY_RANGES"
  fi
  echo "idle_power: building the $model model"
  rm -rf "$build/$model"
  if ! verilator --cc --exe --build -j 4 --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
      $flags --trace-underscore --trace-max-array 4096 --trace-max-width 4096 \
      --prefix Vbench --top-module clarion_fec_tb -Mdir "$build/$model" -o bench \
      tests/power/activity_main.cpp $rtl $bench $models > "$build/$model.build.log" 2>&1; then
    tail -20 "$build/$model.build.log"
    fail "the $model model does not build, see $build/$model.build.log"
  fi
done
"$build/ranges/bench" +ranges_file="$build/ranges.vcd" > "$build/ranges.log" 2>&1 \
  || fail "no declarations written, see $build/ranges.log"

# Find each run's window, then dump the activity inside it
for run in workload idle; do
  mkdir -p "$build/$run"
  echo "idle_power: run $run, finding the window"
  "$build/activity/bench" +test=$run +seed=1 > "$build/$run/window.log" 2>&1
  grep -q "^BENCH PASS" "$build/$run/window.log" || fail "bench run $run did not pass, see $build/$run/window.log"
  from=$(awk -v name=${run}_from_ns '$1 == "FIGURE" && $2 == name { print $3 }' "$build/$run/window.log")
  to=$(awk -v name=${run}_to_ns '$1 == "FIGURE" && $2 == name { print $3 }' "$build/$run/window.log")
  [ -n "$from" ] && [ -n "$to" ] || fail "bench run $run printed no window"
  echo "idle_power: run $run, window $from to $to ns, dumping activity"
  "$build/activity/bench" +test=$run +seed=1 +saif_file="$build/$run/activity.saif" \
    +saif_from_ns=$from +saif_to_ns=$to > "$build/$run/activity.log" 2>&1 \
    || fail "activity dump of run $run failed, see $build/$run/activity.log"
  grep -q "^BENCH PASS" "$build/$run/activity.log" || fail "bench run $run did not pass with the dump"
  opened=$(awk '/^activity: dump opened at/ { print $5 }' "$build/$run/activity.log")
  closed=$(awk '/^activity: dump closed at/ { print $5 }' "$build/$run/activity.log")
  [ -n "$opened" ] && [ -n "$closed" ] || fail "activity dump of run $run has no window"
  python3 tests/power/activity_table.py "$build/$run/activity.saif" "$opened" "$closed" "$build/$run/activity.tsv" \
    --ranges "$build/ranges.vcd" || fail "no activity table for run $run"
done

# Map the activity onto the netlists
# The planted fault gives the idle window the workload's activity.
echo "idle_power: the activity is the RTL's, set by name on the outputs of registers, clock gates, SRAMs and pads"
echo "idle_power: and propagated through the gates by the power analysis, so glitches are not counted"
for run in workload idle; do
  table=$build/$run/activity.tsv
  if [ $run = idle ] && [ "$planted" = 1 ]; then
    echo "idle_power: IDLE_BREAK=1, the idle window takes the workload's activity"
    table=$build/workload/activity.tsv
  fi
  python3 tests/power/activity_map.py "$table" "$chip_netlist" "$channel_netlist" "$build/$run/activity.map" \
    || fail "activity of run $run not mapped"
  echo "idle_power: run $run, $(wc -l < "$build/$run/activity.map.missing") registers left to propagation, listed in $build/$run/activity.map.missing"
done

# Analyse the power of each window
for run in workload idle; do
  echo "idle_power: run $run, power analysis"
  rm -f "$build/$run/power.json"
  POWER_CHIP_NETLIST=$chip_netlist POWER_CHANNEL_NETLIST=$channel_netlist POWER_CHIP_SPEF=$chip_spef \
    POWER_CHANNEL_SPEF=$channel_spef POWER_SDC=$sdc POWER_ACTIVITY=$build/$run/activity.map \
    POWER_REPORT=$build/$run/power.json sta -no_init -exit tests/power/idle_power.tcl > "$build/$run/power.log" 2>&1
  grep -E "^idle_power:|unannotated drivers" "$build/$run/power.log" | grep -v "report written"
  if grep -q "^Error" "$build/$run/power.log" || [ ! -s "$build/$run/power.json" ]; then
    grep "^Error" "$build/$run/power.log" | head -5
    fail "power analysis of run $run failed, see $build/$run/power.log"
  fi

  # Accept only the antenna diodes as parasitics without a netlist instance
  # The flow writes its netlists without the antenna diodes that the layouts hold.
  strays=$(grep -E "^Warning 16(48|50):" "$build/$run/power.log" | grep -vE "(instance|net) (channel_diode_|port_diode_|ANTENNA_)" | wc -l)
  diodes=$(grep -E "^Warning 1648:" "$build/$run/power.log" | grep -cE "instance (channel_diode_|port_diode_|ANTENNA_)")
  [ "$strays" = 0 ] || fail "$strays parasitic entries match no netlist object, see $build/$run/power.log"
  echo "idle_power: run $run, $diodes diode pins of the parasitics are not in the netlist and left out"
done

# Compare the windows
python3 tests/power/idle_power.py "$build/idle/power.json" "$build/workload/power.json" ${IDLE_CHANNELS:+--channels $IDLE_CHANNELS} \
  --netlists "$chip_netlist" "$channel_netlist" > "$build/summary.log" 2>&1
status=$?
cat "$build/summary.log"
grep -qE "^idle_power: (PASS|FAIL)$" "$build/summary.log" || fail "no verdict from the comparison"
exit $status
