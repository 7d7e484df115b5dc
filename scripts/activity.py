#!/usr/bin/env python3
"""Register activity from a toggle-coverage run of the testbench.

activity.py COVERAGE_DAT RTL_DIR

A register is a name on the left of a nonblocking assignment in the RTL. For each register the
report gives its flop count and the fraction of core cycles in which its busiest bit toggles,
which is a lower bound on the cycles in which the register changes. Modules with several
instances are summed over them. scripts/gate_duty.py reads the gated clocks from the same file.
"""
import collections
import os
import re
import sys

from gate_duty import toggle_points


def registers(rtl_dir):
    names = collections.defaultdict(set)
    for file in sorted(os.listdir(rtl_dir)):
        if not file.endswith('.sv'):
            continue
        module = file[:-3]
        for line in open(os.path.join(rtl_dir, file)):
            match = re.match(r'\s*(\w+)\s*(\[[^=]*\])?\s*<=', line)
            if match and match.group(1) not in ('if', 'assign'):
                names[module].add(match.group(1))
    return names


def main():
    coverage, rtl_dir = sys.argv[1], sys.argv[2]
    names = registers(rtl_dir)
    toggles = collections.defaultdict(lambda: collections.defaultdict(int))
    cycles = None
    for fields, count in toggle_points(coverage):
        module = re.sub(r'__.*', '', fields['page'].split('/', 1)[1])
        signal, _, direction = fields['o'].rpartition(':')
        base = re.match(r'\w+', signal).group(0)
        if module == 'khoper_eq' and signal == 'clk_core' and direction == '0->1':
            cycles = count
        if base in names.get(module, ()):
            toggles[(module, base)][signal] += count
    if not cycles:
        sys.exit('activity: no clk_core toggles in ' + coverage)

    print(f'core cycles {cycles}')
    print()
    print(f'{"unit":14s} {"register":24s} {"flops":>6s} {"busiest bit":>12s} {"mean bit":>9s}')
    for (module, base), bits in sorted(toggles.items(), key=lambda x: (x[0][0], -len(x[1]))):
        busiest = max(bits.values()) / cycles
        mean = sum(bits.values()) / len(bits) / cycles
        print(f'{module:14s} {base:24s} {len(bits):6d} {busiest:12.4f} {mean:9.4f}')


if __name__ == '__main__':
    main()
