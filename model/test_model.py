#!/usr/bin/env python3
"""Self-test of the reference model, the decoder and the generated cases.

Runs under pytest or alone (python3 model/test_model.py).
"""

import pathlib
import random
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import bioko_model as model  # noqa: E402
from bioko_decode import DecodeError, check_run, split_packets  # noqa: E402
from gen_gear import gear_table, feature_keys  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent


def rng_bytes(seed, count):
    rng = random.Random(seed)
    return bytes(rng.getrandbits(8) for _ in range(count))


def align():
    return model.Offer(False, bytes(range(16)))


def run(offers, cut_mask=model.CUT_MASK_RESET, min_copy=model.MIN_COPY_RESET):
    result = model.Engine(cut_mask, min_copy).run(offers)
    check_run(offers, result, cut_mask)
    return result


def expect_fault(offers, result, cut_mask=model.CUT_MASK_RESET):
    try:
        check_run(offers, result, cut_mask)
    except DecodeError:
        return
    raise AssertionError("a corrupted record stream passed the round trip")


# sketch

def slow_super_features(data):
    gear = gear_table()
    keys = feature_keys()
    h = 0
    maxima = [0] * 8
    for byte in data:
        h = (h * 2 + gear[byte]) % 2**32
        for i in range(8):
            rotated = ((h << (4 * i)) | (h >> (32 - 4 * i))) % 2**32
            maxima[i] = max(maxima[i], rotated ^ keys[i])
    low = maxima[0] ^ maxima[1] ^ maxima[2] ^ maxima[3]
    high = maxima[4] ^ maxima[5] ^ maxima[6] ^ maxima[7]
    return (low >> 16) ^ (low & 0xFFFF), (high >> 16) ^ (high & 0xFFFF)


def test_super_features_match_a_plain_loop():
    data = rng_bytes(1, 3000)
    subs = model.sketch_chunk(data)
    assert len(subs) > 2
    for sub in subs:
        piece = data[sub.offset:sub.offset + sub.length]
        assert (sub.sf0, sub.sf1) == slow_super_features(piece)


def test_hash_runs_across_sub_chunks():
    data = rng_bytes(2, 600)
    subs = model.sketch_chunk(data, 0)
    assert [sub.length for sub in subs] == [128, 128, 128, 128, 88]
    second = subs[1]
    restarted = slow_super_features(data[128:256])
    assert (second.sf0, second.sf1) != restarted


def test_cut_rules():
    data = rng_bytes(3, 8192)
    assert [sub.length for sub in model.sketch_chunk(data, 0)] == [128] * 64
    lengths = [sub.length for sub in model.sketch_chunk(data, 0xFFFFFFFF)]
    assert lengths == [1024] * 8
    for sub in model.sketch_chunk(data):
        assert sub.length <= 1024
        assert sub.length >= 128 or sub.last


def test_sketch_word_fields():
    sub = model.SubChunk(offset=0x1ABC, length=1024, sf0=0x1234, sf1=0xBEEF, index=63, last=True)
    word = model.sketch_word(sub, True)
    assert word & 0xFFFF == 0x1234
    assert (word >> 16) & 0xFFFF == 0xBEEF
    assert (word >> 32) & 0x1FFF == 0x1ABC
    assert (word >> 45) & 0x7FF == 1024
    assert (word >> 56) & 3 == 3
    assert word >> 58 == 63


def test_split_at_8192():
    result = run([align(), model.Offer(True, rng_bytes(4, 10000)),
                  model.Offer(False, rng_bytes(5, 100))])
    assert result.splits == 1
    assert [len(chunk.data) for chunk in result.chunks] == [16, 8192, 1808, 100]
    assert result.packets[0].reference == result.chunks[2].data


# buffering and numbering

def test_alignment_needs_in_tlast():
    long_target = model.Offer(False, rng_bytes(6, 10000))
    reference = rng_bytes(7, 500)
    result = run([long_target, model.Offer(True, reference), model.Offer(False, reference)])
    assert len(result.packets) == 1
    assert result.packets[0].number == 2
    assert result.packets[0].reference == reference


def test_first_chunk_is_never_buffered():
    reference = rng_bytes(8, 300)
    result = run([model.Offer(True, reference), model.Offer(False, reference),
                  model.Offer(False, reference)])
    assert [packet.number for packet in result.packets] == [0, 1]
    assert [packet.reference for packet in result.packets] == [None, None]


def test_reference_after_reference_replaces_it():
    first = rng_bytes(9, 2000)
    second = rng_bytes(10, 2000)
    result = run([align(), model.Offer(True, first), model.Offer(True, second),
                  model.Offer(False, first)])
    assert result.packets[0].reference == second
    assert result.packets[0].copies == []


def test_target_after_target_is_lone():
    reference = rng_bytes(11, 1000)
    result = run([align(), model.Offer(True, reference), model.Offer(False, reference),
                  model.Offer(False, reference)])
    assert [packet.reference is not None for packet in result.packets] == [True, False]
    assert [packet.number for packet in result.packets] == [1, 2]
    assert len(result.packets[0].copies) == 1


# index

def test_bucket_table_ways():
    table = model.BucketTable()
    row = 5
    for descriptor, tag in enumerate((7, 9, 7, 11)):
        filed = table.file(tag << 7 | row, descriptor)
        assert filed == (descriptor < 3)
    assert table.lookup(7 << 7 | row) == 0
    assert table.lookup(9 << 7 | row) == 1
    assert table.lookup(11 << 7 | row) is None
    assert table.lookup(7 << 7 | 6) is None


