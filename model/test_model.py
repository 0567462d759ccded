# Brampton-IFD reference model checks

import cmath
import math
import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import ifd_model as ifd
import timing_offset


# Gold sequence

def gold_bit_serial(init, length):
    # Shift both registers one bit per clock, as a hardware generator does from reset
    x1 = 1
    x2 = init
    bits = []
    for n in range(length + ifd.GOLD_OFFSET):
        if n >= ifd.GOLD_OFFSET:
            bits.append((x1 ^ x2) & 1)
        feedback1 = ((x1 >> 3) ^ x1) & 1
        feedback2 = ((x2 >> 3) ^ (x2 >> 2) ^ (x2 >> 1) ^ x2) & 1
        x1 = (x1 >> 1) | (feedback1 << 30)
        x2 = (x2 >> 1) | (feedback2 << 30)
    return bits


def jump_matrix(taps, steps):
    # Build the GF(2) state transition raised to a power, one column bit mask per state bit
    def step(state):
        feedback = 0
        for tap in taps:
            feedback ^= (state >> tap) & 1
        return (state >> 1) | (feedback << 30)

    def apply(columns, state):
        result = 0
        for bit in range(31):
            if (state >> bit) & 1:
                result ^= columns[bit]
        return result

    power = [1 << bit for bit in range(31)]
    base = [step(1 << bit) for bit in range(31)]
    while steps:
        if steps & 1:
            power = [apply(base, column) for column in power]
        base = [apply(base, column) for column in base]
        steps >>= 1
    return lambda state: apply(power, state)


def gold_jump_ahead(init, length):
    jump1 = jump_matrix((0, 3), ifd.GOLD_OFFSET)
    jump2 = jump_matrix((0, 1, 2, 3), ifd.GOLD_OFFSET)
    x1 = jump1(1)
    x2 = jump2(init)
    bits = []
    for _ in range(length):
        bits.append((x1 ^ x2) & 1)
        x1 = (x1 >> 1) | ((((x1 >> 3) ^ x1) & 1) << 30)
        x2 = (x2 >> 1) | ((((x2 >> 3) ^ (x2 >> 2) ^ (x2 >> 1) ^ x2) & 1) << 30)
    return bits


@pytest.mark.parametrize("init", [0, 1, 0x2AAAAAAA, ifd.c_init(12, 388, 1), ifd.c_init(511, 1023, 1)])
def test_gold_matches_bit_serial_and_jump_ahead(init):
    fast = ifd.gold_sequence(init, 1640)
    assert fast == gold_bit_serial(init, 1640)
    assert fast == gold_jump_ahead(init, 1640)


def test_c_init_formula():
    assert ifd.c_init(0, 0, 0) == 1 << 17
    assert ifd.c_init(0, 0, 1) == (1 << 17) + 1
    assert ifd.c_init(511, 1023, 1) == ((1 << 17) * 512 * 2047 + 2047) % (1 << 31)


def test_sequence_word_layout():
    cells = [101 + 3 * h for h in range(ifd.HYPOTHESES)]
    ports = [h & 1 for h in range(ifd.HYPOTHESES)]
    words = ifd.sequence_words(9, cells, ports, 5)
    assert len(words) == 8
    for h in (0, 7, 15):
        bits = ifd.gold_sequence(ifd.c_init(9, cells[h], ports[h]), 30)
        for m in range(15):
            word = words[m >> 1]
            for b in range(2):
                assert (word >> (4 * h + 2 * (m & 1) + b)) & 1 == bits[2 * m + b]
    # Check that RE 15 of the odd last word stays 0
    assert all(((words[7] >> (4 * h + 2)) & 3) == 0 for h in range(ifd.HYPOTHESES))


# Lane arithmetic

def test_scale_constants():
    for pilots, factor in ifd.ESTIMATE_SCALE.items():
        assert factor == round(2 ** 16 / (2 * pilots))


def test_estimate_window_edges():
    assert list(ifd.estimate_window(0, 273)) == [0, 1, 2]
    assert list(ifd.estimate_window(272, 273)) == [270, 271, 272]
    assert list(ifd.estimate_window(5, 273)) == [4, 5, 6]
    assert list(ifd.estimate_window(0, 2)) == [0, 1]
    assert list(ifd.estimate_window(0, 1)) == [0]
    assert list(ifd.estimate_window(1, 3)) == [0, 1, 2]


