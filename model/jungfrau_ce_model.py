# Jungfrau-CE reference model

import math
from dataclasses import dataclass
from functools import lru_cache

SLOT_SYMBOLS = 14
PSSCH_SYMBOLS = range(1, 13)
SUBCHANNELS = 8
SUBCARRIERS = 144
ANTENNAS = 2
PILOTS = 72
PSCCH_PILOTS = 36
SYMBOL_BEATS = 288
SUBCHANNEL_BEATS = 36
DMRS_WORDS = 18
PSCCH_WORDS = 9
PSCCH_BASE = 72
HALF_WORDS = 128
UNITS = 4
UNIT_SYMBOLS = 3
PAIRS = 72

POOL_RESET = 0x00030492
REGISTER_ID = 0x000
REGISTER_POOL = 0x004
REGISTER_STATUS = 0x008
REGISTER_IRQ_ENABLE = 0x00C
REGISTER_CFG_STATE = 0x010
STATUS_DESC_REJECT = 0x1
STATUS_DESC_LATE = 0x2
STATUS_SLOT_WAIT = 0x4
STATUS_SLOT_DONE = 0x8

ANGLE_STEPS = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0)
RECIPROCALS = (None, 65536, 32768, 21845, 16384, 13107, 10923, 9362, 8192, 7282, 6554, 5958)
SINE_TABLE = tuple(math.floor(4095 * math.sin((index + 0.5) * math.pi / 512) + 0.5) for index in range(256))


# Integer helpers

def sat16(value):
    return max(-32768, min(32767, value))


def rnd(value, shift):
    return sat16((value + (1 << (shift - 1))) >> shift)


def signed16(angle):
    angle &= 0xFFFF
    return angle - 0x10000 if angle & 0x8000 else angle


def mask_symbols(mask):
    return tuple(symbol for symbol in range(SLOT_SYMBOLS) if mask >> symbol & 1)


def id_register(lanes):
    return 0x4A430001 | lanes << 8


# Pool configuration

@dataclass(frozen=True)
class PoolConfig:
    dmrs_mask: int
    pscch_length: int

    @classmethod
    def from_register(cls, value):
        return cls(value & 0x3FFF, value >> 16 & 0x3)

    def register(self):
        return self.dmrs_mask | self.pscch_length << 16

    def dmrs_symbols(self):
        return mask_symbols(self.dmrs_mask)

    def last_dmrs_symbol(self):
        return max(max(self.dmrs_symbols()), self.pscch_length)


def pool_value_valid(value):
    mask = value & 0x3FFF
    length = value >> 16 & 0x3
    other_bits = value & ~0x33FFF & 0xFFFFFFFF
    symbol_count = bin(mask).count("1")
    return (other_bits == 0 and 2 <= symbol_count <= 4 and not mask & 0x1 and not mask & 0x2000
            and length in (2, 3))


# Registers

def merge_strobes(old, new, strobes):
    merged = old
    for byte in range(4):
        if strobes >> byte & 1:
            merged = merged & ~(0xFF << 8 * byte) | new & 0xFF << 8 * byte
    return merged


class Registers:
    def __init__(self, lanes):
        self.lanes = lanes
        self.pool = POOL_RESET
        self.status = 0
        self.irq_enable = 0
        self.update_pending = False
        self.core_configured = True

    def read(self, address):
        address &= 0xFFC
        if address == REGISTER_ID:
            return id_register(self.lanes), False
        if address == REGISTER_POOL:
            return self.pool, False
        if address == REGISTER_STATUS:
            return self.status, False
        if address == REGISTER_IRQ_ENABLE:
            return self.irq_enable, False
        if address == REGISTER_CFG_STATE:
            return int(self.update_pending) | int(self.core_configured) << 1, False
        return 0, True

    def write(self, address, data, strobes=0xF):
        address &= 0xFFC
        if address == REGISTER_POOL:
            value = merge_strobes(self.pool, data, strobes)
            if not pool_value_valid(value):
                return True
            self.pool = value
            self.update_pending = True
            return False
        if address == REGISTER_STATUS:
            self.status &= ~merge_strobes(0, data, strobes)
            return False
        if address == REGISTER_IRQ_ENABLE:
            self.irq_enable = merge_strobes(self.irq_enable, data, strobes) & 0xF
            return False
        return True

    def irq(self):
        return bool(self.status & self.irq_enable)


