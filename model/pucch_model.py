#!/usr/bin/env python3
import argparse
import math
import os
import sys

PHASE_CODES = (
    (-3, 1, -3, -3, -3, 3, -3, -1, 1, 1, 1, -3),
    (-3, 3, 1, -3, 1, 3, -1, -1, 1, 3, 3, 3),
    (-3, 3, 3, 1, -3, 3, -1, 1, 3, -3, 3, -3),
    (-3, -3, -1, 3, 3, 3, -3, 3, -3, 1, -1, -3),
    (-3, -1, -1, 1, 3, 1, 1, -1, 1, -1, -3, 1),
    (-3, -3, 3, 1, -3, -3, -3, -1, 3, -1, 1, 3),
    (1, -1, 3, -1, -1, -1, -3, -1, 1, 1, 1, -3),
    (-1, -3, 3, -1, -3, -3, -3, -1, 1, -1, 1, -3),
    (-3, -1, 3, 1, -3, -1, -3, 3, 1, 3, 3, 1),
    (-3, -1, -1, -3, -3, -1, -3, 3, 1, 3, -1, -3),
    (-3, 3, -3, 3, 3, -3, -1, -1, 3, 3, 1, -3),
    (-3, -1, -3, -1, -1, -3, 3, 3, -1, -1, 1, -3),
    (-3, -1, 3, -3, -3, -1, -3, 1, -1, -3, 3, 3),
    (-3, 1, -1, -1, 3, 3, -3, -1, -1, -3, -1, -3),
    (1, 3, -3, 1, 3, 3, 3, 1, -1, 1, -1, 3),
    (-3, 1, 3, -1, -1, -3, -3, -1, -1, 3, 1, -3),
    (-1, -1, -1, -1, 1, -3, -1, 3, 3, -1, -3, 1),
    (-1, 1, 1, -1, 1, 3, 3, -1, -1, -3, 1, -3),
    (-3, 1, 3, 3, -1, -1, -3, 3, 3, -3, 3, -3),
    (-3, -3, 3, -3, -1, 3, 3, 3, -1, -3, 1, -3),
    (3, 1, 3, 1, 3, -3, -1, 1, 3, 1, -1, -3),
    (-3, 3, 1, 3, -3, 1, 1, 1, 1, 3, -3, 3),
    (-3, 3, 3, 3, -1, -3, -3, -1, -3, 1, 3, -3),
    (3, -1, -3, 3, -3, -1, 3, 3, 3, -3, -1, -3),
    (-3, -1, 1, -3, 1, 3, 3, 3, -1, -3, 3, 3),
    (-3, 3, 1, -1, 3, 3, -3, 1, -1, 1, -1, 1),
    (-1, 1, 3, -3, 1, -1, 1, -1, -1, -3, 1, -1),
    (-3, -3, 3, 3, 3, -3, -1, 1, -3, 3, 1, -3),
    (1, -1, 3, 1, 1, -1, -1, -1, 1, 3, -3, 1),
    (-3, 3, -3, 3, -3, -3, 3, -1, -1, 1, 3, -3),
)

TWIDDLE_COS = (2048, 1774, 1024, 0, -1024, -1774, -2048, -1774, -1024, 0, 1024, 1774)
TWIDDLE_SIN = (0, 1024, 1774, 2048, 1774, 1024, 0, -1024, -1774, -2048, -1774, -1024)

PHASE_COS = (2048, 1978, 1774, 1448, 1024, 530, 0, -530, -1024, -1448, -1774, -1978,
             -2048, -1978, -1774, -1448, -1024, -530, 0, 530, 1024, 1448, 1774, 1978)
PHASE_SIN = tuple(PHASE_COS[(q + 18) % 24] for q in range(24))

COVER_VALUES = {
    1: ((2048, 0),),
    2: ((2048, 0), (-2048, 0)),
    3: ((2048, 0), (-1024, 1774), (-1024, -1774)),
    4: ((2048, 0), (0, 2048), (-2048, 0), (0, -2048)),
    5: ((2048, 0), (633, 1948), (-1657, 1204), (-1657, -1204), (633, -1948)),
    6: ((2048, 0), (1024, 1774), (-1024, 1774), (-2048, 0), (-1024, -1774), (1024, -1774)),
    7: ((2048, 0), (1277, 1601), (-456, 1997), (-1845, 889), (-1845, -889), (-456, -1997),
        (1277, -1601)),
}

# quarter turns of the length-4 covers, TS 38.211 Table 6.3.2.4.1-2
COVER_FOUR = ((0, 0, 0, 0), (0, 2, 0, 2), (0, 0, 2, 2), (0, 2, 2, 0))

ESTIMATE_SCALE = (0, 15447, 7723, 5149, 3862, 3089, 2574, 2207)

DEROTATION = {1: (1, -1), -1: (1, 1), 3: (-1, -1), -3: (-1, 1)}

# format 0 payload types: shift step d -> (b0, b1, sr)
PAYLOAD_TYPES = {
    1: {0: (0, 0, 0), 6: (1, 0, 0)},
    2: {0: (0, 0, 0), 3: (0, 1, 0), 6: (1, 1, 0), 9: (1, 0, 0)},
    3: {0: (0, 0, 0), 6: (1, 0, 0), 3: (0, 0, 1), 9: (1, 0, 1)},
    4: {0: (0, 0, 0), 3: (0, 1, 0), 6: (1, 1, 0), 9: (1, 0, 0),
        1: (0, 0, 1), 4: (0, 1, 1), 7: (1, 1, 1), 10: (1, 0, 1)},
    5: {0: (0, 0, 1)},
}

