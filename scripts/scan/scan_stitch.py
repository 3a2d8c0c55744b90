# Scan chain stitching by location
import argparse
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'flow'))
import settings  # noqa: E402
from netlist import TIE_PREFIX, clock_domains, first_stages  # noqa: E402


def snake_order(flops, chains):
    """Split flops into vertical strips of equal count, each walked up and down in columns."""
    flops = sorted(flops, key=lambda item: (item[1][0], item[1][1]))
    size = (len(flops) + chains - 1) // chains
    strips = [flops[index * size:(index + 1) * size] for index in range(chains)]
    ordered = []
    for strip in strips:
        if not strip:
            ordered.append([])
            continue
        columns = max(1, int(len(strip) ** 0.5 / 4))
        low = strip[0][1][0]
        high = strip[-1][1][0] + 1
        width = (high - low) / columns
        walk = []
        for column in range(columns):
            members = [item for item in strip if int((item[1][0] - low) / width) == column]
            members.sort(key=lambda item: item[1][1], reverse=bool(column % 2))
            walk.extend(members)
        ordered.append(walk)
    return ordered


def connect_port(block, name, iterm):
    bterm = block.findBTerm(name)
    net = bterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, name)
        bterm.connect(net)
    iterm.connect(net)


def drive_port(block, name, source):
    """Move an output port from its tie-off to a flop's output net."""
    bterm = block.findBTerm(name)
    old = bterm.getNet()
    if old is not None:
        bterm.disconnect()
    target = source.getNet()
    if target is None:
        target = odb.dbNet_create(block, name + '_chain')
        source.connect(target)
    bterm.connect(target)
    return old


def sweep(block, nets):
    """Remove buffers and ties left driving nothing."""
    removed = 0
    pending = [net for net in nets if net is not None]
    while pending:
        net = pending.pop()
        if net.getBTerms() or any(iterm.isInputSignal() for iterm in net.getITerms()):
            continue
        for iterm in list(net.getITerms()):
            instance = iterm.getInst()
            name = instance.getMaster().getName()
            if not (name.startswith(TIE_PREFIX) or '_buf' in name):
                continue
            upstream = [term.getNet() for term in instance.getITerms() if term.isInputSignal() and term.getNet()]
            odb.dbInst_destroy(instance)
            removed += 1
            pending.extend(upstream)
        if not net.getITerms() and not net.getBTerms():
            odb.dbNet_destroy(net)
    return removed


def main():
    parser = argparse.ArgumentParser(description='Stitch scan chains by location after global placement.')
    parser.add_argument('input')
    parser.add_argument('output')
    parser.add_argument('--settings', required=True, help='level settings with scan_chains and async_ports')
    parser.add_argument('--scan-in', default='scan_in')
    parser.add_argument('--scan-out', default='scan_out')
    options = parser.parse_args()
    config = settings.read(options.settings)
    options.chain = config['scan_chains']
    options.async_ports = config.get('async_ports', [])

    database = odb.dbDatabase.create()
    odb.read_db(database, options.input)
    block = database.getChip().getBlock()

    chains = {}
    for item in options.chain:
        index, clock = item.split(':')
        chains.setdefault(clock, []).append(int(index))

    # sort scan flops by clock domain and edge
    domains = clock_domains(block)
    for (port, edge), members in sorted(domains.items(), key=lambda item: str(item[0])):
        print('scan_stitch: %5d flops on the %s edge of %s' % (len(members), edge, port))
    unplanned = [key for key in domains if key[0] not in chains or key[1] != 'rise']
    if unplanned:
        print('scan_stitch: FAIL no chain for flops clocked by %s' % ', '.join('%s %s' % key for key in unplanned))
        return 1
    synchronizers = first_stages(domains, options.async_ports)
    print('scan_stitch: %d synchronizer first stages kept off chain ends' % len(synchronizers))

    # stitch each clock's chains
    leftovers = []
    for clock, indices in sorted(chains.items()):
        members = [(instance, instance.getLocation()) for instance in domains.get((clock, 'rise'), [])]
        for index, walk in zip(sorted(indices), snake_order(members, len(indices))):
            flops = [item[0] for item in walk]
            if not flops:
                print('scan_stitch: FAIL chain %d of %s is empty' % (index, clock))
                return 1
            for _ in range(len(flops)):
                if flops[-1].getName() not in synchronizers:
                    break
                flops.insert(0, flops.pop())
            connect_port(block, '%s[%d]' % (options.scan_in, index), flops[0].findITerm('SCD'))
            for previous, current in zip(flops, flops[1:]):
                previous_q = previous.findITerm('Q')
                net = previous_q.getNet()
                if net is None:
                    net = odb.dbNet_create(block, previous.getName() + '_scan')
                    previous_q.connect(net)
                current.findITerm('SCD').connect(net)
            leftovers.append(drive_port(block, '%s[%d]' % (options.scan_out, index), flops[-1].findITerm('Q')))
            print('scan_stitch: chain %2d on %s: %5d flops, %s to %s'
                  % (index, clock, len(flops), flops[0].getName(), flops[-1].getName()))

    print('scan_stitch: %d tie-off cells removed' % sweep(block, leftovers))
    odb.write_db(database, options.output)
    return 0


if __name__ == '__main__':
    sys.exit(main())
