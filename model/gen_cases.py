#!/usr/bin/env python3
"""Write the directed test cases of tests/cases from the reference model.

Every case is decoded back to its targets before its files are written, and
the generator stops on the first case that does not round-trip.
"""

import argparse
import pathlib
import random
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from bioko_model import (CUT_MASK_RESET, GEAR, KEYS, MASK32, MAX_CHUNK, MIN_COPY_RESET,  # noqa: E402
                         Engine, Offer, gear_hashes, input_beats, sketch_chunk)
from bioko_decode import check_run, split_packets  # noqa: E402

ALIGN_BYTES = 16
MAX_IDLE = 127


def random_bytes(rng, count):
    return bytes(rng.getrandbits(8) for _ in range(count))


def edit(rng, data, edits, length=None):
    """Versioned copy: replaced, inserted and deleted runs of 1 to 200 bytes."""
    out = bytearray(data)
    for _ in range(edits):
        run = rng.randint(1, 200)
        position = rng.randrange(len(out) + 1)
        kind = rng.choice(("replace", "insert", "delete"))
        if kind == "replace":
            out[position:position + run] = random_bytes(rng, len(out[position:position + run]))
        elif kind == "insert":
            out[position:position] = random_bytes(rng, run)
        elif len(out) > run:
            del out[position:position + run]
    if length is not None:
        if len(out) > length:
            del out[length:]
        else:
            out += random_bytes(rng, length - len(out))
    return bytes(out)


def alignment(rng):
    return Offer(False, random_bytes(rng, ALIGN_BYTES))


class Case:
    def __init__(self, name, summary, cut_mask=CUT_MASK_RESET, min_copy=MIN_COPY_RESET,
                 fill_seed=None):
        self.name = name
        self.summary = summary
        self.cut_mask = cut_mask
        self.min_copy = min_copy
        self.offers = []
        self.fill_seed = fill_seed

    def add(self, reference, data, gaps=None):
        self.offers.append(Offer(reference, data, gaps))

    def pair(self, reference, target, gaps=None):
        self.add(True, reference, gaps[0] if gaps else None)
        self.add(False, target, gaps[1] if gaps else None)


def case_workload():
    rng = random.Random(0x5701)
    case = Case("workload",
                "An alignment target, then ten pairs of 8,192-byte chunks with no idle "
                "cycles. Pairs 0 to 3 and 6 to 9 are versioned (the target is the "
                "reference with two to eight replaced, inserted or deleted runs of 1 to "
                "200 bytes, cut or padded back to 8,192 bytes). Pairs 4 and 5 have a "
                "target identical to its reference, so compare is busy for a long "
                "stretch. This is the sustained workload for the pair cycle count.")
    case.offers.append(alignment(rng))
    for number in range(10):
        reference = random_bytes(rng, MAX_CHUNK)
        if number in (4, 5):
            target = reference
        else:
            target = edit(rng, reference, rng.randint(2, 8), MAX_CHUNK)
        case.pair(reference, target)
    return case


def case_extremes():
    rng = random.Random(0x5702)
    case = Case("extremes",
                "An alignment target, then three 8,192-byte pairs: identical chunks, "
                "a target of unrelated random bytes (one insert of the whole target), "
                "and identical chunks again.")
    case.offers.append(alignment(rng))
    reference = random_bytes(rng, MAX_CHUNK)
    case.pair(reference, reference)
    case.pair(random_bytes(rng, MAX_CHUNK), random_bytes(rng, MAX_CHUNK))
    reference = random_bytes(rng, MAX_CHUNK)
    case.pair(reference, reference)
    return case


def cut_at(rng, length, cut, cut_mask=CUT_MASK_RESET):
    """Random chunk whose first sub-chunk ends exactly at byte ``cut``."""
    while True:
        data = random_bytes(rng, length)
        subs = sketch_chunk(data, cut_mask)
        if subs[0].length == cut + 1 and len(subs) == 2:
            return data


def rotate_left(value, amount):
    return ((value << amount) | (value >> (32 - amount))) & MASK32


def rotate_right(value, amount):
    return ((value >> amount) | (value << (32 - amount))) & MASK32


def feature3(h):
    return rotate_left(h, 12) ^ KEYS[3]


