#!/bin/sh
# Builds and runs the BIST engine's unit bench in Verilator
set -e
cd "$(dirname "$0")/../.."

build=build/unit/rcm_mbist
mkdir -p "$build"

if ! verilator --binary --timing -j 2 -Wall --timescale 1ns/1ps --top-module rcm_mbist_tb --Mdir "$build" \
    tests/unit/rcm_mbist_tb.sv rtl/common/rcm_mbist.sv rtl/common/rcm_sram_ctx.sv rtl/common/rcm_sram_desc.sv \
    tb/models/fakeram7_64x256.sv tb/models/fakeram_256x128.sv > "$build/build.log" 2>&1; then
  cat "$build/build.log"
  exit 1
fi

"$build/Vrcm_mbist_tb"
