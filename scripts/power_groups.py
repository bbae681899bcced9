#!/usr/bin/env python3
"""Power by group from the sign-off command's power check of each level.

The clock tree, flops and the rest are sign-off's own groups (clock,
sequential, combinational). The macro group is split into rule and queue
macros by the per-instance report of the same run.
"""

import argparse
import csv
import json
import sys
from pathlib import Path

RULE_MACRO = "RM_IHPSG13_1P_64x64_c2_bm_bist"
QUEUE_MACRO = "RM_IHPSG13_1P_512x64_c2_bm_bist"
GROUPS = ["rule macros", "queue macros", "flops", "clock tree", "the rest", "total"]


def level_groups(folder):
    report = json.loads((folder / "report.json").read_text())
    figures = report["figures"]
    for name in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                 "macro_power_mw", "leakage_power_mw", "pad_power_mw"):
        if name not in figures:
            raise SystemExit(f"power_groups: {folder}: figure {name} missing")

    macros = {RULE_MACRO: 0.0, QUEUE_MACRO: 0.0}
    with open(folder / "power" / "instances.tsv") as table:
        for row in csv.DictReader(table, delimiter="\t"):
            if row["cell"] in macros:
                macros[row["cell"]] += float(row["total_w"]) * 1e3
    if macros[RULE_MACRO] == 0.0 or macros[QUEUE_MACRO] == 0.0:
        raise SystemExit(f"power_groups: {folder}: no macro in the instance report")

    # the instance split must add up to sign-off's macro figure
    if abs(sum(macros.values()) - figures["macro_power_mw"]) > 0.01:
        raise SystemExit(f"power_groups: {folder}: macros add up to {sum(macros.values()):.3f} mW, "
                         f"sign-off says {figures['macro_power_mw']:.3f} mW")

    groups = {
        "rule macros": macros[RULE_MACRO],
        "queue macros": macros[QUEUE_MACRO],
        "flops": figures["sequential_power_mw"],
        "clock tree": figures["clock_power_mw"],
        "the rest": figures["combinational_power_mw"] + figures["pad_power_mw"],
        "total": figures["power_mw"],
    }
    parts = sum(groups[name] for name in GROUPS[:-1])
    if abs(parts - groups["total"]) > 0.05:
        raise SystemExit(f"power_groups: {folder}: groups add up to {parts:.3f} mW, "
                         f"total {groups['total']:.3f} mW")
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+", help="sign-off output folders, one per level, each as FOLDER or NAME=FOLDER")
    args = parser.parse_args()

    columns = []
    for entry in args.folders:
        name, _, folder = entry.rpartition("=")
        folder = Path(folder)
        columns.append((name or folder.name, level_groups(folder)))
    print(f"{'mW':<14}" + "".join(f"{name:>12}" for name, _ in columns))
    for group in GROUPS:
        print(f"{group:<14}" + "".join(f"{groups[group]:>12.2f}" for _, groups in columns))
    return 0


if __name__ == "__main__":
    sys.exit(main())
