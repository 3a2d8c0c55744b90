# Class and unit of every cell
import argparse
import json
import re
import sys
from collections import Counter, defaultdict, deque
from pathlib import Path

import odb

KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}
SEARCH_LIMIT = 50000


def fail(message):
    print(f"cell_map: FAIL {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "").strip()


def read_synthesized(path):
    names = set()
    for match in re.finditer(r"^\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($", path.read_text(), re.M):
        if match[1] not in KEYWORDS:
            names.add(plain(match[2]))
    if not names:
        fail(f"{path} names no cell")
    return names


def read_timer(path):
    clock_pins, registers = set(), set()
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 2 or fields[0] not in ("clock", "register"):
            fail(f"unparsed line {number} in {path}: {line}")
        (clock_pins if fields[0] == "clock" else registers).add(plain(fields[1]))
    if not clock_pins:
        fail(f"{path} gives no clock net")
    return clock_pins, registers


# Every public instance of the RTL top is a unit. Each bit of a top-level wire is owned by the unit whose output drives
# it, or by the top's own logic.
def read_rtl(path, top):
    module = json.loads(path.read_text())["modules"].get(top)
    if module is None:
        fail(f"{path} has no module {top}")
    units = sorted(name for name in module["cells"] if not name.startswith("$"))
    owner = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for bit in port["bits"]:
                owner[bit] = "port"
    passes = []
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            if directions.get(pin) != "output":
                continue
            if cell["type"] in ("$buf", "$pos"):
                passes.append((cell["connections"]["A"], bits))
            for bit in bits:
                if isinstance(bit, int):
                    owner[bit] = name if not name.startswith("$") else top
    for _ in range(4):
        for sources, bits in passes:
            for source, bit in zip(sources, bits):
                if isinstance(bit, int) and source in owner:
                    owner[bit] = owner[source]
    wires = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        bits = net["bits"]
        offset = net.get("offset", 0)
        for position, bit in enumerate(bits):
            index = offset + (len(bits) - 1 - position if net.get("upto") else position)
            if bit in owner and owner[bit] != "port":
                wires[f"{name}[{index}]"] = owner[bit]
                if len(bits) == 1:
                    wires[name] = owner[bit]
    return units, wires


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl", type=Path, required=True)
    parser.add_argument("--timer", type=Path, required=True)
    parser.add_argument("--synth", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    for path in (args.odb, args.rtl, args.timer, args.synth):
        if not path.is_file():
            fail(f"{path} is missing")

    # read the inputs
    units, wires = read_rtl(args.rtl, args.top)
    synthesized = read_synthesized(args.synth)
    clock_pins, registers = read_timer(args.timer)
    print(f"cell_map: {len(units)} units, {len(wires)} top-level wire bits with an owner, "
          f"{len(synthesized)} synthesized cells, {len(clock_pins)} clock drivers, {len(registers)} registers")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(args.odb))
    block = database.getChip().getBlock()

    # build the netlist graph
    cells, inputs, outputs = {}, defaultdict(list), defaultdict(list)
    driver, loads = {}, defaultdict(list)
    for inst in block.getInsts():
        name = plain(inst.getName())
        master = inst.getMaster()
        cells[name] = master
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or iterm.getSigType() in ("POWER", "GROUND") or net.getSigType() in ("POWER", "GROUND"):
                continue
            pin, net_name = iterm.getMTerm().getName(), plain(net.getName())
            if iterm.isOutputSignal():
                outputs[name].append((pin, net_name))
                driver[net_name] = ("cell", name)
            else:
                inputs[name].append((pin, net_name))
                loads[net_name].append(("cell", name))
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        if bterm.getIoType() == "INPUT":
            driver[plain(net.getName())] = ("port", plain(bterm.getName()))
        else:
            loads[plain(net.getName())].append(("port", plain(bterm.getName())))
    print(f"cell_map: read {len(cells)} instances and {len(driver)} driven nets from {args.odb}")

    # classes
    classes = {}
    for name, master in cells.items():
        if master.isBlock():
            classes[name] = "macros"
        elif any(f"{name}/{pin}" in clock_pins for pin, _ in outputs[name]):
            classes[name] = "clock network"
        elif name in registers:
            classes[name] = "registers"
        elif not inputs[name] and not outputs[name]:
            classes[name] = "physical"
        else:
            classes[name] = "combinational"
    inserted = {name for name in cells if name not in synthesized}
    unit_set = set(units)

    # Units inside generate blocks carry dots of their own (g_lane[0].u_fifo), so the longest unit prefix is taken.
    def head_unit(name):
        parts = name.split("/")[0].split(".")
        for count in range(len(parts), 0, -1):
            head = ".".join(parts[:count])
            if head in unit_set:
                return head
        return None

    # name and net name of synthesized cells
    found = {}
    for name in cells:
        if classes[name] == "clock network" and name not in inserted and head_unit(name):
            found[name] = (head_unit(name), "name")
    for name in cells:
        if name in inserted or classes[name] in ("clock network", "physical"):
            continue
        if head_unit(name):
            found[name] = (head_unit(name), "name")
            continue
        candidates = [net for _, net in outputs[name]] + [re.sub(r"_reg$", "", name)]
        for net in candidates:
            owner = head_unit(net) or wires.get(net)
            if owner:
                found[name] = (owner, "net name")
                break

    # names behind inverters and buffers
    # Synthesis often names the inverted copy of a register's output, which leaves the register itself unnamed.
    def named_behind(name):
        owners, nets = set(), [net for _, net in outputs[name]]
        for _ in range(3):
            following = []
            for net in nets:
                for kind, other in loads[net]:
                    if kind == "cell" and len(inputs[other]) == 1 and len(outputs[other]) == 1:
                        following.append(outputs[other][0][1])
            for net in following:
                owner = head_unit(net) or wires.get(net)
                if owner:
                    owners.add(owner)
            nets = following
        return owners

    for name in cells:
        if name in inserted or name in found or classes[name] in ("clock network", "physical"):
            continue
        owners = named_behind(name)
        if len(owners) == 1:
            found[name] = (owners.pop(), "net name behind a buffer")

    def cone(name, forward):
        reached, seen = Counter(), {name}
        queue = deque([name])
        while queue and len(seen) < SEARCH_LIMIT:
            current = queue.popleft()
            if forward:
                neighbours = [item for _, net in outputs[current] for item in loads[net]]
            else:
                neighbours = [driver[net] for _, net in inputs[current] if net in driver]
            for kind, other in neighbours:
                if kind == "port" or other in seen:
                    continue
                seen.add(other)
                if other in found:
                    reached[found[other][0]] += 1
                elif classes[other] != "clock network":
                    queue.append(other)
        return reached

    # A gate goes with the registers that its result reaches, a register with the logic that computes its next state.
    def by_cones(name):
        order = (False, True) if classes[name] == "registers" else (True, False)
        reached = [cone(name, forward) for forward in order]
        labels = ["loads" if forward else "drivers" for forward in order]
        for counts, label in zip(reached, labels):
            if len(counts) == 1:
                return next(iter(counts)), label
        for counts, label in zip(reached, labels):
            if counts:
                return counts.most_common(1)[0][0], f"most {label}"
        return args.top, "no unit reached"

    # cones of the unnamed synthesized logic
    pending = [name for name in cells if name not in inserted and name not in found
               and classes[name] not in ("clock network", "physical")]
    for name in pending:
        found[name] = by_cones(name)
    print(f"cell_map: {len(pending)} synthesized cells placed by their cones")

    # try the cone rule on the cells that their net names place
    named = [name for name in cells if found.get(name, ("", ""))[1] == "net name"]
    agreed = 0
    for name in named:
        unit = found.pop(name)
        agreed += by_cones(name)[0] == unit[0]
        found[name] = unit
    if named:
        print(f"cell_map: the cone rule agrees with the net name on {agreed} of {len(named)} cells "
              f"({100 * agreed / len(named):.1f}%)")

    # inserted buffers and repair cells follow the net that they buffer
    def original_driver(name):
        seen = {name}
        current = name
        while current in inserted and len(inputs[current]) == 1:
            net = inputs[current][0][1]
            if net not in driver:
                return None
            kind, source = driver[net]
            if kind == "port" or source in seen:
                return None
            seen.add(source)
            current = source
        return None if current in inserted or not inputs[current] else current

    for name in sorted(inserted):
        if classes[name] in ("clock network", "physical", "macros") or not outputs[name]:
            continue
        if len(inputs[name]) > 1:
            found[name] = by_cones(name)
            continue
        source = original_driver(name)
        if source in found:
            found[name] = (found[source][0], "driver")
            continue
        ahead = cone(name, True)
        if len(ahead) == 1:
            found[name] = (next(iter(ahead)), "loads")
        else:
            found[name] = (args.top, "loads in several units" if ahead else "no unit reached")

    # clock network cells follow their sinks
    def sinks(name, seen):
        reached = set()
        for _, net in outputs[name]:
            for kind, other in loads[net]:
                if kind == "port" or other in seen:
                    continue
                seen.add(other)
                if classes[other] == "clock network" and other not in found:
                    reached |= sinks(other, seen)
                elif other in found:
                    reached.add(found[other][0])
        return reached

    sys.setrecursionlimit(10000)
    for name in cells:
        if classes[name] == "clock network" and name not in found:
            reached = sinks(name, {name})
            if len(reached) == 1:
                found[name] = (next(iter(reached)), "clock sinks")
            else:
                found[name] = ("clock root", "clock sinks in several units" if reached else "no sink")

    # antenna diodes follow the driver of their net
    for name in sorted(inserted):
        if name in found or classes[name] != "combinational":
            continue
        kind, source = driver.get(inputs[name][0][1], ("port", None))
        if kind == "cell" and source in found:
            found[name] = (found[source][0], "driver")
        else:
            others = {found[other][0] for kind, other in loads[inputs[name][0][1]] if other in found}
            if len(others) == 1:
                found[name] = (others.pop(), "loads")
            else:
                found[name] = (args.top, "loads in several units")

    # physical cells carry no signal
    for name in cells:
        if classes[name] == "physical":
            found[name] = (args.top, "no signal pin")

    # write the table
    missing = [name for name in cells if name not in found]
    if missing:
        fail(f"{len(missing)} instances have no unit, first {missing[0]}")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    with args.out.open("w") as handle:
        handle.write("instance\tcell\tclass\tunit\tbasis\tinserted\tinputs\toutputs\n")
        for name in sorted(cells):
            unit, basis = found[name]
            pins_in = " ".join(f"{pin}={net}" for pin, net in inputs[name]) or "-"
            pins_out = " ".join(f"{pin}={net}" for pin, net in outputs[name]) or "-"
            handle.write(f"{name}\t{cells[name].getName()}\t{classes[name]}\t{unit}\t{basis}\t"
                         f"{'yes' if name in inserted else 'no'}\t{pins_in}\t{pins_out}\n")

    # report the split
    summary = Counter((classes[name], "inserted" if name in inserted else "synthesized", found[name][1])
                      for name in cells)
    for (kind, origin, basis), count in sorted(summary.items()):
        print(f"  {kind:<14} {origin:<12} {basis:<30} {count:6d}")
    counts = Counter(found[name][0] for name in cells)
    for unit, count in sorted(counts.items(), key=lambda item: -item[1]):
        print(f"  unit {unit:<20} {count:6d} cells")
    print(f"cell_map: wrote {len(cells)} instances to {args.out}")


if __name__ == "__main__":
    main()
