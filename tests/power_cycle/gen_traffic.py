#!/usr/bin/env python3
"""Write the ingest stream and the expected sketch and record streams of the
power-cycle simulation, from the reference model, into a build folder.

Every target chunk gets two expected packets, one as paired with the
reference just before it and one as a lone target, because only the
simulation knows which chunks start while the engine is awake. Target
numbers count from the reset that comes before each target.
"""

import argparse
import pathlib
import random
import sys

MODEL = pathlib.Path(__file__).resolve().parents[2] / "model"
sys.path.insert(0, str(MODEL))
from bioko_model import (BEAT_BYTES, MAX_CHUNK, Engine, Offer, input_beats,  # noqa: E402
                         packet_beats, sketch_chunk, sketch_word)
from gen_cases import edit, random_bytes  # noqa: E402

ALIGN_BYTES = 16
BEATS = MAX_CHUNK // BEAT_BYTES

# chunk plan
# pairs 0 to 2 are awake; the sleep request comes inside pair 2's target,
# pairs 3 and 4 are sketched during drain and power-off, rst_n is pulsed
# before pair 5, and power comes back inside pair 6's reference, so pair 6's
# target is a lone target and pairs 7 to 9 are paired again
PAIRS = 10
IDENTICAL_PAIRS = (8,)
SLEEP_PAIR = 2
SLEEP_BEAT = 200
RESET_PAIR = 5
WAKE_PAIR = 6
WAKE_BEAT = 100


def chunks(rng):
    offers = [Offer(False, random_bytes(rng, ALIGN_BYTES))]
    for number in range(PAIRS):
        reference = random_bytes(rng, MAX_CHUNK)
        if number in IDENTICAL_PAIRS:
            target = reference
        else:
            target = edit(rng, reference, rng.randint(2, 8), MAX_CHUNK)
        offers.append(Offer(True, reference))
        offers.append(Offer(False, target))
    return offers


def renumber(packet, number):
    return packet_beats(packet.target, packet.reference, number, packet.copies)


def expected_packets(offers, reset_chunk):
    """(chunk index, paired, beats) for every target chunk, both variants."""
    align = Offer(False, bytes(ALIGN_BYTES))
    rows = []
    number = 0
    for index, offer in enumerate(offers):
        if index == reset_chunk:
            number = 0
        if offer.reference:
            continue
        lone = Engine().run([align, offer]).packets[0]
        rows.append((index, False, renumber(lone, number)))
        if index > 0 and offers[index - 1].reference:
            paired = Engine().run([align, offers[index - 1], offer]).packets[0]
            if paired.reference is None:
                raise AssertionError(f"chunk {index} did not pair")
            rows.append((index, True, renumber(paired, number)))
        number += 1
    return rows


def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in [len(values)] + list(values))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=lambda text: int(text, 0), default=0x9C1E)
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    offers = chunks(random.Random(args.seed))
    sleep_chunk = 2 + 2 * SLEEP_PAIR
    reset_chunk = 1 + 2 * RESET_PAIR
    wake_chunk = 1 + 2 * WAKE_PAIR
    starts = []
    beat = 0
    for offer in offers:
        starts.append(beat)
        beat += offer.beats()

    beats = input_beats(offers)
    stream = [data | keep << 128 | int(last) << 144 | int(reference) << 145
              for data, keep, last, reference, _ in beats]
    sketch = [sketch_word(sub, offer.reference)
              for offer in offers for sub in sketch_chunk(offer.data)]
    records = []
    for index, paired, packet in expected_packets(offers, reset_chunk):
        for data, keep, last in packet:
            records.append(data | keep << 128 | int(last) << 144 | int(paired) << 145
                           | index << 148)
    plan = [starts[sleep_chunk] + SLEEP_BEAT, reset_chunk, starts[wake_chunk] + WAKE_BEAT,
            len(offers)]

    (out / "stream.hex").write_text(hex_lines(stream, 40))
    (out / "sketch.hex").write_text(hex_lines(sketch, 16))
    (out / "records.hex").write_text(hex_lines(records, 40))
    (out / "plan.hex").write_text(hex_lines(plan, 8))
    print(f"{len(offers)} chunks, {len(stream)} beats, {len(sketch)} sketch words, "
          f"{len(records)} expected record beats (both variants); sleep at beat {plan[0]}, "
          f"rst_n before chunk {reset_chunk}, wake at beat {plan[2]}")


if __name__ == "__main__":
    main()
