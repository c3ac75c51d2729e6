#!/usr/bin/env python3
"""Reset-taint proof of the sequencer's row reset term.

The mutant of the survivor replaces `!rst_n` in the sequencer's `next_row` by 0. `next_row` is
read only by `row`, whose reset branch takes priority while `rst_n` is low, and by the `control`
register, which has no reset. The mutant therefore differs from the original only in the value
that `control` takes at an edge where the sequencer's `rst_n` is low.

This script reads the whole partition's RTL with Yosys, maps it to single-bit gates and runs a
three-valued simulation with a taint bit: a net is 0, 1, X (unknown, but the same in the original
and the mutant) or T (tainted: the two may differ). Every input is X in every cycle, except the
reset. Every register starts at X, and `control` is set to T at every edge where the sequencer's
reset is not 1. The gate rules are conservative: a gate's output is clean when all inputs that it
depends on are clean, and a tainted select makes a mux tainted unless both data inputs are the
same constant. The SRAM macros are cut: their outputs are X, which stands because the check fails
if any of their pins is ever tainted, so that the contents of both sides stay equal.

A reset phase runs with the reset low until the state repeats, from a state in operation (the
sequencer's reset register at 1) and from one already in reset (at 0), and each reset length up to
the repeat is then released in a run of its own, until no register is tainted. A reset starts
either from a state with no taint, which all X covers, or from a state inside the taint window of
an earlier reset. The window is the join of every state after a release that still holds taint;
each of those states must be filling below address 255, so that a start from the window may take
one of the fill counter's bits as 0. The window is widened by its own resets until it no longer
grows, so that a reset at any time starts from a state that one of the runs covers.

The check passes when no output port, SRAM pin or clock-gate pin is tainted in any cycle of
any run and the taint dies out after every release. Then no input sequence shows the
mutant at the partition's ports. It fails on anything else, including a run that does not settle
within its cycle limits, a gate type it does not know or a missing register.
"""
import argparse
import json
import os
import pathlib
import shutil
import subprocess
import sys
import time

import numpy as np

ZERO, ONE, X, T = 0, 1, 2, 3


def table2(rule):
    return np.array([rule(a, b) for a in range(4) for b in range(4)], dtype=np.uint8)


def rule_and(a, b):
    if a == ZERO or b == ZERO:
        return ZERO
    if a == ONE:
        return b
    if b == ONE:
        return a
    return T if T in (a, b) else X


def rule_or(a, b):
    if a == ONE or b == ONE:
        return ONE
    if a == ZERO:
        return b
    if b == ZERO:
        return a
    return T if T in (a, b) else X


def rule_xor(a, b):
    if a < X and b < X:
        return a ^ b
    return T if T in (a, b) else X


def rule_mux(a, b, s):
    # s ? b : a
    if s == ZERO:
        return a
    if s == ONE:
        return b
    if a == b and a < X:
        return a
    if s == T:
        return T
    return T if T in (a, b) else X


AND = table2(rule_and)
OR = table2(rule_or)
XOR = table2(rule_xor)
NOT = np.array([ONE, ZERO, X, T], dtype=np.uint8)
MUX = np.array([rule_mux(a, b, s) for a in range(4) for b in range(4) for s in range(4)], dtype=np.uint8)

GATES = {"$_AND_": ("A", "B"), "$_OR_": ("A", "B"), "$_XOR_": ("A", "B"), "$_NOT_": ("A",), "$_MUX_": ("A", "B", "S")}