def test_index_prefers_sf0_and_clears():
    index = model.IndexUnit()
    index.file(model.SubChunk(0, 200, 0x0101, 0x0202, 0, False))
    index.file(model.SubChunk(200, 200, 0x0303, 0x0101, 1, True))
    assert index.lookup(model.SubChunk(0, 10, 0x0101, 0x9999, 0, True)) == 0
    assert index.lookup(model.SubChunk(0, 10, 0x4444, 0x0101, 0, True)) == 200
    assert index.lookup(model.SubChunk(0, 10, 0x0202, 0x0303, 0, True)) is None
    index.file(model.SubChunk(0, 50, 0x5555, 0x6666, 0, True))
    assert index.lookup(model.SubChunk(0, 10, 0x0101, 0x0101, 0, True)) is None


# compare and extend

def test_compare_extend_rules():
    reference = bytes(range(100))
    target = bytes([200]) + reference[:40] + bytes([201]) + reference[41:100]
    copies, rejected = model.compare_extend(target, reference, [(5, 4), (20, 19), (50, 49)], 32)
    assert copies == [(1, 0, 40), (42, 41, 59)]
    assert rejected == []
    copies, rejected = model.compare_extend(target, reference, [(5, 4)], 41)
    assert copies == [] and rejected == [(5, 4, 40)]
    copies, rejected = model.compare_extend(target, reference, [(5, 4)], 40)
    assert copies == [(1, 0, 40)] and rejected == []
    copies, _ = model.compare_extend(b"abcx", b"abcy", [(1, 1)], 0)
    assert copies == [(0, 0, 3)]
    copies, _ = model.compare_extend(b"ab", b"ab", [(0, 0), (1, 1)], 0)
    assert copies == [(0, 0, 2)]


def test_back_stops_at_previous_copy():
    reference = bytes(range(64)) * 2
    target = reference[:64] + reference[:64]
    copies, _ = model.compare_extend(target, reference, [(0, 64), (70, 70)], 1)
    assert copies == [(0, 64, 64), (64, 64, 64)]


def test_insert_words_and_keep():
    target = bytes(range(40))
    beats = model.insert_beats(target, 13, 20)
    assert beats[0] == (3 << 124 | 20 | 13 << 16, 0xFFFF)
    assert [keep for _, keep in beats[1:]] == [0xE000, 0xFFFF, 0x0001]
    assert beats[1][0] == int.from_bytes(bytes(13) + target[13:16], "little")
    assert beats[2][0] == int.from_bytes(target[16:32], "little")
    assert beats[3][0] == target[32]


# round trip and its failures

def versioned_run():
    reference = rng_bytes(12, 8192)
    target = bytearray(reference)
    target[3000:3100] = rng_bytes(13, 100)
    target = bytes(target[:6000] + rng_bytes(14, 77) + target[6000:8100])
    offers = [align(), model.Offer(True, reference), model.Offer(False, bytes(target))]
    return offers, run(offers)


def corrupted(result, index, data=None, keep=None, last=None):
    beats = list(result.beats)
    old = beats[index]
    beats[index] = (old[0] if data is None else data,
                    old[1] if keep is None else keep,
                    old[2] if last is None else last)
    return model.Result(result.sketch, beats, result.chunks, result.packets, result.splits)


def record_index(result, kind):
    for index, (data, keep, last) in enumerate(result.beats):
        if index > 0 and data >> 124 == kind and keep == 0xFFFF:
            return index
    raise AssertionError("no such record")


def test_round_trip_passes():
    offers, result = versioned_run()
    assert len(result.packets[0].copies) >= 2
    assert len(split_packets(result.beats)) == 1


def test_corrupted_copy_fails():
    offers, result = versioned_run()
    index = record_index(result, model.REC_COPY)
    expect_fault(offers, corrupted(result, index, data=result.beats[index][0] + (1 << 32)))
    expect_fault(offers, corrupted(result, index, data=result.beats[index][0] + 1))


def test_corrupted_insert_fails():
    offers, result = versioned_run()
    index = record_index(result, model.REC_INSERT)
    expect_fault(offers, corrupted(result, index + 1, data=result.beats[index + 1][0] ^ (1 << 77)))
    expect_fault(offers, corrupted(result, index, last=True))
    partial = [i for i, (data, keep, last) in enumerate(result.beats) if keep != 0xFFFF]
    assert partial
    expect_fault(offers, corrupted(result, partial[0], keep=0xFFFF))


def test_corrupted_header_fails():
    offers, result = versioned_run()
    expect_fault(offers, corrupted(result, 0, data=result.beats[0][0] + (1 << 32)))
    expect_fault(offers, corrupted(result, 0, data=result.beats[0][0] ^ (1 << 30)))


def test_wrong_sketch_fails():
    offers, result = versioned_run()
    sketch = list(result.sketch)
    sketch[1] += 1 << 45
    broken = model.Result(sketch, result.beats, result.chunks, result.packets, result.splits)
    expect_fault(offers, broken)


def test_generated_cases_are_current():
    subprocess.run([sys.executable, str(ROOT / "model" / "gen_cases.py"), "--check"],
                   check=True, stdout=subprocess.DEVNULL)


def main():
    failed = 0
    tests = [(name, item) for name, item in globals().items()
             if name.startswith("test_") and callable(item)]
    for name, test in tests:
        try:
            test()
            print(f"pass {name}")
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__} {error}")
    print(f"{len(tests) - failed} of {len(tests)} passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
