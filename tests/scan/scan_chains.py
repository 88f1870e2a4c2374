#!/usr/bin/env python3

import argparse
import json
import re
import sys
from collections import defaultdict


class TraceError(Exception):
    pass


# LIBERTY

GROUP = re.compile(r'^\s*(cell|pin|bus)\s*\(\s*"?([^")]+?)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(direction|function)\s*:\s*"?([^";]+)"?\s*;')


def read_liberty(path, cells):
    depth = 0
    cell = None
    cell_depth = None
    pin = None
    pin_depth = None
    with open(path) as handle:
        for line in handle:
            match = GROUP.match(line)
            if match:
                kind, name = match.groups()
                if kind == 'cell':
                    cell = cells.setdefault(name, {})
                    cell_depth = depth
                elif cell is not None and depth == cell_depth + 1:
                    pin = cell.setdefault(name, {'direction': None, 'function': None})
                    pin_depth = depth
            elif pin is not None and depth == pin_depth + 1:
                match = ATTRIBUTE.match(line)
                if match:
                    pin[match.group(1)] = match.group(2).strip()
            depth += line.count('{') - line.count('}')
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return cells


def cell_kind(pins):
    """Buffer, inverter or other, from a cell's Liberty functions."""
    inputs = [name for name, pin in pins.items() if pin['direction'] == 'input']
    outputs = [pin for pin in pins.values() if pin['direction'] == 'output']
    if len(inputs) != 1 or len(outputs) != 1 or not outputs[0]['function']:
        return None
    function = re.sub(r'[\s()]', '', outputs[0]['function'])
    if function == inputs[0]:
        return 'buffer'
    if function in ('!' + inputs[0], inputs[0] + "'"):
        return 'inverter'
    return None


# VERILOG NETLIST

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.VERBOSE | re.DOTALL)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise TraceError(f'unparsed text at character {position}: {text[position:position + 40]!r}')
        position = match.end()
        kind = match.lastgroup
        if kind == 'space':
            continue
        value = match.group(kind)
        if kind == 'escaped':
            value = value[1:]
        yield kind, value


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []                 # (name, direction)
        self.ranges = {}                # signal name -> (msb, lsb) or None
        self.instances = []             # (cell, name, {pin: [bits, msb first]})
        self.assigns = []               # (left bits, right bits)

    def bits(self, name):
        bounds = self.ranges.get(name)
        if bounds is None:
            return [(name, None)]
        msb, lsb = bounds
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]


def constant_bits(text):
    if "'" not in text:
        value, width = int(text), 32
        return [('const', str((value >> bit) & 1)) for bit in reversed(range(width))]
    width, body = text.split("'")
    base = body.lstrip('sS')[0].lower()
    digits = body.lstrip('sS')[1:].replace('_', '')
    per_digit = {'b': 1, 'o': 3, 'h': 4}.get(base)
    if per_digit is None:
        binary = bin(int(digits))[2:]
    else:
        binary = ''.join(bin(int(d, 16))[2:].zfill(per_digit) if d not in 'xXzZ?' else d.lower() * per_digit
                         for d in digits)
    width = int(width) if width else len(binary)
    binary = binary.zfill(width)[-width:]
    return [('const', bit) for bit in binary]


