# Flat power of the top over bench windows
import argparse
import json
import os
import re
import subprocess
import sys
import time
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..'))
HERE = os.path.dirname(os.path.abspath(__file__))
CLASSES = ('clock', 'registers', 'combinational', 'macros')
CLASS_NAMES = {'clock': 'clock network', 'registers': 'registers', 'combinational': 'combinational',
               'macros': 'macros and SRAMs', 'leakage': 'leakage'}
GROUPS = {'clock': 'Clock', 'registers': 'Sequential', 'combinational': 'Combinational', 'macros': 'Macro'}


class FlowError(Exception):
    pass


def say(message):
    print('flat_power: %s' % message, flush=True)


def shown(path):
    return os.path.relpath(path, ROOT) if os.path.abspath(path).startswith(ROOT) else path


def run_logged(command, log, timeout, env=None):
    started = time.time()
    with open(log, 'w') as handle:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=env)
        except subprocess.TimeoutExpired:
            raise FlowError('%s stopped after %.0f s (%s)' % (os.path.basename(command[0]), timeout, shown(log)))
    return result.returncode, time.time() - started


def bench_verdict(log):
    with open(log) as handle:
        lines = [line.rstrip('\n') for line in handle]
    failures = [line for line in lines if line.startswith('BENCH FAIL') or line.startswith('%Error')
                or 'Assertion failed' in line]
    return lines, failures


# Run the bench on the netlists to its end, dumping the whole run, and take its figures
def functional_run(options, work):
    log = os.path.join(work, 'run.log')
    saif = os.path.join(work, 'dump_end.saif')
    say('simulating +test=%s on the final netlists' % options.test)
    code, seconds = run_logged([options.simulation, '+test=%s' % options.test, '+power_saif=%s' % saif], log,
                               options.timeout)
    return run_figures(log, saif, code, seconds)


