#!/usr/bin/env python3
# View comparison verdict

import csv
import sys
from pathlib import Path

# A view may be kinder than flat timing by 2 ps and harsher by 10 ps
KINDER_PS = 2.0
HARSHER_PS = 10.0
MODES = ["func", "shift"]
CORNERS = ["SS", "TT", "FF"]
KINDS = ["setup", "hold"]
SHOWN = 10


class Unreadable(Exception):
    pass


def slack(text, where):
    if text == "INF":
        return None
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{where}: slack '{text}' not parsed")


def read_session(work, name):
    """Pin and port slacks of one session, keyed by record and name."""
    status = work / f"{name}.status"
    result = work / f"{name}.txt"
    if not status.exists():
        raise Unreadable(f"{name} did not run")
    code = status.read_text().strip()
    if code != "0":
        reason = "timed out" if code == "124" else f"exit status {code}"
        raise Unreadable(f"{name} failed, {reason} (log {work / name}.log)")
    if not result.exists():
        raise Unreadable(f"{name} wrote no result (log {work / name}.log)")
    lines = result.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise Unreadable(f"{result} has no end line")
    rows = {}
    unannotated = None
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        where = f"{result.name} line {number}"
        if fields[0] in ("pin", "port") and len(fields) == 6:
            rows[fields[0], fields[1]] = {"class": fields[2], "setup": slack(fields[3], where),
                                          "hold": slack(fields[4], where)}
        elif fields[0] == "reference" and len(fields) == 6:
            continue
        elif fields[0] == "unannotated" and len(fields) == 2 and fields[1].isdigit():
            unannotated = int(fields[1])
        else:
            raise Unreadable(f"{where} not parsed: {line}")
    if not rows:
        raise Unreadable(f"{result} lists no pins")
    return rows, unannotated


def label(record, name):
    return f"port {name}" if record == "port" else name


def scope(record, name):
    return "top" if record == "port" else name.split("/")[0]


