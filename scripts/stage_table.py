#!/usr/bin/env python3
# ============================================================================
# stage_table.py  Stage times of a make signoff run as a reStructuredText table
# ============================================================================
#
# Usage: scripts/stage_table.py [build/signoff_run/stages.csv]
#
# Reads the stages.csv that scripts/signoff_all.sh writes (stage, start, end,
# seconds, status) and prints one row a stage with its start and end in UTC,
# its minutes and its status, then the run's wall time from the first start
# to the last end. A missing file, a wrong header or a line that does not
# parse stops it with an error.

import csv
import sys
from datetime import datetime


def fail(message):
    print(f"stage_table: error, {message}", file=sys.stderr)
    sys.exit(1)


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else "build/signoff_run/stages.csv"
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows or rows[0] != ["stage", "start", "end", "seconds", "status"]:
        fail(f"{path} has no stages.csv header")
    stages = []
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != 5:
            fail(f"{path} line {number} has {len(row)} fields")
        name, start, end, seconds, status = row
        try:
            start = datetime.strptime(start, "%Y-%m-%dT%H:%M:%SZ")
            end = datetime.strptime(end, "%Y-%m-%dT%H:%M:%SZ")
            seconds = int(seconds)
            status = int(status)
        except ValueError as error:
            fail(f"{path} line {number}: {error}")
        stages.append((name, start, end, seconds, status))
    if not stages:
        fail(f"{path} lists no stage")

    width = max(len("Stage"), max(len(stage[0]) for stage in stages))
    rule = f"{'=' * width}  ========  ========  =======  ======"
    print(rule)
    print(f"{'Stage':<{width}}  Start     End       Minutes  Status")
    print(rule)
    for name, start, end, seconds, status in stages:
        print(f"{name:<{width}}  {start:%H:%M:%S}  {end:%H:%M:%S}  {seconds / 60:7.1f}  {status:>6}")
    print(rule)
    first = min(stage[1] for stage in stages)
    last = max(stage[2] for stage in stages)
    failed = [stage[0] for stage in stages if stage[4] != 0]
    print()
    print(f"Wall time {(last - first).total_seconds() / 3600:.2f} h, from {first:%Y-%m-%d %H:%M} "
          f"to {last:%H:%M} UTC; {len(stages)} stages, "
          f"{'none failed' if not failed else 'failed: ' + ', '.join(failed)}.")


if __name__ == "__main__":
    main()
