#!/usr/bin/env python3
import argparse
import re
import sys

import netlist

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
BUFFER = re.compile(r"^(BUFx|HB\dxp|CKBUF)")
INVERTER = re.compile(r"^(INVx|INVxp|CKINVDCx)")
OTHER_STATE = re.compile(r"^(DFF|DHL|DLL|ICG)")
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}


class ChainError(Exception):
    pass


class Design:
    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        self.alias = {}
        for left, right in module.assigns:
            if left[0] != "const" and right[0] != "const":
                self.join(left, right)
        self.loads = {}
        self.scan_flops = []
        for index, (master, name, pins) in enumerate(module.instances):
            if SCAN_FLOP.match(master):
                self.scan_flops.append(index)
            for pin, bits in pins.items():
                if not self.is_input(master, pin):
                    continue
                for position, bit in enumerate(bits):
                    if bit[0] == "const":
                        continue
                    self.loads.setdefault(self.find(bit), []).append((index, pin, position))
        self.outputs = {}
        for port in module.ports:
            if module.direction.get(port) == "output":
                for bit in module.bits(port):
                    self.outputs.setdefault(self.find(bit), []).append(bit)

    def find(self, bit):
        while bit in self.alias:
            bit = self.alias[bit]
        return bit

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.alias[left] = right

    def is_input(self, master, pin):
        if master in self.blocks:
            direction = self.blocks[master].module.direction.get(pin)
            if direction is None:
                raise ChainError(f"{self.module.name}: block {master} has no port {pin}")
            return direction == "input"
        return pin not in CELL_OUTPUTS

    def pin_bit(self, index, pin, position=0):
        master, name, pins = self.module.instances[index]
        if pin not in pins:
            raise ChainError(f"{self.module.name}: {name} ({master}) has no connection on {pin}")
        bits = pins[pin]
        block = self.blocks.get(master)
        if block is not None:
            width = len(block.module.bits(pin))
            if len(bits) != width:
                raise ChainError(f"{self.module.name}: {name}.{pin} has {len(bits)} bits, {width} expected")
        return self.find(bits[position])

    def successor(self, net):
        # the next stage of a chain: through buffers and inverters to one scan input or scan output
        found = []
        seen = set()
        frontier = [(net, 0)]
        while frontier:
            bit, parity = frontier.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for port_bit in self.outputs.get(bit, []):
                if port_bit[0] == "scan_out":
                    found.append(("out", port_bit[1], parity))
            for index, pin, position in self.loads.get(bit, []):
                master, name, pins = self.module.instances[index]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", index, parity))
                elif master in self.blocks and pin == "scan_in":
                    port_bit = self.blocks[master].module.bits("scan_in")[position]
                    found.append(("block", (index, port_bit[1]), parity))
                elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                    step = 1 if INVERTER.match(master) else 0
                    frontier.append((self.pin_bit(index, "Y"), parity ^ step))
        return found

    def trace(self, chain):
        start = ("scan_in", chain)
        if start not in [bit for bit in self.module.bits("scan_in")]:
            raise ChainError(f"{self.module.name}: no port scan_in[{chain}]")
        net = self.find(start)
        length = 0
        parity = 0
        segments = []
        on_chain = []
        visited = set()
        while True:
            found = self.successor(net)
            if not found:
                raise ChainError(f"{self.module.name} chain {chain}: net {name_of(net)} after {length} flops "
                                 "reaches no scan input or scan output")
            if len(found) > 1:
                targets = ", ".join(describe(self.module, item) for item in found[:4])
                raise ChainError(f"{self.module.name} chain {chain}: net {name_of(net)} after {length} flops "
                                 f"forks to {targets}")
            kind, target, step = found[0]
            parity ^= step
            if kind == "out":
                return {"chain": chain, "length": length, "parity": parity, "output": target,
                        "segments": segments, "flops": on_chain}
            if kind == "flop":
                if target in visited:
                    raise ChainError(f"{self.module.name} chain {chain}: loops back to "
                                     f"{self.module.instances[target][1]}")
                on_chain.append(target)
                visited.add(target)
                length += 1
                parity ^= 1
                if segments and segments[-1][0] == self.module.name:
                    segments[-1][1] += 1
                else:
                    segments.append([self.module.name, 1])
                net = self.pin_bit(target, "QN")
                continue
            index, block_chain = target
            master, name, pins = self.module.instances[index]
            inner = self.blocks[master].chains[block_chain]
            length += inner["length"]
            parity ^= inner["parity"]
            segments.append([f"{name} chain {block_chain}", inner["length"]])
            on_chain.append(("block", index, block_chain))
            position = self.blocks[master].module.bits("scan_out").index(("scan_out", inner["output"]))
            net = self.pin_bit(index, "scan_out", position)
            if len(segments) > 64:
                raise ChainError(f"{self.module.name} chain {chain}: passes more than 64 segments")


def name_of(bit):
    return bit[0] if bit[1] is None else f"{bit[0]}[{bit[1]}]"


def describe(module, item):
    kind, target, parity = item
    if kind == "flop":
        return module.instances[target][1]
    if kind == "block":
        return f"{module.instances[target[0]][1]}.scan_in[{target[1]}]"
    return f"scan_out[{target}]"