def run_figures(log, saif, code=0, seconds=0.0):
    if not os.path.isfile(log):
        raise FlowError('%s is missing' % shown(log))
    lines, failures = bench_verdict(log)
    if failures:
        raise FlowError('the gate-level run failed: %s (%s)' % (failures[0], shown(log)))
    if code != 0 or 'BENCH PASS' not in lines or not os.path.isfile(saif):
        raise FlowError('the gate-level run ended with status %d and without BENCH PASS (%s)' % (code, shown(log)))
    figures = {}
    for line in lines:
        match = re.match(r'^FIGURE (\w+) (\S+)$', line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    end = re.search(r'\$finish at ([\d.]+)(\w+)', '\n'.join(lines))
    say('gate-level run passed in %.0f s, %s; figures: %s' % (
        seconds, 'ends at %s %s' % end.groups() if end else 'end time not printed',
        ', '.join('%s %g' % item for item in sorted(figures.items())) or 'none'))
    return figures, saif


# The scan inputs and test_mode must stay low for the whole run, as in function.
def check_held_low(saif, scope):
    depth = len(scope.split('/'))
    pattern = re.compile(r'^ {%d}\((test_mode|scan_en|scan_in\\\[\d+\\\]) \(T0 \d+\) \(T1 (\d+)\).*\(TC (\d+)\)\)$'
                         % (depth + 2))
    found = {}
    with open(saif) as handle:
        for line in handle:
            match = pattern.match(line.rstrip('\n'))
            if match:
                found[match.group(1)] = int(match.group(2)) + int(match.group(3))
    if len(found) < 3:
        raise FlowError('%s holds no scan_en, test_mode or scan_in of the top' % shown(saif))
    raised = sorted(name for name, value in found.items() if value)
    if raised:
        raise FlowError('%s rose during the run, %d of them' % (raised[0].replace('\\', ''), len(raised)))
    say('%d scan and test inputs held low for the whole run' % len(found))


def resolve(token, figures, window):
    if token == 'end':
        return None
    if re.match(r'^\d+(\.\d*)?$', token):
        return float(token)
    if token not in figures:
        raise FlowError('window %s: the run printed no FIGURE %s' % (window, token))
    return figures[token]


# Dump from time 0 to each boundary inside the run in separate runs of the same bench, at most jobs at a time
def dump_runs(options, work, boundaries):
    def dump(item):
        label, stop = item
        saif = os.path.join(work, 'dump_%s.saif' % label)
        log = os.path.join(work, 'dump_%s.log' % label)
        command = [options.simulation, '+test=%s' % options.test, '+power_saif=%s' % saif, '+power_stop_ns=%.3f' % stop]
        say('dump %s started, up to %.3f ns' % (label, stop))
        code, seconds = run_logged(command, log, options.timeout)
        lines, failures = bench_verdict(log)
        if failures:
            raise FlowError('dump %s: the run failed: %s (%s)' % (label, failures[0], shown(log)))
        finished = any(line.startswith('flat_power_tb: stopped at') for line in lines)
        if code != 0 or not finished or not os.path.isfile(saif):
            raise FlowError('dump %s ended with status %d before its stop (%s)' % (label, code, shown(log)))
        ends = saif_duration(saif) * 1e-3
        if abs(ends - stop) > 1.0:
            raise FlowError('dump %s ends at %.3f ns, not at %.3f ns' % (label, ends, stop))
        say('dump %s done in %.0f s, ends at %.3f ns' % (label, seconds, ends))
        return label, saif

    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        return dict(pool.map(dump, boundaries))


def saif_duration(path):
    with open(path) as handle:
        head = handle.read(1000)
    found = re.search(r'\(TIMESCALE 1ps\)\s*\(DURATION (\d+)\)', head)
    if not found:
        raise FlowError('%s gives no duration in ps' % shown(path))
    return int(found.group(1))


def boundary_label(value):
    return 'end' if value is None else ('%.3f' % value).replace('.', 'p')


def make_windows(options, work, windows, dumps):
    def cut(item):
        name, (start, end) = item
        out = os.path.join(work, 'window_%s.saif' % name)
        command = [sys.executable, os.path.join(HERE, 'saif_window.py'), '--end', dumps[boundary_label(end)],
                   '--scope', options.scope, '--out', out]
        if start:
            command += ['--start', dumps[boundary_label(start)]]
        log = os.path.join(work, 'window_%s.log' % name)
        code, _ = run_logged(command, log, options.timeout)
        with open(log) as handle:
            text = handle.read()
        if code != 0:
            raise FlowError('window %s: %s' % (name, text.strip().splitlines()[-1] if text.strip() else 'no output'))
        say('window %s: %s' % (name, text.strip().splitlines()[-1].replace('saif_window: ', '')))
        return name, out

    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        return dict(pool.map(cut, windows.items()))


def flat_power_results(out, name):
    summary = os.path.join(out, 'flat_power_%s.txt' % name)
    if not os.path.isfile(summary):
        raise FlowError('window %s: the timer wrote no summary' % name)
    with open(summary) as handle:
        text = handle.read()
    code = 0 if text.rstrip().endswith(': PASS') else 1
    return code, text, os.path.join(out, 'flat_power_%s_instances.tsv' % name)


def flat_power_runs(options, work, saifs):
    out = os.path.join(work, 'sta')

    def power(item):
        name, saif = item
        env = dict(os.environ, POWER_WINDOW=name, POWER_SAIF=saif, POWER_OUT=out, POWER_SCOPE=options.scope,
                   POWER_MIN_ANNOTATED=str(options.min_annotated))
        log = os.path.join(work, 'sta_%s.log' % name)
        say('timer on window %s started' % name)
        command = ['sta', '-no_splash', '-exit', os.path.join(HERE, 'flat_power.tcl')]
        if os.path.exists(os.path.join(out, 'flat_power_%s.txt' % name)):
            os.remove(os.path.join(out, 'flat_power_%s.txt' % name))
        code, seconds = run_logged(command, log, options.timeout, env)
        say('timer on window %s done in %.0f s, status %d' % (name, seconds, code))
        result = flat_power_results(out, name)
        return name, (max(code, result[0]),) + result[1:]

    os.makedirs(out, exist_ok=True)
    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        return dict(pool.map(power, saifs.items()))


# A unit is a partition copy, a macro, or the path down to the first u_ scope. Cells named by the flow after a
# net, without a scope, are counted as flow-inserted.
def unit_of(name, cell):
    head = name.split('/')[0]
    if head.startswith('u_beam') and ('/' in name or cell == 'mltc_beam'):
        return head
    if cell.startswith('RM_'):
        return name
    parts = name.split('.')
    if not re.match(r'^(u|g)_', parts[0]):
        return 'flow-inserted'
    path = []
    for part in parts[:-1]:
        path.append(part)
        if part.startswith('u_'):
            break
    return '.'.join(path) if path else 'flow-inserted'


def breakdown(table):
    classes = defaultdict(float)
    groups = defaultdict(float)
    units = defaultdict(float)
    parts = defaultdict(lambda: defaultdict(float))
    part_totals = defaultdict(lambda: defaultdict(float))
    leakage = 0.0
    with open(table) as handle:
        header = handle.readline().rstrip('\n').split('\t')
        if header[:3] != ['instance', 'cell', 'class']:
            raise FlowError('%s has no header' % shown(table))
        for line in handle:
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 6 or fields[2] not in CLASSES:
                raise FlowError('unparsed line in %s: %s' % (shown(table), line.strip()))
            internal, switching, leak = (1e3 * float(value) for value in fields[3:])
            classes[fields[2]] += internal + switching
            groups[fields[2]] += internal + switching + leak
            leakage += leak
            units[unit_of(fields[0], fields[1])] += internal + switching + leak
            part = fields[0].split('/')[0] if '/' in fields[0] else 'top'
            parts[part][fields[2]] += internal + switching
            parts[part]['leakage'] += leak
            part_totals[part][fields[2]] += internal + switching + leak
    classes['leakage'] = leakage
    return classes, groups, units, parts, part_totals


def activity_and_power(options, work, times, whole_run):
    boundaries = sorted({value for pair in times.values() for value in pair if value is not None and value > 0})
    dumps = dump_runs(options, work, [(boundary_label(value), value) for value in boundaries])
    dumps['end'] = whole_run
    saifs = make_windows(options, work, times, dumps)
    return saifs, flat_power_runs(options, work, saifs)


def main():
    parser = argparse.ArgumentParser(description='Simulate the top bench on the final netlists and report flat power '
                                                 'for each window.')
    parser.add_argument('--simulation', required=True, help='Verilator build of flat_power_tb')
    parser.add_argument('--test', required=True, help='bench run, as in +test=NAME')
    parser.add_argument('--window', action='append', required=True, metavar='NAME=FROM:TO')
    parser.add_argument('--scope', required=True, help='instance path of the top in the dumps')
    parser.add_argument('--work', required=True)
    parser.add_argument('--jobs', type=int, default=4)
    parser.add_argument('--min-annotated', type=float, default=0.95)
    parser.add_argument('--timeout', type=float, default=5400.0, help='seconds allowed for each tool run')
    parser.add_argument('--summarize', action='store_true', help='summarise the runs already in --work again')
    options = parser.parse_args()
    started = time.time()

    try:
        if not os.path.isfile(options.simulation):
            raise FlowError('%s is missing' % options.simulation)
        work = os.path.abspath(options.work)
        os.makedirs(work, exist_ok=True)
        for stale in ('summary.txt', 'summary.json'):
            if os.path.exists(os.path.join(work, stale)):
                os.remove(os.path.join(work, stale))

        # check the window list before simulating
        windows = {}
        for item in options.window:
            match = re.match(r'^(\w+)=([\w.]+):([\w.]+)$', item)
            if not match:
                raise FlowError('--window %s is not NAME=FROM:TO' % item)
            windows[match.group(1)] = (match.group(2), match.group(3))

        # gate-level run and its figures
        if options.summarize:
            figures, whole_run = run_figures(os.path.join(work, 'run.log'), os.path.join(work, 'dump_end.saif'))
        else:
            figures, whole_run = functional_run(options, work)
        check_held_low(whole_run, options.scope)
        times = {}
        for name, (first, last) in windows.items():
            start, end = resolve(first, figures, name), resolve(last, figures, name)
            if end is not None and end <= start:
                raise FlowError('window %s ends at %.3f ns, not after its start at %.3f ns' % (name, end, start))
            times[name] = (start, end)
            say('window %s from %.3f ns to %s' % (name, start, 'the end' if end is None else '%.3f ns' % end))

        # dumps, windows and the timer
        if options.summarize:
            saifs = {name: os.path.join(work, 'window_%s.saif' % name) for name in windows}
            results = {name: flat_power_results(os.path.join(work, 'sta'), name) for name in windows}
        else:
            saifs, results = activity_and_power(options, work, times, whole_run)

        # summarise each window
        failures = []
        summary = {}
        lines = []
        for name in windows:
            code, text, table = results[name]
            failures += ['window %s: %s' % (name, line[5:]) for line in text.splitlines() if line.startswith('FAIL ')]
            if code != 0 and not any(line.startswith('FAIL ') for line in text.splitlines()):
                failures.append('window %s: the timer ended with status %d' % (name, code))
            if not os.path.isfile(table):
                failures.append('window %s: no instance table' % name)
                continue
            classes, class_totals, units, parts, part_totals = breakdown(table)
            groups = {match.group(1): float(match.group(2)) for match in
                      re.finditer(r'^group (\w+) .* total (\S+) mW$', text, re.M)}
            annotated = re.search(r'^annotated pins: (.*)$', text, re.M)
            total = sum(classes.values())
            start, end = times[name]
            duration_ns = saif_duration(saifs[name]) * 1e-3
            lines.append('window %s: %.3f mW over %.3f us, %.1f nJ' % (name, total, duration_ns * 1e-3,
                                                                      total * duration_ns * 1e-3))
            lines.append('  annotated pins: %s' % (annotated.group(1) if annotated else 'not reported'))
            for key in CLASSES + ('leakage',):
                lines.append('  class %-18s %10.3f mW' % (CLASS_NAMES[key], classes[key]))
            # The classes follow the timer's groups, so a difference means that a cell was sorted otherwise.
            for key, group in GROUPS.items():
                if abs(groups.get(group, 0.0) - class_totals[key]) > 1e-3 * max(1.0, groups.get(group, 0.0)):
                    lines.append('  note: class %s sums to %.3f mW with leakage, the timer\'s %s group to %.3f mW' % (
                        key, class_totals[key], group, groups.get(group, 0.0)))
            if 'Total' in groups and abs(groups['Total'] - total) > 1e-3 * groups['Total']:
                failures.append('window %s: the instances sum to %.3f mW, the timer\'s total is %.3f mW' % (
                    name, total, groups['Total']))
            for unit, value in sorted(units.items(), key=lambda item: -item[1]):
                lines.append('  unit  %-40s %10.3f mW' % (unit, value))
            for part in sorted(parts):
                lines.append('  part  %-8s %9.3f mW: %s' % (part, sum(parts[part].values()), ', '.join(
                    '%s %.3f' % (CLASS_NAMES[key], parts[part][key]) for key in CLASSES + ('leakage',))))
            summary[name] = {'from_ns': start, 'to_ns': end, 'duration_ns': duration_ns, 'power_mw': total,
                             'classes_mw': classes, 'class_totals_mw': class_totals, 'units_mw': units,
                             'parts_mw': parts, 'part_totals_mw': part_totals,
                             'annotated': annotated.group(1) if annotated else None}

        verdict = 'FAIL' if failures else 'PASS'
        lines += ['FAIL %s' % line for line in failures]
        lines.append('flat power %s: %s in %.0f s' % (options.test, verdict, time.time() - started))
        with open(os.path.join(work, 'summary.txt'), 'w') as handle:
            handle.write('\n'.join(lines) + '\n')
        with open(os.path.join(work, 'summary.json'), 'w') as handle:
            json.dump({'test': options.test, 'verdict': verdict, 'windows': summary}, handle, indent=1, sort_keys=True)
        print('\n'.join(lines), flush=True)
        return 1 if failures else 0
    except (FlowError, OSError, ValueError) as error:
        say('FAIL %s' % error)
        return 1


if __name__ == '__main__':
    sys.exit(main())
