#!/usr/bin/env python3
# Brampton-IFD respin case generator

import argparse
import shutil
import sys
import tempfile
import textwrap
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases as base
import ifd_model as ifd

CASES = base.REPOSITORY / "tests" / "cases"


# Status of the model after each case

def watch_top_case(original):
    def run(*arguments, **options):
        top = original(*arguments, **options)
        status = top.decision.status_word()
        print(f"    status {status:08x}: bit 28 {(status >> 28) & 1}, bit 29 {(status >> 29) & 1}")
        return top
    return run


def print_decision_status(decision):
    status = decision.status_word()
    print(f"    status {status:08x}: bit 28 {(status >> 28) & 1}, bit 29 {(status >> 29) & 1}")


# Directed cases of the sticky bit

def next_test_passes(symbol, thr_wb):
    # Run one iteration past the limit and report whether that test would still pass
    lanes = ifd.LaneArray()
    lanes.store_symbol(0, symbol.samples, symbol.words)
    offer = base.symbol_offer(symbol, 0, thr_wb, 0, 0)
    result = ifd.Decision().run_round(offer, lanes, iteration_cap=symbol.iter_limit + 1)
    tests = result.tests
    return len(tests) > symbol.iter_limit and tests[symbol.iter_limit].present


def check_limit_with_test_passing(name, symbol, thr_wb):
    if not next_test_passes(symbol, thr_wb):
        raise ValueError(f"{name}: symbol {symbol.index} does not end at the limit with the test still passing")
    print(f"    symbol {symbol.index}: ends at the limit of {symbol.iter_limit}, and test {symbol.iter_limit + 1} "
          f"would still pass")


def sticky_symbols(rb_count, iter_limit, seed):
    # Run a round cut by the limit, then one that ends on a failing test, then one with nothing present
    crowded = [base.Interferer(h, 16.0 - 1.5 * rank) for rank, h in enumerate([6, 1, 12, 9, 3])]
    sparse = [base.Interferer(10, 14.0), base.Interferer(4, 10.0)]
    quiet = []
    return [
        base.Symbol(index, rb_count, interferers, iter_limit=iter_limit, avg_shift=2, noise_sigma=300.0,
                    seed=seed + n)
        for n, (index, interferers) in enumerate(((80, crowded), (81, sparse), (82, quiet)))
    ]


def decision_limit_passing():
    symbols = sticky_symbols(48, 3, 1101)
    for symbol in symbols:
        symbol.build()
    thr_wb, thr_rb = base.select_thresholds("decision/limit_passing", symbols)
    check_limit_with_test_passing("decision/limit_passing", symbols[0], thr_wb)
    decision = base.decision_case("limit_passing", symbols, thresholds=(thr_wb, thr_rb))
    print_decision_status(decision)
    if decision.status_word() >> 28 & 3 != 2:
        raise ValueError("decision/limit_passing: the last round must leave bit 28 clear and bit 29 set")


def top_sticky():
    # Leave 3,000 cycles after each symbol, so that its round ends before the next symbol's pilots
    cells, ports = base.workload_cells()
    symbols = sticky_symbols(24, 3, 1201)
    for symbol in symbols:
        symbol.cells, symbol.ports = cells, ports
        symbol.build()
    thr_wb, thr_rb = base.select_thresholds("top/sticky", symbols)
    check_limit_with_test_passing("top/sticky", symbols[0], thr_wb)
    packets = base.configuration_packets(thr_wb, thr_rb, 0xFFFF, 24, 3, 2, cells, ports)
    schedule = [2000]
    for symbol in symbols:
        schedule += base.symbol_beats(symbol) + [3000]
    top = base.top_case("sticky", packets, schedule)
    if top.decision.status_word() >> 28 & 3 != 2:
        raise ValueError("top/sticky: the last round must leave bit 28 clear and bit 29 set")


# Levels

def round_point_windows(count):
    # Windows W of 9 pilots whose scaled product W * 3641 ends in 0x7FF8..0x7FFF modulo 2^16 with bit 3
    # of W at 0, so that a carry of 8 into the product's low bits crosses the rounding point; the large
    # ones, so that the estimate's change shows in the estimate power
    scale = ifd.ESTIMATE_SCALE[9]
    inverse = pow(scale, -1, 65536)
    windows = []
    for residue in range(32760, 32768):
        first = residue * inverse % 65536
        for window in (first - 196608, first - 131072, first - 65536, first + 65536):
            if 60000 < abs(window) <= 147000 and not (window >> 3) & 1:
                assert 32760 <= window * scale % 65536 < 32768
                windows.append(window)
    if len(windows) < count:
        raise ValueError("too few windows meet the rounding-point condition")
    return windows[:count]


