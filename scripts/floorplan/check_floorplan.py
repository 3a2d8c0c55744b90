#!/usr/bin/env python3
# Floorplan and scan check
import argparse
import fnmatch
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, '..', 'flow'))
sys.path.insert(0, os.path.join(HERE, '..', 'scan'))

try:
    import odb
except ImportError:
    os.execvp('openroad', ['openroad', '-no_splash', '-python', '-exit', os.path.abspath(__file__)] + sys.argv[1:])

import settings  # noqa: E402
from netlist import clock_source, first_stages, clock_domains  # noqa: E402


# Pin sides that the requirements give each level, first match wins. They are the target that the placement
# settings are held to, so they must not be read from those settings or follow them.
PIN_SIDES = {
    'top': (('bf_*', 'west'), ('sc_*', 'east'), ('*', 'south')),
    'beam': (('*', 'south'),),
}


class Check:
    def __init__(self, block):
        self.block = block
        self.dbu = block.getDbUnitsPerMicron()
        self.failures = 0

    def um(self, value):
        return value / self.dbu

    def box(self, rect):
        return tuple(self.um(value) for value in (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))

    def result(self, passed, text):
        print('check_floorplan: %s %s' % ('ok  ' if passed else 'FAIL', text))
        if not passed:
            self.failures += 1


def overlap(first, second):
    return min(first[2], second[2]) > max(first[0], second[0]) and min(first[3], second[3]) > max(first[1], second[1])


def clip(box, limit):
    return (max(box[0], limit[0]), max(box[1], limit[1]), min(box[2], limit[2]), min(box[3], limit[3]))


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def layer_index(tech, name):
    return tech.findLayer(name).getRoutingLevel()


def check_macros(check, config, core):
    block = check.block
    macros = [instance for instance in block.getInsts() if instance.getMaster().isBlock()]
    grid = block.getTech().getManufacturingGrid() or 1
    boxes = {}
    for instance in macros:
        name = instance.getName()
        box = check.box(instance.getBBox())
        boxes[name] = box
        inside = box[0] >= core[0] - 1e-6 and box[1] >= core[1] - 1e-6 and box[2] <= core[2] + 1e-6 \
            and box[3] <= core[3] + 1e-6
        check.result(inside, 'macro %s lies inside the core (%.2f %.2f %.2f %.2f)' % ((name,) + box))
        x, y = instance.getLocation()
        check.result(x % grid == 0 and y % grid == 0, 'macro %s on the manufacturing grid' % name)
        check.result(instance.getPlacementStatus() in ('FIRM', 'LOCKED', 'COVER'), 'macro %s is fixed (%s)'
                     % (name, instance.getPlacementStatus()))
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if overlap(boxes[first], boxes[second]):
                check.result(False, 'macros %s and %s overlap' % (first, second))
    check.result(True, '%d macros checked for overlap' % len(names))

    # north row faces south, south row faces north
    middle = (core[1] + core[3]) / 2
    for instance in macros:
        if not any(fnmatch.fnmatch(instance.getMaster().getName(), pattern)
                   for pattern in config.get('oriented_masters', [])):
            continue
        box = boxes[instance.getName()]
        wanted = 'R0' if (box[1] + box[3]) / 2 > middle else 'MX'
        check.result(instance.getOrient() == wanted, 'macro %s is %s, its row wants %s'
                     % (instance.getName(), instance.getOrient(), wanted))
    return macros, boxes


def check_utilization(check, config, core, boxes, stage):
    block = check.block
    halo = float(config.get('macro_halo', 0))
    cells = 0.0
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.isBlock() or master.isFiller():
            continue
        cells += check.um(master.getWidth()) * check.um(master.getHeight())
    macro_area = sum(area(box) for box in boxes.values())
    halo_area = sum(area(clip((box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo), core))
                    for box in boxes.values())
    core_area = area(core)
    specification = cells / (core_area - halo_area)
    signoff = (cells + macro_area) / core_area
    target = float(config['target_utilization'])
    limit = float(config['utilization_limit'])
    print('check_floorplan: cells %.0f um2, core %.0f um2, macros %.0f um2, macros with halos %.0f um2'
          % (cells, core_area, macro_area, halo_area))
    # The floorplan is sized with an allowance for repair buffers, which placement then spends.
    planned = specification * (1 + float(config['buffer_allowance'])) if stage == 'floorplan' else specification
    low = target - (0.02 if stage == 'floorplan' else 0.05)
    if 'utilization_floor' in config:
        low = float(config['utilization_floor'])
    check.result(low <= planned <= limit,
                 'utilization %.1f%% (cells over core less macros and halos), %.1f%% as planned, start target %.0f%%, '
                 'limit %.0f%%; signoff reading %.1f%%'
                 % (100 * specification, 100 * planned, 100 * target, 100 * limit, 100 * signoff))
    return specification, signoff


