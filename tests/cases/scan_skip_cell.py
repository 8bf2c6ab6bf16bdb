#!/usr/bin/env python3

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "tb" / "gate"))
import scan_chains  # noqa: E402

CHAIN = 2
POSITION = 100                          # counted from scan_in


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: scan_skip_cell.py NETLIST TOP OUT")
    source, top, target = sys.argv[1:]
    modules = scan_chains.parse(source)
    scan_chains.link(modules)
    module = modules[top]
    names = []
    cells, _, _ = scan_chains.trace(modules, module, f"scan_out[{CHAIN}]", names)
    if cells is None or cells <= POSITION:
        sys.exit(f"scan_skip_cell: chain {CHAIN} cannot be traced to cell {POSITION + 1}")
    order = list(reversed(names))
    skipped = module.instances[order[POSITION - 1]]
    taker = module.instances[order[POSITION]]

    # The cell after the skipped one takes its scan input from the skipped cell's own, so the
    # chain is one cell shorter and the skipped cell keeps only its functional loads.
    text = Path(source).read_text()
    found = re.search(r"\s" + re.escape(taker.name) + r"\s+\(", text)
    if found is None:
        sys.exit(f"scan_skip_cell: {taker.name} not found in {source}")
    start = found.start()
    end = text.index(";", start)
    net = skipped.pins["SI"][0]
    statement, count = re.subn(r"\.SI\([^)]*\)", f".SI({net}{' ' if net.startswith(chr(92)) else ''})", text[start:end])
    if count != 1:
        sys.exit(f"scan_skip_cell: {taker.name} has {count} SI pins")
    Path(target).write_text(text[:start] + statement + text[end:])
    print(f"scan_skip_cell: chain {CHAIN} skips cell {POSITION} ({skipped.name}), "
          f"cell {POSITION + 1} takes SI from {net}")


if __name__ == "__main__":
    main()
