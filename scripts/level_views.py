# Views of each level for the checks

import hashlib
import json
import os
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
# A build other than the checkout's own can be named in IFD_BUILD
BUILD = Path(os.environ["IFD_BUILD"]).resolve() if os.environ.get("IFD_BUILD") else ROOT / "build"
LEVELS = ["ifd_lane", "ifd_decision", "ifd_top"]
RESPIN_LEVELS = ["ifd_lane_rounding", "ifd_decision_sticky", "ifd_top_respin"]
STAGES = {"place": "3_place.odb", "final": "6_final.odb"}
CORNERS = {"slow": "SS", "fast": "FF", "typical": "TT"}


class MissingView(Exception):
    pass


@dataclass
class View:
    level: str
    stage: str
    database: Path
    netlist: Path = None
    spef: dict = field(default_factory=dict)
    signoff: Path = None

    def describe(self):
        text = f"{self.level}: {self.stage} stage, {shown(self.database)}"
        if self.signoff:
            text += f", netlist and SPEF of the sign-off run in {shown(self.signoff)}"
        elif self.spef:
            text += ", netlist and SPEF of the flow's own extraction"
        return text


def shown(path):
    """A build path as the sign-off records it, build/LEVEL/..."""
    return str(Path("build") / path.relative_to(BUILD))


def newer(path, than):
    return path.exists() and path.stat().st_mtime >= than.stat().st_mtime


def digest(path):
    hasher = hashlib.sha256()
    with path.open("rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def signoff_run(level, database):
    """Newest sign-off output folder whose run read exactly this database."""
    wanted = digest(database)
    relative = shown(database)
    found = []
    for folder in (BUILD / "signoff" / level, BUILD / "be" / f"signoff_{level}"):
        report = folder / "report.json"
        if not report.exists():
            continue
        try:
            inputs = json.loads(report.read_text()).get("inputs", {})
        except ValueError:
            continue
        if inputs.get(relative) == wanted:
            found.append(folder)
    return max(found, key=lambda folder: (folder / "report.json").stat().st_mtime, default=None)


def stage_of(level, stage):
    """Resolve newest to the latest stage present for a level."""
    if stage != "newest":
        return stage
    for name in ("final", "place"):
        if (BUILD / level / STAGES[name]).exists():
            return name
    raise MissingView(f"{level}: neither {STAGES['final']} nor {STAGES['place']} under build/{level}")


def choose(level, stage, need_spef=False):
    """Database, netlist and parasitics of a level at a stage."""
    stage = stage_of(level, stage)
    database = BUILD / level / STAGES[stage]
    if not database.exists():
        raise MissingView(f"{level}: {database} is missing")
    view = View(level, stage, database)
    if stage == "place":
        return view

    # Take the netlist and SPEF of a sign-off run on this database, else the flow's own
    view.signoff = signoff_run(level, database)
    if view.signoff:
        view.netlist = view.signoff / "layout/final.v"
        view.spef = {corner: view.signoff / "parasitics" / f"{name}.spef" for corner, name in CORNERS.items()}
    else:
        flow_netlist = BUILD / level / "6_final.v"
        # The kit has one set of extraction rules, so one SPEF may serve every corner
        flow_spef = {}
        for corner in CORNERS:
            for name in (f"6_final_{corner}.spef", "6_final.spef"):
                if newer(BUILD / level / name, database):
                    flow_spef[corner] = BUILD / level / name
                    break
        if newer(flow_netlist, database):
            view.netlist = flow_netlist
            if len(flow_spef) == len(CORNERS):
                view.spef = flow_spef
    if need_spef:
        if not view.spef:
            raise MissingView(f"{level}: neither a sign-off run under build/signoff/{level} or build/be/signoff_{level} "
                              f"on the current {database.name} nor the flow's 6_final_CORNER.spef beside it")
        for path in [view.netlist, *view.spef.values()]:
            if not path.exists():
                raise MissingView(f"{level}: {path} is missing")
    return view


# Print one level's views as a Tcl list for the Tcl checks
if __name__ == "__main__":
    import argparse
    import sys

    parser = argparse.ArgumentParser(description="Print the views of a level as a Tcl list")
    parser.add_argument("level", choices=LEVELS + RESPIN_LEVELS)
    parser.add_argument("--stage", choices=["newest", *STAGES], default="newest")
    parser.add_argument("--spef", action="store_true", help="fail unless the final stage has extracted SPEF")
    arguments = parser.parse_args()
    try:
        view = choose(arguments.level, arguments.stage, arguments.spef)
    except MissingView as error:
        print(error, file=sys.stderr)
        sys.exit(1)
    source = view.signoff or ("flow" if view.spef else "")
    fields = [view.stage, view.database, view.netlist or "", view.spef.get("slow", ""), view.spef.get("fast", ""), source,
              view.spef.get("typical", "")]
    print(" ".join("{" + str(value) + "}" for value in fields))
