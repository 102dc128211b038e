#!/usr/bin/env python3
"""Clock lead of the SRAM macros over their collar registers in the routed partition.

    macro_clock.py [--database build/dmx_lane_pair/final.odb] [--parasitics build/dmx_lane_pair/final.spef]
                   [--out DIR]
    macro_clock.py --arrivals slow=FILE.tsv --arrivals fast=FILE.tsv

The lead is the earliest clock arrival among the registers of a macro's own collar less the
arrival at the macro's clk pin, rise edges with propagated clocks. It is judged at FF for every
macro, on the arrivals midway between early and late, and SS is shown alongside.
"""

import argparse
import math
import os
import sys

from target_common import HERE, InputError, Targets, finish, need_file, project_path, run_openroad

PARTITION = "dmx_lane_pair"
CORNERS = {"slow": "SS", "fast": "FF"}
JUDGED = "fast"
MACROS = 8
LEAD_PS = 45.0
COLUMNS = ("macro", "late", "early", "collar_late_mean", "collar_late_min", "collar_late_max",
           "collar_early_mean", "collar_early_min", "collar_early_max", "registers", "earliest")


def read_arrivals(path, corner):
    header = {}
    rows = []
    end = None
    with open(need_file(path)) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("# end "):
                end = line.split()
                continue
            if line.startswith("# "):
                fields = line[2:].split(None, 1)
                if len(fields) == 2:
                    header[fields[0]] = fields[1]
                continue
            if end is not None:
                raise InputError(f"{path} line {number} follows the end line: {line!r}")
            fields = line.split("\t")
            try:
                if len(fields) != len(COLUMNS):
                    raise ValueError(f"{len(fields)} fields, not {len(COLUMNS)}")
                row = dict(zip(COLUMNS, fields))
                for column in COLUMNS[1:9]:
                    row[column] = float(row[column])
                    if not math.isfinite(row[column]):
                        raise ValueError(f"{column} is {fields[COLUMNS.index(column)]}")
                row["registers"] = int(row["registers"])
            except ValueError as error:
                raise InputError(f"{path} line {number} is not 'macro late early' and its collar's figures "
                                 f"({error}): {line!r}") from error
            rows.append(row)

    if header.get("corner") != corner:
        raise InputError(f"{path} is of corner {header.get('corner')}, not {corner}")
    if end is None or len(end) != 4 or end[2] != str(len(rows)):
        raise InputError(f"{path} is cut short: {len(rows)} macros, end line {' '.join(end) if end else 'missing'}")
    if not rows:
        raise InputError(f"{path} lists no macro")
    if len(rows) != MACROS:
        raise InputError(f"{path} lists {len(rows)} macros, not the partition's {MACROS}")
    try:
        period = float(header["period"])
    except (KeyError, ValueError) as error:
        raise InputError(f"{path} gives no clock period") from error

    names = set()
    for row in rows:
        macro = row["macro"]
        collar = macro.rpartition("/")[0]
        if macro in names:
            raise InputError(f"{path} lists {macro} twice")
        names.add(macro)
        if not collar:
            raise InputError(f"{path}: {macro} sits outside any collar")
        if row["registers"] < 1:
            raise InputError(f"{path}: {macro} has no registers in its collar {collar}")
        if not row["earliest"].startswith(collar + "/"):
            raise InputError(f"{path}: the earliest register of {macro}, {row['earliest']}, is not in {collar}")
        for side in ("late", "early"):
            low, mean, high = (row[f"collar_{side}_{figure}"] for figure in ("min", "mean", "max"))
            if not low - 1e-3 <= mean <= high + 1e-3:
                raise InputError(f"{path}: the {side} collar figures of {macro} are not min <= mean <= max")

    # Times are in the Liberty's unit, picoseconds on this kit; a period below 10 would mean ns.
    # An arrival beyond ten periods is the timer's stand-in for a pin that no clock reaches.
    scale = 1000.0 if period < 10.0 else 1.0
    for row in rows:
        for column in COLUMNS[1:9]:
            if abs(row[column]) > 10 * period:
                raise InputError(f"{path}: {column} of {row['macro']} is {row[column]:g}, "
                                 f"the value of a pin that no clock reaches")
            row[column] *= scale
    return header.get("parasitics", "unknown"), rows


