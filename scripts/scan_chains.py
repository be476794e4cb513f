#!/usr/bin/env python3
# ============================================================================
# scan_chains.py  Trace stitched scan chains and write the flush harness
# ============================================================================

import argparse
import json
import re
import sys

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
BUFFER = re.compile(r"^(BUFx|HB\dx)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^(INVx|CKINVDCx)\w*_ASAP7_75t_")


class ChainError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist connectivity
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, module, partitions, out_port="scan_out"):
        self.module = module
        self.partitions = partitions
        self.sinks = {}
        self.cell_bit = {}
        self.port_bits = {}
        self.scan_flops = []

        for name, port in module["ports"].items():
            self.port_bits[name] = port["bits"]
            if name == out_port and port["direction"] == "output":
                for index, bit in enumerate(port["bits"]):
                    self.sinks.setdefault(bit, []).append(("port", name, index))

        for name, cell in module["cells"].items():
            directions = cell.get("port_directions")
            if directions is None:
                raise ChainError(f"cell {name} of type {cell['type']} has no port directions")
            if SCAN_FLOP.match(cell["type"]):
                self.scan_flops.append(name)
            for pin, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    self.cell_bit[(name, pin, index)] = bit
                    if directions.get(pin) == "input":
                        self.sinks.setdefault(bit, []).append(("cell", name, pin, index))

    def cell_type(self, name):
        return self.module["cells"][name]["type"]

    def output_of(self, name, pin, index=0):
        bit = self.cell_bit.get((name, pin, index))
        if bit is None or isinstance(bit, str):
            return None
        return bit

    # Next chain stages behind a net, through buffers and inverters
    def stages_after(self, bit):
        found = []
        pending = [(bit, 0, 0)]
        seen = set()
        while pending:
            net, inversions, depth = pending.pop()
            if net in seen or isinstance(net, str):
                continue
            seen.add(net)
            if depth > 64:
                raise ChainError(f"more than 64 repeaters behind net {bit}")
            for sink in self.sinks.get(net, []):
                if sink[0] == "port":
                    found.append((sink, inversions, depth))
                    continue
                _, cell, pin, index = sink
                kind = self.cell_type(cell)
                if SCAN_FLOP.match(kind) and pin == "SI":
                    found.append((sink, inversions, depth))
                elif kind in self.partitions and pin == "scan_in":
                    found.append((sink, inversions, depth))
                elif (BUFFER.match(kind) or INVERTER.match(kind)) and pin == "A":
                    following = self.output_of(cell, "Y")
                    if following is not None:
                        step = 1 if INVERTER.match(kind) else 0
                        pending.append((following, inversions + step, depth + 1))
        return found


# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------
def trace_chain(netlist, chain, in_port, out_port, on_chain):
    bits = netlist.port_bits.get(in_port)
    if bits is None or chain >= len(bits):
        raise ChainError(f"no port {in_port}[{chain}]")
    bit = bits[chain]
    length = 0
    inversions = 0
    repeaters = 0
    first = last = None

    while True:
        stages = netlist.stages_after(bit)
        if not stages:
            where = last or f"{in_port}[{chain}]"
            raise ChainError(f"chain {chain} stops after {where} ({length} flops)")
        if len(stages) > 1:
            names = ", ".join(describe(stage[0]) for stage in stages[:4])
            raise ChainError(f"chain {chain} forks after {last or in_port}: {names}")
        stage, inverters, depth = stages[0]
        inversions += inverters
        repeaters += depth

        if stage[0] == "port":
            _, name, index = stage
            if name != out_port or index != chain:
                raise ChainError(f"chain {chain} arrives at {name}[{index}] after {length} flops")
            return {"chain": chain, "length": length, "inversions": inversions,
                    "repeaters": repeaters, "first": first, "last": last}

        _, cell, pin, index = stage
        visit = cell if pin == "SI" else f"{cell}/scan_in[{index}]"
        if visit in on_chain:
            raise ChainError(f"chain {chain} meets {visit} again, already on chain {on_chain[visit]}")
        on_chain[visit] = chain
        kind = netlist.cell_type(cell)
        if pin == "SI":
            length += 1
            inversions += 1
            first = first or cell
            last = cell
            bit = netlist.output_of(cell, "QN")
            if bit is None:
                raise ChainError(f"chain {chain} stops at {cell}, QN open")
        else:
            inner = netlist.partitions[kind].get(index)
            if inner is None or "error" in inner:
                raise ChainError(f"chain {chain} enters {cell} on a broken chain {index}")
            length += inner["length"]
            inversions += inner["inversions"]
            repeaters += inner["repeaters"]
            first = first or f"{cell}/{inner['first']}"
            last = f"{cell}/{inner['last']}"
            bit = netlist.output_of(cell, "scan_out", inner["end"])
            if bit is None:
                raise ChainError(f"chain {chain} stops at {cell}/scan_out[{inner['end']}]")


def describe(stage):
    if stage[0] == "port":
        return f"{stage[1]}[{stage[2]}]"
    return f"{stage[1]}/{stage[2]}"