class Parser:
    def __init__(self, text):
        self.stream = list(tokens(text))
        self.index = 0

    def peek(self):
        return self.stream[self.index] if self.index < len(self.stream) else (None, None)

    def take(self, expected=None):
        kind, value = self.peek()
        if kind is None:
            raise TraceError('netlist ends early')
        if expected is not None and value != expected:
            raise TraceError(f'expected {expected!r}, found {value!r} (token {self.index})')
        self.index += 1
        return value

    def number(self):
        return int(self.take())

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            word = self.take()
            if word != 'module':
                raise TraceError(f'expected a module, found {word!r}')
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek()[1] == '(':
            self.take('(')
            while self.peek()[1] != ')':
                self.take()
            self.take(')')
        self.take(';')
        while True:
            word = self.take()
            if word == 'endmodule':
                return module
            if word in ('input', 'output', 'inout', 'wire', 'tri', 'supply0', 'supply1'):
                self.declaration(module, word)
            elif word == 'assign':
                left = self.expression(module)
                self.take('=')
                right = self.expression(module)
                self.take(';')
                if len(left) != len(right):
                    right = ([('const', '0')] * len(left) + right)[-len(left):]
                module.assigns.append((left, right))
            else:
                self.instance(module, word)

    def declaration(self, module, word):
        bounds = None
        if self.peek()[1] == 'wire':
            self.take()
        if self.peek()[1] == '[':
            self.take('[')
            msb = self.number()
            self.take(':')
            lsb = self.number()
            self.take(']')
            bounds = (msb, lsb)
        while True:
            name = self.take()
            if word in ('input', 'output', 'inout'):
                module.ports.append((name, word))
            if bounds is not None or name not in module.ranges:
                module.ranges[name] = bounds
            if self.take() == ';':
                return

    def instance(self, module, cell):
        if self.peek()[1] == '#':
            raise TraceError(f'parameterized instance of {cell} is not supported')
        name = self.take()
        self.take('(')
        connections = {}
        while self.peek()[1] != ')':
            self.take('.')
            pin = self.take()
            self.take('(')
            bits = [] if self.peek()[1] == ')' else self.expression(module)
            self.take(')')
            connections[pin] = bits
            if self.peek()[1] == ',':
                self.take(',')
        self.take(')')
        self.take(';')
        module.instances.append((cell, name, connections))

    def expression(self, module):
        kind, value = self.peek()
        if value == '{':
            self.take('{')
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == '}':
                    return bits
        if kind == 'number':
            return constant_bits(self.take())
        name = self.take()
        if self.peek()[1] != '[':
            return module.bits(name)
        self.take('[')
        high = self.number()
        if self.peek()[1] == ':':
            self.take(':')
            low = self.number()
            self.take(']')
            step = -1 if high >= low else 1
            return [(name, index) for index in range(high, low + step, step)]
        self.take(']')
        return [(name, high)]


# CONNECTIVITY

