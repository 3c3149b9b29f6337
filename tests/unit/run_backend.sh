#!/bin/sh
# Channel back-end unit tests
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=$ROOT/build/rtl_backend/unit
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
FLAGS="--binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style"
status=0
mkdir -p "$OUT"
cd "$ROOT"

# Frame sync, deinterleaver and codeword buffer
echo "run_backend: building backend_tb in $OUT/backend"
if verilator $FLAGS --top-module backend_tb -Mdir "$OUT/backend" -o backend_tb +define+FUNCTIONAL \
    rtl/fec_pkg.sv rtl/fec_frame_sync.sv rtl/fec_deinterleave.sv rtl/fec_sram_cw.sv \
    "$SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    tests/unit/backend_tb.sv > "$OUT/backend_build.log" 2>&1; then
  echo "run_backend: running backend_tb"
  "$OUT/backend/backend_tb" || status=1
else
  tail -20 "$OUT/backend_build.log"
  echo "run_backend: backend_tb FAIL (build)"
  status=1
fi

# Clock gate and activity monitor
echo "run_backend: building channel_clock_tb in $OUT/clock"
if verilator $FLAGS --top-module channel_clock_tb -Mdir "$OUT/clock" -o channel_clock_tb \
    rtl/fec_pkg.sv rtl/fec_channel_clock.sv rtl/fec_clock_gate.sv "$CELLS/sg13g2_udp.v" "$CELLS/sg13g2_stdcell.v" \
    tests/unit/channel_clock_tb.sv > "$OUT/clock_build.log" 2>&1; then
  echo "run_backend: running channel_clock_tb"
  "$OUT/clock/channel_clock_tb" || status=1
else
  tail -20 "$OUT/clock_build.log"
  echo "run_backend: channel_clock_tb FAIL (build)"
  status=1
fi

exit $status
