# Gated against ungated simulation
import argparse
import glob
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

from gating_copy import read_mutation

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..'))
COPY = os.path.join(ROOT, 'scripts', 'sim', 'gating_copy.py')
SUFFIX = '_ungated'
COMPARE = 'tests/gating/gating_compare.sv'
KEEP = 'tests/gating/load_enable_gates.txt'
MUTATIONS = 'tests/cases/gating'

LEVELS = {
    'beam': {
        'design': 'designs/mltc_beam.json',
        'shadow': 'tests/gating/mltc_beam_gating.sv',
        'directed': ('tests/gating/mltc_beam_directed_tb.sv', 'mltc_beam_directed_tb', ['pause_after_compound', 'bursts']),
    },
    'top': {
        'design': 'designs/mltc_top.json',
        'shadow': 'tests/gating/mltc_top_gating.sv',
        'directed': ('tests/gating/mltc_top_directed_tb.sv', 'mltc_top_directed_tb',
                     ['pause_after_compound', 'bursts', 'ready_toggles', 'lane_ends_early', 'apb_after_rst_n',
                      'apb_after_presetn', 'slip_in_stall', 'slip_gives_up', 'unsure_slip', 'start_at_stop',
                      'lost_cut', 'slip_cut', 'unsure_all', 'rst_n_at_table_write', 'rst_n_at_firing_done']),
    },
}

VERILATOR = ['verilator', '--binary', '--timing', '--timescale', '1ns/1ps', '-Wno-fatal', '-Wno-lint', '-Wno-style',
             '-j', '4']


def say(message):
    print('gating: %s' % message, flush=True)


def shown(path):
    return os.path.relpath(path, ROOT)


def read_json(path):
    with open(os.path.join(ROOT, path)) as handle:
        return json.load(handle)


def read_keep():
    with open(os.path.join(ROOT, KEEP)) as handle:
        return [line.strip() for line in handle if line.strip() and not line.startswith('#')]


def run_step(command, log, timeout):
    """Run a command into a log file; return (exit code or None on time-out, seconds)."""
    start = time.time()
    os.makedirs(os.path.dirname(log), exist_ok=True)
    with open(log, 'w') as handle:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = None
    return code, time.time() - start


def tail(log, count=15):
    with open(log, errors='replace') as handle:
        for line in handle.readlines()[-count:]:
            print('  ' + line.rstrip(), flush=True)


def write_copy(arguments, out, log):
    code, _ = run_step([sys.executable, COPY] + arguments + ['--out', out], log, 120)
    if code != 0:
        tail(log)
        return False
    return True


def build(name, work, top, sources, timeout):
    """Verilate one bench with the shadow bound to its design; return the binary or None."""
    os.makedirs(work, exist_ok=True)
    log = os.path.join(work, 'build.log')
    command = VERILATOR + ['--Mdir', os.path.join(work, 'obj'), '--top-module', top, '-o', 'bench'] + sources
    say('building %s' % name)
    code, seconds = run_step(command, log, timeout)
    binary = os.path.join(work, 'obj', 'bench')
    if code != 0 or not os.path.isfile(binary):
        say('FAIL %s: the build %s, log %s' % (name, 'timed out' if code is None else 'failed', shown(log)))
        tail(log)
        return None
    say('built %s in %.0f s' % (name, seconds))
    return binary


def simulate(job, timeout):
    code, seconds = run_step([job['binary']] + job['plusargs'], job['log'], timeout)
    with open(job['log'], errors='replace') as handle:
        return code, seconds, handle.read()


