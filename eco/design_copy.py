#!/usr/bin/env python3
"""Design description of the patched copy

    design_copy.py COPY DESCRIPTION OUT.json

Reads DESCRIPTION from the patched copy COPY and writes it with its RTL and bench files pointing
into COPY. Data, specification, model and flow stay those of the project.
"""

import json
import os
import sys


def main():
    copy, description, out = sys.argv[1:4]
    design = json.load(open(os.path.join(copy, description)))
    design["files"] = [os.path.join(copy, path) for path in design["files"]]
    design["bench"]["files"] = [os.path.join(copy, path) for path in design["bench"]["files"]]
    with open(out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"{out}: {len(design['bench']['plusargs'])} bench runs")


if __name__ == "__main__":
    main()
