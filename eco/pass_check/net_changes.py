# ============================================================================
# net_changes.py
# Nets whose wires differ between the start and the ECO database
# ============================================================================
"""Compares the NETS sections of two DEF files and counts the nets of the
second that are new, the nets of the start whose pins changed, and those whose
pins stayed but whose wires changed, for the record of the second-pass check
ECO. The wires of a net are compared as a set of its routed segments, so that
their order does not count.

Usage: net_changes.py START_DEF ECO_DEF [LIST]

LIST, if given, receives the names of the nets of the start whose wires alone
changed.
"""

import hashlib
import re
import sys

SEGMENT_SPLIT = re.compile(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b")
PIN = re.compile(r"\( (\S+) (\S+) \)")


def read_nets(path):
    nets = {}
    with open(path) as source:
        inside = False
        words = []
        for line in source:
            if not inside:
                if line.startswith("NETS "):
                    inside = True
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                words = [text]
            else:
                words.append(text)
            if text.endswith(";"):
                record = " ".join(words)
                name = record.split()[1]
                plus = record.find("+")
                head = record if plus < 0 else record[:plus]
                tail = "" if plus < 0 else record[plus:]
                tail = re.sub(r"\+ USE \w+", "", tail)
                segments = sorted({part.strip().rstrip(";").strip() for part in SEGMENT_SPLIT.split(tail)} - {""})
                nets[name] = (frozenset(PIN.findall(head)),
                              hashlib.md5("\n".join(segments).encode()).hexdigest())
    if not nets:
        raise SystemExit(f"net_changes: no NETS section in {path}")
    return nets


def main():
    if len(sys.argv) not in (3, 4):
        raise SystemExit(__doc__)
    start = read_nets(sys.argv[1])
    final = read_nets(sys.argv[2])
    new = [name for name in final if name not in start]
    gone = [name for name in start if name not in final]
    pins = [name for name in final if name in start and final[name][0] != start[name][0]]
    wires = [name for name in final if name in start and final[name][0] == start[name][0]
             and final[name][1] != start[name][1]]
    print(f"net_changes: {len(final)} nets, {len(new)} new, {len(gone)} gone")
    print(f"net_changes: {len(pins)} nets of the start with changed pins")
    print(f"net_changes: {len(wires)} nets of the start with the same pins and changed wires")
    print(f"net_changes: {len(new) + len(pins) + len(wires)} nets new or with changed wires")
    if len(sys.argv) == 4:
        with open(sys.argv[3], "w") as out:
            out.write("".join(name + "\n" for name in sorted(wires)))


if __name__ == "__main__":
    main()