def judge(job, code, seconds, text):
    """Return whether a run gave what it should, and the line that shows it."""
    passed = re.search(r'^GATING PASS (.*)$', text, re.MULTILINE)
    failed = re.search(r'^GATING FAIL .*$', text, re.MULTILINE)
    if code is None:
        return False, 'timed out after %.0f s' % seconds

    # A negative case must fail with its message, on one of the ports that differ first, or, where both copies carry
    # the mutation, with the directed case's own check
    if 'expect' in job:
        kind = 'DIRECTED' if job.get('both') else 'GATING'
        found = re.findall(r'^%s FAIL .*$' % kind, text, re.MULTILINE)
        expected = [line for line in found if re.search(job['expect'], line)]
        if expected:
            return True, 'fails as expected: ' + expected[0]
        if found:
            return False, 'fails with another message: ' + found[0]
        if failed:
            return False, 'fails with another message: ' + failed.group(0)
        return False, 'the check missed the mutation, exit code %d' % code

    # Any other run needs its shadow's pass and the bench's own verdict, so that the whole stimulus was run
    if failed:
        return False, failed.group(0)
    if not passed:
        return False, 'no verdict from the shadow, exit code %d' % code
    if not re.search(r'^%s$' % job['verdict'], text, re.MULTILINE):
        return False, 'the bench did not end with %s' % job['verdict']
    return True, passed.group(1)


