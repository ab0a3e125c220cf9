# Jungfrau-CE reference model checks

import cmath
import math
import random
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import jungfrau_ce_model as model

POOL = model.PoolConfig.from_register(model.POOL_RESET)


def angle_error(measured, expected):
    return (measured - expected + 32768) % 65536 - 32768


def register_gold(c_init, length):
    first = 1
    second = c_init
    bits = []
    for n in range(1600 + length):
        if n >= 1600:
            bits.append((first ^ second) & 1)
        first = first >> 1 | ((first >> 3 ^ first) & 1) << 30
        second = second >> 1 | ((second >> 3 ^ second >> 2 ^ second >> 1 ^ second) & 1) << 30
    return bits


def synthetic_half(config, descriptor, response):
    beats_by_symbol = {symbol: [[(0, 0)] * 8 for _ in range(model.SYMBOL_BEATS)]
                       for symbol in range(model.SLOT_SYMBOLS)}
    pattern = descriptor.pattern_symbols()

    # Place scrambled pilots of the transmitter on a known channel
    for subchannel in descriptor.subchannels():
        for symbol in range(1, 13):
            control = subchannel == descriptor.first_subchannel and symbol <= config.pscch_length
            if control:
                phases = model.pilot_phases(descriptor.seed, True, subchannel, symbol, model.PSCCH_PILOTS)
                places = [(4 * k + 1, phases[k]) for k in range(model.PSCCH_PILOTS)]
            elif symbol in pattern:
                phases = model.pilot_phases(descriptor.seed, False, subchannel, symbol, model.PILOTS)
                places = [(2 * k, phases[k]) for k in range(model.PILOTS)]
            else:
                continue
            for local, phase in places:
                subcarrier = model.SUBCARRIERS * subchannel + local
                for antenna in range(model.ANTENNAS):
                    value = response(subcarrier, symbol, antenna) * 1j ** phase
                    beat = beats_by_symbol[symbol][subcarrier // 4]
                    beat[2 * (subcarrier % 4) + antenna] = (round(value.real), round(value.imag))

    # Pass the slot through the extractor
    extractor = model.Extractor(config)
    for symbol in range(model.SLOT_SYMBOLS):
        for index, elements in enumerate(beats_by_symbol[symbol]):
            mark = 1 << 8 if symbol == 0 and index == 0 else 0
            extractor.beat(symbol | mark, index == model.SYMBOL_BEATS - 1, elements)
    return extractor.slots[0]


def offset_channel(timing, frequency, amplitudes):
    def response(subcarrier, symbol, antenna):
        phase = 2 * math.pi * (timing * subcarrier + frequency * symbol) / 65536
        return amplitudes[antenna] * cmath.exp(1j * phase)
    return response


def test_tables_follow_their_formulas():
    print("tables: CORDIC steps, reciprocals and sine table against their formulas")
    for index, step in enumerate(model.ANGLE_STEPS):
        assert step == math.floor(65536 * math.atan(2.0 ** -index) / (2 * math.pi) + 0.5), index
    for spacing in range(1, 12):
        assert model.RECIPROCALS[spacing] == (131072 + spacing) // (2 * spacing), spacing
    for index, value in enumerate(model.SINE_TABLE):
        exact = 4095 * math.sin((index + 0.5) * math.pi / 512) + 0.5
        assert value == math.floor(exact), index
        assert abs(exact - round(exact)) > 1e-6, f"sine entry {index} sits on a rounding boundary"


def test_rounding_and_saturation():
    print("rounding: half up and saturation at 16 bits")
    assert model.rnd(16384, 15) == 1
    assert model.rnd(16383, 15) == 0
    assert model.rnd(-16384, 15) == 0
    assert model.rnd(-16385, 15) == -1
    assert model.rnd(2 ** 31, 15) == 32767
    assert model.rnd(-2 ** 31 - 2 ** 15, 15) == -32768
    assert model.conjugate_product((-32768, -32768), (-32768, -32768)) == (32767, 0)
    assert [model.timing_increment(angle) for angle in (-3, -2, 3, 32767, -32768)] == [-1, -1, 2, 16384, -16384]
    assert model.frequency_increment(-29536, 12000, 3) == 12000


def test_cordic_against_atan2():
    print("CORDIC: 20,000 vectors against math.atan2")
    randomizer = random.Random(7)
    worst = 0.0
    for _ in range(20000):
        angle = randomizer.uniform(-math.pi, math.pi)
        radius = randomizer.uniform(32768, 131071)
        real = max(-131072, min(131071, round(radius * math.cos(angle))))
        imag = max(-131072, min(131071, round(radius * math.sin(angle))))
        expected = math.atan2(imag, real) * 65536 / (2 * math.pi)
        worst = max(worst, abs(angle_error(model.cordic_angle(real, imag), expected)))
    print(f"CORDIC: worst error {worst:.2f} LSB")
    assert worst <= 4

    # Check the quadrant edges and the normalization shift
    assert model.cordic_angle(131071, 0) == 0
    assert abs(angle_error(model.cordic_angle(0, 131071), 16384)) <= 2
    assert abs(angle_error(model.cordic_angle(-131072, 0), -32768)) <= 2
    assert model.normalize(2 ** 31 - 1, -2 ** 31) == (131071, -131072)
    assert model.normalize(131071, -131072) == (131071, -131072)
    assert model.normalize(131072, 5) == (65536, 2)


def test_gold_sequence_against_register_form():
    print("Gold sequence: list recursion against a 31-bit register implementation")
    randomizer = random.Random(3)
    for c_init in [0, 1, 0x7FFFFFFF] + [randomizer.randrange(1 << 24) for _ in range(20)]:
        assert list(model.gold_sequence(c_init, 200)) == register_gold(c_init, 200), hex(c_init)

    # Check that the sequence is balanced and depends on the seed
    long_sequence = model.gold_sequence(0x1234, 20000)
    assert 0.48 < sum(long_sequence) / len(long_sequence) < 0.52
    other = model.gold_sequence(0x1235, 20000)
    agreement = sum(a == b for a, b in zip(long_sequence, other)) / len(other)
    assert 0.48 < agreement < 0.52
    assert model.scrambling_init(0xFFFF, True, 7, 12) == 0xFFFF * 256 + 128 + 112 + 12


def test_descrambling_round_trip():
    print("descrambling: j^q scrambling undone for every phase, saturation at -32768")
    randomizer = random.Random(5)
    for _ in range(2000):
        sample = complex(randomizer.randint(-32767, 32767), randomizer.randint(-32767, 32767))
        phase = randomizer.randrange(4)
        sent = sample * 1j ** phase
        received = (round(sent.real), round(sent.imag))
        assert model.descramble(received, phase) == (int(sample.real), int(sample.imag))
    assert model.descramble((-32768, 0), 2) == (32767, 0)
    assert model.descramble((-32768, -32768), 1) == (-32768, 32767)


def test_interpolation_steps():
    print("interpolation: linear in time and halfway in frequency")
    pilots = {4: (0, 0), 7: (300, -300)}
    assert model.interpolate_time(pilots, (4, 7), 3, 1) == (0, 0)
    assert model.interpolate_time(pilots, (4, 7), 3, 5) == (100, -100)
    assert model.interpolate_time(pilots, (4, 7), 3, 6) == (200, -200)
    assert model.interpolate_time(pilots, (4, 7), 3, 12) == (300, -300)
    values = [(2 * k, -2 * k - 1) for k in range(model.PILOTS)]
    estimates = model.interpolate_frequency(values)
    assert estimates[3] == (3, -4)
    assert estimates[143] == values[71]


def test_zero_offset_gives_zero_increments():
    print("offsets: flat channel gives tau and omega near zero")
    descriptor = model.Descriptor(slot=2, transmitter=5, first_subchannel=1, subchannel_count=3,
                                  pattern=model.POOL_RESET & 0x3FFF, seed=0x2B67)
    stored = synthetic_half(POOL, descriptor, offset_channel(0, 0, (3000, -2000 + 1500j)))
    estimate = model.estimate_transmitter(stored.half, POOL, descriptor)
    print(f"offsets: tau {estimate.timing_increment} omega {model.signed16(estimate.frequency_increment)}")
    assert abs(estimate.timing_increment) <= 2
    assert abs(model.signed16(estimate.frequency_increment)) <= 3


def test_known_offsets_are_recovered():
    for timing, frequency, pattern in ((300, 5000, (1, 4, 7, 10)), (-450, 12000, (1, 4, 7, 10)),
                                       (120, -9000, (4, 10))):
        print(f"offsets: timing {timing} frequency {frequency} pattern {pattern}")
        descriptor = model.Descriptor(slot=9, transmitter=3, first_subchannel=2, subchannel_count=3,
                                      pattern=sum(1 << symbol for symbol in pattern), seed=0x0F0F)
        amplitudes = (4000, 2500 + 2500j)
        stored = synthetic_half(POOL, descriptor, offset_channel(timing, frequency, amplitudes))
        estimate = model.estimate_transmitter(stored.half, POOL, descriptor)
        print(f"offsets: tau {estimate.timing_increment} omega {model.signed16(estimate.frequency_increment)}")
        assert abs(angle_error(estimate.timing_increment, timing)) <= 2
        assert abs(angle_error(estimate.frequency_increment, frequency)) <= 4

        # Check that derotated estimates are flat in each subchannel
        for subchannel in descriptor.subchannels():
            rotation = cmath.exp(2j * math.pi * timing * model.SUBCARRIERS * subchannel / 65536)
            for symbol in model.PSSCH_SYMBOLS:
                for values in estimate.estimates[(subchannel, symbol)]:
                    for antenna, (real, imag) in enumerate(values):
                        expected = amplitudes[antenna] * rotation
                        assert abs(complex(real, imag) - expected) < 0.02 * abs(expected) + 4


def test_descriptor_checks_and_fields():
    print("descriptors: field round trip and every reject reason")
    descriptor = model.Descriptor(slot=13, last=True, transmitter=11, first_subchannel=5, subchannel_count=3,
                                  pattern=0x490, seed=0xCAFE, reserved_low=2, reserved_high=0x1234)
    assert model.Descriptor.decode(descriptor.word()) == descriptor
    assert descriptor.word() >> 13 & 0x7 == 2
    cases = {(0, 8, 0x492): None,
             (1, 8, 0x492): "subchannels beyond the pool",
             (0, 1, 0x124): "pattern outside the stored symbols",
             (0, 1, 0x080): "fewer than two symbols",
             (0, 1, 0x412): "uneven pattern",
             (0, 1, 0x012): "fewer than two symbols above the PSCCH"}
    for (first, count, pattern), reason in cases.items():
        candidate = model.Descriptor(slot=0, first_subchannel=first, subchannel_count=count, pattern=pattern)
        assert model.check_descriptor(candidate, POOL) == reason, (first, count, pattern)


def test_timeline_rules():
    print("timeline: waiting, late, empty, rejected closing")
    windows = [model.SlotWindow(4, 0, 3168, POOL), model.SlotWindow(5, 4032, 7200, POOL)]
    accepted = model.Descriptor(slot=4, transmitter=1, pattern=0x490)
    offers = [(1440, accepted),
              (1440, model.Descriptor(slot=4, last=True, transmitter=2, pattern=0x124)),
              (1440, accepted),
              (1500, model.Descriptor(slot=5, transmitter=3, pattern=0x490)),
              (5000, model.Descriptor(slot=5, empty=True, pattern=0x3FFF)),
              (7300, model.Descriptor(slot=5, transmitter=4, pattern=0x490)),
              (7300, model.Descriptor(slot=6, transmitter=5, pattern=0x490))]
    outcomes = model.take_descriptors(windows, offers)
    assert [outcome.kind for outcome in outcomes] == ["accepted", "rejected", "late", "late", "empty", "late",
                                                      "late"]
    assert outcomes[0].taken_count == 3168
    assert outcomes[4].taken_count == 7200

    # Check that an offer racing its slot mark is refused
    try:
        model.take_descriptors(windows, [(4040, model.Descriptor(slot=5, pattern=0x490))])
    except model.AmbiguousTiming:
        pass
    else:
        raise AssertionError("an offer at the slot mark was not refused")


def test_slot_wait_bounds():
    print("timeline: a third slot waits only when both halves are surely busy")
    verdicts, _, _ = model.slot_wait_verdicts([0, 4032, 8064], [3168, 7200, 11232], [3168, 7200, 11232],
                                              [6912, 1728, 864], lambda count: count, 2, 1000)
    assert verdicts == [False, False, True]
    verdicts, _, _ = model.slot_wait_verdicts([0, 4032, 30000], [3168, 7200, 33168], [3168, 7200, 33168],
                                              [6912, 1728, 864], lambda count: count, 2, 1000)
    assert verdicts == [False, False, False]


def test_registers():
    print("registers: POOL checks, W1C STATUS, refused accesses")
    registers = model.Registers(lanes=4)
    assert registers.read(model.REGISTER_ID) == (0x4A430401, False)
    for value in (0x00030010, 0x000302AA, 0x00030091, 0x00032010, 0x00010492, 0x00070492):
        assert registers.write(model.REGISTER_POOL, value) is True
    assert registers.read(model.REGISTER_POOL) == (model.POOL_RESET, False)
    assert registers.write(model.REGISTER_POOL, 0x00020924) is False
    assert registers.read(0x006) == (0x00020924, False)
    registers.status = 0xB
    registers.write(model.REGISTER_STATUS, 0x9)
    assert registers.read(model.REGISTER_STATUS) == (0x2, False)
    assert registers.write(model.REGISTER_ID, 0) is True
    assert registers.read(0x014) == (0, True)


def test_output_beat_layout():
    print("output: beat fields, order and tlast")
    descriptor = model.Descriptor(slot=6, transmitter=9, first_subchannel=3, subchannel_count=1,
                                  pattern=0x490, seed=0x51)
    stored = synthetic_half(POOL, descriptor, offset_channel(-200, 3000, (5000, 3000j)))
    estimate = model.estimate_transmitter(stored.half, POOL, descriptor)
    beats = model.output_beats(6, descriptor, estimate)
    assert len(beats) == 864
    assert sum(beat.tlast for beat in beats) == 4
    assert all(beat.tid == 9 for beat in beats)
    beat = beats[216 + 72 + 5]
    assert beat.tuser & 0xFFFF == estimate.frequency_increment
    assert beat.tuser >> 16 & 0xFFFF == estimate.timing_increment & 0xFFFF
    assert (beat.tuser >> 32 & 0x7F, beat.tuser >> 39 & 0xF, beat.tuser >> 43 & 0x7, beat.tuser >> 46) == (5, 5, 3, 6)
    elements = model.unpack_elements(beat.tdata, 4)
    values = estimate.estimates[(3, 5)]
    assert elements == [values[10][0], values[10][1], values[11][0], values[11][1]]


def test_written_vectors_match_the_model():
    print("vectors: one generated run read back through the model")
    import gen_cases
    with tempfile.TemporaryDirectory() as folder:
        scenario = next(scenario for scenario in gen_cases.scenarios(4) if scenario.name == "pscch_not_first")
        gen_cases.generate(scenario, 4, Path(folder), "python3 model/gen_cases.py --only pscch_not_first")
        run = Path(folder) / "pscch_not_first"
        counts = [int(line, 16) for line in (run / "count.mem").read_text().split()]
        lines = {name: (run / name).read_text().split() for name in ("fft.mem", "desc.mem", "expect.mem",
                                                                      "apb.mem", "slots.mem")}
        assert counts == [len(lines[name]) for name in ("fft.mem", "desc.mem", "expect.mem", "apb.mem", "slots.mem")]

        # Rebuild storage and estimates from the files alone, with each POOL write taken at its beat
        pool_writes = {}
        for line in lines["apb.mem"]:
            value = int(line, 16)
            count, op, address, data = value >> 64, value >> 60 & 0xF, value >> 48 & 0xFFF, value >> 16 & 0xFFFFFFFF
            if op == gen_cases.OP_WRITE and address == model.REGISTER_POOL and model.pool_value_valid(data):
                pool_writes[count] = model.PoolConfig.from_register(data)
        assert pool_writes, "the run writes POOL once"
        extractor = model.Extractor(POOL)
        for position, line in enumerate(lines["fft.mem"]):
            extractor.config = pool_writes.get(position, extractor.config)
            value = int(line, 16)
            extractor.beat(value >> 257 & 0x1FF, bool(value >> 256 & 1),
                           model.unpack_elements(value & (1 << 256) - 1, 8))
        expected = []
        for line in lines["desc.mem"]:
            descriptor = model.Descriptor.decode(int(line, 16) & (1 << 64) - 1)
            stored = next(slot for slot in extractor.slots if slot.number == descriptor.slot)
            estimate = model.estimate_transmitter(stored.half, stored.config, descriptor)
            for beat in model.output_beats(descriptor.slot, descriptor, estimate):
                value = beat.tid << 179 | beat.tuser << 129 | int(beat.tlast) << 128 | beat.tdata
                expected.append(f"{value:046x}")
        assert expected == lines["expect.mem"]


def main():
    tests = [value for name, value in globals().items() if name.startswith("test_")]
    failures = 0
    for test in tests:
        try:
            test()
            print(f"PASS {test.__name__}")
        except Exception as error:
            failures += 1
            print(f"FAIL {test.__name__}: {type(error).__name__} {error}")
    print(f"{len(tests) - failures} of {len(tests)} checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
