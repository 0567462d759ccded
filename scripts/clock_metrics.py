#!/usr/bin/env python3
# Clock and hold metrics of routed levels

import argparse
import csv
import hashlib
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
LEVELS = ["ifd_lane", "ifd_decision", "ifd_top"]
PARTITIONS = ["ifd_lane", "ifd_decision"]
STAGES = ["4_cts", "5_2_route", "5_3_eco", "5_4_eco"]
WINDOWS = ["busy", "idle"]
LANE_COPIES = 4
TIMEOUT_S = 7200


class Failure(Exception):
    pass


def say(text):
    print(f"clock_metrics: {text}", flush=True)


def need(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Failure(f"{path} is missing or empty")
    return path


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def clock_gate_copies(work, corner, first_only):
    """Copies of the kit's sequential Liberty without the condition on the clock gate's enabled arc.

    OpenSTA passes no rising edge through an ICG whose enable or test enable is held at 1, so every
    register below a tied-on gate would lose its clock.
    """
    folder = work / "lib"
    folder.mkdir(parents=True, exist_ok=True)
    sources = []
    if first_only:
        for vt in ("RVT", "LVT", "SLVT"):
            found = sorted((KIT / "lib/NLDM").glob(f"asap7sc7p5t_SEQ_{vt}_{corner}_nldm_*.lib"))
            if not found:
                raise Failure(f"no {vt} sequential Liberty at {corner} in {KIT}")
            sources.append(found[0])
    else:
        sources = sorted((KIT / "lib/NLDM").glob(f"asap7sc7p5t_SEQ_*_{corner}_nldm_*.lib"))
    copies = []
    for source in sources:
        text, count = re.subn(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";', r"\1",
                              source.read_text())
        if count == 0 and "ICGx" in text:
            raise Failure(f"the clock gate's arc was not found in {source.name}")
        (folder / source.name).write_text(text)
        copies.append(folder / source.name)
    return folder, copies


def slow_liberty(build, level, gate_copies):
    """The slow corner as the flow reads it: the first release of each group, and the views of the macros."""
    files = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE"):
            found = sorted((KIT / "lib/NLDM").glob(f"asap7sc7p5t_{group}_{vt}_SS_nldm_*"))
            if not found:
                raise Failure(f"no {group} {vt} Liberty at SS in {KIT}")
            files.append(found[0])
    files += gate_copies
    files += [need(KIT / "lib/NLDM/fakeram_256x64.lib"), need(KIT / "lib/NLDM/fakeram_256x128.lib")]
    if level == "ifd_top":
        files += [need(build / part / f"{part}_slow.lib") for part in PARTITIONS]
    return files


def run_tool(work, name, command, env):
    log = work / f"{name}.log"
    started = time.time()
    try:
        run = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=TIMEOUT_S,
                             env=dict(os.environ, **env))
    except subprocess.TimeoutExpired:
        raise Failure(f"{name} took over {TIMEOUT_S} s")
    log.write_text(run.stdout + run.stderr)
    errors = re.findall(r"^METRICS ERROR (.*)$", run.stdout, re.M)
    if errors:
        raise Failure(f"{name}: {errors[0]}, see {log}")
    if run.returncode != 0 or "METRICS END" not in run.stdout:
        raise Failure(f"{name} stopped (exit {run.returncode}), see {log}")
    say(f"{name} done in {time.time() - started:.0f} s")
    return run.stdout


# Sign-off reports
def worst_slack(report):
    """Worst slack of a timing report, in ps; every path must end in a slack line."""
    text = need(report).read_text()
    paths = len(re.findall(r"^Startpoint: ", text, re.M))
    slacks = re.findall(r"^\s*(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)\s*$", text, re.M)
    if paths == 0 or len(slacks) != paths:
        raise Failure(f"{report}: {paths} paths and {len(slacks)} slack lines")
    return 1e3 * min(float(value) for value in slacks)


