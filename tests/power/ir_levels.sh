#!/bin/bash
# Static IR drop over the levels
set -u
cd "$(dirname "$0")/../.."
chip_signoff=${1:-}
channel_signoff=${2:-}
chip_odb=${3:-}
channel_odb=${4:-}
chip_placed=${5:-}
channel_placed=${6:-}
build=${7:-build/ir}
broken=${8:-0}
mkdir -p "$build"

# Stop with a failure on anything that the check cannot run without
fail() {
  echo "ir_levels: $1"
  echo "ir_levels: FAIL"
  exit 1
}
for tool in openroad python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
lef=$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
for file in "$chip_odb" "$channel_odb" "$chip_placed" "$channel_placed" "$lef"; do
  [ -f "$file" ] || fail "missing $file"
done
for folder in "$chip_signoff" "$channel_signoff"; do
  [ -f "$folder/report.json" ] || fail "missing $folder/report.json"
done

# Dump the supply shapes of the routed levels and the contents of all four databases, one thread each
pids=()
for job in "chip $chip_odb VDD,VSS" "channel $channel_odb VDD,VSS" "chip_placed $chip_placed" "channel_placed $channel_placed"; do
  read -r name odb nets <<< "$job"
  rm -f "$build/$name.shapes"
  echo "ir_levels: reading $odb into $build/$name.shapes"
  IR_ODB=$odb IR_NETS=$nets IR_SHAPES=$build/$name.shapes \
    openroad -no_splash -no_init -threads 1 -exit tests/power/ir_levels.tcl > "$build/$name.log" 2>&1 &
  pids+=($!)
done
status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done
for name in chip channel chip_placed channel_placed; do
  if ! grep -q "written to" "$build/$name.log" || grep -q "^Error" "$build/$name.log"; then
    tail -5 "$build/$name.log"
    status=1
  fi
done
[ $status = 0 ] || fail "a database could not be read, see $build/*.log"

# Judge the drop, the current density and the utilization
python3 tests/power/ir_levels.py --chip-signoff "$chip_signoff" --channel-signoff "$channel_signoff" \
  --chip-odb "$chip_odb" --channel-odb "$channel_odb" \
  --chip-shapes "$build/chip.shapes" --channel-shapes "$build/channel.shapes" \
  --chip-placed "$build/chip_placed.shapes" --channel-placed "$build/channel_placed.shapes" \
  --lef "$lef" --work "$build" --break "$broken"
