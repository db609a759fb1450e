#!/bin/sh
# ============================================================================
# host.sh
# Build and run the SPI slave and register file unit test
# ============================================================================

set -e
cd "$(dirname "$0")/../.."

RTL=${RTL:-rtl}
HOST=${HOST_TB:-tests/unit/host}
BUILD=${UNIT_BUILD:-build}/unit_host
mkdir -p $BUILD

verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-TIMESCALEMOD \
  --top-module host_tb -Mdir $BUILD/obj \
  $RTL/nanyuki_pkg.sv $RTL/sync_2ff.sv $RTL/clock_mux.sv $RTL/clock_gate.sv \
  $RTL/spi_slave.sv $RTL/register_file.sv \
  $HOST/sg13g2_mux2_2.sv $HOST/sg13g2_slgcp_1.sv $HOST/host_tb.sv \
  > $BUILD/build.log 2>&1

$BUILD/obj/Vhost_tb | tee $BUILD/run.log
grep -q "HOST UNIT PASS" $BUILD/run.log