def trace_all(netlist, in_port, out_port):
    width = len(netlist.port_bits.get(in_port, []))
    if width == 0:
        raise ChainError(f"no port {in_port}")
    on_chain = {}
    chains = []
    for chain in range(width):
        try:
            result = trace_chain(netlist, chain, in_port, out_port, on_chain)
            result["end"] = chain
        except ChainError as error:
            result = {"chain": chain, "error": str(error)}
        chains.append(result)
    off_chain = [flop for flop in netlist.scan_flops if flop not in on_chain]
    return chains, off_chain


# ----------------------------------------------------------------------------
# Harness
# ----------------------------------------------------------------------------
def write_package(path, chains, margin):
    lengths = [c.get("length", -1) for c in chains]
    inverts = [c.get("inversions", 0) % 2 for c in chains]
    longest = max(lengths)
    cycles = 2 * max(longest, 1) + margin
    with open(path, "w") as out:
        out.write("// Generated by scripts/scan_chains.py from the netlist under test\n")
        out.write("package scan_flush_pkg;\n")
        out.write(f"  localparam int Chains = {len(chains)};\n")
        out.write(f"  localparam int Cycles = {cycles};\n")
        out.write(f"  localparam int Window = {margin // 2};\n")
        out.write("  localparam int ChainLength [Chains] = '{" + ", ".join(map(str, lengths)) + "};\n")
        out.write("  localparam bit ChainInverts [Chains] = '{" + ", ".join(map(str, inverts)) + "};\n")
        out.write("endpackage\n")


def write_wrapper(path, name, module, chains):
    ports = module["ports"]
    for needed in ("clk", "scan_en", "scan_in", "scan_out"):
        if needed not in ports:
            raise ChainError(f"{name} has no port {needed}")
    lines = []
    for port, info in ports.items():
        if port in ("clk", "ring_clk", "scan_en", "scan_in", "scan_out"):
            lines.append(f"    .{port} ({port})")
        elif info["direction"] == "input":
            lines.append(f"    .{port} ('0)")
        else:
            lines.append(f"    .{port} ()")
    with open(path, "w") as out:
        out.write("// Generated by scripts/scan_chains.py from the netlist under test\n")
        out.write("module scan_dut (\n")
        out.write("  input  logic clk,\n  input  logic ring_clk,\n  input  logic scan_en,\n")
        out.write(f"  input  logic [{chains - 1}:0] scan_in,\n")
        out.write(f"  output logic [{chains - 1}:0] scan_out\n);\n\n")
        out.write(f"  {name} u_dut (\n")
        out.write(",\n".join(lines))
        out.write("\n  );\n\nendmodule\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("json", help="netlist in Yosys JSON")
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", action="append", default=[],
                        help="MODULE=CHAINS.json of a hardened block inside the top")
    parser.add_argument("--table", required=True, help="chain table to write (JSON)")
    parser.add_argument("--package", help="flush package to write")
    parser.add_argument("--wrapper", help="DUT wrapper to write")
    parser.add_argument("--margin", type=int, default=256)
    args = parser.parse_args()

    try:
        with open(args.json) as handle:
            design = json.load(handle)
        if args.top not in design["modules"]:
            raise ChainError(f"no module {args.top} in {args.json}")
        module = design["modules"][args.top]

        partitions = {}
        for entry in args.partition:
            kind, table = entry.split("=", 1)
            with open(table) as handle:
                inner = json.load(handle)
            partitions[kind] = {c["chain"]: c for c in inner["chains"]}

        netlist = Netlist(module, partitions)
        chains, off_chain = trace_all(netlist, "scan_in", "scan_out")
    except (ChainError, OSError, KeyError, ValueError) as error:
        print(f"scan_chains: FAIL, {error}")
        return 1

    broken = [c for c in chains if "error" in c]
    with open(args.table, "w") as out:
        json.dump({"top": args.top, "chains": chains, "off_chain": off_chain}, out, indent=1)

    partition_count = sum(1 for c in module["cells"].values() if c["type"] in partitions)
    print(f"scan_chains: {args.top}, {len(netlist.scan_flops)} scan flops in the module, "
          f"{partition_count} partition instances, {len(chains)} chains")
    print(f"{'chain':>5}  {'length':>6}  {'inversions':>10}  {'repeaters':>9}  first and last flop")
    for c in chains:
        if "error" in c:
            print(f"{c['chain']:>5}  {'-':>6}  {'-':>10}  {'-':>9}  {c['error']}")
        else:
            print(f"{c['chain']:>5}  {c['length']:>6}  {c['inversions']:>10}  {c['repeaters']:>9}  "
                  f"{c['first']} .. {c['last']}")

    try:
        if args.package:
            write_package(args.package, chains, args.margin)
        if args.wrapper:
            write_wrapper(args.wrapper, args.top, module, len(chains))
    except ChainError as error:
        print(f"scan_chains: FAIL, {error}")
        return 1

    status = 0
    if broken:
        print(f"scan_chains: FAIL, {len(broken)} of {len(chains)} chains broken in the netlist")
        status = 1
    if off_chain:
        print(f"scan_chains: FAIL, {len(off_chain)} scan flops on no chain, first {off_chain[0]}")
        status = 1
    if status == 0:
        lengths = [c["length"] for c in chains]
        print(f"scan_chains: {len(chains)} chains traced, lengths {min(lengths)} to {max(lengths)}")
    return status


if __name__ == "__main__":
    sys.exit(main())
