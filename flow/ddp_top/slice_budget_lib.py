# ============================================================================
# slice_budget_lib.py  Budget Liberty of ddp_slice from its abstract
# ============================================================================

# Until the slice's own timing views exist, the top is timed against this
# budget model. At the slow corner every registered port takes the slice's
# share of the cycle from the partition budgets: 350 ps on the spine side,
# 520 ps on the streams. The fast view gives the port flop's own
# clock-to-output and hold instead, so that hold at the top is not hidden
# behind a late budget. Usage: slice_budget_lib.py ABSTRACT.lef OUTPUT_DIR

import collections
import re
import sys
from pathlib import Path

SPINE_PS  = 350
STREAM_PS = 520

# Corner          setup share   output delay share   hold (ps)
CORNERS = {
    "slow":    (1.00,         1.00,                0),
    "typical": (0.75,         0.50,                5),
    "fast":    (0.50,         0.12,                10),
}
STREAMS   = ("rx_", "tx_", "st_")
UNTIMED   = ("clk", "scan_en")


def read_ports(lef_text):
    pins = re.findall(r"PIN (\S+)\s+DIRECTION (\w+) ;\s+USE (\w+)", lef_text)
    if not pins:
        sys.exit("slice_budget_lib: no pins found in the abstract")
    ports = collections.OrderedDict()
    for name, direction, use in pins:
        if use in ("POWER", "GROUND"):
            continue
        match = re.match(r"(\w+)\[(\d+)\]$", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = ports.setdefault(base, [direction.lower(), set()])
        if bit is not None:
            entry[1].add(bit)
    return ports


def pin_body(base, direction, corner):
    if base == "clk":
        return "direction : input ; clock : true ; capacitance : 2.0 ;"
    if base in UNTIMED:
        return "direction : input ; capacitance : 2.0 ;"
    budget = STREAM_PS if base.startswith(STREAMS) else SPINE_PS
    setup_share, output_share, hold = CORNERS[corner]
    if direction == "input":
        budget = round(budget * setup_share)
        return (
            "direction : input ; capacitance : 1.0 ;\n"
            f"      timing () {{ related_pin : \"clk\" ; timing_type : setup_rising ;"
            f" rise_constraint (scalar) {{ values (\"{budget}\") ; }}"
            f" fall_constraint (scalar) {{ values (\"{budget}\") ; }} }}\n"
            f"      timing () {{ related_pin : \"clk\" ; timing_type : hold_rising ;"
            f" rise_constraint (scalar) {{ values (\"{hold}\") ; }}"
            f" fall_constraint (scalar) {{ values (\"{hold}\") ; }} }}")
    budget = round(budget * output_share)
    return (
        "direction : output ; max_capacitance : 40 ;\n"
        f"      timing () {{ related_pin : \"clk\" ; timing_type : rising_edge ;"
        f" cell_rise (scalar) {{ values (\"{budget}\") ; }}"
        f" cell_fall (scalar) {{ values (\"{budget}\") ; }}"
        " rise_transition (scalar) { values (\"25\") ; }"
        " fall_transition (scalar) { values (\"25\") ; } }")


def write_library(corner, ports, area, folder):
    lines = [
        f"library (ddp_slice_{corner}) {{",
        "  delay_model : table_lookup ;",
        "  time_unit : \"1ps\" ;",
        "  capacitive_load_unit (1,ff) ;",
        "  voltage_unit : \"1V\" ;",
        "  current_unit : \"1mA\" ;",
        "  leakage_power_unit : \"1nW\" ;",
        "  pulling_resistance_unit : \"1kohm\" ;",
        "  default_max_transition : 320 ;",
    ]
    for base, (_, bits) in ports.items():
        if bits:
            width = max(bits) + 1
            lines.append(f"  type ({base}) {{ base_type : array ; data_type : bit ;"
                         f" bit_width : {width} ; bit_from : {width - 1} ; bit_to : 0 ;"
                         " downto : true ; }")
    lines.append("  cell (ddp_slice) {")
    lines.append(f"    area : {area:.3f} ;")
    lines.append("    interface_timing : true ;")
    for base, (direction, bits) in ports.items():
        body = pin_body(base, direction, corner)
        if bits:
            lines.append(f"    bus ({base}) {{\n      bus_type : {base} ;\n      {body}\n    }}")
        else:
            lines.append(f"    pin ({base}) {{\n      {body}\n    }}")
    lines.append("  }")
    lines.append("}")
    (folder / f"ddp_slice_{corner}.lib").write_text("\n".join(lines) + "\n")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: slice_budget_lib.py ABSTRACT.lef OUTPUT_DIR")
    lef_text = Path(sys.argv[1]).read_text()
    size = re.search(r"SIZE (\S+) BY (\S+)", lef_text)
    if not size:
        sys.exit("slice_budget_lib: no SIZE in the abstract")
    area = float(size.group(1)) * float(size.group(2))
    ports = read_ports(lef_text)
    folder = Path(sys.argv[2])
    folder.mkdir(parents=True, exist_ok=True)
    for corner in ("slow", "typical", "fast"):
        write_library(corner, ports, area, folder)
    print(f"slice_budget_lib: {len(ports)} ports, {area:.1f} um2")


if __name__ == "__main__":
    main()
