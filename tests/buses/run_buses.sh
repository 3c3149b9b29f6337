#!/bin/bash
# Bus steps, latency and routes of the routed chip
set -u
cd "$(dirname "$0")/../.."
here=tests/buses
out=${BUSES_OUT:-build/buses}
mkdir -p "$out"

# Stop with a failure on anything that the check cannot run without
fail() {
  echo "buses: $1"
  echo "buses: FAIL"
  exit 1
}
for tool in openroad python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
chip=${BUSES_CHIP:?}
chip_signoff=${BUSES_CHIP_SIGNOFF:?}
channel=${BUSES_CHANNEL:?}
channel_signoff=${BUSES_CHANNEL_SIGNOFF:?}
corners=${BUSES_CORNERS:-slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
for file in "$chip/6_final.odb" "$chip/6_final.v" "$channel/6_final.odb" "$channel/6_final.v" \
  flow/sdc/clarion_fec_func.sdc flow/sdc/fec_channel_func.sdc; do
  [ -f "$file" ] || fail "missing $file"
done
rm -rf "$out"/chip_* "$out"/channel_* "$out"/routes.tsv "$out"/distances.tsv "$out"/summary.* "$out"/crossings.rst

# Count the partition instances in the chip netlist, unless the count is given
channels=${BUSES_CHANNELS:-$(grep -cE '^ *fec_channel +' "$chip/6_final.v")}
[ "$channels" -gt 0 ] 2> /dev/null || fail "no fec_channel instance in $chip/6_final.v"

# Check that each database holds the netlist written beside it
for level in "$chip" "$channel"; do
  openroad -python -no_splash -exit $here/netlist_match.py "$level/6_final.odb" "$level/6_final.v" \
    > "$out/netlist.log" 2>&1
  status=$?
  grep "^netlist:" "$out/netlist.log"
  [ $status = 0 ] || fail "$level/6_final.v does not match $level/6_final.odb"
done

# Time each corner, the chip with the partition's views and the partition with its own parasitics
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
for corner in $corners; do
  case $corner in
    slow_1p08V_125C) io=slow_1p08V_3p0V_125C; sram=slow_1p08V_125C; view=slow ;;
    typ_1p20V_25C) io=typ_1p2V_3p3V_25C; sram=typ_1p20V_25C; view=typ ;;
    fast_1p32V_m40C) io=fast_1p32V_3p6V_m40C; sram=fast_1p32V_m55C; view=fast ;;
    *) fail "unknown corner $corner" ;;
  esac
  cells="$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib $kit/sg13g2_io/lib/sg13g2_io_$io.lib"
  srams=""
  for macro in RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist; do
    srams="$srams $kit/sg13g2_sram/lib/${macro}_$sram.lib"
  done

  echo "buses: chip at $corner"
  BUSES_CORNER=$corner BUSES_CHANNELS=$channels BUSES_BREAK=${BUSES_BREAK:-0} BUSES_FARTHEST=${BUSES_FARTHEST:-} \
    BUSES_LIBS="$cells $channel/routed_views/fec_channel_$view.lib" \
    BUSES_ODB=$chip/6_final.odb BUSES_SPEF=$chip_signoff/parasitics/$corner.spef \
    BUSES_SDC=flow/sdc/clarion_fec_func.sdc BUSES_OUT=$out/chip_$corner \
    openroad -no_splash -exit $here/chip_steps.tcl > "$out/chip_$corner.log" 2>&1
  status=$?
  grep "^buses:" "$out/chip_$corner.log"
  [ $status = 0 ] || fail "chip timing at $corner failed, see $out/chip_$corner.log"

  echo "buses: partition at $corner"
  BUSES_CORNER=$corner BUSES_LIBS="$cells $srams" \
    BUSES_ODB=$channel/6_final.odb BUSES_SPEF=$channel_signoff/parasitics/$corner.spef \
    BUSES_SDC=flow/sdc/fec_channel_func.sdc BUSES_OUT=$out/channel_$corner \
    openroad -no_splash -exit $here/channel_steps.tcl > "$out/channel_$corner.log" 2>&1
  status=$?
  grep "^buses:" "$out/channel_$corner.log"
  [ $status = 0 ] || fail "partition timing at $corner failed, see $out/channel_$corner.log"
done

# Measure the routes in the chip's database, with the SRAMs placed from the partition's
echo "buses: routes in $chip/6_final.odb, SRAMs from $channel/6_final.odb"
openroad -python -no_splash -exit $here/routes.py "$chip/6_final.odb" "$channels" "$out/routes.tsv" \
  "$channel/6_final.odb" > "$out/routes.log" 2>&1
status=$?
grep "^routes:" "$out/routes.log"
[ $status = 0 ] || fail "route measure failed, see $out/routes.log"

# Put the figures together and judge the read
python3 $here/summary.py --out "$out" --corners "$corners" --channels "$channels" ${BUSES_FARTHEST:+--farthest} \
  --chip "$chip" --chip-signoff "$chip_signoff" --channel "$channel" --channel-signoff "$channel_signoff"
