#!/usr/bin/env python3
"""Hold a floorplanned or placed level to the plan's floorplan and scan targets.

    check_floorplan.py LEVEL build/LEVEL/place.odb [--report out.json] [--chains N] [--setting NAME=VALUE ...]
    check_floorplan.py LEVEL report.json [--chains N]

An .odb is first read in OpenROAD's Python, which writes the report (a JSON file) that the checks
then read. Any failed or unreadable item makes the exit status 1.
"""

import argparse
import json
import math
import os
import subprocess
import sys
import tempfile

# Targets
PARTITION = "dmx_lane_pair"
TOP = "apalis_dmx"
UTILIZATION_PCT = 53.0
UTILIZATION_TOLERANCE_PCT = 3.0
MACRO_KEEPOUT_UM = 1.0
PIN_CHANNEL_UM = (12.0, 20.0)
MACRO_STREET_UM = 10.0
CHANNEL_MAX_UM = 12.0
TOP_SIZE_UM = (772.0, 147.4)
TOP_SIZE_TOLERANCE = 0.05
CHAIN_BALANCE = 0.10
EDGE_UM = 1.0
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
ROUTING = {PARTITION: ("M1", "M5"), TOP: ("M1", "M7")}
POWER = {PARTITION: ("M5",), TOP: ("M8", "M9")}
# The top's own cells take thin M5 straps between their rails and M8.
LOCAL_STRAPS = {PARTITION: {"M3", "M4"}, TOP: {"M5"}}
CHAINS = {PARTITION: 6, TOP: 24}
LANE_BITS = 128


# Report from the database (runs inside openroad -python)
def dump(database, path, settings):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()

    def box(shape):
        return [shape.xMin() / unit, shape.yMin() / unit, shape.xMax() / unit, shape.yMax() / unit]

    rows = [box(row.getBBox()) for row in block.getRows()]
    core = [min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows)] if rows else None
    report = {"level": block.getName(), "database": os.path.abspath(database), "die": box(block.getDieArea()),
              "core": core, "macros": [], "cells": [], "cell_area_um2": 0.0, "pins": [], "supply_wires": {},
              "settings": {}, "chains": []}

    for name in ("routing_layers", "power_layers"):
        found = odb.dbStringProperty_find(block, name)
        if found:
            report["settings"][name] = found.getValue()
    report["settings"].update(settings)

    flops = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / unit / unit
        if master.isBlock():
            halo = inst.getHalo()
            report["macros"].append({"name": inst.getName(), "master": master.getName(), "box": box(inst.getBBox()),
                                     "orient": inst.getOrient(), "status": inst.getPlacementStatus(), "area_um2": area,
                                     "halo": box(halo) if halo else None})
        elif not master.isFiller():
            report["cell_area_um2"] += area
            if inst.isPlaced():
                report["cells"].append(box(inst.getBBox()))
        if master.findMTerm("SI"):
            flops[inst.getName()] = inst

    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                report["pins"].append({"name": bterm.getName(), "direction": bterm.getIoType(),
                                       "layer": shape.getTechLayer().getName(), "box": box(shape)})

    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.isVia():
                    continue
                length = max(shape.getDX(), shape.getDY()) / unit
                layer = shape.getTechLayer().getName()
                report["supply_wires"].setdefault(layer, []).append(round(length, 3))

    # Chains: follow each scan input through scan flops (SI to QN), buffers, inverters and lockup latches
    def next_net(iterm):
        inst = iterm.getInst()
        outputs = [other for other in inst.getITerms() if other.isOutputSignal() and other.getNet()]
        return outputs[0].getNet() if outputs else None

    for bterm in block.getBTerms():
        if not bterm.getName().startswith("scan_in") or not bterm.getNet():
            continue
        net, length, end, seen = bterm.getNet(), 0, None, set()
        while net and net.getName() not in seen:
            seen.add(net.getName())
            outputs = [b.getName() for b in net.getBTerms() if b.getIoType() == "OUTPUT" and b.getName().startswith("scan_out")]
            if outputs:
                end = outputs[0]
                break
            step = None
            for iterm in net.getITerms():
                pin, master = iterm.getMTerm().getName(), iterm.getInst().getMaster()
                if pin == "SI":
                    step, length = iterm, length + 1
                    break
                if master.isBlock() and pin.startswith("scan_in"):
                    step = iterm
                    report.setdefault("block_chain_pins", []).append([bterm.getName(), iterm.getInst().getName(), pin])
                    break
                if iterm.isInputSignal() and master.getName().startswith(("BUF", "INV", "DLL", "DHL", "AND2")):
                    step = iterm
            if step is None:
                break
            if step.getInst().getMaster().isBlock():
                index = step.getMTerm().getName().replace("scan_in", "scan_out")
                other = step.getInst().findITerm(index)
                net = other.getNet() if other else None
            else:
                net = next_net(step)
        report["chains"].append({"input": bterm.getName(), "output": end, "flops": length})

    with open(path, "w") as handle:
        json.dump(report, handle, indent=1)


