#!/usr/bin/env python3
"""Writes a faulty copy of a netlist, as a bad input for the own checks."""
import argparse
import re
import sys

INSTANCE = re.compile(r'^ (\w+) (\\\S+ |\w+) \((.*?)\);$', re.M | re.S)
PIN = re.compile(r'\.(\w+)\(([^()]*)\)')
OUTPUTS = {'X', 'Y', 'Q', 'Q_N', 'GCLK'}
PASS_THROUGH = re.compile(r'^sg13g2_(buf|inv|dlygate)')


def verilog_name(report_name):
    """Instance name of the chain report (odb, Tcl-escaped) as the netlist writes it."""
    name = report_name.strip('{}').replace('\\', '')
    return name if re.fullmatch(r'\w+', name) else '\\' + name + ' '


def shown(name):
    return name.strip().lstrip('\\')


def chain_flop(report, chain, position):
    for line in open(report):
        words = line.split()
        if words[:2] == ['chain', str(chain)]:
            flops = re.findall(r'\{[^}]*\}|\S+', line.split(None, 3)[3])
            return verilog_name(flops[position])
    sys.exit(f'netlist_fault: chain {chain} is not in {report}')


def find(text, name):
    for match in INSTANCE.finditer(text):
        if match.group(2) == name:
            return match
    sys.exit(f'netlist_fault: no instance {name.strip()}')


def replace_pin(text, match, pin, net):
    body = PIN.sub(lambda found: f'.{pin}({net})' if found.group(1) == pin else found.group(0), match.group(3))
    return text[:match.start(3)] + body + text[match.end(3):]


def swap_scan(text, args):
    first = chain_flop(args.chains, args.first_chain, args.first_position)
    second = chain_flop(args.chains, args.second_chain, args.second_position)
    first_net = dict(PIN.findall(find(text, first).group(3)))['SCD']
    second_net = dict(PIN.findall(find(text, second).group(3)))['SCD']
    text = replace_pin(text, find(text, first), 'SCD', second_net)
    text = replace_pin(text, find(text, second), 'SCD', first_net)
    print(f'netlist_fault: swapped the scan inputs of {shown(first)} and {shown(second)}')
    return text


def drop_reset(text, args):
    drivers = {}
    for match in INSTANCE.finditer(text):
        for pin, net in PIN.findall(match.group(3)):
            if pin in OUTPUTS:
                drivers[net.strip()] = match
    net = args.port
    for _ in range(32):
        match = drivers.get(net)
        if match is None:
            sys.exit(f'netlist_fault: nothing drives {net}')
        if not PASS_THROUGH.match(match.group(1)):
            break
        net = dict(PIN.findall(match.group(3)))['A'].strip()
    if 'RESET_B' not in dict(PIN.findall(match.group(3))):
        sys.exit(f'netlist_fault: {args.port} comes from {match.group(1)}, not a flop with a reset')
    print(f'netlist_fault: {shown(match.group(2))} drives {args.port}, its reset is tied off')
    return replace_pin(text, match, 'RESET_B', "1'b1")


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument('netlist')
parser.add_argument('out')
faults = parser.add_subparsers(dest='fault', required=True)
swap = faults.add_parser('swap-scan', help='swap the scan inputs of two chain positions')
swap.add_argument('chains', help='chain report of the stitching')
swap.add_argument('first_chain', type=int)
swap.add_argument('first_position', type=int)
swap.add_argument('second_chain', type=int)
swap.add_argument('second_position', type=int)
unreset = faults.add_parser('drop-reset', help='tie off the reset of the flop behind an output port')
unreset.add_argument('port')
args = parser.parse_args()

netlist = open(args.netlist).read()
netlist = swap_scan(netlist, args) if args.fault == 'swap-scan' else drop_reset(netlist, args)
open(args.out, 'w').write(netlist)
