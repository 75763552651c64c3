#!/usr/bin/env python3
"""Routing of a metal-only revision with every other wire held.

'scratch' writes a DEF in which every routed net that the revision does not touch is a special net
whose wires are special wires of the same shapes, so that the router treats them as fixed. The
touched nets stay regular and unrouted. A touched net that keeps a start wire (its own, or the
wire of the net that it takes the loads of) holds that wire as special wiring too, but for one part
below the held layers: the stub that reached a lost pin, or the stretch nearest to a new pin. A
link net from the net's new pins to temporary pins on the held vias that bound that part routes it
again.

'splice' takes the touched nets' new wiring from the routed scratch DEF into the edited DEF, with
each kept wire and its link joined, and writes the revision's DEF.
"""
import argparse
import re
import sys

ENTRY = re.compile(r'^    - (\S+)')
WIRE = re.compile(r'^\s*(\+ ROUTED|NEW) (\S+)( TAPER)? \( (\S+) (\S+) \) (.*?)\s*;?\s*$')
POINT = re.compile(r'^\( (\S+) (\S+) \)$')
RECT = re.compile(r'^RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)$')


def fail(message):
    sys.exit(f'revision_route: {message}')


def read_def(path):
    """Head lines, nets as {name: [lines]} in order, and the lines after END NETS."""
    with open(path) as handle:
        lines = handle.read().split('\n')
    start = next(i for i, line in enumerate(lines) if line.startswith('NETS '))
    end = next(i for i, line in enumerate(lines) if line.startswith('END NETS'))
    nets = {}
    name = None
    for line in lines[start + 1:end]:
        match = ENTRY.match(line)
        if match:
            name = match.group(1)
            if name in nets:
                fail(f'net {name} twice in {path}')
            nets[name] = []
        if name is None:
            fail(f'line outside a net in {path}: {line}')
        nets[name].append(line)
    return lines[:start], nets, lines[end + 1:]


def split_net(lines):
    """The net's header (name, connections, properties) and its wiring lines."""
    head, wires = [], []
    for line in lines:
        if WIRE.match(line):
            wires.append(line)
        elif wires:
            fail(f'unexpected line after wiring: {line}')
        else:
            head.append(line)
    if head and head[-1].rstrip().endswith(';') and wires:
        fail(f'net header closed before its wiring: {head[-1]}')
    return head, wires


def parse_wire(line):
    """(layer, x, y, kind, rest) with kind 'wire' (rest = (x2, y2)), 'via' (rest = name) or 'rect'."""
    match = WIRE.match(line)
    if not match:
        fail(f'unparsed wiring line: {line}')
    layer, x, y, rest = match.group(2), int(match.group(4)), int(match.group(5)), match.group(6).strip()
    point = POINT.match(rest)
    if point:
        x2 = x if point.group(1) == '*' else int(point.group(1))
        y2 = y if point.group(2) == '*' else int(point.group(2))
        return layer, x, y, 'wire', (x2, y2)
    rect = RECT.match(rest)
    if rect:
        return layer, x, y, 'rect', tuple(int(value) for value in rect.groups())
    if re.match(r'^\w+$', rest):
        return layer, x, y, 'via', rest
    fail(f'unparsed wiring line: {line}')


