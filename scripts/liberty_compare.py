"""Largest difference between the timing tables of two Liberty models of one block"""

import argparse
import re
import sys

PIN = re.compile(r'^\s*pin\("?([^")]+)"?\)')
RELATED = re.compile(r'related_pin\s*:\s*"?([^";]+)"?')
KIND = re.compile(r'timing_type\s*:\s*"?([^";]+)"?')
TABLE = re.compile(r'^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)')
VALUES = re.compile(r'values\((.*)\)')


def tables(path):
    found = {}
    pin = related = kind = table = None
    values = ''
    with open(path) as lines:
        for line in lines:
            if PIN.match(line):
                pin = PIN.match(line).group(1)
            if RELATED.search(line):
                related = RELATED.search(line).group(1)
            if KIND.search(line):
                kind = KIND.search(line).group(1)
            if TABLE.match(line):
                table = TABLE.match(line).group(1)
                values = ''
            if table and 'values' in line:
                values = line
            elif table and values and not values.rstrip().endswith(';'):
                values += line
            if table and values.rstrip().endswith(';'):
                numbers = [float(number) for number in re.findall(r'-?[0-9.]+(?:e-?[0-9]+)?', VALUES.search(values.replace('\\\n', '')).group(1))]
                found[(pin, related, kind, table)] = numbers
                table = None
                values = ''
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('before')
    parser.add_argument('after')
    parser.add_argument('--top', type=int, default=5)
    args = parser.parse_args()
    before = tables(args.before)
    after = tables(args.after)
    if not before or set(before) != set(after):
        sys.exit(f'the models have different arcs: {len(before)} and {len(after)}, '
                 f'{len(set(before) ^ set(after))} not in both')
    differences = []
    for key, numbers in before.items():
        other = after[key]
        if len(other) != len(numbers):
            sys.exit(f'table {key} has {len(numbers)} and {len(other)} values')
        signed = max((b - a for a, b in zip(numbers, other)), key=abs)
        if signed != 0:
            differences.append((abs(signed), signed, key))
    differences.sort(reverse=True)
    print(f'{len(before)} tables, {len(differences)} differ')
    for _, signed, (pin, related, kind, table) in differences[:args.top]:
        print(f'  {signed:+8.3f}  {pin} from {related}, {kind} {table}')


if __name__ == '__main__':
    main()
