import argparse
import json
import os
import re
import sys
import tomllib

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SLVT_SUFFIX = "_ASAP7_75t_SL"

results = []


def report(name, passed, detail):
    results.append((name, passed))
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def is_excluded(master):
    """Fill, tap and decap cells, which carry no logic."""
    name = master.getName()
    return master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or name.startswith(("FILLER", "DECAP", "TAPCELL"))


def is_fill(master):
    name = master.getName()
    return master.getType() == "CORE_SPACER" or name.startswith(("FILLER", "DECAP"))


parser = argparse.ArgumentParser()
parser.add_argument("--odb", help="level database for the SLVT share and the utilisation")
parser.add_argument("--slvt-limit", type=float, default=35.0, help="largest SLVT share of cells, percent")
parser.add_argument("--utilisation-limit", type=float,
                    help="largest partition utilisation, percent (partitions only)")
parser.add_argument("--ir-way", help="signoff run folder (or its report.json) of brc_way")
parser.add_argument("--ir-top", help="signoff run folder (or its report.json) of brc_top")
parser.add_argument("--ir-limit", type=float, default=3.0, help="static IR drop of both levels together, percent")
parser.add_argument("--limits", default=os.path.join(REPOSITORY, "signoff"), help="folder of the levels' limits files")
args = parser.parse_args()

if not (args.odb or args.ir_way or args.ir_top):
    parser.error("nothing to check: give --odb, or --ir-way and --ir-top")

# DATABASE
if args.odb:
    block = None
    if not os.path.exists(args.odb):
        report("database", False, f"no database {args.odb}")
    else:
        import odb

        db = odb.dbDatabase.create()
        odb.read_db(db, args.odb)
        if db.getChip() is None or db.getChip().getBlock() is None:
            report("database", False, f"{args.odb} holds no block")
        else:
            block = db.getChip().getBlock()

    if block is None:
        report("SLVT share", False, "not measured, no database")
        if args.utilisation_limit is not None:
            report("utilisation", False, "not measured, no database")
    else:
        insts = list(block.getInsts())

        # SLVT SHARE
        cells = [inst for inst in insts if inst.getMaster().isCore() and not is_excluded(inst.getMaster())]
        slvt = [inst for inst in cells if inst.getMaster().getName().endswith(SLVT_SUFFIX)]
        unknown_vt = [inst for inst in cells if "_ASAP7_75t_" not in inst.getMaster().getName()]
        if not cells:
            report("SLVT share", False, "no standard cell in the database")
        elif unknown_vt:
            report("SLVT share", False, f"{len(unknown_vt)} cells have no ASAP7 threshold suffix, "
                   f"first {unknown_vt[0].getName()} ({unknown_vt[0].getMaster().getName()})")
        else:
            share = 100.0 * len(slvt) / len(cells)
            report("SLVT share", share <= args.slvt_limit,
                   f"{share:.2f}% ({len(slvt)} of {len(cells)} standard cells, fill, tap and decap cells "
                   f"not counted), limit {args.slvt_limit:g}%")

        # UTILISATION
        if args.utilisation_limit is not None:
            core = block.getCoreArea()
            core_area = core.dx() * core.dy()
            cell_area = sum(inst.getMaster().getArea() for inst in insts
                            if inst.getMaster().isCore() and not is_fill(inst.getMaster()))
            macro_area = sum(inst.getMaster().getArea() for inst in insts if inst.getMaster().isBlock())
            dbu = block.getDbUnitsPerMicron()
            if core_area <= 0:
                report("utilisation", False, "core area is empty")
            elif macro_area == 0:
                report("utilisation", False, "no macro in the database, so it is no partition")
            else:
                utilisation = 100.0 * (cell_area + macro_area) / core_area
                report("utilisation", utilisation <= args.utilisation_limit,
                       f"{utilisation:.1f}% ({cell_area / dbu**2:,.0f} um2 of standard cells with taps and "
                       f"{macro_area / dbu**2:,.0f} um2 of macros over {core_area / dbu**2:,.0f} um2 of core), "
                       f"limit {args.utilisation_limit:g}%")


# IR DROP
# signoff gives each supply net of a level as an item drop/NET, whose text
# starts with the drop in percent of the supply.
DROP_TEXT = re.compile(r"^\s*([0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?)\s*%")