def pin_box(check, bterm):
    boxes = []
    for bpin in bterm.getBPins():
        for shape in bpin.getBoxes():
            boxes.append((check.box(shape), shape.getTechLayer().getName()))
    return boxes


def side_of(box, die):
    distances = {'west': box[0] - die[0], 'east': die[2] - box[2], 'south': box[1] - die[1], 'north': die[3] - box[3]}
    return min(distances, key=distances.get)


def check_pins(check, config, level, die, boxes):
    block = check.block
    tech = block.getTech()
    rules = PIN_SIDES.get(level)
    if rules is None:
        check.result(False, 'pin sides of level %s are not known, so the pins cannot be checked' % level)
        return
    top_level = layer_index(tech, config['signal_top_layer'])
    window = None
    if config.get('pins_in_macro_gap'):
        south = sorted((box for box in boxes.values() if (box[1] + box[3]) / 2 < (die[1] + die[3]) / 2),
                       key=lambda box: box[0])
        if len(south) >= 2:
            window = (south[0][2], south[-1][0])
    misses = []
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ('POWER', 'GROUND'):
            continue
        name = bterm.getName()
        shapes = pin_box(check, bterm)
        if not shapes or any(bpin.getPlacementStatus() == 'NONE' for bpin in bterm.getBPins()):
            misses.append('%s is not placed' % name)
            continue
        count += 1
        box, layer = shapes[0]
        wanted = next((side for pattern, side in rules if fnmatch.fnmatch(name, pattern)), None)
        side = side_of(box, die)
        if wanted and side != wanted:
            misses.append('%s on the %s edge, wanted %s' % (name, side, wanted))
        if layer_index(tech, layer) > top_level:
            misses.append('%s on %s, above %s' % (name, layer, config['signal_top_layer']))
        if window and not (window[0] <= box[0] and box[2] <= window[1]):
            misses.append('%s at x %.2f outside the gap %.2f to %.2f' % (name, box[0], window[0], window[1]))
    for miss in misses[:20]:
        check.result(False, 'pin %s' % miss)
    check.result(not misses, '%d pins placed on their edges and layers, %d misses' % (count, len(misses)))


def check_layers(check, config):
    block = check.block
    tech = block.getTech()
    allowed = set(config['supply_layers'])
    used = set()
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for wire in net.getSWires():
            for shape in wire.getWires():
                if shape.isVia():
                    continue
                layer = shape.getTechLayer()
                if layer.getType() == 'ROUTING':
                    used.add(layer.getName())
    check.result(used <= allowed, 'supply wires on %s, allowed %s' % (' '.join(sorted(used)), ' '.join(sorted(allowed))))
    low, high = config['signal_layers'].split('-')
    check.result(layer_index(tech, high) <= layer_index(tech, config['signal_top_layer']),
                 'signal routing %s-%s ends at or below %s' % (low, high, config['signal_top_layer']))


def check_supplies(check):
    block = check.block
    unconnected = []
    for instance in block.getInsts():
        for iterm in instance.getITerms():
            if iterm.getSigType() not in ('POWER', 'GROUND'):
                continue
            net = iterm.getNet()
            if net is None or net.getSigType() != iterm.getSigType():
                unconnected.append('%s/%s' % (instance.getName(), iterm.getMTerm().getName()))
    for name in unconnected[:10]:
        check.result(False, 'supply pin %s is not on a supply net' % name)
    check.result(not unconnected, 'every supply pin on a supply net (%d open)' % len(unconnected))
    for name in ('VDD', 'VSS'):
        net = block.findNet(name)
        check.result(net is not None and net.getSWires().__len__() > 0, 'net %s has a grid' % name)


def check_placement(check, core):
    unplaced = [instance.getName() for instance in check.block.getInsts()
                if instance.getPlacementStatus() in ('NONE', 'UNPLACED')]
    outside = []
    for instance in check.block.getInsts():
        box = check.box(instance.getBBox())
        if not instance.getMaster().isBlock() and not (core[0] <= box[0] and box[2] <= core[2]
                                                        and core[1] <= box[1] and box[3] <= core[3]):
            outside.append(instance.getName())
    check.result(not unplaced, '%d instances unplaced' % len(unplaced))
    check.result(not outside, '%d cells outside the core' % len(outside))


