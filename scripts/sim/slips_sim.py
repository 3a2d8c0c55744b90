# Slip bench of the top, with its known miss and negative cases
import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

from gating_copy import read_mutation
import slips_cases

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..'))
COPY = os.path.join(ROOT, 'scripts', 'sim', 'gating_copy.py')
DESIGN = 'designs/mltc_top.json'
BENCH = 'tests/slips/mltc_top_slips_tb.sv'
BENCH_TOP = 'mltc_top_slips_tb'
MUTATIONS = 'tests/slips'

# The specification's one known cost of a realignment, which the bench reports as exactly this error
KNOWN_MISSES = {
    'align_slip': r'SLIPS ERROR cycle [0-9]+: the join admits lane 3 firing 97 sample 0 beside lane 0 firing 2 '
                  r'sample 0 \(ALIGN\)',
}

VERILATOR = ['verilator', '--binary', '--timing', '--timescale', '1ns/1ps', '-Wno-fatal', '-Wno-lint', '-Wno-style',
             '-j', '4']


def say(message):
    print('slips: %s' % message, flush=True)


def shown(path):
    return os.path.relpath(path, ROOT)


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


def build(name, work, sources, timeout):
    log = os.path.join(work, 'build.log')
    command = VERILATOR + ['--Mdir', os.path.join(work, 'obj'), '--top-module', BENCH_TOP, '-o', 'bench'] + sources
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
    code, seconds = run_step([job['binary'], '+case=' + job['case'], '+cases=' + job['cases']], job['log'], timeout)
    with open(job['log'], errors='replace') as handle:
        return code, seconds, handle.read()


def judge(job, code, seconds, text):
    """Return the outcome of a run (pass, miss, caught, missed or fail) and the line that shows it."""
    if code is None:
        return 'fail', 'timed out after %.0f s' % seconds
    verdicts = re.findall(r'^SLIPS (?:PASS|FAIL)\b.*$', text, re.MULTILINE)
    if len(verdicts) != 1:
        return 'fail', '%d verdict lines, exit code %d' % (len(verdicts), code)
    verdict = verdicts[0]
    errors = re.findall(r'^SLIPS ERROR .*$', text, re.MULTILINE)
    passed = verdict.startswith('SLIPS PASS ')

    # A mutated design must fail with its message, and may pass where its fault does not show
    if 'expect' in job:
        if passed:
            return 'missed', verdict
        wrong = [line for line in errors if not re.search(job['expect'], line)]
        if not errors or wrong:
            return 'fail', 'fails with another message: ' + (wrong[0] if wrong else verdict)
        return 'caught', errors[0]

    # The known miss must fail with exactly its one error, so that a mend or a new error is seen
    if job['case'] in KNOWN_MISSES:
        if passed:
            return 'fail', 'the known miss passes now: ' + verdict
        if verdict != 'SLIPS FAIL %s: 1 error' % job['case'] or not re.fullmatch(KNOWN_MISSES[job['case']],
                                                                                 errors[0] if errors else ''):
            return 'fail', 'the known miss fails otherwise: ' + (errors[0] if errors else verdict)
        return 'miss', errors[0]

    if not passed:
        return 'fail', errors[0] if errors else verdict
    if code != 0:
        return 'fail', 'exit code %d after %s' % (code, verdict)
    return 'pass', verdict


