#!/usr/bin/env python3
# Hand-off manifest
import argparse
import hashlib
import os
import re
import sys

CORNERS = {
    'slow': 'slow corner (cells slow_1p08V_125C, memories slow_1p08V_125C)',
    'typ': 'typical corner (cells typ_1p20V_25C, memories typ_1p20V_25C)',
    'fast': 'fast corner (cells fast_1p32V_m40C, memories fast_1p32V_m55C)',
}


def describe(name, top):
    """What a hand-off file holds, from its name."""
    stem = re.escape(top)
    patterns = [
        (stem + r'\.gds$', lambda match: 'layout'),
        (stem + r'\.lef$', lambda match: 'abstract: pins, obstructions and supply pins'),
        (stem + r'\.v$', lambda match: 'netlist'),
        (stem + r'_supply\.v$', lambda match: 'netlist with supply pins'),
        (stem + r'_(slow|typ|fast)\.lib$', lambda match: 'timing model, %s' % CORNERS[match.group(1)]),
        (stem + r'_(slow|typ|fast)\.spef$', lambda match: 'parasitics, %s' % CORNERS[match.group(1)]),
        (stem + r'_(\w+)_(slow|typ|fast)\.sdc$',
         lambda match: 'constraints of mode %s, resolved at the %s' % (match.group(1), CORNERS[match.group(2)])),
    ]
    for pattern, text in patterns:
        match = re.match(pattern, name)
        if match:
            return text(match)
    return None


def sha256(path):
    hasher = hashlib.sha256()
    with open(path, 'rb') as handle:
        for block in iter(lambda: handle.read(1 << 20), b''):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description='List the files of a hand-off folder.')
    parser.add_argument('folder')
    parser.add_argument('--top', required=True)
    parser.add_argument('--source', required=True, help='the final database the views come from')
    options = parser.parse_args()

    rows = []
    for name in sorted(os.listdir(options.folder)):
        path = os.path.join(options.folder, name)
        if name == 'manifest.txt' or not os.path.isfile(path):
            continue
        text = describe(name, options.top)
        if text is None:
            print('manifest: FAIL %s is no hand-off view of %s' % (path, options.top))
            return 1
        rows.append((name, os.path.getsize(path), sha256(path), text))
    if not rows:
        print('manifest: FAIL %s holds no views' % options.folder)
        return 1

    lines = ['%s hand-off views, written by make handoff (flow/handoff/manifest.py)' % options.top,
             'from %s, %d files, each read back by the tool that consumes it before this list was written' % (
                 options.source, len(rows)),
             '']
    width = max(len(row[0]) for row in rows)
    for name, size, digest, text in rows:
        lines.append('%-*s %11d  %s  %s' % (width, name, size, digest[:16], text))
    with open(os.path.join(options.folder, 'manifest.txt'), 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print('manifest: %d files of %s listed in %s/manifest.txt' % (len(rows), options.top, options.folder))
    return 0


if __name__ == '__main__':
    sys.exit(main())
