import os
import re

import odb


def read_tcl_settings(*paths):
    settings = {}
    for path in paths:
        for line in open(path):
            match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def load_block(path):
    if not os.path.isfile(path):
        raise SystemExit(f"error: no database {path}")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        raise SystemExit(f"error: cannot read {path}")
    return db, db.getChip().getBlock()


def box(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def overlap_area(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0


def macros(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def cell_regions(block):
    die = box(block.getDieArea())
    macro_boxes = [box(inst.getBBox()) for inst in macros(block)]
    array_east = max(b[2] for b in macro_boxes)
    row_spans = sorted({(b[1], b[3]) for b in macro_boxes})
    found = {"spine": (array_east, die[1], die[2], die[3])}
    for number, (south, north) in enumerate(zip(row_spans[0::2], row_spans[1::2]), start=1):
        found[f"channel{number}"] = (die[0], south[1], array_east, north[0])
    return found


def regions(block, outline):
    dbu = block.getDbUnitsPerMicron()
    die = box(block.getDieArea())
    keepout = (die[2] - round(float(outline["keepout_width"]) * dbu),
               die[3] - round(float(outline["keepout_height"]) * dbu), die[2], die[3])
    cells = cell_regions(block)
    found = {"spine": cells.pop("spine"), "keepout": keepout}
    found.update(cells)
    return found


def keepout_blockage(block):
    die = box(block.getDieArea())
    corner = [box(blockage.getBBox()) for blockage in block.getBlockages()
              if box(blockage.getBBox())[2:] == die[2:]]
    return max(corner, key=lambda rect: overlap_area(rect, die), default=None)


def corridor(block):
    macro_boxes = [box(inst.getBBox()) for inst in macros(block)]
    west_slot = min(b[0] for b in macro_boxes)
    west_east_edge = max(b[2] for b in macro_boxes if b[0] == west_slot)
    east_west_edge = min(b[0] for b in macro_boxes if b[0] != west_slot)
    return (west_east_edge, min(b[1] for b in macro_boxes), east_west_edge, max(b[3] for b in macro_boxes))
