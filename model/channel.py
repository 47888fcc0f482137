from dataclasses import dataclass

import numpy as np


@dataclass(frozen=True)
class Channel:
    paths: tuple = ((0, 1.0, 0.0),)
    cfo: float = 0.0
    snr_db: float = 99.0
    amplitude: float = 48.0
    seed: int = 1

    @property
    def response(self):
        length = max(delay for delay, _, _ in self.paths) + 1
        taps = np.zeros(length, dtype=complex)
        for delay, gain, phase_deg in self.paths:
            taps[delay] += gain * np.exp(1j * np.deg2rad(phase_deg))
        return taps

    @property
    def noise_sigma(self):
        power = 2 * self.amplitude ** 2 * np.sum(np.abs(self.response) ** 2)
        return np.sqrt(power / 10 ** (self.snr_db / 10) / 2)


BENIGN = Channel()
THREE_PATH = Channel(paths=((0, 1.0, 30.0), (1, 0.35, -70.0), (3, 0.2, 140.0)),
                     cfo=2e-4, snr_db=20.0)


def propagate(samples, channel, phase=0.0):
    """Multipath at T/2, carrier offset (cycles per chip) and noise, in float."""
    received = np.convolve(samples, channel.response)[:len(samples)]
    index = np.arange(len(samples))
    received = received * np.exp(2j * np.pi * (phase + channel.cfo * index / 2))
    rng = np.random.default_rng(channel.seed)
    noise = rng.normal(size=(2, len(samples))) * channel.noise_sigma
    return received + noise[0] + 1j * noise[1]


def quantize(received):
    afe_i = np.clip(np.round(received.real), -128, 127).astype(np.int64)
    afe_q = np.clip(np.round(received.imag), -128, 127).astype(np.int64)
    return afe_i, afe_q