# Checks
class Checks:
    def __init__(self, level, report, chains_expected, block_chain_flops):
        self.level, self.report, self.failed = level, report, 0
        self.chains_expected, self.block_chain_flops = chains_expected, block_chain_flops

    def item(self, name, passed, text):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {text}")
        self.failed += not passed

    def side(self, box):
        die = self.report["die"]
        centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        distances = {"west": centre_x - die[0], "east": die[2] - centre_x, "south": centre_y - die[1], "north": die[3] - centre_y}
        nearest = min(distances, key=distances.get)
        return nearest if distances[nearest] <= EDGE_UM else "inside"

    def utilization(self):
        core = self.report["core"]
        if not core:
            self.item("utilization", False, "the database has no rows")
            return
        area = (core[2] - core[0]) * (core[3] - core[1])
        used = self.report["cell_area_um2"] + sum(macro["area_um2"] for macro in self.report["macros"])
        percent = 100 * used / area
        if self.level == PARTITION:
            self.item("utilization", abs(percent - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
                      f"{percent:.1f}% of the core (target {UTILIZATION_PCT:g} +- {UTILIZATION_TOLERANCE_PCT:g})")
        else:
            print(f"INFO  utilization: {percent:.1f}% of the core (no target at this level)")

    def keepouts(self):
        cells = self.report["cells"]
        for macro in self.report["macros"]:
            grown = [macro["box"][0] - MACRO_KEEPOUT_UM, macro["box"][1] - MACRO_KEEPOUT_UM,
                     macro["box"][2] + MACRO_KEEPOUT_UM, macro["box"][3] + MACRO_KEEPOUT_UM]
            inside = sum(1 for cell in cells if cell[0] < grown[2] - 1e-3 and cell[2] > grown[0] + 1e-3
                         and cell[1] < grown[3] - 1e-3 and cell[3] > grown[1] + 1e-3)
            self.item(f"keepout/{macro['name']}", inside == 0, f"{inside} standard cells within {MACRO_KEEPOUT_UM:g} um")

    def placed(self):
        loose = [macro["name"] for macro in self.report["macros"] if macro["status"] not in ("FIRM", "LOCKED", "COVER")]
        self.item("macros_fixed", not loose, f"{len(loose)} macros not fixed" + (f": {', '.join(loose[:4])}" if loose else ""))

    def pins_on(self, name, pins, sides, low=None, high=None):
        wrong = []
        for pin in pins:
            side = self.side(pin["box"])
            centre = (pin["box"][0] + pin["box"][2]) / 2
            if side not in sides or (low is not None and not low <= centre <= high):
                wrong.append(f"{pin['name']} ({side}, x {centre:.1f})")
        where = "/".join(sides) + " edge" + (f" between x {low:.1f} and {high:.1f}" if low is not None else "")
        self.item(f"pins/{name}", bool(pins) and not wrong, f"{len(wrong)} of {len(pins)} pins off the {where}"
                  + (f": {', '.join(wrong[:3])}" if wrong else ""))

    def layers(self):
        low, high = ROUTING[self.level]
        allowed = LAYERS[LAYERS.index(low):LAYERS.index(high) + 1]
        wrong = sorted({pin["layer"] for pin in self.report["pins"]} - set(allowed))
        self.item("pin_layers", not wrong, f"pins on {', '.join(wrong) or 'routing layers only'} ({low} to {high})")
        setting = self.report["settings"].get("routing_layers", "").replace("-", " ").split()
        inside = len(setting) == 2 and all(layer in allowed for layer in setting) and setting[1] == high
        self.item("routing_layers", inside, f"the flow routes signals on {' to '.join(setting) or 'an unrecorded range'} (up to {high}, from {low} at the lowest)")
        want = list(POWER[self.level])
        straps = {layer for layer, lengths in self.report["supply_wires"].items() if max(lengths) > 20.0}
        rails = {"M1", "M2"}
        stray = sorted(straps - rails - set(want) - LOCAL_STRAPS[self.level])
        missing = sorted(set(want) - straps - rails)
        self.item("supply_straps", not stray and not missing,
                  f"straps on {', '.join(sorted(straps)) or 'no layer'}" + (f"; stray on {', '.join(stray)}" if stray else "")
                  + (f"; none on {', '.join(missing)}" if missing else ""))

    def chains(self):
        chains = self.report["chains"]
        stitched = [chain for chain in chains if chain["output"]]
        lengths = []
        for chain in stitched:
            extra = sum(self.block_chain_flops.get(pin, 0) for start, _, pin in self.report.get("block_chain_pins", []) if start == chain["input"])
            lengths.append(chain["flops"] + extra)
        self.item("chains/count", len(stitched) == self.chains_expected,
                  f"{len(stitched)} chains from scan_in to scan_out (target {self.chains_expected})")
        if lengths:
            spread = (max(lengths) - min(lengths)) / max(lengths) if max(lengths) else 1.0
            self.item("chains/balance", spread <= CHAIN_BALANCE,
                      f"{min(lengths)} to {max(lengths)} flops, {100 * spread:.1f}% apart (at most {100 * CHAIN_BALANCE:g}%)")

    def partition(self):
        macros = self.report["macros"]
        rams = [macro for macro in macros if macro["master"] == "fakeram_256x64"]
        self.item("macros/count", len(rams) == 8, f"{len(rams)} fakeram_256x64 (8)")
        wrong = [macro["name"] for macro in rams if macro["orient"] not in ("R0", "MY")]
        self.item("macros/orient", not wrong, f"{len(wrong)} macros neither R0 nor MY" + (f": {', '.join(wrong[:4])}" if wrong else ""))
        # The pins are on the macro's west edge in R0, so an MY macro must face an R0 one across the pin channel.
        lonely = []
        for left in (macro for macro in rams if macro["orient"] == "MY"):
            partners = [right for right in rams if right["orient"] == "R0" and abs(right["box"][1] - left["box"][1]) < 0.5
                        and PIN_CHANNEL_UM[0] <= right["box"][0] - left["box"][2] <= PIN_CHANNEL_UM[1]]
            if not partners:
                lonely.append(left["name"])
        lonely += [macro["name"] for macro in rams if macro["orient"] == "R0" and not any(
            other["orient"] == "MY" and abs(other["box"][1] - macro["box"][1]) < 0.5
            and PIN_CHANNEL_UM[0] <= macro["box"][0] - other["box"][2] <= PIN_CHANNEL_UM[1] for other in rams)]
        self.item("macros/pin_channels", bool(rams) and not lonely,
                  f"{len(lonely)} macros whose pins face no partner across a {PIN_CHANNEL_UM[0]:g} to {PIN_CHANNEL_UM[1]:g} um channel"
                  + (f": {', '.join(lonely[:4])}" if lonely else ""))
        core = self.report["core"] or self.report["die"]
        bottom = min((macro["box"][1] for macro in rams), default=math.inf)
        self.item("macros/south", bottom - core[1] <= EDGE_UM, f"the lowest macro row starts {bottom - core[1]:.2f} um above the core")
        rows = sorted({round(macro["box"][1], 1) for macro in rams})
        streets = [upper - max(m["box"][3] for m in rams if round(m["box"][1], 1) == lower) for lower, upper in zip(rows, rows[1:])]
        self.item("macros/street", len(rows) == 2 and all(street >= MACRO_STREET_UM for street in streets),
                  f"{len(rows)} macro rows, street {', '.join(f'{s:.1f}' for s in streets) or 'none'} um (two rows, at least {MACRO_STREET_UM:g})")
        self.keepouts()
        self.placed()
        pins = [pin for pin in self.report["pins"]]
        lanes = ("lane_data[", "lane_valid[")
        self.pins_on("lanes", [pin for pin in pins if pin["name"].startswith(lanes)], ["north"])
        self.pins_on("spine", [pin for pin in pins if not pin["name"].startswith(lanes)], ["east"])

    def top(self):
        die = self.report["die"]
        width, height = die[2] - die[0], die[3] - die[1]
        self.item("outline", all(abs(size / target - 1) <= TOP_SIZE_TOLERANCE for size, target in zip((width, height), TOP_SIZE_UM)),
                  f"{width:.1f} x {height:.1f} um (about {TOP_SIZE_UM[0]:g} x {TOP_SIZE_UM[1]:g}), aspect {width / height:.2f}")
        blocks = {macro["name"]: macro for macro in self.report["macros"] if macro["master"] == PARTITION}
        names = [f"u_pair_{index}" for index in range(4)]
        missing = [name for name in names if name not in blocks]
        self.item("partitions", not missing, f"{4 - len(missing)} of 4 partitions" + (f", missing {', '.join(missing)}" if missing else ""))
        if missing:
            return
        pairs = [blocks[name] for name in names]
        orients = [pair["orient"] for pair in pairs]
        self.item("partitions/orient", orients == ["R0", "R0", "MY", "MY"], f"{', '.join(orients)} (R0, R0, MY, MY)")
        order = all(left["box"][2] <= right["box"][0] for left, right in zip(pairs, pairs[1:]))
        level = max(pair["box"][1] for pair in pairs) - min(pair["box"][1] for pair in pairs)
        self.item("partitions/row", order and level < 0.01, f"{'west to east' if order else 'out of order'}, rows {level:.2f} um apart")
        channels = [pairs[1]["box"][0] - pairs[0]["box"][2], pairs[3]["box"][0] - pairs[2]["box"][2]]
        self.item("partitions/channels", all(0 <= channel <= CHANNEL_MAX_UM for channel in channels),
                  f"{channels[0]:.1f} and {channels[1]:.1f} um (at most {CHANNEL_MAX_UM:g})")
        spine = (pairs[1]["box"][2], pairs[2]["box"][0])
        middle = (die[0] + die[2]) / 2
        self.item("spine", spine[0] < middle < spine[1], f"gap for the spine from x {spine[0]:.1f} to {spine[1]:.1f}, die middle {middle:.1f}")
        self.placed()
        pins = self.report["pins"]
        for index in range(8):
            pair = pairs[index // 2]
            lane = []
            for pin in pins:
                name = pin["name"]
                if name.startswith("lane_data[") and int(name[10:-1]) // LANE_BITS == index or name == f"lane_valid[{index}]":
                    lane.append(pin)
            self.pins_on(f"lane{index}", lane, ["north"], pair["box"][0], pair["box"][2])
        # The south outputs may spread under the inner partitions, up to their middles.
        south = ((pairs[1]["box"][0] + pairs[1]["box"][2]) / 2, (pairs[2]["box"][0] + pairs[2]["box"][2]) / 2)
        self.pins_on("odu", [pin for pin in pins if pin["name"].startswith("odu_")], ["south"], *south)
        west = [pin for pin in pins if pin["name"].startswith(("h", "scan_")) or pin["name"] in ("clk", "rst_n")]
        self.pins_on("west", west, ["west"])

    def run(self):
        if self.level == PARTITION:
            self.partition()
        else:
            self.top()
        self.utilization()
        self.layers()
        if self.chains_expected:
            self.chains()
        return self.failed


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("level", choices=[PARTITION, TOP])
    parser.add_argument("input", help="an .odb, or a report that this script wrote")
    parser.add_argument("--report", help="where to write the report of an .odb")
    parser.add_argument("--chains", action="store_true", help="also check the scan chains (after stitching)")
    parser.add_argument("--block-report", help="the partition's report, for its chain lengths at the top")
    parser.add_argument("--setting", action="append", default=[], help="NAME=VALUE, a flow setting that the database does not record")
    parser.add_argument("--dump", action="store_true", help=argparse.SUPPRESS)
    arguments = parser.parse_args()
    settings = dict(item.split("=", 1) for item in arguments.setting)

    if arguments.dump:
        dump(arguments.input, arguments.report, settings)
        return 0

    path = arguments.input
    if path.endswith(".odb"):
        if not os.path.exists(path):
            print(f"FAIL  input: {path} does not exist")
            return 1
        path = arguments.report or tempfile.mkstemp(suffix=".json")[1]
        command = ["openroad", "-python", "-exit", os.path.abspath(__file__), arguments.level, arguments.input,
                   "--report", path, "--dump"] + [f"--setting={item}" for item in arguments.setting]
        result = subprocess.run(command, capture_output=True, text=True, timeout=1200)
        if result.returncode or not os.path.exists(path) or not os.path.getsize(path):
            print(result.stdout[-2000:], result.stderr[-2000:])
            print(f"FAIL  input: openroad could not write the report of {arguments.input}")
            return 1
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"FAIL  input: {error}")
        return 1
    if report.get("level") != arguments.level:
        print(f"FAIL  input: the report is of {report.get('level')}, not {arguments.level}")
        return 1
    report["settings"].update(settings)

    block_chain_flops = {}
    if arguments.block_report:
        with open(arguments.block_report) as handle:
            block = json.load(handle)
        block_chain_flops = {chain["input"]: chain["flops"] for chain in block["chains"]}
    failed = Checks(arguments.level, report, CHAINS[arguments.level] if arguments.chains else 0, block_chain_flops).run()
    print(f"check_floorplan {arguments.level}: {'FAIL' if failed else 'PASS'} ({failed} failed)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
