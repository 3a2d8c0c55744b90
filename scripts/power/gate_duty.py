#!/usr/bin/env python3
"""Share of busy and idle cycles in which each clock gate is open."""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

GATE = re.compile(r'^GATE (\S+) ([0-9.]+) ([01])$')
FIGURE = re.compile(r'^FIGURE (\S+) ([0-9.]+)$')
COPY = re.compile(r'\.u_beam[0-9]\.')


def fail(message):
    print(f"gate_duty: FAIL {message}", flush=True)
    sys.exit(1)


def open_time(changes, start, end):
    total = 0.0
    for (time, state), (next_time, _) in zip(changes, changes[1:] + [(float('inf'), 0)]):
        if state:
            total += max(0.0, min(next_time, end) - max(time, start))
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", type=Path, help="interval run of the top bench with tb/gate_duty_probe.sv bound")
    parser.add_argument("--out", type=Path, required=True, help="table of every gate")
    args = parser.parse_args()

    # read the gate changes and the window figures
    if not args.log.is_file():
        fail(f"{args.log} is missing")
    changes = defaultdict(list)
    figures = {}
    for line in args.log.read_text().splitlines():
        if line.startswith("GATE "):
            match = GATE.match(line)
            if not match:
                fail(f"unparsed line: {line}")
            path = match.group(1).rsplit(".duty_probe", 1)[0]
            changes[path].append((float(match.group(2)), int(match.group(3))))
        elif line.startswith("FIGURE "):
            match = FIGURE.match(line)
            if match:
                figures[match.group(1)] = float(match.group(2))
    if "BENCH PASS" not in args.log.read_text().splitlines():
        fail(f"{args.log} has no BENCH PASS")
    for name in ("interval_start_ns", "interval_idle_start_ns", "interval_end_ns"):
        if name not in figures:
            fail(f"{args.log} prints no FIGURE {name}")
    if not changes:
        fail(f"{args.log} holds no gate line; is the probe bound?")
    windows = {"busy": (figures["interval_start_ns"], figures["interval_idle_start_ns"]),
               "idle": (figures["interval_idle_start_ns"], figures["interval_end_ns"])}
    for window, (start, end) in windows.items():
        if end <= start:
            fail(f"the {window} window is empty")
        print(f"gate_duty: {window} window {start:.3f} to {end:.3f} ns", flush=True)

    # share of each window in which each gate is open
    rows = []
    for path in sorted(changes):
        shares = {window: open_time(changes[path], start, end) / (end - start)
                  for window, (start, end) in windows.items()}
        rows.append((path, shares["busy"], shares["idle"]))
    args.out.parent.mkdir(parents=True, exist_ok=True)
    with args.out.open("w") as handle:
        handle.write("gate\tbusy_open\tidle_open\n")
        for path, busy, idle in rows:
            handle.write(f"{path}\t{busy:.4f}\t{idle:.4f}\n")

    # summary by gate name, the partition copies taken together
    groups = defaultdict(list)
    for path, busy, idle in rows:
        groups[COPY.sub(".u_beamN.", path)].append((busy, idle))
    print(f"gate_duty: {len(rows)} gates, {len(groups)} names; share of cycles open, mean over copies", flush=True)
    print(f"{'gate':<72} {'copies':>6} {'busy':>7} {'idle':>7}")
    for name in sorted(groups):
        values = groups[name]
        busy = sum(value[0] for value in values) / len(values)
        idle = sum(value[1] for value in values) / len(values)
        print(f"{name:<72} {len(values):>6} {100 * busy:>6.1f}% {100 * idle:>6.1f}%")
    print("gate_duty: PASS", flush=True)


if __name__ == "__main__":
    main()
