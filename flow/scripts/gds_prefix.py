# ============================================================================
# gds_prefix.py   Partition GDS with its own via cells renamed
# ============================================================================

# The top's GDS merge joins cells of equal name. The partition's generated
# via cells share names with the top's (VIA_VIA56 and the like) but not
# their shapes, so each level's vias are given a name of their own. Kit
# cells, SRAMs and the partition's own cell keep theirs.

import sys

import klayout.db as db

KEEP_SUFFIXES = ("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")


def main():
    source, target, top_name = sys.argv[1:4]
    layout = db.Layout()
    layout.read(source)
    if layout.cell(top_name) is None:
        sys.exit(f"gds_prefix: no cell {top_name} in {source}")
    renamed = 0
    for cell in layout.each_cell():
        name = cell.name
        if name == top_name or name.endswith(KEEP_SUFFIXES) or name.startswith("fakeram"):
            continue
        cell.name = f"{top_name}_{name}"
        renamed += 1
    if renamed == 0:
        sys.exit(f"gds_prefix: no via cell to rename in {source}")

    # Written without dates, so that one layout gives one file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(target, options)
    print(f"gds_prefix: {renamed} cells of {source} renamed with the prefix {top_name}_")


if __name__ == "__main__":
    main()