def read_widths(tech_lef):
    widths = {}
    layer = None
    with open(tech_lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == 'LAYER' and not line.startswith(' '):
                layer = words[1]
            elif layer and len(words) >= 2 and words[0] == 'WIDTH' and layer not in widths:
                widths[layer] = round(float(words[1]) * 1000)
            elif words[:1] == ['END'] and len(words) > 1 and words[1] == layer:
                layer = None
    return widths


def read_via_bottoms(tech_lef):
    """Each via's first layer and its rectangle in DEF units."""
    vias = {}
    name = None
    with open(tech_lef) as handle:
        for line in handle:
            words = line.split()
            if words[:1] in (['Via'], ['VIA']) and len(words) >= 2:
                name = words[1]
                vias[name] = None
            elif name and words[:1] == ['LAYER'] and vias[name] is None:
                vias[name] = [words[1], None]
            elif name and words[:1] == ['RECT'] and vias[name] and vias[name][1] is None:
                vias[name][1] = tuple(round(float(value) * 1000) for value in words[1:5])
            elif words[:1] == ['END'] and len(words) > 1 and words[1] == name:
                name = None
    return vias


def special_lines(wires, widths):
    """Regular wiring as special wiring of the same shapes: wire ends extended by half the width,
    patches as rectangles, vias as they are."""
    out = []
    for line in wires:
        layer, x, y, kind, rest = parse_wire(line)
        if kind == 'wire':
            half = widths[layer] // 2
            x2, y2 = rest
            if y == y2 and x != x2:
                left, right = sorted((x, x2))
                shape = f'{layer} {widths[layer]} ( {left - half} {y} ) ( {right + half} {y} )'
            elif x == x2 and y != y2:
                bottom, top = sorted((y, y2))
                shape = f'{layer} {widths[layer]} ( {x} {bottom - half} ) ( {x} {top + half} )'
            elif x == x2 and y == y2:
                shape = f'{layer} {widths[layer]} ( {x - half} {y} ) ( {x + half} {y} )'
            else:
                fail(f'diagonal wire: {line}')
            out.append(('wire', shape))
        elif kind == 'via':
            out.append(('wire', f'{layer} 0 ( {x} {y} ) {rest}'))
        else:
            # the reader takes no rectangle with both sides odd; a held patch grows by one unit
            left, bottom, right, top = rest
            if (right - left) % 2 and (top - bottom) % 2:
                right += 1
            out.append(('rect', f'{layer} ( {x + left} {y + bottom} ) ( {x + right} {y + top} )'))
    return out


def special_entry(name, head, shapes):
    """A SPECIALNETS entry with the net's connections and the shapes."""
    text = ' '.join(line.strip() for line in head).rstrip(';').strip()
    text = re.sub(r' \+ NONDEFAULTRULE \S+', '', text)
    lines = ['    ' + text]
    wires = [shape for kind, shape in shapes if kind == 'wire']
    rects = [shape for kind, shape in shapes if kind == 'rect']
    for index, shape in enumerate(wires):
        lines.append(('      + ROUTED ' if index == 0 else '      NEW ') + shape)
    for shape in rects:
        lines.append('      + RECT ' + shape)
    lines[-1] += ' ;'
    return lines


def graph(parsed, held_vias):
    """Components of the wiring below the held vias: lists of line indices and the held vias that
    bound each one."""
    ends = []
    for layer, x, y, kind, rest in parsed:
        points = [(layer, x, y)]
        if kind == 'wire':
            points.append((layer, rest[0], rest[1]))
        if kind == 'via':
            points.append((layers_above(layer), x, y))
        ends.append(points)
    by_point = {}
    for index, points in enumerate(ends):
        for point in points:
            by_point.setdefault(point, []).append(index)
    held = {index for index, (layer, x, y, kind, rest) in enumerate(parsed)
            if (kind == 'via' and rest.startswith(held_vias)) or (kind != 'via' and layer in HELD_METALS)}
    seen = set()
    components = []
    for first in range(len(parsed)):
        if first in seen or first in held:
            continue
        members, bounds, frontier = [], set(), [first]
        seen.add(first)
        while frontier:
            index = frontier.pop()
            members.append(index)
            for point in ends[index]:
                for other in by_point[point]:
                    if other in held:
                        if parsed[other][3] == 'via':
                            bounds.add(other)
                    elif other not in seen:
                        seen.add(other)
                        frontier.append(other)
        components.append((sorted(members), sorted(bounds)))
    return components


def cut_component(parsed, held_vias, pin_box=None, near=None):
    """The part of a wire that the revision routes again: the component that holds the given pin,
    or the component nearest to a point that reaches no cell pin (no Metal1 and no Via1 in it),
    with the held vias that bound it."""
    best, best_distance = None, None
    for members, bounds in graph(parsed, held_vias):
        points = []
        for index in members:
            layer, x, y, kind, rest = parsed[index]
            points.append((layer, x, y))
            if kind == 'wire':
                points.append((layer, rest[0], rest[1]))
        if pin_box:
            layer, left, bottom, right, top = pin_box
            if any(point[0] == layer and left <= point[1] <= right and bottom <= point[2] <= top for point in points):
                return members, bounds
            continue
        if any(parsed[index][0] == 'Metal1' or (parsed[index][3] == 'via' and parsed[index][4].startswith('Via1')) for index in members):
            continue
        if not bounds:
            continue
        distance = min(abs(point[1] - near[0]) + abs(point[2] - near[1]) for point in points)
        if best is None or distance < best_distance:
            best, best_distance = (members, bounds), distance
    if best is None:
        fail('no part of the wire to cut was found')
    return best


HELD_METALS = ('Metal5', 'TopMetal1', 'TopMetal2')
METALS = ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5', 'TopMetal1', 'TopMetal2']


def layers_above(layer):
    return METALS[METALS.index(layer) + 1]


def connections(head):
    return re.findall(r'\( (\S+) (\S+) \)', ' '.join(head))


def component_location(head_lines, name):
    for line in head_lines:
        if line.startswith(f'    - {name} '):
            match = re.search(r'\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', line)
            if match:
                return int(match.group(1)), int(match.group(2))
    fail(f'no placed component {name}')


class Kept:
    """A touched net that keeps the wire of a start net (its own or another's) but for one part,
    which a link net routes again from the held vias that bound it to the net's new pins."""

    def __init__(self, spec, head_lines, nets, start_nets, held_vias, vias):
        self.name, self.source, where = spec.split(':')
        self.link = f'{self.name}_link'
        head, _ = split_net(nets[self.name])
        source_head, self.wires = split_net(start_nets[self.source])
        if not self.wires:
            fail(f'{self.source} has no wire to keep')
        parsed = [parse_wire(line) for line in self.wires]
        kind, target = where.split('=')
        if kind == 'pin':
            box = pin_box(head_lines, target)
            self.cut, self.bounds = cut_component(parsed, held_vias, pin_box=(pin_layer(head_lines, target),) + box)
        else:
            self.cut, self.bounds = cut_component(parsed, held_vias, near=component_location(head_lines, target))
        now = set(connections(head))
        before = set(connections(source_head))
        self.kept_pins = sorted(now & before)
        self.new_pins = sorted(now - before)
        self.pins = []
        for number, index in enumerate(self.bounds):
            layer, x, y, _, via = parsed[index]
            bottom_layer, (left, bottom, right, top) = vias[via]
            self.pins.append((f'{self.link}_{number}', bottom_layer, (left, bottom, right, top), (x, y)))

    def kept_lines(self, with_bounds):
        dropped = set(self.cut) | (set() if with_bounds else set(self.bounds))
        return [line for index, line in enumerate(self.wires) if index not in dropped]

    def describe(self):
        return (f'{self.name} keeps {len(self.kept_lines(True))} of {len(self.wires)} wiring lines of {self.source}; '
                f'{len(self.cut)} lines between {len(self.bounds)} held vias are routed again as {self.link} with '
                + ', '.join('/'.join(pin) for pin in self.new_pins))


def scratch(args):
    head_lines, nets, tail = read_def(args.edit)
    _, start_nets, _ = read_def(args.start)
    touched = set(open(args.nets).read().split())
    widths = read_widths(args.tech_lef)
    vias = read_via_bottoms(args.tech_lef)
    held_vias = tuple(args.held_vias.split(','))
    regular, specials, extra_pins = [], [], []
    for name, lines in nets.items():
        head, wires = split_net(lines)
        if name in touched:
            if wires:
                fail(f'touched net {name} still has wires in the edited DEF')
            continue
        if not wires:
            if len(connections(head)) >= 2:
                fail(f'net {name} is connected but not routed in the edited DEF')
            regular.extend(lines)
            continue
        specials.append(special_entry(name, head, special_lines(wires, widths)))

    for spec in args.keep:
        kept = Kept(spec, head_lines, nets, start_nets, held_vias, vias)
        pins = ' '.join(f'( {a} {b} )' for a, b in kept.kept_pins)
        specials.append(special_entry(kept.name, [f'    - {kept.name} {pins} + USE SIGNAL'],
                                      special_lines(kept.kept_lines(False), widths)))
        links = ' '.join(f'( {a} {b} )' for a, b in kept.new_pins) + ' ' + ' '.join(f'( PIN {pin[0]} )' for pin in kept.pins)
        regular.append(f'    - {kept.link} {links} + USE SIGNAL ;')
        for pin_name, layer, (left, bottom, right, top), (x, y) in kept.pins:
            extra_pins.append([f'    - {pin_name} + NET {kept.link} + DIRECTION INPUT + USE SIGNAL',
                               '      + PORT',
                               f'        + LAYER {layer} ( {left} {bottom} ) ( {right} {top} )',
                               f'        + FIXED ( {x} {y} ) N ;'])
        touched.discard(kept.name)
        print('scratch: ' + kept.describe())

    for name in sorted(touched):
        head, _ = split_net(nets[name])
        regular.extend(head if head[-1].rstrip().endswith(';') else head[:-1] + [head[-1] + ' ;'])

    special_start = next(i for i, line in enumerate(head_lines) if line.startswith('SPECIALNETS '))
    special_end = next(i for i, line in enumerate(head_lines) if line.startswith('END SPECIALNETS'))
    pins_start = next(i for i, line in enumerate(head_lines) if line.startswith('PINS '))
    pins_end = next(i for i, line in enumerate(head_lines) if line.startswith('END PINS'))
    out = head_lines[:pins_start]
    out.append(f'PINS {int(head_lines[pins_start].split()[1]) + len(extra_pins)} ;')
    out.extend(head_lines[pins_start + 1:pins_end])
    for pin in extra_pins:
        out.extend(pin)
    out.extend(head_lines[pins_end:special_start])
    out.append(f'SPECIALNETS {int(head_lines[special_start].split()[1]) + len(specials)} ;')
    out.extend(head_lines[special_start + 1:special_end])
    for entry in specials:
        out.extend(entry)
    out.extend(head_lines[special_end:])
    count = sum(1 for line in regular if ENTRY.match(line))
    out.append(f'NETS {count} ;')
    out.extend(regular)
    out.append('END NETS')
    out.extend(tail)
    with open(args.out, 'w') as handle:
        handle.write('\n'.join(out))
    print(f'scratch: {len(specials)} nets held as special nets, {count} regular nets, {len(extra_pins)} link pins')


def pin_entry(head_lines, pin):
    start = next(i for i, line in enumerate(head_lines) if line.startswith('PINS '))
    for index in range(start, len(head_lines)):
        if head_lines[index].startswith(f'    - {pin} '):
            entry = []
            for line in head_lines[index:]:
                entry.append(line)
                if line.rstrip().endswith(';'):
                    return ' '.join(entry)
    fail(f'no pin {pin}')


def pin_layer(head_lines, pin):
    return re.search(r'\+ LAYER (\S+)', pin_entry(head_lines, pin)).group(1)


def pin_box(head_lines, pin):
    entry = pin_entry(head_lines, pin)
    rect = re.search(r'\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', entry)
    place = re.search(r'\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N', entry)
    if not rect or not place:
        fail(f'pin {pin}: only an unrotated rectangle is read')
    left, bottom, right, top = (int(value) for value in rect.groups())
    x, y = int(place.group(1)), int(place.group(2))
    return x + left, y + bottom, x + right, y + top


def splice(args):
    head_lines, nets, tail = read_def(args.edit)
    _, routed, _ = read_def(args.scratch)
    _, start_nets, _ = read_def(args.start)
    touched = set(open(args.nets).read().split())
    vias = read_via_bottoms(args.tech_lef)
    held_vias = tuple(args.held_vias.split(','))
    kept = {}
    for spec in args.keep:
        net = Kept(spec, head_lines, nets, start_nets, held_vias, vias)
        kept[net.name] = net
    for name in sorted(touched):
        head, wires = split_net(nets[name])
        if wires:
            fail(f'touched net {name} still has wires in the edited DEF')
        if name in kept:
            if kept[name].link not in routed:
                fail(f'{kept[name].link} missing from the routed scratch DEF')
            new_wires = kept[name].kept_lines(True) + split_net(routed[kept[name].link])[1]
        elif name in routed:
            new_wires = split_net(routed[name])[1]
        else:
            fail(f'touched net {name} missing from the routed scratch DEF')
        if len(connections(head)) >= 2 and not split_net(routed[kept[name].link if name in kept else name])[1]:
            fail(f'touched net {name} was not routed')
        header = [line.rstrip() for line in head]
        header[-1] = re.sub(r'\s*;$', '', header[-1])
        wiring = [re.sub(r'\s*;\s*$', '', line) for line in new_wires]
        wiring = [re.sub(r'^\s*(\+ ROUTED|NEW) ', '      + ROUTED ' if index == 0 else '      NEW ', line)
                  for index, line in enumerate(wiring)]
        nets[name] = header + wiring
        nets[name][-1] += ' ;'
    out = list(head_lines)
    out.append(f'NETS {len(nets)} ;')
    for lines in nets.values():
        out.extend(lines)
    out.append('END NETS')
    out.extend(tail)
    with open(args.out, 'w') as handle:
        handle.write('\n'.join(out))
    print(f'splice: {len(touched)} touched nets written into {args.out}, {len(kept)} of them on kept wires')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('step', choices=['scratch', 'splice'])
    parser.add_argument('--edit', required=True, help='DEF after the netlist edit, touched nets unrouted')
    parser.add_argument('--start', required=True, help='DEF of the start database')
    parser.add_argument('--nets', required=True, help='list of the touched nets')
    parser.add_argument('--tech-lef', required=True)
    parser.add_argument('--held-vias', default='Via4,TopVia1,TopVia2', help='via name prefixes on held cut layers')
    parser.add_argument('--keep', action='append', default=[],
                        help='NET:START_NET:pin=PORT or NET:START_NET:near=INSTANCE, a touched net that keeps a start wire')
    parser.add_argument('--scratch', help='routed scratch DEF (splice)')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    scratch(args) if args.step == 'scratch' else splice(args)


if __name__ == '__main__':
    main()
