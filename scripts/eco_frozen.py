#!/usr/bin/env python3
# =============================================================================
# eco_frozen.py : cells of an ECO patch into the frozen table
# =============================================================================

import argparse
import sys

BEGIN = '# Cells of the patch, written by scripts/eco_frozen.py'
END = '# End of the cells of the patch'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--patch', required=True)
    parser.add_argument('--config', required=True)
    parser.add_argument('--check', action='store_true', help='fail if the configuration differs')
    arguments = parser.parse_args()

    removed = []
    with open(arguments.patch) as stream:
        for line in stream:
            fields = line.rstrip('\n').split('\t')
            if fields[0] == 'remove':
                removed.append(fields[1])
    # Sign-off's placement and clock tree kinds count removed start cells,
    # and a listed name that matches no change fails, so the added cells
    # and the fillers that gave their sites stay out. Names are those of the
    # layout database, in TOML strings.
    names = sorted(removed)
    quoted = ['"' + name.replace('\\', '\\\\') + '"' for name in names]
    lines = [BEGIN]
    if quoted:
        lines.append('except = [')
        for start in range(0, len(quoted), 4):
            lines.append('  ' + ', '.join(quoted[start:start + 4]) + ',')
        lines.append(']')
    lines.append(END)

    with open(arguments.config) as stream:
        text = stream.read().split('\n')
    if BEGIN not in text or END not in text:
        print(f'FAIL eco_frozen: {arguments.config} has no place for the cells of the patch')
        return 1
    first, last = text.index(BEGIN), text.index(END)
    result = '\n'.join(text[:first] + lines + text[last + 1:])
    if arguments.check:
        if result != '\n'.join(text):
            print(f'FAIL eco_frozen: the frozen table of {arguments.config} does not list the cells of {arguments.patch}')
            return 1
        print(f'eco_frozen: {arguments.config} lists the {len(removed)} removed cells')
        return 0
    with open(arguments.config, 'w') as stream:
        stream.write(result)
    print(f'eco_frozen: {len(removed)} removed cells written to {arguments.config}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
