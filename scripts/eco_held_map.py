#!/usr/bin/env python3
"""Spare cells and taps of the held flag"""

import argparse
import json
import re
import sys

from eco_def import Def, read_lef, transform, high_shapes

REPEAT_UM = 450.0
MAX_FANOUT = 8
GATE_KINDS = ('inv', 'nand2', 'nor2', 'and2', 'or2', 'xor2', 'mux2', 'buf')
OUTPUT_PIN = {'inv': 'Y', 'nand2': 'Y', 'nor2': 'Y', 'and2': 'X', 'or2': 'X', 'xor2': 'X', 'mux2': 'X',
              'buf': 'X', 'flop': 'Q'}


def main():
    parser = argparse.ArgumentParser(description='Choose spare cells and taps for the held flag')
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--nodes', required=True)
    parser.add_argument('--chains', required=True)
    parser.add_argument('--edits', required=True, help='Tcl edits for the layout tool')
    parser.add_argument('--changes', required=True, help='JSON of the changed nets for the wiring steps')
    parser.add_argument('--branches', required=True, help='Tcl table of the pins of each branch to route')
    parser.add_argument('--avoid', help='spare cells to leave unused: lines of variant, cell and reason')
    parser.add_argument('--variant', default='')
    arguments = parser.parse_args()

    layout = Def(arguments.def_path)
    macros = read_lef(arguments.lef)
    print(f'eco_map: {len(layout.components)} components, {len(layout.nets)} nets in {arguments.def_path}')

    # Find each instance's pins and each net's pins
    net_of = {}
    for net in layout.order:
        for instance, pin in layout.connections(net):
            net_of[(instance, pin)] = net

    def centre(instance):
        master, origin, _ = layout.components[instance]
        width, height = macros[master]['size']
        return (origin[0] + width / 2.0, origin[1] + height / 2.0)

    def pin_box(instance, pin):
        master, origin, orient = layout.components[instance]
        shapes = [rect for layer, rect in macros[master]['pins'][pin][1] if layer == 'Metal1']
        boxes = [transform(rect, origin, orient, macros[master]['size']) for rect in shapes]
        return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    def direction(instance, pin):
        if instance == 'PIN':
            return 'PORT'
        master = layout.components[instance][0]
        return macros[master]['pins'][pin][0]

    # Read the tap nodes that the netlist query found
    nodes = {}
    for line in open(arguments.nodes):
        label, kind, net = line.split()
        nodes.setdefault((label, kind), []).append(net)

    # Spare groups and their free cells
    groups = {}
    for name, (master, origin, _) in layout.components.items():
        match = re.match(r'^(spare_r\d+_c\d+)_(\w+)$', name)
        if match and match.group(2) in GATE_KINDS + ('flop',):
            groups.setdefault(match.group(1), {})[match.group(2)] = name
    used = set()
    if arguments.avoid:
        for line in open(arguments.avoid):
            words = line.split(None, 2)
            if len(words) == 3 and not line.startswith('#') and words[0] == arguments.variant:
                used.add(words[1])
                print(f'eco_map: {words[1]} left unused: {words[2].strip()}')
    avoided = set(used)
    print(f'eco_map: {len(groups)} spare groups, {sum(len(cells) for cells in groups.values())} usable cells')

    def take(kind, near):
        """The free spare cell of a kind nearest to a point"""
        best = None
        for group, cells in groups.items():
            cell = cells.get(kind)
            if cell is None or cell in used:
                continue
            cost = distance(centre(cell), near)
            if best is None or cost < best[0]:
                best = (cost, cell)
        if best is None:
            raise SystemExit(f'eco_map: FAIL no free spare {kind}')
        used.add(best[1])
        return best[1]

    # Lane columns of the core
    x_low = min(origin[0] for master, origin, _ in layout.components.values() if origin)
    x_high = max(origin[0] + macros[master]['size'][0] for master, origin, _ in layout.components.values()
                 if origin and master in macros)
    column = (x_high - x_low) / 2.0

    # Scan chains: each flip-flop's predecessor through buffers, and chain membership
    def driver_of(net):
        for instance, pin in layout.connections(net):
            if direction(instance, pin) in ('OUTPUT', 'PORT'):
                return instance, pin
        return None

    buffers = ('sg13g2_buf', 'sg13g2_dlygate')

    def source_of(net, through):
        """The driver behind the cells named in through, or None behind an odd count of inverters"""
        inverted = False
        for _ in range(40):
            found = driver_of(net)
            if found is None or found[0] == 'PIN':
                return found
            master = layout.components[found[0]][0]
            if not master.startswith(through):
                return None if inverted else found
            inverted ^= master.startswith('sg13g2_inv')
            net = net_of[(found[0], 'A')]
        return None

    def scan_source(net):
        """The flip-flop output behind buffers and inverter pairs"""
        return source_of(net, buffers + ('sg13g2_inv',))

    flops = [name for name, (master, _, _) in layout.components.items()
             if master.startswith('sg13g2_sdfrbpq') and not name.startswith('spare_')]
    predecessor = {}
    for flop in flops:
        net = net_of.get((flop, 'SCD'))
        if net:
            source = scan_source(net)
            if source and source[0] != 'PIN' and source[1] == 'Q':
                predecessor[flop] = source[0]
    successor = {value: key for key, value in predecessor.items()}
    chains = {}
    chain_of = {}
    for line in open(arguments.chains):
        words = line.split()
        if words[:1] != ['chain']:
            continue
        index, clock, length, first, last = int(words[1]), words[2], int(words[3]), words[4], words[5]
        member, members = last.replace('\\', ''), []
        while member is not None:
            members.append(member)
            member = predecessor.get(member)
        members.reverse()
        if members[0] != first.replace('\\', '') or len(members) != length:
            raise SystemExit(f'eco_map: FAIL chain {index} traces to {len(members)} flip-flops from '
                             f'{members[0]}, the report gives {length} from {first}')
        chains[index] = (clock, length, members)
        for member in members:
            chain_of[member] = index
    shortest = min(length for clock, length, _ in chains.values() if clock == 'clk')
    print(f'eco_map: {len(chains)} chains traced, the shortest on clk holds {shortest} flip-flops')

    # Loads that each tapped net gains, against Liberty's fanout limit of 8
    gained = {}

    def has_room(net):
        loads = len([c for c in layout.connections(net) if c[0] != 'PIN']) - 1
        return loads + gained.get(net, 0) < MAX_FANOUT

    def gain(net):
        gained[net] = gained.get(net, 0) + 1

    # The pin nearest to a point among some nets, on a net without Via3 or higher shapes where one has it
    def nearest_pin(nets, near, inputs_only=False):
        best = None
        for net in nets:
            high = high_shapes(layout.routing(net))
            for instance, pin in layout.connections(net):
                if instance == 'PIN' or (inputs_only and direction(instance, pin) != 'INPUT'):
                    continue
                cost = distance(centre(instance), near) + (10 ** 9 if high else 0)
                if best is None or cost < best[0]:
                    best = (cost, net, instance, pin)
        return best

    # Choose each tap: the net among the node's copies with a pin nearest to a point
    def tap(label, near, kind='equal', source=None):
        best = nearest_pin([net for net in nodes.get((label, kind), [])
                            if has_room(net) and not (source and tree_root(net) != source)], near)
        if best is None:
            raise SystemExit(f'eco_map: FAIL no {kind} net for {label} with room for a load')
        gain(best[1])
        return best[1], (best[2], best[3])

    def tree_root(net):
        """The driver behind the buffers of a tree net"""
        return source_of(net, buffers)

    def tree_tap(net, pin_name, near):
        """The nearest pin of a net of the same buffer tree, on a net without Via3 or higher shapes"""
        candidates = tree_nets.setdefault(pin_name, {}).get(tree_root(net), [])
        best = nearest_pin([candidate for candidate in candidates if has_room(candidate)], near, inputs_only=True)
        if best is None:
            raise SystemExit(f'eco_map: FAIL no net of the tree of {net} has room for a load')
        gain(best[1])
        return best[1], (best[2], best[3])

    tree_nets = {}
    for pin_name in ('SCE', 'RESET_B'):
        trees = {}
        for (instance, pin), net in net_of.items():
            if pin == pin_name and instance in layout.components:
                trees.setdefault(net, None)
        grouped = {}
        for net in trees:
            grouped.setdefault(tree_root(net), []).append(net)
        tree_nets[pin_name] = grouped

    def tap_net(net, near):
        best = nearest_pin([net], near)
        return net, (best[2], best[3])

    # Edits: connections moved and nets created
    moves = []          # (instance, pin, old net, new net)
    taps = {}           # net: tap pin
    new_nets = []
    notes = []

    def connect(instance, pin, net, tap_pin=None):
        old = net_of.get((instance, pin))
        moves.append((instance, pin, old, net))
        if tap_pin is not None:
            taps.setdefault(net, tap_pin)

    def new_net(name):
        new_nets.append(name)
        return name

    def drive(net, start, load_pin):
        """Join a net to a load, with a spare buffer every REPEAT_UM"""
        end = centre(load_pin[0])
        length = distance(start, end) / 1000.0
        hops = int(length // REPEAT_UM)
        base = net
        for hop in range(1, hops + 1):
            point = (start[0] + (end[0] - start[0]) * hop / (hops + 1), start[1] + (end[1] - start[1]) * hop / (hops + 1))
            buffer = take('buf', point)
            connect(buffer, 'A', net)
            net = new_net(f'{base}_r{hop}')
            connect(buffer, 'X', net)
            notes.append(f'repeater {buffer} on {net}')
        connect(load_pin[0], load_pin[1], net)
        return length

    east = (x_high, (layout.die[1] + layout.die[3]) / 2.0)
    write_register = 'u_apb_regs.cross_write$_DFFE_PP_'
    access_net, access_tap = tap('access', east)
    capture = 'u_core_regs.cross_read_data[24]$_DFFE_PP_'
    capture_point = centre(capture)
    read_net = net_of[(capture, 'D')]
    read_tap = driver_of(read_net)
    flags = {}

    for lane in range(2):
        low_x, high_x = x_low + lane * column, x_low + (lane + 1) * column

        # Hold condition of the lane, or its parts
        hold_nets = nodes.get((f'hold{lane}', 'equal'), [])
        hold_point = centre(layout.connections(hold_nets[0])[0][0]) if hold_nets else \
            centre(driver_of(nodes[(f'start{lane}', 'inverted')][0])[0])

        # Flip-flop: a group in the lane's column near a flip-flop of a shorter chain
        best = None
        for group, cells in groups.items():
            flop = cells.get('flop')
            if flop is None or flop in used or not (low_x <= centre(flop)[0] < high_x):
                continue
            here = centre(flop)
            for member, index in chain_of.items():
                clock, length, members = chains[index]
                if clock != 'clk' or length != shortest or index in [f['chain'] for f in flags.values()]:
                    continue
                after = successor.get(member)
                if after is None or member in avoided or after in avoided:
                    continue
                shared = net_of[(after, 'SCD')]
                pins = len(layout.connections(shared))
                if pins < 3 or shared != net_of.get((member, 'Q')):
                    continue
                cost = 2 * (distance(here, centre(member)) + distance(here, centre(after))) + distance(here, hold_point)
                if best is None or cost < best[0]:
                    best = (cost, group, flop, member, after, index)
        if best is None:
            raise SystemExit(f'eco_map: FAIL no spare flip-flop beside a chain of {shortest} in lane {lane}')
        _, group, flop, before, after, index = best
        used.add(flop)
        here = centre(flop)
        flags[lane] = {'flop': flop, 'chain': index, 'before': before, 'after': after}
        print(f'eco_map: lane {lane} held flag in {flop} at {here[0] / 1000:.1f}, {here[1] / 1000:.1f} um, '
              f'spliced into chain {index} between {before} and {after}')

        # Scan: data from the chain neighbour, enable and reset from the nearest branches
        chain_net = net_of[(after, 'SCD')]
        connect(flop, 'SCD', chain_net, (before, 'Q'))
        enable_net, enable_tap = tree_tap(net_of[(after, 'SCE')], 'SCE', here)
        connect(flop, 'SCE', enable_net, enable_tap)
        reset_net, reset_tap = tree_tap(net_of[(after, 'RESET_B')], 'RESET_B', here)
        root = tree_root(reset_net)
        if root is None or not root[0].startswith(f'g_lane[{lane}].u_reset'):
            raise SystemExit(f'eco_map: FAIL the reset beside {flop} comes from {root}, not lane {lane}\'s reset')
        connect(flop, 'RESET_B', reset_net, reset_tap)
        flag_q = new_net(f'held_lane{lane}')
        connect(flop, 'Q', flag_q)
        connect(after, 'SCD', flag_q)

        # Next state: hold | (held & clear_n)
        keep = take('and2', here)
        merge = take('or2', here)
        if hold_nets:
            hold_net, hold_tap = tap(f'hold{lane}', here)
        else:
            start_net, start_tap = tap(f'start{lane}', here, 'inverted')
            zero_net, zero_tap = tap(f'zero{lane}', here, 'inverted')
            both = take('nor2', here)
            connect(both, 'A', start_net, start_tap)
            connect(both, 'B', zero_net, zero_tap)
            hold_net = new_net(f'held_lane{lane}_hold')
            connect(both, 'Y', hold_net)
            hold_tap = None
            notes.append(f'lane {lane} hold condition made by {both} from the inverted start and zero-prompt nodes')
        connect(merge, 'A', hold_net, hold_tap)
        connect(keep, 'A', flag_q)
        keep_net = new_net(f'held_lane{lane}_keep')
        connect(keep, 'X', keep_net)
        connect(merge, 'B', keep_net)
        next_net = new_net(f'held_lane{lane}_next')
        connect(merge, 'X', next_net)
        connect(flop, 'D', next_net)

        # Clear: a read of this lane's LANE_STATUS, decoded at the core registers
        status_net, status_tap = tap(f'status{lane}', capture_point)
        select = take('nand2', capture_point)
        connect(select, 'A', access_net, access_tap)
        connect(select, 'B', status_net, status_tap)
        select_net = new_net(f'held_lane{lane}_read_n')
        connect(select, 'Y', select_net)
        clear = take('or2', capture_point)
        write_net, write_tap = tap('write', centre(clear), source=(write_register, 'Q'))
        connect(clear, 'A', write_net, write_tap)
        connect(clear, 'B', select_net)
        flags[lane].update({'status': status_net, 'clear_gate': clear, 'keep': keep})

    # Read path: bit 24 takes each lane's flag at its LANE_STATUS address
    for lane in range(2):
        mux = take('mux2', capture_point)
        flags[lane]['mux'] = mux
    first, second = flags[0]['mux'], flags[1]['mux']
    connect(first, 'A0', read_net, read_tap)
    status_net, status_tap = tap('status0', centre(first))
    connect(first, 'S', status_net, status_tap)
    chained = new_net('held_read_data')
    connect(first, 'X', chained)
    connect(second, 'A0', chained)
    status_net, status_tap = tap('status1', centre(second))
    connect(second, 'S', status_net, status_tap)
    bit_net = new_net('held_read_data_bit24')
    connect(second, 'X', bit_net)
    connect(capture, 'D', bit_net)

    # Long wires: clear to the lane, flag to the read path
    lengths = {}
    for lane in range(2):
        flag = flags[lane]
        clear_net = new_net(f'held_lane{lane}_clear_n')
        connect(flag['clear_gate'], 'X', clear_net)
        lengths[f'clear lane {lane}'] = drive(clear_net, centre(flag['clear_gate']), (flag['keep'], 'B'))
        lengths[f'flag lane {lane}'] = drive(f'held_lane{lane}', centre(flag['flop']), (flag['mux'], 'A1'))

    # ID version 0x02: bit 8 cleared and bit 9 set on the ID answer
    apb = centre('u_apb_regs.prdata[8]$_DFFE_PN0P_')
    id_net, id_tap = tap('id_read', apb)
    bit8 = 'u_apb_regs.prdata[8]$_DFFE_PN0P_'
    bit9 = 'u_apb_regs.prdata[9]$_DFFE_PN0P_'
    old8, old9 = net_of[(bit8, 'D')], net_of[(bit9, 'D')]
    clear8 = take('mux2', centre(bit8))
    connect(clear8, 'A0', old8, driver_of(old8))
    connect(clear8, 'S', id_net, id_tap)
    version8 = new_net('id_version_bit8')
    connect(clear8, 'X', version8)
    connect(bit8, 'D', version8)
    set9 = take('or2', centre(bit9))
    connect(set9, 'A', old9, driver_of(old9))
    id_net9, id_tap9 = tap('id_read', centre(set9))
    connect(set9, 'B', id_net9, id_tap9)
    version9 = new_net('id_version_bit9')
    connect(set9, 'X', version9)
    connect(bit9, 'D', version9)
    notes.append(f'{clear8} input A1 stays on its tie-low net, so bit 8 reads 0 on the ID answer')

    # Write the edits
    changed = {}
    with open(arguments.edits, 'w') as out:
        out.write('# Held flag and ID version 0x02 on spare cells, written by scripts/eco_held_map.py\n')
        out.write(f'# from {arguments.def_path}\n\n')
        for name in new_nets:
            out.write(f'eco_create_net {{{name}}}\n')
        out.write('\n')
        for instance, pin, old, new in moves:
            out.write(f'eco_connect {{{instance}}} {pin} {{{new}}}\n')
            if old:
                changed.setdefault(old, {'removed': [], 'added': [], 'tap': None})['removed'].append([instance, pin])
            changed.setdefault(new, {'removed': [], 'added': [], 'tap': None})['added'].append([instance, pin])
    for net, pin in taps.items():
        if net in changed and pin:
            changed[net]['tap'] = list(pin)
    for net in changed:
        changed[net]['new'] = net in new_nets
        if net in layout.nets:
            changed[net]['high_shapes'] = high_shapes(layout.routing(net))
            changed[net]['pins'] = len(layout.connections(net))
        if not changed[net]['new'] and changed[net]['added'] and not changed[net]['tap']:
            _, pin = tap_net(net, centre(changed[net]['added'][0][0]))
            changed[net]['tap'] = list(pin)
    boxes = {}
    for net, change in changed.items():
        if change['removed'] and net in layout.nets:
            for instance, pin in layout.connections(net):
                if instance != 'PIN':
                    boxes[f'{instance} {pin}'] = pin_box(instance, pin)
        for instance, pin in change['removed'] + change['added'] + ([change['tap']] if change['tap'] else []):
            boxes[f'{instance} {pin}'] = pin_box(instance, pin)
    used -= avoided
    json.dump({'nets': changed, 'pins': boxes, 'cells': sorted(used), 'flags': flags, 'lengths_um': lengths,
               'notes': notes}, open(arguments.changes, 'w'), indent=1)

    # Pins of each branch: the new pins and, on an existing net, its tap
    with open(arguments.branches, 'w') as out:
        out.write('# Pins of each new branch, written by scripts/eco_held_map.py\n')
        for net, change in sorted(changed.items()):
            out.write(f'dict set changed_nets {{{net}}} 1\n')
            if not change['added']:
                continue
            pins = [f'{instance}/{pin}' for instance, pin in change['added']]
            if not change['new']:
                pins.append(f'{change["tap"][0]}/{change["tap"][1]}')
            out.write(f'dict set branch_pins {{{net}}} {{' + ' '.join('{' + pin + '}' for pin in pins) + '}\n')

    # Report
    print(f'eco_map: {len(used)} spare cells of {sum(len(cells) for cells in groups.values())} usable')
    for cell in sorted(used):
        print(f'  spare {cell} {layout.components[cell][0]} at {centre(cell)[0] / 1000:.1f}, '
              f'{centre(cell)[1] / 1000:.1f} um')
    for note in notes:
        print(f'eco_map: {note}')
    for label, length in lengths.items():
        print(f'eco_map: {label} spans {length:.0f} um')
    high = [net for net, change in changed.items() if change.get('high_shapes')]
    print(f'eco_map: {len(changed)} nets change, {len(new_nets)} of them new; '
          f'{len(high)} changed nets have shapes on Via3 or above: {" ".join(high) or "none"}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
