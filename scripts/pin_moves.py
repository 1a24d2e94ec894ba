#!/usr/bin/env python3
"""Compare the signal pins of two abstracts of the block: outline, and each pin's side, layer and position.

pin_moves.py OLD.lef NEW.lef
"""
import re
import sys


def read_abstract(path):
    size = None
    pins = {}
    name = None
    layer = None
    with open(path) as channel:
        for line in channel:
            words = line.split()
            if not words:
                continue
            if words[0] == 'SIZE':
                size = (float(words[1]), float(words[3]))
            elif words[0] == 'PIN':
                name = words[1]
                layer = None
            elif words[0] == 'USE' and words[1] in ('POWER', 'GROUND;', 'POWER;', 'GROUND'):
                pins.pop(name, None)
                name = None
            elif words[0] == 'LAYER' and name is not None:
                layer = words[1]
            elif words[0] == 'RECT' and name is not None and name not in pins:
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                pins[name] = (layer, (x1 + x2) / 2, (y1 + y2) / 2)
            elif words[0] == 'END' and len(words) > 1 and words[1] == name:
                name = None
    if size is None:
        sys.exit(f'{path}: no SIZE')
    return size, pins


def side(size, x, y):
    width, height = size
    distances = {'west': x, 'east': width - x, 'south': y, 'north': height - y}
    edge = min(distances, key=distances.get)
    return edge, (y if edge in ('west', 'east') else x)


def bus(name):
    return re.sub(r'\[\d+\]$', '', name)


def main():
    if len(sys.argv) != 3:
        sys.exit('usage: pin_moves.py OLD.lef NEW.lef')
    old_size, old_pins = read_abstract(sys.argv[1])
    new_size, new_pins = read_abstract(sys.argv[2])
    if not old_pins or not new_pins:
        sys.exit('no signal pins read')
    if set(old_pins) != set(new_pins):
        sys.exit(f'the abstracts differ in pins: {sorted(set(old_pins) ^ set(new_pins))[:10]}')
    print(f'outline {old_size[0]:.3f} x {old_size[1]:.3f} -> {new_size[0]:.3f} x {new_size[1]:.3f} um')
    groups = {}
    for name in sorted(old_pins):
        old_layer, old_x, old_y = old_pins[name]
        new_layer, new_x, new_y = new_pins[name]
        old_edge = side(old_size, old_x, old_y)[0]
        new_edge = side(new_size, new_x, new_y)[0]
        key = (old_edge, new_edge, bus(name), old_layer, new_layer)
        groups.setdefault(key, []).append((round(new_x - old_x, 3), round(new_y - old_y, 3)))
    print('side bus layer pins moved dx_um dy_um')
    moved = 0
    for (old_edge, new_edge, name, old_layer, new_layer), shifts in sorted(groups.items()):
        count = sum(1 for dx, dy in shifts if abs(dx) > 0.0005 or abs(dy) > 0.0005)
        moved += count
        edge = old_edge if old_edge == new_edge else f'{old_edge}->{new_edge}'
        layer = old_layer if old_layer == new_layer else f'{old_layer}->{new_layer}'
        print(f'{edge} {name} {layer} {len(shifts)} {count} {span([dx for dx, dy in shifts])} '
              f'{span([dy for dx, dy in shifts])}')
    print(f'pins {len(old_pins)}, moved {moved}')


def span(values):
    low, high = min(values), max(values)
    return f'{low:+.3f}' if low == high else f'{low:+.3f}..{high:+.3f}'


if __name__ == '__main__':
    main()
