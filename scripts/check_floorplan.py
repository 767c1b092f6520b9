import argparse
import fnmatch
import sys
import tomllib

import odb

from block_geometry import box, load_block, macros, overlap_area, read_tcl_settings, regions

# rows from the south: orientation, west slot, east slot
PLANNED_ROWS = [
    ("MX", "u_output_band/gen_macro[0]", "u_output_band/gen_macro[2]"),
    ("R0", "u_output_band/gen_macro[1]", "u_transform_path/u_bank1"),
    ("MX", "u_output_band/gen_macro[3]", "u_output_band/gen_macro[5]"),
    ("R0", "u_output_band/gen_macro[4]", "u_transform_path/u_bank2"),
    ("MX", "u_input_band/gen_macro[0]", "u_input_band/gen_macro[2]"),
    ("R0", "u_input_band/gen_macro[1]", "u_input_band/gen_macro[3]"),
]
MACRO_WIDTH = 784.48
ARRAY_WIDTH_MARGIN = 5.0
RATIO_TOLERANCE = 0.01
UTILIZATION_TOLERANCE = 3.0
CLOCK_PIN_TOLERANCE = 0.15
KEEPOUT_TOLERANCE = 0.48
LISTED_SHAPES = 3

misses = []


def miss(message):
    misses.append(message)
    print(f"FAIL {message}")


def hierarchy_path(name):
    # flat netlists keep the hierarchy with '.' or '/' and may escape brackets
    return name.replace("\\", "").replace(".", "/").removesuffix("/u_sram/u_macro")


def pin_side(pin, die):
    if pin[0] <= die[0]:
        return "west"
    if pin[2] >= die[2]:
        return "east"
    if pin[1] <= die[1]:
        return "south"
    if pin[3] >= die[3]:
        return "north"
    return "inside"


def microns(rect, dbu):
    return "({:.2f}, {:.2f}) to ({:.2f}, {:.2f}) um".format(*(value / dbu for value in rect))


def contains(outer, inner):
    return (outer[0] <= inner[0] and outer[1] <= inner[1]
            and inner[2] <= outer[2] and inner[3] <= outer[3])


def shape_layer(shape):
    if shape.isVia():
        via = shape.getTechVia() or shape.getBlockVia()
        return via.getName()
    return shape.getTechLayer().getName()


