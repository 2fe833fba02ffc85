#!/usr/bin/env python3
import argparse
import heapq
import re
import statistics
import sys
from collections import defaultdict

ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUT_LAYERS = ["Cont", "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
UNIT_SCALE = {"FF": 1e-3, "PF": 1.0, "NF": 1e3, "OHM": 1.0, "KOHM": 1e3}


def plain(name):
    return name.replace("\\", "")


# SPEF

class Spef:
    def __init__(self, path, wanted):
        self.capacitance = {}  # pF, scaled by C_UNIT
        self.resistance = {}  # ohm, sum of all segments
        self.path_resistance = {}  # ohm, driver to farthest sink, wanted nets only
        self.drivers = {}  # driver pin -> net
        self.c_unit = None
        self.r_unit = None
        names = {}
        net = None
        section = None
        edges = None
        driver = None
        sinks = []
        with open(path) as spef:
            for line in spef:
                if not line.strip():
                    continue
                head = line[0]
                if head == "*":
                    words = line.split()
                    keyword = words[0]
                    if keyword == "*C_UNIT":
                        self.c_unit = float(words[1]) * UNIT_SCALE[words[2].upper()]
                    elif keyword == "*R_UNIT":
                        self.r_unit = float(words[1]) * UNIT_SCALE[words[2].upper()]
                    elif keyword == "*NAME_MAP":
                        section = "map"
                    elif keyword == "*PORTS":
                        section = "ports"
                    elif keyword == "*D_NET":
                        net = plain(names.get(words[1], words[1]))
                        self.capacitance[net] = 0.0
                        self.resistance[net] = 0.0
                        section = "net"
                        edges = defaultdict(list) if net in wanted else None
                        driver = None
                        sinks = []
                    elif keyword == "*CONN":
                        section = "conn"
                    elif keyword == "*CAP":
                        section = "cap"
                    elif keyword == "*RES":
                        section = "res"
                    elif keyword == "*END":
                        if edges is not None and driver is not None:
                            self.path_resistance[net] = farthest(edges, driver, sinks)
                        section = None
                    elif section == "map" and len(words) == 2:
                        names[keyword] = words[1]
                    elif section == "conn" and keyword in ("*I", "*P"):
                        pin = self.node(words[1], names)
                        outward = words[2] == ("O" if keyword == "*I" else "I")
                        if outward:
                            driver = pin
                            self.drivers[pin] = net
                        else:
                            sinks.append(pin)
                    continue
                if section == "cap":
                    self.capacitance[net] += float(line.split()[-1])
                elif section == "res":
                    words = line.split()
                    ohms = float(words[3])
                    self.resistance[net] += ohms
                    if edges is not None:
                        first = self.node(words[1], names)
                        second = self.node(words[2], names)
                        edges[first].append((second, ohms))
                        edges[second].append((first, ohms))
        if self.c_unit is None or self.r_unit is None:
            sys.exit(f"{path}: no *C_UNIT or *R_UNIT line")
        for net in self.capacitance:
            self.capacitance[net] *= self.c_unit
            self.resistance[net] *= self.r_unit
        for net in self.path_resistance:
            self.path_resistance[net] *= self.r_unit

    @staticmethod
    def node(token, names):
        head, _, tail = token.partition(":")
        head = plain(names.get(head, head))
        return f"{head}:{tail}" if tail else head


def farthest(edges, source, sinks):
    distance = {source: 0.0}
    queue = [(0.0, source)]
    while queue:
        here, node = heapq.heappop(queue)
        if here > distance.get(node, float("inf")):
            continue
        for neighbour, ohms in edges[node]:
            there = here + ohms
            if there < distance.get(neighbour, float("inf")):
                distance[neighbour] = there
                heapq.heappush(queue, (there, neighbour))
    reached = [distance[sink] for sink in sinks if sink in distance]
    return max(reached) if reached else 0.0


# DEF AND LEF

def via_cuts(def_path, lef_paths):
    cuts = {}
    for path in lef_paths:
        via = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0].upper() == "VIA":
                    via = words[1]
                elif via and len(words) >= 2 and words[0] == "LAYER" and words[1] in CUT_LAYERS:
                    cuts[via] = words[1]
                elif via and words[:1] == ["END"]:
                    via = None
    with open(def_path) as design:
        inside = False
        for line in design:
            if line.startswith("VIAS "):
                inside = True
            elif line.startswith("END VIAS"):
                break
            elif inside and line.strip().startswith("-"):
                match = re.search(r"\+ LAYERS \S+ (\S+) \S+", line)
                if match:
                    cuts[line.split()[1]] = match.group(1)
    return cuts


