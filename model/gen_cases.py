# Jungfrau-CE test case generator

import argparse
import cmath
import math
import random
import sys
import time
from dataclasses import dataclass, field, replace
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import jungfrau_ce_model as model

REPOSITORY = Path(__file__).resolve().parent.parent
POOL_SUBCARRIERS = model.SUBCHANNELS * model.SUBCARRIERS
SLOT_BEATS = model.SLOT_SYMBOLS * model.SYMBOL_BEATS
FFT_SIZE = 2048
NOISE_FLOOR = 20.0

OP_WRITE = 0
OP_READ = 1
OP_WAIT_IRQ = 2
OP_APB_RESET = 3

# Timing allowances of the expected STATUS, in clk cycles
STEP_CYCLES = 100
STATUS_LATENCY = 300
RETURN_FIXED_CYCLES = 1000
RETURN_CYCLES_PER_BEAT = 2
PENDING_MARGIN_BEATS = 288
MARK_MARGIN_BEATS = 64


def symbols_mask(*symbols):
    return sum(1 << symbol for symbol in symbols)


FULL_PATTERN = symbols_mask(1, 4, 7, 10)
POOL_ALTERNATE = symbols_mask(2, 5, 8, 11) | 2 << 16


@dataclass
class Transmitter:
    tid: int
    first: int
    count: int
    pattern: int
    seed: int
    timing: int
    frequency: int
    pscch_skew: tuple = (0, 0, 0, 0)
    exposes: tuple = ()


@dataclass
class SlotPlan:
    number: int
    transmitters: list
    idle_before: int = 0
    symbol_idle: int = 0
    full_scale: int = 0


# An offer or step marked waiting is made while the slot's held mark waits for a half, after any
# other step of that wait; the bench gives it the count of the slot's second beat
@dataclass
class Offer:
    slot: int
    beats: int
    descriptor: model.Descriptor
    waiting: bool = False


@dataclass
class ApbStep:
    slot: int
    beats: int
    op: int
    address: int
    data: int = None
    error: bool = False
    final: bool = False
    waiting: bool = False


# A slot whose mark must wait for a half, and the slot from whose first beat est_tready is held low
# until the offers made during that wait are taken
@dataclass
class Hold:
    slot: int
    stall_from: int = None


@dataclass
class Scenario:
    name: str
    seed: int
    slots: list
    offers: list = field(default_factory=list)
    steps: list = field(default_factory=list)
    leading_symbols: tuple = ()
    reset: bool = False
    backpressure: bool = False
    random_idle: float = 0.0
    holds: list = field(default_factory=list)


@dataclass
class Event:
    bit: int
    earliest: float
    latest: float
    after_reset: bool


# Scenario helpers

def make_transmitter(randomizer, tid, first, count, pattern, frequency_range=6000):
    return Transmitter(tid, first, count, pattern, randomizer.randrange(65536), randomizer.randint(-600, 600),
                       randomizer.randint(-frequency_range, frequency_range))


def describe(slot_number, transmitter, last=False):
    return model.Descriptor(slot=slot_number, last=last, transmitter=transmitter.tid,
                            first_subchannel=transmitter.first, subchannel_count=transmitter.count,
                            pattern=transmitter.pattern, seed=transmitter.seed)


def offer_all(offers, slot_index, plan, beats):
    for position, transmitter in enumerate(plan.transmitters):
        last = position == len(plan.transmitters) - 1
        offers.append(Offer(slot_index, beats, describe(plan.number, transmitter, last)))


def symbol_beats(symbol):
    return symbol * model.SYMBOL_BEATS


# Scenarios

def workload():
    randomizer = random.Random(101)
    layouts = ((14, ((0, 3), (3, 2), (5, 3))), (15, ((0, 1), (1, 4), (5, 3))), (0, ((0, 2), (2, 2), (4, 4))))
    slots = []
    offers = []
    for index, (number, layout) in enumerate(layouts):
        transmitters = [make_transmitter(randomizer, tid + 1, first, count, FULL_PATTERN)
                        for tid, (first, count) in enumerate(layout)]
        slots.append(SlotPlan(number, transmitters, symbol_idle=720, full_scale=4 if index == 1 else 0))
        offer_all(offers, index, slots[-1], symbol_beats(5))
    return Scenario("workload", 101, slots, offers)


def backpressure():
    randomizer = random.Random(102)
    first = [make_transmitter(randomizer, 1, 0, 2, symbols_mask(4, 7, 10)),
             make_transmitter(randomizer, 2, 2, 3, FULL_PATTERN, 12000),
             make_transmitter(randomizer, 3, 5, 1, symbols_mask(4, 10))]
    second = [make_transmitter(randomizer, 4, 1, 2, FULL_PATTERN),
              make_transmitter(randomizer, 5, 4, 2, symbols_mask(4, 7))]
    slots = [SlotPlan(3, first, full_scale=3), SlotPlan(4, second)]

    # Repeat transmitter 3 so that its beats are expected twice
    offers = [Offer(0, symbol_beats(4), describe(3, first[0])),
              Offer(0, symbol_beats(4), describe(3, first[1])),
              Offer(0, symbol_beats(6), describe(3, first[2])),
              Offer(0, symbol_beats(6), describe(3, first[2], last=True))]
    offer_all(offers, 1, slots[1], symbol_beats(3))
    return Scenario("backpressure", 102, slots, offers, leading_symbols=(2, 12, 13), backpressure=True,
                    random_idle=0.05)


def one_tx_eight_sub():
    randomizer = random.Random(103)
    plan = SlotPlan(9, [make_transmitter(randomizer, 7, 0, 8, FULL_PATTERN, 12000)])
    offers = []
    offer_all(offers, 0, plan, symbol_beats(4))
    return Scenario("one_tx_eight_sub", 103, [plan], offers)


