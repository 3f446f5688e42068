#!/usr/bin/env python3
"""Design description of release 2.1"""

import json
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))


# Write the grade's description of the copy, then point its RTL at another root if one is given
def main():
    copy, description, out = sys.argv[1:4]
    rtl_root = sys.argv[4] if len(sys.argv) > 4 else None
    subprocess.run([sys.executable, os.path.join(HERE, "..", "grade", "design_grade.py"), copy, description, out],
                   check=True)
    if rtl_root is None:
        return
    design = json.load(open(out))
    prefix = os.path.normpath(copy) + os.sep
    files = []
    for path in design["files"]:
        if not path.startswith(prefix):
            sys.exit(f"{description}: {path} is not in {copy}")
        files.append(os.path.join(rtl_root, path[len(prefix):]))
    design["files"] = files
    with open(out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"{out}: RTL from {rtl_root}")


if __name__ == "__main__":
    main()
