#!/usr/bin/env python3
# Design targets outside sign-off

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

import level_views
from level_views import LEVELS, ROOT

WORK = ROOT / "build/checks/targets"
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
SLVT_LIMIT_PCT = 35.0
IDLE_LIMIT_PCT = 15.0
TURNAROUND_LIMIT = 12
SRAM_LEAD_PS = (15.0, 50.0)
WINDOW_NS = 1000
MIN_ANNOTATED_PCT = 95.0
LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]
COPIES = {"ifd_top": ["top"], "ifd_decision": ["u_decision"], "ifd_lane": LANES}
CORNER_LIBS = {"SS": "slow", "FF": "fast"}
GROUPS = ["layout", "slvt", "clock", "turnaround", "power"]

verdicts = []


class Failure(Exception):
    pass


def shown(path):
    """A path relative to the repository where it lies inside it."""
    path = Path(path)
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


def say(text):
    print(f"targets: {text}", flush=True)


def target(name, value, limit, passed, reason=""):
    verdict = "PASS" if passed else "FAIL"
    print(f"TARGET {name} {value} {limit} {verdict}" + (f" ({reason})" if reason else ""), flush=True)
    verdicts.append(verdict)


def unmeasured(name, limit, reason):
    target(name, "unmeasured", limit, False, reason)


def run_tool(name, command, env=None, timeout=3600):
    """Run a tool with its output in a log, and return the output."""
    log = WORK / f"{name}.log"
    run = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout,
                         env=dict(os.environ, **(env or {})))
    log.write_text(run.stdout + run.stderr)
    return run, log


def openroad(name, script):
    path = WORK / f"{name}.tcl"
    path.write_text(script)
    run, log = run_tool(name, ["openroad", "-exit", "-no_init", "-threads", "1", str(path)])
    if run.returncode != 0 or "[ERROR" in run.stdout:
        raise Failure(f"openroad failed in {name}, see {shown(log)}")
    return run.stdout


