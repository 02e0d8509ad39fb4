import os
import shutil
import sys
import tempfile
import unittest

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

import channel
import gen_cases
import psp_model as pm


def noiseless(windows, config=pm.Config(), phase=0.0, frequency=0.0, seed=7):
    rng = np.random.default_rng(seed)
    count = windows * config.body + config.lead_in + config.tail
    codes = channel.symbols(rng, count + channel.HISTORY)
    samples = channel.transmit(codes, [(0, config.taps)], 300.0, phase, frequency, rng)
    return codes[channel.HISTORY:], samples


class ArithmeticTest(unittest.TestCase):

    def test_rotation_table(self):
        self.assertEqual(pm.ROTATION[0], (127, 0))
        self.assertEqual(pm.ROTATION[32], (0, 127))
        self.assertEqual(pm.ROTATION[64], (-127, 0))
        self.assertEqual(pm.ROTATION[16], (90, 90))
        self.assertEqual(pm.ROTATION[1], (127, 6))
        for p in range(1, 128):
            self.assertEqual(pm.ROTATION[p][0], pm.ROTATION[128 - p][0])
            self.assertEqual(pm.ROTATION[p][1], -pm.ROTATION[128 - p][1])
        self.assertTrue(all(-127 <= value <= 127 for pair in pm.ROTATION for value in pair))

    def test_symbol_codes(self):
        self.assertEqual([pm.code_parts(code) for code in range(4)], [(1, 1), (-1, 1), (1, -1), (-1, -1)])
        for code in range(4):
            cr, ci = pm.code_parts(code)
            rotated = complex(cr, ci) * 1j
            self.assertEqual(pm.code_parts(pm.times_j(code)), (int(rotated.real), int(rotated.imag)))
            self.assertEqual(pm.rotate_code(code, 4), code)
            self.assertEqual(pm.rotate_code(pm.rotate_code(code, 1), -1), code)

    def test_extension_by_hand(self):
        arithmetic = pm.Arithmetic(pm.Config())
        survivor = pm.Survivor((0,) * 6, 100, 0, 0, (0, 0))
        extensions = pm.extend(survivor, (100, -50), arithmetic)
        # isi = 7 + 7j, z = 99 - 50j, y = 92 - 57j
        self.assertEqual(extensions[0], pm.Extension(100 + 757, -149, 52, -97))
        self.assertEqual(extensions[2], pm.Extension(100 + 187, 35, 52, -17))

    def test_error_and_metric_saturation(self):
        arithmetic = pm.Arithmetic(pm.Config())
        survivor = pm.Survivor((3,) * 6, 4000, 0, 0, (0, 0))
        extensions = pm.extend(survivor, (127, 127), arithmetic)
        # isi = -7 - 7j, y = 133 + 133j; symbol 3 gives 173 + 173j, symbol 0 gives 93 + 93j
        self.assertEqual(extensions[3].er, 173)
        self.assertEqual(extensions[3].metric, 4095)
        strong = pm.Arithmetic(pm.Config(taps=((127, 127),) + pm.DEFAULT_TAPS[1:]))
        extensions = pm.extend(pm.Survivor((0,) * 6, 0, 0, 0, (0, 0)), (127, -127), strong)
        # y = 119 - 134j against h0 c(s) of 254j and -254
        self.assertEqual((extensions[0].er, extensions[0].ei), (119, -255))
        self.assertEqual((extensions[1].er, extensions[1].ei), (255, -134))

    def test_selection_ties_go_to_lower_number(self):
        self.assertEqual(pm.select([5, 3, 3, 7, 3, 0], 4), [5, 1, 2, 4])
        self.assertEqual(pm.select([4095] * 8, 3), [0, 1, 2])

    def test_survivor_update(self):
        arithmetic = pm.Arithmetic(pm.Config())
        parent = pm.Survivor((0,) * 6, 0, 0xFFF0, 32767, (3, 5))
        new, record = pm.step([parent], (31, 58), arithmetic, arm=1)
        x = record.chosen[0]
        pd = record.extensions[x].pd
        self.assertGreater(pd, 0)
        self.assertEqual(new[0].f, 32767)
        self.assertEqual(new[0].ph, (0xFFF0 + 32767 + ((pd * 16) >> 1)) & 0xFFFF)
        self.assertEqual(new[0].pointers, (3, 0))
        self.assertEqual(new[0].history, (x & 3, 0, 0, 0, 0, 0))
        self.assertEqual(new[0].metric, 0)
        negative = pm.Survivor((0,) * 6, 0, 0, -32768, (0, 0))
        new, record = pm.step([negative], (58, 31), arithmetic)
        self.assertLess(record.extensions[record.chosen[0]].pd, 0)
        self.assertEqual(new[0].f, -32768)

    def test_handover_and_offset(self):
        self.assertEqual(pm.handover_start((1000, -5), 384, 0), ((1000 - 351) & 0xFFFF, -1))
        self.assertEqual(pm.handover_start((1000, 24), 384, 16), ((1000 + 17 * 351) & 0xFFFF, 17))
        self.assertEqual(pm.handover_start((65000, 700), 216, 700), ((65000 + 700 * 183) & 0xFFFF, 700))
        self.assertEqual(pm.quadrant_offset(10, 10), 0)
        self.assertEqual(pm.quadrant_offset(25, 10), 0)
        self.assertEqual(pm.quadrant_offset(26, 10), 1)
        self.assertEqual(pm.quadrant_offset(8, 40), 3)
        self.assertEqual(pm.quadrant_offset(0, 64), 2)
        self.assertEqual(pm.align((0, 100), 1), (2, 4))
        self.assertEqual(pm.align((1, 5), 2), (2, 69))

    def test_checkpoints(self):
        marks = pm.checkpoints(pm.Config())
        self.assertEqual(sorted(marks), list(range(87, 496, 24)))
        marks = pm.checkpoints(pm.Config(lead_in=32, body=216, tail=60))
        self.assertEqual(sorted(marks), list(range(55, 296, 24)))
        self.assertEqual(marks[295], 11)


