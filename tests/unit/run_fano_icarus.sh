#!/bin/sh
# Four-state decoder test in Icarus
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=$ROOT/build/rtl_channel/icarus
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$OUT"
cd "$ROOT"

echo "run_fano_icarus: building fano_tb in $OUT"
if ! iverilog -g2012 -gno-assertions -DFUNCTIONAL -s fano_tb -o "$OUT/fano_tb.vvp" \
    rtl/fec_pkg.sv rtl/fec_depuncture.sv rtl/fec_fano.sv rtl/fec_path_window.sv \
    rtl/fec_sram_bt.sv rtl/fec_sram_path.sv rtl/fec_clock_gate.sv rtl/fec_channel_clock.sv \
    rtl/fec_frame_sync.sv rtl/fec_deinterleave.sv rtl/fec_sram_cw.sv rtl/fec_channel.sv \
    "$SRAM/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" "$SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$SRAM/RM_IHPSG13_1P_256x16_c2_bm_bist.v" "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    tests/unit/kit_cells.sv tests/unit/fano_tb.sv > "$OUT/build.log" 2>&1; then
  tail -20 "$OUT/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# The burst case has two overflows, so it covers the resync jump and the span filler
echo "run_fano_icarus: running fano_burst"
moves=$(sed -n 's#^// moves \([0-9]*\) .*#\1#p' tests/cases/fano_burst.hex)
vvp "$OUT/fano_tb.vvp" +case=tests/cases/fano_burst "+moves=$moves" > "$OUT/fano_burst.log" 2>&1
grep "^fano_tb:" "$OUT/fano_burst.log" | sed 's/^/  /'
if grep -q "fano_tb: PASS" "$OUT/fano_burst.log"; then
  echo "1 passed, 0 failed"
else
  echo "0 passed, 1 failed"
  exit 1
fi
