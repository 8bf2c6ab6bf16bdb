#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import re
import struct
import sys
import tomllib
import zlib

# The specification's drop limit stands at 1.25 times each mode's peak, and a static drop
# scales with the current.
PEAK_FACTOR = 1.25
NETS = ("VDD", "VSS")


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# FUNCTIONAL DROP
# The sign-off run's own figures, from its report, which must name the layout handed off.
def functional(arguments):
    report_path = f"{arguments.results}/report.json"
    try:
        with open(report_path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        fail(f"the sign-off report {report_path} cannot be read ({error})")
    judged = report.get("inputs", {}).get(f"build/{arguments.level}/final.def")
    if judged is None:
        fail(f"{report_path} names no build/{arguments.level}/final.def among its inputs")
    if judged != sha256(arguments.layout):
        fail(f"{report_path} judged another layout than {arguments.layout}")
    ir = report.get("checks", {}).get("ir")
    power = report.get("checks", {}).get("power")
    if not ir or not power or "power_mw" not in report.get("figures", {}):
        fail(f"{report_path} has no ir or power check, or no power figure")

    drops = {}
    for item in ir.get("items", []):
        match = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        if not match:
            continue
        found = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)",
                         item.get("text", ""))
        if not found:
            fail(f"{report_path}: the ir item {item.get('name')} is not read: {item.get('text')}")
        share, limit, millivolts, where, x, y = found.groups()
        drops[match.group(1)] = dict(share=float(share), millivolts=float(millivolts), where=where,
                                     x=float(x), y=float(y), limit=float(limit), status=item.get("status"))
    missing = [net for net in NETS if net not in drops]
    if missing:
        fail(f"{report_path} gives no drop for {' '.join(missing)}")

    with open(f"signoff/{arguments.level}.toml", "rb") as file:
        settings = tomllib.load(file).get("power", {})
    workload = settings.get("workload", "the workload run")
    figures = report["figures"]
    window = ""
    if "from_ns" in settings and "to_ns" in settings:
        start = figures.get(f"bench_{settings['from_ns']}", settings["from_ns"])
        end = figures.get(f"bench_{settings['to_ns']}", settings["to_ns"])
        window = f" from {start:g} to {end:g} ns"
    total = [item["text"] for item in power.get("items", []) if item.get("name") == "total"]
    basis = (f"Functional peak: the testbench's sustained workload ({workload}{window}), "
             f"{figures['power_mw']:.2f} mW at this level as sign-off's power check gives it "
             f"({total[0] if total else 'no total item'}), with macros at "
             f"{figures.get('macro_power_mw', 0.0):.2f} mW. The drop is sign-off's ir check at that power.")
    maps = {net: f"{arguments.results}/ir/{net}.voltage.csv" for net in NETS}
    return drops, basis, maps, report.get("verdict", "none")


# SHIFT DROP
# The project's own check, whose log must end with its count of failures and hold both nets.
def shift(arguments):
    try:
        with open(arguments.log) as file:
            lines = file.read().splitlines()
    except OSError as error:
        fail(f"the shift drop log cannot be read ({error})")
    if not lines or not re.fullmatch(r"\d+ checks failed", lines[-1]):
        fail(f"{arguments.log} does not end with the check's count of failures")
    if any(line.startswith("TRIAL ") for line in lines):
        fail(f"{arguments.log} is a trial on estimated wires")
    peak = None
    drops = {}
    for line in lines:
        found = re.match(r"INFO shift peak ([\d.]+) mW, (\d+) scan cells toggling ([\d.]+) a period of (\S+) \(([\d.eE+-]+)\)", line)
        if found:
            peak = found.groups()
        found = re.match(r"(PASS|FAIL) drop_(\w+) +([\d.]+)% of ([\d.]+) V \(([\d.]+) mV at (\S+), ([-\d.]+) ([-\d.]+) um\)"
                         r", fed at (.+), at most ([\d.]+)%$", line)
        if found:
            status, net, share, supply, millivolts, where, x, y, fed, limit = found.groups()
            drops[net] = dict(share=float(share), millivolts=float(millivolts), where=where, x=float(x), y=float(y),
                              limit=float(limit), status=status.lower())
        elif re.match(r"(PASS|FAIL) drop_", line):
            fail(f"{arguments.log} has a drop line that is not read: {line}")
    missing = [net for net in NETS if net not in drops]
    if peak is None or missing:
        fail(f"{arguments.log} gives no shift peak or no drop for {' '.join(missing)}")
    milliwatts, cells, toggle, clock, period = peak
    basis = (f"Shift peak: every clock gate open and the scan cells toggling {float(toggle):g} times a period of "
             f"{clock} ({float(period):g} ps), {cells} scan cells, {float(milliwatts):.2f} mW at this level at the "
             f"typical corner, partitions included at their own shift peak. The drop is the project's shift-mode "
             f"drop check at that power.")
    maps = {net: f"{arguments.results}/{net}.voltage.csv" for net in NETS}
    return drops, basis, maps, lines[-1]


