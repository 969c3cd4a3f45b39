"""Self-checks of the Marlin-SLE reference model and of the committed test vectors."""

import dataclasses
import math
import shutil
import sys
import tempfile
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases
import learning
import marlin_sle_model as model


def phase_distance(a, b):
    return abs((a - b + 32768) % 65536 - 32768)


def flipped(values, index, bit=0):
    values = list(values)
    values[index] ^= 1 << bit
    return tuple(values)


def cordic_misses(constants):
    misses = []
    for radius in (10000, 25000, 60000, 120000):
        for degree in range(0, 3600, 7):
            angle = math.radians(degree / 10.0)
            i = round(radius * math.cos(angle))
            q = round(radius * math.sin(angle))
            expected = round(math.atan2(q, i) / (2 * math.pi) * 65536) % 65536
            if phase_distance(model.cordic(i, q, constants), expected) > 3:
                misses.append((i, q))
    return misses


class Cordic(unittest.TestCase):
    def test_angle_table(self):
        expected = tuple(round(math.atan(2.0 ** -i) * 2 ** 20 / (2 * math.pi)) for i in range(16))
        self.assertEqual(model.CORDIC_ANGLES, expected)

    def test_against_atan2(self):
        self.assertEqual(cordic_misses(model.Constants()), [])

    def test_flipped_angle_is_caught(self):
        broken = model.Constants(cordic_angles=flipped(model.CORDIC_ANGLES, 2, 8))
        self.assertGreater(len(cordic_misses(broken)), 0)

    def test_axes(self):
        for i, q, expected in ((30000, 0, 0), (0, 30000, 16384), (-30000, 0, 32768), (0, -30000, 49152)):
            self.assertLessEqual(phase_distance(model.cordic(i, q), expected), 1)

    def test_largest_inputs_stay_in_range(self):
        for i, q in ((131070, 113509), (-131070, -113509), (-131070, 113509), (131070, -113509)):
            expected = round(math.atan2(q, i) / (2 * math.pi) * 65536) % 65536
            self.assertLessEqual(phase_distance(model.cordic(i, q), expected), 2)


class Demodulator(unittest.TestCase):
    def test_three_phase_reads_minus_phase(self):
        config = model.Config()
        for degree in range(0, 360, 15):
            angle = math.radians(degree)
            samples = [round(4000 * math.cos(angle + 2 * math.pi * k / 3)) for k in range(3)] + [0]
            measured = model.phase_of(samples, config)
            expected = round(-angle / (2 * math.pi) * 65536) % 65536
            self.assertLessEqual(phase_distance(measured, expected), 12)

    def test_power_and_coupling(self):
        config = model.Config(offsets=[10, -20, 30, -40], gains=[0x4000, 0x8000, 0x2000, 0x6000],
                              couplings=[0x4000, -0x4000, 0x7FFF])
        samples = [1000, -500, 300, 2000]
        d3 = 2040
        power = (0x6000 * d3) >> 14
        coupled = [(0x4000 * power) >> 15, (-0x4000 * power) >> 15, (0x7FFF * power) >> 15]
        v = [(0x4000 * (990 - coupled[0])) >> 14,
             (0x8000 * (-480 - coupled[1])) >> 14,
             (0x2000 * (270 - coupled[2])) >> 14]
        self.assertEqual(model.demodulate(samples, config),
                         (2 * v[0] - v[1] - v[2], (28378 * (v[1] - v[2])) >> 14))

    def test_saturation(self):
        config = model.Config(offsets=[-8192, 8191, 0, -8192], gains=[0xFFFF, 0xFFFF, 0x4000, 0xFFFF])
        samples = [8191, -8192, 0, 8191]
        self.assertEqual(model.saturate((0xFFFF * 16383) >> 14, 16), 32767)
        i, q = model.demodulate(samples, config)
        self.assertEqual((i, q), (2 * 32767 + 32768, (28378 * -32768) >> 14))