def level_drops(level, path):
    """Drop of each supply net of one level from its signoff run, its ir status and its
    variant suffix ('' or '-PERIOD'); or None, None and an error text."""
    if path is None:
        return None, None, f"no signoff run of {level} given"
    if not os.path.exists(path):
        return None, None, f"no signoff run at {path}"
    report_file = os.path.join(path, "report.json") if os.path.isdir(path) else path
    if not os.path.isfile(report_file):
        return None, None, f"no {report_file}"
    try:
        with open(report_file) as stream:
            run = json.load(stream)
    except (OSError, ValueError) as error:
        return None, None, f"cannot read {report_file}: {error}"
    if not isinstance(run, dict) or not isinstance(run.get("checks"), dict):
        return None, None, f"{report_file} is no signoff report"
    # A period variant of the level signs off as LEVEL-PERIOD (brc_way-952).
    name = run.get("name")
    if not isinstance(name, str) or not re.fullmatch(re.escape(level) + r"(-[0-9]+)?", name):
        return None, None, f"{report_file} is a run of {name}, not {level}"
    variant = name[len(level):]
    check = run["checks"].get("ir")
    if not isinstance(check, dict) or not isinstance(check.get("items"), list):
        return None, None, f"{report_file} has no ir check"
    drops = {}
    for item in check["items"]:
        name = item.get("name", "") if isinstance(item, dict) else ""
        if not name.startswith("drop/"):
            return None, None, f"{report_file}: unread ir item {item!r}"
        match = DROP_TEXT.match(str(item.get("text", "")))
        if not match:
            return None, None, f"{report_file}: unread text of {name}: {item.get('text')!r}"
        drops[name[len("drop/"):]] = float(match.group(1))
    if not drops:
        return None, None, f"{report_file} gives no supply net in its ir check"
    return drops, check.get("status"), variant


def level_share(level):
    with open(os.path.join(args.limits, f"{level}.limits.toml"), "rb") as stream:
        share = tomllib.load(stream)["limits"]["ir_drop_pct"]
    if not isinstance(share, (int, float)) or isinstance(share, bool):
        raise ValueError(f"ir_drop_pct of {level} is {share!r}")
    return float(share)


if args.ir_way or args.ir_top:
    levels = {}
    variants = {}
    problems = []
    for level, path in (("brc_way", args.ir_way), ("brc_top", args.ir_top)):
        drops, status, problem = level_drops(level, path)
        if drops is None:
            problems.append(problem)
        else:
            levels[level] = (drops, status)
            variants[level] = problem
    # Both runs must be of one period: the plain levels, or the same variant.
    if len(variants) == 2 and variants["brc_way"] != variants["brc_top"]:
        problems.append(f"the runs are of different variants: brc_way{variants['brc_way']} "
                        f"and brc_top{variants['brc_top']}")
    try:
        shares = {level: level_share(level) for level in ("brc_way", "brc_top")}
    except (OSError, KeyError, ValueError) as error:
        shares = {}
        report("IR drop budget", False, f"cannot read a level's ir_drop_pct from {args.limits}: {error!r}")

    if shares:
        budget = sum(shares.values())
        report("IR drop budget", budget <= args.ir_limit,
               f"shares {shares['brc_way']:g}% (brc_way) + {shares['brc_top']:g}% (brc_top) = {budget:g}%, "
               f"limit {args.ir_limit:g}%")
    if problems:
        report("IR drop sum", False, "; ".join(problems))
    else:
        # A rail's drops add from the top's bumps down to the partition's cells.
        # Each level's own share is judged by signoff's ir check, whose verdict is taken as it stands.
        way, top = levels["brc_way"][0], levels["brc_top"][0]
        failing = [f"the ir check of {level} is {status}" for level, (_, status) in levels.items() if status != "pass"]
        if set(way) != set(top):
            failing.append(f"supply nets differ: {sorted(way)} (brc_way), {sorted(top)} (brc_top)")
        for net in sorted(set(way) & set(top)):
            total = way[net] + top[net]
            report(f"IR drop sum {net}", total <= args.ir_limit and not failing,
                   f"{way[net]:.2f}% (brc_way) + {top[net]:.2f}% (brc_top) = {total:.2f}%, "
                   f"limit {args.ir_limit:g}%" + "".join(f"; {text}" for text in failing))
        if not set(way) & set(top):
            report("IR drop sum", False, "; ".join(failing))

failed = [name for name, passed in results if not passed]
print(f"check_targets: {len(results) - len(failed)} passed, {len(failed)} failed")
sys.exit(1 if failed else 0)
