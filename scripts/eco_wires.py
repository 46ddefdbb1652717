#!/usr/bin/env python3
"""Wires of the metal-only change: branches cut from moved pins, new branches spliced in"""

import argparse
import json
import re
import sys

from eco_def import Def, escape, high_shapes, via_layers

LOW_LAYERS = ('Metal1', 'Metal2', 'Metal3')


def elements(statements, vias):
    """Segments, vias and patches of a routing, each with its statement's index"""
    found = []
    for index, words in enumerate(statements):
        layer = words[0]
        point = None
        position = 1
        while position < len(words):
            word = words[position]
            if word == '(':
                close = words.index(')', position)
                values = words[position + 1:close]
                x = point[0] if values[0] == '*' else int(values[0])
                y = point[1] if values[1] == '*' else int(values[1])
                if point is not None:
                    found.append(('segment', index, layer, point, (x, y)))
                point = (x, y)
                position = close + 1
            elif word == 'RECT':
                close = words.index(')', position)
                found.append(('patch', index, layer, point, point))
                position = close + 1
            elif word in ('MASK', 'TAPER', 'STYLE', 'TAPERRULE', 'VIRTUAL'):
                if word in ('MASK', 'STYLE', 'TAPERRULE'):
                    position += 1
                position += 1
            else:
                bottom, top = via_layers(vias, word)
                found.append(('via', index, bottom, point, top))
                layer = top if layer == bottom else bottom
                position += 1
    return found


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def prune(layout, net, removed_boxes, kept_boxes, vias):
    """Cut the branches that lead only to removed pins; return kept statements and cut elements"""
    statements = layout.routing(net)
    items = elements(statements, vias)

    # Split segments at every node that lies on them
    nodes_by_layer = {}
    for kind, index, layer, a, b in items:
        if kind == 'segment':
            nodes_by_layer.setdefault(layer, set()).update([a, b])
        elif kind == 'via':
            nodes_by_layer.setdefault(layer, set()).add(a)
            nodes_by_layer.setdefault(b, set()).add(a)
    edges = []
    for number, (kind, index, layer, a, b) in enumerate(items):
        if kind == 'segment':
            cuts = sorted({a, b} | {p for p in nodes_by_layer[layer]
                                    if min(a[0], b[0]) <= p[0] <= max(a[0], b[0])
                                    and min(a[1], b[1]) <= p[1] <= max(a[1], b[1])
                                    and (a[0] == b[0] == p[0] or a[1] == b[1] == p[1])})
            for first, second in zip(cuts, cuts[1:]):
                edges.append([number, (layer,) + first, (layer,) + second])
        elif kind == 'via':
            edges.append([number, (layer,) + a, (b,) + a])
    adjacency = {}
    for edge_index, (_, first, second) in enumerate(edges):
        adjacency.setdefault(first, set()).add(edge_index)
        adjacency.setdefault(second, set()).add(edge_index)

    def kept_terminal(node):
        return node[0] == 'Metal1' and any(inside(node[1:], box) for box in kept_boxes)

    # Walk from each removed pin to the nearest junction, kept pin or Via3
    dead = set()
    stubs = []
    for box in removed_boxes:
        starts = [node for node in adjacency if node[0] == 'Metal1' and inside(node[1:], box)]
        if not starts:
            raise SystemExit(f'eco_wires: FAIL net {net} has no wire on its removed pin at {box}')
        for node in starts:
            if kept_terminal(node):
                continue
            while True:
                live = [edge for edge in adjacency[node] if edge not in dead]
                if len(live) != 1:
                    if len(live) > 1 and node in starts:
                        raise SystemExit(f'eco_wires: FAIL net {net} runs through its removed pin at {node}')
                    break
                _, first, second = edges[live[0]]
                if first[0] not in LOW_LAYERS or second[0] not in LOW_LAYERS:
                    # Leave the branch from Via3 up in place, as a stub of the net
                    stubs.append((net, node))
                    break
                dead.add(live[0])
                _, first, second = edges[live[0]]
                node = second if node == first else first
                if kept_terminal(node):
                    break

    # Keep each statement with a live piece; write the live pieces of a cut segment
    cut = []
    kept = []
    pieces = {}
    for edge_index, (number, first, second) in enumerate(edges):
        pieces.setdefault(number, []).append((edge_index in dead, first, second))
    patches_at = {}
    for number, (kind, index, layer, a, b) in enumerate(items):
        if kind == 'patch':
            patches_at.setdefault((layer,) + a, []).append(index)
    live_nodes = set()
    for edge_index, (_, first, second) in enumerate(edges):
        if edge_index not in dead:
            live_nodes.update([first, second])
    statement_state = {}
    for number, (kind, index, layer, a, b) in enumerate(items):
        if kind == 'patch':
            state = 'live' if (layer,) + a in live_nodes else 'dead'
        else:
            flags = [entry[0] for entry in pieces[number]]
            state = 'dead' if all(flags) else 'live' if not any(flags) else 'partial'
        statement_state.setdefault(index, []).append((state, number))
    for index, words in enumerate(statements):
        states = statement_state.get(index, [('live', None)])
        if all(state == 'live' for state, _ in states):
            kept.append(' '.join(words))
            continue
        for state, number in states:
            kind, _, layer, a, b = items[number]
            if state == 'dead':
                cut.append((kind, layer, a, b))
            elif state == 'live':
                if kind != 'segment':
                    raise SystemExit(f'eco_wires: FAIL net {net} statement {index} is cut inside a path')
                kept.append(f'{layer} ( {a[0]} {a[1]} ) ( {b[0]} {b[1]} )')
            else:
                for is_dead, first, second in pieces[number]:
                    if is_dead:
                        cut.append(('segment', layer, first[1:], second[1:]))
                    else:
                        kept.append(f'{layer} ( {first[1]} {first[2]} ) ( {second[1]} {second[2]} )')
    return statements, kept, cut, stubs


