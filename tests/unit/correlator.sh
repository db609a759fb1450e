#!/bin/sh
# ============================================================================
# correlator.sh
# Build and run the correlator unit test
# ============================================================================

set -e
cd "$(dirname "$0")/../.."

RTL=${RTL:-rtl}
BUILD=${UNIT_BUILD:-build}/unit_correlator
mkdir -p $BUILD

verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal \
  --top-module correlator_tb -Mdir $BUILD/obj \
  $RTL/nanyuki_pkg.sv $RTL/nanyuki_correlator.sv tests/unit/correlator_tb.sv \
  > $BUILD/build.log 2>&1

$BUILD/obj/Vcorrelator_tb +cases=${1:-tests/cases} | tee $BUILD/run.log
grep -q "correlator_tb: PASS" $BUILD/run.log
