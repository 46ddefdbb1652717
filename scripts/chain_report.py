#!/usr/bin/env python3
"""Scan chain report of a routed DEF"""

import argparse
import re
import sys

from eco_def import Def, escape, read_lef

PASSING = ('sg13g2_buf', 'sg13g2_dlygate', 'sg13g2_inv')


def main():
    parser = argparse.ArgumentParser(description='Trace the scan chains of a DEF from scan_in to scan_out')
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--reference', required=True, help='chain report of the start layout, for the clocks')
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    layout = Def(arguments.def_path)
    macros = read_lef(arguments.lef)
    loads = {}
    net_of = {}
    for net in layout.order:
        for instance, pin in layout.connections(net):
            net_of[(instance, pin)] = net
            if instance == 'PIN':
                continue
            master = layout.components[instance][0]
            if macros.get(master, {}).get('pins', {}).get(pin, ['INPUT'])[0] == 'INPUT':
                loads.setdefault(net, []).append((instance, pin))

    # Each reference chain's clock, by its first flip-flop
    clocks = {}
    for line in open(arguments.reference):
        words = line.split()
        if words[:1] == ['chain']:
            clocks[int(words[1])] = words[2]

    def output_of(instance):
        pins = macros[layout.components[instance][0]]['pins']
        return net_of.get((instance, [pin for pin in pins if pins[pin][0] == 'OUTPUT'][0]))

    def follow(net):
        """The next flip-flop's scan input, or the scan output port, behind buffers and inverter pairs"""
        frontier = [(net, False)]
        for _ in range(40):
            found = []
            for current, inverted in frontier:
                for instance, pin in layout.connections(current):
                    if instance == 'PIN' and pin.startswith('scan_out') and not inverted:
                        return ('PIN', pin), inverted
                for instance, pin in loads.get(current, []):
                    master = layout.components[instance][0]
                    if pin == 'SCD' and master.startswith('sg13g2_sdfrbpq') and not inverted:
                        return (instance, pin), inverted
                    if pin == 'A' and master.startswith(PASSING):
                        found.append((output_of(instance), inverted ^ master.startswith('sg13g2_inv')))
            if not found:
                return None, False
            frontier = found
        return None, False

    lines = []
    status = 0
    for index in sorted(clocks):
        net = net_of.get(('PIN', f'scan_in[{index}]'))
        members = []
        end = None
        while net is not None:
            target, inverted = follow(net)
            if target is None or inverted:
                print(f'chain_report: FAIL chain {index} breaks after {len(members)} flip-flops')
                status = 1
                break
            if target[0] == 'PIN':
                end = target[1]
                break
            members.append(target[0])
            if len(members) > 100000:
                break
            net = net_of.get((target[0], 'Q'))
        if end != f'scan_out[{index}]':
            print(f'chain_report: FAIL chain {index} from scan_in[{index}] ends at {end}')
            status = 1
            continue
        lines.append(f'chain {index} {clocks[index]} {len(members)} {escape(members[0])} {escape(members[-1])}')
        print(f'chain_report: chain {index} on {clocks[index]}: {len(members)} flip-flops')
    open(arguments.out, 'w').write('\n'.join(lines) + '\n')
    return status


if __name__ == '__main__':
    sys.exit(main())
