#!/usr/bin/env python3
import argparse
import cmath
import copy
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pucch_model as model  # noqa: E402

COMMAND = 'python3 model/cases.py --out tests/cases'
NOISE_SIGMA = 700.0
ALL_CANDIDATES = (1 << 84) - 1

# Cases that name every candidate never update the noise, so their floor is the true noise.
# Elsewhere the floor sits below it and the running estimate sets the threshold.
FLOOR_SHARE = {'noise_only': 1.0, 'format1_all': 1.0}


def noise_per_symbol(sigma):
    """Expected E of noise per antenna and despread symbol, in statistic units."""
    return 12 * 4 * sigma * sigma / 256 / 1024


class User:
    """One transmitting user.

    Format 1: shift and cover of its candidate, bits (b0, b1).
    Format 0: owner m0, payload type, bits and SR, or a stray transmitted shift.
    """

    def __init__(self, shift=0, cover=0, snr_db=0.0, timing=0.0, bits=(0, 0), owner=None,
                 payload=0, sr=0, gains=None):
        self.shift = shift
        self.cover = cover
        self.snr_db = snr_db
        self.timing = timing
        self.bits = bits
        self.owner = owner
        self.payload = payload
        self.sr = sr
        self.gains = gains

    def step(self):
        for d, value in model.PAYLOAD_TYPES.get(self.payload, {}).items():
            if value == (self.bits[0], self.bits[1], self.sr):
                return d
        return None

    def transmitted_shift(self, fmt):
        if fmt == 1 or self.owner is None:
            return self.shift
        d = self.step()
        return None if d is None else (self.owner + d) % 12

    def candidate(self, fmt):
        shift = self.transmitted_shift(fmt)
        if shift is None:
            return None
        return 7 * shift + (self.cover if fmt == 1 else 0)


class Plan:
    def __init__(self, tag, fmt=1, symbols=14, first_symbol=0, sequence=0, slot=0,
                 full_array=1, harq_two=1, mask=0, users=(), sigma=NOISE_SIGMA,
                 power_lost=False, loss_race=False, mute_owed=False, axi_reset=False):
        self.descriptor = model.Descriptor(
            mask=mask, format=fmt, first_symbol=first_symbol, symbols=symbols,
            sequence=sequence, slot=slot, tag=tag, full_array=full_array, harq_two=harq_two)
        self.users = list(users)
        self.sigma = sigma
        self.power_lost = power_lost
        self.loss_race = loss_race
        self.mute_owed = mute_owed
        self.axi_reset = axi_reset


def format0_mask(payloads):
    """Mask naming every shift that the payload types can produce, with the type bits.

    A type without users (0, 6, 7) names its own initial shift, so that shift is tested.
    """
    mask = 0
    for owner, payload in payloads:
        mask |= payload << (7 * owner + 1)
        for d in model.PAYLOAD_TYPES.get(payload, {0: None}):
            mask |= 1 << (7 * ((owner + d) % 12))
    return mask


def candidate_mask(candidates):
    mask = 0
    for c in candidates:
        mask |= 1 << c
    return mask