def pscch_not_first():
    randomizer = random.Random(104)
    first = [make_transmitter(randomizer, 1, 2, 3, FULL_PATTERN),
             make_transmitter(randomizer, 2, 0, 2, symbols_mask(4, 7, 10)),
             make_transmitter(randomizer, 3, 5, 3, symbols_mask(4, 10), 12000)]
    second = [make_transmitter(randomizer, 4, 6, 2, symbols_mask(7, 10))]

    # Store symbols 1, 6 and 11 for slot 7, a spacing of 5
    pool_spacing_five = symbols_mask(1, 6, 11) | 3 << 16

    # Transmitter 5 turns 88 degrees a symbol, so its fine angle wraps once to a positive angle and a
    # wrong R(5) moves omega. Transmitter 6's PSCCH pilots turn 75 degrees more a symbol in places 0
    # and 2 of a word and 75 degrees less in places 1 and 3, so that a place left out changes the
    # turn count.
    skew = round(65536 * 75 / 360)
    third = [replace(make_transmitter(randomizer, 5, 0, 2, symbols_mask(1, 6, 11)), frequency=16000,
                     exposes=("spacing reciprocal",)),
             replace(make_transmitter(randomizer, 6, 3, 2, symbols_mask(6, 11)), pscch_skew=(skew, -skew, skew, -skew),
                     exposes=("PSCCH places",))]
    slots = [SlotPlan(5, first, full_scale=3), SlotPlan(6, second), SlotPlan(7, third, idle_before=12000)]
    offers = []
    offer_all(offers, 0, slots[0], symbol_beats(5))
    offer_all(offers, 1, slots[1], symbol_beats(5))
    offer_all(offers, 2, slots[2], symbol_beats(5))
    steps = [ApbStep(1, symbol_beats(7), OP_WRITE, model.REGISTER_POOL, pool_spacing_five)]
    return Scenario("pscch_not_first", 104, slots, offers, steps)


def empty_and_late():
    randomizer = random.Random(105)
    first = [make_transmitter(randomizer, 1, 0, 2, FULL_PATTERN),
             make_transmitter(randomizer, 2, 2, 3, symbols_mask(4, 7, 10))]
    third = [make_transmitter(randomizer, 3, 4, 4, FULL_PATTERN)]
    slots = [SlotPlan(11, first), SlotPlan(12, []), SlotPlan(13, third, idle_before=6000)]
    offers = []
    offer_all(offers, 0, slots[0], symbol_beats(5))

    # Offer a late descriptor for the closed slot, then an empty marker with junk in its ignored fields
    offers.append(Offer(0, symbol_beats(5), describe(11, make_transmitter(randomizer, 4, 5, 2, FULL_PATTERN))))
    offers.append(Offer(1, symbol_beats(4), model.Descriptor(slot=12, last=False, empty=True, transmitter=9,
                                                             first_subchannel=6, subchannel_count=4,
                                                             pattern=0x2001, seed=0xBEEF, reserved_low=3,
                                                             reserved_high=0xA5A5)))
    offer_all(offers, 2, slots[2], symbol_beats(5))

    # Offer late descriptors for the returned empty slot and for a slot not yet started
    returned = make_transmitter(randomizer, 5, 0, 1, FULL_PATTERN)
    future = make_transmitter(randomizer, 6, 1, 1, FULL_PATTERN)
    offers.append(Offer(2, symbol_beats(12), describe(12, returned, last=True)))
    offers.append(Offer(2, symbol_beats(12), describe(14, future)))
    return Scenario("empty_and_late", 105, slots, offers)


def rejected():
    randomizer = random.Random(106)
    accepted_first = make_transmitter(randomizer, 1, 0, 1, symbols_mask(4, 7, 10))
    accepted_second = make_transmitter(randomizer, 2, 7, 1, symbols_mask(4, 10))
    rejects = [make_transmitter(randomizer, 8, 1, 1, symbols_mask(2, 5, 8)),
               make_transmitter(randomizer, 9, 2, 1, symbols_mask(1, 4, 10)),
               make_transmitter(randomizer, 10, 6, 3, FULL_PATTERN),
               make_transmitter(randomizer, 11, 3, 1, symbols_mask(7)),
               make_transmitter(randomizer, 12, 4, 1, symbols_mask(1, 4))]
    closing = make_transmitter(randomizer, 13, 5, 2, symbols_mask(1, 7, 10))
    slots = [SlotPlan(4, [accepted_first, accepted_second]),
             SlotPlan(5, [make_transmitter(randomizer, 3, 2, 3, FULL_PATTERN),
                          make_transmitter(randomizer, 4, 5, 1, symbols_mask(4, 7))]),
             SlotPlan(6, [make_transmitter(randomizer, 5, 6, 2, symbols_mask(7, 10))])]

    # Reject patterns of five and twelve symbols, more than a pool stores
    longer = [make_transmitter(randomizer, 15, 0, 1, FULL_PATTERN | symbols_mask(13)),
              make_transmitter(randomizer, 0, 2, 2, symbols_mask(*range(1, 13)))]

    # Fill the queue while slot 4 is written, so that the last descriptors wait on the port
    waiting = [accepted_first, rejects[0], rejects[1], accepted_second, rejects[2], rejects[3], rejects[4],
               longer[0], longer[1], replace(accepted_first, tid=6), rejects[0], replace(accepted_second, tid=7),
               rejects[3], accepted_first, longer[0], accepted_second, rejects[1]]
    offers = [Offer(0, symbol_beats(5), describe(4, transmitter)) for transmitter in waiting]
    offers.append(Offer(0, symbol_beats(5), describe(4, closing, last=True)))
    offer_all(offers, 1, slots[1], symbol_beats(5))
    offer_all(offers, 2, slots[2], symbol_beats(5))
    return Scenario("rejected", 106, slots, offers)


def reset_traffic(name, seed, first_number):
    randomizer = random.Random(seed)
    before = [make_transmitter(randomizer, 1, 0, 2, FULL_PATTERN),
              make_transmitter(randomizer, 2, 3, 2, symbols_mask(4, 7, 10))]
    after = [make_transmitter(randomizer, 3, 1, 3, FULL_PATTERN),
             make_transmitter(randomizer, 5, 5, 1, symbols_mask(4, 10))]
    slots = [SlotPlan(first_number, before), SlotPlan(first_number + 1, after, idle_before=2000)]
    offers = []
    offer_all(offers, 0, slots[0], symbol_beats(5))
    offers.append(Offer(1, symbol_beats(5), describe(slots[1].number, after[0])))
    beyond_pool = make_transmitter(randomizer, 4, 6, 3, FULL_PATTERN)
    offers.append(Offer(1, symbol_beats(5), describe(slots[1].number, beyond_pool)))
    offers.append(Offer(1, symbol_beats(5), describe(slots[1].number, after[1], last=True)))

    # Offer a late descriptor for the slot before the reset, cut or not
    offers.append(Offer(1, symbol_beats(12), describe(first_number, make_transmitter(randomizer, 6, 2, 1,
                                                                                     FULL_PATTERN))))
    return Scenario(name, seed, slots, offers, reset=True)


