#!/usr/bin/env python3
# Brampton-IFD case generator

import argparse
import math
import random
import shutil
import sys
from dataclasses import dataclass
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import ifd_model as ifd

REPOSITORY = Path(__file__).resolve().parent.parent
CASES = REPOSITORY / "tests" / "cases"

SUBCARRIER_SPACING = 30e3
RB_BANDWIDTH = 12 * SUBCARRIER_SPACING
NEIGHBOR_CELLS = [17, 101, 233, 388, 502, 640, 777, 1006]
TRANSITION_RBS = 1


# Hex records

def hex_record(op, payload, bits):
    value = (op << (bits - 4)) | payload
    return f"{value:0{bits // 4}x}"


def write_hex(path, lines):
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


# Signal synthesis

@dataclass
class Interferer:
    hypothesis: int
    power_db: float
    band: tuple = None
    delay_ns: float = None


def channel_profile(rng, rb_count, delay_ns):
    # Draw one antenna's per-RB channel with unit mean power
    phase = rng.uniform(0, 2 * math.pi)
    if delay_ns is None:
        delay_ns = rng.uniform(-50, 50)
    slope = 2 * math.pi * delay_ns * 1e-9 * RB_BANDWIDTH
    period = rng.uniform(40, 120)
    offset = rng.uniform(0, 2 * math.pi)
    gains = [1 + 0.25 * math.cos(2 * math.pi * k / period + offset) for k in range(rb_count)]
    norm = math.sqrt(sum(g * g for g in gains) / rb_count)
    return [complex(math.cos(phase + slope * k), math.sin(phase + slope * k)) * g / norm
            for k, g in enumerate(gains)]


def synthesize(rng, rb_count, words, interferers, noise_sigma, antennas=ifd.ANTENNAS, full_scale=False):
    pilots = ifd.PILOTS_PER_RB * rb_count
    noise_power = 2 * noise_sigma ** 2
    references = {i.hypothesis: ifd.references(words, i.hypothesis, pilots) for i in interferers}
    samples = []
    for antenna in range(antennas):
        received = [complex(rng.gauss(0, noise_sigma), rng.gauss(0, noise_sigma)) for _ in range(pilots)]
        for interferer in interferers:
            amplitude = math.sqrt(noise_power * 10 ** (interferer.power_db / 10) / 2)
            channel = channel_profile(rng, rb_count, interferer.delay_ns)
            first, end = interferer.band or (0, rb_count)
            for m in range(pilots):
                k = m // 3
                if first <= k < end:
                    s_i, s_q = references[interferer.hypothesis][m]
                    received[m] += amplitude * channel[k] * complex(s_i, s_q)
        quantized = [(round(y.real), round(y.imag)) for y in received]
        peak = max(max(abs(i), abs(q)) for i, q in quantized)
        if peak > 32767 and not full_scale:
            raise ValueError(f"signal clips (peak {peak})")
        samples.append([(ifd.sat(i, 16), ifd.sat(q, 16)) for i, q in quantized])
    return samples


def full_scale_samples(rng, pilots):
    levels = [-32768, -32767, 32767, 32767, -32768, 30000, -30000]
    return [(rng.choice(levels), rng.choice(levels)) for _ in range(pilots)]


def hypothesis_cells():
    cells = [NEIGHBOR_CELLS[(h >> 1)] for h in range(ifd.HYPOTHESES)]
    ports = [h & 1 for h in range(ifd.HYPOTHESES)]
    return cells, ports


# Threshold selection

def decibels(ratio):
    return 10 * math.log10(ratio) if ratio > 0 else float("-inf")


def wideband_ratios(offer, samples, words, cap=ifd.HYPOTHESES):
    # Run the round with every test passing and return T*2^8/R of each test
    lanes = ifd.LaneArray()
    lanes.store_symbol(offer.bank, samples, words)
    result = ifd.Decision().run_round(offer, lanes, threshold_override=0, iteration_cap=cap)
    return [(t.hypothesis, t.statistic * 256 / t.residual) for t in result.tests]


def choose_thr_wb(analyses):
    # Place thr_wb at the geometric mean of the weakest pass and the strongest failure
    weakest_pass = min(r for passes, _ in analyses for _, r in passes)
    strongest_fail = max((fail for _, fail in analyses if fail is not None), default=None)
    if strongest_fail is None:
        threshold = weakest_pass / 2
    else:
        threshold = math.sqrt(weakest_pass * strongest_fail)
    threshold = max(1, min(0xFFFF, int(threshold)))
    return threshold, weakest_pass, strongest_fail


def split_tests(ratios, intended, limit):
    # Check that the intended hypotheses win the first tests and split pass and fail ratios
    count = min(len(intended), limit)
    winners = [h for h, _ in ratios[:count]]
    if sorted(winners) != sorted(intended[:count]):
        raise ValueError(f"winners {winners} differ from intended {intended[:count]}")
    passes = ratios[:count]
    fail = ratios[count][1] if len(intended) < limit and count < len(ratios) else None
    return passes, fail


def rb_classes(interferer, rb_count):
    first, end = interferer.band or (0, rb_count)
    on = [k for k in range(rb_count) if first + TRANSITION_RBS <= k < end - TRANSITION_RBS
          or (first <= k < end and (k < TRANSITION_RBS or k >= rb_count - TRANSITION_RBS))]
    off = [k for k in range(rb_count) if k < first - TRANSITION_RBS or k >= end + TRANSITION_RBS]
    return on, off


