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

# The committed cases are the generator's output
cases_current() {
  rm -rf $OUT/cases
  $PYTHON tests/gen_cases.py --out $OUT/cases && diff -r -x own tests/cases $OUT/cases
}

step cases cases_current
step model $PYTHON model/test_model.py
step function verdict $OUT/function.txt signoff run signoff/yapok_fht.toml \
  --only lock,design,bench,coverage,mutants --out $OUT/signoff-function -j 8
step flow make flow-ci
step equivalence make equivalence-ci
step early verdict $OUT/early.txt make early-ci
step floorplan make check-floorplan-ci

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
