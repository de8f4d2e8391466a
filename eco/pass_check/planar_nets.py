#!/usr/bin/env python3
# ============================================================================
# planar_nets.py
# Nets of the start whose wire meets a pin on M2 without a via
# ============================================================================
"""List the routed nets whose wire ends on a pin's M2 shape with no via there.

The detailed router of an ECO run computes its pin access again. A wire of the
start that meets a pin's M2 shape with a planar M2 segment meets it where this
run's pin access may have no access point, and a search-and-repair window whose
edge falls between the two stops the router with DRT-1231 (R16: the D pins of
two SDFHx1 flops, each reached by an M2 segment that ends inside the pin). Such
nets near the change are routed afresh from their global routes instead.

The router splits its wires at the lines of the global-route grid, where the
windows of its passes begin and end. The stop needs a wire end inside the pin
on such a line and the pin's access point beyond it: the M2 segment of the
first stop ends on x = 160740 (a grid line, 282 x 570) inside the D pin, and
the pin's access point lies at x = 160749. A net is listed when one of its M2
segments ends inside a pin's M2 shape, on a grid line, with no via there.

Usage: planar_nets.py ECO.def START.def GCELLS.txt OUT.txt RADIUS_UM LEF [LEF ...]

ECO.def is the database to be routed; START.def names the cells of the start,
so that the others are the new cells; GCELLS.txt holds the grid's x lines on
its first line and y lines on its second. With RADIUS_UM above zero a net is
listed only when such a contact lies within RADIUS_UM of a new cell's origin.
The counts go to standard output.
"""

import re
import sys
from bisect import bisect_left, bisect_right

ORIENTS = {"N", "S", "FN", "FS"}


def read_lef(paths):
    """M2 rectangles of every pin, and each macro's size, in microns."""
    macros = {}
    for path in paths:
        name = pin = layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": (0.0, 0.0), "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "LAYER" and pin is not None:
                    layer = words[1]
                elif words[0] == "RECT" and pin is not None and layer == "M2":
                    rect = tuple(float(value) for value in words[1:5])
                    macros[name]["pins"].setdefault(pin, []).append(rect)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = layer = None
                    elif words[1] == name:
                        name = pin = layer = None
    return macros


def read_components(path):
    """name -> (master, x, y, orient) in database units, and the units."""
    units = 1000
    cells = {}
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
    with open(path) as def_file:
        for line in def_file:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("COMPONENTS"):
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = pattern.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                cells[name] = (master, int(x), int(y), orient)
    return cells, units


def pin_rects(macro, location, units):
    master, x, y, orient = location
    width, height = macro["size"]
    result = {}
    for pin, rects in macro["pins"].items():
        placed = []
        for x0, y0, x1, y1 in rects:
            if orient in ("FS", "S"):
                y0, y1 = height - y1, height - y0
            if orient in ("FN", "S"):
                x0, x1 = width - x1, width - x0
            placed.append((x + round(x0 * units), y + round(y0 * units),
                           x + round(x1 * units), y + round(y1 * units)))
        result[pin] = placed
    return result


def nets(path):
    """Yield (name, pins, M2 segment ends, via points) of each routed net."""
    inside = False
    text = []
    with open(path) as def_file:
        for line in def_file:
            if not inside:
                if line.startswith("NETS"):
                    inside = True
                continue
            if line.startswith("END NETS"):
                break
            text.append(line)
            if line.rstrip().endswith(";"):
                yield parse_net(" ".join(text))
                text = []


POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def parse_net(text):
    head, _, routing = text.partition("+ ROUTED")
    words = head.split()
    name = words[1]
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    ends = []
    vias = set()
    for statement in re.split(r"\bNEW\b", routing):
        words = statement.split()
        if not words:
            continue
        layer = words[0]
        points = []
        last = None
        for x, y in POINT.findall(statement):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            last = (x, y)
            points.append(last)
        if not points:
            continue
        tail = statement.split(")")[-1].split()
        if len(points) == 1 and tail and tail[0] != "RECT" and not tail[0].startswith(";"):
            vias.add(points[0])
        elif layer == "M2" and len(points) >= 2:
            ends.append(points[0])
            ends.append(points[-1])
    return name, pins, ends, vias


def main():
    eco_def, start_def, gcells, output, radius = sys.argv[1:6]
    macros = read_lef(sys.argv[6:])
    with open(gcells) as grid:
        lines = grid.read().splitlines()
    grid_x = {int(value) for value in lines[0].split()}
    grid_y = {int(value) for value in lines[1].split()}
    cells, units = read_components(eco_def)
    start, _ = read_components(start_def)
    new_cells = sorted((x, y) for name, (master, x, y, _) in cells.items()
                       if name not in start and not master.startswith(("FILLER", "TAPCELL")))
    reach = float(radius) * units
    new_x = [x for x, _ in new_cells]

    def near_new(point):
        if reach <= 0:
            return True
        low = bisect_left(new_x, point[0] - reach)
        high = bisect_right(new_x, point[0] + reach)
        return any(abs(new_cells[i][1] - point[1]) <= reach for i in range(low, high))

    planar = 0
    on_line = 0
    listed = []
    for name, pins, ends, vias in nets(eco_def):
        if not ends:
            continue
        found = crossing = near = False
        for inst, pin in pins:
            location = cells.get(inst)
            if location is None or location[0] not in macros:
                continue
            rects = pin_rects(macros[location[0]], location, units).get(pin)
            if not rects:
                continue
            for point in ends:
                if point in vias:
                    continue
                if any(x0 <= point[0] <= x1 and y0 <= point[1] <= y1 for x0, y0, x1, y1 in rects):
                    found = True
                    if point[0] in grid_x or point[1] in grid_y:
                        crossing = True
                        if near_new(point):
                            near = True
        planar += found
        on_line += crossing
        if near:
            listed.append(name)
    with open(output, "w") as out:
        for name in listed:
            out.write(name + "\n")
    print(f"planar_nets: {len(new_cells)} new cells; {planar} routed nets meet a pin on M2 without a via, "
          f"{on_line} of them with a wire end on a grid line inside the pin, {len(listed)} listed "
          f"(within {radius} um of a new cell, 0 for all)")


if __name__ == "__main__":
    main()
