# ============================================================================
# grid_straps.py   Supply straps and vias of a routed DEF
# ============================================================================

import re
import sys
from collections import Counter, defaultdict

SEGMENT = re.compile(
    r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)((?:\s+\+\s+\w+\s+\w+)*)\s+"
    r"((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s*)+)(?!NEW\b|ROUTED\b)(\w+)?")
POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    area = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    nets = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not units or not area or not nets:
        sys.exit(f"grid_straps: no UNITS, DIEAREA or SPECIALNETS in {path}")
    return int(units.group(1)), [int(value) for value in area.groups()], nets.group(1)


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


# Pitch is the commonest step between one net's strap centres, so gaps at
# blocks do not hide it. Straps off that pitch's commonest phase (the
# banks' own M5 straps) are counted apart as "other".
def summarize(path):
    dbu, (x0, y0, x1, y1), section = read_def(path)
    wires = defaultdict(list)
    vias = Counter()
    for net, layer, width, kind, coords, via in shapes(section):
        if via:
            vias[(net, via)] += 1
            continue
        if kind == "DRCFILL" or len(coords) != 2 or width == 0:
            continue
        (ax, ay), (bx, by) = coords
        if ay == by:
            wires[(net, layer, kind, "horizontal")].append((width, ay - y0, abs(bx - ax)))
        elif ax == bx:
            wires[(net, layer, kind, "vertical")].append((width, ax - x0, abs(by - ay)))
    print(f"# {path}: die {(x1 - x0) / dbu:.3f} x {(y1 - y0) / dbu:.3f} um")
    print(f"{'net':<4} {'layer':<5} {'shape':<9} {'direction':<10} {'width':>7} {'pitch':>7} "
          f"{'first':>8} {'lines':>6} {'other':>6} {'length':>10}")
    for key in sorted(wires, key=lambda item: (int(item[1][1:]), item[0])):
        net, layer, kind, direction = key
        items = wires[key]
        centres = sorted({centre for _, centre, _ in items})
        steps = Counter(b - a for a, b in zip(centres, centres[1:]))
        pitch = steps.most_common(1)[0][0] if steps else 1
        phase = Counter(centre % pitch for centre in centres).most_common(1)[0][0]
        family = [centre for centre in centres if centre % pitch == phase]
        width = Counter(width for width, _, _ in items).most_common(1)[0][0] / dbu
        length = sum(length for _, _, length in items) / dbu
        print(f"{net:<4} {layer:<5} {kind:<9} {direction:<10} {width:7.3f} {pitch / dbu:7.3f} "
              f"{family[0] / dbu:8.3f} {len(family):6d} {len(centres) - len(family):6d} {length:10.1f}")
    print(f"{'net':<4} {'via':<36} {'count':>7}")
    for (net, via), count in sorted(vias.items()):
        print(f"{net:<4} {via:<36} {count:7d}")


if __name__ == "__main__":
    if len(sys.argv) < 2:
        sys.exit("usage: grid_straps.py DEF...")
    for def_path in sys.argv[1:]:
        summarize(def_path)
