#!/usr/bin/env python3

import re
import sys
from pathlib import Path

TAKER = r"\g_pair[2].u_gate.u_icg"
GIVER = r"\g_pair[1].u_gate.u_icg"


def statement(text, name):
    found = re.search(r"\s" + re.escape(name) + r"\s+\(", text)
    if found is None:
        sys.exit(f"scan_gate_swap: {name} not found")
    return found.start(), text.index(";", found.start())


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: scan_gate_swap.py NETLIST OUT")
    source, target = sys.argv[1:]
    text = Path(source).read_text()

    # Phase 2's gate takes phase 1's enable, so partitions 4 and 5 shift one clk period early
    # and take their capture pulses as phase 1 does.
    start, end = statement(text, GIVER)
    enable = re.search(r"\.ENA\(([^)]*)\)", text[start:end])
    if enable is None:
        sys.exit(f"scan_gate_swap: {GIVER} has no ENA pin")
    start, end = statement(text, TAKER)
    rewired, count = re.subn(r"\.ENA\([^)]*\)", lambda _: f".ENA({enable.group(1)})", text[start:end])
    if count != 1:
        sys.exit(f"scan_gate_swap: {TAKER} has {count} ENA pins")
    Path(target).write_text(text[:start] + rewired + text[end:])
    print(f"scan_gate_swap: {TAKER} takes ENA from {enable.group(1).strip()}")


if __name__ == "__main__":
    main()
