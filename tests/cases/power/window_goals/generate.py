#!/usr/bin/env python3
"""Reports of power-only runs with goals, for the window goal check."""
import json
from pathlib import Path

HERE = Path(__file__).parent
FIGURES = ("clock_power_mw, combinational_power_mw, internal_power_mw, leakage_power_mw, macro_power_mw, "
           "pad_power_mw, power_mw, sequential_power_mw, switching_power_mw, workload_energy_nj, workload_ns")


def report(power, status):
    # Locked goals on bench and layout figures end in errors in a power-only run, as in release 1.1's idle window.
    items = [{"name": name, "status": "error", "text": f"this run measured no figure {figure}; it has {FIGURES}"}
             for name, figure in (("bench_firing_cycles", "bench_firing_cycles"),
                                  ("bench_latency_cycles", "bench_latency_cycles"),
                                  ("latency_spread_cycles", "bench_latency_cycles"),
                                  ("die_area_um2", "die_area_um2"))]
    items.append({"name": "power_mw", "status": status, "text": f"{power} (at most 0.3)"})
    return {"name": "mltc_beam_interval_idle", "verdict": "FAIL", "figures": {"power_mw": power},
            "checks": {"power": {"status": "pass", "items": []},
                       "goals": {"status": "fail", "items": items, "figures": {}, "notes": []}}}


# write one report a case
for case, power, status in (("met", 0.212, "pass"), ("missed", 3.878, "fail")):
    (HERE / case).mkdir(exist_ok=True)
    (HERE / case / "report.json").write_text(json.dumps(report(power, status), indent=1) + "\n")
    print(f"window_goals: wrote {case}/report.json", flush=True)
