import argparse
import cmath
import math
import multiprocessing
import pathlib
import random
import sys
import tempfile
import time

import freshet_model as model

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
CASES = REPOSITORY / "tests" / "cases"

FFT_SIZE = 2048
SYMBOL_SECONDS = 1e-3 / 14
FULL_SCALE = 2047

README = """\
Test cases
==========

Every file in this folder is written by ``model/make_cases.py`` from fixed
seeds, with the expected results computed by the reference model
(``model/freshet_model.py``). Do not edit them by hand. Regenerate them with
``python3 model/make_cases.py``, and check that the committed files match the
generator with ``python3 model/make_cases.py --check``.

The files are read with ``$readmemh``: one value a line, no comments.

=======================  ================================================================
file                     contents
=======================  ================================================================
``lengths.hex``          input beats, output beats, register writes and the writes issued
                         before the first beat, 8 digits each
``registers.hex``        one AHB-Lite word write a line, ``{address[15:0], data[31:0]}``
``fft.hex``              one input beat a line, bit 193 ``fft_tuser``, bit 192
                         ``fft_tlast``, bits 191 to 0 ``fft_tdata``
``expected.hex``         one output beat a line, ``eq_tuser``, ``eq_tlast`` and
                         ``eq_tdata`` in the same places; bit 194 marks a beat whose data
                         is not compared
``pilots.hex``           one input beat a line, ``pilot_dmrs`` in bits 1 to 0,
                         ``pilot_crs`` in bits 3 to 2, first beat of a slot in bit 5 and
                         of a symbol in bit 6, as every partition must receive them; bit
                         4 marks a beat that is not compared
``slot_signatures.hex``  for each slot, the signature of its output under the old value
                         (bits 127 to 64) and under the new value (bits 63 to 0)
``signature_table.hex``  one configuration and slot number a line, the configuration in
                         bits 79 to 72, the slot number in bits 71 to 64 and the signature
                         of the slot's output in bits 63 to 0
``signatures.hex``       expected BIST signature of partitions 0 to 7 with good memories
=======================  ================================================================

The register writes are issued in file order. Those before the first beat
hold the configuration, then each contiguous run of table words as a
``TABLE_ADDR`` write followed by ``TABLE_LO`` and ``TABLE_HI`` pairs, and
``CONTROL.ENABLE`` = 1 last. In the stream cases the rest are issued while
the first slot streams in, well clear of both slot starts, and take effect
from the second slot on. Table words that a case does not write are never
read by it.

====================  ====================================================================
case                  contents
====================  ====================================================================
default               reset configuration, taps of class 0 and the CRS priors, slots 0
                      and 1. Slot 0 holds the full-scale sample (-2,048, -2,048) on
                      every stream at two tones: tone 604 of symbol 2, whose DMRS has
                      dI = -1, and tone 612 of symbol 11, whose CRS has qI = -1 and
                      whose DMRS has dI = +1. Pilot removal at the first and CRS
                      extraction at the second each give a sum of +4,096, which
                      saturates to +4,095.
config                every configurable field away from its reset value (DMRS in
                      symbols 3 and 13, CRS in both, lambda_h of 8, tap class 6) for
                      slot 7, then new values of every field written during slot 7
                      (DMRS in symbols 1 and 9, CRS of phase 0 from tone 0 to tone
                      1,269, lambda_h of 1,792, tap class 2, slot number 4) for the
                      second slot
reset_crs             DMRS in symbols 0 and 7, CRS_CELL and CRS_TONES left at their
                      reset values, so both DMRS symbols carry CRS only through the
                      reset mask, lambda_h of 3,900, tap class 3, slot 9 alone
slot_length           reset configuration with ``SLOT`` written to 8, and seven slots
                      numbered 8, 9 and 0 to 4. The second slot ends 500 beats into
                      symbol 7, the fourth runs 700 beats past symbol 13 (with symbol
                      13's samples and no ``fft_tlast``) and the sixth ends 301 beats
                      into symbol 2. A slot that held both DMRS symbols gives a whole
                      slot of output beats, whose data is not compared, and a shorter
                      one gives none. The pilots of these three slots are not
                      compared. The third slot is regular and follows slot 9, so it
                      is slot 0.
slot_start_write      DMRS of N_ID 0x0123 in symbols 2 and 11 and one slot (slot 0),
                      which the bench plays seven times, then six DMRS writes,
                      alternately of N_ID 0x0456 with n_SCID 1 in symbols 3 and 12 and
                      back, which the bench makes close to the starts of slots 1 to 6.
                      The output of each slot is given as a 64-bit FNV-1a signature
                      over the four 64-bit words of every beat, low word first.
slot_start_sweep      the writes of the slot-start sweep, which plays the slot of
                      slot_start_write: DMRS of N_ID 0x0123 in symbols 2 and 11, CRS
                      of cell 301, taps of classes 0 and 2 and slot number 6, then
                      one new value of DMRS, CRS_CELL, CRS_TONES and FIT and the slot
                      numbers 4 and 9. Its signatures cover that configuration at
                      every slot number, each new value at slot numbers 5 and 6
                      and the reset values at slot numbers 0 and 1.
bist                  signatures only
====================  ====================================================================

``pilots.hex`` is written for config and slot_length, the cases that
``tb/pilot_check`` runs.

Slot numbers run from 0 to 9, as at 15 kHz, and the count wraps from 9 to
0. Every case writes ``SLOT`` only with numbers in that range.

Each stream sees its own frequency-selective channel for ports 1000 and
1001, neighbour-cell CRS with a channel of its own, two layers of QPSK or
16QAM data and white noise. Samples are limited to 2,047 in magnitude, so I
and Q are both -2,048 only at the two full-scale tones of default's slot 0.

``python3 model/make_cases.py --recompute tests/cases/config`` recomputes the
output of default, config or reset_crs from the case's register writes and
input beats and compares it with ``expected.hex``. With ``--grid FILE`` it
also writes every pilot-grid word (slot number, stream, word address, data),
which helps to locate a mismatch in the fit.
"""


