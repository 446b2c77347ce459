#!/usr/bin/env bash
# Checks run on every landing; each step is reported and the last line counts them.
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
python=${PYTHON:-python3}
log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failed_steps=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" >"$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failed_steps+=("$name")
    echo "ci: FAIL $name ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
    tail -n 25 "$log_dir/$name.log" | sed 's/^/    /'
  fi
}

step model_tests "$python" -m pytest -q tests/test_model.py
step part_bench signoff run signoff/ftr_part.toml --only lock,design,bench,coverage,mutants -j "$threads" --out build/signoff/ci_part_bench
step top_bench signoff run signoff/ftr_top.toml --only lock,design,bench,coverage,mutants -j "$threads" --out build/signoff/ci_top_bench
step multipliers make multipliers THREADS="$threads"
step multipliers_fault make multipliers-fault THREADS="$threads"
step part_flow make ci-flow THREADS="$threads"
step part_early signoff run signoff/ftr_part.toml --early build/ftr_part/place.odb -j "$threads" --out build/signoff/ci_part_early
step top_synth make synth-top abstract-part THREADS="$threads"
step top_early signoff run signoff/ftr_top.toml --early build/ftr_top/ftr_top.v -D part_views=build/ftr_part/abstract -j "$threads" --out build/signoff/ci_top_early

for name in "${failed_steps[@]}"; do
  echo "ci: failed step $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
