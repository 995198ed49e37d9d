#!/usr/bin/env python3
"""Traces every scan chain of the netlists from scan_out back to scan_in, counts its flops and inversions,
and compares them with the chain reports of the stitching step."""
import argparse
import re
import sys

import netlist

ALIAS_LIMIT = 100000
KIT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class ChainError(Exception):
    pass


def read_lef_outputs(paths):
    outputs = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return outputs


def read_chain_report(path):
    rows = {}
    with open(path) as report:
        header = report.readline().split()
        if header[:5] != ["chain", "flops", "clock", "first", "last"]:
            raise ChainError(f"{path}: unexpected header {header}")
        for line in report:
            words = line.rstrip("\n").split("\t")
            if len(words) != 5:
                raise ChainError(f"{path}: unread line {line.strip()}")
            rows[int(words[0])] = {"flops": int(words[1]), "clock": words[2],
                                   "first": words[3].replace("\\", ""), "last": words[4].replace("\\", "")}
    if not rows:
        raise ChainError(f"{path}: no chain")
    return rows


class Level:
    def __init__(self, module, outputs, blocks):
        self.module = module
        self.alias = {}
        for left, right in module.assigns:
            self.alias[left] = right
        self.drivers = {}
        for name, pins in module.instances.items():
            cell = module.cells[name]
            if cell in blocks:
                out_pins = {pin for pin, direction in blocks[cell].directions.items() if direction == "output"}
            elif cell in outputs:
                out_pins = outputs[cell]
            else:
                raise ChainError(f"{module.name}: cell {cell} of {name} has no LEF view")
            for pin, bits in pins.items():
                if pin in out_pins:
                    for index, bit in enumerate(bits):
                        self.drivers[self.resolve(bit)] = (name, pin, len(bits) - 1 - index)

    def resolve(self, net):
        for _ in range(ALIAS_LIMIT):
            if net not in self.alias:
                return net
            net = self.alias[net]
        raise ChainError(f"{self.module.name}: assign loop at {net}")

    def input_port(self, net):
        match = re.match(r"(.*?)(?:\[(\d+)\])?$", net)
        base = match.group(1)
        if self.module.directions.get(base) == "input":
            return net
        return None

    def pin_net(self, inst, pin, bit=0):
        bits = self.module.instances[inst].get(pin)
        if not bits:
            raise ChainError(f"{self.module.name}: {inst} has no net on {pin}")
        return self.resolve(bits[len(bits) - 1 - bit])

    def back(self, net):
        """Walks back from a net to an input port or a partition output, through the shift path."""
        flops = []
        inversions = 0
        for _ in range(ALIAS_LIMIT):
            net = self.resolve(net)
            port = self.input_port(net)
            if port:
                return port, None, flops, inversions
            if net not in self.drivers:
                raise ChainError(f"{self.module.name}: net {net} has no driver")
            inst, pin, bit = self.drivers[net]
            cell = self.module.cells[inst]
            base = KIT_SUFFIX.sub("", cell)
            if not KIT_SUFFIX.search(cell):
                if pin == "scan_out":
                    return None, (inst, bit), flops, inversions
                raise ChainError(f"{self.module.name}: shift path reaches {cell} {inst} at {pin}")
            if re.match(r"(BUF|HB|CKBUF)", base):
                net = self.pin_net(inst, "A")
            elif inst.startswith("scan_out_gate_"):
                # a chain's end gate, whose other input is scan_mode
                net = self.pin_net(inst, "A")
            elif re.match(r"(INV|CKINV)", base):
                inversions += 1
                net = self.pin_net(inst, "A")
            elif re.match(r"(AND2|OR2|NAND2|NOR2)x", base):
                # a clamp: the shift path is the input that leads back to a chain,
                # the other one is the clamp's enable
                found = []
                for data in ("A", "B"):
                    try:
                        found.append(self.back(self.pin_net(inst, data)))
                    except ChainError:
                        pass
                if len(found) != 1:
                    raise ChainError(f"{self.module.name}: {len(found)} inputs of {cell} {inst} lead to a chain")
                port, block, more_flops, more_inversions = found[0]
                return port, block, flops + more_flops, inversions + more_inversions + base.startswith("N")
            elif base.startswith("SDF") and pin == "QN":
                flops.append(inst)
                inversions += 1
                net = self.pin_net(inst, "SI")
            elif base.startswith("DFFASRHQN") and pin == "QN":
                flops.append(inst)
                inversions += 1
                net = self.pin_net(inst, "D")
            elif base.startswith("AO22") and inst.endswith("__scan_mux"):
                net = self.pin_net(inst, "B1")
            else:
                raise ChainError(f"{self.module.name}: shift path reaches {cell} {inst} at {pin}")
        raise ChainError(f"{self.module.name}: shift path from {net} does not end")


