#!/usr/bin/env python3

import argparse
import fnmatch
import sys
from pathlib import Path

CHECKS = {
    'lane': (('setup', 'setup'), ('hold', 'hold')),
    'top': (('setup', 'input setup'), ('hold', 'input hold'), ('setup', 'output late'), ('hold', 'output early')),
}


class Failure(Exception):
    pass


def read_table(path, held_column):
    """Rows of 'pin direction setup hold [held]' by pin."""
    if not path.is_file():
        raise Failure(f'missing file {path}')
    rows = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) < (5 if held_column else 4) or fields[1] not in ('input', 'output'):
            raise Failure(f'unparsed line {number} of {path}: {line!r}')
        values = []
        for text in fields[2:4]:
            try:
                values.append(None if text == 'none' else float(text))
            except ValueError:
                raise Failure(f'unparsed line {number} of {path}: {line!r}') from None
        if fields[0] in rows:
            raise Failure(f'{fields[0]} twice in {path}')
        rows[fields[0]] = {'direction': fields[1], 'setup': values[0], 'hold': values[1],
                           'held': fields[4].startswith('held') if held_column else False}
    if not rows:
        raise Failure(f'empty table {path}')
    return rows


def compare(kind, flat, view, optimistic, pessimistic, bounded=()):
    """Errors (view slack minus flat slack) by check, the bounded pins' flat
    setup slack, the untimed checks and the problems found."""
    problems = []
    errors = {label: [] for _, label in CHECKS[kind]}
    untimed = []
    limited = []
    bound_problems = [f'bounded pin {pattern} matches no pin' for pattern in bounded
                      if not any(pin == pattern or fnmatch.fnmatchcase(pin, pattern) for pin in flat)]
    for pin in sorted(set(flat) - set(view)):
        problems.append(f'{pin} is in the flat session only')
    for pin in sorted(set(view) - set(flat)):
        problems.append(f'{pin} is in the view session only')
    for pin in sorted(set(flat) & set(view)):
        direction = flat[pin]['direction']
        if view[pin]['direction'] != direction:
            problems.append(f'{pin} is an {direction} in the flat session and an {view[pin]["direction"]} on the view')
            continue
        # A bound without clock latency has no Liberty arc to match.
        if any(pin == pattern or fnmatch.fnmatchcase(pin, pattern) for pattern in bounded):
            flat_slack = flat[pin]['setup']
            if flat_slack is None:
                bound_problems.append(f'{pin}: bounded pin without a path in the flat session')
            elif flat_slack < 0:
                bound_problems.append(f'{pin}: bounded pin misses its bound by {-flat_slack:.1f} ps in the flat session')
            else:
                limited.append((flat_slack, pin))
            continue
        for check, label in CHECKS[kind]:
            if kind == 'top' and not label.startswith(direction):
                continue
            flat_slack, view_slack = flat[pin][check], view[pin][check]
            if flat_slack is None and view_slack is None:
                if kind == 'lane' and not view[pin]['held']:
                    problems.append(f'{pin} {label}: no path in either session, and the pin is not held')
                untimed.append(f'{pin} {label}')
                continue
            if flat_slack is None or view_slack is None:
                side = 'flat session' if view_slack is None else 'view session'
                problems.append(f'{pin} {label}: a path in the {side} only')
                continue
            error = view_slack - flat_slack
            errors[label].append((error, pin, flat_slack, view_slack))
            if error > optimistic:
                problems.append(f'{pin} {label}: view optimistic by {error:.1f} ps')
            elif error < -pessimistic:
                problems.append(f'{pin} {label}: view pessimistic by {-error:.1f} ps')
    if not any(errors.values()):
        problems.append('no pin with a path in both sessions')
    return errors, limited, untimed, bound_problems + problems


def worst_line(errors):
    """The most optimistic and the most pessimistic error of one check."""
    if not errors:
        return 'no pins'
    high = max(errors)
    low = min(errors)
    optimistic = f'{high[0]:+7.1f} ps {high[1]:<28}' if high[0] > 0 else f'{"none":<39}'
    pessimistic = f'{low[0]:+7.1f} ps {low[1]:<28}' if low[0] < 0 else f'{"none":<39}'
    return f'optimistic {optimistic} pessimistic {pessimistic} ({len(errors)} pins)'



def main():
    parser = argparse.ArgumentParser(description="Slack on Liberty views against slack on the flat layout")
    parser.add_argument('--kind', choices=CHECKS, required=True)
    parser.add_argument('--flat', type=Path, required=True)
    parser.add_argument('--view', type=Path, required=True)
    parser.add_argument('--other', type=Path, help='the view table with the other derate choice, reported only')
    parser.add_argument('--label', required=True)
    parser.add_argument('--optimistic', type=float, default=3.0)
    parser.add_argument('--pessimistic', type=float, default=15.0)
    parser.add_argument('--errors', type=Path, required=True)
    parser.add_argument('--bounded', default='',
                        help='pins, glob patterns allowed, that set_max_delay -ignore_clock_latency alone bounds')
    args = parser.parse_args()
    bounded = args.bounded.split()

    try:
        held_column = args.kind == 'lane'
        flat = read_table(args.flat, False)
        view = read_table(args.view, held_column)
        errors, limited, untimed, problems = compare(args.kind, flat, view, args.optimistic, args.pessimistic,
                                                     bounded)
        other = None
        if args.other:
            other, _, _, _ = compare(args.kind, flat, read_table(args.other, held_column),
                                     args.optimistic, args.pessimistic, bounded)
    except Failure as failure:
        print(f'ERROR: {args.label}: {failure}')
        print(f'{args.label}  FAIL')
        return 1

    with args.errors.open('w') as stream:
        for label, rows in errors.items():
            for error, pin, flat_slack, view_slack in sorted(rows):
                stream.write(f'{label:<12} {pin:<32} flat {flat_slack:9.2f}  view {view_slack:9.2f}  '
                             f'error {error:+8.2f}\n')
    for label, rows in errors.items():
        print(f'{args.label}  {label:<12} {worst_line(rows)}')
    if other is not None:
        for label, rows in other.items():
            print(f'{args.label}  {label:<12} {worst_line(rows)}  [other derate]')
    if limited:
        slack, pin = min(limited)
        print(f'{args.label}  bounded without clock latency, not compared: {len(limited)} pins, '
              f'least flat slack {slack:.1f} ps at {pin}')
    if untimed:
        print(f'{args.label}  untimed in both sessions: {len(untimed)}, first {", ".join(untimed[:4])}')
    for problem in problems[:10]:
        print(f'FAIL: {args.label}: {problem}')
    if len(problems) > 10:
        print(f'FAIL: {args.label}: {len(problems) - 10} more, see {args.errors}')
    print(f'{args.label}  {"FAIL" if problems else "PASS"}')
    return 1 if problems else 0


if __name__ == '__main__':
    sys.exit(main())
