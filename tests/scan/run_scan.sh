#!/bin/bash
# Scan shift simulation of a netlist in Icarus
set -u
cd "$(dirname "$0")/../.."
netlist=${1:-}
top=${2:-}
chains=${3:-}
broken=${4:-0}
shift $(( $# < 4 ? $# : 4 ))
blocks="$*"
build=${SCAN_BUILD:-build/scan}/$top
mkdir -p "$build"

# Stop with a failure on anything that the check cannot run without
fail() {
  echo "scan: $1"
  echo "scan: FAIL"
  exit 1
}
for tool in iverilog vvp tclsh stdbuf; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -f "$netlist" ] || fail "missing netlist $netlist"
[ -f "$chains" ] || fail "missing chain list $chains"
for block in $blocks; do
  [ -f "$block" ] || fail "missing block netlist $block"
done
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
models="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v
$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v
$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v
$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$kit/sg13g2_io/verilog/sg13g2_io.v"
for file in $models $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v; do
  [ -f "$file" ] || fail "missing model $file"
done

# Delay each flip-flop's Q in a copy of the cell models
# With zero-delay clock buffers a flip-flop deeper in the tree samples its neighbour's new Q and the
# chain loses bits, so Q follows the clock by 100 ps here.
sed 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #0.1 (Q, int_fwire_IQ);/' "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  > "$build/sg13g2_stdcell_delayed.v"
delayed=$(grep -c "buf #0.1 (Q, int_fwire_IQ)" "$build/sg13g2_stdcell_delayed.v")
[ "$delayed" -gt 0 ] || fail "no flip-flop output found in the cell models"
echo "scan: $delayed flip-flop and latch outputs delayed in $build/sg13g2_stdcell_delayed.v"

# Take a flip-flop off its chain in a copy of the first block netlist, or of the netlist, when asked
# Unlike the tied link below, this break comes before the bench is written, so the count of flip-flops
# on the chains has to find it.
if [ "$broken" = 2 ]; then
  first=${blocks%% *}
  target=${first:-$netlist}
  python3 tests/scan/bypass_flop.py "$target" "$build/bypassed.v" || fail "could not take a flip-flop off its chain"
  if [ -n "$first" ]; then
    blocks="$build/bypassed.v${blocks#"$first"}"
  else
    netlist=$build/bypassed.v
  fi
fi

# Leave one more flip-flop off the chains and off the lists in a copy, when asked
# SCAN_BREAK=3 works on the partition, the first block netlist or else the netlist, and SCAN_BREAK=4 on the
# netlist itself. A list with an entry loses its first entry in the copy; without one, the first unused
# spare's clock is moved from its tie to a register's clock net in a copy of the netlist.
off_chain=${SCAN_OFF_CHAIN:-}
block_off_chain=${SCAN_BLOCK_OFF_CHAIN:-}
if [ "$broken" = 3 ] || [ "$broken" = 4 ]; then
  first=${blocks%% *}
  if [ "$broken" = 3 ] && [ -n "$first" ]; then
    target=$first
    list=$block_off_chain
  else
    target=$netlist
    list=$off_chain
  fi
  if [ -n "$list" ] && grep -qv -e '^\s*#' -e '^\s*$' "$list" 2> /dev/null; then
    dropped=$(grep -v -e '^\s*#' -e '^\s*$' "$list" | head -1 | awk '{ print $1 }')
    awk -v name="$dropped" '$1 == name && !done { done = 1; next } { print }' "$list" > "$build/off_chain.txt"
    echo "scan: planted fault, $dropped dropped from a copy of $list in $build/off_chain.txt"
    if [ "$target" = "$netlist" ]; then
      off_chain=$build/off_chain.txt
    else
      block_off_chain=$build/off_chain.txt
    fi
  else
    python3 tests/scan/untie_spare.py "$target" "$build/untied.v" || fail "could not take a spare's clock off its tie"
    if [ "$target" = "$netlist" ]; then
      netlist=$build/untied.v
    else
      blocks="$build/untied.v${blocks#"$first"}"
    fi
  fi
fi

# Write the bench from the netlist's ports and the chain list, before a tied link
SCAN_OFF_CHAIN=$off_chain SCAN_BLOCK_OFF_CHAIN=$block_off_chain \
  tclsh tests/scan/scan_bench.tcl "$netlist" "$top" "$chains" "$build/scan_tb.sv" $blocks || fail "bench not written"

# Tie the middle flip-flop's scan input low in a copy, when asked
# The spares' scan inputs are tied already, so they are not counted.
if [ "$broken" = 1 ]; then
  total=$(awk '/^ *sg13g2_/ { spare = ($2 ~ /^\\?spare_/) } /\.SCD\(/ && !spare { count++ } END { print count + 0 }' "$netlist")
  middle=$(( total / 2 ))
  awk -v middle="$middle" '/^ *sg13g2_/ { spare = ($2 ~ /^\\?spare_/) }
    /\.SCD\(/ && !spare { count++; if (count == middle) { sub(/\.SCD\([^)]*\)/, ".SCD(1'"'"'b0)") } } { print }' \
    "$netlist" > "$build/broken.v"
  echo "scan: planted fault, SCD of scan flip-flop $middle of $total tied low in $build/broken.v"
  grep -q "\.SCD(1'b0)" "$build/broken.v" || fail "could not break a link"
  netlist=$build/broken.v
fi

# Build and shift
echo "scan: building $top from $netlist"
if ! iverilog -g2012 -I tests/scan -s scan_tb -o "$build/scan.vvp" \
    $models "$build/sg13g2_stdcell_delayed.v" $blocks "$netlist" "$build/scan_tb.sv" > "$build/build.log" 2>&1; then
  grep -v "sorry: ifnone" "$build/build.log" | tail -20
  fail "build failed, see $build/build.log"
fi
echo "scan: running"
stdbuf -oL vvp -n "$build/scan.vvp" 2>&1 | tee "$build/run.log" | grep --line-buffered "^scan:"
if grep -q "^scan: PASS" "$build/run.log" && ! grep -q "^scan: FAIL" "$build/run.log"; then
  exit 0
fi
grep -q "^scan: FAIL" "$build/run.log" || echo "scan: FAIL, the simulation ended without a verdict"
exit 1
