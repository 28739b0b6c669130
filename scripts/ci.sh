#!/usr/bin/env bash
# Checks of every landing, counted as they pass or fail

cd "$(dirname "$0")/.."
PYTHON=${PYTHON:-python3}
OUT=build/ci
mkdir -p $OUT
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@" > $OUT/$name.log 2>&1; then
    passed=$((passed + 1))
    echo "pass $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name"
    tail -30 $OUT/$name.log
  fi
}

# A sign-off run passes when its verdict is PASS, OPEN (misses all listed) or PARTIAL
verdict() {
  local log=$1
  shift
  "$@" > $log 2>&1
  local status=$?
  cat $log
  [ $status -eq 0 ] && grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL)' $log
}

# The committed cases are the generator's output. The own checks' inputs and
# the mutant patches are written by hand.
cases_current() {
  rm -rf $OUT/cases
  $PYTHON tests/gen_cases.py --out $OUT/cases && diff -r -x own -x mutants tests/cases $OUT/cases
}

# The ECO's limits are the base's with the new period, and a loosened copy fails
eco_limits() {
  $PYTHON scripts/check_eco_limits.py signoff/yapok_fht.limits.toml signoff/yapok_fht_eco.limits.toml || return 1
  sed 's/uncertainty_ns = \[0.05, 0.21428\]/uncertainty_ns = [0.05, 0.20]/' signoff/yapok_fht_eco.limits.toml > $OUT/loosened.limits.toml
  ! $PYTHON scripts/check_eco_limits.py signoff/yapok_fht.limits.toml $OUT/loosened.limits.toml
}

step cases cases_current
step model $PYTHON model/test_model.py
step eco-limits eco_limits
step function verdict $OUT/function.txt signoff run signoff/yapok_fht.toml \
  --only lock,design,bench,coverage,mutants --out $OUT/signoff-function -j 8
# Stepping A1 differs from A0 only in the register file, so its mutant draw,
# which took about 4 minutes here, runs in make signoff and not in CI.
step function-a1 verdict $OUT/function-a1.txt signoff run signoff/yapok_fht_a1.toml \
  --only lock,design,bench,coverage --out $OUT/signoff-function-a1 -j 8
step flow make flow-ci
step equivalence make equivalence-ci
step early verdict $OUT/early.txt make early-ci
step early-eco verdict $OUT/early-eco.txt make early-eco-ci
step early-a1 verdict $OUT/early-a1.txt make early-a1-ci
step floorplan make check-floorplan-ci

# The two-carrier derivative, the same checks on its own level
step function-dual verdict $OUT/function-dual.txt signoff run signoff/yapok_fht_dual.toml \
  --only lock,design,bench,coverage,mutants --out $OUT/signoff-function-dual -j 8
step flow-dual make flow-ci LEVEL=yapok_fht_dual
step equivalence-dual make equivalence-ci LEVEL=yapok_fht_dual
step early-dual verdict $OUT/early-dual.txt make early-ci LEVEL=yapok_fht_dual
step floorplan-dual make check-floorplan-ci LEVEL=yapok_fht_dual

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
