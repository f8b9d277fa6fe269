#!/usr/bin/env python3
"""Writes the census rows of one database as a reStructuredText table beside them."""

import argparse
import csv
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("tsv")
parser.add_argument("--worst", type=int, default=0, help="paths per cycle, 0 for all")
parser.add_argument("--out", help="default: the TSV's name with .rst")
args = parser.parse_args()

source = Path(args.tsv)
with source.open() as handle:
    rows = list(csv.DictReader(handle, delimiter="\t"))
if not rows:
    sys.exit(f"{source}: no paths")


def cycle_key(row):
    head = row["cycle"].split()[0]
    return (int(head) if head.isdigit() else 99, row["cycle"], float(row["slack_ps"]))


def short(name, width=44):
    return name if len(name) <= width else "..." + name[-(width - 3):]


columns = ["cycle", "slack, ps", "startpoint", "endpoint", "cells", "cell, ps", "wire, ps", "Vt"]
kept = []
for row in sorted(rows, key=cycle_key):
    if args.worst and sum(1 for other in kept if other["cycle"] == row["cycle"]) >= args.worst:
        continue
    kept.append(row)
table = [[row["cycle"], row["slack_ps"], short(row["startpoint"]), short(row["endpoint"]), row["cells"],
          row["cell_ps"], row["wire_ps"], row["vt"] or "none"] for row in kept]
widths = [max(len(line[index]) for line in table + [columns]) for index in range(len(columns))]
rule = "  ".join("=" * width for width in widths)
lines = [f".. Written by scripts/census_table.py from {source.name} (make census-way or census-top).", "",
         rule, "  ".join(name.ljust(width) for name, width in zip(columns, widths)), rule]
lines += ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)) for line in table]
lines.append(rule)
target = Path(args.out) if args.out else source.with_suffix(".rst")
target.write_text("\n".join(lines) + "\n")
print(f"wrote {target}")
