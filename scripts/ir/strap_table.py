#!/usr/bin/env python3
# IR drop of the strap-end feeds
import json
import sys
from pathlib import Path


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: strap_table.py RUN_FOLDER...")
    print(f"{'feed':10} {'power mW':>9} {'drop %':>7} {'drop mV':>8}  per net")
    for folder in map(Path, sys.argv[1:]):
        report = folder / "report.json"
        if not report.is_file():
            sys.exit(f"strap_table: FAIL {report} is missing")
        result = json.loads(report.read_text())
        figures = result.get("figures", {})
        check = result.get("checks", {}).get("ir")
        if check is None or "ir_drop_pct" not in figures:
            sys.exit(f"strap_table: FAIL {report} has no IR check")
        nets = "; ".join(f"{item['name']} {item['status']}: {item['text']}" for item in check.get("items", []))
        print(f"{folder.name:10} {figures['power_mw']:9.2f} {figures['ir_drop_pct']:7.3f} {figures['ir_drop_mv']:8.2f}  {nets}")


if __name__ == "__main__":
    main()