def channel_gains(rng, antennas, power):
    """Rayleigh gains normalized to exactly the given mean power over the antennas."""
    gains = [complex(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in range(antennas)]
    scale = math.sqrt(power * antennas / sum(abs(g) ** 2 for g in gains))
    return [g * scale for g in gains]


def cover_angle(cover, position, length):
    if length == 4:
        return math.pi / 2 * model.COVER_FOUR[cover][position]
    return 2 * math.pi * ((cover * position) % length) / length


def synthesize(plan, registers, rng):
    """Received REs of one job as beats per port, and the count of saturated values."""
    descriptor = plan.descriptor
    if descriptor.error():
        count = 48 * descriptor.beat_symbols()
        return [[rng.getrandbits(32) for _ in range(count)]
                for _ in range(descriptor.slices())], 0

    fmt = descriptor.format
    symbols = descriptor.symbols
    antennas = 4 * descriptor.slices()
    layout = model.Layout(fmt, symbols)
    codes = model.PHASE_CODES[descriptor.sequence]
    offsets = [registers.offset(descriptor.slot, descriptor.first_symbol + j)
               for j in range(symbols)]
    field = [[[0j] * antennas for _ in range(12)] for _ in range(symbols)]
    noise_power = 2 * plan.sigma * plan.sigma

    for user in plan.users:
        shift = user.transmitted_shift(fmt)
        if shift is None:
            continue
        if user.gains is not None:
            gains = user.gains
        else:
            gains = channel_gains(rng, antennas, noise_power * 10 ** (user.snr_db / 10))
        phase = model.DATA_PHASE[(user.bits[0], user.bits[1] if descriptor.harq_two
                                  else user.bits[0])]
        for j in range(symbols):
            if fmt == 0:
                rotation = 1.0
            elif j % 2 == 0:
                rotation = cmath.exp(1j * cover_angle(user.cover, j // 2, len(layout.reference)))
            else:
                rotation = cmath.exp(1j * (cover_angle(user.cover, j // 2, len(layout.data))
                                           + 2 * math.pi * phase / 24))
            for k in range(12):
                angle = (2 * math.pi * (3 * codes[k] + 2 * (shift + offsets[j]) * k) / 24
                         - 2 * math.pi * user.timing * k / 12)
                tone = rotation * cmath.exp(1j * angle)
                row = field[j][k]
                for a in range(antennas):
                    row[a] += gains[a] * tone

    saturated = 0
    ports = [[] for _ in range(descriptor.slices())]
    for j in range(symbols):
        for k in range(12):
            for a in range(antennas):
                value = field[j][k][a]
                if plan.sigma:
                    value += complex(rng.gauss(0, plan.sigma), rng.gauss(0, plan.sigma))
                parts = []
                for part in (value.real, value.imag):
                    level = math.floor(part + 0.5)
                    clipped = model.sat16(level)
                    saturated += clipped != level
                    parts.append(clipped)
                ports[a // 4].append((parts[0] & 0xFFFF) | ((parts[1] & 0xFFFF) << 16))
    return ports, saturated


def random_offsets(rng, registers):
    writes = []
    for slot in range(model.SLOTS):
        for half in range(2):
            width = 8 if half == 0 else 6
            word = 0
            for position in range(width):
                word |= rng.randrange(16) << (4 * position)
            address = model.ADDRESS_OFFSETS + 8 * slot + 4 * half
            writes.append((address, word))
    for address, word in writes:
        registers.write(address, word)
    return writes


def format1_users(rng, fmt_symbols, levels, timing, distinct_shifts=True):
    covers = fmt_symbols // 2
    count = len(levels)
    if distinct_shifts and count <= 12:
        places = [(m, rng.randrange(covers)) for m in rng.sample(range(12), count)]
    else:
        places = [divmod(c, 7) for c in rng.sample(
            [7 * m + i for m in range(12) for i in range(covers)], count)]
    users = []
    for (m, i), level in zip(places, levels):
        users.append(User(shift=m, cover=i, snr_db=level + rng.uniform(-1, 1),
                          timing=rng.uniform(-timing, timing),
                          bits=(rng.randrange(2), rng.randrange(2))))
    return users


def user_candidates(plan):
    fmt = plan.descriptor.format
    return [c for c in (u.candidate(fmt) for u in plan.users) if c is not None]


def spread_levels(count, top=12.0, bottom=-6.0):
    if count == 1:
        return [top]
    return [top - (top - bottom) * n / (count - 1) for n in range(count)]


# cases

def case_workload(rng):
    plans = []
    for n in range(6):
        levels = [12.0] * 4 + [3.0] * 4 + [-6.0] * 4
        rng.shuffle(levels)
        users = format1_users(rng, 14, levels, 0.05)
        plans.append(Plan(0x10 + n, sequence=rng.randrange(30), slot=rng.randrange(20),
                          harq_two=(n + 1) % 2, users=users))
        plans[-1].descriptor.mask = candidate_mask(user_candidates(plans[-1]))
    return ('sustained 32-antenna format 1 load: 14 symbols, 12 users a job named, '
            'strong, medium and weak users with timing offsets', 0x40, plans)


def case_format0(rng):
    def job(tag, symbols, first, full, payloads, users):
        return Plan(tag, fmt=0, symbols=symbols, first_symbol=first, full_array=full,
                    sequence=rng.randrange(30), slot=rng.randrange(20), harq_two=0,
                    mask=format0_mask(payloads), users=users)

    plans = [
        # stray user on shift 11, which only a reserved type names
        job(0x20, 1, 3, 0, [(0, 1), (1, 2), (2, 5), (11, 6)],
            [User(owner=0, payload=1, bits=(1, 0), snr_db=6),
             User(owner=1, payload=2, bits=(1, 0), snr_db=3),
             User(owner=2, payload=5, sr=1, snr_db=9),
             User(shift=11, snr_db=6)]),
        # overlapping shift sets resolved by the smallest step
        job(0x21, 2, 5, 1, [(3, 3), (0, 4), (8, 5)],
            [User(owner=3, payload=3, bits=(0, 0), sr=1, snr_db=3),
             User(owner=0, payload=4, bits=(1, 1), sr=1, snr_db=6),
             User(owner=8, payload=5, sr=0, snr_db=6)]),
        # three two-bit users name all twelve shifts
        job(0x22, 1, 0, 1, [(0, 2), (1, 2), (2, 2)],
            [User(owner=0, payload=2, bits=(0, 1), snr_db=3),
             User(owner=1, payload=2, bits=(1, 1), snr_db=6),
             User(owner=2, payload=2, bits=(0, 0), snr_db=0)]),
        job(0x23, 2, 12, 0, [(5, 4), (9, 3), (2, 1), (11, 7)],
            [User(owner=5, payload=4, bits=(0, 1), sr=0, snr_db=6),
             User(owner=9, payload=3, bits=(1, 0), sr=0, snr_db=3),
             User(owner=2, payload=1, bits=(0, 0), snr_db=0)]),
        # five users; shift 6 is claimed first by the SR-only user at 6
        job(0x24, 1, 13, 0, [(0, 2), (4, 1), (7, 4), (1, 5), (3, 3), (6, 5)],
            [User(owner=0, payload=2, bits=(1, 1), snr_db=8),
             User(owner=4, payload=1, bits=(0, 0), snr_db=6),
             User(owner=7, payload=4, bits=(1, 0), sr=1, snr_db=4),
             User(owner=1, payload=5, sr=1, snr_db=7),
             User(owner=3, payload=3, bits=(1, 0), sr=0, snr_db=5)]),
        job(0x25, 2, 7, 1, [(0, 1), (9, 5)],
            [User(owner=0, payload=1, bits=(0, 0), snr_db=3),
             User(owner=9, payload=5, sr=1, snr_db=0)]),
    ]
    for plan in plans:
        for user in plan.users:
            user.timing = rng.uniform(-0.03, 0.03)
    return ('format 0 on 1 and 2 symbols: every payload type, overlapping shift sets, '
            'all twelve shifts named, reserved types and one unowned shift', 0x40, plans)


def case_format1_all(rng):
    specs = [(0x30, 1, 14, 1, 6), (0x31, 0, 14, 1, 0), (0x32, 1, 10, 0, 5),
             (0x33, 1, 14, 0, 0), (0x34, 0, 14, 1, 12)]
    plans = []
    for tag, full, symbols, harq_two, count in specs:
        users = format1_users(rng, symbols, spread_levels(count, 10.0, -4.0), 0.02)
        plans.append(Plan(tag, symbols=symbols, full_array=full, harq_two=harq_two,
                          first_symbol=rng.randrange(15 - symbols), sequence=rng.randrange(30),
                          slot=rng.randrange(20), mask=ALL_CANDIDATES, users=users))
    return ('format 1 with all 84 candidates named, with and without users', 0x40, plans)


def case_format1_none(rng):
    specs = [(0x40, 1, 14, 6), (0x41, 0, 7, 0), (0x42, 1, 4, 3), (0x43, 1, 14, 0)]
    plans = []
    for tag, full, symbols, count in specs:
        users = format1_users(rng, symbols, spread_levels(count, 9.0, 0.0), 0.03)
        plans.append(Plan(tag, symbols=symbols, full_array=full, harq_two=tag % 2,
                          first_symbol=rng.randrange(15 - symbols), sequence=rng.randrange(30),
                          slot=rng.randrange(20), mask=0, users=users))
    return ('format 1 with no candidate named, with and without users on the air', 0x40, plans)


def tie_gains(rng, antennas):
    """Gains whose Z lands in the middle of a statistic step, so that users tie exactly."""
    scale = 12 * math.sqrt(2) / 16
    return [complex(32 * rng.randint(-40, 40) + 16, 32 * rng.randint(-40, 40) + 16) / scale
            for _ in range(antennas)]


def case_many_users(rng):
    plans = []

    # six SR users of identical channel tie on E
    gains = tie_gains(rng, 16)
    owners = [0, 1, 2, 3, 4, 5]
    plans.append(Plan(0x50, fmt=0, symbols=1, first_symbol=6, full_array=0, harq_two=0,
                      sequence=rng.randrange(30), slot=rng.randrange(20), sigma=0.0,
                      mask=format0_mask([(m, 5) for m in owners]),
                      users=[User(owner=m, payload=5, sr=1, gains=gains) for m in owners]))

    users = format1_users(rng, 14, spread_levels(16, 12.0, -3.0), 0.03, distinct_shifts=False)
    named = user_candidates(Plan(0, users=users))
    spare = [c for c in range(84) if c not in named]
    named += rng.sample(spare, 4)
    plans.append(Plan(0x51, sequence=rng.randrange(30), slot=rng.randrange(20),
                      mask=candidate_mask(named), users=users))

    users = format1_users(rng, 9, spread_levels(6, 10.0, 0.0), 0.03)
    plans.append(Plan(0x52, symbols=9, first_symbol=2, full_array=0, harq_two=0,
                      sequence=rng.randrange(30), slot=rng.randrange(20),
                      mask=candidate_mask(user_candidates(Plan(0, symbols=9, users=users))),
                      users=users))

    owners = rng.sample(range(12), 7)
    plans.append(Plan(0x53, fmt=0, symbols=2, first_symbol=4, harq_two=0,
                      sequence=rng.randrange(30), slot=rng.randrange(20),
                      mask=format0_mask([(m, 5) for m in owners]),
                      users=[User(owner=m, payload=5, sr=1, snr_db=rng.uniform(0, 9),
                                  timing=rng.uniform(-0.03, 0.03)) for m in owners]))
    # an unnamed interferer near full scale clips the REs and the cancelled residual
    users = format1_users(rng, 14, [30.0, 12.0, 9.0, 6.0, 31.0], 0.02)
    named = user_candidates(Plan(0, users=users[:4]))
    plans.append(Plan(0x54, sequence=rng.randrange(30), slot=rng.randrange(20),
                      mask=candidate_mask(named), users=users))
    return ('more than four eligible users in a pass: exact energy ties, 16 users on 20 named '
            'candidates, seven format 0 users, and a clipping job with an unnamed interferer',
            0x40, plans)


def case_mixed_lengths(rng):
    specs = [(1, 14, 0, 1, 4), (0, 1, 9, 0, 2), (1, 4, 10, 1, 2), (0, 2, 3, 0, 3),
             (1, 14, 0, 0, 5), (1, 5, 1, 1, 3), (0, 1, 0, 1, 1), (1, 8, 6, 0, 4),
             (1, 11, 2, 1, 4)]
    plans = []
    for n, (fmt, symbols, first, full, count) in enumerate(specs):
        tag = 0x60 + n
        if fmt == 1:
            users = format1_users(rng, symbols, spread_levels(count, 9.0, 0.0), 0.03)
            if symbols == 8:
                # every length-4 cover on the reference and data symbols
                for cover, user in enumerate(users):
                    user.cover = cover
            if symbols == 11:
                # the strongest user on cover 1 takes every phase of the length-6 reference cover
                users[0].cover = 1
            named = user_candidates(Plan(0, symbols=symbols, users=users))
            covers = symbols // 2
            spare = [7 * m + i for m in range(12) for i in range(covers)
                     if 7 * m + i not in named]
            mask = candidate_mask(named + rng.sample(spare, min(3, len(spare))))
        else:
            owners = rng.sample(range(12), count)
            users = [User(owner=m, payload=1, bits=(rng.randrange(2), 0),
                          snr_db=rng.uniform(3, 9), timing=rng.uniform(-0.03, 0.03))
                     for m in owners]
            mask = format0_mask([(m, 1) for m in owners])
        plans.append(Plan(tag, fmt=fmt, symbols=symbols, first_symbol=first, full_array=full,
                          harq_two=n % 2 if fmt else 0, sequence=rng.randrange(30),
                          slot=rng.randrange(20), mask=mask, users=users))
    return ('back-to-back jobs of 14, 1, 4, 2, 14, 5, 1, 8 and 11 symbols in both formats',
            0x40, plans)


def case_noise_only(rng):
    format0_all = format0_mask([(0, 2), (1, 2), (2, 2)])
    specs = [(0x70, 1, 14, 1, ALL_CANDIDATES), (0x71, 0, 1, 0, format0_all),
             (0x72, 1, 14, 0, ALL_CANDIDATES), (0x73, 0, 2, 1, format0_all),
             (0x74, 1, 6, 1, ALL_CANDIDATES)]
    plans = []
    for tag, fmt, symbols, full, mask in specs:
        plans.append(Plan(tag, fmt=fmt, symbols=symbols, full_array=full,
                          first_symbol=rng.randrange(15 - symbols), harq_two=tag % 2 if fmt else 0,
                          sequence=rng.randrange(30), slot=rng.randrange(20), mask=mask))
    return ('noise only with every candidate named (84 in format 1, 12 shifts in format 0) '
            'and the floor at the true noise: no detection', 0x40, plans)


def case_mute_mix(rng):
    specs = [(1, 1, 14, 6), (1, 0, 2, 3), (1, 1, 10, 5), (0, 1, 14, 5), (0, 0, 1, 3),
             (0, 1, 6, 4), (1, 1, 14, 8), (1, 0, 1, 2), (1, 1, 14, 12)]
    plans = []
    for n, (full, fmt, symbols, count) in enumerate(specs):
        first = rng.randrange(15 - symbols)
        if fmt == 1:
            users = format1_users(rng, symbols, spread_levels(count, 10.0, -3.0), 0.03)
            mask = candidate_mask(user_candidates(Plan(0, symbols=symbols, users=users)))
        else:
            owners = rng.sample(range(12), count)
            users = [User(owner=m, payload=2, bits=(rng.randrange(2), rng.randrange(2)),
                          snr_db=rng.uniform(3, 9), timing=rng.uniform(-0.03, 0.03))
                     for m in owners]
            mask = format0_mask([(m, 2) for m in owners])
        plans.append(Plan(0x80 + n, fmt=fmt, symbols=symbols, first_symbol=first,
                          full_array=full, harq_two=n % 2 if fmt else 0,
                          sequence=rng.randrange(30), slot=rng.randrange(20), mask=mask,
                          users=users))
    return ('32-antenna, then 16-antenna, then 32-antenna jobs', 0x40, plans)


def case_power_loss(rng):
    # the mute run has the other jobs already, on the same seed
    _, threshold, plans = case_mute_mix(rng)
    plans = plans[:3]
    plans[0].power_lost = True
    return ('the first three mute_mix jobs, the first 32-antenna job losing VDD_AG', threshold, plans)


def case_desc_error(rng):
    def good(tag, fmt, symbols, full, count):
        if fmt == 1:
            users = format1_users(rng, symbols, spread_levels(count, 9.0, 0.0), 0.03)
            mask = candidate_mask(user_candidates(Plan(0, symbols=symbols, users=users)))
        else:
            owners = rng.sample(range(12), count)
            users = [User(owner=m, payload=1, bits=(rng.randrange(2), 0),
                          snr_db=rng.uniform(3, 9)) for m in owners]
            mask = format0_mask([(m, 1) for m in owners])
        return Plan(tag, fmt=fmt, symbols=symbols, full_array=full,
                    first_symbol=rng.randrange(15 - symbols), harq_two=tag % 2 if fmt else 0,
                    sequence=rng.randrange(30), slot=rng.randrange(20), mask=mask, users=users)

    plans = [
        good(0xA0, 1, 14, 1, 4),
        # symbol count 0 in format 0: one symbol of beats is dropped
        Plan(0xA1, fmt=0, symbols=0, full_array=0, sequence=4, slot=2,
             mask=format0_mask([(0, 1)])),
        good(0xA2, 0, 1, 0, 2),
        Plan(0xA3, fmt=1, symbols=8, first_symbol=10, full_array=1, sequence=7, slot=5,
             mask=ALL_CANDIDATES),
        good(0xA4, 1, 4, 0, 3),
        Plan(0xA5, fmt=1, symbols=14, full_array=1, sequence=30, slot=1, mask=ALL_CANDIDATES),
        good(0xA6, 0, 2, 1, 3),
        Plan(0xA7, fmt=0, symbols=2, first_symbol=3, full_array=0, sequence=12, slot=20,
             mask=format0_mask([(3, 2)])),
        good(0xA8, 1, 14, 1, 5),
    ]
    return ('one descriptor error of each kind (symbol count, first symbol plus count, '
            'sequence, slot) between good jobs', 0x40, plans)


def faded_gains(rng, antennas, power, faded_slice):
    """Rayleigh gains with the four antennas of one slice left without signal."""
    gains = channel_gains(rng, antennas, power)
    for a in range(4 * faded_slice, 4 * faded_slice + 4):
        gains[a] = 0j
    return gains


def case_faded_slices(rng):
    plans = []
    noise_power = 2 * NOISE_SIGMA * NOISE_SIGMA

    # each user misses one slice, whose noise-only metric then sits near the combined one
    for n in range(4):
        full = 1 if n < 3 else 0
        slices = 8 if full else 4
        users = format1_users(rng, 14, [rng.uniform(-3.0, 3.0) for _ in range(8)], 0.02)
        for u, user in enumerate(users):
            user.gains = faded_gains(rng, 4 * slices, noise_power * 10 ** (user.snr_db / 10),
                                     (u + n) % slices)
        plans.append(Plan(0xB0 + n, full_array=full, harq_two=(n + 1) % 2,
                          sequence=rng.randrange(30), slot=rng.randrange(20),
                          mask=candidate_mask(user_candidates(Plan(0, users=users))), users=users))

    # a named user near full scale saturates Z with both signs
    users = format1_users(rng, 10, [40.0, 12.0, 6.0], 0.0)
    plans.append(Plan(0xB4, symbols=10, first_symbol=2, harq_two=1, sequence=rng.randrange(30),
                      slot=rng.randrange(20),
                      mask=candidate_mask(user_candidates(Plan(0, symbols=10, users=users))),
                      users=users))
    users = [User(owner=m, payload=2, bits=(rng.randrange(2), rng.randrange(2)),
                  snr_db=snr, timing=0.0) for m, snr in ((1, 42.0), (6, 9.0))]
    plans.append(Plan(0xB5, fmt=0, symbols=2, first_symbol=8, harq_two=0,
                      sequence=rng.randrange(30), slot=rng.randrange(20),
                      mask=format0_mask([(1, 2), (6, 2)]), users=users))

    # Two users share one candidate with opposite data phases, one heard by slices 0 and 1
    # and the other by slices 2 and 3. The pair sums differ in sign and both combined
    # metrics stay small and positive, so the south row sum carries from its low half.
    near = [cmath.rect(2000.0, math.radians(50 * a)) for a in range(8)]
    users = [User(shift=4, cover=1, bits=(1, 1), gains=[0j] * 8 + [0.8 * g for g in near]),
             User(shift=4, cover=1, bits=(0, 0), gains=near + [0j] * 8)]
    plans.append(Plan(0xB6, symbols=4, first_symbol=5, full_array=0, harq_two=1, sequence=11,
                      slot=3, mask=candidate_mask([29]), users=users))

    # each row in turn weaker and on the positive phase, under a small negative metric
    row = [cmath.rect(2000.0, math.radians(50 * a)) for a in range(16)]
    weak = [0.8 * g for g in row]
    quiet = [0j] * 16
    users = [User(shift=2, cover=0, bits=(0, 0), gains=weak + quiet),
             User(shift=2, cover=0, bits=(1, 1), gains=quiet + row),
             User(shift=8, cover=1, bits=(0, 0), gains=quiet + weak),
             User(shift=8, cover=1, bits=(1, 1), gains=row + quiet)]
    plans.append(Plan(0xB7, symbols=4, first_symbol=5, full_array=1, harq_two=1, sequence=11,
                      slot=3, mask=candidate_mask([14, 57]), users=users))
    return ('weak users that each miss one slice, so that the high bits of every slice\'s '
            'metric decide bits, two jobs whose REs saturate Z, and two jobs of two users on '
            'one candidate whose slice pairs cancel to small metrics', 0x40, plans)


def case_power_loss_owed(rng):
    _, threshold, plans = case_mute_mix(rng)
    for index in (0, 2, 6):
        plans[index].power_lost = True
    return ('the mute_mix jobs from another seed, losing VDD_AG in three 32-antenna jobs, '
            'twice with north beats still owed', threshold, plans)


def case_power_loss_race(rng):
    # Two two-bit users leave 4 of the 12 shifts unnamed, too few for a noise update, so
    # every later job is the same whether a raced job is lost or runs in full.
    plans = []
    for n in range(12):
        symbols = 1 + n % 2
        first = rng.randrange(15 - symbols)
        owner = rng.randrange(12)
        owners = [owner, (owner + 1 + rng.randrange(2)) % 12]
        users = [User(owner=m, payload=2, bits=(rng.randrange(2), rng.randrange(2)),
                      snr_db=rng.uniform(4, 9), timing=rng.uniform(-0.03, 0.03))
                 for m in owners]
        plans.append(Plan(0xC0 + n, fmt=0, symbols=symbols, first_symbol=first, full_array=1,
                          harq_two=0, sequence=rng.randrange(30), slot=rng.randrange(20),
                          mask=format0_mask([(m, 2) for m in owners]), users=users,
                          loss_race=True))
    return ('32-antenna format 0 jobs, each met by a loss of VDD_AG one cycle later than the '
            'last, from its descriptor accept to past its dispatch', 0x40, plans)


def case_mute_error(rng):
    # The north sources hold the error's beats until the block has muted, so every north
    # port still owes all of them at the way down and offers them only while muted.
    owners = [3 * rng.randrange(4) + r for r in range(3)]
    users = [User(owner=m, payload=2, bits=(rng.randrange(2), rng.randrange(2)),
                  snr_db=rng.uniform(3, 9), timing=rng.uniform(-0.03, 0.03))
             for m in owners]
    plans = [
        Plan(0x2F, fmt=0, symbols=2, first_symbol=4, full_array=1, harq_two=0, sequence=31,
             slot=rng.randrange(20), mask=format0_mask([(0, 2)]), mute_owed=True),
        Plan(0x30, fmt=0, symbols=2, first_symbol=rng.randrange(13), full_array=1, harq_two=0,
             sequence=rng.randrange(30), slot=rng.randrange(20),
             mask=format0_mask([(m, 2) for m in owners]), users=users),
    ]
    return ('a 32-antenna descriptor error whose north beats are all owed when a mute '
            'completes, then a 32-antenna format 0 job after the unmute', 0x40, plans)


def case_reset_copies(rng):
    # The weakest user sits between the limits of THRESHOLD and of its reset value,
    # NOISE_FLOOR sets the limit, and the offset row moves every user's shift, so each value
    # that an AXI reset clears changes the job's words.
    owners = rng.sample(range(12), 3)
    users = [User(owner=m, payload=1, bits=(rng.randrange(2), 0), snr_db=snr,
                  timing=rng.uniform(-0.03, 0.03))
             for m, snr in zip(owners, (9.0, 6.0, -6.0))]
    plans = [Plan(0x90, fmt=0, symbols=1, first_symbol=rng.randrange(14), full_array=0,
                  harq_two=0, sequence=rng.randrange(30), slot=rng.randrange(20),
                  mask=format0_mask([(m, 1) for m in owners]), users=users, axi_reset=True)]
    return ('a 16-antenna format 0 job offered at an AXI reset, whose words differ under the '
            'reset values of THRESHOLD, NOISE_FLOOR and its offset row', 0x58, plans)


def case_power_cycle(rng):
    # one-symbol format 0 jobs with two one-bit users keep the netlist simulation short
    plans = []
    for n, full in enumerate((1, 1, 0, 0, 1, 1)):
        owners = rng.sample(range(12), 2)
        users = [User(owner=m, payload=1, bits=(rng.randrange(2), 0), snr_db=rng.uniform(6, 9),
                      timing=rng.uniform(-0.03, 0.03))
                 for m in owners]
        plans.append(Plan(0xD0 + n, fmt=0, symbols=1, first_symbol=rng.randrange(14),
                          full_array=full, harq_two=0, sequence=rng.randrange(30),
                          slot=rng.randrange(20), mask=format0_mask([(m, 1) for m in owners]),
                          users=users))
    return ('two 32-antenna, two 16-antenna and two 32-antenna format 0 jobs of one symbol, '
            'for the power-cycle simulation', 0x40, plans)


def strong_gains(rng, antennas, low, high, centre):
    """Gains of magnitude low to high, within 20 degrees of the centre angle or of its opposite."""
    return [cmath.rect(rng.uniform(low, high),
                       math.radians(centre + rng.choice((0.0, 180.0)) + rng.uniform(-20.0, 20.0)))
            for _ in range(antennas)]


def case_strong_users(rng):
    # Only the second cover of a despreading pair (above n_cov / 2) feeds the second statistic
    # lane, and only a user near full scale on many symbols takes SRt + SDt past 2^13 there.
    # With b0 = 0 the data symbols turn by 45 degrees, so a channel 22.5 degrees off the
    # imaginary axis, against that turn, lines up the imaginary parts of SR and SD.
    specs = [(0xD0, 14, 1, 6), (0xD1, 14, 0, 5), (0xD2, 12, 1, 4), (0xD3, 14, 1, 4),
             (0xD4, 10, 0, 4), (0xD5, 14, 1, 5)]
    plans = []
    for tag, symbols, full, cover in specs:
        antennas = 4 * (8 if full else 4)
        covers = symbols // 2
        harq_two = tag % 2
        shift = rng.randrange(12)
        bits = (0, rng.randrange(2) if harq_two else 0)
        centre = 112.5 if bits[1] else 67.5
        strong = User(shift=shift, cover=cover, bits=bits,
                      gains=strong_gains(rng, antennas, 26000.0, 31000.0, centre))
        others = [User(shift=m, cover=rng.randrange(covers), snr_db=rng.uniform(3.0, 9.0),
                       timing=rng.uniform(-0.02, 0.02),
                       bits=(rng.randrange(2), rng.randrange(2)))
                  for m in rng.sample([m for m in range(12) if m != shift], 3)]
        users = [strong] + others
        named = user_candidates(Plan(0, symbols=symbols, users=users))
        plans.append(Plan(tag, symbols=symbols, full_array=full, harq_two=harq_two,
                          first_symbol=rng.randrange(15 - symbols), sequence=rng.randrange(30),
                          slot=rng.randrange(20), mask=candidate_mask(named), users=users))
    return ('a user near full scale on the second cover of a despreading pair in each job, '
            'so that the despread sums reach their widest values', 0x40, plans)


def case_base_sequences(rng):
    plans = []
    for sequence in range(30):
        symbols = 1 + sequence % 2
        owner = rng.randrange(12)
        owners = [owner, (owner + 1 + rng.randrange(2)) % 12]
        users = [User(owner=m, payload=2, bits=(rng.randrange(2), rng.randrange(2)),
                      snr_db=rng.uniform(3, 9), timing=rng.uniform(-0.03, 0.03))
                 for m in owners]
        plans.append(Plan(0xE0 + sequence, fmt=0, symbols=symbols,
                          first_symbol=rng.randrange(15 - symbols), full_array=sequence % 2,
                          harq_two=0, sequence=sequence, slot=rng.randrange(20),
                          mask=format0_mask([(m, 2) for m in owners]), users=users))
    return ('every base sequence once, in format 0 jobs of one and two symbols', 0x40, plans)


CASES = (
    ('workload', 1001, case_workload),
    ('format0', 1002, case_format0),
    ('format1_all', 1003, case_format1_all),
    ('format1_none', 1004, case_format1_none),
    ('many_users', 1005, case_many_users),
    ('mixed_lengths', 1006, case_mixed_lengths),
    ('noise_only', 1007, case_noise_only),
    ('mute_mix', 1008, case_mute_mix),
    ('desc_error', 1009, case_desc_error),
    ('power_loss', 1008, case_power_loss),
    ('faded_slices', 1010, case_faded_slices),
    ('power_loss_owed', 1011, case_power_loss_owed),
    ('power_loss_race', 1012, case_power_loss_race),
    ('strong_users', 1013, case_strong_users),
    ('base_sequences', 1014, case_base_sequences),
    ('power_cycle', 1015, case_power_cycle),
    ('mute_error', 1016, case_mute_error),
    ('reset_copies', 1017, case_reset_copies),
)


def score(plans, records):
    """Sent users against detections, per pass."""
    figures = {'sent': 0, 'detected': [0, 0, 0], 'false': 0, 'missed': 0, 'decision_errors': 0,
               'ties': 0, 'unnamed': 0, 'user_margin': None, 'noise_margin': None,
               'empty_margin': None}
    for plan, record in zip(plans, records):
        if record.error:
            continue
        fmt = plan.descriptor.format
        truth = {}
        for user in plan.users:
            c = user.candidate(fmt)
            if c is None:
                continue
            if (plan.descriptor.mask >> c) & 1:
                truth[c] = user
            else:
                figures['unnamed'] += 1
        on_air = {u.candidate(fmt) for u in plan.users}
        figures['sent'] += len(truth)
        found = set()
        energies = {}
        for detection in record.detections:
            figures['detected'][detection.pass_number - 1] += 1
            energies.setdefault(detection.energy, []).append(detection.candidate)
            user = truth.get(detection.candidate)
            if user is None:
                figures['false'] += 1
                continue
            found.add(detection.candidate)
            if fmt == 1:
                expected = (user.bits[0], user.bits[1] if plan.descriptor.harq_two else 0)
                if (detection.b0, detection.b1) != expected:
                    figures['decision_errors'] += 1
            elif user.owner is None:
                figures['decision_errors'] += not detection.unowned
            elif (detection.owner, detection.b0, detection.b1, detection.sr, detection.unowned) \
                    != (user.owner, user.bits[0], user.bits[1], user.sr, 0):
                figures['decision_errors'] += 1
        figures['missed'] += len(truth) - len(found)
        if record.threshold:
            mask = plan.descriptor.mask
            for c, energy in record.energies[0].items():
                ratio = 16 * energy / record.threshold
                if c in truth and (mask >> c) & 1:
                    if figures['user_margin'] is None or ratio < figures['user_margin']:
                        figures['user_margin'] = ratio
                elif c not in truth and (mask >> c) & 1:
                    if figures['noise_margin'] is None or ratio > figures['noise_margin']:
                        figures['noise_margin'] = ratio
                if c not in truth and c not in on_air:
                    if figures['empty_margin'] is None or ratio > figures['empty_margin']:
                        figures['empty_margin'] = ratio
        figures['ties'] += sum(len(v) - 1 for v in energies.values())
    return figures


def check_reset_copies(plan, beats, registers):
    """A job offered at an AXI reset must change its words under each value that the reset clears."""
    word = plan.descriptor.encode()
    slot = plan.descriptor.slot
    cleared = model.Registers()
    expected = model.Detector(registers).run_job(word, beats).results
    for name in ('THRESHOLD', 'NOISE_FLOOR', 'offset row'):
        variant = copy.deepcopy(registers)
        if name == 'THRESHOLD':
            variant.threshold = cleared.threshold
        elif name == 'NOISE_FLOOR':
            variant.noise_floor = cleared.noise_floor
        else:
            variant.offset_words[2 * slot:2 * slot + 2] = cleared.offset_words[2 * slot:2 * slot + 2]
        if model.Detector(variant).run_job(word, beats).results == expected:
            raise SystemExit('job 0x%02x gives the same words with %s at its reset value'
                             % (plan.descriptor.tag, name))


def build_case(name, seed, builder, out):
    rng = random.Random(seed)
    registers = model.Registers()
    offset_writes = random_offsets(rng, registers)
    description, threshold, plans = builder(rng)
    floor = round(FLOOR_SHARE.get(name, 0.75) * noise_per_symbol(NOISE_SIGMA))
    registers.write(model.ADDRESS_THRESHOLD, threshold)
    registers.write(model.ADDRESS_NOISE_FLOOR, floor)

    detector = model.Detector(registers)
    records = []
    ports = [[] for _ in range(8)]
    saturated = 0
    for plan in plans:
        beats, clipped = synthesize(plan, registers, rng)
        saturated += clipped
        for k, port in enumerate(beats):
            ports[k].extend(port)
        records.append(detector.run_job(plan.descriptor.encode(), beats, plan.power_lost))
        if plan.axi_reset:
            check_reset_copies(plan, beats, registers)

    folder = os.path.join(out, name)
    os.makedirs(folder, exist_ok=True)
    for stale in os.listdir(folder):
        os.remove(os.path.join(folder, stale))
    header = '// generated by %s' % COMMAND

    writes = ([(model.ADDRESS_THRESHOLD, threshold), (model.ADDRESS_NOISE_FLOOR, floor)]
              + offset_writes + [(model.ADDRESS_CONTROL, 1)])
    model.write_lines(os.path.join(folder, 'regs.hex'), header,
                      ['%03x %08x' % (address, data) for address, data in writes])
    model.write_lines(os.path.join(folder, 'descriptors.hex'), header,
                      [model.hex_field(p.descriptor.encode(), 32) for p in plans])
    for k in range(8):
        model.write_lines(os.path.join(folder, 're_%d.hex' % k), header,
                          [model.hex_field(b, 8) for b in ports[k]])
    lost = {p.descriptor.tag for p in plans if p.power_lost}
    for file_name, lines in model.expected_files(records, lost).items():
        model.write_lines(os.path.join(folder, file_name), header, lines)

    figures = score(plans, records)
    if name == 'workload':
        for record in records:
            per_pass = [sum(1 for d in record.detections if d.pass_number == p) for p in (1, 2, 3)]
            if per_pass != [4, 4, 4]:
                raise SystemExit('workload job 0x%02x detects %s per pass' % (record.tag, per_pass))
        if figures['false'] or figures['decision_errors']:
            raise SystemExit('workload has false detections or decision errors')
    if name == 'noise_only' and any(r.detections for r in records):
        raise SystemExit('noise_only detects a user')
    if name == 'faded_slices':
        tagged = {record.tag: record for record in records}
        record = tagged[0xB6]
        position = model.Layout(1, record.descriptor.symbols).candidates.index(29)
        sums = [[sum(model.signed(record.stats[k][position] >> low, 32) for k in pair)
                 for pair in ((0, 1), (2, 3))] for low in (32, 64)]
        if len(record.detections) != 1 or not all(0 <= a + b < a < 1 << 17 for a, b in sums):
            raise SystemExit('faded_slices job 0x%02x lost its opposite pair sums: %s'
                             % (record.tag, sums))

        # every pair must be positive and free of a low carry under a negative metric_i
        record = tagged[0xB7]
        layout = model.Layout(1, record.descriptor.symbols)
        covered = set()
        metrics = []
        for detection in record.detections:
            position = layout.candidates.index(detection.candidate)
            metric = [model.signed(record.stats[k][position] >> 32, 32) for k in range(8)]
            metrics.append(metric)
            if detection.pass_number != 1 or (detection.b0, detection.b1) != (1, 1):
                continue
            if not -(1 << 25) <= sum(metric) < 0:
                continue
            for p in range(4):
                first, second = metric[2 * p], metric[2 * p + 1]
                low = (first & 0x1FFFF) + (second & 0x1FFFF)
                if 0 < first + second < 1 << 25 and low < 1 << 17:
                    covered.add(p)
        if len(record.detections) != 2 or covered != {0, 1, 2, 3}:
            raise SystemExit('faded_slices job 0x%02x lost a positive pair under a negative '
                             'metric: %s' % (record.tag, metrics))
    cancel_saturations = sum(r.saturations for r in records)
    good = [r for r in records if not r.error]
    raced = [p.descriptor.tag for p in plans if p.loss_race]
    owed = [p.descriptor.tag for p in plans if p.mute_owed]
    offered_at_reset = [p.descriptor.tag for p in plans if p.axi_reset]
    info = [
        ('name', name),
        ('description', description),
        ('seed', seed),
        ('jobs', len(records)),
        ('jobs_format0', sum(1 for r in good if r.descriptor.format == 0)),
        ('jobs_format1', sum(1 for r in good if r.descriptor.format == 1)),
        ('jobs_full_array', sum(1 for r in records if r.descriptor.full_array)),
        ('jobs_half_array', sum(1 for r in records if not r.descriptor.full_array)),
        ('jobs_desc_error', sum(1 for r in records if r.error)),
        ('jobs_power_lost', len(lost)),
        ('power_lost_tags', ','.join('0x%02x' % t for t in sorted(lost))),
        ('power_lost_jobs', ','.join(str(i) for i, r in enumerate(records) if r.tag in lost)),
    ] + ([('loss_race_tags', ','.join('0x%02x' % t for t in raced))] if raced else []) + (
        [('mute_owed_tags', ','.join('0x%02x' % t for t in owed))] if owed else []) + (
        [('axi_reset_tags', ','.join('0x%02x' % t for t in offered_at_reset))]
        if offered_at_reset else []) + [
        ('tags', ','.join('0x%02x' % r.tag for r in records)),
        ('threshold', '0x%02x' % threshold),
        ('noise_floor', floor),
        ('noise_sigma', '%g' % NOISE_SIGMA),
        ('users_sent', figures['sent']),
        ('users_unnamed_on_air', figures['unnamed']),
        ('detections_pass1', figures['detected'][0]),
        ('detections_pass2', figures['detected'][1]),
        ('detections_pass3', figures['detected'][2]),
        ('detections_false', figures['false']),
        ('users_missed', figures['missed']),
        ('decision_errors', figures['decision_errors']),
        ('energy_ties', figures['ties']),
        ('noise_updates', sum(r.noise_updated for r in records)),
        ('weakest_named_user_over_threshold', margin(figures['user_margin'])),
        ('strongest_named_empty_candidate_over_threshold', margin(figures['noise_margin'])),
        ('strongest_empty_candidate_over_threshold', margin(figures['empty_margin'])),
        ('saturated_re_parts', saturated),
        ('saturated_cancellations', cancel_saturations),
        ('passes', ','.join(str(r.passes) for r in records)),
        ('result_words', sum(len(r.results) for r in records if r.tag not in lost)
         + len(lost)),
    ]
    if lost:
        info.append(('note', 'results.hex holds only the end-of-job word of a power-lost job; '
                     'its statistics and commands are left out of the stats and cmds files'))
    model.write_lines(os.path.join(folder, 'case.txt'), header.replace('//', '#', 1),
                      [('%s = %s' % item).rstrip() for item in info])
    return records, figures, saturated, cancel_saturations, lost


def margin(ratio):
    return '-' if ratio is None else '%.2f' % ratio


def main(argv=None):
    parser = argparse.ArgumentParser(
        prog='cases.py', description='Generate the testbench vectors under tests/cases.')
    parser.add_argument('--out', default='tests/cases', help='folder of the case folders')
    parser.add_argument('--case', action='append', help='generate only this case (repeatable)')
    parser.add_argument('--list', action='store_true', help='list the cases')
    arguments = parser.parse_args(argv)
    if arguments.list:
        for name, seed, _ in CASES:
            print(name, seed)
        return 0
    wanted = set(arguments.case or [name for name, _, _ in CASES])
    unknown = wanted - {name for name, _, _ in CASES}
    if unknown:
        parser.error('unknown case %s' % ', '.join(sorted(unknown)))
    print('%-14s %4s %5s %7s %14s %5s %6s %5s %4s %7s %6s %8s %9s %9s' % (
        'case', 'jobs', 'sent', 'unnamed', 'detected 1/2/3', 'false', 'missed', 'wrong', 'ties',
        'clip RE', 'clip X', 'user/thr', 'named/thr', 'empty/thr'))
    for name, seed, builder in CASES:
        if name not in wanted:
            continue
        records, figures, saturated, cancel_saturations, lost = build_case(
            name, seed, builder, arguments.out)
        print('%-14s %4d %5d %7d %14s %5d %6d %5d %4d %7d %6d %8s %9s %9s%s' % (
            name, len(records), figures['sent'], figures['unnamed'], '%d/%d/%d' % tuple(figures['detected']),
            figures['false'], figures['missed'], figures['decision_errors'], figures['ties'],
            saturated, cancel_saturations, margin(figures['user_margin']),
            margin(figures['noise_margin']), margin(figures['empty_margin']),
            '  power-lost %s' % ','.join('0x%02x' % t for t in sorted(lost)) if lost else ''))
    return 0


if __name__ == '__main__':
    sys.exit(main())
