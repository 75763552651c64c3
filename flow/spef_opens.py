#!/usr/bin/env python3
"""Nets whose pins fall apart in a SPEF: for each net with two pins or more, the resistors of its
*RES section must join every pin of its *CONN section. OpenROAD's extraction of a routed DEF leaves
a net in pieces where a wire path of the DEF starts at a point that no earlier path of the net has
reached, though the wires touch; the timing ECO routes such nets again, and the hand-off SPEFs are
held to having none.

    spef_opens.py --spef FILE [--list OUT] [--fail]

writes the nets, one a line, to OUT, prints a summary, and with --fail exits 1 if there is any.
A SPEF with no net, or a section that can't be read, is an error (exit 2)."""
import argparse
import sys


def nets_apart(path):
    names = {}
    apart = []
    count = 0
    section = None
    net = None
    pins = []
    resistors = []

    def close():
        nonlocal count
        if net is None:
            return
        count += 1
        if len(pins) < 2:
            return
        parent = {}

        def find(node):
            root = node
            while parent.get(root, root) != root:
                root = parent[root]
            while parent.get(node, node) != root:
                parent[node], node = root, parent[node]
            return root

        for a, b in resistors:
            ra, rb = find(a), find(b)
            if ra != rb:
                parent[ra] = rb
        if not resistors or len({find(pin) for pin in pins}) > 1:
            apart.append(names.get(net, net))

    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            fields = line.split()
            if not fields:
                continue
            word = fields[0]
            if word == "*NAME_MAP":
                section = "map"
                continue
            if word == "*D_NET":
                close()
                if len(fields) < 2:
                    raise ValueError(f"{path}:{number}: *D_NET without a name")
                net, pins, resistors, section = fields[1], [], [], "net"
                continue
            if word in ("*CONN", "*CAP", "*RES"):
                if net is None:
                    raise ValueError(f"{path}:{number}: {word} outside a *D_NET")
                section = word[1:].lower()
                continue
            if word == "*END":
                section = None
                continue
            if section == "map":
                if word.startswith("*") and word[1:].isdigit() and len(fields) == 2:
                    names[word] = fields[1]
                    continue
                section = None
            if section == "conn" and word in ("*I", "*P"):
                pins.append(fields[1])
            elif section == "res":
                if len(fields) < 4:
                    raise ValueError(f"{path}:{number}: a resistor line without two nodes and a value")
                resistors.append((fields[1], fields[2]))
    close()
    if count == 0:
        raise ValueError(f"{path}: no *D_NET")
    return count, apart


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--spef", required=True)
    parser.add_argument("--list")
    parser.add_argument("--fail", action="store_true")
    args = parser.parse_args()
    try:
        count, apart = nets_apart(args.spef)
    except (OSError, ValueError) as error:
        print(f"spef_opens: {error}", file=sys.stderr)
        return 2
    if args.list:
        with open(args.list, "w") as out:
            out.write("".join(name + "\n" for name in apart))
    shown = " ".join(apart[:10]) + (f" and {len(apart) - 10} more" if len(apart) > 10 else "")
    print(f"spef_opens: {len(apart)} of {count} nets in {args.spef} with pins apart{': ' + shown if apart else ''}")
    return 1 if args.fail and apart else 0


if __name__ == "__main__":
    sys.exit(main())