DATA_PHASE = {(0, 0): 3, (0, 1): 21, (1, 0): 9, (1, 1): 15}

MAX_USERS_PER_PASS = 4
MAX_PASSES = 3

DETECTION_MASK = (1 << 64) - 1
END_MASK = (1 << 64) - 1
END_MASK_DESC_ERROR = ((1 << 32) - 1) << 32
END_MASK_POWER_LOST = (3 << 62) | (0xFF << 54) | (1 << 46)

ADDRESS_CONTROL = 0x004
ADDRESS_THRESHOLD = 0x00C
ADDRESS_NOISE_FLOOR = 0x010
ADDRESS_OFFSETS = 0x100
SLOTS = 20


def sat16(value):
    return max(-32768, min(32767, value))


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def hex_field(value, digits):
    return format(value & ((1 << (4 * digits)) - 1), '0%dx' % digits)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def cover_value(cover, position, length):
    if length == 4:
        return COVER_VALUES[4][COVER_FOUR[cover][position]]
    return COVER_VALUES[length][(cover * position) % length]


class Layout:
    def __init__(self, fmt, symbols):
        self.format = fmt
        self.symbols = symbols
        if fmt == 0:
            self.reference = list(range(symbols))
            self.data = []
            self.covers = 1
        else:
            self.reference = list(range(0, symbols, 2))
            self.data = list(range(1, symbols, 2))
            self.covers = len(self.data)
        self.candidates = [7 * m + i for m in range(12) for i in range(self.covers)]

    def symbol_cover(self, cover, symbol):
        """Cover value and data flag of a user's cover at one job symbol."""
        if self.format == 0:
            return (2048, 0), False
        if symbol % 2 == 0:
            return cover_value(cover, symbol // 2, len(self.reference)), False
        return cover_value(cover, symbol // 2, len(self.data)), True


class Descriptor:
    FIELDS = (('mask', 0, 84), ('format', 84, 1), ('first_symbol', 85, 4),
              ('symbols', 89, 4), ('sequence', 93, 5), ('slot', 98, 5), ('tag', 103, 8),
              ('full_array', 111, 1), ('harq_two', 112, 1), ('reserved', 113, 15))

    def __init__(self, **fields):
        for name, _, _ in self.FIELDS:
            setattr(self, name, fields.get(name, 0))

    @classmethod
    def decode(cls, word):
        return cls(**{name: (word >> low) & ((1 << width) - 1)
                      for name, low, width in cls.FIELDS})

    def encode(self):
        word = 0
        for name, low, width in self.FIELDS:
            value = getattr(self, name)
            assert 0 <= value < (1 << width), (name, value)
            word |= value << low
        return word

    def error(self):
        if self.format == 0 and self.symbols not in (1, 2):
            return True
        if self.format == 1 and not 4 <= self.symbols <= 14:
            return True
        if self.first_symbol + self.symbols > 14:
            return True
        return self.sequence >= 30 or self.slot >= SLOTS

    def beat_symbols(self):
        return min(max(self.symbols, 1), 14)

    def slices(self):
        return 8 if self.full_array else 4


class Registers:
    def __init__(self):
        self.threshold = 0x40
        self.noise_floor = 0
        self.offset_words = [0] * (2 * SLOTS)
        self.enable = 0

    def write(self, address, data):
        if address == ADDRESS_CONTROL:
            self.enable = data & 1
        elif address == ADDRESS_THRESHOLD:
            self.threshold = data & 0xFF
        elif address == ADDRESS_NOISE_FLOOR:
            self.noise_floor = data & 0xFFFFFFFF
        elif ADDRESS_OFFSETS <= address < ADDRESS_OFFSETS + 8 * SLOTS and address % 4 == 0:
            self.offset_words[(address - ADDRESS_OFFSETS) // 4] = data & 0xFFFFFFFF

    def offset(self, slot, symbol):
        word = self.offset_words[2 * slot + symbol // 8]
        value = (word >> (4 * (symbol % 8))) & 15
        return value - 12 if value >= 12 else value


def job_data_word(descriptor, registers):
    if descriptor.error():
        offsets = 0
        symbols = descriptor.beat_symbols()
        skip = 1
    else:
        offsets = 0
        for j in range(descriptor.symbols):
            offsets |= registers.offset(descriptor.slot, descriptor.first_symbol + j) << (4 * j)
        symbols = descriptor.symbols
        skip = 0
    return (offsets | (symbols << 56) | (descriptor.format << 60)
            | (descriptor.sequence << 61) | (skip << 66))


def stat_word(candidate, energy, metric_i, metric_q, last):
    assert 0 <= energy < (1 << 32)
    assert -(1 << 31) <= metric_i < (1 << 31) and -(1 << 31) <= metric_q < (1 << 31)
    return (energy | ((metric_i & 0xFFFFFFFF) << 32) | ((metric_q & 0xFFFFFFFF) << 64)
            | (candidate << 96) | (int(last) << 103))


def command_word(done, users):
    word = int(done) | (len(users) << 1)
    for u, (candidate, phase) in enumerate(users):
        word |= (candidate << (12 * u + 4)) | (phase << (12 * u + 11))
    return word


def command_users(word):
    if word & 1:
        return None
    count = (word >> 1) & 7
    return [((word >> (12 * u + 4)) & 0x7F, (word >> (12 * u + 11)) & 0x1F) for u in range(count)]


class Slice:
    """One four-antenna slice, seeing only job_data, its beats and the commands."""

    def __init__(self, job_word, beats):
        self.offsets = [(job_word >> (4 * j)) & 15 for j in range(14)]
        self.symbols = (job_word >> 56) & 15
        self.layout = Layout((job_word >> 60) & 1, self.symbols)
        self.sequence = (job_word >> 61) & 31
        assert not (job_word >> 66) & 1
        assert len(beats) == 48 * self.symbols
        self.residual = [[[None] * 4 for _ in range(12)] for _ in range(self.symbols)]
        for index, beat in enumerate(beats):
            j, rest = divmod(index, 48)
            k, a = divmod(rest, 4)
            self.residual[j][k][a] = (signed(beat, 16), signed(beat >> 16, 16))
        self.estimates = None
        self.saturations = 0

    def beats(self):
        return [(i & 0xFFFF) | ((q & 0xFFFF) << 16)
                for symbol in self.residual for subcarrier in symbol for i, q in subcarrier]

    def correlate(self):
        codes = PHASE_CODES[self.sequence]
        spectrum = []
        for j in range(self.symbols):
            bins = [[None] * 4 for _ in range(12)]
            for a in range(4):
                derotated = []
                for k in range(12):
                    yi, yq = self.residual[j][k][a]
                    cr, ci = DEROTATION[codes[k]]
                    derotated.append((cr * yi - ci * yq, ci * yi + cr * yq))
                for b in range(12):
                    acc_i = 0
                    acc_q = 0
                    for k, (zi, zq) in enumerate(derotated):
                        q = (b * k) % 12
                        acc_i += zi * TWIDDLE_COS[q] + zq * TWIDDLE_SIN[q]
                        acc_q += zq * TWIDDLE_COS[q] - zi * TWIDDLE_SIN[q]
                    bins[b][a] = (sat16(round_shift(acc_i, 15)), sat16(round_shift(acc_q, 15)))
            spectrum.append(bins)
        return spectrum

    def _despread(self, spectrum, shift, cover, symbols):
        out = []
        for a in range(4):
            acc_i = 0
            acc_q = 0
            for t, j in enumerate(symbols):
                zi, zq = spectrum[j][(shift + self.offsets[j]) % 12][a]
                wc, ws = cover_value(cover, t, len(symbols))
                acc_i += zi * wc + zq * ws
                acc_q += zq * wc - zi * ws
            out.append((round_shift(acc_i, 11), round_shift(acc_q, 11)))
        return out

    def despread(self, spectrum):
        layout = self.layout
        reference = {}
        data = {}
        for c in layout.candidates:
            m, i = divmod(c, 7)
            reference[c] = self._despread(spectrum, m, i, layout.reference)
            if layout.data:
                data[c] = self._despread(spectrum, m, i, layout.data)
            else:
                data[c] = [(0, 0)] * 4
        return reference, data

    def statistics(self, reference, data):
        stats = []
        for c in self.layout.candidates:
            energy = 0
            metric_i = 0
            metric_q = 0
            for (ri, rq), (di, dq) in zip(reference[c], data[c]):
                assert -(1 << 19) <= ri < (1 << 19) and -(1 << 19) <= rq < (1 << 19)
                ri >>= 5
                rq >>= 5
                di >>= 5
                dq >>= 5
                energy += ri * ri + rq * rq + di * di + dq * dq
                metric_i += ri * di + rq * dq
                metric_q += ri * dq - rq * di
            stats.append((c, energy, metric_i, metric_q))
        return stats

    def estimate(self, reference):
        scale = ESTIMATE_SCALE[len(self.layout.reference)]
        return {c: [(sat16(round_shift(ri * scale, 14)), sat16(round_shift(rq * scale, 14)))
                    for ri, rq in reference[c]] for c in self.layout.candidates}

    def run_pass(self, trace=None):
        spectrum = self.correlate()
        reference, data = self.despread(spectrum)
        stats = self.statistics(reference, data)
        self.estimates = self.estimate(reference)
        if trace is not None:
            trace.update(spectrum=spectrum, reference=reference, data=data, stats=stats,
                         estimates=self.estimates)
        return stats

    def cancel(self, users):
        """Subtract the users of the previous pass, each (candidate, data phase)."""
        codes = PHASE_CODES[self.sequence]
        for j in range(self.symbols):
            gains = []
            for candidate, phase in users:
                (wc, ws), is_data = self.layout.symbol_cover(candidate % 7, j)
                rows = [(round_shift(hi * wc - hq * ws, 11), round_shift(hi * ws + hq * wc, 11))
                        for hi, hq in self.estimates[candidate]]
                gains.append((candidate // 7, phase if is_data else 0, rows))
            for k in range(12):
                for a in range(4):
                    sum_i = 0
                    sum_q = 0
                    for shift, phase, rows in gains:
                        q = (3 * codes[k] + 2 * (((shift + self.offsets[j]) * k) % 12) + phase) % 24
                        gi, gq = rows[a]
                        sum_i += gi * PHASE_COS[q] - gq * PHASE_SIN[q]
                        sum_q += gi * PHASE_SIN[q] + gq * PHASE_COS[q]
                    yi, yq = self.residual[j][k][a]
                    new_i = yi - round_shift(sum_i, 11)
                    new_q = yq - round_shift(sum_q, 11)
                    self.saturations += (sat16(new_i) != new_i) + (sat16(new_q) != new_q)
                    self.residual[j][k][a] = (sat16(new_i), sat16(new_q))


def format0_owner(mask, shift):
    for d in range(12):
        owner = (shift - d) % 12
        kind = (mask >> (7 * owner + 1)) & 7
        if d in PAYLOAD_TYPES.get(kind, {}):
            b0, b1, sr = PAYLOAD_TYPES[kind][d]
            return owner, b0, b1, sr
    return None


class Detection:
    def __init__(self, pass_number, candidate, energy, fmt):
        self.pass_number = pass_number
        self.candidate = candidate
        self.energy = energy
        self.format = fmt
        self.b0 = 0
        self.b1 = 0
        self.sr = 0
        self.owner = 0
        self.unowned = 0
        self.phase = 0

    def word(self, tag):
        assert 0 <= self.energy < (1 << 35)
        return ((1 << 62) | (tag << 54) | (self.pass_number << 52) | (self.candidate << 45)
                | (self.format << 44) | (self.b1 << 43) | (self.b0 << 42) | (self.sr << 41)
                | (self.owner << 37) | (self.unowned << 36) | self.energy)


class JobRecord:
    def __init__(self, descriptor, job_word, power_lost):
        self.descriptor = descriptor
        self.tag = descriptor.tag
        self.job_word = job_word
        self.power_lost = power_lost
        self.error = descriptor.error()
        self.results = []
        self.stats = {}
        self.commands = []
        self.detections = []
        self.passes = 0
        self.noise = 0
        self.noise_updated = 0
        self.noise_job = None
        self.threshold = 0
        self.saturations = 0
        self.energies = []
        self.trace = []


class Detector:
    def __init__(self, registers):
        self.registers = registers
        self.noise = 0

    def run_job(self, descriptor_word, port_beats, power_lost=False, trace_slice=None):
        descriptor = Descriptor.decode(descriptor_word)
        registers = self.registers
        record = JobRecord(descriptor, job_data_word(descriptor, registers), power_lost)
        threshold = registers.threshold
        noise = max(self.noise, registers.noise_floor)
        record.noise = noise

        if record.error:
            word = ((2 << 62) | (descriptor.tag << 54) | (1 << 47) | noise)
            record.results.append((word, END_MASK_DESC_ERROR))
            return record

        layout = Layout(descriptor.format, descriptor.symbols)
        slices = [Slice(record.job_word, port_beats[k]) for k in range(descriptor.slices())]
        antennas = 4 * len(slices)
        limit = threshold * antennas * descriptor.symbols * noise
        record.threshold = limit
        record.stats = {k: [] for k in range(len(slices))}
        named = [c for c in layout.candidates if (descriptor.mask >> c) & 1]
        detected = set()
        noise_job = None

        for pass_number in range(1, MAX_PASSES + 1):
            record.passes = pass_number
            trace = {} if trace_slice is not None else None
            if trace is not None:
                trace['residual'] = slices[trace_slice].beats()
            energy = {c: 0 for c in layout.candidates}
            metric = {c: [0, 0] for c in layout.candidates}
            for k, unit in enumerate(slices):
                stats = unit.run_pass(trace if k == trace_slice else None)
                for index, (c, e, mi, mq) in enumerate(stats):
                    energy[c] += e
                    metric[c][0] += mi
                    metric[c][1] += mq
                    record.stats[k].append(stat_word(c, e, mi, mq, index == len(stats) - 1))

            record.energies.append(energy)
            if pass_number == 1:
                unnamed = [c for c in layout.candidates if not (descriptor.mask >> c) & 1]
                if len(unnamed) >= 8:
                    total = sum(energy[c] for c in unnamed)
                    noise_job = total // (len(unnamed) * antennas * descriptor.symbols)

            eligible = [c for c in named if c not in detected and 16 * energy[c] > limit]
            chosen = sorted(eligible, key=lambda c: (-energy[c], c))[:MAX_USERS_PER_PASS]
            users = []
            for c in chosen:
                detection = self._decide(descriptor, pass_number, c, energy[c], metric[c])
                record.detections.append(detection)
                record.results.append((detection.word(descriptor.tag), DETECTION_MASK))
                detected.add(c)
                users.append((c, detection.phase))

            done = not chosen or pass_number == MAX_PASSES
            command = command_word(True, []) if done else command_word(False, users)
            record.commands.append(command)
            if trace is not None:
                trace['combined'] = [(c, energy[c], metric[c][0], metric[c][1])
                                     for c in layout.candidates]
                trace['command'] = command
                record.trace.append(trace)
            if done:
                break
            for unit in slices:
                unit.cancel(users)

        record.saturations = sum(unit.saturations for unit in slices)
        record.noise_job = noise_job
        if noise_job is not None and not power_lost:
            self.noise = noise + ((noise_job - noise) >> 3)
            record.noise_updated = 1
        assert 0 <= noise < (1 << 32)
        word = ((2 << 62) | (descriptor.tag << 54) | (record.passes << 52)
                | (len(record.detections) << 48) | (int(power_lost) << 46)
                | (record.noise_updated << 45) | noise)
        record.results.append((word, END_MASK_POWER_LOST if power_lost else END_MASK))
        return record

    @staticmethod
    def _decide(descriptor, pass_number, candidate, energy, metric):
        detection = Detection(pass_number, candidate, energy, descriptor.format)
        metric_i, metric_q = metric
        if descriptor.format == 1:
            if descriptor.harq_two:
                detection.b0 = int(metric_i < 0)
                detection.b1 = int(metric_q < 0)
                detection.phase = DATA_PHASE[(detection.b0, detection.b1)]
            else:
                detection.b0 = int(metric_i + metric_q < 0)
                detection.phase = DATA_PHASE[(detection.b0, detection.b0)]
            return detection
        owner = format0_owner(descriptor.mask, candidate // 7)
        if owner is None:
            detection.unowned = 1
        else:
            detection.owner, detection.b0, detection.b1, detection.sr = owner
        return detection


# case files

def write_lines(path, header, lines):
    with open(path, 'w', newline='\n') as handle:
        handle.write(header + '\n')
        for line in lines:
            handle.write(line + '\n')


def read_lines(path):
    lines = []
    with open(path) as handle:
        for line in handle:
            line = line.split('//')[0].split('#')[0].strip()
            if line:
                lines.append(line)
    return lines


def expected_files(records, power_lost_tags=()):
    """Text lines of every expected-output file of a case, by file name."""
    files = {'results.hex': [], 'jobdata.hex': [], 'cmds.hex': [], 'slice0_stats.hex': []}
    full = any(r.descriptor.full_array for r in records)
    if full:
        files['slice4_stats.hex'] = []
    for record in records:
        files['jobdata.hex'].append('%s %d' % (hex_field(record.job_word, 17),
                                               record.descriptor.full_array))
        if record.tag in power_lost_tags:
            files['results.hex'].append('%s %s' % (hex_field(record.results[-1][0], 16),
                                                   hex_field(record.results[-1][1], 16)))
            continue
        for word, mask in record.results:
            files['results.hex'].append('%s %s' % (hex_field(word, 16), hex_field(mask, 16)))
        files['cmds.hex'].extend(hex_field(word, 13) for word in record.commands)
        for k in (0, 4):
            if k in record.stats:
                files['slice%d_stats.hex' % k].extend(hex_field(w, 26) for w in record.stats[k])
    return files


def read_case(folder):
    registers = Registers()
    for line in read_lines(os.path.join(folder, 'regs.hex')):
        address, data = line.split()
        registers.write(int(address, 16), int(data, 16))
    descriptors = [int(line, 16) for line in read_lines(os.path.join(folder, 'descriptors.hex'))]
    ports = [[int(line, 16) for line in read_lines(os.path.join(folder, 're_%d.hex' % k))]
             for k in range(8)]
    info = {}
    with open(os.path.join(folder, 'case.txt')) as handle:
        for line in handle:
            if '=' in line and not line.startswith('#'):
                key, value = line.split('=', 1)
                info[key.strip()] = value.strip()
    lost = set()
    if info.get('power_lost_tags'):
        lost = {int(t, 0) for t in info['power_lost_tags'].split(',')}
    jobs = []
    position = [0] * 8
    for word in descriptors:
        descriptor = Descriptor.decode(word)
        count = 48 * descriptor.beat_symbols()
        beats = []
        for k in range(descriptor.slices()):
            beats.append(ports[k][position[k]:position[k] + count])
            position[k] += count
        jobs.append((word, beats, descriptor.tag in lost))
    for k in range(8):
        if position[k] != len(ports[k]):
            raise ValueError('%s: port %d has %d beats, jobs take %d'
                             % (folder, k, len(ports[k]), position[k]))
    return registers, jobs, lost


def run_case(folder, trace_job=None, trace_slice=None):
    registers, jobs, lost = read_case(folder)
    detector = Detector(registers)
    records = []
    for index, (word, beats, power_lost) in enumerate(jobs):
        slice_index = trace_slice if index == trace_job else None
        records.append(detector.run_job(word, beats, power_lost, slice_index))
    return records, lost


# commands

def command_check(arguments):
    failures = 0
    folders = []
    for path in arguments.cases:
        if os.path.exists(os.path.join(path, 'case.txt')):
            folders.append(path)
        else:
            folders.extend(sorted(os.path.join(path, name) for name in os.listdir(path)
                                  if os.path.exists(os.path.join(path, name, 'case.txt'))))
    for folder in folders:
        records, lost = run_case(folder)
        bad = []
        for name, lines in expected_files(records, lost).items():
            path = os.path.join(folder, name)
            if not os.path.exists(path):
                bad.append('%s missing' % name)
                continue
            stored = read_lines(path)
            if stored != lines:
                first = next((i for i, (x, y) in enumerate(zip(stored, lines)) if x != y),
                             min(len(stored), len(lines)))
                bad.append('%s differs at line %d (%d stored, %d expected)'
                           % (name, first + 1, len(stored), len(lines)))
        name = os.path.basename(os.path.normpath(folder))
        words = len(read_lines(os.path.join(folder, 'results.hex')))
        if bad:
            failures += 1
            print('%s: FAIL %s' % (name, '; '.join(bad)))
        else:
            print('%s: ok, %d jobs, %d result words' % (name, len(records), words))
    print('%d passed, %d failed' % (len(folders) - failures, failures))
    return 1 if failures or not folders else 0


def dump_trace(record, slice_index, folder, command_line):
    os.makedirs(folder, exist_ok=True)
    header = '// generated by %s' % command_line
    layout = Layout(record.descriptor.format, record.descriptor.symbols)
    descriptor = record.descriptor
    summary = [
        'tag = 0x%02x' % descriptor.tag,
        'slice = %d' % slice_index,
        'antennas = %d to %d' % (4 * slice_index, 4 * slice_index + 3),
        'format = %d' % descriptor.format,
        'symbols = %d' % descriptor.symbols,
        'first_symbol = %d' % descriptor.first_symbol,
        'sequence = %d' % descriptor.sequence,
        'slot = %d' % descriptor.slot,
        'job_data = %s' % hex_field(record.job_word, 17),
        'mask = %s' % hex_field(descriptor.mask, 21),
        'passes = %d' % record.passes,
        'threshold_product = %d' % record.threshold,
        'noise = %d' % record.noise,
    ]
    write_lines(os.path.join(folder, 'job.txt'), header.replace('//', '#', 1), summary)
    for p, trace in enumerate(record.trace, 1):
        prefix = os.path.join(folder, 'pass%d_' % p)
        write_lines(prefix + 'residual.hex',
                    header + ', residual at the start of the pass in beat order (Q<<16 | I)',
                    [hex_field(b, 8) for b in trace['residual']])
        write_lines(prefix + 'z.hex',
                    header + ', Z by symbol, bin, antenna (antenna fastest): I Q',
                    ['%s %s' % (hex_field(zi, 4), hex_field(zq, 4))
                     for bins in trace['spectrum'] for row in bins for zi, zq in row])
        for key, name in (('reference', 'sr'), ('data', 'sd')):
            write_lines(prefix + name + '.hex',
                        header + ', %s by candidate, antenna: candidate I Q (20 bits)'
                        % name.upper(),
                        ['%s %s %s' % (hex_field(c, 2), hex_field(i, 5), hex_field(q, 5))
                         for c in layout.candidates for i, q in trace[key][c]])
        write_lines(prefix + 'stat.hex',
                    header + ', slice statistics: candidate E M_I M_Q',
                    ['%s %s %s %s' % (hex_field(c, 2), hex_field(e, 8), hex_field(mi, 8),
                                      hex_field(mq, 8)) for c, e, mi, mq in trace['stats']])
        write_lines(prefix + 'h.hex',
                    header + ', estimates by candidate, antenna: candidate I Q',
                    ['%s %s %s' % (hex_field(c, 2), hex_field(i, 4), hex_field(q, 4))
                     for c in layout.candidates for i, q in trace['estimates'][c]])
        write_lines(prefix + 'combined.hex',
                    header + ', combined statistics: candidate E M_I M_Q (35 bits)',
                    ['%s %s %s %s' % (hex_field(c, 2), hex_field(e, 9), hex_field(mi, 9),
                                      hex_field(mq, 9)) for c, e, mi, mq in trace['combined']])
        write_lines(prefix + 'cmd.hex', header + ', command after the pass',
                    [hex_field(trace['command'], 13)])


def command_dump(arguments):
    records, _ = run_case(arguments.case, arguments.job, arguments.slice)
    if not 0 <= arguments.job < len(records):
        sys.exit('job %d out of range (%d jobs)' % (arguments.job, len(records)))
    record = records[arguments.job]
    if record.error:
        sys.exit('job %d has a descriptor error and no processing' % arguments.job)
    if arguments.slice >= record.descriptor.slices():
        sys.exit('job %d uses slices 0 to %d' % (arguments.job, record.descriptor.slices() - 1))
    command_line = 'python3 model/pucch_model.py dump %s --job %d --slice %d --out %s' % (
        arguments.case, arguments.job, arguments.slice, arguments.out)
    dump_trace(record, arguments.slice, arguments.out, command_line)
    print('job %d (tag 0x%02x), slice %d: %d passes written to %s' % (
        arguments.job, record.tag, arguments.slice, record.passes, arguments.out))
    return 0


def command_results(arguments):
    for line in read_lines(os.path.join(arguments.case, 'results.hex')):
        word = int(line.split()[0], 16)
        print(describe_result(word))
    return 0


def describe_result(word):
    kind = word >> 62
    tag = (word >> 54) & 0xFF
    if kind == 1:
        candidate = (word >> 45) & 0x7F
        return ('detect tag 0x%02x pass %d candidate %2d (shift %2d cover %d) format %d '
                'b0 %d b1 %d sr %d owner %2d unowned %d energy %d' % (
                    tag, (word >> 52) & 3, candidate, candidate // 7, candidate % 7,
                    (word >> 44) & 1, (word >> 42) & 1, (word >> 43) & 1, (word >> 41) & 1,
                    (word >> 37) & 15, (word >> 36) & 1, word & ((1 << 35) - 1)))
    return ('end    tag 0x%02x passes %d users %2d desc_error %d power_lost %d '
            'noise_updated %d noise %d' % (
                tag, (word >> 52) & 3, (word >> 48) & 15, (word >> 47) & 1, (word >> 46) & 1,
                (word >> 45) & 1, word & 0xFFFFFFFF))


def command_selftest(arguments):
    import random
    for name in ('OMP_NUM_THREADS', 'OPENBLAS_NUM_THREADS', 'MKL_NUM_THREADS'):
        os.environ.setdefault(name, '2')
    import numpy

    rng = random.Random(arguments.seed)
    checks = []

    def report(name, ok, figure):
        checks.append(ok)
        print('%-38s %-4s %s' % (name, 'ok' if ok else 'FAIL', figure))

    # constants against their definitions
    def half_up(x):
        return math.floor(x + 0.5)

    ok = all(TWIDDLE_COS[q] == half_up(2048 * math.cos(2 * math.pi * q / 12))
             and TWIDDLE_SIN[q] == half_up(2048 * math.sin(2 * math.pi * q / 12))
             for q in range(12))
    ok &= all(PHASE_COS[q] == half_up(2048 * math.cos(2 * math.pi * q / 24))
              and PHASE_SIN[q] == half_up(2048 * math.sin(2 * math.pi * q / 24))
              for q in range(24))
    ok &= all(COVER_VALUES[n][p] == (half_up(2048 * math.cos(2 * math.pi * p / n)),
                                     half_up(2048 * math.sin(2 * math.pi * p / n)))
              for n in COVER_VALUES for p in range(n))
    ok &= all(ESTIMATE_SCALE[n] == half_up(2 ** 14 * 16 / (12 * math.sqrt(2) * n))
              for n in range(1, 8))
    report('constants', ok, 'twiddles, phases, covers, estimate scale')

    worst_dft = 0.0
    worst_sr = 0.0
    worst_h = 0.0
    worst_x = 0.0
    dft_ok = despread_ok = estimate_ok = regen_ok = True
    for trial in range(arguments.trials):
        fmt = trial % 2
        symbols = rng.choice((1, 2)) if fmt == 0 else rng.randint(4, 14)
        sequence = rng.randrange(30)
        offsets = [rng.randrange(12) for _ in range(symbols)]
        word = sum(o << (4 * j) for j, o in enumerate(offsets))
        word |= (symbols << 56) | (fmt << 60) | (sequence << 61)
        amplitude = 6000
        beats = [(rng.randint(-amplitude, amplitude) & 0xFFFF)
                 | ((rng.randint(-amplitude, amplitude) & 0xFFFF) << 16)
                 for _ in range(48 * symbols)]
        unit = Slice(word, beats)
        y = numpy.array([[[complex(i, q) for i, q in row] for row in symbol]
                         for symbol in unit.residual])
        rotation = numpy.array([math.sqrt(2) * complex(math.cos(math.pi * c / 4),
                                                       -math.sin(math.pi * c / 4))
                                for c in PHASE_CODES[sequence]])
        z = y * rotation[None, :, None]
        reference_dft = numpy.fft.fft(z, axis=1) / 16.0
        spectrum = unit.correlate()
        fixed = numpy.array([[[complex(i, q) for i, q in row] for row in symbol]
                             for symbol in spectrum])
        bound = 0.75 + 12 * numpy.abs(z).max() * (0.5 * math.sqrt(2) / 2048) / 16
        error = numpy.abs(fixed - reference_dft).max()
        worst_dft = max(worst_dft, error / bound)
        dft_ok &= error <= bound

        reference, data = unit.despread(spectrum)
        layout = unit.layout
        for c in layout.candidates:
            m, i = divmod(c, 7)
            for symbols_used, values in ((layout.reference, reference), (layout.data, data)):
                if not symbols_used:
                    continue
                n = len(symbols_used)
                for a in range(4):
                    total = 0j
                    for t, j in enumerate(symbols_used):
                        if n == 4:
                            angle = math.pi / 2 * COVER_FOUR[i][t]
                        else:
                            angle = 2 * math.pi * ((i * t) % n) / n
                        total += fixed[j, (m + offsets[j]) % 12, a] * complex(
                            math.cos(angle), -math.sin(angle))
                    got = complex(*values[c][a])
                    bound = 0.75 + n * abs(max(fixed.flatten(), key=abs)) * 0.5 * math.sqrt(2) / 2048
                    error = abs(got - total)
                    worst_sr = max(worst_sr, error / bound)
                    despread_ok &= error <= bound

        estimates = unit.estimate(reference)
        scale = 16 / (12 * math.sqrt(2) * len(layout.reference))
        for c in layout.candidates:
            for a in range(4):
                expected = complex(*reference[c][a]) * scale
                if max(abs(expected.real), abs(expected.imag)) > 32000:
                    continue
                error = abs(complex(*estimates[c][a]) - expected)
                worst_h = max(worst_h, error)
                estimate_ok &= error <= 1.0

        # regeneration of random users against the floating-point waveform
        unit.estimates = estimates
        count = rng.randint(1, 4)
        users = [(c, rng.randrange(24) if fmt else 0)
                 for c in rng.sample(layout.candidates, count)]
        before = numpy.array([[[complex(i, q) for i, q in row] for row in symbol]
                              for symbol in unit.residual])
        unit.cancel(users)
        after = numpy.array([[[complex(i, q) for i, q in row] for row in symbol]
                             for symbol in unit.residual])
        codes = PHASE_CODES[sequence]
        wave = numpy.zeros_like(before)
        for c, phase in users:
            m = c // 7
            for j in range(unit.symbols):
                if fmt == 0:
                    cover = 1.0
                    data_symbol = False
                else:
                    n = len(layout.data) if j % 2 else len(layout.reference)
                    t = j // 2
                    if n == 4:
                        angle = math.pi / 2 * COVER_FOUR[c % 7][t]
                    else:
                        angle = 2 * math.pi * (((c % 7) * t) % n) / n
                    cover = complex(math.cos(angle), math.sin(angle))
                    data_symbol = j % 2 == 1
                for k in range(12):
                    theta = 2 * math.pi * (3 * codes[k] + 2 * (m + offsets[j]) * k
                                           + (phase if data_symbol else 0)) / 24
                    for a in range(4):
                        wave[j, k, a] += complex(*estimates[c][a]) * cover * complex(
                            math.cos(theta), math.sin(theta))
        clipped = numpy.abs(before - wave).max() > 32000
        if not clipped:
            error = numpy.abs((before - after) - wave).max()
            bound = 0.75 + count * 2.0 + numpy.abs(wave).max() * 3e-3
            worst_x = max(worst_x, error)
            regen_ok &= error <= bound

    report('dft against numpy.fft', dft_ok, 'worst error %.2f of its bound' % worst_dft)
    report('despreading against float covers', despread_ok, 'worst error %.2f of its bound' % worst_sr)
    report('estimates against SR scaling', estimate_ok, 'worst error %.2f LSB' % worst_h)
    report('regeneration against float waveform', regen_ok, 'worst error %.2f LSB' % worst_x)

    # one noise-free user through a whole slice: the estimate must return the channel
    worst_gain = 0.0
    for trial in range(4):
        fmt = trial % 2
        symbols = 2 if fmt == 0 else 14
        sequence = rng.randrange(30)
        offsets = [rng.randrange(12) for _ in range(symbols)]
        word = sum(o << (4 * j) for j, o in enumerate(offsets))
        word |= (symbols << 56) | (fmt << 60) | (sequence << 61)
        layout = Layout(fmt, symbols)
        candidate = rng.choice(layout.candidates)
        m, cover = divmod(candidate, 7)
        phase = rng.randrange(24) if fmt else 0
        gains = [complex(rng.uniform(-3000, 3000), rng.uniform(-3000, 3000)) for _ in range(4)]
        beats = []
        for j in range(symbols):
            if fmt == 0:
                w = 1.0
                extra = 0
            else:
                n = len(layout.data) if j % 2 else len(layout.reference)
                angle = (math.pi / 2 * COVER_FOUR[cover][j // 2] if n == 4
                         else 2 * math.pi * ((cover * (j // 2)) % n) / n)
                w = complex(math.cos(angle), math.sin(angle))
                extra = phase if j % 2 else 0
            for k in range(12):
                theta = 2 * math.pi * (3 * PHASE_CODES[sequence][k]
                                       + 2 * (m + offsets[j]) * k + extra) / 24
                for a in range(4):
                    value = gains[a] * w * complex(math.cos(theta), math.sin(theta))
                    beats.append((math.floor(value.real + 0.5) & 0xFFFF)
                                 | ((math.floor(value.imag + 0.5) & 0xFFFF) << 16))
        unit = Slice(word, beats)
        unit.run_pass()
        for a in range(4):
            worst_gain = max(worst_gain, abs(complex(*unit.estimates[candidate][a]) - gains[a])
                             / abs(gains[a]))
        residual_power = sum(i * i + q * q for symbol in unit.residual
                             for row in symbol for i, q in row)
        unit.cancel([(candidate, phase)])
        left = sum(i * i + q * q for symbol in unit.residual for row in symbol for i, q in row)
        worst_gain = max(worst_gain, math.sqrt(left / residual_power))
    report('single user estimate and cancel', worst_gain < 0.01,
           'worst relative error %.4f' % worst_gain)

    passed = sum(checks)
    print('%d passed, %d failed' % (passed, len(checks) - passed))
    return 0 if passed == len(checks) else 1


def main(argv=None):
    parser = argparse.ArgumentParser(
        prog='pucch_model.py',
        description='Bit-exact model of the Leedsa-PUCCH detector. It reads the vector '
                    'folders under tests/cases (regs.hex, descriptors.hex, re_K.hex, case.txt).')
    commands = parser.add_subparsers(dest='command', required=True)

    check = commands.add_parser(
        'check', help='recompute the expected files of case folders and compare them')
    check.add_argument('cases', nargs='+', help='case folders, or a folder of case folders')
    check.set_defaults(handler=command_check)

    dump = commands.add_parser(
        'dump', help='write the intermediates of one slice and job as hex text')
    dump.add_argument('case', help='case folder')
    dump.add_argument('--job', type=int, default=0, help='job index in descriptor order')
    dump.add_argument('--slice', type=int, default=0, help='slice 0 to 7')
    dump.add_argument('--out', default='build/model/dump', help='output folder')
    dump.set_defaults(handler=command_dump)

    results = commands.add_parser('results', help='print the expected result words decoded')
    results.add_argument('case', help='case folder')
    results.set_defaults(handler=command_results)

    selftest = commands.add_parser(
        'selftest', help='cross-check DFT, despreading, estimates and regeneration in floating point')
    selftest.add_argument('--trials', type=int, default=6)
    selftest.add_argument('--seed', type=int, default=7)
    selftest.set_defaults(handler=command_selftest)

    arguments = parser.parse_args(argv)
    return arguments.handler(arguments)


if __name__ == '__main__':
    sys.exit(main())
