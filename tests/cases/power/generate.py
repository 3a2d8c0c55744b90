#!/usr/bin/env python3
# Power breakdown cases
import json
import shutil
from pathlib import Path

HERE = Path(__file__).resolve().parent
CLOCK_RATE = 2.3e8
SRAM = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# instance, cell, class, unit, basis, inserted, inputs, outputs
CELLS = [
    ("clkbuf_0_clk", "sg13g2_buf_16", "clock network", "clock root", "clock sinks in several units", "yes",
     "A=clk", "X=clknet_0_clk"),
    ("clkbuf_1_0__f_clk", "sg13g2_buf_8", "clock network", "u_front", "clock sinks", "yes",
     "A=clknet_0_clk", "X=clknet_1_0__leaf_clk"),
    ("clkbuf_1_1__f_clk", "sg13g2_buf_8", "clock network", "u_sequencer", "clock sinks", "yes",
     "A=clknet_0_clk", "X=clknet_1_1__leaf_clk"),
    ("delaybuf_0_clk", "sg13g2_buf_4", "clock network", "u_line_memory", "clock sinks", "yes",
     "A=clknet_0_clk", "X=delaynet_0_clk"),
    ("u_front.u_gate.u_cell", "sg13g2_slgcp_1", "clock network", "u_front", "name", "no",
     "CLK=clknet_1_0__leaf_clk GATE=in_valid SCE=scan_en", "GCLK=u_front.gated_clk"),
    ("u_front.data[0]_reg", "sg13g2_sdfrbpq_1", "registers", "u_front", "name", "no",
     "CLK=u_front.gated_clk D=in_data[0] RESET_B=rst_n SCD=scan_in[0] SCE=scan_en", "Q=u_front.data[0]"),
    ("u_front.data[1]_reg", "sg13g2_sdfrbpq_1", "registers", "u_front", "name", "no",
     "CLK=u_front.gated_clk D=_0002_ RESET_B=rst_n SCD=u_front.data[0] SCE=scan_en", "Q=u_front.data[1]"),
    ("_1000_", "sg13g2_sdfrbpq_1", "registers", "u_sequencer", "drivers", "no",
     "CLK=clknet_1_1__leaf_clk D=_0001_ RESET_B=rst_n SCD=u_front.data[1] SCE=scan_en", "Q=_0010_"),
    ("_1001_", "sg13g2_sdfrbpq_1", "registers", "u_sequencer", "drivers", "no",
     "CLK=clknet_1_1__leaf_clk D=_0003_ RESET_B=rst_n SCD=_0010_ SCE=scan_en", "Q=_0011_"),
    ("_0100_", "sg13g2_inv_1", "combinational", "u_sequencer", "loads", "no", "A=_0010_", "Y=_0001_"),
    ("_0101_", "sg13g2_xor2_1", "combinational", "u_sequencer", "loads", "no", "A=_0010_ B=_0011_", "X=_0003_"),
    ("_0102_", "sg13g2_nand2_1", "combinational", "u_front", "loads", "no", "A=in_data[1] B=in_valid",
     "Y=_0002_"),
    ("fanout1", "sg13g2_buf_1", "combinational", "u_sequencer", "driver", "yes", "A=_0011_", "X=net1"),
    ("u_line_memory.g_macro[0].u_sram.u_macro", SRAM, "macros", "u_line_memory", "name", "no",
     "A_CLK=delaynet_0_clk B_CLK=delaynet_0_clk A_ADDR[0]=net1", "A_DOUT[0]=u_line_memory.read_data[0]"),
    ("FILLER_0_0", "sg13g2_fill_8", "physical", "mltc_beam", "no signal pin", "yes", "-", "-"),
]

