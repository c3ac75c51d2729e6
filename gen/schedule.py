#!/usr/bin/env python3
import argparse
import math
import os
import random
import re
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
import arp_model
import fp24

BOUND = 128
MUX_BOUND = 16
SEND_TIME = 3
CRITICAL_SLACK = 16
STATE_READ_LATENCY = 4
SAMPLE_LATENCY = 0
STATE_FLOATS = 21
SAMPLE_FLOATS = 8
CONFIG_NAMES = ["lambda", "delta"] + ["steer%d" % n for n in range(8)]
FAULTS = ["none", "drop-dependence", "resource", "bound", "register", "mux", "egress", "table"]


class ScheduleError(Exception):
    pass


def unit_latency(name):
    path = os.path.join(ROOT, "rtl", name + ".sv")
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"localparam\s+int\s+LATENCY\s*=\s*(\d+)\s*;", text)
    if not match:
        raise ScheduleError("no LATENCY in rtl/%s.sv" % name)
    return int(match.group(1))


# dataflow graph

class Node:
    def __init__(self, index, kind, operands=(), field=None):
        self.index = index
        self.kind = kind
        self.operands = list(operands)
        self.field = field
        self.consumers = []
        self.time = None
        self.unit = None
        self.chained = [False] * len(self.operands)
        self.swap = 0

    def is_unit(self):
        return self.kind in ("mul", "add", "sub", "rsqrt")

    def __repr__(self):
        return "%s%d" % (self.kind, self.index)


class Recorder:
    def __init__(self):
        self.nodes = []
        self.constants = {}

    def node(self, kind, operands=(), field=None):
        node = Node(len(self.nodes), kind, operands, field)
        self.nodes.append(node)
        for operand in node.operands:
            operand.consumers.append(node)
        return node

    def operand(self, value):
        if isinstance(value, Node):
            return value
        if value not in self.constants:
            self.constants[value] = self.node("const", field=value)
        return self.constants[value]

    def mul(self, a, b):
        return self.node("mul", [self.operand(a), self.operand(b)])

    def add(self, a, b):
        return self.node("add", [self.operand(a), self.operand(b)])

    def sub(self, a, b):
        return self.node("sub", [self.operand(a), self.operand(b)])

    def rsqrt_floor(self, p, ref):
        root = self.node("rsqrt", [self.operand(p), self.operand(ref)])
        return root, self.node("flag", [root])


class Graph:
    def __init__(self):
        recorder = Recorder()
        state = [recorder.node("state", field=n) for n in range(STATE_FLOATS)]
        samples = [recorder.node("sample", field=n) for n in range(SAMPLE_FLOATS)]
        config = [recorder.node("config", field=n) for n in range(len(CONFIG_NAMES))]
        new_state, y, flags = arp_model.compute(recorder, state, samples, config[2:], config[0], config[1])
        self.nodes = recorder.nodes
        self.stores = list(new_state)
        self.flags = list(flags)
        if len(self.stores) != STATE_FLOATS or len(self.flags) != 4:
            raise ScheduleError("compute() returned %d state floats and %d flags" % (len(self.stores), len(self.flags)))
        if [node.index for node in y] != [node.index for node in self.stores[19:21]]:
            raise ScheduleError("compute() returned a y that is not the stored previous output")
        self.ops = [node for node in self.nodes if node.is_unit()]

    def count(self, *kinds):
        return sum(1 for node in self.ops if node.kind in kinds)


# machine

class Machine:
    def __init__(self, multipliers, latencies, mux_bound, bound, send_time):
        self.multipliers = multipliers
        self.adders = multipliers
        self.ii = math.ceil(256 / multipliers)
        self.mul_latency, self.add_latency, self.rsqrt_latency = latencies
        self.units = multipliers + self.adders + 1
        self.rsqrt_unit = multipliers + self.adders
        self.mux_bound = mux_bound
        self.bound = bound
        self.send_time = send_time

    def kind_units(self, kind):
        if kind == "mul":
            return range(0, self.multipliers)
        if kind in ("add", "sub"):
            return range(self.multipliers, self.multipliers + self.adders)
        return range(self.rsqrt_unit, self.rsqrt_unit + 1)

    def latency(self, node):
        if node.kind == "mul":
            return self.mul_latency
        if node.kind in ("add", "sub"):
            return self.add_latency
        return self.rsqrt_latency

    def chain_source(self, adder_unit, position):
        # adder k takes mul k on its first operand and mul k+1 on its second
        adder = adder_unit - self.multipliers
        return (adder + position) % self.multipliers

    def unit_name(self, unit):
        if unit < self.multipliers:
            return "mul%d" % unit
        if unit < self.rsqrt_unit:
            return "add%d" % (unit - self.multipliers)
        return "rsqrt"


def result_time(machine, node):
    if node.kind == "state":
        return STATE_READ_LATENCY
    if node.kind == "sample":
        return SAMPLE_LATENCY
    if node.kind in ("config", "const"):
        return None
    if node.kind == "flag":
        return result_time(machine, node.operands[0])
    return node.time + machine.latency(node)


def ready_time(machine, producer):
    # earliest issue of an unchained consumer
    if producer.kind in ("config", "const"):
        return 1
    if producer.kind in ("state", "sample"):
        return result_time(machine, producer) + 2
    return result_time(machine, producer) + 1