def test_rounding_uses_guard_bit():
    assert ifd.scale_estimate(6, 3, False) == 1
    assert ifd.scale_estimate(6, 3, True) == 1
    assert ifd.scale_estimate(9, 3, True) == 2
    value = 9
    product = value * 10923
    assert ifd.scale_estimate(value, 3, False) == product >> 16
    assert ifd.scale_estimate(value, 3, True) == (product >> 16) + ((product >> 15) & 1)
    assert ifd.scale_estimate(-value, 3, True) == (-product >> 16) + ((-product >> 15) & 1)


def test_cancel_saturates():
    assert ifd.cancel_sample((32767, -32768), (20000, 0), (-1, 1)) == (32767, -32768)
    assert ifd.estimate_power((1 << 17, 1 << 17)) == (1 << 24) - 1


def test_pack_round_trip():
    for sample in [(0, 0), (-1, 1), (-32768, 32767), (12345, -23456)]:
        assert ifd.unpack_re(ifd.pack_re(sample)) == sample


# Cancel loss with many interferers

def symbol_references(rb_count, hypotheses, index=12):
    cells = [17 + 61 * (h >> 1) for h in range(ifd.HYPOTHESES)]
    ports = [h & 1 for h in range(ifd.HYPOTHESES)]
    words = ifd.sequence_words(index, cells, ports, rb_count)
    pilots = ifd.PILOTS_PER_RB * rb_count
    references = {h: [complex(*s) for s in ifd.references(words, h, pilots)] for h in hypotheses}
    return words, references


def linear_cancel(component, reference, rb_count, window):
    # Apply the lane's estimate and cancel in exact arithmetic to one signal component
    sums = []
    for k in range(rb_count):
        sums.append(sum(component[m] * reference[m].conjugate() for m in range(3 * k, 3 * k + 3)))
    result = list(component)
    for k in range(rb_count):
        rbs = window(k, rb_count)
        estimate = sum(sums[j] for j in rbs) / (2 * 3 * len(rbs))
        for m in range(3 * k, 3 * k + 3):
            result[m] -= estimate * reference[m]
    return result


def own_rb_window(k, rb_count):
    return [k]


def energy(signal):
    return sum(abs(y) ** 2 for y in signal)