def leads(row):
    late = row["collar_late_min"] - row["late"]
    early = row["collar_early_min"] - row["early"]
    mean = (row["collar_late_mean"] + row["collar_early_mean"] - row["late"] - row["early"]) / 2
    return {"late": late, "early": early, "judged": (late + early) / 2, "midway": (late + early) / 2, "derated": min(late, early), "mean": mean}


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--database", default=f"build/{PARTITION}/final.odb")
    parser.add_argument("--parasitics", default=f"build/{PARTITION}/final.spef")
    parser.add_argument("--sdc", default=f"constraints/{PARTITION}/func.sdc")
    parser.add_argument("--arrivals", action="append", default=[], help="CORNER=FILE.tsv, instead of a run")
    parser.add_argument("--out", default="build/targets/macro_clock")
    arguments = parser.parse_args()
    out_dir = project_path(arguments.out)
    targets = Targets()
    given = dict(item.split("=", 1) for item in arguments.arrivals if "=" in item)
    name = f"macro_clock/{PARTITION}"
    limit = f">={LEAD_PS:g}ps"

    corners = {}
    try:
        for corner in CORNERS:
            if given:
                if corner not in given:
                    raise InputError(f"no arrivals given for {corner}")
                path = given[corner]
            else:
                need_file(arguments.database)
                need_file(arguments.parasitics)
                path = os.path.join(out_dir, f"{corner}.tsv")
                if os.path.exists(path):
                    os.remove(path)
                os.environ.update({
                    "TARGET_CORNER": corner,
                    "TARGET_DATABASE": project_path(arguments.database),
                    "TARGET_PARASITICS": project_path(arguments.parasitics),
                    "TARGET_SDC": project_path(arguments.sdc),
                    "TARGET_OUTPUT": path,
                })
                run_openroad(["-threads", "1", os.path.join(HERE, "macro_clock.tcl")],
                             os.path.join(out_dir, f"{corner}.log"), 3600)
            corners[corner] = read_arrivals(path, corner)
        if {row["macro"] for row in corners["slow"][1]} != {row["macro"] for row in corners["fast"][1]}:
            raise InputError("the two corners list different macros")
    except InputError as error:
        targets.cannot(name, limit, str(error))
        return finish(targets)

    # The lead is a property of the tree, so it is judged on the arrivals without the timing derate,
    # midway between early and late. The derate belongs to the hold checks at the macro pins, which
    # sign-off makes. The midway figure is a lower bound, because the earliest register late and
    # early need not be the same one. The smaller of late against late and early against early is
    # shown as the derated lead.
    for corner, tag in CORNERS.items():
        parasitics, rows = corners[corner]
        registers = sum(row["registers"] for row in rows)
        targets.info(f"{tag}: {len(rows)} macros, {registers} collar registers, parasitics {parasitics}")
        for row in rows:
            lead = leads(row)
            targets.info(f"{tag} {row['macro']}: clk {row['late']:.1f} ps late, {row['early']:.1f} early; "
                         f"{row['registers']} collar registers from {row['collar_late_min']:.1f} ps late "
                         f"({row['earliest']}), {row['collar_early_min']:.1f} early; lead {lead['late']:.1f} ps "
                         f"late, {lead['early']:.1f} early, {lead['midway']:.1f} midway, {lead['mean']:.1f} to "
                         f"the collar's mean")
        least = {reading: min(rows, key=lambda row: leads(row)[reading]) for reading in ("judged", "late", "derated")}
        targets.info(f"{tag} least lead: {leads(least['judged'])['judged']:.1f} ps at {least['judged']['macro']}; "
                     f"late against late {leads(least['late'])['late']:.1f} ps at {least['late']['macro']}, "
                     f"derated {leads(least['derated'])['derated']:.1f} ps at {least['derated']['macro']}")

        # The flow's figure takes each arrival midway between early and late and averages over all macros.
        macro_mean = sum(row["late"] + row["early"] for row in rows) / (2 * len(rows))
        collar_mean = sum(row["registers"] * (row["collar_late_mean"] + row["collar_early_mean"])
                          for row in rows) / (2 * registers)
        targets.info(f"{tag} mean-based offset: macro clock {macro_mean:.1f} ps, collar registers {collar_mean:.1f} ps "
                     f"({registers}), offset {collar_mean - macro_mean:.1f} ps")
        if corner == JUDGED:
            judged = leads(least["judged"])["judged"]

    targets.target(name, f"{judged:.1f}ps", limit, judged >= LEAD_PS)
    return finish(targets)


if __name__ == "__main__":
    sys.exit(main())
