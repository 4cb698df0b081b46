#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

out=${BENCH_DIR:-build/bench}
build=${BENCH_BUILD_DIR:-build/bench_build}
jobs=${BENCH_JOBS:-$(nproc)}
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
build_failed() {
  echo "$1"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
}

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || build_failed "bench build failed, design.json gives no RTL list"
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
sources=($rtl $models $bench)
flags=(--binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT
       -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY=
       --x-initial unique --x-assign unique --top-module deint_tb -o bench -Irtl)

for tool in verilator flock sha256sum "${CXX:-g++}"; do
  command -v "$tool" > /dev/null || build_failed "bench build failed, $tool is missing"
done
for file in "${sources[@]}"; do
  [ -f "$file" ] || build_failed "bench build failed, $file is missing"
done

# BUILD STAMP
# The build is shared by every caller (make bench-faults among them) and is
# reused only while its stamp matches. -j sets parallelism alone, so it is
# left out of the stamp.
stamp=$({ printf '%s\n' "${flags[@]}" \
  && verilator --version && command -v verilator && verilator --getenv VERILATOR_ROOT \
  && "${CXX:-g++}" --version | head -n 1 \
  && printf 'CXX=%s CXXFLAGS=%s CPPFLAGS=%s LDFLAGS=%s\n' "${CXX:-}" "${CXXFLAGS:-}" "${CPPFLAGS:-}" "${LDFLAGS:-}" \
  && sha256sum "${sources[@]}"; } | sha256sum | cut -d ' ' -f 1; exit "${PIPESTATUS[0]}") \
  || build_failed "bench build failed, the build stamp could not be made"

current() {
  [ -x "$build/obj/bench" ] && [ "$(cat "$build/stamp" 2> /dev/null)" = "$stamp" ]
}

# Callers with a matching stamp share the lock. A rebuild takes it alone, so
# no run starts from a half-built binary and no rebuild removes a binary in use.
mkdir -p "$build"
exec 9> "$build/lock"
flock -s 9
if current; then
  echo "bench build: reused $build/obj, stamp ${stamp:0:16}"
else
  flock -x 9
  if current; then
    echo "bench build: reused $build/obj, stamp ${stamp:0:16}"
  else
    rm -rf "$build/obj" "$build/stamp"
    build_start=$SECONDS
    verilator "${flags[@]}" -j "$jobs" --Mdir "$build/obj" "${sources[@]}" > "$build/build.log" 2>&1
    if [ $? -ne 0 ] || [ ! -x "$build/obj/bench" ]; then
      grep -m 5 '%Error' "$build/build.log"
      build_failed "bench build failed, see $build/build.log"
    fi

    # Every source that Verilator read, other than its own, must be in the stamp.
    read_files=$(sed -n 's/^S .*"\([^"]*\)"$/\1/p' "$build/obj/Vdeint_tb__verFiles.dat" 2> /dev/null)
    [ -n "$read_files" ] || build_failed "bench build failed, Verilator's list of files read is missing"
    unstamped=$(printf '%s\n' "$read_files" | grep -v -e "^$(verilator --getenv VERILATOR_ROOT)/" -e '/verilator_bin$' \
      | grep -v -x -F -f <(printf '%s\n' "${sources[@]}"))
    if [ -n "$unstamped" ]; then
      rm -rf "$build/obj"
      build_failed "bench build failed, the stamp leaves out $(echo $unstamped)"
    fi
    echo "$stamp" > "$build/stamp"
    echo "bench build: built $build/obj in $((SECONDS - build_start)) s, stamp ${stamp:0:16}"
  fi
  flock -s 9
fi

# RUNS
# Each run gets the clk period last, as the sign-off runs do.
run_one() {
  local args=$1
  local name
  name=$(echo "$args" | tr -d '+' | tr ' ' ',')
  local log=$out/logs/$name.log
  local start=$SECONDS
  timeout "$run_seconds" "$build/obj/bench" $args +period_ns=12.5 > "$log" 2>&1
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