def eight_components(seed=5, rb_count=273, amplitude=2500.0):
    hypotheses = [5, 10, 0, 14, 7, 3, 11, 8]
    words, references = symbol_references(rb_count, hypotheses)
    rng = random.Random(seed)
    components = {}
    for rank, h in enumerate(hypotheses):
        gain = amplitude * 10 ** (-rank / 20)
        phase = rng.uniform(0, 2 * math.pi)
        slope = rng.uniform(-0.1, 0.1)
        components[h] = [gain * cmath.exp(1j * (phase + slope * (m // 3))) * references[h][m]
                         for m in range(3 * rb_count)]
    return hypotheses, words, references, components


def loss_of_others(window):
    hypotheses, _, references, components = eight_components()
    losses = []
    for step, h in enumerate(hypotheses):
        before = {j: energy(components[j]) for j in hypotheses[step + 1:]}
        components = {j: linear_cancel(c, references[h], 273, window) for j, c in components.items()}
        for j in before:
            losses.append(1 - energy(components[j]) / before[j])
    last = hypotheses[-1]
    return losses, components, last


def test_window_loses_a_ninth_of_each_other_interferer_per_cancel():
    losses, _, _ = loss_of_others(ifd.estimate_window)
    mean = sum(losses) / len(losses)
    print(f"mean loss of the others per cancel, 3-RB window: {mean:.4f} (1/9 = {1 / 9:.4f})")
    assert 0.09 < mean < 0.135


def test_own_rb_estimate_loses_a_third():
    losses, _, _ = loss_of_others(own_rb_window)
    mean = sum(losses) / len(losses)
    print(f"mean loss of the others per cancel, own RB only: {mean:.4f} (1/3 = {1 / 3:.4f})")
    assert 0.28 < mean < 0.39


def test_eighth_interferer_keeps_energy_after_seven_cancels():
    hypotheses, _, references, components = eight_components()
    initial = energy(components[hypotheses[-1]])
    kept = {}
    for name, window in (("window", ifd.estimate_window), ("own RB", own_rb_window)):
        parts = dict(components)
        for h in hypotheses[:-1]:
            parts = {j: linear_cancel(c, references[h], 273, window) for j, c in parts.items()}
        kept[name] = energy(parts[hypotheses[-1]]) / initial
    print(f"eighth interferer keeps {kept['window']:.3f} with the window, {kept['own RB']:.3f} with its own RB")
    assert 0.35 < kept["window"] < 0.53
    assert kept["own RB"] < 0.1


def test_lane_residual_follows_the_linear_model():
    # Run the bit-exact lane over the 8 cancels and compare its Rlane with exact arithmetic
    hypotheses, words, references, components = eight_components()
    total = [sum(c[m] for c in components.values()) for m in range(819)]
    samples = [(round(y.real), round(y.imag)) for y in total]
    lane = ifd.Lane()
    lane.store_symbol(0, samples)
    exact = [complex(*s) for s in samples]
    initial = energy(exact)
    for h in hypotheses:
        exact = linear_cancel(exact, references[h], 273, ifd.estimate_window)
        reported = lane.command(ifd.KIND_CANCEL, 0, 0, h, words)[-1].data
        print(f"cancel {h:2d}: Rlane {reported}, exact {energy(exact) / 1024:.0f}, "
              f"residual {energy(exact) / initial:.4f} of the start")
        assert reported == pytest.approx(energy(exact) / 1024, rel=0.01, abs=2000)


def test_residual_after_eight_cancels_keeps_the_leakage_floor():
    # Every cancel moves about a ninth of every later interferer onto the cancelled reference, where no later cancel removes it
    hypotheses, _, references, components = eight_components(amplitude=2500.0)
    initial = sum(energy(c) for c in components.values())
    for h in hypotheses:
        components = {j: linear_cancel(c, references[h], 273, ifd.estimate_window) for j, c in components.items()}
    floor = sum(energy(c) for c in components.values()) / initial
    print(f"energy left after 8 cancels (no noise): {floor:.4f} of the start")
    assert 0.02 < floor < 0.12


# Timing offset at 30 kHz

def timing_offset_cancel(offset=1e-6, spacing=30e3, rb_count=273, amplitude=6000.0):
    # Cancel one interferer whose channel turns 2*pi*spacing*offset per subcarrier (pilots every 4 subcarriers)
    words, references = symbol_references(rb_count, [9], index=3)
    turn = -2 * math.pi * spacing * offset * 4
    signal = [amplitude / math.sqrt(2) * cmath.exp(1j * turn * m) * references[9][m] for m in range(3 * rb_count)]
    samples = [(round(y.real), round(y.imag)) for y in signal]
    lane = ifd.Lane()
    lane.store_symbol(0, samples)
    before = ifd.residual_power(lane.residual[0])
    results = lane.command(ifd.KIND_CANCEL, 0, 0, 9, words)
    after = results[-1].data
    true_power = (amplitude / math.sqrt(2)) ** 2
    interior = [r.data * 256 for r in results[1:rb_count - 1]]
    reported = sorted(interior)[len(interior) // 2]
    return 1 - after / before, reported / true_power, math.degrees(turn * 3)


def test_timing_offset_figures():
    removed, reported, turn = timing_offset_cancel()
    print(f"1 us offset at 30 kHz: {abs(turn):.1f} degrees per RB, cancel removes {100 * removed:.1f}% "
          f"of its energy, per-RB power reported at {10 * math.log10(reported):.1f} dB of the true power")
    assert abs(abs(turn) - 129.6) < 0.1
    assert removed < 0
    assert 10 * math.log10(reported) < -15


@pytest.mark.xfail(strict=True, reason="The 3-RB window averages a channel that turns about 130 degrees per RB to "
                   "almost nothing, so the cancel adds energy and the per-RB power is about 22 dB low")
def test_timing_offset_interferer_is_cancelled_and_measured():
    removed, reported, _ = timing_offset_cancel()
    assert removed > 0.75
    assert abs(10 * math.log10(reported)) < 3


def test_small_timing_offset_is_cancelled():
    removed, reported, _ = timing_offset_cancel(offset=0.05e-6)
    assert removed > 0.95
    assert abs(10 * math.log10(reported)) < 0.5


@pytest.mark.parametrize("spacing_khz, edge_us", [(15, 0.82), (30, 0.41)])
def test_timing_offset_range_of_the_specification(spacing_khz, edge_us):
    # Hold the stated range to the model: the edge meets the criterion and 0.005 us beyond it misses
    inside = timing_offset.cancel_figures(edge_us, spacing_khz)
    outside = timing_offset.cancel_figures(edge_us + 0.005, spacing_khz)
    print(f"{spacing_khz} kHz: {edge_us} us removes {100 * inside['removed']:.1f}% at {inside['error_db']:.2f} dB, "
          f"{edge_us + 0.005:.3f} us removes {100 * outside['removed']:.1f}% at {outside['error_db']:.2f} dB")
    assert timing_offset.meets(inside)
    assert not timing_offset.meets(outside)


# Decision

class ScriptedLanes:
    # Answer commands with fixed per-hypothesis statistics and per-RB powers
    def __init__(self, statistics, residual, rb_powers, rb_count):
        self.statistics = statistics
        self.residual = residual
        self.rb_powers = rb_powers
        self.rb_count = rb_count
        self.commands = []

    def __call__(self, command):
        self.commands.append(command)
        if command.kind == ifd.KIND_CORRELATE:
            words = [(0, 0, [self.residual, 0, 0, 0])]
            for c in range(ifd.CORRELATORS):
                h = command.group * ifd.CORRELATORS + c
                words.append((0, int(c == 3), [self.statistics.get(h, 0), 0, 0, 0]))
            return words
        if command.kind == ifd.KIND_CANCEL:
            words = [(1, 0, [self.rb_powers(command.hypothesis, k), 0, 0, 0]) for k in range(self.rb_count)]
            self.residual //= 2
            return words + [(0, 1, [self.residual, 0, 0, 0])]
        return []


def offer(**changes):
    values = dict(index=5, bank=1, thr_wb=64, thr_rb=0x2000, mask=0xFFFF, rb_count=4, iter_limit=8, avg_shift=1,
                  fresh=0)
    values.update(changes)
    return ifd.SymbolOffer(**values)


def test_ties_go_to_the_lowest_index():
    lanes = ScriptedLanes({3: 900, 6: 900, 12: 900}, 1000, lambda h, k: 0, 4)
    result = ifd.Decision().run_round(offer(iter_limit=1), lanes)
    assert result.cancels == [3]


def test_groups_without_candidates_are_skipped():
    lanes = ScriptedLanes({6: 5000}, 1000, lambda h, k: 0, 4)
    ifd.Decision().run_round(offer(mask=0x0040, iter_limit=8), lanes)
    kinds = [(c.kind, c.group, c.hypothesis) for c in lanes.commands]
    assert kinds == [(0, 0, 0), (1, 1, 0), (2, 0, 6), (3, 0, 0)]


def test_report_and_table_update():
    decision = ifd.Decision()
    decision.table[1][6] = 1000
    decision.table[2][3] = 800
    decision.table[300 - 28][3] = 500
    lanes = ScriptedLanes({6: 5000}, 1000, lambda h, k: 4000 * (k + 1), 4)
    result = decision.run_round(offer(thr_wb=100, thr_rb=1 << 24 - 10, mask=0x0048), lanes)
    header = result.report[0]
    assert header & 0x1FF == 5
    assert (header >> 9) & 0xF == 1
    assert (header >> 13) & 0xFFFF == 0x0040
    assert header >> 32 == 500 >> 4
    record = result.report[1]
    assert record & 0xF == 6 and (record >> 4) & 7 == 0 and record >> 32 == 5000 >> 2
    assert decision.table[1][6] == 1000 + ((2000 - 1000) >> 1)
    assert decision.table[2][3] == 800 - (800 >> 1)
    assert decision.table[272][3] == 500
    assert decision.status_word() >> 3 & 0xF == 1


def test_fresh_hypotheses_restart_and_clear():
    decision = ifd.Decision()
    for k in range(ifd.TABLE_RBS):
        decision.table[k][6] = 1000
        decision.table[k][7] = 1000
    lanes = ScriptedLanes({6: 5000}, 1000, lambda h, k: 4000, 4)
    decision.run_round(offer(thr_wb=100, mask=0x0040, fresh=0x00C0), lanes)
    assert decision.table[0][6] == 1000 >> 1
    assert decision.table[10][6] == 0
    assert all(decision.table[k][7] == 0 for k in range(ifd.TABLE_RBS))


def test_readout_frame_layout():
    decision = ifd.Decision()
    decision.table[0][0] = 0xABCDEF
    decision.table[0][5] = 0x123456
    decision.table[272][15] = 0xFFFFFF
    words = decision.readout()
    assert len(words) == 1 + 1638
    assert words[0] == 273 | (1 << 62)
    assert words[1] & 0xFFFFFF == 0xABCDEF
    assert (words[2] >> (120 - 64)) & 0xFF == 0x56 and words[3] & 0xFFFF == 0x1234
    assert words[-1] >> 40 == 0xFFFFFF


def test_limit_bits():
    decision = ifd.Decision(sticky_limit=True)
    lanes = ScriptedLanes({h: 5000 for h in range(16)}, 1000, lambda h, k: 0, 4)
    decision.run_round(offer(thr_wb=1, iter_limit=2), lanes)
    assert decision.status_word() >> 28 & 3 == 3
    lanes = ScriptedLanes({}, 1000, lambda h, k: 0, 4)
    decision.run_round(offer(iter_limit=2), lanes)
    assert decision.status_word() >> 28 & 3 == 2


def test_sticky_bit_holds_until_core_reset():
    bits = {}
    for sticky in (False, True):
        decision = ifd.Decision(sticky_limit=sticky)
        trace = []
        for statistics, limit in (({h: 5000 for h in range(16)}, 3), ({}, 3)):
            decision.run_round(offer(thr_wb=1, iter_limit=limit), ScriptedLanes(statistics, 1000, lambda h, k: 0, 4))
            trace.append(decision.status_word() >> 28 & 7)
        decision.reset()
        trace.append(decision.status_word() >> 28 & 7)
        bits[sticky] = trace
    print(f"bits 30 to 28 after a limit round, a failed test and a core reset: {bits}")
    assert bits[False] == [1, 0, 0]
    assert bits[True] == [3, 2, 0]


# Ring and top

def test_ring_forwarding_and_registers():
    node = ifd.RingNode()
    assert node.packet(ifd.RingPacket(0, 0x00, 0)) == [0xFF, 0x00, 0x1F, 0xD1]
    assert node.packet(ifd.RingPacket(3, 0x84, 0x1234)) == [2, 0x84, 0x12, 0x34]
    assert node.registers[0x04] == 0x0040
    assert node.packet(ifd.RingPacket(0xFF, 0x84, 0x1234)) == [0xFF, 0x84, 0x12, 0x34]
    node.packet(ifd.RingPacket(0, 0x84, 0x0123))
    assert node.packet(ifd.RingPacket(0, 0x04, 0))[2:] == [0x01, 0x23]
    node.packet(ifd.RingPacket(0, 0x87, 0))
    node.packet(ifd.RingPacket(0, 0x88, 0x0709))
    config = node.configuration()
    assert config.rb_count == 273 and config.iter_limit == 8 and config.avg_shift == 7
    assert node.packet(ifd.RingPacket(0, 0x0C, 0))[2:] == [0, 0]


def top_with_rb_count(rb_count):
    top = ifd.Top()
    top.ring_packet(ifd.RingPacket(0, 0x87, rb_count))
    return top


def beats(count, first_symbol=4):
    data = [(100 * a + 1, -100 * a - 1) for a in range(4)]
    return [ifd.PilotBeat(data, int(n == 0), int(n == count - 1), first_symbol) for n in range(count)]


def test_snapshot_and_fresh_mask():
    top = top_with_rb_count(1)
    for beat in beats(3):
        top.pilot(beat)
    top.ring_packet(ifd.RingPacket(0, 0x80 | 0x13, 77))
    for beat in beats(3, 5):
        top.pilot(beat)
    for beat in beats(3, 6):
        top.pilot(beat)
    fresh = [offer.fresh for offer, _ in top.rounds]
    assert fresh == [0xFFFF, 0x0008, 0x0000]
    assert [offer.bank for offer, _ in top.rounds] == [0, 1, 0]


def test_framing_by_rb_count():
    top = top_with_rb_count(2)
    stray = beats(1)[0]
    top.pilot(ifd.PilotBeat(stray.data, 0, 0, 0))
    sequence = beats(6)
    sequence[2] = ifd.PilotBeat(sequence[2].data, 0, 1, 4)
    for beat in sequence:
        top.pilot(beat)
    assert len(top.rounds) == 1 and top.framing_error
    assert top.rounds[0][0].rb_count == 2
