import argparse
import csv
import math
import os
import sys
from pathlib import Path

import numpy

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
ALL_LAYERS = ["Metal1"] + LAYERS
BUCKETS = [(0, 10), (10, 50), (50, 200), (200, 500), (500, 1e9)]
LONG_NET = 200.0
CORNERS = ["slow", "fast"]


def fail(message):
    sys.exit(f"rc_correlation: {message}")


def read_spef(path):
    """Per net: total capacitance in pF, the sum of its resistors in ohm and its coupling capacitance."""
    if not path.exists():
        fail(f"missing {path}")
    names = {}
    nets = {}
    ohm = 1.0
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                ohm = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit]
            elif line.startswith("*D_NET"):
                _, name, total = line.split()
                net = names.get(name, name)
                nets[net] = [float(total), 0.0, 0.0]
                section = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                net = None
                section = None
            elif line.startswith("*CONN"):
                section = None
            elif section == "cap" and net is not None:
                fields = line.split()
                if len(fields) == 4:
                    nets[net][2] += float(fields[3])
            elif section == "res" and net is not None:
                fields = line.split()
                if len(fields) >= 4:
                    nets[net][1] += float(fields[3]) * ohm
            elif net is None and line.startswith("*") and line[1:2].isdigit():
                key, name = line.split()[:2]
                names[key] = name
    if not nets:
        fail(f"no nets in {path}")
    return nets


def read_lengths(path, tool):
    """Per net: total length and length by layer in um."""
    if not path.exists():
        fail(f"missing {path}")
    lengths = {}
    with open(path) as report:
        header = report.readline().split()
        layer_columns = {name[:-3]: index for index, name in enumerate(header) if name.endswith("_wl")}
        for line in report:
            fields = line.split()
            if not fields:
                continue
            if fields[0] != f"{tool}:" or len(fields) != len(header):
                fail(f"unparsed line in {path}: {line.strip()}")
            by_layer = {layer: float(fields[layer_columns[layer]]) for layer in ALL_LAYERS}
            lengths[fields[1]] = (float(fields[2]), by_layer, int(fields[header.index("#vias")]))
    return lengths


def read_csv(path):
    if not path.exists():
        fail(f"missing {path}")
    with open(path) as file:
        return list(csv.DictReader(file))


def read_delays(path):
    return {row["net"]: float(row["delay"]) for row in read_csv(path) if row["delay"]}


def read_timing(path):
    if not path.exists():
        fail(f"missing {path}")
    timing = {}
    for line in path.read_text().splitlines():
        side, _, wns, _, tns = line.split()
        timing[side] = (float(wns), float(tns))
    return timing


def ratio_stats(pairs):
    """pairs of (extracted, estimated, weight): median ratio, weighted mean ratio, count."""
    pairs = [(e, s, w) for e, s, w in pairs if s > 0 and e > 0]
    if not pairs:
        return (math.nan, math.nan, 0)
    ratios = numpy.array([e / s for e, s, _ in pairs])
    weights = numpy.array([w for _, _, w in pairs])
    return (float(numpy.median(ratios)), float(numpy.sum(ratios * weights) / numpy.sum(weights)), len(pairs))


class Corner:
    def __init__(self, out, corner, tag):
        self.corner = corner
        self.routed = read_spef(out / f"routed_{corner}.spef_link")
        self.routed_length = read_lengths(out / f"routed_{corner}.length.txt", "drt")
        self.routed_vias = {net: value[2] for net, value in self.routed_length.items()}
        self.routed_delay = read_delays(out / f"routed_{corner}.delay.csv")
        self.routed_timing = read_timing(out / f"routed_{corner}.timing.txt")
        self.types = {row["net"]: row["type"] for row in read_csv(out / f"routed_{corner}.nets.csv")}
        prefix = f"global_routing_{tag}_{corner}"
        self.estimate = read_spef(out / f"{prefix}.spef")
        self.guide_length = read_lengths(out / f"{prefix}.length.txt", "grt")
        self.estimate_delay = read_delays(out / f"{prefix}.delay.csv")
        self.estimate_timing = read_timing(out / f"{prefix}.timing.txt")
        self.estimate_types = {row["net"]: row["type"] for row in read_csv(out / f"{prefix}.nets.csv")}
        prefix = f"placement_{tag}_{corner}"
        self.placement = read_spef(out / f"{prefix}.spef")
        self.placement_delay = read_delays(out / f"{prefix}.delay.csv")
        self.placement_timing = read_timing(out / f"{prefix}.timing.txt")
        self.nets = sorted(set(self.routed) & set(self.estimate))

    def length(self, net):
        return self.routed_length.get(net, (0.0, {}))[0]


