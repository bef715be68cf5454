# Channel simulator

import numpy as np

import bpp_model as model

PERIOD = model.POINTS
LENGTH = model.SAMPLES
FLIP = LENGTH // 2
GUARD = 1024


def signed_bins(count):
    index = np.arange(count)
    return np.where(index < count // 2, index, index - count)


def quantize(values, width):
    limit = 1 << (width - 1)
    re = np.clip(np.round(values.real), -limit, limit - 1).astype(np.int64)
    im = np.clip(np.round(values.imag), -limit, limit - 1).astype(np.int64)
    return re, im


def to_pairs(re, im):
    return [(int(a), int(b)) for a, b in zip(re, im)]


def payload(rng, count, rms):
    level = rms / np.sqrt(2)
    values = rng.normal(0, level, count) + 1j * rng.normal(0, level, count)
    re, im = quantize(values, 8)
    return re + 1j * im


class Preamble:
    """Constant-amplitude random-phase preamble of one 512-sample period per
    polarization, with its 8-bit table and its 8-bit transmitted samples."""

    def __init__(self, rng, table_magnitude=100.0, sample_rms=36.0):
        self.phase_x = rng.uniform(-np.pi, np.pi, PERIOD)
        self.phase_y = rng.uniform(-np.pi, np.pi, PERIOD)

        # quantize the tables
        self.table_x = to_pairs(*quantize(table_magnitude * np.exp(1j * self.phase_x), 8))
        self.table_y = to_pairs(*quantize(table_magnitude * np.exp(1j * self.phase_y), 8))

        # quantize one transmitted period
        gain = sample_rms * np.sqrt(PERIOD)
        period_x = np.fft.ifft(np.exp(1j * self.phase_x)) * gain
        period_y = np.fft.ifft(np.exp(1j * self.phase_y)) * gain
        re, im = quantize(period_x, 8)
        self.period_x = re + 1j * im
        re, im = quantize(period_y, 8)
        self.period_y = re + 1j * im
        self.sample_rms = sample_rms

    def on_air(self, index, mode, rng):
        """Transmitted samples at preamble sample indices, extended beyond
        0..2047 either periodically (Y keeps its sign on each side of the
        flip) or with random payload."""
        x = self.period_x[index % PERIOD]
        y = self.period_y[index % PERIOD] * np.where(index < FLIP, 1, -1)
        if mode == "linear":
            outside = (index < 0) | (index >= LENGTH)
            x = np.where(outside, payload(rng, index.size, self.sample_rms), x)
            y = np.where(outside, payload(rng, index.size, self.sample_rms), y)
        return x, y


class FullScalePreamble(Preamble):
    """Preamble whose samples sit at the 8-bit limits (I and Q of +-127),
    with a table that holds the signs of each bin's spectrum at full scale.
    That table gives the largest correlation that 8-bit entries allow. Bins
    listed in weak_bins get entries of +-1 instead, which leaves their
    estimate small and their taps large."""

    def __init__(self, rng, weak_bins=()):
        level = 127
        self.sample_rms = level * np.sqrt(2)
        self.period_x = level * (rng.choice([-1, 1], PERIOD) + 1j * rng.choice([-1, 1], PERIOD))
        self.period_y = level * (rng.choice([-1, 1], PERIOD) + 1j * rng.choice([-1, 1], PERIOD))
        self.table_x = self.sign_table(self.period_x, weak_bins)
        self.table_y = self.sign_table(self.period_y, weak_bins)

    @staticmethod
    def sign_table(period, weak_bins):
        spectrum = np.fft.fft(period)
        magnitude = np.where(np.isin(np.arange(PERIOD), list(weak_bins)), 1, 127)
        re = np.where(spectrum.real >= 0, magnitude, -magnitude)
        im = np.where(spectrum.imag >= 0, magnitude, -magnitude)
        return to_pairs(re, im)


def rotation(theta, phase_x=0.0, phase_y=0.0, common=0.0):
    """Unitary polarization rotation with retardance and a common phase."""
    cos = np.cos(theta)
    sin = np.sin(theta)
    matrix = np.array([[cos * np.exp(1j * phase_x), -sin * np.exp(1j * phase_y)],
                       [sin * np.exp(-1j * phase_y), cos * np.exp(-1j * phase_x)]])
    return matrix * np.exp(1j * common)


def response(matrix, dispersion, frequency):
    """Per-frequency 2x2 response: the flat matrix times a quadratic phase.
    frequency is in 512-point bins, signed."""
    phase = np.exp(1j * dispersion * frequency ** 2)
    return phase[:, None, None] * np.asarray(matrix)[None, :, :]


def bin_response(matrix, dispersion, delay):
    """Channel seen by bin k of a 512-point block, delay included."""
    frequency = signed_bins(PERIOD).astype(float)
    delay_phase = np.exp(-2j * np.pi * np.arange(PERIOD) * delay / PERIOD)
    return response(matrix, dispersion, frequency) * delay_phase[:, None, None]


def receive(preamble, rng, matrix=np.eye(2), dispersion=0.0, delay=0, snr_db=None, mode="periodic"):
    """Return 2048 received 8-bit samples per polarization, in which
    preamble sample n arrives at capture sample n + delay."""
    index = np.arange(-GUARD, LENGTH + GUARD)
    tx_x, tx_y = preamble.on_air(index, mode, rng)

    # filter circularly over the whole stream
    count = index.size
    frequency = signed_bins(count) * PERIOD / count
    channel = response(matrix, dispersion, frequency)
    spectrum_x = np.fft.fft(tx_x)
    spectrum_y = np.fft.fft(tx_y)
    rx_x = np.fft.ifft(channel[:, 0, 0] * spectrum_x + channel[:, 0, 1] * spectrum_y)
    rx_y = np.fft.ifft(channel[:, 1, 0] * spectrum_x + channel[:, 1, 1] * spectrum_y)

    # add noise
    if snr_db is not None:
        power = np.mean(np.abs(np.concatenate([rx_x, rx_y])) ** 2)
        sigma = np.sqrt(power / 10 ** (snr_db / 10) / 2)
        rx_x = rx_x + rng.normal(0, sigma, count) + 1j * rng.normal(0, sigma, count)
        rx_y = rx_y + rng.normal(0, sigma, count) + 1j * rng.normal(0, sigma, count)

    # cut the capture window
    window = GUARD + np.arange(LENGTH) - delay
    x_samples = to_pairs(*quantize(rx_x[window], 8))
    y_samples = to_pairs(*quantize(rx_y[window], 8))
    return x_samples, y_samples


def dispersion_phasors(strength):
    """Unit phasors of a quadratic phase, 16384 = 1.0, in natural bin order."""
    frequency = signed_bins(PERIOD).astype(float)
    values = model.PHASOR_ONE * np.exp(1j * strength * frequency ** 2)
    re = np.round(values.real).astype(np.int64)
    im = np.round(values.imag).astype(np.int64)
    return to_pairs(re, im)
