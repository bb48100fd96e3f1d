import argparse
import collections
import pathlib
import sys

# slot geometry
SYMBOLS = 14
TONES = 1272
DMRS_TONES = 636
PAIRS = 318
QUADS = 159
STREAMS = 8
PORTS = 2
GRID_WORDS = 636
SLOTS_PER_FRAME = 10

# word widths
SAMPLE_BITS = 12
PILOT_FREE_BITS = 13
DESPREAD_BITS = 14
FIT_BITS = 16
ACC_BITS = 28
TAP_BITS = 10
PRIOR_BITS = 12

GOLD_OFFSET = 1600
CRS_SEQUENCE_OFFSET = 10

# register addresses
CONTROL = 0x0008
DMRS = 0x0010
CRS_CELL = 0x0014
CRS_TONES = 0x0018
SLOT = 0x001C
FIT = 0x0020
TABLE_ADDR = 0x0024
TABLE_LO = 0x0028
TABLE_HI = 0x002C

REGISTER_MASKS = {
    CONTROL: 0x00000001,
    DMRS: 0xFFFF01FF,
    CRS_CELL: 0x3FFF01FF,
    CRS_TONES: 0x07FF7FF3,
    SLOT: 0x0000001F,
    FIT: 0x00070FFF,
    TABLE_ADDR: 0x000001FF,
    TABLE_LO: 0xFFFFFFFF,
    TABLE_HI: 0xFFFFFFFF,
}

RESET_VALUES = {
    CONTROL: 0,
    DMRS: (0 << 16) | (0 << 8) | (11 << 4) | 2,
    CRS_CELL: (0x0891 << 16) | 0,
    CRS_TONES: (1235 << 16) | (36 << 4) | 0,
    SLOT: 0,
    FIT: (0 << 16) | 256,
    TABLE_ADDR: 0,
    TABLE_LO: 0,
    TABLE_HI: 0,
}

TABLE_WORDS = 512

MISR_POLYNOMIALS = {128: 0x87, 64: 0x1B, 32: 0x04C11DB7}


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(max(value, low), high)


def rshift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def leading_one(value):
    return value.bit_length() - 1


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


# gold sequences

def gold_sequence(c_init, length):
    total = GOLD_OFFSET + length
    x1 = [1] + [0] * 30
    x2 = [(c_init >> n) & 1 for n in range(31)]
    for n in range(total - 31):
        x1.append(x1[n + 3] ^ x1[n])
        x2.append(x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n])
    return [x1[GOLD_OFFSET + n] ^ x2[GOLD_OFFSET + n] for n in range(length)]


def dmrs_c_init(slot_number, symbol, n_id, n_scid):
    value = (1 << 17) * (14 * slot_number + symbol + 1) * (2 * n_id + 1)
    value += 2 * n_id + n_scid
    return value % (1 << 31)


def crs_c_init(slot_number, symbol, n_cell):
    lte_slot = 2 * (slot_number % SLOTS_PER_FRAME) + (1 if symbol >= 7 else 0)
    lte_symbol = symbol % 7
    value = (1 << 10) * (7 * (lte_slot + 1) + lte_symbol + 1) * (2 * n_cell + 1)
    value += 2 * n_cell + 1
    return value % (1 << 31)


# configuration

class Setup:
    """Fields of DMRS, CRS_CELL, CRS_TONES and FIT as one slot uses them."""

    def __init__(self, registers):
        dmrs = registers[DMRS]
        crs_cell = registers[CRS_CELL]
        crs_tones = registers[CRS_TONES]
        fit = registers[FIT]
        self.symbol_a = dmrs & 0xF
        self.symbol_b = (dmrs >> 4) & 0xF
        self.n_scid = (dmrs >> 8) & 1
        self.n_id = (dmrs >> 16) & 0xFFFF
        self.n_cell = crs_cell & 0x1FF
        self.crs_mask = (crs_cell >> 16) & 0x3FFF
        self.crs_phase = crs_tones & 0x3
        self.crs_low = (crs_tones >> 4) & 0x7FF
        self.crs_high = (crs_tones >> 16) & 0x7FF
        self.lambda_h = fit & 0xFFF
        self.tap_class = (fit >> 16) & 0x7
        if not self.symbol_a < self.symbol_b < SYMBOLS:
            raise ValueError("DMRS symbols need l_A < l_B <= 13")

    def dmrs_symbols(self):
        return (self.symbol_a, self.symbol_b)

    def carries_crs(self, symbol, tone):
        if not (self.crs_mask >> symbol) & 1:
            return False
        if tone % 3 != self.crs_phase:
            return False
        return self.crs_low <= tone <= self.crs_high


