"""Write a design description for the B0 ECO's sign-off.

usage: python3 eco/design_json.py DESIGN_JSON COPY RTL_ROOT OUTPUT

The output is DESIGN_JSON with its RTL files read below RTL_ROOT (the patched
copy, or . for the released RTL), and its bench files and specification read
below COPY. Every other entry, the bench's data among them, is kept. Paths
stay relative to the project's root, where sign-off runs. The output is
generated into the build folder and never committed.
"""

import json
import os
import sys


def moved(path, folder, root):
    if not path.startswith(folder + "/"):
        raise SystemExit(f"design_json: {path} is not under {folder}/")
    target = os.path.normpath(os.path.join(root, path))
    if not os.path.isfile(target):
        raise SystemExit(f"design_json: no file {target}")
    return target


def main(argv):
    if len(argv) != 5:
        raise SystemExit("usage: python3 eco/design_json.py DESIGN_JSON COPY RTL_ROOT OUTPUT")
    source, copy, rtl_root, output = argv[1:]
    with open(source) as handle:
        design = json.load(handle)
    if design["inc"] or design["bench"]["inc"]:
        raise SystemExit("design_json: include folders are not moved")

    design["files"] = [moved(path, "rtl", rtl_root) for path in design["files"]]
    design["bench"]["files"] = [moved(path, "tb", copy) for path in design["bench"]["files"]]
    design["spec"] = moved(design["spec"], "doc", copy)

    with open(output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"design_json: {output}: RTL below {rtl_root}, bench and specification below {copy}")


if __name__ == "__main__":
    main(sys.argv)
