"""Stream-level reference model of Bioko-DCE in functional mode.

The model sees the chunks offered on the ingest port after a reset and a
completed wake-up, and gives the exact sketch words and record beats that the
engine sends. Timing, back-pressure and side numbers are not modelled, since
none of them changes what leaves the ports.
"""

from dataclasses import dataclass, field
import sys
import pathlib

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from gen_gear import gear_table, feature_keys  # noqa: E402

MASK32 = 0xFFFFFFFF
BEAT_BYTES = 16
MAX_CHUNK = 8192
MIN_SUBCHUNK = 128
MAX_SUBCHUNK = 1024
CUT_MASK_RESET = 0xF0F00000
MIN_COPY_RESET = 32
MIN_COPY_BITS = 0x3FFF
TABLE_ROWS = 128
TABLE_WAYS = 3
EFFORT_WINDOWS = 768

REC_PAIR = 1
REC_COPY = 2
REC_INSERT = 3
KEEP_ALL = 0xFFFF

GEAR = gear_table()
KEYS = feature_keys()


@dataclass
class Offer:
    """One chunk as offered on the ingest port, ending with in_tlast."""
    reference: bool
    data: bytes
    gaps: list = None

    def beats(self):
        return (len(self.data) + BEAT_BYTES - 1) // BEAT_BYTES


@dataclass
class Chunk:
    """A chunk as the engine sees it, after the 8,192-byte split."""
    reference: bool
    data: bytes
    tlast: bool


@dataclass
class SubChunk:
    offset: int
    length: int
    sf0: int
    sf1: int
    index: int
    last: bool


@dataclass
class Packet:
    target: bytes
    reference: bytes
    number: int
    pairings: list = field(default_factory=list)
    copies: list = field(default_factory=list)
    rejected: list = field(default_factory=list)
    beats: list = field(default_factory=list)


@dataclass
class Result:
    sketch: list
    beats: list
    chunks: list
    packets: list
    splits: int


def split_offers(offers):
    chunks = []
    splits = 0
    for offer in offers:
        data = offer.data
        if not 1 <= len(data):
            raise ValueError("empty chunk")
        while len(data) > MAX_CHUNK:
            chunks.append(Chunk(offer.reference, data[:MAX_CHUNK], False))
            data = data[MAX_CHUNK:]
            splits += 1
        chunks.append(Chunk(offer.reference, data, True))
    return chunks, splits


def gear_hashes(data):
    hashes = []
    h = 0
    for byte in data:
        h = ((h << 1) + GEAR[byte]) & MASK32
        hashes.append(h)
    return hashes


def fold(value):
    return ((value >> 16) ^ value) & 0xFFFF


def features(hashes):
    result = []
    for i, key in enumerate(KEYS):
        shift = 4 * i
        if shift == 0:
            result.append(max(x ^ key for x in hashes))
        else:
            back = 32 - shift
            result.append(max((((x << shift) & MASK32) | (x >> back)) ^ key
                              for x in hashes))
    return result


def super_features(hashes):
    f = features(hashes)
    sf0 = fold(f[0] ^ f[1] ^ f[2] ^ f[3])
    sf1 = fold(f[4] ^ f[5] ^ f[6] ^ f[7])
    return sf0, sf1


def cut_points(hashes, cut_mask):
    """Lengths of the sub-chunks of one chunk, in order."""
    lengths = []
    start = 0
    last = len(hashes) - 1
    for position, h in enumerate(hashes):
        length = position - start + 1
        if (position == last or length == MAX_SUBCHUNK
                or (length >= MIN_SUBCHUNK and (h & cut_mask) == 0)):
            lengths.append(length)
            start = position + 1
    return lengths


def sketch_chunk(data, cut_mask=CUT_MASK_RESET):
    hashes = gear_hashes(data)
    subs = []
    offset = 0
    lengths = cut_points(hashes, cut_mask)
    for index, length in enumerate(lengths):
        sf0, sf1 = super_features(hashes[offset:offset + length])
        subs.append(SubChunk(offset, length, sf0, sf1, index,
                             index == len(lengths) - 1))
        offset += length
    return subs


def sketch_word(sub, reference):
    return (sub.sf0
            | sub.sf1 << 16
            | sub.offset << 32
            | sub.length << 45
            | int(reference) << 56
            | int(sub.last) << 57
            | sub.index << 58)


class BucketTable:
    """One bucket table: 128 rows of three ways, each a tag and a descriptor."""

    def __init__(self):
        self.clear()

    def clear(self):
        self.rows = [[None] * TABLE_WAYS for _ in range(TABLE_ROWS)]

    def file(self, sf, descriptor):
        ways = self.rows[sf & 0x7F]
        for way in range(TABLE_WAYS):
            if ways[way] is None:
                ways[way] = (sf >> 7, descriptor)
                return True
        return False

    def lookup(self, sf):
        for entry in self.rows[sf & 0x7F]:
            if entry is not None and entry[0] == sf >> 7:
                return entry[1]
        return None


class IndexUnit:
    def __init__(self):
        self.tables = (BucketTable(), BucketTable())
        self.descriptors = []

    def file(self, sub):
        if sub.index == 0:
            for table in self.tables:
                table.clear()
            self.descriptors = []
        self.descriptors.append(sub.offset)
        self.tables[0].file(sub.sf0, sub.index)
        self.tables[1].file(sub.sf1, sub.index)

    def lookup(self, sub):
        descriptor = self.tables[0].lookup(sub.sf0)
        if descriptor is None:
            descriptor = self.tables[1].lookup(sub.sf1)
        if descriptor is None or descriptor >= len(self.descriptors):
            return None
        return self.descriptors[descriptor]


