import argparse
import sys

from block_geometry import box, load_block, overlap_area, read_tcl_settings, regions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("outline")
    args = parser.parse_args()

    db, block = load_block(args.odb)
    outline = read_tcl_settings(args.outline)
    areas = regions(block, outline)
    areas["core"] = box(block.getDieArea())
    del areas["keepout"]

    row_boxes = [box(row.getBBox()) for row in block.getRows()]
    # fill cells are room, not use
    cell_boxes = [box(inst.getBBox()) for inst in block.getInsts()
                  if not inst.getMaster().isBlock() and inst.isPlaced()
                  and inst.getMaster().getType() != "CORE_SPACER"]
    if not cell_boxes:
        sys.exit("error: no placed standard cells")

    # utilization against the rows, so halos, cut rows and the keep-out count as unavailable
    for name, region in areas.items():
        available = sum(overlap_area(row, region) for row in row_boxes)
        used = sum(overlap_area(cell, region) for cell in cell_boxes)
        if available == 0:
            sys.exit(f"error: region {name} has no rows")
        print(f"utilization_{name}_pct {100 * used / available:.1f}")


if __name__ == "__main__":
    main()
