# Flat power against the sign-off power check
import argparse
import json
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flat_power import CLASSES, CLASS_NAMES, unit_of  # noqa: E402

SIGNOFF_CLASSES = {'clock': 'clock_power_mw', 'registers': 'sequential_power_mw',
                   'combinational': 'combinational_power_mw', 'macros': 'macro_power_mw',
                   'leakage': 'leakage_power_mw'}


class CompareError(Exception):
    pass


def say(message):
    print('flat_compare: %s' % message, flush=True)


# Figures, power by unit and window of one sign-off power run
def signoff_run(folder):
    report = os.path.join(folder, 'report.json')
    table = os.path.join(folder, 'power', 'instances.tsv')
    for path in (report, table):
        if not os.path.isfile(path):
            raise CompareError('sign-off result %s is missing' % path)
    with open(report) as handle:
        text = handle.read()
    figures = json.loads(text).get('figures', {})
    for key in ['power_mw'] + list(SIGNOFF_CLASSES.values()):
        if key not in figures:
            raise CompareError('%s gives no %s' % (report, key))
    counted = re.search(r'counted from (\S+) to (\S+) ns', text)
    units = defaultdict(float)
    copies = []
    with open(table) as handle:
        if handle.readline().split('\t')[:2] != ['instance', 'cell']:
            raise CompareError('%s has no header' % table)
        for line in handle:
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 6:
                raise CompareError('unparsed line in %s: %s' % (table, line.strip()))
            name = fields[0].replace('\\', '')
            units[unit_of(name, fields[1])] += 1e3 * sum(float(value) for value in fields[2:5])
            if fields[1] == 'mltc_beam':
                copies.append(name)

    # The fixed figure of each partition copy is in the total and not in the instance table, so share the rest out.
    fixed = figures['power_mw'] - sum(units.values())
    for copy in copies:
        units[copy] += fixed / len(copies)
    window = (float(counted.group(1)), float(counted.group(2))) if counted else None
    return figures, units, window, (fixed / len(copies) if copies else 0.0)


def change(flat, signoff):
    if signoff == 0:
        return 0.0 if flat == 0 else float('inf')
    return 100.0 * (flat - signoff) / signoff


def main():
    parser = argparse.ArgumentParser(description='Compare the flat power of each window with its sign-off run.')
    parser.add_argument('summary', help='summary.json of make power-flat-top')
    parser.add_argument('--signoff', action='append', required=True, metavar='WINDOW=FOLDER')
    parser.add_argument('--partition', action='append', default=[], metavar='WINDOW=FOLDER',
                        help="the partition's own sign-off power run whose figure the top's run counts for each copy")
    parser.add_argument('--tolerance', type=float, default=2.0, help='difference to trace, in percent')
    parser.add_argument('--out', required=True)
    options = parser.parse_args()

    lines = []
    failures = []
    try:
        if not os.path.isfile(options.summary):
            raise CompareError('%s is missing' % options.summary)
        with open(options.summary) as handle:
            summary = json.load(handle)
        if summary.get('verdict') != 'PASS':
            raise CompareError('the flat reading in %s did not pass' % options.summary)
        flag = lambda value: '  over %g%%' % options.tolerance if abs(value) > options.tolerance else ''
        partitions = dict(item.partition('=')[::2] for item in options.partition)

        for item in options.signoff:
            name, _, folder = item.partition('=')
            if name not in summary['windows']:
                failures.append('window %s is not in %s' % (name, options.summary))
                continue
            flat = summary['windows'][name]
            try:
                figures, units, window, copy_mw = signoff_run(folder)
            except CompareError as error:
                failures.append('window %s: %s' % (name, error))
                continue

            # totals and the window itself
            total = change(flat['power_mw'], figures['power_mw'])
            lines.append('window %s: flat %.3f mW, sign-off %.3f mW (%s), %+.2f%%%s' % (
                name, flat['power_mw'], figures['power_mw'], folder, total, flag(total)))
            if window:
                lines.append('  sign-off counts %.0f to %.0f ns, the flat reading %.3f to %s ns' % (
                    window[0], window[1], flat['from_ns'],
                    '%.3f' % flat['to_ns'] if flat['to_ns'] is not None else 'the end'))
                if abs(window[0] - flat['from_ns']) > 1.0 or \
                        (flat['to_ns'] is not None and abs(window[1] - flat['to_ns']) > 1.0):
                    failures.append('window %s: the sign-off run counts another window' % name)
            lines.append('  sign-off counts each partition copy at %.3f mW' % copy_mw)

            # by class, the top's own cells alone, since sign-off counts each copy as one macro
            # The sign-off class figures hold each class's leakage as well, so the flat ones do here too, and the
            # leakage line is the sum over all classes.
            copies = sorted(part for part in flat['parts_mw'] if part != 'top')
            for key in CLASSES + ('leakage',):
                signoff = figures[SIGNOFF_CLASSES[key]] - (len(copies) * copy_mw if key == 'macros' else 0.0)
                ours = (flat['part_totals_mw']['top'] if key != 'leakage' else flat['parts_mw']['top']).get(key, 0.0)
                value = change(ours, signoff)
                lines.append('  top class %-18s flat %9.3f  sign-off %9.3f mW  %+8.2f%%%s' % (
                    CLASS_NAMES[key], ours, signoff, value, flag(value)))

            # each copy by class against the partition's own run
            if name in partitions:
                own = signoff_run(partitions[name])[0]
                lines.append("  partition's own run (%s): %.3f mW" % (partitions[name], own['power_mw']))
                for key in CLASSES + ('leakage',):
                    theirs = own[SIGNOFF_CLASSES[key]]
                    table = flat['part_totals_mw'] if key != 'leakage' else flat['parts_mw']
                    row = ', '.join('%s %.3f (%+.1f%%)' % (copy, table[copy].get(key, 0.0),
                                                           change(table[copy].get(key, 0.0), theirs))
                                    for copy in copies)
                    lines.append('  copy class %-18s own run %9.3f mW, flat %s' % (CLASS_NAMES[key], theirs, row))

            # by unit
            for unit in sorted(set(units) | set(flat['units_mw']), key=lambda unit: -flat['units_mw'].get(unit, 0.0)):
                ours, theirs = flat['units_mw'].get(unit, 0.0), units.get(unit, 0.0)
                value = change(ours, theirs)
                lines.append('  unit  %-34s flat %9.3f  sign-off %9.3f mW  %+8.2f%%%s' % (
                    unit, ours, theirs, value, flag(value)))
    except (CompareError, OSError, ValueError, KeyError) as error:
        failures.append(str(error))

    lines += ['FAIL %s' % line for line in failures]
    lines.append('flat power against sign-off: %s' % ('FAIL' if failures else 'PASS'))
    with open(options.out, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print('\n'.join(lines), flush=True)
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
