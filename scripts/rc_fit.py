#!/usr/bin/env python3
"""Fit of the flow's wire estimates against extraction, from the outputs of scripts/rc_fit.tcl.

The layout tool's estimate is linear in the layer values, so the estimates with one layer at 1 and
the rest at 0 (the units step) give each net's global-route length on every routing layer and its
via count on every via layer. Each net's extracted capacitance (couplings counted to ground, as
the timer counts them) and resistance (the sum of its resistors) are then fitted as sums over the
layers, for clock nets and signal nets apart.
"""
import argparse
import math
import os
import re
import sys

import numpy

LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
VIAS = ("V1", "V2", "V3", "V4", "V5", "V6", "V7")
# The session's units are those of the ASAP7 libraries: fF and kohm, per um for a routing layer.
FF_PER_PF = 1000.0
OHM_PER_KOHM = 1000.0


def fail(message):
    print(f"FAIL rc_fit: {message}")
    sys.exit(1)


def read_spef(path, with_pins=False):
    """{net: (capacitance pF, resistance ohm, pins)} with each net's total and its resistors' sum."""
    names = {}
    nets = {}
    net = None
    section = None
    cap = res = 0.0
    pins = []
    with open(path) as file:
        for line in file:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and not line.startswith("*D_NET"):
                    parts = line.split()
                    if len(parts) == 2 and parts[0][1:].isdigit():
                        names[parts[0]] = parts[1].replace("\\", "")
                        continue
                if line.strip() == "":
                    continue
                section = None
            if line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                net = names.get(key, key)
                cap = float(total)
                res = 0.0
                pins = []
                section = None
            elif net is None:
                continue
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                nets[net] = (cap, res, frozenset(pins) if with_pins else None)
                net = None
                section = None
            elif section == "res":
                parts = line.split()
                if len(parts) >= 4:
                    res += float(parts[3])
            elif section == "conn" and with_pins:
                parts = line.split()
                if len(parts) >= 2 and parts[0] in ("*I", "*P"):
                    pin = parts[1]
                    head, _, tail = pin.partition(":")
                    pins.append(names.get(head, head) + (":" + tail if tail else ""))
    return nets


def read_arrivals(path):
    found = {}
    with open(path) as file:
        for line in file:
            pin, ss, ff = line.split()
            found[pin] = (float(ss), float(ff))
    return found


def read_slacks(path):
    found = {}
    with open(path) as file:
        for line in file:
            key, value = line.split()
            found[key] = float(value)
    return found


def read_values(path):
    """Layer values of a Tcl file of set_layer_rc lines: {layer: (res, cap)}, {via: res}."""
    layers = {}
    vias = {}
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words or words[0] != "set_layer_rc" or "-corner" in words:
                continue
            options = dict(zip(words[1::2], words[2::2]))
            if "-layer" in options:
                old = layers.get(options["-layer"], (0.0, 0.0))
                layers[options["-layer"]] = (float(options.get("-resistance", old[0])),
                                             float(options.get("-capacitance", old[1])))
            elif "-via" in options:
                vias[options["-via"]] = float(options["-resistance"])
    return layers, vias


def solve(matrix, target, prior, weight, rows_weight=None):
    """Least squares of matrix @ x = target, each x drawn to its prior by weight times its column's
    size, so that a layer that the nets hardly use keeps the prior; no value below 0. A layer with
    under 1% of the length keeps the prior outright."""
    if rows_weight is not None:
        matrix = matrix * numpy.sqrt(rows_weight)[:, None]
        target = target * numpy.sqrt(rows_weight)
    used = matrix.sum(axis=0) >= 0.01 * matrix.sum()
    values = prior.astype(float).copy()
    target = target - matrix[:, ~used] @ prior[~used]
    free = list(numpy.flatnonzero(used))
    while free:
        scale = numpy.sqrt((matrix[:, free] ** 2).sum(axis=0))
        rows = numpy.vstack([matrix[:, free], numpy.diag(weight * scale)])
        goal = numpy.concatenate([target, weight * scale * prior[free]])
        solution = numpy.linalg.lstsq(rows, goal, rcond=None)[0]
        if (solution >= 0).all():
            values[free] = solution
            break
        values[free[int(numpy.argmin(solution))]] = 0.0
        free.remove(free[int(numpy.argmin(solution))])
    return values


def spread(estimate, extracted):
    """Sum ratio, mean and RMS of the per-net relative error, in percent."""
    ratio = estimate / extracted
    return (100.0 * (estimate.sum() / extracted.sum() - 1.0), 100.0 * (ratio.mean() - 1.0),
            100.0 * math.sqrt(((ratio - 1.0) ** 2).mean()))


