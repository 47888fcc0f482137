import filecmp

import numpy as np
import pytest

import gen_cases
from channel import BENIGN, THREE_PATH
from decoder import decode
from equalizer import TRAIN, Equalizer, Tag, reciprocal
from params import CENTER, COS, RECIP, RESET, SIN, pilot_chip
from receiver import Frame, receive
from stimulus import build
from transmitter import encode, payload_bits


def random_bytes(seed, count):
    return np.random.default_rng(seed).integers(0, 256, count, dtype=np.uint8).tobytes()


def test_tables():
    assert RECIP[0] == 256
    assert RECIP[15] == 132
    assert len(RECIP) == 16 and max(RECIP) < 512
    assert COS[0] == 1023 and SIN[64] == 1023 and COS[64] == 0 and SIN[192] == -1023
    assert COS[32] == 723 and SIN[32] == 723


def test_reciprocal_mantissa():
    assert reciprocal(0) == (0, 256)
    assert reciprocal(3) == (1, RECIP[8])
    assert reciprocal(0b110110000) == (8, RECIP[0b1011])


def test_encoder_impulse():
    symbols = encode([1, 0, 0, 0, 0, 0, 0])
    assert [c0 for c0, _ in symbols] == [1, 1, 1, 1, 0, 0, 1]
    assert [c1 for _, c1 in symbols] == [1, 0, 1, 1, 0, 1, 1]


@pytest.mark.parametrize("link", [BENIGN, THREE_PATH], ids=["benign", "three_path"])
def test_loopback(link):
    data = random_bytes(3, 90)
    stream = build([("idle", 200), ("frame", data, 8), ("idle", 40)], link)
    reception = receive(stream.afe_i, stream.afe_q, RESET.but(frame_bytes=len(data)))
    assert [frame.data for frame in reception.frames] == [data]


@pytest.mark.parametrize("generator", gen_cases.GENERATORS, ids=lambda g: g.__name__)
def test_cases_up_to_date(generator, tmp_path):
    case = generator()
    gen_cases.write_case(case, tmp_path)
    for path in tmp_path.iterdir():
        assert filecmp.cmp(path, gen_cases.CASES_DIR / path.name, shallow=False), path.name


def test_iq_swap():
    data = random_bytes(7, 40)
    stream = build([("idle", 200), ("frame", data, 8), ("idle", 40)], THREE_PATH)
    cfg = RESET.but(frame_bytes=len(data))
    exchanged = (stream.afe_q, stream.afe_i)
    assert [frame.data for frame in receive(*exchanged, cfg.but(iq_swap=True)).frames] == [data]
    assert [frame.data for frame in receive(*exchanged, cfg).frames] != [data]


def test_viterbi_corrects_errors():
    data = random_bytes(4, 100)
    symbols = encode(payload_bits(data))
    softs = [(-4 if c0 else 4, -4 if c1 else 4) for c0, c1 in symbols]
    for k in range(3, len(softs), 37):
        soft_i, soft_q = softs[k]
        softs[k] = (-soft_i, soft_q if k % 2 else -soft_q)
    decoded, _ = decode(softs)
    assert decoded == data


def test_viterbi_tail_only_frame():
    decoded, _ = decode([(4, 4)] * 14)
    assert decoded == bytes(1)


def test_update_latency():
    equalizer = Equalizer(RESET)
    rng = np.random.default_rng(5)
    for _ in range(8):
        first, second = rng.integers(-60, 60, (2, 2)).tolist()
        equalizer.step(tuple(first), tuple(second), Tag())

    outputs = []
    taps = []
    for j in range(6):
        sample = tuple(rng.integers(-60, 60, 2).tolist())
        outputs.append(equalizer.step(sample, sample, Tag(TRAIN, j == 0, pilot_chip(j))))
        taps.append(list(equalizer.w_i))
        if j == 0:
            phi_first = equalizer.phi

    unity = [0] * len(taps[0])
    unity[CENTER] = 1 << 22
    assert taps[0] == taps[1] == taps[2] == taps[3] == unity
    assert taps[4] != unity
    assert outputs[0].phase_index == outputs[1].phase_index == 0
    assert outputs[2].phase_index == phi_first >> 16


def test_coefficients_with_updates_in_flight():
    equalizer = Equalizer(RESET)
    rng = np.random.default_rng(6)
    for j in range(12):
        first, second = (tuple(pair) for pair in rng.integers(-60, 60, (2, 2)).tolist())
        equalizer.step(first, second, Tag(TRAIN, j == 0, pilot_chip(j)))

    settled = equalizer.coefficients()
    now = [(w_i >> 8, w_q >> 8) for w_i, w_q in zip(equalizer.w_i, equalizer.w_q)]
    for _ in range(4):
        equalizer.step((0, 0), (0, 0), Tag())
    assert settled != now
    assert settled == [(w_i >> 8, w_q >> 8) for w_i, w_q in zip(equalizer.w_i, equalizer.w_q)]


def test_trace_record_layout():
    frame = Frame(descriptor=type("D", (), {"start": 10})())
    frame.chips = [10, 11 + 256]
    frame.outputs = [type("O", (), {"y": (-1, 0x123)})(), type("O", (), {"y": (0x7FF, -2048)})()]
    assert frame.trace_records() == [(0xFF, 0xF1, 0x23, 0), (0x7F, 0xF8, 0x00, 1)]
