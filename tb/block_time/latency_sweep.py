"""Block time of the case two_new_tiles over a range of AXI first-beat latencies.

usage: python3 tb/block_time/latency_sweep.py DESIGN_JSON BUILD_FOLDER FIRST LAST STEP [--seeds N ...] [--jobs N]
from the repository root. Builds the bench of the files that DESIGN_JSON lists, runs
+test=two_new_tiles at every latency from FIRST to LAST in steps of STEP and at every seed, and prints,
for each lookahead, the worst and mean block time from block 1 on and the largest swept latency up to
which no block of that lookahead takes more than 528 core clocks. A run that fails for any other
reason than the block time, or whose output lacks a line, stops the sweep with exit status 1.
"""
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

LIMIT = 528
# the planes of two_new_tiles as model/make_cases.py builds them: two tile rows at each lookahead
LOOKAHEADS = [3, 3, 4, 4, 5, 5, 6, 6, 7, 7, 8, 8]
BLOCKS_MEASURED = 39

PLANE_LINE = re.compile(r"^plane (\d+) block_cycles: mean ([0-9.]+), worst (\d+), over (\d+) blocks$")
CASE_LINE = "case two_new_tiles: %d planes" % len(LOOKAHEADS)
LIMIT_FAIL = re.compile(r"^BENCH FAIL block_cycles \d+ above %d " % LIMIT)


class SweepError(Exception):
    pass


def run(build_folder, latency, seed):
    log = os.path.join(build_folder, "run_l%d_s%d.log" % (latency, seed))
    with open(log, "w") as handle:
        subprocess.run([os.path.join(build_folder, "bench"), "+verilator+seed+1", "+test=two_new_tiles",
                        "+latency=%d" % latency, "+seed=%d" % seed, "+period_ns=12.0"],
                       stdout=handle, stderr=subprocess.STDOUT, check=False)
    with open(log) as handle:
        lines = handle.read().splitlines()

    planes = {}
    passed = False
    for line in lines:
        match = PLANE_LINE.match(line)
        if match:
            planes[int(match.group(1))] = (float(match.group(2)), int(match.group(3)), int(match.group(4)))
        elif line == "BENCH PASS":
            passed = True
        elif line.startswith("BENCH FAIL") and not LIMIT_FAIL.match(line):
            raise SweepError("%s: %s" % (log, line))
    if not any(line.startswith(CASE_LINE) for line in lines):
        raise SweepError("%s: no line '%s'" % (log, CASE_LINE))
    if not passed and not any(LIMIT_FAIL.match(line) for line in lines):
        raise SweepError("%s: neither BENCH PASS nor a block time failure" % log)
    if sorted(planes) != list(range(len(LOOKAHEADS))):
        raise SweepError("%s: block times of planes %s" % (log, sorted(planes)))
    for plane, (_, _, count) in planes.items():
        if count != BLOCKS_MEASURED:
            raise SweepError("%s: plane %d measured over %d blocks, not %d" % (log, plane, count, BLOCKS_MEASURED))
    return planes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("design_json")
    parser.add_argument("build_folder")
    parser.add_argument("first", type=int)
    parser.add_argument("last", type=int)
    parser.add_argument("step", type=int)
    parser.add_argument("--seeds", type=int, nargs="+", default=[1])
    parser.add_argument("--jobs", type=int, default=1)
    arguments = parser.parse_args()

    build = subprocess.run(["sh", "tb/block_time/build.sh", arguments.design_json, arguments.build_folder],
                           check=False)
    if build.returncode != 0:
        print("FAIL  bench build")
        return 1

    latencies = list(range(arguments.first, arguments.last + 1, arguments.step))
    jobs = [(latency, seed) for latency in latencies for seed in arguments.seeds]
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {pool.submit(run, arguments.build_folder, latency, seed): (latency, seed)
                   for latency, seed in jobs}
        try:
            for future in concurrent.futures.as_completed(futures):
                results[futures[future]] = future.result()
        except SweepError as error:
            print("FAIL  %s" % error)
            return 1

    lookaheads = sorted(set(LOOKAHEADS))
    print("latency  " + "  ".join("la %d: worst, mean" % lookahead for lookahead in lookaheads))
    kept = {lookahead: None for lookahead in lookaheads}
    broken = {lookahead: False for lookahead in lookaheads}
    for latency in latencies:
        cells = []
        for lookahead in lookaheads:
            figures = [results[(latency, seed)][plane] for seed in arguments.seeds
                       for plane, value in enumerate(LOOKAHEADS) if value == lookahead]
            worst = max(worst for _, worst, _ in figures)
            mean = max(mean for mean, _, _ in figures)
            cells.append("%5d, %6.1f" % (worst, mean))
            if worst > LIMIT:
                broken[lookahead] = True
            elif not broken[lookahead]:
                kept[lookahead] = latency
        print("%7d  " % latency + "  ".join("%17s" % cell for cell in cells))
    for lookahead in lookaheads:
        if kept[lookahead] is None:
            print("lookahead %d: over %d core clocks from latency %d" % (lookahead, LIMIT, latencies[0]))
        else:
            print("lookahead %d: within %d core clocks at every swept latency up to %d"
                  % (lookahead, LIMIT, kept[lookahead]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