# scheduling

def chainable(node, position):
    operand = node.operands[position]
    return operand.kind == "mul" and len(operand.consumers) == 1 and node.operands.count(operand) == 1


def build_items(graph):
    items = []
    owner = set()
    for node in graph.ops:
        if node.kind in ("add", "sub"):
            links = [position for position in range(2) if chainable(node, position)]
            if links:
                item = {"add": node, "links": links, "members": [node] + [node.operands[p] for p in links]}
                items.append(item)
                owner.update(member.index for member in item["members"])
    for node in graph.ops:
        if node.index not in owner:
            items.append({"add": None, "links": [], "members": [node]})
    return items


class Item:
    def __init__(self, index, members, offsets, add=None, links=()):
        self.index = index
        self.members = members
        self.offsets = offsets
        self.add = add
        self.links = list(links)
        self.successors = []
        self.predecessors = []
        self.ready = 0
        self.sink = None


def build_graph_items(machine, graph, dropped):
    items = build_items(graph)
    result = []
    by_node = {}
    for item in items:
        if item["add"] is None:
            entry = Item(len(result), item["members"], [0])
        else:
            offsets = [machine.mul_latency] + [0] * len(item["links"])
            entry = Item(len(result), item["members"], offsets, item["add"], item["links"])
        result.append(entry)
        for member, offset in zip(entry.members, entry.offsets):
            by_node[member.index] = (entry, offset)
    stored = {node.index for node in graph.stores}
    for entry in result:
        for member, offset in zip(entry.members, entry.offsets):
            if member.index in stored:
                sink = offset + machine.latency(member) + 1
                entry.sink = sink if entry.sink is None else max(entry.sink, sink)
            for position, operand in enumerate(member.operands):
                if member is entry.add and position in entry.links:
                    continue
                if (member.index, position) == dropped:
                    continue
                if operand.is_unit():
                    producer, produced_offset = by_node[operand.index]
                    weight = produced_offset + machine.latency(operand) + 1 - offset
                    producer.successors.append((entry, weight))
                    entry.predecessors.append((producer, weight))
                else:
                    entry.ready = max(entry.ready, ready_time(machine, operand) - offset)
    return result


def topological(items):
    count = {item.index: len(item.predecessors) for item in items}
    order = [item for item in items if count[item.index] == 0]
    position = 0
    while position < len(order):
        item = order[position]
        position += 1
        for successor, _ in item.successors:
            count[successor.index] -= 1
            if count[successor.index] == 0:
                order.append(successor)
    if len(order) != len(items):
        raise ScheduleError("dataflow graph has a cycle")
    return order


def schedule(machine, graph, fault, balance):
    dropped = None
    if fault == "drop-dependence":
        # the last pivot's subtraction ignores its sum of squares
        subs = [node for node in graph.ops if node.kind == "sub" and node.consumers and node.consumers[0].kind == "rsqrt"]
        dropped = (subs[-1].index, 1)
    items = build_graph_items(machine, graph, dropped)
    order = topological(items)
    earliest = {}
    for item in order:
        earliest[item.index] = max([item.ready] + [earliest[p.index] + w for p, w in item.predecessors])
    height = {}
    for item in reversed(order):
        height[item.index] = max([item.sink or 0] + [w + height[s.index] for s, w in item.successors])
    shortest = max(earliest[item.index] + height[item.index] for item in items)
    placement = None
    for length in range(shortest, machine.bound + 1):
        for critical in range(CRITICAL_SLACK):
            placement = attempt(machine, items, earliest, height, length, critical, balance)
            if placement is not None:
                break
        if placement is not None:
            break
    if placement is None:
        raise ScheduleError("no modulo schedule within %d cycles" % machine.bound)
    for item in items:
        time, unit = placement[item.index]
        if item.add is None:
            node = item.members[0]
            node.time = time
            node.unit = unit
        else:
            item.add.time = time + machine.mul_latency
            item.add.unit = unit
            for position in item.links:
                mul = item.add.operands[position]
                mul.time = time
                mul.unit = machine.chain_source(unit, position)
                item.add.chained[position] = True
    if fault == "resource":
        first, second = [node for node in graph.ops if node.kind == "rsqrt"][:2]
        second.time = first.time + machine.ii
    return dropped


