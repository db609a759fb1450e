#!/usr/bin/env bash
# ============================================================================
# run.sh
# Frame valid release check in both clocked modes and corners
# ============================================================================

set -o pipefail
cd "$(dirname "$0")/../.."

fail() {
  echo "reset_release: FAIL ($*)"
  exit 1
}

[ $# -ge 1 ] && [ $# -le 2 ] || { echo "usage: run.sh DB [SPEF]" >&2; exit 2; }
DB=$1
SPEF=${2:-}
OUT=${RELEASE_OUT:-build/reset_release}

[ -r "$DB" ] || fail "$DB missing"
[ -z "$SPEF" ] || [ -r "$SPEF" ] || fail "$SPEF missing"
[ -n "$LIB_SLOW" ] || fail "run from make with LEVEL=chip, which sets the libraries"
mkdir -p "$OUT"
rm -f "$OUT"/*.log "$OUT"/*.rpt

failed=0
for mode in func mbist; do
  for corner in slow fast; do
    log=$OUT/release_${mode}_$corner.log
    RELEASE_DB=$DB RELEASE_SPEF=$SPEF RELEASE_MODE=$mode RELEASE_CORNER=$corner RELEASE_OUT=$OUT \
      openroad -no_init -no_splash -threads "${THREADS:-4}" -exit scripts/reset_release/release.tcl \
      > "$log" 2>&1
    status=$?
    grep -E "^(release|FAIL|RELEASE) " "$log"
    if [ $status -ne 0 ] || ! grep -q "^RELEASE PASS $mode $corner" "$log"; then
      echo "reset_release: $mode $corner failed ($log)"
      tail -5 "$log"
      failed=1
    fi
  done
done

if [ $failed -ne 0 ]; then
  echo "reset_release: FAIL"
  exit 1
fi
echo "reset_release: PASS"
