#!/usr/bin/env python3
"""Copy a sign-off run's report and power listing with one figure changed."""

import argparse
import re
import shutil
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("run", type=Path)
parser.add_argument("copy", type=Path)
parser.add_argument("--power-mw", type=float, help="new power_mw figure")
parser.add_argument("--drop-mv", type=float, help="new own drop of both rails")
arguments = parser.parse_args()

text = (arguments.run / "report.json").read_text()
if arguments.power_mw is not None:
    text, count = re.subn(r'("power_mw": )[0-9.eE+-]+', rf"\g<1>{arguments.power_mw}", text, count=1)
    if count != 1:
        raise SystemExit("bad_run: no power_mw figure")
if arguments.drop_mv is not None:
    pattern = r'("name": "drop/V(?:DD|SS)",\s*"status": "[a-z]+",\s*"text": "[^"]*, )[0-9.]+( mV at)'
    text, count = re.subn(pattern, rf"\g<1>{arguments.drop_mv:.2f}\g<2>", text)
    if count != 2:
        raise SystemExit(f"bad_run: {count} drop items found, not 2")

shutil.rmtree(arguments.copy, ignore_errors=True)
(arguments.copy / "power").mkdir(parents=True)
(arguments.copy / "report.json").write_text(text)
shutil.copy(arguments.run / "power/instances.tsv", arguments.copy / "power/instances.tsv")
print(f"bad_run: {arguments.copy} written from {arguments.run}")