def attempt(machine, items, earliest, height, length, critical, balance):
    # items within the critical slack go first in dependence order, then the rest by least slack
    ii = machine.ii
    order = topological(items)
    table = [[None] * ii for _ in range(machine.units)]
    placed = {}

    def windows():
        low = {}
        high = {}
        for item in order:
            if item.index in placed:
                low[item.index] = placed[item.index][0]
            else:
                low[item.index] = max([earliest[item.index]] + [low[p.index] + w for p, w in item.predecessors])
        for item in reversed(order):
            if item.index in placed:
                high[item.index] = placed[item.index][0]
            else:
                high[item.index] = min([length - height[item.index]] + [high[s.index] - w for s, w in item.successors])
        return low, high

    def resources(item, time, unit):
        if item.add is None:
            return [(unit, time % ii)]
        needed = [(unit, (time + machine.mul_latency) % ii)]
        return needed + [(machine.chain_source(unit, p), time % ii) for p in item.links]

    load = [0] * machine.units

    def place(item, low, high):
        kind = "add" if item.add is not None else item.members[0].kind
        for time in range(low[item.index], high[item.index] + 1):
            # the least loaded free unit keeps the operand banks even
            units = machine.kind_units(kind)
            if balance and item.add is None and kind in ("add", "sub"):
                units = sorted(units, key=lambda u: (load[u], u))
            for unit in units:
                needed = resources(item, time, unit)
                if all(table[u][slot] is None for u, slot in needed):
                    for u, slot in needed:
                        table[u][slot] = item
                        load[u] += 1
                    placed[item.index] = (time, unit)
                    return True
        return False

    low, high = windows()
    first = [item for item in order if high[item.index] - low[item.index] <= critical]
    for item in first:
        low, high = windows()
        if low[item.index] > high[item.index] or not place(item, low, high):
            return None
    while len(placed) < len(items):
        low, high = windows()
        ready = [item for item in order if item.index not in placed
                 and all(p.index in placed for p, _ in item.predecessors)]
        item = min(ready, key=lambda i: (high[i.index] - low[i.index], low[i.index], i.index))
        if low[item.index] > high[item.index] or not place(item, low, high):
            return None
    return placed


# register allocation

def write_cycle(machine, graph):
    ii = machine.ii
    length = max(result_time(machine, node) + 1 for node in graph.stores)
    first = ii // 2
    while first < length:
        first += ii
    if first <= machine.bound:
        return length, first

    # the contract slot misses the bound: take the first slot clear of the state read
    guard = STATE_READ_LATENCY
    cycle = length
    while not guard <= cycle % ii <= ii - guard:
        cycle += 1
    return length, cycle


def reads(machine, graph, write):
    # banks below PORTS feed operands, the rest hold the stored floats until the write-back
    result = []
    ports = 2 * machine.units
    for node in graph.ops:
        for position, operand in enumerate(node.operands):
            if not node.chained[position]:
                result.append((operand, 2 * node.unit + (position ^ node.swap), node, node.time - 1))
    for n, node in enumerate(graph.stores):
        result.append((node, ports + n, None, write))
    return result


def writer_id(machine, value):
    if value.kind == "state":
        return machine.units + value.field
    if value.kind == "sample":
        return machine.units + STATE_FLOATS + value.field
    return value.unit


def is_bypass(machine, value, reader, fetch):
    return value.is_unit() and reader is not None and fetch == result_time(machine, value)


class Allocation:
    def __init__(self):
        self.registers = []
        self.value_register = {}


def allocate(machine, graph, write, contexts, fault):
    ii = machine.ii
    period = contexts * ii
    need = {}
    for value, bank, reader, fetch in reads(machine, graph, write):
        if value.kind in ("config", "const") or is_bypass(machine, value, reader, fetch):
            continue
        produced = result_time(machine, value)
        key = (value.index, bank)
        entry = need.setdefault(key, {"value": value, "bank": bank, "start": produced + 1, "end": produced + 1})
        entry["end"] = max(entry["end"], fetch)

    allocation = Allocation()
    banks = {}
    order = sorted(need.values(), key=lambda e: (-(e["end"] - e["start"]), e["bank"], e["start"], e["value"].index))
    for entry in order:
        value = entry["value"]
        if entry["end"] - entry["start"] + 1 > period:
            raise ScheduleError("%r lives %d cycles, longer than %d" % (value, entry["end"] - entry["start"] + 1, period))
        writer = writer_id(machine, value)
        for context in range(contexts):
            busy = {(cycle + context * ii) % period for cycle in range(entry["start"], entry["end"] + 1)}
            best = None
            for register in banks.setdefault(entry["bank"], []):
                if register["busy"] & busy:
                    continue
                key = (0 if writer in register["writers"] else 1, -len(register["busy"]), register["serial"])
                if best is None or key < best[0]:
                    best = (key, register)
            if best is None:
                register = {"serial": len(allocation.registers), "bank": entry["bank"], "busy": set(), "writers": [], "values": []}
                allocation.registers.append(register)
                banks[entry["bank"]].append(register)
            else:
                register = best[1]
            register["busy"] |= busy
            if writer not in register["writers"]:
                register["writers"].append(writer)
            register["values"].append((value.index, context, entry["start"], entry["end"]))
            allocation.value_register[value.index, entry["bank"], context] = register["serial"]

    if fault == "register":
        # fold two registers of one bank whose values overlap
        pairs = [(a, b) for bank in banks.values() for a in bank for b in bank
                 if a["serial"] < b["serial"] and a["busy"] & b["busy"]]
        keep, drop = pairs[0]
        for key, serial in allocation.value_register.items():
            if serial == drop["serial"]:
                allocation.value_register[key] = keep["serial"]
        keep["values"].extend(drop["values"])
        keep["writers"].extend(w for w in drop["writers"] if w not in keep["writers"])
        drop["values"] = []

    live = [register for register in allocation.registers if register["values"]]
    live.sort(key=lambda register: (register["bank"], register["serial"]))
    renumber = {register["serial"]: index for index, register in enumerate(live)}
    for register in live:
        register["index"] = renumber[register["serial"]]
        register["writers"].sort()
    allocation.registers = live
    allocation.value_register = {key: renumber[serial] for key, serial in allocation.value_register.items()}
    return allocation


