# ============================================================================
# hold_shift.py  Hold slack shift from a repair stage to the final database
# ============================================================================

import argparse
import statistics
import sys
from pathlib import Path

CLASSES = ["scan", "data", "sram", "lane", "port", "other"]
LOSSES = [0, 2, 5, 10, 15, 20]
FLOORS = [0, 5, 10, 20]


class RecordError(Exception):
    pass


def read_record(path):
    path = Path(path)
    if not path.is_file():
        raise RecordError(f"no record {path}")
    record = {"path": path, "endpoints": {}}
    closing = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            kind = fields[0]
            if closing is not None:
                raise ValueError("line after the closing line")
            if kind == "design" and len(fields) == 6:
                record.update(design=fields[1], odb=fields[2], stage=fields[3], corner=fields[4],
                              parasitics=fields[5])
            elif kind == "constraints" and len(fields) == 3:
                record.update(sdc=fields[1], period=float(fields[2]))
            elif kind in ("setup", "hold") and len(fields) == 2:
                record[kind] = float(fields[1])
            elif kind == "endpoint" and len(fields) == 5 and fields[1] in CLASSES and fields[4] in ("0", "1"):
                if fields[2] in record["endpoints"]:
                    raise ValueError("endpoint given twice")
                record["endpoints"][fields[2]] = (fields[1], float(fields[3]), fields[4] == "1")
            elif kind == "end" and len(fields) == 2:
                closing = int(fields[1])
            else:
                raise ValueError("unknown line")
        except ValueError as error:
            raise RecordError(f"{path}:{number}: unparsed line ({error}): {line[:120]}")
    for key in ("design", "period", "setup", "hold"):
        if key not in record:
            raise RecordError(f"{path}: no {key} line")
    if closing is None:
        raise RecordError(f"{path}: no closing line, so the record is cut short")
    if closing != len(record["endpoints"]):
        raise RecordError(f"{path}: closing line counts {closing} endpoints, the record holds "
                          f"{len(record['endpoints'])}")
    return record


# Linear between the two nearest ranks
def percentile(values, share):
    ordered = sorted(values)
    position = share / 100 * (len(ordered) - 1)
    low = int(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def table(title, header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    print(title)
    for row in [header] + rows:
        print("  " + "  ".join(str(cell).rjust(width) for cell, width in zip(row, widths)))
    print()


def join(stage, final):
    for key in ("design", "corner", "period"):
        if stage[key] != final[key]:
            raise RecordError(f"records differ in {key}: {stage[key]} and {final[key]}")
    joined = {}
    for name, (kind, slack, eco) in final["endpoints"].items():
        if name not in stage["endpoints"]:
            continue
        stage_kind, stage_slack, stage_eco = stage["endpoints"][name]
        if stage_kind != kind:
            raise RecordError(f"{name} is {stage_kind} in {stage['stage']} but {kind} in {final['stage']}")
        joined[name] = (kind, stage_slack, slack, eco or stage_eco)
    if not joined:
        raise RecordError("no endpoint is in both records")
    return joined


def shift_row(label, entries):
    shifts = [final_slack - stage_slack for _, stage_slack, final_slack, _ in entries]
    return ([label, len(shifts), f"{statistics.median(shifts):.2f}"]
            + [f"{percentile(shifts, share):.2f}" for share in (10, 5, 1)]
            + [f"{min(shifts):.2f}"]
            + [sum(1 for shift in shifts if shift < -loss) for loss in LOSSES])


def final_row(label, entries):
    finals = [final_slack for _, _, final_slack, _ in entries]
    return [label, len(finals), f"{min(finals):.2f}"] + [sum(1 for slack in finals if slack < floor)
                                                         for floor in FLOORS]


def endpoint_rows(items):
    return [[name, kind, f"{stage_slack:.2f}", f"{final_slack:.2f}", f"{final_slack - stage_slack:.2f}"]
            for name, (kind, stage_slack, final_slack, _) in items]


def report(stage, final, joined, worst, near):
    print(f"{final['design']}, {final['corner']} corner, {final['period']:g} ps: "
          f"{stage['stage']} ({stage['parasitics']}) to {final['stage']} ({final['parasitics']})")
    print(f"  setup WNS {stage['setup']:.2f} to {final['setup']:.2f} ps, "
          f"hold WNS {stage['hold']:.2f} to {final['hold']:.2f} ps")
    only_stage = len(set(stage["endpoints"]) - set(joined))
    only_final = len(set(final["endpoints"]) - set(joined))
    eco = {name: entry for name, entry in joined.items() if entry[3]}
    print(f"  {len(joined)} endpoints joined, {only_stage} only in {stage['stage']}, "
          f"{only_final} only in {final['stage']}, {len(eco)} on paths changed by the route ECO")
    print()

    # Shift, without the paths that the route ECO changed
    kept = {name: entry for name, entry in joined.items() if not entry[3]}
    rows = [shift_row(kind, [entry for entry in kept.values() if entry[0] == kind]) for kind in CLASSES
            if any(entry[0] == kind for entry in kept.values())]
    rows.append(shift_row("all", list(kept.values())))

    # Endpoints that the repair left close to its margin, apart from the
    # scan enables and ports that sit hundreds of ps clear
    close = {name: entry for name, entry in kept.items() if entry[1] < near}
    if close:
        rows.append(shift_row(f"below {near:g}", list(close.values())))
    if eco:
        rows.append(shift_row("route ECO", list(eco.values())))
    table("Shift of hold slack (final minus stage, ps), and endpoints losing more than",
          ["class", "count", "median", "p10", "p5", "p1", "min"] + [f">{loss}" for loss in LOSSES], rows)

    rows = [final_row(kind, [entry for entry in joined.values() if entry[0] == kind]) for kind in CLASSES
            if any(entry[0] == kind for entry in joined.values())]
    rows.append(final_row("all", list(joined.values())))
    table("Final hold slack of every endpoint (ps), and endpoints below",
          ["class", "count", "min"] + [f"<{floor}" for floor in FLOORS], rows)

    header = ["endpoint", "class", stage["stage"], final["stage"], "shift"]
    if worst and close:
        ranked = sorted(close.items(), key=lambda item: item[1][2] - item[1][1])[:worst]
        table(f"Largest losses of endpoints below {near:g} ps at {stage['stage']}", header, endpoint_rows(ranked))
    if eco:
        ranked = sorted(eco.items(), key=lambda item: item[1][2] - item[1][1])
        table("Endpoints on paths changed by the route ECO", header, endpoint_rows(ranked))


def main(arguments):
    parser = argparse.ArgumentParser(description="Hold slack shift of every endpoint between two records")
    parser.add_argument("stage", help="record of the repair stage")
    parser.add_argument("final", help="record of the routed, extracted database")
    parser.add_argument("--worst", type=int, default=10, help="endpoints listed with the largest loss")
    parser.add_argument("--near", type=float, default=50.0,
                        help="stage slack in ps below which endpoints get a row of their own")
    options = parser.parse_args(arguments)
    try:
        stage = read_record(options.stage)
        final = read_record(options.final)
        joined = join(stage, final)
    except RecordError as error:
        print(f"ERROR: {error}", file=sys.stderr)
        return 1
    report(stage, final, joined, options.worst, options.near)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
