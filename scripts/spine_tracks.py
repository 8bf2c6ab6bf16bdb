#!/usr/bin/env python3
import argparse
import collections
import re
import sys

HORIZONTAL = ("M2", "M4", "M6")
PITCH_UM = {"M2": 0.036, "M4": 0.048, "M6": 0.064}
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def fail(message):
    print(f"FAIL spine_tracks: {message}")
    sys.exit(1)


def read_partitions(text, master):
    places = re.findall(r"-\s+(\S+)\s+" + re.escape(master) + r"\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(\d+)\s+(\d+)\s*\)\s+(\S+)", text)
    if len(places) != 8:
        fail(f"expected eight {master} instances in the DEF, found {len(places)}")
    return [(name, int(x), int(y), orient) for name, x, y, orient in places]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, help="the partition's abstract")
    parser.add_argument("--plan", required=True, help="the partition's plan.tcl with its corridor")
    parser.add_argument("--master", default="pyu_part")
    arguments = parser.parse_args()

    text = open(arguments.def_file).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", open(arguments.lef).read())
    corridor = re.search(r"set corridor \{(\S+) (\S+) (\S+) (\S+)\}", open(arguments.plan).read())
    if not units or not size or not corridor:
        fail("no units in the DEF, size in the LEF or corridor in the plan")
    scale = int(units.group(1))
    width, height = float(size.group(1)), float(size.group(2))
    depth = float(corridor.group(4)) - float(corridor.group(2))

    # REGIONS
    # The north row stands upright with its spine edge at the bottom, the south row flipped.
    parts = read_partitions(text, arguments.master)
    north = [p for p in parts if p[3] == "N"]
    south = [p for p in parts if p[3] == "FS"]
    if len(north) != 4 or len(south) != 4:
        fail("expected four upright and four flipped partitions")
    north_y = min(p[2] for p in north) / scale
    south_top = max(p[2] for p in south) / scale + height
    regions = {
        "channel": (south_top, north_y),
        "north corridor": (north_y, north_y + depth),
        "south corridor": (south_top - depth, south_top),
    }
    columns = sorted({p[1] / scale for p in north})
    cuts = [("west column edge", columns[0] - 0.5)]
    cuts += [(f"column {index}", x + width / 2) for index, x in enumerate(columns)]

    # WIRES
    start = text.find("\nNETS ")
    end = text.find("END NETS", start)
    if start < 0 or end < 0:
        fail("no NETS section in the DEF")
    count = collections.Counter()
    for net in text[start:end].split(";"):
        for segment in re.split(r"\+ ROUTED|\bNEW\b", net)[1:]:
            words = segment.split()
            if not words or words[0] not in HORIZONTAL:
                continue
            previous = None
            for x, y in POINT.findall(segment):
                if previous is None:
                    current = (float(x) / scale, float(y) / scale)
                else:
                    current = (previous[0] if x == "*" else float(x) / scale,
                               previous[1] if y == "*" else float(y) / scale)
                    if abs(current[1] - previous[1]) < 1e-9:
                        low, high = sorted((previous[0], current[0]))
                        for label, cut in cuts:
                            if low < cut < high:
                                for region, (bottom, top) in regions.items():
                                    if bottom <= current[1] <= top:
                                        count[(label, region, words[0])] += 1
                previous = current

    # REPORT
    # A corridor lies over a partition, which leaves only M6 to the top there.
    print(f"{'cut':18s} {'region':15s} " + " ".join(f"{layer:>13s}" for layer in HORIZONTAL) + "  total")
    for label, cut in cuts:
        for region, (bottom, top) in regions.items():
            over_partition = region != "channel" and label != "west column edge"
            cells = []
            for layer in HORIZONTAL:
                tracks = 0 if over_partition and layer != "M6" else int((top - bottom) / PITCH_UM[layer])
                cells.append(f"{count[(label, region, layer)]:5d} of {tracks:5d}")
            total = sum(count[(label, region, layer)] for layer in HORIZONTAL)
            print(f"{label:18s} {region:15s} " + " ".join(cells) + f"  {total:5d}")
    print(f"INFO spine regions: channel {regions['channel'][0]:.3f} to {regions['channel'][1]:.3f} um, "
          f"corridors {depth:.3f} um deep, tracks counted at the layers' pitch before supply straps")


if __name__ == "__main__":
    main()
