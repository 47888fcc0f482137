from dataclasses import dataclass, field

from decoder import decode, despread
from equalizer import DATA, IDLE, TRAIN, Equalizer, Tag
from frontend import detect, front_sequencer
from params import DC, PAD_CHIPS, PERIOD, pilot_chip


@dataclass
class Frame:
    descriptor: object
    chips: list = field(default_factory=list)
    outputs: list = field(default_factory=list)
    softs: list = field(default_factory=list)
    data: bytes = b""

    def trace_records(self):
        records = []
        for index, output in zip(self.chips, self.outputs):
            y_i = output.y[0] & 0xFFF
            y_q = output.y[1] & 0xFFF
            records.append((y_i >> 4, ((y_i & 15) << 4) | (y_q >> 8), y_q & 0xFF,
                            (index - self.descriptor.start) & 0xFF))
        return records

    def data_outputs(self):
        start = self.descriptor.payload_start
        return [output for index, output in zip(self.chips, self.outputs) if index >= start]


@dataclass
class Reception:
    descriptors: list
    frames: list
    mac: list
    taps: list


def chip_tags(descriptors):
    tags = {}
    for desc in descriptors:
        sfd_start = desc.payload_start - PERIOD
        for a in range(desc.start, desc.payload_start):
            ref = pilot_chip((a - desc.start) % PERIOD, invert=a >= sfd_start)
            tags[a] = Tag(TRAIN, a == desc.start, ref)
        for a in range(desc.payload_start, desc.end + 1):
            tags[a] = Tag(DATA)
    return tags


def equalizer_input(chip_count, descriptors):
    """Sequence numbers in read order, None for a pad chip after a frame's last chip."""
    ends = {desc.end for desc in descriptors}
    entries = []
    for n in range(chip_count):
        entries.append(n)
        if n in ends:
            entries.extend([None] * PAD_CHIPS)
    return entries


def mac_words(frames, trace):
    words = []
    for frame in frames:
        if trace:
            for record in frame.trace_records():
                words.extend((0, 0, byte) for byte in record[:3])
                words.append((0, 1, record[3]))
        else:
            words.extend((0, 0, byte) for byte in frame.data[:-1])
            words.append((0, 1, frame.data[-1]))
    return words


def receive(afe_i, afe_q, cfg, aborts=(), lengths=None):
    # AFE_CFG.IQ_SWAP acts at the FIFO's read register, ahead of the detector
    # and the ring
    if cfg.iq_swap:
        afe_i, afe_q = afe_q, afe_i

    descriptors = front_sequencer(detect(afe_i, afe_q), cfg, aborts, lengths)
    chip_count = len(afe_i) // 2
    finished = [desc for desc in descriptors if desc.complete and desc.end < chip_count]
    tags = chip_tags(finished)
    frames = {desc.start: Frame(desc) for desc in finished}
    owner = {}
    for frame in frames.values():
        for a in range(frame.descriptor.start, frame.descriptor.end + 1):
            owner[a] = frame

    entries = equalizer_input(chip_count, finished)
    equalizer = Equalizer(cfg)
    zero = (0, 0)
    for slot, n in enumerate(entries):
        if n is None:
            first = second = zero
        else:
            first = (int(afe_i[2 * n]), int(afe_q[2 * n]))
            second = (int(afe_i[2 * n + 1]), int(afe_q[2 * n + 1]))
        a = entries[slot - DC] if slot >= DC else None
        tag = tags.get(a, Tag(IDLE)) if a is not None else Tag(IDLE)
        output = equalizer.step(first, second, tag)
        if tag.mode != IDLE:
            owner[a].chips.append(a)
            owner[a].outputs.append(output)

    for frame in frames.values():
        z_chips = [output.z for output in frame.data_outputs()]
        frame.softs = despread(z_chips, cfg.soft_shift)
        frame.data, _ = decode(frame.softs)

    ordered = sorted(frames.values(), key=lambda frame: frame.descriptor.start)
    return Reception(descriptors, ordered, mac_words(ordered, cfg.trace), equalizer.coefficients())
