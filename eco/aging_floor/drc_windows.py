# ============================================================================
# drc_windows.py   DRC windows that hold the ECO's cells and wires
# ============================================================================

# Sign-off's DRC runs on windows that it draws and writes each window's
# clip as drc/windowN.gds. An ECO cell is held by a window whose clip has
# its boundary on the cell outline layer, and a rerouted wire by a window
# whose clip has metal of that layer along it. The cells are the new ones,
# and the wires are those of every net whose wiring differs between the
# frozen check's start and final DEF. With --top, the cells and wires are
# taken into each partition instance of the top's DEF, and the windows are
# those of the top's DRC runs.
# Usage: drc_windows.py FROZEN_DIR [--top TOP_DEF] DRC_DIR [DRC_DIR ...]

import glob
import re
import sys

import klayout.db as db

# Stream layers of the routing layers and of the cell outlines
STREAM = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}
OUTLINE = 100
STEP_UM = 0.5


def net_blocks(path):
    text = open(path).read()
    section = text[text.index("\nNETS "):text.index("END NETS")]
    blocks = {}
    for block in section.split(";\n"):
        match = re.match(r"\s*- (\S+)", block)
        if match:
            blocks[match.group(1)] = block
    return blocks, text


def wire_points(block, units):
    points = []
    for segment in re.split(r"\n\s*(?:\+ ROUTED|NEW)\s+", block)[1:]:
        layer = segment.split()[0]
        if layer not in STREAM:
            continue
        corners = []
        last = None
        for match in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment):
            x = last[0] if match.group(1) == "*" else int(match.group(1)) / units
            y = last[1] if match.group(2) == "*" else int(match.group(2)) / units
            corners.append((x, y))
            last = (x, y)
        for first, second in zip(corners, corners[1:] or corners):
            steps = int(max(abs(second[0] - first[0]), abs(second[1] - first[1])) / STEP_UM) + 1
            for k in range(steps + 1):
                t = k / steps
                points.append((layer, first[0] + t * (second[0] - first[0]),
                               first[1] + t * (second[1] - first[1])))
    return points


def instances(path, master):
    """Places of a block's instances in a DEF: name, x, y (um), orientation."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    found = [(match.group(1), int(match.group(2)) / units, int(match.group(3)) / units, match.group(4))
             for match in re.finditer(rf"- (\S+) {master} \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\S+) ;", text)]
    if not found:
        sys.exit(f"drc_windows: no instance of {master} in {path}")
    return found


def place(x, y, width, height, left, bottom, orientation):
    """A point of the block in the parent, for DEF's orientations."""
    if orientation == "N":
        return left + x, bottom + y
    if orientation == "S":
        return left + width - x, bottom + height - y
    if orientation == "FN":
        return left + width - x, bottom + y
    if orientation == "FS":
        return left + x, bottom + height - y
    sys.exit(f"drc_windows: orientation {orientation} is not handled")


def main():
    arguments = sys.argv[1:]
    frozen = arguments.pop(0)
    top_def = None
    if arguments and arguments[0] == "--top":
        top_def = arguments[1]
        arguments = arguments[2:]
    folders = arguments
    start, _ = net_blocks(f"{frozen}/start.def")
    final, text = net_blocks(f"{frozen}/final.def")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    changed = sorted(name for name in final if start.get(name) != final[name])
    points = [point for name in changed for point in wire_points(final[name], units)]
    # A cell is probed at a point just inside its lower left corner
    cells = [(match.group(1), int(match.group(2)) / units + 0.1, int(match.group(3)) / units + 0.1)
             for match in re.finditer(r"- (aging_floor_\S+) \S+ \+ PLACED \( (\d+) (\d+) \)", text)]
    print(f"nets rerouted: {len(changed)}, wire points every {STEP_UM} um: {len(points)}, new cells: {len(cells)}")
    if top_def is not None:
        die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
        width = (int(die.group(3)) - int(die.group(1))) / units
        height = (int(die.group(4)) - int(die.group(2))) / units
        design = re.search(r"DESIGN (\S+) ;", text).group(1)
        places = instances(top_def, design)
        # A probe point inside a cell stays inside it in every instance
        cells = [(f"{inst}/{name}", *place(x, y, width, height, left, bottom, orientation))
                 for inst, left, bottom, orientation in places for name, x, y in cells]
        points = [(layer, *place(x, y, width, height, left, bottom, orientation))
                  for _, left, bottom, orientation in places for layer, x, y in points]
        print(f"in the top: {len(places)} instances of {design} "
              f"({' '.join(f'{inst} {orientation}' for inst, _, _, orientation in places)}), "
              f"{len(points)} wire points, {len(cells)} new cells")

    held_points = set()
    held_cells = set()
    for folder in folders:
        files = sorted(glob.glob(f"{folder}/window*.gds"))
        if not files:
            sys.exit(f"drc_windows: no window clips in {folder}")
        found_points = set()
        found_cells = set()
        for path in files:
            layout = db.Layout()
            layout.read(path)
            top = layout.top_cell()
            regions = {}
            for index in layout.layer_indexes():
                info = layout.get_info(index)
                if info.datatype == 0:
                    regions[info.layer] = db.Region(top.begin_shapes_rec(index))

            def held(layer_number, items):
                region = regions.get(layer_number)
                if region is None or not items:
                    return set()
                probes = {}
                for key, x, y in items:
                    box = db.Box(int(x / layout.dbu) - 1, int(y / layout.dbu) - 1,
                                 int(x / layout.dbu) + 1, int(y / layout.dbu) + 1)
                    probes.setdefault((box.left, box.bottom), []).append(key)
                probe_region = db.Region()
                for left, bottom in probes:
                    probe_region.insert(db.Box(left, bottom, left + 2, bottom + 2))
                hits = set()
                for polygon in probe_region.interacting(region).each():
                    box = polygon.bbox()
                    hits.update(probes.get((box.left, box.bottom), []))
                return hits

            for layer, number in STREAM.items():
                found_points |= held(number, [(index, x, y) for index, (name, x, y) in enumerate(points)
                                              if name == layer])
            found_cells |= held(OUTLINE, cells)
        held_points |= found_points
        held_cells |= found_cells
        print(f"{folder}: {len(files)} windows hold {len(found_cells)} new cells "
              f"and {len(found_points)} wire points")
    missed_cells = sorted(name for name, _, _ in cells if name not in held_cells)
    missed_points = len(points) - len(held_points)
    print(f"not held by any window: {len(missed_cells)} new cells {' '.join(missed_cells)}, "
          f"{missed_points} wire points")
    sys.exit(1 if missed_cells or missed_points else 0)


if __name__ == "__main__":
    main()
