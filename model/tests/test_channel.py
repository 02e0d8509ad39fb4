import os
import sys
import unittest

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

import channel
import psp_model as pm

QUIET = 300.0


def convolve(codes, taps):
    points = channel.constellation(codes)
    h = channel.tap_vector(taps)
    return np.array([sum(h[k] * points[channel.HISTORY + n - k] for k in range(7))
                     for n in range(len(points) - channel.HISTORY)])


class ChannelTest(unittest.TestCase):

    def test_symbol_energy(self):
        self.assertEqual(channel.symbol_energy(pm.DEFAULT_TAPS), 2 * (1600 + 169 + 64 + 9 + 1))

    def test_causal_channel_without_noise(self):
        rng = np.random.default_rng(1)
        codes = channel.symbols(rng, 206)
        samples = channel.transmit(codes, [(0, pm.DEFAULT_TAPS)], QUIET, 0.0, 0.0, rng)
        clean = convolve(codes, pm.DEFAULT_TAPS)
        self.assertEqual(samples, [(int(v.real), int(v.imag)) for v in clean])

    def test_carrier_phase_and_frequency(self):
        rng = np.random.default_rng(2)
        codes = channel.symbols(rng, 506)
        samples = channel.transmit(codes, [(0, pm.DEFAULT_TAPS)], QUIET, 90.0, 0.0, rng)
        clean = convolve(codes, pm.DEFAULT_TAPS)
        self.assertEqual(samples, [(int(-v.imag), int(v.real)) for v in clean])
        samples = channel.transmit(codes, [(0, pm.DEFAULT_TAPS)], QUIET, 0.0, 1.0, rng)
        self.assertEqual(samples[180], (int(-clean[180].real), int(-clean[180].imag)))

    def test_noise_power(self):
        rng = np.random.default_rng(3)
        codes = channel.symbols(rng, 40006)
        samples = np.array(channel.transmit(codes, [(0, pm.DEFAULT_TAPS)], 10.0, 0.0, 0.0, rng))
        clean = convolve(codes, pm.DEFAULT_TAPS)
        noise = (samples[:, 0] - clean.real) + 1j * (samples[:, 1] - clean.imag)
        expected = channel.symbol_energy(pm.DEFAULT_TAPS) / 10
        self.assertAlmostEqual(np.mean(np.abs(noise) ** 2) / expected, 1.0, delta=0.03)

    def test_saturation(self):
        rng = np.random.default_rng(4)
        taps = ((100, 0), (60, 0)) + ((0, 0),) * 5
        codes = np.zeros(26, dtype=int)
        samples = channel.transmit(codes, [(0, taps)], QUIET, 0.0, 0.0, rng)
        self.assertEqual(set(samples), {(127, 127)})
        codes = np.full(26, 3)
        samples = channel.transmit(codes, [(0, taps)], QUIET, 0.0, 0.0, rng)
        self.assertEqual(set(samples), {(-127, -127)})

    def test_tap_change(self):
        rng = np.random.default_rng(5)
        codes = channel.symbols(rng, 106)
        other = ((30, 5), (-6, 2)) + ((0, 0),) * 5
        samples = channel.transmit(codes, [(0, pm.DEFAULT_TAPS), (40, other)], QUIET, 0.0, 0.0, rng)
        before = convolve(codes, pm.DEFAULT_TAPS)
        after = convolve(codes, other)
        self.assertEqual(samples[39], (int(before[39].real), int(before[39].imag)))
        self.assertEqual(samples[40], (int(after[40].real), int(after[40].imag)))


if __name__ == "__main__":
    unittest.main()