# sources and tables

class Plan:
    pass


def orient(machine, graph):
    # unchained adds take their operands in the order that evens out the two operand banks
    seen = {}
    for node in sorted(graph.ops, key=lambda n: n.time):
        if node.kind != "add" or any(node.chained):
            continue
        ports = [seen.setdefault(2 * node.unit + position, set()) for position in range(2)]
        straight = max(len(ports[0] | {node.operands[0].index}), len(ports[1] | {node.operands[1].index}))
        crossed = max(len(ports[0] | {node.operands[1].index}), len(ports[1] | {node.operands[0].index}))
        node.swap = 1 if crossed < straight else 0
        ports[0].add(node.operands[node.swap].index)
        ports[1].add(node.operands[1 - node.swap].index)


def build_plan(machine, graph, fault, balance=False):
    plan = Plan()
    plan.machine = machine
    plan.graph = graph
    plan.dropped = schedule(machine, graph, fault, balance)
    orient(machine, graph)
    check_resources(plan)
    check_dependences(plan)
    plan.length, plan.write = write_cycle(machine, graph)
    ii = machine.ii
    plan.write_slot = plan.write % ii
    plan.write_frame = plan.write // ii
    plan.contexts = plan.write // ii + 1
    plan.period = plan.contexts * ii
    plan.ports = 2 * machine.units
    plan.bound = 96 if fault == "bound" else machine.bound
    check_bound(plan)
    check_egress(plan)
    plan.allocation = allocate(machine, graph, plan.write, plan.contexts, fault)
    plan.registers = len(plan.allocation.registers)
    plan.constants = sorted({node.field for node in graph.nodes if node.kind == "const"})
    plan.source_count = plan.registers + machine.units + len(CONFIG_NAMES) + len(plan.constants)

    def source(value, bank, reader, fetch, context):
        if value.kind == "config":
            return plan.registers + machine.units + value.field
        if value.kind == "const":
            return plan.registers + machine.units + len(CONFIG_NAMES) + plan.constants.index(value.field)
        if is_bypass(machine, value, reader, fetch):
            return plan.registers + value.unit
        return plan.allocation.value_register[value.index, bank, context]

    port_sources = [[] for _ in range(plan.ports)]
    plan.fetches = []
    for value, bank, reader, fetch in reads(machine, graph, plan.write):
        if reader is None:
            continue
        for context in range(plan.contexts):
            index = source(value, bank, reader, fetch, context)
            if index not in port_sources[bank]:
                port_sources[bank].append(index)
            plan.fetches.append((bank, (fetch + context * ii) % plan.period, index, value, context, fetch))
    for sources in port_sources:
        sources.sort()
    plan.mux_bound = 4 if fault == "mux" else machine.mux_bound
    plan.port_sources = port_sources
    plan.mux_inputs = max(max(len(sources) for sources in port_sources), 2)
    plan.select_bits = max(1, (plan.mux_inputs - 1).bit_length())
    plan.store_registers = [[plan.allocation.value_register[node.index, plan.ports + n, context]
                             for context in range(plan.contexts)] for n, node in enumerate(graph.stores)]
    check_registers(plan)
    return plan


def layout(plan):
    machine = plan.machine
    plan.stage_bits = max(1, (plan.contexts - 1).bit_length())
    plan.max_writers = max(len(register["writers"]) for register in plan.allocation.registers)
    fields = {}
    offset = 0
    for name, width in (("FETCH", plan.ports), ("SELECT", plan.ports * plan.select_bits), ("CHAIN", 2 * machine.adders),
                        ("SUBTRACT", machine.adders), ("ENABLE", plan.registers), ("FLAG", 1), ("STAGE", plan.stage_bits)):
        fields[name] = offset
        offset += width
    fields["WRITE_SELECT"] = offset
    for register in plan.allocation.registers:
        register["select_bits"] = (len(register["writers"]) - 1).bit_length()
        register["select_low"] = offset
        offset += register["select_bits"]
    plan.fields = fields
    plan.row_bits = offset