def port_index(port, name):
    match = re.fullmatch(rf"{name}\[(\d+)\]", port or "")
    return int(match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--partition-chains", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True, help="chain table: level, chain, flops, inverted")
    args = parser.parse_args()

    try:
        outputs = read_lef_outputs(args.lef)
        top_modules = netlist.read(args.top_netlist)
        partition_modules = netlist.read(args.partition_netlist)
        top_report = read_chain_report(args.top_chains)
        partition_report = read_chain_report(args.partition_chains)
    except (OSError, ValueError, netlist.NetlistError, ChainError) as error:
        print(f"scan trace: FAIL, {error}")
        sys.exit(1)
    if "bioko_dce" not in top_modules or "bioko_de" not in partition_modules:
        print("scan trace: FAIL, the netlists do not hold bioko_dce and bioko_de")
        sys.exit(1)
    partition_module = partition_modules["bioko_de"]
    top = Level(top_modules["bioko_dce"], outputs, {"bioko_de": partition_module})
    partition = Level(partition_module, outputs, {})

    errors = []
    rows = []
    top_chains = len(top_report)
    expected_top = dict(top_report)
    for chain, row in partition_report.items():
        expected_top[top_chains + chain] = row
    for level, level_netlist, expected in (("bioko_de", partition, partition_report), ("bioko_dce", top, expected_top)):
        width = level_netlist.module.widths.get("scan_out")
        count = abs(width[0] - width[1]) + 1 if width else 0
        if count != len(expected):
            errors.append(f"{level}: {count} scan outputs against {len(expected)} chains in the reports")
        for chain in range(count):
            try:
                port, block, flops, inversions = level_netlist.back(f"scan_out[{chain}]")
                if block:
                    inner_port, _, inner_flops, inner_inversions = partition.back(f"scan_out[{block[1]}]")
                    inner = port_index(inner_port, "scan_in")
                    if inner is None:
                        raise ChainError(f"partition chain {block[1]} starts at {inner_port}")
                    port, block, outer_flops, outer_inversions = level_netlist.back(
                        level_netlist.pin_net(block[0], "scan_in", inner))
                    if block:
                        raise ChainError("shift path passes the partition twice")
                    flops = outer_flops + inner_flops + flops
                    inversions += inner_inversions + outer_inversions
                start = port_index(port, "scan_in")
                if start != chain:
                    raise ChainError(f"scan_out[{chain}] is fed from {port}, not scan_in[{chain}]")
            except ChainError as error:
                errors.append(f"{level} chain {chain}: broken, {error}")
                continue
            report = expected.get(chain)
            note = ""
            if report is None:
                errors.append(f"{level} chain {chain}: not in the chain report")
            else:
                if report["flops"] != len(flops):
                    errors.append(f"{level} chain {chain}: {len(flops)} flops in the netlist, {report['flops']} in the report")
                # the walk goes backwards: the last flop found is the first after scan_in
                if flops and (flops[-1] != report["first"] or flops[0] != report["last"]):
                    errors.append(f"{level} chain {chain}: ends {flops[-1]} .. {flops[0]} against the report's "
                                  f"{report['first']} .. {report['last']}")
                note = report["clock"]
            rows.append((level, chain, len(flops), inversions % 2, note))
            print(f"{level:<10} chain {chain:>2}: {len(flops):>4} flops, {inversions:>4} inversions "
                  f"({'inverted' if inversions % 2 else 'upright'}), clock {note}")

    with open(args.out, "w") as table:
        table.write("level\tchain\tflops\tinverted\tclock\n")
        for row in rows:
            table.write("\t".join(str(value) for value in row) + "\n")
    for error in errors:
        print(f"scan trace: {error}")
    if errors:
        print(f"scan trace: FAIL, {len(errors)} faults")
        sys.exit(1)
    print(f"scan trace: PASS, {len(rows)} chains match the reports")


if __name__ == "__main__":
    main()