def build_netlist(root, work, mutations, top):
    design = json.loads((root / "designs" / f"{top}.json").read_text())
    source = work / "rtl"
    source.mkdir(parents=True)
    for name in design["files"]:
        shutil.copy(root / name, source / pathlib.Path(name).name)
    for name, line, replacement in mutations:
        path = source / pathlib.Path(name).name
        lines = path.read_text().split("\n")
        hits = [n for n, text in enumerate(lines) if text.strip() == line.strip()]
        if len(hits) != 1:
            raise SystemExit(f"mutation: {len(hits)} lines of {name} match {line!r}")
        indent = lines[hits[0]][: len(lines[hits[0]]) - len(lines[hits[0]].lstrip())]
        lines[hits[0]] = indent + replacement.strip()
        path.write_text("\n".join(lines))
    platform = pathlib.Path(os.environ["PLATFORM_DIR"])
    (work / "icg.v").write_text("(* blackbox *)\nmodule ICGx1_ASAP7_75t_R (input ENA, input SE, input CLK, output GCLK);\nendmodule\n")
    files = " ".join(str(source / pathlib.Path(name).name) for name in design["files"])
    script = [
        f"read_liberty -lib {platform / 'lib/NLDM/fakeram_256x128.lib'}",
        f"read_verilog -lib {work / 'icg.v'}",
        f"read_slang --top {top} {files}",
        f"hierarchy -top {top}",
        "proc",
        "chformal -remove",
        "flatten",
        "memory",
        "techmap",
        "opt_clean",
        f"write_json {work / 'net.json'}",
    ]
    (work / "net.ys").write_text("\n".join(script) + "\n")
    built = subprocess.run(["yosys", "-q", "-l", str(work / "net.log"), str(work / "net.ys")],
                           env=dict(os.environ, TMPDIR="/tmp"), stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if built.returncode != 0:
        raise SystemExit(f"netlist not built, see {work / 'net.log'}")
    return json.loads((work / "net.json").read_text())["modules"][top]


class Netlist:
    def __init__(self, module, control_name, reset_name):
        names = module["netnames"]
        bits = [b for net in names.values() for b in net["bits"] if isinstance(b, int)]
        cells = module["cells"]
        for cell in cells.values():
            for pins in cell["connections"].values():
                bits += [b for b in pins if isinstance(b, int)]
        self.size = max(bits) + 3
        # net indices: yosys bits, and three constant nets at the end
        self.const = {"0": self.size - 3, "1": self.size - 2, "x": self.size - 1, "z": self.size - 1}

        def net(bit):
            return bit if isinstance(bit, int) else self.const[bit]

        ports = module["ports"]
        if "clk" not in ports or "rst_n" not in ports:
            raise SystemExit("netlist has no clk or rst_n port")
        clock = ports["clk"]["bits"][0]
        self.reset_port = net(ports["rst_n"]["bits"][0])
        self.inputs = [net(b) for name, port in ports.items() if port["direction"] == "input" and name not in ("clk", "rst_n")
                       for b in port["bits"]]
        self.outputs = {f"{name}[{i}]": net(b) for name, port in ports.items() if port["direction"] == "output"
                        for i, b in enumerate(port["bits"])}

        gates = []
        flops = []
        boxed_out = []
        self.watched = dict(self.outputs)
        gated_clocks = set()
        for cname, cell in cells.items():
            kind = cell["type"]
            pins = cell["connections"]
            if kind in GATES:
                gates.append((kind, [net(pins[p][0]) for p in GATES[kind]], net(pins["Y"][0])))
            elif kind == "$_DFF_P_":
                flops.append((net(pins["D"][0]), net(pins["Q"][0]), pins["C"][0]))
            elif kind in ("fakeram_256x128", "ICGx1_ASAP7_75t_R"):
                for pin, direction in cell["port_directions"].items():
                    for i, b in enumerate(pins[pin]):
                        if direction == "output":
                            boxed_out.append(net(b))
                            if kind == "ICGx1_ASAP7_75t_R":
                                gated_clocks.add(b)
                        elif not (kind == "ICGx1_ASAP7_75t_R" and pin == "CLK"):
                            self.watched[f"{cname}.{pin}[{i}]"] = net(b)
            else:
                raise SystemExit(f"cell type {kind} of {cname} is not known to the check")
        self.boxed_out = np.array(boxed_out, dtype=np.int64)

        self.flop_d = np.array([d for d, _, _ in flops], dtype=np.int64)
        self.flop_q = np.array([q for _, q, _ in flops], dtype=np.int64)
        gated = []
        for _, _, c in flops:
            if c == clock:
                gated.append(False)
            elif c in gated_clocks:
                gated.append(True)
            else:
                raise SystemExit(f"a register is clocked by net {c}, neither clk nor a clock gate's output")
        self.flop_gated = np.array(gated, dtype=bool)
        self.flop_names = {}
        for name, info in names.items():
            for i, b in enumerate(info["bits"]):
                if isinstance(b, int):
                    self.flop_names.setdefault(b, f"{name}[{i}]")
        self.flop_label = [self.flop_names.get(q, str(q)) for q in self.flop_q]

        # the registers of control, and the sequencer's reset net
        if control_name not in names:
            raise SystemExit(f"no net {control_name}")
        control_bits = set(b for b in names[control_name]["bits"] if isinstance(b, int))
        self.control = np.array([i for i, q in enumerate(self.flop_q) if q in control_bits], dtype=np.int64)
        if len(self.control) != len(control_bits):
            raise SystemExit(f"{len(control_bits)} bits of {control_name}, {len(self.control)} of them registers")
        if reset_name not in names:
            raise SystemExit(f"no net {reset_name}")
        self.sequencer_reset = net(names[reset_name]["bits"][0])
        reset_flops = [i for i, q in enumerate(self.flop_q) if q == self.sequencer_reset]
        if len(reset_flops) != 1:
            raise SystemExit(f"{reset_name} is not driven by one register")
        self.reset_flop = reset_flops[0]
        fill = "u_state.fill_address"
        if fill not in names or len(names[fill]["bits"]) != 8:
            raise SystemExit(f"no 8-bit net {fill}")
        position = {q: i for i, q in enumerate(self.flop_q)}
        if not all(b in position for b in names[fill]["bits"]):
            raise SystemExit(f"{fill} is not held in registers")
        self.fill_bits = [position[b] for b in names[fill]["bits"]]
        if "u_state.filling" not in names or names["u_state.filling"]["bits"][0] not in position:
            raise SystemExit("no register u_state.filling")
        self.filling = position[names["u_state.filling"]["bits"][0]]

        # levels of the gates, from the registers, inputs, boxed outputs and constants
        driver = {}
        for index, (_, ins, out) in enumerate(gates):
            if out in driver:
                raise SystemExit(f"net {out} has two drivers")
            driver[out] = index
        level = {}
        order = []
        pending = {}
        users = {}
        for index, (_, ins, out) in enumerate(gates):
            deps = [i for i in ins if i in driver]
            pending[index] = len(deps)
            for i in deps:
                users.setdefault(driver[i], []).append(index)
        ready = [i for i, n in pending.items() if n == 0]
        for i in ready:
            level[i] = 0
        while ready:
            nxt = []
            for i in ready:
                order.append(i)
                for u in users.get(i, []):
                    pending[u] -= 1
                    level[u] = max(level.get(u, 0), level[i] + 1)
                    if pending[u] == 0:
                        nxt.append(u)
            ready = nxt
        if len(order) != len(gates):
            raise SystemExit(f"{len(gates) - len(order)} gates sit on a combinational loop")
        groups = {}
        for i in order:
            kind, ins, out = gates[i]
            groups.setdefault((level[i], kind), []).append((ins, out))
        self.steps = []
        for (lvl, kind) in sorted(groups):
            items = groups[(lvl, kind)]
            ins = np.array([x[0] for x in items], dtype=np.int64)
            outs = np.array([x[1] for x in items], dtype=np.int64)
            self.steps.append((kind, ins, outs))
        self.gate_count = len(gates)

    def evaluate(self, values):
        for kind, ins, outs in self.steps:
            if kind == "$_AND_":
                values[outs] = AND[values[ins[:, 0]] * 4 + values[ins[:, 1]]]
            elif kind == "$_OR_":
                values[outs] = OR[values[ins[:, 0]] * 4 + values[ins[:, 1]]]
            elif kind == "$_XOR_":
                values[outs] = XOR[values[ins[:, 0]] * 4 + values[ins[:, 1]]]
            elif kind == "$_NOT_":
                values[outs] = NOT[values[ins[:, 0]]]
            else:
                values[outs] = MUX[values[ins[:, 0]] * 16 + values[ins[:, 1]] * 4 + values[ins[:, 2]]]


def step(netlist, state, reset, inject_always):
    """One cycle: returns the next register state and the watched nets that are tainted."""
    values = np.full(netlist.size, X, dtype=np.uint8)
    values[netlist.const["0"]] = ZERO
    values[netlist.const["1"]] = ONE
    values[netlist.inputs] = X
    values[netlist.boxed_out] = X
    values[netlist.reset_port] = reset
    values[netlist.flop_q] = state
    netlist.evaluate(values)
    tainted = [name for name, n in netlist.watched.items() if values[n] == T]
    d = values[netlist.flop_d]
    nxt = np.where(netlist.flop_gated, MUX[state * 16 + d * 4 + X], d)
    if inject_always or values[netlist.sequencer_reset] != ONE:
        nxt[netlist.control] = T
    return nxt, tainted, int(values[netlist.sequencer_reset])


def join(a, b):
    out = np.where(a == b, a, X)
    out[(a == T) | (b == T)] = T
    return out


def run_from(netlist, start, inject_always, reset_limit, release_limit):
    """Resets from one start state, of every length, each released until no register is tainted.
    Returns (failure or None, the join of the tainted states after the releases, cycles, peak,
    count)."""
    releases = []
    for level in (ONE, ZERO):
        state = start.copy()
        state[netlist.reset_flop] = level
        if level == ZERO:
            # the reset register low with the port already high, as after power-up
            releases.append((level, 0, state.copy()))
        settled = False
        for cycle in range(reset_limit):
            last = state
            state, tainted, _ = step(netlist, state, ZERO, inject_always)
            if tainted:
                return f"reset cycle {cycle + 1} from reset register {level}: tainted {', '.join(tainted[:8])}", None, 0, 0, 0
            if cycle > 0 and np.array_equal(state, last):
                settled = True
                break
            releases.append((level, cycle + 1, state))
        if not settled:
            return f"the reset phase did not settle within {reset_limit} cycles", None, 0, 0, 0
    window = None
    latest = 0
    peak = 0
    for level, length, state in releases:
        died = None
        for cycle in range(release_limit):
            if (state == T).any():
                if fill_may_end(netlist, state):
                    return (f"reset of {length} cycles from reset register {level}, cycle {cycle} after the release: "
                            f"the zero-fill may end while registers are tainted"), None, 0, 0, 0
                window = state if window is None else join(window, state)
            state, tainted, sequencer_reset = step(netlist, state, ONE, inject_always)
            if tainted:
                return (f"reset of {length} cycles from reset register {level}, cycle {cycle + 1} after the release: "
                        f"tainted {', '.join(tainted[:8])}"), None, 0, 0, 0
            count = int((state == T).sum())
            peak = max(peak, count)
            if count == 0 and sequencer_reset == ONE:
                died = cycle + 1
                break
        if died is None:
            left = [netlist.flop_label[i] for i in np.nonzero(state == T)[0][:8]]
            return (f"reset of {length} cycles from reset register {level}: {int((state == T).sum())} registers "
                    f"still tainted {release_limit} cycles after the release, such as {', '.join(left)}"), None, 0, 0, 0
        latest = max(latest, died)
    return None, window, latest, peak, len(releases)


def fill_may_end(netlist, state):
    """Whether the zero-fill could end in the next cycle: out of reset, filling, at address 255."""
    return (state[netlist.reset_flop] != ZERO and state[netlist.filling] != ZERO
            and all(state[b] != ZERO for b in netlist.fill_bits))


def window_starts(netlist, window):
    """The window, split so that no start can end the zero-fill in its first cycle: every state
    of the window is filling below address 255, so one of the counter's bits is 0."""
    if window[netlist.filling] != ONE:
        raise SystemExit("the taint window is not always in the zero-fill")
    if any(window[b] == ZERO for b in netlist.fill_bits):
        return [("the window", window)]
    starts = []
    for index, b in enumerate(netlist.fill_bits):
        if window[b] == X:
            start = window.copy()
            start[b] = ZERO
            starts.append((f"the window with fill bit {index} at 0", start))
    if not starts:
        raise SystemExit("the taint window holds the zero-fill at address 255")
    return starts


def analyse(netlist, inject_always, reset_limit, release_limit, log):
    # A reset starts either from a state with no taint, any such state being covered by all X, or
    # from a state inside the taint window of an earlier reset. The window is the join of every
    # state after a release that still holds taint, widened until it covers its own resets. Each
    # state of the window is checked to be filling below address 255, so that a start from the
    # window may take one of the fill counter's bits as 0, and the join does not end the fill.
    clean = np.full(len(netlist.flop_q), X, dtype=np.uint8)
    window = None
    for round_index in range(1, 10):
        starts = [("no taint", clean)] + (window_starts(netlist, window) if window is not None else [])
        widened = window
        latest = 0
        for label, start in starts:
            failure, found, died, peak, lengths = run_from(netlist, start, inject_always, reset_limit, release_limit)
            if failure:
                return False, f"round {round_index}, from {label}: {failure}"
            log(f"round {round_index}, from {label}: {lengths} resets released, at most {peak} registers tainted, "
                f"none {died} cycles after any release")
            latest = max(latest, died)
            if found is not None:
                widened = found if widened is None else join(widened, found)
        if widened is None or (window is not None and np.array_equal(widened, window)):
            count = 0 if widened is None else int((widened == T).sum())
            return True, (f"no port, SRAM pin or clock-gate pin tainted from any reset; {count} registers can hold "
                          f"taint, none {latest} cycles after a release")
        window = widened
    return False, "the taint window did not settle within 9 rounds"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--build", required=True)
    parser.add_argument("--name", default="row_reset_taint")
    parser.add_argument("--expect", choices=("pass", "fail"), default="pass")
    parser.add_argument("--inject-always", action="store_true",
                        help="taint control at every edge, a variant that the outputs show")
    parser.add_argument("--mutate", nargs=3, action="append", default=[], metavar=("FILE", "LINE", "WITH"),
                        help="replace one line of a copy of the RTL")
    parser.add_argument("--reset-limit", type=int, default=64)
    parser.add_argument("--release-limit", type=int, default=1200)
    options = parser.parse_args()

    for tool in ("yosys",):
        if shutil.which(tool) is None:
            raise SystemExit(f"missing tool: {tool}")
    if not os.path.isdir(os.environ.get("PLATFORM_DIR", "")):
        raise SystemExit("PLATFORM_DIR names no folder")
    root = pathlib.Path(__file__).resolve().parent.parent
    work = pathlib.Path(options.build).resolve() / options.name
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    lines = []

    def log(text):
        lines.append(text)
        print(text, flush=True)

    start = time.monotonic()
    try:
        module = build_netlist(root, work, options.mutate, "arp_beam")
        netlist = Netlist(module, "u_engine.u_sequencer.control", "u_engine.u_sequencer.rst_n")
        log(f"{netlist.gate_count} gates, {len(netlist.flop_q)} registers, {len(netlist.control)} of them control, "
            f"{len(netlist.watched)} watched nets")
        passed, detail = analyse(netlist, options.inject_always, options.reset_limit, options.release_limit, log)
        outcome = "pass" if passed else "fail"
    except SystemExit as error:
        outcome, detail = "error", str(error)
    good = outcome == options.expect
    verdict = (f"{'PASS' if good else 'FAIL'}  {options.name:40s} expected {options.expect:5s} got {outcome:8s} "
               f"{time.monotonic() - start:7.1f} s  {detail}")
    log(verdict)
    (work / "result.txt").write_text("\n".join(lines) + "\n")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