def wire_shapes(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            yield path_shape.shape


def clock_port(iterm):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = next((term for term in net.getITerms() if term.isOutputSignal()), None)
        if driver is None:
            return None
        source = next((term for term in driver.getInst().getITerms()
                       if term.isInputSignal() and term.getMTerm().getName() in ("A", "CLK")), None)
        net = source.getNet() if source else None
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--limits", required=True)
    args = parser.parse_args()

    db, block = load_block(args.odb)
    tech = db.getTech()
    settings = read_tcl_settings(args.settings)
    outline = read_tcl_settings(args.outline)
    with open(args.limits, "rb") as limits_file:
        limits = tomllib.load(limits_file)
    dbu = block.getDbUnitsPerMicron()
    die = box(block.getDieArea())
    width, height = (die[2] - die[0]) / dbu, (die[3] - die[1]) / dbu
    found_macros = macros(block)

    # outline and the 50% rule
    if abs(width / height - 1.5) > 1.5 * RATIO_TOLERANCE:
        miss(f"outline {width:.2f} x {height:.2f} um is not 3:2")
    keepout_area = float(outline["keepout_width"]) * float(outline["keepout_height"])
    macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in found_macros) / dbu**2
    free_area = width * height - keepout_area - macro_area
    planned = 100 * float(outline["cell_area_um2"]) / free_area
    if abs(planned - 50) > UTILIZATION_TOLERANCE:
        miss(f"synthesized cells fill {planned:.1f}% of the core less macros and keep-out, not 50%")

    # macro array
    if len(found_macros) != 12:
        miss(f"{len(found_macros)} macros, the plan has 12")
    by_path = {hierarchy_path(inst.getName()): inst for inst in found_macros}
    row_y = [float(y) for y in outline["macro_row_y"].split()]
    west_slot = None
    for number, (orientation, west, east) in enumerate(PLANNED_ROWS, start=1):
        for slot, path in (("west", west), ("east", east)):
            inst = by_path.get(path)
            if inst is None:
                miss(f"macro {path} not found")
                continue
            bbox = box(inst.getBBox())
            if inst.getOrient() != orientation:
                miss(f"macro {path} is {inst.getOrient()}, row {number} plans {orientation}")
            if bbox[1] != round(row_y[number - 1] * dbu):
                miss(f"macro {path} at y {bbox[1] / dbu} um, row {number} is at {row_y[number - 1]} um")
            if slot == "west" and bbox[0] != die[0]:
                miss(f"macro {path} is not flush with the west edge")
            if slot == "east" and west in by_path and bbox[0] < box(by_path[west].getBBox())[2]:
                miss(f"macro {path} is not east of {west}")
            if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
                miss(f"macro {path} is not fixed")
    area = regions(block, outline)
    array_width_limit = 2 * MACRO_WIDTH + float(settings["macro_corridor_width"]) + ARRAY_WIDTH_MARGIN
    if (area["spine"][0] - die[0]) / dbu > array_width_limit:
        miss(f"macro array is {(area['spine'][0] - die[0]) / dbu:.2f} um wide")

    # keep-out
    keepout = area["keepout"]

    def inside_keepout(rect):
        return (rect[0] < keepout[2] and keepout[0] < rect[2]
                and rect[1] < keepout[3] and keepout[1] < rect[3])

    def covers_keepout(rect):
        return (rect[0] <= keepout[0] and rect[1] <= keepout[1]
                and rect[2] >= keepout[2] and rect[3] >= keepout[3])

    metal5 = tech.findLayer("Metal5").getRoutingLevel()
    if not any(covers_keepout(box(blockage.getBBox())) for blockage in block.getBlockages()):
        miss("no placement blockage over the keep-out")
    for layer_name in ("Metal1", "Metal2", "Metal3", "Metal4"):
        if not any(obstruction.getBBox().getTechLayer().getName() == layer_name
                   and covers_keepout(box(obstruction.getBBox())) for obstruction in block.getObstructions()):
            miss(f"no {layer_name} routing blockage over the keep-out")

    # keep-out blockages against a fifth of the width by a quarter of the height
    tolerance = round(KEEPOUT_TOLERANCE * dbu)
    required = (die[2] - round((die[2] - die[0]) * float(settings["keepout_width_fraction"])),
                die[3] - round((die[3] - die[1]) * float(settings["keepout_height_fraction"])),
                die[2], die[3])
    required_size = f"{(required[2] - required[0]) / dbu:.2f} x {(required[3] - required[1]) / dbu:.2f} um"

    def check_keepout_blockage(name, rects):
        rect = max(rects, key=lambda rect: overlap_area(rect, required), default=None)
        if rect is None or overlap_area(rect, required) == 0:
            miss(f"no {name} in the north-east {required_size} of the die")
        elif abs(rect[2] - die[2]) > tolerance or abs(rect[3] - die[3]) > tolerance:
            miss(f"{name} {microns(rect, dbu)} is not in the north-east corner of the die")
        elif rect[0] > required[0] + tolerance or rect[1] > required[1] + tolerance:
            miss(f"{name} {microns(rect, dbu)} is smaller than the north-east {required_size} "
                 f"from {microns(required, dbu)}")

    check_keepout_blockage("placement blockage", [box(blockage.getBBox()) for blockage in block.getBlockages()])
    for layer_name in ("Metal1", "Metal2", "Metal3", "Metal4"):
        check_keepout_blockage(f"{layer_name} routing blockage",
                               [box(obstruction.getBBox()) for obstruction in block.getObstructions()
                                if obstruction.getBBox().getTechLayer().getName() == layer_name])

    for inst in block.getInsts():
        if inst.isPlaced() and inside_keepout(box(inst.getBBox())):
            miss(f"instance {inst.getName()} in the keep-out")
    for row in block.getRows():
        if inside_keepout(box(row.getBBox())):
            miss(f"row {row.getName()} in the keep-out")

    def shape_level(shape):
        if shape.isVia():
            via = shape.getTechVia() or shape.getBlockVia()
            return via.getBottomLayer().getRoutingLevel()
        return shape.getTechLayer().getRoutingLevel()

    top_signal = tech.findLayer(limits["routing"]["top_layer"]).getRoutingLevel()
    top_supply = tech.findLayer(limits["routing"]["top_supply_layer"]).getRoutingLevel()
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                level = shape_level(shape)
                if level < metal5 and inside_keepout(box(shape)):
                    miss(f"{net.getName()} has a supply shape below Metal5 in the keep-out")
                    break
                if level > top_supply:
                    miss(f"{net.getName()} has a supply shape above {limits['routing']['top_supply_layer']}")
                    break
        wire = net.getWire()
        if wire is None:
            continue
        # the wire-shape iterator is not in the Python binding, so the wire is read path by path
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        found = False
        while not found and paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                layer = shape.getTechLayer()
                if layer is None:
                    continue
                if 0 < layer.getRoutingLevel() < metal5 and inside_keepout(box(shape.getBox())):
                    miss(f"net {net.getName()} routes below Metal5 in the keep-out")
                    found = True
                    break
                if layer.getRoutingLevel() > top_signal:
                    miss(f"net {net.getName()} routes on {layer.getName()}")
                    found = True
                    break

    # routing layers of the flow
    top_layer = limits["routing"]["top_layer"]
    if settings["max_routing_layer"] != top_layer:
        miss(f"flow routes signals up to {settings['max_routing_layer']}, the limit is {top_layer}")
    if tech.findLayer(settings["min_routing_layer"]).getRoutingLevel() < 1:
        miss(f"bottom routing layer {settings['min_routing_layer']} is not a routing layer")
    if settings["supply_pin_layer"] != limits["routing"]["top_supply_layer"]:
        miss(f"supply pins planned on {settings['supply_pin_layer']}, "
             f"the limit is {limits['routing']['top_supply_layer']}")

    # pins
    channel3 = area["channel3"]
    spine_middle = (area["spine"][0] + die[2]) / 2
    spine_width = die[2] - area["spine"][0]
    macro_boxes = [box(inst.getBBox()) for inst in found_macros]
    for bterm in block.getBTerms():
        name = bterm.getName()
        pins = [box(shape) for pin in bterm.getBPins() for shape in pin.getBoxes()]
        layers = {shape.getTechLayer().getName() for pin in bterm.getBPins() for shape in pin.getBoxes()}
        if not pins:
            miss(f"port {name} has no pin")
            continue
        if bterm.getSigType() in ("POWER", "GROUND"):
            if layers != {limits["routing"]["top_supply_layer"]}:
                miss(f"supply port {name} has pins on {sorted(layers)}")
            continue
        if layers - {"Metal3", "Metal4"}:
            miss(f"port {name} has pins on {sorted(layers)}")
        if fnmatch.fnmatch(name, "ref_*") or fnmatch.fnmatch(name, "off_*"):
            side = "west"
        elif fnmatch.fnmatch(name, "aln_*"):
            side = "east"
        else:
            side = "south"
        for pin in pins:
            if pin_side(pin, die) != side:
                miss(f"port {name} is on the {pin_side(pin, die)} side, planned {side}")
            under_row = any(
                (side in ("west", "east") and pin[1] < macro[3] and macro[1] < pin[3]
                 and (macro[0] == die[0] if side == "west" else macro[2] == die[2]))
                or (side == "south" and pin[0] < macro[2] and macro[0] < pin[2] and macro[1] == die[1])
                for macro in macro_boxes)
            if under_row:
                miss(f"port {name} lies under a macro row")
            if side == "west" and not (channel3[1] <= pin[1] and pin[3] <= channel3[3]):
                miss(f"port {name} is outside the west mouth of channel 3")
            if side == "east" and pin[3] > keepout[1]:
                miss(f"port {name} is not below the keep-out")
            if side == "south" and pin[0] < area["spine"][0]:
                miss(f"port {name} is west of the spine")
            if name in ("clk", "ctrl_clk") and abs((pin[0] + pin[2]) / 2 - spine_middle) > CLOCK_PIN_TOLERANCE * spine_width:
                miss(f"clock port {name} is not near the middle of the spine")

    # shapes outside the die
    outside = []
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                if not contains(die, box(shape)):
                    outside.append(("supply wire", net.getName(), shape_layer(shape), box(shape)))
        wire = net.getWire()
        if wire is None:
            continue
        for shape in wire_shapes(wire):
            if not contains(die, box(shape.getBox())):
                outside.append(("signal wire", net.getName(), shape_layer(shape), box(shape.getBox())))
    for inst in block.getInsts():
        if inst.isPlaced() and not contains(die, box(inst.getBBox())):
            outside.append(("instance", inst.getName(), inst.getMaster().getName(), box(inst.getBBox())))
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                if not contains(die, box(shape)):
                    outside.append(("pin", bterm.getName(), shape.getTechLayer().getName(), box(shape)))
    for blockage in block.getBlockages():
        if not contains(die, box(blockage.getBBox())):
            outside.append(("placement blockage", "", "", box(blockage.getBBox())))
    for obstruction in block.getObstructions():
        if not contains(die, box(obstruction.getBBox())):
            outside.append(("routing blockage", "", obstruction.getBBox().getTechLayer().getName(),
                            box(obstruction.getBBox())))
    if outside:
        kinds = {}
        for shape in outside:
            kinds.setdefault(shape[0], []).append(shape)
        counts = ", ".join(f"{len(shapes)} {kind}" for kind, shapes in kinds.items())
        miss(f"{len(outside)} shapes lie outside the die {microns(die, dbu)}: {counts}")
        for shapes in kinds.values():
            for kind, owner, layer, rect in shapes[:LISTED_SHAPES]:
                print("    " + " ".join(word for word in (kind, owner, layer, microns(rect, dbu)) if word))

    # scan flops and chains
    flops = {"clk": 0, "ctrl_clk": 0}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if not master.startswith(("sg13g2_df", "sg13g2_sdf")):
            continue
        if not master.startswith("sg13g2_sdf"):
            miss(f"flop {inst.getName()} is {master}, not a scan flop")
        clock = inst.findITerm("CLK")
        root = clock_port(clock) if clock else None
        if root not in flops:
            miss(f"flop {inst.getName()} is clocked from {root}")
        else:
            flops[root] += 1
    length = int(settings["scan_max_length"])
    chains = {"clk": int(settings["scan_chains_core_clk"]), "ctrl_clk": int(settings["scan_chains_ctrl_clk"])}
    if length > 400:
        miss(f"scan chains up to {length} flops, the plan allows 400")
    if chains != {"clk": 22, "ctrl_clk": 2}:
        miss(f"scan chains {chains}, the plan has 22 on core_clk and 2 on ctrl_clk")
    scan_ins = [bterm for bterm in block.getBTerms() if bterm.getName().startswith("scan_in")]
    if len(scan_ins) != sum(chains.values()):
        miss(f"{len(scan_ins)} scan_in ports for {sum(chains.values())} chains")
    for port, count in flops.items():
        if count > chains[port] * length:
            miss(f"{count} flops on {port} exceed {chains[port]} chains of {length}")

    print(f"flops clk {flops['clk']} ctrl_clk {flops['ctrl_clk']}")
    if misses:
        print(f"floorplan check: {len(misses)} misses")
        sys.exit(1)
    print("floorplan check: passed")


if __name__ == "__main__":
    main()
