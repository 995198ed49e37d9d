#!/usr/bin/env python3
"""Insertion delay and skew of clk across both levels, from the clock arrivals of the flat sessions."""
import argparse
import os
import sys

# a net that clocks more sinks than this is no leaf of a built tree
MAX_LEAF_FANOUT = 64
PARTITION = "u_de/"


def read_sinks(path):
    sinks = []
    with open(path) as table:
        header = table.readline().split()
        if header != ["pin", "early", "late", "fanout"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for line in table:
            words = line.rstrip("\n").split("\t")
            if len(words) != 4:
                raise ValueError(f"{path}: unread line {line.strip()}")
            sinks.append((words[0], float(words[1]), float(words[2]), int(words[3])))
    if not sinks:
        raise ValueError(f"{path}: no sink")
    return sinks


def figures(arrivals):
    return max(arrivals), min(arrivals), sum(arrivals) / len(arrivals)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--max-insertion-ps", type=float, required=True)
    parser.add_argument("--max-skew-ps", type=float, required=True)
    args = parser.parse_args()

    errors = []
    print(f"{'corner':<8}{'level':<11}{'sinks':>7}{'max ps':>9}{'min ps':>9}{'mean ps':>9}{'skew ps':>9}")
    for corner in args.corners.split():
        path = os.path.join(args.dir, f"{args.mode}_{corner}.clock.tsv")
        try:
            sinks = read_sinks(path)
        except (OSError, ValueError) as error:
            errors.append(f"{corner}: no clock arrivals ({error})")
            continue
        unbuffered = [sink for sink in sinks if sink[3] > MAX_LEAF_FANOUT]
        if unbuffered:
            widest = max(unbuffered, key=lambda sink: sink[3])
            errors.append(f"{corner}: no clock tree, {len(unbuffered)} of {len(sinks)} clock pins hang on nets "
                          f"of more than {MAX_LEAF_FANOUT} sinks (up to {widest[3]}, at {widest[0]})")
            continue
        # the mean of early and late is the underated arrival, since the derates are symmetric
        levels = {
            "bioko_dce": [(early + late) / 2 for pin, early, late, _ in sinks if not pin.startswith(PARTITION)],
            "bioko_de": [(early + late) / 2 for pin, early, late, _ in sinks if pin.startswith(PARTITION)],
            "flat": [(early + late) / 2 for _, early, late, _ in sinks],
        }
        for level, arrivals in levels.items():
            if not arrivals:
                errors.append(f"{corner}: no clock pin of {level}")
                continue
            latest, earliest, mean = figures(arrivals)
            print(f"{corner:<8}{level:<11}{len(arrivals):>7}{latest:>9.1f}{earliest:>9.1f}{mean:>9.1f}"
                  f"{latest - earliest:>9.1f}")
        latest, earliest, _ = figures(levels["flat"])
        if latest > args.max_insertion_ps:
            worst = max(sinks, key=lambda sink: sink[1] + sink[2])
            errors.append(f"{corner}: insertion delay {latest:.1f} ps over {args.max_insertion_ps:g} ps, at {worst[0]}")
        if latest - earliest > args.max_skew_ps:
            first = min(sinks, key=lambda sink: sink[1] + sink[2])
            last = max(sinks, key=lambda sink: sink[1] + sink[2])
            errors.append(f"{corner}: skew {latest - earliest:.1f} ps over {args.max_skew_ps:g} ps, "
                          f"from {first[0]} to {last[0]}")
    for error in errors:
        print(f"clock: {error}")
    if errors:
        print(f"clock: FAIL, {len(errors)} faults")
        sys.exit(1)
    print(f"clock: PASS, insertion within {args.max_insertion_ps:g} ps and skew within {args.max_skew_ps:g} ps "
          f"at every corner")


if __name__ == "__main__":
    main()