def read_def(path, cuts):
    lengths = {}  # net -> {layer: um}
    vias = {}  # net -> {cut: count}
    uses = {}
    units = 1000.0
    inside = False
    net = None
    with open(path) as design:
        for line in design:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("NETS "):
                    inside = True
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                net = plain(text.split()[1])
                lengths[net] = defaultdict(float)
                vias[net] = defaultdict(int)
                uses[net] = "SIGNAL"
            match = re.search(r"\+ USE (\w+)", text)
            if match:
                uses[net] = match.group(1)
            match = re.search(r"(?:\+ ROUTED|\bNEW) (\S+) (.*)", text)
            if not match:
                continue
            layer, rest = match.groups()
            if "RECT" in rest or "VIRTUAL" in rest:
                continue
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest)
            x = y = None
            for px, py in points:
                nx = x if px == "*" else float(px)
                ny = y if py == "*" else float(py)
                if x is not None:
                    lengths[net][layer] += (abs(nx - x) + abs(ny - y)) / units
                x, y = nx, ny
            tail = re.sub(r"\([^)]*\)", " ", rest).split()
            skip = False
            for word in tail:
                if word in (";", "+"):
                    break
                if skip or word == "TAPER":
                    skip = False
                    continue
                if word in ("TAPERRULE", "STYLE", "MASK"):
                    skip = True
                    continue
                cut = cuts.get(word) or cut_from_name(word)
                if cut is None:
                    sys.exit(f"unknown via {word} on net {net}")
                vias[net][cut] += 1
    return lengths, vias, uses


def cut_from_name(via):
    match = re.match(r"(TopVia\d|Via\d|Cont)", via, re.IGNORECASE)
    canonical = {cut.lower(): cut for cut in CUT_LAYERS}
    return canonical.get(match.group(1).lower()) if match else None


# PATH REPORTS

def path_nets(report_path, drivers, count):
    paths = []
    with open(report_path) as report:
        lines = report.read().split("\n")
    path = []
    for line in lines:
        if line.startswith("Startpoint:"):
            path = []
            nets = []
        path.append(line)
        match = re.search(r"(\S+)\s+slack \((MET|VIOLATED)\)", line)
        if match:
            paths.append((float(match.group(1)), nets))
        if "data arrival time" in line:
            start = 0
            for index, entry in enumerate(path):
                if re.search(r"/G?CLK \(|\(in\)", entry):
                    start = index
            for entry in path[start:]:
                match = re.search(r"\s(\S+) \(net\)", entry)
                if match:
                    nets.append(plain(match.group(1)))
                    continue
                match = re.search(r"[\^v] (\S+) \((\S+)\)\s*$", entry)
                if match:
                    pin = plain(match.group(1))
                    if match.group(2) != "in":
                        pin = ":".join(pin.rsplit("/", 1))
                    if pin in drivers:
                        nets.append(drivers[pin])
            path = []
    unique = []
    for _, nets in sorted(paths, key=lambda item: item[0])[:count]:
        for net in nets:
            if net not in unique:
                unique.append(net)
    return unique


# LEAST SQUARES

def solve(rows, targets, columns):
    size = len(columns)
    normal = [[0.0] * size for _ in range(size)]
    right = [0.0] * size
    for row, target in zip(rows, targets):
        for i in range(size):
            if row[i] == 0.0:
                continue
            right[i] += row[i] * target
            for j in range(size):
                normal[i][j] += row[i] * row[j]
    active = [i for i in range(size) if normal[i][i] > 0.0]
    # Drop a column that fits negative and refit, so every value stays physical.
    while True:
        values = gauss([[normal[i][j] for j in active] for i in active], [right[i] for i in active])
        negative = [active[k] for k, value in enumerate(values) if value < 0.0]
        if not negative:
            break
        active = [i for i in active if i not in negative]
    result = dict.fromkeys(columns, None)
    for k, i in enumerate(active):
        result[columns[i]] = values[k]
    return result


def gauss(matrix, vector):
    size = len(vector)
    rows = [matrix[i][:] + [vector[i]] for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda r: abs(rows[r][column]))
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for r in range(size):
            if r != column and rows[column][column] != 0.0:
                factor = rows[r][column] / rows[column][column]
                rows[r] = [a - factor * b for a, b in zip(rows[r], rows[column])]
    return [rows[i][size] / rows[i][i] if rows[i][i] else 0.0 for i in range(size)]


# REPORT

