#!/bin/sh
# usage: tb/block_time/run.sh RUN BUILD_FOLDER, from the repository root
run=$1
build_folder=$2
sram_folder=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
limit=528

mkdir -p "$build_folder" || exit 1
rm -f "$build_folder/bench" "$build_folder/run.log"

# the kit models print every access, so the run takes copies that print only warnings
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
  sed -e 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$sram_folder/$macro.v" > "$build_folder/$macro.v" || exit 1
  if ! grep -q 'parameter VERBOSE = 0' "$build_folder/$macro.v"; then
    echo "FAIL  the access report was not turned off in $macro"
    exit 1
  fi
done

# the design's and the bench's files as design.json lists them
files=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))') || exit 1

if ! verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
       --x-assign unique --x-initial unique --top-module remap_tb --Mdir "$build_folder/obj" -o ../bench \
       tb/kit_cells.v "$build_folder/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
       "$build_folder/sky130_sram_1kbyte_1rw1r_32x256_8.v" $files > "$build_folder/build.log" 2>&1; then
  tail -20 "$build_folder/build.log"
  echo "FAIL  build"
  exit 1
fi

"$build_folder/bench" +verilator+seed+1 +test="$run" +period_ns=12.0 > "$build_folder/run.log" 2>&1
grep -E '^(case |FIGURE |plane [0-9]+ block_cycles|BENCH |[0-9]+ beats checked)' "$build_folder/run.log"

# the figure must be printed and within the limit, and the run must pass
figure=$(sed -n 's/^FIGURE block_cycles \([0-9][0-9]*\)$/\1/p' "$build_folder/run.log")
if [ -z "$figure" ]; then
  echo "FAIL  no block time printed"
  exit 1
fi
if [ "$figure" -gt $limit ]; then
  echo "FAIL  block time $figure core clocks, above $limit"
  exit 1
fi
if grep -q '^BENCH FAIL' "$build_folder/run.log" || ! grep -q '^BENCH PASS' "$build_folder/run.log"; then
  echo "FAIL  the run did not pass"
  exit 1
fi
