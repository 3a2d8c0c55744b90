#!/usr/bin/env python3
# Stage runner keyed on content
import argparse
import hashlib
import os
import subprocess
import sys
import time


def digest(paths, steps, environment):
    hasher = hashlib.sha256()
    for step in steps:
        hasher.update(b'step\0' + step.encode() + b'\0')
    for item in sorted(environment):
        hasher.update(b'env\0' + item.encode() + b'\0')
    for path in sorted(set(paths)):
        hasher.update(b'file\0' + path.encode() + b'\0')
        if not os.path.isfile(path):
            raise SystemExit('run_stage: missing input %s' % path)
        with open(path, 'rb') as handle:
            for block in iter(lambda: handle.read(1 << 20), b''):
                hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description='Run a flow stage when the content of its inputs changed.')
    parser.add_argument('--name', required=True)
    parser.add_argument('--stamp', required=True, help='file that keeps the inputs\' hash of the last good run')
    parser.add_argument('--log', required=True)
    parser.add_argument('--inputs', nargs='*', default=[])
    parser.add_argument('--outputs', nargs='*', default=[])
    parser.add_argument('--env', action='append', default=[], help='NAME=VALUE for the steps')
    parser.add_argument('--step', action='append', required=True, help='shell command, run in order')
    options = parser.parse_args()

    key = digest(options.inputs, options.step, options.env)
    previous = open(options.stamp).read().strip() if os.path.isfile(options.stamp) else ''
    if previous == key and all(os.path.exists(path) for path in options.outputs):
        print('%s: up to date' % options.name)
        return 0

    # run the steps with a shared log
    environment = dict(os.environ)
    for item in options.env:
        name, _, value = item.partition('=')
        environment[name] = value
    os.makedirs(os.path.dirname(options.log) or '.', exist_ok=True)
    if os.path.exists(options.stamp):
        os.remove(options.stamp)
    start = time.time()
    with open(options.log, 'w') as log:
        for step in options.step:
            print('%s: %s' % (options.name, step))
            log.write('### %s\n' % step)
            log.flush()
            process = subprocess.Popen(step, shell=True, env=environment, stdout=subprocess.PIPE,
                                       stderr=subprocess.STDOUT, text=True, errors='replace')
            for line in process.stdout:
                log.write(line)
                if any(word in line for word in ('ERROR', 'FAIL', 'Error', 'PASS', 'WNS')) \
                        or line.startswith(('floorplan:', 'place:', 'scan_', 'check_', 'approved_', 'synth:')):
                    sys.stdout.write('  ' + line)
            if process.wait() != 0:
                print('%s: FAILED after %.0f s, log in %s' % (options.name, time.time() - start, options.log))
                return 1
    with open(options.stamp, 'w') as handle:
        handle.write(key + '\n')
    print('%s: done in %.0f s' % (options.name, time.time() - start))
    return 0


if __name__ == '__main__':
    sys.exit(main())
