#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SOURCE = re.compile(r'^\s*source\s+(\S+)\s*(;\s*#.*)?$')


def statements(lines):
    # A backslash at the end of a line continues the command.
    statement = []
    for line in lines:
        statement.append(line)
        if not line.rstrip('\n').endswith('\\'):
            yield statement
            statement = []
    if statement:
        yield statement


def flatten(path, root, drop, out, dropped, chain):
    if path in chain:
        raise SystemExit(f'flatten_sdc: {path} sources itself through {" -> ".join(map(str, chain))}')
    try:
        text = path.read_text()
    except OSError as error:
        raise SystemExit(f'flatten_sdc: cannot read {path}: {error}')
    out.append(f'# from {path.relative_to(root) if path.is_relative_to(root) else path}\n')
    for statement in statements(text.splitlines(keepends=True)):
        first = statement[0]
        words = first.split()
        match = SOURCE.match(first)
        if match and len(statement) == 1 and not Path(match.group(1)).is_absolute():
            flatten((root / match.group(1)).resolve(), root, drop, out, dropped, chain + [path])
            continue
        if words and words[0] in drop:
            dropped.append(f'{path.name}: {first.strip()}')
            continue
        out.extend(statement)
    if out and not out[-1].endswith('\n'):
        out[-1] += '\n'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('sdc')
    parser.add_argument('output')
    parser.add_argument('--root', default='.')
    parser.add_argument('--drop', action='append', default=[],
                        help='leave out every command of this name')
    args = parser.parse_args()

    root = Path(args.root).resolve()
    lines = [f'# Flattened from {args.sdc} by flow/views/flatten_sdc.py; do not edit\n']
    dropped = []
    flatten((root / args.sdc).resolve(), root, set(args.drop), lines, dropped, [])

    # A dropped command that stays behind inside a block would pass unseen.
    text = ''.join(lines)
    for name in args.drop:
        if re.search(rf'(^|[\s\[{{;]){re.escape(name)}\b', '\n'.join(
                line for line in text.splitlines() if not line.lstrip().startswith('#'))):
            sys.exit(f'flatten_sdc: {name} is still in {args.output}, in a form that is not a plain command')
    for line in text.splitlines():
        match = SOURCE.match(line)
        if match and not Path(match.group(1)).is_absolute():
            sys.exit(f'flatten_sdc: {args.output} still sources {match.group(1)}')

    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(text)
    for entry in dropped:
        print(f'flatten_sdc: left out {entry}')
    print(f'flatten_sdc: {args.output} from {args.sdc}, {len(dropped)} commands left out')


if __name__ == '__main__':
    main()
