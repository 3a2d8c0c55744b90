# Change set applied to the routed database
import argparse
import collections
import json
import os
import re
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', '..', 'scripts', 'flow'))
import settings  # noqa: E402

# buffers of the back end that only repeat a signal, whose nets a new load may join
REPEATER = re.compile(r'^(fanout|wire|max_length|load_slew|split|rebuffer|eco_load|input)\d+$')

# clock
CLOCK_BUFFER = 'sg13g2_buf_8'
FANOUT_LIMIT = 8
# A further stage of the tree adds about this much at the slow corner (a leaf buffer of eight registers).
LEAF_DELAY_NS = 0.2
# How far a new register may sit from the clock net that feeds it, and what 1 ns of arrival is worth in distance.
CLOCK_REACH_UM = 400.0
ARRIVAL_WEIGHT_UM_PER_NS = 1000.0
# Registers behind late signals aim this far past the mean register arrival.
LATE_CLOCK_NS = 0.25

# placement
# Nets with more loads than this do not pull new cells towards them.
PULL_FANOUT = 24
# Connections with less estimated slack than ROOMY_SLACK_NS pull harder, by LATE_WEIGHT_PER_NS for each ns, and
# roomy ones pull with EARLY_WEIGHT, so that paths with most of a cycle to spare give way. A gate of the change is
# taken to add GATE_NS, and a new register's output to come LATE_AFTER_NS after its clock.
LATE_AFTER_NS = 1.0
LATE_WEIGHT_PER_NS = 4.0
EARLY_WEIGHT = 0.2
ROOMY_SLACK_NS = 3.0
GATE_NS = 0.5
SETUP_NS = 0.4
# Added cells fill bins of this size up to this share of their rows.
BIN_UM = 20.0
BIN_SHARE = 0.65
# Input ports with less setup slack than this draw the cells behind them to the port.
TIGHT_SLACK_NS = 1.5
# New scan flops spread wider than this are split between chains.
CHAIN_GROUP_UM = 600.0

# buffers
# New loads farther than ISOLATE_UM from the driver of a start net get a buffer of their own, the larger one past
# LONG_UM.
ISOLATE_UM = 100.0
SPLIT_BUFFER = 'sg13g2_buf_4'
SPLIT_BUFFER_LONG = 'sg13g2_buf_8'
LONG_UM = 500.0
# New nets spanning more than this get a buffer at their driver, as max_wire_length gives the base flow.
LONG_NET_UM = 400.0

def escape(name):
    return name.replace('[', '\\[').replace(']', '\\]')


def unescape(name):
    return name.replace('\\[', '[').replace('\\]', ']')


def private(name):
    return re.match(r'^_\d+_$', name) is not None


class Edit:
    def __init__(self, block, changes, log):
        self.block = block
        self.dbu = block.getDbUnitsPerMicron()
        self.changes = changes
        self.base_cells = set(changes['base_cells'])
        self.log = log
        self.touched = set()
        self.created = []
        self.new_nets = {}
        self.db = block.getDataBase()

    # lookups
    def instance(self, name):
        return self.block.findInst(escape(name)) or self.block.findInst('cell_' + escape(name))

    def is_back_end(self, instance):
        name = unescape(instance.getName())
        if name.startswith('cell_') and name[5:] in self.base_cells:
            return False
        return name not in self.base_cells

    @staticmethod
    def is_buffer(instance):
        return re.match(r'^sg13g2_buf_\d+$', instance.getMaster().getName()) is not None

    @staticmethod
    def driver(net):
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                return iterm
        return None

    @staticmethod
    def loads(net):
        return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]

    def location(self, instance):
        box = instance.getBBox()
        return ((box.xMin() + box.xMax()) / 2.0 / self.dbu, (box.yMin() + box.yMax()) / 2.0 / self.dbu)

    def touch(self, net):
        if net is not None:
            self.touched.add(net.getName())

    def connect(self, iterm, net):
        old = iterm.getNet()
        if old is not None:
            self.touch(old)
            iterm.disconnect()
        iterm.connect(net)
        self.touch(net)

    # the net of a base netlist net in the database, at its driver
    def root(self, name):
        for source in self.changes['old_nets'].get(name, []):
            if source[0] == 'cell':
                instance = self.instance(source[1])
                if instance is None:
                    continue
                iterm = instance.findITerm(source[2])
                if iterm is not None and iterm.getNet() is not None:
                    return iterm.getNet()
            elif source[0] == 'port':
                bterm = self.block.findBTerm(source[1])
                net = bterm.getNet() if bterm else None
                if net is None:
                    break
                loads = self.loads(net)
                if len(loads) == 1 and self.is_buffer(loads[0].getInst()) and self.is_back_end(loads[0].getInst()):
                    return loads[0].getInst().findITerm('X').getNet()
                return net
        raise SystemExit('apply_change: FAIL no database net for %s' % name)

    def tree(self, net, transparent_only):
        """The net and the nets behind the back end's buffers on it."""
        nets, pending = [], [net]
        while pending:
            current = pending.pop()
            nets.append(current)
            for iterm in self.loads(current):
                instance = iterm.getInst()
                if not self.is_buffer(instance) or not self.is_back_end(instance):
                    continue
                if transparent_only and not REPEATER.match(instance.getName()):
                    continue
                output = instance.findITerm('X').getNet()
                if output is not None and output.getSigType() != 'CLOCK':
                    pending.append(output)
        return nets

    def nearest_tap(self, root, point):
        best, best_distance = root, None
        for net in self.tree(root, True):
            source = self.driver(net)
            if source is None:
                continue
            x, y = self.location(source.getInst())
            distance = abs(x - point[0]) + abs(y - point[1])
            if best_distance is None or distance < best_distance:
                best, best_distance = net, distance
        return best

    def head(self, iterm, root=None):
        """Walk back from a load through buffers that serve it alone, up to the root net: the pin to move."""
        current = iterm
        while True:
            net = current.getNet()
            if net is None or net.getSigType() == 'CLOCK' or (root is not None and net.getName() == root.getName()):
                return current
            source = self.driver(net)
            if source is None or len(self.loads(net)) + len(list(net.getBTerms())) != 1:
                return current
            instance = source.getInst()
            if not self.is_buffer(instance) or not self.is_back_end(instance) \
                    or re.match(r'^(input|output)\d+$', instance.getName()):
                return current
            current = instance.findITerm('A')

    # constants
    def ties(self, value):
        found = []
        prefix = 'sg13g2_tiehi' if value else 'sg13g2_tielo'
        for instance in self.block.getInsts():
            if instance.getMaster().getName() == prefix:
                for iterm in instance.getITerms():
                    if iterm.isOutputSignal() and iterm.getNet() is not None:
                        found.append((self.location(instance), iterm.getNet()))
        return found

    def tie_net(self, value, point):
        choices = self.tie_cache.setdefault(value, self.ties(value))
        if not choices:
            raise SystemExit('apply_change: FAIL no tie cell of value %d' % value)
        return min(choices, key=lambda item: abs(item[0][0] - point[0]) + abs(item[0][1] - point[1]))[1]

    def new_net(self, name):
        if name not in self.new_nets:
            db_name = ('eco' + name) if private(name) else escape(name)
            while self.block.findNet(db_name) is not None:
                db_name = db_name + '_eco'
            net = odb.dbNet_create(self.block, db_name)
            self.new_nets[name] = net
            self.touch(net)
        return self.new_nets[name]


