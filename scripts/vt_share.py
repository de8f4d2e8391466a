#!/usr/bin/env python3
# ============================================================================
# vt_share.py
# Threshold-voltage share of the logic cells
# ============================================================================

import argparse
import collections
import json
import pathlib
import re
import subprocess
import sys

# ----------------------------------------------------------------------------
# Limits, from the Alcor-SMP requirements, Physical targets (Vt mix)
# ----------------------------------------------------------------------------

SLVT_MAX_PCT = 28.0
RVT_MIN_PCT  = 30.0

FLAVOURS     = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
EXCLUDED     = ("TAPCELL", "FILLER", "DECAP")
CELL_NAME    = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL|SRAM)$")


def fail(message):
    print(message)
    print("VT SHARE FAIL")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Instance masters
# ----------------------------------------------------------------------------

def masters_from_def(path):
    masters = []
    inside = False
    declared = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
                declared = int(words[1])
            elif words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            elif inside and words[0] == "-":
                masters.append(words[2])
    if declared is None:
        fail(f"no COMPONENTS section in {path}")
    if len(masters) != declared:
        fail(f"{path} declares {declared} components and lists {len(masters)}")
    return masters


def masters_from_odb(path):
    # The database is read in OpenROAD's own Python, which runs this file again
    # with --dump and prints one master name per instance.
    command = ["openroad", "-python", "-no_splash", "-exit", __file__, "--dump", str(path)]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"openroad could not read {path}: {error}")
    cells = [tuple(line.split()[1:3]) for line in result.stdout.splitlines() if line.startswith("master ")]
    if result.returncode != 0 or not cells:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        fail(f"openroad could not read {path}")
    return cells


def dump_odb(path):
    import odb
    database = odb.read_db(odb.dbDatabase.create(), path)
    if database is None or database.getChip() is None:
        sys.exit(f"cannot read {path}")
    for instance in database.getChip().getBlock().getInsts():
        clock = any(iterm.getNet() is not None and iterm.getNet().getSigType() == "CLOCK" for iterm in instance.getITerms())
        print("master", instance.getMaster().getName(), "clock" if clock else "data")


# ----------------------------------------------------------------------------
# Count and judge
# ----------------------------------------------------------------------------

# Classes of the --classes table. Clock cells are the cells other than
# registers with a pin on a clock net: the tree's buffers and inverters, the
# clock gates and the tree's dummy loads.
CLASSES      = ("flops", "clock cells", "buffers", "other logic")


def class_of(function, role):
    kind = kind_of(function)
    if kind == "flops":
        return "flops"
    if role == "clock":
        return "clock cells"
    return "buffers" if kind == "buffers" else "other logic"


def print_classes(by_class):
    flavours = ("RVT", "LVT", "SLVT")
    print()
    print(f"{'class':<12} " + " ".join(f"{name:>8}" for name in flavours)
          + f" {'cells':>8} " + " ".join(f"{name + ' %':>8}" for name in flavours))
    rows = [(name, [by_class[(flavour, name)] for flavour in flavours]) for name in CLASSES]
    rows.append(("all logic", [sum(by_class[(flavour, name)] for name in CLASSES) for flavour in flavours]))
    for name, row in rows:
        cells = sum(row)
        shares = [100.0 * value / cells if cells else 0.0 for value in row]
        print(f"{name:<12} " + " ".join(f"{value:>8}" for value in row) + f" {cells:>8} "
              + " ".join(f"{share:>7.1f}%" for share in shares))


def kind_of(function):
    if function.startswith(("DFF", "SDF", "DHL", "DLL")):
        return "flops"
    if function.startswith("ICG"):
        return "gates"
    if function.startswith(("BUF", "INV", "HB")):
        return "buffers"
    return "other"


def main():
    parser = argparse.ArgumentParser(description="Vt share of the logic cells in a DEF or .odb")
    parser.add_argument("database", help="placed or routed .def or .odb")
    parser.add_argument("--recovered", action="store_true", help="also hold RVT to its floor after leakage recovery")
    parser.add_argument("--classes", action="store_true",
                        help="also split each flavour into flops, clock cells, buffers and other logic (.odb only)")
    parser.add_argument("--dump", action="store_true", help=argparse.SUPPRESS)
    arguments = parser.parse_args()

    if arguments.dump:
        dump_odb(arguments.database)
        return

    path = pathlib.Path(arguments.database)
    if not path.is_file():
        fail(f"missing {path}")
    if arguments.classes and path.suffix != ".odb":
        fail(f"--classes needs the database's clock nets, which {path} does not give: use the .odb")
    if path.suffix == ".odb":
        cells = masters_from_odb(path)
    else:
        cells = [(master, "data") for master in masters_from_def(path)]

    try:
        macros = set(json.load(open("design.json"))["macros"])
    except (OSError, ValueError, KeyError) as error:
        fail(f"design.json could not be read: {error}")

    counts = collections.Counter()
    by_class = collections.Counter()
    excluded = collections.Counter()
    unknown = collections.Counter()
    for master, role in cells:
        if master in macros:
            excluded["macros"] += 1
            continue
        match = CELL_NAME.match(master)
        if not match:
            unknown[master] += 1
        elif match.group(1).startswith(EXCLUDED):
            excluded[next(prefix for prefix in EXCLUDED if match.group(1).startswith(prefix))] += 1
        else:
            counts[(FLAVOURS[match.group(2)], kind_of(match.group(1)))] += 1
            by_class[(FLAVOURS[match.group(2)], class_of(match.group(1), role))] += 1

    if unknown:
        fail("masters of no known flavour: " + ", ".join(f"{name} ({count})" for name, count in unknown.items()))

    total = sum(counts.values())
    if total == 0:
        fail(f"no logic cells in {path}")

    # Report
    print(f"database   {path}")
    print("excluded   " + ", ".join(f"{name} {count}" for name, count in sorted(excluded.items())))
    print(f"{'flavour':<8} {'flops':>8} {'gates':>8} {'buffers':>8} {'other':>8} {'cells':>8} {'share':>8}")
    shares = {}
    for flavour in FLAVOURS.values():
        row = [counts[(flavour, kind)] for kind in ("flops", "gates", "buffers", "other")]
        shares[flavour] = 100.0 * sum(row) / total
        if sum(row) or flavour != "SRAM":
            print(f"{flavour:<8} " + " ".join(f"{value:>8}" for value in row) + f" {sum(row):>8} {shares[flavour]:>7.1f}%")
    print(f"{'total':<8} {'':>35} {total:>8}")
    if arguments.classes:
        print_classes(by_class)
        print()

    # Limits
    verdicts = [("SLVT", shares["SLVT"] <= SLVT_MAX_PCT, f"{shares['SLVT']:.1f}%, at most {SLVT_MAX_PCT:.0f}%")]
    if arguments.recovered:
        verdicts.append(("RVT", shares["RVT"] >= RVT_MIN_PCT, f"{shares['RVT']:.1f}%, at least {RVT_MIN_PCT:.0f}%"))
    else:
        print("RVT floor not judged (applies after leakage recovery, --recovered)")
    for name, passed, detail in verdicts:
        print(f"{'pass' if passed else 'FAIL':<6} {name:<6} {detail}")

    if not all(passed for _, passed, _ in verdicts):
        print("VT SHARE FAIL")
        sys.exit(1)
    print("VT SHARE PASS")


if __name__ == "__main__":
    main()
