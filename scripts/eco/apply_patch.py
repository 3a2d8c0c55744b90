#!/usr/bin/env python3
# ECO source copy
import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

SOURCE_DIRECTORIES = ('rtl', 'model', 'tb', 'doc', 'designs', 'tests')
IGNORED = shutil.ignore_patterns('__pycache__', '*.pyc', '.pytest_cache')

# GNU patch reports a hunk that did not apply exactly in one of these lines
INEXACT = re.compile(r'offset|fuzz|FAILED|Reversed|previously applied|garbage|malformed|can\'t find|Skipping|ignored',
                     re.IGNORECASE)


def fail(message):
    print('apply_patch: FAIL: %s' % message)
    sys.exit(1)


def digest(path):
    with open(path, 'rb') as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def read_series(series):
    if not os.path.isfile(series):
        fail('no series file %s' % series)
    with open(series) as handle:
        names = [line.strip() for line in handle if line.strip() and not line.startswith('#')]
    if not names:
        fail('%s lists no patch' % series)
    return names


def copy_sources(root, target):
    for directory in SOURCE_DIRECTORIES:
        source = os.path.join(root, directory)
        if not os.path.isdir(source):
            fail('the source directory %s is missing' % source)
        shutil.copytree(source, os.path.join(target, directory), ignore=IGNORED)


def apply(patch, target):
    # Allow no fuzz, and discard rejects, since a failed series is thrown away as a whole
    command = ['patch', '-p1', '--batch', '--forward', '--fuzz=0', '--no-backup-if-mismatch',
               '--reject-file=-', '-d', target, '-i', os.path.abspath(patch)]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    files = []
    problems = []
    for line in result.stdout.splitlines():
        if line.startswith('patching file '):
            files.append(line[len('patching file '):].strip().strip("'"))
        elif INEXACT.search(line):
            problems.append(line)
    if result.returncode != 0:
        problems.append('patch exited with status %d' % result.returncode)
    if not files:
        problems.append('no file changed')
    return files, problems


def relocate(paths, prefix):
    return [os.path.join(prefix, path) for path in paths]


def write_design(source_design, prefix, out_path):
    with open(source_design) as handle:
        design = json.load(handle)

    # Point the sources, bench and data into the copy. The flow's settings and constraints stay in the repository.
    design['files'] = relocate(design['files'], prefix)
    design['inc'] = relocate(design.get('inc') or [], prefix)
    for key in ('spec', 'model'):
        if design.get(key):
            design[key] = os.path.join(prefix, design[key])
    bench = design.get('bench')
    if bench:
        for key in ('files', 'inc', 'data'):
            bench[key] = relocate(bench.get(key) or [], prefix)

    # Check that every relocated path exists
    missing = [path for path in design['files'] + design['inc'] if not os.path.exists(path)]
    if bench:
        missing += [path for key in ('files', 'inc', 'data') for path in bench[key] if not os.path.exists(path)]
    if missing:
        fail('the patched design names missing files: %s' % ' '.join(missing))

    with open(out_path, 'w') as handle:
        json.dump(design, handle, indent=2)
        handle.write('\n')
    return design


def main():
    parser = argparse.ArgumentParser(description='Copy the sources and apply an ECO patch series to the copy.')
    parser.add_argument('--eco', required=True, help='directory that holds the patches')
    parser.add_argument('--series', help='list of patches in order; default ECO/series')
    parser.add_argument('--design', required=True, help='design description of the frozen top')
    parser.add_argument('--out', required=True, help='build directory of the ECO')
    options = parser.parse_args()

    root = os.getcwd()
    series = options.series or os.path.join(options.eco, 'series')
    names = read_series(series)

    # Check every patch before touching the build directory
    patches = []
    for name in names:
        path = os.path.join(options.eco, name)
        if not os.path.isfile(path):
            fail('%s is listed in %s but missing' % (path, series))
        patches.append(path)
    print('apply_patch: %d patches from %s' % (len(patches), series))

    # Remove the last copy first, so that a failed run leaves nothing that a later step could take for current
    source = os.path.join(options.out, 'src')
    staging = source + '.new'
    out_design = os.path.join(options.out, os.path.basename(options.design))
    manifest_path = os.path.join(options.out, 'applied.txt')
    for path in (out_design, manifest_path):
        if os.path.exists(path):
            os.remove(path)
    shutil.rmtree(source, ignore_errors=True)
    shutil.rmtree(staging, ignore_errors=True)
    os.makedirs(staging)
    copy_sources(root, staging)
    print('apply_patch: copied %s into %s' % (' '.join(SOURCE_DIRECTORIES), source))

    # Apply the series in order
    manifest = []
    for path in patches:
        files, problems = apply(path, staging)
        if problems:
            for line in problems:
                print('  %s' % line)
            shutil.rmtree(staging, ignore_errors=True)
            fail('%s does not apply exactly' % os.path.basename(path))
        print('apply_patch: applied %s (%s) to %d files' % (os.path.basename(path), digest(path)[:12], len(files)))
        for name in files:
            print('  %s' % name)
        manifest.append('%s %s' % (digest(path), os.path.basename(path)))

    os.rename(staging, source)

    # Write the patched design description
    design_in_copy = os.path.join(source, os.path.relpath(options.design, root))
    design = write_design(design_in_copy, os.path.relpath(source, root), out_design)
    print('apply_patch: wrote %s with %d RTL files and bench %s' % (
        out_design, len(design['files']), (design.get('bench') or {}).get('top')))

    with open(manifest_path, 'w') as handle:
        handle.write('\n'.join(manifest) + '\n')
    print('apply_patch: PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
