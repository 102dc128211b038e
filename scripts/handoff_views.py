#!/usr/bin/env python3
"""Write the lane-pair partition's hand-off views: pin order and port budgets.

Usage: scripts/handoff_views.py LEF SDC FLAT_DIR OUT_DIR

The pin order comes from the partition's abstract and the budgets from its shared SDC. The flat
timing of the assembled design (scripts/flat_timing.sh) gives, over the four placements, every
mode and both corners, the outside delay that each group of ports sees, in the partition's
terms, and the slack through it. Exits non-zero when an input is missing, a line cannot be read,
an outside delay breaks its budget, or a group has negative setup or hold slack (the files are
written first, so that the misses stand in them).
"""

import csv
import pathlib
import re
import sys

MODES = ("func", "mbist", "shift")
CORNERS = ("slow", "fast")
GROUPS = ("lane_inputs", "spine_inputs", "mem_phase", "spine_outputs", "rd_valid")
OUTPUT_GROUPS = ("spine_outputs", "rd_valid")
PLACEMENTS = 4
FUNCTIONAL = "func mbist"
SHIFT = "shift"


def fail(message):
    print(f"handoff: {message}")
    sys.exit(1)


def read_pins(lef_path):
    text = lef_path.read_text()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text)
    if not size:
        fail(f"no SIZE in {lef_path}")
    width, height = float(size.group(1)), float(size.group(2))
    pins = []
    for match in re.finditer(r"\n  PIN (\S+)\n(.*?)\n  END \1", text, re.S):
        name, body = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION (\w+)", body)
        shape = re.search(r"LAYER (\w+) ;\s+RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", body)
        if not direction:
            fail(f"pin {name} has no direction")
        if not shape:
            if re.search(r"USE (POWER|GROUND)", body):
                continue
            fail(f"pin {name} has no shape")
        layer = shape.group(1)
        x_low, y_low, x_high, y_high = (float(value) for value in shape.group(2, 3, 4, 5))
        x, y = (x_low + x_high) / 2, (y_low + y_high) / 2
        distances = {"west": x, "east": width - x, "south": y, "north": height - y}
        side = min(distances, key=distances.get)
        offset = y if side in ("west", "east") else x
        pins.append((name, direction.group(1).lower(), layer, side, round(offset, 3)))
    if not pins:
        fail(f"no pins in {lef_path}")
    pins.sort(key=lambda pin: (pin[3], pin[4], pin[0]))
    return pins


def read_budgets(sdc_path):
    """The budgets of each group in the functional modes and in shift, as (kind, max, min)."""
    text = sdc_path.read_text()
    variables = {"lane_inputs": "lane_input", "spine_inputs": "spine_input", "mem_phase": "mem_phase",
                 "spine_outputs": "spine_output", "rd_valid": "rd_valid"}
    shift_block = re.search(r"if \{\$timing_mode eq \"shift\"\} \{\s*set lane_input_max(.*?)\} else \{(.*?)\}", text, re.S)
    if not shift_block:
        fail(f"cannot read the port budgets from {sdc_path}")
    blocks = {SHIFT: shift_block.group(0).split("} else {")[0], FUNCTIONAL: shift_block.group(2)}
    budgets = {}
    for group, name in variables.items():
        minimum = re.search(rf"^set {name}_min (-?[\d.]+)$", text, re.M)
        kind = "output delay outside" if group in OUTPUT_GROUPS else "input delay outside"
        for modes, block in blocks.items():
            maximum = re.search(rf"set {name}_max (-?[\d.]+)", block)
            if not (minimum and maximum):
                fail(f"cannot read the {group} budget from {sdc_path}")
            budgets[(group, modes)] = (kind, float(maximum.group(1)), float(minimum.group(1)))
    return budgets


def read_outside(flat_dir):
    """The worst outside delays of each group and mode set over the placements and corners."""
    worst = {}
    for mode in MODES:
        modes = SHIFT if mode == "shift" else FUNCTIONAL
        for corner in CORNERS:
            path = flat_dir / f"{mode}_{corner}.budgets.txt"
            if not path.is_file():
                fail(f"missing {path}")
            lines = path.read_text().splitlines()
            if len(lines) != PLACEMENTS * len(GROUPS):
                fail(f"{path} has {len(lines)} lines, not {PLACEMENTS * len(GROUPS)}")
            for line in lines:
                fields = line.split()
                if len(fields) != 10 or fields[3] != "mean" or fields[6] != "max" or fields[8] != "min":
                    fail(f"cannot read '{line}' in {path}")
                pair, group = fields[0], fields[1]
                if group not in GROUPS:
                    fail(f"unknown group in '{line}' in {path}")
                for delay, value, worse in (("max", fields[7], max), ("min", fields[9], min)):
                    if value == "none":
                        continue
                    key = (group, modes, delay)
                    outside = float(value)
                    if key not in worst or worse(outside, worst[key][0]) != worst[key][0]:
                        worst[key] = (outside, f"{pair} {mode} {corner}")
    return worst