class Case:
    def __init__(self, name, seed, configuration, tap_classes, doppler_hz, snr_db,
                 level, required, slots=2, later=(), pilots=False, full_scale=False):
        self.name = name
        self.full_scale = full_scale
        self.pilots = pilots
        self.slots = slots
        self.later = list(later)
        self.seed = seed
        self.configuration = configuration
        self.tap_classes = tap_classes
        self.doppler_hz = doppler_hz
        self.snr_db = snr_db
        self.level = level
        self.required = required


COMMON_COVERAGE = ["no crs", "g +1+0j", "g -1+0j", "g +0+1j", "g +0-1j", "m2 clamp"]

CASE_LIST = [
    Case("default", seed=1001, configuration=[], tap_classes=[0], doppler_hz=80.0,
         snr_db=27.0, level=540.0, full_scale=True,
         required=COMMON_COVERAGE + ["shift 9", "shift 10", "sat13 z", "sat13 r"]),
    Case("config", seed=2002,
         configuration=[
             (model.DMRS, (0x1234 << 16) | (1 << 8) | (13 << 4) | 3),
             (model.CRS_CELL, (0x2089 << 16) | 301),
             (model.CRS_TONES, (1200 << 16) | (40 << 4) | 2),
             (model.SLOT, 7),
             (model.FIT, (6 << 16) | 8),
         ],
         later=[
             (model.DMRS, (0x00C5 << 16) | (9 << 4) | 1),
             (model.CRS_CELL, (0x0A22 << 16) | 77),
             (model.CRS_TONES, (1269 << 16) | (0 << 4) | 0),
             (model.SLOT, 4),
             (model.FIT, (2 << 16) | 1792),
         ],
         tap_classes=[6, 2], doppler_hz=0.0, snr_db=24.0, level=540.0, pilots=True,
         required=COMMON_COVERAGE + ["sat16", "sat12", "lambda_h clamp", "shift 5",
                                     "shift 6", "shift 7", "shift 8", "shift 9",
                                     "shift 11", "shift 12"]),
    Case("reset_crs", seed=3003,
         configuration=[
             (model.DMRS, (0x0BAD << 16) | (7 << 4) | 0),
             (model.SLOT, 9),
             (model.FIT, (3 << 16) | 3900),
         ],
         tap_classes=[3], doppler_hz=300.0, snr_db=30.0, level=540.0, slots=1,
         required=COMMON_COVERAGE + ["shift 12", "shift 13"]),
]