def signoff_power(run):
    """Total power of the run and its clock network's part, from the instance table and the clock groups."""
    clock_cells = set()
    log = need(run / "power/clocks.log").read_text()
    for name in re.findall(r"^GROUP clock (.+)$", log, re.M):
        clock_cells.add(name.strip())
    if not clock_cells or "SCRIPT FINISHED" not in log:
        raise Failure(f"{run / 'power/clocks.log'} has no clock group or did not finish")
    table = need(run / "power/instances.tsv")
    clock_w = 0.0
    found = set()
    with table.open() as handle:
        rows = csv.reader(handle, delimiter="\t")
        if next(rows, None) != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{table} has no header of instance powers")
        for number, row in enumerate(rows, 2):
            try:
                total = float(row[5])
            except (IndexError, ValueError):
                raise Failure(f"{table} line {number} is not an instance power: {row}")
            if row[0] in clock_cells:
                clock_w += total
                found.add(row[0])
    if found != clock_cells:
        raise Failure(f"{len(clock_cells - found)} clock cells of clocks.log are not in {table}")
    figures = json.loads(need(run / "report.json").read_text()).get("figures", {})
    if "power_mw" not in figures or "clock_power_mw" not in figures:
        raise Failure(f"{run / 'report.json'} has no power_mw or clock_power_mw")
    if abs(clock_w * 1e3 - figures["clock_power_mw"]) > 1e-3 * figures["clock_power_mw"]:
        raise Failure(f"clock power {clock_w * 1e3:.3f} mW from the instance table, the run reports "
                      f"{figures['clock_power_mw']:.3f} mW")
    return figures["power_mw"], clock_w * 1e3


def signoff_inputs(build, run, level):
    """Check that the sign-off run read this database, and return its reports' figures."""
    database = need(build / level / "6_final.odb")
    inputs = json.loads(need(run / "report.json").read_text()).get("inputs", {})
    key = f"build/{level}/6_final.odb"
    if inputs.get(key) != digest(database):
        raise Failure(f"the sign-off run in {run} did not read {database}")
    figures = {}
    for corner in ("SS", "FF"):
        for check in ("setup", "hold"):
            figures[f"{check}_{corner}_ps"] = worst_slack(run / f"timing/func/{corner}/{check}.rpt")
    figures["power_mw"], figures["clock_power_mw"] = signoff_power(run)
    return figures


# Database and slow-corner timing
def level_metrics(work, build, run, level, gate_copies):
    liberty = slow_liberty(build, level, gate_copies)
    stages = [need(build / level / f"{stage}.odb") for stage in STAGES]
    env = {"METRICS_PART": "level", "LEVEL": level, "FLOW_DIR": str(ROOT / "flow"), "WORK": str(work),
           "LIBERTY": " ".join(map(str, liberty)), "DATABASE": str(need(build / level / "6_final.odb")),
           "SPEF": str(need(run / "parasitics/SS.spef")), "SDC": str(need(build / level / f"{level}_func.sdc")),
           "STAGES": " ".join(map(str, stages))}
    say(f"{level}: timing the clock tree at SS and counting cells")
    output = run_tool(work, f"level_{level}", ["openroad", "-exit", "-no_init", "-threads", "1",
                                               str(ROOT / "scripts/clock_metrics.tcl")], env)
    figures = {name: float(value) for name, value in re.findall(r"^METRIC (\S+) (\S+)$", output, re.M)}
    srams = re.findall(r"^SRAM (\S+) arrival (\S+) lead (\S+) registers (\d+)$", output, re.M)
    for sram, arrival, lead, count in srams:
        say(f"{level}: {sram} clock at {arrival} ps behind clk, {lead} ps ahead of its {count} registers")
    for partition, pin in re.findall(r"^PARTITION (\S+) pin (\S+)$", output, re.M):
        say(f"{level}: {partition} clock pin at {pin} ps behind clk")
    root = re.search(r"^ROOT (.*)$", output, re.M)
    say(f"{level}: root gate {root.group(1) if root and root.group(1) else 'none'}")
    leads = [float(lead) for _, _, lead, _ in srams]
    figures["srams"] = len(leads)
    if leads:
        figures["sram_lead_min_ps"] = min(leads)
        figures["sram_lead_max_ps"] = max(leads)
    return figures


# Idle and busy power on the netlists, from the activity that the idle-power target recorded
def activity_power(work, build, window, seq_dir):
    targets = build / "checks/targets"
    netlists = [need(targets / f"gates/{level}.power.v") for level in LEVELS]
    spefs = ["top", str(need(targets / "gates/ifd_top.power.spef")), "u_decision",
             str(need(targets / "gates/ifd_decision.power.spef"))]
    for copy in range(LANE_COPIES):
        spefs += [f"u_lane{copy}", str(need(targets / "gates/ifd_lane.power.spef"))]
    env = {"METRICS_PART": "activity", "KIT_DIR": str(KIT), "SEQ_DIR": str(seq_dir),
           "NETLISTS": " ".join(map(str, netlists)), "SPEFS": " ".join(spefs),
           "SDC": str(need(build / "ifd_top/ifd_top_func.sdc")), "SAIF": str(need(targets / f"{window}.saif")),
           "SCOPE": "power_tb/bench/dut"}
    say(f"{window} window: weighing the netlists at TT")
    output = run_tool(work, f"activity_{window}", ["sta", "-exit", "-no_init", "-threads", "1",
                                                   str(ROOT / "scripts/clock_metrics.tcl")], env)
    missing = re.search(r"^unannotated\s+(\d+)", output, re.M)
    annotated = re.search(r"^saif\s+(\d+)", output, re.M)
    if not annotated or (missing and int(missing.group(1)) > 0.05 * int(annotated.group(1))):
        raise Failure(f"the {window} window annotated too few pins, see {work / f'activity_{window}.log'}")
    return {(level, kind): float(value) for level, kind, value in re.findall(r"^POWER (\S+) (all|clock) (\S+)$",
                                                                              output, re.M)}


