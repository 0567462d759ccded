#!/usr/bin/env python3
# Hold plan check

import argparse
import glob
import json
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT_CORNERS = {"slow": "SS", "fast": "FF"}
MODES = ("func", "shift")


def log(text):
    print(f"HOLD: {text}", flush=True)


def corner_libraries(corner):
    kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
    libraries = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            found = sorted(glob.glob(str(kit / f"lib/NLDM/asap7sc7p5t_{group}_{vt}_{KIT_CORNERS[corner]}_nldm_*")))
            if not found:
                raise FileNotFoundError(f"no {group} {vt} Liberty for the {corner} corner under {kit}")
            libraries.append(found[0])
    libraries += sorted(glob.glob(str(kit / "lib/NLDM/fakeram_256x*.lib")))
    return libraries


def timer_script(corner, sdc, netlist, spef, top, endpoints, report):
    libraries = corner_libraries(corner)
    lines = [f"read_liberty {library}" for library in libraries]
    lines += [
        f"read_verilog {netlist}",
        f"link_design {top}",
        "set ::clock_tree_built 1",
        f"read_sdc {sdc}",
        "set_propagated_clock [all_clocks]",
        f"read_spef {spef}",

        # Read the constraints again, so the port budgets count from the extracted tree
        f"read_sdc {sdc}",
        "set_propagated_clock [all_clocks]",
        "set_cmd_units -time ps",
        f"set report [open {report} w]",
    ]
    for pin in endpoints:
        lines += [
            f"set pin {{{pin}}}",
            "set pins [get_pins -quiet $pin]",
            "if { [llength $pins] == 0 } {",
            "  puts $report \"missing $pin\"",
            "} else {",
            "  set paths [find_timing_paths -to $pins -path_delay min -group_path_count 1]",
            "  if { [llength $paths] == 0 } {",
            "    puts $report \"nopath $pin\"",
            "  } else {",
            "    puts $report [format \"slack %s %.2f\" $pin [get_property [lindex $paths 0] slack]]",
            "  }",
            "}",
        ]
    lines += ["close $report"]
    return "\n".join(lines) + "\n"


def endpoint_slacks(endpoints, netlist, spef, top, work_dir):
    """Hold slack in ps of each endpoint at every sign-off corner and mode, None where no path"""
    work_dir = Path(work_dir)
    work_dir.mkdir(parents=True, exist_ok=True)
    slacks = {pin: {} for pin in endpoints}
    for mode in MODES:
        sdc = ROOT / f"constraints/{top}_{mode}.sdc"
        if not sdc.is_file():
            raise FileNotFoundError(f"{sdc} does not exist")
        for corner in KIT_CORNERS:
            name = f"hold_{mode}_{corner}"
            script = work_dir / f"{name}.tcl"
            report = work_dir / f"{name}.txt"
            report.unlink(missing_ok=True)
            script.write_text(timer_script(corner, sdc, netlist, spef, top, endpoints, report))
            log(f"timing {len(endpoints)} endpoints in mode {mode} at the {corner} corner (log {work_dir / name}.log)")
            with open(work_dir / f"{name}.log", "w") as session_log:
                result = subprocess.run(["sta", "-exit", "-no_init", str(script)], stdout=session_log,
                                        stderr=subprocess.STDOUT, timeout=1800)
            if result.returncode != 0 or not report.exists():
                raise RuntimeError(f"the timer failed in mode {mode} at the {corner} corner, see {work_dir / name}.log")

            # Read one line for each endpoint, or fail
            seen = set()
            for line in report.read_text().splitlines():
                fields = line.split()
                if fields[0] == "missing":
                    raise RuntimeError(f"the planned endpoint {fields[1]} is not in {netlist}")
                if fields[0] == "nopath":
                    slacks[fields[1]][(mode, corner)] = None
                elif fields[0] == "slack":
                    slacks[fields[1]][(mode, corner)] = float(fields[2])
                else:
                    raise RuntimeError(f"unread line in {report}: {line}")
                seen.add(fields[1])
            if seen != set(endpoints):
                raise RuntimeError(f"{report} lacks {sorted(set(endpoints) - seen)}")
    return slacks


def check_insertions(plan, netlist, spef, top, work_dir):
    """Split a hold plan into the insertions the timer confirms and those it drops"""
    if not plan:
        log("the plan holds no insertion")
        return [], []
    endpoints = sorted({insertion["endpoint"] for insertion in plan})
    log(f"checking {len(plan)} planned insertions at {len(endpoints)} endpoints against OpenSTA on {spef}")
    slacks = endpoint_slacks(endpoints, netlist, spef, top, work_dir)
    kept = []
    dropped = []
    for insertion in plan:
        endpoint = insertion["endpoint"]
        figures = ", ".join(
            f"{mode}/{corner} " + ("no path" if slack is None else f"{slack:+.1f} ps")
            for (mode, corner), slack in sorted(slacks[endpoint].items()))
        timed = [slack for slack in slacks[endpoint].values() if slack is not None]
        if timed and min(timed) < 0:
            kept.append(insertion)
            log(f"kept {endpoint} ({insertion.get('cells', [])}): {figures}")
        else:
            dropped.append(insertion)
            log(f"dropped {endpoint} ({insertion.get('cells', [])}), it meets hold in the sign-off timer: {figures}")
    log(f"{len(kept)} kept, {len(dropped)} dropped")
    return kept, dropped


def main():
    parser = argparse.ArgumentParser(description="check a hold plan against OpenSTA before an ECO applies it")
    parser.add_argument("--plan", required=True, help="JSON list of {endpoint, cells, reason}")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--top", default="ifd_lane")
    parser.add_argument("--work", required=True, help="folder for the timer's scripts, logs and the result")
    arguments = parser.parse_args()

    for path in (arguments.plan, arguments.netlist, arguments.spef):
        if not Path(path).is_file():
            log(f"FAIL {path} does not exist")
            return 1
    plan = json.loads(Path(arguments.plan).read_text())
    try:
        kept, dropped = check_insertions(plan, arguments.netlist, arguments.spef, arguments.top, arguments.work)
    except (RuntimeError, FileNotFoundError, subprocess.TimeoutExpired) as error:
        log(f"FAIL {error}")
        return 1
    result = Path(arguments.work) / "hold_plan_checked.json"
    result.write_text(json.dumps({"kept": kept, "dropped": dropped}, indent=2) + "\n")
    log(f"wrote {result}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