def apb_config(lanes):
    randomizer = random.Random(110)
    first = [make_transmitter(randomizer, 1, 2, 1, FULL_PATTERN)]
    second = [make_transmitter(randomizer, 2, 1, 2, symbols_mask(2, 5, 8, 11)),
              make_transmitter(randomizer, 3, 4, 3, symbols_mask(5, 11), 12000)]
    third = [make_transmitter(randomizer, 5, 0, 2, symbols_mask(5, 8, 11))]
    slots = [SlotPlan(6, first), SlotPlan(7, second, idle_before=3000), SlotPlan(8, third)]
    offers = []
    offer_all(offers, 0, slots[0], symbol_beats(5))

    # Reject a pattern of the old pool in the slot stored under the new one
    old_pattern = make_transmitter(randomizer, 4, 0, 1, symbols_mask(4, 7, 10))
    offers.append(Offer(1, symbol_beats(5), describe(7, second[0])))
    offers.append(Offer(1, symbol_beats(5), describe(7, old_pattern)))
    offers.append(Offer(1, symbol_beats(5), describe(7, second[1], last=True)))
    offer_all(offers, 2, slots[2], symbol_beats(5))

    # Read the identity and reset values, then refuse bad accesses
    steps = [ApbStep(0, 0, OP_READ, model.REGISTER_ID, model.id_register(lanes)),
             ApbStep(0, 0, OP_READ, model.REGISTER_POOL, model.POOL_RESET),
             ApbStep(0, 0, OP_READ, model.REGISTER_STATUS, 0),
             ApbStep(0, 0, OP_READ, model.REGISTER_IRQ_ENABLE, 0),
             ApbStep(0, 0, OP_WRITE, model.REGISTER_ID, 0x12345678, True),
             ApbStep(0, 0, OP_READ, model.REGISTER_ID),
             ApbStep(0, 0, OP_WRITE, model.REGISTER_CFG_STATE, 0x3, True),
             ApbStep(0, 0, OP_READ, 0x014, 0, True),
             ApbStep(0, 0, OP_WRITE, 0x800, 0xFFFFFFFF, True),
             ApbStep(0, 0, OP_READ, 0xFFC, 0, True),
             ApbStep(0, 0, OP_READ, 0x007)]
    length_three = 3 << 16
    refused = (symbols_mask(4) | length_three, symbols_mask(1, 3, 5, 7, 9) | length_three,
               symbols_mask(0, 4, 7) | length_three, symbols_mask(4, 13) | length_three,
               FULL_PATTERN | 1 << 16, FULL_PATTERN, FULL_PATTERN | length_three | 1 << 18,
               FULL_PATTERN | length_three | 1 << 14, FULL_PATTERN | length_three | 1 << 31)
    for value in refused:
        steps.append(ApbStep(0, 0, OP_WRITE, model.REGISTER_POOL, value, True))
    steps += [ApbStep(0, 0, OP_READ, model.REGISTER_POOL),
              ApbStep(0, 0, OP_WRITE, model.REGISTER_IRQ_ENABLE, model.STATUS_SLOT_DONE),
              ApbStep(0, 0, OP_READ, model.REGISTER_IRQ_ENABLE),
              ApbStep(0, 300, OP_READ, model.REGISTER_CFG_STATE)]

    # Change the pool in mid-slot
    steps += [ApbStep(0, 1000, OP_WRITE, model.REGISTER_POOL, POOL_ALTERNATE),
              ApbStep(0, 1000, OP_READ, model.REGISTER_POOL)]

    # Clear SLOT_DONE of the first slot through W1C
    steps += [ApbStep(1, 1, OP_WAIT_IRQ, 0, 0),
              ApbStep(1, 1, OP_READ, model.REGISTER_STATUS),
              ApbStep(1, 1, OP_WRITE, model.REGISTER_STATUS, 0x7),
              ApbStep(1, 1, OP_READ, model.REGISTER_STATUS),
              ApbStep(1, 1, OP_WRITE, model.REGISTER_STATUS, model.STATUS_SLOT_DONE),
              ApbStep(1, 1, OP_READ, model.REGISTER_STATUS),
              ApbStep(1, 600, OP_READ, model.REGISTER_CFG_STATE),
              ApbStep(1, 600, OP_WRITE, model.REGISTER_IRQ_ENABLE, model.STATUS_DESC_REJECT),
              ApbStep(2, 300, OP_WAIT_IRQ, 0, 0),
              ApbStep(2, 300, OP_WRITE, model.REGISTER_IRQ_ENABLE, 0xF),
              ApbStep(2, 300, OP_READ, model.REGISTER_IRQ_ENABLE)]
    return Scenario("apb_config", 110, slots, offers, steps)


def slot_wait():
    randomizer = random.Random(111)
    layouts = ((1, ((1, 0, 4, FULL_PATTERN), (2, 4, 4, symbols_mask(4, 7, 10)))),
               (2, ((3, 2, 2, symbols_mask(4, 10)),)),
               (3, ((4, 5, 2, FULL_PATTERN),)))
    slots = []
    offers = []
    for index, (number, layout) in enumerate(layouts):
        transmitters = [make_transmitter(randomizer, tid, first, count, pattern)
                        for tid, first, count, pattern in layout]
        slots.append(SlotPlan(number, transmitters))
        offer_all(offers, index, slots[-1], symbol_beats(5))
    return Scenario("slot_wait", 111, slots, offers)


def offset_loop():
    # With L = 2 and symbol 1 in the pattern, a group's lanes report in one cycle when each reads as many
    # words, so one slot for each group size from three to six gives the longest loop at every lane count
    randomizer = random.Random(112)
    slots = [SlotPlan(number, [make_transmitter(randomizer, 0, 0, count, FULL_PATTERN)], idle_before=idle)
             for number, count, idle in ((2, 3, 0), (3, 4, 0), (4, 5, 4000), (5, 6, 6000))]
    offers = []
    for index, plan in enumerate(slots):
        offer_all(offers, index, plan, symbol_beats(5))
    steps = [ApbStep(0, 0, OP_WRITE, model.REGISTER_POOL, FULL_PATTERN | 2 << 16)]
    return Scenario("offset_loop", 112, slots, offers, steps)


