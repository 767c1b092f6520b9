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


def regions(block, outline):
    dbu = block.getDbUnitsPerMicron()
    die = box(block.getDieArea())
    macro_boxes = [box(inst.getBBox()) for inst in macros(block)]
    array_east = max(b[2] for b in macro_boxes)
    row_spans = sorted({(b[1], b[3]) for b in macro_boxes})
    keepout = (die[2] - round(float(outline["keepout_width"]) * dbu),
               die[3] - round(float(outline["keepout_height"]) * dbu), die[2], die[3])
    found = {"spine": (array_east, die[1], die[2], die[3]), "keepout": keepout}
    for number, (south, north) in enumerate(zip(row_spans[0::2], row_spans[1::2]), start=1):
        found[f"channel{number}"] = (die[0], south[1], array_east, north[0])
    return found