def lane_estimate_round():
    # Drive despread values whose estimate products sit just below the rounding point, where the guard
    # bit decides the rounded estimate; the base case estimate_carry aims at the truncation point
    hypothesis = 3
    rb_count = 24
    cells, ports = base.hypothesis_cells()
    words = ifd.sequence_words(95, cells, ports, rb_count)
    reference = ifd.references(words, hypothesis, 3 * rb_count)
    # Each window of three RBs sums to one chosen W, so the middle RB's window is W
    rb_sums = []
    for window in round_point_windows(rb_count // 3):
        part = window // 3
        rb_sums += [part, window - 2 * part, part]
    samples = []
    for m in range(3 * rb_count):
        total = rb_sums[m // 3]
        despread = total // 3 + (total % 3 if m % 3 == 0 else 0)
        s_i, s_q = reference[m]
        samples.append(((despread * s_i - despread * s_q) // 2, (despread * s_i + despread * s_q) // 2))
    script = base.LaneScript()
    script.store(0, samples, words)
    script.command(ifd.KIND_START, 0)
    script.correlate_all(0)
    script.command(ifd.KIND_CANCEL, 0, hypothesis=hypothesis)
    script.correlate_all(0)
    script.command(ifd.KIND_END, 0)
    script.save("estimate_round")


def lane_rounding():
    ifd.Lane.default_rounding = True
    ifd.Decision.default_sticky_limit = False
    for generator in base.GENERATORS["lane"]:
        generator()
    lane_estimate_round()


def decision_sticky():
    ifd.Lane.default_rounding = False
    ifd.Decision.default_sticky_limit = True
    decision_limit_passing()


def top_respin():
    ifd.Lane.default_rounding = True
    ifd.Decision.default_sticky_limit = True
    for generator in base.GENERATORS["top"] + [top_sticky]:
        generator()


LEVELS = {
    "lane_rounding": ("lane", lane_rounding),
    "decision_sticky": ("decision", decision_sticky),
    "top_respin": ("top", top_respin),
}

NOTES = {
    "lane_rounding": "the lane cases of the base revision, with the channel estimate rounded half up, and the "
                     "directed case ``estimate_round``, whose estimate products sit just below the rounding point",
    "decision_sticky": "directed cases of the sticky bit (status bit 29), with the base lanes",
    "top_respin": "the top cases of the base revision and the directed case ``sticky``, with both changes of "
                  "the respin (rounding lanes and the sticky bit)",
}


def write_note(folder):
    title = f"Respin cases: {folder}"
    body = (f"Every file in this folder is generated by ``model/gen_respin_cases.py`` from the reference model "
            f"and holds {NOTES[folder]}. Do not edit them by hand. To regenerate them, run this from the "
            f"repository root::")
    text = f"{title}\n{'=' * len(title)}\n\n{textwrap.fill(body, 80)}\n\n    python3 model/gen_respin_cases.py {folder}\n"
    (CASES / folder / "README.rst").write_text(text)


def main():
    parser = argparse.ArgumentParser(description="Write the respin bench cases under tests/cases")
    parser.add_argument("folders", nargs="*", help="lane_rounding, decision_sticky or top_respin (default: all)")
    arguments = parser.parse_args()
    folders = arguments.folders or list(LEVELS)
    unknown = [folder for folder in folders if folder not in LEVELS]
    if unknown:
        parser.error(f"unknown folder {unknown[0]}")
    base.top_case = watch_top_case(base.top_case)

    # Let the base generators write into a staging folder, then move each level under its respin name
    for folder in folders:
        level, generator = LEVELS[folder]
        print(f"Generating {folder} cases")
        with tempfile.TemporaryDirectory() as staging:
            base.CASES = Path(staging)
            generator()
            target = CASES / folder
            shutil.rmtree(target, ignore_errors=True)
            shutil.move(str(Path(staging) / level), str(target))
        write_note(folder)
        print(f"  wrote {target.relative_to(base.REPOSITORY)}")


if __name__ == "__main__":
    main()
