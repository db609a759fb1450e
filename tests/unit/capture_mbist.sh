#!/bin/sh
# ============================================================================
# capture_mbist.sh
# Builds and runs the capture and MBIST unit testbenches
# ============================================================================

set -e
cd "$(dirname "$0")/../.."

RTL=${RTL:-rtl}
BUILD=${UNIT_BUILD:-build}/unit_capture
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p $BUILD

# Sample capture and epoch timer
verilator --binary --timing --assert -j 2 -Wno-TIMESCALEMOD \
  --top-module capture_tb -Mdir $BUILD/obj_capture \
  $RTL/nanyuki_pkg.sv $RTL/sample_capture.sv $RTL/epoch_timer.sv \
  tests/unit/capture_tb.sv
$BUILD/obj_capture/Vcapture_tb | tee $BUILD/capture_tb.log
grep -q '^PASS' $BUILD/capture_tb.log

# MBIST on the kit's functional macro models
verilator --binary --timing --assert -j 2 -DFUNCTIONAL \
  -Wno-TIMESCALEMOD -Wno-WIDTHTRUNC \
  --top-module mbist_tb -Mdir $BUILD/obj_mbist \
  $RTL/nanyuki_pkg.sv $RTL/mbist_controller.sv $RTL/mbist_port.sv \
  $RTL/sram_1p_1024x32.sv $RTL/sram_2p_1024x32.sv $RTL/sram_1p_512x64.sv $RTL/sram_1p_256x64.sv \
  $SRAM/RM_IHPSG13_1P_1024x32_c2_bm_bist.v $SRAM/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
  $SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v $SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  tests/unit/mbist_tb.sv
$BUILD/obj_mbist/Vmbist_tb | tee $BUILD/mbist_tb.log
grep -q '^PASS' $BUILD/mbist_tb.log
