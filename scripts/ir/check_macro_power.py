#!/usr/bin/env python3
# Partition power counted at the top
import argparse
import json
import sys
from pathlib import Path


def fail(message):
    print(f"check_macro_power: FAIL {message}", flush=True)
    sys.exit(1)


def read_report(folder):
    path = folder / "report.json"
    if not path.is_file():
        fail(f"{path} is missing; run the sign-off of that level first")
    try:
        return json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path} is not readable: {error}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", type=Path, required=True, help="output folder of the partition's recorded run")
    parser.add_argument("--top", type=Path, help="output folder of a top run with the power check")
    parser.add_argument("--cell", default="mltc_beam")
    parser.add_argument("--copies", type=int, default=4)
    parser.add_argument("--tolerance", type=float, default=0.5, help="percent")
    args = parser.parse_args()

    # Check the partition's own run
    block = read_report(args.block)
    if block.get("verdict") != "PASS":
        fail(f"{args.block} says {block.get('verdict')}, not PASS")
    block_mw = block.get("figures", {}).get("power_mw")
    if not isinstance(block_mw, (int, float)) or block_mw <= 0:
        fail(f"{args.block} gives no power_mw")
    print(f"check_macro_power: {args.cell} run at {args.block} says PASS with {block_mw:.3f} mW", flush=True)
    if args.top is None:
        return

    # Check each copy's row in the top's instance table
    read_report(args.top)
    table = args.top / "power" / "instances.tsv"
    if not table.is_file():
        fail(f"{table} is missing")
    lines = table.read_text().splitlines()
    if not lines or lines[0].split("\t")[:2] != ["instance", "cell"]:
        fail(f"{table} has no header")
    header = lines[0].split("\t")
    if "total_w" not in header:
        fail(f"{table} has no total_w column: {header}")
    total_column = header.index("total_w")
    copies = []
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"unparsed line in {table}: {line}")
        if fields[1] == args.cell:
            copies.append((fields[0], float(fields[total_column]) * 1000))
    if len(copies) != args.copies:
        fail(f"{table} has {len(copies)} instances of {args.cell}, expected {args.copies}")
    for name, power in copies:
        deviation = abs(power - block_mw) / block_mw * 100
        if deviation > args.tolerance:
            fail(f"{name} counts {power:.3f} mW, not the partition's {block_mw:.3f} mW")
        print(f"check_macro_power: {name} counts {power:.3f} mW", flush=True)
    print(f"check_macro_power: PASS {args.copies} copies at the partition's own power", flush=True)


if __name__ == "__main__":
    main()