# window start and end in ns, and each instance's internal, switching and leakage power in 0.1 mW
WINDOWS = {
    "interval": (1000.0, 5000.0),
    "busy": (1000.0, 2000.0),
    "idle": (2000.0, 5000.0),
    "compound": (1000.0, 1500.0),
    "store": (1500.0, 2000.0),
}
BUSY = {
    "clkbuf_0_clk": (30.0, 20.0), "clkbuf_1_0__f_clk": (12.0, 8.0), "clkbuf_1_1__f_clk": (12.0, 8.0),
    "delaybuf_0_clk": (6.0, 4.0), "u_front.u_gate.u_cell": (5.0, 3.0), "u_front.data[0]_reg": (4.0, 0.5),
    "u_front.data[1]_reg": (4.0, 0.5), "_1000_": (3.0, 0.4), "_1001_": (3.0, 0.4), "_0100_": (0.8, 0.6),
    "_0101_": (1.2, 0.9), "_0102_": (1.0, 0.7), "fanout1": (0.5, 0.3),
    "u_line_memory.g_macro[0].u_sram.u_macro": (60.0, 1.0),
}
IDLE = {
    "clkbuf_0_clk": (30.0, 20.0), "clkbuf_1_0__f_clk": (12.0, 8.0), "clkbuf_1_1__f_clk": (12.0, 8.0),
    "delaybuf_0_clk": (6.0, 4.0), "u_front.u_gate.u_cell": (1.5, 0.0), "u_front.data[0]_reg": (0.0, 0.0),
    "u_front.data[1]_reg": (0.0, 0.0), "_1000_": (2.0, 0.1), "_1001_": (1.8, 0.05), "_0100_": (0.3, 0.2),
    "_0101_": (0.25, 0.15), "_0102_": (0.0, 0.0), "fanout1": (0.1, 0.08),
    "u_line_memory.g_macro[0].u_sram.u_macro": (40.0, 0.0),
}
LEAKAGE = {"u_line_memory.g_macro[0].u_sram.u_macro": 0.3, "FILLER_0_0": 0.0}

# share of a register's internal power that its clock pin takes
CLOCK_SHARE = 0.75

# pin activity while idle, transitions per second and duty
IDLE_ACTIVITY = {
    "clk": (CLOCK_RATE, 0.5), "clkbuf_0_clk.X": (CLOCK_RATE, 0.5), "clkbuf_1_0__f_clk.X": (CLOCK_RATE, 0.5),
    "clkbuf_1_1__f_clk.X": (CLOCK_RATE, 0.5), "delaybuf_0_clk.X": (CLOCK_RATE, 0.5),
    "u_front.u_gate.u_cell.GCLK": (0.0, 0.0), "u_front.data\\[0\\]_reg.Q": (0.0, 0.0),
    "u_front.data\\[1\\]_reg.Q": (0.0, 1.0), "_1000_.Q": (1.0e6, 0.5), "_1001_.Q": (0.5e6, 0.5),
    "_0100_.Y": (1.0e6, 0.5), "_0101_.X": (1.0e6, 0.5), "_0102_.Y": (0.0, 1.0), "fanout1.X": (0.5e6, 0.5),
    "u_line_memory.g_macro\\[0\\].u_sram.u_macro.A_CLK": (CLOCK_RATE, 0.5),
    "u_line_memory.g_macro\\[0\\].u_sram.u_macro.B_CLK": (CLOCK_RATE, 0.5), "in_valid": (0.0, 0.0),
}


def power(window):
    if window == "idle":
        dynamic = IDLE
    elif window == "interval":
        dynamic = {name: tuple((BUSY[name][index] + 3 * IDLE[name][index]) / 4 for index in (0, 1)) for name in BUSY}
    else:
        dynamic = BUSY
    rows = {}
    for name, *_ in CELLS:
        internal, switching = dynamic.get(name, (0.0, 0.0))
        rows[name] = (internal * 1e-4, switching * 1e-4, LEAKAGE.get(name, 0.005) * 1e-4)
    return rows


