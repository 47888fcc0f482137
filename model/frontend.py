from dataclasses import dataclass

import numpy as np

from params import PERIOD, TAIL_BITS, pilot_chip

SEARCH, PEAK, CONFIRM, SFD, COUNT = range(5)


@dataclass
class Descriptor:
    start: int
    queued_at: int
    payload_start: int = None
    frame_bytes: int = 0
    end: int = None
    cancelled_at: int = None
    aborted_at: int = None

    @property
    def steps(self):
        return 8 * self.frame_bytes + TAIL_BITS

    @property
    def complete(self):
        return self.end is not None and self.aborted_at is None


@dataclass
class Metrics:
    c_i: np.ndarray
    c_q: np.ndarray
    energy: np.ndarray
    metric: np.ndarray


def detect(afe_i, afe_q):
    chips = len(afe_i) // 2
    r_i = afe_i[0:2 * chips:2] + afe_i[1:2 * chips:2]
    r_q = afe_q[0:2 * chips:2] + afe_q[1:2 * chips:2]

    # window starts filled with zeros
    padded_i = np.concatenate([np.zeros(PERIOD - 1, dtype=np.int64), r_i])
    padded_q = np.concatenate([np.zeros(PERIOD - 1, dtype=np.int64), r_q])
    c_i = np.zeros(chips, dtype=np.int64)
    c_q = np.zeros(chips, dtype=np.int64)
    energy = np.zeros(chips, dtype=np.int64)
    for j in range(PERIOD):
        p_i, p_q = pilot_chip(j)
        window_i = padded_i[j:j + chips]
        window_q = padded_q[j:j + chips]
        c_i += window_i * p_i + window_q * p_q
        c_q += window_q * p_i - window_i * p_q
        energy += window_i ** 2 + window_q ** 2
    return Metrics(c_i, c_q, energy, c_i ** 2 + c_q ** 2)


def front_sequencer(metrics, cfg, aborts=(), lengths=None):
    """Descriptors of every frame confirmed in the live chip stream.

    lengths maps a live chip to a FRAME_BYTES value written from that chip on.
    """
    descriptors = []
    state = SEARCH
    current = None
    aborts = set(aborts)
    lengths = lengths or {}
    frame_bytes = cfg.frame_bytes
    hits = metrics.metric > 4 * cfg.thresh * metrics.energy

    for n in range(len(hits)):
        frame_bytes = lengths.get(n, frame_bytes)
        if n in aborts:
            if current is not None and state in (SFD, COUNT):
                current.aborted_at = n
            state = SEARCH
            current = None
            continue

        hit = bool(hits[n])
        if state == SEARCH:
            if cfg.rx_en and hit:
                first = n
                peak = n
                state = PEAK

        elif state == PEAK:
            if hit and metrics.metric[n] > metrics.metric[peak]:
                peak = n
            if n == first + 2:
                periods = 1
                state = CONFIRM

        elif state == CONFIRM:
            if n == peak + PERIOD * periods:
                if not hit:
                    state = SEARCH
                elif periods < cfg.confirm:
                    periods += 1
                else:
                    current = Descriptor(start=peak + 1, queued_at=n)
                    descriptors.append(current)
                    reference = (int(metrics.c_i[n]), int(metrics.c_q[n]))
                    waited = 0
                    state = SFD

        elif state == SFD:
            if n == peak + PERIOD * (cfg.confirm + waited + 1):
                c_i = int(metrics.c_i[n])
                c_q = int(metrics.c_q[n])
                if hit and c_i * reference[0] + c_q * reference[1] < 0:
                    current.payload_start = n + 1
                    current.frame_bytes = frame_bytes
                    current.end = n + 4 * current.steps
                    state = COUNT
                else:
                    reference = (c_i, c_q)
                    waited += 1
                    if waited == cfg.sfd_timeout:
                        current.cancelled_at = n
                        current = None
                        state = SEARCH

        elif state == COUNT:
            if n == current.end:
                current = None
                state = SEARCH

    return descriptors
