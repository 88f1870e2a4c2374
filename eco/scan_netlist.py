#!/usr/bin/env python3
"""Give a new synthesis the scan chains of a routed layout, as a netlist for the layout ECO."""
import argparse
import re
import sys

SCAN_TWINS = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}
SCAN_FLOPS = set(SCAN_TWINS.values())
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+(?:\[\d+\])?)\s*\)")


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", name) else "\\" + name + " "


def read_instances(path):
    text = open(path).read()
    instances = []
    for match in INSTANCE.finditer(text):
        pins = {pin: clean(net) for pin, net in PIN.findall(match.group(3))}
        instances.append((match.group(1), clean(match.group(2)), pins, match.span()))
    if not instances:
        sys.exit(f"{path}: no cell instances read")
    return text, instances


# LAYOUT CHAINS
def layout_chains(path):
    """Return each chain of the routed netlist as its flop names from scan_in to scan_out."""
    _, instances = read_instances(path)
    driver = {}
    scan_data = {}
    cells = {}
    for cell, name, pins, _ in instances:
        cells[name] = (cell, pins)
        for pin in ("Q", "X", "Y"):
            if pin in pins:
                driver[pins[pin]] = (name, pin)
        if cell in SCAN_FLOPS:
            scan_data[name] = pins["SCD"]

    def source(net):
        # Hold buffers and inverter pairs may sit on a shift path, so walk back through them.
        seen = 0
        inverted = False
        while net in driver:
            name, pin = driver[net]
            cell, pins = cells[name]
            if cell in SCAN_FLOPS or name.startswith("scan_in_buffer_"):
                if inverted:
                    sys.exit(f"scan path into net {net} inverts")
                if cell in SCAN_FLOPS:
                    return ("flop", name)
                return ("port", int(name.rsplit("_", 1)[1]))
            if re.match(r"sg13g2_inv_", cell):
                inverted = not inverted
            elif not re.match(r"sg13g2_(buf|dly)", cell) or "A" not in pins:
                sys.exit(f"scan path through {cell} {name} at net {net}")
            net = pins["A"]
            seen += 1
            if seen > 50:
                sys.exit(f"scan path loops at {net}")
        sys.exit(f"scan path net {net} has no driver")

    successor = {}
    heads = {}
    for flop, net in scan_data.items():
        kind, value = source(net)
        if kind == "port":
            heads[value] = flop
        else:
            if value in successor:
                sys.exit(f"{value} feeds two scan inputs")
            successor[value] = flop
    chains = []
    for chain in sorted(heads):
        order = [heads[chain]]
        while order[-1] in successor:
            order.append(successor[order[-1]])
        chains.append(order)
    tails = {}
    for chain in range(len(chains)):
        buffer = cells.get(f"scan_out_buffer_{chain}")
        if buffer is None:
            sys.exit(f"no scan_out_buffer_{chain}")
        kind, value = source(buffer[1]["A"])
        tails[chain] = value
        if value != chains[chain][-1]:
            sys.exit(f"chain {chain} ends at {chains[chain][-1]}, but scan_out[{chain}] takes {value}")
    if sum(len(order) for order in chains) != len(scan_data):
        sys.exit("the chains do not hold every scan flop")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synthesis", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--after", action="append", default=[], help="NEW=ANCHOR: stitch NEW after ANCHOR")
    parser.add_argument("--exclude", default="u_reset.")
    parser.add_argument("--input-buffer", default="sg13g2_buf_2")
    parser.add_argument("--output-buffer", default="sg13g2_buf_4")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    chains = layout_chains(args.layout)
    text, instances = read_instances(args.synthesis)

    flops = {}
    for cell, name, pins, _ in instances:
        if cell in SCAN_TWINS and not name.startswith(args.exclude):
            flops[name] = pins
    layout_flops = {name for order in chains for name in order}
    new_flops = sorted(set(flops) - layout_flops)
    lost = sorted(layout_flops - set(flops))
    if lost:
        sys.exit(f"flops of the layout missing from the synthesis: {lost[:5]}")

    # NEW FLOPS INTO THE CHAINS
    anchors = dict(item.split("=", 1) for item in args.after)
    for name in new_flops:
        anchor = next((value for key, value in anchors.items() if name.startswith(key)), None)
        if anchor is None:
            sys.exit(f"new flop {name} has no anchor (--after)")
        matches = [flop for flop in layout_flops if flop.startswith(anchor)]
        if len(matches) != 1:
            sys.exit(f"anchor {anchor} matches {len(matches)} flops")
        for order in chains:
            if matches[0] in order:
                position = order.index(matches[0]) + 1
                # after the anchor and any new flops already stitched behind it
                while position < len(order) and order[position] in new_flops:
                    position += 1
                order.insert(position, name)
                layout_flops.add(name)
                break

    # NETLIST EDIT
    edits = []
    previous_of = {}
    for chain, order in enumerate(chains):
        previous = f"scan_in_buffered_{chain}"
        for flop in order:
            previous_of[flop] = previous
            previous = flops[flop]["Q"]
        previous_of[f"scan_out[{chain}]"] = previous

    out = []
    position = 0
    ties = {f"scan_out[{chain}]" for chain in range(len(chains))}
    removed_ties = 0
    for cell, name, pins, (start, end) in instances:
        out.append(text[position:start])
        position = end
        if cell.startswith("sg13g2_tie") and set(pins.values()) & ties:
            removed_ties += 1
            continue
        if name in previous_of:
            body = ", ".join(f".{pin}({escape(net)})" for pin, net in pins.items())
            body += f", .SCE(scan_en), .SCD({escape(previous_of[name])})"
            out.append(f"  {SCAN_TWINS[cell]} {escape(name)} ({body});")
        else:
            out.append(text[start:end])
    tail = text[position:]
    added = []
    for chain in range(len(chains)):
        added.append(f"  wire scan_in_buffered_{chain};")
        added.append(f"  {args.input_buffer} scan_in_buffer_{chain} (.A(scan_in[{chain}]), .X(scan_in_buffered_{chain}));")
        added.append(f"  {args.output_buffer} scan_out_buffer_{chain} (.A({escape(previous_of[f'scan_out[{chain}]'])}), "
                     f".X(scan_out[{chain}]));")
    if removed_ties != len(chains):
        sys.exit(f"{removed_ties} tie cells found on {len(chains)} scan outputs")
    tail = tail.replace("endmodule", "\n".join(added) + "\nendmodule", 1)
    open(args.out, "w").write("".join(out) + tail)
    for chain, order in enumerate(chains):
        print(f"chain {chain}: {len(order)} flops")
    for name in new_flops:
        print(f"new flop {name} after {chains_index(chains, name)}")


def chains_index(chains, name):
    for chain, order in enumerate(chains):
        if name in order:
            position = order.index(name)
            return f"{order[position - 1]} in chain {chain}"
    return "nothing"


if __name__ == "__main__":
    main()
