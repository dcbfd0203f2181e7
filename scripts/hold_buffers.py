# ============================================================================
# hold_buffers.py  Hold buffer tables from the records of hold_buffers.tcl
# ============================================================================

import math
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

MARGIN = 20.0
CLASSES = ["scan", "data", "sram", "lane", "port", "scan_enable", "flop_other", "logic"]


def read_record(path):
    record = {"cells": {}, "vt": Counter(), "buffers": {}, "timed": {}}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        kind = fields[0]
        if kind == "design":
            record["odb"] = fields[2]
            record["mode"] = fields[3] or None
            record["corner"] = fields[4] if fields[4] != "-" else None
        elif kind == "cells":
            record["cells"][fields[1]] = int(fields[2])
        elif kind == "vt":
            record["vt"][(fields[1], fields[2])] = int(fields[3])
        elif kind == "buffer":
            record["buffers"][fields[1]] = fields[3]
        elif kind == "timed":
            record["timed"][fields[1]] = fields[2:]
    if "odb" not in record:
        raise SystemExit(f"ERROR: {path} has no design line")
    return record


def number(text):
    return None if text == "-" else float(text)


def table(title, header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    print(title)
    for row in [header] + rows:
        print("  " + "  ".join(str(cell).rjust(width) for cell, width in zip(row, widths)))
    print()


# Structure
def label(odb):
    path = Path(odb)
    return f"{path.parents[4].name} {path.stem}" if len(path.parents) > 4 else path.stem


def counts(records):
    kinds = ["total", "standard", "hold_buffer", "hold_eco_buffer", "lockup_latch", "flop", "logic", "buffer",
             "clock_buffer", "inverter", "fill", "tap"]
    first = {odb: group[0] for odb, group in records.items()}
    rows = [[kind] + [record["cells"].get(kind, 0) for record in first.values()] for kind in kinds]
    for kind in ["flop", "logic", "buffer", "inverter", "hold_buffer"]:
        rows.append([f"SLVT {kind}"] + [record["vt"].get(("SL", kind), 0) for record in first.values()])
    rows.append(["SLVT all"] + [sum(count for (vt, _), count in record["vt"].items() if vt == "SL")
                               for record in first.values()])
    table("Cells", ["kind"] + [label(odb) for odb in first], rows)

    classes = {odb: Counter(text if "+" not in text else "mixed" for text in record["buffers"].values())
               for odb, record in first.items()}
    rows = [[name] + [classes[odb].get(name, 0) for odb in first] for name in CLASSES + ["mixed", "none"]]
    table("Hold buffers by the pins their fanout reaches through buffers", ["class"] + [label(odb) for odb in first], rows)


# Timing
def verdict(fields):
    slack, removed = number(fields[2]), number(fields[4]) if len(fields) > 4 else None
    if slack is None:
        return "untimed"
    left = slack - (removed or 0.0)
    if left < 0:
        return "needed"
    if left < MARGIN:
        return "margin"
    return "spare"


# Buffers that each endpoint would take for zero slack and for the margin,
# at the mean delay of the hold buffers on its path. A buffer shared by
# several endpoints counts once, at the endpoint of its worst path.
def split_margin(timed):
    endpoints = defaultdict(list)
    for fields in timed.values():
        if fields[0] != "-":
            endpoints[fields[1]].append(fields)
    zero = margin = 0
    for group in endpoints.values():
        worst = min(group, key=lambda fields: float(fields[2]))
        count, removed = int(worst[3]), float(worst[4])
        if not count or removed <= 0:
            continue
        step = removed / count
        left = float(worst[2]) - removed
        for_zero = math.ceil(max(0.0, -left) / step)
        for_margin = math.ceil(max(0.0, MARGIN - left) / step)
        zero += min(len(group), for_zero)
        margin += min(len(group), for_margin) - min(len(group), for_zero)
    return zero, margin


def sessions(records):
    for odb, group in records.items():
        timed = [record for record in group if record["mode"]]
        if not timed:
            continue
        rows = []
        for record in sorted(timed, key=lambda item: (item["corner"], item["mode"])):
            by_class = Counter(fields[0] for fields in record["timed"].values())
            verdicts = Counter(verdict(fields) for fields in record["timed"].values())
            zero, margin = split_margin(record["timed"])
            rows.append([f"{record['mode']} {record['corner']}"]
                        + [by_class.get(name, 0) for name in CLASSES + ["-"]]
                        + [verdicts.get(name, 0) for name in ["needed", "margin", "spare"]]
                        + [zero, margin])
        table(f"Hold buffers by the endpoint of their worst hold path, {label(odb)}",
              ["session"] + CLASSES + ["untimed", "needed", "margin", "spare", "for 0 ps", "for margin"], rows)

        # Needs of each buffer over every session timed
        needs = defaultdict(set)
        margins = defaultdict(set)
        classes = {}
        for record in timed:
            tag = f"{record['mode']} {record['corner']}"
            for name, fields in record["timed"].items():
                state = verdict(fields)
                if state == "needed":
                    needs[name].add(tag)
                elif state == "margin":
                    margins[name].add(tag)
                if fields[0] != "-" and (name not in classes or record["corner"] == "fast"):
                    classes[name] = fields[0]
        names = set().union(*(record["timed"].keys() for record in timed))
        summary = Counter()
        for name in names:
            if needs[name]:
                need = "needed in " + ", ".join(sorted(needs[name]))
            elif margins[name]:
                need = "margin only"
            else:
                need = "not needed in any session"
            summary[(need, classes.get(name, "-"))] += 1
        kinds = sorted({need for need, _ in summary})
        rows = [[need] + [summary.get((need, name), 0) for name in CLASSES + ["-"]] for need in kinds]
        table(f"Sessions in which each hold buffer is needed, {label(odb)}", ["need"] + CLASSES + ["untimed"], rows)


def launches(records):
    for odb, group in records.items():
        fast = [record for record in group if record["corner"] == "fast"]
        if not fast:
            continue
        rows = []
        for record in fast:
            paths = {}
            for fields in record["timed"].values():
                if fields[0] == "-":
                    continue
                paths[fields[1]] = fields
            launchers = {}
            skews = defaultdict(list)
            for fields in paths.values():
                launcher, master, launch, capture = fields[5], fields[6], number(fields[7]), number(fields[8])
                launchers[launcher] = master
                if launch is not None and capture is not None:
                    skews[fields[0]].append(capture - launch)
            slvt = sum(1 for master in launchers.values() if master.endswith("_SL"))
            ports = sum(1 for master in launchers.values() if master == "port")
            every = [skew for values in skews.values() for skew in values]
            rows.append([record["mode"], len(paths), len(launchers), ports, slvt,
                         f"{statistics.median(every):.1f}" if every else "-",
                         f"{statistics.median(skews['scan']):.1f}" if skews["scan"] else "-",
                         f"{statistics.median(skews['data']):.1f}" if skews["data"] else "-"])
        table(f"Launch of the paths behind hold buffers at the fast corner, {label(odb)}",
              ["mode", "endpoints", "launchers", "ports", "SLVT", "skew median", "scan", "data"], rows)


def main(paths):
    global MARGIN
    if paths[:1] == ["--margin"]:
        if len(paths) < 2:
            raise SystemExit("usage: hold_buffers.py [--margin PS] RECORD...")
        MARGIN = float(paths[1])
        paths = paths[2:]
    if not paths:
        raise SystemExit("usage: hold_buffers.py [--margin PS] RECORD...")
    for path in paths:
        if not Path(path).is_file():
            raise SystemExit(f"ERROR: no record {path}")
    records = defaultdict(list)
    for path in paths:
        record = read_record(path)
        records[record["odb"]].append(record)
    counts(records)
    sessions(records)
    launches(records)


if __name__ == "__main__":
    main(sys.argv[1:])
