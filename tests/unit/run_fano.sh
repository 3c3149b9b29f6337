#!/bin/sh
# Channel decoder unit tests
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=$ROOT/build/rtl_channel/unit
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
FLAGS="--binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style"
mkdir -p "$OUT"
cd "$ROOT"

echo "run_fano: building fano_tb in $OUT"
if ! verilator $FLAGS --top-module fano_tb -Mdir "$OUT/fano" -o fano_tb +define+FUNCTIONAL \
    rtl/fec_pkg.sv rtl/fec_depuncture.sv rtl/fec_fano.sv rtl/fec_path_window.sv \
    rtl/fec_sram_bt.sv rtl/fec_sram_path.sv rtl/fec_clock_gate.sv rtl/fec_channel_clock.sv \
    rtl/fec_frame_sync.sv rtl/fec_deinterleave.sv rtl/fec_sram_cw.sv rtl/fec_channel.sv \
    "$SRAM/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" "$SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$SRAM/RM_IHPSG13_1P_256x16_c2_bm_bist.v" "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$CELLS/sg13g2_udp.v" "$CELLS/sg13g2_stdcell.v" \
    tests/unit/fano_tb.sv > "$OUT/fano_build.log" 2>&1; then
  tail -20 "$OUT/fano_build.log"
  echo "run_fano: fano_tb FAIL (build)"
  exit 1
fi

# Expected move count from a case header
moves_of() {
  sed -n 's#^// moves \([0-9]*\) .*#\1#p' "$1"
}

passed=0
failed=0
run() {
  name=$1
  shift
  echo "run_fano: running $name"
  if "$OUT/fano/fano_tb" "$@" > "$OUT/$name.log" 2>&1 && grep -q "fano_tb: PASS" "$OUT/$name.log"; then
    grep "^fano_tb:" "$OUT/$name.log" | grep -vE "overflow at|search starts|span fill" | sed 's/^/  /'
    passed=$((passed + 1))
  else
    grep -E "^fano_tb:|Assertion|Error" "$OUT/$name.log" | head -20 | sed 's/^/  /'
    echo "run_fano: $name FAIL"
    failed=$((failed + 1))
  fi
}

# Cases written by the reference model
for name in fano_clean fano_noisy fano_burst; do
  if [ -f "tests/cases/$name.hex" ]; then
    run "$name" "+case=tests/cases/$name" "+moves=$(moves_of tests/cases/$name.hex)"
  else
    echo "run_fano: tests/cases/$name.hex missing"
    failed=$((failed + 1))
  fi
done

# Streams encoded in the testbench, checked against the sent bits
run encode_half_clean +rate34=0 +seed=3
run encode_half_first_cycle +rate34=0 +eager=1 +delay=1030 +seed=7
run encode_three_quarter_clean +rate34=1 +seed=4
run encode_half_burst +rate34=0 +burst_start=2500 +burst_length=300 +seed=9
run encode_half_guard +rate34=0 +burst_start=2000 +burst_length=400 +timeout=0 +seed=13
run encode_half_long_guard +rate34=0 +burst_start=2000 +burst_length=400 +timeout=0 +delay=3584 +seed=13
run encode_half_spacing_change +rate34=0 +noise=2 +thr_late=5 +seed=21
run encode_half_spacing_after_lowering +rate34=0 +noise=4 +thr=1 +thr_lowered=5 +timeout=0 +seed=21
run encode_three_quarter_flush +rate34=1 +flush_at=1500 +seed=17
run encode_half_noisy_flush +rate34=0 +noise=3 +flush_at=2500 +seed=3
run encode_three_quarter_slip_b +rate34=1 +drop=1201 +seed=37
run encode_three_quarter_slip_a +rate34=1 +drop=1600 +seed=41
run encode_half_timeout_stress +rate34=0 +noise=3 +timeout=1 +seed=43 +stress=1
run encode_three_quarter_short_delay +rate34=1 +delay=1024 +burst_start=3000 +burst_length=200 +seed=19

# Noisy streams encoded in the testbench, checked against the reference model
reference() {
  name=$1
  rate=$2
  model_options=$3
  shift 3
  echo "run_fano: encoding $name for the reference model"
  if ! "$OUT/fano/fano_tb" "+dump=$OUT/$name.hex" "$@" > "$OUT/$name.dump.log" 2>&1 \
      || ! python3 tests/unit/fano_reference.py "$OUT/$name.hex" "$OUT/${name}_bits.hex" --rate "$rate" $model_options; then
    echo "run_fano: $name FAIL (reference)"
    failed=$((failed + 1))
    return
  fi
  run "$name" "+case=$OUT/$name" "+moves=$(moves_of "$OUT/${name}_bits.hex")" "$@"
}

reference model_half_noise 1/2 "" +rate34=0 +noise=4 +seed=21
reference model_three_quarter_noise 3/4 "" +rate34=1 +noise=3 +seed=5
reference model_half_burst 1/2 "" +rate34=0 +burst_start=2500 +burst_length=300 +seed=9
reference model_half_guard 1/2 "--timeout 0" +rate34=0 +burst_start=2000 +burst_length=400 +timeout=0 +seed=13
reference model_half_spacing 1/2 "--thr-log2 1 --timeout 40" +rate34=0 +noise=5 +thr=1 +timeout=40 +seed=23
reference model_half_fine_spacing 1/2 "--thr-log2 1 --timeout 0" +rate34=0 +noise=4 +thr=1 +timeout=0 +seed=21
reference model_three_quarter_wide_spacing 3/4 "--thr-log2 5 --timeout 0" +rate34=1 +noise=1 +thr=5 +timeout=0 +seed=29
reference model_half_origin_wrap 1/2 "" +rate34=0 +burst_start=4133 +burst_length=6 +seed=3

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
