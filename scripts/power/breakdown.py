#!/usr/bin/env python3
# Power breakdown over a firing interval
import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

CLASSES = ("clock network", "registers", "combinational", "macros")


def fail(message):
    print(f"breakdown: FAIL {message}")
    sys.exit(1)


def read_window(folder):
    report = folder / "report.json"
    table = folder / "power" / "instances.tsv"
    activity = folder / "activity" / "activity.tcl"
    for path in (report, table, activity):
        if not path.is_file():
            fail(f"{path} is missing")
    figures = json.loads(report.read_text())["figures"]
    if "power_mw" not in figures:
        fail(f"{report} gives no power_mw")
    counted = re.search(r"counted from (\S+) to (\S+) ns", report.read_text())
    if not counted:
        fail(f"{report} does not state the window")
    rows = {}
    lines = table.read_text().splitlines()
    if not lines or lines[0].split("\t")[:2] != ["instance", "cell"]:
        fail(f"{table} has no header")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"unparsed line in {table}: {line}")
        rows[fields[0]] = (fields[1], *map(float, fields[2:5]))
    return {"figure": figures["power_mw"], "ns": float(counted[2]) - float(counted[1]), "rows": rows,
            "activity": activity}


def classify(name, cell):
    if cell.startswith("RM_") or not cell.startswith("sg13g2_"):
        return "macros"
    if cell.startswith("sg13g2_slgcp") or name.startswith(("clkbuf", "clkload", "clone_clk", "skew")):
        return "clock network"
    if re.match(r"sg13g2_(s?dfr|dfrbp|dllr|dlh|dll|sdfb|dfrb)", cell):
        return "registers"
    return "combinational"


def unit_of(name, units):
    head = name.lstrip("\\").split(".")[0].split("/")[0]
    if head in units:
        return head
    found = [unit for unit in units if unit in name]
    return max(found, key=len) if found else "flow-inserted"


def toggling(activity, minimum):
    rates = {}
    for match in re.finditer(r'^set "?::so::activity\((.+?)\)"? \{(\S+) (\S+)\}$', activity.read_text(), re.M):
        if float(match[2]) >= minimum:
            rates[match[1].replace("\\", "")] = float(match[2])
    return rates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--interval", type=Path, required=True)
    parser.add_argument("--busy", type=Path, required=True)
    parser.add_argument("--idle", type=Path, required=True)
    parser.add_argument("--macro-mw", action="append", default=[], help="CELL=MW per window, as busy,idle,interval")
    parser.add_argument("--tolerance", type=float, default=2.0)
    args = parser.parse_args()

    # read the three windows
    windows = {key: read_window(getattr(args, key)) for key in ("interval", "busy", "idle")}
    print(f"breakdown: read {len(windows['interval']['rows'])} instances in each window")
    if not windows["interval"]["rows"].keys() == windows["busy"]["rows"].keys() == windows["idle"]["rows"].keys():
        fail("the windows name different instances")
    added = {}
    for item in args.macro_mw:
        cell, values = item.split("=")
        busy, idle, interval = map(float, values.split(","))
        added[cell] = {"busy": busy, "idle": idle, "interval": interval}
    units = sorted({name.lstrip("\\").split(".")[0] for name in windows["interval"]["rows"]
                    if re.match(r"\\?u_\w+\.", name)} | {name for name, (cell, *_) in windows["interval"]["rows"].items()
                                                         if cell in added})

    # sum by class and unit
    totals = {}
    for key, window in windows.items():
        by_class, by_unit, leakage = defaultdict(float), defaultdict(float), 0.0
        for name, (cell, internal, switching, leak) in window["rows"].items():
            dynamic = (internal + switching) * 1e3 + added.get(cell, {}).get(key, 0.0)
            by_class[classify(name, cell)] += dynamic
            by_unit[unit_of(name, units)] += dynamic + leak * 1e3
            leakage += leak * 1e3
        total = sum(by_class.values()) + leakage
        totals[key] = total
        difference = 100 * (total - window["figure"]) / window["figure"]
        print(f"breakdown: {key}: {total:.3f} mW over {window['ns'] / 1e3:.3f} us, sign-off {window['figure']:.3f} mW "
              f"({difference:+.2f}%)")
        if abs(difference) > args.tolerance:
            fail(f"{key} differs from the sign-off figure by {difference:+.2f}%")
        for name in CLASSES:
            print(f"  class {name:<16} {by_class[name]:8.3f} mW")
        print(f"  class {'leakage':<16} {leakage:8.3f} mW")
        for name, value in sorted(by_unit.items(), key=lambda item: -item[1]):
            print(f"  unit  {name:<16} {value:8.3f} mW")

    # energy of the parts against the whole interval
    energy = {key: totals[key] * windows[key]["ns"] * 1e-3 for key in totals}
    parts = energy["busy"] + energy["idle"]
    difference = 100 * (parts - energy["interval"]) / energy["interval"]
    print(f"breakdown: energy per interval {energy['interval']:.1f} nJ, busy {energy['busy']:.1f} nJ + idle "
          f"{energy['idle']:.1f} nJ = {parts:.1f} nJ ({difference:+.2f}%)")
    if windows["busy"]["ns"] + windows["idle"]["ns"] - windows["interval"]["ns"] > 1.0:
        fail("the busy and idle windows do not tile the interval")

    # what toggles while idle
    idle_rows = windows["idle"]["rows"]
    rates = toggling(windows["idle"]["activity"], 1.0)
    sram_pins = sorted(pin for pin in rates if re.search(r"u_macro\.", pin) or pin.split("/")[0] in added)
    gates = [name for name, (cell, *_) in idle_rows.items() if cell.startswith("sg13g2_slgcp")]
    running = [name for name in gates if rates.get(f"{name}.GCLK", 0) > 0]
    registers = [name for name, (cell, *_) in idle_rows.items() if classify(name, cell) == "registers"]
    changing = [name for name in registers if rates.get(f"{name}.Q", 0) > 0]
    print(f"breakdown: idle: {len(running)} of {len(gates)} clock gates pass the clock; "
          f"{len(changing)} of {len(registers)} registers change state; {len(sram_pins)} macro pins toggle")
    for pin in sram_pins[:40]:
        print(f"  toggling macro pin {pin} {rates[pin] / 1e6:.3f} MHz")
    for name in running:
        print(f"  running clock gate {name} {rates[f'{name}.GCLK'] / 1e6:.3f} MHz")

    # largest idle contributors
    contributors = defaultdict(float)
    for name, (cell, internal, switching, leak) in idle_rows.items():
        contributors[(unit_of(name, units), classify(name, cell))] += (internal + switching + leak) * 1e3
    for cell, values in added.items():
        contributors[(cell, "macros")] += values["idle"] * sum(1 for _, (kind, *_) in idle_rows.items() if kind == cell)
    print("breakdown: largest idle contributors")
    for (unit, kind), value in sorted(contributors.items(), key=lambda item: -item[1])[:8]:
        print(f"  {unit:<16} {kind:<16} {value:8.3f} mW")
    leakage = sum(row[3] for row in idle_rows.values()) * 1e3
    print(f"breakdown: idle leakage {leakage:.3f} mW, the idle power left with clk stopped at the root")
    print("breakdown: PASS")


if __name__ == "__main__":
    main()
