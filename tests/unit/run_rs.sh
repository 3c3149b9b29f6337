#!/bin/sh
# RS decoder unit test
set -e
cd "$(dirname "$0")/../.."
build=build/rtl_rs/unit
mkdir -p "$build"

# Build the testbench with the kit cell models
echo "run_rs: building"
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module rs_tb -Mdir "$build/obj" \
  rtl/fec_gf_pkg.sv rtl/fec_clock_gate.sv rtl/fec_rs_decoder.sv rtl/fec_rs_return.sv \
  tests/unit/kit_cells.sv tests/unit/rs_tb.sv > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

# Decode every pattern and the model's cases
echo "run_rs: decoding run"
"$build/obj/Vrs_tb" +seed=1 | tee "$build/run.log"
grep -E "^BENCH (PASS|FAIL)" "$build/run.log" | tail -1 | grep -q "^BENCH PASS$" || { echo "run_rs: FAIL"; exit 1; }

# Let rs_ready follow rs_done two cycles later than the partition does
echo "run_rs: slow rs_ready run"
"$build/obj/Vrs_tb" +seed=2 +ready_delay=2 > "$build/ready.log"
grep -E "^(ERROR|BENCH|worst)" "$build/ready.log"
grep -E "^BENCH (PASS|FAIL)" "$build/ready.log" | tail -1 | grep -q "^BENCH PASS$" || { echo "run_rs: FAIL"; exit 1; }

# Answer channel 2 one cycle late, which the latency assertion must stop
echo "run_rs: late read run (the assertion must fire)"
if "$build/obj/Vrs_tb" +seed=1 +late_read > "$build/late.log" 2>&1; then
  echo "run_rs: FAIL, a read one cycle late was not caught"
  exit 1
fi
grep -q "read_latency" "$build/late.log" || { tail -5 "$build/late.log"; echo "run_rs: FAIL, stopped without the latency assertion"; exit 1; }
grep -m1 "read_latency" "$build/late.log"
echo "run_rs: PASS"
