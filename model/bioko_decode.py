"""Decoder of the records stream and checks of a model run against its input.

The decoder rebuilds every target from its packet and its reference, and the
expected pairs are worked out again from the input here, apart from the
engine model, so that a fault in either shows as a mismatch.
"""

from bioko_model import (BEAT_BYTES, GEAR, KEEP_ALL, MAX_CHUNK, MAX_SUBCHUNK,
                         MIN_SUBCHUNK, REC_COPY, REC_INSERT, REC_PAIR)


class DecodeError(Exception):
    pass


def field(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def split_packets(beats):
    packets = []
    current = []
    for beat in beats:
        current.append(beat)
        if beat[2]:
            packets.append(current)
            current = []
    if current:
        raise DecodeError("records end without rec_tlast")
    return packets


def check_zero(data, spans, what):
    mask = 0
    for high, low in spans:
        mask |= ((1 << (high - low + 1)) - 1) << low
    if data & ~mask & ((1 << 128) - 1):
        raise DecodeError(f"{what}: bits outside its fields are set")


def decode_packet(beats, reference):
    """Rebuild the target of one packet; returns (header fields, target, copies)."""
    data, keep, last = beats[0]
    if field(data, 127, 124) != REC_PAIR or keep != KEEP_ALL:
        raise DecodeError("packet does not start with a pair header")
    check_zero(data, [(127, 124), (13, 0), (29, 16), (30, 30), (47, 32)], "pair header")
    header = {
        "target_length": field(data, 13, 0),
        "reference_length": field(data, 29, 16),
        "present": field(data, 30, 30),
        "number": field(data, 47, 32),
    }
    if header["present"]:
        if reference is None or header["reference_length"] != len(reference):
            raise DecodeError("reference length does not match")
    elif header["reference_length"] != 0 or reference is not None:
        raise DecodeError("reference flag does not match")
    length = header["target_length"]
    if not 1 <= length <= MAX_CHUNK:
        raise DecodeError("target length out of range")
    target = bytearray(length)
    copies = []
    position = 0
    index = 1
    while index < len(beats):
        data, keep, last = beats[index]
        if last != (index == len(beats) - 1):
            raise DecodeError("rec_tlast inside a packet")
        kind = field(data, 127, 124)
        size = field(data, 13, 0)
        offset = field(data, 28, 16)
        if keep != KEEP_ALL:
            raise DecodeError("record beat without full rec_tkeep")
        if offset != position or size == 0 or position + size > length:
            raise DecodeError(f"record at {offset} length {size} does not follow {position}")
        if kind == REC_COPY:
            check_zero(data, [(127, 124), (13, 0), (28, 16), (44, 32)], "copy")
            source = field(data, 44, 32)
            if reference is None or source + size > len(reference):
                raise DecodeError("copy outside the reference")
            target[position:position + size] = reference[source:source + size]
            copies.append((position, source, size))
            index += 1
        elif kind == REC_INSERT:
            check_zero(data, [(127, 124), (13, 0), (28, 16)], "insert")
            index += 1
            stop = position + size
            for word in range(position >> 4, ((stop - 1) >> 4) + 1):
                if index >= len(beats):
                    raise DecodeError("insert without its literal words")
                data, keep, last = beats[index]
                if last != (index == len(beats) - 1):
                    raise DecodeError("rec_tlast inside a packet")
                expected_keep = 0
                for lane in range(BEAT_BYTES):
                    byte_position = word * BEAT_BYTES + lane
                    value = (data >> (8 * lane)) & 0xFF
                    if position <= byte_position < stop:
                        expected_keep |= 1 << lane
                        target[byte_position] = value
                    elif value:
                        raise DecodeError("literal byte outside the insert is not zero")
                if keep != expected_keep:
                    raise DecodeError("literal rec_tkeep does not mark the insert")
                index += 1
        else:
            raise DecodeError(f"unknown record kind {kind}")
        position += size
    if position != length:
        raise DecodeError("records do not cover the target")
    if not beats[-1][2]:
        raise DecodeError("packet without rec_tlast")
    return header, bytes(target), copies


def expected_pairs(offers):
    """(target, reference or None, number) of every buffered target."""
    pieces = []
    for offer in offers:
        data = offer.data
        while len(data) > MAX_CHUNK:
            pieces.append((offer.reference, data[:MAX_CHUNK], False))
            data = data[MAX_CHUNK:]
        pieces.append((offer.reference, data, True))
    expected = []
    aligned = False
    previous = None
    number = 0
    for reference, data, tlast in pieces:
        buffered = aligned
        aligned = aligned or tlast
        if reference:
            previous = data if buffered else None
            continue
        if buffered:
            expected.append((data, previous, number))
        previous = None
        number = (number + 1) & 0xFFFF
    return expected


def check_sketch(words, chunks, cut_mask):
    """Sketch words tile every chunk in order and cut where the rule says."""
    position = 0
    for chunk in chunks:
        cuts = []
        h = 0
        start = 0
        for byte_position, byte in enumerate(chunk.data):
            h = (h * 2 + GEAR[byte]) % (1 << 32)
            size = byte_position - start + 1
            if size == MAX_SUBCHUNK or (size >= MIN_SUBCHUNK and not h & cut_mask):
                cuts.append(byte_position + 1)
                start = byte_position + 1
        if not cuts or cuts[-1] != len(chunk.data):
            cuts.append(len(chunk.data))
        offset = 0
        number = 0
        while offset < len(chunk.data):
            if position >= len(words):
                raise DecodeError("too few sketch words")
            word = words[position]
            position += 1
            length = field(word, 55, 45)
            last = field(word, 57, 57)
            if field(word, 44, 32) != offset or field(word, 63, 58) != number:
                raise DecodeError("sketch word out of order")
            if field(word, 56, 56) != int(chunk.reference):
                raise DecodeError("sketch word role")
            if not 1 <= length <= MAX_SUBCHUNK:
                raise DecodeError("sketch length out of range")
            offset += length
            if number >= len(cuts) or offset != cuts[number]:
                raise DecodeError(f"sub-chunk ends at {offset}, not at a cut")
            if last != (offset == len(chunk.data)):
                raise DecodeError("sketch last flag")
            if not last and length < MIN_SUBCHUNK:
                raise DecodeError("short sub-chunk before the chunk's end")
            number += 1
        if offset != len(chunk.data):
            raise DecodeError("sketch words overrun the chunk")
    if position != len(words):
        raise DecodeError("too many sketch words")


def check_run(offers, result, cut_mask):
    """Round-trip every packet of a model run; raises DecodeError on a fault."""
    check_sketch(result.sketch, result.chunks, cut_mask)
    packets = split_packets(result.beats)
    expected = expected_pairs(offers)
    if len(packets) != len(expected):
        raise DecodeError(f"{len(packets)} packets for {len(expected)} buffered targets")
    for beats, (target, reference, number) in zip(packets, expected):
        header, rebuilt, copies = decode_packet(beats, reference)
        if header["number"] != number:
            raise DecodeError("target number")
        if rebuilt != target:
            raise DecodeError(f"target {number} does not round-trip")
        end = 0
        for t, r, length in copies:
            if target[t:t + length] != reference[r:r + length]:
                raise DecodeError("copy does not match the reference")
            if t > end and r > 0 and target[t - 1] == reference[r - 1]:
                raise DecodeError(f"copy at {t} could extend backwards")
            end = t + length
            if end < len(target) and r + length < len(reference) and target[end] == reference[r + length]:
                raise DecodeError(f"copy at {t} could extend forwards")
    return len(packets)