def build_rows(plan, fault):
    machine = plan.machine
    graph = plan.graph
    ii = machine.ii
    rows = [0] * plan.period
    owner = {}

    def put(row, offset, width, value, what):
        if width == 0:
            return
        key = (row, offset)
        if key in owner:
            raise ScheduleError("row %d field %d set twice (%s, %s)" % (row, offset, owner[key], what))
        owner[key] = what
        rows[row] |= (value & ((1 << width) - 1)) << offset

    fields = plan.fields
    for port, row, index, value, context, _ in plan.fetches:
        select = plan.port_sources[port].index(index)
        put(row, fields["FETCH"] + port, 1, 1, "fetch %r" % value)
        put(row, fields["SELECT"] + port * plan.select_bits, plan.select_bits, select, "select %r" % value)
    for node in graph.ops:
        for context in range(plan.contexts):
            row = (node.time + context * ii) % plan.period
            if node.kind in ("add", "sub"):
                adder = node.unit - machine.multipliers
                for position in range(2):
                    if node.chained[position]:
                        put(row, fields["CHAIN"] + 2 * adder + position, 1, 1, "chain %r" % node)
                if node.kind == "sub":
                    put(row, fields["SUBTRACT"] + adder, 1, 1, "subtract %r" % node)
    for (value_index, bank, context), index in sorted(plan.allocation.value_register.items()):
        value = graph.nodes[value_index]
        register = plan.allocation.registers[index]
        row = (result_time(machine, value) + context * ii) % plan.period
        what = "write %r to %d" % (value, index)
        put(row, fields["ENABLE"] + index, 1, 1, what)
        put(row, register["select_low"], register["select_bits"], register["writers"].index(writer_id(machine, value)), what)
    for flag in graph.flags:
        produced = result_time(machine, flag)
        for context in range(plan.contexts):
            row = (produced + context * ii) % plan.period
            put(row, fields["FLAG"], 1, 1, "flag %r" % flag)
            put(row, fields["STAGE"], plan.stage_bits, produced // ii, "stage %r" % flag)
    if fault == "table":
        # swap the operand selects of one multiply
        node = next(node for node in graph.ops if node.kind == "mul" and node.operands[0] is not node.operands[1]
                    and all(operand.kind not in ("config", "const") for operand in node.operands))
        row = node.time - 1
        low = fields["SELECT"] + 2 * node.unit * plan.select_bits
        mask = (1 << plan.select_bits) - 1
        first = (rows[row] >> low) & mask
        second = (rows[row] >> (low + plan.select_bits)) & mask
        rows[row] &= ~((mask << low) | (mask << (low + plan.select_bits)))
        rows[row] |= (second << low) | (first << (low + plan.select_bits))
    plan.rows = rows


# checks

def check_resources(plan):
    machine = plan.machine
    ii = machine.ii
    used = {}
    for node in plan.graph.ops:
        if node.unit not in machine.kind_units(node.kind):
            raise ScheduleError("%r bound to %s" % (node, machine.unit_name(node.unit)))
        key = (node.unit, node.time % ii)
        if key in used:
            raise ScheduleError("%s issues %r and %r in slot %d" % (machine.unit_name(node.unit), used[key], node, key[1]))
        used[key] = node


def check_dependences(plan):
    machine = plan.machine
    for node in plan.graph.ops:
        for position, operand in enumerate(node.operands):
            if node.chained[position]:
                if operand.kind != "mul" or node.kind not in ("add", "sub"):
                    raise ScheduleError("%r chains from %r" % (node, operand))
                if operand.unit != machine.chain_source(node.unit, position):
                    raise ScheduleError("%r chains %r from the wrong multiplier" % (node, operand))
                if node.time != result_time(machine, operand):
                    raise ScheduleError("%r issues at %d, chained %r ready at %d" % (node, node.time, operand, result_time(machine, operand)))
            elif node.time < ready_time(machine, operand):
                raise ScheduleError("%r issues at %d before %r is ready at %d" % (node, node.time, operand, ready_time(machine, operand)))


def check_bound(plan):
    machine = plan.machine
    ii = machine.ii
    for node in plan.graph.stores:
        if result_time(machine, node) + 1 > plan.write:
            raise ScheduleError("stored %r is not ready for the write-back at %d" % (node, plan.write))
    for flag in plan.graph.flags:
        if result_time(machine, flag) >= plan.write:
            raise ScheduleError("%r is captured after the write-back" % flag)
        if result_time(machine, flag) <= STATE_READ_LATENCY:
            raise ScheduleError("%r is captured before the state word is loaded" % flag)
    if plan.write > plan.bound:
        raise ScheduleError("write-back at cycle %d, beyond the %d-cycle bound from the state read" % (plan.write, plan.bound))
    if plan.write % ii != plan.write_slot or plan.write_slot == 0:
        raise ScheduleError("write-back at cycle %d is not at frame cycle %d" % (plan.write, plan.write_slot))
    if plan.write >= plan.contexts * ii:
        raise ScheduleError("write-back at %d overlaps the next use of its context" % plan.write)


def check_registers(plan):
    ii = plan.machine.ii
    period = plan.period
    for register in plan.allocation.registers:
        holder = {}
        for value, context, start, end in register["values"]:
            for cycle in range(start, end + 1):
                key = (cycle + context * ii) % period
                if key in holder:
                    raise ScheduleError("register %d holds %s and %s in cycle %d" % (
                        register["index"], holder[key], "n%d/c%d" % (value, context), key))
                holder[key] = "n%d/c%d" % (value, context)
    # every register read finds its value held
    for port, row, index, value, context, fetch in plan.fetches:
        if index < plan.registers:
            held = [entry for entry in plan.allocation.registers[index]["values"]
                    if entry[0] == value.index and entry[1] == context and entry[2] <= fetch <= entry[3]]
            if not held:
                raise ScheduleError("register %d does not hold %r in cycle %d" % (index, value, fetch))
    for n, node in enumerate(plan.graph.stores):
        for context, index in enumerate(plan.store_registers[n]):
            held = [entry for entry in plan.allocation.registers[index]["values"]
                    if entry[0] == node.index and entry[1] == context and entry[2] <= plan.write <= entry[3]]
            if not held:
                raise ScheduleError("register %d does not hold stored float %d at the write-back" % (index, n))


def check_muxes(plan):
    for port, sources in enumerate(plan.port_sources):
        if len(sources) > plan.mux_bound:
            raise ScheduleError("operand %s of %s has %d inputs, more than %d" % (
                port % 2, plan.machine.unit_name(port // 2), len(sources), plan.mux_bound))
    for n, registers in enumerate(plan.store_registers):
        if len(set(registers)) > plan.mux_bound:
            raise ScheduleError("stored float %d has %d inputs" % (n, len(set(registers))))


def check_egress(plan):
    machine = plan.machine
    held = plan.write + machine.send_time
    if held >= (plan.contexts + 1) * machine.ii:
        raise ScheduleError("an output slot is held %d cycles, %d frames of %d do not cover it" % (
            held, plan.contexts + 1, machine.ii))


# emission

def hex_literal(width, value):
    return "%d'h%0*x" % (width, (width + 3) // 4, value)


def packed(values, width):
    word = 0
    for n, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (n * width)
    return word


def bits_for(count):
    return max(1, (count - 1).bit_length())


def emit(plan):
    machine = plan.machine
    name = "beam_schedule_m%d_pkg" % machine.multipliers
    registers = plan.allocation.registers
    source_bits = bits_for(plan.source_count)
    writer_bits = bits_for(machine.units + STATE_FLOATS + SAMPLE_FLOATS)
    count_bits = bits_for(plan.max_writers + 1)
    low_bits = bits_for(plan.row_bits)
    register_bits = bits_for(plan.registers)
    writers = []
    for register in registers:
        writers.extend(register["writers"] + [register["writers"][0]] * (plan.max_writers - len(register["writers"])))
    port_words = []
    for sources in plan.port_sources:
        padded = list(sources) if sources else [0]
        padded += [padded[-1]] * (plan.mux_inputs - len(padded))
        port_words.extend(padded)
    store_words = [index for registers_of_field in plan.store_registers for index in registers_of_field]
    constants = list(plan.constants) or [0]

    lines = ["// generated by gen/schedule.py from model/arp_model.py; do not edit",
             "package %s;" % name, ""]

    def param(key, value):
        lines.append("  localparam int %s = %d;" % (key, value))

    def vector(key, values, width):
        total = len(values) * width
        lines.append("  localparam logic [%d:0] %s = %s;" % (total - 1, key, hex_literal(total, packed(values, width))))

    lines.append("  // sizes")
    for key, value in (("MULTIPLIERS", machine.multipliers), ("ADDERS", machine.adders), ("UNITS", machine.units),
                       ("II", machine.ii), ("CONTEXTS", plan.contexts), ("LENGTH", plan.length),
                       ("WRITE_SLOT", plan.write_slot), ("WRITE_FRAME", plan.write_frame),
                       ("STATE_READ_LATENCY", STATE_READ_LATENCY), ("ROWS", plan.period), ("REGISTERS", plan.registers),
                       ("PORTS", plan.ports), ("MUX_INPUTS", plan.mux_inputs), ("SELECT_BITS", plan.select_bits),
                       ("STAGE_BITS", plan.stage_bits), ("SOURCES", plan.source_count), ("SOURCE_BITS", source_bits),
                       ("REGISTER_BITS", register_bits), ("WRITERS", machine.units + STATE_FLOATS + SAMPLE_FLOATS),
                       ("WRITER_BITS", writer_bits), ("MAX_WRITERS", plan.max_writers), ("COUNT_BITS", count_bits),
                       ("LOW_BITS", low_bits), ("CONSTANTS", len(constants)), ("ROW_BITS", plan.row_bits)):
        param(key, value)
    lines.append("")
    lines.append("  // control row fields")
    for key, value in plan.fields.items():
        param(key + "_LOW", value)
    lines.append("")
    lines.append("  // register writers, operand sources and stored floats")
    vector("WRITER", writers, writer_bits)
    vector("WRITER_COUNT", [len(register["writers"]) for register in registers], count_bits)
    vector("WRITER_SELECT_LOW", [register["select_low"] for register in registers], low_bits)
    vector("PORT_SOURCE", port_words, source_bits)
    vector("STORE_REGISTER", store_words, register_bits)
    vector("CONSTANT", constants, 24)
    lines.append("")
    table_rows = 1 << bits_for(plan.period)
    lines.append("  // control rows, padded with idle rows to a power of two")
    lines.append("  localparam int TABLE_ROWS = %d;" % table_rows)
    lines.append("  localparam logic [ROW_BITS-1:0] TABLE [TABLE_ROWS] = '{")
    for row in range(table_rows):
        separator = "," if row < table_rows - 1 else ""
        value = plan.rows[row] if row < plan.period else 0
        lines.append("    %s%s" % (hex_literal(plan.row_bits, value), separator))
    lines.append("  };")
    lines.append("")
    lines.append("endpackage")
    return name, "\n".join(lines) + "\n"


def parse_package(text):
    package = {}
    for key, value in re.findall(r"localparam int (\w+) = (-?\d+);", text):
        package[key] = int(value)
    for key, value in re.findall(r"localparam logic \[\d+:0\] (\w+) = \d+'h([0-9a-f]+);", text):
        package[key] = int(value, 16)
    match = re.search(r"localparam logic \[ROW_BITS-1:0\] TABLE \[TABLE_ROWS\] = '\{(.*?)\};", text, re.S)
    rows = [int(value, 16) for value in re.findall(r"\d+'h([0-9a-f]+)", match.group(1))]
    package["ROWS_LIST"] = rows[:package["ROWS"]]
    return package


def unpack(word, width, count):
    return [(word >> (n * width)) & ((1 << width) - 1) for n in range(count)]


# cycle simulation of the emitted tables

def random_inputs(generator, pulses):
    def random_float():
        if generator.random() < 0.1:
            return fp24.ZERO
        return (generator.getrandbits(1) << 23) | (generator.randint(40, 86) << 16) | generator.getrandbits(16)

    config = [random_float() & 0x7FFFFF, random_float() & 0x7FFFFF] + [random_float() for _ in range(8)]
    pulses_in = [([random_float() for _ in range(STATE_FLOATS)], [random_float() for _ in range(SAMPLE_FLOATS)])
                 for _ in range(pulses)]
    return config, pulses_in


def simulate(text, pulses, latencies, seed):
    package = parse_package(text)
    get = package.__getitem__
    multipliers, adders, units = get("MULTIPLIERS"), get("ADDERS"), get("UNITS")
    ii, contexts, period = get("II"), get("CONTEXTS"), get("ROWS")
    registers, ports, mux_inputs = get("REGISTERS"), get("PORTS"), get("MUX_INPUTS")
    select_bits, stage_bits = get("SELECT_BITS"), get("STAGE_BITS")
    rows = package["ROWS_LIST"]
    max_writers = get("MAX_WRITERS")
    writers = unpack(get("WRITER"), get("WRITER_BITS"), registers * max_writers)
    writer_count = unpack(get("WRITER_COUNT"), get("COUNT_BITS"), registers)
    select_low = unpack(get("WRITER_SELECT_LOW"), get("LOW_BITS"), registers)
    port_source = unpack(get("PORT_SOURCE"), get("SOURCE_BITS"), ports * mux_inputs)
    store = unpack(get("STORE_REGISTER"), get("REGISTER_BITS"), STATE_FLOATS * contexts)
    constants = unpack(get("CONSTANT"), 24, get("CONSTANTS"))
    write_slot, write_frame = get("WRITE_SLOT"), get("WRITE_FRAME")
    mul_latency, add_latency, rsqrt_latency = latencies

    def field(row, low, width):
        return (row >> low) & ((1 << width) - 1)

    config, inputs = random_inputs(random.Random(seed), pulses)
    lam, delta, steer = config[0], config[1], config[2:]
    reg = [None] * registers
    operand = [None] * ports
    pipeline = {}
    outputs = {}
    flags = {pulse: [] for pulse in range(pulses)}

    def op_mul(a, b):
        return None if a is None or b is None else fp24.mul(a, b)

    def op_add(a, b, subtract):
        if a is None or b is None:
            return None
        return fp24.sub(a, b) if subtract else fp24.add(a, b)

    for cycle in range((pulses + contexts + 1) * ii):
        row = rows[cycle % period]
        frame = cycle // ii
        frame_cycle = cycle % ii
        result = [pipeline.get((unit, cycle)) for unit in range(units)]
        floored = pipeline.get(("flag", cycle))
        sources = list(reg) + result + config + constants
        if frame < pulses:
            loads = inputs[frame][0] + inputs[frame][1]
        else:
            loads = [None] * (STATE_FLOATS + SAMPLE_FLOATS)
        if frame_cycle != STATE_READ_LATENCY:
            loads[:STATE_FLOATS] = [None] * STATE_FLOATS
        if frame_cycle != SAMPLE_LATENCY:
            loads[STATE_FLOATS:] = [None] * SAMPLE_FLOATS
        write_data = result + loads

        # units
        for unit in range(multipliers):
            pipeline[(unit, cycle + mul_latency)] = op_mul(operand[2 * unit], operand[2 * unit + 1])
        for adder in range(adders):
            unit = multipliers + adder
            a = operand[2 * unit]
            b = operand[2 * unit + 1]
            if field(row, get("CHAIN_LOW") + 2 * adder, 1):
                a = result[adder % multipliers]
            if field(row, get("CHAIN_LOW") + 2 * adder + 1, 1):
                b = result[(adder + 1) % multipliers]
            pipeline[(unit, cycle + add_latency)] = op_add(a, b, field(row, get("SUBTRACT_LOW") + adder, 1))
        unit = units - 1
        p, ref = operand[2 * unit], operand[2 * unit + 1]
        rooted = None if p is None or ref is None else fp24.rsqrt_floor(p, ref)
        pipeline[(unit, cycle + rsqrt_latency)] = None if rooted is None else rooted[0]
        pipeline[("flag", cycle + rsqrt_latency)] = None if rooted is None else rooted[1]

        # operand fetch
        next_operand = list(operand)
        for port in range(ports):
            if field(row, get("FETCH_LOW") + port, 1):
                select = field(row, get("SELECT_LOW") + port * select_bits, select_bits)
                next_operand[port] = sources[port_source[port * mux_inputs + select]]

        # register writes
        next_reg = list(reg)
        for index in range(registers):
            if field(row, get("ENABLE_LOW") + index, 1):
                count = writer_count[index]
                select = field(row, select_low[index], (count - 1).bit_length()) if count > 1 else 0
                next_reg[index] = write_data[writers[index * max_writers + select]]

        # pivot flags
        if field(row, get("FLAG_LOW"), 1):
            pulse = frame - field(row, get("STAGE_LOW"), stage_bits)
            if 0 <= pulse < pulses:
                flags[pulse].append(floored)

        # write-back
        pulse = frame - write_frame
        if frame_cycle == write_slot and 0 <= pulse < pulses:
            context = pulse % contexts
            outputs[pulse] = [reg[store[n * contexts + context]] for n in range(STATE_FLOATS)]

        operand = next_operand
        reg = next_reg

    mismatches = []
    for pulse in range(pulses):
        state, samples = inputs[pulse]
        expected, y, expected_flags = arp_model.compute(arp_model.Fp24Ops(), state, samples, steer, lam, delta)
        got = outputs.get(pulse) or []
        if got != list(expected):
            wrong = [n for n in range(STATE_FLOATS) if n >= len(got) or got[n] != expected[n]]
            mismatches.append("gate-pulse %d: stored floats %s differ" % (pulse, wrong))
        if flags[pulse] != list(expected_flags):
            mismatches.append("gate-pulse %d: flags %s, expected %s" % (pulse, flags[pulse], list(expected_flags)))
    return mismatches


def report(plan):
    machine = plan.machine
    graph = plan.graph
    ii = machine.ii
    widths = [len(sources) for sources in plan.port_sources]
    operand_registers = sum(1 for register in plan.allocation.registers if register["bank"] < plan.ports)
    write_inputs = sum(len(register["writers"]) for register in plan.allocation.registers)
    busy_mul = graph.count("mul") / (machine.multipliers * ii)
    busy_add = graph.count("add", "sub") / (machine.adders * ii)
    busy_rsqrt = graph.count("rsqrt") / ii
    lines = [
        "multipliers %d: II %d, length %d, write-back at %d (frame %d cycle %d), contexts %d" % (
            machine.multipliers, ii, plan.length, plan.write, plan.write_frame, plan.write_slot, plan.contexts),
        "  registers %d (operand banks %d, stored floats %d), %d flops, %.1f a context" % (
            plan.registers, operand_registers, plan.registers - operand_registers, plan.registers * 24,
            plan.registers * 24 / plan.contexts),
        "  largest operand multiplexer %d inputs (bound %d); per port %s" % (max(widths), plan.mux_bound, widths),
        "  register write inputs %d, largest %d" % (write_inputs, plan.max_writers),
        "  utilisation mul %.0f%%, add %.0f%%, rsqrt %.0f%%" % (100 * busy_mul, 100 * busy_add, 100 * busy_rsqrt),
        "  control row %d bits, %d rows" % (plan.row_bits, plan.period),
    ]
    return "\n".join(lines)


def run(multipliers, args):
    latencies = (unit_latency("fp_mul"), unit_latency("fp_add"), unit_latency("fp_rsqrt"))
    send_time = 4 * 64 if args.fault == "egress" else args.send_time
    machine = Machine(multipliers, latencies, args.mux_bound, args.bound, send_time)

    # two binding strategies, the smaller multiplexers win
    plans = []
    for balance in (False, True):
        graph = Graph()
        plans.append(build_plan(machine, graph, args.fault, balance))
        if args.fault != "none":
            break
    plan = min(plans, key=lambda p: (max(len(sources) for sources in p.port_sources), p.registers))
    layout(plan)
    build_rows(plan, args.fault)
    name, text = emit(plan)
    if args.verbose:
        print(report(plan))
    check_muxes(plan)
    mismatches = simulate(text, args.pulses, latencies, args.seed + multipliers)
    if mismatches:
        raise ScheduleError("simulation of the tables differs from compute(): " + "; ".join(mismatches[:4]))
    return name, text, plan


def main():
    parser = argparse.ArgumentParser(description="modulo schedule of one gate-pulse")
    parser.add_argument("--multipliers", type=int, nargs="*", default=[4, 5, 6])
    parser.add_argument("--output", default=os.path.join(ROOT, "rtl"))
    parser.add_argument("--check", action="store_true", help="compare with the committed packages, write nothing")
    parser.add_argument("--fault", choices=FAULTS, default="none", help="inject a fault to see a check fail")
    parser.add_argument("--mux-bound", type=int, default=MUX_BOUND)
    parser.add_argument("--bound", type=int, default=BOUND)
    parser.add_argument("--send-time", type=int, default=SEND_TIME)
    parser.add_argument("--pulses", type=int, default=6)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--verbose", action="store_true")
    args = parser.parse_args()
    graph = Graph()
    if args.verbose:
        print("graph: %d mul, %d add/sub, %d rsqrt" % (graph.count("mul"), graph.count("add", "sub"), graph.count("rsqrt")))
    status = 0
    for multipliers in args.multipliers:
        try:
            name, text, plan = run(multipliers, args)
        except ScheduleError as error:
            print("schedule error, %d multipliers: %s" % (multipliers, error), file=sys.stderr)
            status = 1
            continue
        path = os.path.join(args.output, name + ".sv")
        if args.check:
            with open(path) as handle:
                if handle.read() != text:
                    print("%s differs from the generator's output" % path, file=sys.stderr)
                    status = 1
        elif args.fault == "none":
            with open(path, "w") as handle:
                handle.write(text)
    return status


if __name__ == "__main__":
    sys.exit(main())
