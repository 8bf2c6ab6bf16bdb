#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import os
import re
import subprocess
import sys

LEVELS = ("pyu_part", "pyu_top")
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")

SRAM = "the SRAM (fakeram_256x64) is the kit's abstract model"
SRAM_TIMING = "the SRAM's timing is the kit's one typical Liberty view (fakeram_256x64), used at every corner"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git_commit():
    try:
        commit = subprocess.run(["git", "rev-parse", "HEAD"], check=True, capture_output=True, text=True).stdout.strip()
        changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], check=True,
                                 capture_output=True, text=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        raise SystemExit(f"FAIL manifest: the commit cannot be read ({error})")
    return commit + ("-modified" if changes else "")


# VIEWS
# Each row: file, level, mode, corner, estimate, notes.
def expected_views(level, macro_mw):
    top = level == "pyu_top"
    timing_basis = ("rests on the partition's timing views, in which " + SRAM_TIMING if top
                    else SRAM_TIMING + " and derated 10% each way by the SDC")
    rows = [
        (f"{level}.gds", "", "", "yes",
         ("the partitions' final GDS merged in; " if top else "") + f"{SRAM} and its cells are empty in the GDS"),
        (f"{level}.lef", "", "", "no",
         "abstract with every used layer blocked whole around the pins" if top else
         "the partition's abstract from the layout's views, its M6 spine corridor left open"),
        (f"{level}.v", "", "", "no", "without fill and tap cells; SRAMs and partitions are instances of their views"),
        (f"{level}.physical.v", "", "", "no", "with fill and tap cells and the supply pins; the layout has no decap cells"),
        (f"{level}.spef", "SS TT FF", "", "no",
         "the kit has one set of extraction rules, so this one file serves every corner; macros are abstracts"),
        (f"{level}_pins.csv", "", "", "no", "every signal pin by edge, in order, with layer, centre and width"),
        (f"{level}_pins.rpt", "", "", "no", "the pin order check against the floorplan settings"),
    ]
    for mode in MODES:
        for corner in CORNERS:
            stem = f"{level}_{mode}_{corner}"
            rows += [
                (f"{stem}.sdc", mode, corner, "no",
                 f"constraints/{level}_{mode}.sdc as read on the extracted layout with the clock tree built"),
                (f"{stem}.sdf", mode, corner, "yes", timing_basis),
                (f"{stem}.lib", mode, corner, "yes", "timing model written without set_driving_cell; " + timing_basis),
            ]
    for mode in MODES:
        if mode == "func":
            power = ("SRAM power from the project's SRAM power view (the specification's 3.5 mW accessed, 0.2 mW idle)"
                     if not top else f"the sign-off run counted the partitions at {macro_mw:.2f} mW")
            source = "sign-off's ir check"
        else:
            power = "SRAMs at 0.2 mW idle, the specification's estimate"
            source = "the project's shift-mode drop check"
        for suffix in ("ir.rst", "ir_VDD.png", "ir_VSS.png"):
            rows.append((f"{level}_{mode}_{suffix}", mode, "TT", "yes", f"static drop from {source}; {power}"))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--run", default="")
    parser.add_argument("--signoff", action="append", default=[], help="LEVEL=FOLDER of the sign-off run")
    parser.add_argument("--shift-log", action="append", default=[], help="LEVEL=LOG of the shift drop check")
    arguments = parser.parse_args()
    commit = git_commit()
    run = arguments.run or "not named"
    signoff = dict(item.split("=", 1) for item in arguments.signoff)
    shift_logs = dict(item.split("=", 1) for item in arguments.shift_log)

    # A GDS that the level's own sign-off run did not judge is marked.
    reports = {}
    for level in LEVELS:
        try:
            with open(os.path.join(signoff.get(level, ""), "report.json")) as file:
                reports[level] = json.load(file)
        except (OSError, ValueError) as error:
            raise SystemExit(f"FAIL manifest: the sign-off report of {level} cannot be read ({error})")

    rows = []
    listed = set()
    missing = []
    for level in LEVELS:
        macro_mw = reports[level].get("figures", {}).get("macro_power_mw", 0.0)
        for name, mode, corner, estimate, notes in expected_views(level, macro_mw):
            path = os.path.join(arguments.dir, name)
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                missing.append(name)
                continue
            listed.add(name)
            checksum = sha256(path)
            if name.endswith(".gds") and reports[level].get("inputs", {}).get(f"build/{level}/final.gds") != checksum:
                notes += "; the level's own sign-off run named here judged another GDS file"
            rows.append([name, "view", level, mode, corner, run, commit, checksum, estimate, notes])

    # INPUTS
    for level in LEVELS:
        inputs = [
            (f"{arguments.build}/{level}/layout/finish.odb", "the finish stage's database, source of every view"),
            (f"{arguments.build}/{level}/final.def", "the DEF that sign-off judges, equal to the finish stage's"),
            (f"{signoff.get(level, '')}/report.json", "the sign-off run that gives the functional drop"),
            (shift_logs.get(level, ""), "the shift-mode drop check's log"),
        ]
        for path, notes in inputs:
            if not os.path.isfile(path):
                missing.append(path)
                continue
            rows.append([path, "input", level, "", "", run, commit, sha256(path), "", notes])

    extra = sorted(set(os.listdir(arguments.dir)) - listed - {"manifest.csv"})
    if missing or extra:
        for name in missing:
            print(f"FAIL manifest: {name} is missing")
        for name in extra:
            print(f"FAIL manifest: {name} is not a hand-off view")
        return 1

    with open(os.path.join(arguments.dir, "manifest.csv"), "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["file", "role", "level", "mode", "corner", "run", "commit", "sha256", "estimate", "notes"])
        writer.writerows(rows)
    views = sum(1 for row in rows if row[1] == "view")
    print(f"Manifest: {views} views and {len(rows) - views} inputs, commit {commit}, run {run}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
