#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/aligner-rtl/sim
mkdir -p "$build"

verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
  --top-module tre_aligner_tb -Mdir "$build" -o tre_aligner_tb \
  "$root"/tb/cells/asap7_cells.sv \
  "$root"/rtl/macros/*.sv \
  "$root"/rtl/tre_clock_gate.sv \
  "$root"/rtl/tre_rf_128x64.sv \
  "$root"/rtl/aligner/*.sv \
  "$root"/tb/unit/aligner/tre_aligner_tb.sv

"$build"/tre_aligner_tb
