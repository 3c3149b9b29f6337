#!/bin/bash
# Chip unit tests
set -u
cd "$(dirname "$0")/../.."
build=build/rtl_chip/unit
mkdir -p "$build"

declare -A sources
sources[ring_control_tb]="rtl/fec_sync.sv rtl/fec_pulse_sync.sv rtl/fec_clock_gate.sv rtl/fec_ring.sv rtl/fec_control.sv"
sources[output_tb]="rtl/fec_clock_gate.sv rtl/fec_clock_mux.sv rtl/fec_reset_sync.sv rtl/fec_output.sv"

status=0
for bench in ring_control_tb output_tb; do
  echo "run_chip: building $bench"
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module "$bench" \
      -Mdir "$build/$bench" "tests/unit/$bench.sv" tests/unit/kit_cells.sv ${sources[$bench]} \
      > "$build/$bench.build.log" 2>&1; then
    echo "run_chip: $bench does not build, see $build/$bench.build.log"
    status=1
    continue
  fi
  echo "run_chip: running $bench"
  "$build/$bench/V$bench" | tee "$build/$bench.log"
  if ! tail -n 20 "$build/$bench.log" | grep -q "$bench: PASS"; then
    status=1
  fi
done
exit $status