class Level:
    """One module's nets: the loads and the driver of each bit."""

    def __init__(self, module, cells, modules):
        self.module = module
        self.loads = defaultdict(list)      # bit -> [(instance, pin, pin bit index)]
        self.driver = {}                    # bit -> (instance, pin, pin bit index) or ('port', name, index)
        self.instances = {}
        self.pins = {}                      # instance -> {(pin, index): bit}
        self.cells = cells
        self.modules = modules
        self.ports = dict(module.ports)
        for name, direction in module.ports:
            if direction == 'input':
                for bit in module.bits(name):
                    self.driver[bit] = ('port', bit[0], bit[1])
        self.port_loads = defaultdict(list)
        for name, direction in module.ports:
            if direction == 'output':
                for bit in module.bits(name):
                    self.port_loads[bit].append(bit)
        for cell, name, connections in module.instances:
            self.instances[name] = cell
            pin_bits = {}
            for pin, bits in connections.items():
                direction, indices = self.pin_shape(cell, name, pin, len(bits))
                for index, bit in zip(indices, bits):
                    pin_bits[(pin, index)] = bit
                    if bit[0] == 'const':
                        continue
                    if direction == 'output':
                        self.driver[bit] = (name, pin, index)
                    else:
                        self.loads[bit].append((name, pin, index))
            self.pins[name] = pin_bits
        self.alias = {}
        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.alias.setdefault(source, []).append(target)
                self.driver[target] = ('assign', source, None)

    def pin_shape(self, cell, instance, pin, width):
        if cell in self.modules:
            sub = self.modules[cell]
            direction = dict(sub.ports).get(pin)
            if direction is None:
                raise TraceError(f'{instance}: {cell} has no port {pin}')
            indices = [index for _, index in sub.bits(pin)]
            if len(indices) != width:
                raise TraceError(f'{instance}.{pin}: {width} bits for a port of {len(indices)}')
            return direction, indices
        pins = self.cells.get(cell)
        if pins is None:
            raise TraceError(f'{instance}: no Liberty cell or module {cell}')
        if pin not in pins:
            raise TraceError(f'{instance}: {cell} has no pin {pin}')
        return pins[pin]['direction'], list(range(width - 1, -1, -1)) if width > 1 else [None]

    def kind(self, instance):
        cell = self.instances[instance]
        if cell in self.modules:
            return 'module'
        pins = self.cells[cell]
        if 'SCD' in pins and 'SCE' in pins and 'CLK' in pins and 'GCLK' not in pins:
            return 'scan_flop'
        if 'GCLK' in pins:
            return 'clock_gate'
        return cell_kind(pins)

    def output_bit(self, instance):
        cell = self.instances[instance]
        for (pin, index), bit in self.pins[instance].items():
            if self.cells[cell][pin]['direction'] == 'output':
                return bit
        return None

    def sinks(self, bit):
        """Scan sinks reached from a bit through buffers, inverters and assigns."""
        found = []
        stack = [(bit, 0)]
        seen = set()
        while stack:
            net, inversions = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for target in self.alias.get(net, []):
                stack.append((target, inversions))
            for port in self.port_loads.get(net, []):
                if port[0] == 'scan_out':
                    found.append(('port', port, inversions))
            for instance, pin, index in self.loads.get(net, []):
                kind = self.kind(instance)
                if kind == 'scan_flop' and pin == 'SCD':
                    found.append(('flop', instance, inversions))
                elif kind == 'module' and pin == 'scan_in':
                    found.append(('module', (instance, index), inversions))
                elif kind in ('buffer', 'inverter'):
                    output = self.output_bit(instance)
                    if output is not None:
                        stack.append((output, inversions + (kind == 'inverter')))
        return found

    def root(self, bit, through_gates):
        """The port behind a bit, back through buffers, inverters and (for clocks) clock gates."""
        for _ in range(256):
            source = self.driver.get(bit)
            if source is None:
                return None
            if source[0] == 'port':
                return ('port', source[1], source[2])
            if source[0] == 'assign':
                bit = source[1]
                continue
            instance, pin, index = source
            kind = self.kind(instance)
            if kind in ('buffer', 'inverter'):
                inputs = [b for (p, _), b in self.pins[instance].items()
                          if self.cells[self.instances[instance]][p]['direction'] == 'input']
                bit = inputs[0]
            elif kind == 'clock_gate' and through_gates:
                bit = self.pins[instance][('CLK', None)]
            else:
                return ('instance', instance, pin)
        return None


def port_name(name, index):
    return name if index is None else f'{name}[{index}]'