# Descriptors

@dataclass(frozen=True)
class Descriptor:
    slot: int
    last: bool = False
    empty: bool = False
    transmitter: int = 0
    first_subchannel: int = 0
    subchannel_count: int = 1
    pattern: int = 0
    seed: int = 0
    reserved_low: int = 0
    reserved_high: int = 0

    def word(self):
        return (self.slot & 0xF
                | int(self.last) << 4
                | int(self.empty) << 5
                | (self.transmitter & 0xF) << 6
                | (self.first_subchannel & 0x7) << 10
                | (self.subchannel_count - 1 & 0x7) << 13
                | (self.pattern & 0x3FFF) << 16
                | (self.reserved_low & 0x3) << 30
                | (self.seed & 0xFFFF) << 32
                | (self.reserved_high & 0xFFFF) << 48)

    @classmethod
    def decode(cls, word):
        return cls(slot=word & 0xF,
                   last=bool(word >> 4 & 1),
                   empty=bool(word >> 5 & 1),
                   transmitter=word >> 6 & 0xF,
                   first_subchannel=word >> 10 & 0x7,
                   subchannel_count=(word >> 13 & 0x7) + 1,
                   pattern=word >> 16 & 0x3FFF,
                   seed=word >> 32 & 0xFFFF,
                   reserved_low=word >> 30 & 0x3,
                   reserved_high=word >> 48 & 0xFFFF)

    def subchannels(self):
        return range(self.first_subchannel, self.first_subchannel + self.subchannel_count)

    def pattern_symbols(self):
        return mask_symbols(self.pattern)

    def spacing(self):
        symbols = self.pattern_symbols()
        return symbols[1] - symbols[0]


def check_descriptor(descriptor, config):
    symbols = descriptor.pattern_symbols()

    # Check the reject reasons in order
    if descriptor.first_subchannel + descriptor.subchannel_count > SUBCHANNELS:
        return "subchannels beyond the pool"
    if descriptor.pattern & ~config.dmrs_mask:
        return "pattern outside the stored symbols"
    if len(symbols) < 2:
        return "fewer than two symbols"
    gaps = {second - first for first, second in zip(symbols, symbols[1:])}
    if len(gaps) != 1:
        return "uneven pattern"
    if len([symbol for symbol in symbols if symbol > config.pscch_length]) < 2:
        return "fewer than two symbols above the PSCCH"
    return None


def used_symbols(descriptor, config, subchannel):
    symbols = descriptor.pattern_symbols()
    if subchannel == descriptor.first_subchannel:
        return tuple(symbol for symbol in symbols if symbol > config.pscch_length)
    return symbols


# Gold sequence and descrambling

@lru_cache(maxsize=4096)
def gold_sequence(c_init, length):
    total = 1600 + length
    first = [0] * (total + 31)
    second = [0] * (total + 31)
    first[0] = 1
    for index in range(31):
        second[index] = c_init >> index & 1
    for n in range(total):
        first[n + 31] = first[n + 3] ^ first[n]
        second[n + 31] = second[n + 3] ^ second[n + 2] ^ second[n + 1] ^ second[n]
    return tuple(first[n + 1600] ^ second[n + 1600] for n in range(length))


def scrambling_init(seed, pscch, subchannel, symbol):
    return seed * 256 + (128 if pscch else 0) + subchannel * 16 + symbol


def pilot_phases(seed, pscch, subchannel, symbol, count):
    bits = gold_sequence(scrambling_init(seed, pscch, subchannel, symbol), 2 * count)
    return tuple(2 * bits[2 * k] + bits[2 * k + 1] for k in range(count))