def write_window(folder, window, spoil=None):
    start, end = WINDOWS[window]
    rows = power(window)
    if spoil == "unmapped":
        rows["hold99"] = (1e-4, 1e-4, 5e-7)
    (folder / "power").mkdir(parents=True, exist_ok=True)
    (folder / "activity").mkdir(parents=True, exist_ok=True)
    cells = {name: cell for name, cell, *_ in CELLS}
    cells["hold99"] = "sg13g2_buf_1"
    classes = {name: kind for name, _, kind, *_ in CELLS}
    classes["hold99"] = "combinational"
    lines = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    groups = {"clock network": 0.0, "registers": 0.0, "combinational": 0.0, "macros": 0.0, "physical": 0.0}
    for name, values in rows.items():
        lines.append("\t".join([name, cells[name], *(repr(value) for value in values), repr(sum(values))]))
        groups[classes[name]] += 1e3 * sum(values)
    (folder / "power" / "instances.tsv").write_text("\n".join(lines) + "\n")
    total = sum(groups.values())
    if spoil == "bad_sum":
        total *= 1.1
    figures = {"power_mw": total, "clock_power_mw": groups["clock network"], "sequential_power_mw": groups["registers"],
               "combinational_power_mw": groups["combinational"] + groups["physical"],
               "macro_power_mw": groups["macros"]}
    if spoil == "wrong_group":
        figures["clock_power_mw"] -= 0.1
        figures["combinational_power_mw"] += 0.1
    if spoil == "late":
        start += 100.0
    report = {"verdict": "PARTIAL", "figures": figures,
              "checks": [{"name": "power", "items": [{"name": "power", "status": "pass",
                                                      "note": f"activity counted from {start} to {end} ns"}]}]}
    (folder / "report.json").write_text(json.dumps(report, indent=1) + "\n")
    activity = IDLE_ACTIVITY if window == "idle" else {key: (value[0] * 2, value[1]) for key, value in
                                                        IDLE_ACTIVITY.items()}
    text = [f'set "::so::activity({key})" {{{rate:g} {duty:g}}}' for key, (rate, duty) in activity.items()]
    if spoil == "bad_activity":
        text.insert(3, 'set "::so::activity(_0101_.X)" {fast 0.5}')
    (folder / "activity" / "activity.tcl").write_text("\n".join(text) + "\n")


def write_clock_pins(folder, window, spoil=None):
    folder.mkdir(parents=True, exist_ok=True)
    rows = power(window)
    full, alone = [], []
    for name, cell, kind, *_ in CELLS:
        if kind != "registers":
            continue
        internal, switching, leakage = rows[name]
        clock = CLOCK_SHARE * internal
        if spoil == "clock_over" and name == "_1000_":
            clock = 2 * internal
        escaped = name.replace("[", "\\[").replace("]", "\\]")
        full.append({"name": escaped, "internal": internal, "switching": switching, "leakage": leakage,
                     "total": internal + switching + leakage})
        alone.append({"name": escaped, "internal": clock, "switching": 0.0, "leakage": leakage,
                      "total": clock + leakage})
    # OpenSTA writes the brackets of instance names escaped
    for name, items in (("registers_full.json", full), ("registers_clock.json", alone)):
        (folder / name).write_text(json.dumps(items, indent=1).replace("\\\\", "\\") + "\n")


def main():
    for case in ("good", "bad_sum", "missing_table", "unmapped", "late", "bad_activity", "clock_over",
                 "wrong_group"):
        shutil.rmtree(HERE / case, ignore_errors=True)

    # a complete set of five windows with the cell map and the clock pin evaluations
    good = HERE / "good"
    good.mkdir()
    lines = ["instance\tcell\tclass\tunit\tbasis\tinserted\tinputs\toutputs"]
    lines += ["\t".join(row) for row in CELLS]
    (good / "cell_map.tsv").write_text("\n".join(lines) + "\n")
    for window in WINDOWS:
        write_window(good / window, window)
        write_clock_pins(good / "clock_pins" / window, window)
    print(f"generate: wrote {good}")

    # one spoiled window each
    write_window(HERE / "bad_sum" / "idle", "idle", "bad_sum")
    write_window(HERE / "missing_table" / "busy", "busy")
    (HERE / "missing_table" / "busy" / "power" / "instances.tsv").unlink()
    write_window(HERE / "unmapped" / "idle", "idle", "unmapped")
    write_window(HERE / "late" / "store", "store", "late")
    write_window(HERE / "bad_activity" / "idle", "idle", "bad_activity")
    write_clock_pins(HERE / "clock_over" / "idle", "idle", "clock_over")
    write_window(HERE / "wrong_group" / "busy", "busy", "wrong_group")
    print("generate: wrote the spoiled windows bad_sum, missing_table, unmapped, late, bad_activity, clock_over, "
          "wrong_group")


if __name__ == "__main__":
    main()