ROWS = [
    ("registers", "", "registers of clk", "{:.0f}"),
    ("latency_mean_ps", "ps", "register clock latency SS, mean (late, behind clk)", "{:.1f}"),
    ("latency_sd_ps", "ps", "  standard deviation", "{:.1f}"),
    ("latency_min_ps", "ps", "  min", "{:.1f}"),
    ("latency_max_ps", "ps", "  max", "{:.1f}"),
    ("latency_mid_mean_ps", "ps", "  mean midway between early and late", "{:.1f}"),
    ("srams", "", "SRAMs of the level", "{:.0f}"),
    ("sram_lead_min_ps", "ps", "  SRAM clock lead, least", "{:.1f}"),
    ("sram_lead_max_ps", "ps", "  SRAM clock lead, most", "{:.1f}"),
    ("clock_buffers", "", "clock buffers and inverters", "{:.0f}"),
    ("delay_buffers", "", "delay buffers (delaybuf_*)", "{:.0f}"),
    ("delay_stages", "", "flow delay stages (clkdelay_*, *_delay_N)", "{:.0f}"),
    ("dummy_loads", "", "tree builder dummy loads (clkload*)", "{:.0f}"),
    ("clock_other", "", "other cells in the clock network", "{:.0f}"),
    ("clock_gates", "", "clock gates (ICG)", "{:.0f}"),
    ("clock_gates_on_port_net", "", "  on the clk port net", "{:.0f}"),
    ("clock_gates_behind_port_buffers", "", "  on clk through buffers alone", "{:.0f}"),
    ("root_gates", "", "  root gate (*.u_icg there)", "{:.0f}"),
    ("clock_gates_tied_on", "", "  enable or test enable tied high", "{:.0f}"),
    ("hold_buffers", "", "hold buffers (holdN)", "{:.0f}"),
    ("hold_buffer_area_um2", "um2", "  cell area", "{:.1f}"),
    ("hold_buffers_from_4_cts", "", "  added at clock tree", "{:.0f}"),
    ("hold_buffers_from_5_2_route", "", "  added at routing", "{:.0f}"),
    ("hold_buffers_from_5_3_eco", "", "  added in ECO round 1", "{:.0f}"),
    ("hold_buffers_from_5_4_eco", "", "  added in ECO round 2", "{:.0f}"),
    ("hold_buffers_from_final", "", "  added at the final stage", "{:.0f}"),
    ("power_mw", "mW", "power at the workload, sign-off (TT)", "{:.3f}"),
    ("clock_power_mw", "mW", "  clock network", "{:.3f}"),
    ("busy_mw", "mW", "standard cells, busy window (TT)", "{:.3f}"),
    ("busy_clock_mw", "mW", "  clock network", "{:.3f}"),
    ("idle_mw", "mW", "standard cells, idle window (TT)", "{:.3f}"),
    ("idle_clock_mw", "mW", "  clock network", "{:.3f}"),
    ("idle_pct", "%", "  idle against busy", "{:.1f}"),
    ("block_busy_mw", "mW", "whole block standard cells, busy", "{:.3f}"),
    ("block_idle_mw", "mW", "whole block standard cells, idle", "{:.3f}"),
    ("block_idle_pct", "%", "  idle against busy", "{:.1f}"),
    ("cells", "", "standard cells (no fill, tap or decap)", "{:.0f}"),
    ("cell_area_um2", "um2", "standard cell area", "{:.1f}"),
    ("macros", "", "macros", "{:.0f}"),
    ("total_area_um2", "um2", "cell area with macros", "{:.1f}"),
    ("setup_SS_ps", "ps", "worst setup slack, func SS", "{:+.1f}"),
    ("hold_SS_ps", "ps", "worst hold slack, func SS", "{:+.1f}"),
    ("setup_FF_ps", "ps", "worst setup slack, func FF", "{:+.1f}"),
    ("hold_FF_ps", "ps", "worst hold slack, func FF", "{:+.1f}"),
    ("signal_wire_um", "um", "signal wire", "{:.0f}"),
    ("clock_wire_um", "um", "clock wire", "{:.0f}"),
]


