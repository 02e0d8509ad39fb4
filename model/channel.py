import numpy as np

HISTORY = 6
FULL_SCALE = 127


def symbols(rng, count):
    return rng.integers(0, 4, size=count)


def constellation(codes):
    codes = np.asarray(codes)
    return (1 - 2 * (codes & 1)) + 1j * (1 - 2 * (codes >> 1))


def tap_vector(taps):
    return np.array([real + 1j * imag for real, imag in taps])


def symbol_energy(taps):
    """Received energy per symbol, E|sum h_k a_k|^2 with E|a|^2 = 2."""
    return 2.0 * float(np.sum(np.abs(tap_vector(taps)) ** 2))


def transmit(codes, tap_sets, esn0_db, phase_deg, frequency_deg, rng):
    """Quantised 8-bit samples of FTN QPSK through the seven-tap channel.

    codes holds the six symbols sent before sample 0 first. tap_sets lists (first sample, taps)
    pairs, so the channel may change at a sample. The carrier phase at sample n is
    phase + n * frequency, and the noise is complex Gaussian with N0 = Es / (Es/N0), Es taken
    from the first set of taps.
    """
    points = constellation(codes)
    count = len(points) - HISTORY
    clean = np.zeros(count, dtype=complex)
    bounds = [first for first, _ in tap_sets[1:]] + [count]
    for (first, taps), end in zip(tap_sets, bounds):
        h = tap_vector(taps)
        for k in range(len(h)):
            clean[first:end] += h[k] * points[HISTORY + first - k:HISTORY + end - k]
    n = np.arange(count)
    carrier = np.exp(1j * np.deg2rad(phase_deg + frequency_deg * n))
    noise_power = symbol_energy(tap_sets[0][1]) / 10 ** (esn0_db / 10)
    noise = rng.normal(scale=np.sqrt(noise_power / 2), size=(count, 2)) @ np.array([1, 1j])
    received = clean * carrier + noise
    real = np.clip(np.rint(received.real), -FULL_SCALE, FULL_SCALE).astype(int)
    imag = np.clip(np.rint(received.imag), -FULL_SCALE, FULL_SCALE).astype(int)
    return list(zip(real.tolist(), imag.tolist()))
