#!/usr/bin/env bash
# Landing checks, one step each, with a passed and failed count at the end
set -u
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
listed=0
failures=()
misses=()

# A step named by a row of signoff/pending (a key without a colon) is a
# listed miss: it still runs and prints, but does not fail the landing.
listed_miss() {
  grep -q "^$1[[:space:]]" signoff/pending 2>/dev/null
}

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ok $name ($((SECONDS - start)) s)"
  elif listed_miss "$name"; then
    listed=$((listed + 1))
    misses+=("$name")
    echo "FAILED $name ($((SECONDS - start)) s), a listed miss in signoff/pending"
    tail -n 40 "build/ci/$name.log"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAILED $name ($((SECONDS - start)) s)"
    tail -n 40 "build/ci/$name.log"
  fi
}

# Memory release
step platform make platform test-platform
step memory-check-test make test-check-macros

# Strict parse of the RTL, and the slice's L2 budget in the SDC and the sign-off configuration
step lint-strict make lint-strict
step lint-strict-test make lint-strict-test
step budget-check make budget-check budget-check-test

# The core reset tree takes the reset at clock edges only, and the L2 ports are quiet while l2_up is low
step reset-tree make reset-tree reset-tree-test

# Listed misses of the completion bound: envelope cases that fail while the miss stands
step envelope-listed make envelope-listed

# Sources: lock, design, bench and mutants at both levels
step signoff-slice-sources signoff run signoff/frg_slice.toml --only lock,design,bench,mutants --out build/signoff/ci_frg_slice
step signoff-top-sources signoff run signoff/frg_top.toml --only lock,design,bench,mutants --out build/signoff/ci_frg_top

# Synthesis and the slice flow through global placement
step synthesis make synth
step slice-global-place make slice-global-place
step equivalence make equiv-slice
step equivalence-test make equiv-slice-test
step slice-place make slice-place
step floorplan-check make check-floorplan-slice
step floorplan-check-test make check-floorplan-slice-test

# Early sign-off of every level
step early-slice signoff run signoff/frg_slice.toml -j 4 --early build/frg_slice/results/asap7/frg_slice/base/3_place.def --out build/signoff/ci_early_frg_slice
step early-top signoff run signoff/frg_top.toml -j 4 --early build/frg_top/synth/frg_top.v --out build/signoff/ci_early_frg_top

# No 256-word memory in any view built here
step memory-check make check-macros

echo
if [ "$listed" -ne 0 ]; then
  echo "listed misses: ${misses[*]}"
fi
if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $((failed + listed)) failed"
test "$failed" -eq 0
