# ============================================================================
# top_gds.py   The top's GDS after a partition ECO against the release's
# ============================================================================

# After an ECO of the partition the top's own layout must be the release's
# on every layer, with only the partition's cell taken from the ECO. This
# compares, exactly and cell by cell from the top down:
# - the top's hierarchy in the release's GDS and in the ECO's, with the
#   partition's cell emptied in both: the top's shapes on every layer, its
#   instances and their placements (the partition's four included), and
#   every cell below it that the partition does not own;
# - the partition's hierarchy in the ECO top's GDS and in the ECO
#   partition's own GDS (the one that the top's stream-out merged).
# The top's DEF is compared byte for byte by the ECO stage; this holds the
# streamed-out GDS to the same.
# Usage: top_gds.py RELEASE_TOP_GDS ECO_TOP_GDS ECO_PARTITION_GDS TOP PARTITION

import sys

import klayout.db as db

SHOWN = 5


class Differences:
    """Collects what LayoutDiff reports, by cell and layer."""

    def __init__(self, diff, label, layout_a, layout_b, sides):
        self.label = label
        first, second = sides
        self.cell = "?"
        self.layer = "?"
        self.counts = {}
        self.examples = {}
        diff.on_begin_cell = lambda a, b: self.begin_cell(a, b)
        diff.on_begin_layer = lambda layer, a, b: self.begin_layer(layer)
        diff.on_dbu_differs = lambda a, b: self.add("database units differ", f"{a} {b}")
        diff.on_cell_in_a_only = lambda cell: self.add(f"cell only in the {first}", cell.name)
        diff.on_cell_in_b_only = lambda cell: self.add(f"cell only in the {second}", cell.name)
        diff.on_layer_in_a_only = lambda layer: self.add(f"layer only in the {first}", str(layer))
        diff.on_layer_in_b_only = lambda layer: self.add(f"layer only in the {second}", str(layer))
        diff.on_layer_name_differs = lambda a, b: self.add("layer names differ", f"{a} {b}")
        diff.on_cell_name_differs = lambda a, b: self.add("cell names differ", f"{a.name} {b.name}")
        diff.on_bbox_differs = lambda a, b: self.add("bounding box differs", f"{a} {b}")
        diff.on_per_layer_bbox_differs = lambda a, b: self.add("layer's bounding box differs",
                                                               f"{a} {b}", layered=True)
        diff.on_instance_in_a_only = lambda inst, prop: self.add(
            f"instance only in the {first}", f"{layout_a.cell(inst.cell_index).name} {inst.trans}")
        diff.on_instance_in_b_only = lambda inst, prop: self.add(
            f"instance only in the {second}", f"{layout_b.cell(inst.cell_index).name} {inst.trans}")
        for kind in ("polygon", "path", "box", "edge", "text", "edge_pair"):
            for side, word in (("a", first), ("b", second)):
                setattr(diff, f"on_{kind}_in_{side}_only", self.shape_event(f"{kind} only in the {word}"))

    def shape_event(self, what):
        # LayoutDiff calls a handler with as many arguments as it declares
        return lambda shape, prop: self.add(what, str(shape), layered=True)

    def begin_cell(self, a, b):
        self.cell = (a or b).name
        self.layer = "-"

    def begin_layer(self, layer):
        self.layer = str(layer)

    def add(self, what, example, layered=False):
        key = (self.cell, self.layer if layered else "-", what)
        self.counts[key] = self.counts.get(key, 0) + 1
        self.examples.setdefault(key, [])
        if len(self.examples[key]) < SHOWN:
            self.examples[key].append(example)

    def report(self):
        for key in sorted(self.counts):
            cell, layer, what = key
            where = f"{cell}" if layer == "-" else f"{cell} on {layer}"
            print(f"FAIL  {self.label}: {self.counts[key]} x {what}, in {where}")
            for example in self.examples[key]:
                print(f"        {example}")
        return len(self.counts)


def same_layers(layout_a, layout_b):
    """Gives each layout the layers that only the other has, empty, since
    LayoutDiff counts a layer missing on one side as a difference even
    when the other side has no shape on it. Shapes then decide."""
    for source, target in ((layout_a, layout_b), (layout_b, layout_a)):
        known = {str(target.get_info(index)) for index in target.layer_indexes()}
        for index in source.layer_indexes():
            info = source.get_info(index)
            if str(info) not in known:
                target.layer(info)


def compare(label, sides, layout_a, cell_a, layout_b, cell_b, flags=0):
    same_layers(layout_a, layout_b)
    diff = db.LayoutDiff()
    found = Differences(diff, label, layout_a, layout_b, sides)
    # Verbose makes LayoutDiff go on past the first difference
    equal = diff.compare(cell_a, cell_b, flags | db.LayoutDiff.Verbose, 0)
    problems = found.report()
    if not equal and problems == 0:
        print(f"FAIL  {label}: the layouts differ in a way that no event named")
        problems = 1
    return problems


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def cell_of(layout, name, path):
    cell = layout.cell(name)
    if cell is None:
        sys.exit(f"top_gds: no cell {name} in {path}")
    return cell


def empty_partition(layout, name, path):
    cell = cell_of(layout, name, path)
    cell.prune_subcells()
    cell.clear_shapes()
    return cell


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: top_gds.py RELEASE_TOP_GDS ECO_TOP_GDS ECO_PARTITION_GDS TOP PARTITION")
    release_path, eco_path, partition_path, top, partition = sys.argv[1:6]
    release = read(release_path)
    eco = read(eco_path)
    own = read(partition_path)
    if release.dbu != eco.dbu or eco.dbu != own.dbu:
        sys.exit(f"top_gds: database units differ: {release.dbu} {eco.dbu} {own.dbu}")

    problems = 0

    # The partition's hierarchy in the ECO top against the ECO partition.
    # The top's stream-out merges the kit's cells from the kit and again
    # from the partition's GDS, so in the top's GDS each kit cell that the
    # partition places holds every one of its shapes twice; shapes repeated
    # in place are therefore counted once here. Release and ECO tops are
    # compared exactly below.
    label = f"{partition} in {top}"
    problems += compare(label, ("ECO top", "ECO partition"), eco, cell_of(eco, partition, eco_path),
                        own, cell_of(own, partition, partition_path),
                        db.LayoutDiff.IgnoreDuplicates)
    places = sum(1 for inst in cell_of(eco, top, eco_path).each_inst()
                 if inst.cell.name == partition)
    print(f"      {label}: {places} instances, hierarchy against {partition_path}")

    # The top's own hierarchy, partitions emptied, against the release's
    empty_partition(release, partition, release_path)
    empty_partition(eco, partition, eco_path)
    release_top = cell_of(release, top, release_path)
    eco_top = cell_of(eco, top, eco_path)
    problems += compare(top, ("release", "ECO top"), release, release_top, eco, eco_top)
    shapes = sum(release_top.shapes(index).size() for index in release.layer_indexes())
    cells = len(list(release_top.each_child_cell()))
    print(f"      {top}: {shapes} shapes of its own, {cells} child cells, against {release_path}")

    print(f"TOP GDS CHECK {'FAIL' if problems else 'PASS'}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
