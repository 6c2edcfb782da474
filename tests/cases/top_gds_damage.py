# ============================================================================
# top_gds_damage.py   A damaged copy of the ECO top's GDS
# ============================================================================

# The GDS comparison of the top after an ECO must fail on each of these:
# a box added on M5 in the top's own cell, one partition instance moved by
# one database unit, a shape of a flip-flop cell that the top places moved
# by one unit, and a wire taken out of the partition's own cell.
# Usage: top_gds_damage.py ECO_TOP_GDS DAMAGED_GDS TOP PARTITION

import sys

import klayout.db as db


def main():
    source, target, top_name, partition_name = sys.argv[1:5]
    layout = db.Layout()
    layout.read(source)
    top = layout.cell(top_name)
    partition = layout.cell(partition_name)

    # A box on M5 in the top's own cell
    top.shapes(layout.layer(50, 0)).insert(db.Box(1000, 1000, 1400, 5000))

    # One partition instance moved by one database unit
    for inst in top.each_inst():
        if inst.cell.name == partition_name:
            inst.transform(db.Trans(db.Vector(1, 0)))
            break

    # A shape of a kit cell that the top places, moved by one unit (the
    # SRAM cells are empty in the GDS)
    kit = next(cell for cell in layout.each_cell()
               if cell.name.endswith("_ASAP7_75t_R") and cell.name.startswith("DFF")
               and top.cell_index() in cell.each_parent_cell())
    for index in layout.layer_indexes():
        shapes = list(kit.shapes(index).each())
        if shapes:
            shapes[0].transform(db.Trans(db.Vector(0, 1)))
            break

    # A shape taken out of the partition's own cell, on M2
    shape = next(partition.shapes(layout.layer(20, 0)).each())
    partition.shapes(layout.layer(20, 0)).erase(shape)

    layout.write(target)
    print(f"top_gds_damage: wrote {target}")


if __name__ == "__main__":
    main()
