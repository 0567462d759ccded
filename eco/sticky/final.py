# Decision sticky-bit respin, extraction and timing

import os
from pathlib import Path

from openroad import Design, Tech

ROOT = Path(__file__).resolve().parent.parent.parent
GROUP = os.environ.get("SPARE_GROUP", "spare_status_0")
build_dir = Path(os.environ["BUILD_DIR"])
tech = Tech()
design = Design(tech)

# Open the respin as the flow's final stage does
design.evalTclString("set input_db 6_final.odb")
design.evalTclString(f"source {ROOT}/flow/setup_corners.tcl")
design.evalTclString("set ::clock_tree_built 1; read_sdc $sdc_file; set_propagated_clock [all_clocks]")

# Extract once and time both corners on it. Nothing is written back to the database, because
# extraction drops the router's patches.
design.evalTclString("extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules")
design.evalTclString(f"write_spef {build_dir}/6_final.spef")
for corner in ("slow", "fast"):
    design.evalTclString(f"read_spef -corner {corner} {build_dir}/6_final.spef")

# Read the constraints again, so the port budgets count from the extracted tree
design.evalTclString("read_sdc $sdc_file; set_propagated_clock [all_clocks]")
(build_dir / "reports").mkdir(parents=True, exist_ok=True)
setup = float(design.evalTclString("sta::worst_slack_cmd max")) * 1e12
total = float(design.evalTclString("sta::total_negative_slack_cmd max")) * 1e12
hold = float(design.evalTclString("sta::worst_slack_cmd min")) * 1e12
(build_dir / "reports/final_metrics.txt").write_text(
    f"setup_worst_slack_ps {setup:.1f}\nsetup_tns_ps {total:.1f}\nhold_worst_slack_ps {hold:.1f}\n")
print(f"final: setup {setup:.1f} ps, TNS {total:.1f} ps, hold {hold:.1f} ps", flush=True)

# Report the paths into the flag's flop and out through the bit 29 buffer at both corners
for corner in ("slow", "fast"):
    for delay in ("max", "min"):
        design.evalTclString(f"report_checks -to [get_pins {GROUP}_sdfhx1/D] -path_delay {delay} "
                             f"-corner {corner} -fields {{slew cap fanout}} -digits 1")
        design.evalTclString(f"report_checks -through [get_pins {GROUP}_invx1/Y] -path_delay {delay} "
                             f"-corner {corner} -fields {{slew cap fanout}} -digits 1")
design.evalTclString("report_check_types -max_slew -max_capacitance -max_fanout -violators")
