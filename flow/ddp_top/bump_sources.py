# ============================================================================
# bump_sources.py  IR source points of the top's supply bumps
# ============================================================================
#
# Usage: python3 flow/ddp_top/bump_sources.py DATABASE CONFIG.toml
# Reads the M9 straps of VDD and VSS from DATABASE and rewrites the [power]
# section of CONFIG.toml between its two bump markers.

import json
import os
import re
import subprocess
import sys
import tempfile

PITCH = 50.0
PAD = 16.0
POINT_OFFSETS = (-6.0, -2.0, 2.0, 6.0)
LAYER = "M9"

# VDD bumps stand on a 50 um grid from (25, 25); the VSS grid is shifted by
# half a pitch in both directions.
ORIGINS = {"VDD": (25.0, 25.0), "VSS": (50.0, 50.0)}

BEGIN = "# Bump sources, written by flow/ddp_top/bump_sources.py"
END = "# End of bump sources"

DUMP = r"""
read_db {%s}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set straps {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} { continue }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "%s"} continue
      lappend straps "\[\"$name\", [expr {[$shape xMin] / double($dbu)}], [expr {[$shape yMin] / double($dbu)}], [expr {[$shape xMax] / double($dbu)}], [expr {[$shape yMax] / double($dbu)}]\]"
    }
  }
}
set handle [open {%s} w]
puts $handle "{\"die\": \[[expr {[$die xMax] / double($dbu)}], [expr {[$die yMax] / double($dbu)}]\], \"straps\": \[[join $straps ,]\]}"
close $handle
"""


def read_straps(database):
    with tempfile.TemporaryDirectory() as folder:
        dump = os.path.join(folder, "straps.json")
        result = subprocess.run(
            ["openroad", "-no_splash", "-no_init", "-exit", "/dev/stdin"],
            input=DUMP % (database, LAYER, dump), text=True, capture_output=True)
        if result.returncode != 0 or not os.path.isfile(dump):
            sys.exit("bump_sources: no strap dump from OpenROAD\n" + result.stdout[-2000:])
        with open(dump) as handle:
            return json.load(handle)


def bump_points(net, die, straps):
    half = PAD / 2
    start_x, start_y = ORIGINS[net]
    points = []
    bumps = 0
    y = start_y
    while y + half <= die[1]:
        x = start_x
        while x + half <= die[0]:
            under = [s for s in straps if s[0] == net
                     and s[1] < x + half and s[3] > x - half
                     and s[2] <= y + POINT_OFFSETS[0] and s[4] >= y + POINT_OFFSETS[-1]]
            if not under:
                sys.exit(f"bump_sources: the {net} bump at ({x}, {y}) covers no {net} strap")
            bumps += 1
            for strap in under:
                centre = round((max(strap[1], x - half) + min(strap[3], x + half)) / 2, 3)
                for offset in POINT_OFFSETS:
                    points.append((centre, round(y + offset, 3)))
            x += PITCH
        y += PITCH
    return bumps, points


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: bump_sources.py DATABASE CONFIG.toml")
    database, config = sys.argv[1:]
    dump = read_straps(database)
    die = dump["die"]

    # The workload run adds slower phases after its full-rate traffic, so the
    # activity window ends where that traffic ends.
    lines = [BEGIN, "# from the M9 straps of a 50 um bump grid with 16 um pads.", "[power]",
             "# The power window ends with the workload's full-rate traffic.",
             'to_ns = "rate_end_ns"']
    summary = []
    for net in ("VDD", "VSS"):
        bumps, points = bump_points(net, die, dump["straps"])
        summary.append(f"{net} {bumps} bumps, {len(points)} points")
        lines.append(f"sources.{net} = [")
        lines.extend(f'  ["{LAYER}", {x:.3f}, {y:.3f}],' for x, y in points)
        lines.append("]")
    lines.append(END)

    with open(config) as handle:
        text = handle.read()
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), re.S)
    if not pattern.search(text):
        sys.exit(f"bump_sources: no bump markers in {config}")
    text = pattern.sub(lambda _: "\n".join(lines), text)
    with open(config, "w") as handle:
        handle.write(text)
    print(f"bump_sources: die {die[0]:.2f} x {die[1]:.2f} um, " + ", ".join(summary))


if __name__ == "__main__":
    main()
