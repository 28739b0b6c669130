#!/usr/bin/env bash
# Checks of every landing, counted as they pass or fail

cd "$(dirname "$0")/.."
PYTHON=${PYTHON:-python3}
OUT=build/ci
mkdir -p $OUT
rm -f $OUT/results.txt

# Each step's outcome is one line of results.txt, so that the two groups
# below can run side by side.
step() {
  local name=$1
  shift
  if "$@" > $OUT/$name.log 2>&1; then
    echo "pass $name" >> $OUT/results.txt
  else
    echo "FAIL $name" >> $OUT/results.txt
    { echo "=== $name failed"; tail -30 $OUT/$name.log; } >> $OUT/failures.txt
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

# The released block and its steppings
base_steps() {
  step cases cases_current
  step model $PYTHON model/test_model.py
  step eco-limits eco_limits
  step function verdict $OUT/function.txt signoff run signoff/yapok_fht.toml \
    --only lock,design,bench,coverage,mutants --out $OUT/signoff-function -j 6
  # Stepping A1 differs from A0 only in the register file, so its mutant draw,
  # which took about 4 minutes here, runs in make signoff and not in CI.
  step function-a1 verdict $OUT/function-a1.txt signoff run signoff/yapok_fht_a1.toml \
    --only lock,design,bench,coverage --out $OUT/signoff-function-a1 -j 6
  step flow make flow-ci NUM_CORES=6
  step equivalence make equivalence-ci
  step load-gates make load-gate-proof
  step early verdict $OUT/early.txt make early-ci
  step early-eco verdict $OUT/early-eco.txt make early-eco-ci
  step early-a1 verdict $OUT/early-a1.txt make early-a1-ci
  step floorplan make check-floorplan-ci
}

# The two-carrier derivative, the same checks on its own level
dual_steps() {
  step function-dual verdict $OUT/function-dual.txt signoff run signoff/yapok_fht_dual.toml \
    --only lock,design,bench,coverage,mutants --out $OUT/signoff-function-dual -j 6
  step flow-dual make flow-ci LEVEL=yapok_fht_dual NUM_CORES=6
  step equivalence-dual make equivalence-ci LEVEL=yapok_fht_dual
  step load-gates-dual make load-gate-proof LEVEL=yapok_fht_dual
  step early-dual verdict $OUT/early-dual.txt make early-ci LEVEL=yapok_fht_dual
  step floorplan-dual make check-floorplan-ci LEVEL=yapok_fht_dual
}

# The 160 MHz grade, whose layout runs in make signoff
fast_steps() {
  step function-fast verdict $OUT/function-fast.txt signoff run signoff/yapok_fht_fast.toml \
    --only lock,design,bench --out $OUT/signoff-function-fast -j 4
  step early-fast verdict $OUT/early-fast.txt make early-fast-ci
}

rm -f $OUT/failures.txt
base_steps &
dual_steps &
fast_steps &
wait

cat $OUT/results.txt
[ -f $OUT/failures.txt ] && cat $OUT/failures.txt
passed=$(grep -c '^pass ' $OUT/results.txt)
failed=$(grep -c '^FAIL ' $OUT/results.txt)
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 20 ]
