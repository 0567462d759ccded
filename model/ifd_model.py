# Brampton-IFD reference model

from dataclasses import dataclass, field, replace

ANTENNAS = 4
HYPOTHESES = 16
MAX_RB = 273
PILOTS_PER_RB = 3
TABLE_RBS = 273
ITERATIONS = 8
CORRELATORS = 4
GOLD_OFFSET = 1600

KIND_START = 0
KIND_CORRELATE = 1
KIND_CANCEL = 2
KIND_END = 3

RESULT_POWER = 0
RESULT_ESTIMATE = 1

ESTIMATE_SCALE = {3: 10923, 6: 5461, 9: 3641}

IDENTITY = 0x1FD1


# Integer helpers

def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def usat(value, bits):
    return max(0, min((1 << bits) - 1, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def pack_re(sample):
    in_phase, quadrature = sample
    return ((quadrature & 0xFFFF) << 16) | (in_phase & 0xFFFF)


def unpack_re(word):
    return (to_signed(word, 16), to_signed(word >> 16, 16))


def words_per_symbol(rb_count):
    return (PILOTS_PER_RB * rb_count + 1) // 2


def group_count(correlators=CORRELATORS):
    return -(-HYPOTHESES // correlators)


def group_members(group, correlators=CORRELATORS):
    return [group * correlators + c for c in range(correlators) if group * correlators + c < HYPOTHESES]


# Gold sequence

def c_init(symbol, cell, port):
    return ((1 << 17) * (symbol + 1) * (2 * cell + 1) + 2 * cell + port) % (1 << 31)


def gold_sequence(init, length):
    total = length + GOLD_OFFSET
    x1 = [1] + [0] * 30
    x2 = [(init >> i) & 1 for i in range(31)]
    for n in range(total - 31):
        x1.append(x1[n + 3] ^ x1[n])
        x2.append(x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n])
    return [x1[n + GOLD_OFFSET] ^ x2[n + GOLD_OFFSET] for n in range(length)]


def sequence_words(symbol, cells, ports, rb_count):
    count = words_per_symbol(rb_count)
    pilots = PILOTS_PER_RB * rb_count
    bits = [gold_sequence(c_init(symbol, cells[h], ports[h]), 4 * count) for h in range(HYPOTHESES)]
    words = []
    for w in range(count):
        word = 0
        for h in range(HYPOTHESES):
            for e in range(2):
                m = 2 * w + e
                if m >= pilots:
                    continue
                for b in range(2):
                    word |= bits[h][2 * m + b] << (4 * h + 2 * e + b)
        words.append(word)
    return words


def references(words, hypothesis, pilots):
    # Return the QPSK reference (sI, sQ) of one hypothesis for pilots m < pilots
    result = []
    for m in range(pilots):
        word = words[m >> 1]
        base = 4 * hypothesis + 2 * (m & 1)
        result.append((1 - 2 * ((word >> base) & 1), 1 - 2 * ((word >> (base + 1)) & 1)))
    return result


# Lane arithmetic

def despread(sample, reference):
    y_i, y_q = sample
    s_i, s_q = reference
    return (y_i * s_i + y_q * s_q, y_q * s_i - y_i * s_q)


def rb_sums(residual, reference, rb_count):
    sums = []
    for k in range(rb_count):
        total_i = 0
        total_q = 0
        for m in range(3 * k, 3 * k + 3):
            d_i, d_q = despread(residual[m], reference[m])
            total_i += d_i
            total_q += d_q
        sums.append((total_i, total_q))
    return sums


def rb_energy(rb_sum):
    return rb_sum[0] ** 2 + rb_sum[1] ** 2


def wideband_sum(sums):
    return usat(sum(rb_energy(s) for s in sums) >> 14, 32)


def residual_power(residual):
    return sum(i * i + q * q for i, q in residual) >> 10


def estimate_window(k, rb_count):
    if rb_count < 3:
        return range(rb_count)
    if k == 0:
        return range(0, 3)
    if k == rb_count - 1:
        return range(rb_count - 3, rb_count)
    return range(k - 1, k + 2)


def scale_estimate(window_sum, pilots, rounding):
    product = window_sum * ESTIMATE_SCALE[pilots]
    carry = (product >> 15) & 1 if rounding else 0
    return (product >> 16) + carry


def channel_estimate(sums, k, rb_count, rounding=False):
    window = estimate_window(k, rb_count)
    sum_i = sum(sums[j][0] for j in window)
    sum_q = sum(sums[j][1] for j in window)
    pilots = PILOTS_PER_RB * len(window)
    return (scale_estimate(sum_i, pilots, rounding), scale_estimate(sum_q, pilots, rounding))


def cancel_sample(sample, estimate, reference):
    y_i, y_q = sample
    h_i, h_q = estimate
    s_i, s_q = reference
    return (sat(y_i - (h_i * s_i - h_q * s_q), 16), sat(y_q - (h_i * s_q + h_q * s_i), 16))


def estimate_power(estimate):
    return usat((estimate[0] ** 2 + estimate[1] ** 2) >> 8, 24)


# Lane

@dataclass
class ResultWord:
    kind: int
    last: int
    data: int


class Lane:
    default_rounding = False

    def __init__(self, correlators=CORRELATORS, rounding=None):
        self.correlators = correlators
        self.rounding = Lane.default_rounding if rounding is None else rounding
        self.residual = [[], []]
        self.rb_counts = [0, 0]
        self.saturations = 0

    # Store one pilot beat
    def pilot(self, bank, first, last, word):
        if first:
            self.residual[bank] = []
        self.residual[bank].append(unpack_re(word))
        if last:
            self.rb_counts[bank] = len(self.residual[bank]) // PILOTS_PER_RB

    def store_symbol(self, bank, samples):
        for m, sample in enumerate(samples):
            self.pilot(bank, m == 0, m == len(samples) - 1, pack_re(sample))

    def command(self, kind, bank, group=0, hypothesis=0, words=None):
        if kind == KIND_CORRELATE:
            return self.correlate(bank, group, words)
        if kind == KIND_CANCEL:
            return self.cancel(bank, hypothesis, words)
        return []

    def correlate(self, bank, group, words):
        rb_count = self.rb_counts[bank]
        residual = self.residual[bank]
        results = [ResultWord(RESULT_POWER, 0, residual_power(residual))]
        for c in range(self.correlators):
            hypothesis = group * self.correlators + c
            total = 0
            if hypothesis < HYPOTHESES:
                reference = references(words, hypothesis, PILOTS_PER_RB * rb_count)
                total = wideband_sum(rb_sums(residual, reference, rb_count))
            results.append(ResultWord(RESULT_POWER, int(c == self.correlators - 1), total))
        return results

    def cancel(self, bank, hypothesis, words):
        rb_count = self.rb_counts[bank]
        residual = self.residual[bank]
        reference = references(words, hypothesis, PILOTS_PER_RB * rb_count)
        sums = rb_sums(residual, reference, rb_count)
        results = []
        for k in range(rb_count):
            estimate = channel_estimate(sums, k, rb_count, self.rounding)
            for m in range(3 * k, 3 * k + 3):
                updated = cancel_sample(residual[m], estimate, reference[m])
                self.saturations += updated != cancel_sample_unclamped(residual[m], estimate, reference[m])
                residual[m] = updated
            results.append(ResultWord(RESULT_ESTIMATE, 0, estimate_power(estimate)))
        results.append(ResultWord(RESULT_POWER, 1, residual_power(residual)))
        return results


def cancel_sample_unclamped(sample, estimate, reference):
    y_i, y_q = sample
    h_i, h_q = estimate
    s_i, s_q = reference
    return (y_i - (h_i * s_i - h_q * s_q), y_q - (h_i * s_q + h_q * s_i))


# Decision

@dataclass
class Command:
    kind: int
    bank: int
    group: int = 0
    hypothesis: int = 0


@dataclass
class SymbolOffer:
    index: int
    bank: int
    thr_wb: int
    thr_rb: int
    mask: int
    rb_count: int
    iter_limit: int
    avg_shift: int
    fresh: int


@dataclass
class TestRecord:
    iteration: int
    hypothesis: int
    statistic: int
    residual: int
    present: bool


@dataclass
class RoundResult:
    report: list
    cancels: list = field(default_factory=list)
    tests: list = field(default_factory=list)
    rb_ratios: dict = field(default_factory=dict)


class LaneArray:
    # Four lanes answering one command in lockstep, fed by one sequence store
    def __init__(self, correlators=CORRELATORS, rounding=None):
        self.lanes = [Lane(correlators, rounding) for _ in range(ANTENNAS)]
        self.words = [[], []]
        self.log = []

    def store_symbol(self, bank, samples_by_antenna, words):
        for lane, samples in zip(self.lanes, samples_by_antenna):
            lane.store_symbol(bank, samples)
        self.words[bank] = words

    def __call__(self, command):
        answers = [lane.command(command.kind, command.bank, command.group, command.hypothesis,
                                self.words[command.bank]) for lane in self.lanes]
        responses = []
        for beat in zip(*answers):
            responses.append((beat[0].kind, beat[0].last, [word.data for word in beat]))
        self.log.append((command, responses))
        return responses


def header_word(symbol, cancels, detected, final_residual):
    return (symbol & 0x1FF) | (cancels << 9) | (detected << 13) | ((final_residual >> 4) << 32)


def record_word(hypothesis, iteration, count, statistic):
    return hypothesis | (iteration << 4) | (count << 8) | ((statistic >> 2) << 32)


def bitmap_words(bits):
    words = []
    for j in range(5):
        word = 0
        for i in range(64):
            k = 64 * j + i
            if k < len(bits) and bits[k]:
                word |= 1 << i
        words.append(word)
    return words


def table_update(average, power, alpha, fresh):
    if fresh:
        average = 0
    target = usat(power >> 2, 24)
    return average + ((target - average) >> alpha)


class Decision:
    default_sticky_limit = False

    def __init__(self, correlators=CORRELATORS, sticky_limit=None):
        self.correlators = correlators
        self.sticky_limit = Decision.default_sticky_limit if sticky_limit is None else sticky_limit
        self.reset()

    def reset(self):
        self.table = [[0] * HYPOTHESES for _ in range(TABLE_RBS)]
        self.rounds = 0
        self.last_cancels = 0
        self.last_detected = 0
        self.limit_reached = False
        self.limit_sticky = False
        self.lockstep_error = False

    def status_word(self):
        word = (self.last_cancels << 3) | (self.last_detected << 7) | ((self.rounds % 16) << 23)
        word |= int(self.lockstep_error) << 27
        word |= int(self.limit_reached) << 28
        if self.sticky_limit:
            word |= int(self.limit_sticky) << 29
        return word

    def run_round(self, offer, lanes, threshold_override=None, iteration_cap=None):
        limit = iteration_cap if iteration_cap is not None else offer.iter_limit
        result = RoundResult(report=[])
        lanes(Command(KIND_START, offer.bank))
        detected = 0
        final_residual = 0
        records = []
        for iteration in range(limit):
            candidates = offer.mask & ~detected & 0xFFFF
            if candidates == 0:
                break

            # Correlate every group with an untested hypothesis
            statistics = {}
            residual = None
            for group in range(group_count(self.correlators)):
                members = [h for h in group_members(group, self.correlators) if (candidates >> h) & 1]
                if not members:
                    continue
                words = lanes(Command(KIND_CORRELATE, offer.bank, group=group))
                if residual is None:
                    residual = sum(words[0][2])
                for c in range(self.correlators):
                    hypothesis = group * self.correlators + c
                    if hypothesis < HYPOTHESES:
                        statistics[hypothesis] = sum(words[1 + c][2])
            final_residual = residual

            # Select the strongest untested hypothesis
            winner = None
            for hypothesis in range(HYPOTHESES):
                if (candidates >> hypothesis) & 1:
                    if winner is None or statistics[hypothesis] > statistics[winner]:
                        winner = hypothesis
            statistic = statistics[winner]

            # Test it on the wideband sum
            thr_wb = offer.thr_wb if threshold_override is None else threshold_override
            present = statistic * (1 << 8) > thr_wb * residual
            result.tests.append(TestRecord(iteration, winner, statistic, residual, present))
            if not present:
                break

            # Cancel it and test every RB
            words = lanes(Command(KIND_CANCEL, offer.bank, hypothesis=winner))
            bits = []
            ratios = []
            fresh = (offer.fresh >> winner) & 1
            for k in range(offer.rb_count):
                power = sum(words[k][2])
                bits.append(power * (1 << 24) > offer.thr_rb * residual)
                ratios.append((power * (1 << 24), residual))
                self.table[k][winner] = table_update(self.table[k][winner], power, offer.avg_shift, fresh)
            final_residual = sum(words[offer.rb_count][2])
            detected |= 1 << winner
            records.append((winner, iteration, bits, statistic))
            result.cancels.append(winner)
            result.rb_ratios[winner] = ratios

        lanes(Command(KIND_END, offer.bank))

        # Send the report frame
        report = [header_word(offer.index, len(records), detected, final_residual)]
        for hypothesis, iteration, bits, statistic in records:
            report.append(record_word(hypothesis, iteration, sum(bits), statistic))
            report.extend(bitmap_words(bits))
        result.report = report

        self.decay_sweep(offer, detected)
        self.rounds += 1
        self.last_cancels = len(records)
        self.last_detected = detected
        self.limit_reached = len(records) == offer.iter_limit
        self.limit_sticky |= self.limit_reached
        return result

    def decay_sweep(self, offer, detected):
        for k in range(TABLE_RBS):
            for h in range(HYPOTHESES):
                fresh = (offer.fresh >> h) & 1
                cancelled = (detected >> h) & 1
                if fresh and (not cancelled or k >= offer.rb_count):
                    self.table[k][h] = 0
                elif not cancelled and not fresh and k < offer.rb_count:
                    average = self.table[k][h]
                    self.table[k][h] = average + ((0 - average) >> offer.avg_shift)

    def table_word(self, g):
        k, j = divmod(g, 3)
        record = 0
        for h in range(HYPOTHESES):
            record |= self.table[k][h] << (24 * h)
        return (record >> (128 * j)) & ((1 << 128) - 1)

    def readout(self):
        words = [TABLE_RBS | (1 << 62)]
        for g in range(3 * TABLE_RBS):
            word = self.table_word(g)
            words.append(word & ((1 << 64) - 1))
            words.append(word >> 64)
        return words


def frame_records(words):
    # Mark first and last on a frame's words
    return [(int(i == 0), int(i == len(words) - 1), word) for i, word in enumerate(words)]


# Ring node

@dataclass
class RingPacket:
    hop: int
    control: int
    data: int

    @property
    def write(self):
        return self.control >> 7

    @property
    def address(self):
        return self.control & 0x7F


REGISTER_FIELDS = {0x04: 0xFFFF, 0x05: 0xFFFF, 0x06: 0xFFFF, 0x07: 0x01FF, 0x08: 0x070F}


class RingNode:
    def __init__(self):
        self.reset()

    def reset(self):
        self.registers = {0x04: 0x0040, 0x05: 0x2000, 0x06: 0xFFFF, 0x07: 273, 0x08: 0x0608}
        for h in range(HYPOTHESES):
            self.registers[0x10 + h] = (h >> 1) | ((h & 1) << 10)
        self.readout_requested = False
        self.status = 0

    def field_mask(self, address):
        if 0x10 <= address < 0x10 + HYPOTHESES:
            return 0x07FF
        return REGISTER_FIELDS.get(address, 0)

    def read(self, address):
        if address == 0x00:
            return IDENTITY
        if address == 0x02:
            return self.status & 0xFFFF
        if address == 0x03:
            return self.status >> 16
        return self.registers.get(address, 0)

    def write(self, address, data):
        if address == 0x01:
            if data & 1:
                self.readout_requested = True
            return
        mask = self.field_mask(address)
        if mask:
            self.registers[address] = data & mask

    def packet(self, packet):
        # Return the 4 forwarded bytes and apply a write for this node
        hop = packet.hop
        out_hop = 0xFF if hop in (0, 0xFF) else hop - 1
        data = packet.data
        if hop == 0:
            if packet.write:
                self.write(packet.address, packet.data)
            else:
                data = self.read(packet.address)
        return [out_hop, packet.control, data >> 8, data & 0xFF]

    def configuration(self):
        rb_count = self.registers[0x07] & 0x1FF
        if rb_count == 0 or rb_count > MAX_RB:
            rb_count = MAX_RB
        iter_limit = self.registers[0x08] & 0xF
        if iter_limit == 0 or iter_limit > ITERATIONS:
            iter_limit = ITERATIONS
        return Configuration(
            thr_wb=self.registers[0x04],
            thr_rb=self.registers[0x05],
            mask=self.registers[0x06],
            rb_count=rb_count,
            iter_limit=iter_limit,
            avg_shift=(self.registers[0x08] >> 8) & 0x7,
            cells=[self.registers[0x10 + h] & 0x3FF for h in range(HYPOTHESES)],
            ports=[(self.registers[0x10 + h] >> 10) & 1 for h in range(HYPOTHESES)],
        )


@dataclass
class Configuration:
    thr_wb: int
    thr_rb: int
    mask: int
    rb_count: int
    iter_limit: int
    avg_shift: int
    cells: list
    ports: list


def fresh_mask(snapshot, previous):
    if previous is None:
        return 0xFFFF
    mask = 0
    for h in range(HYPOTHESES):
        if snapshot.cells[h] != previous.cells[h] or snapshot.ports[h] != previous.ports[h]:
            mask |= 1 << h
    return mask


# Top

@dataclass
class PilotBeat:
    data: list
    first: int = 0
    last: int = 0
    symbol: int = 0


class Top:
    def __init__(self, correlators=CORRELATORS, rounding=None, sticky_limit=None):
        self.ring = RingNode()
        self.lanes = LaneArray(correlators, rounding)
        self.decision = Decision(correlators, sticky_limit)
        self.previous_snapshot = None
        self.next_bank = 0
        self.framing_error = False
        self.in_symbol = False
        self.reports = []
        self.rounds = []

    def ring_packet(self, packet):
        return self.ring.packet(packet)

    def serve_readout(self):
        # Run a pending read-out while no symbol waits
        if self.ring.readout_requested:
            self.ring.readout_requested = False
            self.reports.extend(frame_records(self.decision.readout()))

    def open_symbol(self, beat):
        self.snapshot = replace(self.ring.configuration())
        self.fresh = fresh_mask(self.snapshot, self.previous_snapshot)
        self.symbol_index = beat.symbol
        self.samples = []
        self.in_symbol = True

    def pilot(self, beat):
        if beat.first:
            if self.in_symbol:
                self.framing_error = True
            self.open_symbol(beat)
        if not self.in_symbol:
            return
        self.samples.append(beat.data)
        closing = len(self.samples) == PILOTS_PER_RB * self.snapshot.rb_count
        if bool(beat.last) != closing:
            self.framing_error = True
        if closing:
            self.in_symbol = False
            self.close_symbol()

    def close_symbol(self):
        config = self.snapshot
        self.previous_snapshot = config
        bank = self.next_bank
        self.next_bank ^= 1
        by_antenna = [[beat[a] for beat in self.samples] for a in range(ANTENNAS)]
        words = sequence_words(self.symbol_index, config.cells, config.ports, config.rb_count)
        self.lanes.store_symbol(bank, by_antenna, words)
        offer = SymbolOffer(self.symbol_index, bank, config.thr_wb, config.thr_rb, config.mask,
                            config.rb_count, config.iter_limit, config.avg_shift, self.fresh)
        self.serve_readout()
        result = self.decision.run_round(offer, self.lanes)
        self.rounds.append((offer, result))
        self.reports.extend(frame_records(result.report))
        self.ring.status = self.decision.status_word()
