from dataclasses import dataclass

from params import DC, LAG_MAX, LEAD_CHIPS, PAD_CHIPS, RING_CHIPS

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

    The reader takes at most one chip per four core cycles, and gives the
    PAD_CHIPS slots after a frame's last chip to pad chips. Between frames it
    skips forward to LAG chips behind the writer, but never past LEAD_CHIPS
    chips before the start of a queued frame. The pipeline latency between the
    AFE pins and the ring is left out, so the result is good to a few chips.
    """
    lag = min(lag, LAG_MAX)
    slot = SLOT_CYCLES * CORE_PERIOD_NS
    clock = 0.0
    written = 0
    reader = 0
    pads = 0

    def pending():
        for desc in descriptors:
            if desc.queued_at < written and (desc.cancelled_at is None or desc.cancelled_at >= written):
                yield desc

    def skip():
        nonlocal reader
        if written - reader <= lag:
            return
        target = written - lag
        for desc in pending():
            first = desc.start - LEAD_CHIPS
            if first <= reader and (desc.end is None or reader <= desc.end):
                return
            if first > reader:
                target = min(target, first)
        reader = max(reader, target)

    for chip, arrival in enumerate(arrivals):
        while clock + slot <= arrival:
            clock += slot
            skip()
            if pads:
                pads -= 1
                continue
            fill = written - reader
            through = any(desc.end is not None and reader <= desc.end < written for desc in pending())
            if fill > 0 and (fill >= lag or through):
                if any(desc.end == reader for desc in pending()):
                    pads = PAD_CHIPS
                reader += 1

        if written - reader >= RING_CHIPS:
            return Overflow(chip, reader, arrival)
        written += 1
        skip()
    return None


def decoded_before(desc, reader):
    """Bytes of a frame that leave before an abort with the reader at chip reader."""
    a = reader - DC
    if desc.payload_start is None or a < desc.payload_start:
        return None
    steps = (a - desc.payload_start) // 4
    banks = max(0, steps // 256 - 1)
    return min(32 * banks, desc.frame_bytes)