class Level:
    def __init__(self, module, blocks, chains):
        self.module = module
        self.design = Design(module, blocks)
        self.chains = [self.design.trace(chain) for chain in range(chains)]

        # every scan flop and every block chain is on exactly one chain
        used = [item for chain in self.chains for item in chain["flops"]]
        if len(used) != len(set(used)):
            raise ChainError(f"{module.name}: a flop or block chain lies on two chains")
        outputs = [chain["output"] for chain in self.chains]
        if len(set(outputs)) != len(outputs):
            raise ChainError(f"{module.name}: two chains end on one scan output")
        used = set(used)
        self.orphans = [index for index in self.design.scan_flops if index not in used]
        self.block_chains_missing = []
        for index, (master, name, pins) in enumerate(module.instances):
            if master in blocks:
                for chain in range(len(blocks[master].chains)):
                    if ("block", index, chain) not in used:
                        self.block_chains_missing.append(f"{name} chain {chain}")


def svh_list(values):
    return "'{" + ", ".join(str(value) for value in values) + "}"


def write_includes(level, chains, parameters_path, instance_path):
    lengths = [chain["length"] for chain in level.chains]
    cycles = 2 * max(lengths) + 64
    with open(parameters_path, "w") as handle:
        handle.write(f"// written by scripts/checks/scan_chains.py from the netlist of {level.module.name}\n")
        handle.write(f"localparam int CHAINS = {chains};\n")
        handle.write(f"localparam int LENGTH [CHAINS] = {svh_list(lengths)};\n")
        handle.write(f"localparam bit INVERTED [CHAINS] = {svh_list(chain['parity'] for chain in level.chains)};\n")
        handle.write(f"localparam int OUTPUT [CHAINS] = {svh_list(chain['output'] for chain in level.chains)};\n")
        handle.write(f"localparam int CYCLES = {cycles};\n")
    connections = []
    module = level.module
    for port in module.ports:
        direction = module.direction.get(port)
        if port in ("clk", "scan_en", "scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif direction == "input":
            connections.append(f".{port}('0)")
        elif direction == "output":
            connections.append(f".{port}()")
        else:
            raise ChainError(f"{module.name}: port {port} has no direction")
    with open(instance_path, "w") as handle:
        handle.write(f"// written by scripts/checks/scan_chains.py from the netlist of {module.name}\n")
        handle.write(f"{module.name} dut (\n  " + ",\n  ".join(connections) + "\n);\n")


def main():
    parser = argparse.ArgumentParser(
        description="Traces the scan chains of a stitched netlist from scan_in[k] to scan_out through scan flops "
                    "(QN to SI), buffers, inverters and the chains of hardened blocks.",
        usage="%(prog)s --netlist FILE... --top MODULE [--chains N] [--parameters SVH --instance SVH]")
    parser.add_argument("--netlist", action="append", required=True, help="a netlist; blocks' netlists too")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--parameters", help="include file for the shift testbench: lengths and parities")
    parser.add_argument("--instance", help="include file for the shift testbench: the design's instance")
    args = parser.parse_args()

    modules = {}
    try:
        for path in args.netlist:
            for name, module in netlist.read(path).items():
                if name in modules:
                    raise netlist.NetlistError(f"module {name} is in two netlists")
                modules[name] = module
    except (OSError, netlist.NetlistError) as error:
        print(f"cannot read: {error}")
        print("SCAN CHAINS FAIL")
        return 1
    if args.top not in modules:
        print(f"no module {args.top} in the netlists")
        print("SCAN CHAINS FAIL")
        return 1

    levels = {}

    def build(name, stack):
        if name in levels:
            return levels[name]
        module = modules[name]
        blocks = {}
        for master, instance, pins in module.instances:
            if master in modules and master not in blocks:
                if master in stack:
                    raise ChainError(f"{master} instantiates itself")
                blocks[master] = build(master, stack + [master])
        levels[name] = Level(module, blocks, args.chains)
        return levels[name]

    failed = False
    try:
        top = build(args.top, [args.top])
    except ChainError as error:
        print(error)
        print("SCAN CHAINS FAIL")
        return 1

    for name, level in levels.items():
        flops = len(level.design.scan_flops)
        others = sum(1 for master, instance, pins in level.module.instances if OTHER_STATE.match(master))
        print(f"{name}: {flops} scan flops, {flops - len(level.orphans)} on chains, "
              f"{others} other flops, latches and clock gates")
        print(f"{'chain':>5} {'length':>7} {'inverted':>8} {'output':>9}  segments")
        for chain in level.chains:
            segments = ", ".join(f"{label} {count}" for label, count in chain["segments"])
            print(f"{chain['chain']:>5} {chain['length']:>7} {('yes' if chain['parity'] else 'no'):>8} "
                  f"{'scan_out[' + str(chain['output']) + ']':>9}  {segments}")
        for chain in level.chains:
            if chain["output"] != chain["chain"]:
                print(f"{name}: chain {chain['chain']} ends on scan_out[{chain['output']}]")
                failed = True
            if chain["length"] == 0:
                print(f"{name}: chain {chain['chain']} holds no flop")
                failed = True
        if level.orphans:
            names = " ".join(level.module.instances[index][1] for index in level.orphans[:5])
            print(f"{name}: {len(level.orphans)} scan flops on no chain, such as {names}")
            failed = True
        if level.block_chains_missing:
            print(f"{name}: block chains on no chain: {' '.join(level.block_chains_missing[:8])}")
            failed = True

    if args.parameters and args.instance:
        write_includes(top, args.chains, args.parameters, args.instance)
    print(f"SCAN CHAINS {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