def scan_twin(db, master_name):
    prefix, _, rest = master_name.partition('_')
    twin = db.findMaster('%s_s%s' % (prefix, rest))
    if twin is None:
        raise SystemExit('apply_change: FAIL no scan twin for %s' % master_name)
    return twin


def gate_name(name):
    """A new gate takes its unit's path and an eco number, apart from the base's numbering."""
    unit, _, leaf = name.rpartition('.')
    match = re.match(r'^_(\d+)_$', leaf)
    leaf = 'eco_%s_' % match.group(1) if match else 'eco_' + leaf
    return (unit + '.' + leaf) if unit else leaf


def snake(items, key):
    """Order placed items in columns of about 40 um, walking up and down."""
    columns = collections.defaultdict(list)
    for item in items:
        x, y = key(item)
        columns[int(x // 40.0)].append(item)
    ordered = []
    for index, column in enumerate(sorted(columns)):
        ordered.extend(sorted(columns[column], key=lambda item: key(item)[1], reverse=bool(index % 2)))
    return ordered


def main():
    parser = argparse.ArgumentParser(description='Apply a netlist change set to a routed database.')
    parser.add_argument('input')
    parser.add_argument('output')
    parser.add_argument('--changes', required=True)
    parser.add_argument('--clock-table', required=True)
    parser.add_argument('--arrivals', required=True, help='latest arrival at each net of the start, slow corner')
    parser.add_argument('--period', type=float, required=True, help='clock period in ns')
    parser.add_argument('--settings', required=True, help='level settings with scan_chains')
    parser.add_argument('--touched', required=True, help='names of nets whose pins change, one a line')
    parser.add_argument('--new-cells', required=True, help='names of added instances, one a line')
    parser.add_argument('--removed-cells', required=True, help='names of removed instances, one a line')
    parser.add_argument('--report', required=True)
    parser.add_argument('--scan-enable', default='scan_en')
    options = parser.parse_args()

    changes = json.load(open(options.changes))
    db = odb.dbDatabase.create()
    odb.read_db(db, options.input)
    block = db.getChip().getBlock()
    report = []

    def log(line):
        print('apply_change: ' + line)
        report.append(line)

    edit = Edit(block, changes, log)
    edit.tie_cache = {}

    # remove the fill
    fill = [instance for instance in block.getInsts() if instance.getMaster().getType() == 'CORE_SPACER']
    for instance in fill:
        odb.dbInst_destroy(instance)
    log('%d fill cells removed' % len(fill))

    # find every base net that the change names, before anything is taken away
    roots = {name: edit.root(name) for name in changes['old_nets']}

    # find the pins that move, walking back over the buffers that serve them alone
    # Where a pin moves to the signal that another pin of the same cell leaves, as when synthesis swapped a mux's
    # inputs and inverted its select, the two pins trade their nets as they are, taps and all. Walked back on their
    # own, the first move took the buffer chain of an APB data input with it and left the second pin 2.2 mm from the
    # input buffer.
    leaving = collections.defaultdict(dict)
    for item in changes['rewired']:
        if item['from'] is not None:
            leaving[item['cell']][item['from']] = item['pin']
    moves = []
    trades = 0
    for item in changes['rewired']:
        target = item['to'].get('old')
        partner = leaving[item['cell']].get(target) if target is not None else None
        if partner is not None and partner != item['pin'] and item['from'] is not None:
            instance = edit.instance(item['cell'])
            partner_iterm = instance.findITerm(partner) if instance is not None else None
            if partner_iterm is not None and partner_iterm.getNet() is not None:
                moves.append((instance.findITerm(item['pin']), {'net': partner_iterm.getNet()}, 'input'))
                trades += 1
                continue
        instance = edit.instance(item['cell'])
        if instance is None:
            raise SystemExit('apply_change: FAIL no instance %s' % item['cell'])
        iterm = instance.findITerm(item['pin'])
        if item['from'] is None:
            moves.append((iterm, item['to'], 'output'))
            continue
        expected = set(net.getName() for net in edit.tree(roots[item['from']], False)) \
            if item['from'] in roots else None
        if expected is not None and (iterm.getNet() is None or iterm.getNet().getName() not in expected):
            # the back end may have swapped equivalent input pins
            swapped = [other for other in instance.getITerms() if other.isInputSignal() and other.getNet() is not None
                       and other.getNet().getName() in expected and other.getMTerm().getName() != item['pin']]
            if len(swapped) != 1:
                raise SystemExit('apply_change: FAIL %s/%s is not on base net %s' % (item['cell'], item['pin'],
                                                                                     item['from']))
            log('%s/%s found on pin %s' % (item['cell'], item['pin'], swapped[0].getMTerm().getName()))
            iterm = swapped[0]
        moves.append((edit.head(iterm, roots.get(item['from'])), item['to'], 'input'))
    for item in changes['ports']:
        bterm = block.findBTerm(item['port'])
        net = bterm.getNet()
        source = edit.driver(net)
        if source is None or len(edit.loads(net)) != 0:
            raise SystemExit('apply_change: FAIL output port %s has no buffer of its own' % item['port'])
        moves.append((edit.head(source.getInst().findITerm('A'), roots.get(item['from'])), item['to'], 'input'))

    # create the added cells
    added = {}
    for item in changes['added']:
        master = db.findMaster(item['type'])
        if master is None:
            raise SystemExit('apply_change: FAIL no master %s' % item['type'])
        if item['sequential'] and master.findMTerm('CLK') and master.findMTerm('D'):
            master = scan_twin(db, item['type'])
            name = item['name']
        elif item['sequential']:
            name = item['name']
        else:
            name = gate_name(item['name'])
        if block.findInst(escape(name)) is not None:
            raise SystemExit('apply_change: FAIL an instance %s exists already' % name)
        instance = odb.dbInst_create(block, master, escape(name))
        added[item['name']] = instance
        edit.created.append(instance)
    log('%d cells added' % len(added))

    # estimate where each added cell belongs: between the cells it connects to, near its own unit
    unit_points = collections.defaultdict(list)
    for instance in block.getInsts():
        name = unescape(instance.getName())
        if '.' in name and not instance.getMaster().isBlock():
            unit_points[name.rsplit('.', 1)[0]].append(edit.location(instance))
    unit_centre = {}
    for unit, points in unit_points.items():
        xs, ys = sorted(point[0] for point in points), sorted(point[1] for point in points)
        unit_centre[unit] = (xs[len(xs) // 2], ys[len(ys) // 2])

    def reference_point(ref, unit):
        if 'old' not in ref or ref['old'] not in roots:
            return None
        net = roots[ref['old']]
        if len(edit.loads(net)) > PULL_FANOUT or net.getSigType() in ('CLOCK', 'RESET', 'SCAN'):
            return None
        points = []
        for tap in edit.tree(net, True):
            source = edit.driver(tap)
            if source is not None:
                points.append(edit.location(source.getInst()))
            for iterm in edit.loads(tap):
                if unit and unescape(iterm.getInst().getName()).startswith(unit + '.'):
                    points.append(edit.location(iterm.getInst()))
        if not points:
            return None
        goal = unit_centre.get(unit)
        if goal is None:
            return points[0]
        return min(points, key=lambda point: abs(point[0] - goal[0]) + abs(point[1] - goal[1]))

    means = {}
    with open(options.clock_table) as handle:
        for line in handle:
            fields = line.rstrip('\n').split('\t')
            if fields[0] == '#mean':
                means[fields[1]] = float(fields[6])

    # Weigh each connection by how late its signal comes, so that a cone behind a late signal, such as an input
    # port with its external delay, gathers at that signal and not halfway to its other loads.
    arrival, start_slack = {}, {}
    with open(options.arrivals) as handle:
        handle.readline()
        for line in handle:
            name, value, slack = line.split()
            arrival[name] = float(value)
            start_slack[name] = float(slack)
    early = max(means.values()) + LATE_AFTER_NS if means else LATE_AFTER_NS
    by_name = {item['name']: item for item in changes['added']}
    new_arrival = {}

    def source_arrival(ref):
        if 'old' in ref and ref['old'] in roots:
            return arrival.get(roots[ref['old']].getName(), early)
        if 'new' in ref:
            return new_arrival.get(ref['new'], early)
        return early

    for _ in range(64):
        changed = False
        for item in changes['added']:
            if item['sequential']:
                value = early
            else:
                inputs = [source_arrival(ref) for pin, ref in item['pins'].items() if pin not in item['outputs']]
                value = (max(inputs) if inputs else early) + GATE_NS
            for pin in item['outputs']:
                ref = item['pins'].get(pin)
                if ref and 'new' in ref and abs(new_arrival.get(ref['new'], -1.0) - value) > 1e-9:
                    new_arrival[ref['new']] = value
                    changed = True
        if not changed:
            break

    # required times back from the capturing registers, a gate of the change taking GATE_NS
    capture = options.period + max(means.values()) - SETUP_NS if means else options.period
    moved_into = collections.Counter(ref['new'] for iterm, ref, kind in moves if 'new' in ref)
    required = {}
    for _ in range(64):
        changed = False
        for item in changes['added']:
            if item['sequential']:
                at_inputs = capture
            else:
                outputs = [required.get(item['pins'][pin]['new'], capture) for pin in item['outputs']
                           if 'new' in item['pins'].get(pin, {})]
                at_inputs = (min(outputs) if outputs else capture) - GATE_NS
            for pin, ref in item['pins'].items():
                if pin in item['outputs'] or 'new' not in ref:
                    continue
                value = min(at_inputs, required.get(ref['new'], capture))
                if moved_into.get(ref['new']):
                    value = min(value, capture - GATE_NS)
                if abs(required.get(ref['new'], capture + 1.0) - value) > 1e-9:
                    required[ref['new']] = value
                    changed = True
        if not changed:
            break

    def input_required(item):
        if item['sequential']:
            return capture
        outputs = [required.get(item['pins'][pin]['new'], capture) for pin in item['outputs']
                   if 'new' in item['pins'].get(pin, {})]
        return (min(outputs) if outputs else capture) - GATE_NS

    def weight(slack):
        return EARLY_WEIGHT + LATE_WEIGHT_PER_NS * max(0.0, ROOMY_SLACK_NS - slack)

    users = collections.defaultdict(list)
    for item in changes['added']:
        for pin, ref in item['pins'].items():
            if 'new' in ref:
                users[ref['new']].append(item['name'])
    anchors_of = collections.defaultdict(list)
    for iterm, ref, kind in moves:
        if 'new' in ref and iterm.getInst():
            anchors_of[ref['new']].append(edit.location(iterm.getInst()))
    driver_of = {}
    for item in changes['added']:
        for pin in item['outputs']:
            ref = item['pins'].get(pin)
            if ref and 'new' in ref:
                driver_of[ref['new']] = item['name']
    fixed = {}
    for item in changes['added']:
        points = []
        for pin, ref in item['pins'].items():
            if pin in ('CLK', 'RESET_B', 'SCE'):
                continue
            point = reference_point(ref, item['name'].rsplit('.', 1)[0] if '.' in item['name'] else '')
            if point and pin not in item['outputs']:
                points.append((point, weight(input_required(item) - source_arrival(ref))))
            if 'new' in ref and pin in item['outputs']:
                slack = capture - GATE_NS - new_arrival.get(ref['new'], early)
                points.extend((point, weight(slack)) for point in anchors_of.get(ref['new'], []))
        fixed[item['name']] = points
    everything = [point for points in fixed.values() for point, _ in points]
    if not everything:
        raise SystemExit('apply_change: FAIL the added cells connect to nothing placed')
    centre = (sum(point[0] for point in everything) / len(everything),
              sum(point[1] for point in everything) / len(everything))

    def mean(points):
        total = sum(item[1] for item in points)
        return (sum(item[0][0] * item[1] for item in points) / total, sum(item[0][1] * item[1] for item in points) / total)

    position = {name: mean(fixed[name]) if fixed[name] else centre for name in by_name}
    neighbours = collections.defaultdict(dict)
    for item in changes['added']:
        for pin, ref in item['pins'].items():
            if 'new' not in ref or pin in item['outputs'] or pin in ('CLK', 'RESET_B', 'SCE'):
                continue
            source = driver_of.get(ref['new'])
            if source is None or source == item['name']:
                continue
            link = weight(input_required(item) - new_arrival.get(ref['new'], early))
            neighbours[item['name']][source] = max(link, neighbours[item['name']].get(source, 0.0))
            neighbours[source][item['name']] = max(link, neighbours[source].get(item['name'], 0.0))
    # The cone behind an input port whose paths had little slack already, up to and including its registers, goes
    # beside the port: the port's external delay leaves its new paths less of the cycle than any path between
    # registers, and the counters' other links (the clear, the read-back) start at registers with the whole cycle.
    # Pulled by those links, the stall counter sat 2 mm from sc_ready and missed setup by 1.6 ns after routing. Cones
    # behind internal signals are left to the pulls below: drawn to the start net with the least slack, the wait
    # counter's flag went to one lane's FIFO and took long wires from the other three.
    tight = {}
    for name, sources in changes['old_nets'].items():
        net = roots.get(name)
        if net is None or net.getSigType() in ('CLOCK', 'RESET', 'SCAN') or \
                start_slack.get(net.getName(), ROOMY_SLACK_NS) >= TIGHT_SLACK_NS:
            continue
        point = None
        for source in sources:
            if source[0] == 'port':
                bterm = block.findBTerm(source[1])
                if bterm is not None and bterm.getIoType() == 'INPUT':
                    boxes = [pin.getBBox() for pin in bterm.getBPins()]
                    if boxes:
                        point = ((boxes[0].xMin() + boxes[0].xMax()) / 2 / edit.dbu,
                                 (boxes[0].yMin() + boxes[0].yMax()) / 2 / edit.dbu)
        if point is None:
            continue
        tight[name] = (start_slack[net.getName()], point)
    cone = {}
    for item in changes['added']:
        for pin, ref in item['pins'].items():
            if pin in item['outputs'] or pin in ('CLK', 'RESET_B', 'SCE') or ref.get('old') not in tight:
                continue
            if item['name'] not in cone or tight[ref['old']][0] < cone[item['name']][0]:
                cone[item['name']] = tight[ref['old']]
    growing = True
    while growing:
        growing = False
        for item in changes['added']:
            for pin, ref in item['pins'].items():
                source = driver_of.get(ref.get('new')) if pin not in item['outputs'] else None
                if source not in cone or by_name[source]['sequential'] or pin in ('CLK', 'RESET_B', 'SCE'):
                    continue
                if item['name'] not in cone or cone[source][0] < cone[item['name']][0]:
                    cone[item['name']] = cone[source]
                    growing = True
    for name, (slack, point) in sorted(cone.items()):
        position[name] = point
    for name, (slack, point) in sorted(tight.items(), key=lambda item: item[1][0]):
        members = [cell for cell, anchor in cone.items() if anchor == (slack, point)]
        if members:
            log('%d added cells behind %s (start slack %.3f ns) placed at %.0f %.0f' % (
                len(members), name, slack, point[0], point[1]))
    for _ in range(60):
        position = {name: position[name] if name in cone else
                    mean(list(fixed[name]) + [(position[other], link) for other, link in neighbours[name].items()])
                    if fixed[name] or neighbours[name] else position[name] for name in position}

    # connect the added cells and move the pins
    def target_net(ref, point):
        if 'net' in ref:
            return ref['net']
        if 'const' in ref:
            return edit.tie_net(ref['const'], point)
        if 'new' in ref:
            return edit.new_net(ref['new'])
        return edit.nearest_tap(roots[ref['old']], point)

    clocked = []
    new_loads = collections.defaultdict(list)
    for item in changes['added']:
        instance = added[item['name']]
        point = position[item['name']]
        for pin, ref in sorted(item['pins'].items()):
            iterm = instance.findITerm(pin)
            if iterm is None:
                raise SystemExit('apply_change: FAIL %s has no pin %s' % (instance.getMaster().getName(), pin))
            if pin == 'CLK' and 'old' in ref:
                clocked.append((item['name'], ref['old']))
                continue
            net = target_net(ref, point)
            iterm.connect(net)
            edit.touch(net)
            if 'old' in ref and pin not in ('RESET_B', 'SCE'):
                new_loads[net.getName()].append((iterm, item['name']))
        if instance.findITerm('SCE') is not None and instance.getMaster().getName().startswith('sg13g2_sdf'):
            enable = block.findBTerm(options.scan_enable).getNet()
            enable_root = edit.loads(enable)[0].getInst().findITerm('X').getNet() \
                if len(edit.loads(enable)) == 1 and edit.is_buffer(edit.loads(enable)[0].getInst()) else enable
            net = edit.nearest_tap(enable_root, point)
            instance.findITerm('SCE').connect(net)
            edit.touch(net)
    for iterm, ref, kind in moves:
        point = edit.location(iterm.getInst())
        net = target_net(ref, point)
        edit.connect(iterm, net)
        if 'old' in ref:
            new_loads[net.getName()].append((iterm, None))
    log('%d pins of kept cells moved, %d of them trading nets with another pin of their cell' % (len(moves), trades))

    # take away the base cells that no longer drive anything
    # A cell whose output still reaches a buffer of the back end stays, with the cells that drive it, because those
    # buffers are never removed and must not float.
    doomed = {}
    for item in changes['removed']:
        instance = edit.instance(item['name'])
        if instance is None:
            log('%s was already gone from the database' % item['name'])
        else:
            doomed[instance.getName()] = instance
    kept = set()
    pending = [instance for instance in doomed.values()
               if any(iterm.isOutputSignal() and iterm.getNet() is not None and len(edit.tree(iterm.getNet(), False)) > 1
                      for iterm in instance.getITerms())]
    while pending:
        instance = pending.pop()
        if instance.getName() in kept:
            continue
        kept.add(instance.getName())
        for iterm in instance.getITerms():
            if not iterm.isInputSignal() or iterm.getNet() is None:
                continue
            source = edit.driver(iterm.getNet())
            while source is not None and edit.is_back_end(source.getInst()) and edit.is_buffer(source.getInst()):
                source = edit.driver(source.getInst().findITerm('A').getNet())
            if source is not None and source.getInst().getName() in doomed:
                pending.append(source.getInst())
    removed = []
    for name, instance in sorted(doomed.items()):
        if name in kept:
            continue
        for iterm in instance.getITerms():
            if iterm.getNet() is not None and iterm.getNet().getSigType() not in ('POWER', 'GROUND'):
                edit.touch(iterm.getNet())
        removed.append(unescape(name))
        odb.dbInst_destroy(instance)
    log('%d base cells removed, %d kept because they feed buffers of the back end' % (len(removed), len(kept)))
    for name in sorted(kept):
        log('kept %s' % unescape(name))

    # retype registers whose function changed kind
    for item in changes['retyped']:
        instance = edit.instance(item['name'])
        twin = scan_twin(db, item['to']) if instance.getMaster().getName().startswith('sg13g2_sdf') \
            else db.findMaster(item['to'])
        if not instance.swapMaster(twin):
            raise SystemExit('apply_change: FAIL %s cannot become %s' % (item['name'], twin.getName()))
        for iterm in instance.getITerms():
            edit.touch(iterm.getNet())
        log('%s retyped to %s' % (item['name'], twin.getName()))

    # spread the added cells from their estimates into bins that keep room for routing, for legalization
    # Packed into the sites that the fill had left, the cells beside the register port reached 96% of the area and
    # detailed routing did not converge.
    size = BIN_UM * edit.dbu
    capacity = collections.Counter()
    for row in block.getRows():
        box = row.getBBox()
        for column in range(int(box.xMin() // size), int(box.xMax() // size) + 1):
            left = max(box.xMin(), column * size)
            right = min(box.xMax(), (column + 1) * size)
            if right > left:
                capacity[(column, int(box.yMin() // size))] += (right - left) * (box.yMax() - box.yMin())
    used = collections.Counter()
    for instance in block.getInsts():
        box = instance.getBBox()
        if not instance.isPlaced():
            continue
        if instance.getMaster().isBlock():
            for column in range(int(box.xMin() // size), int(box.xMax() // size) + 1):
                for row in range(int(box.yMin() // size), int(box.yMax() // size) + 1):
                    used[(column, row)] = capacity[(column, row)]
            continue
        used[(int((box.xMin() + box.xMax()) / 2 // size), int((box.yMin() + box.yMax()) / 2 // size))] += \
            (box.xMax() - box.xMin()) * (box.yMax() - box.yMin())
    for name, instance in sorted(added.items(), key=lambda item: position[item[0]]):
        master = instance.getMaster()
        area = master.getWidth() * master.getHeight()
        x, y = position[name]
        home = (int(x * edit.dbu // size), int(y * edit.dbu // size))
        chosen = None
        for reach in range(0, 40):
            ring = [(home[0] + dx, home[1] + dy) for dx in range(-reach, reach + 1) for dy in range(-reach, reach + 1)
                    if max(abs(dx), abs(dy)) == reach]
            ring = [key for key in ring if used[key] + area <= BIN_SHARE * capacity[key]]
            if ring:
                chosen = min(ring, key=lambda key: abs(key[0] - home[0]) + abs(key[1] - home[1]))
                break
        if chosen is None:
            raise SystemExit('apply_change: FAIL no room near %.1f %.1f for %s' % (x, y, name))
        used[chosen] += area
        if chosen != home:
            x, y = (chosen[0] + 0.5) * BIN_UM, (chosen[1] + 0.5) * BIN_UM
            position[name] = (x, y)
        instance.setLocation(int(x * edit.dbu), int(y * edit.dbu))
        instance.setPlacementStatus('PLACED')

    # give far new loads of a start net a buffer of their own beside its driver, so that the start's paths keep their
    # load; a long new branch on the fifo heads and on pop cost the framers 0.9 ns of setup. New loads that take a
    # start net past the fanout limit go on a buffer too. The start's nets are not repaired as a whole, so a weak
    # start gate would otherwise drive the new wire alone (3.4 ns of slew on a register port decode).
    splits = 0
    for name, loads in sorted(new_loads.items()):
        net = block.findNet(name)
        source = edit.driver(net) if net is not None else None
        if source is None or net.getSigType() != 'SIGNAL':
            continue
        here = edit.location(source.getInst())
        points = [position[owner] if owner else edit.location(iterm.getInst()) for iterm, owner in loads]
        reach = max(abs(point[0] - here[0]) + abs(point[1] - here[1]) for point in points)
        others = len(edit.loads(net)) - len(loads)
        crowded = len(edit.loads(net)) > FANOUT_LIMIT
        if not crowded and reach < ISOLATE_UM:
            continue
        buffer = odb.dbInst_create(block, db.findMaster(SPLIT_BUFFER if reach < LONG_UM else SPLIT_BUFFER_LONG),
                                   'eco_output_status_split%d' % splits)
        branch = odb.dbNet_create(block, 'eco_output_status_split_net%d' % splits)
        splits += 1
        buffer.findITerm('A').connect(net)
        buffer.findITerm('X').connect(branch)
        for iterm, owner in loads:
            iterm.disconnect()
            iterm.connect(branch)
        buffer.setLocation(int(here[0] * edit.dbu), int(here[1] * edit.dbu))
        buffer.setPlacementStatus('PLACED')
        edit.created.append(buffer)
        edit.touch(net)
        edit.touch(branch)
        log('%s gets %s for %d new loads up to %.0f um away' % (name, buffer.getName(), len(loads), reach))
    log('%d start nets buffered apart from their new loads' % splits)

    # drive long new nets through a buffer beside their driver, as the base flow's repair does past max_wire_length
    repeaters = 0
    for name, net in sorted(edit.new_nets.items()):
        source = edit.driver(net)
        if source is None or source.getInst().getMaster().getName().startswith('sg13g2_buf'):
            continue
        points = [position.get(unescape(iterm.getInst().getName()), edit.location(iterm.getInst()))
                  for iterm in edit.loads(net)]
        if not points:
            continue
        owner = [item for item, instance in added.items() if instance.getName() == source.getInst().getName()]
        here = position[owner[0]] if owner else edit.location(source.getInst())
        points.append(here)
        span = max(point[0] for point in points) - min(point[0] for point in points) + \
            max(point[1] for point in points) - min(point[1] for point in points)
        if span < LONG_NET_UM:
            continue
        buffer = odb.dbInst_create(block, db.findMaster(SPLIT_BUFFER if span < LONG_UM * 2 else SPLIT_BUFFER_LONG),
                                   'eco_output_status_repeater%d' % repeaters)
        branch = odb.dbNet_create(block, 'eco_output_status_repeater_net%d' % repeaters)
        repeaters += 1
        for iterm in edit.loads(net):
            iterm.disconnect()
            iterm.connect(branch)
        buffer.findITerm('A').connect(net)
        buffer.findITerm('X').connect(branch)
        buffer.setLocation(int(here[0] * edit.dbu), int(here[1] * edit.dbu))
        buffer.setPlacementStatus('PLACED')
        edit.created.append(buffer)
        edit.touch(branch)
        log('new net %s spans %.0f um, driven on by %s' % (net.getName(), span, buffer.getName()))
    log('%d long new nets given a buffer' % repeaters)

    # clock the new registers from tree nets with room, chosen for their arrival
    table, means = [], {}
    with open(options.clock_table) as handle:
        header = handle.readline().rstrip('\n').split('\t')
        for line in handle:
            row = dict(zip(header, line.rstrip('\n').split('\t')))
            if row['net'] == '#mean':
                means[row['clock']] = float(row['slow_ns'])
                continue
            net = block.findNet(row['net'])
            if net is None:
                continue
            table.append({'net': net, 'clock': row['clock'], 'loads': len(edit.loads(net)),
                          'point': (float(row['x']), float(row['y'])), 'arrival': float(row['slow_ns'])})
    leaves = 0
    d_slack = {}
    for item in changes['added']:
        ref = item['pins'].get('D')
        if ref and 'new' in ref:
            d_slack[item['name']] = capture - new_arrival.get(ref['new'], early)
        elif ref:
            d_slack[item['name']] = capture - source_arrival(ref)
    for name, clock_net in sorted(clocked, key=lambda item: position[item[0]]):
        instance = added[name]
        point = edit.location(instance)
        clock = clock_net
        # a register behind a late signal takes a later clock, as the base ECO gives late registers one buffer
        target = means[clock] + (LATE_CLOCK_NS if d_slack.get(name, ROOMY_SLACK_NS) < ROOMY_SLACK_NS else 0.0)
        best = None
        for row in table:
            if row['clock'] != clock or row['loads'] >= FANOUT_LIMIT:
                continue
            distance = abs(row['point'][0] - point[0]) + abs(row['point'][1] - point[1])
            for kind, arrival in (('direct', row['arrival']), ('leaf', row['arrival'] + LEAF_DELAY_NS)):
                if kind == 'direct' and distance > CLOCK_REACH_UM:
                    continue
                cost = distance + ARRIVAL_WEIGHT_UM_PER_NS * abs(arrival - target)
                if best is None or cost < best[0]:
                    best = (cost, kind, row)
        if best is None:
            raise SystemExit('apply_change: FAIL no clock net of %s with room for %s' % (clock, name))
        cost, kind, row = best
        if kind == 'leaf':
            buffer = odb.dbInst_create(block, db.findMaster(CLOCK_BUFFER), 'eco_output_status_leaf%d' % leaves)
            leaves += 1
            edit.created.append(buffer)
            buffer.setLocation(int(point[0] * edit.dbu), int(point[1] * edit.dbu))
            buffer.setPlacementStatus('PLACED')
            leaf_net = odb.dbNet_create(block, 'eco_output_status_leaf_net%d' % (leaves - 1))
            leaf_net.setSigType('CLOCK')
            buffer.findITerm('A').connect(row['net'])
            buffer.findITerm('X').connect(leaf_net)
            edit.touch(row['net'])
            edit.touch(leaf_net)
            row['loads'] += 1
            log('clock leaf %s on %s (%.3f ns there) at %.1f %.1f' % (buffer.getName(), row['net'].getName(),
                                                                      row['arrival'], point[0], point[1]))
            row = {'net': leaf_net, 'clock': clock, 'loads': 0, 'point': point,
                   'arrival': row['arrival'] + LEAF_DELAY_NS}
            table.append(row)
        instance.findITerm('CLK').connect(row['net'])
        edit.touch(row['net'])
        row['loads'] += 1
        log('%s clocked from %s (%.3f ns, aim %.3f ns)' % (name, row['net'].getName(), row['arrival'], target))

    # move each new clock buffer to the middle of its registers
    for instance in edit.created:
        if not instance.getName().startswith('eco_output_status_leaf'):
            continue
        points = [edit.location(iterm.getInst()) for iterm in edit.loads(instance.findITerm('X').getNet())]
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        instance.setLocation(int(x * edit.dbu), int(y * edit.dbu))

    # put the new scan flops at the end of a chain of their clock, next to its scan output
    config = settings.read(options.settings)
    chains = collections.defaultdict(list)
    for item in config['scan_chains']:
        index, clock = item.split(':')
        chains[clock].append(int(index))
    by_clock = collections.defaultdict(list)
    for name, clock in clocked:
        if added[name].findITerm('SCD') is not None:
            by_clock[clock].append(added[name])
    # Flops far apart (the port cones above) form groups, and each group ends a chain of its own, the one whose end is
    # nearest, so that no chain crosses the die to reach them.
    def groups_of(flops):
        points = {flop.getName(): edit.location(flop) for flop in flops}
        xs = [point[0] for point in points.values()]
        ys = [point[1] for point in points.values()]
        if max(xs) - min(xs) + max(ys) - min(ys) <= CHAIN_GROUP_UM or len(flops) < 2:
            return [flops]
        centres = [min(points.values()), max(points.values())]
        for _ in range(20):
            parts = [[], []]
            for flop in flops:
                x, y = points[flop.getName()]
                parts[min((0, 1), key=lambda k: abs(x - centres[k][0]) + abs(y - centres[k][1]))].append(flop)
            centres = [(sum(points[f.getName()][0] for f in part) / len(part),
                        sum(points[f.getName()][1] for f in part) / len(part)) if part else centres[k]
                       for k, part in enumerate(parts)]
        return [part for part in parts if part]

    for clock, all_flops in sorted(by_clock.items()):
        ends = []
        for index in chains.get(clock, []):
            bterm = block.findBTerm('scan_out[%d]' % index)
            head = edit.head(edit.driver(bterm.getNet()).getInst().findITerm('A'))
            last = edit.driver(head.getNet())
            while last is not None and last.getInst().findITerm('SCD') is None and edit.is_buffer(last.getInst()):
                last = edit.driver(last.getInst().findITerm('A').getNet())
            if last is None or last.getInst().findITerm('SCD') is None:
                raise SystemExit('apply_change: FAIL scan_out[%d] is not driven by a scan flop' % index)
            ends.append((index, head, last))
        if not ends:
            raise SystemExit('apply_change: FAIL no scan chain of %s' % clock)
        groups = groups_of(all_flops)
        if len(groups) > len(ends):
            groups = [all_flops]
        for flops in sorted(groups, key=len, reverse=True):
            centre_x = sum(edit.location(flop)[0] for flop in flops) / len(flops)
            centre_y = sum(edit.location(flop)[1] for flop in flops) / len(flops)
            end = min(ends, key=lambda end: abs(edit.location(end[2].getInst())[0] - centre_x)
                      + abs(edit.location(end[2].getInst())[1] - centre_y))
            ends.remove(end)
            index, head, last = end
            # end the chain at the flop nearest the scan output's path, whose port has an output budget
            ordered = snake(flops, edit.location)
            exit_point = edit.location(head.getInst())
            distance = lambda flop: abs(edit.location(flop)[0] - exit_point[0]) + \
                abs(edit.location(flop)[1] - exit_point[1])
            if distance(ordered[0]) < distance(ordered[-1]):
                ordered.reverse()
            previous = head.getNet()
            for flop in ordered:
                edit.connect(flop.findITerm('SCD'), previous)
                output = flop.findITerm('Q')
                if output.getNet() is None:
                    net = odb.dbNet_create(block, flop.getName() + '_scan')
                    output.connect(net)
                previous = output.getNet()
            edit.connect(head, previous)
            log('chain %d of %s: %d new flops after %s, %s now drives scan_out[%d]' % (
                index, clock, len(ordered), last.getInst().getName(), ordered[-1].getName(), index))

    # check what the edits left behind; an output left without loads is left unconnected
    problems = 0
    for name in sorted(edit.touched):
        net = block.findNet(name)
        if net is None:
            continue
        if list(net.getBTerms()) and not list(net.getITerms()):
            log('FAIL port net %s lost every pin' % name)
            problems += 1
            continue
        if not list(net.getBTerms()) and len(list(net.getITerms())) <= 1:
            for iterm in list(net.getITerms()):
                iterm.disconnect()
            odb.dbNet_destroy(net)
            continue
        has_driver = edit.driver(net) is not None or any(bterm.getIoType() == 'INPUT' for bterm in net.getBTerms())
        if not has_driver:
            log('FAIL net %s has loads but no driver: %s' % (name, ' '.join(
                '%s/%s' % (iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in net.getITerms())))
            problems += 1
    for instance in edit.created:
        for iterm in instance.getITerms():
            if iterm.isInputSignal() and iterm.getNet() is None and iterm.getSigType() not in ('POWER', 'GROUND'):
                log('FAIL %s/%s is left open' % (instance.getName(), iterm.getMTerm().getName()))
                problems += 1
    if problems:
        return 1

    with open(options.touched, 'w') as handle:
        for name in sorted(edit.touched):
            if block.findNet(name) is not None:
                handle.write(name + '\n')
    with open(options.new_cells, 'w') as handle:
        for instance in edit.created:
            handle.write(instance.getName() + '\n')
    with open(options.removed_cells, 'w') as handle:
        for name in removed:
            handle.write(escape(name) + '\n')
    with open(options.report, 'w') as handle:
        handle.write('\n'.join(report) + '\n')
    log('%d nets touched, %d cells created' % (len([name for name in edit.touched if block.findNet(name)]),
                                               len(edit.created)))
    odb.write_db(db, options.output)
    return 0


if __name__ == '__main__':
    sys.exit(main())