def compare(revision, mode, corner, view, flat, table):
    """Rows of one comparison, each kind judged; returns the failures."""
    failures = []
    groups = {kind: {"compared": 0, "untimed": [], "one_side": 0, "clock": 0, "supply": [], "failed": [],
                     "kinder": None, "harsher": None} for kind in KINDS}
    for key in sorted(set(view) | set(flat)):
        record, name = key
        left, right = view.get(key), flat.get(key)
        for kind in KINDS:
            group = groups[kind]
            row = {"revision": revision, "mode": mode, "corner": corner, "kind": kind,
                   "scope": scope(record, name), "pin": name, "class": "", "view_ps": "", "flat_ps": "",
                   "delta_ps": "", "verdict": ""}
            # The view lists the supply pins (VDD, VSS) as untimed inputs, and the flat netlist has none
            if left is not None and right is None and left["setup"] is None and left["hold"] is None:
                row["class"] = left["class"]
                row["verdict"] = "left out, untimed view pin that the partition netlist does not have"
                group["supply"].append(name)
                table.append(row)
                continue
            if left is None or right is None:
                row["verdict"] = "missing in the " + ("view" if left is None else "flat") + " session"
                group["one_side"] += 1
                group["failed"].append((float("inf"), f"{label(record, name)} {row['verdict']}"))
                table.append(row)
                continue
            row["class"] = "clock" if "clock" in (left["class"], right["class"]) else "signal"
            value, reference = left[kind], right[kind]
            row["view_ps"] = "" if value is None else f"{value:.2f}"
            row["flat_ps"] = "" if reference is None else f"{reference:.2f}"
            if row["class"] == "clock":
                # Clock pins carry no data path of their own; the tree's latency is in every other arc
                row["verdict"] = "clock pin, left out"
                group["clock"] += 1
            elif value is None and reference is None:
                row["verdict"] = "untimed"
                group["untimed"].append(label(record, name))
            elif value is None or reference is None:
                row["verdict"] = "timed in the " + ("flat" if value is None else "view") + " session only"
                group["one_side"] += 1
                group["failed"].append((float("inf"), f"{label(record, name)} {row['verdict']} "
                                       f"({value if value is not None else reference:.1f} ps)"))
            else:
                delta = value - reference
                row["delta_ps"] = f"{delta:.2f}"
                group["compared"] += 1
                if group["kinder"] is None or delta > group["kinder"][0]:
                    group["kinder"] = (delta, label(record, name))
                if group["harsher"] is None or delta < group["harsher"][0]:
                    group["harsher"] = (delta, label(record, name))
                if delta > KINDER_PS:
                    row["verdict"] = "kinder"
                elif delta < -HARSHER_PS:
                    row["verdict"] = "harsher"
                else:
                    row["verdict"] = "ok"
                if row["verdict"] != "ok":
                    excess = delta - KINDER_PS if delta > 0 else -delta - HARSHER_PS
                    group["failed"].append((excess, f"{label(record, name)} view {value:.1f} ps, "
                                                    f"flat {reference:.1f} ps, {row['verdict']} by {abs(delta):.1f} ps"))
            table.append(row)

    for kind in KINDS:
        group = groups[kind]
        title = f"{revision} {mode} {corner} {kind}"
        if group["compared"] == 0:
            print(f"view_compare: {title}: no pin is timed on both sides: FAIL")
            failures.append(f"{title}: nothing compared")
            continue
        kinder, kinder_pin = group["kinder"]
        harsher, harsher_pin = group["harsher"]
        verdict = "FAIL" if group["failed"] else "ok"
        print(f"view_compare: {title}: {group['compared']} pins, worst kinder {kinder:+.1f} ps at {kinder_pin}, "
              f"worst harsher {harsher:+.1f} ps at {harsher_pin}, {len(group['untimed'])} untimed, "
              f"{group['one_side']} timed on one side, {group['clock']} clock pins and "
              f"{len(group['supply'])} untimed view pins with no port in the netlist left out, "
              f"{len(group['failed'])} failing: {verdict}")
        print(f"FIGURE view_{revision}_{kind}_{mode}_{corner}_kinder_ps {kinder:.1f}")
        print(f"FIGURE view_{revision}_{kind}_{mode}_{corner}_harsher_ps {harsher:.1f}")
        if group["supply"]:
            print(f"view_compare: {title}: left out, untimed view pins with no port in the netlist: "
                  f"{', '.join(group['supply'][:SHOWN])}"
                  + (f" and {len(group['supply']) - SHOWN} more" if len(group["supply"]) > SHOWN else ""))
        if group["untimed"]:
            more = len(group["untimed"]) - SHOWN
            print(f"view_compare: {title}: untimed on both sides: {', '.join(group['untimed'][:SHOWN])}"
                  + (f" and {more} more in the table" if more > 0 else ""))
        # Show the pins furthest outside the window first
        group["failed"].sort(key=lambda item: -item[0])
        for _, text in group["failed"][:SHOWN]:
            print(f"view_compare: {title}: {text}")
        if len(group["failed"]) > SHOWN:
            print(f"view_compare: {title}: {len(group['failed']) - SHOWN} more failing pins in the table")
        failures.extend(f"{title}: {text}" for _, text in group["failed"])
    return failures


def main():
    import argparse

    parser = argparse.ArgumentParser(description="Judge the view comparison sessions in a work folder")
    parser.add_argument("work", type=Path)
    parser.add_argument("--revisions", default="base,respin")
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--corners", default=",".join(CORNERS))
    arguments = parser.parse_args()
    work = arguments.work
    table = []
    failures = []
    for revision in arguments.revisions.split(","):
        for mode in arguments.modes.split(","):
            for corner in arguments.corners.split(","):
                name = f"{revision}_{mode}_{corner}"
                try:
                    hier, hier_unannotated = read_session(work, f"hier_{name}")
                    flat, flat_unannotated = read_session(work, f"flat_{name}")
                    top, _ = read_session(work, f"top_{name}")
                except Unreadable as error:
                    print(f"view_compare: {revision} {mode} {corner}: {error}: FAIL")
                    failures.append(str(error))
                    continue
                print(f"view_compare: {revision} {mode} {corner}: drivers without parasitics, loaded or not, "
                      f"{hier_unannotated} on the views, {flat_unannotated} flat")
                view = {key: row for key, row in hier.items() if key[0] == "pin"}
                view.update({key: row for key, row in top.items() if key[0] == "port"})
                failures.extend(compare(revision, mode, corner, view, flat, table))

    path = work / "view_compare.csv"
    with path.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(table[0]) if table else ["revision"])
        writer.writeheader()
        writer.writerows(table)
    print(f"view_compare: {len(table)} rows in {path}")
    if failures:
        print(f"view_compare: {len(failures)} failures")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
