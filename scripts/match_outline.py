import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from block_geometry import box, load_block


def outline_of(path):
    db, block = load_block(path)
    found = {"die": {"area": box(block.getDieArea())}, "pin": {}, "macro": {}}
    for bterm in block.getBTerms():
        shapes = sorted((b.getTechLayer().getName(),) + box(b)
                        for bpin in bterm.getBPins() for b in bpin.getBoxes())
        found["pin"][bterm.getName()] = (bterm.getSigType(), bterm.getIoType(), shapes)
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            found["macro"][inst.getName()] = (inst.getMaster().getName(), inst.getLocation(),
                                              inst.getOrient())
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="database of the base revision")
    parser.add_argument("final", help="database of the final revision")
    parser.add_argument("--show", type=int, default=20, help="differences printed")
    args = parser.parse_args()

    base = outline_of(args.base)
    final = outline_of(args.final)
    differences = []
    for kind in ("die", "pin", "macro"):
        for name in sorted(set(base[kind]) | set(final[kind])):
            if name not in final[kind]:
                differences.append(f"{kind} {name} only in the base")
            elif name not in base[kind]:
                differences.append(f"{kind} {name} only in the final revision")
            elif base[kind][name] != final[kind][name]:
                differences.append(f"{kind} {name}: base {base[kind][name]}, final {final[kind][name]}")
    if not base["pin"] or not base["macro"]:
        differences.append("the base database has no pins or no macros")

    for line in differences[:args.show]:
        print(f"FAIL {line}")
    supply = sum(1 for name in base["pin"] if base["pin"][name][0] in ("POWER", "GROUND"))
    if differences:
        print(f"match_outline: FAIL, {len(differences)} differences between {args.base} and {args.final}")
        return 1
    print(f"match_outline: PASS, same die, {len(base['pin'])} pins ({supply} supply) and "
          f"{len(base['macro'])} macros in {args.base} and {args.final}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