def held_mark():
    # Slots 0 and 1 hold both halves unclosed while slot 2's mark waits and POOL is written
    randomizer = random.Random(113)
    pool_written = symbols_mask(2, 6, 10) | 3 << 16
    pattern_reset = symbols_mask(4, 7, 10)
    pattern_written = symbols_mask(6, 10)
    second_write = [make_transmitter(randomizer, 8, 0, 1, pattern_reset),
                    make_transmitter(randomizer, 9, 0, 1, pattern_written)]
    after_write = make_transmitter(randomizer, 9, 0, 1, pattern_written)

    # Slots 4 and 5 do the same while slot 6's mark waits and apb_rst_n is pulsed
    second_reset = [make_transmitter(randomizer, 8, 0, 1, pattern_reset),
                    make_transmitter(randomizer, 9, 0, 1, pattern_written)]
    after_reset = make_transmitter(randomizer, 8, 0, 1, pattern_reset)

    # Slots 8 and 9 are closed but kept by est_tready low while slot 10's mark waits for its descriptors
    first_kept = make_transmitter(randomizer, 1, 2, 1, FULL_PATTERN)
    second_kept = make_transmitter(randomizer, 1, 5, 1, FULL_PATTERN)
    waiting_wide = make_transmitter(randomizer, 5, 0, 8, FULL_PATTERN)

    # Slots 10 and 11 are kept the same way while slot 12's mark waits, and slot 13 must still be taken
    third_kept = make_transmitter(randomizer, 2, 1, 1, FULL_PATTERN)
    waiting_narrow = make_transmitter(randomizer, 6, 3, 2, FULL_PATTERN)
    following = make_transmitter(randomizer, 3, 4, 1, FULL_PATTERN)

    slots = [SlotPlan(0, []), SlotPlan(1, []), SlotPlan(2, second_write[:1]), SlotPlan(3, [after_write]),
             SlotPlan(4, []), SlotPlan(5, []), SlotPlan(6, second_reset[1:]), SlotPlan(7, [after_reset]),
             SlotPlan(8, [first_kept], idle_before=3000), SlotPlan(9, [second_kept]),
             SlotPlan(10, [waiting_wide]), SlotPlan(11, [third_kept]), SlotPlan(12, [waiting_narrow]),
             SlotPlan(13, [following])]
    holds = [Hold(2), Hold(6), Hold(10, stall_from=8), Hold(12, stall_from=11)]
    steps = [ApbStep(2, 0, OP_WRITE, model.REGISTER_POOL, pool_written, waiting=True),
             ApbStep(6, 0, OP_APB_RESET, 0, waiting=True)]

    def close_empty(number):
        return model.Descriptor(slot=number, last=True, empty=True)

    offers = [Offer(2, 0, close_empty(0), waiting=True), Offer(2, 0, close_empty(1), waiting=True)]
    offers += [Offer(2, symbol_beats(5), describe(2, transmitter)) for transmitter in second_write]
    offers += [Offer(2, symbol_beats(5), close_empty(2)), Offer(3, symbol_beats(5), describe(3, after_write, True))]
    offers += [Offer(6, 0, close_empty(4), waiting=True), Offer(6, 0, close_empty(5), waiting=True)]
    offers += [Offer(6, symbol_beats(5), describe(6, transmitter)) for transmitter in second_reset]
    offers += [Offer(6, symbol_beats(5), close_empty(6)), Offer(7, symbol_beats(5), describe(7, after_reset, True))]
    offers += [Offer(8, symbol_beats(5), describe(8, first_kept, True)),
               Offer(9, symbol_beats(5), describe(9, second_kept, True)),
               Offer(10, 0, describe(10, waiting_wide), waiting=True), Offer(10, 0, close_empty(10), waiting=True),
               Offer(11, symbol_beats(5), describe(11, third_kept, True)),
               Offer(12, 0, describe(12, waiting_narrow, True), waiting=True),
               Offer(13, symbol_beats(5), describe(13, following, True))]
    return Scenario("held_mark", 113, slots, offers, steps, holds=holds)


def scenarios(lanes):
    return [workload(), backpressure(), one_tx_eight_sub(), pscch_not_first(), empty_and_late(), rejected(),
            reset_traffic("core_reset", 107, 7), reset_traffic("apb_reset", 108, 9),
            reset_traffic("both_resets", 109, 13), apb_config(lanes), slot_wait(), offset_loop(), held_mark()]


# Channel and FFT grid

def noise(randomizer, sigma):
    return complex(randomizer.gauss(0.0, sigma), randomizer.gauss(0.0, sigma))


def qpsk(randomizer):
    return complex(randomizer.choice((-1, 1)), randomizer.choice((-1, 1))) / math.sqrt(2)


def empty_grid(randomizer):
    return [[[noise(randomizer, NOISE_FLOOR) for _ in range(POOL_SUBCARRIERS)] for _ in range(model.ANTENNAS)]
            for _ in range(model.SLOT_SYMBOLS)]