class FormatTest(unittest.TestCase):

    def test_registers(self):
        config = pm.Config()
        self.assertEqual(config.registers(), [0x61, 64, 384, 64, 0x28, 0x0D, 0xF8, 0x03, 0xFF, 0, 0])
        other = pm.Config(taps=gen_cases.COMPLEX_TAPS, kp=1, kf=5, lead_in=32, body=216, tail=60)
        self.assertEqual(pm.Config.from_registers(other.registers()), other)
        self.assertFalse(pm.Config(tail=52).legal())
        self.assertFalse(pm.Config(body=400).legal())
        self.assertTrue(other.legal())

    def test_beats(self):
        samples = [(1, -1), (-128, 127), (5, 0), (0, -7)]
        self.assertEqual(pm.input_beats(samples), [0xF900_0005_7F80_FF01])
        self.assertEqual(pm.samples_from_beats(pm.input_beats(samples)), samples)
        decisions = [(1, 127), (2, 0), (3, 64), (0, 1)]
        beat = pm.output_beats(decisions)[0]
        self.assertEqual(beat & 0x1FF, 1 | 127 << 2)
        self.assertEqual(beat >> 27, 1 << 2)
        self.assertEqual(pm.decisions_from_beats([beat]), decisions)


class DetectorTest(unittest.TestCase):

    def test_noiseless_stream_is_decided_exactly(self):
        sent, samples = noiseless(3)
        result = pm.run_stream(samples, [(0, pm.Config())])
        decided = [symbol for symbol, _ in result.decisions]
        self.assertEqual(len(decided), 3 * 384)
        self.assertEqual(decided, list(sent[64:64 + len(decided)]))

    def test_pointers_follow_best_path(self):
        config = pm.Config()
        rng = np.random.default_rng(3)
        codes = channel.symbols(rng, 2 * 384 + 128 + 6)
        samples = channel.transmit(codes, [(0, config.taps)], 6.0, 30.0, 0.1, rng)
        result = pm.run_stream(samples, [(0, config)])
        for window in result.windows:
            self.assertEqual([c for c, _ in window.tracebacks], list(range(87, 448, 24)))
            for checkpoint, pointer in window.tracebacks:
                x = 0
                for n in range(checkpoint + 48, checkpoint, -1):
                    x = window.records[n].chosen[x] >> 2
                self.assertEqual(x, pointer)
                for n in range(checkpoint, checkpoint - 24, -1):
                    record = window.records[n]
                    parent, symbol, phase = record.path_row()[x]
                    self.assertEqual(window.decisions[n - 64], (symbol, phase))
                    x = parent

    def test_window_start(self):
        sent, samples = noiseless(2, phase=20.0, frequency=0.05)
        result = pm.run_stream(samples, [(0, pm.Config())])
        first, second = result.windows
        self.assertEqual((first.start_ph, first.start_f), (0, 0))
        self.assertEqual(first.records[0].rotations, (0,) * 8)
        self.assertEqual((second.start_ph, second.start_f), pm.handover_start(first.handover, 384, first.start_f))
        self.assertEqual(first.handover, (first.records[32].survivors[0].ph, first.records[32].survivors[0].f))
        metrics = sorted(e.metric for e in first.records[0].extensions[:4])
        self.assertEqual([s.metric for s in first.records[0].survivors], [m - metrics[0] for m in metrics] + [4095 - metrics[0]] * 4)

    def test_set_change_rule(self):
        base = pm.Config()
        other = pm.Config(taps=gen_cases.TILTED_TAPS, kp=0, kf=5)
        sent, samples = noiseless(3)
        change = 384 + 100
        single = pm.run_stream(samples, [(0, base)])
        same = pm.run_stream(samples, [(0, base), (change, base)])
        self.assertEqual(single.decisions, same.decisions)
        mixed = pm.run_stream(samples, [(0, base), (change, other)])
        for k in range(3):
            for n in range(512):
                before = k * 384 + n < change
                equal = mixed.windows[k].records[n] == single.windows[k].records[n]
                if before:
                    self.assertTrue(equal)
        self.assertNotEqual(mixed.windows[1].records[100], single.windows[1].records[100])

    def test_survivor_counts(self):
        sent, samples = noiseless(1)
        for survivors in (5, 9):
            result = pm.run_stream(samples, [(0, pm.Config())], survivors)
            decided = [symbol for symbol, _ in result.decisions]
            self.assertEqual(decided, list(sent[64:448]))
            record = result.windows[0].records[200]
            width = pm.parent_bits(survivors) + 9
            self.assertLess(pm.path_word(record), 1 << (survivors * width))
            state = pm.survivor_state(result, 0, 200)
            self.assertEqual(len(state), survivors)
            self.assertEqual(pm.path_word(record) & ((1 << width) - 1),
                             state[0]["parent"] | state[0]["symbol"] << (width - 9) | state[0]["parent_rotation"] << (width - 7))


