# ============================================================================
# grid_straps.py   Supply straps, vias and block hook-up of a routed DEF
# ============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict

SEGMENT = re.compile(
    r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)((?:\s+\+\s+\w+\s+\w+)*)\s+"
    r"((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s*)+)(?!NEW\b|ROUTED\b)(\w+)?")
POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;", re.M)
NETS = ("VDD", "VSS")


def fail(message):
    sys.exit(f"grid_straps: {message}")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    area = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    nets = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not units or not area or not nets:
        fail(f"no UNITS, DIEAREA or SPECIALNETS in {path}")
    return int(units.group(1)), [int(value) for value in area.groups()], nets.group(1), text


def shapes(section):
    for statement in section.split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head:
            continue
        net = head.group(1)
        for match in SEGMENT.finditer(statement):
            layer, width, options, points, via = match.groups()
            kind = re.search(r"SHAPE\s+(\w+)", options or "")
            coords = []
            for x, y in POINT.findall(points):
                last = coords[-1] if coords else (None, None)
                coords.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            yield net, layer, int(width), kind.group(1) if kind else "-", coords, via


# Size and supply pin rectangles of each macro, in um
def read_macros(lef_paths):
    macros = {}
    for path in lef_paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
            if not size:
                continue
            pins = {}
            for net in NETS:
                pin = re.search(rf"PIN {net}\b(.*?)END {net}\b", body, re.S)
                rects = []
                if pin:
                    for layer, block in re.findall(r"LAYER (\w+) ;(.*?)(?=LAYER|END)", pin.group(1), re.S):
                        rects += [(layer, *(float(value) for value in rect))
                                  for rect in re.findall(r"RECT ([\d.-]+) ([\d.-]+) ([\d.-]+) ([\d.-]+) ;", block)]
                pins[net] = rects
            macros[name] = (float(size.group(1)), float(size.group(2)), pins)
    if lef_paths and not macros:
        fail("no MACRO with a SIZE in " + " ".join(lef_paths))
    return macros


def via_layer(name):
    cut = re.match(r"(?i)via(\d)", name)
    return f"V{cut.group(1)}" if cut else name


# ----------------------------------------------------------------------------
# Straps and vias
# ----------------------------------------------------------------------------

# Pitch is the commonest step between one net's strap centres, so gaps at
# blocks do not hide it. Straps off that pitch's commonest phase (the
# banks' own M5 straps) are counted apart as "other".
def straps(wires, dbu):
    print(f"{'net':<4} {'layer':<5} {'shape':<9} {'direction':<10} {'width':>7} {'pitch':>7} "
          f"{'first':>8} {'lines':>6} {'other':>6} {'length':>10}")
    for key in sorted(wires, key=lambda item: (int(item[1][1:]), item[0])):
        net, layer, kind, direction = key
        items = wires[key]
        centres = sorted({centre for _, centre, _, _ in items})
        steps = Counter(b - a for a, b in zip(centres, centres[1:]))
        pitch = steps.most_common(1)[0][0] if steps else 1
        phase = Counter(centre % pitch for centre in centres).most_common(1)[0][0]
        family = [centre for centre in centres if centre % pitch == phase]
        width = Counter(width for width, _, _, _ in items).most_common(1)[0][0] / dbu
        length = sum(abs(end - start) for _, _, start, end in items) / dbu
        print(f"{net:<4} {layer:<5} {kind:<9} {direction:<10} {width:7.3f} {pitch / dbu:7.3f} "
              f"{family[0] / dbu:8.3f} {len(family):6d} {len(centres) - len(family):6d} {length:10.1f}")


def vias_table(vias):
    print(f"{'net':<4} {'via':<36} {'count':>7}")
    for (net, name), points in sorted(vias.items()):
        print(f"{net:<4} {name:<36} {len(points):7d}")


# ----------------------------------------------------------------------------
# Blocks
# ----------------------------------------------------------------------------

