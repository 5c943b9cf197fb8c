#!/usr/bin/env python3
"""Survivors of sign-off's mutant draw, each of which must be covered by a proof or a test of our own."""

import argparse
import json
import re
import sys


class Refused(Exception):
    pass


def read_draw(path):
    try:
        with open(path) as source:
            report = json.load(source)
    except (OSError, ValueError) as error:
        raise Refused(f'no readable report {path}: {error}')
    check = report.get('checks', {}).get('mutants')
    if not check:
        raise Refused(f'{path} has no mutants check, so the draw is unknown')
    if check.get('status') not in ('pass', 'fail'):
        raise Refused(f'{path}: the mutants check did not run to a verdict ({check.get("status")})')

    # Each kind's count of mutants that the benches missed, against the
    # survivors that the notes name
    missed = {}
    for item in check.get('items', []):
        match = re.search(r'(\d+) of (\d+) caught', item.get('text', ''))
        if not match:
            raise Refused(f'{path}: unread mutants item {item.get("name")}: {item.get("text")}')
        missed[item['name']] = int(match.group(2)) - int(match.group(1))
    if not missed:
        raise Refused(f'{path}: the mutants check lists no kind of mutant')
    survivors = {}
    for note in check.get('notes', []):
        match = re.match(r'survivor (\d+) \((\w+)\): (.*)$', note)
        if match:
            survivors[int(match.group(1))] = (match.group(2), match.group(3))
    for kind, count in sorted(missed.items()):
        named = sum(1 for survivor_kind, _ in survivors.values() if survivor_kind == kind)
        if named != count:
            raise Refused(f'{path}: {count} {kind} mutants missed, {named} named as survivors')
    return check, missed, survivors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('report', help="sign-off's report.json of the top")
    parser.add_argument('--covered', type=int, action='append', default=[], metavar='MUTANT',
                        help='a mutant that a proof or a directed test of ours covers')
    arguments = parser.parse_args()

    try:
        check, missed, survivors = read_draw(arguments.report)
    except Refused as refusal:
        print(f'FAIL  {refusal}')
        print('mutant survivors: FAIL, the check could not run')
        sys.exit(2)

    print(f'draw  {arguments.report}: ' + ', '.join(item['text'].split(';')[0] for item in check['items']))
    uncovered = 0
    for number, (kind, text) in sorted(survivors.items()):
        if number in arguments.covered:
            print(f'pass  survivor {number} ({kind}) is covered: {text}')
        else:
            uncovered += 1
            print(f'FAIL  survivor {number} ({kind}) has no proof or test: {text}')
    for number in sorted(set(arguments.covered) - set(survivors)):
        print(f'note  mutant {number} is covered here but is not a survivor of this draw')
    if uncovered:
        print(f'mutant survivors: FAIL, {uncovered} of {len(survivors)} not covered')
        sys.exit(1)
    if survivors:
        print(f'mutant survivors: pass, {len(survivors)} survivors, each covered')
    else:
        print('mutant survivors: pass, the draw left none')


if __name__ == '__main__':
    main()