class Design:
    def __init__(self, modules, cells):
        self.levels = {name: Level(module, cells, modules) for name, module in modules.items()}
        self.partition_chains = {}

    def chains_of(self, name):
        """Every chain of one module, from its scan_in bits to its scan_out bits."""
        level = self.levels[name]
        module = level.module
        if 'scan_in' not in level.ports or 'scan_out' not in level.ports:
            raise TraceError(f'{name} has no scan_in and scan_out ports')
        chains = []
        for start in sorted(module.bits('scan_in'), key=lambda bit: bit[1]):
            chains.append(self.trace(level, start))
        return chains

    def trace(self, level, start):
        flops = []
        inversions = 0
        net = start
        visited = set()
        while True:
            sinks = level.sinks(net)
            if not sinks:
                raise TraceError(f'{level.module.name}: chain from {port_name(*start)} ends at net '
                                 f'{port_name(*net)} after {len(flops)} flops')
            if len(sinks) > 1:
                names = ', '.join(f'{kind} {where}' for kind, where, _ in sinks[:4])
                raise TraceError(f'{level.module.name}: chain from {port_name(*start)} forks at net '
                                 f'{port_name(*net)} into {names}')
            kind, where, flipped = sinks[0]
            inversions += flipped
            if kind == 'port':
                return {'scan_in': port_name(*start), 'scan_out': port_name(*where), 'flops': flops,
                        'inversions': inversions}
            if kind == 'flop':
                if where in visited:
                    raise TraceError(f'{level.module.name}: chain from {port_name(*start)} loops at {where}')
                visited.add(where)
                flops.append(where)
                net = level.pins[where][('Q', None)]
                continue
            instance, index = where
            cell = level.instances[instance]
            if cell not in self.partition_chains:
                self.partition_chains[cell] = {chain['scan_in']: chain for chain in self.chains_of(cell)}
            inner = self.partition_chains[cell][port_name('scan_in', index)]
            flops.extend(f'{instance}.{flop}' for flop in inner['flops'])
            inversions += inner['inversions']
            out_index = int(inner['scan_out'].split('[')[1].rstrip(']'))
            net = level.pins[instance][('scan_out', out_index)]
            if (instance, 'scan_out', out_index) in visited:
                raise TraceError(f'{level.module.name}: chain from {port_name(*start)} passes '
                                 f'{instance} twice')
            visited.add((instance, 'scan_out', out_index))


# CHECKS ON EVERY SCAN FLOP

def flop_roots(design, name, prefix=''):
    """Clock and scan-enable ports of every scan flop and clock gate, at the top's ports."""
    level = design.levels[name]
    found = {}
    for instance, cell in level.instances.items():
        kind = level.kind(instance)
        if kind == 'module':
            inner = flop_roots(design, cell, f'{prefix}{instance}.')
            for flop, roots in inner.items():
                found[flop] = {'kind': roots['kind'], 'clock': lift(level, instance, roots['clock']),
                               'enable': lift(level, instance, roots['enable'])}
        elif kind in ('scan_flop', 'clock_gate'):
            clock = level.root(level.pins[instance][('CLK', None)], True)
            enable = level.root(level.pins[instance][('SCE', None)], False)
            found[prefix + instance] = {'kind': kind, 'clock': clock, 'enable': enable}
    return found


def lift(level, instance, root):
    """A root at a partition's port, followed up into the enclosing level."""
    if root is None or root[0] != 'port':
        return root
    bit = level.pins[instance].get((root[1], root[2]))
    if bit is None:
        return None
    return level.root(bit, True)


# TESTBENCH

MARKER_BITS = 16
TAIL_BITS = 8