def routed_spef(out, build, corner):
    # the routed SPEF is read in place
    link = out / f"routed_{corner}.spef_link"
    if not link.exists():
        link.symlink_to(build / f"7_route_{corner}.spef")


def net_match(data, out_lines):
    routed = set(data.types)
    estimated = set(data.estimate_types)
    only_routed = sorted(routed - estimated)
    only_estimated = sorted(estimated - routed)
    out_lines.append(f"nets: {len(routed & estimated)} in both databases, {len(only_routed)} only routed, "
                     f"{len(only_estimated)} only global-routed")
    for name in only_routed[:10] + only_estimated[:10]:
        out_lines.append(f"  unmatched {name}")
    spef_only = sorted(set(data.routed) - set(data.estimate))
    out_lines.append(f"SPEF nets: routed {len(data.routed)}, estimated {len(data.estimate)}, "
                     f"routed only {len(spef_only)}")


def correlation(data, lines, label):
    corner = data.corner
    lines.append(f"\n{label}, corner {corner}")
    lines.append(f"{'nets':<26}{'count':>7}{'C median':>10}{'C wmean':>10}{'C place':>10}"
                 f"{'routed/guide':>14}")
    groups = [("signal, all", lambda n: data.types.get(n) == "SIGNAL", None)]
    groups += [(f"signal {low:g}-{high:g} um" if high < 1e9 else f"signal >{low:g} um",
                lambda n: data.types.get(n) == "SIGNAL", (low, high)) for low, high in BUCKETS]
    groups += [("clock, all", lambda n: data.types.get(n) == "CLOCK", None)]
    for name, keep, bucket in groups:
        nets = [n for n in data.nets if keep(n) and data.length(n) > 0 and
                (bucket is None or bucket[0] <= data.length(n) < bucket[1])]
        extracted = [(data.routed[n][0], data.estimate[n][0], data.length(n)) for n in nets]
        placed = [(data.routed[n][0], data.placement[n][0], data.length(n)) for n in nets if n in data.placement]
        detour = [(data.length(n), data.guide_length[n][0], data.length(n)) for n in nets if n in data.guide_length]
        median, mean, count = ratio_stats(extracted)
        _, placed_mean, _ = ratio_stats(placed)
        _, detour_mean, _ = ratio_stats(detour)
        lines.append(f"{name:<26}{count:>7}{median:>10.3f}{mean:>10.3f}{placed_mean:>10.3f}{detour_mean:>14.3f}")
    delays = [(data.routed_delay[n], data.estimate_delay[n], data.length(n)) for n in data.routed_delay
              if n in data.estimate_delay]
    placed = [(data.routed_delay[n], data.placement_delay[n], data.length(n)) for n in data.routed_delay
              if n in data.placement_delay]
    median, mean, count = ratio_stats(delays)
    placed_median, placed_mean, _ = ratio_stats(placed)
    lines.append(f"wire delay, 200 longest: {count} nets, routed/global median {median:.3f} wmean {mean:.3f}, "
                 f"routed/placement median {placed_median:.3f} wmean {placed_mean:.3f}")
    resistance = [(data.routed[n][1], data.estimate[n][1], data.length(n)) for n in data.nets
                  if data.length(n) >= LONG_NET]
    median, mean, count = ratio_stats(resistance)
    lines.append(f"resistor sum, nets over {LONG_NET:g} um: {count} nets, routed/global median {median:.3f} "
                 f"wmean {mean:.3f}")
    long_nets = [n for n in data.nets if data.length(n) >= LONG_NET]
    coupling = sum(data.routed[n][2] for n in long_nets) / sum(data.routed[n][0] for n in long_nets)
    lines.append(f"coupling share of routed capacitance, nets over {LONG_NET:g} um: {coupling:.3f}")
    side = "max" if corner == "slow" else "min"
    lines.append(f"{side} wns/tns: global {data.estimate_timing[side][0]:.3f}/{data.estimate_timing[side][1]:.3f}, "
                 f"placement {data.placement_timing[side][0]:.3f}/{data.placement_timing[side][1]:.3f}, "
                 f"routed {data.routed_timing[side][0]:.3f}/{data.routed_timing[side][1]:.3f}")


