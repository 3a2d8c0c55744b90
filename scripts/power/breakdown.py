#!/usr/bin/env python3
# Power breakdown over a firing interval
import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

CLASSES = ("clock network", "registers", "combinational", "macros", "physical")
WINDOWS = ("interval", "busy", "idle", "compound", "store")
MAP_COLUMNS = ["instance", "cell", "class", "unit", "basis", "inserted", "inputs", "outputs"]
SOURCE_CLASSES = ("registers", "macros", "clock network")
GROUPS = {"clock_power_mw": ("clock network",), "sequential_power_mw": ("registers",),
          "macro_power_mw": ("macros",), "combinational_power_mw": ("combinational", "physical")}
GROUP_TOLERANCE = 0.1


def fail(message):
    print(f"breakdown: FAIL {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "").strip()


def read_table(path, columns):
    if not path.is_file():
        fail(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != columns:
        fail(f"{path} has no header {' '.join(columns)}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            fail(f"unparsed line {number} in {path}: {line}")
        yield fields


def read_map(path):
    cells = {}
    for name, cell, kind, unit, basis, inserted, inputs, outputs in read_table(path, MAP_COLUMNS):
        if kind not in CLASSES:
            fail(f"{path}: {name} has the unknown class {kind}")
        pins = {}
        for group, direction in ((inputs, "in"), (outputs, "out")):
            for item in group.split() if group != "-" else []:
                pin, _, net = item.partition("=")
                if not net:
                    fail(f"{path}: {name} has the unparsed pin {item}")
                pins[pin] = (direction, net)
        cells[name] = {"cell": cell, "class": kind, "unit": unit, "basis": basis, "inserted": inserted == "yes",
                       "pins": pins}
    if not cells:
        fail(f"{path} holds no instance")
    return cells


def read_activity(path):
    rates = {}
    pattern = re.compile(r'^set "?::so::activity\((.+?)\)"? \{(\S+) (\S+)\}$')
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not (line.startswith("set ") and "::so::activity(" in line):
            continue
        match = pattern.match(line)
        if not match:
            fail(f"unparsed line {number} in {path}: {line}")
        try:
            rates[plain(match[1])] = (float(match[2]), float(match[3]))
        except ValueError:
            fail(f"unparsed line {number} in {path}: {line}")
    if not rates:
        fail(f"{path} gives no activity")
    return rates


def read_window(key, folder):
    if not folder.is_dir():
        fail(f"window {key}: {folder} is missing")
    report = folder / "report.json"
    table = folder / "power" / "instances.tsv"
    activity = folder / "activity" / "activity.tcl"
    for path in (report, table, activity):
        if not path.is_file():
            fail(f"window {key}: {path} is missing")
    text = report.read_text()
    try:
        figures = json.loads(text)["figures"]
    except (ValueError, KeyError):
        fail(f"window {key}: {report} gives no figures")
    if "power_mw" not in figures:
        fail(f"window {key}: {report} gives no power_mw")
    counted = re.search(r"counted from (\S+) to (\S+) ns", text)
    if not counted:
        fail(f"window {key}: {report} does not state the window")
    lines = table.read_text().splitlines()
    if not lines or lines[0].split("\t")[:2] != ["instance", "cell"]:
        fail(f"window {key}: {table} has no header")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            rows[plain(fields[0])] = (fields[1], *(1e3 * float(value) for value in fields[2:5]))
        except (IndexError, ValueError):
            fail(f"window {key}: unparsed line {number} in {table}: {line}")
        if len(fields) != 6:
            fail(f"window {key}: unparsed line {number} in {table}: {line}")
    missing = [name for name in GROUPS if name not in figures]
    if missing:
        fail(f"window {key}: {report} gives no {missing[0]}")
    return {"figure": float(figures["power_mw"]), "groups": {name: float(figures[name]) for name in GROUPS},
            "start": float(counted[1]), "end": float(counted[2]),
            "rows": rows, "activity": activity}


# OpenSTA escapes brackets in instance names, which JSON does not allow, so they are unescaped before parsing.
def read_power_report(path):
    if not path.is_file():
        fail(f"{path} is missing")
    try:
        items = json.loads(path.read_text().replace("\\[", "[").replace("\\]", "]"))
        return {plain(item["name"]): 1e3 * (float(item["internal"]) + float(item["switching"])) for item in items}
    except (ValueError, KeyError, TypeError):
        fail(f"{path} is no power report")


def read_clock_pins(key, folder, window, cells, tolerance):
    full = read_power_report(folder / "registers_full.json")
    clock = read_power_report(folder / "registers_clock.json")
    registers = [name for name, item in cells.items() if item["class"] == "registers"]
    missing = [name for name in registers if name not in full or name not in clock]
    if missing:
        fail(f"window {key}: {folder} lacks {len(missing)} registers, first {missing[0]}")
    own = sum(full[name] for name in registers)
    signoff = sum(window["rows"][name][1] + window["rows"][name][2] for name in registers)
    difference = 100 * (own - signoff) / signoff
    print(f"breakdown: window {key}: the registers evaluated again give {own:.3f} mW, the sign-off table "
          f"{signoff:.3f} mW ({difference:+.2f}%)")
    if abs(difference) > tolerance:
        fail(f"window {key}: the clock pin evaluation does not reproduce the registers' power ({difference:+.2f}%)")
    shares = {}
    for name in registers:
        if clock[name] > full[name] * 1.001 + 1e-9:
            fail(f"window {key}: {name} takes {clock[name]:.6f} mW with its clock alone, more than the "
                 f"{full[name]:.6f} mW with every pin")
        shares[name] = clock[name]
    return shares


# The sign-off table gives a hardened block no power of its own, and the figure counts each copy at the block's own
# run of the same window, so each copy takes that run's power here.
def add_block(item, windows):
    head, _, folder = item.partition("=")
    key, _, cell = head.partition(":")
    if key not in windows or not cell or not folder:
        fail(f"--block {item} names no window that was read, or no cell and folder")
    report = Path(folder) / "report.json"
    if not report.is_file():
        fail(f"window {key}: {report} is missing")
    try:
        figures = json.loads(report.read_text())["figures"]
        power, leakage = float(figures["power_mw"]), float(figures["leakage_power_mw"])
    except (ValueError, KeyError, TypeError):
        fail(f"window {key}: {report} gives no power_mw and leakage_power_mw")
    rows = windows[key]["rows"]
    copies = [name for name, row in rows.items() if row[0] == cell]
    if not copies:
        fail(f"window {key}: no instance of {cell}")
    for name in copies:
        kind, internal, switching, leak = rows[name]
        rows[name] = (kind, internal + power - leakage, switching, leak + leakage)
    print(f"breakdown: window {key}: {len(copies)} instances of {cell} at {power:.3f} mW each from {report}")


def check_cells(key, window, cells):
    rows = window["rows"]
    unknown = [name for name in rows if name not in cells]
    if unknown:
        fail(f"window {key}: {len(unknown)} instances are not in the cell map, first {unknown[0]}")
    absent = [name for name, item in cells.items() if name not in rows and item["class"] != "physical"]
    if absent:
        fail(f"window {key}: {len(absent)} mapped instances are not in the power table, first {absent[0]}")
    changed = [name for name, row in rows.items() if row[0] != cells[name]["cell"]]
    if changed:
        fail(f"window {key}: {len(changed)} instances have another cell than in the cell map, first {changed[0]}")


def totals(window, cells, shares):
    by_class, by_unit, matrix = defaultdict(float), defaultdict(float), defaultdict(float)
    with_leakage = defaultdict(float)
    leakage = 0.0
    for name, (_, internal, switching, leak) in window["rows"].items():
        kind, unit = cells[name]["class"], cells[name]["unit"]
        dynamic = internal + switching
        with_leakage[kind] += dynamic + leak
        if kind == "registers" and shares is not None:
            by_class["registers, clock pin"] += shares[name]
            by_class["registers, other"] += dynamic - shares[name]
        by_class[kind] += dynamic
        by_unit[unit] += dynamic + leak
        matrix[(unit, kind)] += dynamic + leak
        leakage += leak
    by_class["leakage"] = leakage
    return by_class, by_unit, matrix, with_leakage


def net_graph(cells):
    driver = {}
    for name, item in cells.items():
        for pin, (direction, net) in item["pins"].items():
            if direction == "out":
                driver[net] = (name, pin)
    return driver


# Walk back from a toggling net through toggling gates to the registers, macros, clock cells and ports that start it.
def sources(net, driver, cells, rate):
    found, seen, stack = set(), {net}, [net]
    while stack:
        current = stack.pop()
        if current not in driver:
            found.add(("port", current))
            continue
        name, _ = driver[current]
        item = cells[name]
        if item["class"] in SOURCE_CLASSES:
            found.add((item["unit"], name))
            continue
        for pin, (direction, other) in item["pins"].items():
            if direction == "in" and other not in seen and rate(other) > 0:
                seen.add(other)
                stack.append(other)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cell-map", type=Path, required=True)
    for key in WINDOWS:
        parser.add_argument(f"--{key}", type=Path, required=key in ("interval", "busy", "idle"))
    parser.add_argument("--clock-pins", action="append", default=[], metavar="WINDOW=FOLDER")
    parser.add_argument("--block", action="append", default=[], metavar="WINDOW:CELL=FOLDER")
    parser.add_argument("--tolerance", type=float, default=1.0, help="percent")
    parser.add_argument("--contributors", type=int, default=10)
    parser.add_argument("--nets", type=int, default=25)
    parser.add_argument("--summary", type=Path)
    args = parser.parse_args()

    # read the cell map and the windows
    cells = read_map(args.cell_map)
    print(f"breakdown: {len(cells)} instances in {args.cell_map}")
    keys = [key for key in WINDOWS if getattr(args, key) is not None]
    if ("compound" in keys) != ("store" in keys):
        fail("the compound and store windows go together")
    windows = {}
    for key in keys:
        windows[key] = read_window(key, getattr(args, key))
        check_cells(key, windows[key], cells)
        print(f"breakdown: window {key}: {len(windows[key]['rows'])} instances, every one mapped")
    for item in args.block:
        add_block(item, windows)
    shares = {}
    for item in args.clock_pins:
        key, _, path = item.partition("=")
        if key not in windows or not path:
            fail(f"--clock-pins {item} names no window that was read")
        shares[key] = read_clock_pins(key, Path(path), windows[key], cells, args.tolerance)

    # sum by class and unit
    summary = {}
    for key in keys:
        window = windows[key]
        by_class, by_unit, matrix, with_leakage = totals(window, cells, shares.get(key))
        total = sum(value for name, value in by_class.items() if name in CLASSES + ("leakage",))
        difference = 100 * (total - window["figure"]) / window["figure"]
        length = (window["end"] - window["start"]) / 1e3
        print(f"breakdown: {key}: {total:.3f} mW over {length:.3f} us, sign-off {window['figure']:.3f} mW "
              f"({difference:+.2f}%)")
        if abs(difference) > args.tolerance:
            fail(f"window {key}: the instance table sums to {total:.3f} mW, the sign-off figure is "
                 f"{window['figure']:.3f} mW ({difference:+.2f}%)")

        # The sign-off's own groups take the same cells, the clock group by the same clock nets.
        for group, kinds in GROUPS.items():
            own = sum(with_leakage[kind] for kind in kinds)
            if abs(own - window["groups"][group]) > GROUP_TOLERANCE * total / 100:
                fail(f"window {key}: class {' and '.join(kinds)} gives {own:.3f} mW, the sign-off's {group} is "
                     f"{window['groups'][group]:.3f} mW")
        print(f"breakdown: window {key}: every class agrees with the sign-off's group within {GROUP_TOLERANCE}%")
        for name in ("clock network", "registers", "registers, clock pin", "registers, other", "combinational",
                     "macros", "physical", "leakage"):
            if name in by_class and (by_class[name] or name != "physical"):
                print(f"  class {name:<22} {by_class[name]:8.3f} mW")
        for name, value in sorted(by_unit.items(), key=lambda item: -item[1]):
            print(f"  unit  {name:<22} {value:8.3f} mW")
        summary[key] = {"length_us": length, "figure_mw": window["figure"], "total_mw": total,
                        "classes": dict(by_class), "units": dict(by_unit),
                        "unit_classes": {f"{unit}|{kind}": value for (unit, kind), value in matrix.items()}}

    # windows against the interval
    def tiles(whole, parts):
        gap = abs(windows[parts[0]]["start"] - windows[whole]["start"]) + \
            abs(windows[parts[0]]["end"] - windows[parts[1]]["start"]) + \
            abs(windows[parts[1]]["end"] - windows[whole]["end"])
        if gap > 1.0:
            fail(f"the {parts[0]} and {parts[1]} windows do not tile the {whole} window ({gap:.1f} ns apart)")
        energy = {key: summary[key]["total_mw"] * summary[key]["length_us"] for key in (whole, *parts)}
        joined = energy[parts[0]] + energy[parts[1]]
        difference = 100 * (joined - energy[whole]) / energy[whole]
        print(f"breakdown: energy of {whole} {energy[whole]:.1f} nJ, {parts[0]} {energy[parts[0]]:.1f} nJ + "
              f"{parts[1]} {energy[parts[1]]:.1f} nJ = {joined:.1f} nJ ({difference:+.2f}%)")

    tiles("interval", ("busy", "idle"))
    if "compound" in windows:
        tiles("busy", ("compound", "store"))

    # what toggles while idle
    idle = windows["idle"]
    activity = read_activity(idle["activity"])
    pin_rate = {}
    for key, (rate, duty) in activity.items():
        separator = "/" if "/" in key else "."
        name, _, pin = key.rpartition(separator)
        if name in cells and pin in cells[name]["pins"]:
            pin_rate[(name, pin)] = rate
        else:
            pin_rate[("", key)] = rate
    driver = net_graph(cells)
    unknown = sum(1 for name, key in pin_rate if name == "" and key not in driver)
    print(f"breakdown: idle activity: {len(activity)} pins and ports, {unknown} of them outside the cell map")

    def rate(net):
        if net in driver:
            return pin_rate.get(driver[net], 0.0)
        return pin_rate.get(("", net), 0.0)

    gates = [name for name, item in cells.items() if re.match(r"sg13g2_s?lgcp", item["cell"])]
    running = [name for name in gates if pin_rate.get((name, "GCLK"), 0) > 0]
    registers = [name for name, item in cells.items() if item["class"] == "registers"]
    changing = [name for name in registers if any(pin_rate.get((name, pin), 0) > 0 for pin in ("Q", "Q_N"))]
    length = summary["idle"]["length_us"]
    macro_pins = defaultdict(list)
    for name, item in cells.items():
        if item["class"] == "macros":
            for pin in item["pins"]:
                if pin_rate.get((name, pin), 0) > 0:
                    macro_pins[re.sub(r"\[\d+\]$", "[*]", pin)].append(pin_rate[(name, pin)])
    print(f"breakdown: idle: {len(running)} of {len(gates)} clock gates pass the clock, {len(changing)} of "
          f"{len(registers)} registers change state, {sum(map(len, macro_pins.values()))} macro pins toggle")
    for pin, rates in sorted(macro_pins.items()):
        print(f"  macro pins {pin:<12} {len(rates):4d} toggle, {min(rates) / 1e6:.3f} to {max(rates) / 1e6:.3f}/us, "
              f"at most {max(rates) * length / 1e6:.0f} transitions")
    for name in running:
        print(f"  running clock gate {name} ({cells[name]['unit']}) {pin_rate[(name, 'GCLK')] / 1e6:.3f}/us, "
              f"{pin_rate[(name, 'GCLK')] * length / 1e6:.0f} transitions")
    for unit, count in sorted(Counter(cells[name]["unit"] for name in changing).items()):
        print(f"  registers changing state in {unit}: {count}")

    # idle combinational power by net
    nets = defaultdict(float)
    for name, (_, internal, switching, leak) in idle["rows"].items():
        item = cells[name]
        if item["class"] != "combinational":
            continue
        outputs = [net for direction, net in item["pins"].values() if direction == "out"]
        nets[outputs[0] if outputs else f"{name} (no output)"] += internal + switching
    combinational = sum(nets.values())
    toggling = {net: value for net, value in nets.items() if rate(net) > 0}
    print(f"breakdown: idle combinational {1e3 * combinational:.3f} uW (leakage apart), "
          f"{1e3 * sum(toggling.values()):.3f} uW on {len(toggling)} toggling nets")

    # group the toggling nets by the registers, macros, clock cells and ports that start them, one bus as one name
    grouped = defaultdict(lambda: [0.0, 0, 0.0])
    for net, value in toggling.items():
        starts = frozenset((unit, re.sub(r"\[\d+\](_reg)?$", r"[*]\1", name))
                           for unit, name in sources(net, driver, cells, rate))
        grouped[starts][0] += value
        grouped[starts][1] += 1
        grouped[starts][2] = max(grouped[starts][2], rate(net))
    print("breakdown: idle combinational power by the logic that starts it")
    for starts, (value, count, fastest) in sorted(grouped.items(), key=lambda item: -item[1][0])[:args.nets]:
        names = sorted(starts)
        shown = ", ".join(f"{name} ({unit})" for unit, name in names[:3])
        more = f" and {len(names) - 3} more" if len(names) > 3 else ""
        print(f"  {1e3 * value:8.3f} uW on {count:4d} nets, at most {fastest * length / 1e6:4.0f} transitions, "
              f"from {shown}{more}")
    print("breakdown: busiest idle combinational nets")
    for net, value in sorted(toggling.items(), key=lambda item: -item[1])[:args.nets]:
        name = driver[net][0] if net in driver else "port"
        unit = cells[name]["unit"] if name in cells else ""
        print(f"  {net:<32} {rate(net) / 1e6:7.3f}/us {rate(net) * length / 1e6:5.0f} transitions "
              f"{1e3 * value:7.3f} uW, driven by {name} ({unit})")

    # largest idle contributors
    print("breakdown: largest idle contributors")
    matrix = summary["idle"]["unit_classes"]
    for label, value in sorted(matrix.items(), key=lambda item: -item[1])[:args.contributors]:
        unit, kind = label.split("|")
        print(f"  {unit:<22} {kind:<16} {value:8.3f} mW")
    print(f"breakdown: idle leakage {summary['idle']['classes']['leakage']:.3f} mW, the idle power left with clk "
          f"stopped at the root")
    if args.summary:
        args.summary.write_text(json.dumps(summary, indent=1, sort_keys=True) + "\n")
        print(f"breakdown: wrote {args.summary}")
    print("breakdown: PASS")


if __name__ == "__main__":
    main()
