from params import CODE, GEN0, GEN1, TAIL_BITS, wrap
from transmitter import parity

BANK_STEPS = 256
STATES = 64
METRIC_BITS = 10
METRIC_MASK = (1 << METRIC_BITS) - 1


def despread(z_chips, soft_shift):
    """Soft pairs from the rotated DATA chips, four chips per symbol."""
    softs = []
    for k in range(len(z_chips) // 4):
        sum_i = sum(code * z[0] for code, z in zip(CODE, z_chips[4 * k:4 * k + 4]))
        sum_q = sum(code * z[1] for code, z in zip(CODE, z_chips[4 * k:4 * k + 4]))
        softs.append((max(-7, min(7, sum_i >> soft_shift)),
                      max(-7, min(7, sum_q >> soft_shift))))
    return softs


def _branch_table():
    table = []
    for state in range(STATES):
        bit = state >> 5
        row = []
        for last in (0, 1):
            register = (bit << 6) | ((state & 31) << 1) | last
            row.append((parity(register & GEN0), parity(register & GEN1)))
        table.append(row)
    return table


BRANCH = _branch_table()


def larger(a, b):
    return wrap(a - b, METRIC_BITS) > 0


def best_state(metrics):
    best = 0
    for state in range(1, STATES):
        if larger(metrics[state], metrics[best]):
            best = state
    return best


class Viterbi:
    def __init__(self):
        self.metrics = [0] + [(-128) & METRIC_MASK] * (STATES - 1)
        self.survivors = []

    def step(self, soft_i, soft_q):
        new = [0] * STATES
        word = 0
        for state in range(STATES):
            candidates = []
            for last in (0, 1):
                c0, c1 = BRANCH[state][last]
                branch = (-soft_i if c0 else soft_i) + (-soft_q if c1 else soft_q)
                candidates.append((self.metrics[((state & 31) << 1) | last] + branch) & METRIC_MASK)
            if larger(candidates[1], candidates[0]):
                new[state] = candidates[1]
                word |= 1 << state
            else:
                new[state] = candidates[0]
        self.metrics = new
        self.survivors.append(word)

    def trace(self, state, top, bottom):
        """Decoded bits of steps bottom..top, starting from state at step top."""
        bits = {}
        for k in range(top, bottom - 1, -1):
            bits[k] = (state >> 5) & 1
            state = ((state & 31) << 1) | ((self.survivors[k] >> state) & 1)
        return bits


def decode(softs):
    """Block traceback over 256-step banks, as bytes (tail bits dropped)."""
    steps = len(softs)
    last_bank = (steps - 1) // BANK_STEPS
    viterbi = Viterbi()
    decoded = {}

    for k, (soft_i, soft_q) in enumerate(softs):
        viterbi.step(soft_i, soft_q)
        bank = k // BANK_STEPS
        if (k + 1) % BANK_STEPS == 0 and bank < last_bank and bank >= 1:
            bits = viterbi.trace(best_state(viterbi.metrics), k, (bank - 1) * BANK_STEPS)
            for i in range((bank - 1) * BANK_STEPS, bank * BANK_STEPS):
                decoded[i] = bits[i]

    # the tail ends every frame in state 0
    decoded.update(viterbi.trace(0, steps - 1, max(0, (last_bank - 1) * BANK_STEPS)))

    payload = [decoded[i] for i in range(steps - TAIL_BITS)]
    data = bytes(sum(payload[8 * b + j] << j for j in range(8)) for b in range(len(payload) // 8))
    return data, viterbi
