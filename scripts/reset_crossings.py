#!/usr/bin/env python3
import argparse
import fnmatch
import json
import re
import subprocess
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT_CELLS = ROOT / "tests" / "reset_crossings" / "kit_cells.sv"

# CELL CLASSES
# Data pins of each register type. ARST, ALOAD, SET and CLR are its asynchronous controls.
REGISTERS = {
    "$dff": ("D",),
    "$dffe": ("D", "EN"),
    "$adff": ("D",),
    "$adffe": ("D", "EN"),
    "$aldff": ("D",),
    "$aldffe": ("D", "EN"),
    "$sdff": ("D", "SRST"),
    "$sdffe": ("D", "EN", "SRST"),
    "$sdffce": ("D", "EN", "SRST"),
    "$dffsr": ("D",),
    "$dffsre": ("D", "EN"),
}
ASYNC_PINS = ("ARST", "ALOAD", "SET", "CLR")
UNSUPPORTED = {"$ff", "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$mem", "$mem_v2", "$memrd", "$memwr", "$fsm"}
NO_OUTPUT = {"$check", "$assert", "$assume", "$cover", "$print", "$scopeinfo", "$meminit", "$meminit_v2"}
BITWISE_UNARY = {"$not", "$pos", "$buf"}
BITWISE_BINARY = {"$and", "$or", "$xor", "$xnor"}

# Kit clock gates pass their clock through and latch their enables on it.
CLOCK_GATES = {"sg13g2_slgcp_1": ("CLK", "GCLK")}


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


# NETLIST