def add_transmitter(randomizer, grid, transmitter, config):
    amplitude = randomizer.uniform(3000, 5500)
    sigma = amplitude / 20
    delays = (0.0, randomizer.uniform(1, 4), randomizer.uniform(4, 10))
    powers = (0.6, 0.3, 0.1)
    low = model.SUBCARRIERS * transmitter.first
    high = model.SUBCARRIERS * (transmitter.first + transmitter.count)

    # Draw a smooth response per antenna with the timing slope
    slope = 2 * math.pi * transmitter.timing / 65536
    step = 2 * math.pi * transmitter.frequency / 65536
    response = []
    for _ in range(model.ANTENNAS):
        taps = [noise(randomizer, math.sqrt(power / 2)) for power in powers]
        response.append({subcarrier: amplitude * cmath.exp(1j * slope * subcarrier)
                         * sum(tap * cmath.exp(-2j * math.pi * subcarrier * delay / FFT_SIZE)
                               for tap, delay in zip(taps, delays))
                         for subcarrier in range(low, high)})

    # Fill pilots and data of PSSCH symbols 1 to 12
    pattern = model.mask_symbols(transmitter.pattern)
    pilot_values = (1, 1j, -1, -1j)
    for symbol in model.PSSCH_SYMBOLS:
        rotation = cmath.exp(1j * step * symbol)
        for subchannel in range(transmitter.first, transmitter.first + transmitter.count):
            control = subchannel == transmitter.first and symbol <= config.pscch_length
            if control:
                phases = model.pilot_phases(transmitter.seed, True, subchannel, symbol, model.PSCCH_PILOTS)
            elif symbol in pattern:
                phases = model.pilot_phases(transmitter.seed, False, subchannel, symbol, model.PILOTS)
            for local in range(model.SUBCARRIERS):
                if control and local % 4 == 1:
                    pilot = local // 4
                    value = pilot_values[phases[pilot]]
                    if transmitter.pscch_skew[pilot % 4]:
                        value *= cmath.exp(2j * math.pi * transmitter.pscch_skew[pilot % 4] * symbol / 65536)
                elif not control and symbol in pattern and local % 2 == 0:
                    value = pilot_values[phases[local // 2]]
                else:
                    value = qpsk(randomizer)
                subcarrier = model.SUBCARRIERS * subchannel + local
                for antenna in range(model.ANTENNAS):
                    grid[symbol][antenna][subcarrier] = (response[antenna][subcarrier] * rotation * value
                                                         + noise(randomizer, sigma))

    # Repeat symbol 1 in the AGC symbol
    for antenna in range(model.ANTENNAS):
        for subcarrier in range(low, high):
            grid[0][antenna][subcarrier] = grid[1][antenna][subcarrier] + noise(randomizer, sigma)


def quantize(value):
    return (model.sat16(round(value.real)), model.sat16(round(value.imag)))


def full_scale_samples(randomizer, plan, config, count):
    samples = []
    extremes = (32767, -32768)
    for index in range(count):
        transmitter = randomizer.choice(plan.transmitters)
        antenna = randomizer.randrange(model.ANTENNAS)
        value = (randomizer.choice(extremes), randomizer.choice(extremes))

        # Hit a PSCCH pilot first, then PSSCH pilots
        if index == 0:
            symbol = randomizer.randint(1, config.pscch_length)
            subcarrier = model.SUBCARRIERS * transmitter.first + 4 * randomizer.randrange(model.PSCCH_PILOTS) + 1
        else:
            subchannel = randomizer.randrange(transmitter.first, transmitter.first + transmitter.count)
            symbol = randomizer.choice([symbol for symbol in model.mask_symbols(transmitter.pattern)
                                 if subchannel != transmitter.first or symbol > config.pscch_length])
            subcarrier = model.SUBCARRIERS * subchannel + 2 * randomizer.randrange(model.PILOTS)
        samples.append((symbol, antenna, subcarrier, value))
    return samples


def symbol_elements(grid, symbol, overrides):
    beats = []
    for beat in range(model.SYMBOL_BEATS):
        elements = []
        for offset in range(4):
            for antenna in range(model.ANTENNAS):
                subcarrier = 4 * beat + offset
                elements.append(overrides.get((symbol, antenna, subcarrier))
                                or quantize(grid[symbol][antenna][subcarrier]))
        beats.append(elements)
    return beats


# FFT stream

@dataclass
class FftBeat:
    idle: int
    tuser: int
    tlast: bool
    elements: list

    def line(self):
        value = (self.idle << 266 | self.tuser << 257 | int(self.tlast) << 256
                 | model.pack_elements(self.elements))
        return f"{value:071x}"


def pool_changes(scenario, step_counts):
    changes = []
    for step, count in zip(scenario.steps, step_counts):
        if step.op == OP_WRITE and step.address == model.REGISTER_POOL and model.pool_value_valid(step.data):
            changes.append((count, step.data, step.waiting))
        if step.op == OP_APB_RESET:
            changes.append((count, model.POOL_RESET, step.waiting))
    return changes


def pool_configs(scenario, first_beats, step_counts):
    configs = []
    current = model.POOL_RESET
    writes = pool_changes(scenario, step_counts)
    for first in first_beats:
        for count, value, waiting in writes:
            # The bench finishes the writes due at beat 0 before it sends the first beat, and those made
            # while a mark waits after that mark
            if count == 0 or waiting:
                if count <= first:
                    current = value
                continue
            if abs(count - first) < PENDING_MARGIN_BEATS:
                raise model.AmbiguousTiming(f"POOL write at beat {count} races the slot mark at {first}")
            if count < first:
                current = value
        configs.append(model.PoolConfig.from_register(current))
    return configs


def build_stream(scenario, randomizer, configs):
    stream = []

    # Send symbols of an earlier slot without a mark
    if scenario.leading_symbols:
        number, *symbols = scenario.leading_symbols
        grid = empty_grid(randomizer)
        for symbol in symbols:
            for beat, elements in enumerate(symbol_elements(grid, symbol, {})):
                stream.append(FftBeat(0, symbol | number << 4, beat == model.SYMBOL_BEATS - 1, elements))

    # Send every symbol of each planned slot
    for plan, config in zip(scenario.slots, configs):
        grid = empty_grid(randomizer)
        for transmitter in plan.transmitters:
            add_transmitter(randomizer, grid, transmitter, config)
        overrides = {}
        for symbol, antenna, subcarrier, value in full_scale_samples(randomizer, plan, config, plan.full_scale):
            overrides[(symbol, antenna, subcarrier)] = value
        for symbol in range(model.SLOT_SYMBOLS):
            for beat, elements in enumerate(symbol_elements(grid, symbol, overrides)):
                idle = 0
                if beat == 0:
                    idle += plan.symbol_idle + (plan.idle_before if symbol == 0 else 0)
                if scenario.random_idle and randomizer.random() < scenario.random_idle:
                    idle += randomizer.randint(1, 4)
                mark = 1 << 8 if symbol == 0 and beat == 0 else 0
                stream.append(FftBeat(idle, symbol | plan.number << 4 | mark, beat == model.SYMBOL_BEATS - 1,
                                      elements))
    return stream


# Expected STATUS

def status_events(scenario, outcomes, windows, verdicts, returns, cycles_at):
    events = []
    reset_count = windows[-1].first_beat if scenario.reset else -1
    for outcome in outcomes:
        if outcome.kind not in ("rejected", "late"):
            continue
        bit = model.STATUS_DESC_REJECT if outcome.kind == "rejected" else model.STATUS_DESC_LATE
        started = [index for index, window in enumerate(windows) if window.first_beat < outcome.taken_count]
        earlier = returns[started[-1] - 1][1] if started and started[-1] > 0 else 0
        taken = cycles_at(outcome.taken_count)
        events.append(Event(bit, taken[0], max(taken[1], earlier) + RETURN_FIXED_CYCLES,
                            outcome.taken_count > reset_count))
    for index, window in enumerate(windows):
        after_reset = window.first_beat >= reset_count
        if verdicts[index]:
            mark = cycles_at(window.first_beat + 1)
            events.append(Event(model.STATUS_SLOT_WAIT, mark[0], mark[1], after_reset))
        if returns[index][0] != math.inf:
            events.append(Event(model.STATUS_SLOT_DONE, returns[index][0], returns[index][1], after_reset))
    return events


def expected_apb(scenario, lanes, events, step_counts, first_beats, cycles_at):
    registers = model.Registers(lanes)
    applied = [False] * len(events)
    lines = []
    earliest = latest = 0
    pending_until = 0

    for step, count in zip(scenario.steps, step_counts):
        # Place the step in time
        if step.final:
            earliest = latest = math.inf
        else:
            at = cycles_at(count)
            earliest = max(earliest, at[0])
            latest = max(latest, at[1]) + STEP_CYCLES

        # Apply the events that surely reached STATUS
        for index, event in enumerate(events):
            if not applied[index] and (step.final or event.latest + STATUS_LATENCY < earliest):
                registers.status |= event.bit
                applied[index] = True
        uncertain = [event for index, event in enumerate(events)
                     if not applied[index] and event.earliest <= latest + STATUS_LATENCY]

        # Wait for the interrupt
        if step.op == OP_WAIT_IRQ:
            if not registers.irq():
                enabled = [event for index, event in enumerate(events)
                           if not applied[index] and event.bit & registers.irq_enable]
                if not enabled:
                    raise model.AmbiguousTiming(f"{scenario.name}: apb_irq can never rise at beat {count}")
                earliest = max(earliest, min(event.earliest for event in enabled))
                latest = max(latest, min(event.latest for event in enabled) + STATUS_LATENCY)
            lines.append((count, step.op, 0, 0, False))
            continue

        # Refuse a STATUS access that races an event
        address = step.address & 0xFFC
        if address == model.REGISTER_STATUS:
            changing = [event for event in uncertain
                        if (step.op == OP_READ and event.bit & ~registers.status)
                        or (step.op == OP_WRITE and event.bit & step.data)]
            if changing:
                raise model.AmbiguousTiming(f"{scenario.name}: STATUS access at beat {count} races an event")
        if address == model.REGISTER_CFG_STATE and step.op == OP_READ:
            if count < pending_until:
                raise model.AmbiguousTiming(f"{scenario.name}: CFG_STATE read at beat {count} while pending")
            registers.update_pending = False

        # Perform the access on the register model
        if step.op == OP_WRITE:
            error = registers.write(step.address, step.data)
            if address == model.REGISTER_POOL and not error:
                pending_until = min(first for first in first_beats + [math.inf] if first > count)
                pending_until += PENDING_MARGIN_BEATS
            data = step.data
        else:
            data, error = registers.read(step.address)
        if step.op == OP_READ and step.data is not None and step.data != data:
            raise ValueError(f"{scenario.name}: scripted read of {step.address:#x} expects {step.data:#x}, "
                             f"model gives {data:#x}")
        if error != step.error:
            raise ValueError(f"{scenario.name}: access to {step.address:#x} error {error}, scripted {step.error}")
        lines.append((count, step.op, step.address, data, error))
    return lines, registers.status


def held_apb(scenario, lanes, outcomes, offer_counts, windows, close_counts, beats, step_counts):
    # Place each event by the beat count of its cause and a rank within that count: a held mark's
    # SLOT_WAIT first, since the bench lets it reach STATUS before the wait's steps, then those steps,
    # then the offers made during the wait, then everything else
    events = []
    for hold in scenario.holds:
        events.append(((windows[hold.slot].first_beat + 1, 0), 0, model.STATUS_SLOT_WAIT))
    close_ranks = [None] * len(windows)
    for outcome, offer, count in zip(outcomes, scenario.offers, offer_counts):
        rank = 2 if offer.waiting and outcome.taken_count == count else 3
        if outcome.closes and close_ranks[outcome.window] is None:
            close_ranks[outcome.window] = rank
        if outcome.kind == "rejected":
            events.append(((outcome.taken_count, rank), STATUS_LATENCY, model.STATUS_DESC_REJECT))
        if outcome.kind == "late":
            events.append(((outcome.taken_count, rank), STATUS_LATENCY, model.STATUS_DESC_LATE))
    for index, close in enumerate(close_counts):
        if close is not None:
            delay = RETURN_FIXED_CYCLES + RETURN_CYCLES_PER_BEAT * beats[index] + STATUS_LATENCY
            events.append(((close, close_ranks[index]), delay, model.STATUS_SLOT_DONE))

    # Sort each event before or after an APB reset made during a wait, where a second beat can be taken
    def after(event, reset):
        (count, rank), delay, _ = event
        if count > reset + 1 or (count == reset and rank == 2):
            return True
        if count + delay < reset or (count == reset and rank == 0):
            return False
        raise model.AmbiguousTiming(f"{scenario.name}: event at beat {count} against the APB reset at {reset}")

    registers = model.Registers(lanes)
    lines = []
    last_reset = None
    for step, count in zip(scenario.steps, step_counts):
        if step.final:
            status = 0
            for event in events:
                if last_reset is None or after(event, last_reset):
                    status |= event[2]
            registers.status = status
            lines.append((count, OP_READ, model.REGISTER_STATUS, status, False))
        elif step.waiting and step.op == OP_APB_RESET:
            registers = model.Registers(lanes)
            last_reset = count
            lines.append((count, OP_APB_RESET, 0, 0, False))
        elif (step.waiting or count == 0) and step.op == OP_WRITE:
            error = registers.write(step.address, step.data)
            lines.append((count, OP_WRITE, step.address, step.data, error))
        else:
            raise ValueError(f"{scenario.name}: a run with held marks takes only writes before the stream, and writes "
                             f"and APB resets made while a mark waits")
    return lines, registers.status


def scripted_apb(scenario, lanes, events, step_counts, first_beats, cycles_at):
    # Keep the events of the slots after a core reset, which must not change what STATUS shows
    if scenario.reset:
        before = 0
        after = 0
        for event in events:
            if event.after_reset:
                after |= event.bit
            else:
                before |= event.bit
        if before & ~after:
            raise model.AmbiguousTiming(f"{scenario.name}: STATUS bits {before & ~after:#x} depend on the reset")
        events = [event for event in events if event.after_reset]
    return expected_apb(scenario, lanes, events, step_counts, first_beats, cycles_at)


# Faults that a directed transmitter must show at the ports

def faulty_estimates(fault, half, config, descriptor):
    estimates = []
    if fault == "spacing reciprocal":
        spacing = descriptor.spacing()
        correct = model.RECIPROCALS
        model.RECIPROCALS = correct[:spacing] + (correct[spacing] + 1,) + correct[spacing + 1:]
        try:
            estimates.append((f"R({spacing}) one too large", model.estimate_transmitter(half, config, descriptor)))
        finally:
            model.RECIPROCALS = correct
    elif fault == "PSCCH places":
        control_words = range(model.PSCCH_BASE, model.PSCCH_BASE + model.PSCCH_WORDS * config.pscch_length)
        for places in ((0,), (1,), (2,), (3,), (0, 1, 2)):
            changed = [list(words) for words in half]
            for address in control_words:
                word = list(changed[descriptor.first_subchannel][address])
                for place in places:
                    word[2 * place:2 * place + 2] = [(0, 0), (0, 0)]
                changed[descriptor.first_subchannel][address] = tuple(word)
            label = f"PSCCH place{'s' if len(places) > 1 else ''} {', '.join(map(str, places))} zero"
            estimates.append((label, model.estimate_transmitter(changed, config, descriptor)))
    else:
        raise ValueError(f"unknown fault '{fault}'")
    return estimates


# Case generation

def generate(scenario, lanes, output, command):
    started = time.time()
    randomizer = random.Random(scenario.seed)
    print(f"{scenario.name}: building {len(scenario.slots)} slots")

    # Lay out the stream and resolve beat counts
    leading = model.SYMBOL_BEATS * max(0, len(scenario.leading_symbols) - 1)
    first_beats = [leading + SLOT_BEATS * index for index in range(len(scenario.slots))]
    total_beats = leading + SLOT_BEATS * len(scenario.slots)
    scenario.steps.append(ApbStep(None, 0, OP_READ, model.REGISTER_STATUS, final=True))
    held = [hold.slot for hold in scenario.holds]
    for item in scenario.steps + scenario.offers:
        if item.waiting and item.slot not in held:
            raise ValueError(f"{scenario.name}: an offer or step waits on slot {item.slot}, whose mark is not held")
    step_counts = [total_beats if step.final else first_beats[step.slot] + (1 if step.waiting else step.beats)
                   for step in scenario.steps]
    offer_counts = [first_beats[offer.slot] + (1 if offer.waiting else offer.beats) for offer in scenario.offers]
    configs = pool_configs(scenario, first_beats, step_counts)
    stream = build_stream(scenario, randomizer, configs)
    assert len(stream) == total_beats

    # Run the extractor with each POOL write applied when the core takes it
    extractor = model.Extractor(model.PoolConfig.from_register(model.POOL_RESET))
    changes = pool_changes(scenario, step_counts)
    for position, beat in enumerate(stream):
        for count, value, _ in changes:
            if count == position:
                extractor.config = model.PoolConfig.from_register(value)
        extractor.beat(beat.tuser, beat.tlast, beat.elements)
    windows = [model.SlotWindow(slot.number, slot.first_beat, slot.handoff_count, slot.config)
               for slot in extractor.slots]
    assert [window.first_beat for window in windows] == first_beats
    assert [window.config for window in windows] == configs

    # Take the descriptors; those offered while their own slot's mark waits are taken after that mark
    margin = MARK_MARGIN_BEATS
    if scenario.holds:
        margin = 1
        for count, offer in zip(offer_counts, scenario.offers):
            for window in windows:
                if (not offer.waiting and window.number == offer.descriptor.slot
                        and abs(count - window.first_beat) < MARK_MARGIN_BEATS):
                    raise model.AmbiguousTiming(f"{scenario.name}: descriptor at beat {count} races its slot mark")
    outcomes = model.take_descriptors(windows, [(count, offer.descriptor)
                                                for count, offer in zip(offer_counts, scenario.offers)], margin)
    for outcome in outcomes:
        descriptor = outcome.descriptor
        print(f"{scenario.name}:   slot {descriptor.slot:2d} tid {descriptor.transmitter:2d} "
              f"{outcome.kind} {outcome.reason}".rstrip())

    # Estimate every accepted transmitter
    planned = {(index, transmitter.seed): transmitter
               for index, plan in enumerate(scenario.slots) for transmitter in plan.transmitters}
    drawn_offsets = {key: (transmitter.timing, transmitter.frequency) for key, transmitter in planned.items()}
    expected = [[] for _ in windows]
    increments = {}
    cache = {}
    for outcome in outcomes:
        if outcome.kind != "accepted":
            continue
        stored = extractor.slots[outcome.window]
        key = (outcome.window, outcome.descriptor.word())
        if key not in cache:
            estimate = model.estimate_transmitter(stored.half, stored.config, outcome.descriptor)
            cache[key] = model.output_beats(stored.number, outcome.descriptor, estimate)
            increments[key] = (estimate.timing_increment, estimate.frequency_increment,
                               estimate.timing_angle, estimate.fine_angle, estimate.coarse_angle)

            # Check that each fault the transmitter is there for changes its beats
            transmitter = planned.get((outcome.window, outcome.descriptor.seed))
            for fault in transmitter.exposes if transmitter else ():
                for label, faulty in faulty_estimates(fault, stored.half, stored.config, outcome.descriptor):
                    if model.output_beats(stored.number, outcome.descriptor, faulty) == cache[key]:
                        raise ValueError(f"{scenario.name}: slot {stored.number} tid "
                                         f"{outcome.descriptor.transmitter} gives the same beats with {label}")
                    print(f"{scenario.name}:   slot {stored.number:2d} tid {outcome.descriptor.transmitter:2d} "
                          f"with {label}: omega {model.signed16(faulty.frequency_increment)} against "
                          f"{model.signed16(estimate.frequency_increment)}, coarse angle {faulty.coarse_angle} "
                          f"against {estimate.coarse_angle}")
        expected[outcome.window].extend(cache[key])
        tau, omega, timing, fine, coarse = increments[key]
        drawn = drawn_offsets.get((outcome.window, outcome.descriptor.seed), ("-", "-"))
        print(f"{scenario.name}:   slot {stored.number:2d} tid {outcome.descriptor.transmitter:2d} "
              f"tau {tau:6d} (drawn {drawn[0]}) omega {model.signed16(omega):6d} (drawn {drawn[1]}), "
              f"angles T {timing} F {fine} C {coarse}")

    # Decide the slot waits from the cycle bounds
    prefix = [0]
    for beat in stream:
        prefix.append(prefix[-1] + beat.idle + 1)
    close_counts = [None] * len(windows)
    for outcome in outcomes:
        if outcome.closes and close_counts[outcome.window] is None:
            close_counts[outcome.window] = outcome.taken_count
    beats_per_slot = [len(beats) for beats in expected]
    if scenario.holds:
        verdicts = [index in held for index in range(len(windows))]
        apb_lines, status = held_apb(scenario, lanes, outcomes, offer_counts, windows, close_counts,
                                     beats_per_slot, step_counts)
    else:
        cycles_per_beat = math.inf if scenario.backpressure else RETURN_CYCLES_PER_BEAT
        verdicts, returns, cycles_at = model.slot_wait_verdicts(
            first_beats, [window.handoff_count for window in windows], close_counts, beats_per_slot,
            lambda count: prefix[count], cycles_per_beat, RETURN_FIXED_CYCLES)

        # Predict STATUS and the scripted register reads
        events = status_events(scenario, outcomes, windows, verdicts, returns, cycles_at)
        apb_lines, status = scripted_apb(scenario, lanes, events, step_counts, first_beats, cycles_at)

    # Write the files
    folder = output / scenario.name
    folder.mkdir(parents=True, exist_ok=True)
    for stale in folder.glob("*.mem"):
        stale.unlink()
    files = {}
    files["fft.mem"] = [beat.line() for beat in stream]
    files["desc.mem"] = [f"{count << 64 | offer.descriptor.word():024x}"
                         for count, offer in zip(offer_counts, scenario.offers)]
    files["expect.mem"] = [expect_line(beat) for beats in expected for beat in beats]
    files["apb.mem"] = [f"{count << 64 | op << 60 | address << 48 | data << 16 | int(error):024x}"
                        for count, op, address, data, error in apb_lines]
    files["slots.mem"] = [f"{window.number << 60 | len(beats) << 32 | window.handoff_count - 1:016x}"
                          for window, beats in zip(windows, expected)]
    if scenario.reset:
        files["expect_after.mem"] = [expect_line(beat) for beat in expected[-1]]
    counted = ["fft.mem", "desc.mem", "expect.mem", "apb.mem", "slots.mem"]
    if scenario.holds:
        stall_none = 0xFFFFFFFF
        files["holds.mem"] = [f"{(stall_none if hold.stall_from is None else hold.stall_from) << 32 | hold.slot:016x}"
                              for hold in scenario.holds]
        counted.append("holds.mem")
    files["count.mem"] = [f"{len(files[name]):08x}" for name in counted]
    for name, lines in files.items():
        (folder / name).write_text("".join(line + "\n" for line in lines))

    # Describe the run beside its vectors
    cycles = prefix[-1]
    summary = [f"Generated by model/gen_cases.py with: {command}",
               "Do not edit: change the scenario in model/gen_cases.py and run the generator again.",
               "",
               f"run {scenario.name}, seed {scenario.seed}, LANES {lanes}",
               f"fft beats {len(stream)}, fft cycles without stalls {cycles}, descriptors {len(scenario.offers)}, "
               f"expected beats {len(files['expect.mem'])}, apb steps {len(apb_lines)}",
               f"expected STATUS {status:#x}"]
    for window, beats, waits in zip(windows, expected, verdicts):
        summary.append(f"slot {window.number}: first beat {window.first_beat}, last DMRS beat "
                       f"{window.handoff_count - 1}, POOL {window.config.register():#010x}, "
                       f"expected beats {len(beats)}, mark waits {'yes' if waits else 'no'}")
    for outcome in outcomes:
        descriptor = outcome.descriptor
        summary.append(f"descriptor slot {descriptor.slot} tid {descriptor.transmitter} subchannels "
                       f"{descriptor.first_subchannel}+{descriptor.subchannel_count} pattern "
                       f"{list(descriptor.pattern_symbols())} last {int(descriptor.last)} empty "
                       f"{int(descriptor.empty)}: {outcome.kind} {outcome.reason}".rstrip())
    if scenario.reset:
        summary.append("expect_after.mem holds the beats of the last slot, which follows the reset.")
    for hold in scenario.holds:
        stall = ("" if hold.stall_from is None else
                 f", est_tready low from the first beat of slot {windows[hold.stall_from].number}")
        summary.append(f"held mark: slot {windows[hold.slot].number}{stall}")
    (folder / "generated.txt").write_text("\n".join(summary) + "\n")
    print(f"{scenario.name}: {len(stream)} fft beats, {len(files['expect.mem'])} expected beats, "
          f"STATUS {status:#x}, {time.time() - started:.1f} s")
    return len(stream), len(files["expect.mem"])


def expect_line(beat):
    value = beat.tid << 179 | beat.tuser << 129 | int(beat.tlast) << 128 | beat.tdata
    return f"{value:046x}"


def main():
    parser = argparse.ArgumentParser(description="Write the testbench vectors of Jungfrau-CE")
    parser.add_argument("--lanes", type=int, default=3, help="LANES of the design, as read back in ID")
    parser.add_argument("--output", type=Path, default=REPOSITORY / "tests" / "cases")
    parser.add_argument("--only", nargs="*", help="run names to generate")
    arguments = parser.parse_args()
    command = "python3 model/gen_cases.py" + (f" --lanes {arguments.lanes}" if arguments.lanes != 4 else "")

    started = time.time()
    totals = [0, 0]
    for scenario in scenarios(arguments.lanes):
        if arguments.only and scenario.name not in arguments.only:
            continue
        beats, estimates = generate(scenario, arguments.lanes, arguments.output, command)
        totals[0] += beats
        totals[1] += estimates
    print(f"all runs: {totals[0]} fft beats, {totals[1]} expected beats, {time.time() - started:.1f} s")


if __name__ == "__main__":
    main()
