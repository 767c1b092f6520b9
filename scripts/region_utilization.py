import argparse
import re
import sys

from block_geometry import box, load_block, macros, overlap_area, read_tcl_settings, regions


# The specification's bound on the distance from an SRAM output pin to its capture register
CAPTURE_DISTANCE_LIMIT_UM = 100.0
PASS_THROUGH = re.compile(r"^sg13g2_(buf|dlygate)")


def pin_centre(iterm):
    rect = iterm.getBBox()
    return (rect.xMin() + rect.xMax()) / 2, (rect.yMin() + rect.yMax()) / 2


def registers_from(iterm, forward):
    # registers reached from a macro pin through buffers and delay cells only
    found = []
    front = [iterm.getNet()]
    seen = set()
    while front:
        net = front.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for other in net.getITerms():
            if other.getInst().getMaster().isBlock() or other.isOutputSignal() != (not forward):
                continue
            inst = other.getInst()
            if inst.getMaster().isSequential():
                found.append(other)
            elif PASS_THROUGH.match(inst.getMaster().getName()):
                side = [term for term in inst.getITerms()
                        if term.getSigType() == "SIGNAL" and term.isOutputSignal() == forward]
                front.extend(term.getNet() for term in side)
    return found


def pin_register_distances(block):
    dbu = block.getDbUnitsPerMicron()
    result = {}
    for inst in macros(block):
        capture = []
        drive = []
        unreached = []
        for iterm in inst.getITerms():
            name = iterm.getMTerm().getName()
            if iterm.getNet() is None or iterm.getSigType() != "SIGNAL" or name.startswith("A_BIST"):
                continue
            forward = name.startswith("A_DOUT")
            if not forward and not iterm.isInputSignal():
                continue
            if len(iterm.getNet().getITerms()) + len(iterm.getNet().getBTerms()) < 2:
                continue
            x, y = pin_centre(iterm)
            registers = registers_from(iterm, forward)
            if not registers:
                # inputs may be tied or decoded; every read output must be captured
                if forward:
                    unreached.append(name)
                continue
            distance = min(abs(x - rx) + abs(y - ry) for rx, ry in map(pin_centre, registers)) / dbu
            (capture if forward else drive).append(distance)
        result[inst.getName().replace("\\", "")] = (capture, drive, unreached)
    return result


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

    # SRAM pin to register, Manhattan, for read capture and for the pin registers that drive the macro
    far = []
    for name, (capture, drive, unreached) in sorted(pin_register_distances(block).items()):
        if unreached:
            far.append(f"{name}: {', '.join(unreached[:4])} reach no register through buffers alone")
        for kind, distances in (("capture", capture), ("drive", drive)):
            if distances:
                print(f"pin_register_{kind} {name} max {max(distances):.1f} mean "
                      f"{sum(distances) / len(distances):.1f} um")
        if capture and max(capture) > CAPTURE_DISTANCE_LIMIT_UM:
            far.append(f"{name}: capture register {max(capture):.1f} um from its pin")
    for message in far:
        print(f"FAIL {message}")
    if far:
        sys.exit(1)


if __name__ == "__main__":
    main()