class Saturation(unittest.TestCase):
    def test_edges(self):
        self.assertEqual(model.saturate(32767, 16), 32767)
        self.assertEqual(model.saturate(32768, 16), 32767)
        self.assertEqual(model.saturate(-32768, 16), -32768)
        self.assertEqual(model.saturate(-32769, 16), -32768)
        self.assertEqual(model.saturate(2 ** 31, 32), 2 ** 31 - 1)
        self.assertEqual(model.saturate(-2 ** 31 - 1, 32), -2 ** 31)
        self.assertEqual(model.signed(0x8000, 16), -32768)
        self.assertEqual(model.signed(0x1FFFF, 16), -1)

    def test_error_point(self):
        rising = [(16000 * n) % 65536 for n in range(8)]
        self.assertEqual(model.error_points(rising, 4096, 0, 0), [24000, 32767])
        falling = [(-16000 * n) % 65536 for n in range(8)]
        self.assertEqual(model.error_points(falling, 4096, 0, 0), [-24000, -32768])
        self.assertEqual(model.error_points(rising[:3], 4096, 0, 0), [])

    def test_filter_history_correction(self):
        errors = [32767] * 1024
        config = model.Config(alpha=0xFFFF, gamma=-32768, taps=[32767] * 5)
        self.assertEqual(model.filtered_error(errors, 500, config.taps), 2 ** 31 - 1)
        history = [2 ** 31 - 1] * 1024
        correction = [-2 ** 31 + 5] * 1024
        model.update_pass(errors, 1024, history, correction, config)
        self.assertEqual(set(history), {2 ** 31 - 1})
        self.assertEqual(set(correction), {-2 ** 31})

    def test_drive_sum_does_not_wrap(self):
        drive = model.drive_values([2 ** 31 - 1, -2 ** 31, 0x7FFF0000] + [0] * 1021,
                                   [2 ** 31 - 1, -2 ** 31, 0x00010000] + [0] * 1021)
        self.assertEqual(drive[:3], [32767, -32768, 32767])


class PointMapping(unittest.TestCase):
    def check_length(self, length):
        sizes = model.point_sizes(length)
        self.assertEqual(sum(sizes), length)
        self.assertTrue(all(1 <= size <= 4 for size in sizes))
        points = [model.point_of(n, length) for n in range(length)]
        self.assertEqual(points[0], 0)
        self.assertEqual(points[-1], 1023)
        self.assertTrue(all(0 <= b - a <= 1 for a, b in zip(points, points[1:])))
        return sizes

    def test_1024(self):
        self.assertEqual(set(self.check_length(1024)), {1})

    def test_1500(self):
        sizes = self.check_length(1500)
        self.assertEqual(sizes.count(2), 476)
        self.assertEqual(sizes.count(1), 548)
        self.assertEqual(sizes[:4], [2, 1, 2, 1])
        self.assertEqual([model.point_of(n, 1500) for n in range(5)], [0, 0, 1, 2, 2])

    def test_4096(self):
        self.assertEqual(set(self.check_length(4096)), {4})

    def test_reciprocal_average(self):
        for size in range(1, 5):
            for value in (-70001, -3, 0, 1, 12345, 32767):
                average = (value * size * model.RECIPROCALS[size]) >> 16
                self.assertLessEqual(abs(average - value), 1 if size == 3 else 0)

    def test_packing(self):
        memories = model.Memories()
        memories.store_errors(1, [-1, 2, 3, -32768])
        self.assertEqual(memories.words(1)[:3], [0x0002FFFF, 0x80000003, 0])
        self.assertEqual(memories.error_bank(1)[:4], [-1, 2, 3, -32768])

    def test_unwrap_wraps(self):
        # A beat above half the sample rate with matching ideal increments
        # gives zero error even though both phase and accumulator wrap.
        rate = 50000
        phases = [(rate * n) % 65536 for n in range(8)]
        errors = model.unwrapped_error(phases, rate << 16, 0)
        self.assertEqual(errors, [0] * 8)


class Update(unittest.TestCase):
    def test_advance_127_holds_h1023(self):
        errors = [x + 1 for x in range(1024)]
        config = model.Config(advance=127, alpha=0x8000, gamma=-3, taps=[0, 0, 16384, 0, 0])
        history = [0] * 1023 + [1 << 20]
        correction = [0] * 1024
        steps = model.update_pass(errors, 1024, history, correction, config)
        self.assertEqual(steps, 1024)
        new_1023 = (1 << 19) + 16384 * 1024
        self.assertEqual(history[:1023], [16384 * (p + 1) for p in range(1023)])
        self.assertEqual(history[1023], new_1023)
        for q in range(1024):
            g = history[q + 127] if q <= 896 else new_1023
            self.assertEqual(correction[q], (-3 * g) >> 16, q)

    def test_taps_zero_outside(self):
        errors = [1000 + x for x in range(1024)]
        taps = [1, 2, 3, 4, 5]
        self.assertEqual(model.filtered_error(errors, 0, taps), 3 * 1000 + 4 * 1001 + 5 * 1002)
        self.assertEqual(model.filtered_error(errors, 1023, taps), 1 * 2021 + 2 * 2022 + 3 * 2023)

    def test_short_collection_ends_pass(self):
        config = model.Config(advance=16, taps=[1000] * 5, gamma=100)
        history = [0] * 1024
        correction = [0] * 1024
        self.assertEqual(model.update_pass([5] * 1024, 600, history, correction, config), 582)
        self.assertEqual(sum(1 for c in correction if c), 582)
        self.assertEqual(model.update_pass([5] * 1024, 0, history, correction, config), 0)
        self.assertEqual(model.update_pass([5] * 1024, 1022, [0] * 1024, [0] * 1024, config), 1004)

    def test_run_ahead_writes_history_only(self):
        config = model.Config(advance=3, alpha=0, gamma=1000, taps=[0, 0, 32767, 0, 0])
        history = [0] * 1024
        correction = [7] * 1024
        steps = model.update_pass([100] * 1024, 1024, history, correction, config, history_steps=32)
        self.assertEqual(steps, 32)
        self.assertEqual([p for p in range(1024) if history[p]], list(range(3, 35)))
        self.assertEqual(set(correction), {7})