def descramble(sample, phase):
    real, imag = sample
    if phase == 0:
        return (real, imag)
    if phase == 1:
        return (imag, sat16(-real))
    if phase == 2:
        return (sat16(-real), sat16(-imag))
    return (sat16(-imag), real)


# Correlation and angles

def conjugate_product(first, second):
    real = rnd(first[0] * second[0] + first[1] * second[1], 15)
    imag = rnd(first[1] * second[0] - first[0] * second[1], 15)
    return (real, imag)


def normalize(real, imag):
    for shift in range(15):
        shifted_real = real >> shift
        shifted_imag = imag >> shift
        if -131072 <= shifted_real <= 131071 and -131072 <= shifted_imag <= 131071:
            return shifted_real, shifted_imag
    raise ValueError(f"sum ({real}, {imag}) exceeds 32 bits")


def cordic_angle(real, imag):
    if real < 0:
        real, imag, angle = -real, -imag, 32768
    else:
        angle = 0
    for index, step in enumerate(ANGLE_STEPS):
        if imag >= 0:
            real, imag, angle = real + (imag >> index), imag - (real >> index), angle + step
        else:
            real, imag, angle = real - (imag >> index), imag + (real >> index), angle - step

        # Stop on a value beyond the 20-bit datapath
        if not (-524288 <= real < 524288 and -524288 <= imag < 524288):
            raise ValueError("CORDIC value exceeds 20 bits")
    return signed16(angle)


def sum_angle(total):
    return cordic_angle(*normalize(*total))


def timing_increment(timing_angle):
    return (timing_angle + 1) >> 1


def frequency_increment(fine_angle, coarse_angle, spacing):
    reciprocal = RECIPROCALS[spacing]
    turns = (coarse_angle * spacing - fine_angle + 32768) >> 16
    return (((fine_angle + 65536 * turns) * reciprocal + 32768) >> 16) & 0xFFFF


# Derotation

def sine_cosine(phase):
    index = phase >> 6 & 0xFF
    quadrant = phase >> 14 & 0x3
    direct = SINE_TABLE[index]
    mirror = SINE_TABLE[255 - index]
    if quadrant == 0:
        return direct, mirror
    if quadrant == 1:
        return mirror, -direct
    if quadrant == 2:
        return -direct, -mirror
    return -mirror, direct


def derotate(sample, phase):
    sine, cosine = sine_cosine(phase & 0xFFFF)
    real = rnd(sample[0] * cosine + sample[1] * sine, 12)
    imag = rnd(sample[1] * cosine - sample[0] * sine, 12)
    return (real, imag)


# Interpolation

def interpolate_component(low, high, distance, spacing):
    return sat16(low + (((high - low) * distance * RECIPROCALS[spacing] + 32768) >> 16))


def interpolate_time(pilots, used, spacing, symbol):
    if symbol <= used[0]:
        return pilots[used[0]]
    if symbol >= used[-1]:
        return pilots[used[-1]]
    below = max(candidate for candidate in used if candidate <= symbol)
    if below == symbol:
        return pilots[below]
    low = pilots[below]
    high = pilots[below + spacing]
    distance = symbol - below
    return (interpolate_component(low[0], high[0], distance, spacing),
            interpolate_component(low[1], high[1], distance, spacing))


def interpolate_frequency(values):
    estimates = []
    for k in range(PILOTS):
        estimates.append(values[k])
        if k < PILOTS - 1:
            estimates.append(((values[k][0] + values[k + 1][0] + 1) >> 1,
                              (values[k][1] + values[k + 1][1] + 1) >> 1))
        else:
            estimates.append(values[k])
    return estimates


# Extractor storage

def new_half():
    return [[None] * HALF_WORDS for _ in range(SUBCHANNELS)]


def write_elements(half, subchannel, address, offset, elements):
    word = list(half[subchannel][address] or (None,) * 8)
    word[offset:offset + len(elements)] = elements
    half[subchannel][address] = tuple(word)


