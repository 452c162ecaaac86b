"""Keep a copy of the flow's committed inputs in the build folder.

make decides whether a stage is out of date by comparing file dates. A fresh
checkout gives every file a new date, so a build folder kept from an earlier
checkout would be rebuilt from synthesis although no input changed. The flow
therefore reads its inputs from this copy: a file in the copy is written only
when its content differs from the checkout's, so its date is the time its
content last changed. A stage then reruns when the content of one of its
inputs changes, and not when only a date does.

usage: python3 flow/mirror.py CHECKOUT COPY FOLDER...

Each FOLDER below CHECKOUT is copied to the same place below COPY. Files in
COPY that are no longer in CHECKOUT are removed. The last line of output is
"mirror: N written, M removed, K unchanged"; any error exits non-zero.
"""

import os
import sys


def read(path):
    with open(path, "rb") as handle:
        return handle.read()


def sources(root, folders):
    found = set()
    for folder in folders:
        top = os.path.join(root, folder)
        if not os.path.isdir(top):
            raise SystemExit(f"mirror: no folder {top}")
        for path, dirs, files in os.walk(top):
            dirs[:] = sorted(d for d in dirs if d != "__pycache__")
            for name in files:
                found.add(os.path.relpath(os.path.join(path, name), root))
    return found


def main(argv):
    if len(argv) < 4:
        raise SystemExit("usage: python3 flow/mirror.py CHECKOUT COPY FOLDER...")
    root, copy, folders = argv[1], argv[2], argv[3:]
    written = removed = unchanged = 0
    wanted = sources(root, folders)
    for name in sorted(wanted):
        content = read(os.path.join(root, name))
        target = os.path.join(copy, name)
        if os.path.isfile(target) and read(target) == content:
            unchanged += 1
            continue
        os.makedirs(os.path.dirname(target), exist_ok=True)
        # written beside the target and renamed, so that a reader never sees half a file
        partial = f"{target}.{os.getpid()}.partial"
        with open(partial, "wb") as handle:
            handle.write(content)
        os.chmod(partial, os.stat(os.path.join(root, name)).st_mode & 0o777)
        os.replace(partial, target)
        written += 1
    for folder in folders:
        for path, _, files in os.walk(os.path.join(copy, folder)):
            for name in files:
                relative = os.path.relpath(os.path.join(path, name), copy)
                if relative not in wanted and not name.endswith(".partial"):
                    os.remove(os.path.join(path, name))
                    removed += 1
    print(f"mirror: {written} written, {removed} removed, {unchanged} unchanged")


if __name__ == "__main__":
    main(sys.argv)