def layer_lengths(out, nets):
    """Length that the global-route estimate gives each layer, from one estimate a layer at 1 pF/um."""
    lengths = {}
    for layer in LAYERS:
        probe = read_spef(out / f"layers_slow.{layer}.spef")
        for net in nets:
            lengths.setdefault(net, {})[layer] = probe.get(net, (0.0, 0.0))[0]
    return lengths


def fit(out, data, current):
    """Per-layer R and C that carry the estimate's layer lengths to the extracted totals of long nets."""
    lengths = layer_lengths(out, data.nets)
    nets = [n for n in data.nets if data.types.get(n) in ("SIGNAL", "CLOCK") and data.length(n) >= LONG_NET]
    matrix = numpy.array([[lengths[n][layer] for layer in LAYERS] for n in nets])
    # check the linear model on the current settings
    modelled = matrix @ numpy.array([current[layer][1] for layer in LAYERS])
    estimated = numpy.array([data.estimate[n][0] for n in nets])
    model_error = float(numpy.median(modelled / estimated))
    result = {}
    for column, quantity in ((0, "R"), (1, "C")):
        if quantity == "R":
            target = numpy.array([data.routed[n][1] / 1e3 for n in nets])
        else:
            target = numpy.array([data.routed[n][0] for n in nets])
        # plain least squares, so that the sum over long nets comes out right
        solution, *_ = numpy.linalg.lstsq(matrix, target, rcond=None)
        ratios = [solution[i] / current[layer][column] for i, layer in enumerate(LAYERS) if solution[i] > 0]
        for index, layer in enumerate(LAYERS):
            # a layer with too little length to fit keeps its current value, scaled like the others
            value = solution[index] if solution[index] > 0 else current[layer][column] * float(numpy.mean(ratios))
            result.setdefault(layer, [0.0, 0.0])[column] = float(value)
    share = matrix.sum(axis=0) / matrix.sum()

    # the same against the routed lengths, with a term for each via
    routed = numpy.array([[data.routed_length[n][1][layer] for layer in ALL_LAYERS] + [data.routed_vias[n]]
                          for n in nets])
    physical = {}
    for column in (0, 1):
        target = numpy.array([data.routed[n][1] / 1e3 if column == 0 else data.routed[n][0] for n in nets])
        solution, *_ = numpy.linalg.lstsq(routed, target, rcond=None)
        for index, name in enumerate(ALL_LAYERS + ["via"]):
            physical.setdefault(name, [0.0, 0.0])[column] = float(solution[index])
    return result, len(nets), model_error, share, physical


def wire_fit(data, kind, current):
    """set_wire_rc scaled by extracted over placement-estimated totals on long nets of one kind."""
    nets = [n for n in data.nets if data.types.get(n) == kind and data.length(n) >= LONG_NET and n in data.placement]
    if not nets:
        return current, 0
    resistance = sum(data.routed[n][1] for n in nets) / max(sum(data.placement[n][1] for n in nets), 1e-12)
    capacitance = sum(data.routed[n][0] for n in nets) / max(sum(data.placement[n][0] for n in nets), 1e-12)
    return (current[0] * resistance, current[1] * capacitance), len(nets)


