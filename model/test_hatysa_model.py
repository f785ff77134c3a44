"""Tests of the Hatysa-EQ reference model."""

import cmath
import math
import os
import random
import unittest

import gen_cases
import hatysa_model as hm

CASE_DIRECTORY = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

UNITY_TAP = (hm.UNITY, 0)


# Stimulus and filter bank

class BlockData:
    def __init__(self, x, s):
        self.x = x
        self.s = s


def one_component(amplitude, rng):
    return rng.choice([(amplitude, 0), (-amplitude, 0), (0, amplitude), (0, -amplitude)])


def random_block(rng, sum_amplitude, x_amplitude=2048):
    if isinstance(sum_amplitude, int):
        sum_amplitude = [sum_amplitude] * hm.BINS
    s = [one_component(amplitude, rng) for amplitude in sum_amplitude]
    x = [[(rng.randint(-x_amplitude, x_amplitude - 1), rng.randint(-x_amplitude, x_amplitude - 1))
          for _ in range(hm.BINS)] for _ in range(hm.ELEMENTS)]
    return BlockData(x, s)


def uniform_block(x_even, x_odd, s):
    x = [[x_odd if element % 2 else x_even] * hm.BINS for element in range(hm.ELEMENTS)]
    return BlockData(x, [s] * hm.BINS)


class FilterBank:
    """Taps as the channelizer's filter bank holds them."""

    def __init__(self):
        self.taps = [[hm.ZERO] * hm.BINS for _ in range(hm.ELEMENTS)]
        self.position = None

    def load(self, tap):
        if tap.first:
            self.position = 0
        assert self.position is not None and self.position < hm.BLOCK_BEATS
        bin_index, pair = divmod(self.position, hm.PAIRS)
        self.taps[2 * pair][bin_index] = tap.tap0
        self.taps[2 * pair + 1][bin_index] = tap.tap1
        self.position += 1


def tap_table(taps):
    table = {}
    for position, tap in enumerate(taps):
        assert tap.first == (position == 0)
        bin_index, pair = divmod(position, hm.PAIRS)
        table[2 * pair, bin_index] = tap.tap0
        table[2 * pair + 1, bin_index] = tap.tap1
    return table


class Bench:
    """Drives one model on a running cycle count and feeds a filter bank."""

    def __init__(self, memory_seed=0):
        self.model = hm.HatysaModel(memory_seed)
        self.bank = FilterBank()
        self.cycle = 0

    def image(self, **fields):
        self.cycle += 1
        self.model.copy_image(self.cycle, hm.config_image(**fields))

    def beat(self, data, position, first=None, gap=0, other_sum=None):
        self.cycle += 1 + gap
        bin_index, pair = divmod(position, hm.PAIRS)
        if first is None:
            first = position == 0
        s = data.s[bin_index]
        if pair and other_sum is not None:
            s = other_sum
        tap = self.model.beat(self.cycle, first, data.x[2 * pair][bin_index],
                              data.x[2 * pair + 1][bin_index], s)
        if tap is not None:
            self.bank.load(tap)
        return tap

    def block(self, data, count=hm.BLOCK_BEATS, gap=0, image_after=None, other_sum=None,
              begin=0):
        taps = []
        for position in range(begin, count):
            beat_gap = gap(position) if callable(gap) else gap
            tap = self.beat(data, position, gap=beat_gap, other_sum=other_sum)
            if tap is not None:
                taps.append(tap)
            if image_after is not None and image_after[0] == position:
                self.model.copy_image(self.cycle, hm.config_image(**image_after[1]))
        return taps

    def cut(self, data, position):
        """A snap_first at `position`, then the rest of the block that it begins."""
        taps = [self.beat(data, position, first=True)]
        taps += [self.beat(data, other) for other in range(1, hm.BLOCK_BEATS)]
        return [tap for tap in taps if tap is not None]

    def ring_reset(self, edges):
        for _ in range(edges):
            self.cycle += 1
            self.model.ring_reset(self.cycle)


def memory_taps(model):
    return [[model.memory[element][bin_index][0:2] for bin_index in range(hm.BINS)]
            for element in range(hm.ELEMENTS)]


def bank_copy(bench):
    return [row[:] for row in bench.bank.taps]


def expected_update(taps, blocks, shift, step, exponent):
    """New taps of an integration over `blocks` that reads `taps` by element and bin."""
    table = {}
    for element in range(hm.ELEMENTS):
        for bin_index in range(hm.BINS):
            w = taps[element][bin_index]
            c = hm.ZERO
            for data in blocks:
                c = hm.accumulate(data.x[element][bin_index], data.s[bin_index], w, c, shift)
            table[element, bin_index] = hm.tap_update(w, c, hm.total_shift(step, exponent[bin_index]))
    return table


# Arithmetic

