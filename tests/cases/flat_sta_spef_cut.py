#!/usr/bin/env python3
# ============================================================================
# flat_sta_spef_cut.py  Bad input: a SPEF that lost most of its nets
# ============================================================================
#
# Usage: tests/cases/flat_sta_spef_cut.py SPEF OUTPUT
# Keeps the header, name map and ports, and one *D_NET in ten, so that flat
# timing must refuse the copy for leaving most drivers unannotated.

import sys


def main():
    if len(sys.argv) != 3:
        print("usage: flat_sta_spef_cut.py SPEF OUTPUT")
        return 2
    source, target = sys.argv[1:]

    nets = kept = 0
    keeping = True
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            if line.startswith("*D_NET"):
                keeping = nets % 10 == 0
                nets += 1
                kept += keeping
            if keeping:
                out.write(line)
            if line.startswith("*END"):
                keeping = True

    if nets == 0:
        print(f"flat_sta_spef_cut: no *D_NET in {source}")
        return 1
    print(f"flat_sta_spef_cut: kept {kept} of {nets} nets of {source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
