#!/usr/bin/env python3

import argparse
import re
import sys

from scan_chains import Design, Parser, TraceError, read_liberty


def identifier(name):
    return name if re.fullmatch(r'[A-Za-z_][A-Za-z0-9_$]*', name) else '\\' + name + ' '


def instance_span(text, cell, name):
    pattern = re.escape(cell) + r'\s+' + re.escape(identifier(name)) + r'\s*\('
    match = re.search(pattern, text)
    if not match:
        raise TraceError(f'instance {name} of {cell} not found in the text')
    return match.start(), text.index(';', match.end())


def reconnect(text, cell, name, pin, net):
    start, end = instance_span(text, cell, name)
    body, count = re.subn(r'\.' + pin + r'\([^()]*\)', f'.{pin}({net})', text[start:end])
    if count != 1:
        raise TraceError(f'{name} has no pin {pin}')
    return text[:start] + body + text[end:]


def middle_flop(design, top, chain):
    flops = design.chains_of(top)[chain]['flops']
    flop = flops[len(flops) // 2]
    return flop, design.levels[top].instances[flop]


SWAPS = {'sg13g2_nand2_1': 'sg13g2_nor2_1', 'sg13g2_nor2_1': 'sg13g2_nand2_1'}


def swap_gate(design, top):
    """Turn a nand2 into a nor2 in the cone of the flop behind the first data output."""
    level = design.levels[top]
    outputs = [bit for name, direction in level.module.ports if direction == 'output' and name != 'scan_out'
               for bit in level.module.bits(name)]
    for port in sorted(outputs, key=str):
        source = level.root(port, False)
        if source is None or source[0] != 'instance' or level.kind(source[1]) != 'scan_flop':
            continue
        queue = [level.pins[source[1]][('D', None)]]
        seen = set()
        while queue:
            net = queue.pop(0)
            if net in seen or net not in level.driver or level.driver[net][0] in ('port', 'assign'):
                continue
            seen.add(net)
            instance = level.driver[net][0]
            cell = level.instances[instance]
            if cell in SWAPS:
                return instance, cell, SWAPS[cell]
            if level.kind(instance) in ('scan_flop', 'clock_gate', 'module'):
                continue
            queue += [bit for (pin, _), bit in level.pins[instance].items()
                      if level.cells[cell][pin]['direction'] == 'input']
    raise TraceError('no nand2 or nor2 found behind a data output')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', action='append', required=True, help='the first one gets the fault')
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--fault', choices=['cut', 'unknown', 'gate'], required=True)
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty:
        read_liberty(path, cells)
    modules = {}
    texts = []
    for path in arguments.netlist:
        with open(path) as handle:
            texts.append(handle.read())
        modules.update(Parser(texts[-1]).modules())
    design = Design(modules, cells)
    text = texts[0]

    # chain 1 cut at its middle flop
    if arguments.fault == 'cut':
        flop, cell = middle_flop(design, arguments.top, 1)
        text = reconnect(text, cell, flop, 'SCD', "1'b0")
        print(f'planted: {flop} SCD tied low')

    # chain 1 middle flop held unknown
    elif arguments.fault == 'unknown':
        flop, cell = middle_flop(design, arguments.top, 1)
        text = reconnect(text, cell, flop, 'RESET_B', 'planted_unknown')
        print(f'planted: {flop} RESET_B left undriven')

    # one gate changed
    else:
        instance, cell, other = swap_gate(design, arguments.top)
        start, end = instance_span(text, cell, instance)
        text = text[:start] + other + text[start + len(cell):]
        print(f'planted: {instance} changed from {cell} to {other}')

    with open(arguments.out, 'w') as handle:
        handle.write(text)
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (TraceError, OSError) as error:
        print('ERROR:', error)
        sys.exit(1)
