#!/bin/sh
# usage: tb/block_time/run.sh RUN BUILD_FOLDER, from the repository root
run=$1
build_folder=$2
limit=528

rm -f "$build_folder/run.log"
sh tb/block_time/build.sh design.json "$build_folder" || exit 1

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