# random numbers from random() alone, which keeps its sequence across python versions

def uniform(rng, low, high):
    return low + (high - low) * rng.random()


def integer(rng, count):
    return min(int(rng.random() * count), count - 1)


def complex_gauss(rng, power=1.0):
    radius = math.sqrt(-power * math.log(1.0 - rng.random()))
    return cmath.rect(radius, 2 * math.pi * rng.random())


# table contents

def class_parameters(tap_class):
    smoothing = (0.0, 1 / 16, 1 / 8, 3 / 16, 1 / 4, 1 / 8, 1 / 16, 3 / 16)[tap_class]
    doppler = 0.015 * (tap_class - 3.5)
    delay = 0.004 * (tap_class + 1) * (-1 if tap_class & 1 else 1)
    return smoothing, doppler, delay


def interpolation_taps(tap_class, symbol, parity, symbol_a, symbol_b):
    smoothing, doppler, delay = class_parameters(tap_class)
    weight_b = (symbol - symbol_a) / (symbol_b - symbol_a)
    weight_a = 1.0 - weight_b
    nearer = symbol_a if 2 * symbol <= symbol_a + symbol_b else symbol_b
    blend = 0.5 if parity else smoothing
    offset = 1 if parity else 0
    neighbour_offset = -1 if parity else 2
    taps = [
        (1 - blend) * weight_a * cmath.exp(1j * (doppler * (symbol - symbol_a) + delay * offset)),
        (1 - blend) * weight_b * cmath.exp(1j * (doppler * (symbol - symbol_b) + delay * offset)),
        blend * cmath.exp(1j * (doppler * (symbol - nearer) + delay * neighbour_offset)),
    ]
    limit = (1 << (model.TAP_BITS - 1)) - 1
    return [(max(-limit - 1, min(limit, round(256 * t.real))),
             max(-limit - 1, min(limit, round(256 * t.imag)))) for t in taps]


def draw_priors(rng):
    priors = []
    for _ in range(model.DMRS_TONES):
        draw = rng.random()
        if draw < 0.04:
            priors.append(0)
        elif draw < 0.10:
            priors.append(1 + integer(rng, 63))
        elif draw < 0.18:
            priors.append(64 + integer(rng, 192))
        elif draw < 0.24:
            priors.append(4095 - integer(rng, 300))
        else:
            priors.append(integer(rng, 4096))
    return priors


def table_words(case, setups, priors):
    words = {}
    for tap_class in case.tap_classes:
        setup = next((one for one in setups if one.tap_class == tap_class), setups[0])
        for symbol in range(model.SYMBOLS):
            for parity in range(2):
                taps = interpolation_taps(tap_class, symbol, parity,
                                          setup.symbol_a, setup.symbol_b)
                words[model.tap_address(tap_class, symbol, parity)] = model.pack_taps(taps)
    for quad in range(model.QUADS):
        words[model.prior_address(quad)] = model.pack_priors(priors[4 * quad:4 * quad + 4])
    return words


def register_writes(case, words):
    """Writes issued before the first beat, then those issued during the first slot."""
    writes = list(case.configuration)
    previous = None
    for address in sorted(words):
        if previous is None or address != previous + 1:
            writes.append((model.TABLE_ADDR, address))
        writes.append((model.TABLE_LO, words[address] & 0xFFFFFFFF))
        writes.append((model.TABLE_HI, words[address] >> 32))
        previous = address
    writes.append((model.CONTROL, 1))
    return writes, list(case.later)


# received signal

def random_channel(rng, taps, first_delay, spread, doppler_hz):
    paths = []
    power = 1.0
    delay = uniform(rng, 0.0, first_delay)
    for _ in range(taps):
        paths.append((complex_gauss(rng, power), delay, uniform(rng, -doppler_hz, doppler_hz)))
        power *= 0.5
        delay += uniform(rng, 1.0, 2 * spread / taps)
    total = sum(abs(gain) ** 2 for gain, _, _ in paths)
    return [(gain / math.sqrt(total), delay, doppler) for gain, delay, doppler in paths]


