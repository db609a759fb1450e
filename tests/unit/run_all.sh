#!/bin/sh
# ============================================================================
# run_all.sh
# Run every unit testbench and count the results
# ============================================================================

cd "$(dirname "$0")/../.."

# RTL and UNIT_BUILD name another RTL folder and build folder
out=${UNIT_BUILD:-build}
mkdir -p $out

passed=0
failed=0
for test in correlator slave_loop ambiguity_engine host capture_mbist; do
  if sh tests/unit/$test.sh > $out/unit_$test.out 2>&1; then
    echo "PASS unit $test"
    passed=$((passed + 1))
  else
    echo "FAIL unit $test ($out/unit_$test.out)"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
