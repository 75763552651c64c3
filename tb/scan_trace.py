#!/usr/bin/env python3
"""Traces every scan chain of a gate-level netlist and compares it with the scan map.

Each chain is followed from scan_in[i] through the SCD pin of a scan flip-flop, its Q, the next SCD
and so on to scan_out[i], through the buffers, delay cells and inverter pairs that repair may have
put on the scan wires. The scan map is the stitching report that flow/scan_stitch.tcl writes
(lines "chain N LENGTH FIRST LAST"). The script judges nothing: it prints what it found and writes
the plusargs that tb/scan_shift_tb.sv reads, +netlist_length_N and +map_length_N for each chain,
-1 where the netlist does not lead from scan_in[N] to scan_out[N] or the map has no such chain. The
bench then fails a chain whose shift length differs from either.

usage: scan_trace.py NETLIST --map REPORT --chains N --args FILE
"""

import argparse
import re
import sys

INSTANCE = re.compile(r'^[ \t]*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;', re.M | re.S)
PIN = re.compile(r'\.([A-Za-z_]\w*)\s*\(\s*(\\\S+(?:\s*\[\s*\d+\s*\])?|[^()\s]+(?:\s*\[\s*\d+\s*\])?)?\s*\)')
ASSIGN = re.compile(r'\bassign\s+(\\\S+(?:\s*\[\s*\d+\s*\])?|[^=\s]+(?:\s*\[\s*\d+\s*\])?)\s*=\s*'
                    r'(\\\S+(?:\s*\[\s*\d+\s*\])?|[^;\s]+(?:\s*\[\s*\d+\s*\])?)\s*;')
KEYWORDS = {'module', 'input', 'output', 'inout', 'wire', 'assign', 'endmodule', 'reg', 'supply0', 'supply1'}
# cells that pass the scan data on: buffers and delay cells, and inverters, which flip it
PASSING = re.compile(r'^sg13g2_(buf|dlygate|inv)')
INVERTING = re.compile(r'^sg13g2_inv')
OUTPUTS = ('X', 'Y')
SCAN_OUT = re.compile(r'scan_out\[\d+\]')


def net_name(text):
    """One spelling for a net: no escape, no blanks before a bit select."""
    text = text.strip()
    if text.startswith('\\'):
        text = text[1:]
    return re.sub(r'\s+(?=\[)', '', text).replace(' ', '')


def constant(text):
    return re.fullmatch(r"\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+", text) is not None


def read_netlist(path):
    with open(path) as file:
        text = file.read()
    text = re.sub(r'//[^\n]*', '', text)
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    flops = {}   # instance -> (SCD net, Q net)
    loads = {}   # net -> [(kind, instance)], kind: 'scd', or 'pass' / 'flip' for the cells in PASSING
    drives = {}  # passing instance -> its output net
    for match in INSTANCE.finditer(text):
        master, name = match.group(1), net_name(match.group(2))
        if master in KEYWORDS:
            continue
        connections = PIN.findall(match.group(3))
        pins = {pin: net_name(net) for pin, net in connections if net and not constant(net_name(net))}
        if any(pin == 'SCD' for pin, _ in connections):
            flops[name] = (pins.get('SCD'), pins.get('Q'))
            if pins.get('SCD'):
                loads.setdefault(pins['SCD'], []).append(('scd', name))
        elif PASSING.match(master) and 'A' in pins:
            output = next((pins[pin] for pin in OUTPUTS if pin in pins), None)
            if output:
                drives[name] = output
                loads.setdefault(pins['A'], []).append(('flip' if INVERTING.match(master) else 'pass', name))
    for target, source in ASSIGN.findall(text):
        source, target = net_name(source), net_name(target)
        if constant(source):
            continue
        name = f'assign {target}'
        drives[name] = target
        loads.setdefault(source, []).append(('pass', name))
    return flops, loads, drives


def successors(net, loads, drives):
    """Scan inputs and scan outputs that a net reaches in its own polarity."""
    found = []
    todo = [(net, False)]
    seen = set()
    while todo:
        net, inverted = todo.pop()
        if (net, inverted) in seen:
            continue
        seen.add((net, inverted))
        if SCAN_OUT.fullmatch(net) and not inverted:
            found.append(('port', net))
        for kind, name in loads.get(net, ()):
            if kind == 'scd':
                if not inverted:
                    found.append(('flop', name))
            else:
                todo.append((drives[name], inverted ^ (kind == 'flip')))
    return found


def trace(chain, flops, loads, drives):
    """(length, first, last, problem): problem is empty when the chain ends at its own scan_out."""
    length, first, last = 0, '', ''
    visited = set()
    net = f'scan_in[{chain}]'
    while True:
        found = successors(net, loads, drives) if net else []
        where = f'after {last}' if last else f'scan_in[{chain}]'
        if len(found) > 1:
            names = ', '.join(name for _, name in found[:3])
            return length, first, last, f'forks {where} to {names}'
        if not found:
            return length, first, last, f'reaches no scan input and no scan output {where}'
        kind, name = found[0]
        if kind == 'port':
            if name != f'scan_out[{chain}]':
                return length, first, last, f'ends at {name}'
            return length, first, last, ''
        if name in visited:
            return length, first, last, f'loops back to {name}'
        visited.add(name)
        length += 1
        first = first or name
        last = name
        net = flops[name][1]


def read_map(path):
    lengths = {}
    with open(path) as file:
        for line in file:
            words = line.split()
            if len(words) >= 3 and words[0] == 'chain':
                lengths[int(words[1])] = int(words[2])
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('--map', required=True, help='stitching report, lines "chain N LENGTH FIRST LAST"')
    parser.add_argument('--chains', type=int, required=True)
    parser.add_argument('--args', required=True, help='plusargs for the bench, written here')
    options = parser.parse_args()

    try:
        scan_map = read_map(options.map)
    except OSError as error:
        sys.exit(f'scan trace: no scan map: {error}')
    flops, loads, drives = read_netlist(options.netlist)

    args = []
    on_chains = 0
    print(f'scan trace: {len(flops)} scan flip-flops in {options.netlist}, scan map {options.map}')
    for chain in range(options.chains):
        length, first, last, problem = trace(chain, flops, loads, drives)
        in_map = scan_map.get(chain, -1)
        if problem:
            print(f'chain {chain:2d}: {problem}, {length} flip-flops from scan_in[{chain}]; scan map {in_map}')
            length = -1
        else:
            on_chains += length
            print(f'chain {chain:2d}: {length} flip-flops in the netlist, {first} to {last}; scan map {in_map}')
        args += [f'+netlist_length_{chain}={length}', f'+map_length_{chain}={in_map}']
    extra = sorted(set(scan_map) - set(range(options.chains)))
    if extra:
        print(f'scan trace: the scan map has chains beyond {options.chains - 1}: {extra}')
    print(f'scan trace: {on_chains} of {len(flops)} scan flip-flops on complete chains')
    with open(options.args, 'w') as file:
        file.write('\n'.join(args) + '\n')


if __name__ == '__main__':
    main()
