"""Probe of run 028: wire capacitance and length of the ECO's new nets, estimated at placement and routed.

Run with openroad -python from the project's root:
  compare_nets.py ESTIMATE_SPEF ROUTED_SPEF START_SPEF TOUCHED_NETS ROUTED_ODB
A net counts as new where the edit touched it or the start has no such net. For those of over 50 fF routed it
prints the totals, the median ratio of routed to estimated capacitance, the routed and estimated length against
the pins' half-perimeter, and the routed capacitance per micron.
"""
import re
import statistics
import sys

import odb

ESTIMATE_WIRE_PF_PER_UM = 1.73072e-04  # set_wire_rc -signal in flow/common/rc.tcl


def totals(path):
    names, caps, unit = {}, {}, 1.0
    for line in open(path):
        if line.startswith('*C_UNIT'):
            unit = float(line.split()[1])
        elif re.match(r'\*\d+ ', line):
            key, value = line.split()[:2]
            names[key] = value
        elif line.startswith('*D_NET'):
            _, name, cap = line.split()[:3]
            caps[names.get(name, name).replace('\\', '')] = float(cap) * unit
    return caps


estimate_spef, routed_spef, start_spef, touched_path, routed_odb = sys.argv[1:6]
estimate, routed, start = totals(estimate_spef), totals(routed_spef), totals(start_spef)
touched = {line.strip() for line in open(touched_path) if line.strip()}
new = [name for name in estimate if (name in touched or name not in start) and name in routed]
big = [name for name in new if routed[name] > 0.05]

db = odb.dbDatabase.create()
odb.read_db(db, routed_odb)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
rows = []
for name in big:
    net = block.findNet(name)
    wire = net.getWire() if net else None
    if wire is None:
        continue
    xs, ys = [], []
    for iterm in net.getITerms():
        found, x, y = iterm.getAvgXY()
        if found:
            xs.append(x)
            ys.append(y)
    hpwl = ((max(xs) - min(xs)) + (max(ys) - min(ys))) / dbu if xs else 0.0
    rows.append((name, estimate[name], routed[name], wire.getLength() / dbu, hpwl))

print(f'new nets {len(new)}: estimated {sum(estimate[n] for n in new):.2f} pF, routed {sum(routed[n] for n in new):.2f} pF')
print(f'over 50 fF routed {len(big)}, with routed wires {len(rows)}')
print(f'median routed / estimated capacitance {statistics.median(r[2] / r[1] for r in rows):.2f}')
print(f'median routed length / half-perimeter {statistics.median(r[3] / r[4] for r in rows if r[4] > 0):.2f}')
print(f'median estimated length / half-perimeter '
      f'{statistics.median(r[1] / ESTIMATE_WIRE_PF_PER_UM / r[4] for r in rows if r[4] > 0):.2f}')
print(f'median routed capacitance per micron {statistics.median(1000 * r[2] / r[3] for r in rows if r[3] > 0):.4f} fF/um'
      f' (estimate {1000 * ESTIMATE_WIRE_PF_PER_UM:.4f})')
print(f'length in all: routed {sum(r[3] for r in rows):.0f} um, estimated {sum(r[1] / ESTIMATE_WIRE_PF_PER_UM for r in rows):.0f} um, '
      f'half-perimeter {sum(r[4] for r in rows):.0f} um')
