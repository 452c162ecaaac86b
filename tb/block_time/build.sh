#!/bin/sh
# usage: tb/block_time/build.sh DESIGN_JSON BUILD_FOLDER, from the repository root
# Builds the bench of the files that DESIGN_JSON lists into BUILD_FOLDER/bench.
design_json=$1
build_folder=$2
sram_folder=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog

mkdir -p "$build_folder" || exit 1
rm -f "$build_folder/bench"

# the kit models print every access, so the run takes copies that print only warnings
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
  sed -e 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$sram_folder/$macro.v" > "$build_folder/$macro.v" || exit 1
  if ! grep -q 'parameter VERBOSE = 0' "$build_folder/$macro.v"; then
    echo "FAIL  the access report was not turned off in $macro"
    exit 1
  fi
done

# the design's and the bench's files as the design description lists them
files=$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' "$design_json") || exit 1

if ! verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
       --x-assign unique --x-initial unique --top-module remap_tb --Mdir "$build_folder/obj" -o ../bench \
       tb/kit_cells.v "$build_folder/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
       "$build_folder/sky130_sram_1kbyte_1rw1r_32x256_8.v" $files > "$build_folder/build.log" 2>&1; then
  tail -20 "$build_folder/build.log"
  echo "FAIL  build"
  exit 1
fi
