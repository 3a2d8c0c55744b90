# Four-state reset check
import argparse
import json
import os
import shutil
import subprocess
import sys
import threading
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..'))

LEVELS = {
    'beam': ('designs/mltc_beam.json', 'tests/xcheck/mltc_beam_xcheck_tb.sv', 'mltc_beam_xcheck_tb'),
    'top': ('designs/mltc_top.json', 'tests/xcheck/mltc_top_xcheck_tb.sv', 'mltc_top_xcheck_tb'),
}
MONITOR = 'tests/xcheck/xcheck_monitor.sv'

# Icarus remarks on the kit's specify blocks and on RTL idioms that change nothing here
NOISE = ('ifnone with an edge-sensitive path', 'constant selects in always_* processes',
         'cannot be synthesized in an always_ff process', 'Timing checks are not supported')


def say(message):
    print('reset_xcheck: %s' % message, flush=True)


def shown(path):
    return os.path.relpath(path, ROOT)


def kit_models(macros):
    kit = os.environ.get('PDK_ROOT')
    if not kit:
        raise RuntimeError('PDK_ROOT is not set')
    libs = os.path.join(kit, 'ihp-sg13g2', 'libs.ref')
    sram = os.path.join(libs, 'sg13g2_sram', 'verilog')
    cells = os.path.join(libs, 'sg13g2_stdcell', 'verilog')
    models = [os.path.join(sram, macro + '.v') for macro in macros]
    if any('_2P_' in macro for macro in macros):
        models.append(os.path.join(sram, 'RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v'))
    if any('_1P_' in macro for macro in macros):
        models.append(os.path.join(sram, 'RM_IHPSG13_1P_core_behavioral_bm_bist.v'))
    models += [os.path.join(cells, 'sg13g2_stdcell.v'), os.path.join(cells, 'sg13g2_udp.v')]
    for path in models:
        if not os.path.isfile(path):
            raise RuntimeError('kit model %s is missing' % path)
    return models


def run_level(level, top, files, work, timeout):
    design_file, bench, bench_top = LEVELS[level]
    with open(os.path.join(ROOT, design_file)) as handle:
        design = json.load(handle)
    if top is None:
        top = design['top']
        files = design['files']
    macros = [name for name in design.get('macros', []) if name.startswith('RM_IHPSG13_')]
    sources = list(files) + [MONITOR, bench]
    for path in sources:
        if not os.path.isfile(os.path.join(ROOT, path)):
            raise RuntimeError('source %s is missing' % path)

    os.makedirs(work, exist_ok=True)
    image = os.path.join(work, 'sim.vvp')
    compile_log = os.path.join(work, 'compile.log')
    run_log = os.path.join(work, 'run.log')
    if os.path.exists(image):
        os.remove(image)

    # Compile the bench and the design
    say('%s: compiling %s with %d RTL files and the kit models' % (level, top, len(files)))
    command = ['iverilog', '-g2012', '-DFUNCTIONAL', '-DXCHECK_DUT=' + top, '-s', bench_top, '-o', image]
    command += sources + kit_models(macros)
    result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(compile_log, 'w') as handle:
        handle.write(' '.join(command) + '\n' + result.stdout)
    remarks = [line for line in result.stdout.splitlines() if line.strip() and not any(item in line for item in NOISE)]
    if result.returncode != 0 or not os.path.isfile(image):
        for line in list(dict.fromkeys(remarks))[:8]:
            say('%s: %s' % (level, line))
        say('%s: FAIL Icarus could not compile the design (%s)' % (level, shown(compile_log)))
        return False

    # Simulate, echoing the bench's progress
    say('%s: simulating' % level)
    start = time.time()
    lines = []

    # Ask for line buffering, or vvp holds its progress lines back until it ends
    line_buffered = ['stdbuf', '-oL'] if shutil.which('stdbuf') else []
    process = subprocess.Popen(line_buffered + ['vvp', '-n', image], cwd=ROOT, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True)
    timer = threading.Timer(timeout, process.kill)
    timer.start()
    try:
        for line in process.stdout:
            line = line.rstrip('\n')
            lines.append(line)
            if line.startswith('xcheck:') or line.startswith('XCHECK'):
                print('  ' + line, flush=True)
    finally:
        process.wait()
        timer.cancel()
    if process.returncode < 0:
        lines.append('xcheck: FAIL simulation stopped after %.0f s' % timeout)
    elif process.returncode > 0:
        lines.append('xcheck: FAIL vvp ended with code %d' % process.returncode)
    if process.returncode != 0:
        print('  ' + lines[-1], flush=True)
    elapsed = time.time() - start
    with open(run_log, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')

    # Assertions that fire before the first reset see power-up values and do not count
    reset_seen = False
    early = late = 0
    for line in lines:
        if line.startswith('xcheck:') and 'asserted' in line:
            reset_seen = True
        elif line.startswith('ERROR:'):
            if reset_seen:
                late += 1
            else:
                early += 1
    if early:
        say('%s: %d assertion messages before the first reset, not counted' % (level, early))
    if late:
        say('%s: FAIL %d assertion messages after the reset (%s)' % (level, late, shown(run_log)))

    passed = 'XCHECK PASS' in lines and 'XCHECK FAIL' not in lines and late == 0
    say('%s: %s in %.1f s (%s)' % (level, 'PASS' if passed else 'FAIL', elapsed, shown(run_log)))
    return passed


def main():
    parser = argparse.ArgumentParser(description='Check that control outputs are known after reset in a four-state '
                                                 'simulation of the RTL.')
    parser.add_argument('--level', choices=sorted(LEVELS), action='append',
                        help='level to check, and the bench to use with --top (default: beam and top)')
    parser.add_argument('--top', help='module to check in place of the level\'s top, with the same ports')
    parser.add_argument('--files', nargs='+', help='sources of the module given by --top')
    parser.add_argument('--work', default=os.path.join(ROOT, 'build', 'own_checks', 'xcheck'),
                        help='folder for the simulation images and logs')
    parser.add_argument('--timeout', type=float, default=120.0, help='seconds allowed for one simulation')
    options = parser.parse_args()

    levels = options.level or ['beam', 'top']
    if (options.top is None) != (options.files is None):
        parser.error('--top and --files go together')
    if options.top is not None and len(levels) != 1:
        parser.error('--top needs exactly one --level, whose bench drives it')
    files = [os.path.relpath(os.path.abspath(path), ROOT) for path in options.files] if options.files else None

    for tool in ('iverilog', 'vvp'):
        if shutil.which(tool) is None:
            say('FAIL %s is not on PATH' % tool)
            return 1

    results = {}
    for level in levels:
        name = options.top or LEVELS[level][2].replace('_xcheck_tb', '')
        try:
            results[level] = run_level(level, options.top, files, os.path.join(options.work, name), options.timeout)
        except (RuntimeError, OSError, ValueError, KeyError) as error:
            say('%s: FAIL %s' % (level, error))
            results[level] = False

    failed = [level for level, passed in results.items() if not passed]
    say('%d passed, %d failed' % (len(results) - len(failed), len(failed)))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