# VOLTAGE MAP
# Each pixel holds the worst drop of the pins under it, blue for none and red for the worst.
def read_map(path, nominal):
    points = []
    try:
        with open(path, newline="") as file:
            reader = csv.reader(file)
            header = next(reader)
            if header[3:6] != ["X location", "Y location", "Voltage"]:
                fail(f"{path} has an unknown header: {header}")
            for row in reader:
                try:
                    points.append((float(row[3]), float(row[4]), abs(float(row[5]) - nominal)))
                except (IndexError, ValueError):
                    fail(f"{path} has a line that is not read: {row}")
    except (OSError, StopIteration) as error:
        fail(f"the voltage map {path} cannot be read ({error})")
    if not points:
        fail(f"{path} holds no voltage")
    return points


def colour(fraction):
    stops = [(0.0, (40, 40, 160)), (0.35, (40, 170, 200)), (0.6, (90, 200, 70)), (0.8, (240, 200, 40)),
             (1.0, (210, 30, 30))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in rows)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


# Bins are at least 1 um, about four cell rows, so that the rows of pins leave no gaps, and
# each bin is drawn as a square block of pixels.
def draw_map(points, path, width=480):
    x_high = max(x for x, y, drop in points)
    y_high = max(y for x, y, drop in points)
    columns = max(1, min(160, int(x_high)))
    rows = max(1, round(columns * y_high / x_high))
    scale = max(1, width // columns)
    worst = max(drop for x, y, drop in points) or 1.0
    grid = [[None] * columns for _ in range(rows)]
    for x, y, drop in points:
        column = min(columns - 1, int(x / x_high * columns))
        row = min(rows - 1, int((1 - y / y_high) * rows))
        if grid[row][column] is None or drop > grid[row][column]:
            grid[row][column] = drop
    pixels = []
    for row in grid:
        line = [pixel for value in row for pixel in [(255, 255, 255) if value is None else colour(value / worst)] * scale]
        pixels += [line] * scale
    width = columns * scale
    pixels += [[(255, 255, 255)] * width] * 6
    pixels += [[colour(column / (width - 1)) for column in range(width)]] * 12
    write_png(path, width, len(pixels), pixels)
    return worst


# TABLE
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["functional", "shift"])
    parser.add_argument("--level", required=True)
    parser.add_argument("--results", required=True, help="the sign-off run's folder, or the shift check's")
    parser.add_argument("--layout", help="the DEF that the sign-off run must have judged")
    parser.add_argument("--log", help="the shift check's log")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--out", required=True, help="path and stem of the table and pictures")
    arguments = parser.parse_args()

    mode = "func" if arguments.kind == "functional" else "shift"
    drops, basis, maps, verdict = functional(arguments) if arguments.kind == "functional" else shift(arguments)
    basis += (" The SRAMs count the specification's estimate of their power (3.5 mW accessed every cycle, 0.2 mW"
              " idle), so these figures are estimates.")
    stem = arguments.out.rsplit("/", 1)[-1]
    scales = {}
    for net in NETS:
        points = read_map(maps[net], arguments.supply if net == "VDD" else 0.0)
        scales[net] = draw_map(points, f"{arguments.out}_{net}.png")

    title = f"{arguments.level}, {mode} mode: static IR drop"
    lines = [title, "=" * len(title), "", basis, "",
             f"The specification's limit is 3% a rail at {PEAK_FACTOR:g} times the mode's peak, and this level's "
             f"share at the peak is {drops['VDD']['limit']:g}%. The last column scales the drop at the peak by "
             f"{PEAK_FACTOR:g}, as a static drop follows the current. The pictures {stem}_VDD.png and "
             f"{stem}_VSS.png show the worst drop of the pins in each pixel, from blue (none) to red (the worst "
             f"pin), with the scale below.", "",
             ".. list-table::", "   :header-rows: 1", "",
             "   * - Net", "     - Worst drop (mV)", "     - Share of 0.7 V at the peak", "     - Worst cell",
             "     - At (um)", "     - Picture scale (mV)", "     - Against the level's share",
             f"     - Share at {PEAK_FACTOR:g} x peak"]
    for net in NETS:
        drop = drops[net]
        lines += [f"   * - {net}", f"     - {drop['millivolts']:.2f}", f"     - {drop['share']:.3f}%",
                  f"     - ``{drop['where']}``", f"     - {drop['x']:.1f}, {drop['y']:.1f}",
                  f"     - 0 to {scales[net] * 1e3:.2f}", f"     - {drop['status']}",
                  f"     - {drop['share'] * PEAK_FACTOR:.3f}%"]
    lines += ["", f"Source: {arguments.results} ({verdict}).", ""]
    with open(f"{arguments.out}.rst", "w") as file:
        file.write("\n".join(lines))
    for net in NETS:
        print(f"INFO {arguments.level} {mode} {net} {drops[net]['millivolts']:.2f} mV, {drops[net]['share']:.3f}% "
              f"at the peak, {drops[net]['status']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
