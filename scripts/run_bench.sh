#!/usr/bin/env bash
# Build and run the top-level testbench
set -u
cd "$(dirname "$0")/.."

build=build/tb
jobs=${JOBS:-4}
period_ns=7.69
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

runs=(
  "+test=workload"
  "+test=stall"
  "+test=tone"
  "+test=table"
  "+test=config"
  "+test=reset"
  "+test=reset_min +verilator+rand+reset+2"
  "+test=rate"
  "+test=reset_sweep"
  "+test=reset_phase"
  "+test=power_up +verilator+rand+reset+2"
  "+test=reset +verilator+rand+reset+2 +cases=tests/cases/table_state"
)

# Take the build command from the environment
# The command must take Verilator's options, because sign-off builds the
# same bench with Verilator.
if [ -z "${SIMULATOR:-}" ]; then
  echo "SIMULATOR is not set, run the bench through make bench"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# Collect the sources, packages first
mapfile -t packages < <(ls rtl/common/*_pkg.sv rtl/engine/*_pkg.sv rtl/top/*_pkg.sv 2>/dev/null)
mapfile -t modules < <(ls rtl/common/*.sv rtl/engine/*.sv rtl/top/*.sv 2>/dev/null | grep -v '_pkg\.sv$')
models=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
)
for file in "${models[@]}"; do
  if [ ! -f "$file" ]; then
    echo "missing kit model $file"
    echo "0 passed, ${#runs[@]} failed"
    exit 1
  fi
done

# Build the bench
mkdir -p "$build"
echo "building the testbench in $build with $SIMULATOR"
# shellcheck disable=SC2086
if ! $SIMULATOR --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
    --timescale 1ns/1ps -j "$jobs" --top-module cnr_tb \
    --Mdir "$build/obj" -o Vcnr_tb \
    "${packages[@]}" "${modules[@]}" "${models[@]}" tb/cnr_tb.sv > "$build/build.log" 2>&1; then
  grep -m 20 '%Error' "$build/build.log"
  echo "build failed, see $build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# Run each entry and judge its log
passed=0
failed=0
total_start=$EPOCHREALTIME
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/+test=//; s/ .*//')
  # Tell apart runs of one test on different case folders
  cases=$(echo "$run" | sed -n 's/.*+cases=\([^ ]*\).*/\1/p')
  if [ -n "$cases" ]; then
    name="${name}_$(basename "$cases")"
  fi
  log="$build/$name.log"
  start=$EPOCHREALTIME
  # shellcheck disable=SC2086
  timeout 120 "$build/obj/Vcnr_tb" $run "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  seconds=$(awk "BEGIN { print $EPOCHREALTIME - $start }")
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && \
      ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' -e 'Assertion failed' "$log"; then
    passed=$((passed + 1))
    printf '%-10s pass  %5.1f s  %s\n' "$name" "$seconds" "$(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    printf '%-10s FAIL  %5.1f s  exit %d, see %s\n' "$name" "$seconds" "$status" "$log"
    grep -m 5 -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log" | sed 's/^/    /'
  fi
done
printf 'all runs took %.1f s\n' "$(awk "BEGIN { print $EPOCHREALTIME - $total_start }")"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