def match_forward(a, i, b, j, limit):
    count = 0
    step = 64
    while count + step <= limit and a[i + count:i + count + step] == b[j + count:j + count + step]:
        count += step
    while count < limit and a[i + count] == b[j + count]:
        count += 1
    return count


def match_backward(a, i, b, j, limit):
    count = 0
    while count < limit and a[i - count - 1] == b[j - count - 1]:
        count += 1
    return count


def windows_examined(length, limit):
    """16-byte windows that one direction reads: up to the one that stops it."""
    last = max((limit + 15) // 16 - 1, 0)
    return min(length // 16, last) + 1


def compare_extend(target, reference, pairings, min_copy):
    """Copies (target offset, reference offset, length) and rejected pairings."""
    threshold = max(min_copy & MIN_COPY_BITS, 1)
    copies = []
    rejected = []
    end = 0
    spent = 0
    last_run = None
    for t, r in pairings:
        if t < end:
            continue
        back_limit = min(t - end, r)
        fwd_limit = min(len(target) - t, len(reference) - r)
        back = match_backward(target, t, reference, r, back_limit)
        fwd = match_forward(target, t, reference, r, fwd_limit)
        on_last_run = (last_run is not None and t - last_run[0] == r - last_run[1]
                       and last_run[0] <= t <= last_run[2])
        if spent >= EFFORT_WINDOWS or on_last_run or back_limit + fwd_limit < threshold:
            rejected.append((t, r, back + fwd))
            continue
        spent += windows_examined(back, back_limit) + windows_examined(fwd, fwd_limit)
        if spent > EFFORT_WINDOWS:
            rejected.append((t, r, back + fwd))
            continue
        last_run = (t - back, r - back, t + fwd)
        if back + fwd >= threshold:
            copies.append((t - back, r - back, back + fwd))
            end = t + fwd
        else:
            rejected.append((t, r, back + fwd))
    return copies, rejected


def header_beat(target_length, reference_length, present, number):
    data = (REC_PAIR << 124
            | target_length
            | reference_length << 16
            | int(present) << 30
            | (number & 0xFFFF) << 32)
    return data, KEEP_ALL


def copy_beat(t, r, length):
    return REC_COPY << 124 | length | t << 16 | r << 32, KEEP_ALL


def insert_beats(target, t, length):
    beats = [(REC_INSERT << 124 | length | t << 16, KEEP_ALL)]
    stop = t + length
    for word in range(t >> 4, ((stop - 1) >> 4) + 1):
        base = word * BEAT_BYTES
        keep = 0
        raw = bytearray(BEAT_BYTES)
        for lane in range(BEAT_BYTES):
            position = base + lane
            if t <= position < stop:
                keep |= 1 << lane
                raw[lane] = target[position]
        beats.append((int.from_bytes(raw, "little"), keep))
    return beats


def packet_beats(target, reference, number, copies):
    beats = [header_beat(len(target), len(reference) if reference is not None else 0,
                         reference is not None, number)]
    position = 0
    for t, r, length in copies:
        if t > position:
            beats += insert_beats(target, position, t - position)
        beats.append(copy_beat(t, r, length))
        position = t + length
    if position < len(target):
        beats += insert_beats(target, position, len(target) - position)
    last = len(beats) - 1
    return [(data, keep, index == last) for index, (data, keep) in enumerate(beats)]


class Engine:
    """The engine from a reset and a completed wake-up, in functional mode."""

    def __init__(self, cut_mask=CUT_MASK_RESET, min_copy=MIN_COPY_RESET):
        self.cut_mask = cut_mask & MASK32
        self.min_copy = min_copy & MIN_COPY_BITS
        self.index = IndexUnit()

    def run(self, offers):
        chunks, splits = split_offers(offers)
        sketch = []
        packets = []
        aligned = False
        buffered_reference = None
        reference_subs = None
        targets_seen = 0
        for chunk in chunks:
            subs = sketch_chunk(chunk.data, self.cut_mask)
            sketch += [sketch_word(sub, chunk.reference) for sub in subs]
            buffered = aligned
            if chunk.tlast:
                aligned = True

            if chunk.reference:
                if buffered:
                    for sub in subs:
                        self.index.file(sub)
                    buffered_reference = chunk.data
                    reference_subs = subs
                else:
                    buffered_reference = None
                continue

            number = targets_seen
            targets_seen += 1
            reference = buffered_reference
            buffered_reference = None
            if not buffered:
                continue
            packet = Packet(chunk.data, reference, number)
            if reference is not None:
                for sub in subs:
                    r = self.index.lookup(sub)
                    if r is not None:
                        packet.pairings.append((sub.offset, r))
                packet.copies, packet.rejected = compare_extend(
                    chunk.data, reference, packet.pairings, self.min_copy)
            packet.beats = packet_beats(chunk.data, reference, number, packet.copies)
            packets.append(packet)
        beats = [beat for packet in packets for beat in packet.beats]
        return Result(sketch, beats, chunks, packets, splits)


def input_beats(offers, fill=None):
    """Ingest beats (tdata, tkeep, tlast, tuser, idle) for a list of offers.

    Bytes of a last beat above in_tkeep carry zero, or bytes from ``fill``
    when it is given, since the engine must ignore them.
    """
    beats = []
    for offer in offers:
        count = offer.beats()
        gaps = offer.gaps or [0] * count
        if len(gaps) != count:
            raise ValueError("one gap per beat")
        for index in range(count):
            piece = offer.data[index * BEAT_BYTES:(index + 1) * BEAT_BYTES]
            keep = (1 << len(piece)) - 1
            if len(piece) < BEAT_BYTES:
                pad = BEAT_BYTES - len(piece)
                piece = piece + (fill(pad) if fill else bytes(pad))
            beats.append((int.from_bytes(piece, "little"), keep,
                          index == count - 1, offer.reference, gaps[index]))
    return beats
