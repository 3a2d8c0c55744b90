# Copies of a level's RTL for the gating simulation
import argparse
import json
import os
import re
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..'))
GATE_MODULE = 'clock_gate'
MODULE_RE = re.compile(r'^\s*module\s+(\w+)', re.MULTILINE)

OPEN_GATE = '''module {name} (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
'''


def say(message):
    print('gating_copy: %s' % message, flush=True)


def fail(message):
    say('FAIL %s' % message)
    sys.exit(1)


def read_design(path):
    with open(os.path.join(ROOT, path)) as handle:
        return json.load(handle)['files']


def read_sources(files):
    sources = {}
    for name in files:
        full = os.path.join(ROOT, name)
        if not os.path.isfile(full):
            fail('%s is missing' % name)
        with open(full) as handle:
            sources[name] = handle.read()
    return sources


def read_mutation(path):
    """Read a mutation file: key lines, then a find block and a replace block."""
    fields = {}
    blocks = {}
    current = None
    with open(path) as handle:
        for line in handle:
            marker = re.match(r'^--- (find|replace)\s*$', line)
            if marker:
                current = marker.group(1)
                blocks[current] = []
            elif current:
                blocks[current].append(line)
            elif line.strip() and not line.startswith('#'):
                key, _, value = line.partition(':')
                fields[key.strip()] = value.strip()
    for key in ('title', 'file', 'expect'):
        if not fields.get(key):
            fail('%s has no %s line' % (path, key))
    for key in ('find', 'replace'):
        if key not in blocks or not ''.join(blocks[key]).strip():
            fail('%s has no %s block' % (path, key))
    fields['find'] = ''.join(blocks['find'])
    fields['replace'] = ''.join(blocks['replace'])
    return fields


def mutate(sources, mutation):
    name = mutation['file']
    if name not in sources:
        fail('%s is not a source of this level' % name)
    expected = int(mutation.get('count', '1'))
    found = sources[name].count(mutation['find'])
    if found != expected:
        fail('the find text of "%s" occurs %d times in %s, expected %d' % (mutation['title'], found, name, expected))
    sources[name] = sources[name].replace(mutation['find'], mutation['replace'])
    say('applied "%s" to %s' % (mutation['title'], name))


def module_body(text, name):
    return re.search(r'^\s*module\s+%s\b.*?^\s*endmodule\b[^\n]*\n?' % name, text, re.MULTILINE | re.DOTALL)


def count_sites(sources, name):
    return sum(len(re.findall(r'^\s*%s\s+\w+\s*\(' % name, text, re.MULTILINE)) for text in sources.values())


def keep_gates(sources, keep, gate_name, kept_name, suffix):
    """Let the gates named module:instance, or every gate of a module, close as in the design."""
    for item in keep:
        module, _, instance = item.partition(':')
        site = re.compile(r'^(\s*)%s(\s+%s\b)' % (gate_name, instance or r'\w+'), re.MULTILINE)
        found = 0
        present = False
        for name, text in sources.items():
            body = module_body(text, module + suffix)
            if not body:
                continue
            present = True
            new_body, count = site.subn(r'\g<1>%s\g<2>' % kept_name, body.group(0))
            sources[name] = text[:body.start()] + new_body + text[body.end():]
            found += count
        if not present:
            say('%s is not in this level' % item)
        elif found == 0:
            fail('no gate %s to keep' % item)
        else:
            say('kept %d gate sites of %s' % (found, item))


def open_gates(sources, suffix, keep):
    modules = []
    for text in sources.values():
        modules += MODULE_RE.findall(text)
    wrappers = [name for name, text in sources.items() if module_body(text, GATE_MODULE)]
    if len(wrappers) != 1:
        fail('found %d definitions of %s, expected one' % (len(wrappers), GATE_MODULE))
    sites = count_sites(sources, GATE_MODULE)

    # Rename every module, longest name first so that no name is cut inside a longer one
    pattern = re.compile(r'\b(%s)\b' % '|'.join(sorted(modules, key=len, reverse=True)))
    for name, text in sources.items():
        sources[name] = pattern.sub(lambda match: match.group(1) + suffix, text)

    # Pass the clock in the wrapper, and keep a second wrapper with the cell for the gates that stay
    gate_name = GATE_MODULE + suffix
    kept_name = gate_name + '_kept'
    wrapper = wrappers[0]
    body = module_body(sources[wrapper], gate_name)
    kept = re.sub(r'\b%s\b' % gate_name, kept_name, body.group(0))
    sources[wrapper] = sources[wrapper].replace(body.group(0), OPEN_GATE.format(name=gate_name) + '\n' + kept)
    keep_gates(sources, keep, gate_name, kept_name, suffix)

    kept_sites = count_sites(sources, kept_name)
    say('renamed %d modules with suffix %s; of %d gate sites, %d pass the clock and %d are kept'
        % (len(modules), suffix, sites, sites - kept_sites, kept_sites))


def write_copy(sources, out):
    os.makedirs(out, exist_ok=True)
    paths = []
    for name, text in sources.items():
        path = os.path.join(out, os.path.basename(name))
        if path in paths:
            fail('two sources named %s' % os.path.basename(name))
        with open(path, 'w') as handle:
            handle.write(text)
        paths.append(path)
    with open(os.path.join(out, 'files.f'), 'w') as handle:
        handle.write(''.join(os.path.abspath(path) + '\n' for path in paths))
    say('wrote %d files and files.f to %s' % (len(paths), out))


def main():
    parser = argparse.ArgumentParser(description='Write a copy of a level\'s RTL with every clock gate passing the '
                                     'clock and every module renamed, with a mutation applied, or both, the '
                                     'mutation first.')
    parser.add_argument('--design', required=True, help='design JSON with the level\'s file list')
    parser.add_argument('--out', required=True, help='directory for the copy and its files.f')
    parser.add_argument('--open', metavar='SUFFIX', help='rename modules with SUFFIX and open every gate')
    parser.add_argument('--keep', nargs='*', help='gates left closing, as module or module:instance')
    parser.add_argument('--mutation', help='mutation file to apply, names unchanged')
    args = parser.parse_args()

    if not args.open and not args.mutation:
        fail('give --open, --mutation or both')

    sources = read_sources(read_design(args.design))
    if args.mutation:
        mutate(sources, read_mutation(args.mutation))
    if args.open:
        open_gates(sources, args.open, args.keep or [])
    write_copy(sources, args.out)


if __name__ == '__main__':
    main()
