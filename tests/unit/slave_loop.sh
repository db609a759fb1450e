#!/bin/sh
# ============================================================================
# slave_loop.sh
# Build and run the slave loop unit testbench
# ============================================================================

set -e
cd "$(dirname "$0")/../.."

RTL=${RTL:-rtl}
build=${UNIT_BUILD:-build}/unit_slave_loop
models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p $build

python3 model/slave_loop.py tests/cases

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module slave_loop_tb -Mdir $build/obj \
  $RTL/nanyuki_pkg.sv $RTL/sram_1p_256x64.sv $RTL/sram_1p_512x64.sv \
  $RTL/slave_loop.sv $RTL/dump_store.sv tests/unit/slave_loop_tb.sv \
  $models/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $models/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $models/RM_IHPSG13_1P_core_behavioral_bm_bist.v > $build/build.log

$build/obj/Vslave_loop_tb | tee $build/tb.log
grep -q "^PASS slave_loop_tb" $build/tb.log