def channel_response(paths):
    responses = []
    for gain, delay, doppler in paths:
        ramp = [cmath.exp(-2j * math.pi * (k - model.TONES // 2) * delay / FFT_SIZE)
                for k in range(model.TONES)]
        responses.append((gain, doppler, ramp))

    def response(slot_index, symbol):
        seconds = (slot_index * model.SYMBOLS + symbol) * SYMBOL_SECONDS
        weights = [gain * cmath.exp(2j * math.pi * doppler * seconds)
                   for gain, doppler, _ in responses]
        return [sum(w * ramp[k] for w, (_, _, ramp) in zip(weights, responses))
                for k in range(model.TONES)]

    return response


QPSK = [complex(i, q) / math.sqrt(2) for i in (-1, 1) for q in (-1, 1)]
QAM16 = [complex(i, q) / math.sqrt(10) for i in (-3, -1, 1, 3) for q in (-3, -1, 1, 3)]


def pilot_symbol(bits):
    return complex(1 - 2 * (bits & 1), 1 - 2 * ((bits >> 1) & 1)) / math.sqrt(2)


def slot_samples(rng, case, setup, slot_index, slot_number, carriers, statistics):
    """Sample (I, Q) of every stream, symbol and tone of one slot."""
    pilot_dmrs, pilot_crs = model.slot_pilots(setup, slot_number)
    noise_power = 10 ** (-case.snr_db / 10)
    samples = [[[None] * model.TONES for _ in range(model.SYMBOLS)]
               for _ in range(model.STREAMS)]

    for carrier in carriers:
        layers = []
        for _ in range(model.SYMBOLS):
            constellation = QAM16 if rng.random() < 0.5 else QPSK
            layers.append([[constellation[integer(rng, len(constellation))]
                            for _ in range(model.TONES)] for _ in range(model.PORTS)])

        for stream in carrier["streams"]:
            for symbol in range(model.SYMBOLS):
                ports = [response(slot_index, symbol) for response in stream["ports"]]
                leakage = [response(slot_index, symbol) for response in stream["leakage"]]
                dmrs = symbol in setup.dmrs_symbols()
                row = samples[stream["index"]][symbol]
                for k in range(model.TONES):
                    if dmrs and k % 2 == 0:
                        d = pilot_symbol(pilot_dmrs[symbol][k])
                        cover = 1 - 2 * ((k // 2) % 2)
                        value = (ports[0][k] + cover * ports[1][k]) * d
                    else:
                        value = ports[0][k] * layers[symbol][0][k] + ports[1][k] * layers[symbol][1][k]
                    if setup.carries_crs(symbol, k):
                        crs_port = ((k - setup.crs_low) // 3) % 2
                        value += stream["leakage_level"] * leakage[crs_port][k] * \
                            pilot_symbol(pilot_crs[symbol][k])
                    value += complex_gauss(rng, noise_power)
                    value *= case.level
                    row[k] = (quantize(value.real, statistics), quantize(value.imag, statistics))
    return samples


# full-scale samples y = (-2048, -2048) on every stream, at a DMRS tone of symbol A whose pilot
# has dI = -1 and at a CRS tone of symbol B whose CRS has qI = -1 and whose pilot has dI = +1.
# each gives a sum of +4096, which saturates to +4095, at pilot removal alone or at CRS
# extraction alone
FULL_SCALE_FROM = 600


def full_scale_tones(setup, slot_number):
    pilot_dmrs, pilot_crs = model.slot_pilots(setup, slot_number)
    symbol_a, symbol_b = setup.dmrs_symbols()
    dmrs = next(k for k in range(FULL_SCALE_FROM, model.TONES, 2)
                if pilot_dmrs[symbol_a][k] & 1 and not setup.carries_crs(symbol_a, k))
    crs = next(k for k in range(FULL_SCALE_FROM, model.TONES, 2)
               if setup.carries_crs(symbol_b, k) and pilot_crs[symbol_b][k] & 1 and not pilot_dmrs[symbol_b][k] & 1)
    return [(symbol_a, dmrs), (symbol_b, crs)]


def place_full_scale(samples, setup, slot_number):
    for symbol, k in full_scale_tones(setup, slot_number):
        for stream in samples:
            stream[symbol][k] = (-FULL_SCALE - 1, -FULL_SCALE - 1)


def quantize(value, statistics):
    sample = round(value)
    if abs(sample) > FULL_SCALE:
        statistics["clipped"] += 1
        sample = FULL_SCALE if sample > 0 else -FULL_SCALE
    statistics["samples"] += 1
    return sample


def make_carriers(rng, case):
    carriers = []
    for carrier in range(2):
        streams = []
        for antenna in range(4):
            streams.append({
                "index": 4 * carrier + antenna,
                "ports": [channel_response(random_channel(rng, 4, 2.0, 12.0, case.doppler_hz))
                          for _ in range(model.PORTS)],
                "leakage": [channel_response(random_channel(rng, 3, 8.0, 16.0, case.doppler_hz))
                            for _ in range(2)],
                "leakage_level": uniform(rng, 0.3, 0.9),
            })
        carriers.append({"streams": streams})
    return carriers


# case files

def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def run_model(leading, later, beats):
    """The model's output, with the later writes landing during the first slot."""
    block = model.Freshet()
    for address, data in leading:
        block.write(address, data)
    slot_beats = model.SYMBOLS * model.TONES
    output = block.run(beats[:slot_beats])
    for address, data in later:
        block.write(address, data)
    if len(beats) > slot_beats:
        output += block.run(beats[slot_beats:])
    return block, output


def make_case(case, folder):
    rng = random.Random(case.seed)
    block = model.Freshet()
    for address, data in case.configuration:
        block.write(address, data)
    slots = [block.start_slot()]
    for address, data in case.later:
        block.write(address, data)
    while len(slots) < case.slots:
        slots.append(block.start_slot())

    priors = draw_priors(rng)
    leading, later = register_writes(case, table_words(case, [setup for _, setup in slots], priors))
    carriers = make_carriers(rng, case)

    statistics = {"samples": 0, "clipped": 0}
    beats = []
    for slot_index, (slot_number, setup) in enumerate(slots):
        samples = slot_samples(rng, case, setup, slot_index, slot_number, carriers, statistics)
        if case.full_scale and slot_index == 0:
            place_full_scale(samples, setup, slot_number)
        beats += slot_beats(samples)

    block, output = run_model(leading, later, beats)

    missing = [name for name in case.required if not block.coverage[name]]
    if missing:
        raise SystemExit("case %s does not reach: %s" % (case.name, ", ".join(missing)))

    write_case_files(folder, beats, [model.format_beat(beat) for beat in output], leading, later)
    if case.pilots:
        write_lines(folder / "pilots.hex", [line for pilots in block.pilots for line in pilot_lines(*pilots)])
    return block.coverage, statistics


def pilot_lines(pilot_dmrs, pilot_crs):
    return ["%02x" % ((k == 0) << 6 | (l == 0 and k == 0) << 5 | pilot_crs[l][k] << 2 | pilot_dmrs[l][k])
            for l in range(model.SYMBOLS) for k in range(model.TONES)]


def slot_beats(samples):
    beats = []
    for symbol in range(model.SYMBOLS):
        for k in range(model.TONES):
            data = model.lane_word([samples[lane][symbol][k] for lane in range(model.STREAMS)])
            beats.append((int(symbol == 0 and k == 0), int(k == model.TONES - 1), data))
    return beats


def unchecked_beat(tuser, tlast):
    return "%049x" % ((1 << 194) | (tuser << 193) | (tlast << 192))


def write_case_files(folder, beats, output_lines, leading, later):
    writes = leading + later
    folder.mkdir(parents=True, exist_ok=True)
    write_lines(folder / "lengths.hex", ["%08x" % len(beats), "%08x" % len(output_lines),
                                         "%08x" % len(writes), "%08x" % len(leading)])
    write_lines(folder / "registers.hex", ["%04x%08x" % write for write in writes])
    write_lines(folder / "fft.hex", [model.format_beat(beat) for beat in beats])
    write_lines(folder / "expected.hex", output_lines)


# slots cut short or run long between regular ones: the beats that a slot
# has, or None for 14 x 1,272
SLOT_LENGTHS = [None, 7 * model.TONES + 500, None, model.SYMBOLS * model.TONES + 700, None,
                2 * model.TONES + 301, None]

# the third slot, a regular one, follows slot 9 and must be slot 0
SLOT_LENGTH_FIRST = 8


def make_slot_length(folder):
    case = Case("slot_length", seed=4004, configuration=[(model.SLOT, SLOT_LENGTH_FIRST)], tap_classes=[0],
                doppler_hz=80.0, snr_db=27.0, level=540.0, required=COMMON_COVERAGE, slots=len(SLOT_LENGTHS))
    rng = random.Random(case.seed)
    block = model.Freshet()
    priors = draw_priors(rng)
    leading, _ = register_writes(case, table_words(case, [model.Setup(block.registers)], priors))
    for address, data in leading:
        block.write(address, data)
    carriers = make_carriers(rng, case)

    statistics = {"samples": 0, "clipped": 0}
    beats = []
    output_lines = []
    pilots = []
    for slot_index, length in enumerate(SLOT_LENGTHS):
        slot_number, setup = block.start_slot()
        whole = slot_beats(slot_samples(rng, case, setup, slot_index, slot_number, carriers, statistics))
        if length is None:
            output = block.run_slot(whole, slot_number, setup)
            output_lines += [model.format_beat(beat) for beat in output]
            pilots += pilot_lines(*block.pilots[-1])
            beats += whole
            continue

        # a long slot goes on with symbol 13's samples, without fft_tlast
        extra = [(0, 0, data) for _, _, data in whole[-model.TONES:]]
        cut = (whole + extra)[:length]
        count = model.irregular_slot_outputs(length, setup)
        output_lines += [unchecked_beat(*model.framing(n // (2 * model.TONES), (n // 2) % model.TONES, n % 2))
                         for n in range(count)]
        pilots += ["10"] * length
        beats += cut

    missing = [name for name in case.required if not block.coverage[name]]
    if missing:
        raise SystemExit("case %s does not reach: %s" % (case.name, ", ".join(missing)))
    write_case_files(folder, beats, output_lines, leading, [])
    write_lines(folder / "pilots.hex", pilots)
    return block.coverage, statistics


# DMRS written close to a slot start, alternately to two values that both
# the generators and the partitions use (N_ID and n_SCID, l_A and l_B)
SLOT_START_DMRS = [(0x0123 << 16) | (11 << 4) | 2, (0x0456 << 16) | (1 << 8) | (12 << 4) | 3]
SLOT_START_TRIALS = 6


def make_slot_start_write(folder, trials=SLOT_START_TRIALS):
    case = Case("slot_start_write", seed=5005, configuration=[(model.DMRS, SLOT_START_DMRS[0])],
                tap_classes=[0], doppler_hz=80.0, snr_db=27.0, level=540.0, required=[], slots=1)
    rng = random.Random(case.seed)
    block = model.Freshet()
    priors = draw_priors(rng)
    for address, data in case.configuration:
        block.write(address, data)
    setup = model.Setup(block.registers)
    leading, _ = register_writes(case, table_words(case, [setup], priors))
    for address, data in leading:
        block.write(address, data)
    carriers = make_carriers(rng, case)
    statistics = {"samples": 0, "clipped": 0}
    beats = slot_beats(slot_samples(rng, case, setup, 0, 0, carriers, statistics))

    # slot s replays the same beats; its old value is the one written near
    # slot s - 1, its new value the one written near slot s
    values = [SLOT_START_DMRS[s % 2] for s in range(trials + 1)]
    signatures = {}
    lines = []
    for slot in range(trials + 1):
        pair = []
        for value in (values[max(slot - 1, 0)], values[slot]):
            if (slot, value) not in signatures:
                registers = dict(block.registers)
                registers[model.DMRS] = value
                output = block.run_slot(beats, slot % model.SLOTS_PER_FRAME, model.Setup(registers))
                signatures[(slot, value)] = model.slot_signature(output)
            pair.append(signatures[(slot, value)])
        lines.append("%016x%016x" % tuple(pair))

    trials = [(model.DMRS, value) for value in values[1:]]
    write_case_files(folder, beats, [], leading, trials)
    write_lines(folder / "slot_signatures.hex", lines)
    return block.coverage, statistics


# per-slot registers written close to a slot start, one at a time, on the slot of
# slot_start_write
SWEEP_NUMBER = 6
SWEEP_CONFIGURATION = [
    (model.DMRS, SLOT_START_DMRS[0]),
    (model.CRS_CELL, (0x0891 << 16) | 301),
    (model.CRS_TONES, (1235 << 16) | (36 << 4) | 0),
    (model.FIT, (0 << 16) | 256),
    (model.SLOT, SWEEP_NUMBER),
]
# SLOT alternates between 4 and 9 in its own sweep. A trial slot that misses its write gets
# the number written for the trial before, or one or two past the number of the slot before
# it, and neither is the number written for it under any condition
SWEEP_LATER = [
    (model.DMRS, (0x0456 << 16) | (1 << 8) | (12 << 4) | 3),
    (model.CRS_CELL, (0x0805 << 16) | 77),
    (model.CRS_TONES, (1200 << 16) | (40 << 4) | 2),
    (model.FIT, (2 << 16) | 1792),
    (model.SLOT, 4),
    (model.SLOT, 9),
]
SWEEP_OLD = 0
SWEEP_RESET = 5
SWEEP_JOBS = 4

sweep_input = None


def sweep_signature(job):
    registers, slot_number = job
    beats, table = sweep_input
    block = model.Freshet()
    block.table = list(table)
    return model.slot_signature(block.run_slot(beats, slot_number, model.Setup(registers)))


def make_slot_start_sweep(folder):
    global sweep_input
    case = Case("slot_start_sweep", seed=5005, configuration=SWEEP_CONFIGURATION, tap_classes=[0, 2],
                doppler_hz=80.0, snr_db=27.0, level=540.0, required=[], slots=1)

    # the random draws of slot_start_write, so that its fft.hex is this case's input
    rng = random.Random(case.seed)
    priors = draw_priors(rng)
    block = model.Freshet()
    for address, data in case.configuration:
        block.write(address, data)
    leading, _ = register_writes(case, table_words(case, [model.Setup(block.registers)], priors))
    for address, data in leading:
        block.write(address, data)
    carriers = make_carriers(rng, case)
    statistics = {"samples": 0, "clipped": 0}
    played = dict(model.RESET_VALUES)
    played[model.DMRS] = SLOT_START_DMRS[0]
    beats = slot_beats(slot_samples(rng, case, model.Setup(played), 0, 0, carriers, statistics))

    # configuration 0 at every slot number, each new value at the sweep's number, reset values
    jobs = []
    for number in range(model.SLOTS_PER_FRAME):
        jobs.append((SWEEP_OLD, number, dict(block.registers)))
    for index, (address, data) in enumerate(SWEEP_LATER[:4]):
        registers = dict(block.registers)
        registers[address] = data & model.REGISTER_MASKS[address]
        for number in (SWEEP_NUMBER - 1, SWEEP_NUMBER):
            jobs.append((index + 1, number, registers))
    for number in range(2):
        jobs.append((SWEEP_RESET, number, dict(model.RESET_VALUES)))

    sweep_input = (beats, block.table)
    with multiprocessing.get_context("fork").Pool(SWEEP_JOBS) as pool:
        signatures = pool.map(sweep_signature, [(registers, number) for _, number, registers in jobs])
    sweep_input = None

    folder.mkdir(parents=True, exist_ok=True)
    writes = leading + SWEEP_LATER
    write_lines(folder / "lengths.hex", ["%08x" % len(beats), "%08x" % 0, "%08x" % len(writes), "%08x" % len(leading)])
    write_lines(folder / "registers.hex", ["%04x%08x" % write for write in writes])
    write_lines(folder / "signature_table.hex",
                ["%02x%02x%016x" % (configuration, number, signature)
                 for (configuration, number, _), signature in zip(jobs, signatures)])
    return block.coverage, statistics


def make_bist(folder):
    folder.mkdir(parents=True, exist_ok=True)
    signature = model.bist_signature()
    write_lines(folder / "signatures.hex", ["%08x" % signature] * model.STREAMS)
    return signature


def make_all(target, verbose):
    target.mkdir(parents=True, exist_ok=True)
    (target / "README.rst").write_text(README)
    for case in CASE_LIST:
        started = time.monotonic()
        coverage, statistics = make_case(case, target / case.name)
        if verbose:
            shifts = sorted(int(name.split()[1]) for name in coverage if name.startswith("shift"))
            print("%s: %.1f s, %d of %d samples clipped, shifts %s, %d sat16, %d sat12" % (
                case.name, time.monotonic() - started, statistics["clipped"],
                statistics["samples"], shifts, coverage["sat16"], coverage["sat12"]))
    for name, make in (("slot_length", make_slot_length), ("slot_start_write", make_slot_start_write),
                       ("slot_start_sweep", make_slot_start_sweep)):
        started = time.monotonic()
        coverage, statistics = make(target / name)
        if verbose:
            print("%s: %.1f s, %d of %d samples clipped, %d sat16, %d sat12" % (
                name, time.monotonic() - started, statistics["clipped"], statistics["samples"],
                coverage["sat16"], coverage["sat12"]))
    signature = make_bist(target / "bist")
    if verbose:
        print("bist: signature %08x" % signature)


def differences(reference, candidate):
    names = {path.relative_to(reference) for path in reference.rglob("*") if path.is_file()}
    names |= {path.relative_to(candidate) for path in candidate.rglob("*") if path.is_file()}
    changed = []
    for name in sorted(names):
        left = reference / name
        right = candidate / name
        if not left.is_file() or not right.is_file() or left.read_bytes() != right.read_bytes():
            changed.append(str(name))
    return changed


def recompute(folder, grid):
    lengths = model.read_hex(folder / "lengths.hex")
    writes, beats = model.read_case(folder)
    block, output = run_model(writes[:lengths[3]], writes[lengths[3]:], beats)
    expected = (folder / "expected.hex").read_text().split()
    mismatches = sum(1 for line, beat in zip(expected, output) if line != model.format_beat(beat))
    mismatches += abs(len(expected) - len(output))

    if grid:
        lines = []
        for slot_number, grids in block.grids:
            for stream, words in enumerate(grids):
                for address, word in enumerate(words):
                    lines.append("%d %d %03d %032x" % (slot_number, stream, address, word))
        grid.write_text("\n".join(lines) + "\n")

    print("%s: %d output beats, %d differ from expected.hex" % (folder, len(output), mismatches))
    return 1 if mismatches else 0


def main():
    parser = argparse.ArgumentParser(description="Write the bench's test cases.")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and compare with the cases")
    parser.add_argument("--output", type=pathlib.Path, default=CASES,
                        help="folder to write (default tests/cases)")
    parser.add_argument("--recompute", metavar="CASE", type=pathlib.Path,
                        help="recompute one case's output and compare it with expected.hex")
    parser.add_argument("--grid", metavar="FILE", type=pathlib.Path,
                        help="with --recompute, write the pilot-grid words of every slot and stream")
    args = parser.parse_args()

    if args.recompute:
        return recompute(args.recompute, args.grid)

    started = time.monotonic()
    if not args.check:
        make_all(args.output, verbose=True)
        print("written to %s in %.1f s" % (args.output, time.monotonic() - started))
        return 0

    with tempfile.TemporaryDirectory() as scratch:
        fresh = pathlib.Path(scratch) / "cases"
        make_all(fresh, verbose=False)
        changed = differences(args.output, fresh)
    if changed:
        print("cases differ from the generator: %s" % ", ".join(changed))
        return 1
    print("cases match the generator (%.1f s)" % (time.monotonic() - started))
    return 0


if __name__ == "__main__":
    sys.exit(main())
