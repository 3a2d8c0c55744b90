"""Probe of run 028: one SPEF with the start's extraction for untouched nets and the estimate for the rest.

Usage: merge_spef.py START_SPEF ESTIMATE_SPEF TOUCHED_NETS OUT_SPEF START_C_UNIT

The estimate's header (pF, kOhm) is kept; the start's nets are written with names in place of its name map,
capacitance scaled by its C_UNIT and resistance turned from ohm to kOhm.
"""
import re, sys
start, est, touched, out, cscale = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4], float(sys.argv[5])
skip = {l.strip() for l in open(touched) if l.strip()}
token = re.compile(r'\*(\d+)(?=[:\s]|$)')

def sections(path, resolve):
    names = {}
    header, nets, current, key = [], {}, None, None
    in_map = False
    for line in open(path):
        if line.startswith('*NAME_MAP'):
            in_map = True; continue
        if in_map and re.match(r'\*\d+ ', line):
            k, v = line.split()[:2]; names[k[1:]] = v; continue
        if line.startswith('*D_NET'):
            in_map = False
            current = [line]; continue
        if current is not None:
            current.append(line)
            if line.startswith('*END'):
                first = current[0].split()
                name = names.get(first[1][1:], first[1]) if resolve else first[1]
                nets[name.replace('\\', '')] = (name, current)
                current = None
            continue
        if not in_map and not nets:
            header.append(line)
    return header, nets, names

h_est, est_nets, _ = sections(est, False)
h_start, start_nets, names = sections(start, True)

def convert(lines, names):
    outl = []
    mode = None
    for line in lines:
        line = token.sub(lambda m: names.get(m.group(1), m.group(0)), line)
        parts = line.split()
        if line.startswith('*D_NET'):
            parts[2] = repr(float(parts[2]) * cscale); line = ' '.join(parts) + '\n'
        elif line.startswith('*CAP'): mode = 'c'
        elif line.startswith('*RES'): mode = 'r'
        elif line.startswith('*'): mode = None if line.startswith(('*END', '*CONN')) else mode
        elif mode == 'c' and parts:
            parts[-1] = repr(float(parts[-1]) * cscale); line = ' '.join(parts) + '\n'
        elif mode == 'r' and parts:
            parts[-1] = repr(float(parts[-1]) * 1e-3); line = ' '.join(parts) + '\n'
        outl.append(line)
    return outl

taken = {'start': 0, 'estimate': 0}
with open(out, 'w') as f:
    f.writelines(h_est)
    for key, (name, lines) in est_nets.items():
        if key not in skip and key in start_nets:
            f.writelines(convert(start_nets[key][1], names)); taken['start'] += 1
        else:
            f.writelines(lines); taken['estimate'] += 1
print(taken)