def main():
    parser = argparse.ArgumentParser(description='Run the slip bench of the top on every case, on the RTL and on '
                                     'each mutated copy.')
    parser.add_argument('--work', required=True, help='directory for cases, builds and logs')
    parser.add_argument('--models', nargs='+', required=True, help='simulation models of the macros and the gate cell')
    parser.add_argument('--timeout', type=int, default=120, help='seconds allowed for one simulation')
    parser.add_argument('--build-timeout', type=int, default=900, help='seconds allowed for one build')
    args = parser.parse_args()

    start = time.time()
    work = os.path.abspath(args.work)
    if shutil.which('verilator') is None:
        say('FAIL verilator is missing')
        return 1
    for model in args.models:
        if not os.path.isfile(model):
            say('FAIL model %s is missing' % model)
            return 1
    mutations = sorted(glob.glob(os.path.join(ROOT, MUTATIONS, '*.txt')))
    if not mutations:
        say('FAIL no negative case under %s' % MUTATIONS)
        return 1

    # Write the cases
    cases = os.path.join(work, 'cases')
    shutil.rmtree(cases, ignore_errors=True)
    names = []
    for name, lanes, stalls, firings in slips_cases.cases():
        slips_cases.write_case(cases, name, lanes, stalls, firings)
        names.append(name)
    missing = sorted(set(KNOWN_MISSES) - set(names))
    if missing:
        say('FAIL known miss %s is no case' % ', '.join(missing))
        return 1
    say('wrote %d cases to %s' % (len(names), shown(cases)))

    # Build the bench on the RTL, and run every case
    with open(os.path.join(ROOT, DESIGN)) as handle:
        files = json.load(handle)['files']
    binary = build('the bench on the RTL', os.path.join(work, 'rtl'), args.models + files + [BENCH],
                   args.build_timeout)
    if binary is None:
        return 1
    jobs = [{'name': name, 'binary': binary, 'case': name, 'cases': cases,
             'log': os.path.join(work, 'rtl', name + '.log')} for name in names]

    # Build the bench on each mutated copy, and run its cases
    for path in mutations:
        mutant = os.path.splitext(os.path.basename(path))[0]
        fields = read_mutation(path)
        chosen = [name for name in names if name.startswith(fields.get('run', ''))]
        if not fields.get('run') or not chosen:
            say('FAIL %s: its run %s names no case' % (shown(path), fields.get('run', '')))
            return 1
        mutant_work = os.path.join(work, mutant)
        say('negative case %s: %s' % (mutant, fields['title']))
        code, _ = run_step([sys.executable, COPY, '--design', DESIGN, '--mutation', path, '--out',
                            os.path.join(mutant_work, 'copy')], os.path.join(mutant_work, 'copy.log'), 120)
        if code != 0:
            tail(os.path.join(mutant_work, 'copy.log'))
            say('FAIL negative case %s: the mutation does not apply' % mutant)
            return 1
        binary = build('the bench on %s' % mutant, mutant_work,
                       args.models + ['-f', os.path.join(mutant_work, 'copy', 'files.f'), BENCH], args.build_timeout)
        if binary is None:
            return 1
        jobs += [{'name': '%s %s' % (mutant, name), 'mutant': mutant, 'binary': binary, 'case': name, 'cases': cases,
                  'log': os.path.join(mutant_work, name + '.log'), 'expect': fields['expect']} for name in chosen]

    # Run at most four simulations at once
    say('running %d simulations, four at a time' % len(jobs))
    outcomes = []
    with ThreadPoolExecutor(max_workers=4) as pool:
        for job, (code, seconds, text) in zip(jobs, pool.map(lambda job: simulate(job, args.timeout), jobs)):
            outcome, detail = judge(job, code, seconds, text)
            outcomes.append((job, outcome))
            label = {'pass': 'PASS', 'miss': 'KNOWN MISS', 'caught': 'CAUGHT', 'missed': 'not caught',
                     'fail': 'FAIL'}[outcome]
            say('%s %s (%.1f s): %s' % (label, job['name'], seconds, detail))

    # Each mutated design must be caught at one point at least
    bad = [job['name'] for job, outcome in outcomes if outcome == 'fail']
    caught_mutants = 0
    for path in mutations:
        mutant = os.path.splitext(os.path.basename(path))[0]
        tried = [job for job, _ in outcomes if job.get('mutant') == mutant]
        caught = [job['case'] for job, outcome in outcomes if job.get('mutant') == mutant and outcome == 'caught']
        if caught:
            caught_mutants += 1
            say('negative case %s caught in %d of %d runs, %s to %s' % (mutant, len(caught), len(tried), caught[0],
                                                                        caught[-1]))
        else:
            say('FAIL negative case %s caught in none of %d runs' % (mutant, len(tried)))
            bad.append(mutant)

    passed = sum(outcome == 'pass' for _, outcome in outcomes)
    known = [job['name'] for job, outcome in outcomes if outcome == 'miss']
    say('%d cases passed, known miss %s, %d of %d negative cases caught, %d unexpected results, %.0f s in all'
        % (passed, ', '.join(known) or 'not seen', caught_mutants, len(mutations), len(bad), time.time() - start))
    return 1 if bad else 0


if __name__ == '__main__':
    sys.exit(main())