def check_keepout(check, config, die, boxes):
    block = check.block
    side = float(config['keepout_fraction']) * (die[3] - die[1])
    keepout = (die[2] - side, die[3] - side, die[2], die[3])
    print('check_floorplan: keep-out %.2f um square at %.2f %.2f' % (side, keepout[0], keepout[1]))
    intruders = [instance.getName() for instance in block.getInsts()
                 if overlap(check.box(instance.getBBox()), keepout)]
    check.result(not intruders, 'keep-out holds no instance (%s)' % ' '.join(intruders[:5]))
    blocked = any(area(clip(check.box(blockage.getBBox()), keepout)) >= area(keepout) * 0.999
                  for blockage in block.getBlockages())
    check.result(blocked, 'keep-out has a placement blockage')
    layers = set()
    for obstruction in block.getObstructions():
        if area(clip(check.box(obstruction.getBBox()), keepout)) >= area(keepout) * 0.999:
            layers.add(obstruction.getBBox().getTechLayer().getName())
    wanted = set(config['keepout_layers'])
    check.result(wanted <= layers, 'keep-out routing blockages on %s' % ' '.join(sorted(layers)))
    for bterm in block.getBTerms():
        if bterm.getSigType() in ('POWER', 'GROUND'):
            continue
        for box, _ in pin_box(check, bterm):
            if overlap(box, keepout):
                check.result(False, 'pin %s inside the keep-out' % bterm.getName())
    low_layers = set(config['keepout_layers'])
    wires = 0
    for net in block.getNets():
        for wire in net.getSWires():
            for shape in wire.getWires():
                layers = [shape.getTechLayer()] if not shape.isVia() else \
                    [shape.getTechVia().getBottomLayer(), shape.getTechVia().getTopLayer()] if shape.getTechVia() else []
                if any(layer is not None and layer.getName() in low_layers for layer in layers) \
                        and overlap(check.box(shape), keepout):
                    wires += 1
    check.result(wires == 0, 'keep-out holds no supply shape below TopMetal1 (%d found)' % wires)
    ratio = (die[2] - die[0]) / (die[3] - die[1])
    wanted_ratio = float(config['die_aspect'])
    check.result(abs(ratio - wanted_ratio) <= 0.01 * wanted_ratio, 'die aspect %.3f, wanted %.2f' % (ratio, wanted_ratio))


def check_top_pins(check, config, die, boxes):
    block = check.block
    partitions = [box for name, box in boxes.items()
                  if any(fnmatch.fnmatch(block.findInst(name).getMaster().getName(), pattern)
                         for pattern in config.get('oriented_masters', []))]
    middle = (die[1] + die[3]) / 2
    spine = (max(box[3] for box in partitions if box[3] < middle), min(box[1] for box in partitions if box[1] > middle))
    keepout = float(config['keepout_fraction']) * (die[3] - die[1])
    print('check_floorplan: spine from y %.2f to %.2f' % spine)
    rules = [
        ('bf_*', 'at spine height', lambda x, y: spine[0] <= y <= spine[1]),
        ('sc_*', 'below the keep-out', lambda x, y: y <= die[3] - keepout),
        ('apb_*', 'under the east strip', lambda x, y: x >= die[2] - keepout),
        ('clk', 'near the middle of the south edge', lambda x, y: abs(x - (die[0] + die[2]) / 2) <= 0.1 * (die[2] - die[0])),
    ]
    for pattern, text, rule in rules:
        misses = []
        for bterm in block.getBTerms():
            if not fnmatch.fnmatch(bterm.getName(), pattern):
                continue
            for box, _ in pin_box(check, bterm):
                if not rule((box[0] + box[2]) / 2, (box[1] + box[3]) / 2):
                    misses.append(bterm.getName())
        check.result(not misses, 'pins %s %s (%d misses%s)' % (pattern, text, len(misses),
                                                               ', first ' + misses[0] if misses else ''))


def check_channels(check, config, boxes):
    limit = float(config['channel_limit'])
    blocks = [(name, box) for name, box in boxes.items()
              if any(fnmatch.fnmatch(check.block.findInst(name).getMaster().getName(), pattern)
                     for pattern in config.get('oriented_masters', []))]
    rows = {}
    for name, box in blocks:
        rows.setdefault(round(box[1], 1), []).append((name, box))
    for members in rows.values():
        members.sort(key=lambda item: item[1][0])
        for (left, left_box), (right, right_box) in zip(members, members[1:]):
            gap = right_box[0] - left_box[2]
            check.result(0 <= gap <= limit, 'channel %s to %s is %.2f um (at most %.0f)' % (left, right, gap, limit))


