#!/usr/bin/env python3
"""Netlist nodes by function"""

import argparse
import random
import re
import sys

SEQUENTIAL = ('sdfrbp', 'dfrbp', 'dllrq', 'dlhq', 'slgcp', 'lgcp', 'RM_IHPSG13')


def sequential(cell):
    return any(kind in cell for kind in SEQUENTIAL)


def parse_liberty(path):
    """Return {cell: {output pin: function}} and {cell: [input pins]}"""
    functions, inputs = {}, {}
    cell = pin = direction = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            functions[cell], inputs[cell] = {}, []
            continue
        match = re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', line)
        if match and cell:
            pin = match.group(1)
            continue
        match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
        if match and cell and pin:
            direction = match.group(1)
            if direction == 'input':
                inputs[cell].append(pin)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin:
            functions[cell][pin] = match.group(1)
    return functions, inputs


def to_python(function):
    """Turn a Liberty function into a Python expression over pin names"""
    text = function.replace('!', ' ~ ').replace('*', ' & ').replace('+', ' | ')
    text = re.sub(r"\(([^()]*)\)'", r'(~(\1))', text)
    text = re.sub(r"(\w+)'", r'(~\1)', text)
    text = re.sub(r'\b([A-Za-z_]\w*)\b', r'p["\1"]', text)
    text = re.sub(r'(?<![\w"])1(?![\w"])', 'ALL', text)
    text = re.sub(r'(?<![\w"])0(?![\w"])', '0', text)
    return text.strip()


def parse_netlist(path):
    """Return instances as (cell, name, {pin: net}) and the ports"""
    text = open(path).read()
    body = text[text.index(');') + 2:]
    instances = []
    statement = re.compile(r'\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S)
    pin = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)')
    for chunk in body.split(';\n'):
        chunk = chunk.strip()
        if not chunk or chunk.startswith(('wire', 'input', 'output', 'assign', 'endmodule', '//')):
            continue
        match = statement.match(chunk + ';')
        if not match:
            continue
        cell, name, connections = match.groups()
        pins = {}
        for pin_name, net in pin.findall(connections):
            if net:
                pins[pin_name] = net.strip().lstrip('\\')
        instances.append((cell, name.lstrip('\\'), pins))
    assigns = re.findall(r'assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;', body)
    return instances, [(a.strip().lstrip('\\'), b.strip().lstrip('\\')) for a, b in assigns]


class Netlist:
    def __init__(self, netlist, liberty):
        self.functions, self.inputs = parse_liberty(liberty)
        self.instances, self.assigns = parse_netlist(netlist)
        self.driver = {}
        self.loads = {}
        for cell, name, pins in self.instances:
            outputs = self.functions.get(cell, {})
            for pin_name, net in pins.items():
                if pin_name in outputs or (sequential(cell) and pin_name in ('Q', 'Q_N', 'GCLK')) \
                        or cell.startswith('RM_IHPSG13') and pin_name.startswith('A_DOUT'):
                    self.driver[net] = (cell, name, pin_name)
                else:
                    self.loads.setdefault(net, []).append((cell, name, pin_name))

    def is_source(self, net):
        if net not in self.driver:
            return True
        cell = self.driver[net][0]
        return sequential(cell) or cell.startswith(('sg13g2_tie',))

    def cone(self, net, limit=100000):
        """Source nets and gates of the combinational cone of a net"""
        sources, gates, stack, seen = set(), [], [net], set()
        by_name = {name: (cell, pins) for cell, name, pins in self.instances}
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if self.is_source(current) and not self.driver.get(current, ('',))[0].startswith('sg13g2_tie'):
                sources.add(current)
                continue
            cell, name, _ = self.driver[current]
            gates.append(name)
            for pin_name, input_net in by_name[name][1].items():
                if pin_name in self.inputs.get(cell, []):
                    stack.append(input_net)
            if len(seen) > limit:
                break
        return sources, gates

    def simulate(self, stimulus, width):
        """Bit-parallel values of every net from the source values given"""
        everything = (1 << width) - 1
        values = {'1\'b0': 0, '1\'b1': everything}
        compiled = {}
        order = self.topological()
        for cell, name, pins in order:
            for output, function in self.functions.get(cell, {}).items():
                if output not in pins:
                    continue
                key = (cell, output)
                if key not in compiled:
                    compiled[key] = compile(to_python(function), key[0], 'eval')
                inputs = {}
                for pin_name in self.inputs.get(cell, []):
                    net = pins.get(pin_name)
                    if net is None:
                        inputs[pin_name] = 0
                    elif net in values:
                        inputs[pin_name] = values[net]
                    else:
                        inputs[pin_name] = stimulus(net)
                        values[net] = inputs[pin_name]
                values[pins[output]] = eval(compiled[key], {'ALL': everything}, {'p': inputs}) & everything
        return values

    def topological(self):
        if hasattr(self, '_order'):
            return self._order
        gates = [(cell, name, pins) for cell, name, pins in self.instances
                 if not sequential(cell) and self.functions.get(cell)
                 and not cell.startswith('sg13g2_tie')]
        produced = {}
        for index, (cell, name, pins) in enumerate(gates):
            for output in self.functions[cell]:
                if output in pins:
                    produced[pins[output]] = index
        state = [0] * len(gates)
        order = []
        sys.setrecursionlimit(100000)
        for start in range(len(gates)):
            if state[start]:
                continue
            stack = [(start, iter([pins.get(p) for p in self.inputs.get(gates[start][0], [])
                                   for pins in [gates[start][2]]]))]
            state[start] = 1
            while stack:
                index, pending = stack[-1]
                advanced = False
                for net in pending:
                    child = produced.get(net)
                    if child is not None and state[child] == 0:
                        state[child] = 1
                        cell, _, pins = gates[child]
                        stack.append((child, iter([pins.get(p) for p in self.inputs.get(cell, [])])))
                        advanced = True
                        break
                if not advanced:
                    state[index] = 2
                    order.append(gates[index])
                    stack.pop()
        self._order = order
        return order


