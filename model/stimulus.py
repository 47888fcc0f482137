from dataclasses import dataclass, field

import numpy as np

from channel import propagate, quantize
from transmitter import chip_samples, frame_chips, preamble_chips


@dataclass
class Stream:
    afe_i: np.ndarray
    afe_q: np.ndarray
    frames: list = field(default_factory=list)

    @property
    def chips(self):
        return len(self.afe_i) // 2


def build(segments, channel):
    """Sample stream of noise gaps, frames and bare preambles through one channel.

    Segments are ("idle", chips), ("frame", data, periods) or ("pilot", periods).
    """
    chips = []
    frames = []
    for segment in segments:
        kind = segment[0]
        if kind == "idle":
            chips.extend([(0, 0)] * segment[1])
        elif kind == "frame":
            frames.append((len(chips), bytes(segment[1])))
            chips.extend(frame_chips(segment[1], periods=segment[2]))
        elif kind == "pilot":
            chips.extend(preamble_chips(segment[1], sfd=False))
        else:
            raise ValueError(kind)

    samples = chip_samples(chips, channel.amplitude)
    afe_i, afe_q = quantize(propagate(samples, channel))
    return Stream(afe_i, afe_q, frames)


def afe_words(stream, lead=16, tail=16, gaps=None, samples=None):
    """One {afe_valid, afe_i, afe_q} word per clk_afe cycle.

    gaps maps a sample index to the idle cycles placed before that sample.
    """
    gaps = gaps or {}
    count = len(stream.afe_i) if samples is None else samples
    words = [0] * lead
    for k in range(count):
        words.extend([0] * gaps.get(k, 0))
        words.append((1 << 16) | ((int(stream.afe_i[k]) & 0xFF) << 8) | (int(stream.afe_q[k]) & 0xFF))
    return words + [0] * tail
