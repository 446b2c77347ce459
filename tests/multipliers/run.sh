#!/usr/bin/env bash
# Top-level bench with every partition at MULTIPLIERS=2; --fault PATCH passes only if a run fails
set -euo pipefail

usage="usage: $0 [--fault PATCH]"
fault=
case $# in
  0) ;;
  2) [ "$1" = --fault ] || { echo "$usage"; exit 2; }
     fault=$(realpath -m "$2") ;;
  *) echo "$usage"; exit 2 ;;
esac
if [ -n "${BUILD_DIR:-}" ]; then
  BUILD_DIR=$(realpath -m "$BUILD_DIR")
fi
cd "$(dirname "$0")/../.."

threads=${THREADS:-4}
out=${BUILD_DIR:-build/multipliers}
runs=${RUNS:-"workload frame regwrite"}
build_seconds=${BUILD_SECONDS:-900}
run_seconds=${RUN_SECONDS:-600}
period_ns=8.333

fail() {
  echo "multipliers: $*"
  echo "multipliers: FAIL"
  exit 1
}

# Inputs
for tool in verilator timeout patch; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(tb/models/sram_512x32_fault.sv tb/models/sram_512x64_march.sv
        "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        tests/lockstep/clock_gate_model.sv)
for file in "${models[@]}" tb/ftr_top_tb.sv ${fault:+"$fault"}; do
  [ -f "$file" ] || fail "missing $file"
done
[ -n "$runs" ] || fail "RUNS names no run"
mkdir -p "$out"
rm -rf "$out/obj" "$out/source" "$out"/*.log "$out"/*.status "$out/ftr_part.sv"

# Sources, or a copy of them with the fault applied
rtl=rtl
if [ -n "$fault" ]; then
  mkdir -p "$out/source"
  cp -r rtl "$out/source/rtl"
  patch -p1 -d "$out/source" --batch --fuzz=0 < "$fault" > "$out/patch.log" 2>&1 \
    || fail "$fault does not apply to rtl/ (see $out/patch.log)"
  rtl=$out/source/rtl
  echo "multipliers: fault $fault applied to $rtl"
fi

# Partition copy with two multipliers, since the bench may not override the parameter
default='^( *parameter int MULTIPLIERS = )1(,?)$'
count=$(grep -cE "$default" "$rtl/part/ftr_part.sv" || true)
[ "$count" = 1 ] || fail "$rtl/part/ftr_part.sv: 'parameter int MULTIPLIERS = 1' found $count times, expected once"
sed -E "s/$default/\\12\\2/" "$rtl/part/ftr_part.sv" > "$out/ftr_part.sv"
grep -qE '^ *parameter int MULTIPLIERS = 2,?$' "$out/ftr_part.sv" || fail "MULTIPLIERS = 2 not in $out/ftr_part.sv"

files=("$rtl/common/ftr_pkg.sv" "$rtl/part/ftr_part_pkg.sv")
for file in "$rtl"/common/*.sv "$rtl"/part/*.sv "$rtl"/top/*.sv; do
  case $file in
    *_pkg.sv) ;;
    */part/ftr_part.sv) files+=("$out/ftr_part.sv") ;;
    *) files+=("$file") ;;
  esac
done

# Build
# Loops over 100 statements are left rolled: unrolled, the adders' prefix functions give
# 250 MB of C++ and a five-minute build. -O2 in place of Verilator's -Os cuts the run time by about 40%.
start=$SECONDS
if ! timeout "$build_seconds" verilator --binary --timing --timescale 1ns/1ps -j "$threads" --assert \
    -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --unroll-stmts 100 -MAKEFLAGS OPT_FAST=-O2 \
    --Mdir "$out/obj" --top-module ftr_top_tb -o bench \
    "${models[@]}" "${files[@]}" tb/ftr_top_tb.sv > "$out/build.log" 2>&1; then
  tail -n 40 "$out/build.log"
  fail "Verilator build failed or timed out after $((SECONDS - start)) s (see $out/build.log)"
fi
echo "multipliers: build $((SECONDS - start)) s"

# Runs, in parallel with one thread each
simulate() {
  local name=$1
  local begin=$SECONDS
  local status=0
  timeout "$run_seconds" "$out/obj/bench" "+test=$name" "+period_ns=$period_ns" > "$out/$name.log" 2>&1 || status=$?
  echo "$status $((SECONDS - begin))" > "$out/$name.status"
}

judge() {
  local log=$1
  local status=$2
  local last
  [ "$status" = 124 ] && { echo "timed out after $run_seconds s"; return 1; }
  grep -q 'BENCH FAIL' "$log" && { echo "BENCH FAIL"; return 1; }
  grep -qE '%Error|%Fatal|Assertion failed' "$log" && { echo "simulator error"; return 1; }
  [ "$status" = 0 ] || { echo "exit status $status"; return 1; }
  last=$(grep -v '^- ' "$log" | tail -n 1)
  [ "$last" = "BENCH PASS" ] || { echo "last line '$last', not BENCH PASS"; return 1; }
  return 0
}

pids=()
trap '[ ${#pids[@]} -gt 0 ] && kill "${pids[@]}" 2>/dev/null' INT TERM
for name in $runs; do
  simulate "$name" &
  pids+=($!)
done
wait

passed=0
failed=0
for name in $runs; do
  log=$out/$name.log
  if [ -f "$out/$name.status" ]; then
    read -r status seconds < "$out/$name.status"
  else
    status=missing
    seconds=0
  fi
  if reason=$(judge "$log" "$status"); then
    passed=$((passed + 1))
    echo "multipliers: PASS $name ($seconds s)"
  else
    failed=$((failed + 1))
    echo "multipliers: FAIL $name ($seconds s): $reason, see $log"
    grep -E '^(ERROR|%Error|%Fatal)' "$log" | sed -n '1,6s/^/    /p' || true
  fi
  grep -E 'done, ITER_CYCLES' "$log" | sed 's/^/    /' || true
done

if [ -n "$fault" ]; then
  if [ "$failed" -gt 0 ]; then
    echo "multipliers: fault caught by $failed of $((passed + failed)) runs"
    exit 0
  fi
  fail "fault $fault passed every run"
fi
echo "multipliers: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
