from dataclasses import dataclass, field

import numpy as np

from channel import propagate, quantize
from params import PERIOD, pilot_chip
from transmitter import chip_samples, frame_chips, preamble_chips

PILOT = np.array([pilot_chip(j) for j in range(PERIOD)])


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


def quiet_stream(zero_chips, small_chips, seed):
    """Exact zeros, then samples drawn from -1, 0 and +1, with no channel."""
    rng = np.random.default_rng(seed)
    small = rng.integers(-1, 2, (2, 2 * small_chips))
    zero = np.zeros(2 * zero_chips, dtype=np.int64)
    return Stream(np.concatenate([zero, small[0]]), np.concatenate([zero, small[1]]))


def margin(sums, thresh):
    """M - 4 THRESH E of a window of 32 chip sums (r_I, r_Q), oldest first."""
    c_i = int(np.sum(sums[:, 0] * PILOT[:, 0] + sums[:, 1] * PILOT[:, 1]))
    c_q = int(np.sum(sums[:, 1] * PILOT[:, 0] - sums[:, 0] * PILOT[:, 1]))
    return c_i * c_i + c_q * c_q - 4 * thresh * int(np.sum(sums * sums))


def edge_period(rng, low, high, thresh):
    """Chip sums of one noisy pilot period with M - 4 THRESH E in [low, high].

    Single steps of one rail by 1 are taken towards the middle of the range, and
    a random step when none gets closer.
    """
    sums = rng.integers(10, 110, PERIOD)[:, None] * PILOT + rng.integers(-40, 41, (PERIOD, 2))
    target = (low + high) // 2
    while not low <= margin(sums, thresh) <= high:
        moves = []
        for j in range(PERIOD):
            for rail in range(2):
                for step in (-1, 1):
                    if -256 <= sums[j, rail] + step <= 254:
                        sums[j, rail] += step
                        moves.append((abs(margin(sums, thresh) - target), j, rail, step))
                        sums[j, rail] -= step
        distance, j, rail, step = min(moves)
        if distance >= abs(margin(sums, thresh) - target):
            j, rail, step = rng.integers(PERIOD), rng.integers(2), rng.choice((-1, 1))
        sums[j, rail] = np.clip(sums[j, rail] + step, -256, 254)
    return sums


def threshold_stream(data, thresh, seed, amplitude=40):
    """A frame behind two pilot periods on either side of the detector threshold.

    The first edge period is a miss by at most 32 and the second a hit by at most
    32 in M - 4 THRESH E. Four clean pilot periods, the SFD and the payload follow.
    Returns the stream and the sequence number of the first edge period's last chip.
    """
    rng = np.random.default_rng(seed)
    idle = rng.integers(-2, 3, (300, 2, 2))
    edges = [edge_period(rng, -32, 0, thresh), edge_period(rng, 1, 32, thresh)]
    edge_samples = []
    for sums in edges:
        first = sums // 2
        edge_samples.append(np.stack([first, sums - first], axis=1))
    chips = np.array(frame_chips(data, periods=4))
    frame = amplitude * chips[:, None, :] + rng.integers(-2, 3, (len(chips), 2, 2))
    tail = rng.integers(-2, 3, (64, 2, 2))
    samples = np.concatenate([idle, *edge_samples, frame, tail]).reshape(-1, 2)
    frame_start = len(idle) + 2 * PERIOD
    return Stream(samples[:, 0], samples[:, 1], [(frame_start, bytes(data))]), len(idle) + PERIOD - 1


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
