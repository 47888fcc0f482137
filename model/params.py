import math
from dataclasses import dataclass, replace

TAPS = 8
CENTER = TAPS // 2
DC = TAPS // 4
PAD_CHIPS = DC + 2
LEAD_CHIPS = DC - 1
RING_CHIPS = 512
LAG_MAX = RING_CHIPS - 3
PERIOD = 32

PILOT_I = 0xB8CD5E6D
PILOT_Q = 0xE448581E
CODE = (1, 1, -1, 1)
GEN0 = 0b1111001
GEN1 = 0b1011011
TAIL_BITS = 6


def pilot_chip(j, invert=False):
    chip_i = -1 if (PILOT_I >> j) & 1 else 1
    chip_q = -1 if (PILOT_Q >> j) & 1 else 1
    if invert:
        return -chip_i, -chip_q
    return chip_i, chip_q


def round_half_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


RECIP = [round_half_away(4096 / (16 + i)) for i in range(16)]
COS = [round_half_away(1023 * math.cos(2 * math.pi * i / 256)) for i in range(256)]
SIN = [round_half_away(1023 * math.sin(2 * math.pi * i / 256)) for i in range(256)]


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


@dataclass(frozen=True)
class Config:
    frame_bytes: int = 64
    lag: int = 256
    thresh: int = 8
    confirm: int = 2
    sfd_timeout: int = 16
    kp: int = 9
    ki: int = 3
    mu_train: int = 3
    mu_data: int = 5
    ref_amp: int = 256
    soft_shift: int = 7
    trace: bool = False
    rx_en: bool = True
    iq_swap: bool = False

    @property
    def ctrl(self):
        return int(self.rx_en) | (int(self.trace) << 1)

    @property
    def detect(self):
        return self.thresh | (self.confirm << 4) | (self.sfd_timeout << 8)

    @property
    def loop(self):
        return self.kp | (self.ki << 4) | (self.mu_train << 8) | (self.mu_data << 12)

    def but(self, **changes):
        return replace(self, **changes)


RESET = Config()