def read_flat(flat_dir):
    worst = {}
    for mode in MODES:
        for corner in CORNERS:
            path = flat_dir / f"{mode}_{corner}.ports.txt"
            if not path.is_file():
                fail(f"missing {path}")
            lines = path.read_text().splitlines()
            if len(lines) != PLACEMENTS * len(GROUPS):
                fail(f"{path} has {len(lines)} lines, not {PLACEMENTS * len(GROUPS)}")
            for line in lines:
                fields = line.split()
                if len(fields) != 7 or fields[3] != "max" or fields[5] != "min":
                    fail(f"cannot read '{line}' in {path}")
                pair, group = fields[0], fields[1]
                for delay, value in (("max", fields[4]), ("min", fields[6])):
                    if value == "none":
                        continue
                    key = (group, delay)
                    slack = float(value)
                    if key not in worst or slack < worst[key][0]:
                        worst[key] = (slack, f"{pair} {mode} {corner}")
    return worst


def main():
    if len(sys.argv) != 5:
        fail(__doc__.strip().splitlines()[2])
    lef, sdc, flat_dir, out_dir = (pathlib.Path(argument) for argument in sys.argv[1:])
    for path in (lef, sdc):
        if not path.is_file():
            fail(f"missing {path}")
    pins = read_pins(lef)
    budgets = read_budgets(sdc)
    worst = read_flat(flat_dir)
    outside = read_outside(flat_dir)
    out_dir.mkdir(parents=True, exist_ok=True)

    with open(out_dir / "dmx_lane_pair_pins.csv", "w", newline="") as handle:
        handle.write("# generated by scripts/handoff_views.py from the partition's abstract\n")
        writer = csv.writer(handle)
        writer.writerow(("pin", "direction", "layer", "side", "offset_um"))
        writer.writerows(pins)

    # A budget holds when the outside delay measured in flat timing stays within it in every
    # placement: at most the maximum for setup, at least the minimum for hold.
    misses = []
    with open(out_dir / "dmx_lane_pair_budgets.csv", "w", newline="") as handle:
        handle.write("# generated by scripts/handoff_views.py from the partition's SDC and the flat timing\n")
        writer = csv.writer(handle)
        writer.writerow(("ports", "modes", "budget", "budget_max_ps", "budget_min_ps",
                         "outside_max_ps", "outside_max_at", "outside_min_ps", "outside_min_at"))
        for group in GROUPS:
            for modes in (FUNCTIONAL, SHIFT):
                kind, budget_max, budget_min = budgets[(group, modes)]
                high = outside.get((group, modes, "max"), (None, "no path"))
                low = outside.get((group, modes, "min"), (None, "no path"))
                writer.writerow((group, modes, kind, budget_max, budget_min,
                                 "" if high[0] is None else f"{high[0]:.1f}", high[1],
                                 "" if low[0] is None else f"{low[0]:.1f}", low[1]))
                if high[0] is not None and high[0] > budget_max:
                    misses.append(f"{group} {modes} outside {high[0]:.1f} ps over the {budget_max} ps budget ({high[1]})")
                if low[0] is not None and low[0] < budget_min:
                    misses.append(f"{group} {modes} outside {low[0]:.1f} ps under the {budget_min} ps minimum ({low[1]})")

    with open(out_dir / "dmx_lane_pair_port_slack.csv", "w", newline="") as handle:
        handle.write("# generated by scripts/handoff_views.py from the flat timing\n")
        writer = csv.writer(handle)
        writer.writerow(("ports", "worst_setup_ps", "setup_at", "worst_hold_ps", "hold_at"))
        for group in GROUPS:
            setup = worst.get((group, "max"), (None, "no path"))
            hold = worst.get((group, "min"), (None, "no path"))
            writer.writerow((group, "" if setup[0] is None else f"{setup[0]:.1f}", setup[1],
                             "" if hold[0] is None else f"{hold[0]:.1f}", hold[1]))
            for check, (slack, where) in (("setup", setup), ("hold", hold)):
                if slack is not None and slack < 0:
                    misses.append(f"{group} {check} slack {slack:.1f} ps ({where})")
    print(f"handoff: {len(pins)} pins, {len(GROUPS)} budget groups written to {out_dir}")
    if misses:
        for miss in misses:
            print(f"handoff: budget missed: {miss}")
        sys.exit(1)
    print("handoff: every budget holds in every placement, and every group has non-negative slack")


if __name__ == "__main__":
    main()