def run_yosys(design_file, root, out_dir, yosys, cells_file):
    try:
        design = json.loads(design_file.read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {design_file}: {error}")
    top = design.get("top")
    files = design.get("files") or []
    if not top or not files:
        fail(f"{design_file} names no top or no files")

    sources = [cells_file] + [root / name for name in files]
    for source in sources:
        if not source.is_file():
            fail(f"cannot read {source}")
    includes = "".join(f" -I {root / name}" for name in design.get("inc", []))

    out_dir.mkdir(parents=True, exist_ok=True)
    netlist = out_dir / "netlist.json"
    log = out_dir / "yosys.log"
    netlist.unlink(missing_ok=True)

    # SRAM wrappers and memories stay as elaborated, with the kit cells as black boxes.
    commands = "; ".join([
        "read_slang --threads 1" + includes + " " + " ".join(str(source) for source in sources) + f" --top {top}",
        f"hierarchy -top {top}",
        "proc",
        "flatten",
        "opt_clean",
        f"write_json {netlist}",
    ])
    try:
        result = subprocess.run([yosys, "-q", "-l", str(log), "-p", commands], capture_output=True, text=True)
    except OSError as error:
        fail(f"cannot run {yosys}: {error}")
    if result.returncode != 0 or not netlist.is_file():
        text = log.read_text(errors="replace") if log.is_file() else ""
        errors = [line for line in (text + result.stdout + result.stderr).splitlines() if "error" in line.lower()]
        fail(f"yosys failed, see {log}\n  " + "\n  ".join(dict.fromkeys(errors[:12])))
    return top, design, netlist


def parse_int(value):
    if isinstance(value, int):
        return value
    if re.fullmatch(r"[01]+", value):
        return int(value, 2)
    return 0


class Node:
    def __init__(self, kind, name, width=1):
        self.kind = kind            # register, memory, macro, gate, port
        self.name = name
        self.width = width
        self.clock_bit = None
        self.other_clock_bits = []
        self.clock_rising = True
        self.clock = None           # (root port, rising)
        self.reset_bits = []        # bits of asynchronous controls
        self.resets = frozenset()   # root node ids of those controls
        self.data_bits = []         # bits of the data cone
        self.q_bits = []


class Netlist:
    def __init__(self, path, top):
        try:
            data = json.loads(path.read_text())
        except (OSError, ValueError) as error:
            fail(f"cannot read {path}: {error}")
        modules = data.get("modules", {})
        if top not in modules:
            fail(f"netlist has no module {top}")
        self.blackboxes = {name for name, module in modules.items()
                           if parse_int(module.get("attributes", {}).get("blackbox", "0"))}
        module = modules[top]
        self.cells = module.get("cells", {})
        self.ports = module.get("ports", {})
        self.names = module.get("netnames", {})

        self.nodes = []
        self.driver = {}            # bit -> ("node", id) or ("cell", name, port, index)
        self.loads = defaultdict(list)
        self.clock_gates = {}       # GCLK bit -> CLK bit
        self.loop_bits = set()

        self._build()

    def add_node(self, node):
        self.nodes.append(node)
        return len(self.nodes) - 1

    @staticmethod
    def register_name(cell_name, cell, names_by_bit):
        if cell_name.startswith("$driver$"):
            return cell_name[len("$driver$"):]
        if not cell_name.startswith("$"):
            return cell_name
        bit = cell["connections"]["Q"][0]
        return names_by_bit.get(bit, cell_name)

    def _build(self):
        names_by_bit = {}
        for name, net in self.names.items():
            if net.get("hide_name"):
                continue
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                    if bit not in names_by_bit or name.count(".") > names_by_bit[bit].count("."):
                        names_by_bit[bit] = label

        # top ports
        for name, port in self.ports.items():
            if port["direction"] == "input":
                node = Node("port", name, len(port["bits"]))
                node.q_bits = port["bits"]
                index = self.add_node(node)
                for bit in port["bits"]:
                    if isinstance(bit, int):
                        self.driver[bit] = ("node", index)
            elif port["direction"] != "output":
                fail(f"port {name} is {port['direction']}, which the check does not judge")

        memory_writes = defaultdict(list)
        memory_reads = defaultdict(list)

        for cell_name, cell in self.cells.items():
            kind = cell["type"]
            connections = cell["connections"]
            directions = cell.get("port_directions", {})
            for pin, bits in connections.items():
                if directions.get(pin) == "input":
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.loads[bit].append((cell_name, pin, index))

            if kind in NO_OUTPUT:
                continue
            if kind in UNSUPPORTED or re.match(r"\$_(DFF|SDFF|DFFSR|ALDFF|DLATCH|SR)", kind):
                fail(f"{cell_name}: state element {kind} is not judged by this check")

            if kind in REGISTERS:
                node = Node("register", self.register_name(cell_name, cell, names_by_bit),
                            len(connections["Q"]))
                node.clock_bit = connections["CLK"][0]
                node.clock_rising = parse_int(cell["parameters"].get("CLK_POLARITY", "1")) == 1
                for pin in REGISTERS[kind]:
                    node.data_bits += connections[pin]
                for pin in ASYNC_PINS:
                    if pin in connections:
                        node.reset_bits += connections[pin]
                if "AD" in connections and any(isinstance(bit, int) for bit in connections["AD"]):
                    node.data_bits += connections["AD"]
                node.q_bits = connections["Q"]
                index = self.add_node(node)
                for bit in node.q_bits:
                    self.driver[bit] = ("node", index)
            elif kind == "$memwr_v2":
                memory_writes[cell["parameters"]["MEMID"]].append(cell)
            elif kind == "$memrd_v2":
                memory_reads[cell["parameters"]["MEMID"]].append((cell_name, cell))
            elif kind in CLOCK_GATES:
                clock_pin, gated_pin = CLOCK_GATES[kind]
                node = Node("gate", cell_name)
                node.clock_bit = connections[clock_pin][0]
                node.data_bits = [bit for pin, bits in connections.items()
                                  if directions.get(pin) == "input" and pin != clock_pin for bit in bits]
                self.add_node(node)
                self.clock_gates[connections[gated_pin][0]] = connections[clock_pin][0]
                self.driver[connections[gated_pin][0]] = ("gate", cell_name)
            elif kind in self.blackboxes:
                # SRAM macros are boundaries, written and read on their clock pins.
                node = Node("macro", cell_name)
                clocks = [bits[0] for pin, bits in connections.items()
                          if directions.get(pin) == "input" and pin.endswith("CLK") and isinstance(bits[0], int)]
                if not clocks:
                    fail(f"{cell_name}: macro {kind} has no clock pin in use")
                node.clock_bit = clocks[0]
                node.other_clock_bits = clocks[1:]
                node.data_bits = [bit for pin, bits in connections.items()
                                  if directions.get(pin) == "input" and not pin.endswith("CLK") for bit in bits]
                outputs = [bit for pin, bits in connections.items() if directions.get(pin) == "output" for bit in bits]
                node.q_bits = outputs
                index = self.add_node(node)
                for bit in outputs:
                    if isinstance(bit, int):
                        self.driver[bit] = ("node", index)
            elif kind.startswith("$"):
                if not directions:
                    fail(f"{cell_name}: cell {kind} has no port directions")
                for pin, bits in connections.items():
                    if directions.get(pin) == "output":
                        for index, bit in enumerate(bits):
                            if isinstance(bit, int):
                                self.driver[bit] = ("cell", cell_name, pin, index)
            else:
                fail(f"{cell_name}: cell {kind} has no definition")

        # Memories have no reset, so their words never start a crossing and only their write ports are judged.
        for memory_id, writes in memory_writes.items():
            node = Node("memory", memory_id.lstrip("\\"))
            node.clock_bit = writes[0]["connections"]["CLK"][0]
            node.other_clock_bits = [write["connections"]["CLK"][0] for write in writes[1:]]
            node.clock_rising = parse_int(writes[0]["parameters"].get("CLK_POLARITY", "1")) == 1
            for write in writes:
                if not parse_int(write["parameters"].get("CLK_ENABLE", "1")):
                    fail(f"memory {node.name} has a write port without a clock")
                for pin in ("EN", "ADDR", "DATA"):
                    node.data_bits += write["connections"][pin]
            memory_index = self.add_node(node)
            for cell_name, read in memory_reads.pop(memory_id, []):
                connections = read["connections"]
                if parse_int(read["parameters"].get("CLK_ENABLE", "0")):
                    port = Node("register", f"{node.name}.{cell_name}", len(connections["DATA"]))
                    port.clock_bit = connections["CLK"][0]
                    port.clock_rising = parse_int(read["parameters"].get("CLK_POLARITY", "1")) == 1
                    port.data_bits = connections["ADDR"] + connections["EN"] + connections["SRST"]
                    port.reset_bits = connections["ARST"]
                    port.q_bits = connections["DATA"]
                    index = self.add_node(port)
                    for bit in port.q_bits:
                        self.driver[bit] = ("node", index)
                else:
                    for bit in connections["DATA"]:
                        self.driver[bit] = ("read", memory_index, connections["ADDR"] + connections["EN"])
        for memory_id in memory_reads:
            fail(f"memory {memory_id} is read but never written")

        if not any(node.kind in ("register", "memory") for node in self.nodes):
            fail("the design holds no register")

    # COMBINATIONAL INPUTS PER BIT

    def inputs_of(self, bit):
        source = self.driver.get(bit)
        if source is None or source[0] == "node":
            return None
        if source[0] == "read":
            return ("read", source[1], source[2])
        if source[0] == "gate":
            return None
        _, cell_name, pin, index = source
        cell = self.cells[cell_name]
        kind = cell["type"]
        connections = cell["connections"]

        def extended(name, position):
            bits = connections.get(name, [])
            signed = parse_int(cell["parameters"].get(name + "_SIGNED", "0"))
            if position < len(bits):
                return [bits[position]]
            return [bits[-1]] if signed and bits else []

        if kind in BITWISE_UNARY:
            return extended("A", index)
        if kind in BITWISE_BINARY:
            return extended("A", index) + extended("B", index)
        if kind == "$mux":
            return [connections["A"][index], connections["B"][index]] + connections["S"]
        if kind == "$bwmux":
            return [connections["A"][index], connections["B"][index], connections["S"][index]]
        if kind == "$pmux":
            width = len(connections["A"])
            return [connections["A"][index]] + connections["B"][index::width] + connections["S"]
        if kind == "$bmux":
            width = len(connections["Y"])
            return connections["A"][index::width] + connections["S"]
        directions = cell["port_directions"]
        return [bit for name, bits in connections.items() if directions.get(name) == "input" for bit in bits]

    def cone(self, bits, leaf, memo):
        result = set()
        for start in bits:
            if not isinstance(start, int):
                continue
            if start not in memo:
                self._walk(start, leaf, memo)
            result |= memo[start]
        return result

    def _walk(self, start, leaf, memo):
        empty = frozenset()
        interned = {}
        stack = [(start, False)]
        open_bits = set()
        while stack:
            bit, expanded = stack.pop()
            if bit in memo:
                continue
            source = self.driver.get(bit)
            if source is None:
                memo[bit] = empty
                continue
            if source[0] == "node":
                memo[bit] = leaf(source[1])
                continue
            if source[0] == "gate":
                memo[bit] = empty
                continue
            inputs = self.inputs_of(bit)
            extra = set()
            if inputs[0] == "read":
                extra = set(leaf(inputs[1]))
                inputs = inputs[2]
            inputs = [item for item in inputs if isinstance(item, int)]
            if not expanded:
                open_bits.add(bit)
                stack.append((bit, True))
                for item in inputs:
                    if item not in memo and item not in open_bits:
                        stack.append((item, False))
                continue
            union = set(extra)
            for item in inputs:
                if item in open_bits:
                    self.loop_bits.add(item)
                union |= memo.get(item, empty)
            key = frozenset(union)
            memo[bit] = interned.setdefault(key, key)
            open_bits.discard(bit)


# CLOCKS AND RESETS

def trace_clock(netlist, bit, owner):
    rising = True
    seen = set()
    while True:
        if not isinstance(bit, int) or bit in seen:
            fail(f"{owner}: clock is not driven by a port")
        seen.add(bit)
        if bit in netlist.clock_gates:
            bit = netlist.clock_gates[bit]
            continue
        source = netlist.driver.get(bit)
        if source is None:
            fail(f"{owner}: clock is undriven")
        if source[0] == "node":
            node = netlist.nodes[source[1]]
            if node.kind != "port":
                fail(f"{owner}: clock comes from {node.name}, which is not a port")
            return node.name, rising
        if source[0] == "cell":
            cell = netlist.cells[source[1]]
            if cell["type"] in BITWISE_UNARY:
                if cell["type"] == "$not":
                    rising = not rising
                bit = cell["connections"]["A"][source[3]]
                continue
        fail(f"{owner}: clock passes through logic the check does not follow")


def assign_clocks(netlist):
    for node in netlist.nodes:
        if node.kind == "port":
            continue
        node.clock = trace_clock(netlist, node.clock_bit, node.name)
        for other in node.other_clock_bits:
            if trace_clock(netlist, other, node.name)[0] != node.clock[0]:
                fail(f"{node.name}: ports on different clocks")


def assign_resets(netlist):
    memo = {}
    for node in netlist.nodes:
        if node.reset_bits:
            node.resets = frozenset(netlist.cone(node.reset_bits, lambda index: frozenset([index]), memo))


def asserts_async(netlist, root, clock, memo, open_roots=None):
    # Ports, other clocks' registers and registers behind such a reset assert between edges of clock.
    key = (root, clock)
    if key in memo:
        return memo[key]
    node = netlist.nodes[root]
    if node.kind == "port" or node.kind == "gate" or node.clock[0] != clock:
        memo[key] = True
        return True
    if open_roots is None:
        open_roots = set()
    if root in open_roots:
        return True
    open_roots.add(root)
    result = any(asserts_async(netlist, other, clock, memo, open_roots) for other in node.resets)
    memo[key] = result
    return result


def clears_with(netlist, resets, root):
    # A reset that root clears at once asserts together with it.
    seen = set()
    pending = list(resets)
    while pending:
        other = pending.pop()
        if other == root:
            return True
        if other not in seen and netlist.nodes[other].kind != "port":
            seen.add(other)
            pending += netlist.nodes[other].resets
    return False


def first_stage(netlist, node):
    # first stage of a synchronizer: each Q bit feeds only the D pin of a flop on the same clock
    if node.kind != "register":
        return False
    for bit in node.q_bits:
        loads = netlist.loads.get(bit, [])
        if len(loads) != 1 or any(bit in port["bits"] for port in netlist.ports.values()):
            return False
        cell_name, pin, _ = loads[0]
        cell = netlist.cells[cell_name]
        if cell["type"] not in REGISTERS or pin != "D":
            return False
        successor = netlist.nodes[netlist.driver[cell["connections"]["Q"][0]][1]]
        if successor.clock != node.clock:
            return False
    return True


# NAMES

def split_path(name):
    return re.findall(r"(?:[^.\[]|\[[^\]]*\])+", name)


def fold_indices(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def folder(names):
    # Instances that differ only in a trailing number fold into one, u_band0 to u_band3 into u_band*.
    numbered = defaultdict(set)
    for name in names:
        segments = split_path(fold_indices(name))
        for depth, segment in enumerate(segments[:-1]):
            match = re.fullmatch(r"(.*[A-Za-z_])(\d+)", segment)
            if match:
                numbered[(tuple(segments[:depth]), match.group(1))].add(match.group(2))

    def fold(name):
        segments = split_path(fold_indices(name))
        out = []
        for depth, segment in enumerate(segments):
            match = re.fullmatch(r"(.*[A-Za-z_])(\d+)", segment)
            if match and depth < len(segments) - 1 and len(numbered[(tuple(segments[:depth]), match.group(1))]) > 1:
                segment = match.group(1) + "*"
            out.append(segment)
        return ".".join(out)

    return fold


def reset_label(netlist, roots, fold):
    if not roots:
        return "none"
    return " + ".join(sorted(fold(netlist.nodes[root].name) for root in roots))


def clock_label(clock):
    return clock[0] if clock[1] else clock[0] + " (falling)"


# ALLOWED LIST

FIELDS = ("source_reset", "destination_reset", "clock", "destination", "reason")


def read_allowed(path):
    try:
        data = tomllib.loads(path.read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    entries = data.get("crossing", [])
    if not isinstance(entries, list):
        fail(f"{path}: crossing must be an array of tables")
    for number, entry in enumerate(entries, 1):
        missing = [field for field in FIELDS if not str(entry.get(field, "")).strip()]
        unknown = sorted(set(entry) - set(FIELDS))
        if missing or unknown:
            fail(f"{path}: entry {number} lacks {missing or 'nothing'}, has unknown {unknown or 'nothing'}")
    return entries


def matches(entry, key):
    return all(fnmatch.fnmatchcase(value, entry[field]) for field, value in zip(FIELDS, key))


# CHECK

def check(netlist, allowed, reset_ports):
    assign_clocks(netlist)
    assign_resets(netlist)

    # Reset ports count as sources wherever they are taken as data.
    port_ids = {node.name: index for index, node in enumerate(netlist.nodes) if node.kind == "port"}
    reset_roots = set()
    for node in netlist.nodes:
        reset_roots |= node.resets
    for name in reset_ports:
        if name not in port_ids:
            fail(f"reset port {name} is not an input of the top")
        reset_roots.add(port_ids[name])

    def source_resets(index):
        node = netlist.nodes[index]
        if node.kind == "port":
            return frozenset([index]) if index in reset_roots else frozenset()
        return node.resets

    def leaf(index):
        return frozenset([index]) if source_resets(index) else frozenset()

    fold = folder([node.name for node in netlist.nodes])
    async_memo = {}
    cone_memo = {}
    groups = defaultdict(set)
    synchronizers = defaultdict(set)
    destinations = [node for node in netlist.nodes if node.kind != "port"]

    for index, node in enumerate(netlist.nodes):
        if node.kind == "port":
            continue
        for source in netlist.cone(node.data_bits, leaf, cone_memo):
            if source == index:
                continue
            for root in source_resets(source):
                if clears_with(netlist, node.resets, root) or not asserts_async(netlist, root, node.clock[0],
                                                                                 async_memo):
                    continue
                key = (reset_label(netlist, [root], fold), reset_label(netlist, node.resets, fold),
                       clock_label(node.clock), fold(node.name))
                pair = (netlist.nodes[source].name, node.name)
                if first_stage(netlist, node):
                    synchronizers[key].add(pair)
                else:
                    groups[key].add(pair)

    # reset sources against each clock
    clocks = sorted({node.clock[0] for node in destinations})
    cleared = defaultdict(int)
    for node in destinations:
        for root in node.resets:
            cleared[root] += node.width
    print("RESET SOURCES")
    for root in sorted(reset_roots, key=lambda item: netlist.nodes[item].name):
        node = netlist.nodes[root]
        domain = "port" if node.kind == "port" else clock_label(node.clock)
        kinds = ", ".join(f"{clock} {'async' if asserts_async(netlist, root, clock, async_memo) else 'sync'}"
                          for clock in clocks)
        print(f"  {node.name:<36} {domain:<6} clears {cleared[root]:>5} bits  {kinds}")

    print("\nSYNCHRONIZER ENTRIES")
    for key in sorted(synchronizers):
        source = sorted(synchronizers[key])[0][0]
        print(f"  {key[3]}  clock {key[2]}  from {source} (reset {key[0]}), own reset {key[1]}")
    if not synchronizers:
        print("  none")

    print("\nCROSSING GROUPS")
    used = [0] * len(allowed)
    unlisted = 0
    for key in sorted(groups):
        listed = [number for number, entry in enumerate(allowed) if matches(entry, key)]
        for number in listed:
            used[number] += 1
        unlisted += not listed
        pairs = sorted(groups[key])
        state = "allowed" if listed else "NOT ALLOWED"
        print(f"  {state:<11} {key[3]}  clock {key[2]}  reset {key[1]}  <- source reset {key[0]}")
        sources = sorted({source for source, _ in pairs})
        print(f"              {len(pairs)} pairs, from {', '.join(sources[:4])}{' ...' if len(sources) > 4 else ''}")
    if not groups:
        print("  none")

    unmatched = [entry for entry, count in zip(allowed, used) if not count]
    for entry in unmatched:
        print(f"  UNMATCHED   allowed entry {entry['destination']} <- {entry['source_reset']} matches no group")

    # A loop cuts the cones that pass through it, so its bits are named for review.
    if netlist.loop_bits:
        print(f"\nwarning: {len(netlist.loop_bits)} bits on combinational loops, cones through them end there")

    registers = sum(node.width for node in destinations if node.kind == "register")
    passed = not unlisted and not unmatched
    print(f"\nreset crossings: {len(groups)} groups, {unlisted} not allowed, {len(unmatched)} allowed entries "
          f"unmatched, {len(synchronizers)} synchronizer entries, {registers} register bits, "
          f"{len(reset_roots)} reset sources: {'PASS' if passed else 'FAIL'}")
    return passed


def main():
    parser = argparse.ArgumentParser(description="Reset-domain crossings of the RTL against an allowed list.")
    parser.add_argument("--design", type=Path, default=ROOT / "designs" / "hengelo_bf.json")
    parser.add_argument("--root", type=Path, help="folder the design's files are read from (the design's repository)")
    parser.add_argument("--allowed", type=Path, default=ROOT / "tests" / "reset_crossings" / "allowed.toml")
    parser.add_argument("--cells", type=Path, default=KIT_CELLS, help="black-box declarations of the kit cells")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "reset_crossings")
    parser.add_argument("--yosys", default="yosys")
    args = parser.parse_args()

    root = args.root or args.design.resolve().parent.parent
    try:
        allowed = read_allowed(args.allowed)
        top, design, path = run_yosys(args.design, root, args.out, args.yosys, args.cells)
        reset_ports = [entry["port"] for entry in [design.get("reset")] + design.get("more_resets", []) if entry]
        passed = check(Netlist(path, top), allowed, reset_ports)
    except CheckError as error:
        print(f"reset crossings: FAIL: {error}")
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
