#!/usr/bin/env python3
"""Own goals of a power window, as the sign-off command judged them."""
import argparse
import json
import sys
from pathlib import Path


def fail(message):
    print(f"window_goals: FAIL {message}", flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path, help="output folder of a run with --only power,goals")
    parser.add_argument("--goal", action="append", required=True, help="figure whose goals must pass")
    args = parser.parse_args()

    # read the goals check
    report = args.folder / "report.json"
    if not report.is_file():
        fail(f"{report} is missing")
    result = json.loads(report.read_text())
    if result.get("checks", {}).get("power", {}).get("status") != "pass":
        fail(f"{report} gives no passed power check")
    items = result.get("checks", {}).get("goals", {}).get("items")
    if not items:
        fail(f"{report} has no goals check")

    # A power-only run measures no bench or layout figure, so the other goals end in errors, which are not read.
    for figure in args.goal:
        judged = [item for item in items if item.get("name") == figure]
        if not judged:
            fail(f"{report} judges no goal on {figure}")
        for item in judged:
            print(f"window_goals: {args.folder.name} {figure} {item.get('status')}: {item.get('text')}", flush=True)
            if item.get("status") != "pass":
                fail(f"{args.folder.name} misses its goal on {figure}: {item.get('text')}")
    print(f"window_goals: {args.folder.name} PASS", flush=True)


if __name__ == "__main__":
    main()
