#!/usr/bin/env python3
import re
import sys


def flow_slacks(path):
    slacks = {}
    row = re.compile(r'^(\S+) \((\S+)\)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)$')
    for number, line in enumerate(open(path), 1):
        line = line.rstrip()
        if not line or line.startswith(('max_delay/setup group', 'Endpoint', '---', 'Required', ' ')):
            continue
        match = row.match(line)
        if not match:
            sys.exit(f'{path}:{number}: unparsed line: {line}')
        slacks.setdefault(match.group(1), float(match.group(5)))
    if not slacks:
        sys.exit(f'{path}: no endpoint found')
    return slacks


def signoff_slacks(path):
    slacks = []
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip('\n').split('\t')
        if fields[0] != 'slack' or fields[1] != 'max':
            continue
        if len(fields) < 6:
            sys.exit(f'{path}:{number}: unparsed slack line')
        slacks.append((float(fields[4]), fields[5]))
    if not slacks:
        sys.exit(f'{path}: no setup slack found')
    return sorted(slacks)


def main():
    if len(sys.argv) != 4:
        sys.exit('usage: endpoint_table.py FLOW_ENDPOINTS.rpt SIGNOFF_STA.tsv COUNT')
    flow = flow_slacks(sys.argv[1])
    worst = signoff_slacks(sys.argv[2])[:int(sys.argv[3])]
    print('.. list-table::\n   :header-rows: 1\n')
    print('   * - endpoint\n     - sign-off (ns)\n     - flow (ns)\n     - difference (ns)')
    missing = 0
    for slack, endpoint in worst:
        if endpoint in flow:
            own = f'{flow[endpoint]:+.3f}'
            difference = f'{flow[endpoint] - slack:+.3f}'
        else:
            own = difference = 'not in the flow report'
            missing += 1
        print(f'   * - ``{endpoint}``\n     - {slack:+.3f}\n     - {own}\n     - {difference}')
    if missing:
        sys.exit(f'{missing} of the worst endpoints are missing from {sys.argv[1]}')


if __name__ == '__main__':
    main()