def testbench(top, level, chains, clocks, resets, period):
    inputs = [(name, level.module.ranges.get(name)) for name, direction in level.module.ports
              if direction == 'input']
    outputs = [(name, level.module.ranges.get(name)) for name, direction in level.module.ports
               if direction == 'output']
    count = len(chains)
    lengths = [len(chain['flops']) for chain in chains]
    ins = [int(chain['scan_in'].split('[')[1].rstrip(']')) for chain in chains]
    outs = [int(chain['scan_out'].split('[')[1].rstrip(']')) for chain in chains]

    def width(bounds):
        return '' if bounds is None else f'[{bounds[0]}:{bounds[1]}] '

    lines = ['`timescale 1ns/1ps', '', 'module scan_shift_tb;', '']
    for name, bounds in inputs:
        lines.append(f'  logic {width(bounds)}{name};')
    for name, bounds in outputs:
        lines.append(f'  wire {width(bounds)}{name};')
    lines += ['', f'  localparam int CHAINS = {count};',
              f'  localparam int PERIOD = {period};',
              f'  localparam int MARKER_BITS = {MARKER_BITS};',
              f'  localparam int TAIL_BITS = {TAIL_BITS};',
              f"  localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};",
              f"  localparam int SCAN_IN [CHAINS] = '{{{', '.join(map(str, ins))}}};",
              f"  localparam int SCAN_OUT [CHAINS] = '{{{', '.join(map(str, outs))}}};",
              '']
    connections = ',\n'.join(f'    .{name}({name})' for name, _ in level.module.ports)
    lines += [f'  {top} dut (', connections, '  );', '']
    lines += ['  // CLOCKS']
    for clock in clocks:
        lines.append(f'  initial {clock} = 1\'b0;')
        lines.append(f'  always #(PERIOD / 2) {clock} = ~{clock};')
    lines.append('')
    body = STIMULUS.replace('@CLOCK@', clocks[0])
    quiet = [name for name, _ in inputs if name not in clocks and name not in resets
             and name not in ('scan_en', 'scan_in')]
    body = body.replace('@QUIET@', '\n'.join(f"    {name} = '0;" for name in quiet))
    body = body.replace('@RESET_ON@', '\n'.join(f"    {name} = 1'b0;" for name in resets))
    body = body.replace('@RESET_OFF@', '\n'.join(f"    {name} = 1'b1;" for name in resets))
    lines.append(body)
    lines += ['endmodule', '']
    return '\n'.join(lines)


STIMULUS = r'''  // STREAMS
  // Each chain gets 0011 over its own length, a marker that holds its number,
  // and 0011 again, so that a wrong length or crossed chains show as mismatches.
  function automatic logic stream_bit(int chain, int cycle);
    logic [MARKER_BITS-1:0] marker;
    int offset;
    marker = 16'b1110_0000_0000_1011 | (MARKER_BITS'(SCAN_IN[chain]) << 4);
    if (cycle < LENGTH[chain])
      return cycle[1];
    offset = cycle - LENGTH[chain];
    if (offset < MARKER_BITS)
      return marker[MARKER_BITS - 1 - offset];
    return offset[1];
  endfunction

  function automatic int stream_length(int chain);
    return LENGTH[chain] + MARKER_BITS + TAIL_BITS;
  endfunction

  // SHIFT
  // Inputs change and outputs are sampled at the falling edge, half a period
  // away from the capturing edge on either side.
  int cycles;
  int compared [CHAINS];
  int errors;
  logic observed;
  logic expected;

  initial begin
@QUIET@
    scan_en = 1'b1;
    scan_in = '0;
@RESET_ON@
    repeat (4) @(negedge @CLOCK@);
@RESET_OFF@
    repeat (4) @(negedge @CLOCK@);

    cycles = 0;
    foreach (LENGTH[chain])
      if (stream_length(chain) + LENGTH[chain] > cycles)
        cycles = stream_length(chain) + LENGTH[chain];
    errors = 0;
    foreach (compared[chain])
      compared[chain] = 0;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge @CLOCK@);
      foreach (LENGTH[chain]) begin
        if (cycle >= LENGTH[chain] && cycle < LENGTH[chain] + stream_length(chain)) begin
          observed = scan_out[SCAN_OUT[chain]];
          expected = stream_bit(chain, cycle - LENGTH[chain]);
          compared[chain]++;
          if (observed !== expected) begin
            errors++;
            if (errors <= 20)
              $display("MISMATCH chain scan_in[%0d] -> scan_out[%0d]: cycle %0d bit %0d is %b, expected %b",
                       SCAN_IN[chain], SCAN_OUT[chain], cycle, cycle - LENGTH[chain], observed, expected);
          end
        end
      end
      foreach (LENGTH[chain])
        scan_in[SCAN_IN[chain]] = cycle < stream_length(chain) ? stream_bit(chain, cycle) : 1'b0;
    end

    foreach (LENGTH[chain])
      $display("chain scan_in[%0d] -> scan_out[%0d]: %0d flops, %0d bits compared",
               SCAN_IN[chain], SCAN_OUT[chain], LENGTH[chain], compared[chain]);
    if (errors != 0)
      $fatal(1, "SCAN SHIFT FAIL: %0d mismatches", errors);
    $display("SCAN SHIFT PASS: %0d chains, %0d cycles", CHAINS, cycles);
    $finish;
  end
'''