def read_current(path):
    layers = {}
    wires = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields or fields[0] not in ("set_layer_rc", "set_wire_rc"):
            continue
        options = dict(zip(fields[1::2], fields[2::2])) if fields[0] == "set_layer_rc" else {}
        if fields[0] == "set_layer_rc" and "-layer" in options:
            layers[options["-layer"]] = (float(options["-resistance"]), float(options["-capacitance"]))
        elif fields[0] == "set_wire_rc":
            kind = fields[1][1:]
            values = dict(zip(fields[2::2], fields[3::2]))
            wires[kind] = (float(values["-resistance"]), float(values["-capacitance"]))
    if not all(layer in layers for layer in LAYERS) or set(wires) != {"signal", "clock"}:
        fail(f"unparsed RC settings in {path}")
    return layers, wires


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--build", type=Path, default=Path(__file__).resolve().parent.parent / "build/kinoite_rsmp")
    parser.add_argument("--rc", type=Path, default=None)
    parser.add_argument("--fit", type=Path)
    parser.add_argument("--refine", type=Path, nargs=2, metavar=("SETTINGS", "REFINED"))
    parser.add_argument("--tag", default="proposed")
    parser.add_argument("--tags", nargs="+", default=["base", "proposed"])
    parser.add_argument("--report", type=Path)
    args = parser.parse_args()
    rc = args.rc or Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/setRC.tcl"
    layers, wires = read_current(rc)
    for corner in CORNERS:
        routed_spef(args.out, args.build, corner)

    if args.fit:
        lines = []
        snippet = []
        for corner in CORNERS:
            data = Corner(args.out, corner, "base")
            if corner == CORNERS[0]:
                net_match(data, lines)
            correlation(data, lines, "current settings")
            result, count, model_error, share, physical = fit(args.out, data, layers)
            lines.append(f"fit on {count} nets over {LONG_NET:g} um; layer model reproduces the estimate to "
                         f"{model_error:.4f}; estimate length share "
                         + " ".join(f"{layer} {value:.3f}" for layer, value in zip(LAYERS, share)))
            for layer in LAYERS:
                resistance, capacitance = result[layer]
                lines.append(f"  {layer}: R {resistance:.4e} ({resistance / layers[layer][0]:.3f} x), "
                             f"C {capacitance:.4e} ({capacitance / layers[layer][1]:.3f} x)")
                snippet.append(f"set_layer_rc -corner {corner} -layer {layer} -resistance {resistance:.5e} "
                               f"-capacitance {capacitance:.5e}")
            lines.append("  against routed lengths: " + ", ".join(
                f"{name} R {value[0]:.3e} C {value[1]:.3e}" for name, value in physical.items()))
            for kind in ("signal", "clock"):
                (resistance, capacitance), count = wire_fit(data, kind.upper(), wires[kind])
                lines.append(f"  wire {kind} on {count} nets: R {resistance:.4e} ({resistance / wires[kind][0]:.3f} x), "
                             f"C {capacitance:.4e} ({capacitance / wires[kind][1]:.3f} x)")
                snippet.append(f"set_wire_rc -corner {corner} -{kind} -resistance {resistance:.5e} "
                               f"-capacitance {capacitance:.5e}")
        args.fit.write_text("\n".join(snippet) + "\n")
        (args.out / "fit.txt").write_text("\n".join(lines) + "\n")
        print("\n".join(lines))
        print("\n".join(snippet))

    if args.refine:
        # Wire delay is proportional to resistance once capacitance is matched, so each corner's
        # resistances are scaled by its median ratio of routed to estimated wire delay.
        source, target = args.refine
        lines = []
        scales = {}
        for corner in CORNERS:
            data = Corner(args.out, corner, args.tag)
            global_median, _, _ = ratio_stats([(data.routed_delay[n], data.estimate_delay[n], 1.0)
                                               for n in data.routed_delay if n in data.estimate_delay])
            placement_median, _, _ = ratio_stats([(data.routed_delay[n], data.placement_delay[n], 1.0)
                                                  for n in data.routed_delay if n in data.placement_delay])
            scales[corner] = (global_median, placement_median)
            lines.append(f"{corner}: resistance x{global_median:.3f} for layers, x{placement_median:.3f} for wires")
        snippet = []
        for line in source.read_text().splitlines():
            fields = line.split()
            corner = fields[fields.index("-corner") + 1]
            index = fields.index("-resistance") + 1
            scale = scales[corner][0 if fields[0] == "set_layer_rc" else 1]
            fields[index] = f"{float(fields[index]) * scale:.5e}"
            snippet.append(" ".join(fields))
        target.write_text("\n".join(snippet) + "\n")
        print("\n".join(lines + snippet))

    if args.report:
        lines = []
        for tag in args.tags:
            for corner in CORNERS:
                correlation(Corner(args.out, corner, tag), lines, f"{tag} settings")
        args.report.write_text("\n".join(lines) + "\n")
        print("\n".join(lines))


if __name__ == "__main__":
    main()
