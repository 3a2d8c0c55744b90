# Antenna check of a GDS that counts a driver or diode only from the metal that joins it
"""Run the kit's antenna deck on a GDS with each layer's metal counted only where the net, as joined up to that
layer, has no diode, and with every net judged by the limit without a diode.

The kit's deck counts a diode that only a higher metal joins as protecting the lower metal too, so it passes nets
that break the rule, and check_antennas does not see the metal and gates inside macros. The stricter copy of the deck
is written at run time from the kit's own, in the work folder, and nothing of the kit is kept in the repository.

The kit's gate and metal areas are measured from drawn shapes, where the technology LEF's own figures differ a
little, so a marker up to STAND_RATIO (220 against the limit of 200) stands and is listed; any marker above it, any
marker whose ratio cannot be read, a missing report or a failed run fails the check.
"""
import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

STAND_RATIO = 220.0
KIT_DECK = os.path.join('ihp-sg13g2', 'libs.tech', 'klayout', 'tech', 'drc', 'rule_decks', 'antenna.drc')

# (pattern, replacement, expected count) applied to the kit's deck, in order
EDITS = [
    # no net counts as protected by a diode, so every net is judged by the limit without one
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    # each layer's ratio sees the diode layer beside the layer's own shapes
    (r"\{ var =>", '{ "d" => diode, var =>', 1),
    # and counts the layer's metal only where the net, joined up to that layer, has no diode
    (r"area\(#\{var\}\)", lambda match: 'area(d) > 0.16 ? 0 : ' + match.group(0), 1),
]


def say(message):
    print('antenna_strict: %s' % message, flush=True)


def write_deck(kit_deck, out):
    with open(kit_deck) as handle:
        text = handle.read()
    for pattern, replacement, expected in EDITS:
        text, count = re.subn(pattern, replacement, text)
        if count != expected:
            raise RuntimeError('the kit deck has %d places for %s, expected %d' % (count, pattern, expected))
    # the deck finds its rule values beside itself
    script_dir = os.path.dirname(os.path.abspath(kit_deck))
    text, count = re.subn(r"^( *)script_dir = .*$", lambda match: "%sscript_dir = '%s'" % (match.group(1), script_dir),
                          text, flags=re.MULTILINE)
    if count != 1:
        raise RuntimeError('the kit deck has %d script_dir lines, expected 1' % count)
    with open(out, 'w') as handle:
        handle.write(text)


def read_report(path):
    """Return (categories, markers): each marker as (category, ratio or None, text)."""
    root = ElementTree.parse(path).getroot()
    categories = {}
    for category in root.iter('category'):
        name = category.findtext('name')
        if name:
            categories[name] = category.findtext('description') or ''
    markers = []
    items = root.find('items')
    for item in (items if items is not None else []):
        category = (item.findtext('category') or '').strip("'")
        values = {}
        where = ''
        for value in item.iter('value'):
            text = value.text or ''
            found = re.match(r'^\[#(\w+)\] float: ([0-9.eE+-]+)$', text)
            if found:
                values[found.group(1)] = float(found.group(2))
            elif text.startswith('polygon:') or text.startswith('box:'):
                where = text
        # the cumulative ratio that the category's layer is judged by
        key = ratio_key(category)
        ratio = values.get(key) if key else None
        markers.append((category, ratio, '%s in %s at %s' % (category, item.findtext('cell') or '?', where[:120])))
    return categories, markers


def ratio_key(category):
    """The property that a cumulative Ant.b marker is judged by."""
    match = re.match(r'Ant\.[be]_(\w+)$', category)
    if not match:
        return None
    keys = {'Metal1': 'm1_ratio', 'Metal2': 'sum_m1_m2', 'Metal3': 'sum_m1_m3', 'Metal4': 'sum_m1_m4',
            'Metal5': 'sum_m1_m5', 'TopMetal1': 'sum_m1_tm1', 'TopMetal2': 'sum_m1_tm2'}
    return keys.get(match.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('gds', help='GDS to check')
    parser.add_argument('--top', required=True, help='top cell')
    parser.add_argument('--work', required=True, help='folder for the deck, the report and the log')
    parser.add_argument('--pdk-root', default=os.environ.get('PDK_ROOT', '/opt/pdk'))
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--timeout', type=int, default=10800, help='seconds allowed for the deck')
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        say('FAIL %s is missing' % args.gds)
        return 1
    kit_deck = os.path.join(args.pdk_root, KIT_DECK)
    if not os.path.isfile(kit_deck):
        say('FAIL the kit deck %s is missing' % kit_deck)
        return 1
    os.makedirs(args.work, exist_ok=True)
    args.work = os.path.abspath(args.work)
    deck = os.path.join(args.work, 'strict_antenna.drc')
    report = os.path.join(args.work, 'antenna.lyrdb')
    log = os.path.join(args.work, 'klayout.log')
    try:
        write_deck(kit_deck, deck)
    except RuntimeError as error:
        say('FAIL %s' % error)
        return 1
    if os.path.exists(report):
        os.remove(report)

    command = ['klayout', '-b', '-r', deck, '-rd', 'input=%s' % os.path.abspath(args.gds), '-rd',
               'topcell=%s' % args.top, '-rd', 'report=%s' % report, '-rd', 'threads=%d' % args.threads,
               '-rd', 'log=%s' % os.path.join(args.work, 'deck.log')]
    say('running the strict antenna deck on %s (%s)' % (args.gds, args.top))
    start = time.time()
    with open(log, 'w') as handle:
        try:
            code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            say('FAIL the deck did not end within %d s' % args.timeout)
            return 1
    seconds = time.time() - start
    if code != 0:
        say('FAIL klayout exited with %d after %.0f s, see %s' % (code, seconds, log))
        return 1
    if not os.path.isfile(report):
        say('FAIL klayout wrote no report %s' % report)
        return 1
    categories, markers = read_report(report)
    if not any(name.startswith('Ant.b_') for name in categories):
        say('FAIL the report %s has no Ant.b category, so the deck did not judge the metal' % report)
        return 1

    # one line for each category, with its worst ratio and first marker
    failed = 0
    standing = 0
    by_category = {}
    for category, ratio, text in markers:
        by_category.setdefault(category, []).append((ratio, text))
    for category in sorted(by_category):
        entries = by_category[category]
        unread = [text for ratio, text in entries if ratio is None]
        over = [(ratio, text) for ratio, text in entries if ratio is not None and ratio > STAND_RATIO]
        stand = [ratio for ratio, _ in entries if ratio is not None and ratio <= STAND_RATIO]
        if unread:
            say('FAIL %d markers without a readable ratio, first %s' % (len(unread), unread[0]))
        if over:
            worst = max(over)
            say('FAIL %d markers above %.0f, worst %.1f, %s' % (len(over), STAND_RATIO, worst[0], worst[1]))
        if stand:
            say('stands: %d markers of %s at most %.0f, worst %.1f' % (len(stand), category, STAND_RATIO, max(stand)))
        failed += len(unread) + len(over)
        standing += len(stand)
    say('%d markers in %.0f s: %d fail, %d stand' % (len(markers), seconds, failed, standing))
    say('PASS' if failed == 0 else 'FAIL')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
