from dataclasses import dataclass

from params import DC, RING_CHIPS

CORE_PERIOD_NS = 7.5
AFE_PERIOD_NS = 15.0
SLOT_CYCLES = 4


@dataclass
class Overflow:
    writer: int
    reader: int
    time_ns: float


def chip_arrivals(words, afe_scale=1.0):
    """Time at which each chip's second sample is taken, in ns."""
    period = AFE_PERIOD_NS / afe_scale
    times = []
    samples = 0
    for cycle, word in enumerate(words):
        if word >> 16:
            samples += 1
            if samples % 2 == 0:
                times.append(cycle * period)
    return times


def find_overflow(arrivals, descriptors, lag):
    """First ring overflow, with the chip that the reader was about to read.

    The reader takes at most one chip per four core cycles. Pad chips and the
    pipeline latency between the AFE pins and the ring are left out, so the
    result is good to a few chips.
    """
    frames = []
    for desc in descriptors:
        last = desc.end if desc.end is not None else desc.cancelled_at
        frames.append((desc.queued_at, last))

    slot = SLOT_CYCLES * CORE_PERIOD_NS
    clock = 0.0
    written = 0
    reader = 0
    for chip, arrival in enumerate(arrivals):
        while clock + slot <= arrival:
            clock += slot
            fill = written - reader
            through = any(last is not None and last < written and reader <= last
                          for _, last in frames)
            if fill >= lag or (through and fill > 0):
                reader += 1

        if written - reader >= RING_CHIPS:
            return Overflow(chip, reader, arrival)
        written += 1

        engaged = any(queued < written and (last is None or reader <= last)
                      for queued, last in frames)
        if not engaged and written - reader > lag:
            reader = written - lag
    return None


def decoded_before(desc, reader):
    """Bytes of a frame that leave before an abort with the reader at chip reader."""
    a = reader - DC
    if desc.payload_start is None or a < desc.payload_start:
        return None
    steps = (a - desc.payload_start) // 4
    banks = max(0, steps // 256 - 1)
    return min(32 * banks, desc.frame_bytes)