def close_maxima(rng, cut_mask=CUT_MASK_RESET):
    """136-byte chunk cut at byte 128, whose second sub-chunk (bytes 129 to
    135, one lane group) has its feature 3 maximum at byte 135 in the upper
    lane block, while the maximum of bytes 129 to 131 in the lower block lies
    within 8 of it. Only a comparator that reads bit 3 right picks the larger.

    The last four bytes are found by meeting in the middle: the hashes after
    byte 133 reachable forward from byte 131, against those from which byte
    135 reaches each wanted value."""
    while True:
        head = random_bytes(rng, 132)
        hashes = gear_hashes(head)
        if (hashes[127] & cut_mask) == 0 or (hashes[128] & cut_mask) != 0:
            continue
        lower = max(feature3(h) for h in hashes[129:132])
        if lower < 0xF8000000:
            continue
        forward = {}
        for first in range(256):
            partial = ((hashes[131] << 1) + GEAR[first]) & MASK32
            for second in range(256):
                forward.setdefault(((partial << 1) + GEAR[second]) & MASK32, (first, second))
        for upper in range(lower - 16, min(lower + 16, MASK32) + 1):
            if upper == lower or (lower >= upper) == (lower >= (upper ^ 8)):
                continue
            last_hash = rotate_right(upper ^ KEYS[3], 12)
            for fourth in range(256):
                before = (last_hash - GEAR[fourth]) & MASK32
                if before & 1:
                    continue
                for third_hash in (before >> 1, (before >> 1) | 0x80000000):
                    for third in range(256):
                        earlier = (third_hash - GEAR[third]) & MASK32
                        if earlier & 1:
                            continue
                        for second_hash in (earlier >> 1, (earlier >> 1) | 0x80000000):
                            if second_hash not in forward:
                                continue
                            data = head + bytes(forward[second_hash] + (third, fourth))
                            tail = gear_hashes(data)[132:135]
                            if max(feature3(h) for h in tail) < upper:
                                return data


def case_tiny():
    rng = random.Random(0x5703)
    case = Case("tiny",
                "An alignment target, then for every length from 1 to 16 bytes a "
                "reference, its target (identical for odd lengths, one byte changed for "
                "even ones) and a lone target of the same length. Then a 141-byte "
                "reference with a content cut at byte 138, so the cut and in_tlast fall "
                "in one lane group, its identical target and a lone copy of it; a "
                "10,000-byte reference (split, so the 1,808-byte remainder is the "
                "buffered reference) and a target built from its last 5,000 bytes; an "
                "8,192-byte reference and a 10,000-byte versioned target (the 1,808-byte "
                "remainder is a lone target); two references in succession and a target "
                "that repeats parts of both, of which only the second can be copied; a "
                "136-byte reference cut at byte 128 and its identical target, where the "
                "second sub-chunk's feature 3 maxima of the two lane blocks differ by "
                "less than 8, so their order decides the super-features. Bytes of a "
                "last beat above in_tkeep carry random values.",
                fill_seed=0x5713)
    case.offers.append(alignment(rng))
    for length in range(1, 17):
        reference = random_bytes(rng, length)
        target = bytearray(reference)
        if length % 2 == 0:
            target[rng.randrange(length)] ^= 0x5A
        case.pair(reference, bytes(target))
        case.add(False, random_bytes(rng, length))

    chunk = cut_at(rng, 141, 138)
    case.pair(chunk, chunk)
    case.add(False, chunk)

    reference = random_bytes(rng, 10000)
    case.pair(reference, edit(rng, reference[5000:], 4))

    reference = random_bytes(rng, MAX_CHUNK)
    target = edit(rng, reference, 4, MAX_CHUNK) + random_bytes(rng, 10000 - MAX_CHUNK)
    case.pair(reference, target)

    first = random_bytes(rng, 3000)
    second = random_bytes(rng, 3000)
    case.add(True, first)
    case.add(True, second)
    case.add(False, edit(rng, first[:1500] + second[:1500] + first[1500:], 3))

    chunk = close_maxima(random.Random(0x5723))
    case.pair(chunk, chunk)
    return case


