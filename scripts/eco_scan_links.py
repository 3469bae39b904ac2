#!/usr/bin/env python3
"""Compare the scan links of the released flops in two final netlists.

For every scan flop present in both netlists, the scan data input is traced
back through buffers, inverters and delay cells to the flop that sources it.
The report counts links whose net changed, whether the source flop is the
same, and, of those with the same source, how many reached the scan input
through buffers or inverters in the first netlist and come straight off the
source flop's Q in the second, which puts the scan input's load on the
flop's functional output net.

Exit status 0 with a report; 1 when a netlist holds no scan flop or no flop
is common to both, so that a wrong input never reads as a clean result.
"""
import argparse
import re
import sys

CELL = re.compile(r'\n\s*(sg13g2_\w+)\s+(\S+)\s*\(([^;]*);')
PIN = re.compile(r'\.(\w+)\(([^()]*)\)')
PASS_THROUGH = ('sg13g2_buf', 'sg13g2_inv', 'sg13g2_dlygate')


def load(path):
    text = open(path).read()
    scan_in, drivers = {}, {}
    for cell, inst, body in CELL.findall(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        if 'SCD' in pins:
            scan_in[inst] = pins['SCD']
        for out in ('Q', 'X', 'Y'):
            if out in pins:
                drivers[pins[out]] = (cell, inst, pins.get('A'))
    return scan_in, drivers


def source(net, drivers):
    """Source of a net, a flop or a net that no standard cell drives (a port
    or a macro output), and the number of buffers or inverters on the way."""
    hops = 0
    while hops < 64:
        if net not in drivers:
            return 'net ' + net, hops
        cell, inst, data = drivers[net]
        if cell.startswith('sg13g2_sdf'):
            return inst, hops
        if not cell.startswith(PASS_THROUGH) or data is None:
            return inst, hops
        net, hops = data, hops + 1
    return None, hops


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('released', help='final netlist of the released layout')
    parser.add_argument('changed', help='final netlist of the changed layout')
    parser.add_argument('--examples', type=int, default=5)
    args = parser.parse_args()

    old_in, old_drivers = load(args.released)
    new_in, new_drivers = load(args.changed)
    if not old_in or not new_in:
        print('FAIL a netlist holds no scan flop')
        return 1
    common = [inst for inst in old_in if inst in new_in]
    if not common:
        print('FAIL no scan flop is common to both netlists')
        return 1
    changed = [inst for inst in common if old_in[inst] != new_in[inst]]
    same, moved, now_direct = [], [], []
    for inst in changed:
        old_source, old_hops = source(old_in[inst], old_drivers)
        new_source, new_hops = source(new_in[inst], new_drivers)
        if old_source is None or new_source is None:
            print(f'FAIL scan input of {inst} traced through a loop of buffers')
            return 1
        if old_source == new_source:
            same.append(inst)
            if old_hops > 0 and new_hops == 0:
                now_direct.append((inst, new_source, old_hops))
        else:
            moved.append(inst)
    print(f'scan flops in both netlists {len(common)}, scan input net changed {len(changed)}')
    print(f'  same source flop {len(same)}, new source flop {len(moved)}')
    print(f'  same source, released through buffers or inverters, now straight off Q: {len(now_direct)}')
    for inst, src, hops in now_direct[:args.examples]:
        print(f'    {inst} from {src} (released through {hops})')
    return 0


if __name__ == '__main__':
    sys.exit(main())
