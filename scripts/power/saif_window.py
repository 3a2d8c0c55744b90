# Activity of one window from two dumps
import argparse
import re
import sys

LINE_NET = re.compile(r'^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)\s*$')
LINE_INSTANCE = re.compile(r'^\s*\(INSTANCE (\S+)\s*$')
LINE_HEADER = re.compile(r'^\s*\((SAIFILE|SAIFVERSION|DIRECTION|PROGRAM_NAME|DIVIDER|TIMESCALE|DURATION)\b(.*)\)?\s*$')
FIELDS = ('T0', 'T1', 'TZ', 'TX', 'TB', 'TC')


class SaifError(Exception):
    pass


def say(message):
    print('saif_window: %s' % message, flush=True)


# Read the nets below one scope of a Verilator dump, keyed by instance path and net name.
def read_dump(path, scope):
    header = {}
    nets = {}
    stack = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith('//'):
                continue
            match = LINE_NET.match(text)
            if match:
                if stack[:len(scope)] == scope:
                    path = tuple(name for name in stack[len(scope):] if name is not None)
                    nets[(path, match.group(1))] = [int(value) for value in match.groups()[1:]]
                continue
            match = LINE_INSTANCE.match(text)
            if match:
                stack.append(match.group(1))
                continue
            if text == '(NET':
                stack.append(None)
                continue
            if text == ')':
                if stack:
                    stack.pop()
                continue
            match = LINE_HEADER.match(text)
            if match:
                header[match.group(1)] = match.group(2).strip().rstrip(')').strip()
                continue
            raise SaifError('%s:%d: line not understood: %s' % (path, number, text[:80]))
    for key in ('TIMESCALE', 'DURATION'):
        if key not in header:
            raise SaifError('%s has no %s' % (path, key))
    if not nets:
        raise SaifError('%s holds no net below %s' % (path, '/'.join(scope)))
    return header, nets


def write_window(path, scope, timescale, duration, nets):
    tree = {}
    for (instances, name), values in nets.items():
        node = tree
        for instance in instances:
            node = node.setdefault(instance, {})
        node.setdefault(None, []).append((name, values))
    lines = ['(SAIFILE', '(SAIFVERSION "2.0")', '(DIRECTION "backward")', '(PROGRAM_NAME "saif_window")',
             '(DIVIDER / )', '(TIMESCALE %s)' % timescale, '(DURATION %d)' % duration]

    def emit(name, node, depth):
        pad = ' ' * depth
        lines.append('%s(INSTANCE %s' % (pad, name))
        if None in node:
            lines.append('%s (NET' % pad)
            for net, values in node[None]:
                lines.append('%s  (%s %s)' % (pad, net, ' '.join('(%s %d)' % item for item in zip(FIELDS, values))))
            lines.append('%s )' % pad)
        for child, below in node.items():
            if child is not None:
                emit(child, below, depth + 1)
        lines.append('%s)' % pad)

    # nest the kept tree below the scope's own instances, so that the timer finds it under the same scope
    node = tree
    for name in reversed(scope):
        node = {name: node}
    for name, below in node.items():
        emit(name, below, 1)
    lines.append(')')
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def main():
    parser = argparse.ArgumentParser(description='Write the activity between two cumulative dumps of one run.')
    parser.add_argument('--start', help='dump that ends where the window starts (default: time 0)')
    parser.add_argument('--end', required=True, help='dump that ends where the window ends')
    parser.add_argument('--scope', required=True, help='instance path of the design in the dumps')
    parser.add_argument('--out', required=True)
    options = parser.parse_args()
    scope = options.scope.split('/')

    try:
        say('reading %s and %s' % (options.start or 'time 0', options.end))
        end_header, end_nets = read_dump(options.end, scope)
        if options.start:
            start_header, start_nets = read_dump(options.start, scope)
        else:
            start_header = {'TIMESCALE': end_header['TIMESCALE'], 'DURATION': '0'}
            start_nets = {key: [0] * len(FIELDS) for key in end_nets}
        if start_header['TIMESCALE'] != end_header['TIMESCALE']:
            raise SaifError('the dumps have different time scales')
        start_time = int(start_header['DURATION'])
        end_time = int(end_header['DURATION'])
        duration = end_time - start_time
        if duration <= 0:
            raise SaifError('the end dump stops at %d, not after the start dump at %d' % (end_time, start_time))
        if start_nets.keys() != end_nets.keys():
            missing = sorted(set(end_nets) ^ set(start_nets))
            raise SaifError('the dumps name different nets, %d differ, %s first' % (len(missing), missing[0]))

        # subtract the start from the end
        window = {}
        for key, end_values in end_nets.items():
            values = [late - early for late, early in zip(end_values, start_nets[key])]
            if min(values) < 0 or values[0] + values[1] + values[2] + values[3] + values[4] != duration:
                raise SaifError('net %s of %s does not add up over the window' % (key[1], '/'.join(key[0])))
            window[key] = values
        toggling = sum(1 for values in window.values() if values[5])
        write_window(options.out, scope, end_header['TIMESCALE'], duration, window)
        say('%s: %d nets from %d to %d (%s), %d of them toggle' % (
            options.out, len(window), start_time, end_time, end_header['TIMESCALE'], toggling))
    except (SaifError, OSError, ValueError) as error:
        say('FAIL %s' % error)
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