def read_level(name, folder, spef, estimate_names):
    """Each shared net's global-route lengths, vias and extracted totals, and the estimates."""
    extracted = read_spef(spef, with_pins=True)
    units = {unit: read_spef(os.path.join(folder, f"unit_{unit}.spef")) for unit in LAYERS + VIAS}
    clocks = set()
    with open(os.path.join(folder, "clock_nets.txt")) as file:
        for line in file:
            clocks.add(line.split()[0])
    estimates = {estimate: read_spef(os.path.join(folder, f"estimate_{estimate}_SS.spef"), with_pins=True)
                 for estimate in estimate_names}
    # Nets that global route and the final layout share with the same pins and that have wire.
    reference = estimates[estimate_names[0]] if estimate_names else None
    nets = []
    for net, (cap, res, pins) in extracted.items():
        if net not in units["M2"] or cap <= 0 or res <= 0:
            continue
        if reference is not None and (net not in reference or reference[net][2] != pins):
            continue
        if sum(units[layer][net][0] for layer in LAYERS) <= 0:
            continue
        nets.append(net)
    if not nets:
        fail(f"{name}: no net is shared by global route and extraction")
    # The estimator prices capacitance and resistance on lengths of its own for each: pin stubs
    # count for the one and not the other. Each is fitted on its own.
    level = {
        "name": name, "folder": folder, "count": len(extracted),
        "lengths": numpy.array([[units[layer][net][0] * FF_PER_PF for layer in LAYERS] for net in nets]),
        "lengths_r": numpy.array([[units[layer][net][1] / OHM_PER_KOHM for layer in LAYERS] for net in nets]),
        "vias": numpy.array([[units[via][net][1] / OHM_PER_KOHM for via in VIAS] for net in nets]),
        "cap": numpy.array([extracted[net][0] * FF_PER_PF for net in nets]),
        "res": numpy.array([extracted[net][1] / OHM_PER_KOHM for net in nets]),
        "clock": numpy.array([net in clocks for net in nets]),
        "estimates": {estimate: (numpy.array([values[net][0] * FF_PER_PF for net in nets]),
                                 numpy.array([values[net][1] / OHM_PER_KOHM for net in nets]))
                      for estimate, values in estimates.items()},
    }
    return level


def pooled(levels, key):
    return numpy.concatenate([level[key] for level in levels])