class ArithmeticTest(unittest.TestCase):

    def test_round_half_up(self):
        self.assertEqual(hm.round_shift(3, 1), 2)
        self.assertEqual(hm.round_shift(-3, 1), -1)
        self.assertEqual(hm.round_shift(6, 2), 2)
        self.assertEqual(hm.round_shift(-6, 2), -1)
        self.assertEqual(hm.round_shift(-5, 2), -1)
        self.assertEqual(hm.round_shift(-7, 2), -2)
        self.assertEqual(hm.round_shift(-7, 0), -7)
        self.assertEqual(hm.tap_update((0, 0), (-3, 3), 1), (-1, 2))

    def test_residual_and_product_by_hand(self):
        x = (100, -50)
        self.assertEqual(hm.own_contribution(UNITY_TAP, x), (100 << 14, -50 << 14))
        self.assertEqual(hm.own_contribution((0, hm.UNITY), x), (-50 << 14, -100 << 14))
        r = hm.residual((300, 20), UNITY_TAP, x)
        self.assertEqual(r, (200, 70))
        self.assertEqual(hm.product(x, r), (16500, -17000))

        # conj(w) x with w = j removes (x_q, -x_i)
        self.assertEqual(hm.residual((300, 20), (0, hm.UNITY), x), (350, 120))

    def test_residual_floors(self):
        self.assertEqual(hm.residual((5, 5), (1, 0), (1, 0)), (4, 5))
        self.assertEqual(hm.residual((5, 5), (1, 0), (-1, 0)), (5, 5))

    def test_saturation_of_each_function(self):
        self.assertEqual(hm.scaled_product((500, 0), (1000, 0), UNITY_TAP, 0), (32767, 0))
        self.assertEqual(hm.scaled_product((-500, 0), (1000, 0), UNITY_TAP, 0), (-32768, 0))
        self.assertEqual(hm.scaled_product((500, 0), (1000, 0), UNITY_TAP, 5), (7813, 0))
        self.assertEqual(hm.scaled_product((-500, 0), (1000, 0), UNITY_TAP, 5), (-23437, 0))
        self.assertEqual(hm.accumulate((500, 0), (1000, 0), UNITY_TAP, (30000, -5), 5), (32767, -5))
        self.assertEqual(hm.accumulate((-500, 0), (1000, 0), UNITY_TAP, (-30000, 0), 5), (-32768, 0))
        self.assertEqual(hm.tap_update((32000, -32000), (32767, -32768), 0), (32767, -32768))

        # The residual is wider than the sum and is never clamped
        self.assertEqual(hm.residual((-32768, -32768), (-32768, -32768), (-2048, -2048)),
                         (-40960, -32768))

    def test_beam_power_full_scale(self):
        self.assertEqual(hm.beam_power((-32768, -32768)), 1 << 22)
        self.assertEqual(hm.step_exponent(1 << 22), 11)
        self.assertEqual(hm.power_average(1 << 22, 1 << 22), 1 << 22)
        self.assertEqual(hm.power_average(100, 0), 87)
        self.assertEqual(hm.power_average(0, 100), 12)
        self.assertEqual(hm.step_exponent(0), 0)
        self.assertEqual(hm.step_exponent(4095), 0)
        self.assertEqual(hm.step_exponent(4096), 1)
        self.assertEqual(hm.total_shift(15, 11), 26)
        self.assertEqual(hm.total_shift(25, 11), 31)

    def test_exponent_table(self):
        table = {1024: 0, 2048: 2, 4096: 4, 8192: 6, 16384: 8, 32767: 9}
        for amplitude, exponent in table.items():
            average = hm.beam_power((amplitude, 0))
            for _ in range(8):
                average = hm.power_average(average, hm.beam_power((0, -amplitude)))
            self.assertEqual(hm.step_exponent(average), exponent, amplitude)

    def test_config_image_fields(self):
        self.assertEqual(hm.Config.from_image(1), hm.Config(start=1))
        self.assertEqual(hm.Config.from_image(1 << 1).shift, 1)
        self.assertEqual(hm.Config.from_image(1 << 6).step, 1)
        self.assertEqual(hm.Config.from_image(1 << 10).integration, 1)
        self.assertEqual(hm.Config.from_image(1 << 31).mask, 0x8000)
        self.assertEqual(hm.config_image(start=1, shift=31, step=15, integration=63, mask=0xFFFF),
                         0xFFFFFFFF)


# Findings and control cases

def first_difference(first, second):
    if isinstance(first, dict):
        keys = sorted(set(first) | set(second))
        key = next(k for k in keys if first.get(k) != second.get(k))
        return f"at {key}: {first.get(key)} != {second.get(key)}"
    if len(first) != len(second):
        return f"lengths {len(first)} != {len(second)}"
    index = next(i for i, (a, b) in enumerate(zip(first, second)) if a != b)
    return f"at {index}: {first[index]} != {second[index]}"


class ModelTest(unittest.TestCase):

    def assertSame(self, first, second):
        if first != second:
            self.fail(first_difference(first, second))