def main():
    parser = argparse.ArgumentParser(description="Clock tree, hold repair, power and timing figures of routed levels")
    parser.add_argument("--build", required=True, type=Path, help="build folder with LEVEL/6_final.odb")
    parser.add_argument("--signoff", required=True, type=Path, help="folder of the sign-off runs, one per level")
    parser.add_argument("--level", required=True, action="append", choices=LEVELS, help="level to measure")
    parser.add_argument("--csv", type=Path, help="write the table to this CSV file")
    parser.add_argument("--work", type=Path, default=ROOT / "build/checks/clock_metrics", help="scratch folder")
    parser.add_argument("--jobs", type=int, default=3, help="tool sessions at once, one thread each")
    parser.add_argument("--label", help="name of the build in the CSV's first line, else its folder")
    arguments = parser.parse_args()
    build, signoff, work = arguments.build.resolve(), arguments.signoff.resolve(), arguments.work.resolve()
    levels = [level for level in LEVELS if level in arguments.level]
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()

    try:
        # Read the sign-off reports first, since they fail fast
        figures = {}
        for level in levels:
            figures[level] = signoff_inputs(build, signoff / level, level)
            say(f"{level}: sign-off setup {figures[level]['setup_SS_ps']:+.1f} ps (SS), "
                f"hold {figures[level]['hold_FF_ps']:+.1f} ps (FF), power {figures[level]['power_mw']:.3f} mW")

        gate_copies = clock_gate_copies(work, "SS", True)[1]
        seq_dir = clock_gate_copies(work, "TT", False)[0]
        with ThreadPoolExecutor(max_workers=max(1, min(arguments.jobs, 3))) as pool:
            windows = {window: pool.submit(activity_power, work, build, window, seq_dir) for window in WINDOWS}
            sessions = {level: pool.submit(level_metrics, work, build, signoff / level, level, gate_copies) for level in levels}
            for level, session in sessions.items():
                figures[level].update(session.result())
            power = {window: job.result() for window, job in windows.items()}
    except (Failure, OSError, ValueError) as error:
        say(f"FAIL: {error}")
        return 1

    # Put the windows' figures to each level; a lane's are the mean of its copies
    for level in levels:
        row = figures[level]
        copies = LANE_COPIES if level == "ifd_lane" else 1
        for window in WINDOWS:
            for kind, suffix in (("all", ""), ("clock", "_clock")):
                if (level, kind) not in power[window]:
                    say(f"FAIL: the {window} window gave no {kind} power for {level}")
                    return 1
                row[f"{window}{suffix}_mw"] = power[window][(level, kind)] / copies
        row["idle_pct"] = 100.0 * row["idle_mw"] / row["busy_mw"]
        row["total_area_um2"] = row["cell_area_um2"] + row["macro_area_um2"]
        if level == "ifd_top":
            for window in WINDOWS:
                row[f"block_{window}_mw"] = sum(value for (_, kind), value in power[window].items() if kind == "all")
            row["block_idle_pct"] = 100.0 * row["block_idle_mw"] / row["block_busy_mw"]

    # Print the table, one column a level
    width = max(len(label) for _, _, label, _ in ROWS) + 6
    print(f"{'':{width}}" + "".join(f"{level:>16}" for level in levels))
    lines = []
    for key, unit, label, style in ROWS:
        cells = [style.format(figures[level][key]) if key in figures[level] else "" for level in levels]
        print(f"{label + (f' ({unit})' if unit else ''):{width}}" + "".join(f"{cell:>16}" for cell in cells))
        lines.append([key, unit, *(cell.lstrip("+") for cell in cells)])
    say(f"{len(levels)} levels in {time.time() - started:.0f} s")
    say("lane power figures of the windows are per copy, the mean of u_lane0 to u_lane3")

    if arguments.csv:
        with arguments.csv.open("w", newline="") as handle:
            source = arguments.label or f"the build {build} and its sign-off runs in {signoff}"
            handle.write(f"# Generated by scripts/clock_metrics.py from {source}\n")
            writer = csv.writer(handle)
            writer.writerow(["metric", "unit", *levels])
            writer.writerows(lines)
        say(f"wrote {arguments.csv}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