def net_text(layout, name, statements):
    """A net's DEF text with its connections as they are and the routing given"""
    header = layout.nets[name].split('+ ROUTED')[0].rstrip().rstrip(';').rstrip()
    if not statements:
        return header + ' ;'
    lines = [header, '      + ROUTED ' + statements[0]]
    lines += ['      NEW ' + words for words in statements[1:]]
    return '\n'.join(lines) + ' ;'


def command_prune(arguments):
    layout = Def(arguments.def_path)
    changes = json.load(open(arguments.changes))
    vias = {}
    nets = {name: layout.nets[name] for name in layout.order}
    total_cut = 0
    report = []
    stub_ends = {}
    for name, change in sorted(changes['nets'].items()):
        if not change['removed'] or name not in layout.nets:
            continue
        removed = [changes['pins'][f'{instance} {pin}'] for instance, pin in change['removed']]
        kept_pins = [(instance, pin) for instance, pin in layout.connections(name) if instance != 'PIN']
        kept_boxes = [changes['pins'][f'{instance} {pin}'] for instance, pin in kept_pins
                      if f'{instance} {pin}' in changes['pins']]
        # Kept pins whose boxes the map did not write stop the walk as well
        kept_boxes += [box for box in changes.get('kept', {}).get(name, [])]
        before, kept, cut, stubs = prune(layout, name, removed, kept_boxes, vias)
        stub_ends[name] = [node for _, node in stubs]
        for _, node in stubs:
            report.append(f'eco_wires: net {name} keeps its wire from Via3 up as a stub ending at {node}')
        high = [item for item in cut if item[1] not in LOW_LAYERS or (item[0] == 'via' and item[3] not in LOW_LAYERS)]
        if high:
            raise SystemExit(f'eco_wires: FAIL cutting net {name} would remove shapes above Metal3: {high[:3]}')
        nets[name] = net_text(layout, name, [words for words in kept])
        total_cut += len(cut)
        report.append(f'eco_wires: net {name} loses {len(change["removed"])} pins, {len(cut)} of '
                      f'{len(before)} wire pieces cut, {len(kept)} statements kept')
    layout.write(arguments.out, nets)
    for line in report:
        print(line)
    print(f'eco_wires: {len(report)} nets cut back, {total_cut} wire pieces removed, written to {arguments.out}')

    # Tap each branch on the kept wire: the Metal2 or Metal3 piece nearest to its new pins
    pruned = Def(arguments.out)
    with open(arguments.taps, 'w') as out:
        out.write('# Taps of the new branches on their kept wires, written by scripts/eco_wires.py\n')
        for name, change in sorted(changes['nets'].items()):
            if not change['added'] or change['new']:
                continue
            targets = [changes['pins'][f'{instance} {pin}'] for instance, pin in change['added']]
            points = [((box[0] + box[2]) // 2, (box[1] + box[3]) // 2) for box in targets]
            best = None
            for words in pruned.routing(name):
                segment = segment_of(normalise(words))
                if not segment or segment[0] not in ('Metal2', 'Metal3'):
                    continue
                layer, a, b = segment
                # Take a piece at least 1 um long, and keep the tap box inside it
                if abs(a[0] - b[0]) + abs(a[1] - b[1]) < 1000:
                    continue
                margin_x = 300 if a[1] == b[1] else 0
                margin_y = 300 if a[0] == b[0] else 0
                for point in points:
                    x = min(max(point[0], min(a[0], b[0]) + margin_x), max(a[0], b[0]) - margin_x)
                    y = min(max(point[1], min(a[1], b[1]) + margin_y), max(a[1], b[1]) - margin_y)
                    cost = abs(x - point[0]) + abs(y - point[1])
                    if best is None or cost < best[0]:
                        best = (cost, layer, x, y, a[0] == b[0])
            # A stub left from Via3 up is tapped at its end, so that it ends on the branch
            for node in stub_ends.get(name, []):
                best = (0, node[0], node[1], node[2], node[0] == 'Metal2')
            if best is None:
                print(f'eco_wires: net {name} has no kept wire on Metal2 or Metal3, so its branch starts at '
                      f'the pin {" ".join(change["tap"])}')
                continue
            _, layer, x, y, vertical = best
            half, reach = 100, 300
            box = (x - half, y - reach, x + half, y + reach) if vertical else (x - reach, y - half, x + reach, y + half)
            out.write(f'dict set tap_shapes {{{name}}} {{{layer} {box[0]} {box[1]} {box[2]} {box[3]}}}\n')
            print(f'eco_wires: net {name} is tapped on {layer} at {x / 1000:.3f}, {y / 1000:.3f} um, '
                  f'{best[0] / 1000:.1f} um from its nearest new pin')
    return 0


def normalise(words):
    """A routing statement with its * coordinates written out"""
    text = []
    point = None
    position = 0
    while position < len(words):
        if words[position] == '(' and words[position - 1] != 'RECT':
            close = words.index(')', position)
            values = words[position + 1:close]
            x = point[0] if values[0] == '*' else values[0]
            y = point[1] if values[1] == '*' else values[1]
            point = (x, y)
            text += ['(', x, y] + values[2:] + [')']
            position = close + 1
        else:
            text.append(words[position])
            position += 1
    return ' '.join(text)


def segment_of(statement):
    words = statement.split()
    if len(words) == 9 and words[1] == '(' and words[5] == '(':
        return words[0], (int(words[2]), int(words[3])), (int(words[6]), int(words[7]))
    return None


def covers(outer, inner):
    layer, a, b = outer
    other, c, d = inner
    if layer != other:
        return False
    low, high = (min(a[0], b[0]), min(a[1], b[1])), (max(a[0], b[0]), max(a[1], b[1]))
    if a[0] == b[0] == c[0] == d[0] or a[1] == b[1] == c[1] == d[1]:
        return all(low[0] <= p[0] <= high[0] and low[1] <= p[1] <= high[1] for p in (c, d))
    return False


def trim_overlaps(old, branch):
    """Shorten branch segments that run along a segment of the kept wire, so that they only meet it"""
    old_segments = [segment_of(statement) for statement in old if segment_of(statement)]
    trimmed = []
    for statement in branch:
        segment = segment_of(statement)
        if not segment:
            trimmed.append(statement)
            continue
        layer, a, b = segment
        axis = 1 if a[0] == b[0] else 0
        low, high = sorted((a[axis], b[axis]))
        for other, c, d in old_segments:
            along = c[1 - axis] == d[1 - axis] == a[1 - axis]
            if other != layer or not along:
                continue
            start, end = sorted((c[axis], d[axis]))
            if start <= low and high <= end:
                low = high
            elif start <= low < end:
                low = end
            elif start < high <= end:
                high = start
        if low >= high:
            continue
        first, second = list(a), list(b)
        first[axis], second[axis] = low, high
        trimmed.append(f'{layer} ( {first[0]} {first[1]} ) ( {second[0]} {second[1]} )')
    return trimmed


def redundant_pieces(old, branch, tap_box):
    """Branch pieces that lie on the kept wire: segments inside its segments, and the
    branch's own Via1 into a tap pin that the kept wire reaches already"""
    old_segments = [segment_of(statement) for statement in old if segment_of(statement)]
    redundant = []
    for statement in branch:
        segment = segment_of(statement)
        if segment and any(covers(outer, segment) for outer in old_segments):
            redundant.append(statement)
    if tap_box:
        def in_tap(statement):
            words = statement.split()
            return (len(words) == 6 and words[0] == 'Metal1' and words[5].lower().startswith('via1')
                    and tap_box[0] <= int(words[2]) <= tap_box[2] and tap_box[1] <= int(words[3]) <= tap_box[3])
        if any(in_tap(statement) for statement in old):
            for statement in branch:
                words = statement.split()
                if in_tap(statement):
                    point = ('Metal2', (int(words[2]), int(words[3])), (int(words[2]), int(words[3])))
                    if any(covers(outer, point) for outer in old_segments if outer[0] == 'Metal2') or \
                            any(covers(outer, point) for outer in
                                [segment_of(other) for other in branch if segment_of(other)] if outer[0] == 'Metal2'):
                        redundant.append(statement)
    return redundant


def command_splice(arguments):
    layout = Def(arguments.def_path)
    routed = Def(arguments.routed)
    changes = json.load(open(arguments.changes))
    nets = {name: layout.nets[name] for name in layout.order}
    report = []
    status = 0
    moved_total = 0
    for name, change in sorted(changes['nets'].items()):
        old = [normalise(words) for words in layout.routing(name)] if name in layout.nets else []
        new = [normalise(words) for words in routed.routing(name)]
        if change['added'] and not new:
            print(f'eco_wires: FAIL net {name} has no wire in {arguments.routed}')
            status = 1
            continue
        if change['added'] and not change['new'] and not arguments.whole:
            # A via that the branch drops where the kept wire has one already is left out
            old_vias = {tuple(statement.split()[:5]) for statement in old if len(statement.split()) == 6}
            branch = [statement for statement in new if statement not in old]
            doubled = [statement for statement in branch
                       if len(statement.split()) == 6 and tuple(statement.split()[:5]) in old_vias]
            branch = [statement for statement in branch if statement not in doubled]
            redundant = redundant_pieces(old, branch, changes['pins'].get(' '.join(change['tap'] or [])))
            branch = trim_overlaps(old, [statement for statement in branch if statement not in redundant])
            new = old + branch
            if doubled or redundant:
                report.append(f'eco_wires: net {name} branch reuses {len(doubled)} vias and '
                              f'{len(redundant)} wire pieces of its kept wire')
        kept = [statement for statement in old if statement in new]
        moved = [statement for statement in old if statement not in new]
        added = [statement for statement in new if statement not in old]
        for statement in moved + added:
            words = statement.split()
            if words[0] not in LOW_LAYERS or high_shapes([words]):
                print(f'eco_wires: FAIL net {name} changes a shape on Via3 or above: {statement}')
                status = 1
        moved_total += len(moved)
        nets[name] = net_text(layout, name, new)
        report.append(f'eco_wires: net {name} keeps {len(kept)} of {len(old)} wire pieces, '
                      f'{len(moved)} moved by the router, {len(added)} added')
    layout.write(arguments.out, nets)
    for line in report:
        print(line)
    print(f'eco_wires: {len(report)} nets spliced, {moved_total} old wire pieces moved, written to {arguments.out}')
    return status


def main():
    parser = argparse.ArgumentParser(description='Cut and splice the wires of a metal-only change')
    commands = parser.add_subparsers(dest='command', required=True)
    cut = commands.add_parser('prune')
    cut.add_argument('--def', dest='def_path', required=True)
    cut.add_argument('--changes', required=True)
    cut.add_argument('--out', required=True)
    cut.add_argument('--taps', required=True, help='Tcl table of the tap shape of each branch')
    splice = commands.add_parser('splice')
    splice.add_argument('--def', dest='def_path', required=True)
    splice.add_argument('--routed', required=True)
    splice.add_argument('--changes', required=True)
    splice.add_argument('--out', required=True)
    splice.add_argument('--whole', action='store_true', help='take each changed net as routed, old pieces and all')
    arguments = parser.parse_args()
    return command_prune(arguments) if arguments.command == 'prune' else command_splice(arguments)


if __name__ == '__main__':
    sys.exit(main())
