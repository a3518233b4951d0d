#!/usr/bin/env bash
# Landing checks, one named step each; logs in build/ci/
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
LOGS=build/ci
mkdir -p "$LOGS"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$LOGS/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $LOGS/$name.log:"
    tail -25 "$LOGS/$name.log" | sed 's/^/    /'
  fi
}

# model and schedule
step model python3 -m pytest -q tests/test_model.py tests/test_schedule.py

# unit benches, each also on a bad input
step unit make unit

# lock, design, bench, coverage and mutants on the frozen RTL
step signoff-function-bic_top signoff run signoff/bic_top.toml --only lock,design,bench,coverage,mutants -j 4 \
  --out build/signoff/ci-bic_top-function
step signoff-function-bic_tile signoff run signoff/bic_tile.toml --only lock,design,bench,coverage,mutants -j 4 \
  --out build/signoff/ci-bic_tile-function

# both levels at full size, with the layout checks, early sign-off and equivalence
step flow make ci-flow THREADS="$THREADS"

echo "ci: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
  exit 1
fi