def report_level(level, cases):
    clock = level["clock"]
    print(f"INFO {level['name']}: {len(clock)} nets shared ({clock.sum()} clock, {(~clock).sum()} signal) "
          f"of {level['count']} extracted")
    print(f"INFO {level['name']} {'layer':6s} {'clock um':>10s} {'signal um':>10s}")
    for index, layer in enumerate(LAYERS):
        print(f"INFO {level['name']} {layer:6s} {level['lengths'][clock, index].sum():10.1f} "
              f"{level['lengths'][~clock, index].sum():10.1f}")
    print(f"INFO {level['name']} {'net totals, % over extraction':30s} {'class':6s} {'C sum':>7s} {'C mean':>7s} "
          f"{'C rms':>7s} {'R sum':>7s} {'R mean':>7s} {'R rms':>7s}")
    for label, rows in (("clock", clock), ("signal", ~clock)):
        for name, cap, res, via in cases:
            c = spread(level["lengths"][rows] @ cap, level["cap"][rows])
            r = spread(level["lengths_r"][rows] @ res + level["vias"][rows] @ via, level["res"][rows])
            print(f"INFO {level['name']} {name:30s} {label:6s} {c[0]:+7.1f} {c[1]:+7.1f} {c[2]:7.1f} "
                  f"{r[0]:+7.1f} {r[1]:+7.1f} {r[2]:7.1f}")
        for name, (cap, res) in level["estimates"].items():
            c = spread(cap[rows], level["cap"][rows])
            r = spread(res[rows], level["res"][rows])
            print(f"INFO {level['name']} {'estimate ' + name:30s} {label:6s} {c[0]:+7.1f} {c[1]:+7.1f} {c[2]:7.1f} "
                  f"{r[0]:+7.1f} {r[1]:+7.1f} {r[2]:7.1f}")

    # Register clock arrivals and worst slacks of the estimates against extraction, in ps.
    folder = level["folder"]
    arrivals = read_arrivals(os.path.join(folder, "arrivals_extracted.txt"))
    slacks = read_slacks(os.path.join(folder, "slacks_extracted.txt"))
    print(f"INFO {level['name']} {'timing, ps':30s} {'mean SS':>8s} {'mean FF':>8s} {'d SS':>7s} {'d SS min':>8s} "
          f"{'d SS max':>8s} {'setup SS':>8s} {'hold SS':>8s} {'hold FF':>8s}")
    base = numpy.array(list(arrivals.values()))
    print(f"INFO {level['name']} {'extracted':30s} {base[:, 0].mean():8.1f} {base[:, 1].mean():8.1f} {'':7s} "
          f"{'':8s} {'':8s} {slacks['setup_SS']:8.1f} {slacks['hold_SS']:8.1f} {slacks['hold_FF']:8.1f}")
    for name in level["estimates"]:
        found = read_arrivals(os.path.join(folder, f"arrivals_{name}.txt"))
        pins = [pin for pin in arrivals if pin in found]
        ours = numpy.array([found[pin] for pin in pins])
        delta = ours[:, 0] - numpy.array([arrivals[pin][0] for pin in pins])
        other = read_slacks(os.path.join(folder, f"slacks_{name}.txt"))
        print(f"INFO {level['name']} {'estimate ' + name:30s} {ours[:, 0].mean():8.1f} {ours[:, 1].mean():8.1f} "
              f"{delta.mean():+7.1f} {delta.min():+8.1f} {delta.max():+8.1f} {other['setup_SS']:8.1f} "
              f"{other['hold_SS']:8.1f} {other['hold_FF']:8.1f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "DIR", "SPEF"),
                        help="a level, the RC_FIT_DIR of scripts/rc_fit.tcl and its extracted final.spef")
    parser.add_argument("--platform", required=True, help="the platform's setRC.tcl, the prior")
    parser.add_argument("--estimates", nargs="*", default=[], help="names of estimate steps to judge")
    parser.add_argument("--weight", type=float, default=0.05)
    parser.add_argument("--fit", help="Tcl file to write the fitted values to")
    parser.add_argument("--fit-kind", default="shared", choices=("clock", "signal", "all", "shared"),
                        help="the fit whose layer values the file sets")
    arguments = parser.parse_args()

    levels = [read_level(name, folder, spef, arguments.estimates) for name, folder, spef in arguments.level]
    platform_layers, platform_vias = read_values(arguments.platform)
    prior_c = numpy.array([platform_layers[layer][1] for layer in LAYERS])
    prior_r = numpy.array([platform_layers[layer][0] for layer in LAYERS])
    prior_v = numpy.array([platform_vias[via] for via in VIAS])
    lengths = pooled(levels, "lengths")
    lengths_r = pooled(levels, "lengths_r")
    vias = pooled(levels, "vias")
    cap_ext = pooled(levels, "cap")
    res_ext = pooled(levels, "res")
    is_clock = pooled(levels, "clock")

    # Global-route estimates take one value a layer for both kinds of net: the tool prices clock
    # nets by their layers, and neither set_wire_rc -clock nor the tree's spacing rule changes
    # them. The shared fit weighs the clock nets up until both kinds count alike. Vias keep the
    # platform's values: V6 and V7 are too rare on either kind of net to fit.
    fits = {}
    balance = numpy.where(is_clock, cap_ext[~is_clock].sum() / cap_ext[is_clock].sum(), 1.0)
    everything = numpy.ones(len(is_clock), bool)
    for label, rows, weights in (("clock", is_clock, None), ("signal", ~is_clock, None),
                                 ("all", everything, None), ("shared", everything, balance[everything])):
        cap = solve(lengths[rows], cap_ext[rows], prior_c, arguments.weight, weights)
        res = solve(lengths_r[rows], res_ext[rows] - vias[rows] @ prior_v, prior_r, arguments.weight, weights)
        fits[label] = (cap, res, prior_v)
        print(f"INFO fit {label:6s} C fF/um   " + " ".join(f"{layer} {value:.4f}" for layer, value in zip(LAYERS, cap)))
        print(f"INFO fit {label:6s} R kohm/um " + " ".join(f"{layer} {value:.5f}" for layer, value in zip(LAYERS, res)))

    # Placement estimates have one value a kind of net and no vias: each kind's own fit of its
    # wires, averaged over its global-route lengths.
    wire = {}
    for label, rows in (("clock", is_clock), ("signal", ~is_clock)):
        cap, res, via = fits[label]
        wire[label] = ((lengths[rows] @ cap).sum() / lengths[rows].sum(),
                       (lengths_r[rows] @ res).sum() / lengths_r[rows].sum())
        print(f"INFO set_wire_rc -{label} -resistance {wire[label][1]:.4e} -capacitance {wire[label][0]:.4e}")

    if arguments.fit:
        cap, res, via = fits[arguments.fit_kind]
        with open(arguments.fit, "w") as file:
            file.write(f"# {arguments.fit_kind} fit of scripts/rc_fit.py on "
                       + ", ".join(f"{level['name']} ({len(level['clock'])} nets, {level['clock'].sum()} clock)"
                                   for level in levels) + "\n")
            for layer, c, r in zip(LAYERS, cap, res):
                file.write(f"set_layer_rc -layer {layer} -resistance {r:.4e} -capacitance {c:.4e}\n")
            for label in ("signal", "clock"):
                file.write(f"set_wire_rc -{label} -resistance {wire[label][1]:.4e} -capacitance {wire[label][0]:.4e}\n")

    cases = [("platform values", prior_c, prior_r, prior_v)]
    cases += [(f"fit {label}", *fits[label]) for label in ("clock", "signal", "all", "shared")]
    for level in levels:
        report_level(level, cases)


if __name__ == "__main__":
    main()