def slot_pilots(setup, slot_number):
    """Pilot bits of every beat of a slot, as both carriers receive them."""
    pilot_dmrs = [[0] * TONES for _ in range(SYMBOLS)]
    pilot_crs = [[0] * TONES for _ in range(SYMBOLS)]

    for symbol in setup.dmrs_symbols():
        c_init = dmrs_c_init(slot_number, symbol, setup.n_id, setup.n_scid)
        bits = gold_sequence(c_init, 2 * DMRS_TONES)
        for m in range(DMRS_TONES):
            pilot_dmrs[symbol][2 * m] = bits[2 * m] | (bits[2 * m + 1] << 1)

    for symbol in range(SYMBOLS):
        tones = [k for k in range(TONES) if setup.carries_crs(symbol, k)]
        if not tones:
            continue
        indices = {k: (k - setup.crs_low) // 6 + CRS_SEQUENCE_OFFSET for k in tones}
        bits = gold_sequence(crs_c_init(slot_number, symbol, setup.n_cell),
                             2 * max(indices.values()) + 2)
        for k in tones:
            i = indices[k]
            pilot_crs[symbol][k] = bits[2 * i] | (bits[2 * i + 1] << 1)

    return pilot_dmrs, pilot_crs


# covariance table layout

def tap_address(tap_class, symbol, parity):
    return 256 * (tap_class >> 2) + 32 * (tap_class & 3) + 2 * symbol + parity


def prior_address(quad):
    return 256 * (quad & 1) + 128 + (quad >> 1)


def pack_taps(taps):
    word = 0
    for n, (tap_i, tap_q) in enumerate(taps):
        word |= to_unsigned(tap_i, TAP_BITS) << (20 * n)
        word |= to_unsigned(tap_q, TAP_BITS) << (20 * n + 10)
    return word


def unpack_taps(word):
    taps = []
    for n in range(3):
        tap_i = wrap(word >> (20 * n), TAP_BITS)
        tap_q = wrap(word >> (20 * n + 10), TAP_BITS)
        taps.append((tap_i, tap_q))
    return taps


def pack_priors(priors):
    word = 0
    for n, prior in enumerate(priors):
        if not 0 <= prior < (1 << PRIOR_BITS):
            raise ValueError("CRS prior out of range")
        word |= prior << (16 * n)
    return word


def unpack_prior(word, n):
    return (word >> (16 * n)) & ((1 << PRIOR_BITS) - 1)


# complex mac lane

def complex_product(coefficient, data):
    a_i, a_q = coefficient
    x_i, x_q = data
    return (a_i * x_i - a_q * x_q, a_i * x_q + a_q * x_i)


def mac_job(steps):
    acc_i, acc_q = complex_product(*steps[0])
    for coefficient, data in steps[1:]:
        product_i, product_q = complex_product(coefficient, data)
        acc_i = saturate(acc_i + product_i, ACC_BITS)
        acc_q = saturate(acc_q + product_q, ACC_BITS)
    return acc_i, acc_q


def check_operand(value, bits=SAMPLE_BITS):
    for part in value:
        if part != wrap(part, bits):
            raise AssertionError("lane operand wider than %d bits" % bits)


# ingest

def ingest_symbol(samples, pilot_dmrs, pilot_crs, symbol, setup, coverage=None):
    """z, r, g and crs of every DMRS tone of one symbol."""
    if coverage is None:
        coverage = collections.Counter()
    pilot_free = []
    crs_obs = []
    codes = []
    flags = []
    for m in range(DMRS_TONES):
        k = 2 * m
        y_i, y_q = samples[k]
        d_i = 1 - 2 * (pilot_dmrs[k] & 1)
        d_q = 1 - 2 * ((pilot_dmrs[k] >> 1) & 1)
        sums = (y_i * d_i + y_q * d_q, y_q * d_i - y_i * d_q)
        pilot_free.append(tuple(saturate(value, PILOT_FREE_BITS) for value in sums))
        coverage["sat13 z"] += pilot_free[-1] != sums

        if setup.carries_crs(symbol, k):
            q_i = 1 - 2 * (pilot_crs[k] & 1)
            q_q = 1 - 2 * ((pilot_crs[k] >> 1) & 1)
            sums = (y_i * q_i + y_q * q_q, y_q * q_i - y_i * q_q)
            crs_obs.append(tuple(saturate(value, PILOT_FREE_BITS) for value in sums))
            coverage["sat13 r"] += crs_obs[-1] != sums
            if d_i * q_i == d_q * q_q:
                codes.append((d_i * q_i, 0))
            else:
                codes.append((0, d_i * q_q))
            flags.append(1)
        else:
            crs_obs.append((0, 0))
            codes.append((0, 0))
            flags.append(0)
    return pilot_free, crs_obs, codes, flags


def despread(pilot_free):
    ports = ([], [])
    for j in range(PAIRS):
        even_i, even_q = pilot_free[2 * j]
        odd_i, odd_q = pilot_free[2 * j + 1]
        ports[0].append((wrap(even_i + odd_i, DESPREAD_BITS), wrap(even_q + odd_q, DESPREAD_BITS)))
        ports[1].append((wrap(even_i - odd_i, DESPREAD_BITS), wrap(even_q - odd_q, DESPREAD_BITS)))
    return ports


# joint fit

SEED = [(1 << 22) // (2056 + 16 * i) for i in range(128)]


def reciprocal(det):
    e = leading_one(det)
    normalized = (det << 11) >> e
    seed = SEED[(normalized >> 4) & 127]
    t = (normalized * seed) >> 11
    r = min((seed * (4096 - t)) >> 11, 2047)
    return r, e


def fit_coefficients(lambda_h, lambda_c, crs):
    m00 = 256 + max(lambda_h, 16)
    m11 = 256 + lambda_c
    det = m00 * m11 - 65536 * crs
    if not 4096 <= det < (1 << 25):
        raise AssertionError("det out of range")
    r, e = reciprocal(det)
    pa = m11 * r
    qa = leading_one(pa) - 10
    ca = pa >> qa
    cb = (128 * r) >> qa
    shift = e + 1 - qa
    if not (1024 <= ca <= 2047 and 0 <= shift <= 17):
        raise AssertionError("coefficient out of range")
    return ca, cb, shift


def fit(despread_obs, crs_obs, code, ca, cb, shift, coverage):
    u_op = (despread_obs[0] >> 2, despread_obs[1] >> 2)
    r_op = (crs_obs[0] >> 1, crs_obs[1] >> 1)
    cg = (-code[0] * cb, -code[1] * cb)
    check_operand(u_op)
    check_operand(r_op)
    check_operand(cg)
    acc = mac_job([((ca, 0), u_op), (cg, r_op)])
    estimate = []
    for part in acc:
        rounded = rshift(part, shift)
        value = saturate(rounded, FIT_BITS)
        if value != rounded:
            coverage["sat16"] += 1
        estimate.append(value)
    return tuple(estimate)


def grid_index(dmrs_symbol, m, port):
    return 1272 * dmrs_symbol + 2 * m + port


def pack_grid(estimates):
    """Pilot-grid words of one slot from estimates[s][p][m]."""
    words = [0] * GRID_WORDS
    for s in range(2):
        for m in range(DMRS_TONES):
            for p in range(PORTS):
                i = grid_index(s, m, p)
                x_i, x_q = estimates[s][p][m]
                value = (to_unsigned(x_i, 16) << 16) | to_unsigned(x_q, 16)
                words[i >> 2] |= value << (32 * (i & 3))
    return words


# interpolation

def neighbour_tone(k):
    m = k >> 1
    m2 = m - 1 if k % 2 == 0 else m + 1
    if m2 == -1:
        return 1
    if m2 == DMRS_TONES:
        return DMRS_TONES - 2
    return m2


def interpolate(estimates, taps, symbol, k, port, setup, coverage):
    m = k >> 1
    m2 = neighbour_tone(k)
    nearer = 0 if 2 * symbol <= setup.symbol_a + setup.symbol_b else 1
    samples = (estimates[0][port][m], estimates[1][port][m], estimates[nearer][port][m2])
    steps = []
    for (tap_i, tap_q), (x_i, x_q) in zip(taps, samples):
        coefficient = (4 * tap_i, 4 * tap_q)
        data = (x_i >> 4, x_q >> 4)
        check_operand(coefficient)
        check_operand(data)
        steps.append((coefficient, data))
    acc = mac_job(steps)
    output = []
    for part in acc:
        rounded = rshift(part, 10)
        value = saturate(rounded, SAMPLE_BITS)
        if value != rounded:
            coverage["sat12"] += 1
        output.append(value)
    return tuple(output)


# partition

def table_word(table, address):
    word = table[address]
    if word is None:
        raise ValueError("table word %d read before it was written" % address)
    return word


def fit_slot(samples, pilot_dmrs, pilot_crs, setup, table, coverage):
    """estimates[s][p][m] of one stream for one slot."""
    estimates = [[[None] * DMRS_TONES for _ in range(PORTS)] for _ in range(2)]
    lambda_h = setup.lambda_h
    if lambda_h < 16:
        coverage["lambda_h clamp"] += 1
    for s, symbol in enumerate(setup.dmrs_symbols()):
        pilot_free, crs_obs, codes, flags = ingest_symbol(
            samples[symbol], pilot_dmrs[symbol], pilot_crs[symbol], symbol, setup, coverage)
        despread_obs = despread(pilot_free)
        for m in range(DMRS_TONES):
            prior_word = table_word(table, prior_address(m >> 2))
            lambda_c = unpack_prior(prior_word, m & 3)
            ca, cb, shift = fit_coefficients(lambda_h, lambda_c, flags[m])
            coverage["shift %d" % shift] += 1
            coverage["g %+d%+dj" % codes[m] if flags[m] else "no crs"] += 1
            for p in range(PORTS):
                estimates[s][p][m] = fit(despread_obs[p][m >> 1], crs_obs[m], codes[m],
                                         ca, cb, shift, coverage)
    return estimates


def output_slot(estimates, setup, table, coverage):
    """Output estimates [l][k][p] of one stream for one slot."""
    result = []
    for symbol in range(SYMBOLS):
        tap_words = [table_word(table, tap_address(setup.tap_class, symbol, parity))
                     for parity in range(2)]
        taps = [unpack_taps(word) for word in tap_words]
        row = []
        for k in range(TONES):
            if k in (0, TONES - 1):
                coverage["m2 clamp"] += 1
            row.append([interpolate(estimates, taps[k & 1], symbol, k, p, setup, coverage)
                        for p in range(PORTS)])
        result.append(row)
    return result


# block

def lane_sample(data, lane):
    word = data >> (24 * lane)
    return (wrap(word >> 12, SAMPLE_BITS), wrap(word, SAMPLE_BITS))


def lane_word(samples):
    data = 0
    for lane, (value_i, value_q) in enumerate(samples):
        word = (to_unsigned(value_i, SAMPLE_BITS) << 12) | to_unsigned(value_q, SAMPLE_BITS)
        data |= word << (24 * lane)
    return data


class Freshet:
    """The block as the bench sees it: register writes, then beats in, beats out."""

    def __init__(self):
        self.registers = dict(RESET_VALUES)
        self.table = [None] * TABLE_WORDS
        self.next_slot = 0
        self.coverage = collections.Counter()
        self.grids = []
        self.pilots = []

    def write(self, address, data):
        if address not in REGISTER_MASKS:
            return
        data &= REGISTER_MASKS[address]
        self.registers[address] = data
        if address == SLOT:
            self.next_slot = data
        elif address == TABLE_HI:
            word = (data << 32) | self.registers[TABLE_LO]
            self.table[self.registers[TABLE_ADDR]] = word
            self.registers[TABLE_ADDR] = (self.registers[TABLE_ADDR] + 1) % TABLE_WORDS

    def start_slot(self):
        slot_number = self.next_slot
        # a written number of 10 to 31 counts on to 31 and wraps to 0, as the slot counter does
        self.next_slot = 0 if slot_number == SLOTS_PER_FRAME - 1 else (slot_number + 1) & 31
        return slot_number, Setup(self.registers)

    def run(self, beats):
        """beats: (tuser, tlast, tdata) in order; returns the output beats."""
        if not self.registers[CONTROL] & 1:
            raise ValueError("CONTROL.ENABLE is 0")
        output = []
        for slot_beats in split_slots(beats):
            slot_number, setup = self.start_slot()
            output.extend(self.run_slot(slot_beats, slot_number, setup))
        return output

    def run_slot(self, slot_beats, slot_number, setup):
        pilot_dmrs, pilot_crs = slot_pilots(setup, slot_number)
        self.pilots.append((pilot_dmrs, pilot_crs))
        per_stream = []
        grids = []
        for lane in range(STREAMS):
            samples = [[lane_sample(slot_beats[l * TONES + k][2], lane) for k in range(TONES)]
                       for l in range(SYMBOLS)]
            estimates = fit_slot(samples, pilot_dmrs, pilot_crs, setup, self.table,
                                 self.coverage)
            grids.append(pack_grid(estimates))
            per_stream.append(output_slot(estimates, setup, self.table, self.coverage))
        self.grids.append((slot_number, grids))

        output = []
        for symbol in range(SYMBOLS):
            for k in range(TONES):
                for p in range(PORTS):
                    first, last = framing(symbol, k, p)
                    data = lane_word([per_stream[lane][symbol][k][p] for lane in range(STREAMS)])
                    output.append((first, last, data))
        return output


def irregular_slot_outputs(beats, setup):
    """Output beats of a slot that is not 14 x 1,272 beats long.

    Its estimates are undefined, but a partition emits them only once both
    DMRS symbols were fitted, so the slot gives either a whole slot of output
    beats or none. A slot that ends inside symbol B has no defined count.
    """
    if beats == SYMBOLS * TONES:
        raise ValueError("a slot of regular length")
    if beats >= (setup.symbol_b + 1) * TONES:
        return 2 * SYMBOLS * TONES
    if beats <= setup.symbol_b * TONES:
        return 0
    raise ValueError("a slot that ends inside its second DMRS symbol")


def framing(symbol, k, p):
    """eq_tuser and eq_tlast of an output beat."""
    return int(symbol == 0 and k == 0 and p == 0), int(k == TONES - 1 and p == 1)


# FNV-1a over the 64-bit words of each output beat, low word first, as the
# bench folds a slot's output
SIGNATURE_START = 0xCBF29CE484222325
SIGNATURE_PRIME = 0x100000001B3


def slot_signature(output):
    signature = SIGNATURE_START
    for tuser, tlast, data in output:
        value = (tuser << 193) | (tlast << 192) | data
        for word in range(4):
            signature ^= (value >> (64 * word)) & 0xFFFFFFFFFFFFFFFF
            signature = (signature * SIGNATURE_PRIME) & 0xFFFFFFFFFFFFFFFF
    return signature


def split_slots(beats):
    slots = []
    for index, (tuser, tlast, _) in enumerate(beats):
        if tuser:
            slots.append([])
        elif not slots:
            raise ValueError("stream does not start with fft_tuser")
        slots[-1].append(beats[index])
    for slot in slots:
        if len(slot) != SYMBOLS * TONES:
            raise ValueError("a slot of %d beats" % len(slot))
        for index, (_, tlast, _) in enumerate(slot):
            if bool(tlast) != (index % TONES == TONES - 1):
                raise ValueError("fft_tlast not on the last tone of a symbol")
    return slots


# memory bist

MARCH_ELEMENTS = [
    (+1, (("w", 0),)),
    (+1, (("r", 0), ("w", 1))),
    (+1, (("r", 1), ("w", 0))),
    (-1, (("r", 0), ("w", 1))),
    (-1, (("r", 1), ("w", 0))),
    (+1, (("r", 0),)),
]

BIST_MEMORIES = (("grid0", 128), ("grid1", 128), ("grid2", 128), ("cov0", 64), ("cov1", 64))


def march_operations(depth=256):
    for checker in (0, 1):
        for direction, operations in MARCH_ELEMENTS:
            addresses = range(depth) if direction > 0 else range(depth - 1, -1, -1)
            for address in addresses:
                for operation, value in operations:
                    yield operation, address, value, checker


def background_word(width, address, value, checker):
    ones = (1 << width) - 1
    if not checker:
        return ones if value else 0
    pattern = sum(1 << b for b in range(width) if (address + b) % 2)
    return pattern ^ ones if value else pattern


def misr_step(state, data, width):
    feedback = MISR_POLYNOMIALS[width] if (state >> (width - 1)) & 1 else 0
    return (((state << 1) & ((1 << width) - 1)) ^ feedback) ^ data


class GoodMemory:
    def __init__(self, width, depth=256):
        self.width = width
        self.words = [0] * depth

    def write(self, address, word):
        self.words[address] = word

    def read(self, address):
        return self.words[address]


def bist_signature(memories=None):
    """Signature of one partition; memories maps a name to a memory object."""
    if memories is None:
        memories = {name: GoodMemory(width) for name, width in BIST_MEMORIES}
    states = {name: 0 for name, _ in BIST_MEMORIES}
    for operation, address, value, checker in march_operations():
        for name, width in BIST_MEMORIES:
            memory = memories[name]
            if operation == "w":
                memory.write(address, background_word(width, address, value, checker))
            else:
                states[name] = misr_step(states[name], memory.read(address), width)

    signature = 0
    for name, width in BIST_MEMORIES:
        for chunk in range(width // 32):
            signature = misr_step(signature, (states[name] >> (32 * chunk)) & 0xFFFFFFFF, 32)
    return signature


# case files

def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


def read_case(folder):
    folder = pathlib.Path(folder)
    writes = [(value >> 32, value & 0xFFFFFFFF) for value in read_hex(folder / "registers.hex")]
    beats = [((value >> 193) & 1, (value >> 192) & 1, value & ((1 << 192) - 1))
             for value in read_hex(folder / "fft.hex")]
    return writes, beats


def format_beat(beat):
    tuser, tlast, data = beat
    return "%049x" % ((tuser << 193) | (tlast << 192) | data)


def run_case(folder):
    writes, beats = read_case(folder)
    block = Freshet()
    for address, data in writes:
        block.write(address, data)
    return block, block.run(beats)


def main():
    parser = argparse.ArgumentParser(description="Recompute a case's expected output.")
    parser.add_argument("case", help="case folder with registers.hex and fft.hex")
    parser.add_argument("--grid", metavar="FILE",
                        help="write the pilot-grid words of every slot and stream")
    args = parser.parse_args()

    folder = pathlib.Path(args.case)
    block, output = run_case(folder)
    expected = (folder / "expected.hex").read_text().split()
    mismatches = sum(1 for line, beat in zip(expected, output) if line != format_beat(beat))
    mismatches += abs(len(expected) - len(output))

    if args.grid:
        lines = []
        for slot_number, grids in block.grids:
            for stream, words in enumerate(grids):
                for address, word in enumerate(words):
                    lines.append("%d %d %03d %032x" % (slot_number, stream, address, word))
        pathlib.Path(args.grid).write_text("\n".join(lines) + "\n")

    print("%s: %d output beats, %d differ from expected.hex" % (folder, len(output), mismatches))
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main())
