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

# Spares never count towards the limits, so the judged shares leave them out.
SPARE_PREFIX = "spare_"
SCOPES       = ("without spares", "with spares")


def fail(message):
    print(message)
    print("VT SHARE FAIL")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Instances
# ----------------------------------------------------------------------------

def instances_from_def(path):
    instances = []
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
                instances.append((words[1], words[2], "data"))
    if declared is None:
        fail(f"no COMPONENTS section in {path}")
    if len(instances) != declared:
        fail(f"{path} declares {declared} components and lists {len(instances)}")
    return instances


def instances_from_odb(path):
    # The database is read in OpenROAD's own Python, which runs this file again
    # with --dump and prints the master, role and name of each instance.
    command = ["openroad", "-python", "-no_splash", "-exit", __file__, "--dump", str(path)]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"openroad could not read {path}: {error}")
    instances = []
    for line in result.stdout.splitlines():
        words = line.split()
        if words[:1] == ["master"] and len(words) == 4:
            instances.append((words[3], words[1], words[2]))
    if result.returncode != 0 or not instances:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        fail(f"openroad could not read {path}")
    return instances


def dump_odb(path):
    import odb
    database = odb.read_db(odb.dbDatabase.create(), path)
    if database is None or database.getChip() is None:
        sys.exit(f"cannot read {path}")
    for instance in database.getChip().getBlock().getInsts():
        clock = any(iterm.getNet() is not None and iterm.getNet().getSigType() == "CLOCK" for iterm in instance.getITerms())
        print("master", instance.getMaster().getName(), "clock" if clock else "data", instance.getName())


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
        instances = instances_from_odb(path)
    else:
        instances = instances_from_def(path)

    try:
        macros = set(json.load(open("design.json"))["macros"])
    except (OSError, ValueError, KeyError) as error:
        fail(f"design.json could not be read: {error}")

    # Counts by scope, flavour and kind or class
    counts = collections.Counter()
    by_class = collections.Counter()
    excluded = collections.Counter()
    unknown = collections.Counter()
    spares = 0
    for name, master, role in instances:
        if master in macros:
            excluded["macros"] += 1
            continue
        match = CELL_NAME.match(master)
        if not match:
            unknown[master] += 1
        elif match.group(1).startswith(EXCLUDED):
            excluded[next(prefix for prefix in EXCLUDED if match.group(1).startswith(prefix))] += 1
        else:
            spare = name.startswith(SPARE_PREFIX)
            spares += spare
            flavour = FLAVOURS[match.group(2)]
            for scope in SCOPES[spare:]:
                counts[(scope, flavour, kind_of(match.group(1)))] += 1
                by_class[(scope, flavour, class_of(match.group(1), role))] += 1

    if unknown:
        fail("masters of no known flavour: " + ", ".join(f"{name} ({count})" for name, count in unknown.items()))

    totals = {scope: sum(value for key, value in counts.items() if key[0] == scope) for scope in SCOPES}
    if totals["without spares"] == 0:
        fail(f"no logic cells in {path}")

    # Report
    print(f"database   {path}")
    print("excluded   " + ", ".join(f"{name} {count}" for name, count in sorted(excluded.items())))
    print(f"spares     {spares} logic cells named {SPARE_PREFIX}*, left out of the judged shares")
    shares = {}
    for scope in SCOPES:
        print()
        print(f"cells {scope}" + (" (judged)" if scope == SCOPES[0] else ""))
        print(f"{'flavour':<8} {'flops':>8} {'gates':>8} {'buffers':>8} {'other':>8} {'cells':>8} {'share':>8}")
        for flavour in FLAVOURS.values():
            row = [counts[(scope, flavour, kind)] for kind in ("flops", "gates", "buffers", "other")]
            shares[(scope, flavour)] = 100.0 * sum(row) / totals[scope]
            if sum(row) or flavour != "SRAM":
                print(f"{flavour:<8} " + " ".join(f"{value:>8}" for value in row)
                      + f" {sum(row):>8} {shares[(scope, flavour)]:>7.1f}%")
        print(f"{'total':<8} {'':>35} {totals[scope]:>8}")
        if arguments.classes:
            print()
            print_classes(collections.Counter({key[1:]: value for key, value in by_class.items() if key[0] == scope}))
    print()

    # Limits
    def detail(flavour, bound):
        return (f"{shares[(SCOPES[0], flavour)]:.1f}% without spares, {bound}"
                f" ({shares[(SCOPES[1], flavour)]:.1f}% with them)")

    verdicts = [("SLVT", shares[(SCOPES[0], "SLVT")] <= SLVT_MAX_PCT, detail("SLVT", f"at most {SLVT_MAX_PCT:.0f}%"))]
    if arguments.recovered:
        verdicts.append(("RVT", shares[(SCOPES[0], "RVT")] >= RVT_MIN_PCT, detail("RVT", f"at least {RVT_MIN_PCT:.0f}%")))
    else:
        print("RVT floor not judged (applies after leakage recovery, --recovered)")
    for name, passed, text in verdicts:
        print(f"{'pass' if passed else 'FAIL':<6} {name:<6} {text}")

    if not all(passed for _, passed, _ in verdicts):
        print("VT SHARE FAIL")
        sys.exit(1)
    print("VT SHARE PASS")


if __name__ == "__main__":
    main()