def main():
    parser = argparse.ArgumentParser(description='Simulate each level with its gates against the same level with '
                                     'the clock passed through every gate, with the benches\' runs, the directed '
                                     'cases and the negative cases.')
    parser.add_argument('--work', required=True, help='directory for copies, builds and logs')
    parser.add_argument('--models', nargs='+', required=True, help='simulation models of the macros and the gate cell')
    parser.add_argument('--levels', nargs='+', default=list(LEVELS), choices=list(LEVELS))
    parser.add_argument('--timeout', type=int, default=300, help='seconds allowed for one simulation')
    parser.add_argument('--build-timeout', type=int, default=900, help='seconds allowed for one build')
    args = parser.parse_args()

    start = time.time()
    work = os.path.abspath(args.work)
    for model in args.models:
        if not os.path.isfile(model):
            say('FAIL model %s is missing' % model)
            return 1
    keep = read_keep()
    mutations = sorted(glob.glob(os.path.join(ROOT, MUTATIONS, '*.txt')))
    if not mutations:
        say('FAIL no negative case under %s' % MUTATIONS)
        return 1

    # Build every bench: locked bench, directed bench, and the locked bench around each mutated design
    jobs = []
    results = []
    for level in args.levels:
        setting = LEVELS[level]
        design = read_json(setting['design'])
        bench = design['bench']
        level_work = os.path.join(work, level)
        ungated = os.path.join(level_work, 'ungated')
        say('%s: writing the ungated copy' % level)
        if not write_copy(['--design', setting['design'], '--open', SUFFIX, '--keep'] + keep, ungated,
                          os.path.join(level_work, 'copy.log')):
            say('FAIL %s: no ungated copy' % level)
            return 1
        shadow = ['-f', os.path.join(ungated, 'files.f'), COMPARE, setting['shadow']]

        binary = build('%s with the locked bench' % level, os.path.join(level_work, 'bench'), bench['top'],
                       args.models + design['files'] + shadow + bench['files'], args.build_timeout)
        if binary is None:
            return 1
        for plusarg in bench['plusargs']:
            run = plusarg.split('=', 1)[1]
            jobs.append({'name': '%s %s' % (level, run), 'binary': binary, 'plusargs': [plusarg],
                         'log': os.path.join(level_work, 'bench', run + '.log'), 'verdict': 'BENCH PASS'})

        directed_file, directed_top, cases = setting['directed']
        binary = build('%s with the directed bench' % level, os.path.join(level_work, 'directed'), directed_top,
                       args.models + design['files'] + shadow + [directed_file], args.build_timeout)
        if binary is None:
            return 1
        for case in cases:
            jobs.append({'name': '%s %s' % (level, case), 'binary': binary, 'plusargs': ['+case=' + case],
                         'log': os.path.join(level_work, 'directed', case + '.log'), 'verdict': 'DIRECTED DONE .*'})

    # Every gate kept must be found in one of the levels, so that a renamed gate is not opened unnoticed
    if set(args.levels) == set(LEVELS):
        logs = ''.join(open(os.path.join(work, level, 'copy.log')).read() for level in LEVELS)
        missing = [item for item in keep if not re.search(r'kept \d+ gate sites of %s$' % re.escape(item), logs,
                                                          re.MULTILINE)]
        if missing:
            say('FAIL gates to keep found in no level: %s' % ', '.join(missing))
            return 1

    for path in mutations:
        name = os.path.splitext(os.path.basename(path))[0]
        fields = read_mutation(path)
        level = fields.get('level')
        if level not in LEVELS:
            say('FAIL %s names no level of %s' % (shown(path), ', '.join(LEVELS)))
            return 1
        if level not in args.levels:
            say('negative case %s left out with its level %s' % (name, level))
            continue
        setting = LEVELS[level]
        design = read_json(setting['design'])
        bench = design['bench']
        case_work = os.path.join(work, 'negative', name)
        say('negative case %s: %s' % (name, fields.get('title', '')))
        if not write_copy(['--design', setting['design'], '--mutation', path], os.path.join(case_work, 'gated'),
                          os.path.join(case_work, 'copy.log')):
            say('FAIL negative case %s: the mutation does not apply' % name)
            return 1
        run = fields.get('run', '')
        directed_file, directed_top, cases = setting['directed']
        if '+test=' + run in bench['plusargs']:
            top, files, plusarg = bench['top'], bench['files'], '+test=' + run
        elif run in cases:
            top, files, plusarg = directed_top, [directed_file], '+case=' + run
        else:
            say('FAIL negative case %s: %s is neither a run nor a directed case of %s' % (name, run, level))
            return 1
        # A fault that the ungated copy shares shows only against the specification, so such a case mutates both
        # copies, and the directed case's own check must catch it.
        both = fields.get('copies', 'gated') == 'both'
        if fields.get('copies', 'gated') not in ('gated', 'both'):
            say('FAIL negative case %s: copies must be gated or both' % name)
            return 1
        if both and run not in cases:
            say('FAIL negative case %s: a mutation of both copies needs a directed case' % name)
            return 1
        ungated = os.path.join(work, level, 'ungated', 'files.f')
        if both:
            ungated = os.path.join(case_work, 'ungated', 'files.f')
            if not write_copy(['--design', setting['design'], '--open', SUFFIX, '--keep'] + keep + ['--mutation', path],
                              os.path.join(case_work, 'ungated'), os.path.join(case_work, 'copy_ungated.log')):
                say('FAIL negative case %s: the mutation does not apply to the ungated copy' % name)
                return 1
        binary = build('negative case %s' % name, case_work, top,
                       args.models + ['-f', os.path.join(case_work, 'gated', 'files.f'), '-f', ungated, COMPARE,
                                      setting['shadow']] + files, args.build_timeout)
        if binary is None:
            return 1
        jobs.append({'name': 'negative %s' % name, 'binary': binary, 'plusargs': [plusarg],
                     'log': os.path.join(case_work, 'run.log'), 'expect': fields['expect'], 'both': both})

    # Run at most four simulations at once
    say('running %d simulations, four at a time' % len(jobs))
    with ThreadPoolExecutor(max_workers=4) as pool:
        for job, (code, seconds, text) in zip(jobs, pool.map(lambda job: simulate(job, args.timeout), jobs)):
            passed, detail = judge(job, code, seconds, text)
            results.append((job['name'], passed, seconds))
            say('%s %s (%.1f s): %s' % ('PASS' if passed else 'FAIL', job['name'], seconds, detail))

    failed = [name for name, passed, _ in results if not passed]
    say('%d passed, %d failed, %.0f s in all' % (len(results) - len(failed), len(failed), time.time() - start))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
