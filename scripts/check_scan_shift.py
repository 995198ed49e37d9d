#!/usr/bin/env python3
"""Checks a scan shift simulation: each scan_out stream must be its scan_in stream delayed by the chain's
reported length, inverted where the netlist trace counts an odd number of inversions."""
import argparse
import sys

# the streams must overlap by this many bits beyond the longest chain
MIN_OVERLAP = 256


def read_report(path):
    lengths = {}
    with open(path) as report:
        header = report.readline().split()
        if header[:2] != ["chain", "flops"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for line in report:
            words = line.split("\t")
            lengths[int(words[0])] = int(words[1])
    return lengths


def read_trace(path, level):
    inverted = {}
    with open(path) as table:
        header = table.readline().split()
        if header[:4] != ["level", "chain", "flops", "inverted"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for line in table:
            words = line.split("\t")
            if words[0] == level:
                inverted[int(words[1])] = int(words[3])
    return inverted


def read_stream(path):
    with open(path) as stream:
        header = stream.readline().split()
        if len(header) != 4 or header[0] != "chains" or header[2] != "cycles":
            raise ValueError(f"{path}: unread header {' '.join(header)}")
        chains, cycles = int(header[1]), int(header[3])
        inputs = [[] for _ in range(chains)]
        outputs = [[] for _ in range(chains)]
        ended = False
        for number, line in enumerate(stream):
            words = line.split()
            if words == ["end"]:
                ended = True
                break
            if len(words) != 3 or int(words[0]) != number or len(words[1]) != chains or len(words[2]) != chains:
                raise ValueError(f"{path}: unread line {line.strip()}")
            for chain in range(chains):
                inputs[chain].append(words[1][chains - 1 - chain])
                outputs[chain].append(words[2][chains - 1 - chain])
    if not ended or len(inputs[0]) != cycles:
        raise ValueError(f"{path}: the stream stops after {len(inputs[0])} of {cycles} cycles")
    return chains, cycles, inputs, outputs


def fits(inputs, outputs, delay, inversion):
    for cycle in range(delay, len(outputs)):
        expected = inputs[cycle - delay]
        if expected not in "01" or outputs[cycle] != str(int(expected) ^ inversion):
            return False
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stream", required=True)
    parser.add_argument("--level", required=True, help="bioko_dce or bioko_de, as in the trace table")
    parser.add_argument("--trace", required=True, help="chain table of the netlist trace")
    parser.add_argument("--report", action="append", required=True,
                        help="chain reports in chain order: the level's own, then the partition's at the top")
    args = parser.parse_args()

    try:
        lengths = {}
        for path in args.report:
            for chain, length in sorted(read_report(path).items()):
                lengths[len(lengths)] = length
        inverted = read_trace(args.trace, args.level)
        chains, cycles, inputs, outputs = read_stream(args.stream)
    except (OSError, ValueError, IndexError) as error:
        print(f"scan shift: FAIL, {error}")
        sys.exit(1)

    errors = []
    if chains != len(lengths):
        errors.append(f"{chains} chains simulated against {len(lengths)} in the reports")
    for chain in range(chains):
        length = lengths.get(chain)
        if length is None:
            continue
        if cycles < length + MIN_OVERLAP:
            errors.append(f"chain {chain}: {cycles} cycles do not cover {length} flops and {MIN_OVERLAP} more")
            continue
        if chain not in inverted:
            errors.append(f"chain {chain}: no polarity, since the netlist trace did not find the chain")
            continue
        unknown = sum(1 for bit in outputs[chain][length:] if bit not in "01")
        if fits(inputs[chain], outputs[chain], length, inverted[chain]):
            print(f"{args.level} chain {chain:>2}: {length:>4} flops, "
                  f"{'inverted' if inverted[chain] else 'upright'}, {cycles - length} bits checked")
            continue
        found = [(delay, inversion) for delay in range(cycles - MIN_OVERLAP + 1) for inversion in (0, 1)
                 if fits(inputs[chain], outputs[chain], delay, inversion)]
        if found:
            seen = ", ".join(f"{delay} {'inverted' if inversion else 'upright'}" for delay, inversion in found)
            errors.append(f"chain {chain}: shifts as {seen}, against {length} flops "
                          f"{'inverted' if inverted[chain] else 'upright'}")
        else:
            errors.append(f"chain {chain}: broken, scan_out follows scan_in at no delay "
                          f"({unknown} unknown bits after {length} cycles)")
    for error in errors:
        print(f"scan shift: {args.level} {error}")
    if errors:
        print(f"scan shift: FAIL, {len(errors)} faults")
        sys.exit(1)
    print(f"scan shift: PASS, {chains} chains of {args.level} over {cycles} cycles")


if __name__ == "__main__":
    main()