def choose_thr_rb(rounds):
    # Place thr_rb between the weakest on-band RB and the strongest off-band RB of the cancelled hypotheses
    on_values = []
    off_values = []
    for result, interferers, rb_count in rounds:
        by_hypothesis = {i.hypothesis: i for i in interferers}
        for hypothesis, ratios in result.rb_ratios.items():
            on, off = rb_classes(by_hypothesis[hypothesis], rb_count)
            on_values += [ratios[k][0] / ratios[k][1] for k in on]
            off_values += [ratios[k][0] / ratios[k][1] for k in off]
    strongest_off = max(off_values) if off_values else None
    if strongest_off is None:
        weakest_on = min(on_values)
        threshold = weakest_on / 2
    else:
        # Leave out the 1% of on-band RBs that earlier cancels have emptied
        weakest_on = sorted(on_values)[len(on_values) // 100]
        threshold = math.sqrt(weakest_on * strongest_off)
    threshold = max(1, min(0xFFFF, int(threshold)))
    missed = sum(1 for value in on_values if value * 1 <= threshold)
    return threshold, weakest_on, strongest_off, missed, len(on_values)


def print_margins(name, thr_wb, weakest_pass, strongest_fail, thr_rb, weakest_on, strongest_off, missed, total):
    line = f"  {name}: thr_wb {thr_wb} (pass margin {decibels(weakest_pass / thr_wb):.2f} dB"
    if strongest_fail is not None:
        line += f", fail margin {decibels(thr_wb / strongest_fail):.2f} dB"
    line += f"), thr_rb {thr_rb} (on margin {decibels(weakest_on / thr_rb):.2f} dB"
    if strongest_off is not None:
        line += f", off margin {decibels(thr_rb / strongest_off):.2f} dB"
    print(line + f", {missed} of {total} on-band RBs below)")


# Scenario of one symbol

@dataclass
class Symbol:
    index: int
    rb_count: int
    interferers: list
    mask: int = 0xFFFF
    iter_limit: int = 8
    avg_shift: int = 6
    cells: list = None
    ports: list = None
    noise_sigma: float = 500.0
    seed: int = 0

    def build(self):
        if hasattr(self, "samples"):
            return self
        if self.cells is None:
            self.cells, self.ports = hypothesis_cells()
        self.words = ifd.sequence_words(self.index, self.cells, self.ports, self.rb_count)
        rng = random.Random(self.seed)
        self.samples = synthesize(rng, self.rb_count, self.words, self.interferers, self.noise_sigma)
        return self

    def intended(self):
        enabled = [i for i in self.interferers if (self.mask >> i.hypothesis) & 1]
        strength = lambda i: i.power_db + 10 * math.log10(band_fraction(i, self.rb_count))
        return [i.hypothesis for i in sorted(enabled, key=strength, reverse=True)]


def band_fraction(interferer, rb_count):
    first, end = interferer.band or (0, rb_count)
    return (end - first) / rb_count


def symbol_offer(symbol, bank, thr_wb, thr_rb, fresh):
    return ifd.SymbolOffer(symbol.index, bank, thr_wb, thr_rb, symbol.mask, symbol.rb_count,
                           symbol.iter_limit, symbol.avg_shift, fresh)


def select_thresholds(name, symbols):
    analyses = []
    for symbol in symbols:
        offer = symbol_offer(symbol, 0, 0, 0, 0)
        ratios = wideband_ratios(offer, symbol.samples, symbol.words)
        analyses.append(split_tests(ratios, symbol.intended(), symbol.iter_limit))
    thr_wb, weakest_pass, strongest_fail = choose_thr_wb(analyses)

    rounds = []
    for symbol in symbols:
        lanes = ifd.LaneArray()
        lanes.store_symbol(0, symbol.samples, symbol.words)
        offer = symbol_offer(symbol, 0, thr_wb, 0, 0)
        rounds.append((ifd.Decision().run_round(offer, lanes), symbol.interferers, symbol.rb_count))
    thr_rb, *rb_figures = choose_thr_rb(rounds)
    print_margins(name, thr_wb, weakest_pass, strongest_fail, thr_rb, *rb_figures)
    return thr_wb, thr_rb


# Lane cases

class LaneScript:
    def __init__(self):
        self.lines = []
        self.lane = ifd.Lane()
        self.words = [[], []]

    def store(self, bank, samples, words):
        for m, sample in enumerate(samples):
            payload = (bank << 34) | (int(m == 0) << 33) | (int(m == len(samples) - 1) << 32) | ifd.pack_re(sample)
            self.lines.append(hex_record(1, payload, 128))
        self.lane.store_symbol(bank, samples)
        self.words[bank] = words
        self.idle(8)

    def idle(self, cycles):
        self.lines.append(hex_record(5, cycles, 128))

    def command(self, kind, bank, group=0, hypothesis=0):
        passes = kind in (ifd.KIND_CORRELATE, ifd.KIND_CANCEL)
        count = ifd.words_per_symbol(self.lane.rb_counts[bank]) if passes else 0
        payload = kind | (bank << 2) | (group << 3) | (hypothesis << 5) | (count << 16)
        self.lines.append(hex_record(2, payload, 128))
        for word in self.words[bank][:count]:
            self.lines.append(hex_record(3, word, 128))
        results = self.lane.command(kind, bank, group, hypothesis, self.words[bank])
        for result in results:
            self.lines.append(hex_record(4, (result.kind << 33) | (result.last << 32) | result.data, 128))
        return results

    def correlate_all(self, bank):
        for group in range(ifd.group_count()):
            self.command(ifd.KIND_CORRELATE, bank, group=group)

    def strongest(self, bank, exclude=()):
        statistics = {}
        for group in range(ifd.group_count()):
            results = self.lane.command(ifd.KIND_CORRELATE, bank, group, 0, self.words[bank])
            for c, result in enumerate(results[1:]):
                if group * ifd.CORRELATORS + c not in exclude:
                    statistics[group * ifd.CORRELATORS + c] = result.data
        return max(statistics, key=lambda h: (statistics[h], -h))

    def save(self, name):
        self.lines.append(hex_record(15, 0, 128))
        write_hex(CASES / "lane" / name / "script.hex", self.lines)
        print(f"  lane/{name}: {len(self.lines)} records")


def lane_symbol(seed, index, rb_count, interferers, noise_sigma=500.0):
    symbol = Symbol(index, rb_count, interferers, noise_sigma=noise_sigma, seed=seed).build()
    return symbol.samples[0], symbol.words


def lane_basic():
    samples, words = lane_symbol(11, 3, 273, [Interferer(5, 12.0), Interferer(10, 8.0), Interferer(14, 4.0)])
    script = LaneScript()
    script.store(0, samples, words)
    script.command(ifd.KIND_START, 0)
    script.correlate_all(0)
    script.command(ifd.KIND_CANCEL, 0, hypothesis=script.strongest(0))
    script.correlate_all(0)
    script.command(ifd.KIND_END, 0)
    script.save("basic")


def lane_small_bands():
    script = LaneScript()
    for rb_count, seed in ((1, 21), (2, 22)):
        samples, words = lane_symbol(seed, 7 + rb_count, rb_count, [Interferer(3, 15.0), Interferer(12, 10.0)])
        script.store(0, samples, words)
        script.command(ifd.KIND_START, 0)
        script.correlate_all(0)
        script.command(ifd.KIND_CANCEL, 0, hypothesis=3)
        script.command(ifd.KIND_CANCEL, 0, hypothesis=12)
        script.correlate_all(0)
        script.command(ifd.KIND_END, 0)
    script.save("small_bands")


def lane_edges():
    script = LaneScript()
    for rb_count, seed in ((3, 31), (4, 32)):
        rng = random.Random(seed)
        cells, ports = hypothesis_cells()
        words = ifd.sequence_words(300 + rb_count, cells, ports, rb_count)
        samples = full_scale_samples(rng, 3 * rb_count)
        script.store(1, samples, words)
        before = script.lane.saturations
        script.command(ifd.KIND_START, 1)
        script.correlate_all(1)
        for hypothesis in (0, 7, 15):
            script.command(ifd.KIND_CANCEL, 1, hypothesis=hypothesis)
        script.correlate_all(1)
        script.command(ifd.KIND_END, 1)
        if script.lane.saturations == before:
            raise ValueError("edges case does not saturate in the cancel")
        print(f"    nRB {rb_count}: {script.lane.saturations - before} saturated cancels")
    script.save("edges")


def lane_pingpong():
    first_samples, first_words = lane_symbol(41, 20, 50, [Interferer(2, 10.0), Interferer(9, 6.0)])
    second_samples, second_words = lane_symbol(42, 21, 37, [Interferer(6, 9.0), Interferer(13, 12.0)])
    script = LaneScript()
    script.store(0, first_samples, first_words)
    script.command(ifd.KIND_START, 0)
    script.correlate_all(0)
    script.store(1, second_samples, second_words)
    script.command(ifd.KIND_CANCEL, 0, hypothesis=script.strongest(0))
    script.correlate_all(0)
    script.command(ifd.KIND_END, 0)
    script.command(ifd.KIND_START, 1)
    script.correlate_all(1)
    script.command(ifd.KIND_CANCEL, 1, hypothesis=script.strongest(1))
    script.correlate_all(1)
    script.command(ifd.KIND_END, 1)
    script.save("pingpong")


def lane_wide_bank1():
    # Fill the upper addresses of bank pair 1 with a full band
    samples, words = lane_symbol(51, 90, 273, [Interferer(11, 9.0), Interferer(4, 6.0)])
    script = LaneScript()
    script.store(1, samples, words)
    script.command(ifd.KIND_START, 1)
    script.correlate_all(1)
    script.command(ifd.KIND_CANCEL, 1, hypothesis=script.strongest(1))
    script.correlate_all(1)
    script.command(ifd.KIND_END, 1)
    script.save("wide_bank1")


def lane_eight_present():
    # Eight present interferers over all four groups, each cancelled in turn, strongest first
    interferers = eight_interferers()
    planted = {interferer.hypothesis for interferer in interferers}
    absent = [h for h in range(ifd.HYPOTHESES) if h not in planted]
    samples, words = lane_symbol(61, 95, 100, interferers)
    script = LaneScript()
    script.store(0, samples, words)
    script.command(ifd.KIND_START, 0)
    script.correlate_all(0)
    cancelled = []
    for _ in range(8):
        hypothesis = script.strongest(0, exclude=cancelled + absent)
        cancelled.append(hypothesis)
        script.command(ifd.KIND_CANCEL, 0, hypothesis=hypothesis)
        script.correlate_all(0)
    script.command(ifd.KIND_END, 0)
    print(f"    cancelled in turn: {cancelled}")
    script.save("eight_present")


def carry_window_sums(count):
    # Find odd RB sums D whose interior window 3D makes the scaled product end in 0xFFF8..0xFFFF
    scale = ifd.ESTIMATE_SCALE[9]
    sums = []
    for value in range(-49151, 49152, 2):
        product = 3 * value * scale
        if product % 65536 >= 65528 and not (3 * value >> 3) & 1:
            sums.append(value)
        if len(sums) == count:
            return sums
    raise ValueError("no RB sum meets the carry condition")


def lane_estimate_carry():
    # Drive despread values whose estimate products sit just below a multiple of 2^16
    hypothesis = 3
    rb_count = 24
    cells, ports = hypothesis_cells()
    words = ifd.sequence_words(95, cells, ports, rb_count)
    reference = ifd.references(words, hypothesis, 3 * rb_count)
    block_sums = carry_window_sums(rb_count // 3)
    samples = []
    for m in range(3 * rb_count):
        total = block_sums[m // 9]
        despread = total // 3 + (total % 3 if m % 3 == 0 else 0)
        s_i, s_q = reference[m]
        samples.append(((despread * s_i - despread * s_q) // 2, (despread * s_i + despread * s_q) // 2))
    script = LaneScript()
    script.store(0, samples, words)
    script.command(ifd.KIND_START, 0)
    script.correlate_all(0)
    script.command(ifd.KIND_CANCEL, 0, hypothesis=hypothesis)
    script.correlate_all(0)
    script.command(ifd.KIND_END, 0)
    script.save("estimate_carry")


def edge_rb_sums(rng, rb_count, residue):
    # Draw RB sums of equal I and Q parity until their energy total sits at the residue modulo 2^14
    while True:
        sums = []
        for _ in range(rb_count):
            parity = rng.randrange(2)
            sums.append((2 * rng.randint(-10000, 10000) + parity, 2 * rng.randint(-10000, 10000) + parity))
        if sum(ifd.rb_energy(s) for s in sums) % (1 << 14) == residue:
            return sums


def edge_samples(rng, sums, reference):
    # Split each RB sum into three despread values and turn them back into REs
    samples = []
    for k, (total_i, total_q) in enumerate(sums):
        parts = [(2 * rng.randint(-3000, 3000), 2 * rng.randint(-3000, 3000)) for _ in range(2)]
        parts.insert(0, (total_i - parts[0][0] - parts[1][0], total_q - parts[0][1] - parts[1][1]))
        for m, (d_i, d_q) in enumerate(parts, start=3 * k):
            s_i, s_q = reference[m]
            samples.append(((d_i * s_i - d_q * s_q) // 2, (d_i * s_q + d_q * s_i) // 2))
    return samples


def lane_wideband_edge():
    # Put one hypothesis's energy total just below or exactly on a multiple of 2^14, once for each correlator
    rng = random.Random(61)
    rb_count = 12
    targets = [(2, 16382), (7, 16382), (8, 16382), (13, 16382), (14, 0), (3, 0), (4, 0), (9, 0)]
    cells, ports = hypothesis_cells()
    script = LaneScript()
    for number, (hypothesis, residue) in enumerate(targets):
        bank = number & 1
        words = ifd.sequence_words(110 + number, cells, ports, rb_count)
        reference = ifd.references(words, hypothesis, 3 * rb_count)
        sums = edge_rb_sums(rng, rb_count, residue)
        samples = edge_samples(rng, sums, reference)
        if ifd.rb_sums(samples, reference, rb_count) != sums:
            raise ValueError("wideband_edge: REs do not give the chosen RB sums")
        script.store(bank, samples, words)
        script.command(ifd.KIND_START, bank)
        script.correlate_all(bank)
        script.command(ifd.KIND_END, bank)
    script.save("wideband_edge")


# Decision cases

def eight_interferers(top_db=20.0, step_db=1.0):
    # Spread 8 present hypotheses over all 4 groups, strongest first
    hypotheses = [5, 10, 0, 14, 7, 3, 11, 8]
    return [Interferer(h, top_db - step_db * rank) for rank, h in enumerate(hypotheses)]


def offer_record(offer):
    payload = (offer.index | (offer.bank << 9) | (offer.thr_wb << 10) | (offer.thr_rb << 26)
               | (offer.mask << 42) | (offer.rb_count << 58) | (offer.iter_limit << 67)
               | (offer.avg_shift << 71) | (offer.fresh << 74))
    return hex_record(1, payload, 128)


def command_records(log):
    lines = []
    for command, responses in log:
        payload = command.kind | (command.bank << 2) | (command.group << 3) | (command.hypothesis << 5)
        lines.append(hex_record(2, payload, 144))
        for kind, last, data in responses:
            packed = sum(word << (32 * a) for a, word in enumerate(data))
            lines.append(hex_record(3, (kind << 129) | (last << 128) | packed, 144))
    return lines


def report_records(records):
    return [hex_record(1, (first << 65) | (last << 64) | word, 72) for first, last, word in records]


def fresh_sequence(symbols):
    previous = None
    masks = []
    for symbol in symbols:
        snapshot = ifd.Configuration(0, 0, 0, 0, 0, 0, symbol.cells, symbol.ports)
        masks.append(ifd.fresh_mask(snapshot, previous))
        previous = snapshot
    return masks


def decision_case(name, symbols, readout=False, thresholds=None, readout_after=(), readout_first=False):
    for symbol in symbols:
        symbol.build()
    thr_wb, thr_rb = thresholds or select_thresholds(f"decision/{name}", symbols)
    lanes = ifd.LaneArray()
    decision = ifd.Decision()
    offers = []
    reports = []
    if readout_first:
        offers.append(hex_record(2, 0, 128))
        reports += report_records(ifd.frame_records(decision.readout()))
    for number, (symbol, fresh) in enumerate(zip(symbols, fresh_sequence(symbols))):
        bank = number & 1
        offer = symbol_offer(symbol, bank, thr_wb, thr_rb, fresh)
        lanes.store_symbol(bank, symbol.samples, symbol.words)
        result = decision.run_round(offer, lanes)
        found = result.cancels
        print(f"    symbol {symbol.index}: found {found}")
        if sorted(found) != sorted(symbol.intended()[:symbol.iter_limit]):
            raise ValueError(f"decision/{name}: round found {found}")
        offers.append(offer_record(offer))
        reports += report_records(ifd.frame_records(result.report))
        if number in readout_after:
            offers.append(hex_record(2, 0, 128))
            reports += report_records(ifd.frame_records(decision.readout()))
    if readout:
        offers.append(hex_record(2, 0, 128))
        reports += report_records(ifd.frame_records(decision.readout()))
    folder = CASES / "decision" / name
    write_hex(folder / "sym.hex", offers + [hex_record(15, 0, 128)])
    write_hex(folder / "cmd.hex", command_records(lanes.log) + [hex_record(15, 0, 144)])
    write_hex(folder / "rpt.hex", reports + [hex_record(15, 0, 72)])
    print(f"  decision/{name}: {len(offers)} offers, {len(lanes.log)} commands, {len(reports)} report words")
    return decision


def decision_iter_limit():
    symbols = [
        Symbol(12, 273, eight_interferers(), avg_shift=3, noise_sigma=250.0, seed=101),
        Symbol(13, 273, eight_interferers(top_db=18.0), avg_shift=3, noise_sigma=250.0, seed=102),
    ]
    decision_case("iter_limit", symbols)


def decision_none_present():
    symbols = [Symbol(30, 273, [Interferer(4, -12.0), Interferer(9, -15.0)], seed=201)]
    for symbol in symbols:
        symbol.build()
    offer = symbol_offer(symbols[0], 0, 0, 0, 0)
    ratios = wideband_ratios(offer, symbols[0].samples, symbols[0].words, cap=1)
    strongest_absent = ratios[0][1]
    thr_wb = int(strongest_absent * 10 ** 0.3) + 1
    print(f"  decision/none_present: thr_wb {thr_wb} (fail margin {decibels(thr_wb / strongest_absent):.2f} dB)")
    symbols[0].interferers = []
    decision_case("none_present", symbols, thresholds=(thr_wb, 0x2000))


def decision_masked():
    # Mask group 2 whole, keep only hypothesis 6 of group 1, and leave masked hypothesis 9 stronger than two enabled ones
    mask = 0b0011_0000_0100_1111
    interferers = [Interferer(6, 24.0), Interferer(1, 18.0), Interferer(9, 15.0), Interferer(13, 12.0),
                   Interferer(3, 6.0)]
    symbols = [
        Symbol(40, 9, interferers, mask=mask, iter_limit=3, avg_shift=1, noise_sigma=300.0, seed=301),
        Symbol(41, 5, interferers, mask=mask, iter_limit=3, avg_shift=1, noise_sigma=300.0, seed=302),
    ]
    decision_case("masked", symbols)


def decision_table():
    # Put the partial-band interferer first, so that its off-band RBs are tested against the largest R
    interferers = [Interferer(12, 25.0, band=(60, 200)), Interferer(1, 13.0), Interferer(6, 10.0)]
    changed = [Interferer(9, 25.0, band=(20, 150)), Interferer(1, 13.0), Interferer(6, 10.0)]
    symbols = [
        Symbol(2, 273, interferers, avg_shift=2, noise_sigma=400.0, seed=401),
        Symbol(3, 273, interferers, avg_shift=2, noise_sigma=400.0, seed=402),
        Symbol(4, 200, changed, avg_shift=3, noise_sigma=400.0, seed=403),
        Symbol(5, 273, changed, avg_shift=1, noise_sigma=400.0, seed=404),
    ]
    cells, ports = hypothesis_cells()
    moved = list(cells)
    moved[9] = 901
    moved[12] = 950
    for symbol in symbols[2:]:
        symbol.cells, symbol.ports = moved, ports
    decision = decision_case("table", symbols, readout=True)
    filled = sum(1 for k in range(ifd.TABLE_RBS) for h in range(ifd.HYPOTHESES) if decision.table[k][h])
    print(f"    table: {filled} non-zero entries")


def decision_fresh():
    # Fill every RB of 16 entries, then move two cells and shrink the band, reading the table out after each step
    first = [Interferer(h, 20.0 - rank) for rank, h in enumerate([4, 14, 5, 12, 9, 0, 11, 2])]
    second = [Interferer(h, 20.0 - rank) for rank, h in enumerate([1, 6, 5, 12, 3, 7, 10, 15])]
    third = [Interferer(14, 18.0), Interferer(4, 14.0)]
    symbols = [
        Symbol(60, 273, first, avg_shift=2, noise_sigma=250.0, seed=801),
        Symbol(61, 273, second, avg_shift=1, noise_sigma=250.0, seed=802),
        Symbol(62, 100, third, iter_limit=2, avg_shift=3, noise_sigma=250.0, seed=803),
    ]
    cells, ports = hypothesis_cells()
    moved = list(cells)
    moved[4] = 433
    moved[14] = 871
    symbols[2].cells, symbols[2].ports = moved, ports
    decision = decision_case("fresh", symbols, readout_after=(1, 2))
    filled = sum(1 for k in range(ifd.TABLE_RBS) for h in range(ifd.HYPOTHESES) if decision.table[k][h])
    print(f"    table: {filled} non-zero entries")


def decision_readout_first():
    # Read the table out ahead of the first symbol, so that a reset in mid-report is followed by a read-out
    interferers = [Interferer(7, 20.0), Interferer(10, 14.0), Interferer(3, 9.0)]
    symbols = [
        Symbol(80, 90, interferers, iter_limit=3, avg_shift=1, noise_sigma=400.0, seed=821),
        Symbol(81, 90, interferers, iter_limit=3, avg_shift=1, noise_sigma=400.0, seed=822),
    ]
    decision = decision_case("readout_first", symbols, readout=True, readout_first=True)
    filled = sum(1 for k in range(ifd.TABLE_RBS) for h in range(ifd.HYPOTHESES) if decision.table[k][h])
    print(f"    table: {filled} non-zero entries")


def decision_exhausted():
    # Enable two or three hypotheses that are all present, so that rounds end with no candidate left
    symbols = [
        Symbol(70, 24, [Interferer(2, 15.0), Interferer(9, 10.0), Interferer(13, 20.0)],
               mask=(1 << 2) | (1 << 9), avg_shift=2, noise_sigma=300.0, seed=811),
        Symbol(71, 24, [Interferer(6, 14.0), Interferer(5, 9.0), Interferer(0, 20.0)],
               mask=(1 << 5) | (1 << 6), avg_shift=2, noise_sigma=300.0, seed=812),
        Symbol(72, 24, [Interferer(10, 16.0), Interferer(8, 12.0), Interferer(4, 8.0)],
               mask=(1 << 4) | (1 << 8) | (1 << 10), iter_limit=6, avg_shift=2, noise_sigma=300.0, seed=813),
    ]
    decision_case("exhausted", symbols)


# Top cases

def ring_records(packets):
    return [hex_record(1, (p.hop << 24) | (p.control << 16) | p.data, 40) for p in packets] + [hex_record(15, 0, 40)]


def write_packet(address, data, hop=0):
    return ifd.RingPacket(hop, 0x80 | address, data)


def read_packet(address, hop=0):
    return ifd.RingPacket(hop, address, 0)


def pilot_record(beat):
    data = sum(ifd.pack_re(sample) << (32 * a) for a, sample in enumerate(beat.data))
    payload = (beat.last << 138) | (beat.first << 137) | (beat.symbol << 128) | data
    return hex_record(1, payload, 144)


def idle_record(cycles):
    return hex_record(5, cycles, 144)


def schedule_packet_record(packet):
    return hex_record(2, (packet.hop << 24) | (packet.control << 16) | packet.data, 144)


def symbol_beats(symbol):
    beats = []
    count = len(symbol.samples[0])
    for m in range(count):
        data = [symbol.samples[a][m] for a in range(ifd.ANTENNAS)]
        beats.append(ifd.PilotBeat(data, int(m == 0), int(m == count - 1), symbol.index))
    return beats


def configuration_packets(thr_wb, thr_rb, mask, rb_count, iter_limit, avg_shift, cells, ports):
    packets = [write_packet(0x04, thr_wb), write_packet(0x05, thr_rb), write_packet(0x06, mask),
               write_packet(0x07, rb_count), write_packet(0x08, iter_limit | (avg_shift << 8))]
    for h in range(ifd.HYPOTHESES):
        packets.append(write_packet(0x10 + h, cells[h] | (ports[h] << 10)))
    return packets


def top_case(name, packets, schedule, readout_first=False, in_reset=()):
    # Run the top model over ring packets and a schedule of beats, idle stretches and later packets
    top = ifd.Top()
    for packet in list(packets) + list(in_reset):
        top.ring_packet(packet)
    top.serve_readout()
    lines = []
    for item in schedule:
        if isinstance(item, int):
            lines.append(idle_record(item))
        elif isinstance(item, ifd.RingPacket):
            lines.append(schedule_packet_record(item))
            top.ring_packet(item)
            top.serve_readout()
        else:
            lines.append(pilot_record(item))
            top.pilot(item)
    folder = CASES / "top" / name
    write_hex(folder / "ring.hex", ring_records(packets))
    if in_reset:
        write_hex(folder / "ring_in_reset.hex", ring_records(in_reset))
    write_hex(folder / "pilots.hex", lines + [hex_record(15, 0, 144)])
    write_hex(folder / "report.hex", report_records(top.reports) + [hex_record(15, 0, 72)])
    beats = sum(1 for item in schedule if isinstance(item, ifd.PilotBeat))
    cycles = beats + sum(item for item in schedule if isinstance(item, int))
    print(f"  top/{name}: {len(packets)} packets, {beats} beats, {cycles} pilot-side cycles, "
          f"{len(top.reports)} report words, framing error {int(top.framing_error)}")
    for offer, result in top.rounds:
        print(f"    symbol {offer.index}: found {result.cancels}, fresh {offer.fresh:04x}")
    return top


def workload_cells():
    cells = [NEIGHBOR_CELLS[h >> 1] + 3 for h in range(ifd.HYPOTHESES)]
    ports = [h & 1 for h in range(ifd.HYPOTHESES)]
    return cells, ports


def top_workload():
    cells, ports = workload_cells()
    symbols = [
        Symbol(index, 273, eight_interferers(top_db=20.0 - 0.5 * n), cells=cells, ports=ports, avg_shift=4,
               noise_sigma=250.0, seed=501 + n)
        for n, index in enumerate((40, 68, 96))
    ]
    for symbol in symbols:
        symbol.build()
    thr_wb, thr_rb = select_thresholds("top/workload", symbols)
    packets = configuration_packets(thr_wb, thr_rb, 0xFFFF, 273, 8, 4, cells, ports)
    schedule = [2000]
    for n, symbol in enumerate(symbols):
        if n:
            schedule.append(24000 - len(symbol.samples[0]))
        schedule += symbol_beats(symbol)
    schedule.append(4000)
    top = top_case("workload", packets, schedule)
    for symbol, (offer, result) in zip(symbols, top.rounds):
        if sorted(result.cancels) != sorted(symbol.intended()[:8]):
            raise ValueError("top/workload: unexpected detections")


def top_config():
    cells, ports = workload_cells()
    cells[4], cells[5] = 612, 612
    ports[4] = 1
    ports[5] = 0
    mask = 0xF0F3
    symbols = [
        Symbol(index, 60, [Interferer(4, 14.0), Interferer(13, 9.0), Interferer(1, 5.0)], mask=mask,
               iter_limit=5, avg_shift=2, cells=cells, ports=ports, seed=601 + n)
        for n, index in enumerate((7, 8))
    ]
    for symbol in symbols:
        symbol.build()
    thr_wb, thr_rb = select_thresholds("top/config", symbols)
    packets = [read_packet(0x00), write_packet(0x04, 0x1234, hop=2), write_packet(0x06, 0x0001, hop=0xFF)]
    packets += configuration_packets(thr_wb, thr_rb, mask, 60, 5, 2, cells, ports)
    packets += [write_packet(0x00, 0xBEEF), write_packet(0x0C, 0x5555), read_packet(0x04), read_packet(0x06),
                read_packet(0x14), read_packet(0x0C), read_packet(0x15, hop=1), write_packet(0x01, 0x0001)]
    schedule = [3000]
    for n, symbol in enumerate(symbols):
        if n:
            schedule.append(6000)
        schedule += symbol_beats(symbol)
    schedule.append(3000)
    top_case("config", packets, schedule)


def boundary_thr_rb(symbols, thr_wb):
    # Place thr_rb where the most per-RB tests sit just below or above the limit, so that small errors flip them
    tests = []
    for symbol in symbols:
        lanes = ifd.LaneArray()
        lanes.store_symbol(0, symbol.samples, symbol.words)
        result = ifd.Decision().run_round(symbol_offer(symbol, 0, thr_wb, 0, 0), lanes)
        for ratios in result.rb_ratios.values():
            tests += [(scaled >> 24, residual) for scaled, residual in ratios]

    # Count tests in a window around the limit, and tests within 1/16 of it above
    def near(thr, below, above):
        return sum(1 for power, residual in tests if -below < power - (thr * residual >> 24) <= above)

    def close(thr):
        return sum(1 for power, residual in tests if 0 < power - (thr * residual >> 24) <= (thr * residual >> 28))

    best = max(range(1, 0x10000, 7), key=lambda thr: (near(thr, 128, 2) + close(thr), near(thr, 0, 2), -thr))
    passed = near(best, 0, 1 << 40)
    print(f"  thr_rb {best}: {near(best, 128, 2)} of {len(tests)} RB tests within 128 below to 2 above the limit, "
          f"{close(best)} within 1/16 above, {near(best, 0, 2)} within 2 above, {passed} pass")
    return best


def top_boundary():
    # Drive a loud band with three enabled hypotheses that are all present, so that each round ends with none left
    cells, ports = workload_cells()
    mask = (1 << 3) | (1 << 6) | (1 << 13)
    interferers = [Interferer(3, 18.0), Interferer(13, 14.0), Interferer(6, 14.0, band=(20, 40)),
                   Interferer(9, 16.0)]
    symbols = [
        Symbol(index, 100, interferers, mask=mask, iter_limit=8, avg_shift=2, cells=cells, ports=ports,
               noise_sigma=sigma, seed=901 + n)
        for n, (index, sigma) in enumerate(((150, 700.0), (151, 60.0)))
    ]
    for symbol in symbols:
        symbol.build()
    thr_wb, _ = select_thresholds("top/boundary", symbols)
    thr_rb = boundary_thr_rb(symbols, thr_wb)
    packets = configuration_packets(thr_wb, thr_rb, mask, 100, 8, 2, cells, ports)
    schedule = [2000]
    for symbol in symbols:
        schedule += symbol_beats(symbol) + [3000]

    # Read the table out after both rounds, then run a quiet narrow symbol and one with no hypothesis enabled
    quiet, empty = (Symbol(index, 24, [Interferer(3, 20.0), Interferer(13, 14.0)], mask=symbol_mask, iter_limit=8,
                           avg_shift=2, cells=cells, ports=ports, noise_sigma=15.0, seed=seed).build()
                    for index, symbol_mask, seed in ((152, mask, 920), (153, 0, 921)))
    quiet_thr_wb = marginal_thr_wb(quiet)
    schedule += [write_packet(0x01, 0x0001), 1000, write_packet(0x04, quiet_thr_wb), write_packet(0x07, 24)]
    schedule += symbol_beats(quiet) + [2000, write_packet(0x06, 0x0000)] + symbol_beats(empty) + [500]
    top = top_case("boundary", packets, schedule)
    for symbol, (offer, result) in zip(symbols + [quiet, empty], top.rounds):
        if sorted(result.cancels) != sorted(symbol.intended()):
            raise ValueError("top/boundary: unexpected detections")
    test = top.rounds[2][1].tests[0]
    print(f"    symbol {quiet.index}: thr_wb {quiet_thr_wb}, first test passes by "
          f"{test.statistic * 256 - quiet_thr_wb * test.residual} of one step {test.residual}")


def marginal_thr_wb(symbol):
    # Take the largest thr_wb that passes the first test, so that it passes by less than one step of thr_wb
    lanes = ifd.LaneArray()
    lanes.store_symbol(0, symbol.samples, symbol.words)
    result = ifd.Decision().run_round(symbol_offer(symbol, 0, 0, 0, 0), lanes, threshold_override=0, iteration_cap=1)
    test = result.tests[0]
    return (test.statistic * 256 - 1) // test.residual


def separable_cells(indices, rb_count, hypotheses):
    # Pick cell IDs whose references stay apart over a band of 1 or 2 RBs, because short Gold segments often coincide
    cells, ports = hypothesis_cells()
    pilots = ifd.PILOTS_PER_RB * rb_count
    chosen = {}
    for hypothesis in hypotheses:
        used = set(chosen.values())
        scores = []
        for cell in range(1, 1008, 7):
            if cell in used:
                continue
            trial = {**chosen, hypothesis: cell}
            scores.append((max(max_cross(index, trial, ports, pilots) for index in indices), cell))
        chosen[hypothesis] = min(scores)[1]
    for hypothesis, cell in chosen.items():
        cells[hypothesis] = cell
    return cells, ports


def max_cross(index, chosen, ports, pilots):
    references = {}
    for hypothesis, cell in chosen.items():
        bits = ifd.gold_sequence(ifd.c_init(index, cell, ports[hypothesis]), 2 * pilots)
        references[hypothesis] = [complex(1 - 2 * bits[2 * m], 1 - 2 * bits[2 * m + 1]) for m in range(pilots)]
    worst = 0
    for a in references:
        for b in references:
            if a < b:
                worst = max(worst, abs(sum(x * y.conjugate() for x, y in zip(references[a], references[b]))))
    return worst


def top_small(name, rb_count, mask, seed):
    interferers = [Interferer(2, 24.0), Interferer(11, 16.0), Interferer(15, 6.0), Interferer(0, 11.0)]
    indices = (100, 101, 300)
    involved = sorted({i.hypothesis for i in interferers} | {h for h in range(ifd.HYPOTHESES) if (mask >> h) & 1})
    cells, ports = separable_cells(indices, rb_count, involved)
    symbols = [
        Symbol(index, rb_count, interferers, mask=mask, iter_limit=2, avg_shift=0, noise_sigma=200.0,
               cells=cells, ports=ports, seed=seed + n)
        for n, index in enumerate(indices)
    ]
    for symbol in symbols:
        symbol.build()
    thr_wb, thr_rb = select_thresholds(f"top/{name}", symbols)
    packets = configuration_packets(thr_wb, thr_rb, mask, rb_count, 2, 0, cells, ports)

    # Frame with stray beats, a restart and a misplaced pilot_last
    first, second, third = (symbol_beats(symbol) for symbol in symbols)
    stray = ifd.PilotBeat(first[0].data, 0, 0, 0)
    restart = ifd.PilotBeat(third[0].data, 1, 0, 299)
    second = [replace_beat(second[0], last=1)] + second[1:-1] + [replace_beat(second[-1], last=0)]
    schedule = [1000, stray, stray, restart] + first + [500, stray] + second + [500] + third + [1500]
    top = top_case(name, packets, schedule)
    if not top.framing_error:
        raise ValueError(f"top/{name}: framing error not exercised")
    print(f"    cells {cells}")


def top_reset_write():
    # Enable the strongest hypothesis and raise thr_rb by writes made while the core is in reset
    rb_count = 2
    mask_before, mask_after = 0b1000_1000_0000_0000, 0b1000_1000_0000_0100
    interferers = [Interferer(2, 24.0), Interferer(11, 16.0), Interferer(15, 6.0), Interferer(0, 11.0)]
    indices = (140, 141)
    enabled = {h for h in range(ifd.HYPOTHESES) if (mask_after >> h) & 1}
    cells, ports = separable_cells(indices, rb_count, sorted({i.hypothesis for i in interferers} | enabled))
    symbols = [
        Symbol(index, rb_count, interferers, mask=mask_after, iter_limit=2, avg_shift=0, noise_sigma=200.0,
               cells=cells, ports=ports, seed=721 + n)
        for n, index in enumerate(indices)
    ]
    for symbol in symbols:
        symbol.build()
    thr_wb, thr_rb = select_thresholds("top/reset_write", symbols)
    thr_rb_before = thr_rb // 4
    packets = configuration_packets(thr_wb, thr_rb_before, mask_before, rb_count, 2, 0, cells, ports)
    in_reset = [write_packet(0x06, mask_after), write_packet(0x05, thr_rb)]
    schedule = [1000] + symbol_beats(symbols[0]) + [500] + symbol_beats(symbols[1]) + [1500]
    top = top_case("reset_write", packets, schedule, in_reset=in_reset)
    for symbol, (offer, result) in zip(symbols, top.rounds):
        if sorted(result.cancels) != sorted(symbol.intended()[:symbol.iter_limit]):
            raise ValueError("top/reset_write: unexpected detections")

    # Check that the configuration before the writes gives other reports, so that a lost write shows
    before = ifd.Top()
    for packet in packets:
        before.ring_packet(packet)
    for item in schedule:
        if isinstance(item, ifd.PilotBeat):
            before.pilot(item)
    if before.reports == top.reports:
        raise ValueError("top/reset_write: the writes made in reset change no report word")
    for offer, result in before.rounds:
        print(f"    without the writes, symbol {offer.index}: found {result.cancels}")
    print(f"    {len(before.reports)} report words without the writes against {len(top.reports)}, cells {cells}")


def replace_beat(beat, **changes):
    values = dict(data=beat.data, first=beat.first, last=beat.last, symbol=beat.symbol)
    values.update(changes)
    return ifd.PilotBeat(**values)


# Main

GENERATORS = {
    "lane": [lane_basic, lane_small_bands, lane_edges, lane_pingpong, lane_wide_bank1, lane_estimate_carry,
             lane_wideband_edge, lane_eight_present],
    "decision": [decision_iter_limit, decision_none_present, decision_masked, decision_table, decision_fresh,
                 decision_exhausted, decision_readout_first],
    "top": [top_workload, top_config,
            lambda: top_small("small", 1, 0b1000_1000_0000_0101, 701),
            lambda: top_small("small_rb2", 2, 0b1000_1000_0000_0100, 711), top_boundary, top_reset_write],
}


def main():
    global CASES
    parser = argparse.ArgumentParser(description="Write the bench cases under tests/cases")
    parser.add_argument("levels", nargs="*", help="lane, decision or top (default: all)")
    parser.add_argument("--output", type=Path, default=CASES, help="case folder")
    parser.add_argument("--rounding", action="store_true", help="lanes round the estimate (respin revision)")
    arguments = parser.parse_args()
    levels = arguments.levels or list(GENERATORS)
    unknown = [level for level in levels if level not in GENERATORS]
    if unknown:
        parser.error(f"unknown level {unknown[0]}")
    CASES = arguments.output
    ifd.Lane.default_rounding = arguments.rounding
    for level in levels:
        print(f"Generating {level} cases")
        shutil.rmtree(CASES / level, ignore_errors=True)
        for generator in GENERATORS[level]:
            generator()


if __name__ == "__main__":
    main()
