#!/usr/bin/env python3
import argparse
import csv
import re
import sys
import tkinter

# SETTINGS
# The floorplan settings are Tcl, so they are read by a Tcl interpreter. The partition's
# settings reach the top through its core edge order.
def read_settings(path, part_views):
    tcl = tkinter.Tcl()
    tcl.eval("set platform {}")
    tcl.eval(f"set ::env(PART_VIEWS) {{{part_views}}}")
    tcl.eval(f"source {{{path}}}")
    return tcl


def tcl_list(tcl, value):
    return [str(item) for item in tcl.splitlist(value)]


def setting(tcl, name):
    if not int(tcl.eval(f"info exists ::{name}")):
        raise SystemExit(f"FAIL settings: no {name} in the settings")
    return tcl.eval(f"set ::{name}")


# ORDER LISTS
# As in the floorplan script: a bus expands to its bits, lowest first, a range takes those bits
# only, and a braced group interleaves its buses bit by bit.
def bus_bits(name, ports):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if match:
        base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
        return [f"{base}[{index}]" for index in range(low, high + 1)]
    if name in ports:
        return [name]
    bits = []
    for port in ports:
        match = re.fullmatch(re.escape(name) + r"\[(\d+)\]", port)
        if match:
            bits.append((int(match.group(1)), port))
    if not bits:
        raise SystemExit(f"FAIL settings: no port matches {name}")
    return [port for index, port in sorted(bits)]


def expand_order(tcl, order, ports):
    pins = []
    for entry in tcl_list(tcl, order):
        group = tcl_list(tcl, entry)
        if len(group) == 1:
            pins += bus_bits(group[0], ports)
            continue
        buses = [bus_bits(bus, ports) for bus in group]
        for index in range(max(len(bus) for bus in buses)):
            pins += [bus[index] for bus in buses if index < len(bus)]
    return pins


# EXPECTED EDGES
def partition_edge(tcl, part_tcl, ports, indexes):
    pins = []
    for index in indexes:
        prefix = f"core{index}_"
        names = {"core_" + port[len(prefix):] for port in ports if port.startswith(prefix)}
        order = expand_order(part_tcl, setting(part_tcl, "core_edge_order"), names)
        pins += [prefix + pin[len("core_"):] for pin in order]
    return pins


def expected_edges(level, tcl, part_tcl, ports):
    if level == "pyu_part":
        layer = setting(tcl, "pin_layer")
        return {
            "north": (expand_order(tcl, setting(tcl, "core_edge_order"), ports), layer),
            "south": (expand_order(tcl, setting(tcl, "spine_edge_order"), ports), layer),
        }
    core_layer = setting(tcl, "core_pin_layer")
    side_layer = setting(tcl, "side_pin_layer")
    return {
        "north": (partition_edge(tcl, part_tcl, ports, range(0, 4)), core_layer),
        "south": (partition_edge(tcl, part_tcl, ports, range(4, 8)), core_layer),
        "west": (expand_order(tcl, setting(tcl, "west_edge_order"), ports), side_layer),
        "east": (expand_order(tcl, setting(tcl, "east_edge_order"), ports), side_layer),
    }


# PLACED EDGES
# North and south edges read west to east, west and east edges north to south.
def placed_edges(path, level):
    edges = {}
    with open(path, newline="") as file:
        rows = list(csv.DictReader(file))
    if not rows:
        raise SystemExit(f"FAIL pins: {path} holds no pin")
    for row in rows:
        if row.get("level") != level:
            raise SystemExit(f"FAIL pins: {path} has a row of another level: {row}")
        try:
            x, y = float(row["x_um"]), float(row["y_um"])
        except (KeyError, TypeError, ValueError):
            raise SystemExit(f"FAIL pins: {path} has a row that is not read: {row}")
        key = x if row["edge"] in ("north", "south") else -y
        edges.setdefault(row["edge"], []).append((key, row["pin"], row["layer"]))
    return {edge: sorted(pins) for edge, pins in edges.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--part-settings", default="flow/settings/pyu_part.tcl")
    parser.add_argument("--part-views", default="build/pyu_part/views")
    arguments = parser.parse_args()

    placed = placed_edges(arguments.pins, arguments.level)
    ports = {pin for pins in placed.values() for key, pin, layer in pins}
    tcl = read_settings(arguments.settings, arguments.part_views)
    part_tcl = read_settings(arguments.part_settings, arguments.part_views)
    expected = expected_edges(arguments.level, tcl, part_tcl, ports)

    failures = 0
    for edge in sorted(set(expected) | set(placed)):
        order, layer = expected.get(edge, ([], ""))
        found = placed.get(edge, [])
        names = [pin for key, pin, pin_layer in found]
        wrong_layer = [pin for key, pin, pin_layer in found if pin_layer != layer]
        if names == order and not wrong_layer:
            print(f"PASS {edge:<5} {len(names)} pins in the settings' order on {layer}")
            continue
        failures += 1
        if wrong_layer:
            print(f"FAIL {edge:<5} {len(wrong_layer)} pins off {layer}, first {wrong_layer[0]}")
        if names != order:
            first = next((index for index, (a, b) in enumerate(zip(names, order)) if a != b), min(len(names), len(order)))
            placed_pin = names[first] if first < len(names) else "none"
            expected_pin = order[first] if first < len(order) else "none"
            print(f"FAIL {edge:<5} {len(names)} pins placed, {len(order)} in the settings, "
                  f"first difference at {first}: {placed_pin} placed, {expected_pin} expected")
    print(f"{failures} checks failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