def summary(label, values):
    values = sorted(v for v in values if v is not None)
    if not values:
        return f"{label:34s} no nets"
    tenth = values[len(values) // 10]
    ninetieth = values[(len(values) * 9) // 10]
    return (f"{label:34s} n {len(values):6d}  median {statistics.median(values):6.3f}  "
            f"p10 {tenth:6.3f}  p90 {ninetieth:6.3f}  min {values[0]:6.3f}  max {values[-1]:6.3f}")


def ratio(estimate, reference):
    if estimate is None or not reference:
        return None
    return estimate / reference


def table(title, nets, length, signoff, estimates, out):
    print(f"\n{title}", file=out)
    header = f"{'net':44s} {'um':>7s} {'C so':>7s} {'R so':>7s} {'Rd so':>7s}"
    for label, _ in estimates:
        header += f" {'C ' + label:>7s} {'R ' + label:>7s} {'C/so':>5s} {'R/so':>5s}"
    print(header, file=out)
    for net in nets:
        if net not in signoff.capacitance:
            print(f"{net[-44:]:44s} not in the sign-off SPEF", file=out)
            continue
        line = (f"{net[-44:]:44s} {length.get(net, 0.0):7.0f} {signoff.capacitance[net] * 1e3:7.1f} "
                f"{signoff.resistance[net]:7.0f} {signoff.path_resistance.get(net, 0.0):7.0f}")
        for _, spef in estimates:
            capacitance = spef.capacitance.get(net)
            resistance = spef.resistance.get(net)
            line += (f" {fmt(capacitance, 1e3, 1)} {fmt(resistance, 1, 0)}"
                     f" {fmt(ratio(capacitance, signoff.capacitance[net]), 1, 2, 5)}"
                     f" {fmt(ratio(resistance, signoff.resistance[net]), 1, 2, 5)}")
        print(line, file=out)


def sci(value):
    return f"{'-':>11s}" if value is None else f"{value:11.4e}"


def fmt(value, scale, digits, width=7):
    return f"{'-':>{width}s}" if value is None else f"{value * scale:{width}.{digits}f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--estimate", action="append", default=[], metavar="LABEL=SPEF")
    parser.add_argument("--paths", action="append", default=[])
    parser.add_argument("--fit-nets", type=int, default=0, help="longest nets to fit on, 0 for every routed net")
    parser.add_argument("--rows", type=int, default=100)
    parser.add_argument("--worst-paths", type=int, default=50)
    args = parser.parse_args()

    cuts = via_cuts(args.def_path, args.lef)
    lengths, vias, uses = read_def(args.def_path, cuts)
    length = {net: sum(per_layer.values()) for net, per_layer in lengths.items()}
    routed = [net for net in lengths if length[net] > 0.0]
    if not routed:
        sys.exit("no routed nets in the DEF")
    longest = sorted(routed, key=lambda net: -length[net])

    # SIGN-OFF EXTRACTION
    # A first pass only finds the driver pins, so that the path reports can name their nets.
    drivers_only = Spef(args.signoff, set())
    worst = []
    for report in args.paths:
        found = path_nets(report, drivers_only.drivers, args.worst_paths)
        if not found:
            sys.exit(f"{report}: no path nets found")
        for net in found:
            if net not in worst:
                worst.append(net)
    wanted = set(longest[:args.rows]) | set(worst)
    signoff = Spef(args.signoff, wanted)
    # Fit against nominal capacitance, the sign-off corners only scale it.
    nominal = {net: value / signoff.c_unit for net, value in signoff.capacitance.items()}

    estimates = []
    for item in args.estimate:
        label, _, path = item.partition("=")
        estimates.append((label, Spef(path, wanted)))

    # FIT
    fit_nets = [net for net in (longest[:args.fit_nets] if args.fit_nets else longest) if net in signoff.capacitance]
    layers = [layer for layer in ROUTING_LAYERS if any(lengths[net].get(layer) for net in fit_nets)]
    cut_layers = [cut for cut in CUT_LAYERS if any(vias[net].get(cut) for net in fit_nets)]
    rows = [[lengths[net].get(layer, 0.0) for layer in layers] for net in fit_nets]
    capacitance = solve(rows, [nominal[net] for net in fit_nets], layers)
    rows = [[lengths[net].get(layer, 0.0) for layer in layers] + [float(vias[net].get(cut, 0)) for cut in cut_layers]
            for net in fit_nets]
    resistance = solve(rows, [signoff.resistance[net] for net in fit_nets], layers + cut_layers)

    out = sys.stdout
    print(f"sign-off SPEF {args.signoff}: C_UNIT {signoff.c_unit:g} pF, {len(signoff.capacitance)} nets", file=out)
    for label, spef in estimates:
        print(f"estimate {label}: C_UNIT {spef.c_unit:g} pF, {len(spef.capacitance)} nets", file=out)
    print(f"fit over {len(fit_nets)} routed nets, {sum(length[n] for n in fit_nets):.0f} um", file=out)
    print(f"\n{'layer':10s} {'C pF/um':>11s} {'R kohm/um':>11s} {'signal um':>11s} {'clock um':>11s}", file=out)
    for layer in layers:
        signal_length = sum(lengths[n].get(layer, 0.0) for n in routed if uses[n] != "CLOCK")
        clock_length = sum(lengths[n].get(layer, 0.0) for n in routed if uses[n] == "CLOCK")
        print(f"{layer:10s} {sci(capacitance[layer])} {sci(resistance[layer] and resistance[layer] * 1e-3)}"
              f" {signal_length:11.0f} {clock_length:11.0f}", file=out)
    for cut in cut_layers:
        signal_count = sum(vias[n].get(cut, 0) for n in routed if uses[n] != "CLOCK")
        clock_count = sum(vias[n].get(cut, 0) for n in routed if uses[n] == "CLOCK")
        value = resistance[cut]
        print(f"{cut:10s} {'':11s} {sci(value and value * 1e-3)} {signal_count:11d} {clock_count:11d}  (ohm {fmt(value, 1, 2)})", file=out)

    # FIT RESIDUAL
    residual_c = []
    residual_r = []
    for net in fit_nets:
        model_c = sum((capacitance[l] or 0.0) * lengths[net].get(l, 0.0) for l in layers)
        model_r = (sum((resistance[l] or 0.0) * lengths[net].get(l, 0.0) for l in layers)
                   + sum((resistance[c] or 0.0) * vias[net].get(c, 0) for c in cut_layers))
        residual_c.append(ratio(model_c, nominal[net]))
        residual_r.append(ratio(model_r, signoff.resistance[net]))
    print("", file=out)
    print(summary("fit C / sign-off C, fit nets", residual_c), file=out)
    print(summary("fit R / sign-off R, fit nets", residual_r), file=out)
    print(summary("fit C / sign-off C, longest 1000", residual_c[:1000]), file=out)
    print(summary("fit R / sign-off R, longest 1000", residual_r[:1000]), file=out)

    # WIRE RC BY USE
    print("", file=out)
    for use in ("SIGNAL", "CLOCK"):
        members = [n for n in routed if (uses[n] == "CLOCK") == (use == "CLOCK")]
        total = sum(length[n] for n in members)
        if not total:
            continue
        wire_c = sum((capacitance[l] or 0.0) * lengths[n].get(l, 0.0) for n in members for l in layers) / total
        wire_r = sum((resistance[l] or 0.0) * lengths[n].get(l, 0.0) for n in members for l in layers) / total
        via_r = sum((resistance[c] or 0.0) * vias[n].get(c, 0) for n in members for c in cut_layers) / total
        print(f"{use.lower():7s} {len(members):6d} nets {total:10.0f} um  C {wire_c:.4e} pF/um  "
              f"R {wire_r * 1e-3:.4e} kohm/um wire, {(wire_r + via_r) * 1e-3:.4e} with vias", file=out)

    # RATIOS
    scale = signoff.c_unit
    print(f"\nratios to the sign-off SPEF as read (C_UNIT {scale:g})", file=out)
    for label, spef in estimates:
        for group, nets in (("all routed", longest), ("longest 100", longest[:args.rows]), ("worst paths", worst)):
            print(summary(f"C {label}/so {group}", [ratio(spef.capacitance.get(n), signoff.capacitance.get(n)) for n in nets]), file=out)
            print(summary(f"R {label}/so {group}", [ratio(spef.resistance.get(n), signoff.resistance.get(n)) for n in nets]), file=out)
            if group != "all routed":
                print(summary(f"Rd {label}/so {group}", [ratio(spef.path_resistance.get(n), signoff.path_resistance.get(n)) for n in nets]), file=out)

    table(f"LONGEST {args.rows} NETS (C in fF, R in ohm, Rd driver to farthest sink)", longest[:args.rows], length, signoff, estimates, out)
    if worst:
        table(f"NETS OF THE WORST PATHS ({len(worst)})", worst, length, signoff, estimates, out)


if __name__ == "__main__":
    main()
