#!/usr/bin/env python3
"""Design description of the patched copy

    design_copy.py COPY DESCRIPTION OUT.json [RTL_ROOT]

Reads DESCRIPTION from the patched copy COPY and writes it with its bench files pointing into
COPY, and its RTL files into RTL_ROOT (COPY by default, "." for the project's own RTL). Data,
specification, model and flow stay those of the project.
"""

import json
import os
import sys


def main():
    copy, description, out = sys.argv[1:4]
    rtl_root = sys.argv[4] if len(sys.argv) > 4 else copy
    design = json.load(open(os.path.join(copy, description)))
    design["files"] = [os.path.normpath(os.path.join(rtl_root, path)) for path in design["files"]]
    design["bench"]["files"] = [os.path.join(copy, path) for path in design["bench"]["files"]]
    with open(out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"{out}: {len(design['bench']['plusargs'])} bench runs")


if __name__ == "__main__":
    main()
