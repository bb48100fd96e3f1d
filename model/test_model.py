import random
import sys
import unittest

import freshet_model as model


def gold_by_registers(c_init, length):
    x1 = 1
    x2 = c_init
    bits = []
    for n in range(1600 + length):
        if n >= 1600:
            bits.append((x1 ^ x2) & 1)
        x1 = (x1 >> 1) | ((((x1 >> 3) ^ x1) & 1) << 30)
        x2 = (x2 >> 1) | ((((x2 >> 3) ^ (x2 >> 2) ^ (x2 >> 1) ^ x2) & 1) << 30)
    return bits


class Setup:
    symbol_a = 2
    symbol_b = 11


class Sequences(unittest.TestCase):

    def test_gold_matches_shift_registers(self):
        for c_init in (0, 1, 0x2AAAAAAA, 0x7FFFFFFF, model.dmrs_c_init(7, 11, 0x1234, 1)):
            self.assertEqual(model.gold_sequence(c_init, 1272), gold_by_registers(c_init, 1272))

    def test_c_init(self):
        self.assertEqual(model.dmrs_c_init(0, 2, 0, 0), 3 << 17)
        self.assertEqual(model.dmrs_c_init(1, 0, 1, 1), ((15 * 3) << 17) + 3)
        self.assertEqual(model.crs_c_init(0, 0, 0), (8 << 10) + 1)
        self.assertEqual(model.crs_c_init(13, 8, 5), ((7 * 8 + 2) * 11 << 10) + 11)

    def test_crs_index(self):
        registers = dict(model.RESET_VALUES)
        setup = model.Setup(registers)
        pilot_dmrs, pilot_crs = model.slot_pilots(setup, 3)
        bits = model.gold_sequence(model.crs_c_init(3, 4, 0), 2 * 210)
        self.assertEqual(pilot_crs[4][36], bits[20] | bits[21] << 1)
        self.assertEqual(pilot_crs[4][1233], bits[418] | bits[419] << 1)
        self.assertEqual(pilot_crs[4][37], 0)
        self.assertEqual(pilot_crs[4][1236], 0)
        self.assertTrue(all(value == 0 for value in pilot_dmrs[3]))