class Synthesizer(unittest.TestCase):
    def test_increment(self):
        self.assertEqual(model.increment(1024), 1 << 22)
        self.assertEqual(model.increment(1500), 2863311)
        self.assertEqual(model.increment(4096), 1 << 20)

    def test_interpolation(self):
        drive = [4 * p for p in range(1024)] + [4092]
        samples = model.drive_samples(drive, 1024)
        self.assertEqual(samples[5], [20, 21, 22, 23])
        self.assertEqual(samples[1023], [4092] * 4)
        samples = model.drive_samples(drive, 4096)
        self.assertEqual(samples[4095], [4092] * 4)

    def test_last_point_held(self):
        base = [0] * 1023 + [-5 << 16]
        drive = model.drive_values(base, [0] * 1024)
        self.assertEqual(drive[1024], -5)
        self.assertEqual(model.drive_samples(drive, 1024)[1022], [0, -2, -3, -4])

    def test_words_and_idle(self):
        self.assertEqual(model.dac_word([1, -1, 0x1234, -32768]), 0x80001234FFFF0001)
        self.assertEqual(model.dac_samples(0x80001234FFFF0001), [1, -1, 0x1234, -32768])
        self.assertEqual(model.idle_word([-2, 5, 6]), 0xFFFEFFFEFFFEFFFE)


class Registers(unittest.TestCase):
    def test_round_trip(self):
        config = model.Config(length=1500, advance=127, alpha=0xF000, gamma=-400, d0=-5, d1=1 << 30,
                              taps=[-2048, 1, 2, 3, -4], offsets=[-8192, 8191, 0, -1],
                              gains=[0, 0xFFFF, 0x4000, 1], couplings=[-32768, 32767, 0])
        self.assertEqual(model.Config.from_register_writes(config.register_writes()), config)

    def test_bad_length_kept(self):
        config = model.Config.from_register_writes([(0x010, 1500), (0x010, 4097), (0x010, 1023)])
        self.assertEqual(config.length, 1500)


def power_path_gaps(folder):
    """What a case leaves out of the demodulator's power path."""
    params = gen_cases.read_hex(folder / "params.hex")
    length, sweeps, filter_taps = params[0], params[1], params[4]
    regs = gen_cases.read_hex(folder / "regs.hex")
    config = model.Config.from_register_writes([(line >> 32, line & 0xFFFFFFFF) for line in regs],
                                               filter_taps)
    lanes = gen_cases.read_hex(folder / "lanes.hex")

    gaps = []
    if config.gains[3] == 0x4000:
        gaps.append("GAIN3 is 1.0")
    if min(config.couplings) >= 0 or max(config.couplings) <= 0:
        gaps.append("couplings of one sign")
    for k in range(sweeps):
        words = [[line >> (16 * lane) & 0xFFFF for lane in range(4)]
                 for line in lanes[k * length:(k + 1) * length]]
        monitor = [model.lane_sample(word[3]) - config.offsets[3] for word in words
                   if all(model.lane_valid(lane) for lane in word)]
        if min(monitor) >= 0 or max(monitor) <= 0:
            gaps.append("sweep %d keeps d3 on one side of 0" % k)
    return gaps