# MAIN

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', action='append', required=True)
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--clock', action='append', required=True)
    parser.add_argument('--reset', action='append', default=[], help='active-low reset, held inactive')
    parser.add_argument('--period', type=int, default=40)
    parser.add_argument('--chains', required=True, help='JSON report of the traced chains')
    parser.add_argument('--testbench', required=True)
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty:
        read_liberty(path, cells)
    modules = {}
    for path in arguments.netlist:
        with open(path) as handle:
            found = Parser(handle.read()).modules()
        for name, module in found.items():
            if name in modules:
                raise TraceError(f'module {name} is defined twice')
            modules[name] = module
    if arguments.top not in modules:
        raise TraceError(f'no module {arguments.top}')

    design = Design(modules, cells)
    chains = design.chains_of(arguments.top)
    problems = []

    # every scan flop on exactly one chain
    on_chain = defaultdict(int)
    for chain in chains:
        for flop in chain['flops']:
            on_chain[flop] += 1
    roots = flop_roots(design, arguments.top)
    flops = [name for name, root in roots.items() if root['kind'] == 'scan_flop']
    missing = [flop for flop in flops if on_chain[flop] == 0]
    repeated = [flop for flop, count in on_chain.items() if count > 1]
    if missing:
        problems.append(f'{len(missing)} scan flops are on no chain, such as {missing[:3]}')
    if repeated:
        problems.append(f'{len(repeated)} scan flops are on several chains, such as {repeated[:3]}')

    # clocks, scan enables and inversions
    for chain in chains:
        chain['clocks'] = sorted({port_name(*roots[flop]['clock'][1:]) if roots[flop]['clock'] else 'none'
                                  for flop in chain['flops']})
        for name in chain['clocks']:
            if name not in arguments.clock:
                problems.append(f"chain {chain['scan_in']}: flops clocked from {name}")
        if len(chain['clocks']) > 1:
            problems.append(f"chain {chain['scan_in']} mixes clocks {chain['clocks']}")
        if chain['inversions'] % 2:
            problems.append(f"chain {chain['scan_in']} inverts ({chain['inversions']} inverters)")
    for name, root in roots.items():
        enable = root['enable']
        if enable is None or enable[0] != 'port' or enable[1] != 'scan_en':
            problems.append(f'{root["kind"]} {name}: SCE is not driven from scan_en ({enable})')
            if len(problems) > 20:
                break

    for chain in chains:
        print(f"{chain['scan_in']:>13} -> {chain['scan_out']:<13} {len(chain['flops']):6d} flops  "
              f"clock {','.join(chain['clocks']) or '-'}")
    print(f'{len(flops)} scan flops, {sum(1 for root in roots.values() if root["kind"] == "clock_gate")} '
          f'clock gates, {len(chains)} chains')

    report = {'top': arguments.top, 'chains': [{key: chain[key] for key in
                                                  ('scan_in', 'scan_out', 'clocks', 'inversions', 'flops')}
                                                 for chain in chains],
              'scan_flops': len(flops), 'problems': problems}
    with open(arguments.chains, 'w') as handle:
        json.dump(report, handle, indent=1)
    if problems:
        for problem in problems:
            print('ERROR:', problem)
        return 1

    with open(arguments.testbench, 'w') as handle:
        handle.write(testbench(arguments.top, design.levels[arguments.top], chains, arguments.clock,
                               arguments.reset, arguments.period))
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (TraceError, OSError) as error:
        print('ERROR:', error)
        sys.exit(1)