def place(rect, origin, size, orient):
    x, y = origin
    width, height = size
    x0, y0, x1, y1 = rect
    if orient in ("FN", "S"):
        x0, x1 = width - x1, width - x0
    if orient in ("FS", "S"):
        y0, y1 = height - y1, height - y0
    if orient not in ("N", "FN", "FS", "S"):
        fail(f"orientation {orient} is not handled")
    return x + x0, y + y0, x + x1, y + y1


def clearance(edge, spans):
    gaps = [0.0 if bottom <= edge <= top else min(abs(edge - bottom), abs(edge - top))
            for bottom, top in spans]
    return min(gaps) if gaps else float("nan")


# For each block: via arrays of each net inside its outline, its M4 supply
# rails that no V4 array meets, and for a block with M4 rails the nearest
# M6 strap edge from its lower and upper edge
def blocks(text, dbu, wires, vias, macros):
    print(f"{'block':<40} {'master':<16} {'net':<4} {'V4':>6} {'V5':>6} {'V6':>6} "
          f"{'rails':>6} {'no V4':>6} {'M6 low':>7} {'M6 high':>7}")
    by_layer = defaultdict(list)
    for (net, name), points in vias.items():
        by_layer[(net, via_layer(name))] += [(x / dbu, y / dbu) for x, y in points]
    m6 = [((centre - width / 2) / dbu, (centre + width / 2) / dbu,
           min(start, end) / dbu, max(start, end) / dbu)
          for (net, layer, kind, direction), items in wires.items()
          if layer == "M6" and direction == "horizontal" for width, centre, start, end in items]
    for name, master, x, y, orient in COMPONENT.findall(text):
        if master not in macros:
            continue
        width, height, pins = macros[master]
        box = place((0, 0, width, height), (int(x) / dbu, int(y) / dbu), (width, height), orient)
        over = [(bottom, top) for bottom, top, start, end in m6 if start < box[2] and end > box[0]]
        low, high = clearance(box[1], over), clearance(box[3], over)
        for net in NETS:
            counts = {}
            for layer in ("V4", "V5", "V6"):
                counts[layer] = sum(1 for px, py in by_layer[(net, layer)]
                                    if box[0] <= px <= box[2] and box[1] <= py <= box[3])
            rails = [place(rect[1:], (int(x) / dbu, int(y) / dbu), (width, height), orient)
                     for rect in pins[net] if rect[0] == "M4"]
            bare = sum(1 for rail in rails
                       if not any(rail[0] <= px <= rail[2] and rail[1] <= py <= rail[3]
                                  for px, py in by_layer[(net, "V4")]))
            edges = f"{low:7.3f} {high:7.3f}" if rails else f"{'-':>7} {'-':>7}"
            print(f"{name.replace(chr(92), ''):<40} {master:<16} {net:<4} {counts['V4']:6d} "
                  f"{counts['V5']:6d} {counts['V6']:6d} {len(rails):6d} {bare:6d} {edges}")


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def summarize(path, macros):
    dbu, (x0, y0, x1, y1), section, text = read_def(path)
    wires = defaultdict(list)
    vias = defaultdict(list)
    for net, layer, width, kind, coords, via in shapes(section):
        if via:
            vias[(net, via)].append(coords[0])
            continue
        if kind == "DRCFILL" or len(coords) != 2 or width == 0:
            continue
        (ax, ay), (bx, by) = coords
        if ay == by:
            wires[(net, layer, kind, "horizontal")].append((width, ay - y0, ax - x0, bx - x0))
        elif ax == bx:
            wires[(net, layer, kind, "vertical")].append((width, ax - x0, ay - y0, by - y0))
    if not wires or not vias:
        fail(f"no supply wire or via in {path}")
    print(f"# {path}: die {(x1 - x0) / dbu:.3f} x {(y1 - y0) / dbu:.3f} um")
    straps(wires, dbu)
    vias_table(vias)
    if macros:
        blocks(text, dbu, wires, vias, macros)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("defs", nargs="+")
    parser.add_argument("--lef", nargs="*", default=[])
    args = parser.parse_args()
    macros = read_macros(args.lef)
    for def_path in args.defs:
        summarize(def_path, macros)


if __name__ == "__main__":
    main()
