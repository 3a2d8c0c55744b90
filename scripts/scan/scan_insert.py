# Scan flop replacement
import argparse
import sys

import odb


def pin_names(master):
    return {mterm.getName() for mterm in master.getMTerms()}


def is_plain_flop(master):
    names = pin_names(master)
    return master.getType() == 'CORE' and 'CLK' in names and 'D' in names and 'SCD' not in names


def scan_twin(database, master):
    # a scan twin carries the flop's name with an s before the function
    prefix, _, rest = master.getName().partition('_')
    twin = database.findMaster('%s_s%s' % (prefix, rest))
    if twin is None:
        return None
    if not pin_names(master) | {'SCD', 'SCE'} <= pin_names(twin):
        return None
    return twin


def replace(block, instance, twin):
    name = instance.getName()
    connections = {iterm.getMTerm().getName(): iterm.getNet() for iterm in instance.getITerms() if iterm.getNet()}
    location = instance.getLocation()
    status = instance.getPlacementStatus()
    orientation = instance.getOrient()
    odb.dbInst_destroy(instance)
    scan = odb.dbInst_create(block, twin, name)
    for pin, net in connections.items():
        scan.findITerm(pin).connect(net)
    if status != 'NONE':
        scan.setOrient(orientation)
        scan.setLocation(*location)
        scan.setPlacementStatus(status)
    return scan


def main():
    parser = argparse.ArgumentParser(description='Swap every flop for its scan twin and tie scan enables.')
    parser.add_argument('input')
    parser.add_argument('output')
    parser.add_argument('--enable', default='scan_en', help='scan enable port')
    options = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, options.input)
    block = database.getChip().getBlock()

    enable_port = block.findBTerm(options.enable)
    if enable_port is None:
        print('scan_insert: FAIL no port %s' % options.enable)
        return 1
    enable = enable_port.getNet()
    if enable is None:
        enable = odb.dbNet_create(block, options.enable)
        enable_port.connect(enable)

    # swap the flops
    swapped = {}
    missing = set()
    for instance in list(block.getInsts()):
        master = instance.getMaster()
        if not is_plain_flop(master):
            continue
        twin = scan_twin(database, master)
        if twin is None:
            missing.add(master.getName())
            continue
        scan = replace(block, instance, twin)
        scan.findITerm('SCE').connect(enable)
        # Loop each flop onto itself until the chains are stitched after placement, so no scan input floats.
        output = scan.findITerm('Q')
        if output.getNet() is None:
            output.connect(odb.dbNet_create(block, scan.getName() + '_q'))
        scan.findITerm('SCD').connect(output.getNet())
        swapped[master.getName()] = swapped.get(master.getName(), 0) + 1
    for name, count in sorted(swapped.items()):
        print('scan_insert: %5d %s swapped for its scan twin' % (count, name))
    if missing:
        print('scan_insert: FAIL no scan twin for %s' % ' '.join(sorted(missing)))
        return 1

    # tie clock gates' test enables left open or at a constant
    gates = 0
    for instance in block.getInsts():
        iterm = instance.findITerm('SCE')
        if iterm is None or instance.getMaster().getName().startswith('sg13g2_sdf'):
            continue
        net = iterm.getNet()
        driven_by_tie = net is not None and any(
            other.isOutputSignal() and other.getInst().getMaster().getName().startswith('sg13g2_tie')
            for other in net.getITerms())
        if net is None or driven_by_tie:
            if net is not None:
                iterm.disconnect()
            iterm.connect(enable)
            gates += 1
    print('scan_insert: %d clock gate test enables tied to %s' % (gates, options.enable))

    scans = sum(1 for instance in block.getInsts() if instance.findITerm('SCD') is not None)
    print('scan_insert: %d scan flops' % scans)
    odb.write_db(database, options.output)
    return 0


if __name__ == '__main__':
    sys.exit(main())
