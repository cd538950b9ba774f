#!/usr/bin/env python3
"""Traces the BW_FLOOR path of a bgs_top netlist from each lane's cfg_bw_floor pins back to
the register block and prints it as a table, with clock and scan chain of every stage.

usage: floor_path.py TOP_NETLIST SCAN_CHAINS_TSV LANE_NETLIST
"""
import csv
import re
import sys

OUTPUTS = {'Y', 'QN', 'Q', 'CON', 'SN', 'GCLK', 'H', 'L'}


def read_netlist(path):
    text = open(path).read()
    instances = {}
    for statement in re.finditer(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', text, re.S | re.M):
        cell, name, connections = statement.groups()
        if cell in ('module', 'input', 'output', 'wire', 'assign'):
            continue
        pins = {}
        for pin in re.finditer(r'\.(\w+)\s*\((.*?)\)\s*(?:,|$)', connections, re.S):
            pins[pin.group(1)] = [net.strip() for net in pin.group(2).strip().strip('{}').split(',')]
        instances[name.lstrip('\\')] = (cell, pins)
    drivers = {}
    loads = {}
    for name, (cell, pins) in instances.items():
        if cell == 'bgs_lane' or cell.startswith('fakeram'):
            for pin, nets in pins.items():
                for net in nets:
                    loads.setdefault(net, []).append((name, pin))
            continue
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUTS:
                    drivers[net] = name
                else:
                    loads.setdefault(net, []).append((name, pin))
    return instances, drivers, loads


def is_flop(cell):
    return cell.startswith('SDF') or 'DFF' in cell


# flops, ports and constants that reach a net through gates, and the gate count
def fan_in(instances, drivers, net):
    found = set()
    gates = 0
    seen = set()
    stack = [net]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        name = drivers.get(net)
        if name is None:
            found.add(net)
            continue
        cell, pins = instances[name]
        if is_flop(cell):
            found.add(name)
            continue
        gates += 1
        for pin, nets in pins.items():
            if pin not in OUTPUTS:
                stack.extend(nets)
    return found, gates


def main():
    top_path, chains_path, lane_path = sys.argv[1:4]
    instances, drivers, _ = read_netlist(top_path)
    chain = {}
    for row in csv.DictReader(open(chains_path), delimiter='\t'):
        chain[row['instance'].replace('\\', '')] = (row['chain'], row['position'])

    stages = [
        ('staged (software copy)', 'u_regs.staged[{k}]$_DFFE_PP_'),
        ('committed', 'u_regs.committed[{k}]$_DFFE_PP_'),
        ('send copy', 'u_regs.cfg_data[{k}]$_DFFE_PP_'),
        ('clk side of the handshake', 'u_link.cfg[{k}]$_DFFE_PP_'),
        ('lane copy', 'g_lane[{lane}].u_frame.frame_cfg[{bit}]$_DFFE_PP_'),
    ]
    print('.. list-table::\n   :header-rows: 1\n')
    print('   * - stage\n     - lane 0\n     - lane 1\n     - lane 2\n     - lane 3\n     - clock\n     - chain')
    checked = 0
    for label, pattern in stages:
        cells = []
        clocks = set()
        chains = set()
        for lane in range(4):
            names = [pattern.format(k=96 * lane + bit, lane=lane, bit=bit) for bit in (3, 2, 1, 0)]
            for name in names:
                if name not in instances:
                    sys.exit('missing register %s' % name)
                clocks.add(re.sub(r'^clknet_leaf_\d+_', '', instances[name][1]['CLK'][0]))
                chains.add(chain[name][0])
            first = names[0].replace('$_DFFE_PP_', '')
            cells.append('``%s`` to ``[%s]``' % (first, re.findall(r'\[(\d+)\]', names[3])[-1]))
        print('   * - %s' % label)
        for cell in cells:
            print('     - %s' % cell)
        print('     - %s\n     - %s' % (', '.join(sorted(clocks)), ', '.join(sorted(chains, key=int))))

    # each stage loads the one before, bit for bit, and the pins come from the lane copy
    for lane in range(4):
        pins = instances['u_lane%d' % lane][1]['cfg_bw_floor']
        for bit, net in zip((3, 2, 1, 0), pins):
            names = [pattern.format(k=96 * lane + bit, lane=lane, bit=bit) for _, pattern in reversed(stages)]
            sources, _ = fan_in(instances, drivers, net)
            if sources != {names[0]}:
                sys.exit('u_lane%d/cfg_bw_floor[%d] is driven from %s' % (lane, bit, sorted(sources)))
            for later, earlier in zip(names, names[1:]):
                sources, _ = fan_in(instances, drivers, instances[later][1]['D'][0])
                if earlier not in sources:
                    sys.exit('%s does not load %s' % (later, earlier))
                checked += 1
            sources, gates = fan_in(instances, drivers, instances[names[-1]][1]['D'][0])
            held = sorted(re.sub(r'\$_\w+$', '', source) for source in sources)
            print('\nu_lane%d/cfg_bw_floor[%d]: staged D from %s through %d gates' % (lane, bit, ', '.join(held), gates))
    print('\n%d stage-to-stage links found' % checked)

    lane_instances, _, lane_loads = read_netlist(lane_path)
    readers = [load for bit in range(4) for load in lane_loads.get('cfg_bw_floor[%d]' % bit, [])]
    print('lane netlist: %d loads on cfg_bw_floor[3:0]' % len(readers))


main()
