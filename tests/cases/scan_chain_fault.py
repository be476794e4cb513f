#!/usr/bin/env python3
# ============================================================================
# scan_chain_fault.py  Bad input: one planted scan fault in a netlist
# ============================================================================
#
# Usage: tests/cases/scan_chain_fault.py swap|cut NETLIST OUTPUT
# swap exchanges the scan inputs of two flops a quarter and three quarters
# down the netlist, which crosses two chains. cut ties the scan input of the
# flop in the middle of the netlist low, which breaks its chain.

import re
import sys

SCAN_INPUT = re.compile(r"\.SI\((\s*[^()]*?\s*)\)")
INSTANCE = re.compile(r"\n\s*(SDF\w+)\s+(\S+)\s*\(")


def owner(text, position):
    found = None
    for found in INSTANCE.finditer(text, max(0, position - 2000), position):
        pass
    return found.group(2) if found else "?"


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("swap", "cut"):
        print("usage: scan_chain_fault.py swap|cut NETLIST OUTPUT")
        return 2
    fault, source, target = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()

    matches = list(SCAN_INPUT.finditer(text))
    if len(matches) < 4:
        print(f"scan_chain_fault: only {len(matches)} scan inputs in {source}")
        return 1

    if fault == "swap":
        first = matches[len(matches) // 4]
        second = matches[3 * len(matches) // 4]
        edits = [(first, second.group(1)), (second, first.group(1))]
    else:
        middle = matches[len(matches) // 2]
        edits = [(middle, "1'b0")]

    for match, net in edits:
        print(f"scan_chain_fault: {fault}, {owner(text, match.start())}/SI now on {net.strip()}")
    for match, net in sorted(edits, key=lambda edit: edit[0].start(), reverse=True):
        text = text[:match.start(1)] + net + text[match.end(1):]

    with open(target, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
