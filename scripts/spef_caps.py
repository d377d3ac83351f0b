#!/usr/bin/env python3
"""Compare the total capacitance of each net in two SPEF files.

Usage: spef_caps.py FIRST.spef SECOND.spef

Prints, over the nets that both files hold with at least 0.01 fF in the
second, the ratio first / second of each net's total capacitance (mean,
median, 10th and 90th percentile) and of the sums, for all nets and for
the clock nets (names that contain 'clk' or 'clock'). Used to compare the
flow's extraction with sign-off's on one layout.
"""
import statistics
import sys

MIN_CAP_PF = 1e-5


def read_caps(path):
    """Net name -> total capacitance in pF, from *D_NET lines."""
    names = {}
    caps = {}
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith('*NAME_MAP'):
                section = 'map'
                continue
            if line.startswith('*D_NET'):
                section = 'nets'
                fields = line.split()
                if len(fields) != 3:
                    raise ValueError(f'{path}: unparsed line: {line.strip()}')
                key = fields[1]
                caps[names.get(key, key)] = float(fields[2])
                continue
            if section == 'map' and line.startswith('*') and not line.startswith('*PORTS'):
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1]
    if not caps:
        raise ValueError(f'{path}: no *D_NET line')
    return caps


def summary(label, first, second, nets):
    if not nets:
        raise ValueError(f'no common net in class {label}')
    ratios = sorted(first[n] / second[n] for n in nets)
    count = len(ratios)
    total_first = sum(first[n] for n in nets)
    total_second = sum(second[n] for n in nets)
    print(f'{label}: {count} nets; ratio mean {statistics.mean(ratios):.4f}, '
          f'median {statistics.median(ratios):.4f}, '
          f'p10 {ratios[count // 10]:.4f}, p90 {ratios[9 * count // 10]:.4f}; '
          f'sums {total_first:.3f} pF and {total_second:.3f} pF, '
          f'ratio {total_first / total_second:.4f}')


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    first = read_caps(sys.argv[1])
    second = read_caps(sys.argv[2])
    common = [n for n in first if n in second and second[n] >= MIN_CAP_PF]
    clocks = [n for n in common if 'clk' in n or 'clock' in n]
    print(f'nets: {len(first)} in the first file, {len(second)} in the second, '
          f'{len(common)} compared')
    summary('all nets', first, second, common)
    summary('clock nets', first, second, clocks)


if __name__ == '__main__':
    main()