def main():
    parser = argparse.ArgumentParser(description='Find netlist nets by their function of named sources')
    parser.add_argument('netlist')
    parser.add_argument('liberty')
    parser.add_argument('--cone', help='print the source nets of this net\'s cone')
    parser.add_argument('--queries', help='query file: Python lines calling query(), register() and port()')
    parser.add_argument('--out', help='table of the nets found, a line a net')
    parser.add_argument('--width', type=int, default=512)
    parser.add_argument('--seed', type=int, default=1)
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist, arguments.liberty)
    print(f'eco_nodes: {len(netlist.instances)} instances, {len(netlist.driver)} driven nets')
    if arguments.cone:
        sources, gates = netlist.cone(arguments.cone)
        print(f'eco_nodes: cone of {arguments.cone}: {len(gates)} gates, {len(sources)} sources')
        for source in sorted(sources):
            driver = netlist.driver[source][1] if source in netlist.driver else 'port'
            print(f'  source {source} driver {driver}')
    if not arguments.queries:
        return 0

    # Read the queries, with register outputs named by their instances
    outputs = {}
    for cell, name, pins in netlist.instances:
        if sequential(cell) and 'Q' in pins:
            outputs[name.split('$')[0]] = pins['Q']
    queries = []

    def register(name):
        if name not in outputs:
            raise SystemExit(f'eco_nodes: FAIL no register {name}')
        return outputs[name]

    def query(label, expression, biases=(), want='equal'):
        queries.append((label, expression, list(biases), want))

    exec(open(arguments.queries).read(), {'query': query, 'register': register, 'port': lambda name: name})

    # Give each bias group its own random half of the patterns
    width = arguments.width
    everything = (1 << width) - 1
    status = 0
    table = []
    for label, expression, biases, want in queries:
        generator = random.Random(f'{arguments.seed} {label}')
        # Each bias group takes its levels in a quarter of the patterns, and in a
        # further share each of its nets alone is flipped, so that a net that decodes
        # only part of the group differs from the query
        members = {}
        for net, level, group in biases:
            members.setdefault(group, []).append((net, level))
        order = list(range(width))
        forced = {}
        for group, nets in members.items():
            generator.shuffle(order)
            held = sum(1 << index for index in order[:width // 4])
            share = max(4, (width // 4) // len(nets))
            start = width // 4
            for net, level in nets:
                flipped = sum(1 << index for index in order[start:start + share])
                start += share
                forced[net] = (level, held, flipped)
            for net, level in nets:
                others = 0
                for other, _ in nets:
                    if other != net:
                        others |= forced[other][2]
                forced[net] = (level, held | others, forced[net][2])
        masks = {}

        def stimulus(net):
            if net not in masks:
                value = generator.getrandbits(width)
                if net in forced:
                    level, same, flipped = forced[net]
                    value = (value & ~same & ~flipped) | (same if level else 0) | (0 if level else flipped)
                masks[net] = value
            return masks[net]

        for net in forced:
            stimulus(net)
        values = netlist.simulate(stimulus, width)
        target = eval(expression, {'ALL': everything, 'v': stimulus}) & everything
        ones = bin(target).count('1')
        found = sorted(net for net, value in values.items() if value == target and net not in forced)
        inverted = sorted(net for net, value in values.items() if value == target ^ everything)
        print(f'eco_nodes: {label}: {ones} of {width} patterns true, {len(found)} equal nets, '
              f'{len(inverted)} inverted nets')
        for net in found:
            print(f'  equal {label} {net} driver {netlist.driver.get(net)}')
            table.append(f'{label} equal {net}')
        for net in inverted:
            print(f'  inverted {label} {net} driver {netlist.driver.get(net)}')
            table.append(f'{label} inverted {net}')
        if ones < width // 64 or ones > width - width // 64:
            print(f'eco_nodes: FAIL {label} is true in {ones} of {width} patterns, too few to tell nets apart')
            status = 1
        if want == 'optional' and not (found or inverted):
            print(f'eco_nodes: no net for {label}, which its parts stand in for')
        elif want != 'optional' and not {'equal': found, 'inverted': inverted, 'any': found + inverted}[want]:
            print(f'eco_nodes: FAIL no {want} net for {label}')
            status = 1
    if arguments.out:
        open(arguments.out, 'w').write('\n'.join(table) + '\n')
    print('eco_nodes: ' + ('FAIL' if status else 'PASS') + f', {len(queries)} queries')
    return status


if __name__ == '__main__':
    sys.exit(main())
