#!/usr/bin/env python3
"""SLVT share of the standard cells in a DEF."""

import re
import sys

LIMIT_PCT = 32.0


def main():
    level, def_path = sys.argv[1], sys.argv[2]

    # Read the masters of the COMPONENTS section
    masters = []
    in_components = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if match:
                    masters.append(match.group(1))
    if not masters:
        print(f"FAIL: no components in {def_path}")
        return 1

    # Count standard cells by flavor, leaving out physical-only cells and macros
    cells = [m for m in masters if "_ASAP7_75t_" in m and not re.match(r"(TAPCELL|FILLER|DECAP)", m)]
    slvt = [m for m in cells if m.endswith("_ASAP7_75t_SL")]
    if not cells:
        print(f"FAIL: no standard cells in {def_path}")
        return 1
    share = 100.0 * len(slvt) / len(cells)

    verdict = "pass" if share <= LIMIT_PCT else "FAIL"
    print(f"slvt_share {level:9s} {share:5.1f} %  ({len(slvt)} of {len(cells)} cells)  limit {LIMIT_PCT:.0f} %  {verdict}")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