def case_shrink():
    rng = random.Random(0x5704)
    case = Case("shrink",
                "An alignment target, then references of 8,192, 4,096, 1,024, 300 and "
                "130 bytes, each with a versioned target. Every target after the first "
                "ends with 3,000 bytes taken from the end of the 8,192-byte reference, "
                "whose sub-chunks would pair with an index entry left from that reference. "
                "Then a 130-byte reference followed at once by an 8-byte target, and a "
                "130-byte reference with an identical target.")
    case.offers.append(alignment(rng))
    large = random_bytes(rng, MAX_CHUNK)
    stale = large[-3000:]
    large_features = {(sub.sf0, sub.sf1) for sub in sketch_chunk(large)}
    for size in (8192, 4096, 1024, 300, 130):
        reference = large if size == MAX_CHUNK else random_bytes(rng, size)
        target = edit(rng, reference, max(1, size // 1000))
        if size != MAX_CHUNK:
            target = (target + stale)[:MAX_CHUNK]
            own = {(sub.sf0, sub.sf1) for sub in sketch_chunk(reference)}
            shared = {(sub.sf0, sub.sf1) for sub in sketch_chunk(target)} & large_features
            if not shared - own:
                raise SystemExit("shrink target shares no sub-chunk with the large reference")
        case.pair(reference, target)
    reference = random_bytes(rng, 130)
    case.pair(reference, reference[:8])
    reference = random_bytes(rng, 130)
    case.pair(reference, reference)
    return case


def random_gaps(rng, beats, share):
    return [rng.randint(1, MAX_IDLE) if rng.random() < share else 0 for _ in range(beats)]


def case_gaps():
    rng = random.Random(0x5705)
    case = Case("gaps",
                "An alignment target, then fourteen versioned pairs of random sizes from "
                "1 to 8,192 bytes (targets up to 8,192 bytes), with idle cycles of 1 to "
                "127 before about one beat in sixteen. Bytes of a last beat above in_tkeep "
                "carry random values.",
                fill_seed=0x5715)
    case.offers.append(alignment(rng))
    sizes = [rng.choice((rng.randint(1, 300), rng.randint(300, 3000), rng.randint(3000, MAX_CHUNK)))
             for _ in range(14)]
    for size in sizes:
        reference = random_bytes(rng, size)
        target = edit(rng, reference, rng.randint(1, 6))[:MAX_CHUNK] or reference
        gaps = []
        for chunk in (reference, target):
            gaps.append(random_gaps(rng, (len(chunk) + 15) // 16, 0.06))
        case.pair(reference, target, gaps)
    return case


def short_matches(reference, cut_mask, spacing):
    """Target with one byte changed ``spacing`` bytes before and after every cut."""
    target = bytearray(reference)
    for sub in sketch_chunk(reference, cut_mask)[1:]:
        for position in (sub.offset - spacing[0], sub.offset + spacing[1]):
            if 0 <= position < len(target):
                target[position] ^= 0xFF
    return bytes(target)


def case_mask():
    cut_mask = 0x00F0F000
    min_copy = 64
    rng = random.Random(0x5706)
    case = Case("mask",
                "CUT_MASK 0x00F0F000 and MIN_COPY 64 are written before traffic. An "
                "alignment target, three versioned 8,192-byte pairs, and two 4,096-byte "
                "pairs whose targets change one byte 25 bytes before and 30 bytes after "
                "every cut of the reference, so that many matches are 32 to 63 bytes "
                "long and are rejected at this MIN_COPY.",
                cut_mask=cut_mask, min_copy=min_copy)
    case.offers.append(alignment(rng))
    for _ in range(3):
        reference = random_bytes(rng, MAX_CHUNK)
        case.pair(reference, edit(rng, reference, rng.randint(2, 6), MAX_CHUNK))
    for _ in range(2):
        reference = random_bytes(rng, 4096)
        case.pair(reference, short_matches(reference, cut_mask, (25, 30)))
    return case


CASES = (case_workload, case_extremes, case_tiny, case_shrink, case_gaps, case_mask)


def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in [len(values)] + list(values))


def input_word(beat):
    data, keep, last, reference, idle = beat
    if not 0 <= idle <= MAX_IDLE:
        raise ValueError("idle cycles out of range")
    return data | keep << 128 | int(last) << 144 | int(reference) << 145 | idle << 152


def record_word(beat):
    data, keep, last = beat
    return data | keep << 128 | int(last) << 144


def build(case):
    result = Engine(case.cut_mask, case.min_copy).run(case.offers)
    packets = check_run(case.offers, result, case.cut_mask)
    if packets != len(split_packets(result.beats)):
        raise AssertionError(case.name)
    fill = None
    if case.fill_seed is not None:
        fill_rng = random.Random(case.fill_seed)
        fill = lambda count: bytes(fill_rng.randint(1, 255) for _ in range(count))  # noqa: E731
    beats = input_beats(case.offers, fill)
    return result, beats


def stats(case, result, beats):
    copies = sum(len(packet.copies) for packet in result.packets)
    rejected = [length for packet in result.packets for _, _, length in packet.rejected]
    return {
        "beats": len(beats),
        "idle": sum(beat[4] for beat in beats),
        "chunks": len(result.chunks),
        "splits": result.splits,
        "sketch": len(result.sketch),
        "records": len(result.beats),
        "packets": len(result.packets),
        "copies": copies,
        "rejected": len(rejected),
        "rejected_short": sum(1 for length in rejected if MIN_COPY_RESET <= length < case.min_copy),
    }


def readme(entries):
    lines = [
        "Test cases",
        "==========",
        "",
        "The files in this folder are generated by the reference model. They are",
        "written by ``python3 model/gen_cases.py`` from the repository's top folder,",
        "with fixed seeds, and must not be edited by hand. The generator decodes",
        "every target back from its records and its reference, and checks every",
        "copy against the reference, before it writes a case.",
        "",
        "Each case has four files, plain hexadecimal for ``$readmemh``, one value a",
        "line. The first line of every file is the number of values that follow, in",
        "hexadecimal.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - file",
        "     - width",
        "     - contents",
        "   * - ``NAME.in.hex``",
        "     - 160",
        "     - one ingest beat a line: 127:0 ``in_tdata``, 143:128 ``in_tkeep``,",
        "       144 ``in_tlast``, 145 ``in_tuser``, 151:146 zero, 159:152 idle",
        "       cycles before the beat is offered (0 to 127)",
        "   * - ``NAME.sk.hex``",
        "     - 64",
        "     - expected ``sk_data`` words, in order",
        "   * - ``NAME.rec.hex``",
        "     - 160",
        "     - expected record beats: 127:0 ``rec_tdata``, 143:128 ``rec_tkeep``,",
        "       144 ``rec_tlast``, other bits zero",
        "   * - ``NAME.cfg.hex``",
        "     - 32",
        "     - register writes before traffic: CUT_MASK, then MIN_COPY",
        "",
        "The testbench resets the engine, wakes it, writes the two settings and then",
        "offers the beats. Every case starts with a 16-byte target that ends with",
        "``in_tlast``. It is sketched but not buffered, because the engine is not",
        "aligned until it has accepted a beat with ``in_tlast``. It takes target",
        "number 0, so the first packet of every case carries number 1. The expected",
        "streams do not depend on ``sk_ready`` or ``rec_tready``, so a testbench may",
        "stall either port, except in a run that measures the pair cycle count.",
        "",
        "Cases",
        "-----",
        "",
    ]
    for case, info in entries:
        lines += [case.name, "~" * len(case.name), ""]
        words = case.summary.split()
        line = ""
        for word in words:
            if line and len(line) + 1 + len(word) > 78:
                lines.append(line)
                line = word
            else:
                line = f"{line} {word}" if line else word
        lines += [line, ""]
    lines += [
        "Sizes",
        "-----",
        "",
        "Chunks count split remainders, as the CHUNKS register does. Packets are",
        "the buffered targets, each ending with ``rec_tlast``.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - case",
        "     - CUT_MASK",
        "     - MIN_COPY",
        "     - input beats",
        "     - idle cycles",
        "     - chunks",
        "     - splits",
        "     - sketch words",
        "     - record beats",
        "     - packets",
        "     - copies",
    ]
    for case, info in entries:
        lines += [
            f"   * - {case.name}",
            f"     - 0x{case.cut_mask:08X}",
            f"     - {case.min_copy}",
            f"     - {info['beats']:,}",
            f"     - {info['idle']:,}",
            f"     - {info['chunks']}",
            f"     - {info['splits']}",
            f"     - {info['sketch']:,}",
            f"     - {info['records']:,}",
            f"     - {info['packets']}",
            f"     - {info['copies']}",
        ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(pathlib.Path(__file__).resolve().parent.parent
                                             / "tests" / "cases"))
    parser.add_argument("--check", action="store_true",
                        help="fail if a written file differs from what would be written")
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    if not args.check:
        out.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()
    files = {}
    entries = []
    for make in CASES:
        case = make()
        result, beats = build(case)
        info = stats(case, result, beats)
        if case.name == "mask" and (info["rejected_short"] == 0 or info["copies"] == 0):
            raise SystemExit("mask case rejects no copy of 32 to 63 bytes")
        files[f"{case.name}.in.hex"] = hex_lines([input_word(b) for b in beats], 40)
        files[f"{case.name}.sk.hex"] = hex_lines(result.sketch, 16)
        files[f"{case.name}.rec.hex"] = hex_lines([record_word(b) for b in result.beats], 40)
        files[f"{case.name}.cfg.hex"] = hex_lines([case.cut_mask, case.min_copy], 8)
        entries.append((case, info))
        print(f"{case.name}: {info['beats']} beats, {info['sketch']} sketch words, "
              f"{info['records']} record beats, {info['packets']} packets, "
              f"{info['copies']} copies, {info['rejected']} rejected pairings")
    files["README.rst"] = readme(entries)

    stale = []
    for name, text in files.items():
        path = out / name
        if args.check:
            if not path.exists() or path.read_text() != text:
                stale.append(name)
        else:
            path.write_text(text)
    if stale:
        raise SystemExit("out of date: " + ", ".join(stale) + "; run model/gen_cases.py")
    print(f"{len(entries)} cases in {time.monotonic() - started:.1f} s")


if __name__ == "__main__":
    main()
