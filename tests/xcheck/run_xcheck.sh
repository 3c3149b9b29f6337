#!/bin/bash
# Four-state reset check of the chip in Icarus
set -u
cd "$(dirname "$0")/../.."
build=${XCHECK_BUILD:-build/xcheck}
mkdir -p "$build"

# Stop with a failure on anything that the check cannot run without
fail() {
  echo "xcheck: $1"
  echo "xcheck: FAIL"
  exit 1
}
command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
models="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v
$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v
$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v
$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for file in $models $kit/sg13g2_io/verilog/sg13g2_io.v; do
  [ -f "$file" ] || fail "missing model $file"
done
design=${XCHECK_DESIGN:-designs/clarion_fec.json}
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
  || fail "cannot read $design"

# Give the pad model's pad pin a direction
# The kit declares every pad pin inout, which the chip's input ports cannot drive, so a copy in the
# build folder makes pad an input of the input pad and an output of the output pad.
sed -e '/^module sg13g2_IOPadIn\b/,/^endmodule/s/^\(\s*\)inout pad;/\1input pad;/' \
    -e '/^module sg13g2_IOPadOut[0-9]*mA\b/,/^endmodule/s/^\(\s*\)inout pad;/\1output pad;/' \
    "$kit/sg13g2_io/verilog/sg13g2_io.v" > "$build/sg13g2_io_directed.v"
grep -q "input pad;" "$build/sg13g2_io_directed.v" || fail "pad model not rewritten"

# Drop the concurrent assertions from a copy of the RTL, and rewrite what Icarus does not read
# Icarus cannot parse the implication operator even with assertions off, and the check needs none.
mkdir -p "$build/rtl"
copies=""
for file in $rtl; do
  [ -f "$file" ] || fail "missing RTL file $file"
  awk '/^[ \t]*[A-Za-z_][A-Za-z0-9_]*[ \t]*:[ \t]*assert property/ { skip = 1 }
       !skip { print }
       skip && /\);[ \t]*$/ { skip = 0 }' "$file" | sed -f tests/xcheck/icarus.sed > "$build/rtl/$(basename "$file")"
  copies="$copies $build/rtl/$(basename "$file")"
done
dropped=$(cat $rtl | grep -c "assert property")
echo "xcheck: $dropped concurrent assertions left out of the copy in $build/rtl"
rewritten=$(cat $rtl | sed -f tests/xcheck/icarus.sed | diff - <(cat $rtl) | grep -c "^<")
echo "xcheck: $rewritten lines rewritten for Icarus (tests/xcheck/icarus.sed)"

# Build the chip with its kit cells and SRAM models
echo "xcheck: building clarion_fec in $build"
if ! iverilog -g2012 -gno-assertions -s xcheck_tb -o "$build/xcheck.vvp" \
    $copies $models "$build/sg13g2_io_directed.v" tests/xcheck/xcheck_tb.sv > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  fail "build failed, see $build/build.log"
fi

# Run once, with the planted fault if asked for
plusargs=""
if [ "${XCHECK_BREAK:-0}" = 1 ]; then
  plusargs="+no_reset"
fi
echo "xcheck: running"
vvp -n "$build/xcheck.vvp" $plusargs 2>&1 | tee "$build/run.log" | grep "^xcheck:"
if grep -q "^xcheck: PASS" "$build/run.log" && ! grep -q "^xcheck: FAIL" "$build/run.log"; then
  exit 0
fi
grep -q "^xcheck: FAIL" "$build/run.log" || echo "xcheck: FAIL, the simulation ended without a verdict"
exit 1