def clock_gate_libraries():
    """Run-time copies of the kit's sequential Liberty without the condition on the enabled clock-gate arc.

    OpenSTA passes no rising edge through an ICG whose test enable is held at 1, so a gated branch
    would lose its clock.
    """
    folder = WORK / "lib"
    folder.mkdir(exist_ok=True)
    for source in (KIT / "lib/NLDM").glob("asap7sc7p5t_SEQ_*_nldm_*.lib"):
        text, count = re.subn(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";', r"\1", source.read_text())
        if count == 0 and "ICGx" in text:
            raise Failure(f"the clock-gate arc was not found in {source.name}")
        (folder / source.name).write_text(text)
    return folder


# Layout: outline, utilization, macros, channels, pins, layers and spares
FLOORPLAN_LINES = {
    "ifd_lane": ["aspect_ratio", "outline", "utilization", "pin_group_west_end", "pin_group_middle",
                 "pin_group_east_end", "pin_sides", "pin_layers", "routing_layers"],
    "ifd_decision": ["aspect_ratio", "outline", "utilization", "pin_group_west", "pin_group_east", "pin_sides",
                     "pin_layers", "routing_layers"],
    "ifd_top": ["aspect_ratio", "outline", "utilization_floorplan", "channel_u_lane0", "channel_u_lane1",
                "channel_u_lane2", "channel_u_lane3", "pin_group_west", "pin_group_east", "pin_group_north",
                "pin_sides", "pin_layers", "routing_layers", "layers_over_partitions"],
}


def layout(views, overrides, floorplans):
    for level in LEVELS:
        view = views.get(level)
        if view is None:
            unmeasured(f"{level}_layout", "plan", "no database")
            continue
        database = overrides.get(level, view.database)
        floorplan = floorplans.get(level, view.database.parent / "2_floorplan.odb")
        placed = view.database.parent / level_views.STAGES["place"]
        stage = "given" if level in overrides else view.stage
        say(f"{level}: floorplan targets on {shown(Path(database))}, utilization on {shown(floorplan)} "
            f"with the spares of {shown(placed)}")
        run, log = run_tool(f"layout_{level}", ["openroad", "-exit", "-no_init", "-threads", "1",
                                                 str(ROOT / "scripts/check_floorplan.tcl")],
                            env={"LEVEL": level, "CHECK_DB": str(database), "CHECK_STAGE": stage,
                                 "FLOORPLAN_DB": str(floorplan), "PLACED_DB": str(placed)})
        judged = set()
        figures = set()
        for line in run.stdout.splitlines():
            if line.startswith("  "):
                print(line, flush=True)
            elif line.startswith("TARGET "):
                match = re.match(r"TARGET (\S+) (\S+) (\S+) (PASS|FAIL)( \(.*\))?$", line)
                if not match:
                    unmeasured(f"{level}_layout", "plan", f"unparsed line '{line}' in {shown(log)}")
                    continue
                print(line, flush=True)
                verdicts.append(match.group(4))
                judged.add(match.group(1).removeprefix(f"{level}_"))
            elif line.startswith("FIGURE "):
                match = re.match(r"FIGURE (\S+) (\d+(\.\d+)?%)$", line)
                if not match:
                    unmeasured(f"{level}_layout", "plan", f"unparsed line '{line}' in {shown(log)}")
                    continue
                print(line, flush=True)
                figures.add(match.group(1).removeprefix(f"{level}_"))

        # Fail on a run that stopped early or left out a target of the plan
        if not re.search(rf"^Floorplan check of {level}: ", run.stdout, re.M):
            unmeasured(f"{level}_layout", "plan", f"openroad stopped before the end, see {shown(log)}")
        missing = [name for name in FLOORPLAN_LINES[level] + [f"utilization_{stage}"] if name not in judged | figures]
        if missing:
            unmeasured(f"{level}_layout", "plan", f"no line for {', '.join(missing)}, see {shown(log)}")


# Threshold voltage: share of SLVT among the standard cells
def slvt_share(views, overrides):
    for level in LEVELS:
        view = views.get(level)
        if view is None:
            unmeasured(f"{level}_slvt_share", f"<={SLVT_LIMIT_PCT:.0f}%", "no database")
            continue
        database = overrides.get(level, view.database)
        output = openroad(f"vt_{level}", f"""read_db {database}
set counts [dict create R 0 L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {{
  set master [[$inst getMaster] getName]
  if {{ [regexp {{^(TAPCELL|FILLER|DECAP)}} $master] }} continue
  if {{ [regexp {{_ASAP7_75t_(R|L|SL)$}} $master -> vt] }} {{ dict incr counts $vt }}
}}
puts "VT [dict get $counts R] [dict get $counts L] [dict get $counts SL]"
""")
        match = re.search(r"^VT (\d+) (\d+) (\d+)", output, re.M)
        if not match:
            raise Failure(f"{level}: no cell count in the openroad output")
        rvt, lvt, slvt = map(int, match.groups())
        share = 100.0 * slvt / max(1, rvt + lvt + slvt)
        say(f"{level}: {slvt} SLVT, {lvt} LVT and {rvt} RVT cells")
        target(f"{level}_slvt_share", f"{share:.1f}%", f"<={SLVT_LIMIT_PCT:.0f}%", share <= SLVT_LIMIT_PCT)


# Clock tree: insertion and skew of the registers, SRAM clocks against their registers
def clock_tree(views):
    lead_limit = f"{SRAM_LEAD_PS[0]:.0f}..{SRAM_LEAD_PS[1]:.0f}ps"
    for level in LEVELS:
        view = views.get(level)
        if view is None or view.stage != "final":
            unmeasured(f"{level}_sram_clock_lead_slow", lead_limit, "no routed database with its clock tree")
            continue
        for corner, name in CORNER_LIBS.items():
            spef = view.spef.get(name)
            if not spef or not spef.exists() or not view.netlist:
                unmeasured(f"{level}_sram_clock_lead_{name}", lead_limit, "no final netlist and SPEF for this database")
                continue
            partition_libs = []
            if level == "ifd_top":
                partition_libs = [ROOT / "build" / part / f"{part}_{name}.lib" for part in ("ifd_lane", "ifd_decision")]
            missing = [path for path in partition_libs if not path.exists()]
            if missing:
                unmeasured(f"{level}_sram_clock_lead_{name}", lead_limit, f"{shown(missing[0])} is missing")
                continue
            say(f"{level}: clock arrivals at the {name} corner")
            run, log = run_tool(f"clock_{level}_{name}", ["sta", "-exit", "-no_init", "-threads", "1",
                                                          str(ROOT / "scripts/targets/clock_tree.tcl")],
                                env={"LEVEL": level, "CORNER": corner, "KIT_DIR": str(KIT),
                                     "SEQ_DIR": str(WORK / "lib"), "NETLIST": str(view.netlist), "SPEF": str(spef),
                                     "SDC": str(ROOT / f"constraints/{level}_func.sdc"),
                                     "PARTITION_LIBS": " ".join(map(str, partition_libs))})
            registers = re.search(r"^CLOCK registers (\d+) min (\S+) mean (\S+) max (\S+)", run.stdout, re.M)
            if run.returncode != 0 or not registers:
                unmeasured(f"{level}_sram_clock_lead_{name}", lead_limit, f"sta failed, see {shown(log)}")
                continue
            count, earliest, mean, latest = registers.groups()
            skew = float(latest) - float(earliest)
            say(f"{level} {name}: {count} registers, insertion {earliest} to {latest} ps, mean {mean} ps, "
                f"skew {skew:.1f} ps")
            print(f"FIGURE clock_insertion_mean_{level}_{name}_ps {mean}")
            print(f"FIGURE clock_insertion_max_{level}_{name}_ps {latest}")
            print(f"FIGURE clock_skew_{level}_{name}_ps {skew:.1f}")
            for partition, pin in re.findall(r"^CLOCK partition (\S+) pin (\S+)", run.stdout, re.M):
                say(f"{level} {name}: {partition} clock pin at {pin} ps, the top's registers at {mean} ps on average")

            # Judge the SRAM clocks at the slow corner, where the window was planned
            leads = []
            for sram, own, count, mean, lead in re.findall(
                    r"^CLOCK sram (\S+) arrival (\S+) registers (\d+) mean (\S+) lead (\S+)", run.stdout, re.M):
                leads.append(float(lead))
                say(f"{level} {name}: {sram} clock at {own} ps, its {count} registers at {mean} ps on average, "
                    f"so {float(lead):.1f} ps ahead")
            unmeasurable = re.findall(r"^CLOCK sram (\S+) unmeasured: (.*)$", run.stdout, re.M)
            for sram, detail in unmeasurable:
                say(f"{level} {name}: {sram} not measured ({detail})")
            if name != "slow":
                if leads:
                    print(f"FIGURE sram_clock_lead_min_{level}_{name}_ps {min(leads):.1f}")
                    print(f"FIGURE sram_clock_lead_max_{level}_{name}_ps {max(leads):.1f}")
            elif unmeasurable or not leads:
                unmeasured(f"{level}_sram_clock_lead_slow", lead_limit,
                           f"no arrival for {', '.join(sram for sram, _ in unmeasurable) or 'any SRAM'}")
            else:
                target(f"{level}_sram_clock_lead_slow", f"{min(leads):.1f}..{max(leads):.1f}ps", lead_limit,
                       SRAM_LEAD_PS[0] <= min(leads) and max(leads) <= SRAM_LEAD_PS[1])


# RTL bench at the top: turnaround and the round times
def rtl_bench():
    binary = WORK / "rtl/targets_tb"
    sources = ["tb/models/asap7_cells.sv", "tb/models/fakeram_256x64.sv", "tb/models/fakeram_256x128.sv"]
    for folder in ("common", "lane", "decision", "top"):
        sources += sorted(str(path.relative_to(ROOT)) for path in (ROOT / "rtl" / folder).glob("*.sv"))
    sources += ["tb/ifd_top_tb.sv", "scripts/targets/targets_tb.sv"]
    say("building the top bench on the RTL in Verilator")
    build, log = run_tool("rtl_build", ["verilator", "--binary", "--timing", "-j", "2", "--timescale", "1ns/1ps",
                                        "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "targets_tb",
                                        "--Mdir", str(WORK / "rtl"), "-o", "targets_tb", *sources])
    if build.returncode != 0:
        raise Failure(f"Verilator build failed, see {shown(log)}")
    say("running the workload on the RTL")
    result, log = run_tool("rtl_workload", [str(binary), "+case=tests/cases/top/workload", "+test=workload",
                                            "+period_ns=1.0"], timeout=1800)
    if result.returncode != 0 or "BENCH PASS" not in result.stdout:
        raise Failure(f"the workload run on the RTL did not pass, see {shown(log)}")
    return dict((name, int(value)) for name, value in re.findall(r"^FIGURE (\w+) (-?\d+)", result.stdout, re.M))


def turnaround(figures):
    count = figures.get("turnarounds", 0)
    worst = figures.get("turnaround_cycles", -1)
    if count == 0 or worst < 0:
        unmeasured("ifd_top_decision_turnaround", f"<={TURNAROUND_LIMIT}cycles", "the workload ran no cancel after a correlate pass")
        return
    say(f"decision turnaround, worst of {count} cancels at the top with four lanes")
    target("ifd_top_decision_turnaround", f"{worst}cycles", f"<={TURNAROUND_LIMIT}cycles", worst <= TURNAROUND_LIMIT)


# Power: gate-level activity of a busy and an idle window on the chosen netlists
def power_netlists(views):
    """Netlist and typical-corner parasitics of each level, written from the databases at the place stage."""
    netlists = {}
    parasitics = {}
    for level in LEVELS:
        view = views[level]
        if view.stage == "final":
            spef = view.spef.get("typical")
            if not spef or not spef.exists() or not view.netlist:
                raise Failure(f"{level}: no final netlist and typical SPEF for {view.database.name}")
            netlists[level] = view.netlist
            parasitics[level] = spef
            continue
        netlist = WORK / f"{level}.place.v"
        spef = WORK / f"{level}.place.spef"
        stamp = view.database.stat().st_mtime
        if not (netlist.exists() and spef.exists() and netlist.stat().st_mtime >= stamp and spef.stat().st_mtime >= stamp):
            say(f"{level}: writing the netlist and placement parasitics of {view.database.name}")
            layers = "M2-M7" if level == "ifd_top" else "M2-M6"
            openroad(f"views_{level}", f"""source {KIT}/liberty_suppressions.tcl
foreach file [glob {KIT}/lib/NLDM/asap7sc7p5t_*_TT_nldm_*] {{ read_liberty $file }}
foreach file [glob {KIT}/lib/NLDM/fakeram_256x*.lib] {{ read_liberty $file }}
read_db {view.database}
write_verilog {netlist}
source {KIT}/setRC.tcl
set_routing_layers -signal {layers} -clock M4-{layers.split('-')[1]}
estimate_parasitics -placement -spef_file {spef}
""")
        netlists[level] = netlist
        parasitics[level] = spef

    # Rename flattened hierarchy in copies, since an activity file cannot hold a divider inside a name.
    # The flow's SPEF writes most such dividers plain but escapes those in clock tree net names, so the
    # escaped form goes first, or a stray backslash would be left before the underscores.
    for level in LEVELS:
        netlist_copy = WORK / f"gates/{level}.power.v"
        spef_copy = WORK / f"gates/{level}.power.spef"
        netlist_copy.parent.mkdir(parents=True, exist_ok=True)
        text = netlists[level].read_text()
        netlist_copy.write_text(re.sub(r"\\\S+", lambda match: match.group(0).replace("/", "__"), text))
        with parasitics[level].open() as source, spef_copy.open("w") as target_file:
            for line in source:
                target_file.write(line if line.startswith("*DIVIDER") else line.replace("\\/", "__").replace("/", "__"))
        netlists[level] = netlist_copy
        parasitics[level] = spef_copy
    return netlists, parasitics


def cell_models():
    """Functional models of the kit cells from Liberty; the clock gate and tie cells come from the bench models."""
    models = WORK / "gates/cells.v"
    models.parent.mkdir(parents=True, exist_ok=True)
    libraries = sorted(str(path) for path in (KIT / "lib/NLDM").glob("asap7sc7p5t_*_RVT_TT_nldm_*.lib*"))
    run, log = run_tool("cell_models", ["yosys", "-q", "-p",
                                        f"read_liberty -ignore_miss_func {' '.join(libraries)}; "
                                        f"write_verilog -noattr {models}"])
    if run.returncode != 0 or not models.exists():
        raise Failure(f"yosys could not write the cell models, see {shown(log)}")
    text = models.read_text()
    models.write_text(re.sub(r"^module TIELOx1_ASAP7_75t_R\b.*?^endmodule\n", "", text, flags=re.M | re.S))
    return models


def simulation_copy(source, target_path):
    """Netlist copy with every cell mapped onto its RVT model and every clock gate onto ICGx1."""
    text = source.read_text()
    text = re.sub(r"\bICGx\w+?_ASAP7_75t_(R|L|SL)\b", "ICGx1_ASAP7_75t_R", text)
    text = re.sub(r"_ASAP7_75t_(SL|L)\b", "_ASAP7_75t_R", text)
    target_path.write_text(text)


def gate_bench(netlists):
    folder = WORK / "gates"
    models = cell_models()
    sources = [str(models), "tb/models/asap7_cells.sv", "tb/models/fakeram_256x64.sv", "tb/models/fakeram_256x128.sv"]
    for level, netlist in netlists.items():
        copy = folder / f"{level}.sim.v"
        simulation_copy(netlist, copy)
        sources.append(str(copy))
    sources += ["tb/ifd_top_tb.sv", "scripts/targets/power_tb.sv"]
    empty = KIT / "verilog/stdcell/empty.v"
    sources.append(str(empty))
    say("building the top bench on the netlists in Verilator (this takes several minutes)")
    build, log = run_tool("gates_build", ["verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore", "-j", "2",
                                          "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                                          "--top-module", "power_tb", "--Mdir", str(folder / "obj"),
                                          "-o", "power_tb", *sources], timeout=7200)
    if build.returncode != 0:
        raise Failure(f"Verilator build of the netlists failed, see {shown(log)}")
    return folder / "obj/power_tb"


def tidy_saif(saif, length_ns):
    """Scale the high and low times to the window, since the simulator may count them from time zero."""
    window = int(length_ns * 1000)
    lines = []
    for line in saif.read_text().splitlines():
        match = re.match(r"^(\s*\()(\S+)( \(T0 )(\d+)\) \(T1 (\d+)\)(.*)$", line)
        if match:
            indent, name, head, low, high, rest = match.groups()
            share = int(high) / max(1, int(low) + int(high))
            high = int(window * share)
            line = f"{indent}{name}{head}{window - high}) (T1 {high}){rest}"
        elif line.startswith("(DURATION"):
            line = f"(DURATION {window})"
        lines.append(line)
    saif.write_text("\n".join(lines) + "\n")


def standard_cell_power(output):
    total = re.search(r"^Total\s+\S+\s+\S+\s+\S+\s+(\S+)", output, re.M)
    macro = re.search(r"^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)", output, re.M)
    if not total:
        raise Failure("no total in report_power")
    return float(total.group(1)), float(macro.group(1)) if macro else 0.0


def idle_power(views, figures):
    if set(views) != set(LEVELS):
        unmeasured("ifd_top_idle_power", f"<={IDLE_LIMIT_PCT:.0f}%", "not every level has a database")
        return
    stages = {view.stage for view in views.values()}
    routed = stages == {"final"}
    if not routed:
        say("not every level is routed, so clocks are ideal and the figure is indicative only")

    # Place the windows in the middle of the longest round and of the idle stretch
    round_start, round_end = figures.get("round_start_ns", 0), figures.get("round_end_ns", 0)
    idle_start, idle_end = figures.get("idle_start_ns", 0), figures.get("idle_end_ns", 0)
    if round_end - round_start < WINDOW_NS or idle_end - idle_start < WINDOW_NS:
        unmeasured("ifd_top_idle_power", f"<={IDLE_LIMIT_PCT:.0f}%",
                   f"the workload has no {WINDOW_NS} ns round or idle stretch")
        return
    windows = {"busy": (round_start + round_end) // 2 - WINDOW_NS // 2,
               "idle": (idle_start + idle_end) // 2 - WINDOW_NS // 2}

    netlists, parasitics = power_netlists(views)
    binary = gate_bench(netlists)
    seq_dir = clock_gate_libraries()
    power = {}
    for window, start in windows.items():
        saif = WORK / f"{window}.saif"
        saif.unlink(missing_ok=True)
        say(f"{window} window: {start} to {start + WINDOW_NS} ns on the netlists")
        run, log = run_tool(f"gates_{window}", [str(binary), "+case=tests/cases/top/workload", "+test=workload",
                                                "+period_ns=1.0", f"+window_from_ns={start}",
                                                f"+window_to_ns={start + WINDOW_NS}", f"+saif_file={saif}"],
                            timeout=7200)
        if "WINDOW end" not in run.stdout or not saif.exists() or "BENCH FAIL" in run.stdout:
            raise Failure(f"the {window} window did not complete on the netlists, see {shown(log)}")
        if window == "idle" and "every expected report word received" not in run.stdout:
            raise Failure(f"the netlists did not deliver the expected reports before the idle window, see {shown(log)}")
        tidy_saif(saif, WINDOW_NS)

        spefs = []
        for level in LEVELS:
            for copy in COPIES[level]:
                spefs += [copy, str(parasitics[level])]
        run, log = run_tool(f"power_{window}", ["sta", "-exit", "-no_init", "-threads", "1",
                                                str(ROOT / "scripts/targets/power.tcl")],
                            env={"KIT_DIR": str(KIT), "SEQ_DIR": str(seq_dir), "ROUTED": "1" if routed else "0",
                                 "NETLISTS": " ".join(str(netlists[level]) for level in LEVELS),
                                 "SPEFS": " ".join(spefs), "SDC": str(ROOT / "constraints/ifd_top_func.sdc"),
                                 "SAIF": str(saif), "SCOPE": "power_tb/bench/dut"})
        if run.returncode != 0:
            raise Failure(f"sta failed on the {window} window, see {shown(log)}")
        total, macro = standard_cell_power(run.stdout)
        annotated = re.search(r"^saif\s+(\d+)", run.stdout, re.M)
        missing = re.search(r"^unannotated\s+(\d+)", run.stdout, re.M)
        if not annotated:
            raise Failure(f"no pin took its activity from the {window} window, see {shown(log)}")
        coverage = 100.0 * int(annotated.group(1)) / (int(annotated.group(1)) + int(missing.group(1) if missing else 0))
        power[window] = total - macro
        say(f"{window}: {power[window] * 1e3:.3f} mW standard cells, {macro * 1e3:.3f} mW SRAMs, "
            f"{coverage:.1f}% of pins annotated")
        if coverage < MIN_ANNOTATED_PCT:
            raise Failure(f"only {coverage:.1f}% of pins have activity from the {window} window, "
                          f"against {MIN_ANNOTATED_PCT:.0f}%")
        print(f"FIGURE {window}_standard_cell_power_mw {power[window] * 1e3:.3f}")
    share = 100.0 * power["idle"] / power["busy"]
    target("ifd_top_idle_power", f"{share:.1f}%", f"<={IDLE_LIMIT_PCT:.0f}%", share <= IDLE_LIMIT_PCT)


def main():
    parser = argparse.ArgumentParser(description="Targets of the specification that sign-off does not measure")
    parser.add_argument("--stage", choices=["newest", "place", "final"], default="newest",
                        help="database of each level: the newest present, or 3_place or 6_final")
    parser.add_argument("--only", action="append", choices=GROUPS, help="measure these groups alone")
    parser.add_argument("--database", action="append", default=[],
                        help="LEVEL=FILE: judge the layout and Vt targets on this database")
    parser.add_argument("--floorplan", action="append", default=[],
                        help="LEVEL=FILE: judge the utilization on this floorplan database")
    arguments = parser.parse_args()
    groups = arguments.only or GROUPS
    overrides = {level: Path(path).absolute() for level, path in (item.split("=", 1) for item in arguments.database)}
    floorplans = {level: Path(path).absolute() for level, path in (item.split("=", 1) for item in arguments.floorplan)}
    WORK.mkdir(parents=True, exist_ok=True)

    views = {}
    for level in LEVELS:
        try:
            views[level] = level_views.choose(level, arguments.stage)
            say(views[level].describe())
        except level_views.MissingView as error:
            say(f"cannot use {level}: {error}")

    rtl_figures = None
    for group in groups:
        try:
            if group in ("turnaround", "power") and rtl_figures is None:
                rtl_figures = rtl_bench()
            if group == "layout":
                layout(views, overrides, floorplans)
            elif group == "slvt":
                slvt_share(views, overrides)
            elif group == "clock":
                clock_gate_libraries()
                clock_tree(views)
            elif group == "turnaround":
                turnaround(rtl_figures)
            elif group == "power":
                idle_power(views, rtl_figures)
        except (Failure, subprocess.TimeoutExpired, OSError, ValueError, AttributeError) as error:
            unmeasured(group, "-", str(error))
    failed = verdicts.count("FAIL")
    say(f"{len(verdicts)} targets, {failed} failed")
    print("TARGETS PASS" if failed == 0 and verdicts else "TARGETS FAIL")
    return 0 if failed == 0 and verdicts else 1


if __name__ == "__main__":
    sys.exit(main())
