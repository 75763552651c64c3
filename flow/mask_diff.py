#!/usr/bin/env python3
"""Layers on which two GDS files of one block differ: the top cell's own shapes, compared by XOR
on each layer, and its placements, whose cells' layers count as changed where a placement is added
or removed. Prints one line for each layer and exits 1 if a layer named by --held differs."""
import argparse
import collections
import sys

import klayout.db as db


def layer_names(map_file):
    names = {}
    with open(map_file) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 4 and not line.startswith('#') and words[0] != 'NAME':
                if 'NET' in words[1].split(',') or 'VIA' in words[1].split(','):
                    names[(int(words[2]), int(words[3]))] = words[0]
                elif words[1] == 'FILL':
                    names.setdefault((int(words[2]), int(words[3])), words[0] + '.fill')
    return names


def placements(top):
    found = collections.Counter()
    for inst in top.each_inst():
        found[(inst.cell.name, str(inst.dcplx_trans), inst.na, inst.nb)] += 1
    return found


def cell_layers(layout, cell_name, cache):
    if cell_name not in cache:
        cell = layout.cell(cell_name)
        layers = set()
        for index in layout.layer_indexes():
            if not cell.bbox_per_layer(index).empty():
                info = layout.get_info(index)
                layers.add((info.layer, info.datatype))
        cache[cell_name] = layers
    return cache[cell_name]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--before', required=True)
    parser.add_argument('--after', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--map', required=True)
    parser.add_argument('--held', default='', help='comma-separated layer names that must not differ')
    args = parser.parse_args()
    names = layer_names(args.map)
    layouts = []
    for path in (args.before, args.after):
        layout = db.Layout()
        layout.read(path)
        top = layout.cell(args.top)
        if top is None:
            sys.exit(f'mask_diff: no cell {args.top} in {path}')
        layouts.append((layout, top))

    changed = collections.Counter()
    keys = set()
    for layout, top in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    for key in sorted(keys):
        regions = []
        for layout, top in layouts:
            index = layout.find_layer(*key)
            region = db.Region()
            if index is not None:
                iterator = top.begin_shapes_rec(index)
                iterator.max_depth = 0
                region = db.Region(iterator)
            regions.append(region)
        difference = regions[0] ^ regions[1]
        if not difference.is_empty():
            changed[key] += difference.count()

    before, after = (placements(top) for layout, top in layouts)
    added = after - before
    removed = before - after
    caches = ({}, {})
    for side, entries in ((1, added), (0, removed)):
        layout, _ = layouts[side]
        for (cell_name, _, _, _), count in entries.items():
            for key in cell_layers(layout, cell_name, caches[side]):
                changed[key] += count
    print(f'mask_diff: {sum(added.values())} placements added, {sum(removed.values())} removed')
    held = {name for name in args.held.split(',') if name}
    failed = []
    for key in sorted(changed):
        name = names.get(key, 'unnamed')
        print(f'differs {name} {key[0]}/{key[1]} {changed[key]} shapes')
        if name in held:
            failed.append(name)
    if not changed:
        print('mask_diff: no layer differs')
    if failed:
        print(f'mask_diff: held layers differ: {", ".join(failed)}')
        sys.exit(1)
    print('mask_diff: held layers unchanged' if held else 'mask_diff: done')


if __name__ == '__main__':
    main()