class EngineTest(ModelTest):

    def test_r1_beam_at_minus_12_dbfs_adapts(self):
        rng = random.Random(1)
        bench = Bench()
        bench.image(start=1, shift=10, step=0, integration=0)
        bench.block(random_block(rng, 8192))
        taps = tap_table(bench.block(random_block(rng, 8192)))

        self.assertEqual(bench.model.exponent, [6] * hm.BINS)
        increments = [tap[k] - UNITY_TAP[k] for tap in taps.values() for k in range(2)]
        positive = sum(1 for value in increments if value > 0)
        negative = sum(1 for value in increments if value < 0)
        self.assertGreater(positive, 0.4 * len(increments))
        self.assertGreater(negative, 0.4 * len(increments))

    def test_r2_exponents_follow_bins_when_masked(self):
        amplitudes = [1 << (6 + bin_index % 9) for bin_index in range(hm.BINS)]
        expected = [max(0, ((a * a) >> 9).bit_length() - 1 - 11) for a in amplitudes]
        self.assertGreaterEqual(len(set(expected)), 5)

        def run(mask):
            rng = random.Random(2)
            bench = Bench()
            bench.image(start=1, shift=10, step=1, integration=0, mask=mask)
            tables = []
            for _ in range(3):
                tables.append(tap_table(bench.block(random_block(rng, amplitudes))))
            self.assertEqual(bench.model.exponent, expected)
            return tables

        reference = run(0)
        for mask in (0x0001, 0x0003):
            tables = run(mask)
            for table, reference_table in zip(tables, reference):
                for (element, bin_index), tap in table.items():
                    if (mask >> element) & 1:
                        self.assertEqual(tap, hm.ZERO)
                    else:
                        self.assertEqual(tap, reference_table[element, bin_index])

    def test_r3_first_update_after_start_not_oversized(self):
        rng = random.Random(3)
        bench = Bench()
        bench.image(start=1, shift=0, step=0, integration=0)
        bench.block(random_block(rng, 8192))
        taps = tap_table(bench.block(random_block(rng, 8192)))

        self.assertEqual(bench.model.exponent, [6] * hm.BINS)
        largest = max(abs(tap[k] - UNITY_TAP[k]) for tap in taps.values() for k in range(2))
        self.assertEqual(largest, 512)

    def test_r4_phase_error_converges(self):
        rng = random.Random(4)
        element = 5
        gain = [1] * hm.ELEMENTS
        gain[element] = cmath.exp(-1j * math.radians(100))

        def coherent_block(bank):
            x = [[None] * hm.BINS for _ in range(hm.ELEMENTS)]
            s = []
            for bin_index in range(hm.BINS):
                source = 128 * cmath.exp(1j * rng.uniform(0, 2 * math.pi))
                total = [0, 0]
                for e in range(hm.ELEMENTS):
                    value = gain[e] * source
                    xe = (round(value.real), round(value.imag))
                    x[e][bin_index] = xe
                    w = bank.taps[e][bin_index]
                    total[0] += w[0] * xe[0] + w[1] * xe[1]
                    total[1] += w[0] * xe[1] - w[1] * xe[0]
                s.append(tuple(max(-32768, min(32767, (v + (1 << 13)) >> 14)) for v in total))
            return BlockData(x, s)

        def phase_error(bank):
            errors = []
            for bin_index in range(hm.BINS):
                w = complex(*bank.taps[element][bin_index])
                reference = complex(*bank.taps[0][bin_index])
                errors.append(abs(math.degrees(cmath.phase(w / reference / gain[element]))))
            return sum(errors) / len(errors)

        bench = Bench()
        bench.image(start=1, shift=5, step=0, integration=0)
        errors = []
        for _ in range(9):
            bench.block(coherent_block(bench.bank))
            errors.append(phase_error(bench.bank))

        self.assertAlmostEqual(errors[0], 100.0, places=6)
        for before, after in zip(errors, errors[1:]):
            self.assertLess(after, before)
        self.assertLess(errors[-1], 0.4 * errors[0])

    def test_r5_unknown_memory_never_reaches_taps(self):
        def run(memory_seed):
            rng = random.Random(5)
            bench = Bench(memory_seed)
            bench.image(start=1, shift=10, step=2, integration=0, mask=0x8000)
            taps = bench.block(random_block(rng, 4096))
            taps += bench.block(random_block(rng, 4096))
            bench.image(start=1, shift=10, step=2, integration=0, mask=0)
            data = random_block(rng, 4096)
            unmasked = bench.block(data)
            taps += unmasked
            taps += bench.block(random_block(rng, 4096))
            return bench, taps, tap_table(unmasked), data

        bench, taps, unmasked, data = run(11)
        self.assertSame(taps, run(12)[1])
        self.assertEqual(len(taps), 4 * hm.BLOCK_BEATS)
        for position, tap in enumerate(taps[:2 * hm.BLOCK_BEATS]):
            if position % hm.PAIRS == 7:
                self.assertEqual(tap.tap1, hm.ZERO)

        # First tap of element 15 after the mask clears starts from zero
        for bin_index in range(hm.BINS):
            c = hm.accumulate(data.x[15][bin_index], data.s[bin_index], hm.ZERO, hm.ZERO, 10)
            n = hm.total_shift(2, bench.model.exponent[bin_index])
            self.assertEqual(unmasked[15, bin_index], hm.tap_update(hm.ZERO, c, n))

    def test_r6_settings_follow_their_beats(self):
        old = dict(start=1, shift=8, step=6, integration=0, mask=0)
        new = dict(start=1, shift=10, step=2, integration=0, mask=0x0030)

        def run(image_after):
            rng = random.Random(6)
            bench = Bench()
            bench.image(**old)
            bench.block(random_block(rng, 4096))
            bench.block(random_block(rng, 4096))
            last = bench.block(random_block(rng, 4096), image_after=image_after)
            following = bench.block(random_block(rng, 4096))
            return last, following

        late = run((hm.BLOCK_BEATS - 1, new))
        early = run((0, new))
        unchanged = run(None)
        self.assertSame(late[0], unchanged[0])
        self.assertSame(early[0], unchanged[0])
        self.assertSame(late[1], early[1])
        self.assertNotEqual(late[1], unchanged[1])
        table = tap_table(late[1])
        self.assertTrue(all(table[e, b] == hm.ZERO for e in (4, 5) for b in range(hm.BINS)))

    def test_r6_image_on_first_beat_edge_is_not_used(self):
        rng = random.Random(7)
        blocks = [random_block(rng, 4096) for _ in range(3)]

        def run(image_cycle):
            events = [hm.Image(0, hm.config_image(start=1, shift=9, step=3))]
            cycle = 1
            for data in blocks:
                for position in range(hm.BLOCK_BEATS):
                    bin_index, pair = divmod(position, hm.PAIRS)
                    events.append(hm.Beat(cycle, position == 0, data.x[2 * pair][bin_index],
                                          data.x[2 * pair + 1][bin_index], data.s[bin_index]))
                    cycle += 1
            if image_cycle is not None:
                events.append(hm.Image(image_cycle, hm.config_image(start=1, shift=4, step=0)))
            return hm.HatysaModel().run(events)

        last_block_first = 1 + 2 * hm.BLOCK_BEATS
        self.assertSame(run(last_block_first), run(None))
        self.assertNotEqual(run(last_block_first - 1), run(None))

    def test_settings_hold_inside_integration(self):
        def run(change):
            rng = random.Random(21)
            bench = Bench()
            bench.image(start=1, shift=9, step=2, integration=1, mask=0)
            bench.block(random_block(rng, 4096))
            bench.block(random_block(rng, 4096))
            if change:
                bench.image(start=1, shift=6, step=0, integration=0, mask=0x000F)
            else:
                bench.cycle += 1
            inside = bench.block(random_block(rng, 4096))
            following = bench.block(random_block(rng, 4096))
            return inside, following

        changed = run(True)
        unchanged = run(False)
        self.assertEqual(len(changed[0]), hm.BLOCK_BEATS)
        self.assertSame(changed[0], unchanged[0])
        self.assertEqual(len(changed[1]), hm.BLOCK_BEATS)
        self.assertEqual(unchanged[1], [])

    def test_r7_framing_error_on_update_block(self):
        rng = random.Random(8)
        bench = Bench()
        bench.image(start=1, shift=9, step=1, integration=1)
        bench.block(random_block(rng, 4096))
        self.assertEqual(bench.block(random_block(rng, 4096)), [])
        update = random_block(rng, 4096)
        sent = bench.block(update, count=100)
        self.assertEqual(len(sent), 100)
        self.assertIsNone(bench.beat(update, 100, first=True))
        status = bench.model.status()
        self.assertEqual(status & 0x7, 0x5)
        self.assertEqual((status >> 3) & 0x3F, 0)

        # Rest of the early block, and a snap_first inside the holdoff
        junk = random_block(rng, 4096)
        for position in range(1, 30):
            self.assertIsNone(bench.beat(junk, position, first=position == 4))
        memory_before = [row[:] for row in bench.model.memory]

        first = random_block(rng, 4096)
        update = random_block(rng, 4096)
        self.assertEqual(bench.block(first, gap=3), [])
        taps = tap_table(bench.block(update))
        self.assertEqual(len(taps), 2 * hm.BLOCK_BEATS)
        for element in range(hm.ELEMENTS):
            for bin_index in range(hm.BINS):
                w = memory_before[element][bin_index][0:2]
                c = hm.accumulate(first.x[element][bin_index], first.s[bin_index], w, hm.ZERO, 9)
                c = hm.accumulate(update.x[element][bin_index], update.s[bin_index], w, c, 9)
                n = hm.total_shift(1, bench.model.exponent[bin_index])
                self.assertEqual(taps[element, bin_index], hm.tap_update(w, c, n))
        self.assertSame(bench.bank.taps, memory_taps(bench.model))
        self.assertEqual(bench.model.status() >> 16, 1)

    def test_framing_holdoff_is_16_cycles(self):
        def run(gap):
            rng = random.Random(9)
            bench = Bench()
            bench.image(start=1, shift=9)
            data = random_block(rng, 4096)
            self.assertEqual(len(bench.block(data, count=10)), 10)
            bench.beat(data, 10, first=True)
            return len(bench.block(data, gap=lambda position: gap if position == 0 else 0))

        self.assertEqual(run(15), 0)
        self.assertEqual(run(16), hm.BLOCK_BEATS)

    def test_beat_zero_without_first_is_framing_error(self):
        rng = random.Random(10)
        bench = Bench()
        bench.image(start=1, shift=9, integration=1)
        bench.block(random_block(rng, 4096))
        bench.block(random_block(rng, 4096))
        self.assertEqual(bench.model.status() >> 3 & 0x3F, 1)
        bench.beat(random_block(rng, 4096), 0, first=False)
        self.assertEqual(bench.model.status() & 0x1FF, 0x5)
        first = bench.block(random_block(rng, 4096), gap=lambda position: 20 if position == 0 else 0)
        self.assertEqual(first, [])
        self.assertEqual(len(bench.block(random_block(rng, 4096))), hm.BLOCK_BEATS)

    def test_restart_flag_forces_start_block(self):
        def run(stop_first):
            rng = random.Random(11)
            bench = Bench()
            bench.image(start=1, shift=9, integration=3)
            bench.block(random_block(rng, 4096))
            bench.block(random_block(rng, 4096))
            if stop_first:
                bench.image(start=0, shift=9, integration=3)
            bench.image(start=1, shift=9, integration=3)
            self.assertEqual(bool(bench.model.status() & 0x2), stop_first)
            return bench.block(random_block(rng, 4096))

        taps = run(True)
        self.assertEqual(len(taps), hm.BLOCK_BEATS)
        self.assertTrue(all(tap.tap0 == UNITY_TAP and tap.tap1 == UNITY_TAP for tap in taps))
        self.assertEqual(run(False), [])

    def test_start_block_is_configuration_boundary(self):
        rng = random.Random(12)
        bench = Bench()
        bench.image(start=1, shift=9, integration=3, mask=0)
        bench.block(random_block(rng, 4096))
        bench.block(random_block(rng, 4096))
        bench.image(start=0, shift=9, integration=3, mask=0)
        bench.image(start=1, shift=9, integration=0, mask=0x00F0)
        start = tap_table(bench.block(random_block(rng, 4096)))
        update = tap_table(bench.block(random_block(rng, 4096)))

        for (element, bin_index), tap in start.items():
            self.assertEqual(tap, hm.ZERO if 4 <= element <= 7 else UNITY_TAP)
        for (element, bin_index), tap in update.items():
            if 4 <= element <= 7:
                self.assertEqual(tap, hm.ZERO)
        self.assertEqual(len(update), 2 * hm.BLOCK_BEATS)
        self.assertNotEqual(update[0, 0], UNITY_TAP)

    def test_framing_error_in_start_block_repeats_start(self):
        rng = random.Random(13)
        bench = Bench()
        bench.image(start=1, shift=9, integration=0)
        data = random_block(rng, 4096)
        self.assertEqual(len(bench.block(data, count=100)), 100)
        bench.beat(data, 100, first=True)
        self.assertEqual(bench.model.status() & 0x7, 0x6)
        taps = bench.block(random_block(rng, 4096), gap=lambda position: 20 if position == 0 else 0)
        self.assertEqual(len(taps), hm.BLOCK_BEATS)
        self.assertTrue(all(tap.tap0 == UNITY_TAP and tap.tap1 == UNITY_TAP for tap in taps))
        self.assertEqual(bench.model.status() & 0x7, 0x1)
        update = tap_table(bench.block(random_block(rng, 4096)))
        self.assertEqual(len(update), 2 * hm.BLOCK_BEATS)
        self.assertNotEqual(update[0, 0], UNITY_TAP)

    def test_saturation_end_to_end(self):
        bench = Bench()
        bench.image(start=1, shift=0, step=1, integration=1)
        s = (1000, 0)
        bench.block(uniform_block((0, 0), (0, 0), s))
        negative = uniform_block((-500, 0), (-500, 0), s)
        positive = uniform_block((500, 0), (-500, 0), s)
        for data in (negative, positive):
            data.s[63] = (-32768, -32768)
            data.x = [row[:63] + [(0, 0)] for row in data.x]

        self.assertEqual(bench.block(negative), [])
        first_update = tap_table(bench.block(positive))
        for (element, bin_index), tap in first_update.items():
            if bin_index == 63:
                self.assertEqual(tap, UNITY_TAP)
            else:
                self.assertEqual(tap, (0, 0) if element % 2 else UNITY_TAP)
        self.assertEqual(bench.model.power[63], 1 << 22)
        self.assertEqual(bench.model.exponent[63], 11)
        self.assertEqual(bench.model.exponent[0], 0)

        rising = uniform_block((500, 0), (0, 0), s)
        rising.s[63] = (-32768, -32768)
        bench.block(rising)
        second_update = tap_table(bench.block(rising))
        self.assertEqual(second_update[0, 0], (32767, 0))
        self.assertEqual(bench.model.power[63], 1 << 22)

    def test_taps_keep_beat_timing(self):
        rng = random.Random(14)
        bench = Bench()
        bench.image(start=1, shift=9)
        gaps = [rng.choice([0, 0, 1, 2, 5]) for _ in range(2 * hm.BLOCK_BEATS)]
        accepted = []
        taps = []
        for block in range(2):
            data = random_block(rng, 4096)
            for position in range(hm.BLOCK_BEATS):
                tap = bench.beat(data, position, gap=gaps[block * hm.BLOCK_BEATS + position])
                accepted.append(bench.cycle)
                taps.append(tap)
        self.assertSame([tap.cycle for tap in taps], [cycle + 10 for cycle in accepted])
        self.assertSame([tap.first for tap in taps],
                        [position % hm.BLOCK_BEATS == 0 for position in range(len(taps))])

    def test_sum_is_read_on_first_beat_of_bin(self):
        def run(other_sum):
            rng = random.Random(15)
            bench = Bench()
            bench.image(start=1, shift=9, step=2, integration=1)
            taps = []
            for _ in range(5):
                taps += bench.block(random_block(rng, 8192), other_sum=other_sum)
            return taps

        self.assertSame(run((12345, -23456)), run(None))

    def test_stop_drops_blocks(self):
        rng = random.Random(16)
        bench = Bench()
        bench.image(start=1, shift=9, integration=0)
        bench.block(random_block(rng, 4096))
        bench.block(random_block(rng, 4096))
        bench.image(start=0, shift=9, integration=0)
        memory = [row[:] for row in bench.model.memory]
        power = bench.model.power[:]
        self.assertEqual(bench.block(random_block(rng, 4096)), [])
        self.assertSame(bench.model.memory, memory)
        self.assertEqual(bench.model.power, power)
        self.assertEqual(bench.model.status() & 0x3, 0)

        bench.image(start=1, shift=9, integration=0)
        self.assertEqual(bench.model.status() & 0x3, 0x2)
        taps = bench.block(random_block(rng, 4096))
        self.assertTrue(all(tap.tap0 == UNITY_TAP for tap in taps))

    def test_reset_mid_traffic(self):
        def run(memory_seed):
            rng = random.Random(17)
            bench = Bench(memory_seed)
            bench.image(start=1, shift=9, step=1, integration=0)
            bench.block(random_block(rng, 4096))
            bench.block(random_block(rng, 4096), count=200)
            bench.cycle += 1
            bench.model.reset(bench.cycle)
            self.assertEqual(bench.model.status(), 0)
            self.assertEqual(len(bench.model.taps), 2 * hm.BLOCK_BEATS - 312 - 10)
            bench.cycle += 3
            bench.image(start=1, shift=9, step=1, integration=0, mask=0x0100)
            bench.block(random_block(rng, 4096))
            bench.image(start=1, shift=9, step=1, integration=0, mask=0)
            bench.block(random_block(rng, 4096))
            return bench.model.taps

        self.assertSame(run(21), run(22))

    def test_status_counts_blocks_and_updates(self):
        rng = random.Random(18)
        bench = Bench()
        self.assertEqual(bench.model.status(), 0)
        bench.image(start=1, shift=9, integration=2)
        self.assertEqual(bench.model.status(), 0x2)
        data = random_block(rng, 4096)
        bench.block(data, count=5)
        self.assertEqual(bench.model.status(), 0x2)
        bench.block(data, begin=5)
        self.assertEqual(bench.model.status(), 0x1)
        # One product of block 4 saturates
        for block in range(1, 7):
            bench.block(random_block(rng, 4096))
            saturated = hm.SATURATED if block >= 4 else 0
            self.assertEqual(bench.model.status(), 0x1 | (block % 3) << 3 | saturated | (block // 3) << 16)
        self.assertEqual(bench.model.product_saturations, 1)

        bench.image(start=0, shift=9, integration=2)
        bench.image(start=1, shift=9, integration=2)
        self.assertEqual(bench.model.status(), 0x3 | hm.SATURATED | 2 << 16)
        bench.block(random_block(rng, 4096), count=1)
        self.assertEqual(bench.model.status(), 0x2)

    def test_cut_short_seed_block_seeds_again(self):
        rng = random.Random(19)
        bench = Bench()
        bench.image(start=1, shift=9, step=1, integration=0, mask=0x0002)
        bench.block(random_block(rng, 4096))
        bench.image(start=1, shift=9, step=1, integration=0, mask=0)
        data = random_block(rng, 4096)
        self.assertEqual(len(bench.block(data, count=50)), 50)
        bench.beat(data, 50, first=True)
        bank = bank_copy(bench)

        data = random_block(rng, [64 * (b + 1) for b in range(hm.BINS)])
        taps = tap_table(bench.block(data, gap=lambda position: 20 if position == 0 else 0))
        self.assertSame(bench.model.power, [hm.beam_power(s) for s in data.s])
        self.assertSame(taps, expected_update(bank, [data], 9, 1, bench.model.exponent))

    def test_cut_masked_update_then_unmasked_reads_filter_bank(self):
        rng = random.Random(22)
        settings = dict(start=1, shift=9, step=1, integration=0)
        bench = Bench()
        bench.image(mask=0, **settings)
        for _ in range(3):
            bench.block(random_block(rng, 4096))

        # Element 3's zero tap reaches bins 0 to 36 only
        bench.image(mask=0x0008, **settings)
        data = random_block(rng, 4096)
        self.assertEqual(len(bench.block(data, count=296)), 296)
        self.assertEqual(bench.cut(data, 296), [])
        bank = bank_copy(bench)
        self.assertEqual(bank[3][:37], [hm.ZERO] * 37)
        self.assertNotIn(hm.ZERO, bank[3][37:])

        bench.image(mask=0, **settings)
        data = random_block(rng, 4096)
        taps = tap_table(bench.block(data))
        self.assertSame(taps, expected_update(bank, [data], 9, 1, bench.model.exponent))
        self.assertSame(memory_taps(bench.model), bench.bank.taps)

    def test_cut_update_of_masked_integration_then_unmasked(self):
        rng = random.Random(23)
        settings = dict(start=1, shift=9, step=1, integration=1)
        bench = Bench()
        bench.image(mask=0, **settings)
        for _ in range(5):
            bench.block(random_block(rng, 4096))

        # The first block under the mask leaves element 3's word alone
        bench.image(mask=0x0008, **settings)
        words = bench.model.memory[3][:]
        self.assertEqual(bench.block(random_block(rng, 4096)), [])
        self.assertEqual(bench.model.memory[3], words)
        data = random_block(rng, 4096)
        self.assertEqual(len(bench.block(data, count=296)), 296)
        self.assertEqual(bench.cut(data, 296), [])
        bank = bank_copy(bench)
        self.assertEqual(bank[3][:37], [hm.ZERO] * 37)
        self.assertNotIn(hm.ZERO, bank[3][37:])

        bench.image(mask=0, **settings)
        blocks = [random_block(rng, 4096) for _ in range(2)]
        self.assertEqual(bench.block(blocks[0]), [])
        taps = tap_table(bench.block(blocks[1]))
        self.assertSame(taps, expected_update(bank, blocks, 9, 1, bench.model.exponent))
        self.assertSame(memory_taps(bench.model), bench.bank.taps)

    def test_abandoned_masked_integration_keeps_taps(self):
        rng = random.Random(24)
        settings = dict(start=1, shift=9, step=1, integration=1)
        bench = Bench()
        bench.image(mask=0, **settings)
        for _ in range(3):
            bench.block(random_block(rng, 4096))

        bench.image(mask=0x0008, **settings)
        data = random_block(rng, 4096)
        self.assertEqual(bench.block(data, count=100), [])
        self.assertEqual(bench.cut(data, 100), [])
        bank = bank_copy(bench)
        self.assertNotIn(hm.ZERO, bank[3])
        self.assertSame(memory_taps(bench.model), bank)

        bench.image(mask=0, **settings)
        blocks = [random_block(rng, 4096) for _ in range(2)]
        self.assertEqual(bench.block(blocks[0]), [])
        taps = tap_table(bench.block(blocks[1]))
        self.assertSame(taps, expected_update(bank, blocks, 9, 1, bench.model.exponent))

    def test_cut_first_integration_of_unmasked_element_keeps_sent_taps(self):
        rng = random.Random(25)
        settings = dict(start=1, shift=9, step=1, integration=0)
        bench = Bench()
        bench.image(mask=0x0008, **settings)
        bench.block(random_block(rng, 4096))
        bench.block(random_block(rng, 4096))
        self.assertEqual(bench.bank.taps[3], [hm.ZERO] * hm.BINS)

        # Element 3's first taps reach bins 0 to 36, and bins 37 to 63 stay zero
        bench.image(mask=0, **settings)
        data = random_block(rng, 4096)
        self.assertEqual(len(bench.block(data, count=296)), 296)
        self.assertEqual(bench.cut(data, 296), [])
        bank = bank_copy(bench)
        first = expected_update([[hm.ZERO] * hm.BINS] * hm.ELEMENTS, [data], 9, 1, bench.model.exponent)
        self.assertEqual(bank[3][:37], [first[3, bin_index] for bin_index in range(37)])
        self.assertEqual(bank[3][37:], [hm.ZERO] * 27)
        self.assertNotIn(hm.ZERO, bank[3][:37])

        data = random_block(rng, 4096)
        taps = tap_table(bench.block(data))
        self.assertSame(taps, expected_update(bank, [data], 9, 1, bench.model.exponent))
        self.assertSame(memory_taps(bench.model), bench.bank.taps)

    def test_memory_holds_filter_bank_taps(self):
        for seed in range(4):
            rng = random.Random(40 + seed)
            bench = Bench(seed)
            bench.image(start=1, shift=9, step=2, integration=0, mask=rng.getrandbits(16))
            bench.block(random_block(rng, 4096))
            for _ in range(12):
                choice = rng.random()
                if choice < 0.1:
                    bench.image(start=0, shift=9, step=2, integration=0)
                if choice < 0.4:
                    bench.image(start=1, shift=9, step=2, integration=rng.randint(0, 2),
                                mask=rng.getrandbits(16) & rng.getrandbits(16))
                data = random_block(rng, 4096)
                if rng.random() < 0.4:
                    position = rng.randrange(1, hm.BLOCK_BEATS)
                    bench.block(data, count=position)
                    bench.cut(data, position)
                else:
                    bench.block(data)
                self.assertSame(memory_taps(bench.model), bench.bank.taps)

    def test_start_block_rewrites_taps_after_cut_first_block(self):
        rng = random.Random(20)
        bench = Bench()
        bench.image(start=1, shift=9, step=1, integration=0, mask=0x8000)
        bench.block(random_block(rng, 4096))
        bench.image(start=1, shift=9, step=1, integration=0, mask=0)
        data = random_block(rng, 4096)
        bench.block(data, count=20)
        bench.beat(data, 20, first=True)
        bench.image(start=0, shift=9, step=1, integration=0, mask=0)
        bench.image(start=1, shift=9, step=1, integration=0, mask=0)
        start = bench.block(random_block(rng, 4096), gap=lambda position: 20 if position == 0 else 0)
        self.assertEqual(start[7].tap1, UNITY_TAP)

        data = random_block(rng, 4096)
        taps = tap_table(bench.block(data))
        for bin_index in range(hm.BINS):
            c = hm.accumulate(data.x[15][bin_index], data.s[bin_index], UNITY_TAP, hm.ZERO, 9)
            n = hm.total_shift(1, bench.model.exponent[bin_index])
            self.assertEqual(taps[15, bin_index], hm.tap_update(UNITY_TAP, c, n))


# Ring reset seen by the core

class RingResetTest(ModelTest):

    # start 1, shift 31, step 2, integration 24, mask 0xE88A
    POWER_UP_IMAGE = 0xE88A60BF

    def test_withdraws_image_after_core_reset(self):
        rng = random.Random(30)
        bench = Bench()
        bench.cycle += 1
        bench.model.reset(bench.cycle)
        bench.cycle += 3
        bench.model.copy_image(bench.cycle, self.POWER_UP_IMAGE)
        self.assertEqual(bench.model.status(), 0x2)

        bench.ring_reset(16)
        self.assertEqual(bench.model.status(), 0)
        memory = [row[:] for row in bench.model.memory]
        self.assertEqual(bench.block(random_block(rng, 4096)), [])
        self.assertSame(bench.model.memory, memory)
        self.assertEqual(bench.model.status(), 0)

        bench.image(start=1, shift=9, step=1, integration=0, mask=0x0100)
        self.assertEqual(bench.model.status(), 0x2)
        taps = tap_table(bench.block(random_block(rng, 4096)))
        self.assertEqual(len(taps), 2 * hm.BLOCK_BEATS)
        for (element, bin_index), tap in taps.items():
            self.assertEqual(tap, hm.ZERO if element == 8 else UNITY_TAP)
        self.assertEqual(bench.model.status(), 0x1)

    def test_leaves_running_engine(self):
        def run(ring_reset):
            rng = random.Random(31)
            bench = Bench()
            bench.image(start=1, shift=9, step=1, integration=1)
            taps = bench.block(random_block(rng, 4096))
            taps += bench.block(random_block(rng, 4096))
            for block in range(3):
                data = random_block(rng, 4096)
                for position in range(hm.BLOCK_BEATS):
                    tap = bench.beat(data, position)
                    if tap is not None:
                        taps.append(tap)
                    if ring_reset and (block, position) >= (0, 300) and (block, position) < (2, 50):
                        bench.model.ring_reset(bench.cycle)
            return taps, bench.model.status()

        taps, status = run(True)
        self.assertEqual(len(taps), 3 * hm.BLOCK_BEATS)
        self.assertEqual(status, 0x1 | 2 << 16)
        self.assertSame((taps, status), run(False))

    def test_start_block_in_progress_completes_then_engine_stops(self):
        rng = random.Random(32)
        bench = Bench()
        bench.image(start=1, shift=9, integration=0)
        data = random_block(rng, 4096)
        taps = bench.block(data, count=100)
        bench.ring_reset(16)
        self.assertEqual(bench.model.status(), 0x2)
        taps += bench.block(data, begin=100)
        self.assertEqual(len(taps), hm.BLOCK_BEATS)
        self.assertTrue(all(tap.tap0 == UNITY_TAP and tap.tap1 == UNITY_TAP for tap in taps))
        self.assertEqual(bench.model.status(), 0x1)

        self.assertEqual(bench.block(random_block(rng, 4096)), [])
        self.assertEqual(bench.model.status(), 0)

    def test_acts_on_state_before_edge(self):
        def run(offset):
            rng = random.Random(33)
            bench = Bench()
            bench.image(start=1, shift=9, integration=0)
            bench.block(random_block(rng, 4096))
            bench.cycle += offset
            bench.model.ring_reset(bench.cycle)
            return bench.block(random_block(rng, 4096)), bench.model.status()

        # On the edge of the start block's last beat the engine was still starting
        self.assertEqual(run(0), ([], 0))
        taps, status = run(1)
        self.assertEqual(len(taps), hm.BLOCK_BEATS)
        self.assertEqual(status, 0x1 | 1 << 16)

    def test_withdraw_sets_restart(self):
        image = hm.config_image(start=1, shift=9, integration=0)

        def run(order):
            rng = random.Random(34)
            bench = Bench()
            bench.model.copy_image(1, image)
            bench.cycle = 1
            data = random_block(rng, 4096)
            bench.block(data, count=100)
            edge = bench.cycle + 2
            if order == "edge before":
                bench.model.copy_image(edge - 1, image)
                bench.model.ring_reset(edge)
            elif order == "copy first":
                bench.model.copy_image(edge, image)
                bench.model.ring_reset(edge)
            else:
                bench.model.ring_reset(edge)
                bench.model.copy_image(edge, image)
            bench.cycle = edge
            bench.ring_reset(15)
            self.assertEqual(bench.model.status() & 0x3, 0x2)

            # A frame after the ring reset, then the rest of the start block
            bench.cycle += 1
            bench.model.copy_image(bench.cycle, image)
            bench.block(data, begin=100)
            return tap_table(bench.block(random_block(rng, 4096))), bench.model.status()

        # The clear sets the restart flag in every order, so the frame's image gives a start block
        for order in ("edge before", "copy first", "withdraw first"):
            taps, status = run(order)
            self.assertEqual(len(taps), 2 * hm.BLOCK_BEATS, order)
            self.assertTrue(all(tap == UNITY_TAP for tap in taps.values()), order)
            self.assertEqual(status, 0x1, order)


# Saturation flag

def steady_block(x, s):
    return uniform_block(x, x, s)


QUIET = steady_block((3, -2), (20, 10))


class SaturationTest(unittest.TestCase):

    def setUp(self):
        self.bench = Bench()

    def flag(self, cycle=None):
        return self.bench.model.saturated(cycle)

    def start(self, **fields):
        self.bench.image(start=1, **fields)
        self.bench.block(QUIET)

    def test_product_rule_at_shift_2(self):
        # x in quarters of an LSB: 32767.5 and up, and anything below -32768
        cases = {4 * 32767: False, 4 * 32767 + 1: False, 4 * 32767 + 2: True, 4 * 32767 + 3: True,
                 -4 * 32768: False, -4 * 32768 - 1: True, -4 * 32768 - 2: True,
                 -4 * 32768 - 3: True, -4 * 32768 - 4: True}
        for target, saturates in cases.items():
            for component in range(2):
                x, s = gen_cases.solve(UNITY_TAP, component, target, 2)
                self.assertEqual(hm.product(x, hm.residual(s, UNITY_TAP, x))[component], target)
                self.assertEqual(hm.product_saturates(x, s, UNITY_TAP, 2), saturates, (target, component))

    def test_negative_band_rounds_to_the_limit(self):
        for value in (-4 * 32768 - 1, -4 * 32768 - 2):
            self.assertEqual(hm.round_shift(value, 2), -32768)
            self.assertTrue(hm.scale_saturates(value, 2))
        self.assertEqual(hm.round_shift(-4 * 32768 - 3, 2), -32769)

    def test_product_rule_at_other_shifts(self):
        for shift in (0, 1, 7, 14):
            unit = 1 << shift
            high = 32768 * unit - unit // 2
            self.assertFalse(hm.scale_saturates(high - 1, shift), shift)
            self.assertTrue(hm.scale_saturates(high, shift), shift)
            self.assertFalse(hm.scale_saturates(-32768 * unit, shift), shift)
            self.assertTrue(hm.scale_saturates(-32768 * unit - 1, shift), shift)
        self.assertFalse(hm.saturates(32767))
        self.assertFalse(hm.saturates(-32768))
        self.assertTrue(hm.saturates(32768))
        self.assertTrue(hm.saturates(-32769))

    def test_tap_before_clamp_decides(self):
        self.assertFalse(hm.tap_saturates(UNITY_TAP, (32766, 0), 1))
        self.assertTrue(hm.tap_saturates(UNITY_TAP, (32767, 0), 1))
        self.assertFalse(hm.tap_saturates((0, -20000), (0, -25537), 1))
        self.assertTrue(hm.tap_saturates((0, -20000), (0, -25538), 1))
        self.assertFalse(hm.tap_saturates((32767, -32768), (1, -2), 2))
        self.assertTrue(hm.tap_saturates((32767, 0), (2, 0), 2))

    def test_product_sets_on_edge_8_and_sticks(self):
        self.start(shift=2, step=15, integration=1)
        self.assertFalse(self.flag())
        loud = steady_block((100, 0), (1500, 0))
        self.bench.beat(loud, 0)
        accept = self.bench.cycle
        self.assertFalse(self.flag(accept + 7))
        self.assertTrue(self.flag(accept + 8))
        self.assertEqual(self.bench.model.product_saturations, 2)
        self.bench.block(QUIET, begin=1)
        self.bench.block(QUIET)
        self.bench.block(QUIET)
        self.assertTrue(self.bench.model.status() & hm.SATURATED)
        self.assertEqual(self.bench.model.tap_saturations, 0)

    def test_tap_sets_on_edge_11(self):
        self.start(shift=0, step=0, integration=0)
        loud = steady_block((100, 0), (300, 0))
        self.bench.beat(loud, 0)
        accept = self.bench.cycle
        self.assertEqual(self.bench.model.product_saturations, 0)
        self.assertEqual(self.bench.model.tap_saturations, 2)
        self.assertFalse(self.flag(accept + 10))
        self.assertTrue(self.flag(accept + 11))

    def test_start_block_clears_from_s_plus_1(self):
        def run(loud, distance, **settings):
            bench = Bench()
            bench.image(start=1, integration=0, **settings)
            bench.block(QUIET)
            bench.block(loud, count=hm.BLOCK_BEATS - 1)
            bench.image(start=0, integration=0, **settings)
            bench.image(start=1, integration=0, **settings)
            bench.beat(loud, hm.BLOCK_BEATS - 1)
            bench.block(QUIET, gap=lambda position: distance - 1 if position == 0 else 0)
            return bench.model.saturated()

        # Only the last bin saturates, the last beat's setting edge coming latest
        def last_bin_loud(x, s):
            data = steady_block((3, -2), (20, 10))
            data.s[hm.BINS - 1] = s
            for row in data.x:
                row[hm.BINS - 1] = x
            return data

        product = last_bin_loud((100, 0), (1500, 0))
        tap = last_bin_loud((100, 0), (300, 0))
        for distance in (1, 6):
            self.assertTrue(run(product, distance, shift=2, step=15), distance)
        self.assertFalse(run(product, 7, shift=2, step=15))
        for distance in (1, 8, 9):
            self.assertTrue(run(tap, distance, shift=0, step=0), distance)
        for distance in (10, 40):
            self.assertFalse(run(tap, distance, shift=0, step=0), distance)

    def test_cleared_flag_reads_0_from_s_plus_1(self):
        self.start(shift=2, step=15, integration=0)
        self.bench.block(steady_block((100, 0), (1500, 0)))
        self.assertTrue(self.flag())
        self.bench.image(start=0, shift=2, step=15)
        self.bench.image(start=1, shift=2, step=15)
        self.bench.beat(QUIET, 0)
        start = self.bench.cycle
        self.assertTrue(self.flag(start))
        self.assertFalse(self.flag(start + 1))

    def test_start_block_products_do_not_count(self):
        self.bench.image(start=1, shift=2, step=0, integration=0)
        self.bench.block(steady_block((100, 0), (1500, 0)))
        self.assertEqual(self.bench.model.status(), 0x1)
        self.assertEqual(self.bench.model.product_saturations, 0)

    def test_masked_elements_and_dropped_beats_do_not_count(self):
        loud = steady_block((2047, -2048), (32767, -32768))
        self.start(shift=0, step=0, integration=0, mask=0xFFFF)
        self.bench.block(loud)
        self.bench.block(loud, count=10)
        self.bench.beat(loud, 10, first=True)
        for position in range(11, 20):
            self.bench.beat(loud, position, first=position == 12)
        self.bench.image(start=0, shift=0, step=0, integration=0, mask=0)
        self.bench.block(loud, gap=lambda position: 20 if position == 0 else 0)
        self.assertEqual(self.bench.model.status() & hm.SATURATED, 0)
        self.assertEqual(self.bench.model.product_saturations, 0)

    def test_unmasked_element_counts(self):
        self.start(shift=2, step=15, integration=0, mask=0x0001)
        self.bench.image(start=1, shift=2, step=15, integration=0, mask=0)
        data = uniform_block((0, 0), (0, 0), (1500, 0))
        for bin_index in range(hm.BINS):
            data.x[0][bin_index] = (100, 0)
        self.bench.block(data)
        self.assertEqual(self.bench.model.product_saturations, hm.BINS)
        self.assertTrue(self.flag())

    def test_accumulator_saturation_does_not_set(self):
        self.start(shift=2, step=15, integration=3)
        data = steady_block((100, 0), (1410, 0))
        for _ in range(3):
            self.bench.block(data)
        self.assertEqual(self.bench.model.memory[0][0][2], 32767)
        self.bench.block(data)
        self.assertEqual(self.bench.model.status() & hm.SATURATED, 0)

    def test_core_reset_clears_and_drops_flags_due(self):
        self.start(shift=2, step=15, integration=0)
        self.bench.beat(steady_block((100, 0), (1500, 0)), 0)
        self.bench.cycle += 3
        self.bench.model.reset(self.bench.cycle)
        self.assertFalse(self.flag())
        self.assertEqual(self.bench.model.status(), 0)

    def test_reserved_status_bits_read_0(self):
        self.start(shift=0, step=0, integration=0)
        self.bench.block(steady_block((2047, -2048), (32767, -32768)))
        status = self.bench.model.status()
        self.assertTrue(status & hm.SATURATED)
        self.assertEqual(status & 0xFC00, 0)


# Testbench vectors

class CaseFileTest(unittest.TestCase):

    def read(self, name):
        with open(os.path.join(CASE_DIRECTORY, f"{name}.hex")) as handle:
            return handle.read().splitlines()

    def test_case_files_are_current(self):
        for name, build in gen_cases.CASES.items():
            lines = self.read(name)
            self.assertEqual(lines[0], gen_cases.HEADER)
            self.assertTrue(lines == build().lines(), f"{name}.hex differs from the generator")

    def test_case_files_replay(self):
        for name in gen_cases.CASES:
            records = [gen_cases.decode(int(line, 16)) for line in self.read(name)
                       if not line.startswith("//")]
            self.assertEqual(records[-1]["kind"], gen_cases.END)
            model = hm.HatysaModel()
            cycle = 0
            image = 0
            accepted = []
            expected = []
            for record in records:
                if record["kind"] == gen_cases.IMAGE:
                    cycle += 1
                    image = record["value"]
                    model.copy_image(cycle, image)
                elif record["kind"] == gen_cases.RESET:
                    cycle += 30
                    model.reset(cycle)
                    cycle += 1
                    model.copy_image(cycle, image)
                elif record["kind"] == gen_cases.BEAT:
                    cycle += 1 + record["gap"]
                    accepted.append(cycle)
                    model.beat(cycle, record["first"], record["x0"], record["x1"], record["s"])
                elif record["kind"] == gen_cases.TAP:
                    expected.append(hm.TapBeat(accepted[record["beat"]] + hm.TAP_LATENCY,
                                               record["first"], record["tap0"], record["tap1"]))
                elif record["kind"] == gen_cases.STATUS:
                    cycle += 100
                    self.assertEqual(model.status(cycle), record["value"], name)
            self.assertGreater(len(expected), hm.BLOCK_BEATS)
            self.assertTrue(model.taps == expected, f"{name}.hex taps differ from the model")


if __name__ == "__main__":
    unittest.main()
