#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

out=${BENCH_DIR:-build/bench}
jobs=${BENCH_JOBS:-4}
run_seconds=${BENCH_RUN_SECONDS:-120}
lib=$PDK_ROOT/sky130A/libs.ref

runs=(
  "+test=workload"
  "+test=latency"
  "+test=stalls +seed=2"
  "+test=random"
  "+test=edges"
  "+test=parity"
  "+test=pages"
  "+test=core_reset"
  "+test=stall_reset"
  "+test=ready_patterns"
  "+test=reg_reset"
  "+test=axi_errors"
  "+test=stray_beat"
  "+test=registers"
  "+test=scattered"
  "+test=narrow"
  "+test=scattered +latency=135"
  "+test=pages_4096"
  "+test=idle"
  "+test=bottom_rows"
  "+test=tile_states"
  "+test=tile_states +latency=135"
  "+test=alone"
  "+test=page_start +latency=100"
  "+test=page_start +latency=120"
  "+test=page_start +latency=135"
)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

mkdir -p "$out/logs"
rm -f "$out"/logs/*.verdict

# BUILD
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
# The SRAM pin checks are bound into the macro models, the window order
# check into the sequencer and the window cache, and the interpolator's
# enable check into the top. Sign-off's bench may not reach inside the
# design, so only this script compiles the binds.
bench="tb/axi_memory.sv tb/side_driver.sv tb/stream_checker.sv tb/csr_driver.sv tb/sram_port_check.sv tb/deint_tb.sv
       tb/sram_binds.sv tb/window_order_check.sv tb/interp_enable_check.sv"
models="$lib/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
        $lib/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
        $lib/sky130_fd_sc_hd/verilog/primitives.v
        $lib/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
  --x-initial unique --x-assign unique -j "$jobs" \
  --top-module deint_tb --Mdir "$out/obj" -o bench -Irtl \
  $rtl $models $bench > "$out/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$out/obj/bench" ]; then
  grep -m 5 '%Error' "$out/build.log"
  echo "bench build failed, see $out/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# RUNS
# Each run gets the clk period last, as the sign-off runs do.
run_one() {
  local args=$1
  local name
  name=$(echo "$args" | tr -d '+' | tr ' ' ',')
  local log=$out/logs/$name.log
  local start=$SECONDS
  timeout "$run_seconds" "$out/obj/bench" $args +period_ns=12.5 > "$log" 2>&1
  local status=$?
  local last
  last=$(grep -v '^\s*$' "$log" | grep -v '^- ' | tail -n 1)
  local verdict=FAIL
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] \
     && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    verdict=PASS
  fi
  local reason=""
  if [ $verdict = FAIL ]; then
    if [ $status -eq 124 ]; then
      reason="timed out after ${run_seconds} s"
    else
      reason=$(grep -m 1 -e 'BENCH FAIL' -e '%Error' "$log" || echo "$last")
    fi
  fi
  printf '%-28s %s %3d s %s\n' "$name" "$verdict" $((SECONDS - start)) "$reason" > "$out/logs/$name.verdict"
}

for args in "${runs[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  run_one "$args" &
done
wait

passed=0
failed=0
for args in "${runs[@]}"; do
  name=$(echo "$args" | tr -d '+' | tr ' ' ',')
  if [ -f "$out/logs/$name.verdict" ]; then
    cat "$out/logs/$name.verdict"
    if grep -q ' PASS ' "$out/logs/$name.verdict"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
  else
    echo "$name FAIL no verdict"
    failed=$((failed + 1))
  fi
  grep -h '^FIGURE' "$out/logs/$name.log" 2>/dev/null
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
