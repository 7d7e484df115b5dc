#!/usr/bin/env python3
"""Copy of a SPEF with one load cut off its net: in the first net with three
or more connections, every resistor that touches its last load is dropped, so
that load no longer reaches the driver. cut_spef_load.py IN OUT"""
import re
import sys

source, target = sys.argv[1:3]
lines = open(source).read().split('\n')
out = []
cut = None
net_lines = []
in_net = False
for line in lines:
    if line.startswith('*D_NET'):
        in_net = True
        net_lines = [line]
        continue
    if in_net:
        net_lines.append(line)
        if line.startswith('*END'):
            in_net = False
            loads = [l.split()[1] for l in net_lines if l.startswith('*I ') and l.split()[2] == 'I']
            if cut is None and len(loads) >= 2 and any(l.startswith('*RES') for l in net_lines):
                cut = loads[-1]
                kept = []
                section = None
                for l in net_lines:
                    if l.startswith('*'):
                        section = l.split()[0]
                    if section == '*RES' and re.match(r'^\d+ ', l) and cut in l.split()[1:3]:
                        continue
                    kept.append(l)
                net_lines = kept
            out.extend(net_lines)
        continue
    out.append(line)
if cut is None:
    sys.exit('cut_spef_load: no net with two loads and resistors')
open(target, 'w').write('\n'.join(out))
print(f'cut_spef_load: {cut} cut off its net')