def store_beat(half, config, symbol, beat_index, elements):
    subchannel, local = divmod(beat_index, SUBCHANNEL_BEATS)
    dmrs_symbols = config.dmrs_symbols()

    # Keep subcarriers 0 and 2 of a PSSCH DMRS symbol
    if symbol in dmrs_symbols:
        address = DMRS_WORDS * dmrs_symbols.index(symbol) + local // 2
        write_elements(half, subchannel, address, 4 * (local % 2), (elements[0], elements[1], elements[4], elements[5]))

    # Keep subcarrier 1 of a PSCCH symbol
    if 1 <= symbol <= config.pscch_length:
        address = PSCCH_BASE + PSCCH_WORDS * (symbol - 1) + local // 4
        write_elements(half, subchannel, address, 2 * (local % 4), (elements[2], elements[3]))


@dataclass
class StoredSlot:
    number: int
    first_beat: int
    config: PoolConfig
    half: list
    handoff_count: int = None


class Extractor:
    def __init__(self, config):
        self.config = config
        self.slots = []
        self.count = 0
        self.accepted = 0

    def beat(self, tuser, tlast, elements):
        # Open a slot at its mark with a copy of the configuration
        if tuser >> 8 & 1:
            if self.slots and self.slots[-1].handoff_count is None:
                self.slots[-1].handoff_count = self.accepted
            self.slots.append(StoredSlot(tuser >> 4 & 0xF, self.accepted, self.config, new_half()))
            self.count = 0

        # Store the first 288 beats of each symbol of an open slot
        symbol = tuser & 0xF
        if self.slots and self.count < SYMBOL_BEATS:
            slot = self.slots[-1]
            store_beat(slot.half, slot.config, symbol, self.count, elements)
            if symbol == slot.config.last_dmrs_symbol() and self.count == SYMBOL_BEATS - 1:
                slot.handoff_count = self.accepted + 1
        self.count = 0 if tlast else self.count + 1
        self.accepted += 1