def reach(net):
    """Scan inputs, macro pins and output ports that a net feeds, through buffers."""
    loads = []
    blocks = []
    outputs = []
    pending = [net]
    while pending:
        current = pending.pop()
        outputs.extend(bterm.getName() for bterm in current.getBTerms() if bterm.getIoType() == 'OUTPUT')
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            instance = iterm.getInst()
            if iterm.getMTerm().getName() == 'SCD':
                loads.append(instance)
            elif instance.getMaster().isBlock():
                blocks.append(iterm)
            elif '_buf' in instance.getMaster().getName():
                for output in instance.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        pending.append(output.getNet())
    return loads, blocks, outputs


def source(net):
    """The pin that drives a net, behind any buffers."""
    for _ in range(32):
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        instance = drivers[0].getInst()
        inputs = [iterm for iterm in instance.getITerms() if iterm.isInputSignal()]
        if '_buf' not in instance.getMaster().getName() or len(inputs) != 1 or inputs[0].getNet() is None:
            return drivers[0]
        net = inputs[0].getNet()
    return None


def check_scan(check, config):
    block = check.block
    chains = dict(item.split(':') for item in config.get('scan_chains', []))
    domains = clock_domains(block)
    flops = {instance.getName(): instance for members in domains.values() for instance in members}
    plain = [instance.getName() for instance in block.getInsts()
             if instance.findITerm('CLK') is not None and instance.findITerm('D') is not None
             and instance.findITerm('SCD') is None and instance.getMaster().getType() == 'CORE']
    check.result(not plain, '%d flops without scan' % len(plain))
    synchronizers = first_stages(domains, config.get('async_ports', []))
    seen = set()

    # walk each chain from its input port, through repair buffers
    for index, clock in sorted(chains.items(), key=lambda item: int(item[0])):
        port = block.findBTerm('scan_in[%s]' % index)
        net = port.getNet() if port else None
        walk = []
        ending = None
        while net is not None and len(walk) <= len(flops):
            loads, _, outputs = reach(net)
            ending = next((name for name in outputs if name.startswith('scan_out')), ending)
            if len(loads) != 1:
                break
            walk.append(loads[0])
            net = loads[0].findITerm('Q').getNet()
        edges = {clock_source(instance.findITerm('CLK')) for instance in walk}
        check.result(walk and ending == 'scan_out[%s]' % index,
                     'chain %s runs %d flops from scan_in[%s] to %s' % (index, len(walk), index, ending))
        check.result(edges == {(clock, False)}, 'chain %s holds only rising-edge %s flops' % (index, clock))
        check.result(not walk or walk[-1].getName() not in synchronizers,
                     'chain %s does not end on a synchronizer first stage' % index)
        seen.update(instance.getName() for instance in walk)
    missing = set(flops) - seen
    check.result(not missing, '%d scan flops on chains, %d left off' % (len(seen), len(missing)))

    # chains through the partitions
    for index in config.get('passthrough_chains', []):
        port = block.findBTerm('scan_in[%s]' % index)
        net = port.getNet() if port else None
        check.result(net is not None and reach(net)[1], 'port scan_in[%s] feeds a partition pin' % index)
        port = block.findBTerm('scan_out[%s]' % index)
        net = port.getNet() if port else None
        driver = source(net) if net is not None else None
        check.result(driver is not None and driver.getInst().getMaster().isBlock(),
                     'port scan_out[%s] is driven by a partition pin' % index)


def main():
    parser = argparse.ArgumentParser(description='Check a placed level against its floorplan and scan targets.')
    parser.add_argument('design')
    parser.add_argument('--level', required=True)
    parser.add_argument('--settings', required=True)
    parser.add_argument('--stage', choices=('floorplan', 'place'), default='place')
    options = parser.parse_args()

    config = settings.read(options.settings)
    database = odb.dbDatabase.create()
    odb.read_db(database, options.design)
    block = database.getChip().getBlock()
    check = Check(block)
    die = check.box(block.getDieArea())
    core = check.box(block.getCoreArea())
    print('check_floorplan: %s %s, die %.2f x %.2f um, core %.2f x %.2f um'
          % (options.level, options.design, die[2] - die[0], die[3] - die[1], core[2] - core[0], core[3] - core[1]))

    macros, boxes = check_macros(check, config, core)
    check_utilization(check, config, core, boxes, options.stage)
    check_pins(check, config, options.level, die, boxes)
    check_layers(check, config)
    check_supplies(check)
    if 'keepout_fraction' in config:
        check_keepout(check, config, die, boxes)
        check_top_pins(check, config, die, boxes)
    if 'channel_limit' in config:
        check_channels(check, config, boxes)
    if options.stage == 'place':
        check_placement(check, core)
        check_scan(check, config)

    if check.failures:
        print('check_floorplan: FAIL %d checks missed' % check.failures)
        return 1
    print('check_floorplan: PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
