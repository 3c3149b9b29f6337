#!/bin/bash
# TopMetal2 check of the routed chip
set -u
cd "$(dirname "$0")/../.."
final=${1:-}
channel_views=${2:-}
top_signal=${3:-}
build=${4:-}
broken=${5:-0}

# Stop with a failure on anything that the check cannot run without
fail() {
  echo "top_layer: $1"
  echo "top_layer: FAIL"
  exit 1
}
[ -n "$final" ] && [ -n "$channel_views" ] && [ -n "$top_signal" ] && [ -n "$build" ] || fail "usage: top_layer.sh CHIP_FINAL CHANNEL_VIEWS TOP_SIGNAL_LAYER BUILD [BREAK]"
command -v openroad > /dev/null || fail "openroad not found"
[ -n "${PYTHON_EXE:-}" ] || fail "PYTHON_EXE is not set"
"$PYTHON_EXE" -c "import klayout.db" 2> /dev/null || fail "$PYTHON_EXE has no klayout module"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
def=$final/6_final.def
gds=$final/clarion_fec.gds
platform=$FLOW_HOME/platforms/ihp-sg13g2/lef
tech=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech
pad_lefs="$platform/sg13g2_io.lef $platform/bondpad_70x70.lef"
lefs="$platform/sg13g2_tech.lef $platform/sg13g2_stdcell.lef $pad_lefs $(ls $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef 2> /dev/null | tr '\n' ' ') $channel_views/fec_channel.lef"
for file in "$def" "$gds" "$final/6_final.odb" "$tech/sg13g2.map" "$tech/sg13g2.lyp" $lefs; do
  [ -s "$file" ] || fail "missing $file"
done
[ "$final/6_final.odb" -nt "$def" ] && fail "$def is older than its database"
echo "top_layer: chip $def and $gds, signals up to $top_signal"

# Draw one signal wire on the layer above in copies of the DEF and the GDS
# The wire starts at the first point of the first routed signal net, so that it joins that net.
rm -rf "$build"
mkdir -p "$build"
if [ "$broken" = 1 ]; then
  above=$(awk -v top="$top_signal" '$1 == "LAYER" && $3 == "" { name = $2 } $1 == "TYPE" && $2 == "ROUTING" { if (found) { print name; exit } if (name == top) found = 1 }' \
    "$platform/sg13g2_tech.lef")
  [ -n "$above" ] || fail "BREAK: no routing layer above $top_signal in the technology LEF"
  read -r net x y < <(awk '/^NETS/ { inside = 1 } inside && /^ *- / { net = $2 } inside && /\+ ROUTED/ { print net, $5, $6; exit }' "$def")
  [ -n "${y:-}" ] || fail "BREAK: no routed net in $def"
  awk -v layer="$above" -v x="$x" -v y="$y" '
    /^NETS/ { inside = 1 }
    { print }
    inside && !done && /\+ ROUTED/ { printf "      NEW %s ( %d %d ) ( %d %d )\n", layer, x, y, x + 20000, y; done = 1 }
  ' "$def" > "$build/6_final.def"
  grep -q "NEW $above ( $x $y )" "$build/6_final.def" || fail "BREAK: no wire written into $build/6_final.def"
  def=$build/6_final.def
  number=$(awk -v layer="$above" '$1 == layer && $2 ~ /NET/ { print $3 "/" $4; exit }' "$tech/sg13g2.map")
  [ -n "$number" ] || fail "BREAK: no $above in $tech/sg13g2.map"
  left=$(awk -v v="$x" 'BEGIN { printf "%.3f", v / 1000 }')
  bottom=$(awk -v v="$y" 'BEGIN { printf "%.3f", v / 1000 - 1 }')
  right=$(awk -v v="$x" 'BEGIN { printf "%.3f", v / 1000 + 20 }')
  top=$(awk -v v="$y" 'BEGIN { printf "%.3f", v / 1000 + 1 }')
  "$PYTHON_EXE" tests/layout/draw_wire.py "$gds" "$build/clarion_fec.gds" ${number%/*} ${number#*/} $left $bottom $right $top ||
    fail "BREAK: cannot draw into $build/clarion_fec.gds"
  gds=$build/clarion_fec.gds
  echo "top_layer: BREAK=1, net $net given a wire on $above in $def and $gds"
fi

# Check the signal nets' routing in the DEF
failed=0
TOPLAYER_LEFS="$lefs" TOPLAYER_DEF=$def TOPLAYER_TOP=$top_signal TOPLAYER_SUPPLY=$build/supply_shapes.txt \
  timeout 600 openroad -python -exit tests/layout/signal_layers.py > "$build/signal_layers.log" 2>&1
status=$?
grep "^top_layer:" "$build/signal_layers.log"
[ $status = 0 ] || { echo "top_layer: routing check failed (status $status), see $build/signal_layers.log"; failed=1; }
[ -s "$build/supply_shapes.txt" ] || fail "no supply shapes written, see $build/signal_layers.log"

# Check the layers above in the GDS against the pads and the supplies
timeout 600 "$PYTHON_EXE" tests/layout/pad_shapes.py "$gds" "$tech/sg13g2.map" "$tech/sg13g2.lyp" \
  "$build/supply_shapes.txt" $pad_lefs > "$build/pad_shapes.log" 2>&1
status=$?
grep "^top_layer:" "$build/pad_shapes.log"
[ $status = 0 ] || { echo "top_layer: GDS check failed (status $status), see $build/pad_shapes.log"; failed=1; }

[ $failed = 0 ] || fail "signal shapes above $top_signal"
echo "top_layer: PASS"