class CaseTest(unittest.TestCase):

    def test_cases_match_model(self):
        for name in ("short", "geometry", "apply_change"):
            folder = os.path.join(gen_cases.CASES, name)
            samples, sets = pm.load_case(folder)
            result = pm.run_stream(samples, sets)
            self.assertEqual(pm.output_beats(result.decisions), pm.read_hex(os.path.join(folder, "expected.hex")))

    def test_short_case_regenerates(self):
        case = next(c for c in gen_cases.CASE_LIST if c.name == "short")
        sent, samples, sets = gen_cases.make_signal(case)
        folder = os.path.join(gen_cases.CASES, "short")
        self.assertEqual(pm.input_beats(samples), pm.read_hex(os.path.join(folder, "input.hex")))
        self.assertEqual(case.config.registers(), pm.read_hex(os.path.join(folder, "config.hex")))

    def test_check_fails_on_a_wrong_beat(self):
        with tempfile.TemporaryDirectory() as scratch:
            folder = os.path.join(scratch, "short")
            shutil.copytree(os.path.join(gen_cases.CASES, "short"), folder)
            self.assertEqual(pm.main([folder, "--check"]), 0)
            beats = pm.read_hex(os.path.join(folder, "expected.hex"))
            beats[100] ^= 1 << 20
            pm.write_hex(os.path.join(folder, "expected.hex"), beats, 9)
            self.assertEqual(pm.main([folder, "--check"]), 1)


if __name__ == "__main__":
    unittest.main()
