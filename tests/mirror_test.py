"""Check flow/mirror.py on a small tree in a temporary folder.

usage: python3 tests/mirror_test.py [MIRROR_SCRIPT]

Four cases, each printed as PASS or FAIL:
  dates    a source that only gets a new date leaves its copy's date as it was
  content  a source whose content changes is copied again, with a new date
  removed  a copy whose source is gone is removed
  report   the script's last line counts what it wrote, removed and left
Exits non-zero if any case fails. The fault run in the Makefile gives it a
copy of the script that writes every file, and expects the dates case to fail.
"""

import os
import subprocess
import sys
import tempfile

OLD = 1_000_000_000  # a date long before the test, in seconds


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)


def run(script, root, copy):
    result = subprocess.run([sys.executable, script, root, copy, "flow", "rtl"],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"FAIL  mirror script exited {result.returncode}: {result.stderr.strip()}")
    return result.stdout.strip().splitlines()[-1]


def main():
    script = os.path.abspath(sys.argv[1] if len(sys.argv) > 1 else "flow/mirror.py")
    failed = 0

    def check(name, good, detail):
        nonlocal failed
        print(f"{'PASS' if good else 'FAIL'}  {name}: {detail}")
        failed += 0 if good else 1

    with tempfile.TemporaryDirectory() as work:
        root = os.path.join(work, "checkout")
        copy = os.path.join(work, "build", "src")
        write(os.path.join(root, "flow", "stage.tcl"), "puts stage\n")
        write(os.path.join(root, "flow", "hook.tcl"), "puts hook\n")
        write(os.path.join(root, "rtl", "unit.v"), "module unit; endmodule\n")
        write(os.path.join(root, "rtl", "gone.v"), "module gone; endmodule\n")
        first = run(script, root, copy)
        for name in ("flow/stage.tcl", "flow/hook.tcl", "rtl/unit.v"):
            os.utime(os.path.join(copy, name), (OLD, OLD))

        # a fresh checkout: every source gets a new date, one changes content
        for name in ("flow/stage.tcl", "flow/hook.tcl", "rtl/unit.v"):
            os.utime(os.path.join(root, name), None)
        write(os.path.join(root, "flow", "hook.tcl"), "puts hook\nputs more\n")
        os.remove(os.path.join(root, "rtl", "gone.v"))
        second = run(script, root, copy)

        kept = [n for n in ("flow/stage.tcl", "rtl/unit.v")
                if os.stat(os.path.join(copy, n)).st_mtime != OLD]
        check("dates", not kept, "copies of unchanged sources keep their dates"
              if not kept else f"rewritten although unchanged: {', '.join(kept)}")
        hook = os.path.join(copy, "flow", "hook.tcl")
        with open(hook) as handle:
            same = handle.read() == "puts hook\nputs more\n"
        check("content", same and os.stat(hook).st_mtime > OLD,
              f"changed source copied with a new date: {same}")
        gone = not os.path.exists(os.path.join(copy, "rtl", "gone.v"))
        check("removed", gone, f"copy of a deleted source removed: {gone}")
        check("report", first == "mirror: 4 written, 0 removed, 0 unchanged"
              and second == "mirror: 1 written, 1 removed, 2 unchanged",
              f"'{first}', then '{second}'")
    print(f"mirror test: {4 - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