class Learning(unittest.TestCase):
    def recommended(self, name):
        case = learning.bench_case(name)
        return case, learning.recommended(case.config(), case.base_profile())

    def test_rule_on_the_bench_plant(self):
        _, config = self.recommended("workload")
        self.assertEqual((config.advance, config.alpha, config.gamma, config.taps),
                         (0, 0x827D, 32767, [-32767, 32767, 0]))

    def test_recommended_settings_settle(self):
        case, config = self.recommended("workload")
        self.assertEqual(learning.verdict(learning.learning_curve(case, config)), [])

    def test_recommended_settings_settle_at_4096(self):
        # Opposite interferometer direction and a beat past half the sample rate
        case, config = self.recommended("sched_4096_a0")
        self.assertLess(config.gamma, 0)
        self.assertEqual(learning.verdict(learning.learning_curve(case, config)), [])

    def test_wrong_sign_is_caught(self):
        case, config = self.recommended("workload")
        config = learning.read_settings(gen_cases.CASES_DIR / "learning_wrong_sign.txt", config)
        self.assertEqual(config.gamma, -32767)
        self.assertNotEqual(learning.verdict(learning.learning_curve(case, config)), [])

    def test_short_curve_fails(self):
        self.assertNotEqual(learning.verdict([100.0] + [1.0] * (learning.SWEEPS - 2)), [])

    def test_converge_case_takes_the_rule(self):
        case = gen_cases.build_cases()["converge"]
        workload = gen_cases.build_cases()["workload"]
        self.assertEqual((case.plant, case.gain_error, case.length), (workload.plant, workload.gain_error, 1024))
        config = learning.recommended(workload.config(), workload.base_profile())
        self.assertEqual(case.config(), config)

    def test_wrong_sign_case_does_not_settle(self):
        # The converge case generated with the wrong-signed gamma replays cleanly and fails only on settling
        case = gen_cases.build_cases()["converge"]
        wrong = learning.read_settings(gen_cases.CASES_DIR / "learning_wrong_sign.txt", case.config())
        case = dataclasses.replace(case, advance=wrong.advance, alpha=wrong.alpha, gamma=wrong.gamma,
                                   taps=wrong.taps)
        with tempfile.TemporaryDirectory() as scratch:
            folder = Path(scratch) / "converge"
            gen_cases.generate(case, folder)
            problems, curve = gen_cases.check_case(case, folder)
        self.assertEqual(len(problems), 1)
        self.assertTrue(problems[0].startswith("sweep 29 RMS"), problems[0])
        self.assertGreater(curve[-1], curve[0])

    def test_flat_curve_does_not_settle(self):
        self.assertNotEqual(gen_cases.settling_problems([6000.0, 601.0]), [])
        self.assertNotEqual(gen_cases.settling_problems([6000.0]), [])
        self.assertEqual(gen_cases.settling_problems([6000.0, 600.0]), [])


class Vectors(unittest.TestCase):
    def folders(self):
        folders = [gen_cases.CASES_DIR / name for name in gen_cases.build_cases()]
        missing = [str(folder) for folder in folders if not folder.is_dir()]
        self.assertEqual(missing, [], "case folders missing, run gen_cases.py")
        return folders

    def test_replay_matches(self):
        cases = gen_cases.build_cases()
        for folder in self.folders():
            self.assertEqual(gen_cases.check_case(cases[folder.name], folder)[0], [], folder.name)

    def test_replay_fails_with_flipped_constant(self):
        folder = gen_cases.CASES_DIR / "sched_1500_a127"
        broken = model.Constants(reciprocals=flipped(model.RECIPROCALS, 2))
        self.assertNotEqual(gen_cases.check(folder, broken), [])
        broken = model.Constants(sqrt3=model.SQRT3_Q14 ^ 1)
        self.assertNotEqual(gen_cases.check(gen_cases.CASES_DIR / "workload", broken), [])

    def test_replay_fails_on_changed_word(self):
        with tempfile.TemporaryDirectory() as scratch:
            folder = Path(scratch) / "short"
            shutil.copytree(gen_cases.CASES_DIR / "short", folder)
            final = (folder / "final.hex").read_text().split()
            final[1500] = "%012x" % (int(final[1500], 16) ^ 1)
            (folder / "final.hex").write_text("\n".join(final) + "\n")
            self.assertNotEqual(gen_cases.check(folder), [])

    def test_power_case_covers_power_path(self):
        self.assertEqual(power_path_gaps(gen_cases.CASES_DIR / "power"), [])
        self.assertNotEqual(power_path_gaps(gen_cases.CASES_DIR / "workload"), [])

    def test_format(self):
        digits = {"params.hex": 8, "regs.hex": 11, "tables.hex": 12,
                  "lanes.hex": 16, "dac.hex": 16, "final.hex": 12}
        for folder in self.folders():
            late = {"late.hex": 12} if (folder / "late.hex").exists() else {}
            for name, width in {**digits, **late}.items():
                lines = (folder / name).read_text().split("\n")
                self.assertEqual(lines[-1], "", name)
                self.assertTrue(all(len(line) == width for line in lines[:-1]), folder / name)
            params = gen_cases.read_hex(folder / "params.hex")
            self.assertEqual(len(params), 8)
            lanes = gen_cases.read_hex(folder / "lanes.hex")
            length = params[0]
            for n, line in enumerate(lanes):
                marker = n % length == 0
                for k in range(4):
                    word = line >> (16 * k) & 0xFFFF
                    self.assertEqual(model.lane_marker(word), marker)


if __name__ == "__main__":
    unittest.main()
