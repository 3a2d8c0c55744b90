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

    # Take the other macros from the instance table and the copies from the macro figure
    top = read_report(args.top)
    macro_mw = top.get("figures", {}).get("macro_power_mw")
    if not isinstance(macro_mw, (int, float)):
        fail(f"{args.top} gives no macro_power_mw")
    table = args.top / "power" / "instances.tsv"
    if not table.is_file():
        fail(f"{table} is missing")
    lines = table.read_text().splitlines()
    if not lines or lines[0].split("\t")[:2] != ["instance", "cell"] or "total_w" not in lines[0].split("\t"):
        fail(f"{table} has no header with total_w")
    header = lines[0].split("\t")
    total_column = header.index("total_w")
    copies = 0
    other_mw = 0.0
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"unparsed line in {table}: {line}")
        if fields[1] == args.cell:
            copies += 1
        elif not fields[1].startswith("sg13g2_"):
            other_mw += float(fields[total_column]) * 1000
    if copies != args.copies:
        fail(f"{table} has {copies} instances of {args.cell}, expected {args.copies}")

    # Compare what the copies were counted at with the partition's run
    counted_mw = (macro_mw - other_mw) / copies
    print(f"check_macro_power: macro power {macro_mw:.3f} mW, {other_mw:.3f} mW of it in the other macros", flush=True)
    if abs(counted_mw - block_mw) / block_mw * 100 > args.tolerance:
        fail(f"each {args.cell} copy counts {counted_mw:.3f} mW, not the partition's {block_mw:.3f} mW")
    print(f"check_macro_power: PASS {copies} copies at {counted_mw:.3f} mW, the partition's own power", flush=True)


if __name__ == "__main__":
    main()