class Ingest(unittest.TestCase):

    def test_despread_separates_ports(self):
        channel = [(37, -12), (-5, 21)]
        setup = model.Setup(dict(model.RESET_VALUES))
        pilots = [random.Random(5).randrange(4) for _ in range(model.TONES)]
        samples = []
        for k in range(model.TONES):
            d = complex(1 - 2 * (pilots[k] & 1), 1 - 2 * (pilots[k] >> 1 & 1))
            cover = 1 - 2 * ((k // 2) % 2)
            y = (complex(*channel[0]) + cover * complex(*channel[1])) * d
            samples.append((int(y.real), int(y.imag)))
        pilot_free, _, _, flags = model.ingest_symbol(samples, pilots, [0] * model.TONES, 2, setup)
        ports = model.despread(pilot_free)
        for j in range(model.PAIRS):
            self.assertEqual(ports[0][j], (4 * channel[0][0], 4 * channel[0][1]))
            self.assertEqual(ports[1][j], (4 * channel[1][0], 4 * channel[1][1]))
        self.assertFalse(any(flags))

    def test_leakage_code(self):
        setup = model.Setup(dict(model.RESET_VALUES))
        for dmrs_bits in range(4):
            for crs_bits in range(4):
                samples = [(0, 0)] * model.TONES
                _, _, codes, flags = model.ingest_symbol(
                    samples, [dmrs_bits] * model.TONES, [crs_bits] * model.TONES, 11, setup)
                d = complex(1 - 2 * (dmrs_bits & 1), 1 - 2 * (dmrs_bits >> 1))
                q = complex(1 - 2 * (crs_bits & 1), 1 - 2 * (crs_bits >> 1))
                g = d.conjugate() * q / 2
                self.assertEqual(flags[18], 1)
                self.assertEqual(codes[18], (int(g.real), int(g.imag)))
                self.assertEqual(codes[19], (0, 0))

    def test_full_scale_saturates(self):
        setup = model.Setup(dict(model.RESET_VALUES))
        samples = [(-2048, -2048)] * model.TONES
        removed = {0: (-4096, 0), 1: (0, 4095), 2: (0, -4096), 3: (4095, 0)}
        for dmrs_bits, crs_bits in ((1, 3), (3, 1), (0, 2), (2, 0)):
            pilot_free, crs_obs, _, _ = model.ingest_symbol(
                samples, [dmrs_bits] * model.TONES, [crs_bits] * model.TONES, 11, setup)
            self.assertEqual(pilot_free[18], removed[dmrs_bits])
            self.assertEqual(crs_obs[18], removed[crs_bits])


class Fit(unittest.TestCase):

    def test_seed_table(self):
        self.assertEqual(len(model.SEED), 128)
        self.assertEqual(model.SEED[:2] + model.SEED[-1:], [2040, 2024, 1026])

    def test_coefficients(self):
        self.assertEqual(model.fit_coefficients(256, 0, 1), (2047, 1023, 9))
        self.assertEqual(model.fit_coefficients(8, 0, 1), model.fit_coefficients(16, 0, 1))
        self.assertEqual(model.reciprocal(6000), (1398, 12))

    def test_reciprocal_accuracy(self):
        for det in range(4096, 1 << 25, 997):
            r, e = model.reciprocal(det)
            self.assertLess(abs(r * det / 2 ** (11 + e) - 1), 2 ** -9.5, det)

    def test_fit_solves_the_system(self):
        rng = random.Random(11)
        codes = [(1, 0), (-1, 0), (0, 1), (0, -1)]
        for _ in range(20000):
            lambda_h = rng.randrange(4096)
            lambda_c = rng.randrange(4096)
            crs = rng.randrange(2)
            u = (rng.randrange(-8192, 8192), rng.randrange(-8192, 8192))
            r = (rng.randrange(-4096, 4096), rng.randrange(-4096, 4096)) if crs else (0, 0)
            code = codes[rng.randrange(4)] if crs else (0, 0)
            ca, cb, shift = model.fit_coefficients(lambda_h, lambda_c, crs)
            estimate = model.fit(u, r, code, ca, cb, shift, model.collections.Counter())

            m00 = 256 + max(lambda_h, 16)
            m11 = 256 + lambda_c
            det = m00 * m11 - 65536 * crs
            u_used = complex(u[0] >> 2, u[1] >> 2) * 4
            r_used = complex(r[0] >> 1, r[1] >> 1) * 2
            exact = 256 * (m11 * u_used - 256 * complex(*code) * r_used) / det
            scale = (ca * abs(u_used) / 4 + cb * abs(r_used) / 2) / 2 ** shift
            for got, want in zip(estimate, (exact.real, exact.imag)):
                want = min(max(want, -32768), 32767)
                self.assertLessEqual(abs(got - want), 2 + scale / 256 + abs(r_used) / 2 ** shift)

    def test_shift_range(self):
        shifts = {model.fit_coefficients(lambda_h, lambda_c, crs)[2]
                  for lambda_h in range(0, 4096, 5) for lambda_c in range(0, 4096, 9)
                  for crs in (0, 1)}
        self.assertTrue(shifts <= set(range(18)))


class Interpolation(unittest.TestCase):

    def test_neighbour_tone(self):
        self.assertEqual([model.neighbour_tone(k) for k in (0, 1, 2, 3, 1270, 1271)],
                         [1, 1, 0, 2, 634, 634])

    def test_unit_tap(self):
        estimates = [[[(16 * m + 7, -16 * m - 9) for m in range(model.DMRS_TONES)]] * 2] * 2
        taps = [(256, 0), (0, 0), (0, 0)]
        for k in (0, 1, 500, 1271):
            got = model.interpolate(estimates, taps, 5, k, 1, Setup(), model.collections.Counter())
            m = k >> 1
            self.assertEqual(got, (m, -m - 1))

    def test_rounding_and_saturation(self):
        coverage = model.collections.Counter()
        estimates = [[[(32767, -32768)] * model.DMRS_TONES] * 2] * 2
        taps = [(511, 0), (0, 0), (0, 0)]
        self.assertEqual(model.interpolate(estimates, taps, 0, 4, 0, Setup(), coverage),
                         (2047, -2048))
        self.assertEqual(coverage["sat12"], 2)
        estimates = [[[(-16, 48)] * model.DMRS_TONES] * 2] * 2
        taps = [(128, 0), (0, 0), (0, 0)]
        self.assertEqual(model.interpolate(estimates, taps, 0, 4, 0, Setup(), coverage), (0, 2))


class Layout(unittest.TestCase):

    def test_grid_word(self):
        estimates = [[[(0, 0)] * model.DMRS_TONES for _ in range(2)] for _ in range(2)]
        estimates[0][1][0] = (-1, 2)
        estimates[1][0][1] = (3, -4)
        words = model.pack_grid(estimates)
        self.assertEqual(words[0], 0xFFFF0002 << 32)
        self.assertEqual(words[318], 0x0003FFFC << 64)

    def test_table_addresses(self):
        self.assertEqual(model.tap_address(6, 0, 0), 320)
        self.assertEqual(model.tap_address(3, 13, 1), 123)
        self.assertEqual([model.prior_address(q) for q in (0, 1, 2, 158)], [128, 384, 129, 207])

    def test_tap_word(self):
        taps = [(-512, 511), (1, -1), (-3, 200)]
        word = model.pack_taps(taps)
        self.assertEqual(word & 0x3FF, 0x200)
        self.assertEqual(word >> 60, 0)
        self.assertEqual(model.unpack_taps(word), taps)

    def test_register_writes(self):
        block = model.Freshet()
        block.write(model.TABLE_ADDR, 511)
        block.write(model.TABLE_LO, 0x89ABCDEF)
        block.write(model.TABLE_HI, 0x01234567)
        self.assertEqual(block.table[511], 0x0123456789ABCDEF)
        self.assertEqual(block.registers[model.TABLE_ADDR], 0)
        block.write(model.SLOT, 8)
        self.assertEqual([block.start_slot()[0] for _ in range(4)], [8, 9, 0, 1])
        block.write(model.SLOT, 30)
        self.assertEqual([block.start_slot()[0] for _ in range(3)], [30, 31, 0])


class FaultyMemory(model.GoodMemory):

    def __init__(self, width, address_mask=0x1FF, stuck_bit=None):
        super().__init__(width)
        self.address_mask = address_mask
        self.stuck_bit = stuck_bit

    def write(self, address, word):
        self.words[address & self.address_mask] = word

    def read(self, address):
        word = self.words[address & self.address_mask]
        if self.stuck_bit is not None:
            word |= 1 << self.stuck_bit
        return word


class Bist(unittest.TestCase):

    def test_operation_count(self):
        operations = list(model.march_operations())
        self.assertEqual(len(operations), 5120)
        self.assertEqual(sum(1 for operation in operations if operation[0] == "r"), 2560)

    def test_checkerboard(self):
        self.assertEqual(model.background_word(64, 0, 0, 1), 0xAAAAAAAAAAAAAAAA)
        self.assertEqual(model.background_word(64, 1, 0, 1), 0x5555555555555555)
        self.assertEqual(model.background_word(64, 1, 1, 1), 0xAAAAAAAAAAAAAAAA)

    def test_faults_change_the_signature(self):
        good = model.bist_signature()
        for name, width in model.BIST_MEMORIES:
            for fault in ({"address_mask": 0x1FE}, {"stuck_bit": width - 1}):
                memories = {other: model.GoodMemory(size) for other, size in model.BIST_MEMORIES}
                memories[name] = FaultyMemory(width, **fault)
                self.assertNotEqual(model.bist_signature(memories), good, (name, fault))


class IrregularSlots(unittest.TestCase):

    def test_output_count(self):
        setup = model.Setup(dict(model.RESET_VALUES))
        self.assertEqual(model.irregular_slot_outputs(7 * model.TONES + 500, setup), 0)
        self.assertEqual(model.irregular_slot_outputs(11 * model.TONES, setup), 0)
        self.assertEqual(model.irregular_slot_outputs(12 * model.TONES, setup), 2 * model.SYMBOLS * model.TONES)
        self.assertEqual(model.irregular_slot_outputs(model.SYMBOLS * model.TONES + 700, setup),
                         2 * model.SYMBOLS * model.TONES)
        with self.assertRaises(ValueError):
            model.irregular_slot_outputs(11 * model.TONES + 1, setup)

    def test_signature_sees_every_field(self):
        beats = [(1, 0, 5), (0, 1, 1 << 191)]
        signature = model.slot_signature(beats)
        self.assertNotEqual(model.slot_signature([(0, 0, 5), (0, 1, 1 << 191)]), signature)
        self.assertNotEqual(model.slot_signature([(1, 0, 5), (0, 0, 1 << 191)]), signature)
        self.assertNotEqual(model.slot_signature([(1, 0, 5), (0, 1, 1 << 190)]), signature)
        self.assertNotEqual(model.slot_signature(beats[::-1]), signature)


if __name__ == "__main__":
    unittest.main(argv=sys.argv[:1] + sys.argv[1:])
