#!/usr/bin/env bash
# ============================================================================
# signoff.sh
# Every level from a clean checkout to GDS, then sign-off
# ============================================================================

cd "$(dirname "$0")/.."
mkdir -p build/release
rm -f build/release/*.result

# Each step writes its log and a result file, and a failed step does not
# stop the ones after it that have their inputs.
step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@" > build/release/$name.log 2>&1; then
    echo pass > build/release/$name.result
  else
    echo fail > build/release/$name.result
  fi
  tail -3 build/release/$name.log
}

passed() {
  [ "$(cat build/release/$1.result 2>/dev/null)" = pass ]
}

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

# The partition's sign-off runs beside the chip's build, which reads only
# the partition's views. The chip's LVS needs the partition's sign-off.
step correlator_build make LEVEL=correlator final
if passed correlator_build; then
  step correlator_signoff signoff run signoff/correlator.toml -j 4 &

# ----------------------------------------------------------------------------
# Chip
# ----------------------------------------------------------------------------

  step chip_build make LEVEL=chip final chip-gds
  wait
fi
# The chip's sign-off and the antenna deck take the longest, so the
# simulations and hand-off run beside them. The project's checks read
# both levels' sign-off reports and come last.
if passed chip_build; then
  step chip_signoff signoff run signoff/chip.toml -j 8 &
  step chip_antenna make chip-antenna-strict &
fi

# ----------------------------------------------------------------------------
# Project checks
# ----------------------------------------------------------------------------

step fourstate make fourstate fourstate-netlist
step scan_shift make scan-shift
step handoff make handoff
step handoff_docs make handoff-docs
wait
step checks make checks

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

count=0
failed=0
for result in build/release/*.result; do
  name=$(basename $result .result)
  count=$((count + 1))
  if passed $name; then
    echo "PASS $name"
  else
    echo "FAIL $name (build/release/$name.log)"
    failed=$((failed + 1))
  fi
done
echo "$((count - failed)) passed, $failed failed"
[ $failed -eq 0 ]
