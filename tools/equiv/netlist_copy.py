#!/usr/bin/env python3
"""Netlist copy for the equivalence job."""

import argparse
import re
import sys


def drop_ports(text, top, ports):
    header = re.search(r'module\s+' + re.escape(top) + r'\s*\((.*?)\);', text, re.S)
    if not header:
        sys.exit('netlist_copy: no module ' + top)
    names = [name.strip() for name in header.group(1).split(',')]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit('netlist_copy: no port ' + ' '.join(missing))
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ',\n    '.join(kept) + text[header.end(1):]

    # Keep each dropped output as an internal wire, so that its drivers stay
    for port in ports:
        declaration = re.compile(r'^(\s*)output(\s+(\[[^\]]*\]\s*)?' + re.escape(port) + r'\s*;)', re.M)
        text, count = declaration.subn(r'\1wire\2', text)
        if count != 1:
            sys.exit('netlist_copy: %s is not one output' % port)
    return text


def drop_empty_cells(text, patterns):
    # Fill, decap and tap cells have no pins in the netlist and no Liberty model
    empty = re.compile(r'^\s*(' + '|'.join(patterns) + r')\s+\S+\s*\(\s*\)\s*;\s*\n', re.M)
    return empty.subn('', text)


def swap_pins(text, register, first, second):
    # Find the register by its RTL name, without the escape and the cell suffix of synthesis
    instance = re.compile(r'^\s*(\w+)\s+\\?' + re.escape(register) + r'(\$\S*)?\s+\((.*?)\);', re.M | re.S)
    connection = re.compile(r'\.(\w+)\(\s*([^()]*?)\s*\)')
    match = instance.search(text)
    if not match:
        sys.exit('netlist_copy: no register ' + register)
    pins = dict(connection.findall(match.group(3)))
    if pins.get(first) is None or pins.get(second) is None or pins[first] == pins[second]:
        sys.exit('netlist_copy: %s has no pins %s and %s on different nets' % (register, first, second))
    swapped = {first: pins[second], second: pins[first]}
    body = connection.sub(lambda pin: '.%s(%s)' % (pin.group(1), swapped.get(pin.group(1), pin.group(2))),
                          match.group(3))
    print('netlist_copy: swapped %s (%s) and %s (%s) of %s %s' %
          (first, pins[first], second, pins[second], match.group(1), register))
    return text[:match.start(3)] + body + text[match.end(3):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--top', required=True)
    parser.add_argument('--remove-port', action='append', default=[])
    parser.add_argument('--remove-empty', action='append', default=[])
    parser.add_argument('--swap', nargs=3, metavar=('REGISTER', 'PIN', 'PIN'))
    parser.add_argument('netlist')
    parser.add_argument('copy')
    options = parser.parse_args()

    text = open(options.netlist).read()
    text = drop_ports(text, options.top, options.remove_port)
    removed = 0
    if options.remove_empty:
        text, removed = drop_empty_cells(text, options.remove_empty)
    if options.swap:
        text = swap_pins(text, *options.swap)
    open(options.copy, 'w').write(text)
    print('netlist_copy: %s without ports %s and %d empty cells' %
          (options.copy, ' '.join(options.remove_port) or 'none', removed))


main()
