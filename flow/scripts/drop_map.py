# ============================================================================
# drop_map.py   Static drop map of one level, VDD beside VSS
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
import tempfile

MARGIN = 10
TITLE_HEIGHT = 36
BAR_HEIGHT = 12
WHITE = (255, 255, 255)
EMPTY = (224, 224, 224)
FRAME = (96, 96, 96)
MARKER = (0, 0, 0)

# Viridis, five stops
STOPS = [(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)]


def fail(message):
    sys.exit(f"drop_map: {message}")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_layout(def_path):
    with open(def_path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    area = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not area:
        fail(f"no UNITS or DIEAREA in {def_path}")
    dbu = int(units.group(1))
    x0, y0, x1, y1 = (int(value) for value in area.groups())
    return (x1 - x0) / dbu, (y1 - y0) / dbu, dbu, text


def block_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    if lef_paths and not sizes:
        fail("no MACRO with a SIZE in " + " ".join(lef_paths))
    return sizes


def block_outlines(text, dbu, sizes):
    outlines = {}
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;", text, re.M):
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            outlines[name.replace("\\", "")] = (int(x) / dbu, int(y) / dbu, width, height)
    return outlines


def read_drops(path, net, volts):
    drops = []
    with open(path) as handle:
        header = handle.readline()
        if not header.startswith("Instance,"):
            fail(f"unexpected header in {path}: {header.strip()}")
        for line in handle:
            fields = line.rstrip("\n").split(",")
            try:
                if len(fields) != 6:
                    raise ValueError
                x, y, node_volts = float(fields[3]), float(fields[4]), float(fields[5])
            except ValueError:
                fail(f"unparsed line in {path}: {line.strip()}")
            drop = volts - node_volts if net == "VDD" else node_volts
            drops.append((fields[0].replace("\\", ""), x, y, 1000.0 * drop))
    if not drops:
        fail(f"no node in {path}")
    return drops


def read_feeds(path):
    with open(path) as handle:
        text = handle.read()
    feeds = {}
    for net in ("VDD", "VSS"):
        entry = re.search(rf"^sources\.{net} = \[(.*)\]$", text, re.M)
        if not entry:
            fail(f"no sources.{net} in {path}")
        feeds[net] = [(float(x), float(y))
                      for x, y in re.findall(r'\["\w+", ([-\d.]+), ([-\d.]+)\]', entry.group(1))]
        if not feeds[net]:
            fail(f"no point in sources.{net} of {path}")
    return feeds


# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0) * (len(STOPS) - 1)
    index = min(int(fraction), len(STOPS) - 2)
    part = fraction - index
    low, high = STOPS[index], STOPS[index + 1]
    return tuple(round(a + (b - a) * part) for a, b in zip(low, high))


# Ticks at 1, 2 or 5 times a power of ten, at most seven steps
def scale_top(worst):
    step = 1e-3
    while True:
        for factor in (1, 2, 5):
            if worst / (step * factor) <= 7:
                return step * factor * (int(worst / (step * factor)) + 1), step * factor
        step *= 10


class Panel:
    def __init__(self, image, left, width_um, height_um, px_per_um):
        self.image = image
        self.left = left
        self.height_um = height_um
        self.px_per_um = px_per_um
        self.columns = round(width_um * px_per_um)
        self.rows = round(height_um * px_per_um)

    def pixel(self, x, y):
        return int(x * self.px_per_um), int((self.height_um - y) * self.px_per_um)

    def put(self, column, row, shade):
        if 0 <= column < self.columns and 0 <= row < self.rows:
            self.image[TITLE_HEIGHT + row][self.left + column] = shade

    # Worst node of each bin. A bin spans two cell rows at least, because
    # each cell's node sits on the rail of its net, every second row.
    def cells(self, drops, outlines, bin_um, top):
        worst = {}
        for name, x, y, drop in drops:
            if name not in outlines:
                key = (int(x / bin_um), int(y / bin_um))
                worst[key] = max(drop, worst.get(key, -1.0))
        for row in range(self.rows):
            bin_y = int((self.height_um - (row + 0.5) / self.px_per_um) / bin_um)
            for column in range(self.columns):
                drop = worst.get((int((column + 0.5) / self.px_per_um / bin_um), bin_y))
                self.put(column, row, EMPTY if drop is None else colour(drop / top))

    # A block carries its current at one node, so it takes that node's drop
    def blocks(self, drops, outlines, top):
        for name, _, _, drop in drops:
            if name not in outlines:
                continue
            x, y, width, height = outlines[name]
            first_column, last_row = self.pixel(x, y)
            last_column, first_row = self.pixel(x + width, y + height)
            for row in range(first_row, last_row + 1):
                for column in range(first_column, last_column + 1):
                    edge = row in (first_row, last_row) or column in (first_column, last_column)
                    self.put(column, row, FRAME if edge else colour(drop / top))

    def ring(self, x, y):
        centre_column, centre_row = self.pixel(x, y)
        for dx in range(-5, 6):
            for dy in range(-5, 6):
                if 16 <= dx * dx + dy * dy <= 25:
                    self.put(centre_column + dx, centre_row + dy, MARKER)

    def frame(self):
        for column in range(-1, self.columns + 1):
            self.image[TITLE_HEIGHT - 1][self.left + column] = FRAME
            self.image[TITLE_HEIGHT + self.rows][self.left + column] = FRAME
        for row in range(-1, self.rows + 1):
            self.image[TITLE_HEIGHT + row][self.left - 1] = FRAME
            self.image[TITLE_HEIGHT + row][self.left + self.columns] = FRAME


def write_png(image, labels, comment, path):
    handle, ppm_path = tempfile.mkstemp(suffix=".ppm")
    with os.fdopen(handle, "wb") as ppm:
        ppm.write(f"P6 {len(image[0])} {len(image)} 255\n".encode())
        ppm.write(bytes(value for row in image for pixel in row for value in pixel))
    text = ["-font", "DejaVu-Sans", "-fill", "black"]
    for x, y, size, label in labels:
        text += ["-pointsize", str(size), "-annotate", f"+{x}+{y}", label]
    try:
        subprocess.run(["convert", ppm_path, *text, "+dither", "-colors", "32",
                        "-set", "comment", comment, "-define", "png:exclude-chunks=date,time",
                        f"PNG8:{path}"], check=True)
    finally:
        os.remove(ppm_path)


# ----------------------------------------------------------------------------
# Map
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--vdd", required=True)
    parser.add_argument("--vss", required=True)
    parser.add_argument("--volts", type=float, required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--feeds")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--width", type=int, default=500)
    parser.add_argument("--bin", type=float, default=1.08)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    width_um, height_um, dbu, text = read_layout(args.def_path)
    outlines = block_outlines(text, dbu, block_sizes(args.lef))
    nets = {"VDD": read_drops(args.vdd, "VDD", args.volts),
            "VSS": read_drops(args.vss, "VSS", args.volts)}
    feeds = read_feeds(args.feeds) if args.feeds else {}

    panel_width = (args.width - 3 * MARGIN) // 2
    px_per_um = panel_width / width_um
    panel_rows = round(height_um * px_per_um)
    bar_top = TITLE_HEIGHT + panel_rows + 8
    image = [[WHITE] * args.width for _ in range(bar_top + BAR_HEIGHT + 22)]
    top, step = scale_top(max(node[3] for drops in nets.values() for node in drops))
    bin_um = max(args.bin, 1.0 / px_per_um)
    labels = [(MARGIN, 14, 12, args.title)]

    # Panels
    for index, net in enumerate(("VDD", "VSS")):
        panel = Panel(image, MARGIN + index * (panel_width + MARGIN), width_um, height_um, px_per_um)
        panel.cells(nets[net], outlines, bin_um, top)
        panel.blocks(nets[net], outlines, top)
        for x, y in feeds.get(net, []):
            panel.put(*panel.pixel(x, y), WHITE)
        _, x, y, drop = max(nets[net], key=lambda node: node[3])
        panel.ring(x, y)
        panel.frame()
        labels.append((panel.left, TITLE_HEIGHT - 5, 10,
                       f"{net}, worst {drop:.2f} mV at ({x:.1f}, {y:.1f})"))

    # Colour bar
    bar_width = 2 * panel_width + MARGIN
    for column in range(bar_width):
        shade = colour(column / (bar_width - 1))
        for row in range(bar_top, bar_top + BAR_HEIGHT):
            image[row][MARGIN + column] = shade
    ticks = round(top / step)
    for tick in range(ticks + 1):
        column = MARGIN + round(tick * (bar_width - 1) / ticks)
        label = f"{tick * step:g}" + (" mV" if tick == ticks else "")
        shift = 6 * len(label) - 6 if tick == ticks else 3 * len(label)
        labels.append((max(column - shift, 0), bar_top + BAR_HEIGHT + 12, 10, label))

    comment = f"Generated by flow/scripts/drop_map.py (make drop-maps) from {args.vdd} and {args.vss}"
    write_png(image, labels, comment, args.out)


if __name__ == "__main__":
    main()
