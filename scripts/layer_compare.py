#!/usr/bin/env python3
# Base-layer comparison of two revisions

import argparse
import sys
import time
from pathlib import Path

import klayout.db as kdb

# ASAP7 GDS layers through M1, and V1, whose VIA12 lands on M1. The frozen table counts a via on
# M1 as an M1 change, and a via's M1 pad can lie wholly inside a cell pin, where an XOR of M1 alone
# would not see it.
BASE_LAYERS = {
    1: "well",
    2: "fin",
    3: "P_SUB",
    7: "gate",
    8: "dummy",
    10: "GCut",
    11: "active",
    12: "Nselect",
    13: "Pselect",
    16: "LIG",
    17: "LISD",
    18: "V0",
    19: "M1",
    21: "V1",
    88: "SDT",
    97: "SLVT",
    98: "LVT",
    99: "SRAMDRC",
    100: "BOUNDARY",
    110: "SRAMVT",
}

# Every lane and decision GDS has these, so a missing one means a broken stream
REQUIRED = [(2, 0), (7, 0), (11, 0), (17, 0), (18, 0), (19, 0), (21, 0), (100, 0)]

SHOWN_BOXES = 10


def log(text):
    print(f"layer_compare: {text}", flush=True)


def read_layout(path, top_name):
    layout = kdb.Layout()
    layout.read(str(path))
    top = layout.cell(top_name) if top_name else layout.top_cell()
    if top is None:
        raise ValueError(f"{path} has no cell {top_name}")
    return layout, top


def base_layers(layout):
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in BASE_LAYERS:
            layers[(info.layer, info.datatype)] = index
    return layers


def main():
    parser = argparse.ArgumentParser(description="XOR the layers through M1 and V1 of two GDS files")
    parser.add_argument("base", type=Path)
    parser.add_argument("respin", type=Path)
    parser.add_argument("--top", help="top cell, by default the file's only top cell")
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=3)
    arguments = parser.parse_args()

    lines = [f"base   {arguments.base}", f"respin {arguments.respin}", ""]
    failures = []

    # Read both revisions
    for path in (arguments.base, arguments.respin):
        if not path.is_file():
            failures.append(f"{path} does not exist")
    if failures:
        return finish(arguments.report, lines, failures)
    start = time.time()
    try:
        base_layout, base_top = read_layout(arguments.base, arguments.top)
        respin_layout, respin_top = read_layout(arguments.respin, arguments.top or base_top.name)
    except (RuntimeError, ValueError) as error:
        failures.append(str(error))
        return finish(arguments.report, lines, failures)
    log(f"read {arguments.base} and {arguments.respin} in {time.time() - start:.0f} s, top {base_top.name}")
    if abs(base_layout.dbu - respin_layout.dbu) > 1e-12:
        failures.append(f"database units differ: {base_layout.dbu} and {respin_layout.dbu}")
        return finish(arguments.report, lines, failures)

    # Check that both have the layers every level needs
    base_indexes = base_layers(base_layout)
    respin_indexes = base_layers(respin_layout)
    for key in REQUIRED:
        for name, indexes in (("base", base_indexes), ("respin", respin_indexes)):
            if key not in indexes:
                failures.append(f"the {name} has no layer {key[0]}/{key[1]} ({BASE_LAYERS[key[0]]})")

    # XOR each layer over the whole hierarchy
    store = kdb.DeepShapeStore()
    store.threads = arguments.threads
    lines.append(f"{'layer':<8} {'name':<9} {'base':>10} {'respin':>10} {'xor':>6} {'xor um2':>10}  result")
    for key in sorted(set(base_indexes) | set(respin_indexes)):
        layer_start = time.time()
        name = BASE_LAYERS[key[0]]
        base_region = kdb.Region()
        respin_region = kdb.Region()
        if key in base_indexes:
            base_region = kdb.Region(base_top.begin_shapes_rec(base_indexes[key]), store)
        if key in respin_indexes:
            respin_region = kdb.Region(respin_top.begin_shapes_rec(respin_indexes[key]), store)
        difference = base_region ^ respin_region
        count = difference.count()
        area = difference.area() * base_layout.dbu ** 2
        result = "same" if count == 0 else "DIFFERENT"
        if key not in base_indexes or key not in respin_indexes:
            result = "MISSING in the " + ("respin" if key in base_indexes else "base")
        lines.append(f"{key[0]:>3}/{key[1]:<4} {name:<9} {base_region.count():>10} {respin_region.count():>10} "
                     f"{count:>6} {area:>10.4f}  {result}")
        log(f"{key[0]}/{key[1]} {name}: {count} differences ({time.time() - layer_start:.0f} s)")
        if result != "same":
            failures.append(f"layer {key[0]}/{key[1]} ({name}): {result.lower()}, {count} XOR polygons")
            for polygon in list(difference.each())[:SHOWN_BOXES]:
                box = polygon.bbox()
                lines.append(f"          at ({box.left * base_layout.dbu:.3f} {box.bottom * base_layout.dbu:.3f}) "
                             f"to ({box.right * base_layout.dbu:.3f} {box.top * base_layout.dbu:.3f})")
    return finish(arguments.report, lines, failures)


def finish(report, lines, failures):
    lines.append("")
    lines += [f"fail {failure}" for failure in failures]
    lines.append("FAIL" if failures else "PASS")
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")
    for failure in failures:
        log(f"fail {failure}")
    log(f"{'FAIL' if failures else 'PASS'}, report in {report}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
