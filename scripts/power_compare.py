"""Compare sign-off's instance power of two runs of one revision.

Reads the power/instances.tsv of two sign-off folders, sorts both by the classes of
scripts/power_table.py, and prints the classes and then, for the cells of sign-off's combinational
group (no clock network cell, register or SRAM), the kinds of cell (the flow's name stem and the
master) whose power differs most, in mW. It stops on a table that it cannot read.
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_table import CLOCK_CLASSES, ROW_ORDER, class_of, milliwatts, read_instances, table


def kind_of(name, master):
    # the flow's cells by the stem of their name, synthesis's cells by master alone
    stem = re.sub(r"\d+", "N", name.split("/")[-1])
    stem = re.sub(r"\\?\[.*", "[]", stem)
    if stem.startswith("_N_") or stem.endswith("_reg") or stem.endswith("[]"):
        stem = "synthesis"
    return f"{stem} {master}"


def sums(path):
    rows = read_instances(os.path.join(path, "power", "instances.tsv"))
    classes, kinds = {}, {}
    for row in rows:
        label = class_of(row["name"], row["master"])
        if label == "registers":
            parts = [("register clock pins and internal power", row["internal"] + row["leakage"]),
                     ("register data", row["switching"])]
        else:
            parts = [(label, row["total"])]
        for part, value in parts:
            classes[part] = classes.get(part, 0.0) + value
        # the kinds cover sign-off's combinational group: neither clock network, registers nor SRAMs
        if label not in CLOCK_CLASSES and label not in ("registers", "SRAMs"):
            key = kind_of(row["name"], row["master"])
            count, value = kinds.get(key, (0, 0.0))
            kinds[key] = (count + 1, value + row["total"])
    return classes, kinds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="build/signoff/DESIGN of the earlier run")
    parser.add_argument("after", help="build/signoff/DESIGN of the later run")
    parser.add_argument("--kinds", type=int, default=25, help="kinds of cell to list")
    args = parser.parse_args()
    classes_a, kinds_a = sums(args.before)
    classes_b, kinds_b = sums(args.after)
    unknown = sorted((set(classes_a) | set(classes_b)) - set(ROW_ORDER))
    if unknown:
        sys.exit(f"error: classes without a row: {unknown}")
    rows = []
    for label in ROW_ORDER:
        if label in classes_a or label in classes_b:
            a, b = classes_a.get(label, 0.0), classes_b.get(label, 0.0)
            rows.append([label, milliwatts(a), milliwatts(b), f"{(b - a) * 1e3:+.3f}"])
    a, b = sum(classes_a.values()), sum(classes_b.values())
    rows.append(["total", milliwatts(a), milliwatts(b), f"{(b - a) * 1e3:+.3f}"])
    table("Power by class (mW)", ["class", "before", "after", "change"], rows)
    keys = sorted(set(kinds_a) | set(kinds_b),
                  key=lambda key: -abs(kinds_b.get(key, (0, 0.0))[1] - kinds_a.get(key, (0, 0.0))[1]))
    rows = []
    for key in keys[:args.kinds]:
        (count_a, a), (count_b, b) = kinds_a.get(key, (0, 0.0)), kinds_b.get(key, (0, 0.0))
        rows.append([key, count_a, milliwatts(a), count_b, milliwatts(b), f"{(b - a) * 1e3:+.3f}"])
    table("Cells of the combinational group, by kind, largest changes first (mW)",
          ["kind (name stem, master)", "cells before", "before", "cells after", "after", "change"], rows)


if __name__ == "__main__":
    main()
