#!/bin/bash
# Flat timing of the chip with its partitions
set -u
cd "$(dirname "$0")/../.."
root=$(pwd)
chip_final=${1:-}
chip_spef=${2:-}
channel_final=${3:-}
channel_spef=${4:-}
broken=${5:-0}
chip_timing=${6:-}
revision=${7-HEAD}
build=${FLAT_BUILD:-build/timing}
modes=${FLAT_MODES:-func shift}
corners=${FLAT_CORNERS:-slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
jobs=${FLAT_JOBS:-3}
views=${FLAT_VIEWS:-$channel_final/routed_views}
bound=${FLAT_VIEWS_BOUND:-}

# Stop with a failure on anything that the check cannot run without
fail() {
  echo "flat_timing: $1"
  echo "flat_timing: FAIL"
  exit 1
}
for tool in sta python3 timeout git; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for file in "$chip_final/6_final.v" "$channel_final/6_final.v"; do
  [ -f "$file" ] || fail "missing netlist $file"
done
for final in "$chip_final" "$channel_final"; do
  [ "$final/6_final.odb" -nt "$final/6_final.v" ] && fail "$final/6_final.v is older than its database"
done

# Find the partition instances in the chip's netlist
mapfile -t partitions < <(sed -n 's/^ *fec_channel \\\([^ ]*\) .*/\1/p' "$chip_final/6_final.v")
[ ${#partitions[@]} -gt 0 ] || fail "no fec_channel instance in $chip_final/6_final.v"
export FLAT_PARTITIONS="${partitions[*]}"
export FLAT_VIEWS_BOUND="$bound"

# List each corner's libraries
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
declare -A role io sram view
role=([slow_1p08V_125C]=slow [typ_1p20V_25C]=typical [fast_1p32V_m40C]=fast)
io=([slow_1p08V_125C]=slow_1p08V_3p0V_125C [typ_1p20V_25C]=typ_1p2V_3p3V_25C [fast_1p32V_m40C]=fast_1p32V_3p6V_m40C)
sram=([slow_1p08V_125C]=slow_1p08V_125C [typ_1p20V_25C]=typ_1p20V_25C [fast_1p32V_m40C]=fast_1p32V_m55C)
view=([slow_1p08V_125C]=slow [typ_1p20V_25C]=typ [fast_1p32V_m40C]=fast)
libraries() {
  local corner=$1
  echo "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib"
  echo "$kit/sg13g2_io/lib/sg13g2_io_${io[$corner]}.lib"
  for macro in 2P_1024x32 1P_256x16 2P_256x32; do
    echo "$kit/sg13g2_sram/lib/RM_IHPSG13_${macro}_c2_bm_bist_${sram[$corner]}.lib"
  done
}
for corner in $corners; do
  [ -n "${role[$corner]:-}" ] || fail "unknown corner $corner"
  for file in $(libraries $corner) "$views/fec_channel_${view[$corner]}.lib" \
    "$chip_spef/$corner.spef" "$channel_spef/$corner.spef"; do
    [ -f "$file" ] || fail "missing $file"
  done
done

# Copy the constraints as committed, or from the work tree with an empty SDC_REVISION
# BREAK=1 cuts the core period to 8 ns in the functional mode's copy.
mkdir -p "$build"
for corner in $corners; do
  rm -rf "${build:?}/$corner"
done
rm -rf "$build/sdc" "$build/summary.txt"
mkdir -p "$build/sdc"
for mode in $modes; do
  sdc=flow/sdc/clarion_fec_$mode.sdc
  if [ -n "$revision" ]; then
    git show "$revision:$sdc" > "$build/sdc/clarion_fec_$mode.sdc" 2> /dev/null || fail "no $sdc in $revision"
  else
    cp "$sdc" "$build/sdc/" 2> /dev/null || fail "missing $sdc"
  fi
done
if [ "$broken" = 1 ]; then
  sed -i 's/^set period 9\.708$/set period 8.0/' "$build/sdc/clarion_fec_func.sdc"
  grep -q '^set period 8\.0$' "$build/sdc/clarion_fec_func.sdc" || fail "BREAK: no core period found to cut"
  echo "flat_timing: BREAK=1, core period cut to 8.0 ns in $build/sdc/clarion_fec_func.sdc"
fi
{
  echo "chip netlist $chip_final/6_final.v"
  echo "chip parasitics $chip_spef"
  echo "partition netlist $channel_final/6_final.v"
  echo "partition parasitics $channel_spef"
  echo "partition views $views"
  echo "partition instances ${partitions[*]}"
  echo "views bound ${bound:-none} ns in function mode"
  echo "constraints ${revision:-work tree} flow/sdc/clarion_fec_{$(echo $modes | tr ' ' ,)}.sdc"
  echo "break $broken"
} > "$build/inputs.txt"
sed 's/^/flat_timing: /' "$build/inputs.txt"

# Time one corner: both parasitics files, then each mode with the views and flat
corner_job() {
  local corner=$1
  local folder=$build/$corner
  local liberty
  mkdir -p "$folder"
  liberty=$(libraries $corner | head -1)
  local instances=""
  for instance in "${partitions[@]}"; do
    instances="$instances $instance=$channel_spef/$corner.spef"
  done
  python3 tests/timing/stitch_spef.py "$folder/flat.spef" "$chip_spef/$corner.spef" "$liberty" $instances \
    > "$folder/stitch_flat.log" 2>&1 || { echo "stitch of the flat parasitics failed, see $folder/stitch_flat.log"; return 1; }
  python3 tests/timing/stitch_spef.py "$folder/chip.spef" "$chip_spef/$corner.spef" "$liberty" \
    > "$folder/stitch_chip.log" 2>&1 || { echo "stitch of the chip parasitics failed, see $folder/stitch_chip.log"; return 1; }
  for mode in $modes; do
    for level in views flat; do
      local libs spef
      libs=$(libraries $corner | tr '\n' ' ')
      spef=$folder/flat.spef
      if [ $level = views ]; then
        libs="$libs $views/fec_channel_${view[$corner]}.lib"
        spef=$folder/chip.spef
      fi
      FLAT_LEVEL=$level FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_ROLE=${role[$corner]} FLAT_LIBS="$libs" \
        FLAT_CHIP_NETLIST=$chip_final/6_final.v FLAT_CHANNEL_NETLIST=$channel_final/6_final.v FLAT_SPEF=$spef \
        FLAT_SDC=$root/$build/sdc/clarion_fec_$mode.sdc FLAT_ROOT=$root FLAT_OUT=$folder/$mode/$level \
        timeout 1800 sta -no_init -exit tests/timing/flat_timing.tcl > "$folder/$mode-$level.log" 2>&1
      if ! grep -q "^flat session: done" "$folder/$mode-$level.log"; then
        echo "$level session of $mode at $corner failed, see $folder/$mode-$level.log"
        return 1
      fi
      echo "$level session of $mode at $corner done"
    done
  done
}

# Run the corners in parallel, at most FLAT_JOBS at a time
declare -A started
for corner in $corners; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  echo "flat_timing: corner $corner started"
  ( corner_job $corner 2>&1 | sed "s/^/flat_timing: $corner: /"; exit "${PIPESTATUS[0]}" ) &
  started[$corner]=$!
done
failed=0
for corner in $corners; do
  wait "${started[$corner]}" || failed=1
done
[ $failed = 0 ] || fail "a corner did not finish"

# Print every figure and the verdict
python3 tests/timing/flat_report.py "$build" "$modes" "$corners" "$chip_timing" | tee "$build/summary.txt"
exit "${PIPESTATUS[0]}"
