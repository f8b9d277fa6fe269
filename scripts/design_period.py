#!/usr/bin/env python3
"""Writes the design file of one core period from the level's own design file."""

import argparse
import json
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("level", choices=["brc_way", "brc_top"])
parser.add_argument("period_ps", type=int)
parser.add_argument("--check", action="store_true", help="fail if the committed file differs")
args = parser.parse_args()

root = Path(__file__).resolve().parent.parent
source = root / "designs" / f"{args.level}.json"
target = root / "designs" / f"{args.level}-{args.period_ps}.json"
design = json.loads(source.read_text())

# Only the core clock moves between grades
clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
if len(clocks) != 1:
    sys.exit(f"{source}: expected one clk entry, found {len(clocks)}")
clocks[0]["period_ns"] = args.period_ps / 1000
clocks[0]["target_ns"] = args.period_ps / 1000
text = json.dumps(design, indent=2) + "\n"

if args.check:
    if not target.is_file() or target.read_text() != text:
        sys.exit(f"{target.relative_to(root)} is not what {source.relative_to(root)} gives at {args.period_ps} ps")
    print(f"{target.relative_to(root)} is current")
else:
    target.write_text(text)
    print(f"wrote {target.relative_to(root)}")