def read_pssch_pilot(half, config, subchannel, symbol, pilot, antenna):
    position = config.dmrs_symbols().index(symbol)
    word = half[subchannel][DMRS_WORDS * position + pilot // 4]
    return word[2 * (pilot % 4) + antenna]


def read_pscch_pilot(half, subchannel, symbol, pilot, antenna):
    word = half[subchannel][PSCCH_BASE + PSCCH_WORDS * (symbol - 1) + pilot // 4]
    return word[2 * (pilot % 4) + antenna]


# Transmitter estimation

@dataclass
class TransmitterEstimate:
    timing_sum: tuple
    fine_sum: tuple
    coarse_sum: tuple
    timing_angle: int
    fine_angle: int
    coarse_angle: int
    timing_increment: int
    frequency_increment: int
    estimates: dict


def accumulate(total, product):
    total[0] += product[0]
    total[1] += product[1]


def estimate_transmitter(half, config, descriptor):
    spacing = descriptor.spacing()
    timing_total = [0, 0]
    fine_total = [0, 0]
    coarse_total = [0, 0]
    descrambled = {}

    for subchannel in descriptor.subchannels():
        used = used_symbols(descriptor, config, subchannel)

        # Descramble the PSSCH pilots of the used symbols
        pilots = {}
        for symbol in used:
            phases = pilot_phases(descriptor.seed, False, subchannel, symbol, PILOTS)
            pilots[symbol] = [[descramble(read_pssch_pilot(half, config, subchannel, symbol, k, antenna), phases[k])
                               for antenna in range(ANTENNAS)] for k in range(PILOTS)]
        descrambled[subchannel] = pilots

        # Accumulate timing products within each word
        for symbol in used:
            for word in range(DMRS_WORDS):
                for offset in range(1, 4):
                    k = 4 * word + offset
                    for antenna in range(ANTENNAS):
                        accumulate(timing_total, conjugate_product(pilots[symbol][k][antenna],
                                                                   pilots[symbol][k - 1][antenna]))

        # Accumulate fine frequency products over symbol pairs
        for earlier, later in zip(used, used[1:]):
            for k in range(PILOTS):
                for antenna in range(ANTENNAS):
                    accumulate(fine_total, conjugate_product(pilots[later][k][antenna], pilots[earlier][k][antenna]))

        # Accumulate coarse frequency products in the PSCCH
        if subchannel == descriptor.first_subchannel:
            control = {}
            for symbol in range(1, config.pscch_length + 1):
                phases = pilot_phases(descriptor.seed, True, subchannel, symbol, PSCCH_PILOTS)
                control[symbol] = [[descramble(read_pscch_pilot(half, subchannel, symbol, k, antenna), phases[k])
                                    for antenna in range(ANTENNAS)] for k in range(PSCCH_PILOTS)]
            for symbol in range(1, config.pscch_length):
                for k in range(PSCCH_PILOTS):
                    for antenna in range(ANTENNAS):
                        accumulate(coarse_total, conjugate_product(control[symbol + 1][k][antenna],
                                                                   control[symbol][k][antenna]))

    for total in (timing_total, fine_total, coarse_total):
        if not all(-2 ** 31 <= value < 2 ** 31 for value in total):
            raise ValueError("correlation sum exceeds 32 bits")

    # Convert the sums to increments
    timing_angle = sum_angle(timing_total)
    fine_angle = sum_angle(fine_total)
    coarse_angle = sum_angle(coarse_total)
    tau = timing_increment(timing_angle)
    omega = frequency_increment(fine_angle, coarse_angle, spacing)

    # Derotate and interpolate every subchannel
    estimates = {}
    for subchannel in descriptor.subchannels():
        used = used_symbols(descriptor, config, subchannel)
        pilots = descrambled[subchannel]
        channel = {}
        for symbol in used:
            channel[symbol] = [[derotate(pilots[symbol][k][antenna], tau * 2 * k + omega * symbol)
                                for antenna in range(ANTENNAS)] for k in range(PILOTS)]
        for symbol in PSSCH_SYMBOLS:
            per_antenna = []
            for antenna in range(ANTENNAS):
                in_time = [interpolate_time({used_symbol: channel[used_symbol][k][antenna] for used_symbol in used},
                                            used, spacing, symbol) for k in range(PILOTS)]
                per_antenna.append(interpolate_frequency(in_time))
            estimates[(subchannel, symbol)] = [(per_antenna[0][s], per_antenna[1][s]) for s in range(SUBCARRIERS)]

    return TransmitterEstimate(tuple(timing_total), tuple(fine_total), tuple(coarse_total),
                               timing_angle, fine_angle, coarse_angle, tau, omega, estimates)


# Output beats

@dataclass(frozen=True)
class EstimateBeat:
    tdata: int
    tuser: int
    tlast: bool
    tid: int


def pack_elements(elements):
    packed = 0
    for index, (real, imag) in enumerate(elements):
        packed |= ((real & 0xFFFF) | (imag & 0xFFFF) << 16) << (32 * index)
    return packed


def unpack_elements(packed, count):
    elements = []
    for index in range(count):
        element = packed >> (32 * index) & 0xFFFFFFFF
        elements.append((signed16(element), signed16(element >> 16)))
    return elements


def estimate_tuser(slot, subchannel, symbol, pair, tau, omega):
    return ((omega & 0xFFFF) | (tau & 0xFFFF) << 16 | pair << 32 | symbol << 39 | subchannel << 43
            | (slot & 0xF) << 46)


def output_beats(slot, descriptor, estimate):
    beats = []
    for subchannel in descriptor.subchannels():
        for unit in range(UNITS):
            symbols = range(UNIT_SYMBOLS * unit + 1, UNIT_SYMBOLS * unit + UNIT_SYMBOLS + 1)
            for symbol in symbols:
                values = estimate.estimates[(subchannel, symbol)]
                for pair in range(PAIRS):
                    elements = []
                    for offset in range(2):
                        elements.extend(values[2 * pair + offset])
                    beats.append(EstimateBeat(
                        tdata=pack_elements(elements),
                        tuser=estimate_tuser(slot, subchannel, symbol, pair, estimate.timing_increment,
                                             estimate.frequency_increment),
                        tlast=symbol == symbols[-1] and pair == PAIRS - 1,
                        tid=descriptor.transmitter))
    return beats


# Slot and descriptor timeline

@dataclass(frozen=True)
class SlotWindow:
    number: int
    first_beat: int
    handoff_count: int
    config: PoolConfig


@dataclass(frozen=True)
class DescriptorOutcome:
    descriptor: Descriptor
    window: int
    kind: str
    reason: str
    taken_count: int
    closes: bool


class AmbiguousTiming(Exception):
    pass


def take_descriptors(windows, offers, margin=64):
    closed = [False] * len(windows)
    outcomes = []
    time = 0
    for after_beat, descriptor in offers:
        time = max(time, after_beat)

        # Refuse offers that race a slot mark of their own slot
        for window in windows:
            if window.number == descriptor.slot and abs(time - window.first_beat) < margin:
                raise AmbiguousTiming(f"descriptor for slot {descriptor.slot} offered at beat {time}, "
                                      f"within {margin} beats of its slot mark")

        # Drop descriptors of slots not held or already closed
        held = [index for index, window in enumerate(windows)
                if window.first_beat < time and window.number == descriptor.slot and not closed[index]]
        if not held:
            outcomes.append(DescriptorOutcome(descriptor, None, "late", "slot not held or closed", time, False))
            continue
        index = held[-1]
        window = windows[index]

        # Wait at the head while the slot is being written
        time = max(time, window.handoff_count)

        # Close on an empty marker
        if descriptor.empty:
            closed[index] = True
            outcomes.append(DescriptorOutcome(descriptor, index, "empty", "end of slot", time, True))
            continue

        # Check, then close on the last-of-slot flag
        reason = check_descriptor(descriptor, window.config)
        closed[index] = closed[index] or descriptor.last
        kind = "rejected" if reason else "accepted"
        outcomes.append(DescriptorOutcome(descriptor, index, kind, reason or "", time, descriptor.last))
    return outcomes


def slot_wait_verdicts(first_beats, handoff_counts, close_counts, beats, nominal_cycle, cycles_per_beat,
                       fixed_cycles):
    # A half returns no sooner than one cycle per estimate beat after its handoff, and no later than the
    # assumed bound after the later of its handoff, its close and the previous return.
    shifts = []
    returns = []
    verdicts = []

    def cycles_at(count):
        shift = (0, 0)
        for index in range(len(shifts)):
            if count > first_beats[index]:
                shift = shifts[index]
        base = nominal_cycle(count)
        return (base + shift[0], base + shift[1])

    for index, first in enumerate(first_beats):
        mark = cycles_at(first + 1)
        previous_shift = shifts[-1] if shifts else (0, 0)
        waits = False

        # Compare the mark with the returns of the two halves
        busy = returns[max(0, index - 2):index]
        if len(busy) == 2:
            if all(earliest > mark[1] for earliest, _ in busy):
                waits = True
                held = (max(mark[0], min(earliest for earliest, _ in busy)),
                        max(mark[1], min(latest for _, latest in busy)))
                previous_shift = (previous_shift[0] + held[0] - mark[0], previous_shift[1] + held[1] - mark[1])
            elif not any(latest < mark[0] for _, latest in busy):
                raise AmbiguousTiming(f"slot {index} mark at cycles {mark} against half returns {busy}")
        shifts.append(previous_shift)
        verdicts.append(waits)

        # Bound the return of this slot's half
        if close_counts[index] is None:
            returns.append((math.inf, math.inf))
            continue
        handoff = cycles_at(handoff_counts[index])
        close = cycles_at(close_counts[index])
        earliest = max(handoff[0] + beats[index], close[0])
        latest = max(handoff[1], close[1], returns[-1][1] if returns else 0)
        returns.append((earliest, latest + fixed_cycles + (cycles_per_beat * beats[index] if beats[index] else 0)))
    return verdicts, returns, cycles_at
