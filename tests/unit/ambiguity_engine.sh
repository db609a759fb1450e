#!/bin/sh
# ============================================================================
# ambiguity_engine.sh
# Build and run the ambiguity engine unit test
# ============================================================================

set -e
cd "$(dirname "$0")/../.."

RTL=${RTL:-rtl}
BUILD=${UNIT_BUILD:-build}/unit_engine
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p $BUILD

python3 tests/unit/ambiguity_engine_vectors.py > $BUILD/vectors.log

verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal +define+FUNCTIONAL \
  --top-module ambiguity_engine_tb -Mdir $BUILD/obj \
  $RTL/nanyuki_pkg.sv $RTL/ambiguity_engine.sv $RTL/ambiguity_engine_product.sv \
  $RTL/ambiguity_engine_weight.sv $RTL/clock_gate.sv $RTL/sram_1p_1024x32.sv $RTL/sram_2p_1024x32.sv \
  tests/unit/host/sg13g2_slgcp_1.sv \
  $SRAM/RM_IHPSG13_1P_1024x32_c2_bm_bist.v $SRAM/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
  $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v $SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  tests/unit/ambiguity_engine_tb.sv \
  > $BUILD/build.log 2>&1

$BUILD/obj/Vambiguity_engine_tb | tee $BUILD/run.log
grep -q "^PASS ambiguity_engine_tb" $BUILD/run.log
