#!/usr/bin/env python3
# Stand-in top parasitics
import argparse
import collections
import re
import sys

OUTPUTS = {'Q', 'X', 'Y', 'L_HI', 'L_LO', 'in_ready', 'out_valid', 'out_data', 'out_tag', 'scan_out'}
BLOCK_WIDTHS = {'in_data': 32, 'in_tag': 6, 'out_data': 32, 'out_tag': 6, 'wt_data': 24, 'scan_in': 4, 'scan_out': 4}
SCALE = {'slow': 1.12, 'typ': 1.0, 'fast': 0.88}


def bits(expression, widths):
    expression = expression.strip()
    match = re.fullmatch(r'(\w+)\[(\d+)\]', expression)
    if match:
        return ['%s[%s]' % match.groups()]
    if widths.get(expression, 1) > 1:
        return ['%s[%d]' % (expression, index) for index in range(widths[expression])]
    return [expression]


def read_netlist(path):
    text = re.sub(r'//[^\n]*', '', open(path).read())
    design = re.search(r'\bmodule\s+(\w+)', text).group(1)
    widths = {}
    ports = {}
    for kind, msb, name in re.findall(r'\b(input|output|wire)\s+(?:\[(\d+):0\]\s+)?(\w+)\s*;', text):
        widths[name] = int(msb) + 1 if msb else 1
        if kind != 'wire':
            for bit in bits(name, widths):
                ports[bit] = 'I' if kind == 'input' else 'O'
    nets = collections.defaultdict(list)
    for bit, direction in ports.items():
        nets[bit].append(('*P', bit, direction))
    for cell, instance, body in re.findall(r'^\s*(\w+)\s+(\w+)\s*\((.*?)\);', text, re.M | re.S):
        if cell == 'module':
            continue
        for pin, expression in re.findall(r'\.(\w+)\s*\(([^)]*)\)', body):
            direction = 'O' if pin in OUTPUTS else 'I'
            pin_bits = bits(pin, BLOCK_WIDTHS) if cell == 'mltc_beam' else [pin]
            net_bits = bits(expression, widths)
            if len(pin_bits) != len(net_bits):
                sys.exit('standin_spef: %s.%s has %d bits against %d' % (instance, pin, len(pin_bits), len(net_bits)))
            for pin_bit, net_bit in zip(pin_bits, net_bits):
                nets[net_bit].append(('*I', '%s:%s' % (instance, pin_bit), direction))
    return design, ports, nets


def main():
    parser = argparse.ArgumentParser(description='Write lumped parasitics for the stand-in top.')
    parser.add_argument('netlist')
    parser.add_argument('spef')
    parser.add_argument('--corner', choices=sorted(SCALE), default='slow')
    options = parser.parse_args()

    design, ports, nets = read_netlist(options.netlist)
    print('standin_spef: %s, %d ports, %d nets, %s corner' % (design, len(ports), len(nets), options.corner))

    # write a star of one hub and a short resistor to every pin
    lines = ['*SPEF "ieee 1481-1999"', '*DESIGN "%s"' % design, '*DATE "none"', '*VENDOR "BOTEIN-MLTC tests"',
             '*PROGRAM "standin_spef.py"', '*VERSION "1"', '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"',
             '*DIVIDER /', '*DELIMITER :', '*BUS_DELIMITER []', '*T_UNIT 1 NS', '*C_UNIT %g PF' % SCALE[options.corner],
             '*R_UNIT 1 OHM', '*L_UNIT 1 HENRY', '', '*PORTS']
    lines += ['%s %s' % (bit, direction) for bit, direction in sorted(ports.items())]
    lines.append('')
    for net, connections in sorted(nets.items()):
        if len(connections) < 2:
            continue
        hub = '%s:1' % net
        hub_cap = 0.002 + 0.001 * len(connections)
        lines += ['*D_NET %s %.4f' % (net, hub_cap), '*CONN']
        lines += ['%s %s %s' % connection for connection in connections]
        lines += ['*CAP', '1 %s %.4f' % (hub, hub_cap), '*RES']
        for index, (_, node, _) in enumerate(connections, 1):
            lines.append('%d %s %s %.1f' % (index, hub, node, 20.0 + 5.0 * index))
        lines += ['*END', '']
    with open(options.spef, 'w') as handle:
        handle.write('\n'.join(lines))
    return 0


if __name__ == '__main__':
    sys.exit(main())
